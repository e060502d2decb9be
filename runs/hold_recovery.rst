Hold recovery and the partition's leaf rule
===========================================

The census of release 1.1 (run record Hold buffers of release 1.1) found that
most of its 1,070 and 4,763 hold buffers stood for the 15 ps margin, that
placement estimates after the tree were pessimistic, and that the scan links
with buffers were clocked later at capture by under a picosecond (median),
with a tail of up to 35.6 ps. The partition's skew of 47.1 ps came from one
flop on a branch net of its tree. This record follows the flow changes that
answer these findings through trial builds of both levels.

Changes
-------

The changes are in commits ``64bb011`` and the two after it.

- Hold repair after the tree uses a margin of 0, and after global route 8 ps
  at the top and 10 ps in the partition (specification, Hold repair).
- Hold repair offers one cell at a time: the kit's HB4xp67 in RVT, then its
  HB2xp67, neither allowed to break setup, and last an LVT BUFx2 that may.
  The repair takes the buffer of most delay for its area among those it may
  use, so offering all of them at once gave HB4xp67 alone.
- The partition's ECO stage swaps cells on the last hold misses to RVT, with
  5 ps in hand, as the top's did with 2.
- Once the tree is built, each scan chain keeps its flops and is ordered by
  clock arrival in 5 ps bins, from the latest to the earliest, each bin in
  placement order (``flow/lib/scan_order.tcl``). The chain's first and last
  flops keep their places next to its ports.
- A sink that the partition's tree builder leaves on a branch net moves to
  the nearest leaf that the net drives, and ``make check-clocks`` fails on a
  sink on a branch net.

Judged at the tree and at global route
--------------------------------------

The first runs started from release 1.1's placed databases at 4 threads, in
a scratch folder, with the three hold cells offered at once and no last
step. The trial builds then ran from synthesis at 8 threads.

=============================  ==========  =============  =======  =======  ========
Run                            Level       Hold buffers   Setup,   Hold,    Overflow
                                           tree / GR      GR (ps)  GR (ps)
=============================  ==========  =============  =======  =======  ========
Release 1.1                    crg_part    984 / 86       +19.8    +15.0    0
Release 1.1                    sutlej_crg  3,741 / 1,022  +1.9     +12.0    0
First runs, release placement  crg_part    125 / 73       +20.0    +10.1    0
First runs, release placement  sutlej_crg  356 / 524      +4.8     +7.1     0
Trial 1                        crg_part    125 / 73       +20.0    +10.1    0
Trial 1                        sutlej_crg  365 / 400      -19.6    -0.9     0
Trial 2                        crg_part    126 / 75       +20.1    +10.1    0
Trial 2                        sutlej_crg  246 / 370      +12.6    +7.9     0
=============================  ==========  =============  =======  =======  ========

Every hold buffer that the repair inserted was an HB4xp67 in RVT. In trial
1 the scan order removed every link clocked later at capture by over 5 ps
(10 to 55 in each partition chain, 418 in chain 16). With the chain's ends
kept in place (trial 2), one or two such links remain in each chain, next to
its ends. It lengthened the wire between the
flops of a partition chain from about 2.7 to 3.3 to 3.8 mm and of chain 16
from 10.5 to 21.6 mm, with no overflow at either level.

Trial 1
-------

The partition of trial 1 passed sign-off (``signoff run signoff/crg_part.toml``
in the trial's own clone, where ``lock`` does not apply): 28 passed, setup
+7.7 ps, hold +6.0 ps, 198 hold buffers, no sink on a branch net, skew
20.3 ps, clock pin slew 27.2 ps, IR drop 0.257%, ``power_mw`` 46.97 and cell
area 6,391.1 um2. Its ECO stage found setup at -5.8 ps on the extracted
wires and mended it with 11 swaps to SLVT, and found no hold miss under its
5 ps margin.

The top of trial 1 missed setup at global route by 19.6 ps, on the
functional path from ``u_part3``'s ``scan_out[2]`` through the clamp to the
block's ``scan_out[14]``, whose output delay is half the period::

  252.1 ^ u_part3/clk (crg_part)
  667.1 v u_part3/scan_out[2] (crg_part)
  964.0 v scan_out[14] (out)
  -19.6   slack (VIOLATED)

The partition's view gave 414.9 ps from its clock pin to ``scan_out[2]``.
The scan order had ended each chain on a flop of its earliest bin, which lies
anywhere in the chain's wedge, where placement had ended it next to the
port. The order now keeps each chain's first and last flops in place, and
both levels were built again from the tree (trial 2).

Trial 2
-------

Trial 2 is both levels built by the scripts of commit ``0d15fc3`` at 8
threads in a clone of their own. The partition passed sign-off: 28 passed,
setup +8.1 ps and hold +6.7 ps in the worst mode, 201 hold buffers (all RVT
HB4xp67), no sink on a branch net, skew 21.1 ps, clock pin slew 26.4 ps at
TT, IR drop 0.256%, ``power_mw`` 46.98, 45,540 placed cells and 6,393.5 um2
of cell area. Its ECO stage read hold at +4.9 ps on the extracted wires and
swapped one cell to RVT, which gave +6.7 ps.

==========================  ================  ================
Partition                   Release 1.1       Trial 2
==========================  ================  ================
Hold buffers                1,070             201
Placed cells                46,393            45,540
Cell area (um2)             6,449.1           6,393.5
``power_mw``                47.06             46.98
Leakage (mW)                0.619             0.618
Setup, func at SS (ps)      +6.0              +8.1
Hold, func at FF (ps)       +7.6              +6.7
Hold, shift at FF (ps)      +7.6              +6.7
Hold, mbist at FF (ps)      +10.3             +6.7
Skew, sign-off figure (ps)  43.3              21.1
Clock pin slew at TT (ps)   29.0              26.4
IR drop                     0.256%            0.256%
Scan chain lengths (flops)  1,550, 3 x 1,551  1,550, 3 x 1,551
==========================  ================  ================

The power changes little because the partition's power is mostly its four
bank macros (31.9 of 47 mW) and its flops and clock, and leakage hardly
moves, since the removed buffers were 869 of about 46,000 cells.

At the top, the order kept the chain's ends in place and the tree stage
inserted 246 hold buffers with setup at +19.1 ps. Global route gave setup
+12.6 ps and hold +7.9 ps after 370 more.
The top's ECO stage read hold at -1.3 ps on the extracted wires and swapped
five cells to RVT, and its final report gave setup +23.9 ps and hold
+2.1 ps. It holds 616 hold buffers, all RVT HB4xp67, against 4,763.

``make check-clocks`` on both levels of trial 2 passed at SS, TT and FF:

==================================  ===========  ==========  =====
Figure at SS                        Release 1.1  Trial 2     Limit
==================================  ===========  ==========  =====
Skew in a partition                 47.1 ps      23.1 ps     80 ps
Insertion in a partition            181.9 ps     180.7 ps    350 ps
Skew across the block               75.7 ps      72.1 ps     100 ps
Insertion from the block pin        414.6 ps     408.4 ps    595 ps
clk port registers from their mean  39.2 ps      28.8 ps     55 ps
Sinks on a branch net               1 in each    0
                                    partition
==================================  ===========  ==========  =====

The rule's bad case (``tests/cases/clocks_bad_branch_sink.tcl``), which moves
one flop's clock pin onto the branch net above its leaf, failed the check in
each partition with that one pin, where on release 1.1 it could only add a
second pin to the one already there.

``make hold-buffers`` on trial 2, with each level's sign-off FF parasitics:

==========  =======  =====================  =========================  ====================
Level       Buffers  By class               By repair                  Ends that would miss
                                                                       without their chain
==========  =======  =====================  =========================  ====================
crg_part    201      44 SI, 157 gate input  126 tree, 75 global route  121 gate inputs
sutlej_crg  616      211 SI (8 shared with  246 tree, 370 global       8 SI, 288 gate inputs
                     gates), 405 gate       route
                     input
==========  =======  =====================  =========================  ====================

No data or RAM input carries a hold buffer any more, and the scan inputs that
do have a median slack without their chain of 11.6 ps (partition) and
9.1 ps (top), under the margin. The gate inputs behind the partition's input
ports remain the partition's largest class, since they miss by 7.2 ps
(median) without their chains. Replayed against sign-off as in the census of
release 1.1, the top's 8 ps margin at global route would have left one end
to miss by 2.8 ps; the ECO stage's five swaps and the routed result leave no
miss.

``make check-flat-timing`` on trial 2 passed in all four modes, with setup
+8.2 ps at SS and hold +2.1 ps at FF as the worst (release 1.1: +5.2 and
+3.6 ps). The top's full sign-off run on trial 2 was stopped before it
ended; every item that had finished passed (``slack`` in every mode, with
hold +2.1 ps at FF, ``crossings``, ``bench``, ``lvs``, ``macros``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``ir``, ``routing``,
``coverage``, ``gatesim`` and ``rtl``), and ``mutants`` and ``record`` had
not run. ``signoff run --only power,drc`` on the same layout then passed
both: the top's ``power_mw`` is 218.87 (release 1.1: 219.32), each
partition counted with its own 46.98 mW, and the deck's sampled windows
found no error.

The other own checks ran once on trial 2, each with its own ``make``
target at 2 threads, and passed: ``check-scan`` (18 chains of 1,550 and
1,551 flops in a partition and 5,353 and 88 in the top, as in release 1.1),
``check-clamps`` (0 unknown values past the clamps) and
``check-clamps-bad`` (its bad case failed the check), ``check-fourstate``,
``check-bist``, ``check-register-names`` (0 flops without an RTL name),
``check-upf`` (13 checks), ``check-utilization`` (55.0% of the partition's
core, SLVT 7.3% and 0.0%) and ``check-ir`` (VDD 0.72%, VDD_SW 0.50%, VSS
0.65%, each against 3%). The other bad cases did
not run on trial 2.
