Top clock tree and routing
==========================

This record covers the first passes of the top through the clock tree and
routing, on views of a routed trial partition (build folders
``build/trial2`` and ``build/trial3``).

Clock balance
-------------

The top's own sinks are balanced to the partitions' flops. The partition
gates are taken off the clock while the top's tree is built, then join the
clock port's net, whose long wires are buffered. Each partition's flops are
clocked later than its clock pin by the insertion that its view gives
(204.6 ps at SS for the trial partition). Delay buffers are then added at the
root of the earlier side until the mean arrivals meet within 10 ps.

The first balance overshot. The RTL's ICGx1 drove the partition's clock pin
(9.35 fF) with a 144 ps edge at SS, and one more delay buffer moved
``u_part1``'s flops from 374.8 ps to 546.3 ps, past the top's sinks at
387.9 ps. The gates are now swapped for ICGx4 in the flow, and a step that
would overshoot by more than it gains is not taken::

  Clock: partition insertion 204.6 ps from build/abstract/crg_part_SS.lib
  Clock: top sinks at 323.2 ps, latest partition flops at 365.6 ps
  Clock: top sinks at 349.8 ps, latest partition flops at 348.8 ps
  Clock: u_part2 flops at 346.0 ps, top sinks at 349.8 ps
  Clock: u_part3 flops at 348.8 ps, top sinks at 349.8 ps

Cell buffer macros
------------------

Global routing of the first top overflowed at the east end and did not
converge in 50 iterations::

  M2   970680  213296  21.97%   3 / 0 /  824
  M4   921654  210555  22.85%   4 / 0 / 1895
  M6   624031  116891  18.73%   3 / 0 / 2299
  Total                         13 / 4 / 5164

Every overflow lay between x = 440 and 500 um, over the two cell buffer
macros. Both stood in R0 with their pin edges facing west, and at 46.8 um
they fill the 52 um strip. Every net of the eastern macro, and every read
bit of the western one on its way to the ``fab_`` port column, had to cross
a macro, where M6 is the only horizontal layer (about 465 tracks over a
macro after the 25% adjustment, against more than 800 nets).

The western macro is now mirrored (MY), so that the two pin edges face a
column between them that holds the packer, the cell buffer and the grant
buffer. Only the ``fab_`` nets cross the eastern macro, about 330 of them.
The same placed top then routed globally with 28 overflows after five
iterations, and with none after the clock tree.

Repair in every mode
--------------------

Repair first ran with the case analysis lifted, so that scan paths got hold
buffers. That also timed ``scan_en`` into ``reg_clk`` flops against ``clk``,
a path that no mode has, and repair chased it at -1120 ps. Repair now runs in
the functional mode, then in the shift and BIST modes with their own
constraints, each with its own case analysis.
