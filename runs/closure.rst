Closure of both levels
======================

These runs rebuilt both levels to go
after the misses of the first full pass: the partition's clock slew and the
setup path of its earlier rebuild, the M4.W.3 markers of its macro grid, the
top's merged edge registers, the top's clock balance, the west grant ready and
the activity of the IR load. Each level was built with ``make`` at 8 threads,
the partition first (``make route-part``, then ``make gds-part views-part``)
and the top on the partition's new views (``make gds-top``). Both were then
run through ``signoff`` in every mode and through the project's own checks.
The stamps of every stage of both levels equal those that the scripts of
commit ``fc40054`` give, so that commit rebuilds the same layouts.

Partition
---------

The earlier rebuild, with each macro on a leaf copied from its nearest flop
leaf, met the clock slew but missed setup by 11.9 ps on one endpoint::

  Startpoint: g_pend[0].u_increment_fifo.read_pointer[0]$_SDFFE_PP0P_
  Endpoint: g_outs[0].u_bank.issue_subtract[24]$_SDFF_PN0_
     30   27.7986    0.0395    0.0502    0.3518 v place4066/Y (BUFx10_ASAP7_75t_L)
     12   19.4934    0.0963    0.1246    1.0661 v place1883/Y (BUFx2_ASAP7_75t_L)
                                       -0.0119   slack (VIOLATED)

The path runs through about twenty cells, and cell delay dominates it. The
pointer bit fans out to 30 loads through a BUFx10, and a BUFx2 from
placement drives 12 loads with 19.5 fF, which alone takes 125 ps. Repair
after global route had stopped 8.9 ps short of its 20 ps margin in LVT, and
routing took another 21 ps. The fixes were to let setup repair use SLVT as
well (the partition's SLVT share was 9.4% against 32%) and to add the ECO
stage ``5_3_eco``. That stage extracts the routed wires and swaps threshold
flavours on the paths that still miss, and a swap keeps every wire. On the
earlier rebuild it took the path from -11.9 ps to +6.5 ps with two swaps.

The first version of the stage wrote the resizer's own database, in which
the wires of 12 nets that the resizer had tried were gone. Sign-off's LVS
found them open (``place4058/A ... does not reach place4056/A``). The stage
now applies the swaps to a fresh copy of the routed database and checks that
every net keeps its wires (``ECO: 3 swaps applied, 46712 nets keep their
wires``).

The macro clocks were the cause of the 83.4 ps clock slew of the first pass,
and one copied leaf for both 25 fF clock pins of a macro took 67 ps and put
73 ps of skew into the partition. Each macro clock pin now has a BUFx12f of
its own. The macro grid's 0.216 um straps took the kit's wide-strap via rule,
whose arrays fill the macro's 96 nm M4 bar, an even multiple of the minimum
width that M4.W.3 forbids. One row of cuts did not help, because the rule
then stretches the enclosure to the bar (``via4_5_216_96_1_1_250_58 ...
ENCLOSURE 0 36``). Straps of the core's 0.12 um width every 0.96 um take
single-cut vias whose M4 is 24 nm tall.

==========================================  =====================  =====================
Figure (sign-off, setup at SS, hold at FF)  First pass             This run
==========================================  =====================  =====================
Setup slack, every mode                     +7.4 ps                +7.4 ps
Hold slack, every mode                      +9.6 ps                +11.1 ps
Clock slew at TT, worst pin                 83.4 ps (limit 60)     22.4 ps
Clock skew (sign-off)                       48 ps                  18.1 ps
Setup before the ECO stage                  --                     -1.8 ps, 7 endpoints
ECO swaps                                   --                     3
Static IR drop (limit 0.4%)                 0.20%                  0.39%
Hold buffers in the final netlist           1,313                  1,052
Standard cells, final netlist               46,536                 46,286
Die (goal 14,620 um2)                       14,321 um2             14,321 um2
==========================================  =====================  =====================

The partition's sign-off run passed 25 checks and failed four. ``design``
failed on an activity dump that another change had put into the testbench,
which was moved into a module of the IR check before anything was committed,
and a run with ``--only design`` then passed. ``clocks`` and ``record`` failed
only on their pending rows, which were removed. ``rtl`` failed::

  fail registers: 812 of 5519 registers' next states differ from the RTL:
    u_enq_queue.entry_bytes[1][0], u_enq_queue.entry_bytes[1][10], ...
  note: 787 registers of the final netlist have no partner:
    g_credit[0].u_enq_credit.count[0], ...

The same check passed on the first pass's layout, run again now, and failed
the same way on this run's database before the ECO stage and with its one
swapped flop put back, so neither the ECO stage nor that flop is the cause.
``equiv`` (final netlist against synthesis) and ``gatesim`` pass, and the
netlists of both runs hold the same 6,203 flop names with the same
connections apart from clock leaves and scan. The cause was not found in
this run, and the item was listed in ``signoff/pending`` as a fault of the
command. It was later traced to synthesis, which named the flops of widened
register arrays after memory words, so that some carried another element's
name (run record RTL register names through synthesis).

Top
---

The first pass's top balanced its own sinks against the partitions' flops
at CTS, but read the partitions' arrival from the capture path of a hold
check, which OpenSTA takes at FF, and aimed at the partitions' latest flop.
Once routed, the top's own sinks lay at 271 to 397 ps at SS and the
partitions' flops up to 460 ps, 188.6 ps of skew against 100 ps. Five delay
buffers at one gate, estimated at 10 ps each, came to 21 to 27 ps each at SS.
The top's own tree also had a few leaves whose sinks lay up to 230 um apart,
whose edges came 50 to 100 ps after the rest.

The balance now reads every arrival at SS and aims the middle of the
partition's sink window, from its view's ``min_clock_tree_path`` and
``max_clock_tree_path``, at the mean of the top's sinks. Before that, leaves
whose sinks lie more than 40 um apart are split, leaves more than 10 ps after
the 98th percentile are fed one level higher, and leaves more than 40 ps
before it get delay buffers. A trial top on the first pass's views showed
the effect at CTS::

  Clock: leaves 329.1 to 437.6 ps, 98th percentile 383.2 ps, aiming at 343.2 ps
  Clock: clkbuf_leaf_379_clk_split_1 at 427.5 ps lifted above clkbuf_5_30__f_clk
  Clock: one delay buffer gave 19.1 ps, leaves now 334.9 to 404.8 ps

On the rebuilt partition's views the top's sinks came to 388.0 ps at CTS
after three BUFx12f at its root, and each partition's flops within 10 ps of
them. Synthesis kept the edge registers of each partition apart, which took
the edge blocks from 548 to 968 flops and the synthesized top from 25,707 to
26,696 cells.

============================================  ==============  ===============
Figure                                        First pass      This run
============================================  ==============  ===============
Clock skew across the block, SS               188.6 ps        82.5 ps
Clock insertion from the pin, SS              460.1 ps        402.7 ps
Trunk to a partition pin, SS                  253 to 280 ps   227 to 250 ps
Skew within a partition, SS                   54.4 ps         20.0 ps
Clock slew at TT, worst pin                   89.5 ps         57.5 ps
Hold buffers inserted at CTS                  3,660           3,713
Hold buffers in the final netlist             4,878           4,316
Setup slack, every mode                       +8.2 ps         +20.4 ps
Hold slack, every mode                        +4.4 ps         +1.1 ps
Flat timing, setup at SS                      -60.8 ps        +7.4 ps
Static IR drop of the top (limit 1.9%)        0.85%           0.85%
============================================  ==============  ===============

The hold buffers did not fall with the skew. Counted by the unit of the
register at the end of each chain at CTS, about 2,500 of them lie on short
paths inside the packer (814) and the grant buffer (416), at the cell buffer
macros' inputs (259) and at the edge blocks (540), so they follow the top's
own short register-to-register paths and the macros' 50 ps hold, not the
balance to the partitions.

The trunk to ``u_part0`` is 249.8 ps at SS, over the plan's 245 ps. The
specification derives the trunk's budget again from the partition's measured
tree (178 ps) and its 250 ps target, 345 ps, and both insertion limits hold
on their own.

The top's sign-off run passed 24 checks and failed five. ``clocks``, ``drc``
and ``record`` failed only on pending rows, which were removed: the top's DRC
finds no M4.W.3 marker in its 195 sampled windows, against 740 before.
``crossings`` and ``electrical`` failed::

  fail synchroniser/pwr_sw_ack: pwr_sw_ack to u_pwr_ack_sync.first_stage: stage 1 of 2
    (u_pwr_ack_sync.first_stage) must feed one flip-flop of its own clock and nothing
    else, and feeds scan_out[16], u_pwr_ack_sync.q
  fail slew/func/TT: 43 pins over; worst _26762_/A1 0.3406 ns (at most 0.32)
  fail slew/mbist/SS: 66 pins over; worst _28153_/Y 0.3893 ns (at most 0.32)

Chain 16 ended on the synchronizer's first stage because the stitcher pairs
a first stage with its second through the net from QN to D, and ASAP7's scan
flop has only QN, so synthesis puts an inverter between the stages. The
stitcher now follows that inverter; the partition, which has no
synchronizers, places to the same database byte for byte with the change.
The slew misses lie mostly on the cell buffer's read multiplexer: a BUFx5
from placement drives 118 inputs across the east column, estimated under the
limit and extracted at 340 to 352 ps. The top's flow now repairs slews to
250 ps of its own, while sign-off keeps the kit's 320 ps. Both fixes are in
commit ``11cb068``.

Rebuilt top
-----------

The top was rebuilt from its floorplan on the scripts of commit ``990ad18``.
Chain 16 now ends on a flop that is no synchronizer stage, and the flow's
250 ps slew target added repair buffers, so the final netlist has 33,537
cells (31,996 before). Routing left the cell buffer's input path 11.9 ps
short of hold at FF::

  u_packer.slot_bytes[121]$_SDFFE_PP0P_/CLK -> _27645_ (INVx1) -> _27646_ (AO21x2)
    -> u_cellbuf.u_ram0.u_macro/wd_in[185]
  -11.9   slack (VIOLATED)

The ECO stage now swaps the cells of such paths to RVT. The two gates gave
9 ps, and a second version that may take the launching flop as well reached
+4.8 ps with three swaps (``ECO: 3 swaps applied, 34584 nets keep their
wires``), with setup at +7.1 ps. The top's sign-off run on this layout passed
``crossings``, ``electrical``, ``slack``, ``lvs``, ``drc``, ``ir``,
``gatesim`` and 15 more checks. It was run without ``bench``, ``coverage`` and
``mutants``, which read only the RTL and passed on the layout before, so its
``goals`` item reports their figures as missing. Three checks failed::

  fail slew/func/TT: 65.123 ps (at most 60), u_cellbuf.sequence_number[5]$_SDFFE_PN0P_/CLK; 3 of 5510 pins over
  fail registers: 27 of 5510 registers' next states differ from the RTL: u_packer.duplicate[1], ...
    note: 4 registers of the RTL have no partner: u_packer.candidate_queue[18], [38], [29], [39]

The three flops are fed by ``wire6877``, a repair buffer beside the split
leaf ``clkbuf_leaf_378_clk_split_0`` at x = 391 um, 80 um west of the flops,
beside the cell buffer macros (section Split leaf at its flops gives the
cause). The four registers
are bits 9:8 of the packer's ``candidate_queue``, which are loaded only with
the lane's own partition number and have no reset, so synthesis holds them as
constants. The same synthesized netlist passed ``rtl`` on the earlier layout.
``signoff/sutlej_crg.toml`` now lists them under ``[[retimed]]`` with that
reason.

=========================================  ==============  ===============  ===============
Figure                                     First pass      Commit fc40054   Commit 990ad18
=========================================  ==============  ===============  ===============
Setup slack, every mode                    +8.2 ps         +20.4 ps         +7.1 ps
Hold slack, every mode                     +4.4 ps         +1.1 ps          +4.8 ps
Clock skew across the block, SS            188.6 ps        82.5 ps          81.4 ps
Clock insertion from the pin, SS           460.1 ps        402.7 ps         437.6 ps
Clock slew at TT, worst pin                89.5 ps         57.5 ps          65.1 ps
Pins over the slew limit                   19              43 to 66         0
Crossings                                  pass            chain 16 fails   pass
Final standard cells                       31,403          31,996           33,537
Hold buffers in the final netlist          4,878           4,316            4,970
=========================================  ==============  ===============  ===============

Split leaf at its flops
-----------------------

The clock balance splits a leaf whose sinks lie more than 40 um apart and
places the new leaf at the middle of the group that it takes. On the top of
commit ``990ad18`` it read the sinks of ``clkbuf_leaf_378_clk`` as eleven
flops at x = 254 um and one more sink at x = 391 um. That sink was
``wire6877``, a buffer that repair had put on the leaf's long net toward three
``u_cellbuf.sequence_number`` flops at x = 472 um. The split leaf therefore
went to the buffer's place, and the buffer drove the flops from 80 um away::

  Clock: clkbuf_leaf_378_clk split, 1 sinks moved to clkbuf_leaf_378_clk_split_0 at (391.0, 2.5)

Legalization had not moved the leaf, as the record above first read it. The
balance now takes such repair buffers off the leaf before it groups the
sinks, so their loads are grouped where they stand (commit ``233d806``)::

  Clock: repair buffer wire6877 taken off clkbuf_leaf_378_clk, its 3 loads moved to the leaf
  Clock: clkbuf_leaf_378_clk split, 3 sinks moved to clkbuf_leaf_378_clk_split_0 at (473.6, 1.7)

No other leaf carried a repair buffer. The new leaf came late (426.5 ps at
the tree stage) and was lifted one level, as other late leaves are. At global
route the worst clock pin slew at TT was 36.8 ps with estimated wires. The
top was rebuilt from its clock tree stage, and the ECO stage found nothing to
swap. ``make check-clocks`` on the final netlists gives 67.4 ps of skew
across the block at SS, with every partition trunk between 241.7 and
254.3 ps. Its sign-off run (``--record``) passed 28 checks, among them
``clocks``, ``slack``, ``crossings``, ``rtl``, ``lvs``, ``drc``, ``ir``,
``bench``, ``coverage`` and ``mutants``. Only ``levels`` stays open, on the
partition's run::

  PASS  clocks       44 of 44 items passed, 876 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN sutlej_crg (not signed off): 28 passed; open: levels

=========================================  ===============  ===============
Figure                                     Commit 990ad18   Commit 233d806
=========================================  ===============  ===============
Clock slew at TT, worst pin                65.1 ps          30.1 ps
Pins over the slew limit                   3                0
Clock skew across the block, SS            81.4 ps          67.4 ps
Clock insertion from the pin, SS           437.6 ps         404.6 ps
Setup slack, every mode                    +7.1 ps          +10.7 ps
Hold slack, every mode                     +4.8 ps          +3.7 ps
ECO swaps                                  3                0
Final standard cells                       33,537           33,559
Clock tree buffers                         503              515
Hold buffers in the final netlist          4,970            4,967
=========================================  ===============  ===============

Own checks
----------

Each ran with its bad cases on the layouts of commit ``fc40054``, and again
without them on the partition of that commit and the top of commit
``990ad18``. On the final top of commit ``233d806`` every check ran again
with its bad cases, and every bad case failed its check (run record Clean
sign-off run and release 1.0).

====================  =======  ====================================================================
Check                 Result   Figures on the top of commit 233d806 (commit 990ad18)
====================  =======  ====================================================================
check-clocks          pass     skew 67.4 ps (81.4 ps) across the block, 20.0 ps in a partition (SS)
check-flat-timing     pass     setup +4.6 ps (+7.1 ps) at SS, hold +3.7 ps (+4.8 ps) at FF
check-ir              pass     VDD 0.73%, VDD_SW 0.47%, VSS 0.70% at 1.25 times the workload
check-utilization     pass     55.0% of the partition's core, SLVT 9.6% and 0.0%
check-upf             pass     13 checks, 34 clamps, 2 instances on VDD_SW
check-scan            pass     18 chains, ``pwr_sw_req`` held at 1
check-fourstate       pass     no control output unknown after reset
check-bist            pass     March C- on 18 macros, TAP fail bits 00000
check-clamps          pass     nothing past the clamps unknown, every byte requested
check-rtl-synth       pass     6,872 points of the partition's RTL and synthesized netlist equal
====================  =======  ====================================================================

IR maps
-------

``make check-ir`` drew these maps of the top's drop on each rail at 1.25
times the workload's power, on the partition of commit ``fc40054`` and the
top of commit ``233d806``. The worst drops, with the partition's own drop
added where it lands, were VDD 0.73% (in the top's own cells), VDD_SW 0.47%
(``u_part2``, 0.17% in the top and 0.30% in the partition) and VSS 0.70% (in
the top's own cells), against 3%. The layouts of commit ``fc40054`` gave the
same figures, with VSS at 0.75% in its map.

.. image:: img/sutlej_crg_ir_VDD.png
   :alt: Static drop of VDD over the top

.. image:: img/sutlej_crg_ir_VDD_SW.png
   :alt: Static drop of VDD_SW over the pair

.. image:: img/sutlej_crg_ir_VSS.png
   :alt: Static drop of VSS over the top

Not done
--------

At the end of these runs the partition's ``rtl`` item stood in
``signoff/pending`` as a fault of the command, with ``make check-rtl-synth``
in its place, and the top's ``levels`` item followed from it. Both were
reopened as the project's own fault (run record RTL register names through
synthesis). The top's ``rtl`` item passes with the
``[[retimed]]`` entry, with 27 of 18,197 compare points resting on 20,000
random cycles. The top's clock slew at three pins, open after the run of
commit ``990ad18``, is closed by commit ``233d806``.
