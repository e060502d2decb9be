# Sutlej-CRG

Sutlej-CRG is the fabric credit request generator of a cell-switch line card.
It counts the bytes enqueued in each of 1,024 virtual output queues, asks the
fabric for exactly those bytes in 64-byte request cells, and subtracts the
grants that come back. It is hardened in ASAP7 at 900 MHz as the top level
`sutlej_crg`, which holds four copies of the hardened partition `crg_part`
(`u_part0` to `u_part3`, two of them on the switched rail VDD_SW) and 18 SRAM
macros.

![Routed top level: the four partitions in a row, the strip below with the cell buffer macros at its east end](runs/img/sutlej_crg_final.png)

The RTL at this commit carries revision 2 itself and mends six faults found
after release 1.3: an access abandoned by `reg_rst_n` that answered the
next one, a BIST run that waited for the fabric, counts that saturated at
2^28-1, a rate of about 1,715 reports per kcycle on two banks, a
Test-Logic-Reset by TMS that kept `BIST_CTRL`, and a sweep of 8 queues a
cycle where the requirements ask for 16 (run record Fault mends, revision 2
in the RTL and the sweep at 16). Each mend has a bench test that failed
before it, and the bench passes at both levels. This RTL is not yet
signed off: its layouts and one `make signoff` of both levels are still to
be run, and the layout pictures and the figures in the tables below are
release 1.3's. `make signoff` now builds the partition and one top, since no
metal-only ECO is needed, and revision 2's ECO scripts and patch in `eco/`
and `scripts/eco.mk` stay in the tree outside the build; they run at commit
`9c105d7`.

Release 1.3 adds spare cells to both levels (specification, Spare cells)
and makes the block's first functional change, revision 2 (ID 0x5C460002
and the sticky bit `PWR_STATUS[9]`, DROP_SEEN), as a metal-only ECO of the
top on that base. Its base and its ECO are built by the scripts of commit
`cce86b3`, which commit `4bf77ee` holds unchanged: the base of both levels
by the flow, and the ECO from the base top's final database by the patch of
the sources `eco/revision_2.patch`, the ECO stage `eco/revision_2.tcl` with
its routing rounds `eco/route_patch.sh` (`make eco-top`), and its sign-off
configuration `signoff/sutlej_crg_eco.toml` (run record Spare cells and
revision 2).

One `make THREADS=8 SIGNOFF_ARGS=--record signoff`, in one invocation from
a fresh clone of `4bf77ee` with an empty build folder and the
specification's locked limits beside it, built all three layouts (2 h 42
min) and signed off all three configurations (run record Spare cells and
revision 2, Second clean run):

- `crg_part` printed SIGNOFF PASS (28 passed, `lock` among them).
- The base top printed SIGNOFF PASS (29 passed).
- The ECO top printed SIGNOFF PASS (30 passed; `frozen` 16 of 16 with no
  cell added, removed, moved or resized and 55 nets rerouted, `equiv` and
  `rtl` against the patched RTL, and `levels` on the partition's run).
- The figures that `--record` wrote equal those in `runs/signoff.csv`, which
  the run left unchanged, so every layout figure equals the first clean
  run's.
- Every own check passed on the base and again on the ECO top, and each
  bad case failed its check, all in the run's own lanes; the run's last
  line said every step ran without an error, 6 h 6 min after the start.
- `signoff run --release` on the run's layouts, from the same commit:
  SIGNOFF PASS for all three, `crg_part` with 29 items passed, the base top
  with 30 and the ECO top with 31, `lock` and `record` among them.

The first clean run, of `cce86b3`, built the same layouts and printed
SIGNOFF PASS for `crg_part`, but SIGNOFF FAIL for both tops on `record`
alone: that commit still listed a pending row for each top's `record`
item, and the tool fails a pending row under which nothing fails. Commits
`4980a17` and `305a964` removed the rows and recorded its figures (run
record, Clean run).

Release 1.2 of the block is both levels built by the scripts of commit
`06cce66` in one clean `make signoff`, in one invocation, at 8 threads from a
fresh clone with the specification's locked limits beside it, and recorded
at the commit that adds its run record (Clean sign-off run and release 1.2).
Both levels are signed off: `make signoff` printed SIGNOFF PASS for
`crg_part` (28 passed) and `sutlej_crg` (29 passed), `lock` among them,
every own check passed and each of its bad cases failed it, and `signoff
run --release` gave SIGNOFF PASS at both levels, `record` among its items.
`signoff/pending` lists no open item. Release 1.2 recovers hold buffers and
their power from release 1.1 and puts every flop of the partition on a leaf
of its clock tree: 201 hold buffers in the partition (1,070) and 616 in the
top (4,763), with every target still met (see Release 1.2 against release
1.1).

Release 1.1 (commit `12756e1`) was signed off the same way, except that its
`make signoff` ran in three invocations (run record Clean sign-off run and
release 1.1).

Release 1.0 (the partition of commit `fc40054` and the top of commit
`233d806`) was not signed off. Its partition failed sign-off's `rtl` check,
whose cause was the project's synthesis: it named the flops of widened
register arrays after memory words, so that some flops carried another
element's name (run record RTL register names through synthesis). Synthesis
now names every flop after its RTL element and bit.
The RTL is frozen at commit `4a794b8`, with one change after it: a skid
buffer on each west grant port (specification, RTL freeze).

## Bench targets of the mended RTL

Figures come from `signoff run --only design,bench` at both levels on the
mended RTL (run record Fault mends, revision 2 in the RTL and the sweep at
16).

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate, spread traffic | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Enqueue rate, each cycle's reports in two banks, each report reaching `SIZE_THRESH` (review R23) | 2,000 per kcycle | 2,000 per kcycle on both banks of `u_part0`, and on bank 0 of `u_part0` and of `u_part1` | bench `+test=two_bank_rate` |
| Enqueue rate, reports of 1 to 16,383 bytes in two banks | stated, not bounded | 2,000 per kcycle on both banks of `u_part0`, 1,996.8 on bank 0 of `u_part0` and of `u_part1` | bench `+test=two_bank_rate` |
| Enqueue rate, two queues of one bank every cycle (review R3) | stated, not bounded | 991.2 per kcycle | bench `+test=same_bank` |
| Grant rate | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Request cell rate | 250 per kcycle | 250 per kcycle | bench `+test=workload` |
| Grant latency | 10 cycles | 4 cycles | bench `+test=latency` |
| Sweep width | 16 queues a cycle, each queue revisited within 16 cycles | 16; a lone report at `AGE_THRESH` 4 and 12 reaches its cell in 107 and 236 cycles, within (`AGE_THRESH` + 2) x 16 + 30 | bench `+test=sweep_width` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27 and 15 at each level | `make ci` of commit `4b003a5` |
| Coverage, lines and branches | 90% | top 99.5% and 99.2%, partition 100% and 99.3% | `make ci` of commit `4b003a5` |
| Byte-accurate increments | every accepted byte requested once | every byte of 12,000 cycles of two 16,383-byte reports a cycle on one queue without credits requested, `QOUTS` exact, no excess | bench `+test=large_counts` |

## Release 1.3 against release 1.2

Release 1.2's figures are those of its clean run, release 1.3's those of
its second clean run, which equal its first's (run record Spare cells and
revision 2, Clean run and Second clean run), each from the sign-off runs
unless the row names an own check. Setup is the worst at
SS and hold the worst at FF.

| Figure | `crg_part` 1.2 | `crg_part` 1.3 base | `sutlej_crg` 1.2 | `sutlej_crg` 1.3 base | ECO top (revision 2) |
|---|---|---|---|---|---|
| Sign-off in the second clean run | PASS | PASS (28 passed) | PASS | PASS (29 passed) | PASS (30 passed) |
| `signoff run --release` | PASS | PASS (29 passed) | PASS | PASS (30 passed) | PASS (31 passed) |
| Spare clusters, cells, flops | none | 20, 460, 20 | none | 36, 900, 72 | 26 gates and 1 flop used |
| Worst distance to a full cluster (`make check-spares`) | | 20.74 um | | 20.60 um | not judged (spares used) |
| Standard cells, final netlist | 45,540 | 46,000 | 29,978 | 31,329 | 31,329 |
| Cell area | 6,393.5 um2 | 6,444.5 um2 | 4,416.6 um2 | 4,578.0 um2 | 4,578.0 um2 |
| `power_mw` at the workload | 46.98 | 47.02 | 218.87 | 219.05 | 219.05 |
| Utilization | 55.0% | 55.3% | 71.0% | 71.1% | 71.1% |
| Setup slack, `func` and `mbist` | +8.1 ps | +6.0 ps | +29.5 ps | +11.5 ps | +10.9 ps |
| Setup slack, `pair_off` | | | +59.9 ps | +53.0 ps | +53.0 ps |
| Setup slack, `shift` | +1,995.7 ps | +2,004.2 ps | +855.1 ps | +859.4 ps | +859.4 ps |
| Hold slack, every mode | +6.7 ps | +4.7 ps | +2.1 ps | +2.2 ps | +2.2 ps |
| Patched paths, setup and hold (`make eco-patch-modes`) | | | | | `func` and `mbist` +131.9, +24.1 ps; `pair_off` +280.4, +24.1 ps; `shift` +4,020.9, +24.1 ps |
| Flat timing, setup and hold (`make check-flat-timing`) | | | +8.2, +2.1 ps | +6.0, +2.2 ps | +5.7, +2.2 ps |
| Clock skew, sign-off's figure | 21.1 ps | 24.2 ps | 49.8 ps | 85.4 ps | 85.4 ps |
| Skew at SS (`make check-clocks`; the top's across the block, limit 100 ps) | 23.1 ps | 26.2 ps | 72.1 ps | 93.4 ps | 93.4 ps |
| Port skew at SS (limit 55.6 ps) | | 9.3 ps | 25.1 ps | 31.3 ps | 31.4 ps |
| Static IR drop of the level | 0.256% | 0.309% | 0.848% | 0.850% | 0.850% |
| Static IR drop, both levels at 1.25 times the workload (`make check-ir`) | | | VDD 0.72%, VDD_SW 0.50%, VSS 0.65% | VDD 0.73%, VDD_SW 0.56%, VSS 0.67% | VDD 0.73%, VDD_SW 0.56%, VSS 0.67% |
| `frozen`: cells added, removed, moved, resized; nets rerouted | | | | | 0, 0, 0, 0; 55 (V4 to M9 unchanged) |
| Own checks with their bad cases | every one passed | every one passed | every one passed | every one passed | every one passed |

The partition's skew at SS is that of each copy inside the top, from its
clock pin. The ECO changes M1 (the pads of vias on the cells' pins), V1,
M2, V2, M3, V3 and M4 only.

## Targets and results of release 1.2

Figures come from the clean run of release 1.2 and the runs named beside
them, on its layouts. Timing is sign-off's, with extracted parasitics,
propagated clocks and 5% OCV, at SS for setup and FF for hold.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate, spread traffic | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Grant rate | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Request cell rate | 250 per kcycle | 250 per kcycle | bench `+test=workload` |
| Grant latency | 10 cycles | 4 cycles | bench `+test=latency` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 28 and 17, partition 27 and 15 | sign-off runs |
| Coverage, lines and branches | 90% | top 99.5% and 98.8%, partition 100% and 98.1% | sign-off runs |
| Enqueue rate, two queues of one bank every cycle (review R3) | stated, not bounded | 811 per kcycle | bench `+test=same_bank` |
| Partition cells | about 25,000 (estimate) | 45,118 synthesized, 45,540 final | `make cell-table` |
| Top cells of its own | about 15,000 (estimate) | 26,968 synthesized, 29,978 final | `make cell-table` |
| Outline | partition 14,620 um2, top 96,600 um2 | 14,321 and 95,070 um2 | sign-off goals |
| Partition utilization | 54% | 55.0% | `make check-utilization` |
| Setup slack, every mode | 0 | partition +8.1 ps, top +29.5 ps | sign-off runs |
| Hold slack, every mode | 0 | partition +6.7 ps, top +2.1 ps | sign-off runs |
| Flat timing across both levels | 0 | setup +8.2 ps, hold +2.1 ps | `make check-flat-timing` |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 180.7 ps and 408.4 ps at SS | `make check-clocks` |
| Clock skew | 80 ps in a partition, 100 ps across | 23.1 ps and 72.1 ps at SS, macro clock pins included | `make check-clocks` |
| Clock pin slew at TT | 60 ps | partition 26.4 ps, top 27.9 ps | sign-off runs |
| Die aspect | about 3:1 | 2.98:1 (532.3 x 178.6 um) | `make integration-figures` |
| Channels between partitions | at most 12 um | 9.95 to 10.10 um | run record Top floorplan, grid and placement of sutlej_crg |
| SLVT share | at most 32% of instances | 7.3% in the partition, 0.0% in the top | `make check-utilization` |
| Static IR drop per level | partition 0.4%, top 1.9% | partition 0.26%, top 0.85% | sign-off runs |
| Static IR drop, both levels at 1.25 times the workload's power | 3% per rail | VDD 0.72%, VDD_SW 0.50%, VSS 0.65% | `make check-ir` |
| DRC, LVS, routing | no error beyond a stock block's | clean at both levels (the deck on sampled windows: 36 of the partition's 156, and 195 of the top's 972) | sign-off runs |

## Status

Open for the mended RTL (run record Fault mends, revision 2 in the RTL and
the sweep at 16):

- Neither level has been laid out and signed off from this RTL by one
  `make signoff`, and no own check has run on its layouts. The tables
  below are release 1.3's.
- The mends add 207 um2 to the synthesized partition. On release 1.3's core
  the placed partition stood at 56.1% utilization, over the target's 2
  points, so the die is held and its margin cut from four rows to one,
  which gives a core 2.8% larger. A development build of the partition
  reached 55.6% in its final layout with +5.4 ps of setup slack by the
  flow's estimate; no sign-off run has read it.
- The bank pipeline's Murphi model does not hold the take of an enqueue
  that reaches `SIZE_THRESH`, and keeps a request head's limit at 4 cycles
  where the RTL waits 16 or 64. The take's room accounting is checked by
  the bench alone (protocol models, design rules 5 and 6).
- With reports of 1 to 16,383 bytes on one bank of each of two partitions
  the block accepts 1,996.8 reports per kcycle, below two per cycle,
  because queues that age below `SIZE_THRESH` need request slots of their
  own (specification, Throughput).

Open for release 1.3 (run record Spare cells and revision 2):

- `power_mw` is above release 1.2's by more than the spares' leakage: the
  partition's 47.02 against 46.98 mW and the top's 219.05 against 218.87.
  The rise is the clock and sequential power of the spare flops on the
  `clk` tree (in the partition clock +0.023 mW, sequential +0.021 mW; the
  spares' leakage is about 0.05 uW at TT), so the target is missed by the
  choice of clocked spare flops (specification, Spare cells), which an ECO
  can use without a new clock connection. Only this one configuration of
  the spares was built; tying the spare flops' clocks and taking them off
  the chains would remove the rise (about 2.2 uW a spare flop in the
  partition), at the cost of a clock connection and an unscanned register
  in any ECO that uses one. The target is missed by one attempt, not three.
- The tool's `[frozen]` `layers` key names the layers that stay unchanged
  ("What [frozen] names is unchanged since the start database"), so the
  ECO's table lists V4 to M9, where the issue asked for the layers that the
  ECO may change; those, M1 to M4 with V1 to V3, are named in its reason,
  the integration notes and the run record.
- The ECO routes on M2 to M4, one layer more than the fewest that give both
  directions, since on M2 and M3 the router left a short at the spare flop
  after 30 iterations. The router does not apply the corner spacing rule
  against the special wiring that holds the other nets, so the stage's own
  rule check and guards close it in rounds (three in each clean run);
  `eco/route_patch.sh` stops with an error after six.
- The top's skew across the block at SS is 93.4 ps by `make check-clocks`
  (limit 100 ps; release 1.2 72.1 ps), and sign-off's skew 85.4 ps (49.8).
- The ECO stage's own report of the patched paths times `func`, `shift`
  and `mbist`; `make eco-patch-modes` adds `pair_off` from the final layout.

Closed for release 1.3: one `make signoff`, in one invocation from a fresh
clone of `4bf77ee`, printed SIGNOFF PASS for the partition, the base top
and the ECO top, with every own check and bad case on both tops as the
header gives, and `signoff run --release` passed for each (run record Spare
cells and revision 2, Second clean run). The clamp check's unknown-flop bad
case holds `u_reg_ctrl.scratch[31]`, whose unknown value stays in the one
flop, where its first form held a router data flop whose unknown value
spread through the stream and ran past two hours in the first clean run.

Closed for release 1.2 (run records Hold buffers of release 1.1, Hold
recovery and the partition's leaf rule, and Clean sign-off run and release
1.2):

- Hold repair at both levels uses margins derived from a census of release
  1.1's hold buffers (0 after the tree; after global route 10 ps in the
  partition and 8 ps at the top, where both were 15 ps), and the kit's RVT
  HB4xp67 and HB2xp67 hold buffers ahead of an LVT BUFx2, where it used the
  LVT BUFx2 alone (specification, Hold repair). `make hold-buffers` counts
  each level's hold buffers by the pin at the end of their chain, by unit
  and by repair, with a bad case.
- Each scan chain is ordered by clock arrival once the tree is built, with
  its flops, ports and first and last flops unchanged, so that no link's
  capturing flop is clocked more than 5 ps after its launching one, except
  at most two links by each chain's ends.
- Every flop and macro clock pin of the partition stands on a leaf net of
  its tree, and `make check-clocks` fails on a sink on a branch net, with a
  bad case. The partition's skew at SS fell from 47.1 to 23.1 ps.
- The partition's ECO stage swaps the last hold misses to RVT.
- The integration notes and the specification give the figures of the
  release 1.2 layouts.

Closed for release 1.1:

- Synthesis maps every register array to flops as the RTL declares it,
  before Yosys can widen it, so every flop carries its RTL element's name,
  and sign-off's `rtl` item passes at both levels. The `tool:` row and the
  own stand-in `make check-rtl-synth` are removed, and `make
  check-register-names` holds every flop of both levels to an RTL register
  bit's name (run record RTL register names through synthesis).
- The top's `[[retimed]]` entry names only the eight `candidate_queue`
  bits that synthesis holds constant, where it named the whole bus.
- The rebuilt partition's slew (one 50-load net at 369 ps against 320) and
  VSS drop (0.519% against 0.4%) are fixed in the flow: the repair after
  global routing works on the global routes with 35% of the limit in hand,
  and each bank macro's two clock buffers stand on rails of their own.
- The partition's core is held at release 1.0's 120.906 x 114.210 um, where
  the netlist with element names had grown it by 0.6%, so the top keeps its
  outline, pins and bumps.
- The ECO stage's hold swaps stopped the top's run inside OpenSTA, because
  the loop read path ends after a slack query or a swap had freed them. It
  now copies each path's pins first.
- The clamp check no longer watches the `scan_out` of `u_part0` and
  `u_part1`, which is the block's `scan_out[7:0]` that it counts and does
  not check (run record Clean sign-off run and release 1.1).
- `make signoff` runs its steps in lanes side by side once the layouts are
  built, and `make integration-figures` prints the integration notes'
  outline, pin and clock reference figures from the top's final layout.

Closed for release 1.0: the partition's clock slew (macro clock pins on
leaves of their own), its setup path (SLVT in setup repair and the ECO stage
`5_3_eco`), the M4.W.3 markers of its macro grid, the top's clock balance,
the top's clock slew (a split leaf stands at its flops), the west grant
ready (skid buffer), one port reference for flat timing and sign-off, the IR
load from the workload's activity, the top's merged edge registers, its scan
chain that ended on a synchronizer and its slew misses.

Open: nothing stands in `signoff/pending`. These limits remain, each
written in the run record Clean sign-off run and release 1.2:

- The partition's skew at SS is 23.1 ps by `make check-clocks` (21.1 ps
  by sign-off's own figure), against release 1.2's aim of about release
  1.0's 20.0 ps (limit 80 ps).
- The power fell by less than the hold buffers: the partition's `power_mw`
  from 47.06 to 46.98 and the top's from 219.32 to 218.87. By sign-off's
  breakdown the combinational cells, where the hold buffers count, draw
  3.46 mW of the partition's power (3.55 in release 1.1) and 4.59 mW of the
  top's own (4.86); the macros draw 31.9 mW of the partition's, and the
  partitions and macros 203.1 mW of the top's.
- The scan order doubles the wire between the flops of chain 16 (10.6 to
  20.8 mm) and lengthens each partition chain by about a third, with no
  overflow at either level.
- The hold buffer census names a gate input's unit by its own instance, so
  gates that synthesis leaves unnamed count as the block's; the cell buffer
  macros' inputs take the block's hold margin rather than one of their own;
  the repair's last step, an LVT BUFx2, inserted nothing.
- Sign-off's DRC deck runs on sampled windows of each die.

## Release 1.2 against release 1.1

Release 1.1's figures are those of its clean run and release runs (run
record Clean sign-off run and release 1.1), release 1.2's those of its
clean run (run record Clean sign-off run and release 1.2), each from the
sign-off runs unless the row names an own check. Setup is the worst at any
corner (SS in every row) and hold the worst at any corner (FF in every row).

| Figure | `crg_part` 1.1 | `crg_part` 1.2 | `sutlej_crg` 1.1 | `sutlej_crg` 1.2 |
|---|---|---|---|---|
| Hold buffers (`make hold-buffers`) | 1,070 LVT BUFx2 | 201 RVT HB4xp67 | 4,763 LVT BUFx2 | 616 RVT HB4xp67 |
| Standard cells, final netlist | 46,393 | 45,540 | 33,895 | 29,978 |
| Cell area | 6,449.1 um2 | 6,393.5 um2 | 4,678.1 um2 | 4,416.6 um2 |
| `power_mw` at the workload | 47.06 | 46.98 | 219.32 | 218.87 |
| Setup slack, `func` and `mbist` | +6.0 ps | +8.1 ps | +10.4 ps | +29.5 ps |
| Setup slack, `pair_off` | | | +74.8 ps | +59.9 ps |
| Setup slack, `shift` | +2,007.6 ps | +1,995.7 ps | +844.4 ps | +855.1 ps |
| Hold slack, `func`, `pair_off` and `shift` | +7.6 ps | +6.7 ps | +3.6 ps | +2.1 ps |
| Hold slack, `mbist` | +10.3 ps | +6.7 ps | +3.6 ps | +2.1 ps |
| Flat timing, setup and hold, every mode (`make check-flat-timing`) | | | +5.2, +3.6 ps | +8.2, +2.1 ps |
| Clock skew, sign-off's figure | 43.3 ps | 21.1 ps | 70.0 ps | 49.8 ps |
| Skew at SS (`make check-clocks`; the top's across the block) | 47.1 ps | 23.1 ps | 75.7 ps | 72.1 ps |
| Insertion at SS (`make check-clocks`; the top's from its pin) | 181.9 ps | 180.7 ps | 414.6 ps | 408.4 ps |
| Sinks on a branch net of the tree | 1 | 0 | | |
| Clock pin slew at TT | 29.0 ps | 26.4 ps | 28.0 ps | 27.9 ps |
| Static IR drop of the level | 0.256% | 0.256% | 0.849% | 0.848% |
| Static IR drop, both levels (`make check-ir`) | | | VDD 0.73%, VDD_SW 0.50%, VSS 0.65% | VDD 0.72%, VDD_SW 0.50%, VSS 0.65% |
| Scan chains, flops (`make check-scan`) | 1,550 and 3 of 1,551 | the same | 5,353 and 88 | the same |
| Scan wire between flops of a chain | placement order | 3.4 to 4.0 mm (2.7 to 2.9 mm in placement order) | placement order | chain 16 20.8 mm (10.7 mm in placement order) |
| Own checks with their bad cases | every one passed | every one passed | every one passed | every one passed |

The targets of release 1.2 are met: the top's hold buffers are 616
against half of 4,763, the partition's 201 against 1,070, neither level's
`power_mw` is above release 1.1's, every sign-off item and own check
passes, and no sink stands on a branch net. The partition's skew at SS is
23.1 ps against the aim of about 20 ps. The scan wire figures are the
flow's log of the scan order (stage `4_cts`).

## Hand-off

`make handoff` collects both levels from their final layouts in
`build/handoff/crg_part` and `build/handoff/sutlej_crg`. `HANDOFF_DIR` names
another folder, and `HANDOFF_PART_BUILD`, `HANDOFF_TOP_BUILD` and
`HANDOFF_VIEWS` take the layouts and the partition's views from other runs.
The chip places and times the block by the top's LEF and Liberty. The
partition's LEF and Liberty are the ones that the top was built on.
`manifest.txt` gives the checkout's commit, the date of each source and the
SHA-256 of each file.

| File | Made by | From |
|---|---|---|
| `<block>.gds`, `<block>.odb` | copy | `build/<block>/6_final.gds`, `6_final.odb` |
| `<block>.v` | copy | `6_final.v`, without taps, fill and decaps |
| `<block>.spef` | copy | `6_final.spef`, extracted at the only corner that the kit's rules hold, which serves SS, TT and FF |
| `sdc/<mode>.sdc` | `tclsh scripts/handoff/sdc.tcl` | `constraints/<block>/<mode>.sdc` with `common.sdc` and sign-off's `sdc.tcl` copied in |
| `crg_part.lef`, `crg_part_{SS,TT,FF}.lib` | `make views-part`, then copy | `build/abstract/` |
| `sutlej_crg.lef` | `openroad flow/abstract/top_lef.tcl` | the top's final database |
| `sutlej_crg_{SS,TT,FF}.lib` | `CORNER=SS VIEW_BLOCK=sutlej_crg openroad flow/abstract/liberty.tcl`, one corner a session | the top's final database and SPEF, the partition's views, `flow/abstract/sutlej_crg.sdc` |
| `sutlej_crg.upf` | copy | `upf/sutlej_crg.upf` |

The top's budgets count from the register nearest its mean clock arrival,
which the view folds into its arcs. Timed with the same SDC, the view
therefore differs from the layout by that arrival at every `clk` port (on
release 1.1 the reference register's clock arrives 311.8 ps early and
363.9 ps late at SS). `make handoff-check-views` compares one port of each
interface class at SS, moved by that arrival, and `make
handoff-check-views-bad` runs its bad cases. On the hand-off of release 1.1
every moved slack lies within 36.6 ps of the layout's, against a limit of
55.6 ps, and every bad case fails. The first comparison is in the run record
Hand-off views of the top. No installed
tool checks the design against the UPF (`make handoff-upf` shows OpenROAD's
reader stopping at its first line), so `make check-upf` stands in: it reads
the UPF, fails on any command it does not know, and holds the domains'
supplies, the clamps and the switch ports to the top's final layout.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone signs a level off), Yosys with read_slang, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, ImageMagick, and rumur
for `make model`. The ASAP7 platform is read where it lies, under
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
partition's flow through global placement with its checks, the floorplan and
scan check and its bad cases, the partition's views, the top's synthesis,
`signoff run --early` at both levels, and `make check-register-names` on
both synthesized netlists with its bad case.

`make signoff` builds both levels to GDS, each level's ECO stage included,
runs `signoff` on the partition and the top, and then the project's own
checks, each with its bad cases: the scan shift through all 18 chains (`check-scan`), the
four-state run (`check-fourstate`), the power-off simulation of the pair
(`check-clamps`) and memory BIST through the TAP (`check-bist`), all on the
final netlists of both levels, flat timing across both levels in every mode
at SS and FF (`check-flat-timing`), clock insertion and skew
(`check-clocks`, which also fails on a flop or macro clock pin on a branch net of its tree), static IR over both levels at 1.25 times the workload's
power with a map of each rail (`check-ir`), utilization and SLVT share
(`check-utilization`), the UPF against the layout (`check-upf`) and the
RTL register names of every flop at both levels (`check-register-names`)
and the spare clusters (`check-spares`). The Icarus checks take the
expected ID from the RTL beside them. At 8 threads
the layouts of release 1.2 took 2 h 43 min and the sign-off steps 1 h 51 min
side by side, 4 h 34 min in all. Release 1.3's clean run built the layouts
of both levels and the ECO in 2 h 14 min; its sign-off runs ended 1 h 19
min later, and the own checks, run on the base and then on the ECO top, ran
on for hours, since the first form of the clamp check's unknown-flop bad
case took over two hours a top (replaced at commit `57097c4` by one of
about 28 minutes). A second invocation resumes from the build cache,
since a stage is redone only when its inputs' content changes.

| Command | What it does |
|---|---|
| `make place-part`, `make gds-part` (and `-top`) | one level through placement, or to GDS |
| `make eco-part` (and `-top`) | the ECO stage: threshold flavour swaps on the last setup and hold misses of the extracted routed database |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make cell-table` | cells of both levels by unit |
| `make hold-buffers` | the hold buffers of both levels by the pin at the end of their chain, by unit and by repair, with the flow's estimates against sign-off's slack |
| `make integration-figures` | the integration notes' outline, pin and clock reference figures from the top's final layout |
| `make activity` | the workload's switching activity for the IR check |
| `make views-part` | the partition's LEF, Liberty (one corner a session) and power views for the top |
| `make bumps` | the bump list that sign-off feeds the top's grid at |
| `make ir-top` | static IR drop of the top's floorplan grid at its bumps |
| `make check-floorplan` | holds the placed partition to its floorplan and scan targets |
| `make check-spares` | holds each final layout's spare clusters to the level's mix, with inputs on the tie-low net and outputs open, and every cell to within 25 um of a full cluster |
| `make model` | the Murphi models of the bank pipeline and the credit protocol |
| `make image-part`, `make image-top` | layout pictures in runs/img |

`build/` holds every result and can be a link to a cache folder. Each stage
is redone when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, protocol models |
| `rtl/` | RTL of the partition (`part`), the top (`top`) and shared wrappers (`common`) |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | testbench, reference model and models of the kit cells the RTL instantiates |
| `model/` | Murphi models |
| `constraints/` | SDC of each mode at each level |
| `upf/` | power intent |
| `flow/` | the Tcl flow library (`lib`) and the per-block setup, floorplan and grid scripts |
| `designs/`, `signoff/` | sign-off configuration, locked limits and open items |
| `eco/` | release 1.3's metal-only ECO of revision 2 (the patch of the sources, the patch logic on spare gates and the ECO scripts), with `scripts/eco.mk`, `flow/sutlej_crg_eco/`, `designs/sutlej_crg_eco.json` and `signoff/sutlej_crg_eco.toml`; outside the build, run at commit `9c105d7` |
| `scripts/`, `tests/cases/` | the project's own checks and their bad cases |
| `runs/` | run table, run records and layout pictures |
