Spare cells and revision 2 (release 1.3)
========================================

Release 1.3 puts spare cells into both levels (specification, Spare cells)
and makes the block's first functional change, revision 2, as a metal-only
ECO of the top on that base. This record covers three builds of the base
and the ECO in session caches: the first pass (both levels), the second
pass (the top and the ECO, commit ``51c1e59``) and the third build (the top
and the ECO, commit ``3923d0a``), and then the clean ``make signoff`` of
commit ``cce86b3`` and the release runs on its layouts (Clean run).

Trial placements
----------------

The spare insertion was first judged on trial placements of both levels,
from release 1.2's floorplans. Each run found a fault, fixed before the
base was built:

- The grid counted squares with an integer division, so the top's strip
  of 52 um got one line of 15 clusters. With the division in floating
  point it gets two lines of 18 squares, 36 clusters in all, one of them
  on the 5 um of rows east of the second cell buffer macro, which a square
  rule of a quarter of rows had skipped (a twentieth now counts).
- The scan flops were taken for gates, since the test for a flop matched
  ``DFF`` and not ``SDFH``, and their dont_touch stopped the stitch::

    [ERROR ODB-0370] Attempt to disconnect term SI of dont_touch instance spare_9_flop

- ``global_connect`` skips a dont_touch cell, so 828 spares of the trial
  top had no supply::

    [WARNING ODB-0383] spare_0_tie_low is marked do not touch and will be skipped in global connections.

  The insertion now connects the supplies before it sets dont_touch.
- At a pitch of 31 um the partition's top band of squares fell on the
  bank macros, and 12 cells between them lay beyond 25 um of a full
  cluster (worst 25.87 um, ``make check-spares`` on the placed
  partition). At 30 um a cluster stands in each channel between the
  macros: 20 clusters, worst 20.74 um on the final layout.

The ECO script was tried on the placed trial top, and sign-off's ``equiv``
run against the synthesized patched RTL found two more faults:

- The netlist writer stopped, because a tie cell and its net had one
  name::

    ERROR: Cannot add cell `\spare_0_tie_high' because a signal with the same name was already created

  Tie nets now end in ``_net``.
- ``3 of 5548 registers' next states differ from the synthesised netlist:
  u_reg_ctrl.read_data[0], u_reg_ctrl.read_data[1],
  u_reg_ctrl.read_data[9]``. The RTL holds ``read_data`` through
  ``rst_n``, and the patch loaded the new bits in a DECODE cycle under
  reset. With its decode gated by the synchronized reset, ``equiv`` passed
  (6 of 6 items), and it matched ``u_reg_ctrl.drop_seen`` to the spare
  flop that holds it.

The base
--------

The partition and the top were built to GDS in the build cache of the
session, the partition from the scripts of commit ``1d142de`` and the top
from those of commit ``0c62b44``, which differ from them only in the scan
order walk and the top's ECO stage below. The top's first clock tree run
stopped in the scan order::

  Error: cts.tcl, 37 scan_out[16] is not fed by buffers from net spare_35_flop_qn

The stitch linked the spare flop at the strip's east end (x = 528 um) to
the first flop of the west end through 16 wire buffers, and the walk from
a flop to the next scan input passed at most 4. It now passes 32. The
partition's links all lie within 4 buffers, so its clock tree stage was
kept: its stamp was set to the new digest by hand rather than redone. A
clean run builds it again from the committed scripts.

The top's ECO stage (threshold swaps on the extracted routed database) then
stopped on its own guard::

  Error: eco.tcl, 166 ECO: hold7125 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, not only in flavour

The platform bars the kit's HB cells in LVT and SLVT, so the setup repair
found no twin of an RVT HB4xp67 and resized it. Offering the HB cells in
every flavour to the stage did not help (the repair still chose the SLVT
BUFx4), so the stage now keeps the hold buffers out of its swaps.

=============================  ==============================  ==============================
Figure                         ``crg_part``                    ``sutlej_crg``
=============================  ==============================  ==============================
Sign-off run                   SIGNOFF PASS, 29 passed,        SIGNOFF FAIL, 27 passed, on
                               ``record`` 25 of 25 within 2%   ``slack``, ``clocks``, ``record``
Spare clusters, cells, flops   20, 460, 20                     36, 900, 72
Worst distance to a cluster    20.74 um                        20.60 um
Standard cells, final netlist  46,000 (45,540)                 31,482 (29,978)
Cell area                      6,444.5 um2 (6,393.5)           4,598.9 um2 (4,416.6)
Setup slack                    +6.0 ps (+8.1)                  -24.9 ps (+29.5), one endpoint
Hold slack                     +4.7 ps (+6.7)                  +2.2 ps (+2.1)
``power_mw``                   47.02 (46.98)                   219.12 (218.87)
Utilization                    55.3% (55.0%)                   71.2% (71.0%)
Clock skew, sign-off's figure  24.2 ps (21.1)                  90.7 ps (49.8)
Port skew                      9.3 ps                          67.4 ps (25.1), limit 55.6
Clock pin slew at TT           22.2 ps (26.4)                  43.7 ps (27.9)
Static IR drop of the level    0.31% (0.26%)                   0.85% (0.85%)
=============================  ==============================  ==============================

The partition's power rose by 0.041 mW, of which 0.023 mW is clock power
and 0.021 mW sequential power, while its leakage fell by 0.0001 mW. The
rise is the 20 spare flops on the ``clk`` tree, not the spares' leakage
(460 RVT cells, about 0.05 uW at TT), so the target of no rise beyond the
spares' leakage is missed by the choice of a clocked spare flop. Tying the
spare flops' clocks would meet it, and an ECO that uses one would then
have to join its clock pin to a leaf of the tree.

The top's one setup miss is an input path::

  fail setup/func/SS: -0.024892 ns (at least 0), iqm_enq0_data[5] to u_router.gen_stream[0].pin_data[5]$_DFF_P_/D; 1 of 12135 endpoints miss

Its data passes five hold buffers (about 430 ps at SS), which hold repair
put there because the capturing flop's clock arrives late through a leaf
buffer and two wire buffers. The same clock fails ``clocks``::

  fail port_skew/func/SS/clk: 0.067379 ns (at most 0.05555), u_router.gen_stream[0].pin_data[4]$_DFF_P_/CLK at 0.417, mean 0.3496; 2 of 449 port registers over

In release 1.2 these registers passed both. ``record`` fails on the cell
area (4,598.9 against 4,416.6 um2, the 900 spares and more hold buffers) and
the setup slack. The top's power rose by 0.24 mW, of which the spare flops'
sequential power is 0.042 mW, the combinational cells 0.09 mW and the
macros most of the rest, while the clock power fell by 0.054 mW. The top
stays open on ``slack``, ``clocks`` and ``record`` (``signoff/pending``),
and the next build of the base must put the stream 0 input registers on a
leaf of their own near the ``iqm_enq0`` pins.

Figures in brackets are release 1.2's. The worst distances are ``make
check-spares``'s, from a standard cell to
the nearest full cluster. The own checks ``check-spares``,
``check-register-names`` and ``check-upf``
passed on the base's final layouts of both levels. No other own check ran
on them in this session.

Revision 2
----------

The ECO stage (``make eco-top``, script ``eco/revision_2.tcl``) read the
base top's final database. It mapped the patch logic (``eco/revision_2_logic.v``)
to the spare kinds, 26 gates (five AND4, six NAND2, nine INV, two NOR2, two
OAI21, one NAND3, one AOI21), and took for each the nearest free spare of
its kind to the mean of the base pins that it reads and the patch's centre
at (242.3, 19.9) um. The gates came from clusters 7, 8, 25 and 26 (6, 9, 4
and 7 gates), each at most 22.3 um from its target, and DROP_SEEN went into
``spare_8_flop``, 12.6 um from the centre. The stage rewired 55 nets:
the spares' inputs left their tie nets for 16 register outputs and the
three old D nets of ``read_data[0]``, ``[1]`` and ``[9]``, whose D pins and
the spare flop's D moved to the patch's outputs.

Sign-off's ``equiv`` on that netlist, written before routing, against the
synthesized patched RTL passed 6 of 6 items, with ``u_reg_ctrl.drop_seen``
matched to ``spare_8_flop``, and ``frozen`` passed 13 of 13 items with no
cell added, removed, resized or moved. That database still holds the old
wires of the rewired nets, so ``frozen``'s layers say nothing of the ECO's
routing there.

Routing took four tries. The global router stopped at first on the
layers M2 to M4::

  [ERROR GRT-0029] Pin u_part3/cfg_size_thresh[12] does not have geometries below the max routing layer (M4).

It wants every pin of the design below its top layer, and the partitions'
pins stand on M3 and M5. On M2 to M5 the detailed router then refused the
routed database::

  [ERROR DRT-0415] Net fab_gnt_data[0] already has routes.

It stopped the same way on the base's ``5_2_route.odb`` with every guide
cleared, and on the next port net once the first one's wires were
destroyed, while with all 574 port nets' wires destroyed it read the design.
So the router takes a routed net only if it is no port net. The stage now
clears the guides of every kept net and lends each kept port net's wire to a
net of its own (``dbWire`` detach and attach) while the router runs, and
gives it back afterwards. That run stopped on a guide that the incremental
global route had planned on M6 for a patch net, although the layers were M2
to M5::

  [ERROR DRT-0155] Guide in net eco_r2_n7 uses layer M6 (12) that is outside the allowed routing range [M2 (4), M5 (10)] with via access on [M1 (2)].

The ECO therefore routes on the base's signal layers, M2 to M7, and
``[frozen]`` allows changes on M1 to M7 and their vias, never on M8, M9 or
V7 and V8. In the fourth try the detailed router ran; its first iteration
ended with 3,214 violations, and the run was still in its later iterations
when this record was written. No ECO layout had been written, so the ECO's
sign-off, own checks and hand-off did not run (``signoff/pending``). The second pass
replaced this routing (below).

The patched sources passed sign-off's ``design`` and ``bench`` (17 of 17
items, every bench run) on the RTL. The testbench of revision 2 and its
review are in the patch and in the design review (Review of revision 2).

Second pass
-----------

The second pass changed the top's clock tree script and the ECO's routing,
rebuilt the base top from its clock tree stage and then the ECO in the
build cache, and ran the sign-off of both. The partition was not rebuilt:
its layout and sign-off run are those of the first pass.

The top's west-edge registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_router.gen_stream[0].pin_data[4]`` and ``[5]`` stand at the die's
west edge, at (1.6, 5.4) um, beside the ``iqm_enq0_data`` pins. The tree
builder clustered them with sinks near x = 190 um, and the clock net repair
reached them from that leaf through a max_length buffer and a wire buffer,
185 um. The top's leaf splitting (``split_spread_leaves`` in
``flow/lib/balance_procs.tcl``) took wire buffers off a leaf, but not a
max_length buffer ahead of them, so the two registers stayed on the chain
and were never measured as the leaf's sinks. Two changes, each judged at
the clock tree stage:

- The repair chain is taken off a leaf link by link, wire and max_length
  buffers alike, so that the two registers become sinks of their leaf and
  form a group of their own at (4.9, 5.5) um.
- A split group's new leaf is fed from the net that feeds the leaf nearest
  to it. Fed from its own leaf's input, the west-edge leaf first hung on a
  60 um wire from its branch buffer, whose delay hardly shrinks at FF: the
  two registers were clocked 34 ps before the input delay's reference at
  SS and 50 ps after it at FF, the hold buffers that FF asked for broke
  setup at SS, and sign-off read -15.9 ps on the same endpoint. Fed beside
  ``clkbuf_leaf_385_clk``, whose registers stand 7.5 um away, they are
  clocked within 2 ps of that leaf's sinks.

The second pass's base top then passed ``slack`` (setup +5.9 ps at SS in
``func`` and ``mbist``, hold +2.4 ps at FF) and ``clocks`` (port skew 31.1
ps against 55.6), with 27 items passed; ``record`` stayed open on cell area
and setup against release 1.2's recorded figures, and ``slack`` and
``clocks`` failed only on their ``signoff/pending`` rows, which the run
asked to remove and which were removed. Its power was 219.05 mW.

The ECO's routing
~~~~~~~~~~~~~~~~~

The first pass routed the touched nets in the base's database, where the
detailed router refused the top's routed port nets (DRT-0415), moved
neighbours and did not converge. The ECO stage now has three steps
(``scripts/eco.mk``):

1. ``eco/revision_2.tcl`` rewires the spares as before, destroys the wires
   of the 55 touched nets and writes the rewired database, its DEF and the
   list of touched nets.
2. ``eco/route_patch.sh`` routes them in rounds. Each round reads the DEF
   in a scratch session with every other net held as special wiring
   (``eco/def_hold.py``: each regular wire becomes a special path of the
   same width and extensions, each via and patch a special shape), which
   the router keeps as it is, and routes the touched nets alone
   (``eco/route.tcl``: global route, then detailed route of at most 30
   iterations, which fails on any violation left). ``eco/apply_wires.py``
   writes their wires into the rewired database, and ``eco/check.tcl``
   runs the detailed router's rule check over the touched nets' area there.
3. ``eco/finish.tcl`` writes the final database, DEF, netlist and SPEF,
   and times the paths through the used spares in every mode.

The rule check is needed because the router does not apply the corner
spacing rule of M2 and M3 (0.02 um between convex corners, against 0.018
um of plain spacing) against special wiring. The first routing held this
way passed the router clean and left seven corner spacing misses against
held nets in sign-off's routing check::

  fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _00268_ and _17952_ at 233.919 41.987 um, ...

Each marker of the check between a touched net and another net goes to
the next round. At first it became an obstruction over the marker's box
(the gap between the two corners): grown by 5 nm, such obstructions left a
short that the router could not mend, and even ungrown they squeezed a
touched net off its pin access (a short against another held net after 30
iterations). Now ``def_hold.py`` gives the held net a guard instead, a
square of 2 nm at its own corner reaching into the gap, so that the
router's plain spacing from the guard keeps the touched corner 20.8 nm
from the real one. The guard exists only in the scratch session; a marker
that meets no corner of a held net still becomes an obstruction. The check
also reports markers that name one net, or two held nets: a check of the
base's own final database shows 80 such markers over the same area, and
sign-off's routing check passes the base, so the loop counts only markers
between a touched net and another net.

On M2 and M3 alone (the fewest layers that give both directions) the
second pass's base left a short between a patch net and a held net at the
spare flop after 30 iterations, so the ECO routes on M2 to M4. Its
``[frozen]`` table keeps every layer from V4 up. The tool's ``layers`` are
the layers that stay as the start has them (``signoff help logic``: "What
[frozen] names is unchanged"), so the table lists V4 to M9; the issue
asked for the layers that the ECO may change there, and those, M1 (the
pads of the vias on the cells' pins), V1, M2, V2, M3, V3 and M4, are
named in its reason and in the integration notes.

The second pass's ECO took four rounds (6, 1, 2 and 0 markers on touched
nets). Its sign-off run passed 28 items, ``frozen`` among them (16 of 16:
no cell added, removed, moved or resized, V4 to M9 unchanged, 55 nets
rerouted), ``equiv``, ``rtl``, ``slack`` (setup +6.0 ps, hold +2.4 ps),
``clocks``, ``bench``, ``coverage`` and ``mutants``. It failed ``routing``
and ``drc`` on one marker::

  fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net3844 and u_reg_ctrl.part_index[0] at 242.343 40.056 um
  fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (242.34, 40.06) in sutlej_crg

The stage's own check had seen that marker, but matched its net names as
the report prints them against the database's, which escape the brackets,
so it did not count it. It now matches both without the escapes, and run
on that database it counts the marker; the guard lookup does the same.

Own checks on the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check and bad case ran on the second pass's base (in four lanes
at 2 threads, about an hour), and the structure lane's and the clamp
check's on its ECO. Three failed, each for a cause that the spares brought
and that is fixed:

- ``check-utilization-bad``: its bad cases destroy or swap every other
  cell, and the database refused a spare's dont_touch (ODB-0362,
  ODB-0368), so the check failed, but not on utilization. The cases now
  lift a cell's dont_touch first, and both fail on their figure.
- ``check-clamps``: "36 flops of the top are still unknown with the pair
  on" were the top's spare flops with the asynchronous set and reset,
  whose clock is tied. The census now leaves out an unused spare flop (the
  spare rule's name and master, and D on its cluster's tie net), and counts
  a spare that an ECO uses; a new bad case (``clamp_bad_unknown_flop``)
  keeps a flop that is no spare unknown, and the census counts it. The
  netlist edit that this case uses, ``hold``, failed on an escaped net name
  (a backslash in a replacement string), which is fixed. On the ECO of the
  second pass, ``eco-check-clamps`` then passed.
- ``check-flat-timing``: check_setup counted the 36 unclocked spare flops,
  which are now left out by the spare rule (a new bad case,
  ``flat_bad_unclocked_flop``, takes the clock off a flop that is no spare
  and fails), and hold missed by 0.5 ps at FF on one path from ``u_part3``
  into the top's edge registers::

    u_part3  outbound  hold  -0.5  203.6  290.8  u_part3/u_coalescer.inc_data[9]$_DFFE_PP_/QN -> gen_edge[3].u_edge.u_inc_edge.out_data[9]$_DFFE_PP_/D

  The top's own run on the partition's FF view read that path at +7.3 ps,
  so the view is 7.8 ps optimistic there, more than the margin of the
  top's last hold swaps (2 ps). The setup slack of the same endpoint is
  0.8 ps through the AO21 ahead of it, so the ECO stage could swap nothing.

Third build
-----------

The top's hold repair now derates the partitions' early cell delays to
0.90, in place of the constraints' 0.95, while each ``repair_timing
-hold`` runs (``flow/sutlej_crg/repair.tcl``); no report, ECO stage or
sign-off reads that derate. The top was rebuilt from its clock tree stage
in a worktree of commit ``3923d0a`` whose build folder took the first
pass's partition and the second pass's top up to placement (content
stamps unchanged), at 6 threads, and the ECO after it. The make in the
worktree regenerated the partition's views and GDS by date from the same
database. The global route's hold repair inserted 761 buffers, 9 more than
in the second pass, and the flow's final report read setup +20.3 ps and
hold +2.2 ps.

Sign-off of the third build's base top ran on the layout items
(``--only`` equiv, rtl, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals and record; the RTL and synthesis
items are those of the second pass, whose netlists it shares). Every
layout item passed: ``slack`` with setup +11.5 ps at SS in ``func`` and
``mbist``, +53.0 ps in ``pair_off``, +859.4 ps in ``shift`` and hold +2.2
ps at FF; ``clocks`` with port skew 31.3 ps and sign-off's skew 85.4 ps;
``routing`` and ``drc`` with no marker. ``levels`` failed, since the make
in the worktree had rewritten the partition's GDS by date, so that no
partition run had judged that file, and ``goals`` erred on the bench's
figures, which a run without the bench does not measure; ``power`` and
``ir`` passed, but without the bench's activity their figures (30.97 mW,
no drop on VDD_SW) are not the workload's and are not used. 31,329 cells,
4,578.0 um2.

``make check-flat-timing`` passed in every mode (setup +6.0 ps, hold +2.2
ps, +9.8 ps across a partition edge), and its bad cases failed it as they
should, the new ``flat_bad_unclocked_flop`` among them. ``check-clocks``
passed (insertion 442.9 ps and skew across the block 93.4 ps at SS, limit
100 ps), ``check-clamps`` passed with 72 unused spare flops of the top and
20 of the partition left out of its census.

The ECO took three rounds (9, 1 and 0 markers on touched nets) and used
the same 26 gates and flop as before, from clusters 7, 8, 25 and 26. The
flow's report of the paths through the used spares at SS and FF, in every
mode: setup +131.9 ps (``func`` and ``mbist``) and +4,020.9 ps
(``shift``), hold +24.1 ps.

The ECO's sign-off run judged the same layout items and ``frozen`` and
``lock``: 21 passed, ``frozen`` with 16 of 16 items (no cell added,
removed, moved or resized, 55 nets rerouted, every layer from V4 up as the
base has it), ``equiv``, ``rtl``, ``routing`` and ``drc`` with no marker,
and ``slack`` with setup +10.9 ps at SS in ``func`` and ``mbist``, +53.0
ps in ``pair_off``, +859.4 ps in ``shift`` and hold +2.2 ps at FF
(``mbist`` +2.3 ps); ``levels`` and ``goals`` failed as the base's did.
On the ECO top, ``eco-check-flat-timing`` passed (setup +5.7 ps, hold +2.2
ps) with its bad cases, and ``eco-check-clocks`` passed (skew across the
block 93.4 ps at SS). ``make handoff HANDOFF_TOP_BUILD=build/sutlej_crg_eco
HANDOFF_DIR=build/handoff_eco`` ran on the second pass's ECO and wrote
both levels' hand-off.

The picture ``runs/img/sutlej_crg_eco_patch.png`` (``make eco-image``)
shows the patch of the third build: the touched nets' wires by layer over
the cells around them, the used spares filled.

Clean run
---------

``make signoff`` ran once, in one invocation, from a fresh clone of commit
``cce86b3`` with an empty build folder, at 8 threads, with the locked limits
of the specification beside the clone, so that ``lock`` and ``record``
applied::

  make THREADS=8 SIGNOFF_ARGS=--record signoff

The clone's checkout did not move while it ran. Commit ``cce86b3`` holds
the scripts and RTL of the third build with one change, which no stage
reads: the register name check and its bad cases write their RTL lists in
folders of their own (CI ran the two side by side and failed on the race).
The run started at 22:12 on 27 December 2026 (UTC). Its layouts took 2 h
14 min and its three sign-off runs had ended at 01:45, 3 h 33 min after the
start. It had not ended at landing: its lane of the power-off checks was
still in the first form of the clamp check's unknown-flop bad case on the
base (Own checks below), and the session's end stops it.

=================================  ========  ========  ===========================================
Step                               Started   Ended     Result
=================================  ========  ========  ===========================================
Partition to GDS and views         22:12     23:17     flow's final setup +6.0 ps
Partition sign-off run             23:17     23:37     SIGNOFF PASS
Top and ECO to GDS                 23:17     00:26     top's flow setup +20.3 ps, hold +2.2 ps;
                                                       ECO routed clean in three rounds
Sign-off runs of both tops         00:26     01:45     SIGNOFF FAIL on ``record`` alone (below)
Own checks, four lanes, each run   00:26     --        every one that ended ran without an
on the base and then the ECO                           error; not ended (Own checks below)
=================================  ========  ========  ===========================================

Every figure of the layouts equals the third build's: the base top's
31,329 cells and 4,578.0 um2, its slack, skew and port skew, the ECO's
three routing rounds (9, 1 and 0 markers on touched nets) with the same 26
gates and flop, and its slack. The partition's figures equal the first
pass's (46,000 cells, 6,444.5 um2, setup +6.0 ps, hold +4.7 ps, 47.02 mW),
so its clock tree stage, which the first pass had kept by hand, comes out
the same from the committed scripts.

The three sign-off runs printed::

  signoff: SIGNOFF PASS crg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF FAIL sutlej_crg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  signoff: SIGNOFF FAIL sutlej_crg_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Both tops failed ``record`` on one item each, and on nothing else::

  fail pending/*: nothing fails under the pending row sutlej_crg:record: remove the row
  fail pending/*: nothing fails under the pending row sutlej_crg_eco:record: remove the row

The commit that the run checked out still listed those two rows in
``signoff/pending``, for the clean run to renew, and a run with
``--record`` writes the figures rather than comparing them, so that
nothing failed under the rows and the tool failed the rows themselves.
This is a fault of the project's pending list, not of a layout or a
check: every other item passed, ``lock`` among them. Commit ``4980a17``
removes the rows and commits the figures that the run wrote to
``runs/signoff.csv`` (commit ``305a964`` those of the ECO top). The
requirement of one ``make signoff`` that prints SIGNOFF PASS for the
partition, the base top and the ECO top is therefore not met by this run;
a clean run at a later commit, with the list empty, is needed for it.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran for each configuration on the clean run's
layouts, from a clone whose build folder was the clean run's: the
partition's and the base top's from commit ``4980a17`` (pending list
empty, their figures recorded), and the ECO top's from ``305a964``, which
adds the ECO top's recorded figures and nothing else (the clone moved to it
while the first two ran), at 4 threads each, with
``--out build/signoff_release/NAME`` so that the clean run's reports stayed.
They started at 01:30 (the partition and the base top) and 01:45 (the ECO
top), while the clean run's own checks ran, and printed::

  SIGNOFF PASS crg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sutlej_crg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sutlej_crg_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in each, every recorded figure within its tolerance of
the clean run's, and ``lock`` too. The ECO top's run passed ``frozen`` (16 of 16:
no cell added, removed, moved or resized, 55 nets rerouted, every layer
from V4 up as the base has it), ``equiv`` and ``rtl`` against the patched
RTL, and ``levels``, which reads the clean run's partition run
(``build/signoff/crg_part/report.json says PASS``). Each level is
thus signed off by its release run on the layouts of one clean run.

Figures of the clean run
~~~~~~~~~~~~~~~~~~~~~~~~

Figures of the clean run's sign-off runs and own checks; release 1.2's in
brackets, from its clean run. Setup is the worst at SS, hold the worst at
FF.

=============================  ==============================  ==============================  ==============================
Figure                         ``crg_part``                    ``sutlej_crg``                  ECO top
=============================  ==============================  ==============================  ==============================
Spare clusters, cells, flops   20, 460, 20                     36, 900, 72                     26 gates and 1 flop used
Worst distance to a cluster    20.74 um                        20.60 um                        not judged (spares used)
Standard cells, final netlist  46,000 (45,540)                 31,329 (29,978)                 31,329
Cell area                      6,444.5 um2 (6,393.5)           4,578.0 um2 (4,416.6)           4,578.0 um2
``power_mw``                   47.02 (46.98)                   219.05 (218.87)                 219.05
Leakage power                  0.618 mW                        0.298 mW                        0.298 mW
Utilization                    55.3% (55.0%)                   71.1% (71.0%)                   71.1%
Setup, ``func`` and ``mbist``  +6.0 ps (+8.1)                  +11.5 ps (+29.5)                +10.9 ps
Setup, ``pair_off``                                            +53.0 ps (+59.9)                +53.0 ps
Setup, ``shift``               +2,004.2 ps (+1,995.7)          +859.4 ps (+855.1)              +859.4 ps
Hold, every mode               +4.7 ps (+6.7)                  +2.2 ps (+2.1)                  +2.2 ps
Flat timing, setup and hold                                    +6.0, +2.2 ps (+8.2, +2.1)      +5.7, +2.2 ps
Clock skew, sign-off's figure  24.2 ps (21.1)                  85.4 ps (49.8)                  85.4 ps
Skew at SS, ``check-clocks``   26.2 ps (23.1), each partition  93.4 ps (72.1) across the       93.4 ps across the block
                                                               block, limit 100
Insertion at SS                186.4 ps (180.7)                442.9 ps (408.4) from the pin   442.9 ps from the pin
Port skew at SS                9.3 ps                          31.3 ps (25.1), limit 55.6      31.4 ps
Clock pin slew at TT           22.2 ps (26.4)                  30.9 ps (27.9)                  31.0 ps
Static IR drop of the level    0.31% (0.26%)                   0.85% (0.85%)                   0.85%
IR over both levels, 1.25x                                     VDD 0.73%, VDD_SW 0.56%,        VDD 0.73%, VDD_SW 0.56%,
                                                               VSS 0.67%                       VSS 0.67%
``frozen``                                                                                     16 of 16; 0 cells added,
                                                                                               removed, resized, moved;
                                                                                               55 nets rerouted
=============================  ==============================  ==============================  ==============================

Skew, insertion and the IR over both levels are ``make check-clocks`` and
``make check-ir``; the partition's skew and insertion are those of each
copy inside the top, from its clock pin. The partition's ``power_mw`` is
0.04 mW above release 1.2's and the top's 0.18 mW, against a target of no
rise beyond the spares' own leakage: the partition's rise is the clock and
sequential power of its 20 clocked spare flops (The base, above), and the
top's also counts the four partitions' rise (0.16 mW). The target is
missed by the choice of clocked spare flops, and stays listed.

The patched paths
~~~~~~~~~~~~~~~~~

``make eco-patch-modes`` timed the paths through the outputs of the 27
used spares on the clean run's ECO layout, in each of the top's modes, at
SS and FF with the extracted parasitics. The five endpoints are the D pins
of ``u_reg_ctrl.read_data[0]``, ``[1]`` and ``[9]`` and of the spare flop
that holds ``DROP_SEEN``, and the scan input of ``read_data[28]``, the
spare flop's neighbour on its scan chain::

  ECO patch: func setup, 5 paths, worst slack 131.9 ps
  ECO patch: func hold, 5 paths, worst slack 24.1 ps
  ECO patch: pair_off setup, 5 paths, worst slack 280.4 ps
  ECO patch: pair_off hold, 5 paths, worst slack 24.1 ps
  ECO patch: shift setup, 5 paths, worst slack 4020.9 ps
  ECO patch: shift hold, 5 paths, worst slack 24.1 ps
  ECO patch: mbist setup, 5 paths, worst slack 131.9 ps
  ECO patch: mbist hold, 5 paths, worst slack 24.1 ps

The worst setup path runs from ``u_part3``'s ``csr_ack`` through the
clamp, the read decode, ``spare_8_nand2_0`` and ``spare_7_inv_1`` into
``u_reg_ctrl.read_data[0]``. Sign-off's ``slack`` over the whole ECO top
is the table's.

Hand-off
~~~~~~~~

``make CHECKS_ONLY=1 HANDOFF_TOP_BUILD=build/sutlej_crg_eco
HANDOFF_DIR=build/handoff_eco handoff`` ran in the clean run's clone after
its sign-off runs had ended, and wrote the hand-off of the partition and
the ECO top from the clean run's layouts; its manifest names commit
``cce86b3``. The integration notes name the layers that the ECO changes
against the base: M1 (the pads of vias on the cells' pins), V1, M2, V2, M3,
V3 and M4.

Own checks
~~~~~~~~~~

Each own check ran in the clean run on the base, and then again on the ECO
top in ``build/eco/tree`` (``eco-`` steps), with its bad cases. Every one
that ended passed, and every bad case that ended failed its check with the
lines that the case expects. Three steps of the ECO top had not been
reached by their lanes when the session had to land, and ran beside the
run on the same layouts with the same commit's scripts, each in a folder of
its own (``CHECK_DIR`` or ``TIMING_DIR`` set to ``build/checks_par`` in
``build/eco/tree``): ``eco-check-clamps``, ``eco-check-clocks`` and
``eco-check-clocks-bad``; all three passed.

======================  ====================================================  ====================================================
Check                   Base                                                  ECO top
======================  ====================================================  ====================================================
check-fourstate         pass: 0 unknown output samples after reset, 0 errors  pass: the same
check-clamps            pass: 0 unknown values past the clamps, 0 errors;     pass: the same (beside the run); PWR_STATUS
                                                                              bit 9, DROP_SEEN, reads 1 at each power-on
                        72 unused spare flops of the top left out
check-bist              pass: all 18 macros through the TAP, none fails       pass: the same
check-scan              pass: 18 chains, 1,555 and 1,556 flops in a           pass: the same
                        partition, 5,389 and 88 in the top
check-register-names    pass: 0 flops without an RTL name; 6,203 named and    pass: 0 without; the used spare flop holds
                        20 spares in the partition, 5,510 and 72 in the top   ``drop_seen`` under its spare name
check-upf               pass: 14 checks                                       pass: 14 checks
check-utilization       pass: 55.3% of the partition's core, SLVT 7.3% and    pass: the same
                        0.0%
check-spares            pass: every cell within 20.60 um of a full cluster    pass: 27 spares used, none broken (distance not
                        (top), 20.74 um (partition)                           judged on an ECO layout)
check-ir                pass: VDD 0.73%, VDD_SW 0.56%, VSS 0.67% (limit 3%)   pass: the same
check-flat-timing       pass: setup +6.0 ps (SS), hold +2.2 ps (FF), every    pass: setup +5.7 ps (SS), hold +2.2 ps (FF),
                                                                              every mode
                        mode
check-clocks            pass: insertion 442.9 ps and skew 93.4 ps across the  pass: the same (beside the run)
                        block, 26.2 ps in a partition (SS)
======================  ====================================================  ====================================================

The clamp check's bad cases did not end in the clean run. On the base, the
bypass case failed as it should, and the unknown-flop case, which then held
the router data flop ``u_router.gen_stream[0].data_q[0]`` unknown, logged
its expected line ("31 flops of the top are still unknown with the pair
on") at cycle 2,744 but spread unknown values through the stream, so that
its simulation had run two hours and reached cycle 2,831 of about 7,600 by
02:17; at that pace the base's and the ECO's turns would have ended hours
after landing. Commit ``57097c4`` holds ``u_reg_ctrl.scratch[31]`` instead,
whose unknown value stays in the one flop, and
``scripts/sim/run_bad_cases.sh clamp`` of that commit, run beside the
clean run on its base and ECO netlists, failed both cases on both tops with
the expected lines, in 28 minutes a case::

  [2744] ERROR: 1 flops of the top are still unknown with the pair on
  tests/cases/clamp_bad_unknown_flop.edit: the log shows 'flops of the top are still unknown'
  Every bad clamp case failed the check

The ECO's runs read ``PWR_STATUS`` as 0x210 at each power-on of the pair
and 0x204 while it is off, where the base reads 0x010 and 0x004: bit 9,
DROP_SEEN, is set by the drops while the pair is unpowered or off, and no
write clears it in this bench.

Second clean run
----------------

``make signoff`` ran again, once, in one invocation, from a fresh clone of
commit ``4bf77ee`` with an empty build folder, at 8 threads, with the
locked limits of the specification beside the clone::

  make THREADS=8 SIGNOFF_ARGS=--record signoff

Commit ``4bf77ee`` holds the scripts and RTL of ``cce86b3``, which built
the first clean run's layouts, unchanged; after it come an empty pending
list, the first clean run's recorded figures, the clamp check's new
unknown-flop bad case, ``make eco-patch-modes`` and the records. The
clone's checkout did not move while it ran. The run started at 03:56 on
28 December 2026 (UTC).

=================================  ========  ========  ===========================================
Step                               Started   Ended     Result
=================================  ========  ========  ===========================================
Partition to GDS and views         03:56     05:08     flow's final setup +6.0 ps
Partition sign-off run             05:08     05:36     SIGNOFF PASS (28 passed)
Top and ECO to GDS                 05:08     06:38     ECO routed clean in three rounds
Base top's sign-off run            06:38     07:25     SIGNOFF PASS (29 passed)
ECO top's sign-off run             07:25     08:11     SIGNOFF PASS (30 passed)
Own checks, four lanes, each run   06:38     10:02     every step ran without an error
on the base and then the ECO
=================================  ========  ========  ===========================================

The layouts took 2 h 42 min, against 2 h 14 min in the first clean run,
with the same steps and thread count. The three sign-off runs printed::

  signoff: SIGNOFF PASS crg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF PASS sutlej_crg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: SIGNOFF PASS sutlej_crg_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run, which writes the
figures rather than comparing them. The figures that it wrote to
``runs/signoff.csv`` are those that the file already held, byte for byte
(the clone's ``git status`` showed no change), so every recorded figure of
the three layouts equals the first clean run's: the partition's 46,000
cells, 6,444.5 um2, 47.02 mW and slack of +6.0 and +4.7 ps, the base top's
4,578.0 um2, 219.05 mW and slack of +11.5 and +2.2 ps, and the ECO top's
slack of +10.9 and +2.2 ps. The ECO's routing logs give the first run's
counts: three rounds, each routing the 55 touched nets, which guarded 0, 9
and 14 markers of the rounds before at held nets' corners and left none
unguarded. The ECO top's run passed ``frozen``
(16 of 16), ``equiv``, ``rtl`` and ``levels``.

``signoff run --release`` ran for each configuration on the run's layouts,
from a second clone of the same commit whose build folder was the run's,
each with its own ``--out build/signoff_release/NAME``: the partition's at
2 threads from 06:49, while the top's layouts were being built, and the two
tops' at 4 threads each from 08:12, while the own checks ran. They
printed::

  SIGNOFF PASS crg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sutlej_crg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sutlej_crg_eco: 31 passed; not applicable: antenna, rebuilt, faults

They ended at 08:05, 09:30 and 09:44. ``lock`` and ``record`` passed in
each, every recorded figure within its tolerance; the ECO top's passed
``frozen`` (16 of 16), ``equiv``, ``rtl`` and ``levels`` too.

Own checks
~~~~~~~~~~

Each own check ran in the run's lanes on the base, and then again on the
ECO top in ``build/eco/tree`` (``eco-`` steps), with its bad cases, and
every step of the four lanes ran without an error; the run's last line
was "signoff: every step ran without an error; a level is signed off only
where signoff printed SIGNOFF PASS", and make exited with 0, 6 h 6 min
after the start. Their figures equal the first clean run's (Clean run, Own
checks above):

- ``check-scan``: 18 chains, 5,389 and 88 flops in the top's own chains
  16 and 17, each as in the netlist, on both tops; its bad cases failed.
- ``check-clamps``: 0 unknown values past the clamps, 0 errors, on both
  tops. Its bad cases, the new unknown-flop case among them, failed on
  both tops with the expected lines ("1 flops of the top are still unknown
  with the pair on"), in the run itself this time (base 07:14 to 08:18,
  ECO 08:52 to 09:58).
- ``check-fourstate``, ``check-bist``: 0 unknown output samples, 0 errors;
  all 18 macros pass their BIST through the TAP, and the stuck register
  file of the bad case is found (macro 11).
- ``check-register-names``, ``check-upf`` (14 checks), ``check-utilization``
  (55.3%, SLVT 7.3% and 0.0%), ``check-spares`` (every cell within 25 um of
  a full cluster on the base; 27 spares used and none broken on the ECO).
- ``check-ir``: VDD 0.73%, VDD_SW 0.56%, VSS 0.67% (limit 3%).
- ``check-flat-timing``: setup +6.0 ps (SS) and hold +2.2 ps (FF) on the
  base, every mode; setup +5.7 ps and hold +2.2 ps on the ECO top.
- ``check-clocks``: insertion 442.9 ps and skew 93.4 ps across the block,
  26.2 ps in each partition (SS), on the base; the same on the ECO top.

Not run
-------

- In the first clean run, the lane of the power-off checks did not end
  (above), so that run printed no last line, and its steps
  ``check-clamps-bad``, ``eco-check-clamps`` and ``eco-check-clamps-bad``
  were replaced by the runs beside it named above. The second clean run ran
  every step in its own lanes.
- ``make eco-patch-modes`` and ``make handoff`` ran on the first clean
  run's layouts only (above); the second run's layouts give the same
  recorded figures, but these two were not run on them.
- Only one configuration of the spares was built, so the power target's
  miss rests on one attempt, not three.
