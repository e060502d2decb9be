# Sutlej-CRG

Sutlej-CRG is the fabric credit request generator of a cell-switch line card.
It counts the bytes enqueued in each of 1,024 virtual output queues, asks the
fabric for exactly those bytes in 64-byte request cells, and subtracts the
grants that come back. It is hardened in ASAP7 at 900 MHz as the top level
`sutlej_crg`, which holds four copies of the hardened partition `crg_part`
(`u_part0` to `u_part3`, two of them on the switched rail VDD_SW) and 18 SRAM
macros.

![Routed top level: the four partitions in a row, the strip below with the cell buffer macros at its east end](runs/img/sutlej_crg_final.png)

Release 1.1 of the block is both levels built by the scripts of commit
`12756e1` in a clean `make signoff` at 8 threads from a fresh clone, and
recorded at the commit that adds its run record (Clean sign-off run and
release 1.1). Both levels are signed off: `make signoff` printed SIGNOFF
PASS for `crg_part` and `sutlej_crg`, every own check passed and each of its
bad cases failed it, and `signoff run --release` gave SIGNOFF PASS at both
levels. `signoff/pending`
lists no open item.

Release 1.0 (the partition of commit `fc40054` and the top of commit
`233d806`) was not signed off. Its partition failed sign-off's `rtl` check,
whose cause was the project's synthesis: it named the flops of widened
register arrays after memory words, so that some flops carried another
element's name (run record RTL register names through synthesis). Synthesis
now names every flop after its RTL element and bit.
The RTL is frozen at commit `4a794b8`, with one change after it: a skid
buffer on each west grant port (specification, RTL freeze).

## Targets and results of release 1.1

Figures come from the clean run of release 1.1 and the runs named beside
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
| Partition cells | about 25,000 (estimate) | 45,118 synthesized, 46,393 final | `make cell-table` |
| Top cells of its own | about 15,000 (estimate) | 26,968 synthesized, 33,895 final | `make cell-table` |
| Outline | partition 14,620 um2, top 96,600 um2 | 14,321 and 95,070 um2 | sign-off goals |
| Partition utilization | 54% | 55.4% | `make check-utilization` |
| Setup slack, every mode | 0 | partition +6.0 ps, top +10.4 ps | sign-off runs |
| Hold slack, every mode | 0 | partition +7.6 ps, top +3.6 ps | sign-off runs |
| Flat timing across both levels | 0 | setup +5.2 ps, hold +3.6 ps | `make check-flat-timing` |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 181.9 ps and 414.6 ps at SS | `make check-clocks` |
| Clock skew | 80 ps in a partition, 100 ps across | 47.1 ps and 75.7 ps at SS, macro clock pins included | `make check-clocks` |
| Clock pin slew at TT | 60 ps | partition 29.0 ps, top 28.0 ps | sign-off runs |
| Die aspect | about 3:1 | 2.98:1 (532.3 x 178.6 um) | `make integration-figures` |
| Channels between partitions | at most 12 um | 9.95 to 10.10 um | run record Top floorplan, grid and placement of sutlej_crg |
| SLVT share | at most 32% of instances | 7.2% in the partition, 0.0% in the top | `make check-utilization` |
| Static IR drop per level | partition 0.4%, top 1.9% | partition 0.26%, top 0.85% | sign-off runs |
| Static IR drop, both levels at 1.25 times the workload's power | 3% per rail | VDD 0.73%, VDD_SW 0.50%, VSS 0.65% | `make check-ir` |
| DRC, LVS, routing | no error beyond a stock block's | clean at both levels (the deck on sampled windows: 36 of the partition's 156, and 195 of the top's 972) | sign-off runs |

## Status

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
- The integration notes and the specification give the figures of the
  release 1.1 layouts.

Closed for release 1.0: the partition's clock slew (macro clock pins on
leaves of their own), its setup path (SLVT in setup repair and the ECO stage
`5_3_eco`), the M4.W.3 markers of its macro grid, the top's clock balance,
the top's clock slew (a split leaf stands at its flops), the west grant
ready (skid buffer), one port reference for flat timing and sign-off, the IR
load from the workload's activity, the top's merged edge registers, its scan
chain that ended on a synchronizer and its slew misses.

Open: nothing stands in `signoff/pending`. These limits remain, each
written in the run record Clean sign-off run and release 1.1:

- `make signoff` of release 1.1 ran in three invocations: the first built
  the layouts, and the third, in a fresh clone with those layouts copied in,
  ran every sign-off step. The checkouts differ in no stage input.
- The partition's clock skew rose from 20.0 to 47.1 ps at SS (limit 80
  ps). One flop, `u_enq_queue.entry_bytes[5][11]`, hangs on a branch net of
  the tree beside 13 leaf buffers, one buffer level above every other flop,
  and its clock comes 23.8 ps before the next one. The others spread by
  23.3 ps. The tree was not rebuilt for it.
- Sign-off's DRC deck runs on sampled windows of each die.

## Toward release 1.2

Release 1.2 recovers hold buffers and their power, and puts every flop of the
partition on a leaf of its clock tree. A census of release 1.1 (run record
Hold buffers of release 1.1) found that most of its hold buffers stood for
the 15 ps margin rather than for a miss. The flow now repairs hold with the
kit's RVT hold buffers, with margins derived from that census
(specification, Hold repair), orders each scan chain by clock arrival once
the tree is built, and moves any sink off a branch net of the partition's
tree, which `make check-clocks` now also checks. Release 1.2 itself waits for
one clean `make signoff` in one invocation and the release runs. Until then
release 1.1 above is the signed-off release.

The second trial build of both levels, from the scripts of commit `0d15fc3`
at 8 threads in a clone of its own, gave these figures (run record Hold
recovery and the partition's leaf rule). The partition's come from its
sign-off run, which passed, and the clock figures from `make check-clocks`
on both levels, which passed. The branch-sink rule's bad case fails it on
these layouts. `make check-flat-timing` passed in every mode. The top's
sign-off run passed every item that it finished, `slack` in every mode
among them, and a run of its `power` and `drc` alone passed both, with
`power_mw` at 218.87 (219.32 in release 1.1). The other own checks passed
on trial 2 as well, each run once by its own target.

| Figure | Release 1.1 | Trial 2 |
|---|---|---|
| Partition hold buffers | 1,070 LVT BUFx2 | 201 RVT HB4xp67 |
| Partition cells, cell area | 46,393, 6,449.1 um2 | 45,540, 6,393.5 um2 |
| Partition `power_mw` | 47.06 | 46.98 |
| Partition setup, hold (worst mode) | +6.0, +7.6 ps | +8.1, +6.7 ps |
| Partition skew (sign-off) | 43.3 ps | 21.1 ps |
| Partition clock pin slew at TT | 29.0 ps | 26.4 ps |
| Partition IR drop | 0.256% | 0.256% |
| Top `power_mw` | 219.32 | 218.87 |
| Top hold buffers | 4,763 LVT BUFx2 | 616 RVT HB4xp67 |
| Top setup, hold by the flow's final report | +10.4, +3.6 ps (sign-off) | +23.9, +2.1 ps |
| Skew in a partition, at SS | 47.1 ps | 23.1 ps |
| Skew across the block, insertion, at SS | 75.7 ps, 414.6 ps | 72.1 ps, 408.4 ps |
| Sinks on a branch net | 1 in each partition | none |
| Flat timing, setup at SS and hold at FF | +5.2, +3.6 ps in every mode | +8.2, +2.1 ps in every mode |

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

`make signoff` builds every level to GDS, ECO stage included, runs
`signoff` at both levels, and then the project's own checks, each with its
bad cases: the scan shift through all 18 chains (`check-scan`), the
four-state run (`check-fourstate`), the power-off simulation of the pair
(`check-clamps`) and memory BIST through the TAP (`check-bist`), all on the
final netlists of both levels, flat timing across both levels in every mode
at SS and FF (`check-flat-timing`), clock insertion and skew
(`check-clocks`, which also fails on a flop or macro clock pin on a branch net of its tree), static IR over both levels at 1.25 times the workload's
power with a map of each rail (`check-ir`), utilization and SLVT share
(`check-utilization`), the UPF against the layout (`check-upf`) and the
RTL register names of every flop at both levels (`check-register-names`).
At 8 threads
the layouts of release 1.1 took about two hours and the sign-off steps 84
minutes side by side. A second invocation resumes from the build cache,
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
| `scripts/`, `tests/cases/` | the project's own checks and their bad cases |
| `runs/` | run table, run records and layout pictures |
