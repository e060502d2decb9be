Runs
====

Each run below decided something, and its record says what. Timing is at SS
with 5% OCV, 33 ps of setup uncertainty, estimated wires and ideal clocks.
Overflow is the global placer's final overflow, and hold is the worst hold
slack before hold repair. No run has been routed yet, so there is no DRC
count. Area is the design area of standard cells and macros, and instances
count taps, tie cells and buffers.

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
=====================================  ==========  ========  =========  =========  ========  ========  =====  ==============  =========

The last partition run places 9.8% of its instances in SLVT and the last
top run none, against the limit of 32%.

The records are Sweep width of crg_part (Sweep), Partition floorplan
(Floorplan) and Top floorplan, grid and placement of sutlej_crg (Top). The
top's area counts the four partitions and the two RAMs as macros. The sweep runs and the first two floorplan runs used the same
RTL, with the width set on the command line. The later runs take the RTL's
default width of 8, first with a 24-entry enqueue input queue and then with
the current input queues. The run with the tree at 24 loads a level left the
scan enable's root at 735 ps of slew, which set the upper levels of the tree
to 8 loads.
