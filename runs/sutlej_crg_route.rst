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

Sign-off run, commit 4a794b8
----------------------------

The top was built from synthesis to GDS on the views of the partition's
second run (``make gds-top`` with the partition's layout held, commit
``4a794b8``) and signed off with ``signoff run -j 6 signoff/sutlej_crg.toml``.
Its tree balanced the top's sinks at 350.2 ps against the partitions' flops at
343.1 to 350.0 ps (the partition's view gives 198.9 ps of insertion), and
hold repair added 3,660 buffers in the functional mode and 16 in shift.
Global routing had no overflow, and detailed routing ended clean.

25 checks passed, among them slack in every mode at every corner (setup
+8.2 ps, hold +4.4 ps), LVS, routing, crossings, IR at the bumps (0.85%
against the top's 1.9%), power (217.7 mW), gate simulation, coverage and
mutants. Five failed::

  fail rule/M4.W.3: 740 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (22.41, 153.86) in sutlej_crg ...
  fail slew/func/SS: 19 pins over; worst place3256/Y 0.3643 ns (at most 0.32), place3436/Y 0.3586 ns (at most 0.32)
  fail slew/func/TT: 89.505 ps (at most 60), u_router.gen_stream[0].pin_data[3]$_DFF_P_/CLK; 6 of 5024 pins over
  fail crg_part: build/signoff/crg_part/report.json says FAIL
  error run: runs/signoff.csv has no row for sutlej_crg: run once with --record, and commit it

- The DRC markers lie over the partitions' bank macros, for example at
  (17.4, 96.7) inside ``u_part0`` over ``g_pend[0]``. The partition's macro
  grid joins its 0.216 um M5 straps to the macros' M4 bars with wide via
  arrays, whose M4 shapes break M4.W.3. The partition's own DRC runs on 36
  sampled windows and did not meet them. The next grid must keep those
  vias to the kit's single-width arrays, for example with narrower straps at
  a tighter pitch.
- ``place3256`` is a BUFx2 from placement repair that drives
  ``u_part0/gin0_data[3]`` and ``u_part1/gin0_data[3]``, 54.6 fF with 52.7 fF
  of wire: flat synthesis merged the two partitions' equal grant-copy edge
  registers, and the other slow pins are alike (settings broadcast to the
  pair, for one). Keeping the edge registers apart in synthesis, or an ECO
  that buffers these 19 nets, is the next step.
- The 6 slow clock pins of the enqueue router have not been analysed yet.
- The levels check follows from the partition's clock slew.

The project's own checks on the two final netlists and SPEFs (make targets,
run one by one in the build folder):

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
check-scan                 pass    18 chains, 1,550 or 1,551 flops in each partition
                                   chain, 4,867 and 88 in the top's own
check-scan-bad             pass    the broken chain 16 fails
check-fourstate            pass    no control output unknown after reset
check-fourstate-bad        pass
check-clamps               pass    nothing past the clamps unknown with the pair's
                                   outputs at X and traffic on ``u_part0`` and
                                   ``u_part1``
check-clamps-bad           pass
check-utilization          pass    partition 55.1% (54% within 2 points), SLVT 9.4%
                                   and 0%
check-utilization-bad      pass
check-ir                   pass    VDD 1.15%, VDD_SW 0.79%, VSS 2.15% at 1.25 times
                                   the load (estimate at the timer's default
                                   activity)
check-clocks               fail    insertion 460.1 ps (595), partition insertion
                                   210.5 ps (350), partition skew 54.4 ps (80),
                                   block skew 188.6 ps (100), trunks 253 to 280 ps
                                   (245), port registers within 34.2 ps (55)
check-clocks-bad           pass    a limit case and a clock pin behind 300 kohm fail
check-flat-timing          fail    setup -60.8 ps at SS in func and mbist, -53.6 ps in
                                   pair_off, 37 endpoints, all from ``iqm_gnt0_ready``
                                   into the grant buffer's west read pointers; hold
                                   +6.3 ps at FF; across partition edges setup
                                   +89.8 ps and hold +6.3 ps
check-flat-timing-bad      pass    every case fails as it expects
=========================  ======  ==================================================

The flat setup misses are input paths that pass the top's own sign-off run.
The flat session takes the port's reference arrival over the registers of
both levels, while sign-off takes the top's own registers, so the two
disagree on these ports. Which reference the flat check should take is not
settled yet, and the miss stands in signoff/pending.

The first ``check-clocks-bad`` run failed because its SPEF edit found no
clock pin: the extracted SPEF ends each resistor line with a space, which the
case's pattern did not allow. The pattern was corrected, and both cases then
failed as they expect.
