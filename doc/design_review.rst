Design review
=============

This table keeps every fault found in the review of the plan, with the case
that fails, its fix and the test or run that covers it. Rows R16 to R20 come
from the review of the power, register and grant-copy rules that the fixes
introduced. Rows R21 and R22 come from the testbench runs against the
specification, and each changed the specification or the RTL.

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
       queue closes the cell and starts the next one. Adding would put twelve
       28-bit adders in the packer's one-cycle loop. A closed partial cell
       costs fabric bandwidth only when a queue repeats within a cell, and
       the workload still sends 250 cells per kcycle.
     - ``+test=clear_and_repeat``, which repeats a queue inside one cell and
       checks both cells and the byte total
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
