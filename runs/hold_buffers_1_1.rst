Hold buffers of release 1.1
===========================

This record is the baseline of release 1.2. It counts the hold buffers of the
release 1.1 layouts (both levels built by the scripts of commit ``12756e1``)
by the pin at the end of their chain, by unit and by the repair that
inserted them, and compares the flow's hold estimates with sign-off's slack.
Every table comes from one run of the census on those layouts::

  make hold-buffers

``scripts/report/hold_buffers.tcl`` reads each level's final database with
sign-off's FF parasitics (``build/signoff/LEVEL/parasitics/FF.spef``) and the
databases after the tree and after global route with the flow's placement and
global-route estimates, one session each, and times every pin at the end of a
chain in the functional, shift and BIST modes. ``scripts/report/hold_summary.py``
makes the tables. A buffer is attributed to a repair by the order of its
number within the stage and the counts in the stage's log. The slack without
a chain is the slack less the chain's delay on the worst path (early arrival
at the end pin less that at the chain's first input), an estimate that keeps
the driver's load as it is. The hold buffers of the top's partitions are
counted in the partition.

Where they are
--------------

Every hold buffer of both levels is an LVT ``BUFx2``. Almost all were
inserted by the functional mode's repair, most of them after the tree.

==========  =======  ==================  ==================  ===================
Level       Buffers  After the tree,     After the tree,     After global route,
                     functional          shift               functional / shift
==========  =======  ==================  ==================  ===================
crg_part    1,070    983                 1                   86 / 0
sutlej_crg  4,763    3,720               21                  1,008 / 14
==========  =======  ==================  ==================  ===================

By the pin at the end of the chain (a chain that ends on both a scan input
and a gate input counts as ``SI,gate``):

==========  =====  =======  ===  ==================  ==========
Level       SI     SI,gate  D    Cell buffer RAM     Gate input
                                 input
==========  =====  =======  ===  ==================  ==========
crg_part    486    8        146  --                  430
sutlej_crg  2,204  478      96   281                 1,704
==========  =====  =======  ===  ==================  ==========

In the partition, the 146 data inputs and 401 of the gate-input buffers sit
behind input ports (the CSR and edge inputs, whose budgets leave little hold
time), and the scan inputs are spread over the units (``u_summary`` 133,
``u_enq_queue`` 80, ``u_gin_queue`` 40). At the top, the scan inputs are in
``u_packer`` (772 and 392 shared with gates), ``u_gntbuf`` (499) and
``u_cellbuf`` (179). Gate inputs are mostly of cells that synthesis named
without a unit, 1,518 buffers behind flops, 411 behind other gates and 290
behind input ports.

What they are for
-----------------

Sign-off hold slack at FF of the pins at chain ends, in the worst mode, with
the chain and without it (ps):

==========  ==========  =====  ======  ============  =============  ========
Level       Class       Pins   Slack,  Chain delay,  Slack without  Negative
                               median  median        chain, median  without
==========  ==========  =====  ======  ============  =============  ========
crg_part    SI          478    24.2    13.4          11.3           11
crg_part    D           120    24.3    14.8          8.7            0
crg_part    Gate input  202    22.8    27.9          -1.3           110
sutlej_crg  SI          1,856  23.9    13.1          9.7            242
sutlej_crg  D           57     32.6    15.1          15.5           0
sutlej_crg  RAM input   281    25.7    18.0          7.3            3
sutlej_crg  Gate input  1,052  25.7    15.9          8.5            400
==========  ==========  =====  ======  ============  =============  ========

Most chains are there for the 15 ps hold margin, not for a miss. Without its
chain the median scan input would still pass sign-off by about 10 ps, and of
the data and RAM inputs only 3 of 458 would miss. The gate inputs behind
input ports and the RAM inputs are real misses.

The scan links with hold buffers are not, in the main, links whose capturing
flop is clocked later. The capturing flop's late clock arrival less the
launching flop's, at FF in shift mode, has a median of 0.6 ps in the
partition and 0.8 ps at the top. A tail is: 48 of the partition's 474 links
and 341 of the top's 1,854 are clocked later at capture by over 5 ps, and
175 of the top's by over 10 ps (up to 35.6 ps).

========== ======  ======  ======  ======  ======
Level      Links   Min     Median  75%     Max
========== ======  ======  ======  ======  ======
crg_part   474     -10.2   0.6     2.5     23.1
sutlej_crg 1,854   -31.5   0.8     3.7     35.6
========== ======  ======  ======  ======  ======

Estimates against sign-off
--------------------------

Sign-off's hold slack less the flow's estimate after that stage's repair, at
FF, over the pins whose chain was complete at that stage (ps). A negative
figure means that sign-off reads less slack than the flow did.

==========  ==========  ============  =====  =====  ======
Level       Class       Stage         Min    5%     Median
==========  ==========  ============  =====  =====  ======
crg_part    SI          tree          -10.2  -2.5   +1.4
crg_part    SI          global route  -7.7   -3.5   -0.7
crg_part    D           tree          +2.9   +3.9   +5.5
crg_part    D           global route  -3.3   -2.3   -0.4
crg_part    Gate input  tree          -7.8   -0.7   +5.3
crg_part    Gate input  global route  -8.3   -5.5   -0.6
sutlej_crg  SI          tree          -14.8  -2.8   +1.7
sutlej_crg  SI          global route  -14.4  -4.1   -0.8
sutlej_crg  D           tree          -1.3   +8.6   +26.1
sutlej_crg  D           global route  -7.4   -0.3   +3.7
sutlej_crg  RAM input   tree          -10.4  +21.4  +32.8
sutlej_crg  RAM input   global route  -2.8   +4.1   +8.3
sutlej_crg  Gate input  tree          -22.5  -1.6   +26.5
sutlej_crg  Gate input  global route  -28.4  -2.7   +5.8
==========  ==========  ============  =====  =====  ======

After the tree, the placement estimates read the top's data, RAM and gate
inputs 26 to 33 ps worse than sign-off (median), so that repair there inserts
buffers that sign-off does not need. After global route the estimates are
close, with a tail on a few pins. Replaying the global-route estimates
against sign-off's slack without chains, a margin of M ps would have left
these ends to miss at sign-off:

==========  ========================  ========================  ==================
Margin      crg_part: ends to mend,   sutlej_crg: ends to       sutlej_crg: misses
            misses                    mend                      (worst)
==========  ========================  ========================  ==================
0 ps        117, 9 (-3.9 ps)          852                       48 (-12.4 ps)
5 ps        195, 0                    1,401                     7 (-2.9 ps)
8 ps        286, 0                    1,768                     1 (-1.0 ps)
15 ps       762, 0                    3,153                     0
==========  ========================  ========================  ==================

The macro inputs set the release's 15 ps. With 10 ps the first routed top
missed hold at one cell buffer RAM input by 0.2 ps, but that run repaired
hold on placement estimates alone. On global-route estimates the RAM inputs
lie within 2.8 ps of sign-off, inside the margin of the other classes.

Conclusions
-----------

- Hold repair after the tree mends only what the estimate shows missing
  (margin 0), since those estimates are pessimistic. The margin after global
  route is 8 ps at the top and 10 ps in the partition, where flat timing reads
  hold about 4 ps worse than the partition alone. The RAM inputs take the
  block's margin.
- Hold repair uses the kit's hold buffers in RVT, which give more delay for
  their area and far less leakage than an LVT ``BUFx2``.
- The scan chains are ordered with the tree once it is built, which removes
  the tail of links clocked later at capture.
- The partition's one flop on a branch net of the tree goes to a leaf.

The census's replay above uses release 1.1's layouts, so the new layouts'
misses are judged on their own sign-off runs.
