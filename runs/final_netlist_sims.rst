Final netlist simulations
=========================

The Icarus checks of the block run on the final netlists of both levels. The
top's netlist is simulated with ``u_part0`` to ``u_part3`` bound to the
partition's final netlist, every kit cell on the kit's RVT Verilog model (an
LVT or SLVT cell takes the RVT model of the same function), and the two
macro models behind testbench wrappers. The runs below used Icarus Verilog
13.0 on the netlists in the tables, which are named by their SHA-256 sums.
They were first run on the layouts of commits ``4a794b8`` (top) and
``ffa2137`` (partition), and then again, with the same cycle counts, checks
and results, on the layouts of commit ``fc40054`` named here. The top of
commit ``233d806`` (the release's) was simulated again with the partition of
commit ``fc40054``: ``check-fourstate`` and ``check-clamps`` in the clean
``make signoff`` run, ``check-scan`` and ``check-bist`` in the build cache,
each with its bad cases, with the same checks and results.

==========  ==========================  ===============  =========  ==============================
Level       Netlist                     Flops (reset)    Kit gates  Blocks
==========  ==========================  ===============  =========  ==============================
sutlej_crg  build/sutlej_crg/6_final.v  5,510 (1,321)    26,486     4 ``crg_part``,
                                                                    2 ``fakeram7_64x256``
crg_part    build/crg_part/6_final.v    6,203 (2,926)    40,083     4 ``fakeregfile_128x64``
==========  ==========================  ===============  =========  ==============================

==========  ================================================================  =============
Level       SHA-256                                                           Layout commit
==========  ================================================================  =============
sutlej_crg  c77294a81bb0a374578c9e72db51dfd0279811668cd2be4d551d82280cb0d2ba  ``fc40054``
sutlej_crg  7e9c3aca7e68b312cd318a95989343386d68133a6d65f1e29e55f212c95238a6  ``233d806``
crg_part    7076a44c16535112ce7323b1aba2f424ee2731b9ebd8361edaac9b6982bd96a2  ``fc40054``
==========  ================================================================  =============

The simulation holds 217,140 standard cells and 18 macros. Icarus compiles them in 51
to 81 s with a peak of 4.0 GB and simulates 5 to 6 ``clk`` cycles a second
in 2.0 GB, so each run is kept to a few thousand cycles.

You run the checks with the make targets below, which take the netlists from
``CHECK_NETLIST`` and ``CHECK_PART_NETLIST`` and write their runs under
``CHECK_DIR`` (``build/checks`` by default).

=======================  ===========================================================
Target                   Run
=======================  ===========================================================
``check-fourstate``      four-state run on the netlists, then on the RTL of both levels
``check-clamps``         power-off simulation of the pair
``check-bist``           March C- on all 18 macros through the TAP
``check-*-bad``          each bad case in tests/cases, which must fail as it expects
=======================  ===========================================================

Models
------

Each kit flop gives its output 20 ps after the clock edge. Every flop of the
top is watched, and a flop whose value turns unknown is reported once the
watch is armed. In the power-off run the value that each top flop takes at
its clock edge (``D``, or ``SI`` while ``SE`` is 1) is checked as well.

When ``VDD_SW`` goes off, every flop of ``u_part2`` and ``u_part3`` reads X
until its first clock edge after the turn-on, and every word and the read
register of the pair's bank macros turn X. The pair therefore restarts from
an unknown state and must be brought back by its reset and bank clear.

A stuck cell is given to one macro by a plusarg, ``+stuck_regfile`` or
``+stuck_ram`` with ``PATH:ROW:BIT:VALUE``, where the path is the macro's
instance path in the design. The wrapper holds that bit of that word at the
value after every write. The macro model files are not changed.

Four-state run
--------------

``make check-fourstate`` checks every ``clk`` control output
(``iqm_enq0_ready``, ``iqm_enq1_ready``, ``iqm_gnt0_valid``,
``iqm_gnt1_valid``, ``fab_req_valid``, ``fab_gnt_credit``, ``pwr_sw_req``
and ``tap_tdo``) at every falling edge from the release of the resets, the
grant and request data while their valids are 1, and ``reg_ack`` and
``reg_rdata`` on ``reg_clk``. ``tap_tck`` stays idle.

=====================================================  ===========
Step                                                   Cycles
=====================================================  ===========
Resets at their minimum lengths                        0 to 44
Pair powered up by the sequencer (PWR_STATUS 0x10)     44 to 252
Traffic on all four partitions with register accesses  252 to 3,252
Settle and read the counters                           to 3,763
=====================================================  ===========

It passed on the netlists with 3,718 samples and 67 register accesses, and
on the RTL of both levels. The RTL run read the sources of the checkout as
they were, with an uncommitted change to ``crg_gnt_merger.sv``.

.. code-block:: text

   [252] traffic on all four partitions for 3000 cycles
   [3691] ENQ_ACCEPTED 3619, reports sent 909 921 886 903
   3718 clk samples, 67 register accesses, 0 unknown output samples, 0 errors
   FOURSTATE PASS

Power-off run
-------------

``make check-clamps`` takes the pair through the power sequencer's whole
off and on order while traffic runs through ``u_part0`` and ``u_part1``.
The testbench answers ``pwr_sw_req`` after a ramp of 300 cycles, and holds
the first turn-on until the watch is armed. The pair's outputs are forced to
X from power-up until ``pwr_sw_ack`` first rises, and again from its fall
until its next rise.

==========================================================  =============
Step                                                        Cycles
==========================================================  =============
Resets, traffic on every partition with the pair unpowered  0 to 978
Watch of every top flop and RAM armed, VDD_SW on            978, 980
Pair reset and cleared, PWR_STATUS 0x10                     to 1,245
Traffic with the pair on                                    1,245 to 2,744
Watch of every flop input armed                             2,744
``CTRL.PAIR_OFF`` written 1, clamps closed                  2,831, 2,891
VDD_SW off (``pwr_sw_ack`` 0), PWR_STATUS 0x04              3,196, 3,223
Traffic with the pair off                                   3,223 to 4,723
``CTRL.PAIR_OFF`` written 0, VDD_SW on, PWR_STATUS 0x10     4,835, 5,121, 5,317
Pair's registers read after its clear                       5,317 to 6,162
Traffic on all four partitions                              6,162 to 7,162
Every pending byte requested, no cell for 200 cycles        to 7,599
Settle                                                      to 7,999
==========================================================  =============

The run checks the following.

- The control outputs at every falling edge of ``clk``, the grant and
  request data while their valids are 1 and on every change once the watch
  is armed, and ``reg_ack`` and ``reg_rdata``.
- Every top flop with a reset from the end of reset, and every top flop and
  cell buffer access once the watch is armed.
- Every output of ``u_part0`` and ``u_part1`` on every change once the watch
  is armed, and every input of ``u_part0`` and ``u_part1`` and the value that
  every top flop takes at its edge from cycle 2,744, when all 5,024 top flops
  hold known values.
- ``pwr_sw_req`` and the clamp enable at 0 when VDD_SW goes off, the clamp
  enable at 0 while VDD_SW is off, and ``scan_out[15:8]`` at 0 while the
  clamps are closed.
- Reads of the pair while it is off return 0, and ``ENQ_DROPPED`` rises.
- After the turn-on, each partition of the pair answers a write and read of
  QSEL, and its PEND_TOTAL, QPEND and QOUTS of two queues read 0.
- Every request cell on ``fab_req`` has the next sequence number, a count of
  1 to 12, zero reserved bits and zero slots past the count, and no queue
  twice. The bytes requested per queue must equal the bytes accepted for every
  queue of ``u_part0`` and ``u_part1`` over the whole run, and for the pair's
  class 7 queues, which take reports only after the pair's second turn-on.

It passed with 7,955 samples, 2,861 of them with the pair forced, and 171
register accesses.

.. code-block:: text

   [3196] VDD_SW off, pwr_sw_req 0, clamp enable 0
   [4723] with the pair off: reports 441 465 460 456, grants west 1127, request cells 341, unknown values 0
   [6162] the pair answers its registers, and PEND_TOTAL and 2 queues of each read 0 after its clear
   [7599] u_part0 and u_part1: 512 queues, 41009543 bytes accepted, 41009543 requested
   [7599] pair, class 7 after the power cycle: 64 queues, 4699879 bytes accepted, 4699879 requested
   0 unknown values past the clamps, 0 errors
   CLAMP PASS

Memory BIST
-----------

``make check-bist`` runs ``tap_tck`` at 20 ns and starts March C- on all 18
macros with traffic still offered. It polls the TAP's BIST_STATUS until done
is 1, and requires the fail bits to equal exactly the macros given a stuck
cell (none in this run).

======================================================  ==============
Step                                                    Cycles
======================================================  ==============
Resets, pair powered up                                 0 to 263
Traffic on all four partitions                          263 to 862
IDCODE read through the TAP                             to 1,546
BIST_CTRL shifted with run 1 and select 0x3FFFF         to 2,175
Enqueue readies 0                                       2,179
BIST_STATUS polls through the TAP, done seen            2,805 to 3,704
Register BIST_STATUS and each partition's BIST_RESULT   to 3,914
Run bit cleared, traffic on all four partitions         4,549 to 5,149
======================================================  ==============

The run also checks the instruction register's capture of 0001, IDCODE
0x10C20001, that the enqueue readies fall within 400 cycles and stay 0 for
at least one March C- pass of a bank macro (768 cycles), that done is 1 and
running 0 with no unknown bit, that the register port's BIST_STATUS and the
four BIST_RESULT registers give the same fail bits, and that reports reach
all four partitions and cells leave after the run.

.. code-block:: text

   [3704] TAP BIST_STATUS poll 3: fail 00000, done 1, running 0
   TAP BIST_STATUS fail 00000, done 1
   failing macros: none
   [4549] enqueue readies held at 0 for 1010 cycles, from cycle 2179 to 3189
   BIST PASS

Bad cases
---------

Each bad case must fail its check, and its log must show the lines that the
case expects.

==========================  ===========================================  ==========================================
Case                        Change                                       Outcome
==========================  ===========================================  ==========================================
clamp_bad_bypass            the clamp on ``enq0_credit`` of ``u_part2``  fails: two edge flops unknown after reset,
                            is a wire                                    and X at the input and output of
                                                                         ``gen_edge[2].u_edge.enq_credit_edge[0]``
                                                                         after VDD_SW goes off
fourstate_bad_state_reset   bit 1 of the sequencer's state keeps its     fails: ``pwr_sw_req`` X from cycle 45,
                            value in reset                               stopped after 200 samples
bist_bad_regfile_stuck      row 77 bit 43 of ``u_part2`` outstanding     fails: TAP fail 00800, macro 11 only
                            bank 1 stuck at 1
bist_bad_ram_stuck          word 21 bit 200 of the cell buffer's beat 1  fails: TAP fail 20000, macro 17 only
                            macro stuck at 0
==========================  ===========================================  ==========================================

.. code-block:: text

   UNKNOWN at 3554528 ps: clamp_tb.dut.gen_edge[2].u_edge.enq_credit_edge[0]$_SDFF_PN0_.u_flop.g_watch = x
   UNKNOWN at 50040 ps: output pwr_sw_req = x in cycle 45
   TAP BIST_STATUS fail 00800, done 1
   failing macros: 11
   TAP BIST_STATUS fail 20000, done 1
   failing macros: 17

Scan shift
----------

``make check-scan`` already shifts all 18 chains of the final netlists of
both levels with Verilator and requires ``pwr_sw_req`` at 1 while
``scan_mode`` is 1. It is unchanged and was not run again for this record.

Run times
---------

=============================  ==========  =============  ========
Run                            Compile     Simulation     Cycles
=============================  ==========  =============  ========
four-state, netlists           69 s        713 s          3,763
four-state, RTL                3 s         32 s           3,763
power-off                      81 s        1,338 s        7,999
BIST                           72 s        1,026 s        5,184
clamp_bad_bypass               69 s        1,464 s        7,999
fourstate_bad_state_reset      64 s        81 s           244
bist_bad_ram_stuck             51 s        871 s          5,184
bist_bad_regfile_stuck         67 s        987 s          5,184
=============================  ==========  =============  ========

Up to three runs shared the machine with other jobs, so the times vary by
about 20%.

Limits
------

- ``scan_out`` is not known in functional mode. Every partition chain ends
  on a data flop of the grant input queue without a reset, and
  ``scan_out[15:0]`` held an unknown bit in all 7,955 samples of the
  power-off run, also after every top flop was known. The run therefore
  holds only the pair's chains at 0 while the clamps are closed and chains
  16 and 17 known from cycle 2,744, and counts the other samples. The watch
  of the outputs of ``u_part0`` and ``u_part1`` took in their ``scan_out``
  too until the layouts of release 1.1, whose chains 1 and 2 end on flops
  that change between known values and X, and it now leaves them out (run
  record Clean sign-off run and release 1.1).
- The inputs of ``u_part0`` and ``u_part1`` and of the top's flops are
  checked from cycle 2,744 only, because the top's data flops without a reset
  hold their power-up X before traffic writes them. The pair's first
  turn-on, at cycle 980, is covered by the watch of the top's flops and of
  the outputs. Flop inputs are checked at clock edges, not between them.
- Between the closing of the clamps and VDD_SW off (305 cycles) the pair's
  outputs are driven by its netlist in reset, not forced.
- The kit models run without delays and without timing checks, so these
  runs say nothing about setup, hold or glitches.
- BIST was run with the pair on only. A stuck cell is the one fault model
  tried, in one macro of each kind, and the TAP is polled about every 450
  cycles, so the run's own length is bounded only by the readies (1,010
  cycles at 0).
