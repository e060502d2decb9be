Mutants at both levels
======================

signoff's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first draw
at the top caught 22 and 13, so tests were added to the bench for the
survivors, each a property of the interface document or the specification
seen at the ports. The design was not changed for any mutant.

Commands (four cores each, one level after the other):

.. code-block:: sh

   signoff run signoff/sutlej_crg.toml --only bench,mutants -j 4 --out build/mutants_work/top
   signoff run signoff/crg_part.toml --only bench,mutants -j 4 --out build/mutants_work/part

Results
-------

==========  =======================  =======================  ==========
Level       First bench              Current bench            Bars
==========  =======================  =======================  ==========
sutlej_crg  22 of 30, 13 of 20       28 of 30, 17 of 20       26, 14
crg_part    19 of 30, 13 of 20       27 of 30, 15 of 20       26, 14
==========  =======================  =======================  ==========

Both levels now meet both bars. The top's figures come from
``signoff run signoff/sutlej_crg.toml --only mutants -j 4`` on commit
``4a794b8``; an earlier draw of this record left the top's control draw one
mutant short, and the tests in the next section's second list closed it. On the RTL before the enqueue-lane change (13 credits), the
current bench caught 26 and 14 at the top. Mutant 104 (lane-0 grants of
``u_part0``'s grant queue never merge) was caught then and survives since.

Tests added
-----------

- Every run ends by granting each queue's outstanding count in full and then
  one byte more on every queue of the powered partitions, and checks
  EXCESS_BYTES and EXCESS_GRANTS against the model.
- backpressure: hot queues against a full cell buffer, so that increments
  merge in the coalescer, and cells filled with groups of queues enqueued
  twice, checking that a cell never holds two slots for one queue.
- same_bank: same-bank streams on each partition in turn, a power cycle of
  the pair that must end without a time-out, and a BIST run that must start
  once every lane credit is back.
- banks: requests and grants of the same queues at once, with QOUTS and the
  excess registers checked.
- registers: no queue below both thresholds is requested, every such queue
  is requested once AGE_THRESH is lowered, and QSTAMPS keeps the first
  byte's stamp.
- latency: QSTAMPS is unchanged by reports on consecutive cycles.
- bist: a run on one macro of the pair, after which rows that held counts
  read 0.

Later tests, written from the specification for the survivors of that draw:

- backpressure: two increments of one queue meet in a stopped coalescer and
  must leave in one slot, and a repeated increment follows others on each
  lane.
- banks: a lone, always-pending queue is requested within one pass plus 48
  cycles, and a window with every queue pending within four passes plus 48.
  The 48-cycle pipeline allowance is the bench's own figure.
- registers: every queue gets a second report one pass after its first and
  must still be requested in time with AGE_THRESH 3, and TAP pause states.
- bist: a run must not start while grants wait to go west.
- clear_and_repeat: a QSEL write during the bank clear after reset is
  ignored, and a queue repeated within the open cell closes it.

The eleven runs of the first list took 228 us of simulated time, 19 s of wall time with four
runs side by side.

Survivors at the top
--------------------

Mutants 6, 19, 90, 91, 97 and 109 of the first draw are caught by the later
tests. The last draw's survivors were the clear counter of
``crg_part_ctrl``, the copy-credit full flag of ``crg_gnt_buffer``, the
sequencer's quiet count, one match term of ``crg_input_queue`` and the RAM
check's valid flag. All but the input-queue match term are of the kinds in
the table. That one has not been analysed yet.

==========  ==============================================  ==========================================
Mutant      Change                                          Why no test at the ports shows it
==========  ==============================================  ==========================================
4           ``u_part2`` clear counter bit inverted          every row is still cleared, in another
                                                            order, and the fixed clear waits hide the
                                                            four extra cycles
20          pair copy-credit full ignores lane 1            a copy lost at power-off is erased by the
                                                            pair's reset
100         pair quiet count ends a cycle early             every item in flight is already held by a
                                                            credit counter or the idle status
110         top RAM check on write phases                   no port input fails a good macro
104         grant-queue merge                               only EXCESS_GRANTS shows it, and that
                                                            register counts updates, not grants
==========  ==============================================  ==========================================

Survivors at the partition: 4 (sweep busy, covered by the pending-total term
of ``stat_idle``), 16 and 99 (input-queue occupancy the lane credits do not
reach), 23 (one queue's age bit, cause not found), 92 (needs a faulty
macro), 96 (a lost reset on the register acknowledge) and 104 and 107 (lost
merges with no loss or rate effect).
