Fault mends, revision 2 in the RTL and the sweep at 16
======================================================

Six faults of release 1.3's RTL were found by simulation against the
interface document, the specification, the requirements and IEEE 1149.1.
This record gives their causes and mends, the bench tests that show them,
and the first layout runs of the mended RTL. The RTL now carries revision 2
itself (ID 0x5C460002 and ``PWR_STATUS[9]``), so the next layout of both
levels is built without a metal-only ECO. Revision 2's ECO scripts and
patch (``eco/``, ``scripts/eco.mk``) stay in the tree outside the build, and
run at commit ``9c105d7``.

Faults and mends
----------------

Each test below was run on the RTL before the mends (commit ``0e09a3c``,
which carries revision 2) and failed with the line shown, and passes on the
mended RTL. The tests are joined to existing bench runs, so the top keeps
twelve runs and the partition eleven.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Fault and test
     - Cause
     - Mend
     - Line on the RTL before the mends
   * - A register access abandoned by ``reg_rst_n`` answers the next one
       (``+test=abandoned_access``)
     - The register control's wait state raised its acknowledge on the
       partition's answer whether or not the request had fallen, and the
       next access's request then took it.
     - An access whose request falls while it waits for a partition is
       marked abandoned and ends without an acknowledge. The next access
       is decoded only after it.
     - SCRATCH after a write that followed an abandoned read reads
       11111111, expected 22222222
   * - A BIST run waits for the fabric, and cells keep leaving
       (``+test=bist_no_credit``)
     - The BIST controller kept cells enabled in its hold state, which
       waited for the packer, the increment lanes and every partition's
       idle flag with the partitions drained, all of which empty only
       through the fabric.
     - Cells stop when the run is seen. The hold waits for the router, the
       enqueue and grant-copy credits and the grant buffer only, and no
       partition is drained. The clear after the run discards what is
       left.
     - a request cell started 16 cycles after BIST_CTRL loaded the run bit
   * - Counts saturate at 2\ :sup:`28` - 1 (``+test=large_counts``)
     - The bank adder and the coalescer's merge saturated, so pending bytes
       above the limit were dropped and the outstanding count stopped.
     - The outstanding count has 32 bits. No count saturates. A pending
       bank holds its enqueues while one of its counts, or one of its
       parity's outstanding counts, or ``PEND_TOTAL`` has its top bit set,
       and the coalescer merges only counts below 2\ :sup:`27`.
     - queue 82: 393192000 bytes accepted and 347073855 requested
   * - Reports in two banks every cycle are accepted at about 1,715 per
       kcycle (``+test=two_bank_rate``)
     - Every report that reached ``SIZE_THRESH`` owed its queue a request,
       and a request that had waited four cycles took a slot.
     - An enqueue that brings its queue to ``SIZE_THRESH`` takes the
       request in its own update. A request head takes a slot after 16
       cycles, or 64 when it was pushed by size.
     - two_bank_enq_per_kcycle: accepted 10281 reports in 6000 cycles
   * - Test-Logic-Reset entered by TMS keeps ``BIST_CTRL``
       (``+test=tms_reset``)
     - The TAP loaded ``BIST_CTRL`` only at Update-DR and reset it only on
       ``tap_trst_n``.
     - ``BIST_CTRL`` is cleared at the edge that enters Test-Logic-Reset,
       which aborts a run as ``tap_trst_n`` does.
     - BIST_CTRL captured 7ffff after five TCK cycles with TMS at 1 during
       a run, expected 0
   * - The partition sweeps 8 queues a cycle (``+test=sweep_width``)
     - ``SWEEP_WIDTH`` defaulted to 8.
     - The default is 16, as the requirements ask.
     - a lone report waited 186 cycles for its request with AGE_THRESH 4,
       the bound at 16 queues a cycle is 126

The lines are those of the final tests, run with the bench of the mended
RTL on the RTL of commit ``0e09a3c`` (``signoff run --only design,bench``
of the top: 11 of 17 items passed, and each of the six runs that hold a new
test failed on it alone). The BIST test's first form counted 8 cycles from
the TCK edge that enters Update-DR, and it also failed on the mended RTL by
a cell decided before ``BIST_CTRL`` had loaded, one TCK period later. Its
final form counts 12 cycles from the edge at which ``BIST_CTRL`` loads. The
first form of the register test held queues back with ``AGE_THRESH`` 8,
which a 16-cycle sweep pass no longer covers, and the final one uses 15.

The bench on the mended RTL, ``signoff run --only design,bench`` at both
levels, passed every run (top 17 of 17 items, partition 14 of 14). Its
figures are below, beside those of commit ``0e09a3c``: from the final
bench where its run reached them, and otherwise from the new tests' first
forms run alone with ``+keep_going`` on that commit.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
``enq_per_kcycle``                 2,000       2,000
``two_bank_enq_per_kcycle``        1,713.5     2,000
``two_part_enq_per_kcycle``        1,715.3     2,000
``two_bank_small_enq_per_kcycle``  1,720.0     2,000
``two_part_small_enq_per_kcycle``  not run     1,996.8
``same_bank_enq_per_kcycle``       810.2       991.2
``sweep_age4_cycles``              186         107
``sweep_age12_cycles``             444         236
``gnt_latency_cycles``             4           4
=================================  ==========  ==========

Area and the partition's margin
-------------------------------

The mends add 194 flops and 207 um\ :sup:`2` to the synthesized partition
(6,892 to 7,099 um\ :sup:`2` by synthesis' statistics). On the RTL before
the mends the sweep at 16 synthesized to within 1 um\ :sup:`2` of the sweep
at 8, so the growth is the mends'. Most of it is the second adder
and the registered margin of each pending bank, the wider outstanding words
and the pending sums that the take now uses. On release 1.3's core of
120.906 x 114.210 um the placed partition stood at 56.1% utilization, over
the 54% target's 2 points, and the floorplan check failed. Release 1.3's
partition had gained 1.0 point from placement to its final layout, so the
final layout would have reached about 57%.

The die is held at 123.066 x 116.370 um, so that the top keeps its outline,
pins and bumps, and its margin goes from four rows (1.08 um) to one row
(0.27 um). The core is 122.526 x 115.830 um, 2.8% larger.

A development build of the partition from commit ``4b003a5`` (``make
THREADS=8 gds-part`` in a session cache, not a clean run) gave:

===============================  ===============  ==============
Figure                           Before the       This build
                                 mends, W = 16
===============================  ===============  ==============
Utilization, placed              54.3%            54.5%
Utilization, final               55.3%            55.6%
Instances without fill, final    48,344           50,042
Worst setup slack, flow's own    +5.5 ps          +5.4 ps
estimate at SS after the ECO
stage
===============================  ===============  ==============

The first column is a development build of the RTL before the mends with
``SWEEP_WIDTH`` 16 on release 1.3's core, made in this work the same way.
The placed stage's report, before the repair of the clock tree stage, showed
-32.7 ps on the path from ``rst_n`` through its buffer tree to
``u_csr.enq_sum``, and the repair after the tree left +22.8 ps. No sign-off
run, own check or top layout was run on this build.

Mutants and coverage
--------------------

``make ci`` of commit ``4b003a5`` in a fresh clone (RTL, bench and flow as
at the end of this record) passed every step. Its ``signoff run --only
lock,design,bench,mutants,coverage`` gave at both levels 27 of 30 mutants
caught and 15 of 20 in control logic, lines 99.5% and branches 99.2% at the
top, and lines 100% and branches 99.3% in the partition. The survivors
are listed in each run's ``mutants/mutants.csv``. One concerns the mends
and stays listed as a weakness of the bench: the take's decision stuck at
"never take" in ``u_part2`` survives, because ``+test=two_bank_rate`` loads
``u_part0`` and ``u_part1`` only. The other survivors (entry-open terms of
the input queues, the sweep's rotation, the power sequencer's counters and
others) and the two uncovered branches of the partition (the saturation of
``EXCESS_BYTES`` and ``EXCESS_GRANTS``) are in logic that these mends did
not change, and no better test was written for them in this work.
