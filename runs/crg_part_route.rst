Partition clock tree and routing
================================

This record covers the first pass of the partition through the clock tree,
routing, fill and GDS, and the sign-off run on its layout. The run started
from the placed database of the current RTL before the scan chains were
stitched (build folder ``build/trial/crg_part``), so it judges the new stages
and not the final netlist.

Clock tree
----------

The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12f) with wires
estimated on M5. The bank macros are taken off the clock net while the tree is
built and then joined to the nearest leaf, because the tree builder would
otherwise give them a short tree of their own and clock them well ahead of
the flops.

::

  [INFO CTS-0010]  Clock net "clk" has 6203 sinks.
  [INFO CTS-0019]  Total number of sinks after clustering: 770.
  [INFO CTS-0018]     Created 847 clock buffers.
  Clock: g_outs\[0\].u_bank.u_regfile.u_macro/wclk on clknet_leaf_240_clk, 6.1 um from its driver
  [INFO RSZ-0032] Inserted 832 hold buffers.

After the tree, setup slack was +5.3 ps and hold +14.5 ps with estimated
wires. Global routing had no overflow at 32% usage, and detailed routing
went from 20,493 violations after the first pass to none after 37 minutes on
eight threads.

Sign-off
--------

``signoff run signoff/crg_part.toml -D layout=build/trial`` passed 23 checks,
among them routing, LVS, DRC, equivalence, crossings, electrical, power,
gate simulation, coverage and mutants. It failed five:

::

  fail setup/func/SS: -0.010276 ns (at least 0), ...; 9 of 12642 endpoints miss, by 0.04168 ns in all
  fail slew/func/TT: 71.211 ps (at most 60), u_summary.age[493]$_SDFFE_PP0P_/CLK; 34 of 6203 pins over
  fail drop/VDD: 0.67886 % (at most 0.4), 4.75 mV at g_outs[0].u_bank.u_regfile.u_macro (48.743, 98.592)
  fail drop/VSS: 0.62343 % (at most 0.4), 4.36 mV at g_outs[0].u_bank.u_regfile.u_macro (48.743, 98.208)
  fail constant_output: 4 constant outputs not listed ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  fail unread_input: 31 unread inputs not listed ...: csr_addr[0], csr_addr[1], csr_wdata[10], ...

The record check also failed, since no run had been recorded yet.

Fixes
-----

- Setup lost 9 ps between global routing (-1.4 ps) and extraction
  (-10.3 ps), so setup is now repaired with 20 ps in hand.
- Leaves of up to 19 flops gave the 71 ps clock slews, so clusters are kept
  to 14 flops within 30 um.
- The scan outputs were constant because the chains were not stitched yet.
  They are now stitched after global placement. The unread inputs are the
  two low offset bits and the upper 24 write-data bits, which the partition
  never decodes, the four scan inputs, and ``scan_mode``. All but the scan
  inputs are listed in the configuration with their reasons.
- The IR drop is lost in the thin supply bars of the macros and in rails
  fed from one side beside the macros. The macro grid now crosses each macro
  with five pairs of 0.216 um M5 straps, and the core's M5 straps stand at
  2.7 um instead of 5.4 um. Sign-off gives each macro 7.98 mW (its Liberty's
  4.98 mW and the specification's 3 mW), so the grid is sized for that.

=====================  ============  =========
Figure                 Trial run     Limit
=====================  ============  =========
Setup slack at SS      -10.3 ps      0
Hold slack             +11.0 ps      0
Clock latency          194 ps        350 ps
Clock skew             48 ps         80 ps
Clock slew at TT       71.2 ps       60 ps
IR drop, VDD           0.679%        0.4%
IR drop, VSS           0.623%        0.4%
Power                  48.5 mW
Cell area              6,442 um2
Wire length            324,867 um
=====================  ============  =========

Second run, commit ffa2137
--------------------------

The partition was rebuilt from synthesis with the fixes above and stitched
scan chains (``make gds-part`` on commit ``ffa2137``), and signed off with
``signoff run -j 4 signoff/crg_part.toml``. Global routing had no overflow
at 33.8% usage, detailed routing ended with no violation after 32 minutes,
and 26 checks passed, among them slack in every mode, electrical, IR, DRC,
LVS, gate simulation, coverage and mutants. Two failed::

  fail slew/func/TT: 83.357 ps (at most 60), u_summary.age[364]$_SDFFE_PP0P_/CLK; 56 of 6203 pins over
  error run: runs/signoff.csv has no row for crg_part: run once with --record, and commit it

The smaller clusters did not lower the clock slew. Each failing pin sits on
one of four leaves that also drive a bank macro's two 25 fF clock pins:
``clknet_leaf_195_clk``, for one, carries 55.3 fF of pins behind a BUFx8. The
flow now gives each macro a copy of the nearest leaf, fed from the same net,
so no flop shares a leaf with a macro. A rebuild from the tree on with that
change (``build/p2``, commit ``4a794b8``, six threads) was timed with
``signoff run --only timing -D layout=build/p2``: the clock slew met its
limit, and setup missed by 11.9 ps on one endpoint::

  fail setup/func/SS: -0.011926 ns (at least 0), g_pend[0].u_increment_fifo.read_pointer[0]$_SDFFE_PP0P_/QN to g_outs[0].u_bank.issue_subtract[24]$_SDFF_PN0_/D; 1 of 12642 endpoints miss

It is the same path as the trial's worst, from the pending bank's increment
FIFO to the outstanding bank of the other parity. The run of commit
``ffa2137`` stays the hand-off until a rebuild meets both, with this path
repaired by an ECO on the routed database or by a larger setup margin.

========================  ============  ============  =========
Figure                    Trial run     ffa2137       Limit
========================  ============  ============  =========
Setup slack at SS         -10.3 ps      +7.4 ps       0
Hold slack at FF          +11.0 ps      +9.6 ps       0
Clock latency             194 ps        191 ps        350 ps
Clock skew                48 ps         48 ps         80 ps
Clock slew at TT          71.2 ps       83.4 ps       60 ps
IR drop, worst rail       0.679%        0.198%        0.4%
Utilization               55.1%         55.1%         54%
Power                     48.5 mW       47.0 mW
Cell area                 6,442 um2     6,409 um2
Wire length               324,867 um    331,881 um
Mutants (all, control)    90%, 75%      90%, 75%      85%, 70%
========================  ============  ============  =========
