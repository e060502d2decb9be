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
sutlej_crg  22 of 30, 13 of 20       26 of 30, 13 of 20       26, 14
crg_part    19 of 30, 13 of 20       27 of 30, 15 of 20       26, 14
==========  =======================  =======================  ==========

The top's control draw misses its bar by one mutant and stands in
signoff/pending. On the RTL before the enqueue-lane change (13 credits), the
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

The eleven runs take 228 us of simulated time, 19 s of wall time with four
runs side by side.

Survivors at the top
--------------------

==========  ==============================================  ==========================================
Mutant      Change                                          Why no test at the ports shows it
==========  ==============================================  ==========================================
4           ``u_part2`` clear counter bit inverted          every row is still cleared, in another
                                                            order, and the fixed clear waits hide the
                                                            four extra cycles
20          pair copy-credit full ignores lane 1            a copy lost at power-off is erased by the
                                                            pair's reset
97          ``u_part2`` sweep skips one rotated position    delays a request by one pass, within the
                                                            stated 128-cycle bound
100         pair quiet count ends a cycle early             every item in flight is already held by a
                                                            credit counter or the idle status
109, 110    top BIST idle flag, RAM check on write phases   no port input fails a good macro
6, 19, 90,  packer duplicate match, coalescer merge,        each was aimed at by a test above and
91, 104     ``u_part3`` age update, ``u_part2``             survives; the cause is not found yet
            coalescer match, grant-queue merge
==========  ==============================================  ==========================================

Survivors at the partition: 4 (sweep busy, covered by the pending-total term
of ``stat_idle``), 16 and 99 (input-queue occupancy the lane credits do not
reach), 23 (one queue's age bit, cause not found), 92 (needs a faulty
macro), 96 (a lost reset on the register acknowledge) and 104 and 107 (lost
merges with no loss or rate effect).
