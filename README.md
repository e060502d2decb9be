# Sutlej-CRG

Sutlej-CRG is the fabric credit request generator of a cell-switch line card.
It counts the bytes enqueued in each of 1,024 virtual output queues, asks the
fabric for exactly those bytes in 64-byte request cells, and subtracts the
grants that come back. It is hardened in ASAP7 at 900 MHz as the top level
`sutlej_crg`, which holds four copies of the hardened partition `crg_part`
(`u_part0` to `u_part3`, two of them on the switched rail VDD_SW) and 18 SRAM
macros.

![Placed top level](runs/img/sutlej_crg_place.png)

The design is at its trial netlist: both levels are synthesized, floorplanned
and placed, and nothing is routed or signed off yet.

## Targets and results

Figures come from the runs named beside them, on commit `66bebe9` unless a
run record names another. Timing at placement is at SS with 5% OCV, 33 ps of
setup uncertainty, scan flops and estimated wires, with ideal clocks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate, spread traffic | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Grant rate | 2,000 per kcycle | 2,000 per kcycle | bench `+test=workload` |
| Request cell rate | 250 per kcycle | 250 per kcycle | bench `+test=workload` |
| Grant latency | 10 cycles | 4 cycles | bench `+test=latency` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 26 and 13 (control open), partition 27 and 15 | run record Mutants at both levels |
| Enqueue rate, two queues of one bank every cycle (review R3) | stated, not bounded | 811 per kcycle | bench `+test=same_bank` |
| Partition instances | about 25,000 (estimate), 50,000 limit | 47,191 placed | run record Partition floorplan |
| Top instances of its own | about 15,000 (estimate), 30,000 limit | 29,139 placed | run record Top floorplan, grid and placement of sutlej_crg |
| Partition utilization | 54% | 54% | run record Partition floorplan |
| Sweep width | 8 to 32, nearest 25,000 instances | 8 | run record Sweep width of crg_part |
| Partition placed setup slack at SS | -55 ps or better | +25.0 ps | run record Partition floorplan |
| Top placed setup slack at SS | -55 ps or better | +52.6 ps | run record Top floorplan, grid and placement of sutlej_crg |
| Die aspect | about 3:1 | 2.98:1 (532.3 x 178.6 um) | run record Top floorplan, grid and placement of sutlej_crg |
| Channels between partitions | at most 12 um | 9.95 to 10.10 um | run record Top floorplan, grid and placement of sutlej_crg |
| SLVT share | at most 32% of instances | 9.8% in the partition, 0% in the top | runs table, last run of each level |
| Static IR drop, top's share | 1.9% per rail | floorplan grid: VDD 4.82%, VDD_SW 0.38%, VSS 2.05% (estimate, open) | run record Top floorplan, grid and placement of sutlej_crg |
| Clock insertion, skew, hold, routing, DRC, LVS | see the specification | not run yet | |

## Status

Closed: the specification, interface and review table (doc/), the protocol
models (`make model`), the RTL of both levels, the self-checking testbench
with its reference model, the mode constraints, and placement of both levels
on the designed floorplan.

Open: everything after placement. No clock tree, routing, GDS or whole
sign-off run exists yet, so no level is signed off. The partition is 47,191
placed instances against the plan's estimate of 25,000 and the top 29,139
against 15,000; both are under their limits, so the block is about 218,000
instances rather than the 115,000 planned. The static IR drop of the top's
floorplan grid misses the top's 1.9% share on VDD and VSS. Scan chains are
swapped in but not stitched, and coverage is not measured. The four-state
run and the clamp check (`make check-fourstate check-clamps`) pass on the
top's synthesized netlist with the partitions as RTL, not yet on a final
netlist.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone signs a level off), Yosys with read_slang, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, ImageMagick, and rumur for
`make model`. The ASAP7 platform is read where it lies, under
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci` (run by `.ci/run`). It runs
`signoff run --only lock,design,bench` at both levels, the partition's flow
through global placement with its checks, the floorplan and scan check and
its bad cases, the partition's views, the top's synthesis, and
`signoff run --early` at both levels.

| Command | What it does |
|---|---|
| `make place-part`, `make place-top` | synthesis, floorplan, placement of one level |
| `make views-part` | the partition's abstract LEF and Liberty views for the top |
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
| `scripts/`, `tests/cases/` | the floorplan check and its bad cases |
| `runs/` | run table, run records and layout pictures |
