Sweep width of crg_part
=======================

``SWEEP_WIDTH`` sets how many queues the sweep of ``crg_part`` visits in a
cycle (8, 16 or 32, see the specification, section Sweep). It is the
partition's sizing parameter, and the width chosen is the one whose placed
partition comes nearest the planned 25,000 instances. The top instantiates
``crg_part`` without an override, so the choice is made in the RTL's default.

Runs
----

Each width was synthesized, floorplanned and placed with the flow of this
tree (flow/lib, flow/crg_part) and the functional constraints
(constraints/crg_part/func.sdc). All three runs used the same RTL, whose
files ``rtl/part/*.sv`` and ``rtl/common/crg_regfile_wrap.sv``, concatenated
in name order, have the SHA-256 prefix ``1ac7be6be9607445``. For a width W:

.. code-block:: sh

   d=build/crg_part/sweep/wW
   BLOCK=crg_part BUILD_DIR=$d SYNTH_PARAMS=SWEEP_WIDTH=W \
     yosys -q -l $d/1_synth.log -c flow/lib/synth.tcl
   BLOCK=crg_part BUILD_DIR=$d openroad -exit -no_init -threads 8 flow/lib/floorplan.tcl
   BLOCK=crg_part BUILD_DIR=$d openroad -exit -no_init -threads 8 flow/lib/place.tcl

The run at W = 16, the RTL's default when this was measured, was built by
``make place-part`` in build/crg_part.

ABC maps the logic for delay at SS to LVT and SLVT cells, and the flops stay
LVT. On an earlier RTL, mapping to LVT alone, even for a target of 850 ps,
left -163 ps of setup slack before placement, against +53 ps with SLVT
allowed, for about the same count (40,882 and 40,512 cells).

Results
-------

Synthesis counts every cell of the netlist, macros included. Placed
instances add taps, tie cells, port buffers and the repair of global
placement. Timing is at SS with 5% OCV and 33 ps of setup uncertainty, with
scan flops in and ideal clocks.

=====  ==========  =====  ==============  =========  ========  ========  =====
Width  Synthesis   Flops  Cell area       Placed     WNS (ps)  TNS (ps)  SLVT
       cells              (um\ :sup:`2`)  instances
=====  ==========  =====  ==============  =========  ========  ========  =====
8      39,045      5,495  6,102           40,405     -3.6      -6.1      11.3%
16     39,616      5,549  6,154           41,494     -16.2     -230.2    10.6%
32     40,170      5,659  6,210           41,941     +6.9      0         9.6%
=====  ==========  =====  ==============  =========  ========  ========  =====

Placement added 3.5% to 4.7% to the synthesized count. Each width is about
1.6 times the planned size.

The sweep is not what makes the partition large. Each unit was also
synthesized alone with the same flow, which loses the optimization across its
ports, so these counts sum to about 18% more than the flat netlist.

=======================================  =========  ======  =============
Unit                                     Instances  Cells   Flops
                                                    each    each
=======================================  =========  ======  =============
``crg_input_queue`` (grant copies)       1          10,039  816
``crg_input_queue`` (reports)            1          7,623   688
``crg_summary``                          1          9,912   1,792
``crg_bank_rmw``                         4          1,445   286
``crg_coalescer``                        1          4,389   351
``crg_sweep``                            1          3,324   121
``crg_part_csr``                         1          2,885   335
``crg_fifo`` (increments)                2          700     147
other units                              10         --      --
=======================================  =========  ======  =============

``crg_sweep`` has 3,118, 3,324 and 3,493 cells at W = 8, 16 and 32, and
``crg_summary`` about 9,900 at every width, so the width moves the partition
by about 1%. The two merging input queues (16 entries that collapse on issue,
with a match against every entry and an adder for each lane) and the summary
flops with their update logic hold about 60% of the cells.

Choice
------

W = 8 gives the smallest placed partition (40,405 instances) and so comes
nearest 25,000. Its margin over W = 16 (1,089 instances) is little more than
the variation between runs of the mapper, since on an earlier RTL and flow the
order of 8 and 16 was the other way round, by 306 instances. The sweep's own
count falls with the width in every run, so 8 is the width to set. A queue is
then revisited within 32 cycles, which the specification accepts.

No width reaches the planned size. About 15,000 instances would have to go
from the input queues and the summary.

Outline
-------

These runs used the first outline, which has since been replaced because it
breaks the die's 3:1 aspect. The run record Partition floorplan derives the
present outline, with the macros upright in two mirrored pairs.

The four macros stood in one row along the north edge, each turned (R90) so
that its pin edge faced south toward the bank logic. Turned, a macro is
33.6 um wide and 8.36 um tall, so the row set the core's width:

.. math::

   w = 4 \times 33.6 + 3 \times 2.16 = 140.88\ \mu m

which is rounded up to the site (140.886 um). The gaps of 2.16 um are the
halos of two neighbours (1.08 um each), so no row is left between macros.

The height follows from utilization. The cell area of the netlist is raised
by the scan flops (SDFHx1 is 0.073 um\ :sup:`2` larger than DFFHQNx1) and by
the 2% that placement and repair added in these runs:

.. math::

   h = \frac{(A_{cells} + A_{scan}) \times 1.02 + 4 \times 8.36 \times 33.6}{0.54\, w}

=========================  ==================  ==================
Item                       W = 8               W = 16
=========================  ==================  ==================
Netlist cells              5,001 um\ :sup:`2`  5,053 um\ :sup:`2`
Placed estimate            5,510 um\ :sup:`2`  5,567 um\ :sup:`2`
Macros                     1,124 um\ :sup:`2`  1,124 um\ :sup:`2`
Core                       140.886 x 87.210    140.886 x 88.020
Die (1.08 um margin)       143.046 x 89.370    143.046 x 90.180
Placed utilization         53.7%               54.0%
=========================  ==================  ==================

The plan's first numbers (100 x 84 um) assumed 3,300 um\ :sup:`2` of cells
and upright macros. Here the cells are 1.7 times that, and the turned macros
need 141 um of width. With the die of the specification (four partitions,
three 10 um channels, 5 um margins, a 52 um strip and 4 um between the row and
the strip) the block becomes about 612 x 150 um, 4.1:1 against the 3:1 that
the requirements ask for.

Under each macro, below its halo, a soft placement blockage kept room for
hold buffers at its pins. Each macro has 80 inputs that carry logic (its
write mask is tied), and five BUFx2 of 0.073 um\ :sup:`2` each at 60% density
need a strip 1.62 um deep.

What was not measured
---------------------

The counts are before clock tree synthesis, hold repair and scan stitching,
which will add clock buffers, hold buffers at the macros and the scan enable
tree. Timing is at global placement with estimated wires and ideal clocks.
The macros' timing comes from their typical-only view with a 10% derate, so
paths through them are estimates. Only the slow corner was run.
