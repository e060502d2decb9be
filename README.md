# Sutlej-CRG

Sutlej-CRG is the fabric credit request generator of a cell-switch line card.
It counts the bytes enqueued in each of 1,024 virtual output queues, asks the
fabric for exactly those bytes in 64-byte request cells, and subtracts the
grants that come back. It is hardened in ASAP7 at 900 MHz as the top level
`sutlej_crg`, which holds four copies of the hardened partition `crg_part`
(`u_part0` to `u_part3`, two of them on the switched rail VDD_SW) and 18 SRAM
macros.

![Routed top level: the four partitions in a row, the strip below with the cell buffer macros at its east end](runs/img/sutlej_crg_final.png)

Both levels are routed to GDS and have had a whole sign-off run in every
mode. Neither level is signed off yet: the open items are listed in
`signoff/pending` and below. The RTL is frozen at commit `4a794b8`.

## Targets and results

Figures come from the runs named beside them. The partition's come from its
sign-off run on the layout built by commit `ffa2137` (run record Partition
clock tree and routing), the top's from its sign-off run on the layout built
by commit `4a794b8` with that partition's views (run record Top clock tree
and routing). Timing is signoff's, with extracted parasitics, propagated
clocks and 5% OCV, at SS for setup and FF for hold.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate, spread traffic | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Grant rate | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Request cell rate | 250 per kcycle | 250 per kcycle | bench `+test=workload` |
| Grant latency | 10 cycles | 4 cycles | bench `+test=latency` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 28 and 17, partition 27 and 15 | run record Mutants at both levels |
| Coverage, lines and branches | 90% | top 99.5% and 98.7%, partition 100% and 98.1% | signoff coverage check |
| Enqueue rate, two queues of one bank every cycle (review R3) | stated, not bounded | 811 per kcycle | bench `+test=same_bank` |
| Partition instances | about 25,000 (estimate), 50,000 limit | 46,536 placed cells | partition sign-off run |
| Top instances of its own | about 15,000 (estimate), 30,000 limit | 31,403 placed cells | top sign-off run |
| Partition utilization | 54% | 55.1% with taps and macros | partition sign-off run |
| Setup slack, every mode | 0 | partition +7.4 ps, top +8.2 ps | sign-off runs |
| Hold slack, every mode | 0 | partition +9.6 ps, top +4.4 ps | sign-off runs |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | 460 ps from the pin at SS, 210 ps inside a partition | `make check-clocks` |
| Clock skew | 80 ps in a partition, 100 ps across | 54 ps inside a partition, 189 ps across the block at SS (open) | `make check-clocks` |
| Clock pin slew at TT | 60 ps | partition 83.4 ps (open), top 89.5 ps at 6 pins (open) | sign-off runs |
| Die aspect | about 3:1 | 2.98:1 (532.3 x 178.6 um) | run record Top floorplan, grid and placement of sutlej_crg |
| Channels between partitions | at most 12 um | 9.95 to 10.10 um | run record Top floorplan, grid and placement of sutlej_crg |
| SLVT share | at most 32% of instances | 9.4% in the partition, 0% in the top | `make check-utilization` |
| Static IR drop per level | partition 0.4%, top 1.9% | partition 0.20%, top 0.85% | sign-off runs |
| Static IR drop, both levels at 1.25 times load | 3% per rail | VDD 1.15%, VDD_SW 0.79%, VSS 2.15% (estimate at the timer's default activity) | `make check-ir` |
| DRC, LVS, routing | no error beyond a stock block's | LVS and routing clean at both levels; DRC clean in the partition's 36 sampled windows, 740 M4.W.3 markers at the top (open) | sign-off runs |

## Status

Closed: the specification, interface and review table (doc/), the protocol
models (`make model`), the RTL of both levels (frozen), the self-checking
testbench with its reference model, the mode constraints, and both levels
through clock tree, routing, fill and GDS, with a whole sign-off run each.

Open, each with its figure in `signoff/pending`:

- The partition's clock pins reach 83.4 ps of slew at TT against 60 ps. The
  bank macros' 25 fF clock pins hung on flop leaves. The flow now gives each
  macro a leaf of its own. A partition rebuilt so met the slew limit but
  missed setup by 11.9 ps on one endpoint, so it is not the hand-off yet.
- The top's DRC finds 740 M4.W.3 markers (an M4 shape whose width is an
  even multiple of the minimum) over the partitions' bank macros. They come
  from the wide M4-M5 via arrays that the partition's macro grid got with
  its 0.216 um straps. The partition's own DRC ran on 36 sampled windows and
  did not meet them.
- 19 pins of the top exceed the 320 ps slew limit at SS (worst 364 ps).
  Synthesis merged the equal edge registers of neighbouring partitions, so a
  BUFx2 drives two partition pins 130 um apart.
- The top's clock slew reaches 89.5 ps at TT at 6 flops of the enqueue
  router, and `make check-clocks` measures 189 ps of skew across the block
  at SS against 100 ps and trunks of 253 to 280 ps against 245 ps, the delay
  buffers of the balance included.
- The top's levels check fails because the partition is not signed off.
- `make check-flat-timing` misses setup by 60.8 ps at SS on 37 input paths
  from `iqm_gnt0_ready`, which pass the top's own sign-off run, because the
  flat port reference differs from sign-off's. Hold and every path across a
  partition edge pass.
- Neither level's figures are recorded in `runs/signoff.csv` yet, so the
  record check fails.
- `make signoff` has not been run from a clean checkout end to end. Each
  step was run on its own in the build folder, as the run records say.

The partition is about 46,500 placed cells against the plan's estimate of
25,000, under its limit of 50,000. The top's synthesized netlist (25,707
cells) is under its limit of 30,000, and clock, hold and repair buffers
bring it to 31,403 placed against the estimate of 15,000. The block is about 217,000 cells rather
than the 115,000 planned.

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
reader stopping at its first line).

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone signs a level off), Yosys with read_slang, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, ImageMagick, and rumur for
`make model`. The ASAP7 platform is read where it lies, under
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
partition's flow through global placement with its checks, the floorplan and
scan check and its bad cases, the partition's views, the top's synthesis, and
`signoff run --early` at both levels.

`make signoff` builds every level to GDS, runs `signoff` at both levels, and
then the project's own checks, each with its bad cases: the scan shift
through all 18 chains (`check-scan`), the four-state run
(`check-fourstate`), the power-off simulation of the pair
(`check-clamps`), flat timing across both levels in every mode at SS and FF
(`check-flat-timing`), clock insertion and skew (`check-clocks`), static IR
over both levels with a map of each rail (`check-ir`), and utilization and
SLVT share (`check-utilization`). It takes a few hours.

| Command | What it does |
|---|---|
| `make place-part`, `make gds-part` (and `-top`) | one level through placement, or to GDS |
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
