Design review
=============

This table keeps every fault found in the review of the plan, with the case
that fails, its fix and the test or run that covers it. Rows R16 to R20 come
from the review of the power, register and grant-copy rules that the fixes
introduced. Rows R21 and R22 come from the testbench runs against the
specification, and each changed the specification or the RTL. Row R23 comes
from a second review of the plan's throughput, and its fix was made after
the block's first signed-off releases.

Bench runs are named as ``+test=NAME``. Every bench run ends by draining the
block and checking its counters, a sample of queue counts and that no
enqueued byte was left unrequested, against the reference model. The
results of the make targets are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One queue gets a report every cycle. With enqueues always first, its
       bank never does a request, so no queue of that bank is requested and
       the counts overflow.
     - serious
     - A request rides on an enqueue of the same queue, and a request that
       has waited four cycles takes the next slot.
     - ``+test=banks``, which enqueues one queue every cycle and bounds the
       request age of the bank's other queues
   * - R2
     - Traffic of one class to destinations 0 to 31. With the bank taken
       from the class, every report lands in one bank, which needs 1.25
       updates per cycle.
     - serious
     - The bank is ``destination[0]`` and the row ``{class,
       destination[4:1]}``.
     - ``+test=banks``, which prints ``one_class_enq_per_kcycle`` and
       requires two reports per cycle
   * - R3
     - Both reports of every cycle fall on different queues of one bank, so
       acceptance falls to one per cycle.
     - serious
     - None possible with one RMW port per bank and parity banking. Both
       rates are stated in the specification (Throughput).
     - ``+test=workload`` measures ``enq_per_kcycle``, and
       ``+test=same_bank`` prints ``same_bank_enq_per_kcycle`` for the README
   * - R4
     - One queue is granted in both slots of every grant cell while its bank
       also owes requests, so the outstanding bank falls behind.
     - serious
     - Grants of one queue merge, a request and a grant of one queue share an
       update, otherwise they alternate, and the west stream never waits for
       the reconciler.
     - ``+test=banks``, which prints ``one_queue_gnt_per_kcycle``, requires
       two grants per cycle and checks the outstanding count
   * - R5
     - A bank's input queue fills, and reports already in flight behind the
       registered ready are lost.
     - serious
     - Skid buffers sized to each round trip, and credit lanes across the
       partition edge with the counters in the top.
     - ``+test=same_bank``, which holds one bank full, and
       ``+test=backpressure``, which withholds request credits and west
       readies
   * - R6
     - A queue of ``u_part2`` holds bytes below both thresholds when the
       clamps close, and they are never requested.
     - serious
     - The sequencer drives ``cfg_drain`` and waits for the pair to drain, or
       reports a time-out.
     - ``+test=power``, which turns the pair off three times in mid-traffic
       and checks that no byte of the pair was left unrequested
   * - R7
     - A grant meets a count cleared by ``rst_n`` and wraps to about
       2\ :sup:`28`, or a grant for the pair is dropped while it is off.
     - serious
     - The subtraction saturates at 0 and counts the excess, and every grant
       goes west.
     - ``+test=resets`` and ``+test=power``, which send grants for requests
       from before the reset or power cycle, and the message model, which
       includes the reset
   * - R8
     - The pair's reset is released before its clock gate opens, so its
       synchronous reset sees no edge.
     - serious
     - The gate opens while the reset is held 16 cycles, and the clamps lift
       160 cycles after the release.
     - ``+test=power``, ``+test=random_start`` from a random state, and the
       four-state run (``make check-fourstate``)
   * - R9
     - ``tap_trst_n`` is held low with ``tap_tck`` stopped, and a stray BIST
       select takes the macros.
     - serious
     - The TAP's flops reset asynchronously and stay off the chains. The
       ``clk`` side ignores BIST control during the synchronized TAP reset.
     - ``+test=resets`` with ``tap_tck`` stopped, ``+test=bist``, which
       checks that BIST control is ignored during the reset, and the
       four-state run with ``tap_tck`` idle (``make check-fourstate``)
   * - R10
     - BIST starts during traffic and is aborted after one March element, so
       rows hold all ones and the next request asks for 2\ :sup:`28`-1 bytes.
     - serious
     - A run starts only after traffic has stopped and the pipelines are
       empty, and every end of a run runs the reset clear.
     - ``+test=bist``, which aborts runs by the run bit and by
       ``tap_trst_n`` in mid-traffic and then checks clean operation
   * - R11
     - In shift the sequencer's flops take chain data, so the clamps corrupt
       the pair's chains.
     - serious
     - The clamps are held open while ``scan_mode`` is 1.
     - the scan shift simulation through every chain (``make check-scan``),
       which shifts the pair's chains through the clamps
   * - R12
     - The cell buffer macros draw about 3 W/mm\ :sup:`2` and three rails
       share one bump array, so the top's drop reaches about 2.9% against
       its share.
     - serious
     - The top's share is 1.9%, bump sites go to rails by current, and each
       bump is fed over its pad's area.
     - ``make ir-top`` on the floorplan grid, the sign-off run's ir check at
       both levels with the bumps as the top's sources, and ``make check-ir``,
       which adds both levels' drops per rail
   * - R13
     - The top's sinks are clocked 250 ps before the partitions', so about
       1,000 inbound bits need hold buffers and outbound paths lose 250 ps.
     - serious
     - The top's own sinks are balanced to the partitions' at about 450 ps.
     - flat timing in every mode at SS and FF (``make check-flat-timing``)
       and the insertion and skew script (``make check-clocks``)
   * - R14
     - With edge registers on both sides of each partition, the grant path
       counts 10 stages with no room for a wire stage.
     - serious
     - Grants go west from the splitter without waiting for the reconciler,
       about five stages.
     - ``+test=latency`` on ``u_part0`` and ``u_part3``, which prints
       ``gnt_latency_cycles``
   * - R15
     - The sign-off limits omit insertion delay, skew, utilization, SLVT
       share and the crossings.
     - raised as serious
     - No change. Sign-off's clock and area figures count one level and its
       bounding box, so the project's own scripts measure these targets and
       the crossings are listed in its configuration.
     - those scripts (``make check-clocks``, ``check-utilization`` and
       ``check-flat-timing``), each seen to fail on its bad cases
   * - R16
     - A register read of ``u_part2`` is in flight when the clamps close, so
       ``csr_ack`` is held at 0 and the host waits for ever.
     - serious
     - The top completes every access to a partition that is off, clamped,
       in reset or still clearing (read 0, write ignored). The sequencer does
       not leave the drain while an access to the pair is being decoded or
       is in flight.
     - ``+test=power``, with accesses to the pair while it is off and one
       issued as the drain starts.
   * - R17
     - ``scan_mode`` rises while the pair is on, and shift data in the
       sequencer's flops drops ``pwr_sw_req``, so the pair loses power in the
       middle of the test.
     - serious
     - An always-on gate holds ``pwr_sw_req`` at 1 while ``scan_mode`` is 1,
       and the pair must be powered before ``scan_mode`` rises.
     - ``+test=power``, which asks for the pair off while ``scan_mode`` is 1
       and checks that the rail stays on, and the scan shift simulation
       (``make check-scan``), which checks it in every shift cycle
   * - R18
     - Grant copies still reach the pair during the drain, and after it is
       turned on the top's credit counters keep the credits lost at the
       power-off, so its lanes start short and can stall.
     - serious
     - Grant copies to the pair stop at the start of the drain, and while a
       partition's reset is asserted the top holds its credit counters and
       edge registers at their reset values.
     - ``+test=power``, which requires the pair's grant rate after three
       power cycles to stay within 3% of the rate before them
   * - R19
     - Grants concentrated on one bank stall the copy lanes, and a copy
       queue apart from the west path would have to drop copies when full.
     - serious
     - Copies wait in the grant-cell buffer, which has room for every credit
       issued, and ``fab_gnt_credit`` returns only after a cell has left both
       the west and the copy path.
     - ``+test=banks``, which concentrates grants on one bank and checks
       the outstanding counts of that bank
   * - R20
     - The sequencer sees ``PEND_TOTAL`` at 0 while a report accepted before
       routing stopped is still on the lane, so it clamps and the report's
       bytes are lost.
     - serious
     - After routing stops the sequencer waits for every enqueue credit of
       the pair and for its queues and pipelines to empty, and only then
       tests the pending total and the last increment.
     - ``+test=power``, whose drains start under full traffic to the pair
   * - R21
     - The specification had the packer add an increment into the slot that
       its queue already holds in the open cell. The RTL closes the cell
       instead, and a cell that a single request credit sends carries only
       the first increment of such a queue.
     - minor
     - The specification now states the RTL's rule: a second increment for a
       queue waits for the next cell, while the other partitions fill the
       open one. Adding would put twelve 28-bit adders in the packer's
       one-cycle loop. The increments waiting behind it merge in the
       partition's coalescer, so a queue enqueued every cycle takes one slot
       of each cell and cells still leave only as the link can send them.
     - ``+test=clear_and_repeat``, which repeats a queue inside one cell and
       checks both cells and the byte total, and ``+test=hot_queue_latency``
   * - R22
     - A write to ``u_part0`` or ``u_part1`` in the first cycles after
       ``rst_n``, while the bank clear still runs, took effect, though the
       interface completes such accesses in the top.
     - minor
     - The top keeps a flag per partition that rises with the partition's
       first ``stat_ready`` after its reset, and passes register accesses
       only once it is set. The clear after a BIST run does not lower it,
       so ``BIST_RESULT`` stays readable.
     - ``+test=clear_and_repeat`` (a QSEL write during the clear reads back 0) and
       ``+test=bist`` (``BIST_RESULT`` read right after a run)
   * - R23
     - Both reports of every cycle fall in different banks, each on a random
       queue, and each brings its queue to ``SIZE_THRESH`` by itself. Every
       report then owes its queue a request, and a request that has waited
       four cycles takes a slot, so each bank gives about one slot in five
       to requests and acceptance falls to about 1,715 per kcycle.
     - serious
     - An enqueue that brings its queue to ``SIZE_THRESH`` takes the request
       in its own update, writing 0 and sending the new count, so separate
       request slots serve only queues that cannot ride an enqueue. A request
       head takes a slot after 16 cycles, or 64 when the sweep pushed it by
       size. Small reports on one bank of each of two partitions still need
       some request slots, and that rate is stated in the specification
       (Throughput).
     - ``+test=two_bank_rate``, which requires 2,000 per kcycle on both banks
       of ``u_part0`` and on bank 0 of ``u_part0`` and ``u_part1``, and
       prints the rates of reports of any size

Review of the first full pass
-----------------------------

These rows come from flat timing of the first routed layout and from the
change to the top's RTL that followed it, the two-entry skid buffer on each
west grant port (see the specification, Grant path and RTL freeze).

The change was read cycle by cycle against the cases below, and the grant
buffer and merger were simulated alone for each of them with a scoreboard of
every grant sent. That testbench is not kept in the repository. It was seen
to fail on broken copies of the merger (skid valid set without the load
enable, take held at 1, take gated by the ready, unmasked idle data, count
taken from valid alone). No fault was shown in the cycle behaviour of the
change. Rows F6 and F7 concern the timing it leaves and one sentence of the
specification.

- Ready 0 for one cycle in seven, 0 for 40 and 60 cycles of every 100, 0 in
  every other cycle, random at 50%, 0 in each cycle in which a grant enters
  an empty skid register, and different patterns on the two lanes.
- Grant cells back to back at the full credit rate, and at 70% of it with
  60% of the slots empty, so that empty slots are skipped on one lane while
  the other takes.
- ``rst_n`` asserted for three cycles while both skid registers hold a
  grant, with the fabric clearing its credits.
- The port rules of the interface: valid never falls and data never changes
  while valid is 1 and ready is 0, data is 0 while valid is 0, and grants
  leave in the order of the grant cells.
- ``forwarded`` is 1 exactly one edge after each take, and its pulses add
  up to the grants taken.
- The grant buffer never holds more than 16 entries, and after a drain it is
  empty and the fabric holds all 16 credits.
- Latency without contention is 4 cycles (limit 10), and with no empty slots
  the two lanes pass 2000 grants per kcycle.
- The fan-out of ``iqm_gnt0_ready`` and ``iqm_gnt1_ready`` in the
  synthesized grant buffer and merger reaches only ``out_valid``,
  ``out_data``, ``skid_valid`` and the ``forwarded`` register of the merger,
  where the frozen RTL also reached the west read pointers.
- The merger takes neither the clear of a BIST run nor ``traffic_on``. As
  before the change, ``block_idle`` tests the grant buffer and not the
  merger, which now holds up to two grants per lane outside the buffer
  instead of one. They leave whenever the port's ready is 1, and
  ``+test=bist`` passes.

Every bench run passes with the change, with ``gnt_latency_cycles`` 4 and
``gnt_per_kcycle`` 2000.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Flat timing of the routed layout at SS misses setup at 37 endpoints
       from ``iqm_gnt0_ready`` in ``func`` and ``mbist`` (WNS -60.8 ps) and
       in ``pair_off`` (WNS -53.6 ps). Five of them, the worst, are the grant
       buffer's west read pointer of slot 0, which the ready reached across
       the strip through the merger's take. The other 32 are row F6.
     - serious
     - Each west grant port ends in a two-entry skid buffer in the merger,
       the output register and one skid register. The take sent to the grant
       buffer comes from the skid register's valid flop alone, so the ready
       no longer reaches the read pointers.
     - every bench run, with ``+test=backpressure``, which withholds the
       west readies, ``+test=latency`` and ``+test=workload``, and flat
       timing in every mode at SS and FF (``make check-flat-timing``) once
       the layout is rebuilt from the changed RTL, since the present layout
       predates it
   * - F2
     - One BUFx2 drives ``gin0_data[3]`` of ``u_part0`` and of ``u_part1``,
       130 um apart, because flat synthesis merged the two partitions' equal
       grant-copy edge registers. 19 pins exceed the 320 ps slew limit at
       SS.
     - serious
     - Synthesis marks every flop of the ``gen_edge`` blocks to be kept
       until the flops are mapped, so each partition keeps its own edge
       registers under its own pins.
     - the top's electrical check (slew, capacitance, fanout) in its
       sign-off run
   * - F3
     - The top's own sinks start at 271.5 ps and a bank macro of
       ``u_part1`` ends at 460.1 ps at SS, 188.6 ps of skew against 100 ps.
       The balance read the partitions' arrival at FF and aimed the top's
       mean at the partitions' latest flop.
     - serious
     - The balance reads every arrival at SS, aims the middle of the
       partition's sink window at the top's mean, splits leaves whose sinks
       lie far apart, lifts the latest leaves and delays the earliest. Each
       macro clock pin has a leaf of its own.
     - ``make check-clocks`` (insertion, skew and trunks), the clock slew
       in both levels' sign-off runs, and the hold buffer counts in the run
       record Closure of both levels
   * - F4
     - The partition's macro grid joins 0.216 um M5 straps to the bank
       macros' M4 bars with via arrays whose M4 enclosures are 96 nm tall.
       The top's DRC finds 740 M4.W.3 markers, which the partition's sampled
       DRC did not meet.
     - serious
     - Pairs of 0.12 um straps every 0.96 um, whose via arrays have
       single-width M4 shapes.
     - the top's DRC, which reads the whole partition, and the IR drop of
       both levels
   * - F5
     - The IR check at 1.25 times full load took the timer's default
       activity rather than the sustained workload's.
     - serious
     - The workload run's switching activity is read onto the final
       netlists and the resulting power is scaled by 1.25 per rail, both
       levels added.
     - ``make check-ir`` with its bad cases
   * - F6
     - In the same runs the other 32 endpoints are the data bits of lane
       0's output register in the merger (``gen_lane[0].out_data``), down to
       -31.3 ps in ``func``. The layout placed that register 130 to 140 um
       from the ``iqm_`` pins, so it did not stand beside them, and nothing
       in the floorplan holds the merger there. The change keeps the ready
       on the load enable of these same flops, so it does not remove these
       paths. The specification (RTL freeze) names only the read pointers.
     - serious
     - No change. In the layout built by commit ``fc40054`` the worst input
       path from an ``iqm_`` port has +88.3 ps of setup slack at SS in flat
       timing, once both runs count from one reference register, so the
       merger's registers need no placement constraint.
     - ``make check-flat-timing`` in every mode at SS and FF (run record
       Closure of both levels)
   * - F7
     - The specification (Grant path) says a grant is counted in
       ``GNT_FORWARDED`` at the edge at which the queue manager takes it. A
       grant taken at edge T sets the merger's ``forwarded`` register at T
       and the counter's event register at T+1, and the count rises at T+2,
       so the count that a read returns lags the take by two cycles.
     - minor
     - The RTL is unchanged. The specification now says that the count
       rises two edges after the take.
     - no bench run, since every run reads the count after its drain. The
       lag was seen in simulation of the merger with the event counter.

Review of revision 2
--------------------

Revision 2 changes the register map: the ID reads 0x5C460002, and
PWR_STATUS gains the sticky bit 9, DROP_SEEN (specification, Spare cells,
and the interface document as the patch in ``eco/`` changes it). The change
was reviewed as the plan was, by a reviewer who had no part in it and got
the requirements, the change request, the patched documents and the RTL
patch. The bit 8 and bit 9 timings were simulated in Icarus with the
patched register control, event counter and power sequencer together.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Software of revision 1 turns the pair on and polls until PWR_STATUS
       reads 0x00000010, as the revision 1 documents say. A report for the
       pair during the sequence is dropped and sets bit 9, so PWR_STATUS
       reads 0x00000210 and the poll never ends. The project's own Icarus
       checks poll the same way.
     - serious
     - The change request names bit 9, so it stays. The interface document
       and the integration notes state that a poll must compare bits [4:0]
       on revision 2, and why. The Icarus checks leave bit 9 out of their
       polls, and the testbench predicts bit 9 from the reference model on
       every PWR_STATUS read.
     - ``+test=power`` and ``+test=same_bank``, which drop reports during
       every power cycle; ``make check-clamps`` on the ECO top
   * - V2
     - The documents said a drop in the cycle of the clearing write leaves
       bit 9 set "as a time-out does with bit 8". Bit 8 is cleared through a
       register one cycle after the write, so a time-out in the write's own
       cycle is cleared and one in the next cycle is kept.
     - moderate
     - The RTL stays: bit 9 follows the change request and bit 8 must not
       change. The interface document gives each bit's clear cycle.
     - ``+test=drop_seen``, which lands a drop at each of seven cycles about
       the clearing write on each stream, and ``+test=registers``, which
       clears bits 8 and 9 apart. A time-out in the write's own cycle is not
       tested, because the bench cannot time a time-out to the cycle.
   * - V3
     - The patch changed no testbench file, so the ECO's bench ran an
       unknown ``+test=drop_seen`` and expected the old ID, and the Icarus
       checks on the ECO top expected the old ID and an exact PWR_STATUS.
     - moderate
     - The patch carries the testbench change. The Icarus checks take the
       ID from the RTL that they run beside and leave bit 9 out of polls.
     - CI's bench of the patched sources; the own checks on the ECO top
   * - V4
     - The planned tests would pass an implementation that sets the bit from
       one stream only, clears it on a read of 0x14 or a write of 0x200 to
       0x1014, 0x3014, 0x0114, 0x0F14 or 0x5014, shows bit 9 on unmapped
       reads, or resets it with ``reg_rst_n``.
     - moderate
     - Checks for each case were added to the testbench.
     - ``+test=drop_seen``
   * - V5
     - The rule named internal cycles (the count's cycle, the write's
       decode cycle) that cannot be seen at the ports, and did not say what
       a read in the cycle of a drop returns.
     - minor
     - The interface document states the rule at the ports: a report
       accepted after ``reg_ack`` of the clearing write rises, and dropped,
       sets the bit again, an earlier one may or may not, and a read in the
       cycle of a drop returns the value from before it.
     - ``+test=drop_seen``, which locates the decode cycle from the ports
       and checks reads and clears about it
   * - V6
     - The integration notes said reports are dropped "while the pair is
       not on", but they are dropped in the drain state too, where
       PWR_STATUS[4] reads 1.
     - minor
     - The notes say from the start of a drain until PWR_STATUS[4:0] reads
       0x10.
     - ``+test=drop_seen``, which reads 0x211 after a drop while the pair
       drains
   * - V7
     - The documents did not say which ID bits hold the revision, and the
       TAP's IDCODE (0x10C20001) is the same in both revisions.
     - minor
     - The interface document gives the ID's fields ([31:16] block, [15:0]
       revision) and states that the IDCODE does not change. The change
       request does not ask for a new IDCODE.
     - ``+test=registers``, which reads the ID
