Partition floorplan
===================

The partition's outline is derived from its cell area and from the top's
die, which must be about 3:1. Its four fakeregfile_128x64 macros stand
upright (8.36 um wide, 33.6 um tall) along the north edge in two pairs, one
for each parity. In a pair the pending bank stands at the west, mirrored
(MY), so that its pin edge faces east, and the outstanding bank stands at the
east in R0 with its pin edge facing west. The two pin edges face a column
that holds the parity's bank pipelines and, along each pin edge, a strip kept
for hold buffers. The pins stay on the south edge in the same groups as
before.

Cause
-----

The first floorplan stood the macros in one row, each turned R90 so that its
pin edge faced south. Turned, a macro is 33.6 um wide, so the row alone made
the partition 141 um wide and the placed partition came to 143.046 x
89.370 um (see the run record Sweep width of crg_part, section Outline). Four
such partitions with the top's channels, margins and strip give a die of
about 612 x 150 um, 4.1:1 against the 3:1 that the requirements ask for.

Outline
-------

A partition's core area follows from the cell area at 54% utilization,
counted with the macros:

.. math::

   A = \frac{A_{cells} + A_{macros}}{0.54}

The cell area is that of the netlist, raised by the scan swap and by the 2%
that placement and repair added in the earlier runs. The top stands n = 4
partitions in a row. Its die adds W = 40 um to their width (three 10 um
channels and two 5 um margins) and H = 61 um to their height (5 um margin,
4 um gap and the 52 um strip), and each partition has a margin m of 1.08 um
around its core. For a core of w by h = A/w and an aspect a = 3, the top is
n(w + 2m) + W wide and h + 2m + H tall, which gives

.. math::

   n w^2 + \left(2nm + W - a(2m + H)\right) w - a A = 0

This is the equation of the specification's Floorplan section with the
partition's margin written out. The width is rounded up to the site
(0.054 um) and the height to the row (0.27 um).

=========================  =======================  =======================
Item                       First RTL                Current RTL
=========================  =======================  =======================
Netlist instances          39,045                   43,599
Netlist cells              5,001.1 um\ :sup:`2`     5,578.1 um\ :sup:`2`
Placed estimate            5,509.7 um\ :sup:`2`     6,139.4 um\ :sup:`2`
Macros                     1,123.6 um\ :sup:`2`     1,123.6 um\ :sup:`2`
Core area A                12,283.9 um\ :sup:`2`    13,450.0 um\ :sup:`2`
Core                       115.236 x 106.650 um     119.610 x 112.590 um
Die                        117.396 x 108.810 um     121.770 x 114.750 um
Top die                    509.6 x 169.8 um, 3.00   527.1 x 175.8 um, 3.00
=========================  =======================  =======================

Both netlists have ``SWEEP_WIDTH`` = 8, the first by ``SYNTH_PARAMS`` and the
current one by the RTL's default. The first RTL is the one of the run record
Sweep width of crg_part. The current RTL (files ``rtl/part/*.sv`` and
``rtl/common/crg_regfile_wrap.sv`` in name order, SHA-256 prefix
``716a61fe8fa5b55e``) has larger input queues, about 550 more flops and 12%
more cell area. An RTL between the two, with 44,317 netlist instances, was
also placed on this floorplan (see the table of runs). The top's die above is
the estimate from the equation, since the top has not been built from these
views yet.

Column and strips
-----------------

Each pair is centred on a quarter of the core's width. The column between
its macros holds the parity's two bank pipelines (194 um\ :sup:`2` each
without the macro, from the unit synthesis of ``crg_bank_rmw``) at 54% over
the macro's height, which is 21.38 um. Each macro has 80 inputs that carry
logic, and five BUFx2 of 0.073 um\ :sup:`2` each at 60% density need a strip
of 1.458 um along the pin edge. With both halos of 1.08 um the column is
26.514 um wide. The strips are soft placement blockages, so global placement
leaves them free and later repair may fill them.

The macros' M4 pins must lie on M4 tracks. Each macro is placed at the
highest track offset that keeps it inside the core, and the macro grid joins
its M4 supply bars, which now run east and west, to M5 straps.

Pins
----

The 282 signal pins lie on the south edge, 0.324 um apart on alternating M3
and M5. At the earlier pitch of 0.432 um the west lanes and the settings
would overlap on a 122 um edge.

============  ==========================================  =====
Group         Ports                                       Pins
============  ==========================================  =====
west          ``enq0``, ``enq1``, ``gin0``, ``gin1``       112
middle, west  ``cfg_*``                                    33
centre        ``clk``                                      1
middle, east  ``rst_n``, ``csr_*``, ``stat_*``,            98
              ``mbist_*``, ``scan_*``
east          ``inc_*``                                    38
============  ==========================================  =====

Placement stage
---------------

Three changes to the placement stage came with these runs, because the new
outline showed them.

Tie cells. At the floorplan, ``repair_tie_fanout`` put the tie cells of the
macros' tied inputs next to the macro pins, in the halo where there are no
rows, and ``check_power_grid`` failed on VSS (PSM-0069). The tie cells are
now added after global placement and legalized by detailed placement.

Scan enable. The functional constraints hold ``scan_en`` at 0 by case
analysis, and repair skips a held net, so 5,549 SE pins hung on one net with
61,508 ps of slew (measured on the placed R90 run). The placement stage now
builds a tree by location: the loads are split into halves across the longer
side of their bounding box until a group has at most 24 loads, a BUFx4 at the
centre of each group drives it, and the buffers are grouped again, at most 8
to a group. With 24 at every level, the port drove 16 buffers across the
core:

.. code-block:: text

   scan_en_tree_1_64513/A                320.00  735.22 -415.22 (VIOLATED)

With 8 above the leaves, the port drives 4 buffers, and the worst slew of the
tree and its 6,049 SE pins is 116.6 ps.

Held nets. The same skip left the macros' BIST write data (bits that are 0 in
the functional mode) at 570 to 595 ps of slew, although BIST runs at speed:

.. code-block:: text

   _43618_/B                             320.00  595.55 -275.55 (VIOLATED)

Port buffering and repair now run with the mode's case analysis lifted, and
it is set again for timing. After placement ``report_check_types -max_slew
-max_capacitance -max_fanout -violators`` lists nothing.

Runs
----

The runs on the first RTL set the width on the command line, and the run on
the current RTL takes the RTL's default:

.. code-block:: sh

   make place-part SYNTH_PARAMS=SWEEP_WIDTH=8 THREADS=8
   make place-part THREADS=8
   make ci-part check-floorplan check-floorplan-bad image-part

Timing is at SS with 5% OCV, 33 ps of setup uncertainty, estimated wires and
ideal clocks.

=======================  =================  =================  =================
Item                     R90 row            Upright pairs      Upright pairs
                         (first RTL)        (first RTL)        (current RTL)
=======================  =================  =================  =================
Partition die (um)       143.046 x 89.370   117.396 x 108.810  121.770 x 114.750
Top die, aspect          4.1:1              3.00:1             3.00:1
Placed instances         40,405             41,725             45,250
Design area (um2)        6,601              6,662              7,192
WNS (ps)                 -3.6               -13.4              +20.6
TNS (ps)                 -6.1               -198.1             0
Worst hold slack (ps)    +11.2              +11.3              +11.3
Scan enable slew (ps)    not buffered       100.8              116.6
=======================  =================  =================  =================

On the current RTL no endpoint fails setup. The floorplan check passes on the
last run, with 53.4% utilization, and each of its bad cases fails the check
it was written for. The CI checks of the placed partition (constraints,
endpoints, macro legality, supplies) pass.

What was not checked
--------------------

The R90 row was not placed on the current RTL, so the change in timing
between the first two columns comes from the outline alone and the third
column adds the RTL's changes. Routing, the clock tree and hold repair were
not run, so the hold strips are not yet known to suffice and no congestion
figure exists beyond the placer's overflow of 0.10. The macros' timing comes
from their typical-only view with a 10% derate. Only SS was run.
