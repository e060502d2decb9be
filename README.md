# Sutlej-CRG

Sutlej-CRG is the fabric credit request generator of a cell-switch line card.
It counts the bytes enqueued in each of 1,024 virtual output queues, asks the
fabric for exactly those bytes in 64-byte request cells, and subtracts the
grants that come back. It is hardened in ASAP7 at 900 MHz as the top level
`sutlej_crg`, which holds four copies of the hardened partition `crg_part`
(`u_part0` to `u_part3`, two of them on the switched rail VDD_SW) and 18 SRAM
macros.

![Routed top level: the four partitions in a row, the strip below with the cell buffer macros at its east end](runs/img/sutlej_crg_final.png)

Release 1.0 of the block is the partition built by the scripts of commit
`fc40054` and the top built by those of commit `233d806`, as recorded at
commit `03ded0a`. Neither level of it is signed off. The partition failed
sign-off's `rtl` check, and the top's `levels` check followed from that. The
`rtl` failure was first listed as a fault of the command, but its cause was
the project's synthesis, which named the flops of widened register arrays
after memory words, so that some flops carried another element's name (run
record RTL register names through synthesis). Synthesis now names every flop
after its RTL element and bit (commit `254c334`). The current scripts
therefore build different layouts from release 1.0's, which commit `03ded0a`
rebuilds.

Release 1.1 is being built from the current scripts and is not made yet.
The partition built by the scripts of commit `888b180` is SIGNOFF PASS
(setup +5.4 ps, hold +9.4 ps, static IR 0.297%, run record RTL register names
through synthesis), and `signoff run --release` gives SIGNOFF PASS on it
(29 passed, its 25 recorded figures within 2%). Its die grew by 0.6% with the new netlist (14,413 against 14,321 um2)
and is to be pinned back to release 1.0's before release 1.1 is made. The
top has not been signed off on the new partition, so its `levels` item
stays open in `signoff/pending`, and no clean `make signoff` of these
scripts has run.
The RTL is frozen at commit `4a794b8`, with one change after it: a skid
buffer on each west grant port (specification, RTL freeze).

## Targets and results of release 1.0

Figures come from the runs named beside them, on the partition built by the
scripts of commit `fc40054` and the top built by those of commit `233d806`
on that partition's views (run record Closure of both levels). Timing is
sign-off's, with extracted parasitics, propagated clocks and 5% OCV, at SS
for setup and FF for hold.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate, spread traffic | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Grant rate | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Request cell rate | 250 per kcycle | 250 per kcycle | bench `+test=workload` |
| Grant latency | 10 cycles | 4 cycles | bench `+test=latency` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 28 and 17, partition 27 and 15 | sign-off runs |
| Coverage, lines and branches | 90% | top 99.5% and 98.8%, partition 100% and 98.1% | sign-off runs |
| Enqueue rate, two queues of one bank every cycle (review R3) | stated, not bounded | 811 per kcycle | bench `+test=same_bank` |
| Partition cells | about 25,000 (estimate) | 45,125 synthesized, 46,286 final | `make cell-table` |
| Top cells of its own | about 15,000 (estimate) | 26,696 synthesized, 33,559 final | `make cell-table` |
| Outline | partition 14,620 um2, top 96,600 um2 | 14,321 and 95,070 um2 | sign-off goals |
| Partition utilization | 54% | 55.0% | `make check-utilization` |
| Setup slack, every mode | 0 | partition +7.4 ps, top +10.7 ps | sign-off runs |
| Hold slack, every mode | 0 | partition +11.1 ps, top +3.7 ps | sign-off runs |
| Flat timing across both levels | 0 | setup +7.1 ps, hold +4.8 ps | `make check-flat-timing` |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 177.7 ps and 404.6 ps at SS | `make check-clocks` |
| Clock skew | 80 ps in a partition, 100 ps across | 20.0 ps and 67.4 ps at SS, macro clock pins included | `make check-clocks` |
| Clock pin slew at TT | 60 ps | partition 22.4 ps, top 30.1 ps | sign-off runs |
| Die aspect | about 3:1 | 2.98:1 (532.3 x 178.6 um) | run record Top floorplan, grid and placement of sutlej_crg |
| Channels between partitions | at most 12 um | 9.95 to 10.10 um | run record Top floorplan, grid and placement of sutlej_crg |
| SLVT share | at most 32% of instances | 9.6% in the partition, 0.0% in the top | `make check-utilization` |
| Static IR drop per level | partition 0.4%, top 1.9% | partition 0.39%, top 0.85% | sign-off runs |
| Static IR drop, both levels at 1.25 times the workload's power | 3% per rail | VDD 0.73%, VDD_SW 0.47%, VSS 0.70% | `make check-ir` |
| DRC, LVS, routing | no error beyond a stock block's | clean at both levels (the deck on sampled windows: 36 of the partition's 156, and of the top's 972) | sign-off runs |

## Status

Closed for release 1.0: the partition's clock slew (macro clock pins on
leaves of their own), its setup path (SLVT in setup repair and the ECO stage
`5_3_eco`), the M4.W.3 markers of its macro grid, the top's clock balance
(67.4 ps across the block against 188.6 ps), the top's clock slew (a split
leaf now stands at its flops, 30.1 ps at TT against 60), the west grant
ready (skid buffer, flat timing passes), one port reference for flat timing
and sign-off, the IR load from the workload's activity, the top's merged
edge registers, its scan chain that ended on a synchronizer and its slew
misses. The power-off, four-state, BIST and scan simulations ran on the
final netlists of both levels, and a UPF check holds the power intent to the
top's layout.

Since release 1.0:

- Synthesis maps every register array to flops as the RTL declares it,
  before Yosys can widen it, so every flop carries its RTL element's name.
  Release 1.0's own final database with 1,216 flops renamed by the map from
  Yosys passes sign-off's `rtl` item (6 of 6 items, no point left), and so
  does the partition rebuilt from the new netlist. The `tool:` row and the
  own stand-in `make check-rtl-synth` are removed. `make
  check-register-names` now holds every flop of both levels to an RTL
  register bit's name (run record RTL register names through synthesis).
- The top's `[[retimed]]` entry names only the eight `candidate_queue`
  bits that synthesis holds constant, where it named the whole bus. The
  top's `rtl` item has not run with it yet.
- The rebuild moved two figures of the partition over their limits, and
  both are fixed in the flow: one 50-load net's slew (369 ps against 320),
  which the repair after global routing now catches on the global routes
  with 35% of the limit in hand, and the VSS drop at one bank macro's two
  clock buffers (0.519% against 0.4%), which now stand on rails of their
  own.

Open, each in `signoff/pending` or below:

- The top on the new partition. Its build in the build cache was in the
  ECO stage when this was written (routed with no violation, setup +35.7 ps
  at SS before the stage), and it has had no sign-off run. The top's
  `levels` item stands in `signoff/pending` until it has.
- The partition's die, to be pinned to release 1.0's 123.066 x 116.370 um,
  after which both levels are rebuilt.
- The own checks over both levels (flat timing, clocks, IR of both levels,
  scan, four-state, clamps, BIST, UPF), a clean `make signoff` at 8 threads,
  the release runs of both levels and release 1.1.
- The integration notes' pin, clock and budget tables still give the
  figures of the layouts built by commit `fc40054`.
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
therefore differs from the layout by that arrival (245 to 288 ps at SS) at
every `clk` port. `make handoff-check-views` compares one port of each
interface class at SS, and `make handoff-check-views-bad` runs its bad case.
The figures are in the run record Hand-off views of the top. No installed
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
(`check-clocks`), static IR over both levels at 1.25 times the workload's
power with a map of each rail (`check-ir`), utilization and SLVT share
(`check-utilization`), the UPF against the layout (`check-upf`) and the
RTL register names of every flop at both levels (`check-register-names`).
It takes
several hours at 8 threads, and a second invocation resumes from the build
cache, since a stage is redone only when its inputs' content changes.

| Command | What it does |
|---|---|
| `make place-part`, `make gds-part` (and `-top`) | one level through placement, or to GDS |
| `make eco-part` (and `-top`) | the ECO stage: threshold flavour swaps on setup misses, and at the top on its last hold misses, on the extracted routed database |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make cell-table` | cells of both levels by unit |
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
