Hot queue and the TAP's update edge
===================================

Two faults of release 1.4's RTL (commit ``74e419a``) were found by simulation
at the block's ports. This record gives their causes and mends, the bench
tests that show them, the scratch builds that chose the mend of the first,
and the layout runs of the mended RTL up to its sign-off.

Faults and mends
----------------

Each test was run on the RTL of ``74e419a`` and failed with the line shown.
Both pass on the mended RTL of commit ``929edb4``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Fault and test
     - Cause
     - Mend
     - Line on the RTL of ``74e419a``
   * - A queue enqueued every cycle with reports that reach ``SIZE_THRESH``
       delays every other queue's request cell by about 250 cycles
       (``+test=hot_queue_latency``)
     - The take sent an increment at every such enqueue. The packer closed
       its open cell at each increment of a queue that already had a slot,
       so cells closed far faster than the link sends them and the 64-cell
       buffer stayed full. The hot queue's takes also kept its bank's
       increment FIFO full, so the other queues of the bank found no room
       for their own takes and waited on the request head's age limit.
     - The packer holds such an increment for the next cell and fills the
       open cell from the other lanes. A pending bank follows its latest
       take through the pipeline and the increment FIFO, and an enqueue of
       that queue adds its bytes without taking meanwhile.
     - a queue of the hot queue's bank reached a request cell 311 cycles
       after its report, the bound is 188
   * - ``BIST_CTRL`` loads at the TCK edge that leaves Update-DR
       (``+test=tap_update_edge``)
     - ``u_bist_ctrl`` and ``u_instruction`` were clocked by the rising
       edge of ``tap_tck``, and loaded at the edge at which the state was
       Update-DR or Update-IR, half a period after the falling edge that
       IEEE 1149.1 names.
     - Both are clocked by ``tck_inverted``. They load at the falling edge
       in Update-DR and Update-IR, and reset at the falling edge in
       Test-Logic-Reset.
     - the enqueue readies stay 1 for 1000 cycles after the falling edge in
       Update-DR that loads the run bit

The packer's mend alone was not enough. With it, the hot queue's bank still
gave 200 and 201 cycles at seeds 1 and 2, because the hot queue's takes kept
the increment FIFO full. The other queues' takes found no room, and their
requests waited 64 cycles at the request head, one after another.

Choice of the mend
------------------

The second cause was the request head's age limit (16 cycles, or 64
for a queue that the sweep pushed by size), which replaced the limit of 4
cycles in release 1.4. Four ways of shortening the wait were built on top
of the packer's mend and run on ``+test=two_bank_rate``, whose four patterns
of 16,000-byte reports must be accepted at 2,000 per kcycle (design review
R23). Three failed it, and the fourth keeps 64 cycles for the heads that
the hot queue's bank waits on, so the limits stay as they are. A probe of the
pending arbiters showed why. With the age counted from each push, about 95
aged requests took an enqueue slot in each bank of ``u_part0`` every 2,000
cycles, where there were about 25 with the limits kept.

.. list-table::
   :header-rows: 1

   * - Build
     - ``two_bank_enq_per_kcycle``
     - Hot queue's bank, worst of seeds 1 to 9
   * - packer mend, limits 16 and 64
     - 2,000.0
     - 201 cycles
   * - packer mend, limit 4 for every head
     - 1,788.7
     - not run
   * - packer mend, limit 4, or 64 for a queue pushed by size
     - 2,000.0 (``two_part_small_enq_per_kcycle`` 1,961.0)
     - not run
   * - packer mend, limit 16 for every head
     - 1,982.5
     - not run
   * - packer mend, age counted from each push, limits 16 and 64
     - 1,983.5
     - 149 cycles
   * - packer mend and the followed take, limits 16 and 64 (``929edb4``)
     - 2,000.0
     - 43 cycles

Results on the RTL
------------------

Scratch builds of the bench (Verilator, ``-O0``) on the RTL of ``74e419a``
and of ``929edb4``. ``hot_queue_latency`` was run with seeds 1 to 9 on the
mended RTL, and every other run with the default seed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``74e419a``
     - ``929edb4``
     - Bound
   * - ``hot_bank_latency_cycles``
     - 311
     - 42 to 43
     - 188
   * - ``hot_other_part_latency_cycles``
     - 283
     - 27
     - 188
   * - readies low after the falling edge in Update-DR, TCK stopped
     - not within 1,000 cycles
     - 4 cycles
     - 12
   * - ``update_dr_last_cell_cycles``
     - 21
     - 11
     - 15
   * - ``two_bank_enq_per_kcycle`` and the three other 16,000-byte patterns
     - 2,000.0
     - 2,000.0
     - 2,000
   * - ``two_part_small_enq_per_kcycle``, after ``same_bank``
     - 1,996.8
     - 1,993.0
     - stated
   * - ``same_bank_enq_per_kcycle``
     - 991.2
     - 991.2
     - stated

Every run of both levels' bench lists passed on the mended RTL. The rate of
small reports on one bank of each of two partitions fell by 3.8 per kcycle.
Its cause was not traced. Each of the two mends lowers it slightly (1,994.7
with the packer's mend alone).

Mutants
-------

``make ci`` of commit ``929edb4`` in a fresh clone failed. The top's design
check allows at most 12 bench runs and found 13. The partition caught 13 of
its 20 control mutants, one short of 70%, and two of the seven survivors
were in the followed take of bank 1:

::

   survivor 94 (control): rtl/part/crg_pend_arb.sv:217: g_pend[1].u_arb.take_start inverted as the condition of 'end else if (take_start) begin', in the logic of g_pend[1].u_arb.take_ahead
   survivor 98 (control): rtl/part/crg_pend_arb.sv:221: the value after 'take_stage <= take_stage << 1;' inverted in 'end else if (take_stage[2]) begin', in the logic of g_pend[1].u_arb.take_busy

The top passed its mutants (with survivors 90 and 98 in the same logic).
``hot_queue_latency`` then ran its hot queue in bank 0 and in bank 1, and
gained two checks. The hot queue must have a slot in nine of ten request
cells or more, and each neighbour's report must reach its cell within 60
cycles, which is the pipeline alone, because its own enqueue takes it. Both
mutants were rebuilt by hand in scratch copies of the RTL, in both banks.

.. list-table::
   :header-rows: 1

   * - Build
     - Seeds 1 to 3
   * - mended RTL
     - pass; 42 to 43 cycles; hot queue in 309 of 309 to 321 of 322 cells
   * - survivor 94's change
     - fail; hot queue in 62 of 95 to 67 of 97 cells, because the bank
       follows its first take for ever and the hot queue never takes again
   * - survivor 98's change
     - fail at seed 3 (201 cycles); pass at seeds 1 and 2 (58 cycles)

The sign-off runs use the default seed, so survivor 98's change is still
expected to survive.

First layout run
----------------

One ``make THREADS=8 SIGNOFF_ARGS=--record signoff`` was started at 16:36
UTC on the RTL of commit ``929edb4``, and both levels were laid out again
from synthesis.

- The partition reached its final stage at 18:43 with 0 violations after
  detailed routing. Its sign-off run (18:47 to 19:33) printed
  ``SIGNOFF PASS crg_part: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``.
- The top reached its final stage at 20:10 with 0 violations after
  detailed routing. By 20:32 the scan, register-name, UPF, utilization,
  spares and IR checks with their bad cases, and the four-state check, had
  ended without an error. The run was stopped there, before the top's
  sign-off run.

Clock tree of the inverted TCK
------------------------------

A ``make signoff`` of commit ``64c31a0``, whose layout scripts are those of
``929edb4``, failed the top's ``clocks`` item in every mode::

  sutlej_crg:clocks:slew/func/TT: 155.93 ps (at most 60), u_tap.u_bist_ctrl.gen_bit[16].gen_zero.u_flop/CLK; 25 of 5543 pins over

The mend of the update edge clocks the TAP's falling-edge flops
(instruction, ``BIST_CTRL`` and TDO) by an inverter of ``tap_tck`` in the
RTL. The clock tree step named only the clock port nets, so no tree was
built behind the inverter, and the inverter alone drove its 25 clock pins.
Since commit ``b5869f4`` the step also builds a tree on the output net of
every inverter that a clock port drives. Its log at the top::

  Clock: u_tap.tck_inverted behind _40505_ gets a tree of its own
  [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clk reg_clk tap_tck u_tap.tck_inverted.
  [INFO CTS-0010]  Clock net "u_tap.tck_inverted" has 25 sinks.

Sign-off run of ``b5869f4``
---------------------------

One ``make THREADS=8 SIGNOFF_ARGS=--record signoff`` of commit ``b5869f4``
ran from 19:56 to 23:34 UTC. The partition's stages came from the build
folder, where the same inputs had been laid out earlier that day (final
stage at 19:22). The top's stages ran beside the partition's sign-off run
(19:56 to 20:52), and its layout stood at 21:35. The top's sign-off run
and the own checks took the rest::

  SIGNOFF PASS crg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sutlej_crg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every step ran without an error; a level is signed off only where signoff printed SIGNOFF PASS

Every own check and each of its bad cases ran without an error. The
``--record`` figures of both levels are ``runs/signoff.csv``, and the
layout pictures in ``runs/img`` are those of this run. The partition's
figures equal those of the first layout run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``ccfa984``)
     - ``b5869f4``
   * - Setup slack, every mode, partition and top
     - +5.4 and +21.0 ps
     - +7.0 and +28.3 ps
   * - Hold slack, every mode, partition and top
     - +7.1 and +3.4 ps
     - +6.4 and +2.8 ps
   * - Clock pin slew at TT, partition and top
     - 23.4 and 36.5 ps (``64c31a0``: top 155.93 ps)
     - 22.1 and 38.5 ps
   * - Flat timing, setup at SS and hold at FF
     - +5.5 and +3.4 ps
     - +7.0 and +2.8 ps
   * - ``clk`` insertion and skew across the block at SS
     - 432.1 and 77.7 ps
     - 424.9 and 77.8 ps
   * - Cell area, partition and top
     - 6,691.3 and 4,535.2 um2
     - 6,660.1 and 4,537.5 um2
   * - Synthesized cells, partition and top
     - 46,549 and 26,907
     - 46,446 and 26,709
   * - ``power_mw`` at the workload, partition and top
     - 47.54 and 221.10
     - 47.58 and 221.24
   * - Static IR drop at 1.25 times that power, VDD, VDD_SW and VSS
     - 0.73%, 0.41% and 0.68%
     - 0.73%, 0.41% and 0.69%
   * - Mutants caught, all and control, partition and top
     - 27 and 15, 27 and 15
     - 27 and 14, 27 and 15

Rebuild of the layouts
----------------------

The build folder of that run was not kept. For the integration notes and
the hand-off, ``make THREADS=8 layouts`` rebuilt both levels from an empty
build folder at commit ``40bdaff``, whose stage inputs are those of
``b5869f4``, from 09:56 to 14:05 UTC on 2026-12-31. The partition took
until 12:23 (detailed routing 1 h 44 min), its views until 12:27, and the
top until 14:05 (detailed routing 1 h 5 min). The tree log lines quoted
above are from this rebuild. Every figure that can be compared equals the
sign-off run's:

- the flow's estimate at the top's final stage, setup +33.0 ps and hold
  +2.8 ps;
- ``make check-clocks`` at SS: ``clk`` insertion 424.9 ps, skew 77.8 ps,
  trunks 251.5 to 273.1 ps, partition insertion at most 182.4 ps with a
  skew of 22.0 ps, ``reg_clk`` insertion 78.2 ps;
- ``make check-flat-timing``: setup +7.0 ps at SS, hold +2.8 ps at FF.

On this rebuild, ``make integration-figures``, ``make check-scan`` (every
chain passed, lengths 1,626, 1,627, 5,386 and 88), ``make handoff``, ``make
handoff-check-views`` (every moved slack within 32.7 ps of the layout's,
limit 55.6 ps) and ``make handoff-check-views-bad`` (the FF view timed at
SS failed the comparison, as it must) ran without an error. No sign-off run
was made on the rebuild.

What was not checked
--------------------

- ``signoff run --release`` was not run on the layouts of ``b5869f4``.
- A queue whose take finds no room still waits up to 64 cycles at the
  request head, behind up to three heads that wait as long, so the 188-cycle
  bound can be passed where a bank's increment FIFO is full for other
  reasons. ``hot_queue_latency`` covers the case of a hot queue only.
- The bank pipeline's Murphi model holds neither the take nor the followed
  take.
- The sign-off runs use the bench's default seed, at which survivor 98's
  change of the followed take passes ``hot_queue_latency``.
