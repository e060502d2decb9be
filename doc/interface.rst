Sutlej-CRG interface
====================

This document gives what is seen at the ports and registers of the two
hardened levels, ``sutlej_crg`` (the block) and ``crg_part`` (the
partition, placed four times as ``u_part0`` to ``u_part3``). It is written so
that you can verify the block from it alone. Where two requests can meet on
one queue, bank or resource, the outcome is stated, or it is stated that the
order is free.

All times are in cycles of ``clk`` unless another clock is named. A transfer
on a valid and ready pair happens at a rising edge of its clock where both
are 1. A credit pulse is one cycle of 1 on a credit output and returns
exactly one credit.

Queue numbering
---------------

A queue number (qid) has 10 bits, ``{destination[6:0], class[2:0]}``, so there
are 1,024 queues. Partition ``n`` owns destinations ``32n`` to ``32n+31``,
which are the queues whose ``qid[9:8]`` equals ``n``.

Inside a partition a queue has the 8-bit local index
``lq = {class[2:0], destination[4:0]}``. Its bank is ``destination[0]``
(``lq[0]``) and its row in that bank is ``{class[2:0], destination[4:1]}``
(``{lq[7:5], lq[4:1]}``).

Word formats
------------

.. list-table:: Enqueue report (``iqm_enq0_data``, ``iqm_enq1_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:22]
     - qid
     - queue number
   * - [21:14]
     - reserved
     - ignored
   * - [13:0]
     - bytes
     - bytes enqueued, 0 to 16,383; a report of 0 bytes is accepted and
       counted and changes no count

.. list-table:: Grant (each half of ``fab_gnt_data``, and ``iqm_gnt0_data``, ``iqm_gnt1_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:22]
     - qid
     - queue number
   * - [21:0]
     - bytes
     - bytes granted; 0 marks an empty slot

A grant cell on ``fab_gnt_data`` carries slot 0 in bits [31:0] and slot 1 in
bits [63:32].

.. list-table:: Request slot (40 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:30]
     - qid
     - queue number
   * - [29:28]
     - reserved
     - 0
   * - [27:0]
     - bytes
     - increment, 1 to 268,435,455

A request cell is 512 bits sent as two 256-bit beats on ``fab_req_data``.

.. list-table:: Request cell
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [15:12]
     - count of valid slots, 1 to 12
   * - 0
     - [11:0]
     - cell sequence number, 0 after reset, plus 1 for each cell sent,
       wrapping at 4,096
   * - 0
     - [16+40i+39 : 16+40i]
     - slot i, for i = 0 to 5
   * - 1
     - [40(i-6)+39 : 40(i-6)]
     - slot i, for i = 6 to 11
   * - 1
     - [255:240]
     - 0

Slots 0 to count-1 are valid and every slot from count onwards is all zero.
A cell never holds two slots for one queue.

Block ports (``sutlej_crg``)
----------------------------

Every functional port is registered next to its pin. Inputs are sampled by a
register at the pin and outputs come straight from a register. There are
two exceptions. ``pwr_sw_req`` passes an always-on OR gate with
``scan_mode`` after its register. ``iqm_gnt0_ready`` and ``iqm_gnt1_ready``
also drive the load enable of their grant output registers directly, since
a registered grant must advance at the edge at which it is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``iqm_enq0_valid``, ``iqm_enq1_valid``
     - in
     - 1
     - ``clk``
     - enqueue report offered
   * - ``iqm_enq0_data``, ``iqm_enq1_data``
     - in
     - 32
     - ``clk``
     - enqueue report
   * - ``iqm_enq0_ready``, ``iqm_enq1_ready``
     - out
     - 1
     - ``clk``
     - the block takes a report at this edge if valid is 1
   * - ``iqm_gnt0_valid``, ``iqm_gnt1_valid``
     - out
     - 1
     - ``clk``
     - grant offered to the queue manager
   * - ``iqm_gnt0_data``, ``iqm_gnt1_data``
     - out
     - 32
     - ``clk``
     - grant, held while valid is 1 and ready is 0
   * - ``iqm_gnt0_ready``, ``iqm_gnt1_ready``
     - in
     - 1
     - ``clk``
     - the queue manager takes the grant
   * - ``fab_req_valid``
     - out
     - 1
     - ``clk``
     - 1 for the two beats of a request cell
   * - ``fab_req_data``
     - out
     - 256
     - ``clk``
     - beat 0 in the first cycle of a cell, beat 1 in the second
   * - ``fab_req_credit``
     - in
     - 1
     - ``clk``
     - the fabric returns one request-cell credit
   * - ``fab_gnt_valid``
     - in
     - 1
     - ``clk``
     - a grant cell is on ``fab_gnt_data``
   * - ``fab_gnt_data``
     - in
     - 64
     - ``clk``
     - grant cell, two grants
   * - ``fab_gnt_credit``
     - out
     - 1
     - ``clk``
     - the block returns one grant-cell credit
   * - ``reg_clk``
     - in
     - 1
     - 
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``reg_wr``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1 (0 after a write)
   * - ``tap_tck``
     - in
     - 1
     - 
     - test clock, 50 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - test reset, active low, works with ``tap_tck`` stopped
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan test mode, opens the clamps and holds ``pwr_sw_req`` at 1
   * - ``scan_in``
     - in
     - 18
     - 
     - chain inputs; chain ``4p+c`` is chain ``c`` of ``u_partp``, chain 16
       the top's ``clk`` chain, chain 17 the top's ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 18
     - 
     - chain outputs, numbered as ``scan_in``
   * - ``pwr_sw_req``
     - out
     - 1
     - ``clk``
     - 1 asks the chip's power controller to switch VDD_SW on
   * - ``pwr_sw_ack``
     - in
     - 1
     - async
     - 1 when VDD_SW is on and stable, 0 when it is off

Enqueue streams
~~~~~~~~~~~~~~~

``iqm_enq0`` and ``iqm_enq1`` are independent. The ready outputs are
registered, and the block has room for every report that arrives while a
ready is 1. A report is *accepted* at the edge where valid and ready are both
1. An offer that is not accepted may be withdrawn or changed. An accepted
report either reaches its partition and is added to the pending count of its
queue, or, from the start of a drain of its partition until that partition
is on again, is dropped and counted in ``ENQ_DROPPED``. Every accepted report
is counted in ``ENQ_ACCEPTED``.

A report's fate is decided when it leaves the router, a few cycles after it
is accepted, or later while its lane has no credit. A report for the pair
that is still in the router when a drain starts is therefore dropped and
counted, and one still there when routing to the pair resumes is delivered.

Reports of one cycle on the two streams for one queue are both added. Reports
for one queue in any order are added; the order of additions is free, since
addition is commutative. Two reports of one cycle for two different queues
of one bank cost that bank two updates.

The sustained acceptance rate is two reports per cycle while the two reports
of each cycle fall in different banks or on one queue. This holds also when
every report brings its queue to SIZE_THRESH, because such an enqueue takes
the queue's request in its own update. Queues that age below SIZE_THRESH
need request slots of their own, so with small reports in one bank of each
of two partitions the rate is slightly lower (specification, Throughput). A
stream that puts two different queues of one bank in every cycle is accepted
at one report per cycle or less, because that bank does one update per cycle
and also owes requests their slots.

Both readies are 0 from the fourth ``clk`` edge after ``rst_n`` falls until
the reset ends, and a report accepted before that is discarded by the reset.
They also stay 0 during the bank clear that follows the reset (at most 160
cycles after ``rst_n`` rises) and while a memory BIST run is being prepared,
runs or clears.

Request cells
~~~~~~~~~~~~~

The fabric gives request-cell credits by pulses on ``fab_req_credit``. The
block counts them (0 after ``rst_n``, at most 255) and starts a cell only
while the count is above 0; starting a cell takes one credit. A cell is sent
as two consecutive cycles with ``fab_req_valid`` at 1, beat 0 first. Two cell
starts are at least four cycles apart. When the link has a credit and a free
start slot, and an increment is waiting, a cell is sent even if it is not
full.

An increment of a queue in a cell means that all bytes in it were enqueued and
not yet requested. Each byte that is enqueued is requested exactly once,
unless a reset of its partition, a power-off time-out or a BIST run discards
it first.

The fabric must clear its count of request-cell credits given, and its count
of grant-cell credits received, while ``rst_n`` is asserted.

Grant cells
~~~~~~~~~~~

The block holds a grant-cell buffer of 16 entries. After the bank clear that
follows ``rst_n`` it sends 16 credit pulses on ``fab_gnt_credit``, one a cycle,
and afterwards one pulse each time an entry is freed. The fabric may send a
grant cell (``fab_gnt_valid`` 1 for one cycle) only while it holds a credit.

Each non-empty slot of a grant cell is passed west unchanged, slot 0 on
``iqm_gnt0`` and slot 1 on ``iqm_gnt1``, in the order of the grant cells, and
counted in ``GNT_FORWARDED``. A copy of it goes to the reconciler of its
partition, which subtracts the bytes from the queue's outstanding count. A
grant for a partition that is draining or off, or whose clamps are closed,
goes west and its copy is dropped. An entry is freed when both of its grants have gone west
and both copies have been delivered or dropped, so the west streams never
wait for a reconciler while the buffer has room, and a slow reconciler or
queue manager slows the fabric through its credits instead of losing grants.

Without contention a grant leaves west at most 10 cycles after its grant cell
arrives (``fab_gnt_valid`` at an edge, ``iqm_gntk_valid`` at a later edge).
Without contention means an empty grant-cell buffer and both west readies at
1. Each west lane skips one empty slot of the buffer a cycle.

A grant larger than the queue's outstanding count brings the count to zero.
The difference is added to the partition's ``EXCESS_BYTES`` and the event
counted in ``EXCESS_GRANTS``. This covers grants for requests that a reset
cleared.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_wr``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``, and holds them all until ``reg_ack`` is 1.
2. The block performs the access in the ``clk`` domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid from the edge at which
   ``reg_ack`` rises until ``reg_ack`` falls.
3. The host drops ``reg_req``; the block then drops ``reg_ack``. The host may
   raise ``reg_req`` again only after ``reg_ack`` is 0.

With an idle port an access takes about 8 ``reg_clk`` cycles from the rise
of ``reg_req`` to ``reg_ack`` at 1, a top register slightly less than a
partition register. A read of ``QPEND``, ``QOUTS`` or ``QSTAMPS`` waits for
a slot of its bank, so during a BIST run of its partition and the clear
after it the read is answered only after the clear, several hundred ``clk``
cycles later. A host must allow for this in any time-out.
While ``rst_n`` is asserted the access waits and is performed once after the
reset ends. An access whose acknowledge the ``clk`` side raised just before
``rst_n`` was asserted completes with its result from before the reset, and
a write in it is then undone by the reset. While ``reg_rst_n`` is asserted ``reg_ack`` is 0 and ``reg_req``
is ignored; an access that was in flight when ``reg_rst_n`` was asserted is
abandoned, and a write in it may or may not have taken effect. After
``reg_rst_n`` ends, the first access is accepted once the ``clk`` side has
finished any abandoned one.

An access to a partition is passed to it in the on and drain states. An
access to a partition that is off, whose clamps are closed, whose reset is
asserted or whose bank clear after that reset has not finished is completed
by the top: a read returns 0 and a write is ignored. The clear after a BIST
run does not hold accesses, so ``BIST_RESULT`` can be read as soon as the
run is done. The power sequencer does not leave
the drain while an access to the pair is being decoded or is in flight, so
the clamps never close on one. CTRL.PAIR_OFF is acted on only in the on and off states, so a change
written during a sequence takes effect when that sequence ends.

Power controller
~~~~~~~~~~~~~~~~

``pwr_sw_req`` at 1 asks for VDD_SW on. The controller answers with
``pwr_sw_ack`` at 1 once the rail is stable, and drops ``pwr_sw_ack`` after
``pwr_sw_req`` falls and the rail is off. ``pwr_sw_ack`` is synchronized.
While ``scan_mode`` is 1, ``pwr_sw_req`` is 1 whatever the sequencer's state,
and the pair must be powered before ``scan_mode`` rises.

Every scan flop passes its inverted output to the next, so a chain's
``scan_out`` gives the bit shifted in at ``scan_in`` a chain length later,
inverted when that length is odd. The lengths follow placement and are
written by the scan trace of each build (``build/scan/shift/trace.log``).

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. The instruction is updated on the falling edge of TCK in Update-IR,
and BIST_CTRL on the falling edge in Update-DR, so TCK may stop at 0 after
either state. Test-Logic-Reset, entered by ``tap_trst_n`` at 0 or five TCK
cycles with TMS at 1, selects IDCODE and clears BIST_CTRL.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x10C20001``
   * - BIST_CTRL
     - 1000
     - 20 bits: [17:0] macro select, [18] run, [19] reserved; captures its
       own value
   * - BIST_STATUS
     - 1001
     - 20 bits, captured: [17:0] fail, [18] done, [19] running
   * - BYPASS
     - 1111, and every other code
     - 1 bit, captures 0

Macro select bit ``4p+m`` is macro ``m`` of ``u_partp`` (0 pending bank 0,
1 pending bank 1, 2 outstanding bank 0, 3 outstanding bank 1), bit 16 the
cell buffer's beat 0 macro and bit 17 its beat 1 macro.

Memory BIST
~~~~~~~~~~~

A run starts when BIST_CTRL's run bit goes from 0 to 1 at the falling edge of
TCK in Update-DR with at least one macro selected. A run bit that is already 1 when ``rst_n`` ends
starts nothing. The ``clk`` side then drops both enqueue readies, stops
giving grant-cell credits, starts no further request cell (a cell already on
the link completes its two beats) and waits until the grant buffer is empty
and every enqueue and grant-copy credit of every powered partition has
returned. It does not wait for request-cell credits, so a run takes about
800 cycles whatever the fabric does. Each partition then starts its engine
once its own input queues and bank pipelines are empty. It then runs March C-
(``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) on every
selected macro of a powered partition, with all-zero and all-one words, in
parallel, and sets done with a fail bit for each macro that read a wrong
word. Clearing the run bit, or entering Test-Logic-Reset (``tap_trst_n`` at
0 or five TCK cycles with TMS at 1), aborts a run; done is then set with the
fail bits found so far. Done and the fail bits hold until
the next run starts or ``rst_n``. When a run ends, finished or aborted, the
block runs the clear that follows a reset: banks, summaries, coalescers,
cell buffer pointers and the credits of the lanes between the top and the
partitions. Pending and outstanding bytes and waiting cells are lost, as at
a reset. The clear keeps both fabric credit counts, and only ``rst_n``
resets them. Traffic resumes after the clear. The ``clk`` side ignores BIST control while its synchronized copy of
``tap_trst_n`` is 0.

The results are also in ``BIST_STATUS`` on the register port, with done and
running at other bit positions than in the TAP's register. Done and running
are synchronized into ``tap_tck``, and the fail bits cross as a bus that is
final whenever done is seen at 1.

Block registers
---------------

``reg_addr[15:12]`` selects the target: 0 the top, 1 to 4 ``u_part0`` to
``u_part3``. Any other value is unmapped: a read returns 0 and a write is
ignored. Offsets are ``reg_addr[7:0]``; bits [11:8] must be 0 and otherwise
the address is unmapped. Registers not listed read 0.

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x5C460002
     - [31:16] block 0x5C46, [15:0] revision 2
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] PAIR_OFF: 1 turns the pair off, 0 turns it on
   * - 0x08
     - SIZE_THRESH
     - RW
     - 0x00000800
     - [27:0] a queue is eligible once its pending count is at least this;
       a new value applies to a queue from its next update
   * - 0x0C
     - AGE_THRESH
     - RW
     - 2
     - [3:0] a queue is eligible once it has been pending for this many sweep
       passes, at the visit after the one that brings its age to this value;
       0 makes every pending queue eligible
   * - 0x10
     - DRAIN_LIMIT
     - RW
     - 0x00001000
     - [19:0] cycles the sequencer waits for the pair to drain before it
       turns it off anyway; an idle pair drains in four cycles, so 0 or 1
       always sets ``PWR_STATUS[8]``
   * - 0x14
     - PWR_STATUS
     - RO, W1C
     - see text
     - [3:0] sequencer state, [4] pair on (clamps open), [8] drain time-out
       (sticky; write 1 to clear), [9] DROP_SEEN, a report dropped on either
       stream (sticky; write 1 to clear)
   * - 0x18
     - ENQ_ACCEPTED
     - RO
     - 0
     - reports accepted, wraps
   * - 0x1C
     - ENQ_DROPPED
     - RO
     - 0
     - reports accepted and dropped because their partition was draining or
       off, wraps
   * - 0x20
     - GNT_FORWARDED
     - RO
     - 0
     - grants sent west, wraps
   * - 0x24
     - CELLS_SENT
     - RO
     - 0
     - request cells sent, wraps
   * - 0x28
     - BIST_STATUS
     - RO
     - 0
     - [17:0] fail, [24] done, [25] running
   * - 0x2C
     - SCRATCH
     - RW
     - 0
     - no function

Sequencer states in PWR_STATUS[3:0]: 0 on, 1 drain, 2 clamp, 3 off-request,
4 off, 5 on-request, 6 reset hold, 7 clear wait. After ``rst_n`` the sequencer
powers the pair up from state 5, so PWR_STATUS reads 0x00000005 at first and
0x00000010 once the pair is on, with bit 9 also set if a report was dropped
meanwhile.

PWR_STATUS[9] (DROP_SEEN) is set at the end of every ``clk`` cycle in which
ENQ_DROPPED counts a report on either stream, and a write with bit 9 set
clears it in the cycle in which the write is decoded. A drop counted in that
cycle leaves DROP_SEEN set. Bit 8 is cleared one cycle later, so a time-out
in the write's own cycle is cleared and one in the next cycle is kept. At the
ports, a report for the pair that is accepted after ``reg_ack`` of the
clearing write rises, and dropped, always sets DROP_SEEN again, and for a
report accepted before that the outcome is free.
A read in the cycle of a drop returns the value from before the drop, as
ENQ_DROPPED does.

Revision 1 has no bit 9. Software that waits for an exact PWR_STATUS value,
such as 0x00000010 once the pair is on, must compare bits [4:0] on revision
2, because reports dropped from the start of a drain until the pair is on
again leave bit 9 set. The ID holds the block in [31:16] (0x5C46) and the
revision in [15:0]. The TAP's IDCODE is 0x10C20001 in both revisions.

.. list-table:: Partition registers (at 0x1000 for ``u_part0`` to 0x4000 for ``u_part3``)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - PEND_TOTAL
     - RO
     - 0
     - sum of the partition's pending counts, below 2\ :sup:`31` plus a few
       MB (see Partition limits)
   * - 0x04
     - EXCESS_BYTES
     - RO
     - 0
     - grant bytes above the outstanding count, saturates at 0xFFFFFFFF
   * - 0x08
     - EXCESS_GRANTS
     - RO
     - 0
     - updates that met a smaller outstanding count, saturates; grants of
       one queue that merge in the grant input queue count once
   * - 0x0C
     - REQ_COUNT
     - RO
     - 0
     - increments sent to the top, wraps
   * - 0x10
     - QSEL
     - RW
     - 0
     - [7:0] local queue index for the three registers below
   * - 0x14
     - QPEND
     - RO
     - 0
     - [27:0] pending count of queue QSEL
   * - 0x18
     - QOUTS
     - RO
     - 0
     - [31:0] outstanding count of queue QSEL
   * - 0x1C
     - QSTAMPS
     - RO
     - 0
     - [15:0] cycle stamp of the oldest unrequested enqueue, [31:16] cycle
       stamp of the last request
   * - 0x20
     - BIST_RESULT
     - RO
     - 0
     - [3:0] fail per macro, [4] done

QPEND, QOUTS and QSTAMPS are read from the bank macros through the bank
pipeline, between updates. A read that meets an update of the same queue in
the same cycle returns the value after that update.

Partition limits
~~~~~~~~~~~~~~~~

No pending or outstanding count saturates at the top of its field, and
every accepted byte is requested exactly once, in increments of at most
2\ :sup:`28` - 1 bytes. A partition holds reports back instead. While one of its queues has 2\ :sup:`27` bytes or more
pending, or 2\ :sup:`31` bytes or more outstanding, or its PEND_TOTAL is
2\ :sup:`31` or more, the partition adds no report of that queue's bank
(for PEND_TOTAL, of either bank). Requests still drain the counts. The
reports wait in the partition, and once its credits are out the block's
enqueue ready falls. A pending count therefore stays below 135,036,912
bytes and an outstanding count below 2\ :sup:`32`. These limits are reached
only when the fabric withholds request-cell credits or grants for a long
time: at two reports of 16,383 bytes a cycle on one queue, a pending count
reaches 2\ :sup:`27` after about 4,100 cycles without increments leaving.

Partition ports (``crg_part``)
------------------------------

All partition ports are on ``clk``, except scan. Every port is registered on
both sides of the partition edge. The lanes into the partition are credit
based, with the counters in the top; the increment lane out of it is credit
based, with the counter in the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the power sequencer
   * - ``enq0_valid``, ``enq1_valid``
     - in
     - 1
     - enqueue report
   * - ``enq0_data``, ``enq1_data``
     - in
     - 22
     - ``{lq[7:0], bytes[13:0]}``
   * - ``enq0_credit``, ``enq1_credit``
     - out
     - 1
     - one credit back; 13 credits per lane
   * - ``inc_valid``
     - out
     - 1
     - increment
   * - ``inc_data``
     - out
     - 36
     - ``{lq[7:0], bytes[27:0]}``
   * - ``inc_credit``
     - in
     - 1
     - one credit back from the top; 8 credits
   * - ``gin0_valid``, ``gin1_valid``
     - in
     - 1
     - grant copy
   * - ``gin0_data``, ``gin1_data``
     - in
     - 30
     - ``{lq[7:0], bytes[21:0]}``
   * - ``gin0_credit``, ``gin1_credit``
     - out
     - 1
     - one credit back; 8 credits per lane
   * - ``csr_req``
     - in
     - 1
     - one-cycle register request
   * - ``csr_wr``
     - in
     - 1
     - 1 for a write; sampled with ``csr_req``, free in other cycles
   * - ``csr_addr``
     - in
     - 8
     - register offset; sampled with ``csr_req``, free in other cycles
   * - ``csr_wdata``
     - in
     - 32
     - write data; sampled with ``csr_req``, free in other cycles
   * - ``csr_ack``
     - out
     - 1
     - one-cycle acknowledge, exactly one for each request
   * - ``csr_rdata``
     - out
     - 32
     - read data with ``csr_ack``
   * - ``cfg_size_thresh``
     - in
     - 28
     - SIZE_THRESH
   * - ``cfg_age_thresh``
     - in
     - 4
     - AGE_THRESH
   * - ``cfg_drain``
     - in
     - 1
     - 1 makes every pending queue eligible (both thresholds 0)
   * - ``stat_ready``
     - out
     - 1
     - 1 once the bank clear after a reset or BIST has finished
   * - ``stat_idle``
     - out
     - 1
     - 1 when the input queues, bank pipelines, coalescer and increment
       lane are empty and PEND_TOTAL is 0
   * - ``mbist_run``
     - in
     - 1
     - 1 runs March C- on the selected macros once the input queues and
       bank pipelines are empty; 0 aborts
   * - ``mbist_sel``
     - in
     - 4
     - macro select, numbered as in BIST_CTRL
   * - ``mbist_done``
     - out
     - 1
     - the run has finished or was aborted; keeps the previous run's value
       until the engine starts, once the input queues and bank pipelines are
       empty
   * - ``mbist_fail``
     - out
     - 4
     - fail per macro
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

The partition never sends an increment without a credit, and the top never
sends a report or grant copy without one. Requests meet on a partition's
resources as follows.

- An enqueue report and a grant copy of one queue in one cycle: the report
  updates the pending bank and the grant the outstanding bank, which are
  separate macros, so neither waits for the other.
- A request and an enqueue of one queue: the request rides on the enqueue's
  update. The old pending count leaves as the increment, and the new bytes
  stay pending with a fresh stamp.
- Two reports of one cycle for one queue merge into one update. Reports for
  a queue that already waits in the bank's input queue merge into its entry.
- A request and a grant of one queue on the outstanding bank share one update
  (the increment is added and the grant subtracted). Otherwise requests and
  grants alternate while both wait.
- An enqueue update that brings its queue to SIZE_THRESH, while the
  increment path has room, sends the whole count as the increment and leaves
  0, so the queue needs no request of its own. Each bank follows one such
  take at a time until it leaves the increment path, and enqueues of that
  queue meanwhile only add to its count.
- Enqueue updates go before requests, but a request that has waited 16
  cycles at the head of its bank's request queue, or 64 if the sweep found
  its queue by size, takes the next slot.
- Eligible queues of a bank are requested in turn, so a queue that is
  enqueued and requested in every cycle does not keep the other queues of
  its bank from being requested. The Sutlej-CRG specification gives the
  bound in its section Sweep.
- A register read of QPEND, QOUTS or QSTAMPS takes the next slot of its bank.
- A grant copy that arrives at a partition after a reset of that partition
  finds a count of 0 and is counted as excess.
- While ``rst_n`` of the partition is 0, and during the bank clear after it,
  no credit is returned and no increment is sent. The top holds its credit
  counters for that partition at their reset values and sends nothing on
  its lanes while the partition's ``stat_ready`` is 0.
