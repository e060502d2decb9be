diff --git a/doc/integration.rst b/doc/integration.rst
index 952835c..34b7791 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -354,8 +354,8 @@ The sequencer runs on ``clk`` on VDD. It turns the pair off when software
 writes ``CTRL.PAIR_OFF`` to 1 and on when it writes 0, and it samples
 ``CTRL.PAIR_OFF`` only in the on and off states, so a change written during a
 sequence takes effect when that sequence ends. After ``rst_n`` it starts in
-state 5, so ``PWR_STATUS`` reads ``0x00000005`` at first and ``0x00000010``
-once the pair is on.
+state 5, so ``PWR_STATUS[4:0]`` reads ``0x05`` at first and ``0x10`` once
+the pair is on.
 
 .. list-table:: Sequencer states
    :header-rows: 1
@@ -415,12 +415,16 @@ once the pair is on.
    * - 0x14
      - PWR_STATUS
      - see above
-     - [3:0] state, [4] pair on, [8] drain time-out (sticky, write 1 to clear)
+     - [3:0] state, [4] pair on, [8] drain time-out, [9] report dropped
+       (both sticky, write 1 to clear)
 
 To turn the pair off, write ``CTRL.PAIR_OFF`` to 1 and wait until
 ``PWR_STATUS[3:0]`` reads 4. If ``PWR_STATUS[8]`` is then set, the drain
 timed out and the bytes still pending in the pair were lost. To turn it on,
-write 0 and wait until ``PWR_STATUS`` reads ``0x00000010``.
+write 0 and wait until ``PWR_STATUS[4:0]`` reads ``0x10``. Reports for the
+pair that arrive while it is not on are dropped and set ``PWR_STATUS[9]``.
+Write ``0x00000300`` to ``PWR_STATUS`` to clear both sticky bits before the
+next sequence.
 
 Supply bumps
 ------------
diff --git a/doc/interface.rst b/doc/interface.rst
index c7508a2..49746d8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -480,8 +480,8 @@ the address is unmapped. Registers not listed read 0.
    * - 0x00
      - ID
      - RO
-     - 0x5C460001
-     - block identifier
+     - 0x5C460002
+     - block identifier, revision 2
    * - 0x04
      - CTRL
      - RW
@@ -509,7 +509,8 @@ the address is unmapped. Registers not listed read 0.
      - RO, W1C
      - see text
      - [3:0] sequencer state, [4] pair on (clamps open), [8] drain time-out
-       (sticky; write 1 to clear)
+       (sticky; write 1 to clear), [9] DROP_SEEN, a report dropped on either
+       stream (sticky; write 1 to clear)
    * - 0x18
      - ENQ_ACCEPTED
      - RO
@@ -545,7 +546,13 @@ the address is unmapped. Registers not listed read 0.
 Sequencer states in PWR_STATUS[3:0]: 0 on, 1 drain, 2 clamp, 3 off-request,
 4 off, 5 on-request, 6 reset hold, 7 clear wait. After ``rst_n`` the sequencer
 powers the pair up from state 5, so PWR_STATUS reads 0x00000005 at first and
-0x00000010 once the pair is on.
+0x00000010 once the pair is on, with bit 9 also set if a report was dropped
+meanwhile.
+
+PWR_STATUS[9] (DROP_SEEN) is set at the end of every ``clk`` cycle in which
+ENQ_DROPPED counts a report on either stream, and a write with bit 9 set
+clears it. A drop counted in the cycle of the clearing write leaves DROP_SEEN
+set, as a time-out does with bit 8.
 
 .. list-table:: Partition registers (at 0x1000 for ``u_part0`` to 0x4000 for ``u_part3``)
    :header-rows: 1
diff --git a/doc/specification.rst b/doc/specification.rst
index 39334cd..f1715a5 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -300,7 +300,8 @@ registered ready falls. Stream k always uses lane k. A report goes to lane
 is above 0, and stalls otherwise. From the start of a drain until the pair is
 on again (sequencer states 1 to 7, which include the power-up after
 ``rst_n``), a report for the pair is accepted, counted in ``ENQ_DROPPED`` and
-dropped, so the queue manager never waits for the pair.
+dropped, so the queue manager never waits for the pair. Each cycle in which a
+drop is counted also sets the sticky bit ``PWR_STATUS[9]`` (``DROP_SEEN``).
 
 Packer and request cells
 ~~~~~~~~~~~~~~~~~~~~~~~~
diff --git a/rtl/top/crg_event_counter.sv b/rtl/top/crg_event_counter.sv
index 566de1b..cd2ba98 100644
--- a/rtl/top/crg_event_counter.sv
+++ b/rtl/top/crg_event_counter.sv
@@ -3,7 +3,8 @@ module crg_event_counter (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [1:0]  events,
-  output logic [31:0] count
+  output logic [31:0] count,
+  output logic        adding
 );
 
   logic [1:0] events_q;
@@ -20,6 +21,7 @@ module crg_event_counter (
   end
 
   assign increment = {events_q[1] & events_q[0], events_q[1] ^ events_q[0]};
+  assign adding = |increment;
 
   // Add
   always_ff @(posedge clk) begin
diff --git a/rtl/top/crg_reg_ctrl.sv b/rtl/top/crg_reg_ctrl.sv
index 522a874..9922644 100644
--- a/rtl/top/crg_reg_ctrl.sv
+++ b/rtl/top/crg_reg_ctrl.sv
@@ -64,7 +64,7 @@ module crg_reg_ctrl (
   localparam logic [7:0] BIST_STATUS_OFFSET   = 8'h28;
   localparam logic [7:0] SCRATCH_OFFSET       = 8'h2C;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5C46_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5C46_0002;
 
   state_t      state;
   logic        access_wr;
@@ -82,34 +82,42 @@ module crg_reg_ctrl (
   logic [31:0] enq_dropped_count;
   logic [31:0] gnt_forwarded_count;
   logic [31:0] cells_sent_count;
+  logic [2:0]  unused_adding;
+  logic        drop_counted;
+  logic        drop_clear;
+  logic        drop_seen;
 
   // Count events
   crg_event_counter u_enq_accepted (
     .clk    (clk),
     .rst_n  (rst_n),
     .events (enq_accepted),
-    .count  (enq_accepted_count)
+    .count  (enq_accepted_count),
+    .adding (unused_adding[0])
   );
 
   crg_event_counter u_enq_dropped (
     .clk    (clk),
     .rst_n  (rst_n),
     .events (enq_dropped),
-    .count  (enq_dropped_count)
+    .count  (enq_dropped_count),
+    .adding (drop_counted)
   );
 
   crg_event_counter u_gnt_forwarded (
     .clk    (clk),
     .rst_n  (rst_n),
     .events (gnt_forwarded),
-    .count  (gnt_forwarded_count)
+    .count  (gnt_forwarded_count),
+    .adding (unused_adding[1])
   );
 
   crg_event_counter u_cells_sent (
     .clk    (clk),
     .rst_n  (rst_n),
     .events ({1'b0, cell_sent}),
-    .count  (cells_sent_count)
+    .count  (cells_sent_count),
+    .adding (unused_adding[2])
   );
 
   // Decode the captured address
@@ -135,7 +143,7 @@ module crg_reg_ctrl (
       SIZE_THRESH_OFFSET:   top_read_data = {4'd0, size_thresh};
       AGE_THRESH_OFFSET:    top_read_data = {28'd0, age_thresh};
       DRAIN_LIMIT_OFFSET:   top_read_data = {12'd0, drain_limit};
-      PWR_STATUS_OFFSET:    top_read_data = {23'd0, drain_timeout, 3'd0, pair_on, pwr_state};
+      PWR_STATUS_OFFSET:    top_read_data = {22'd0, drop_seen, drain_timeout, 3'd0, pair_on, pwr_state};
       ENQ_ACCEPTED_OFFSET:  top_read_data = enq_accepted_count;
       ENQ_DROPPED_OFFSET:   top_read_data = enq_dropped_count;
       GNT_FORWARDED_OFFSET: top_read_data = gnt_forwarded_count;
@@ -172,6 +180,17 @@ module crg_reg_ctrl (
     end
   end
 
+  // Note dropped reports
+  // A drop in the cycle of the clearing write keeps the bit set.
+  assign drop_clear = top_write && offset == PWR_STATUS_OFFSET && access_wdata[9];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      drop_seen <= 1'b0;
+    else
+      drop_seen <= drop_counted || (drop_seen && !drop_clear);
+  end
+
   // Perform accesses
   // A partition that may not be reached gets no request, and the access
   // completes here as a read of 0 or an ignored write. Read data from a
