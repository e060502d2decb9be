# Sutlej-CRG

Sutlej-CRG is the fabric credit request generator of a cell-switch line card.
It counts the bytes enqueued in each of 1,024 virtual output queues, asks the
fabric for exactly those bytes in 64-byte request cells, and subtracts the
grants that come back. It is hardened in ASAP7 at 900 MHz as the top level
`sutlej_crg`, which holds four copies of the hardened partition `crg_part`
(`u_part0` to `u_part3`, two of them on the switched rail VDD_SW) and 18 SRAM
macros.

![Routed top level: the four partitions in a row, the strip below with the cell buffer macros at its east end](runs/img/sutlej_crg_final.png)

The RTL at this commit is release 1.4's with two faults mended (run record
Hot queue and the TAP's update edge), and each mend has a bench test that
failed on release 1.4's RTL:

- A queue enqueued every cycle with reports that reach `SIZE_THRESH` no
  longer delays the other queues' request cells: the packer holds an
  increment whose queue already has a slot for the next cell, and a pending
  bank does not take a queue's count again while its last take is still in
  the increment FIFO (`+test=hot_queue_latency`, 43 cycles where release
  1.4 gave 311, against a bound of 188).
- `BIST_CTRL` and the instruction register load on the falling edge of
  `tap_tck` in Update-DR and Update-IR, as IEEE 1149.1 requires
  (`+test=tap_update_edge`).

One `make THREADS=8 SIGNOFF_ARGS=--record signoff` at commit `b5869f4`
built both levels of this RTL and printed SIGNOFF PASS for `crg_part` (28
passed) and `sutlej_crg` (29 passed), and every own check and its bad cases
ran without an error (run record Hot queue and the TAP's update edge,
Sign-off run of `b5869f4`). Later commits change documents, run records and
pictures only, so `make signoff` and `make handoff` at this commit build that
layout, and the target table and the integration notes give its figures.
`signoff run --release` was not run on it.

Release 1.4 (commit `ccfa984`) is the last release. Its RTL lacks the two
mends, and its layouts were signed off by one `make signoff` (run record
Fault mends, Layout and sign-off). The RTL carries revision 2 itself (ID
0x5C460002 and the sticky bit `PWR_STATUS[9]`, DROP_SEEN).

No metal-only ECO is built: `make signoff` builds the partition and one
top. Release 1.3's ECO of revision 2 (the patch of the sources
`eco/revision_2.patch`, the ECO stage `eco/revision_2.tcl` with its routing
rounds `eco/route_patch.sh`, `scripts/eco.mk` and the sign-off
configuration `signoff/sutlej_crg_eco.toml`) stays in the tree outside the
build and CI; it runs at commit `9c105d7`.

Earlier releases, each with its run record: 1.3 (commit `4bf77ee`, spare
cells, and revision 2 as a metal-only ECO; Spare cells and revision 2), 1.2
(commit `06cce66`, hold recovery and the partition's leaf rule; Clean
sign-off run and release 1.2), 1.1 (commit `12756e1`; Clean sign-off run
and release 1.1) and 1.0 (partition `fc40054`, top `233d806`, not signed
off; Clean sign-off run and release 1.0). The RTL was frozen at commit
`4a794b8` until release 1.4, with one change after it: a skid buffer on
each west grant port (specification, RTL freeze).

## Targets and results

Rows measured by the bench give the RTL of this commit, from scratch
Verilator builds of its bench (run record Hot queue and the TAP's update
edge). Every other row gives the layouts of the `make signoff` at commit
`b5869f4`, its two sign-off runs and its own checks, unless the row names
another run. Timing is sign-off's, with extracted parasitics, propagated
clocks and 5% OCV, at SS for setup and FF for hold.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate, spread traffic | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Enqueue rate, each cycle's reports in two banks, each report reaching `SIZE_THRESH` (review R23) | 2,000 per kcycle | 2,000 per kcycle on both banks of `u_part0` and on bank 0 of `u_part0` and of `u_part1`; 2,000 on the three pairs that load the other banks, with request cells at 250 per kcycle in every pair | bench `+test=two_bank_rate`; the three pairs in the bench of commit `eaa393c` |
| Enqueue rate, reports of 1 to 16,383 bytes in two banks | stated, not bounded | 2,000 per kcycle on both banks of `u_part0`, 1,993.0 on bank 0 of `u_part0` and of `u_part1` (release 1.4: 1,996.8) | bench `+test=two_bank_rate` |
| Request latency beside a queue enqueued every cycle, each report reaching `SIZE_THRESH` | 128 cycles of the sweep plus 60 of pipeline | 43 cycles in the hot queue's bank (seeds 1 to 9), 27 in `u_part1` | bench `+test=hot_queue_latency` |
| BIST start from the falling edge of TCK in Update-DR | readies low within 12 cycles with TCK stopped low; no cell starts later than 15 cycles after the edge that enters Update-DR | 4 cycles; 11 cycles | bench `+test=tap_update_edge` |
| Enqueue rate, two queues of one bank every cycle (review R3) | stated, not bounded | 991.2 per kcycle | bench `+test=same_bank` |
| Grant rate | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Request cell rate | 250 per kcycle | 250 per kcycle | bench `+test=workload` |
| Grant latency | 10 cycles | 4 cycles | bench `+test=latency` |
| Sweep width | 16 queues a cycle, each queue revisited within 16 cycles | 16; a lone report at `AGE_THRESH` 4 and 12 reaches its cell in 107 and 236 cycles, within (`AGE_THRESH` + 2) x 16 + 30 | bench `+test=sweep_width` |
| Byte-accurate increments | every accepted byte requested once | every byte of 12,000 cycles of two 16,383-byte reports a cycle on one queue without credits requested, `QOUTS` exact, no excess | bench `+test=large_counts` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 and 15, partition 27 and 14 | sign-off runs |
| Coverage, lines and branches | 90% | top 99.5% and 99.3%, partition 100% and 99.3% | sign-off runs |
| Partition cells | about 25,000 (estimate) | 46,446 synthesized, 47,093 placed | sign-off run |
| Top cells of its own | about 15,000 (estimate) | 26,709 synthesized, 30,864 placed | sign-off run |
| Outline | partition 14,620 um2, top 96,600 um2 | 14,321 and 95,070 um2 | sign-off goals |
| Partition utilization | 54% | 55.4% of the core | `make check-utilization` |
| Setup slack, every mode | 0 | partition +7.0 ps, top +28.3 ps (`pair_off` +53.8 ps) | sign-off runs |
| Hold slack, every mode | 0 | partition +6.4 ps, top +2.8 ps | sign-off runs |
| Flat timing across both levels | 0 | setup +7.0 ps, hold +2.8 ps | `make check-flat-timing` |
| Clock insertion | 350 ps in a partition, 595 ps from the pin | partition 182.4 ps, `clk` 424.9 ps at SS | `make check-clocks` |
| Clock skew | 80 ps in a partition, 100 ps across | partition 22.0 ps, 77.8 ps across at SS, macro clock pins included | `make check-clocks` |
| Clock pin slew at TT | 60 ps | partition 22.1 ps, top 38.5 ps | sign-off runs |
| Die aspect | about 3:1 | 2.98:1 (532.3 x 178.6 um) | `make integration-figures` |
| Channels between partitions | at most 12 um | 9.95 to 10.10 um | floorplan unchanged since release 1.1 |
| SLVT share | at most 32% of instances | 7.5% in the partition (3,720 of 49,591), 0.0% in the top | `make check-utilization` |
| Static IR drop per level | partition 0.4%, top 1.9% | partition 0.20%, top 0.85% | sign-off runs |
| Static IR drop, both levels at 1.25 times the workload's power | 3% per rail | VDD 0.73%, VDD_SW 0.41%, VSS 0.69% | `make check-ir` |
| Power at the workload (`power_mw`) | none; release 1.3 partition 47.02, top 219.05 | partition 47.58, top 221.24 | sign-off runs |
| Spare cells, worst distance to a full cluster | 25 um | partition 20.51 um, top 20.53 um | `make check-spares` |
| DRC, LVS, routing | no error beyond a stock block's | clean at both levels (the deck on sampled windows: 36 of the partition's 156, and 195 of the top's 972) | sign-off runs |

## Status

Open:

- `signoff run --release` has not been run on the layouts of `b5869f4`.
- The request head's age limits stay at 16 cycles, or 64 for a queue
  pushed by size. A limit of 4, the one stated before release 1.4, or an
  age counted from each push drops `two_bank_enq_per_kcycle` below 2,000
  (1,788.7 and 1,983.5 in scratch builds). A queue whose take finds no room
  therefore still waits up to 64 cycles at the head, behind up to three
  heads that wait as long, so a bank whose increment FIFO is full for other
  reasons than a hot queue can pass the 188-cycle bound of
  `+test=hot_queue_latency`; the bench covers the hot queue only.
- The partition's timing views and its flow SPEF are extracted with the
  grid as pdngen built it, before its final stage pulls back ten strap
  ends at the south edge; extracted after the trim, 64 nets have at most
  0.017 fF less capacitance. Sign-off extracts the final layout itself. The
  next layout of the top should be built on views extracted after the trim.
- The bank pipeline's Murphi model does not hold the take of an enqueue
  that reaches `SIZE_THRESH` or the bank's followed take,
  and keeps a request head's limit at 4 cycles
  where the RTL waits 16 or 64. The take's room accounting is checked by
  the bench alone (protocol models, design rules 5 and 6).
- With reports of 1 to 16,383 bytes on one bank of each of two partitions
  the block accepts 1,993.0 reports per kcycle, below two per cycle,
  because queues that age below `SIZE_THRESH` need request slots of their
  own (specification, Throughput). Release 1.4's RTL gave 1,996.8, and the
  cause of the drop was not traced.
- `power_mw` at the workload is 47.58 mW in the partition and 221.24 mW at
  the top, above release 1.3's 47.02 and 219.05 mW. No power target is set
  for this RTL.
- Survivors of the mutants in `make ci` of commit `0b57870` (each in its
  `mutants.csv`): at the top the cleared-count bit of `u_part2`'s control,
  a copy-credit term of the grant buffer, two counter bits of the power
  sequencer, an age update of `u_part3`'s summary, an entry-open term of
  `u_part0`'s gin queue, a sweep rotation bit of `u_part2` and a bit of the
  followed take's stage in bank 1 of `u_part1`; in the partition the
  sweep's busy bit, two input-queue slot and entry-open terms, a
  queue-match term of the gin queue, two age terms of the summary, a BIST read-check stage, a credit counter's reset
  and the followed take's busy bit in its stage shift in bank 1, which
  `+test=hot_queue_latency` catches at seed 3 but not at the default seed
  (run record Hot queue and the TAP's update edge, Mutants). No better test
  was written for the others.
- Sign-off's DRC deck runs on sampled windows of each die (36 of the
  partition's 156 and 195 of the top's 972).

`signoff/pending` lists no open item.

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
therefore differs from the layout by that arrival at every `clk` port
(321.2 ps early and 373.1 ps late at SS). `make handoff-check-views`
compares one port of each interface class at SS, moved by that arrival, and
`make handoff-check-views-bad` runs its bad cases (run record Hand-off views
of the top). On the layout of `b5869f4`, rebuilt at commit `40bdaff`
(run record Hot queue and the TAP's update edge, Rebuild of the layouts),
every moved slack lies within 32.7 ps of the layout's, against a limit of
55.6 ps, and the bad case fails. No installed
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
runs `signoff` on the partition and the top, and the project's own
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
expected ID from the RTL beside them. The own checks start once the top's
layout stands, beside the partition's sign-off run, and the top's
sign-off run waits for the partition's, whose report its `levels` check
reads. At 8 threads and from an empty build folder, `make layouts` at
commit `40bdaff` took 4 h 9 min: the partition 2 h 27 min, its views
4 min and the top 1 h 38 min. In the run of `b5869f4` the steps after the
top's layout took 1 h 59 min (21:35 to 23:34), all of it the top's
sign-off run. A second invocation resumes from the build cache, since a
stage is redone only when its inputs' content changes.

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
