Clean sign-off run and release 1.1
==================================

Release 1.1 is both levels built by the scripts of commit ``12756e1``: the
partition with every flop named after its RTL element (run record RTL
register names through synthesis) and its core held at release 1.0's
120.906 x 114.210 um, and the top on that partition's views. Later commits
change no stage's inputs, so their checkouts build the same layouts. Both
levels pass sign-off, in the clean run and in the release runs below.

Clean run
---------

``make signoff`` was run from a fresh clone with an empty build folder, at 8
threads::

  make THREADS=8 SIGNOFF_ARGS=--record signoff

It took three invocations. Make stamps each stage's inputs by content when it
reaches the stage, so a later invocation rebuilds a stage only where an input
changed, and none did.

==========  ===========  ========  ========  ====================================================
Invocation  Commit       Started   Ended     What it ran
==========  ===========  ========  ========  ====================================================
1           ``50b1c13``  10:10     12:17     both levels to GDS and the partition's views; stopped
                                             when its sign-off steps began
2           ``7c1e850``  12:17     14:32     no stage; every sign-off step, in four lanes
3           ``8625688``  13:18     14:42     no stage; every sign-off step, in five lanes
==========  ===========  ========  ========  ====================================================

The first invocation's checkout was moved forward twice while it ran, each
time before any stage that reads the changed file: to ``12756e1`` at 10:34,
during the partition's detailed routing and before either level's ECO stage
(the ECO stage's hold loop, which had stopped the top in OpenSTA), and to
``b97b5be`` at 11:41, during the top's detailed routing and before any
sign-off run (the top's ``levels`` row removed from ``signoff/pending``). It
was then stopped, so that the sign-off steps could run side by side, which
commit ``279a754`` added to ``make signoff``. The second invocation, in the
same clone at commit ``7c1e850``, found every stage's stamp unchanged. The
third ran beside the second, in a fresh clone of commit ``8625688``, after
the clamp check's fix below, with the layouts of the first invocation copied into its build
folder and the checkout's file dates set before theirs, so that make's date
rules for the views and the GDS saw them as made. It too rebuilt no stage,
which ``tclsh flow/lib/stamp.tcl`` confirmed stage by stage beforehand.

==========================  ========  ========  ================================
Step of the first           Started   Ended     Result
invocation
==========================  ========  ========  ================================
Partition to GDS            10:10     11:16     setup +6.0 ps at the last stage
Partition views             11:16     11:18     done
Top to GDS                  11:18     12:17     setup +11.8 ps at the last stage
==========================  ========  ========  ================================

The partition's ECO stage swapped one cell and the top's three (two cell
buffer flops to RVT for hold, one buffer to SLVT for setup). The flow's own
check of each final layout found no pin over a slew, capacitance or fanout
limit. Both sign-off runs of the second invocation passed (``lock`` and
``record`` do not apply in a clone, since the locked limits stand beside the
project only, and ``--record`` writes the figures)::

  signoff: SIGNOFF PASS crg_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF PASS sutlej_crg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The second invocation ended with ``signoff: FAILED: check-clamps`` (below),
every other step without an error. The third invocation, 84 minutes long,
ended with every step passed::

  signoff: SIGNOFF PASS crg_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF PASS sutlej_crg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  signoff: every step ran without an error; a level is signed off only where signoff printed SIGNOFF PASS

Its ``--record`` wrote the same figures to ``runs/signoff.csv`` as the
second invocation's, and the own checks gave the same figures as well.

Own checks
----------

Every check ran with its bad cases, and every bad case failed its check.
The figures are those of the third invocation.

=====================  =======================  ==============  ===================================================
Check                  Second invocation        Third           Figures
=====================  =======================  ==============  ===================================================
check-fourstate        pass                     pass            no control output unknown after reset
check-clamps           FAIL (see below)         pass            0 unknown values past the clamps, 0 errors
check-bist             pass                     pass            March C- on 18 macros through the TAP
check-scan             pass                     pass            18 chains: 1,550 and 1,551 flops in a partition,
                                                                5,353 and 88 in the top
check-register-names   pass                     pass            0 flops without an RTL name (6,203 and 5,510)
check-upf              pass                     pass            13 checks
check-utilization      pass                     pass            55.4% of the partition's core, SLVT 7.2% and 0.0%
check-ir               pass                     pass            VDD 0.73%, VDD_SW 0.50%, VSS 0.65% (limit 3%)
check-flat-timing      pass                     pass            setup +5.2 ps (SS), hold +3.6 ps (FF), every mode
check-clocks           pass                     pass            insertion 414.6 ps, skew 75.7 ps across the block
                                                                and 47.1 ps in a partition (SS)
=====================  =======================  ==============  ===================================================

The clamp check failed in the second invocation. It watches the outputs of
``u_part0`` and ``u_part1`` for unknown values, their ``scan_out`` among
them, and those changed to X 97 times, with the pair on as well as off, while
no input of either partition went unknown. A partition's ``scan_out`` carries
its chain's last flop, and chains are stitched in placement order. In this
layout chains 1 and 2 end on ``u_gin_queue.entry_bytes[3][12]`` and
``[4][12]``, data flops without a reset that the queue's shifts fill with X.
The same wires are the block's ``scan_out[7:0]``, which the check counts and
does not check, as its limits state (run record Final netlist
simulations). Release 1.0's chains ended on flops whose X never changed, so the
watch never fired. The watch of those two outputs was removed (commit
``fe60172``), and the third invocation ran the check as changed.

Release runs
------------

``signoff run --release`` ran at both levels on the layouts of the clean
run, in the build folder of the first and second invocations, from the
project's own folder, where the locked limits stand
beside it and ``runs/signoff.csv`` holds the figures that the clean run
recorded::

  SIGNOFF PASS crg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sutlej_crg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ==========================  ==========================
Figure                    ``crg_part``                ``sutlej_crg``
========================  ==========================  ==========================
Passed                    29                          30
Record                    25 of 25 within 2%          26 of 26 within 2%
Setup slack, every mode   +6.0 ps                     +10.4 ps
Hold slack, every mode    +7.6 ps                     +3.6 ps
Static IR drop            0.256% (limit 0.4%)         0.849% (limit 1.9%)
Clock pin slew at TT      29.0 ps                     28.0 ps
Mutants (all, control)    27 and 15 of 30 and 20      28 and 17 of 30 and 20
Coverage, lines/branches  100% and 98.1%              99.5% and 98.8%
Placed cells              46,393                      33,895
Die                       14,321 um2                  95,070 um2
DRC deck windows          36 of 156                   195 of 972
========================  ==========================  ==========================

``make handoff`` then collected both levels from the same build folder
(14:18 to 14:20), and ``make handoff-check-views`` passed on them, with
every moved slack of the top's view within 36.6 ps of the layout's against
a limit of 55.6 ps, while ``make handoff-check-views-bad`` saw every bad case
fail. ``make integration-figures`` gave the outline, pin and clock reference
figures of the integration notes from the same layout.

The layout pictures are ``runs/img/crg_part_final.png`` and
``runs/img/sutlej_crg_final.png`` of commit ``0cd4442``.

Not done
--------

- ``make signoff`` did not run in one invocation. Its layouts come from the
  first, at a checkout that moved forward twice as described above, and its
  sign-off steps from the third, at a later checkout whose stage inputs are
  the same.
- The partition's clock skew, macro clock pins included, is 47.1 ps at SS
  against 20.0 ps in release 1.0 (limit 80 ps). A session of ``make
  check-clocks``'s script at SS, with the arrivals of ``u_part0`` listed,
  shows one flop, ``u_enq_queue.entry_bytes[5][11]``, clocked at 357.8 ps
  and the next at 381.6 ps, with the latest at 404.9 ps. That flop hangs on
  ``clknet_5_0__leaf_clk``, a branch net that drives 13 leaf buffers, so its
  clock passes one buffer fewer than any other flop's. It is also the pin of
  the partition's worst clock slew at TT (29.0 ps). The tree was not rebuilt
  for it, since every limit holds.
- Sign-off's DRC deck ran on sampled windows, 36 of the partition's 156 and
  195 of the top's 972.
