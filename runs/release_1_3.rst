Spare cells and revision 2 (release 1.3, first pass)
====================================================

Release 1.3 puts spare cells into both levels (specification, Spare cells)
and makes the block's first functional change, revision 2, as a metal-only
ECO of the top on that base. This record covers the runs that built the
base and the ECO in the build cache of one session. No clean ``make
signoff`` of release 1.3 has run yet, so neither level is signed off as a
release.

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
sign-off, own checks and hand-off did not run (``signoff/pending``).

The patched sources passed sign-off's ``design`` and ``bench`` (17 of 17
items, every bench run) on the RTL. The testbench of revision 2 and its
review are in the patch and in the design review (Review of revision 2).

Not run
-------

- No clean ``make signoff`` of release 1.3 ran, and no ``signoff run
  --release``.
- The own checks other than the three above, on either top.
