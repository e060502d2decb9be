Sutlej-CRG integration
======================

``sutlej_crg`` is the hardened Sutlej-CRG block, built in ASAP7 for 900 MHz.
You place it as one macro of 532.278 x 178.610 um. It holds four copies of the partition
``crg_part`` in a row along its north side and a strip along its south side,
which carries every signal pin. The queue manager connects on the west end of
the strip (``iqm_``), the fabric interface on the east end (``fab_``), and the
register host, test access, scan, power controller, clocks and resets on the
south edge. Two partitions, ``u_part2`` and ``u_part3`` (the pair), are on the
switched rail VDD_SW, which your power controller turns on and off at the
block's request. Everything else is on VDD, and VSS is common.

The ports, registers and word formats are given in the Sutlej-CRG interface,
and the behaviour behind them in the Sutlej-CRG specification. This guide
gives what the chip needs around the block. Its figures are those of the
layout that ``make signoff`` builds at the commit that carries this guide,
which one ``make signoff`` of commit ``b5869f4`` built and signed off (run
record Hot queue and the TAP's update edge, Sign-off run of ``b5869f4``).
That run's sign-off reports and own checks give the slack and IR figures.
The outline, pin, clock and scan figures and the slack of the worst input
come from ``make integration-figures``, ``make check-clocks``, ``make
check-scan`` and ``make check-flat-timing`` on the same layout, rebuilt from
an empty build folder at commit ``40bdaff`` (same record, Rebuild of the
layouts).

Pins
----

The signal pins lie on the strip's edges, because the top cannot route over
a partition on its lower layers. The supply pins are the bump pads on M9
(see Supply bumps). The block's signals use M2 to M7 and its supplies reach
M9, so keep your own routing off the block's outline.

.. list-table:: Signal pins (``make integration-figures``)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``iqm_``
     - 136
     - M4, M6
   * - east
     - ``fab_``
     - 324
     - M4, M6
   * - south
     - ``reg_``, ``tap_``, scan, ``pwr_``, ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``
     - 132
     - M3, M5

Clocks
------

The block has three clock pins, each on the south edge. They are
asynchronous to each other.

.. list-table:: Clock pins (``make integration-figures``)
   :header-rows: 1

   * - Pin
     - Period
     - In ``shift``
     - Position on the south edge
     - Use
   * - ``clk``
     - 1,111 ps (900 MHz)
     - 5.0 ns
     - x = 266.124 um, M5
     - core
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 5.0 ns
     - x = 227.277 um, M3
     - register port, scan chain 17
   * - ``tap_tck``
     - 20 ns (50 MHz)
     - 20 ns
     - x = 268.749 um, M3
     - test access port

Every port budget counts from a reference register of its clock. At each
corner the constraints take the clock arrival of every one of the top's own
registers, midway between its early and late value, with the partitions and
the macros left out. The register nearest the mean of these arrivals is the
reference. The constraints find it with sign-off's ``at_mean_arrival``, and
flat timing across both levels counts from the same register.

Your registers that face the block must be clocked at the reference, that is,
at the arrival of your clock at the block's pin plus the reference arrival
of the table below. The queue manager's registers on ``iqm_`` and the fabric
interface's registers on ``fab_`` must match the ``clk`` reference. The
register host must match the ``reg_clk`` reference, and the test controller
the ``tap_tck`` reference. In clock tree terms, balance each clock pin of the
block as a sink whose insertion is its reference.

Every arrival counts from the clock edge at the block's pin, with the pin
driven by ``BUFx2_ASAP7_75t_R`` as the constraints assume. The table gives
the mean arrival of each clock. The ``clk`` and ``reg_clk`` reference
registers lie within 0.05 ps of their means at every corner. The ``tap_tck``
registers behind the inverter of the falling edge, TDO among them, are
clocked later than the others, so the ``tap_tck`` mean falls between the
two groups and its reference register lies 12.1 to 20.8 ps from it. That is
small against the 10 ns that the TAP's ports are given. The port registers
lie close to the reference, and the latest ``clk`` sink lies well behind
it.

.. list-table:: Clock figures (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
     - Run
   * - ``clk`` mean arrival at the top's own registers
     - 347.1
     - 261.7
     - 214.0
     -
     - ``make integration-figures``
   * - ``reg_clk`` mean arrival
     - 69.7
     - 50.4
     - 39.7
     -
     - ``make integration-figures``
   * - ``tap_tck`` mean arrival
     - 96.4
     - 69.2
     - 54.2
     -
     - ``make integration-figures``
   * - ``tap_tck`` reference register, from the mean
     - 20.8
     - 15.2
     - 12.1
     -
     - ``make integration-figures``
   * - ``clk`` port registers (449 in ``func``), farthest from the mean
     - 27.8
     - 24.8
     - 24.5
     - 55.6
     - ``make integration-figures``
   * - ``reg_clk`` port registers (81), farthest from the mean
     - 1.3
     - 1.2
     - 1.2
     - 200
     - ``make integration-figures``
   * - ``tap_tck`` port registers (9), farthest from the mean
     - 38.2
     - 28.4
     - 23.0
     - 1,000
     - ``make integration-figures``
   * - ``clk`` insertion, latest sink
     - 424.9
     - 325.5
     - 272.5
     - 595
     - ``make check-clocks``
   * - ``clk`` skew across the block
     - 77.8
     - 66.7
     - 64.0
     - 100
     - ``make check-clocks``
   * - Trunk to a partition clock pin, longest of the four
     - 273.1
     - 196.7
     - 153.4
     - 345
     - ``make check-clocks``
   * - Partition insertion from its clock pin, largest of the four
     - 182.4
     - 138.6
     - 114.8
     - 350
     - ``make check-clocks``
   * - ``reg_clk`` insertion, latest sink
     - 78.2
     - 56.3
     - 44.4
     - 595
     - ``make check-clocks``

The skew across the block lies inside it and is included in the block's own
timing, which met setup and hold in every mode (see Port timing).

Port timing
-----------

A port budget is the block's share of the cycle, counted from the reference.
The external delay is the period less the budget, and it is the time your
side has, uncertainty and your setup included. The minimum external delay is
0 on every port, so the block assumes that an input changes no earlier than
the reference edge, and that your register that takes an output needs no
hold time after that edge. Time the hold of your side against the same
reference.

.. list-table:: Port budgets (constraints of the modes ``func``, ``pair_off`` and ``mbist``)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
     - External delay
   * - ``iqm_``
     - west
     - ``clk``
     - 450 ps
     - 661 ps
   * - ``fab_``
     - east
     - ``clk``
     - 560 ps
     - 551 ps
   * - ``reg_``
     - south
     - ``reg_clk``
     - 1.6 ns
     - 2.4 ns
   * - ``pwr_sw_req``, ``scan_en``, ``scan_mode``, ``scan_in[16:0]``,
       ``scan_out[16:0]``
     - south
     - ``clk``
     - 556 ps, half the period
     - 556 ps
   * - ``scan_in[17]``, ``scan_out[17]``
     - south
     - ``reg_clk``
     - 2.0 ns, half the period
     - 2.0 ns
   * - ``tap_tms``, ``tap_tdi``
     - south
     - ``tap_tck``, rising edge
     - 10 ns, half the period
     - 10 ns
   * - ``tap_tdo``
     - south
     - ``tap_tck``, falling edge
     - 10 ns, half the period
     - 10 ns
   * - ``rst_n``, ``reg_rst_n``, ``tap_trst_n``, ``pwr_sw_ack``
     - south
     - asynchronous
     - 1,111 ps from the pin to the first flop, no hold check
     -

In ``shift`` every clocked port has half of the 5 ns period, 2.5 ns, and the
TAP keeps its 10 ns. ``tap_tdo`` is launched on the falling edge of
``tap_tck``, so you keep the half period up to the next rising edge.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.
Every clock has 33 ps of setup uncertainty and 8 ps of hold uncertainty, with
5% OCV. Setup is timed at SS and hold at FF. The top's sign-off run met
these budgets with +28.3 ps of setup slack and +2.8 ps of hold slack over
every mode. Flat timing across both levels met them with +7.0 ps of setup
slack at SS and +2.8 ps of hold slack at FF (``make check-flat-timing``).

Every functional port is registered beside its pin, with one exception.
``pwr_sw_req`` passes an always-on OR gate with ``scan_mode`` after its
register. ``iqm_gnt0_ready`` and ``iqm_gnt1_ready`` end in the grant
merger's two-entry skid buffers beside the ``iqm_`` pins, where each drives
the load enable of its grant output register, and neither reaches the grant
buffer. In flat timing ``iqm_gnt1_ready`` has the least setup slack of the
block's inputs, +53.8 ps at SS (``make check-flat-timing``). The scan ports
``scan_in[15:0]`` and ``scan_out[15:0]`` run straight to the partitions with
no flop in the top, about 200 um to ``u_part0`` and ``u_part3``.

Resets
------

The three resets are asynchronous and active low. ``rst_n`` and
``reg_rst_n`` are taken by two-flop synchronizers beside their pins, and
every flop behind them resets synchronously, so their clocks must run during
the reset. The TAP's flops reset asynchronously on ``tap_trst_n``.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
     - Clocks that must run
   * - ``rst_n``
     - the ``clk`` domain and all four partitions
     - 16 ``clk`` cycles
     - ``clk``
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port
     - 8 ``reg_clk`` cycles
     - ``reg_clk``, and ``clk`` to finish an abandoned access
   * - ``tap_trst_n``
     - the TAP, and any BIST run in progress
     - 10 ``clk`` cycles
     - ``clk`` (``tap_tck`` may be stopped)

The specification sets no order among the three resets. You can assert each
one alone or all of them together, and each leaves the other domains
running. Note the following when you drive them.

- While ``rst_n`` is asserted, the fabric must clear its count of
  request-cell credits given and its count of grant-cell credits received.
  After the reset the block counts request-cell credits from 0, and once its
  bank clear ends it sends 16 pulses on ``fab_gnt_credit``, one a cycle.
- Both enqueue readies stay at 0 during ``rst_n`` and during the bank clear
  that follows it, at most 160 cycles after ``rst_n`` rises.
- A register access that meets ``rst_n`` waits and is performed after the
  reset. An access in flight when ``reg_rst_n`` is asserted is abandoned,
  and a write in it may or may not take effect.
- After ``rst_n`` the power sequencer powers the pair up as at any turn-on
  (see Power switch handshake). Reports for the pair are dropped and
  counted in ``ENQ_DROPPED`` until the pair is on.
- Hold ``tap_tms`` at 1 while ``tap_trst_n`` is released. The TAP's flops
  leave reset asynchronously, and only in Test-Logic-Reset with TMS at 1 does
  a release near a ``tap_tck`` edge leave every TAP register at its reset
  value.

Power switch handshake
----------------------

VDD_SW is switched outside the block, by your power controller, and the
block holds no switch cell. Both rails are at one voltage (0.70 V at TT in
the power intent), so there are no level shifters. The clamps on the pair's
outputs are on VDD inside the block.

``pwr_sw_req`` at 1 asks for VDD_SW on, and ``pwr_sw_ack`` is the answer.
Your power controller must do the following.

- Turn VDD_SW on when ``pwr_sw_req`` rises, and raise ``pwr_sw_ack`` only
  once the rail is on and stable.
- Keep VDD_SW on for as long as ``pwr_sw_req`` is 1. Remove it only after
  ``pwr_sw_req`` has fallen, whatever the rest of the chip is doing.
- Turn VDD_SW off when ``pwr_sw_req`` falls, and drop ``pwr_sw_ack`` only
  once the rail is off.
- Change ``pwr_sw_ack`` only in answer to ``pwr_sw_req``, and drive it from
  a register. The block samples it as a level through a two-flop
  synchronizer, so a pulse can be taken as an answer.
- If ``pwr_sw_req`` rises again before ``pwr_sw_ack`` has fallen, keep
  VDD_SW on and ``pwr_sw_ack`` at 1. This happens when ``rst_n`` restarts
  the sequencer in its on-request state while it waits for the rail to go
  off, and the sequencer takes the ``pwr_sw_ack`` still at 1 as its answer.

The sequencer waits for each answer without a time-out. A slow answer only
keeps the pair off for longer, during which the pair's reports are dropped
and counted and the pair's grants still go west to the queue manager.
``pwr_sw_ack`` is asynchronous, and the constraints bound its wire to the
synchronizer to 1,111 ps. ``pwr_sw_req`` is timed against ``clk`` with half
the period.

``pwr_sw_req`` is the sequencer's request register ORed with ``scan_mode``
by an always-on gate, so it is 1 for as long as ``scan_mode`` is 1, whatever
the sequencer's flops hold during shift. You must power the pair before
``scan_mode`` rises (see Scan). The request register resets to 1, but it
holds no defined value until ``rst_n`` has been asserted with ``clk``
running for 3 cycles, so your controller should not act on ``pwr_sw_req``
before then.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer runs on ``clk`` on VDD. It turns the pair off when software
writes ``CTRL.PAIR_OFF`` to 1 and on when it writes 0, and it samples
``CTRL.PAIR_OFF`` only in the on and off states, so a change written during a
sequence takes effect when that sequence ends. After ``rst_n`` it starts in
state 5, so ``PWR_STATUS[4:0]`` reads ``0x05`` at first and ``0x10`` once
the pair is on.

.. list-table:: Sequencer states
   :header-rows: 1

   * - State
     - Name
     - Action
     - Leaves when
   * - 0
     - on
     - the pair is routed and its clamps are open
     - ``PAIR_OFF`` is 1
   * - 1
     - drain
     - stops routing to the pair and drives ``cfg_drain`` to it
     - the pair has drained, or ``DRAIN_LIMIT`` cycles have passed, and no
       register access to the pair is in flight
   * - 2
     - clamp
     - closes the clamps, stops the pair's clocks, asserts the pair's reset
     - 4 cycles have passed
   * - 3
     - off request
     - drops ``pwr_sw_req``
     - the synchronized ``pwr_sw_ack`` is 0
   * - 4
     - off
     - waits
     - ``PAIR_OFF`` is 0
   * - 5
     - on request
     - raises ``pwr_sw_req``
     - the synchronized ``pwr_sw_ack`` is 1
   * - 6
     - reset hold
     - starts the pair's clocks and holds its reset
     - 16 cycles have passed
   * - 7
     - clear wait
     - releases the reset
     - 160 cycles have passed, then the clamps open and routing resumes

.. list-table:: Top registers of the sequencer (target 0, ``reg_addr[15:12]`` = 0)
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Use
   * - 0x04
     - CTRL
     - 0
     - [0] PAIR_OFF, 1 turns the pair off and 0 turns it on
   * - 0x10
     - DRAIN_LIMIT
     - 0x00001000
     - [19:0] cycles the drain may take before the pair is turned off anyway
   * - 0x14
     - PWR_STATUS
     - see above
     - [3:0] state, [4] pair on, [8] drain time-out, [9] report dropped
       (both sticky, write 1 to clear)

To turn the pair off, write ``CTRL.PAIR_OFF`` to 1 and wait until
``PWR_STATUS[3:0]`` reads 4. If ``PWR_STATUS[8]`` is then set, the drain
timed out and the bytes still pending in the pair were lost. To turn it on,
write 0 and wait until ``PWR_STATUS[4:0]`` reads ``0x10``. Reports for the
pair that arrive from the start of a drain until ``PWR_STATUS[4:0]`` reads
``0x10`` again are dropped and set ``PWR_STATUS[9]``, so a poll that
compares the whole register with ``0x00000010``, as revision 1 software may
do, never ends on revision 2. Write ``0x00000300`` to ``PWR_STATUS`` to
clear both sticky bits before the next sequence.

Supply bumps
------------

The block's bump sites form an array of 11 by 4 on a 50 um pitch, centred on
the die, with 25 um pads. The first site is at (16.139, 14.305) um from the
block's lower left corner. Each pad lands on the M9 straps of its rail under
it. The counts below are those of the bump list ``signoff/sutlej_crg.bumps.toml``
(written by ``make bumps`` from the top's floorplan), at which the top's
sign-off run fed the block's grid.

.. list-table:: Bumps on the 50 um array
   :header-rows: 1

   * - Rail
     - Bumps
     - Where
   * - VDD
     - 16
     - every supply site that is not over ``u_part2`` or ``u_part3``, the
       whole strip row included, and the two sites over ``u_part3`` nearest
       the cell buffer macros
   * - VDD_SW
     - 6
     - the other supply sites over ``u_part2`` and ``u_part3``
   * - VSS
     - 22
     - every site whose column and row add up to an even number
   * - All
     - 44
     -

VSS takes every other site on a checkerboard whose south-west site is VSS, so
every supply bump has ground bumps beside it. The lowest row lies over the
strip and the upper three over the partitions. The six VDD_SW bumps lie in
the east half of the upper three rows, and the two cell buffer macros at the
strip's east end each have a VDD site among their two nearest sites.

Sign-off feeds the block's grid at these pads as ideal sources. The drop
inside the block at 1.25 times the workload's power is VDD 0.73%, VDD_SW
0.41% and VSS 0.69% against a limit of 3% a rail (``make check-ir``). The
drop of your grid and package up to the bumps comes on top of these.

Test
----

Modes
~~~~~

The constraints give four modes, each with its own case analysis. The
hand-off holds the SDC of each.

=============  =================================================  ==============================
Mode           Case analysis                                      Use
=============  =================================================  ==============================
``func``       ``scan_en`` 0, ``scan_mode`` 0, BIST select off,   normal traffic at 900 MHz
               clamps open
``pair_off``   as ``func``, with the clamps closed and the        the pair powered off
               pair's clock gates off
``shift``      ``scan_en`` 1, ``scan_mode`` 1                     scan shift at 200 MHz
``mbist``      ``scan_en`` 0, ``scan_mode`` 0, BIST select on     memory BIST at speed on ``clk``
               at the cell buffer macros
=============  =================================================  ==============================

No mode times scan capture. The shift mode times the chains at 200 MHz, and
``func`` times the functional paths at 900 MHz with ``scan_mode`` at 0.
Every mode holds ``scan_en`` and ``scan_mode`` constant, so no mode times
them either.

Scan
~~~~

The block has 18 chains of ASAP7 SDFH flops, stitched in placement order.
Chain ``4p+c`` is chain ``c`` of ``u_partp``, chain 16 holds the top's
``clk`` flops and chain 17 its ``reg_clk`` flops. Each scan flop passes its
inverted output to the next, so ``scan_out`` gives the bit shifted in at
``scan_in`` a chain length later, inverted when that length is odd. The
pair's chains run through the clamps straight to ``scan_out``. The TAP's
flops are on no chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - At ``scan_out``
     - Run
   * - 0, 4, 8, 12
     - ``clk``
     - 1,626
     - as shifted in
     - ``make check-scan``
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``clk``
     - 1,627
     - inverted
     - ``make check-scan``
   * - 16
     - ``clk``
     - 5,386
     - as shifted in
     - ``make check-scan``
   * - 17
     - ``reg_clk``
     - 88
     - as shifted in
     - ``make check-scan``

Run a scan test in this order.

1. Power the pair before ``scan_mode`` rises, that is, wait until
   ``pwr_sw_ack`` is 1 after ``rst_n``.
2. Raise ``scan_mode`` and hold it at 1 for the whole test. It opens the
   clamps on the pair's outputs and holds ``pwr_sw_req`` at 1, and your power
   controller must keep VDD_SW on throughout.
3. Set ``scan_en`` to 1 for shift and 0 for capture, and change it only
   between the two. It also opens every clock gate, whose SE pin it
   drives.
4. Shift at 200 MHz on ``clk`` and ``reg_clk``.
5. Assert ``rst_n`` for at least 16 ``clk`` cycles, with ``scan_en`` at 0,
   before ``scan_mode`` falls. The sequencer's request register and the
   clamp enables then hold their reset values rather than shift data when
   the OR gate releases ``pwr_sw_req``. The specification states no rule
   for leaving scan, and this step follows from the sequencer's reset
   values.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. Test-Logic-Reset, entered by ``tap_trst_n`` at 0 or by five
``tap_tck`` cycles with ``tap_tms`` at 1, selects IDCODE. ``tap_tms`` and
``tap_tdi`` are sampled on the rising edge, and ``tap_tdo`` changes on the
falling edge. The instruction and BIST_CTRL are updated on the falling edge in
Update-IR and Update-DR, so you may stop ``tap_tck`` at 0 after either state.

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x10C20001``
   * - BIST_CTRL
     - 1000
     - 20 bits, [17:0] macro select, [18] run, [19] reserved, captures its
       own value
   * - BIST_STATUS
     - 1001
     - 20 bits, captured, [17:0] fail, [18] done, [19] running
   * - BYPASS
     - 1111, and every other code
     - 1 bit, captures 0

Macro select bit ``4p+m`` is macro ``m`` of ``u_partp`` (0 and 1 the pending
banks, 2 and 3 the outstanding banks), bit 16 the cell buffer's beat 0 macro
and bit 17 its beat 1 macro. A run starts when the run bit goes from 0 to 1
at Update-DR with at least one macro selected, and it runs March C- at speed
on ``clk``. A run stops traffic and ends with the clear that follows a reset,
so pending counts and waiting cells are lost as at a reset. The results can
also be read on the register port in ``BIST_STATUS`` (top offset 0x28) and
in each partition's ``BIST_RESULT`` (offset 0x20).

Hand-off files
--------------

``make handoff`` builds the files below for both levels into
``build/handoff``, and the README lists each file. The top's netlist
instantiates ``crg_part`` four times, so you need the partition's files with
the top's. The files come from the layouts that ``make signoff`` builds at
the same commit, which are the layouts that this guide describes.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Levels
     - Make command
   * - GDS
     - ``crg_part``, ``sutlej_crg`` (the top's GDS holds the partition's)
     - ``make gds-part``, ``make gds-top``
   * - Abstract LEF
     - ``crg_part``, ``sutlej_crg``
     - ``make views-part`` for the partition, ``make handoff`` for the top
   * - Liberty at SS, TT and FF
     - ``crg_part``, ``sutlej_crg``
     - ``make views-part`` for the partition, ``make handoff`` for the top
   * - Final netlist
     - ``crg_part``, ``sutlej_crg``
     - ``make final-part``, ``make final-top``
   * - SPEF (ASAP7 has one set of extraction rules, so one SPEF serves every
       corner)
     - ``crg_part``, ``sutlej_crg``
     - ``make final-part``, ``make final-top``
   * - SDC of every mode, with the files it sources copied in
     - ``crg_part`` (``func``, ``shift``, ``mbist``), ``sutlej_crg``
       (``func``, ``pair_off``, ``shift``, ``mbist``)
     - ``make handoff``
   * - UPF
     - ``sutlej_crg``
     - ``make handoff``
   * - OpenROAD database
     - ``crg_part``, ``sutlej_crg``
     - ``make final-part``, ``make final-top``

Note the following when you use them.

- The kit's SRAM models, ``fakeregfile_128x64`` and ``fakeram7_64x256``,
  have no layout, so the block's 18 macros are empty cells in the GDS. You
  need the memories' own layouts and views to finish the chip.
- ``fakeram7_64x256`` has only a typical view, so the constraints derate it
  by 10% early and late.
- The SDC finds each clock's reference register with OpenSTA's own commands,
  so it reads in OpenSTA and OpenROAD. Another timer needs the reference
  arrivals of the clock figures table in its place.

Spare cells
-----------

Both levels carry spare cells for a late change in the metal layers: 20
clusters in the partition and 36 in the top's strip, each with the whole
mix of the specification (Spare cells), so that every standard cell lies
within about 25 um of one. A spare's instance name is
``spare_<cluster>_<kind>``. Its inputs sit on the cluster's tie-low net
``spare_<cluster>_tie_low_net`` and its outputs are open. The gates and ties
carry dont_touch in the databases, and the scan flops are on the ``clk``
tree and the scan chains. To use a spare, lift its dont_touch, move its
inputs from the tie net to the new nets, give its output a net, and set
dont_touch again.

Revision 2
----------

The RTL and the documents are revision 2 of the block. The
ID reads 0x5C460002, and ``PWR_STATUS`` has bit 9 (``DROP_SEEN``).
``make handoff`` collects the top that ``make signoff`` builds. Release 1.3
built revision 2 as a metal-only ECO of its base top instead, and the README
names the commit at which that ECO builds.

Open items
----------

The layouts of this guide have no open sign-off item. Note the following
limits of the runs behind it.

- ``signoff run --release`` was not run on them.
- Sign-off's DRC deck ran on sampled windows of each die (36 of the
  partition's 156 and 195 of the top's 972), not on the whole layout.
