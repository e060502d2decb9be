Two Murphi models check the parts of the design where requests meet on one
address or one credit: the read-modify-write (RMW) pipeline of a pending bank,
cycle by cycle, and the messages between the top and the partitions. They
were written before the accumulator and reconciler RTL, and the rules they
fixed are stated below as design rules. Each model is kept at the smallest size
at which requests still collide, and every field that is idle is undefined so
that it does not split states.

You run both with ``make model``. The make file generates each verifier with
rumur for two threads, compiles it with ``cc -O2 -mcx16``, runs it with a limit
of five minutes and fails if a check fails or the limit is reached. The logs
are in ``build/model``. The models are not part of CI.

.. list-table:: Results on two threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``model/bank_pipeline.m``
     - 1,678,726
     - 12,249,516
     - 131 s
     - no error
   * - ``model/credit_protocol.m``
     - 3,584,373
     - 26,068,409
     - 118 s
     - no error

About half of the bank model's time is its liveness pass.

Both models pass as the design is specified. To show that each check can
fail, every rule listed under the design rules was removed from a copy of the
model, one at a time, and the copy was run. Each such copy fails, and its
shortest trace is given below with the bench test that covers it.

Bank RMW pipeline model
-----------------------

The model holds one pending bank: the macro rows, stage 1 of the pipeline,
the forward register, the input queue with merging and its lane tags, the
request FIFO with the age of its head, the inflight bits, a waiting register
read, the increment FIFO towards the outstanding bank and the 128-row clear
after reset. One rule is one clock edge. The environment chooses the reports
on both lanes, a sweep push, a register read and whether the outstanding bank
takes an increment. The macro starts with any contents, so the clear is
checked as well.

A read of the row that is written at the same edge returns either the old or
the new word, chosen freely by the checker. The pipeline is correct only
through its forward path, in which the compare made in cycle 0 selects the
registered written word in cycle 1.

.. list-table:: Bank model size
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Rows per bank
     - 128
     - 2
   * - Enqueue credits per lane, input queue entries
     - 8, 16
     - 1, 2
   * - Request FIFO entries
     - 4
     - 2
   * - Increment FIFO entries
     - 4
     - 2
   * - Report bytes, largest count
     - 0 to 16,383, 2\ :sup:`28`-1
     - 0 to 1, 2
   * - Request age limit
     - 4 cycles
     - 4 cycles

Counts never reach the limit in the model, because the environment stops
sending to a row whose owed bytes would exceed 2. Saturation is therefore not
checked. The model leaves out the stamps, which ride in the same word through
the same multiplexer, the outstanding bank's op set (ADD, SUB, ADD+SUB), which
uses the same pipeline, the summary flops and the sweep window, for which any
row that is not in flight may be pushed at any time, and the per-lane credit
return counters and lane registers, which the message model covers.

.. list-table:: Bank model checks
   :header-rows: 1

   * - Check
     - Kind
   * - The word after the forward multiplexer equals the ghost array for every ENQ, REQ, ENQ+REQ and RD
     - assertion
   * - Per row, bytes accepted minus bytes sent as increments equal the bytes in the input queue plus the ghost row value plus the count read by a REQ in stage 1
     - invariant
   * - The macro equals the ghost array, except for the row that stage 1 writes next
     - invariant
   * - The input queue holds at most one entry per row and never overflows
     - invariant, assertion
   * - A row is in flight exactly while its request is in the request FIFO or in stage 1, and appears there once
     - invariant
   * - The increment FIFO plus the REQ ops in stage 1 never exceed its depth
     - invariant
   * - An op issues whenever a report or a register read waits, and a request issues when it has room and nothing else is chosen
     - assertion
   * - A request head that has waited 4 cycles issues in the next cycle that has room and no register read
     - assertion
   * - From every state, all tables can drain with every byte requested
     - liveness

Credit protocol model
---------------------

The model holds the top and two partitions, ``u_part0`` (always on) and a
partition of the switched pair. Each message and each credit pulse is a
separate step, so messages and credits in flight can meet in any order. It
contains:

- the enqueue lane with the top's credit counter, the partition's input queue
  and the credit pulses on their way back;
- pending and outstanding counts of one queue per partition;
- the increment lane with the partition's credit counter, the top's increment
  FIFO and the pulses back;
- the fabric, which grants no more bytes of a queue than were requested and
  not yet granted, and holds grant-cell credits;
- the grant-cell buffer with its west pointer and copy pointer, the
  ``fab_gnt_credit`` pulses and the grant copy lanes with their credits;
- the saturating subtraction in the reconciler with its excess count;
- the block reset ``rst_n`` with the clear that follows it;
- the pair's sequencer in four states (on, drain, off, power-up), where off
  stands for clamp, off-request and off, and power-up for on-request, reset
  hold and clear wait;
- a register access to the pair, and the CTRL writes that turn the pair off
  and on, which use the same register port.

A message that arrives where the receiver does not expect it is an error,
for example a report, grant copy, register request or increment credit that
reaches a partition in reset.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Partitions
     - 4
     - 2
   * - Lanes per partition, credits per lane (enqueue, grant copy)
     - 2, 8
     - 1, 1
   * - Increment credits
     - 8
     - 1
   * - Grant-cell buffer entries
     - 16
     - 2
   * - Grants per grant cell
     - 2
     - 1
   * - Live bytes of a partition, largest grant
     - 
     - 1 for ``u_part0``, 2 for the pair's partition; 2

The model leaves out the bank pipeline (accumulation is one step), the
coalescer and packer (an increment leaves in a cell in one step, with the
request-cell credits), the drain time limit (the drain may time out at any
step), the ``pwr_sw_req`` handshake and the reset-hold and clear-wait counts,
the ``reg_clk`` crossing and BIST, whose clear acts as a reset. ``rst_n`` is
not asserted while a register access is held in the top, because a reset
would hide a hang of the register port.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Kind
   * - For every lane, the top's counter, messages in flight, messages held in the partition and credits on their way back add up to the lane's credits; no counter goes below 0 or above its maximum
     - invariant, assertion
   * - The fabric's grant-cell credits, the pulses in flight and the buffer entries add up to the buffer size
     - invariant
   * - Every accepted report of a partition is on its lane, in its input queue or pending
     - invariant
   * - No accepted report of the pair is lost at power-off unless the drain timed out
     - assertion
   * - The outstanding count never exceeds the fresh bytes not yet granted plus fresh grants on their way plus the increment in flight
     - invariant
   * - Excess is counted only against grant bytes of requests made before the partition's last reset
     - assertion
   * - When nothing fresh is left to grant, the outstanding count is 0
     - invariant
   * - A grant copy is dropped only for a partition that is not on
     - assertion
   * - While the pair is off or powering up, its lanes are empty and the top's counters for it are at their reset values
     - invariant
   * - Every register access completes, and from every state the block can drain to empty
     - liveness, deadlock

Design rules
------------

The models fix the following rules. The RTL must follow them.

Bank pipeline:

1. The cycle-0 compare is true when the row read equals stage 1's row and
   stage 1 writes. ENQ, REQ, ENQ+REQ and CLR write, RD does not. A CLR write
   loads the forward register like any other write, because the first update
   after the clear can hit the last cleared row.
2. On a hit the macro's read data is ignored. The forward register is loaded
   with the written word on every write.
3. An incoming report is compared with the input queue entries that remain
   after this cycle's issue. A report for the row issued in the same cycle
   takes a new entry. So the model's queue never holds two entries for one
   row, and its ENQ+REQ search finds at most one entry. The RTL adds a
   closure rule that the model leaves out: an entry whose sum reaches
   2\ :sup:`17` bytes takes no more merges, so a row can briefly hold a
   closed and an open entry, and a request rides on the lower slot. Two reports of one cycle for a
   row that has no entry share one new entry, which holds the first lane's
   credit, and the second credit is returned at once.
4. The arbiter chooses, in this order: the clear (one CLR per cycle), RD,
   ENQ+REQ when the request head's row has an entry and there is room, REQ
   when the request head has waited its limit and there is room, the ENQ
   head, then REQ when there is room. A request head without room never
   blocks the ENQ head.
5. The request head's age counts every cycle it spends at the head without
   issuing, stalls included, saturates at its limit and restarts at 0 for
   the next head. A request head with room then waits at most its limit plus
   the cycles taken by register reads. The model's limit is 4, which keeps it
   small. The RTL's is 16, or 64 for a head that the sweep pushed by size,
   which changes only how long a request waits, not the forwarding or the
   room that the model checks.
6. Room for REQ and ENQ+REQ is the increment FIFO's depth, less its entries at
   the start of the cycle, less the REQ and ENQ+REQ ops in stage 1 (and in any
   register the RTL adds between the write stage and the FIFO). An entry that
   leaves in the same cycle is not counted as room. The RTL also lets an ENQ
   that brings its queue to ``SIZE_THRESH`` take the count as an increment,
   claiming a place in stage 1 and returning it a cycle later if it did not
   take. The model does not hold this take, so its room accounting is
   checked by the bench alone (``+test=two_bank_rate`` and
   ``+test=large_counts``, which conserve every byte), not by the model.
7. A REQ that reads 0 pushes no increment and clears the row's inflight bit in
   cycle 1. The sweep pushes a row only while its inflight bit is 0, and uses
   the request FIFO's fill at the start of the cycle.

Messages:

8. The sequencer leaves drain, without a time-out, only when the enqueue
   credits of the pair are all back in the top, the pair is idle (input
   queues, pipelines and coalescer empty, pending total 0, increment credits
   all back), no grant copy to the pair is on its lane and its grant-copy
   credits are back, and no register access to the pair is in flight.
   ``stat_idle`` alone is not enough, because a report still on the lane is
   not yet in the pending total.
9. From drain entry, enqueue reports for the pair are dropped and counted,
   and grant copies for it are dropped. Its grants still go west.
10. When the pair's reset is asserted, the top sets its enqueue and grant-copy
    counters for the pair to their reset values, drops the pair's credit
    pulses and messages on the lanes, and empties its increment FIFO for the
    pair. It keeps the counters there, and sends nothing to the pair, until
    the pair is back on.
11. The west pointer of the grant-cell buffer never waits for the copy
    pointer. A copy for a partition that is on waits for a grant-copy credit
    and is never dropped. An entry is freed, with one ``fab_gnt_credit``
    pulse, only when both pointers have passed it.
12. The partition adds an increment to its outstanding count before the
    increment leaves, so a grant never arrives before its request is counted.
13. A register access to the pair that arrives while the pair is off, in
    power-up or in reset is completed by the top (a read returns 0). An
    access that arrives during the drain is passed to the partition. The
    sequencer leaves the drain, after a time-out too, only when no access to
    the pair is decoded or in flight, so the clamps never close on one.
14. The sequencer samples CTRL.PAIR_OFF only in the on and off states.

Counterexamples and bench tests
-------------------------------

Each row gives the check that failed when one rule was removed, its shortest
trace, and the directed bench test that covers it.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Failed check and trace
     - Bench test (stimulus and expected outcome)
   * - Forward path (rule 2)
     - Wrong read word. The last CLR of the clear writes a row at the edge at
       which the first ENQ of that row reads it, and the ENQ adds to garbage.
     - During the clear after ``rst_n``, offer one report for a queue in row
       127 of a bank (local index 0xFE), with AGE_THRESH 0. Expect one
       increment of exactly the reported bytes.
   * - Issue before merge (rule 3)
     - Bytes not conserved. The entry of row 0 issues, a 1-byte report for
       row 0 arrives in that cycle and merges into the leaving entry.
     - Send reports for one queue on one lane in 16 consecutive cycles with
       distinct byte counts. Expect the increments of that queue to add up to
       the sum of the reports.
   * - Request aging (rules 4 and 5)
     - Aged request loses its slot. Reports of 0 bytes for row 0 arrive on
       alternate lanes every cycle and the request for row 1 never issues.
     - Enqueue one queue of bank 0 on both lanes every cycle while another
       queue of bank 0 is eligible. Expect that queue's increment within
       256/W + 8 cycles of becoming eligible.
   * - Stage 1 in the room count (rule 6)
     - Increment FIFO overflow. One entry waits, a REQ is in stage 1 and a
       second REQ issues.
     - Hold ``inc_credit`` at 0 with many eligible queues in one bank, then
       resume. Expect no increment lost or repeated and the bytes conserved.
   * - Enqueue credits in the drain condition (rule 8)
     - Report lost at power-off. A report for the pair is accepted, is still
       on the lane when the pair's pending total is 0 and no increment is
       waiting, and the pair is clamped.
     - Write CTRL.PAIR_OFF in the cycle after a report for ``u_part3`` is
       accepted. Expect its bytes in a request cell, and no drain time-out.
   * - Counters held at reset (rule 10)
     - Enqueue credits not conserved. A report is on the lane when the reset
       is asserted, and the counter stays one credit short.
     - With DRAIN_LIMIT 1, turn the pair off and on 10 times with reports and
       grants for it in flight. Expect both lanes of the pair to accept 8
       reports each after the last power-up, and every grant to go west.
   * - Routing resumes in power-up (rule 10)
     - Pair not held while off. The top counts an enqueue credit while the
       pair is still in reset.
     - Offer reports for ``u_part2`` during power-up. Expect them dropped and
       counted in ENQ_DROPPED until PWR_STATUS reads on.
   * - Credit after both pointers (rule 11)
     - Grant buffer overflow. Credits are returned when the west pointer
       passes, copies wait for a slow partition, and the fabric sends a cell
       that has no entry.
     - Send every grant to one queue of ``u_part0`` at one cell per cycle,
       with ``iqm_gnt`` ready. Expect the grants west at the fabric's rate,
       no more than 16 credits outstanding, and QOUTS correct at the end.
   * - Copies wait for credits (rule 11)
     - Copy dropped for a partition that is on. The grant-copy credit is out
       and the copy is dropped to keep the buffer moving.
     - As above, and expect EXCESS_BYTES of ``u_part0`` to stay 0.
   * - Top completes the access (rule 13)
     - Deadlock. The pair is off, a register read of it is held, and CTRL
       can no longer be written to turn the pair on.
     - With the pair off, read PEND_TOTAL of ``u_part3``. Expect ``reg_ack``
       with data 0, then turn the pair on through CTRL.
