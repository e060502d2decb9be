Top floorplan, grid and placement of sutlej_crg
===============================================

This run took the top through synthesis, floorplan with its power grid and
bumps, the static IR drop of the floorplan grid, and global placement. The
partitions are placed from their abstract LEF and the Liberty views that
flow/abstract writes from the placed partition, one corner a session.

Commands (four threads):

.. code-block:: sh

   make views-part
   make place-top THREADS=4
   make ir-top THREADS=4

Floorplan
---------

The sizes are read from the databases. The die width is four partitions,
three channels of 10 um and two edge margins of 5 um. The strip height is set
by the cell buffer macro (46.8 um and two halos of 2.6 um), since the top's
own cells at 40% would need only 24.8 um.

==========================  ============================================
Item                        Value
==========================  ============================================
Partition outline           123.066 x 116.370 um, regfiles upright
Die                         532.278 x 178.610 um (2.98 to 1)
Strip                       52.11 um tall, rows only in the strip
Channels                    about 10 um after track snap (9.954 to
                            10.098 um in the first run)
Cell buffer RAMs            R0, pin edges west, at the strip's east end
Bumps                       10 x 3 on 50 um, 25 um pads: VDD 9, VDD_SW 6,
                            VSS 15, assigned by current
==========================  ============================================

Placement
---------

The placement was run twice: first on partition views of 01:12 (a
partition of 117.774 x 109.350 um, die 511.110 x 171.590 um), then on the
views of 03:03 of the partition with 13-credit enqueue lanes, which is the
current one.

==========================================  ==================  ==================
Figure                                      Views of 01:12      Views of 03:03
==========================================  ==================  ==================
Top cells after synthesis                   25,694              not kept
Top instances after placement               29,073 (2,718       29,139 (2,815
                                            taps)               taps)
Flops                                       5,024 (4,951 scan)  5,024 (4,951 scan)
SLVT share of the top's instances           0%                  0%
Setup at SS, ideal clocks, 5% OCV, 33 ps    WNS +77.7 ps,       WNS +52.6 ps,
                                            TNS 0               TNS 0
Hold at SS                                  +12.1 ps            +12.0 ps
==========================================  ==================  ==================

The worst setup path starts at ``iqm_gnt1_ready`` and ends at the grant
buffer's west read pointer, six cells after the input buffer. The ready
input drives the load enable of the grant output register directly, as the
interface document states. The partition edges are timed: OpenSTA passes no
clock edge through a clock gate whose enable is tied to 1, so the flow adds
flow/sutlej_crg/gated_clocks.sdc, which marks those enables as don't-care
for its own timing. The sign-off modes are not changed by it.

Static IR drop on the floorplan grid
------------------------------------

This was run on the floorplan of the first placement only. TT at 0.70 V, bumps as the only sources, M8 and M9 at 0.401 ohm a square.
Currents are estimates: the partition's power from report_power on the
placed partition with the default activity plus 3 mW per regfile, 5 mW per
RAM, and the top's logic scaled by cell area. The 1.25 times full-load
factor is not applied, so the drop at that load is 25% higher.

======  =======  ========  ============  ==============
Rail    Worst    Average   Of supply     Against 1.9%
======  =======  ========  ============  ==============
VDD     33.7 mV  9.9 mV    4.82%         miss
VDD_SW  2.6 mV   2.6 mV    0.38%         met
VSS     14.4 mV  5.6 mV    2.05%         miss
======  =======  ========  ============  ==============

Both RAMs, about 3 W/mm2, sit at the strip's east end under the pair, so only
one strip bump site per rail lies near them and the rest of their current
crosses 50 to 80 um of M8 straps at most 2.0 um wide. Five bump and pad
variants moved the miss between VDD and VSS without clearing both. This is
open, and the next attempts are a denser M8 and M9 mesh over the east end of
the strip and moving a RAM west of the pair's shadow.

Not run
-------

Clock tree, routing, any whole sign-off run, IR on the placed database, and
IR on the second floorplan.
