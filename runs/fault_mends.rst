Fault mends, revision 2 in the RTL and the sweep at 16
======================================================

Six faults of release 1.3's RTL were found by simulation against the
interface document, the specification, the requirements and IEEE 1149.1.
This record gives their causes and mends, the bench tests that show them,
and the first layout runs of the mended RTL. The RTL now carries revision 2
itself (ID 0x5C460002 and ``PWR_STATUS[9]``), so the next layout of both
levels is built without a metal-only ECO. Revision 2's ECO scripts and
patch (``eco/``, ``scripts/eco.mk``) stay in the tree outside the build, and
run at commit ``9c105d7``.

Faults and mends
----------------

Each test below was run on the RTL before the mends (commit ``0e09a3c``,
which carries revision 2) and failed with the line shown, and passes on the
mended RTL. The tests are joined to existing bench runs, so the top keeps
twelve runs and the partition eleven.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Fault and test
     - Cause
     - Mend
     - Line on the RTL before the mends
   * - A register access abandoned by ``reg_rst_n`` answers the next one
       (``+test=abandoned_access``)
     - The register control's wait state raised its acknowledge on the
       partition's answer whether or not the request had fallen, and the
       next access's request then took it.
     - An access whose request falls while it waits for a partition is
       marked abandoned and ends without an acknowledge. The next access
       is decoded only after it.
     - SCRATCH after a write that followed an abandoned read reads
       11111111, expected 22222222
   * - A BIST run waits for the fabric, and cells keep leaving
       (``+test=bist_no_credit``)
     - The BIST controller kept cells enabled in its hold state, which
       waited for the packer, the increment lanes and every partition's
       idle flag with the partitions drained, all of which empty only
       through the fabric.
     - Cells stop when the run is seen. The hold waits for the router, the
       enqueue and grant-copy credits and the grant buffer only, and no
       partition is drained. The clear after the run discards what is
       left.
     - a request cell started 16 cycles after BIST_CTRL loaded the run bit
   * - Counts saturate at 2\ :sup:`28` - 1 (``+test=large_counts``)
     - The bank adder and the coalescer's merge saturated, so pending bytes
       above the limit were dropped and the outstanding count stopped.
     - The outstanding count has 32 bits. No count saturates. A pending
       bank holds its enqueues while one of its counts, or one of its
       parity's outstanding counts, or ``PEND_TOTAL`` has its top bit set,
       and the coalescer merges only counts below 2\ :sup:`27`.
     - queue 82: 393192000 bytes accepted and 347073855 requested
   * - Reports in two banks every cycle are accepted at about 1,715 per
       kcycle (``+test=two_bank_rate``)
     - Every report that reached ``SIZE_THRESH`` owed its queue a request,
       and a request that had waited four cycles took a slot.
     - An enqueue that brings its queue to ``SIZE_THRESH`` takes the
       request in its own update. A request head takes a slot after 16
       cycles, or 64 when it was pushed by size.
     - two_bank_enq_per_kcycle: accepted 10281 reports in 6000 cycles
   * - Test-Logic-Reset entered by TMS keeps ``BIST_CTRL``
       (``+test=tms_reset``)
     - The TAP loaded ``BIST_CTRL`` only at Update-DR and reset it only on
       ``tap_trst_n``.
     - ``BIST_CTRL`` is cleared at the edge that enters Test-Logic-Reset,
       which aborts a run as ``tap_trst_n`` does.
     - BIST_CTRL captured 7ffff after five TCK cycles with TMS at 1 during
       a run, expected 0
   * - The partition sweeps 8 queues a cycle (``+test=sweep_width``)
     - ``SWEEP_WIDTH`` defaulted to 8.
     - The default is 16, as the requirements ask.
     - a lone report waited 186 cycles for its request with AGE_THRESH 4,
       the bound at 16 queues a cycle is 126

The lines are those of the final tests, run with the bench of the mended
RTL on the RTL of commit ``0e09a3c`` (``signoff run --only design,bench``
of the top: 11 of 17 items passed, and each of the six runs that hold a new
test failed on it alone). The BIST test's first form counted 8 cycles from
the TCK edge that enters Update-DR, and it also failed on the mended RTL by
a cell decided before ``BIST_CTRL`` had loaded, one TCK period later. Its
final form counts 12 cycles from the edge at which ``BIST_CTRL`` loads. The
first form of the register test held queues back with ``AGE_THRESH`` 8,
which a 16-cycle sweep pass no longer covers, and the final one uses 15.

The bench on the mended RTL, ``signoff run --only design,bench`` at both
levels, passed every run (top 17 of 17 items, partition 14 of 14). Its
figures are below, beside those of commit ``0e09a3c``: from the final
bench where its run reached them, and otherwise from the new tests' first
forms run alone with ``+keep_going`` on that commit.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
``enq_per_kcycle``                 2,000       2,000
``two_bank_enq_per_kcycle``        1,713.5     2,000
``two_part_enq_per_kcycle``        1,715.3     2,000
``two_bank_small_enq_per_kcycle``  1,720.0     2,000
``two_part_small_enq_per_kcycle``  not run     1,996.8
``same_bank_enq_per_kcycle``       810.2       991.2
``sweep_age4_cycles``              186         107
``sweep_age12_cycles``             444         236
``gnt_latency_cycles``             4           4
=================================  ==========  ==========

Area and the partition's margin
-------------------------------

The mends add 194 flops and 207 um\ :sup:`2` to the synthesized partition
(6,892 to 7,099 um\ :sup:`2` by synthesis' statistics). On the RTL before
the mends the sweep at 16 synthesized to within 1 um\ :sup:`2` of the sweep
at 8, so the growth is the mends'. Most of it is the second adder
and the registered margin of each pending bank, the wider outstanding words
and the pending sums that the take now uses. On release 1.3's core of
120.906 x 114.210 um the placed partition stood at 56.1% utilization, over
the 54% target's 2 points, and the floorplan check failed. Release 1.3's
partition had gained 1.0 point from placement to its final layout, so the
final layout would have reached about 57%.

The die is held at 123.066 x 116.370 um, so that the top keeps its outline,
pins and bumps, and its margin goes from four rows (1.08 um) to one row
(0.27 um). The core is 122.526 x 115.830 um, 2.8% larger.

A development build of the partition from commit ``4b003a5`` (``make
THREADS=8 gds-part`` in a session cache, not a clean run) gave:

===============================  ===============  ==============
Figure                           Before the       This build
                                 mends, W = 16
===============================  ===============  ==============
Utilization, placed              54.3%            54.5%
Utilization, final               55.3%            55.6%
Instances without fill, final    48,344           50,042
Worst setup slack, flow's own    +5.5 ps          +5.4 ps
estimate at SS after the ECO
stage
===============================  ===============  ==============

The first column is a development build of the RTL before the mends with
``SWEEP_WIDTH`` 16 on release 1.3's core, made in this work the same way.
The placed stage's report, before the repair of the clock tree stage, showed
-32.7 ps on the path from ``rst_n`` through its buffer tree to
``u_csr.enq_sum``, and the repair after the tree left +22.8 ps. No sign-off
run, own check or top layout was run on this build.

Mutants and coverage
--------------------

``make ci`` of commit ``4b003a5`` in a fresh clone (RTL, bench and flow as
at the end of this record) passed every step. Its ``signoff run --only
lock,design,bench,mutants,coverage`` gave at both levels 27 of 30 mutants
caught and 15 of 20 in control logic, lines 99.5% and branches 99.2% at the
top, and lines 100% and branches 99.3% in the partition. The survivors
are listed in each run's ``mutants/mutants.csv``. One concerned the mends:
the take's decision stuck at "never take" in ``u_part2`` survived, because
``+test=two_bank_rate`` loaded ``u_part0`` and ``u_part1`` only and checked
the acceptance rate alone, which the take does not hold: in a scratch build
with the take stuck at "never take" in every partition, every pattern still
accepted 2,000 reports per kcycle, and the request cells fell from 250 to
about 40 per kcycle, since a bank that takes an enqueue every cycle then
gives its requests a slot only when a head has waited 16 or 64 cycles.

Commit ``75eed8e`` gives the test a fifth pattern, stream 0 on bank 0 of
``u_part2`` and stream 1 on bank 1 of ``u_part3``, and checks in each
pattern whose reports reach ``SIZE_THRESH`` that request cells leave at one
every four cycles and that each loaded partition sends at least one request
slot for four reports. Reports to one queue between two of its requests
share a slot, so the mended RTL sends 0.44 slots a report where one
partition takes both streams, and 0.89 to 0.99 where it takes one. A
scratch build with the take stuck at "never take" in ``u_part2`` alone (a
parameter on that instance) failed it::

  ERROR cycle 44844 (49821.684 ns): switched_parts_enq_per_kcycle: u_part2 sent 60 request slots for 3000 reports that each reached SIZE_THRESH

``make ci`` of that commit in a fresh clone passed, and its mutant draw at
the top left another survivor of the take, in the bank that the pattern
did not load::

  survivor 109 (control): rtl/part/crg_bank_rmw.sv:163: u_part2.g_pend[1].u_bank.g_take.over[29] stuck at 1 in '!over[COUNT_WIDTH+1]', in the logic of u_part2.g_pend[1].u_bank.taken

Commit ``eaa393c`` adds two patterns of 3,000 cycles, bank 1 of ``u_part2``
with bank 0 of ``u_part3``, and bank 1 of ``u_part1`` with bank 1 of
``u_part0``, so that the patterns whose reports reach ``SIZE_THRESH`` load
every bank of every partition. A scratch build with the take off in bank 1
of ``u_part2`` alone failed it::

  ERROR cycle 46345 (51489.295 ns): switched_parts_other_enq_per_kcycle: u_part2 sent 39 request slots for 2000 reports that each reached SIZE_THRESH

``make ci`` of commit ``eaa393c`` in a fresh clone passed in 2,257 s; at
the top it caught 27 of 30 mutants and 16 of 20 in control logic, survivor
109 among them.

The other survivors (entry-open terms of the input queues, the sweep's
rotation, the power sequencer's counters and others) and the two uncovered
branches of the partition (the saturation of ``EXCESS_BYTES`` and
``EXCESS_GRANTS``) are in logic that these mends did not change, and no
better test was written for them in this work.

Layout and sign-off
-------------------

Both levels were laid out once from the mended RTL and signed off by
``make THREADS=8 SIGNOFF_ARGS=--record signoff`` in the session's checkout
of ``main``, whose build folder held the development build of the
partition above: its stages, from synthesis to the ECO stage, had the same
inputs by content and were not redone. Four invocations ran; each of the
first three was stopped by a fault of the partition's final stage that
sign-off found, and the commit named mended it.

=============  ========  ================================================
Commit         Started   End
=============  ========  ================================================
``613ce3c``    01:19     The top built from synthesis to GDS (01:20 to
                         03:21, detailed routing 01:52 to 03:13). The
                         partition's run: SIGNOFF FAIL on ``drc`` alone.
                         Stopped at 03:22, as the own checks began.
``307c3c2``    03:23     Stopped at about 03:36: the partition's run
                         failed ``lvs`` (``gds/wires``).
``3a08573``    03:43     Stopped at 03:48: the partition's run failed
                         ``grid`` (``connected/VSS``).
``ccfa984``    03:59     SIGNOFF PASS for ``crg_part`` (28 passed,
                         05:01) and ``sutlej_crg`` (29 passed, 06:32);
                         every own check passed and each bad case
                         failed it; last step ended 06:38.
=============  ========  ================================================

Times are UTC on 29 December 2026. Commit ``307c3c2`` also starts the own
checks' lanes as soon as the top's layout and bump list stand, beside the
partition's sign-off run; only the top's sign-off run waits for the
partition's, whose report its ``levels`` check reads.

Strap ends at the partition's south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's run of the first invocation failed one rule, in one of the
36 windows that the deck sampled::

  fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (65.43, 0.22) in crg_part, (65.43, 0.25) in crg_part

With the one-row margin the grid's upright M5 straps end at y = 0.247 um,
31 nm above the 0.216 um M5 pins on the die's south edge. Where a pin
overlaps a strap in x, the two break the deck's 40 nm end spacing. pdngen
does not see the pins, and with release 1.3's four-row margin the straps
ended over 0.8 um away. A scan of the final layout (pin shapes against
same-layer metal within 40 nm, every layer with pins) found ten such
straps, all VSS, all at the south edge, and none on M3 or M6.

The final stage now pulls back every strap end that faces a pin closer than
40 nm (``flow/lib/strap_ends.tcl``): the via stack at the edge row (VIA23,
VIA34, VIA45 and pdngen's M3 patch) is removed, and the strap ends at the
next via that it keeps, 0.639 um up. The edge row's rail stays fed by the
other straps. In the partition it pulls back ten straps, and in the top
none. After the trim, the same scan finds no M5 pin closer than 40 nm to
other metal.

The two later faults were the trim's own:

- The first form extracted the parasitics before writing the stage, so
  that the partition's timing views would not change. Extraction rewrites
  the database's wires into paths, some with zero-length pieces that the
  GDS stream drops, and sign-off's ``lvs`` found five M2 pieces of the
  database missing from the GDS. The stage, its DEF and its netlist are
  now written before extraction, as before the trim.
- The first form removed the vias of the strap's own special wire only.
  The stack's lower vias and the M3 patch stand in the rails' special
  wire, so ten M3 pieces were left cut off (``grid``, ``connected/VSS``).
  The whole stack goes now, and ``check_power_grid`` finds VSS and VDD
  connected.

The parasitics are extracted with the grid as pdngen built it: the stage
pulls the ends back, writes the database, the DEF and the netlist, puts
the ends back and extracts. Extracted with the trim, 64 of the partition's
47,550 nets change, each by at most 0.017 fF (the largest share 6.6%, of a
0.084 fF net), all lower; the partition's SS view then changes in 744
lines, by about 0.02 ps in the values read, and the top, which reads the
views by content, would be built again. With the grid as built, the views
are byte for byte those of the routed layout before the trim, the top's
stages are kept,
and the views' capacitance on those 64 nets errs on the high side.
Sign-off extracts its own parasitics from the final layout.

Results
~~~~~~~

The fourth invocation's sign-off runs, from their reports (setup at SS,
hold at FF, every mode):

=================================  ===============  ===============
Figure                             ``crg_part``     ``sutlej_crg``
=================================  ===============  ===============
Verdict                            SIGNOFF PASS,    SIGNOFF PASS,
                                   28 passed        29 passed
Setup slack, ``func``, ``mbist``   +5.4 ps          +21.0 ps
Setup slack, ``shift``             +1,985.1 ps      +876.3 ps
Setup slack, ``pair_off``          --               +74.8 ps
Hold slack                         +7.1 ps          +3.4 ps
Cells synthesized, placed          46,549, 47,544   26,907, 30,890
Cell area                          6,691.3 um2      4,535.2 um2
Utilization                        55.6%            71.1%
``power_mw`` at the workload       47.54            221.10
Clock skew, sign-off's figure      36.1 ps          59.6 ps
Clock pin slew at TT               23.4 ps          36.5 ps
Static IR drop                     0.204%           0.850%
Mutants caught (all, control)      27 of 30,        27 of 30,
                                   15 of 20         15 of 20
Lines, branches covered            100%, 99.3%      99.5%, 99.2%
DRC markers judged, LVS            0, pass          0, pass
=================================  ===============  ===============

Own checks of the same invocation, each with its bad cases (every check
passed and every bad case failed it: scan, four-state, clamps, BIST,
register names, UPF, utilization, spares, IR, flat timing and clocks):

- ``check-flat-timing``: setup +5.5 ps and hold +3.4 ps over every mode
  at SS and FF.
- ``check-ir`` at 1.25 times the workload's power: VDD 0.73%, VDD_SW
  0.41%, VSS 0.68%, against 3% a rail; the maps are
  ``runs/img/sutlej_crg_ir_VDD_release_1_4.png``, ``..._VDD_SW_...`` and
  ``..._VSS_...``.
- ``check-utilization``: the partition at 55.6% of its core (target 54%
  within 2 points), SLVT 6.9% of its instances, none in the top.
- ``check-spares``: worst distance to a full cluster 20.66 um in the
  partition and 20.52 um in the top, none beyond 25 um.
- ``make integration-figures`` on the final layouts: outline 532.278 x
  178.610 um, pins and clock pins unchanged; ``clk`` mean arrival at the
  top's own registers 349.5, 263.3 and 215.3 ps at SS, TT and FF (release
  1.2 338.5, 254.4, 207.5), and its port registers at most 37.6 ps from the
  mean at SS (limit 55.6 ps; release 1.2 25.1 ps).
- ``check-clocks`` at SS: ``clk`` insertion 432.1 ps from the pin (limit
  595 ps) and skew across the block 77.7 ps (limit 100 ps; release 1.3
  93.4 ps), each partition 199.7 ps from its clock pin (limit 350 ps) with
  a skew of 38.9 ps (limit 80 ps; release 1.3 26.2 ps), no sink on a
  branch net.

The layout pictures ``runs/img/crg_part_final.png``,
``crg_part_place.png``, ``sutlej_crg_final.png`` and
``sutlej_crg_place.png`` of commit ``74e419a`` are those of this run
(``flow/lib/image.tcl`` on its databases). ``signoff run --release`` was not run on these layouts.
