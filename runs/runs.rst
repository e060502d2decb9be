Runs
====

Each run below decided something, and its record says what. Placed runs
(stage 3_place) are timed at SS with 5% OCV, 33 ps of setup uncertainty,
estimated wires and ideal clocks; their overflow is the global placer's final
overflow, and hold is the worst hold slack before hold repair. Routed runs
(stage 6_final) give the sign-off run's figures, with extracted parasitics
and propagated clocks, setup at SS and hold at FF over every mode; their
overflow is the global router's, DRC counts the router's markers after
detailed routing, and area is the cell area without fill. Instances count
taps, tie cells and buffers, and for routed runs the placed cells without
fill.

=====================================  ==========  ========  =========  =========  ========  ========  =====  ==============  =========
Run                                    Record      Stage     WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Area (um2)      Instances
                                                                                   (ps)
=====================================  ==========  ========  =========  =========  ========  ========  =====  ==============  =========
crg_part, R90 row, W = 8               Sweep       3_place   -3.6       -6.1       +11.2     0.100     --     6,601           40,405
crg_part, R90 row, W = 16              Sweep       3_place   -16.2      -230.2     +11.4     not kept  --     6,702           41,494
crg_part, R90 row, W = 32              Sweep       3_place   +6.9       0          +11.3     0.098     --     6,766           41,941
crg_part, pairs, scan tree 24 a level  Floorplan   3_place   -13.4      -198.1     not kept  not kept  --     6,655           41,690
crg_part, upright pairs, first RTL     Floorplan   3_place   -13.4      -198.1     +11.3     not kept  --     6,662           41,725
crg_part, pairs, 24-entry queue RTL    Floorplan   3_place   -27.9      -1,681.8   +11.3     0.100     --     7,403           47,687
crg_part, upright pairs, current RTL   Floorplan   3_place   +20.6      0          +11.3     0.099     --     7,192           45,250
crg_part, 13-credit queue RTL          Floorplan   3_place   +25.0      0          +11.3     0.099     --     7,418           47,191
sutlej_crg, views of 01:12             Top         3_place   +77.7      0          +12.1     not kept  --     not kept        29,073
sutlej_crg, views of 03:03             Top         3_place   +52.6      0          +12.0     0.099     --     64,351          29,139
crg_part, trial, chains unstitched     Route       6_final   -10.3      -41.7      +11.0     0         0      6,442           46,444
crg_part, commit ffa2137               Route       6_final   +7.4       0          +9.6      0         0      6,409           46,536
sutlej_crg, both cell buffers in R0    Top route   5_1_grt   --         --         --        5,164     --     --              --
sutlej_crg, trial, western macro MY    Top route   6_final   +21.4      0          -0.2      0         0      4,137           not kept
sutlej_crg, commit 4a794b8             Top route   6_final   +8.2       0          +4.4      0         0      4,310           31,403
crg_part, macros on copied leaves      Closure     6_final   -11.9      -11.9      +6.8      0         0      not kept        not kept
crg_part, commit fc40054               Closure     6_final   +7.4       0          +11.1     0         0      6,392           46,286
sutlej_crg, trial, balanced leaves     Closure     5_1_grt   +26.0      0          +14.4     0         --     --              --
sutlej_crg, commit fc40054             Closure     6_final   +20.4      0          +1.1      0         0      4,492           31,996
sutlej_crg, commit 990ad18             Closure     6_final   +7.1       0          +4.8      0         0      4,621           33,537
sutlej_crg, commit 233d806             Closure     6_final   +10.7      0          +3.7      0         0      4,624           33,559
crg_part, commit 254c334               Names       6_final   +5.1       0          +9.6      0         0      6,429           46,260
crg_part, commit 888b180               Names       6_final   +5.4       0          +9.4      0         0      6,436           46,308
sutlej_crg, trial, partition 888b180   Names       6_final   +27.5      0          +2.1      0         0      4,744           34,882
crg_part, commit 12756e1               Release     6_final   +6.0       0          +7.6      0         0      6,449           46,393
sutlej_crg, commit 12756e1             Release     6_final   +10.4      0          +3.6      0         0      4,678           33,895
crg_part, hold recovery trial 1        Hold        6_final   +7.7       0          +6.0      0         0      6,391           45,530
sutlej_crg, hold recovery trial 1      Hold        5_1_grt   -19.6      --         -0.9      0         --     --              --
crg_part, hold recovery trial 2        Hold        6_final   +8.1       0          +6.7      0         0      6,393           45,540
sutlej_crg, hold recovery trial 2      Hold        5_1_grt   +12.6      --         +7.9      0         --     --              --
crg_part, commit 06cce66               Release 2   6_final   +8.1       0          +6.7      0         0      6,393           45,540
sutlej_crg, commit 06cce66             Release 2   6_final   +29.5      0          +2.1      0         0      4,417           29,978
crg_part, spares, commit 1d142de       Spares      6_final   +6.0       0          +4.7      0         0      6,444           46,000
sutlej_crg, spares, commit 0c62b44     Spares      6_final   -24.9      -24.9      +2.2      0         0      4,599           31,482
sutlej_crg, spares, commit 51c1e59     Spares      6_final   +5.9       0          +2.4      0         0      4,577           31,320
sutlej_crg_eco, commit 51c1e59         Spares      6_final   +6.0       0          +2.4      0         1      4,577           31,320
crg_part, clean run, commit cce86b3    Spares      6_final   +6.0       0          +4.7      0         0      6,444           46,000
sutlej_crg, clean run, commit cce86b3  Spares      6_final   +11.5      0          +2.2      0         0      4,578           31,329
sutlej_crg_eco, clean run, cce86b3     Spares      6_final   +10.9      0          +2.2      0         0      4,578           31,329
crg_part, clean run 2, commit 4bf77ee  Spares      6_final   +6.0       0          +4.7      0         0      6,444           46,000
sutlej_crg, clean run 2, 4bf77ee       Spares      6_final   +11.5      0          +2.2      0         0      4,578           31,329
sutlej_crg_eco, clean run 2, 4bf77ee   Spares      6_final   +10.9      0          +2.2      0         0      4,578           31,329
crg_part, commit ccfa984               Mends       6_final   +5.4       0          +7.1      0         0      6,691           47,544
sutlej_crg, commit ccfa984             Mends       6_final   +21.0      0          +3.4      0         0      4,535           30,890
crg_part, commit 929edb4               Hot queue   6_final   +7.0       0          +6.4      0         0      6,660           not kept
sutlej_crg, commit 929edb4             Hot queue   5_1_grt   +6.0       0          +8.0      0         --     --              --
crg_part, commit b5869f4               Hot queue   6_final   +7.0       0          +6.4      0         0      6,660           47,093
sutlej_crg, commit b5869f4             Hot queue   6_final   +28.3      0          +2.8      0         0      4,537           30,864
=====================================  ==========  ========  =========  =========  ========  ========  =====  ==============  =========

The last partition run places 7.5% of its instances in SLVT and the last
top run none, against the limit of 32%.

The records are Sweep width of crg_part (Sweep), Partition floorplan
(Floorplan), Top floorplan, grid and placement of sutlej_crg (Top),
Partition clock tree and routing (Route), Top clock tree and routing
(Top route), Closure of both levels (Closure), RTL register names through
synthesis (Names), Clean sign-off run and release 1.1 (Release), Hold
recovery and the partition's leaf rule (Hold), Clean sign-off run and
release 1.2 (Release 2), Spare cells and revision 2 (Spares) and Fault
mends, revision 2 in the RTL and the sweep at 16 (Mends) and Hot queue and
the TAP's update edge (Hot queue); the
ECO rows' DRC column counts sign-off's routing markers, since the ECO's
router runs in a scratch session. The top of hold recovery trial 2 is given at global
route; its routed layout is the same as release 1.2's, built by the same
scripts at the same thread count. Clean
sign-off run and release 1.0 records the clean ``make signoff`` and the
release runs of release 1.0. The trial top of the
Closure record was timed at global route with estimated parasitics, after
its repair there, and so is the top of Hot queue at commit ``929edb4``,
whose routed layout has no sign-off run. The first top routing run was stopped in global routing, and
its overflow is the one left after five iterations in a separate run on the
same database. The
top's area counts the four partitions and the two RAMs as macros. The sweep runs and the first two floorplan runs used the same
RTL, with the width set on the command line. The later runs take the RTL's
default width of 8, first with a 24-entry enqueue input queue and then with
the current input queues. The run with the tree at 24 loads a level left the
scan enable's root at 735 ps of slew, which set the upper levels of the tree
to 8 loads.
