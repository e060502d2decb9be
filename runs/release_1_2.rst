Clean sign-off run and release 1.2
==================================

Release 1.2 is both levels built by the scripts of commit ``06cce66``, the
first release with the hold recovery and the partition's leaf rule (run
record Hold recovery and the partition's leaf rule). The RTL, the outline,
the pins, the bumps and the floorplan are those of release 1.1. Later
commits change no stage's inputs, so their checkouts build the same layouts.

Clean run
---------

``make signoff`` ran once, in one invocation, from a fresh clone of commit
``06cce66`` with an empty build folder, at 8 threads, with the locked limits
of the specification beside the clone, so that ``lock`` and ``record``
applied::

  make THREADS=8 SIGNOFF_ARGS=--record signoff

The clone's checkout did not move while it ran. It started at 01:43 and
ended at 06:17 (UTC, 27 December 2026), 4 h 34 min in all.

===========================  ========  ========  ==========================================
Step                         Started   Ended     Result
===========================  ========  ========  ==========================================
Partition to GDS             01:43     03:13     flow's final setup +8.1 ps, hold +6.7 ps
Partition views              03:13     03:16     SS, TT and FF, one corner a session
Top to GDS                   03:16     04:26     flow's final setup +23.9 ps, hold +2.1 ps
Sign-off steps, five lanes   04:26     06:17     see below
===========================  ========  ========  ==========================================

In the sign-off steps, the partition's sign-off run took 04:26 to 04:48
and the top's 04:48 to 05:34; the lane of the timing checks, with
``check-clocks-bad`` last, ended at 06:17. The partition's ECO stage swapped
one cell to RVT for hold and the top's five. Every figure of trial 2 of the
hold recovery, built from the same scripts at the same thread count, came
out the same in the clean run: hold buffers, cells, cell area, slack,
``power_mw`` and the clock figures. Both
sign-off runs passed, ``lock`` among their items (``record`` does not apply
to a run that writes the figures)::

  signoff: SIGNOFF PASS crg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF PASS sutlej_crg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every step ran without an error; a level is signed off only where signoff printed SIGNOFF PASS

Own checks
----------

Every own check ran in the clean run with its bad cases, and every bad case
failed its check.

====================  ======  =================================================
Check                 Result  Figures
====================  ======  =================================================
check-fourstate       pass    0 unknown output samples after reset, 0 errors
check-clamps          pass    0 unknown values past the clamps, 0 errors
check-bist            pass    all 18 macros selected through the TAP, none fails
check-scan            pass    18 chains: 1,550 and 1,551 flops in a partition,
                              5,353 and 88 in the top
check-register-names  pass    0 flops without an RTL name (6,203 and 5,510)
check-upf             pass    13 checks
check-utilization     pass    55.0% of the partition's core, SLVT 7.3% and 0.0%
check-ir              pass    VDD 0.72%, VDD_SW 0.50%, VSS 0.65% (limit 3%)
check-flat-timing     pass    setup +8.2 ps (SS), hold +2.1 ps (FF), every mode
check-clocks          pass    insertion 408.4 ps, skew 72.1 ps across the block
                              and 23.1 ps in a partition (SS); no sink on a
                              branch net
====================  ======  =================================================

Release 1.1 and release 1.2
---------------------------

Release 1.1's figures are those of its clean run and release runs (run record
Clean sign-off run and release 1.1), release 1.2's those of the clean run
above. Slack is sign-off's, with extracted parasitics, propagated clocks
and 5% OCV; setup is the worst at any corner (SS in each case) and hold the
worst at any corner.

==========================  ===============  ===============  ===============  ===============
Figure                      crg_part 1.1     crg_part 1.2     sutlej_crg 1.1   sutlej_crg 1.2
==========================  ===============  ===============  ===============  ===============
Hold buffers                1,070 LVT BUFx2  201 RVT HB4xp67  4,763 LVT BUFx2  616 RVT HB4xp67
Standard cells, final       46,393           45,540           33,895           29,978
Cell area (um2)             6,449.1          6,393.5          4,678.1          4,416.6
``power_mw``                47.06            46.98            219.32           218.87
Setup, func and mbist (ps)  +6.0             +8.1             +10.4            +29.5
Setup, pair_off (ps)        --               --               +74.8            +59.9
Setup, shift (ps)           +2,007.6         +1,995.7         +844.4           +855.1
Hold, func, pair_off,       +7.6             +6.7             +3.6             +2.1
shift (ps)
Hold, mbist (ps)            +10.3            +6.7             +3.6             +2.1
Flat timing, setup and      --               --               +5.2, +3.6       +8.2, +2.1
hold (ps)
Skew, sign-off (ps)         43.3             21.1             70.0             49.8
Skew at SS,                 47.1             23.1             75.7 across      72.1 across
check-clocks (ps)
Insertion at SS,            181.9            180.7            414.6 from       408.4 from
check-clocks (ps)                                             the pin          the pin
Sinks on a branch net       1                0                --               --
Clock pin slew at TT (ps)   29.0             26.4             28.0             27.9
IR drop of the level        0.256%           0.256%           0.849%           0.848%
IR drop, both levels,       --               --               VDD 0.73%,       VDD 0.72%,
check-ir                                                      VDD_SW 0.50%,    VDD_SW 0.50%,
                                                              VSS 0.65%        VSS 0.65%
Scan chains (flops)         1,550 and        the same         5,353 and 88     the same
                            3 of 1,551
Scan wire between           placement        3.4 to 4.0       placement        chain 16:
flops (mm)                  order            (2.7 to 2.9      order            20.8 (10.7 in
                                             in placement                      placement
                                             order)                            order)
Wire length (mm)            341.9            343.9            369.8            378.3
Leakage (mW)                0.619            0.618            0.303            0.298
Mutants (all, control)      27, 15           27, 15           28, 17           28, 17
Own checks                  every one        every one        every one        every one
                            passed           passed           passed           passed
==========================  ===============  ===============  ===============  ===============

Hold buffers
------------

``make hold-buffers`` ran on the layouts of the clean run, each level's
final layout read with its sign-off run's FF parasitics, and gave the same
census as trial 2 in the run record Hold recovery and the partition's leaf
rule. Every hold buffer is an RVT HB4xp67.

==========  =======  =====================  ==========================  ====================
Level       Buffers  By class               By repair                   Ends that would miss
                                                                        without their chain
==========  =======  =====================  ==========================  ====================
crg_part    201      44 SI, 157 gate input  126 tree, 75 global route   121 gate inputs
sutlej_crg  616      211 SI (8 shared with  246 tree (1 of them in      8 SI, 288 gate inputs
                     gates), 405 gate       shift), 370 global route
                     input                  (6 in shift)
==========  =======  =====================  ==========================  ====================

No data input and no cell buffer macro input carries a hold buffer. Of the
partition's gate inputs, 146 are behind its input ports, where the
partition repairs hold as if its inputs changed at the clock edge. The top's
scan links with hold buffers have their capturing flop clocked later than
the launching one by 2.2 ps (median) and at most 15.4 ps at FF.

Release runs
------------

``signoff run --release`` ran at both levels on the layouts of the clean
run, from the project's own folder with its build folder linked to the
clean run's, where the locked limits stand beside the project and
``runs/signoff.csv`` holds the figures that the clean run recorded. Each
wrote to a folder of its own (``--out``), so that the clean run's reports,
which the top's ``levels`` check reads, stayed in place. The partition's, at
4 threads from 04:49 beside the clean run's top sign-off run, gave::

  SIGNOFF PASS crg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` at 25 of 25 figures within 2%; it ended at 05:31. The
top's, at 8 threads from 05:44 to 06:33 beside the clean run's last own
checks, gave::

  SIGNOFF PASS sutlej_crg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` at 26 of 26 figures within 2% and ``levels`` passed on the
clean run's partition report.

``make handoff`` then collected both levels from the same build folder, at
the checkout of the commit before this record's, whose stage inputs are
those of ``06cce66``. ``make handoff-check-views`` passed on them, with every
moved slack of the top's view within 36.5 ps of the layout's against a limit
of 55.6 ps, and ``make handoff-check-views-bad`` saw its bad case fail.
``make integration-figures``, ``make cell-table`` and the layout pictures
(``runs/img/crg_part_final.png`` and ``runs/img/sutlej_crg_final.png`` of
commit ``5f97369``) came from the same layouts.

==========================  ==========================  ==========================
Figure                      ``crg_part``                ``sutlej_crg``
==========================  ==========================  ==========================
Passed                      29                          30
Record                      25 of 25 within 2%          26 of 26 within 2%
Setup slack, every mode     +8.1 ps                     +29.5 ps
Hold slack, every mode      +6.7 ps                     +2.1 ps
Static IR drop              0.256% (limit 0.4%)         0.848% (limit 1.9%)
Clock pin slew at TT        26.4 ps                     27.9 ps
Mutants (all, control)      27 and 15 of 30 and 20      28 and 17 of 30 and 20
Coverage, lines/branches    100% and 98.1%              99.5% and 98.8%
Placed cells                45,540                      29,978
Die                         14,321 um2                  95,070 um2
DRC deck windows            36 of 156                   195 of 972
==========================  ==========================  ==========================

Weak points
-----------

- The hold buffer census names a gate input's unit by its own instance, so
  the gates that synthesis leaves unnamed count as the block's.
- The cell buffer macros' inputs take the block's hold margin rather than one
  of their own. Their correlation between the flow's estimate and sign-off,
  within 2.8 ps in the census of release 1.1, lies inside that margin.
- The scan order doubles the wire between the flops of chain 16, from
  10.6 to 20.8 mm, and lengthens each partition chain by about a third. No
  level overflows at global route, and shift's setup slack stays above 0.8 ns.
- The last step of the hold repair, an LVT BUFx2 that may break setup,
  inserted nothing at either level.
- The power falls by less than the hold buffers. By sign-off's breakdown
  the combinational cells, where the hold buffers count, draw 3.46 mW of the
  partition's 46.98 mW (3.55 of 47.06 in release 1.1) and 4.59 mW of the
  top's 218.87 mW (4.86 of 219.32). The partition's four bank macros draw
  31.9 mW, and the top's ``power_mw`` counts each partition at its own run's
  figure, so the partitions and the cell buffer macros make 203.1 mW of the
  top's (203.4). Leakage fell from 0.619 to 0.618 mW in the partition and
  from 0.303 to 0.298 mW at the top.
- Sign-off's DRC deck runs on sampled windows of each die.
