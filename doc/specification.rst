Sutlej-CRG specification
========================

Sutlej-CRG is the fabric credit request generator of the line card. It counts
the bytes enqueued in each of 1,024 virtual output queues (128 destinations by
8 classes), asks the fabric for exactly those bytes in request cells, and
subtracts the grants that come back. The ports, word formats and registers are
given in the Sutlej-CRG interface document, and you should read this
specification next to it.

The block is hardened in ASAP7 at 900 MHz as the top level ``sutlej_crg``. The
top holds four copies of one hardened partition, ``crg_part``, named
``u_part0`` to ``u_part3`` from west to east, and 18 SRAM macros in all. Each
partition owns 256 queues and holds four fakeregfile_128x64 macros. The top
routes enqueue reports, packs increments into cells, holds cells in two
fakeram7_64x256 macros while the fabric withholds credit, splits and merges
grants, and contains the register port, the power sequencer and the clamps.
``u_part2`` and ``u_part3`` (the pair) are on the switched rail VDD_SW, which
the chip's power controller turns off when the card runs at half fabric
capacity. Everything else is on VDD, and VSS is common.

Data flow
---------

A report moves through the block in seven steps.

1. Enqueue. Two 32-bit reports per cycle arrive on ``iqm_enq0`` and
   ``iqm_enq1``. The top registers them at the pins, decodes ``qid[9:8]`` and
   passes stream k to lane ``enqk`` of the owning partition, so one partition
   can take both reports of a cycle.
2. Accumulate. In the partition a report joins the input queue of its pending
   bank and is added to the queue's pending count by a read-modify-write (RMW)
   on the bank macro.
3. Sweep. The sweep reads the age and size summary of a window of queues every
   cycle and marks a queue eligible when its size or its age reaches its
   threshold.
4. Request. An eligible queue's pending count is read and cleared in one RMW.
   The count becomes an increment, which is added to the outstanding bank in a
   second RMW and then waits in the coalescer.
5. Pack. The top's packer takes up to one increment per partition per cycle
   and packs up to twelve into a 64-byte request cell, which waits in the cell
   buffer.
6. Send. With a fabric credit, a cell leaves east as two 256-bit beats. The
   link carries one cell every four cycles, and a cell that is not full is sent
   rather than let a start slot pass.
7. Grant. A 64-bit grant cell carries two grants. Both go west unchanged on
   ``iqm_gnt0`` and ``iqm_gnt1``, and a copy of each goes to the grant
   reconciler of its partition, which subtracts it from the outstanding count.

Queue numbering and banking
---------------------------

A queue number is ``{destination[6:0], class[2:0]}``. Partition n owns
destinations 32n to 32n+31, which are the queues whose ``qid[9:8]`` is n.
Inside the partition the local index is ``lq = {class[2:0],
destination[4:0]}``, the bank is ``lq[0]`` (``destination[0]``) and the row is
``{lq[7:5], lq[4:1]}``.

The bank is the destination's parity rather than the class's, so traffic of a
single class still spreads over both banks. Each partition therefore has four
banks: pending 0 and 1, and outstanding 0 and 1.

Throughput
----------

The block accepts two enqueue reports and two grants per cycle and sends one
two-beat request cell every four cycles. Every bank does at most one RMW per
cycle, so the enqueue rate depends on where each cycle's two reports fall.

=============================================  =====================  ===================================
Traffic                                        Accepted rate          Measured by
=============================================  =====================  ===================================
Each cycle's reports in different banks, or    two per cycle,         ``+test=workload``,
on one queue                                   sustained              ``+test=two_bank_rate``
                                                                      (``two_bank_enq_per_kcycle``,
                                                                      ``two_part_enq_per_kcycle``,
                                                                      ``two_bank_small_enq_per_kcycle``)
Each cycle's reports on random queues of bank  1,993.0 per kcycle     ``+test=two_bank_rate``
0 of two partitions, 1 to 16,383 bytes                                (``two_part_small_enq_per_kcycle``)
Every cycle's reports on two different         one per cycle or less  ``+test=same_bank``
queues of one bank                                                    (``same_bank_enq_per_kcycle``)
=============================================  =====================  ===================================

An enqueue that brings its queue to ``SIZE_THRESH`` takes the queue's
request in its own update (Bank read-modify-write pipeline), so a bank that
takes an enqueue in every cycle needs request slots only for queues that age
below ``SIZE_THRESH``. Reports of 16,000 to 16,383 bytes, each of which
reaches the reset ``SIZE_THRESH`` alone, are accepted at two per cycle on
both banks of one partition and on one bank of each of two partitions. With
reports of 1 to 16,383 bytes on one bank of each of two partitions, some
queues age below ``SIZE_THRESH`` and take slots of their own, and the rate
falls slightly below two per cycle (the second row). With the same reports
on both banks of one partition the partition's single increment path is the
limit, and requests wait for it rather than take enqueue slots.

The third rate is a property of one RMW port per bank and parity banking. The
bank's input queue absorbs a short burst, after which its credits run out and
the queue manager sees ready fall. The bank also owes requests their slots, so
the rate can fall slightly below one per cycle.

The average RMW load at full rate, with traffic spread over the queues, is
shown below. Two reports per cycle spread over eight pending banks give 0.25
enqueue updates per bank per cycle. Twelve increments every four cycles give
three requests per cycle, 0.375 per pending bank and 0.375 per outstanding
bank. Two grants per cycle give 0.25 per outstanding bank.

============  ===============================  =====
Bank          Updates per cycle                Load
============  ===============================  =====
Pending       0.25 enqueue + 0.375 request     0.625
Outstanding   0.375 request + 0.25 grant       0.625
============  ===============================  =====

The remaining 0.375 of each bank's cycles absorbs bursts and register reads.

The testbench measures the targets below.

======================  ==============  ==================
Figure                  Target          Measured by
======================  ==============  ==================
``enq_per_kcycle``      at least 2000   ``+test=workload``
``gnt_per_kcycle``      at least 2000   ``+test=workload``
``cell_per_kcycle``     at least 250    ``+test=workload``
``gnt_latency_cycles``  at most 10      ``+test=latency``
======================  ==============  ==================

Partition
---------

Bank input queues
~~~~~~~~~~~~~~~~~

The two pending banks share one input queue of 26 entries, each holding a
local queue index and an 18-bit byte sum. Up to two reports enter per cycle,
one from each lane. A report whose queue matches a waiting entry, or the other
report of the same cycle, merges into it and its credit is returned at once.
A report that takes a new entry keeps its credit until the entry issues to its
bank. Each lane returns at most one credit per cycle and keeps a small count
of credits still owed. Each bank issues its own entries oldest first.

A merged report gives its credit back at once, so the credits do not limit how
many reports an entry takes. An entry therefore stops taking merges once its
sum reaches 2\ :sup:`17` (bit 17 set), and a later report for its queue opens
a new entry. The largest sum is then 2\ :sup:`17` - 1 plus one cycle's two
reports of 16,383 bytes, 163,837 bytes, which fits in 18 bits. A queue can
thus have a closed entry and an open one waiting at the same time.

The two outstanding banks share a grant input queue of the same form and
16 entries, fed by the grant-copy lanes ``gin0`` and ``gin1``. Its sums have
26 bits and close at 2\ :sup:`25`, which leaves room for one cycle's two
22-bit grants.

Bank read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank is a fakeregfile_128x64 behind ``crg_regfile_wrap``. A pending
bank's word holds the count in bits [27:0] and a 16-bit cycle stamp in bits
[43:28], and an outstanding bank's word holds the count in bits [31:0] and
the stamp in bits [47:32]. On a pending bank the stamp is the cycle of the first enqueue into an empty queue,
and on an outstanding bank it is the cycle of the last request. The macro
registers its read data, and a read and a write of one row at one edge return
the old word.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - issue
     - The arbiter picks one operation. Its row and operands are registered
       and the row goes to the macro's read port. The row is compared with
       the row that the operation in cycle 1 writes at the same edge, and the
       result of the compare is registered.
   * - 1
     - execute
     - The read word is the forward register on a hit and the macro's read
       data otherwise. The new word passes the count adder (28 bits on a
       pending bank, 32 on an outstanding bank) to the write port and is
       written at the end of the cycle. The written word and row
       are also loaded into the forward register.

A write at the end of cycle 1 is in the array for every read at a later edge,
so only the operation that issues one cycle behind it can miss the write. The
one forward register covers exactly that case, which is why the pipeline has
no other bypass. Updates of one row may therefore issue in back-to-back
cycles. An operation that does not write (a register read) never causes a hit.

The execute stage is the bank's critical path. At SS it is the macro's
clock-to-output of 240 ps (with its 10% derate), the forward multiplexer
(40 ps), the adder (200 ps), wire (60 ps) and setup (55 ps), about 600 ps of
the 1,078 ps that remain after the setup uncertainty.

============  =========  ==========================================================
Bank          Operation  Effect
============  =========  ==========================================================
pending       ENQ        adds the bytes, and stamps the queue if its count was 0;
                         if the new count reaches ``SIZE_THRESH`` and the
                         increment FIFO has room, writes 0 and the new count
                         leaves as the increment (a take)
pending       REQ        writes 0, and the old count leaves as the increment
pending       ENQ+REQ    the old count leaves as the increment, and the report's
                         bytes become the new count with a fresh stamp
outstanding   ADD        adds the increment and stamps the request
outstanding   SUB        subtracts a grant, saturating at 0
outstanding   ADD+SUB    both on one row in one update
either        RD         register read, no write
either        CLR        writes 0, one row per cycle
============  =========  ==========================================================

After any reset, and after every memory BIST run, each bank writes 0 to its
128 rows before ``stat_ready`` rises, because a partition that was powered off
or a macro that BIST has run on holds random data. Nothing issues meanwhile.

The take is decided by the sign of the old count plus (bytes -
``SIZE_THRESH``), whose second operand is registered in the issue stage, so a
second adder beside the count adder decides it and the decision only gates
the write data. An ENQ claims its place in the increment FIFO in its execute
stage and gives it back a cycle later if it did not take. A take clears the
queue's in-flight bit, and a request of that queue still in the request FIFO
leaves it without an operation.

Each pending bank follows one take at a time, from the ENQ's issue until its
increment leaves the increment FIFO, or until its execute stage finds that it
did not take. Meanwhile an ENQ of the same queue adds its bytes without
taking, and the count leaves with the queue's next take or request. A queue
that is enqueued in every cycle therefore takes again only once its last take
has left, and the other queues of its bank still find room for their takes.

No pending or outstanding count saturates at the top of its field. Each
bank counts its rows whose count has its top bit
set (bit 27 on a pending bank, bit 31 on an outstanding bank), from the old
and new word of every write, and the bank clear restarts the count. A
pending bank issues no ENQ or ENQ+REQ while it or the outstanding bank of its
parity has such a row, or while ``PEND_TOTAL`` has bit 31 set. Requests still
drain the counts, the reports wait in the input queue, and the lanes and
then the readies stop by their credits. A pending count therefore stays
below 2\ :sup:`27` plus five reports' sums (135,036,912 bytes, the enqueue
that crosses and four decided before the hold acts), and ``PEND_TOTAL`` below
2\ :sup:`31` plus the input queue's 26 entries and a few cycles of reports.
Once an outstanding row's hold acts, the row gains at most its pending count
and the increments already on their way, eight in all, so it stays below
2\ :sup:`31` + 8 x 135,036,912, under 2\ :sup:`32`.

A grant larger than the outstanding count brings it to 0 and adds the
difference to ``EXCESS_BYTES`` and one to ``EXCESS_GRANTS``.

Pending arbiter
~~~~~~~~~~~~~~~

Each pending bank chooses one operation per cycle from the head of its input
queue, the head of its request FIFO (4 entries) and a register read.

1. A register read goes first.
2. If the request head's row matches any entry waiting in the input queue,
   that entry issues as ENQ+REQ, so a request rides on an enqueue of the same
   queue.
3. Otherwise, if the request head has waited 16 cycles, or 64 when the
   sweep pushed it because its queue reached ``SIZE_THRESH``, it issues as
   REQ. Such a queue can still be taken by its next enqueue, so it waits
   longer.
4. Otherwise the input queue's head issues as ENQ.
5. Otherwise a waiting request issues as REQ.

REQ and ENQ+REQ issue only while the increment FIFO to the outstanding bank
(4 entries) has room, counting increments still in the pipeline. An ENQ
takes its queue's count only while the FIFO has room, and not its last
place while the request head has waited its time. A request that reads a
count of 0 produces no increment. ENQ and ENQ+REQ stop while the bank holds
reports back (Bank read-modify-write pipeline).

``PEND_TOTAL`` rises by a report's bytes when it enters an input queue and
falls by an increment when the bank writes it out by REQ, ENQ+REQ or a take,
so it reaches 0 once every accepted byte has been requested.

Sweep
~~~~~

A per-queue summary in flops holds, for each of the 256 queues, whether its
pending count is non-zero, whether it has reached ``SIZE_THRESH``, its age in
sweep passes (4 bits, saturating at 15) and whether a request for it is in
flight. The summary is updated from the written word one cycle after the
pending write, so the sweep can see a stale summary for a cycle or two. The
in-flight bit keeps a queue from being requested twice.

The sweep visits W consecutive queues per cycle, where W is the parameter
``SWEEP_WIDTH`` of ``crg_part`` (16 by default, and 8, 16 or 32 accepted). It
revisits every queue within 256/W cycles, which is 32 cycles at W = 8 and
16 cycles at W = 16. At each visit it ages every non-empty queue of the window.
A queue is eligible when it is non-empty, has no request in flight, and has
reached either threshold, or when ``cfg_drain`` is 1. The age is tested as it
was before the visit, so a queue is eligible by age at the visit after the
one that brings its age to ``AGE_THRESH``. The sweep pushes at
most one eligible queue per bank per cycle into that bank's request FIFO and
sets its in-flight bit.

A window holds W/2 queues of each bank. The sweep searches them for an
eligible queue from a start position that moves on by one at every pass and
wraps at W/2, so in any W/2 passes each position is searched first once. A
queue that stays eligible is therefore pushed at one of its first W/2 visits,
within 128 cycles of becoming eligible at every width, unless its bank's
request FIFO is full at that visit. A queue passed over because the FIFO is
full is found on a later pass. The rotation matters when one queue is
enqueued every cycle: its requests ride on its enqueues, so it is eligible
again at every visit, and a fixed order would never reach the queues behind
it in the window.

The sweep is the part of the partition that scales with W. The top
instantiates ``crg_part`` without overriding it, so the hardened partition
sweeps 16 queues per cycle, as the requirements ask. With ``SIZE_THRESH`` out
of reach a lone report reaches its request cell within (``AGE_THRESH`` + 2)
x 16 cycles plus a fixed 30 cycles (``+test=sweep_width``).

Outstanding bank and grant reconciler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each outstanding bank chooses from its increment FIFO, its grant input queue
and a register read, with the register read first. If a waiting grant matches
the increment head's row, both issue as one ADD+SUB. Otherwise increments and
grants alternate while both wait. Two grants of one queue merge in the grant
input queue into one update.

An increment goes to the coalescer only after ADD has written it, so no
increment reaches the fabric before the outstanding count includes it.

Coalescer
~~~~~~~~~

The coalescer holds eight increments, each a local index and a 28-bit count, and
takes up to two new increments per cycle, one from each outstanding bank. An
increment for a queue that already waits merges into its entry, unless
either holds 2\ :sup:`27` bytes or more, in which case it takes an entry of
its own, so a merged count always fits in 28 bits. The oldest
entry leaves on the ``inc`` lane while the partition's increment credit
counter (8 after reset) is above 0.

Back-pressure runs upstream without loss. A full coalescer that cannot merge
stops the ADD operations, and a full increment FIFO then stops REQ and
ENQ+REQ on the pending bank.

Partition registers
~~~~~~~~~~~~~~~~~~~

The partition registers are listed in the interface document (Partition
registers). A request on ``csr_req`` is answered by exactly one ``csr_ack``
from a flop, and the top keeps at most one access in flight. ``QPEND``,
``QOUTS`` and ``QSTAMPS`` issue an RD operation to the bank of ``QSEL``'s
parity and answer when it completes.

Top
---

Enqueue router
~~~~~~~~~~~~~~

The router sits at the west end by the ``iqm_`` pins. Each stream has a pin
register and a skid buffer that holds the reports arriving while the
registered ready falls. Stream k always uses lane k. A report goes to lane
``enqk`` of the partition of its ``qid[9:8]`` while that lane's credit counter
is above 0, and stalls otherwise. From the start of a drain until the pair is
on again (sequencer states 1 to 7, which include the power-up after
``rst_n``), a report for the pair is accepted, counted in ``ENQ_DROPPED`` and
dropped, so the queue manager never waits for the pair. Each cycle in which a
drop is counted also sets the sticky bit ``PWR_STATUS[9]`` (``DROP_SEEN``).

Packer and request cells
~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps an increment FIFO of 8 entries per partition and returns an
``inc_credit`` pulse as each entry leaves. The packer takes up to one
increment per partition per cycle into a 12-slot cell under assembly. An
increment for a queue that already has a slot in that cell waits for the
next cell, and the other partitions' increments go on filling this one, so a
cell never holds two slots for one queue. Later increments of that queue
back up into the partition's coalescer, which merges them. The packer does not add
increments together, which keeps every slot written once and the packer's
loop free of adders. A cell is closed when it is full, or when the sender has
a credit and a free start slot and no closed cell is waiting. During a drain
an increment of the pair that waits for the next cell closes the cell at
once, so the drain never waits for a request-cell credit. The cell format
is given in the interface document (Word formats).

Cell buffer
~~~~~~~~~~~

Closed cells wait in the cell buffer, two fakeram7_64x256 macros behind
``crg_ram_wrap`` that hold beat 0 and beat 1 of 64 cells at one address. Both
beats are written in one cycle. The sender reads both beats in one cycle and
sends beat 0, then beat 1, with cell starts at least four cycles apart and
only while the request-cell credit count (0 after reset, at most 255) is above
0. The macros are single-port, so a read and a write cannot share a cycle. The
read goes first and the packer waits, which costs nothing at one cell every
four cycles.

Grant path
~~~~~~~~~~

The grant path starts at the ``fab_gnt`` pin register at the east end. Each
grant cell is written into the grant-cell buffer, 16 entries of flops, which
has two read pointers.

- The west pointer feeds the grant merger at the west end. Slot 0 goes to
  ``iqm_gnt0`` and slot 1 to ``iqm_gnt1``, each through a two-entry skid
  buffer beside the ``iqm_`` pins. Empty slots (0 bytes) are skipped. The
  west path never waits for a reconciler.
- The copy pointer sends each grant to lane ``gin0`` or ``gin1`` (by slot) of
  the partition of its ``qid[9:8]``, with 8 credits per lane per partition. A
  copy for a partition that is draining, off, clamped or in reset is dropped.

An entry is freed when both pointers have passed it, and each free sends one
``fab_gnt_credit`` pulse. After the clear that follows a reset, the block
sends 16 credit pulses, one per cycle. Because room is reserved in the buffer
for every credit issued, grants concentrated on one bank slow the fabric
through its credits, and no grant or copy is dropped.

Each skid buffer is made of the output register, which drives
``iqm_gntk_valid`` and ``iqm_gntk_data``, and one skid register. The merger
takes a grant from the buffer in every cycle in which its skid register is
empty. That take is the one signal that goes back to the buffer, and it comes
straight from the skid register's valid flop, so the queue manager's ready
reaches only the merger's own flops at the west end. While the ready is 1 or
the output register is empty, the output register loads the grant in the skid
register if there is one, and otherwise the grant that the buffer offers. A
grant taken while the port refuses goes into the skid register, and the take
falls at the next edge.

The buffer's west slot reaches the merger within the cycle in which it is
taken, so the round trip from the take to the grant is one cycle and one skid
entry covers it. Each lane therefore still passes one grant per cycle. A
register stage between the buffer and the merger, in either direction, would
lengthen the round trip by a cycle and need one more skid entry. The output
register holds 0 whenever it holds no grant. A grant that the queue manager
takes at one edge is counted in ``GNT_FORWARDED`` two edges later, after the
merger's take register and the counter's event register.

Without contention a grant takes four cycles from ``fab_gnt_valid`` to
``iqm_gntk_valid``: the ``fab_gnt`` pin register, the wire stage behind it,
the buffer entry and the merger's output register. A grant passes the skid
register only while its port refuses, so the skid adds no cycle without
contention. The limit is 10. Without contention means an empty grant-cell
buffer and both west readies at 1. Each west lane skips one empty slot a
cycle, so after one lane has stalled the other lane's next grant waits until
its pointer has passed the stalled lane's entries (12 cycles for 15 such
entries).

Register port
~~~~~~~~~~~~~

The register port crosses from ``reg_clk`` to ``clk`` by a four-phase
handshake. On the ``reg_clk`` side the pin registers capture ``reg_wr``,
``reg_addr`` and ``reg_wdata`` and hold them stable while the request level is
1. The request level crosses into ``clk`` through ``crg_sync2``. The ``clk``
side decodes ``reg_addr[15:12]``, performs the access on a top register or
sends ``csr_req`` to the partition and waits for ``csr_ack``, holds the read
data and raises its acknowledge level. That level crosses back through
``crg_sync2``. When the synchronized acknowledge rises, ``reg_rdata`` is
loaded from the held read data and ``reg_ack`` rises. Address, data and read
data are qualified crossings, stable whenever the level that qualifies them is
seen.

If the request level falls before the access is complete, which only
``reg_rst_n`` can cause, the ``clk`` side finishes the access without raising
its acknowledge and returns to idle. While it waits for a partition it marks
such an access abandoned, and the access then ends without an acknowledge
when the partition answers, even if the request has risen again for the next
access. The next access is decoded only after the abandoned one has ended.

Accesses to a partition are passed to it while the sequencer is on or
draining. An access to a partition that is off, clamped, in reset or still in
its bank clear is completed by the top, so a read returns 0 and a write is
ignored. The sequencer does not leave the drain while an access to the pair
is being decoded or is in flight, so the clamps never close on one and a
host access always completes.

The register map is given in the interface document (Block registers).

Credits
~~~~~~~

Every lane across the partition edge is credit-based, so no report, increment
or grant copy is dropped for lack of room. The top sends nothing on a
partition's lanes while that partition's ``stat_ready`` is 0.

A lane's round trip, from the cycle in which the top spends a credit to the
first cycle in which it can spend it again, is six cycles for ``u_part0``
and ``u_part1`` when the entry issues in the cycle after it is written. The
stages are the top's lane register, the partition edge register, the port
register, the queue entry, the credit register and the top's edge register.
The top's counter lets a returned credit be spent in the cycle in which it
arrives. The lanes to the pair have one more register each way, eight cycles
in all.

A lane with as many credits as its round trip carries one transfer per cycle
only while every entry issues at once, and a report that waits for its bank
holds its credit for longer. Under single-class traffic at full rate each
pending bank also serves requests, and reports then wait several cycles for
their bank. The enqueue lanes therefore have 13 credits each, which lets a
report wait seven cycles (five on the pair's lanes) before its lane stops.
The grant-copy lanes keep 8 credits.

====================  ==================  ============  ==========================================
Lane                  Counter             Credits       Room at the receiver
====================  ==================  ============  ==========================================
``enq0``, ``enq1``    top, per partition  13 per lane   input queue of 26 entries shared by the
                                                        two pending banks
``gin0``, ``gin1``    top, per partition  8 per lane    grant input queue of 16 entries shared
                                                        by the two outstanding banks
``inc``               partition           8             increment FIFO of 8 entries in the top
``fab_gnt``           fabric              16            grant-cell buffer of 16 entries
``fab_req``           top                 up to 255     set by the fabric
====================  ==================  ============  ==========================================

A partition's 26 enqueue credits (two lanes of 13) can all land in one bank,
which is why the two pending banks share one queue. Every entry holds exactly
one unreturned credit, that of the report that opened it, so the queue never
holds more entries than there are credits out and its 26 entries cannot
overflow. A report that merges, the second report of a cycle for the same
queue and a report of 0 bytes take no entry and return their credits at once.
The grant input queue follows the same argument with its 16 credits.

Power
-----

Domains and clamps
~~~~~~~~~~~~~~~~~~

PD_TOP (VDD) holds the top logic, the clamps, the sequencer, ``u_part0`` and
``u_part1``. PD_SW (VDD_SW) holds ``u_part2`` and ``u_part3``. The rails are at
one voltage, so there are no level shifters. The switch is outside the block,
and the UPF states both domains, the isolation and the external switch.

The clamps are AND gates on VDD behind ``crg_clamp``, placed in the top along
the strip's north edge under the pair's pins. They hold at 0 every valid,
ready, credit, acknowledge, ``stat_*`` output, BIST done and fail bit, and scan
output that comes from the pair. Their enable is 1 while the pair is on or
``scan_mode`` is 1. Data from the pair is only used under a clamped valid, so
in a four-state simulation with the pair's outputs unknown, nothing past the
clamps goes unknown.

Power sequencer
~~~~~~~~~~~~~~~

The power sequencer runs on ``clk`` in PD_TOP and turns the pair off and on
when you write ``CTRL.PAIR_OFF``. It samples ``CTRL.PAIR_OFF`` in states 0 and
4 only. The state is readable in ``PWR_STATUS[3:0]``.

.. list-table:: Sequencer states
   :header-rows: 1

   * - State
     - Name
     - Action
     - Leaves when
   * - 0
     - on
     - the pair is routed and its clamps are open
     - ``PAIR_OFF`` is 1
   * - 1
     - drain
     - stops routing, drops grant copies, passes register accesses to the
       pair, drives ``cfg_drain`` to the pair
     - the pair has drained, or ``DRAIN_LIMIT`` cycles have passed, and no
       register access to the pair is decoded or in flight
   * - 2
     - clamp
     - closes the clamps, turns the pair's clock gates off, asserts the
       pair's reset
     - 4 cycles have passed
   * - 3
     - off request
     - drops ``pwr_sw_req``
     - the synchronized ``pwr_sw_ack`` is 0
   * - 4
     - off
     - waits
     - ``PAIR_OFF`` is 0
   * - 5
     - on request
     - raises ``pwr_sw_req``
     - the synchronized ``pwr_sw_ack`` is 1
   * - 6
     - reset hold
     - opens the clock gates and holds the pair's reset
     - 16 cycles have passed
   * - 7
     - clear wait
     - releases the reset
     - 160 cycles have passed, then the clamps open and routing resumes

After ``rst_n`` the sequencer starts in state 5, so the pair is powered up and
reset as at any turn-on.

The drain is tested in two steps, because ``PEND_TOTAL`` counts a report only
once it enters an input queue. After routing stops, the sequencer first waits
until every enqueue and grant-copy credit of the pair has returned and no
register access to the pair is in flight. Only then does it test that the
pair's ``stat_idle`` is 1 (input queues, pipelines, coalescer and increment
lane empty and ``PEND_TOTAL`` 0) and that the top's increment FIFOs for the
pair are empty, so the pair's last increment is with the packer in PD_TOP. The
credit path from a queue entry back to the top is at least as long as the
``stat_idle`` path, so a ``stat_idle`` seen after the last credit reflects a
state after the last report entered.

If the drain has not finished after ``DRAIN_LIMIT`` cycles (4,096 after
reset), the sequencer sets the sticky time-out bit ``PWR_STATUS[8]`` and turns
the pair off anyway. The bytes still pending in the pair are then lost.

Grant copies to the pair stop at the start of the drain. While a partition's
reset is asserted, the top holds its credit counters and edge registers for
that partition at their reset values, so every power cycle starts with full
credits and no stale transfer. Grants for the pair's queues still go west
while the pair is off, and grants that arrive after it is back on for
requests made before it went off are counted as excess.

The clock is opened before the reset is released because every flop in the
partition resets synchronously and needs clock edges to see it.

``pwr_sw_req`` is the sequencer's request register ORed with ``scan_mode`` by
an always-on gate, and it is the one output not taken straight from a
register. While ``scan_mode`` is 1 the pair therefore stays powered whatever
the sequencer's flops hold during shift. You must power the pair before
``scan_mode`` rises.

Clocks, modes and crossings
---------------------------

===========  ========  ============  ========================================
Clock        Period    In ``shift``  Use
===========  ========  ============  ========================================
``clk``      1,111 ps  5.0 ns        core, 900 MHz at SS, 0.63 V, 100 C
``reg_clk``  4.0 ns    5.0 ns        register port, asynchronous to ``clk``
``tap_tck``  20 ns                   test access port, asynchronous
===========  ========  ============  ========================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock in every
mode, with 5% OCV. The constraints use ps and fF.

============  =============================================  =========================
Mode          Case analysis                                  Use
============  =============================================  =========================
``func``      ``scan_en`` 0, ``scan_mode`` 0, BIST select    normal traffic
              off, clamps open
``pair_off``  as ``func``, with the clamps closed and the    half capacity
              pair's clock gates off
``shift``     ``scan_en`` 1, ``scan_mode`` 1                 scan shift at 200 MHz
``mbist``     BIST select on at the macro wrappers           memory BIST at speed
============  =============================================  =========================

Each level below passes a two-flop synchronizer behind ``crg_sync2``. The
buses that a level qualifies are held stable while it is seen and cross
without one. Every crossing path carries a ``set_max_delay
-ignore_clock_latency`` of at most one ``clk`` period.

==========================  ============  =============  ==========================================
Level                       From          To             Qualifies
==========================  ============  =============  ==========================================
register request            ``reg_clk``   ``clk``        ``reg_wr``, ``reg_addr``, ``reg_wdata``
register acknowledge        ``clk``       ``reg_clk``    read data
BIST run                    ``tap_tck``   ``clk``        macro select, held stable while run is 1
BIST done and running       ``clk``       ``tap_tck``    fail bits, final whenever done is seen as 1
``tap_trst_n``              asynchronous  ``clk``
``pwr_sw_ack``              asynchronous  ``clk``
``rst_n``                   asynchronous  ``clk``
``reg_rst_n``               asynchronous  ``reg_clk``
==========================  ============  =============  ==========================================

Resets
------

``rst_n``, ``reg_rst_n`` and ``tap_trst_n`` are asynchronous inputs. ``rst_n``
and ``reg_rst_n`` pass a two-flop synchronizer in their own domain, and every
flop behind them resets synchronously, because ASAP7's scan flops have no
asynchronous reset. The TAP's flops are the exception and reset
asynchronously on ``tap_trst_n``. Each partition gets its reset from the
sequencer, which follows ``rst_n`` for all four and also resets the pair at
each power cycle. No port accepts a transfer while the logic behind it is in
reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n``
   The top's ``clk`` domain and all four partitions are reset. Pending and
   outstanding counts, waiting cells, grants in the buffer and every register
   return to their reset values. Both enqueue readies are 0 during the reset
   and the bank clear that follows it. After the clear the block sends 16
   grant-cell credits and counts request-cell credits from 0. The fabric must
   clear its own credit counts while ``rst_n`` is asserted. The sequencer
   restarts in state 5, so reports for the pair are dropped and counted
   until it reaches state 0. A register access in flight waits and is
   performed after the reset ends. A BIST run is aborted, and a run bit left at 1 in
   the TAP does not start a new run, because the ``clk`` side takes the run
   level it samples after the reset as already seen. The TAP and the
   ``reg_clk`` side are not reset.
``reg_rst_n``
   Only the ``reg_clk`` side of the register port is reset. ``reg_ack`` is 0
   and ``reg_req`` is ignored. An access in flight is abandoned, and a write
   in it may or may not take effect. The ``clk`` side finishes it without an
   acknowledge, and the first access after the reset is performed once that
   has happened. Traffic and registers are unaffected.
``tap_trst_n``
   The TAP enters Test-Logic-Reset with IDCODE selected and ``BIST_CTRL``
   cleared. The ``clk`` side ignores BIST control while its synchronized copy
   of the reset is 0. A BIST run in progress is aborted, done is set with the
   fail bits found so far, and the clear that follows a run discards the
   counts and waiting cells. Without a run, traffic is unaffected.
Partition reset
   The sequencer resets one partition of the pair at each power cycle. Its
   counts are lost, and the top holds that partition's credit counters and
   edge registers at their reset values, drops its grant copies and enqueue
   reports, and completes register accesses to it. Later grants for its lost
   requests are counted as excess.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

===============  ======================  =================================================
Reset            Minimum length          Clocks that must run
===============  ======================  =================================================
``rst_n``        16 ``clk`` cycles       ``clk``
``reg_rst_n``    8 ``reg_clk`` cycles    ``reg_clk``, and ``clk`` to finish an abandoned
                                         access
``tap_trst_n``   10 ``clk`` cycles       ``clk`` (``tap_tck`` may be stopped)
partition reset  16 ``clk`` cycles       ``clk`` through the opened gate (the sequencer
                                         holds it)
===============  ======================  =================================================

``rst_n``. The top's flops see the reset 3 cycles after ``rst_n`` falls
(1 cycle of sampling and 2 in the synchronizer). A partition's flops see it
within 8 cycles, after 1 more cycle in the sequencer that drives the partition
resets, the 2 edge registers and up to 2 fan-out stages inside the partition.
A partition can therefore still launch a transfer in cycle 7, which passes the
two edge registers and reaches the top's logic in cycle 9. The top must still
be in reset then, so ``rst_n`` must last at least 7 cycles, and every flop
must see at least one edge in reset. 16 cycles covers both with more than
twice the need. The release passes the same stages, so the top leaves reset
up to 5 cycles before a partition, and it sends nothing to a partition until
it sees that partition's ``stat_ready``.

``reg_rst_n``. The ``reg_clk`` side drops its request level after 1 cycle of
sampling, 2 in the synchronizer and 1 edge in reset, 4 cycles in all. The
``clk`` side sees the request fall within 3 ``clk`` cycles (3.3 ns), one
``reg_clk`` cycle, and drops its acknowledge if it was raised, or marks the
access abandoned if it still waits for a partition, so that the access ends
without an acknowledge however long the partition takes. That level
needs 2 more cycles through the acknowledge synchronizer, so at the release
the ``reg_clk`` side sees the ``clk`` side's true level and cannot take a
stale acknowledge for a new access. The sum is 7 cycles, and 8 leaves one
cycle of margin. The request also stays low for at least 4 ``reg_clk`` cycles
(16 ns), which the ``clk`` side cannot miss.

``tap_trst_n``. The TAP's flops reset at once and need no ``tap_tck``. The
length is set by the ``clk`` side. It sees the reset after 1 cycle of sampling
and 2 in the synchronizer, and its BIST controller then drops ``mbist_run``
(1 cycle), which reaches the partitions' engines through the two edge
registers (2 cycles). The engines stop and return the macros to the bank
logic (1 cycle), and their done and fail bits come back through the two edge
registers (2 cycles) to be registered by the controller (1 cycle). After 10
cycles an aborted run has fully stopped and reported, so the TAP leaves reset
with the ``clk`` side idle.

Partition reset. When the gate opens in state 6, the clock reaches the
partition after the gate's enable register (1 cycle), and the reset passes
the sequencer, the two edge registers and up to two fan-out stages
(5 cycles). 16 cycles gives every flop of the partition more than eight edges
in reset. State 7 then waits 160 cycles, longer than the 128-row bank clear
and its pipeline and edge stages. The top sends nothing on a partition's
lanes while its ``stat_ready`` is 0, and completes register accesses to a
partition itself until the partition's first ``stat_ready`` after its reset,
so a clear that took longer would still lose nothing.

The testbench asserts each reset at its minimum length, alone in mid-traffic
(``+test=resets``), in each cycle of a register transfer
(``+test=reset_transfer``) and all together from a random state
(``+test=random_start``).

Test
----

Scan
~~~~

Scan uses ASAP7's SDFH flops. An odb script swaps them in at floorplan, and
placement stitches the chains after global placement in placement order. Once
the clock tree is built, each chain keeps its flops and ports and is ordered
again by clock arrival, in 5 ps bins from the latest to the earliest, each
bin in placement order, so that no link's capturing flop is clocked more
than 5 ps after its launching flop. Clock
gates are ICGx1 behind ``crg_icg`` with SE tied to ``scan_en``. Shift runs at
200 MHz on ``clk`` and ``reg_clk``. The scan ports are declared in the RTL.

===========  ===========  ===============================================================
Chains       Level        Contents
===========  ===========  ===============================================================
4p to 4p+3   ``u_partp``  the partition's four chains, about a quarter of its flops each
16           top          the top's ``clk`` flops, the sequencer and clamp enables included
17           top          the top's ``reg_clk`` flops
===========  ===========  ===============================================================

The pair's chains run through the clamps straight to ``scan_out`` and never
through an always-on chain, so a chain of one domain never depends on the
other. The clamps are held open while ``scan_mode`` is 1, because the
sequencer's flops, which drive the clamp enables, take chain data during shift.

The TAP's flops stay off the chains. ``tap_trst_n`` is asserted with
``tap_tck`` stopped, so these flops need an asynchronous reset, and ASAP7's
scan flops have none. They use DFFASRHQNx1 behind ``crg_tap_flop``.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions given in the interface document (Test access port). ``tap_tdo``
is driven from a flop on the falling edge of ``tap_tck``. ``BIST_CTRL``'s run
bit crosses into ``clk`` as a level, and the macro select is held stable while
run is 1. The instruction register and ``BIST_CTRL`` are flops on the falling
edge of ``tap_tck``, which load in Update-IR and Update-DR. At the falling
edge in Test-Logic-Reset the instruction becomes IDCODE and ``BIST_CTRL`` is
cleared, and ``tap_trst_n`` clears both at once, so entry by TMS also aborts a
run. The ``clk`` side sees the run level fall within 3
cycles, sets done with the fail bits found so far and runs the clear.

Memory BIST
~~~~~~~~~~~

March C- runs at speed on ``clk``, with one engine in each partition for its
four macros and one in the top for the two cell buffer macros. A partition
engine tests its selected macros in parallel, each with its own compare and
fail bit. A 1R1W macro can read and write in one cycle, and a read in cycle k
is compared in cycle k+1. The top's macros are single-port, so a read and a
write take separate cycles. The wrappers' BIST select switches the macro pins
to the engine, and mode ``mbist`` sets case analysis on that select.

A run starts on a rising edge of the synchronized run level with at least one
macro selected. The ``clk`` side drops both enqueue readies, stops giving
grant-cell credits and stops the packer and the sender. From the cycle in
which it sees the run level rise, the packer closes no cell and the sender
starts none, and a cell already on the link completes its two beats. It raises
``mbist_run`` to the powered partitions once the grant-cell buffer is empty
and every enqueue and grant-copy credit of every powered partition has
returned, and its own engine starts at the same time. A partition's engine
starts once its own input queues and bank pipelines are empty. Increments
still in a coalescer or an increment FIFO, and cells in the cell buffer, are
discarded by the clear that follows the run. The run waits neither for
request-cell credits nor for the coalescers, so it ends about 800 cycles
after the run bit rises whatever the fabric does. Selected macros of a
partition that is off report no failure. When the run ends, finished or
aborted, the block runs the clear that follows a reset (banks, summaries,
queues, coalescers, increment FIFOs, packer, cell buffer pointers and the
credits of the lanes to the partitions), and traffic resumes. The clear
keeps the request-cell and grant-cell credit counts, which only ``rst_n``
resets.

Protocol models
---------------

.. include:: protocol_models.rst

Floorplan
---------

Die and partition sizes
~~~~~~~~~~~~~~~~~~~~~~~

The die is about 3:1. The four partitions stand in a row along the north with
10 um channels between them (the limit is 12 um), and the top's strip runs
along the south and carries the east-west traffic, which cannot cross a
partition on M7 alone.

A partition's area follows from synthesis at 54% utilization, counted with the
macros as in the placer's report:

.. math::

   A_p = \frac{A_{cells} + A_{macros}}{0.54}, \qquad
   A_{macros} = 4 \times 8.36 \times 33.6 = 1{,}124\ \mu m^2

Its width w then follows from the die's aspect. The die has a 5 um margin at
its north, east and west edges, and 4 um between the row of partitions and the
strip, which gives the top a channel on its low layers under the partition
pins. The die is then 4w + 40 um wide and h + 61 um tall, where h =
A\ :sub:`p`/w and 52 um of the height is the strip. Setting the width to three
times the height gives

.. math::

   4w^2 - 143\,w - 3A_p = 0

The plan's first estimate of the partition was 25,000 instances and
3,300 um\ :sup:`2` of cells, which gave a partition of about 100 x 82 um and a
die of about 440 x 143 um. The synthesized partition is larger (see the run
record Partition floorplan), so the sizes below come from its cell area,
raised by the scan swap and by the 2% that placement adds. The flow solves
the equation above with the partition's own margin written out, and rounds
the width to the site and the height to the row. The die found so is held
in later releases, so that the top keeps its outline, pins and bumps. The
partition's margin is one row (0.27 um), where it was four, so that its core
holds the larger netlist of the count limits and the request take near the
utilization target.

================  =======================  ==========================================
Item              Value                    Derivation
================  =======================  ==========================================
Partition cells   6,329 um\ :sup:`2`       5,753 um\ :sup:`2` synthesized, with scan
                                           swap and placement growth
Partition core    13,802 um\ :sup:`2`      (6,329 + 1,124) / 0.54
Partition die     123.066 x 116.370 um     core 122.526 x 115.830 um and its margin
Strip height      52.11 um                 cell buffer macro of 46.8 um and 2.6 um of
                                           halo at each side, in whole rows
Die               532.278 x 178.610 um     4 x 123.066 + 3 x 10 + 10, and
                                           5 + 116.370 + 4 + 52.11 + 1.08
Aspect            2.98:1
================  =======================  ==========================================

The macros of a partition stand upright (8.36 um wide, 33.6 um tall) for this
reason. Turned so that their pins face south, each would be 33.6 um wide, the
four of them at least 134 um with their gaps, and a trial placement of that
floorplan gave a partition 143 um wide and a die of about 612 x 150 um, about
4:1.

===============  ===============================================  ===========  ==============
Edge             Ports                                            Signal pins  Length
===============  ===============================================  ===========  ==============
west             ``iqm_``                                         136          52 um of strip
east             ``fab_``                                         324          52 um of strip
south            ``reg_``, ``tap_``, scan, ``pwr_``, ``clk``,     132          532 um
                 ``rst_n``
partition south  every partition port                             about 280    123 um
===============  ===============================================  ===========  ==============

The block's pins lie along the strip, because the top cannot use M1 to M6
over a partition. The 324 ``fab_`` pins on 52 um need one pin every 0.16 um,
which the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch)
provide with room to spare. The partition's pins lie on its south edge on M3
and M5, one every 0.324 um, with its clock pin at the middle of that edge.

Placement
~~~~~~~~~

In the top, the enqueue router and the grant merger sit at the west end by
the ``iqm_`` pins. The packer, the cell buffer macros and the grant splitter
sit at the east end by the ``fab_`` pins. The eastern cell buffer macro
stands in R0 and the western one is mirrored (MY), so that both pin edges
face a column between them that holds the packer, the cell buffer logic and
the grant buffer, sized from their cell area at 55% density. The macros fill
the strip's height, and over a macro only M6 runs east and west (about 465
tracks after the global router's adjustment), so only the ``fab_`` nets,
about 330, cross the eastern macro on their way to the port column. The register port, TAP and sequencer sit in the middle
of the south edge, and the clamps along the strip's north edge under the
pair's pins. The edge registers of each partition lane lie along the strip's
north edge under that partition's pins.

In a partition the four macros stand upright along the north edge in two
pairs, each holding the pending and the outstanding bank of one parity. The
west macro of a pair is mirrored (MY), so its pin edge faces east toward the
west pin edge of the other (R0), and a column of that parity's bank logic
lies between them, with room there for hold buffers. The
increment path from the pending to the outstanding bank then stays inside
the column. The summary flops and the sweep fill the middle, and the port
logic lies along the south edge.

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk along the strip
drives the top's own sinks and, through one always-on clock gate per
partition, each partition's clock pin. The gates of ``u_part0`` and
``u_part1`` are always enabled, and the sequencer turns those of the pair
off. The trunk to ``u_part2`` and ``u_part3`` runs under the VDD_SW region,
whose via stacks and clamps crowd the top's tracks, so it runs along the
middle of the strip, clear of the clamp row at the strip's north edge. The
farthest partitions, ``u_part0`` and ``u_part3``, are equally far from the
clock pin and set the trunk's length.

The top's own sinks (port registers, edge registers and the cell buffer
macros) are balanced to the partitions' sinks at one common target, so that
the edge registers on both sides of a partition edge are clocked together and
neither direction needs mass hold buffering or loses time.

=========================================  ============  ======
Figure                                     Target        Limit
=========================================  ============  ======
Partition tree, clock pin to sink          250 ps        350 ps
Trunk, block pin to partition clock pin    about 200 ps  345 ps
Any sink, from the block pin               about 450 ps  595 ps
Skew within a partition                                  80 ps
Skew across the block                                    100 ps
Port registers from the mean arrival                     55 ps
=========================================  ============  ======

The plan gave the trunk 245 ps, the block's 595 ps less the partition's
350 ps limit. The partition's tree came out at 178 ps at SS, so the trunk's
budget is derived again from the tree's 250 ps target: 595 - 250 = 345 ps.
Both insertion limits still hold on their own, the partition's 350 ps from its
clock pin and the block's 595 ps from the block pin. The delay buffers that
balance the partitions to the top's sinks lie on the trunk, which is why it
needs the room. Keeping port registers within 55 ps of the mean arrival loses
no port more than 5% of the period. Flat timing checks the arrivals on both
sides of every partition edge.

The partition's tree is built from LVT buffers with leaves of at most 14
flops within 30 um, which keeps clock slews under 60 ps at TT. The bank
macros are taken off the tree while it is built, and each macro clock pin
then gets a BUFx12f of its own beside it, fed from the input of the nearest
flop leaf. The macro is thus clocked at the depth of the flops around it,
and its 25 fF pins slow no flop's edge. Every flop and macro clock pin hangs
on a leaf net, one that drives no buffer, inverter or clock gate. A sink that
the tree builder leaves on a branch net is moved to the nearest leaf that
the branch net drives, because it would be clocked a buffer's delay early.

At the top, each partition gate is placed at its partition's clock pin and
the top's own tree is built without the gates, which then join the clock
port's net. The top's own tree is then evened out at SS in three steps.

1. A leaf whose sinks lie more than 40 um apart is split, and each distant
   group of sinks gets a copy of the leaf buffer at its middle. A wire buffer
   that repair put on the leaf's net is taken out first, so that its loads
   are grouped where they stand.
2. A leaf more than 10 ps after the 98th percentile of the leaves is fed from
   its driver's input, one level higher.
3. Every leaf more than 40 ps before that percentile gets a chain of BUFx2
   delay buffers ahead of it.

The partition's earliest and latest sinks are read from its slow timing view
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the middle of that
window is aimed at the mean arrival of the top's sinks. Strong buffers at
the top's root or BUFx2 delay buffers at a partition's gate, whichever side
is earlier, bring the two within 10 ps. All arrivals in these steps are read
at SS, the corner at which the limits are set.

Hold repair
~~~~~~~~~~~

Hold is repaired at FF in every mode, after the tree on placement estimates
and after global route on the global routes. The margins come from the hold
buffer census of release 1.1 (run record Hold buffers of release 1.1), which
compared the flow's estimates with sign-off's slack at the end of every hold
buffer chain.

==========================  ===============  ===============  ========================================
Repair                      Partition        Top              Derivation
==========================  ===============  ===============  ========================================
After the tree              0 ps             0 ps             placement estimates read hold 5 to 33 ps
                                                              worse than sign-off (median by class)
After global route          10 ps            8 ps             estimates within 8.3 ps (partition) and
                                                              14.4 ps (top) of sign-off, and no chain
                                                              end of release 1.1 missed by over 1 ps
                                                              at 8 ps; the partition adds the 4 ps by
                                                              which flat timing reads it worse
ECO on extracted wires      5 ps             2 ps             swaps to RVT on the last misses
==========================  ===============  ===============  ========================================

The repair offers one buffer at a time, the kit's HB4xp67 and then HB2xp67 in
RVT without breaking setup, and last an LVT BUFx2 that may. At FF an RVT
HB4xp67 gives about 40 ps, three times an LVT BUFx2, for 1.4 times its area
and a twenty-fifth of its leakage. The platform bars the kit's hold buffers
with every xp cell, whose narrow footprints crowd pin access, but HB2xp67 to
HB4xp67 are 5 to 7 sites wide with BUFx2's pin shapes.

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made
in the metal and via layers alone. Placement adds them after global
placement, in clusters that each hold the whole mix of the level.

================  ====================  =====  ===============================================
Kind              Cell                  Count  Serves
================  ====================  =====  ===============================================
Inverter          INVx1                 3      inversion, and the inputs of a decode taken
                                               from register QN pins
Buffer            BUFx2                 1      buffering, or delay on a short patched path
NAND2, NOR2       NAND2x1, NOR2x1       2, 2   decodes and small AND-OR terms
NAND3, NOR3       NAND3x1, NOR3x1       1, 1   decodes
AND4              AND4x1                2      wide decodes, such as a register address
AOI21, OAI21      AOI21x1, OAI21x1      1, 1   set and clear terms of a sticky bit
AOI22, OAI22      AOI22x1, OAI22x1      1, 1   AND-OR and OR-AND terms
AO22              AO22x1                1      a mux, with an inverter for the select
XOR2, XNOR2       XOR2x1, XNOR2x1       1, 1   compares and parity
Tie-high, -low    TIEHIx1, TIELOx1      1, 1   constants
Scan flop         SDFHx1                1      a new register of the ``clk`` domain
Async flop (top)  DFFASRHQNx1           1      a new register of the TAP's kind
================  ====================  =====  ===============================================

The mix was sized from a register decode, the most common late change. The
new register of revision 2, with its read and clear decoded from a 14-bit
address, maps to 26 of these gates (five AND4, six NAND2 and nine inverters
among them), which three or four clusters can give. Every cell is RVT. A spare gate leaks about a
tenth of its LVT twin (NAND2x1 101 pW against 975 pW at TT, SDFHx1 220 pW
against 2,098 pW), and a patched path is a register-to-register path that can
spend the extra delay.

Each cluster has a tie-low cell of its own, on which every spare input and
each flop's data input sit, and at the top a tie-high cell for the async
flop's SET and RESET pins. Spare outputs are open. The gates and ties carry
dont_touch, so that no repair sizes or removes them, while the flops do not,
because the clock tree builder stops at a dont_touch sink.

The scan flop's clock is on the ``clk`` tree and the flop is stitched into the
chains like any other, so its clock arrival is balanced and it shifts with its
chain. A change that uses it rewires only D and the loads of QN, and the new
register is scan-tested. A spare flop on the tree costs clock power: the 20
of the partition and 36 of the top are 0.3% and 0.7% of their levels' flops.
The async flop's clock stays on the cluster's tie-low cell and the flop is on
no chain, so that the ``tap_tck`` tree stays in the TAP's corner. A change
that uses it must also join its clock pin to a leaf net of the tree it needs,
and check that tree's skew on the extracted layout.

=========  ========  ===========  ===========  ===============
Level      Clusters  Spare cells  Spare flops  Cells a cluster
=========  ========  ===========  ===========  ===============
Partition  20        460          20           23
Top        36        900          72           25
=========  ========  ===========  ===========  ===============

The rows' bounding box is cut into squares of about 30 um (24.2 x 28.6 um in
the partition, 29.4 x 26.1 um in the top's strip). The partition's pitch is
30 um rather than the top's 31, because at 31 its top band of squares fell
on the bank macros, and 12 cells between them lay up to 25.9 um from a
cluster. A square whose rows cover
at least a twentieth of it takes one cluster, at the row point nearest its
centre, so that every standard cell lies within about 25 um of a full
cluster. ``make check-spares`` measures it on the final layouts.

An ECO uses a spare by lifting its dont_touch, moving each used input from
the tie net to the patch's net and giving the output a new net, and then
setting dont_touch again. No cell is added, removed or moved, so fill, taps
and the power grid stay as they are, and only the changed nets are routed.
The ECO script of revision 2 maps its logic to the spare kinds and takes,
for each gate, the nearest free spare of its kind.

Power grid and IR drop
----------------------

A partition has M1 and M2 rails and M5 and M6 straps, with its VDD and VSS
pins on M6. The top has the same low grid in its own area, and carries power
on M8 (horizontal) and M9 (vertical) to bumps on the 50 um array. Via stacks
from M8 land on the partitions' M6 straps. Each rail has its own straps and
bumps, and the VDD_SW straps cover only ``u_part2`` and ``u_part3``.

The limit is 3% static drop per rail (VDD, VDD_SW, VSS) at 1.25 times
full-load power. Static drop scales with current, so this is 2.4% at the
workload's power, which is what sign-off measures. The drops of the two
levels add, so the 2.4% is shared out as follows.

==========  ====
Share       Drop
==========  ====
Partition   0.4%
Top         1.9%
Spare       0.1%
==========  ====

Each fakeregfile_128x64 counts 3 mW and each fakeram7_64x256 5 mW. A cell
buffer macro thus draws 5 mW over 33.25 x 46.8 um, about 3 W/mm\ :sup:`2`.
The 50 um array gives 44 bump sites (11 by 4) over the die. VSS takes every
other site, on the checkerboard whose column and row add up to an even
number, the VDD_SW sites lie over the pair, and the rest go to VDD, with a
VDD site among the two nearest each cell buffer macro. Each bump is fed over
its pad's area on M8 and M9 straps of 1.8 um (the rule deck allows at most
2 um), which ``signoff/sutlej_crg.bumps.toml`` gives sign-off as points on
the M9 straps under each pad (``make bumps`` writes it from the floorplan).
Over the partitions, M7 straps every 2.7 um land on the partition's M6 pins.

A partition's grid crosses each bank macro with pairs of 0.12 um M5 straps
every 0.96 um, twice as dense as the core's. The grid is sized for about
8 mW a macro (its Liberty's 5 mW and the 3 mW above), more than the IR check
counts, because the current enters through supply bars only 96 nm wide.
The straps keep the core's width because the kit's via rule for 0.216 um
straps fills the 96 nm bar with an M4 enclosure four times the minimum width,
which the rule M4.W.3 forbids. The core's M5 straps stand every 2.7 um, which
shortens the rails that end at a macro's halo. Such a rail is fed from one
side only, so the two clock buffers of a bank macro, which stand beside its
clock pins, are placed four rows apart, each on rails of its own.

IR is first run on the floorplan grid of each level (``make ir-top``).
``make check-ir`` then adds the two levels' drops per rail at 1.25 times the
sustained full load: the top's drop at each partition's landings and the
partition's own drop from its pins, and it draws a map of each rail.

The load is the power of the testbench's workload run (``+test=workload``).
``make activity`` runs it on the RTL under Verilator and writes a SAIF of the
design over its 8,000-cycle measurement window, through a module that is
bound into the bench only for this run. The check annotates each level's
final netlist by flop instance name, since synthesis keeps the RTL's
register names. Flops of registers that the netlist numbers differently
(vectors with a low bit other than 0, and the input queues' unpacked arrays)
take the mean of their register's bits. The timer propagates the activity to
every other pin. The check fails when the SAIF is missing or empty, holds
nothing under the level's scope, or matches fewer than 95% of a level's
flops.

=========  =====  ============  ===================  ===========
Level      Flops  By their bit  By register's mean   Input ports
=========  =====  ============  ===================  ===========
Partition  6,203  4,862         1,341                196
Top        5,024  4,996         28                   210
=========  =====  ============  ===================  ===========

Each partition copy has its own activity, and the copies' power differs by
0.2% at most, so the partition's own analysis takes the busiest
(``u_part1``). Each fakeregfile_128x64 counts exactly 3 mW and each
fakeram7_64x256 5 mW. The solver adds a power set on an instance to the
timer's power of that instance, so each macro is set to its load less the
timer's power.

On the layouts of release 1.2 a partition draws 29.1 mW at the workload
(50.9 mW of cells at the timer's default activity), and the top's own cells
20.1 mW (42.7 mW). The drops at 1.25 times the workload's power, both levels
added, are VDD 0.72%, VDD_SW 0.50% (at ``u_part2``, 0.17% in the top and
0.33% in the partition) and VSS 0.65%, against 3% on each rail (``make
check-ir``).

Port budgets
------------

A port budget is the block's share of the cycle, so the external delay is the
period minus the budget. Budgets count from a reference register of the port's
clock, chosen at each corner among the top's own registers with the partitions
and macros left out. Each register's clock arrival is taken midway between its
early and late value, and the register nearest the mean of these arrivals is
the reference, which flat timing across the partitions uses as well. Every
functional top port is registered next to its pin, every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.

=================================  =====  ===========  ===============  ===============
Ports                              Side   Clock        Budget           External delay
=================================  =====  ===========  ===============  ===============
``iqm_``                           west   ``clk``      450 ps           661 ps
``fab_``                           east   ``clk``      560 ps           551 ps
``reg_``                           south  ``reg_clk``  1.6 ns           2.4 ns
any other, and all in ``shift``    south  its clock    half the period  half the period
=================================  =====  ===========  ===============  ===============

The budgets assume that a port's first or last flop stands beside its pins.
For every functional port the RTL puts that flop in the unit beside its
pins: the router and the merger for ``iqm_``, the cell buffer and the grant
buffer's pin and credit registers for ``fab_``, the register port for
``reg_``, the TAP for ``tap_`` and the sequencer and its synchronizer for
``pwr_``. ``rst_n`` and ``reg_rst_n`` are taken by synchronizers beside their
pins, and ``tap_trst_n`` by the TAP's flops and a synchronizer. The ports
below are the exceptions, whose path from the pin to the first flop, or from
the last flop to the pin, crosses the strip.

.. list-table:: Ports whose path crosses the strip
   :header-rows: 1

   * - Port
     - Path
     - Problem
   * - ``scan_en``
     - from the middle of the south edge to the enable of each partition's
       clock gate, which stands at that partition's clock pin, to every
       partition and to the top's scan flops along the whole strip
     - No. Every mode holds it constant, and it changes only between shift
       and capture, at the 200 MHz scan clock.
   * - ``scan_mode``
     - to the clamp enables under the pair's pins, to the OR gate of
       ``pwr_sw_req`` and to every partition
     - No. Every mode holds it constant.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - straight between the pins and the ends of each partition's chains,
       with no flop in the top, about 200 um to ``u_part0`` and ``u_part3``,
       and through the clamps for the pair
     - Not in ``shift``, which gives them half of the 5 ns period. In
       ``func`` they keep half of the 1,111 ps period over the same wire and
       have the least margin of the block's outputs, although nothing uses
       them in ``func``.

The partition's port budgets are derived from the top's floorplan. Every
partition port is registered on both sides of the edge. The top's edge
registers lie along the strip's north edge 10 to 30 um from the partition
pins, and the partition's port registers lie along its south edge next to its
pins. A path across the edge therefore holds a clock-to-output (about 55 ps at
SS), one buffer and up to 30 um of wire in the top (about 40 ps), the wire
and one or two hold buffers inside the partition (about 60 ps) and a setup
time (about 45 ps). That is about 200 ps of the 1,078 ps left after the setup
uncertainty.

The partition's share of every functional port is 40% of the period (444 ps),
so its input and output external delays are 60% (667 ps), with a minimum of 0.
Inside the partition an input path needs about 105 ps and an output path about
110 ps of the 444 ps. The top keeps 1,111 - 444 - 33 - 100 = 534 ps for its
side after uncertainty and the block's skew, against about 95 ps needed. Each
side can therefore be closed alone with more than twice its need in hand.
``rst_n`` and the scan ports keep half the period, because the reset fans out
to every register of the partition and the scan ports are static in ``func``.
Every port has half the period in ``shift``. Because the minimum external
delay is 0, the partition repairs hold as if its inputs changed at the clock
edge, and the top is timed against the clock-to-output that the partition's
own views give.

Sizes and limits
----------------

=====================  ======================  ===================  ================
Item                   Plan                    Limit                Final
=====================  ======================  ===================  ================
Partition cells        about 25,000 instances  ``cells`` 50,000     45,540
Top cells of its own   about 15,000 instances  ``cells`` 30,000     29,978
Partition utilization  54%                                          55.0%
SLVT share                                     32% of instances     7.3% and 0.0%
Partition routing      signals M2 to M6        supplies up to M6
Top routing            signals up to M7        supplies up to M9
=====================  ======================  ===================  ================

The final counts are the standard cells of the final netlists, without taps,
fill and the macros. Sign-off's size check holds the synthesized netlist
(45,118 cells in the partition and 26,968 in the top) to 1.5 times the
``cells`` setting of each level's limits. The tables
below count each level's cells by unit, as ``make cell-table
CELL_TABLE_FLAGS=--rst`` prints them from the layouts of release 1.2, built
by the scripts of commit ``06cce66`` in its clean sign-off run.
A flop, a macro or another named cell belongs to the unit of its instance
name. Synthesis leaves most logic unnamed, and each unnamed cell is counted
with the unit that owns most of the flops, macro pins and output ports in its
fanout cone. The cells that the layout adds are counted by kind.

======================================  ===========  =======  =====  ======
Unit                                    Synthesized    Final  Flops   Share
======================================  ===========  =======  =====  ======
Report input queue                           10,904    9,600  1,378   21.1%
Grant input queue                             7,373    6,527    816   14.3%
Summary flops                                 8,204    7,849  1,792   17.2%
Sweep                                         1,856    1,599     71    3.5%
Pending banks                                 3,867    3,505    402    7.7%
Increment FIFOs                               1,104    1,002    294    2.2%
Outstanding banks and grant reconciler        4,492    4,153    506    9.1%
Coalescer                                     3,585    3,208    351    7.0%
Partition registers                           2,547    2,461    335    5.4%
Memory BIST                                     436      427     46    0.9%
Control                                         119      116     27    0.3%
Credit return                                   297      295     20    0.6%
Port registers                                  328      328    165    0.7%
Scan enable tree and outputs                      4      391      0    0.9%
Tie cells                                         2      256      0    0.6%
Clock tree buffers                                0      496      0    1.1%
Hold buffers                                      0      201      0    0.4%
Repair buffers and clones                         0    2,873      0    6.3%
Port buffers                                      0      253      0    0.6%
Standard cells                               45,118   45,540  6,203  100.0%
Bank macros                                       4        4
Netlist total                                45,122   45,544
Taps                                                   2,470
Placed, without fill                                  48,014
Fill and decap                                        57,881
Instances with fill                                  105,895
======================================  ===========  =======  =====  ======

Of the partition's 45,118 synthesized cells, the two merging input queues
hold 18,277 and the summary flops with their update logic 8,204, together
more than the plan's whole estimate of 25,000. The layout adds repair, hold,
clock, scan enable, tie and port buffers and removes some of the synthesized
ones, for 45,540 in the final netlist (46,393 in release 1.1, with 1,070
hold buffers where release 1.2 has 201).

============================  ===========  =======  =====  ======
Unit                          Synthesized    Final  Flops   Share
============================  ===========  =======  =====  ======
Partition edge registers            1,649    1,620    968    5.4%
Enqueue router                      1,356    1,264    344    4.2%
Packer                              9,593    8,582  1,833   28.6%
Cell buffer                         2,320    2,255    312    7.5%
Grant buffer                        6,049    5,447  1,291   18.2%
Grant merger                        1,955    1,738    134    5.8%
Register port                         348      327     84    1.1%
Register control                    1,591    1,474    309    4.9%
Power sequencer                       291      273     42    0.9%
Clamps                                 36       36      0    0.1%
Partition clock gates                   5        5      0    0.0%
Test access port                      344      319     69    1.1%
BIST controller                       408      373     88    1.2%
Cell buffer BIST                      457      441     22    1.5%
Synchronizers                          21       21     14    0.1%
Partition pin drivers                 533      533      0    1.8%
Scan enable tree and outputs           10      301      0    1.0%
Tie cells                               2       79      0    0.3%
Clock tree buffers                      0      658      0    2.2%
Hold buffers                            0      616      0    2.1%
Repair buffers and clones               0    3,127      0   10.4%
Port buffers                            0      489      0    1.6%
Standard cells                     26,968   29,978  5,510  100.0%
Partitions                              4        4
Cell buffer macros                      2        2
Netlist total                      26,974   29,984
Taps                                         2,717
Placed, without fill                        32,701
Fill and decap                              91,928
Instances with fill                        124,629
============================  ===========  =======  =====  ======

Of the top's 26,968 synthesized cells, the packer holds 9,593 and the grant
buffer 6,049, together more than the plan's whole estimate of 15,000. The
partition edge registers grew from 548 to 968 flops when synthesis stopped
merging equal registers of neighbouring partitions. The repair buffers of the
flow's 250 ps slew target, the clock tree and the hold buffers bring the
final netlist to 29,978, over the plan's estimate and under the ``cells``
setting of 30,000. Release 1.1's final netlist held 33,895 cells, 4,763 of
them hold buffers, where release 1.2 has 616 (Hold repair).

RTL freeze
----------

The RTL of both levels is frozen at commit ``4a794b8``. From there on a
change to the design is made as an ECO: a script that edits the routed
database, with any RTL or test change kept as a patch under ``eco/`` that
make applies to a copy, and a sign-off configuration of its own with the same
limits and a ``[frozen]`` table.

One change was made to the top's RTL after the freeze. Flat timing of the
routed layout showed ``iqm_gnt0_ready`` and ``iqm_gnt1_ready`` crossing the
strip. Each ready drove the merger's take combinationally, and the take had
to reach the grant buffer's west read pointers within the port's 450 ps
budget, which those paths missed. The merger now ends each ready in a
two-entry skid buffer beside the ``iqm_`` pins and takes grants from the
buffer by the state of its skid register alone (see Grant path). The change
adds 33 flops to each west lane, so it is made in the RTL rather than as an
ECO. ``crg_part`` is unchanged. Of the 37 endpoints that missed, 5 were the
read pointers and 32 the data bits of lane 0's output register, whose load
enable the ready still drives, because a registered grant must advance at the
edge at which it is taken. In the layout rebuilt with the change, the worst
``iqm_`` input path has +88.3 ps of setup slack in flat timing.

The flow stage ``5_3_eco`` is part of every build, not an ECO in this sense.
It swaps threshold flavours on the routed database of the frozen design and
changes no function.
