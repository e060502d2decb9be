diff --git a/doc/integration.rst b/doc/integration.rst
index 952835c..4a928df 100644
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
@@ -415,12 +415,18 @@ once the pair is on.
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
+pair that arrive from the start of a drain until ``PWR_STATUS[4:0]`` reads
+``0x10`` again are dropped and set ``PWR_STATUS[9]``, so a poll that
+compares the whole register with ``0x00000010``, as revision 1 software may
+do, never ends on revision 2. Write ``0x00000300`` to ``PWR_STATUS`` to
+clear both sticky bits before the next sequence.
 
 Supply bumps
 ------------
diff --git a/doc/interface.rst b/doc/interface.rst
index c7508a2..91ecb7e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -480,8 +480,8 @@ the address is unmapped. Registers not listed read 0.
    * - 0x00
      - ID
      - RO
-     - 0x5C460001
-     - block identifier
+     - 0x5C460002
+     - [31:16] block 0x5C46, [15:0] revision 2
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
@@ -545,7 +546,25 @@ the address is unmapped. Registers not listed read 0.
 Sequencer states in PWR_STATUS[3:0]: 0 on, 1 drain, 2 clamp, 3 off-request,
 4 off, 5 on-request, 6 reset hold, 7 clear wait. After ``rst_n`` the sequencer
 powers the pair up from state 5, so PWR_STATUS reads 0x00000005 at first and
-0x00000010 once the pair is on.
+0x00000010 once the pair is on, with bit 9 also set if a report was dropped
+meanwhile.
+
+PWR_STATUS[9] (DROP_SEEN) is set at the end of every ``clk`` cycle in which
+ENQ_DROPPED counts a report on either stream, and a write with bit 9 set
+clears it in the cycle in which the write is decoded. A drop counted in that
+cycle leaves DROP_SEEN set. Bit 8 is cleared one cycle later, so a time-out
+in the write's own cycle is cleared and one in the next cycle is kept. At the
+ports, a report for the pair that is accepted after ``reg_ack`` of the
+clearing write rises, and dropped, always sets DROP_SEEN again, and for a
+report accepted before that the outcome is free.
+A read in the cycle of a drop returns the value from before the drop, as
+ENQ_DROPPED does.
+
+Revision 1 has no bit 9. Software that waits for an exact PWR_STATUS value,
+such as 0x00000010 once the pair is on, must compare bits [4:0] on revision
+2, because reports dropped from the start of a drain until the pair is on
+again leave bit 9 set. The ID holds the block in [31:16] (0x5C46) and the
+revision in [15:0]. The TAP's IDCODE is 0x10C20001 in both revisions.
 
 .. list-table:: Partition registers (at 0x1000 for ``u_part0`` to 0x4000 for ``u_part3``)
    :header-rows: 1
diff --git a/doc/specification.rst b/doc/specification.rst
index 3447278..98800e9 100644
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
diff --git a/tb/crg_ref_model.sv b/tb/crg_ref_model.sv
index fe6d1a8..aba0125 100644
--- a/tb/crg_ref_model.sv
+++ b/tb/crg_ref_model.sv
@@ -43,6 +43,12 @@ package crg_ref;
     longint cells_sent;
     int     cell_number;
 
+    // DROP_SEEN, kept as the cycles in which the dropped reports were accepted
+    longint drop_cycles[$];
+    longint doubtful_drops[$];
+    longint clear_first;
+    longint clear_last;
+
     // fabric pools of queues that may be granted
     int pool_queue[4][256];
     int pool_size[4];
@@ -92,6 +98,10 @@ package crg_ref;
       gnt_forwarded = 0;
       cells_sent = 0;
       cell_number = 0;
+      drop_cycles.delete();
+      doubtful_drops.delete();
+      clear_first = -1;
+      clear_last = -1;
     endfunction
 
     function longint pending_total();
@@ -228,7 +238,10 @@ package crg_ref;
             wait_bytes[q].push_back(bytes);
           end
         end
-        DROPPED: enq_dropped++;
+        DROPPED: begin
+          enq_dropped++;
+          note_drop(cycle, 0);
+        end
         UNCERTAIN: begin
           maybe_bytes[q] = bytes;
           maybe_left[q] = bytes;
@@ -313,9 +326,11 @@ package crg_ref;
           // After a drain time-out a report that was routed may have been lost instead
           if (lossy) begin
             dropped_slack++;
+            note_drop(maybe_cycle[q], 1);
           end else begin
             dropped++;
             enq_dropped++;
+            note_drop(maybe_cycle[q], 0);
           end
         end else begin
           return $sformatf("queue %0d: a report of %0d bytes was requested in part (%0d bytes left, %0d pending)",
@@ -338,12 +353,70 @@ package crg_ref;
                            q, maybe_cycle[q]);
         dropped++;
         enq_dropped++;
+        note_drop(maybe_cycle[q], 0);
         maybe_bytes[q] = 0;
         maybe_left[q] = 0;
       end
       return "";
     endfunction
 
+    // DROP_SEEN
+
+    // A drop of a report accepted in this cycle; doubtful when it may not have been counted
+    function void note_drop(longint cycle, bit doubtful);
+      if (cycle < clear_first)
+        return;
+      if (doubtful || cycle < clear_last)
+        doubtful_drops.push_back(cycle);
+      else
+        drop_cycles.push_back(cycle);
+    endfunction
+
+    // A write of 1 to PWR_STATUS[9] that takes effect in a cycle from first to last.
+    // A report accepted in that cycle or later keeps the bit set.
+    function void clear_drop_seen(longint first, longint last);
+      longint kept[$];
+      longint doubtful[$];
+      foreach (drop_cycles[i])
+        if (drop_cycles[i] >= last)
+          kept.push_back(drop_cycles[i]);
+        else if (drop_cycles[i] >= first)
+          doubtful.push_back(drop_cycles[i]);
+      foreach (doubtful_drops[i])
+        if (doubtful_drops[i] >= first)
+          doubtful.push_back(doubtful_drops[i]);
+      drop_cycles = kept;
+      doubtful_drops = doubtful;
+      clear_first = first;
+      clear_last = last;
+    endfunction
+
+    // PWR_STATUS[9] for a read that samples in a cycle from first to last, which
+    // sees the reports accepted before that cycle: 1, 0, or -1 when either is possible
+    function int drop_seen(longint first, longint last);
+      longint known;
+      longint doubt;
+      known = -1;
+      doubt = -1;
+      foreach (drop_cycles[i])
+        if (known < 0 || drop_cycles[i] < known)
+          known = drop_cycles[i];
+      foreach (doubtful_drops[i])
+        if (doubt < 0 || doubtful_drops[i] < doubt)
+          doubt = doubtful_drops[i];
+
+      // Undecided reports may be dropped
+      for (int q = 0; q < QUEUES; q++)
+        if (maybe_bytes[q] != 0 && maybe_cycle[q] >= clear_first && (doubt < 0 || maybe_cycle[q] < doubt))
+          doubt = maybe_cycle[q];
+
+      if (known >= 0 && known < first)
+        return 1;
+      if ((known < 0 || known >= last) && (doubt < 0 || doubt >= last))
+        return 0;
+      return -1;
+    endfunction
+
     function bit unresolved(int p);
       for (int q = 256 * p; q < 256 * p + 256; q++)
         if (maybe_bytes[q] != 0)
diff --git a/tb/sutlej_crg_tb.sv b/tb/sutlej_crg_tb.sv
index 3ea7676..09b063a 100644
--- a/tb/sutlej_crg_tb.sv
+++ b/tb/sutlej_crg_tb.sv
@@ -29,7 +29,7 @@ module sutlej_crg_tb;
   localparam int P_QSTAMPS = 'h1C;
   localparam int P_BIST_RESULT = 'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h5C46_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5C46_0002;
   localparam logic [31:0] IDCODE_VALUE = 32'h10C2_0001;
 
   // TAP instructions
@@ -154,6 +154,7 @@ module sutlej_crg_tb;
 
   crg_ref_model model;
   string test_name;
+  string test_list[$];
 
   // Clocks
 
@@ -306,6 +307,7 @@ module sutlej_crg_tb;
   bit offer_directed[2];
   int directed_outstanding;
   longint enq_wait[2];
+  longint accept_cycle[2];
   bit enq_stall_ok;
   longint ready_low_cycles;
 
@@ -575,6 +577,7 @@ module sutlej_crg_tb;
     if (fate == UNCERTAIN && bytes == 0)
       fail($sformatf("bench: a 0-byte report for queue %0d met an uncertain partition", q));
     model.enqueue(q, bytes, fate, cyc);
+    accept_cycle[k] = cyc;
     if (offer_directed[k])
       directed_outstanding--;
     if (window_on)
@@ -1165,6 +1168,48 @@ module sutlej_crg_tb;
       fail($sformatf("%s (%h) reads %h, expected %h", name, addr, value & mask, expected & mask));
   endtask
 
+  // DROP_SEEN as the model gives it for the last read of PWR_STATUS
+  int last_drop_seen;
+
+  // Read PWR_STATUS and take the model's DROP_SEEN for it before any report is settled
+  task automatic read_pwr(output logic [31:0] value, output int drop);
+    longint start;
+    start = cyc;
+    reg_read(R_PWR, value);
+    drop = model.drop_seen(start - 4, cyc);
+    last_drop_seen = drop;
+  endtask
+
+  // Bit 9 from the model, or from the value where the model cannot tell
+  function automatic logic [31:0] with_drop(logic [31:0] expected, int drop, logic [31:0] value);
+    expected[9] = (drop < 0) ? value[9] : drop[0];
+    return expected;
+  endfunction
+
+  function automatic void check_drop_bit(logic [31:0] value, int drop, string when);
+    if (drop >= 0 && value[9] != drop[0])
+      fail($sformatf("PWR_STATUS %h %s: DROP_SEEN is %0d, expected %0d", value, when, value[9], drop));
+  endfunction
+
+  // Compare in full with a value whose bit 9 the model must also give
+  task automatic expect_pwr_known(input logic [31:0] expected, input string name);
+    logic [31:0] value;
+    int drop;
+    read_pwr(value, drop);
+    if (drop != int'(expected[9]))
+      fail($sformatf("bench: the model gives DROP_SEEN %0d for %s, expected %0d", drop, name, expected[9]));
+    if (value != expected)
+      fail($sformatf("%s reads %h, expected %h", name, value, expected));
+  endtask
+
+  // Write 1 to DROP_SEEN, which the model takes as cleared somewhere in the access
+  task automatic clear_drop_seen();
+    longint start;
+    start = cyc;
+    reg_write(R_PWR, 32'h200);
+    model.clear_drop_seen(start - 4, cyc);
+  endtask
+
   //--------------------------------------------------------------------------
   // TAP driver
   //--------------------------------------------------------------------------
@@ -1338,16 +1383,18 @@ module sutlej_crg_tb;
   task automatic wait_pair_on();
     logic [31:0] value;
     longint start;
+    int drop;
     power_up_from = rise_cycle;
     for (int polls = 0; polls < 60; polls++) begin
       start = cyc;
-      reg_read(R_PWR, value);
-      if (value == 32'h10) begin
+      read_pwr(value, drop);
+      check_drop_bit(value, drop, "while the pair powers up after rst_n");
+      if (value == with_drop(32'h10, drop, value)) begin
         part_fate[2] = ROUTED;
         part_fate[3] = ROUTED;
         return;
       end
-      if (!(value[3:0] inside {4'd5, 4'd6, 4'd7}) || value[31:4] != 0)
+      if (!(value[3:0] inside {4'd5, 4'd6, 4'd7}) || value[31:10] != 0 || value[8:4] != 0)
         fail($sformatf("PWR_STATUS %h while the pair powers up after rst_n", value));
       settle_pair(start);
     end
@@ -2362,6 +2409,7 @@ module sutlej_crg_tb;
 
   task automatic test_registers();
     logic [31:0] value;
+    int drop;
     logic [63:0] out;
     int q1;
     int q2;
@@ -2379,7 +2427,7 @@ module sutlej_crg_tb;
     expect_reg(R_ENQ_DROPPED, 32'h0, 32'hFFFF_FFFF, "ENQ_DROPPED");
     expect_reg(R_GNT_FORWARDED, 32'h0, 32'hFFFF_FFFF, "GNT_FORWARDED");
     expect_reg(R_CELLS_SENT, 32'h0, 32'hFFFF_FFFF, "CELLS_SENT");
-    expect_reg(R_PWR, 32'h10, 32'hFFFF_FFFF, "PWR_STATUS");
+    expect_pwr_known(32'h10, "PWR_STATUS");
 
     phase("read and write");
     reg_write(R_SCRATCH, 32'hFFFF_FFFF);
@@ -2556,20 +2604,30 @@ module sutlej_crg_tb;
     part_fate[3] = DROPPED;
     reg_write(R_CTRL, 1);
     for (int polls = 0; polls < 40; polls++) begin
-      reg_read(R_PWR, value);
+      read_pwr(value, drop);
       if (value[3:0] == 4)
         break;
     end
-    if (value != 32'h104)
-      fail($sformatf("PWR_STATUS %h after a drain time-out, expected 00000104", value));
+    if (value != with_drop(32'h104, drop, value))
+      fail($sformatf("PWR_STATUS %h after a drain time-out, expected %h", value, with_drop(32'h104, drop, value)));
     wait_cycles(300);
     model.commit_discard(4'b1100);
     model.partition_reset(2);
     model.partition_reset(3);
     reg_write(R_PWR, 32'h0);
-    expect_reg(R_PWR, 32'h104, 32'hFFFF_FFFF, "PWR_STATUS after writing 0");
+    expect_pwr_known(32'h104, "PWR_STATUS after writing 0");
+
+    // Bits 8 and 9 clear apart
+    reg_write(R_PWR, 32'h200);
+    expect_pwr_known(32'h104, "PWR_STATUS after writing 1 to bit 9");
+    directed_enqueue(0, qid_of(2, 8'h71), 100);
+    wait_directed_done();
+    wait_cycles(10);
+    expect_pwr_known(32'h304, "PWR_STATUS after a drop with the pair off");
     reg_write(R_PWR, 32'h100);
-    expect_reg(R_PWR, 32'h004, 32'hFFFF_FFFF, "PWR_STATUS after writing 1 to bit 8");
+    expect_pwr_known(32'h204, "PWR_STATUS after writing 1 to bit 8");
+    clear_drop_seen();
+    expect_pwr_known(32'h004, "PWR_STATUS after writing 1 to bit 9");
     pair_on();
     reg_write(R_DRAIN, 32'h1000);
     reg_write(R_SIZE, 32'h800);
@@ -3022,15 +3080,17 @@ module sutlej_crg_tb;
   // Poll PWR_STATUS until the state is reached; states must follow the sequencer's order
   task automatic wait_power_state(input int state, input int from, output logic [31:0] value);
     int last;
+    int drop;
     longint start;
     last = from;
     for (int polls = 0; polls < 80; polls++) begin
       start = cyc;
-      reg_read(R_PWR, value);
+      read_pwr(value, drop);
       if (state == 0 && value[3:0] != 0)
         settle_pair(start);
-      if (value[31:9] != 0 || value[7:5] != 0)
+      if (value[31:10] != 0 || value[7:5] != 0)
         fail($sformatf("PWR_STATUS %h has bits set outside its fields", value));
+      check_drop_bit(value, drop, $sformatf("on the way from state %0d to %0d", from, state));
       if (((value[3:0] - last) & 7) > ((state - last) & 7) || value[3] != 0)
         fail($sformatf("PWR_STATUS state %0d on the way from %0d to %0d", value[3:0], from, state));
       last = value[3:0];
@@ -3049,6 +3109,7 @@ module sutlej_crg_tb;
   // Turn the pair off in mid-traffic; with a drain time-out allowed its pending bytes may be lost
   task automatic pair_off(bit allow_timeout);
     logic [31:0] value;
+    int drop;
     part_fate[2] = UNCERTAIN;
     part_fate[3] = UNCERTAIN;
     mark_offers();
@@ -3062,7 +3123,8 @@ module sutlej_crg_tb;
     reg_read(part_reg(2, P_PEND_TOTAL), value);
     part_fate_moved = 0;
     for (int polls = 0; polls < 80 && !part_fate_moved; polls++) begin
-      reg_read(R_PWR, value);
+      read_pwr(value, drop);
+      check_drop_bit(value, drop, "as the drain starts");
       if (value[3:0] != 0)
         part_fate_moved = 1;
     end
@@ -3097,8 +3159,8 @@ module sutlej_crg_tb;
     power_up_from = cyc;
     reg_write(R_CTRL, 0);
     wait_power_state(0, 4, value);
-    if (value != 32'h10)
-      fail($sformatf("PWR_STATUS %h once the pair is on, expected 00000010", value));
+    if (value != with_drop(32'h10, last_drop_seen, value))
+      fail($sformatf("PWR_STATUS %h once the pair is on, expected %h", value, with_drop(32'h10, last_drop_seen, value)));
     part_fate[2] = ROUTED;
     part_fate[3] = ROUTED;
     gnt_copy_dropped[2] = 0;
@@ -3249,6 +3311,345 @@ module sutlej_crg_tb;
     final_checks();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Drop flag
+  //--------------------------------------------------------------------------
+
+  // Last rising edges of both clocks, in ps
+  longint clk_rise_ps;
+  longint clk_period_ps;
+  longint reg_rise_ps;
+  longint reg_period_ps;
+
+  // Take $realtime into a variable first, since Verilator rounds it to whole ns inside an expression
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk) begin
+    if (clk_rise_ps > 0)
+      clk_period_ps = now_ps() - clk_rise_ps;
+    clk_rise_ps = now_ps();
+  end
+
+  always @(posedge reg_clk) begin
+    if (reg_rise_ps > 0)
+      reg_period_ps = now_ps() - reg_rise_ps;
+    reg_rise_ps = now_ps();
+  end
+
+  // An access whose reg_req rises at a reg_clk falling edge chosen so that
+  // none of the next three reg_clk rising edges falls within 20 ps of a clk
+  // rising edge, and each keeps its place between clk edges from one access to
+  // the next. The request then reaches the clk side in the same number of clk
+  // cycles, through up to three reg_clk flops, so the access is decoded a
+  // fixed number of cycles after raise, the last clk edge before reg_req
+  // rises. A report on stream k is accepted at raise + offset.
+  task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int k,
+                              input int q, input int offset, output logic [31:0] data, output longint raise);
+    longint fall_ps;
+    longint raise_ps;
+    longint phase_ps;
+    longint phase_max;
+    int lead;
+    bit done;
+    @(negedge reg_clk);
+    reg_wr = write;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    if (clk_period_ps == 0 || reg_period_ps == 0)
+      fail("bench: clock periods not measured");
+
+    // Phases of the first rising edge after clk that keep the next two from crossing a clk edge
+    phase_max = clk_period_ps - 20;
+    for (int m = 1; m < 3; m++)
+      if (clk_period_ps - (m * reg_period_ps) % clk_period_ps - 20 < phase_max)
+        phase_max = clk_period_ps - (m * reg_period_ps) % clk_period_ps - 20;
+
+    // Pick the falling edge, 1 ps on so that a clk edge at this time has been counted
+    fall_ps = now_ps();
+    #0.001;
+    for (lead = 6; lead < 40; lead++) begin
+      raise_ps = fall_ps + lead * reg_period_ps;
+      phase_ps = (raise_ps + reg_period_ps / 2 - clk_rise_ps) % clk_period_ps;
+      if (phase_ps >= 20 && phase_ps <= phase_max)
+        break;
+    end
+    if (lead == 40)
+      fail("bench: no reg_clk edge found early in a clk cycle");
+    raise = cyc + (raise_ps - clk_rise_ps) / clk_period_ps;
+    if (raise + offset - 2 <= cyc)
+      fail($sformatf("bench: a report at offset %0d cannot be offered in time", offset));
+
+    fork
+      begin
+        repeat (lead) @(negedge reg_clk);
+        if (cyc != raise)
+          fail($sformatf("bench: reg_req rises after clk edge %0d, planned %0d", cyc, raise));
+        reg_req = 1;
+        reg_finish(data, done);
+        if (!done)
+          fail($sformatf("timed access to %h did not complete", addr));
+      end
+      begin
+        // Offered at the next edge and taken at the one after
+        while (cyc < raise + offset - 2)
+          @(negedge clk);
+        directed_enqueue(k, q, 100 + offset);
+        wait_directed_done();
+      end
+    join
+    if (accept_cycle[k] != raise + offset)
+      fail($sformatf("bench: report accepted at offset %0d, planned %0d", accept_cycle[k] - raise, offset));
+  endtask
+
+  // The first offset of a report on stream k that a read of ENQ_DROPPED no
+  // longer counts. That read samples the counter in its decode cycle, so the
+  // report is then counted in that cycle or later.
+  task automatic drop_read_edge(input int k, input int q, output int decode);
+    logic [31:0] value;
+    longint earlier;
+    longint raise;
+    int last_counted;
+    int first_missed;
+    last_counted = -100;
+    first_missed = 100;
+    for (int offset = -12; offset <= 24 && offset <= first_missed + 2; offset++) begin
+      earlier = model.enq_dropped;
+      timed_access(0, R_ENQ_DROPPED, 0, k, q, offset, value, raise);
+      if (longint'(value) == earlier + 1) begin
+        last_counted = offset;
+        if (first_missed < offset)
+          fail($sformatf("stream %0d: ENQ_DROPPED counts a drop at offset %0d but not at %0d", k, offset, first_missed));
+      end else if (longint'(value) == earlier) begin
+        if (first_missed > offset)
+          first_missed = offset;
+      end else begin
+        fail($sformatf("ENQ_DROPPED reads %0d around a drop, expected %0d or %0d", value, earlier, earlier + 1));
+      end
+    end
+    if (last_counted < -12 || first_missed > 24 || last_counted != first_missed - 1)
+      fail($sformatf("bench: stream %0d: no single offset where ENQ_DROPPED stops counting a drop (counted at %0d, missed at %0d)",
+                     k, last_counted, first_missed));
+    decode = first_missed;
+    $display("INFO stream %0d: a read of ENQ_DROPPED counts drops accepted up to %0d cycles after its raise", k, decode - 1);
+  endtask
+
+  // A drop on stream k around reads and clearing writes of PWR_STATUS, with
+  // the pair off. A read of PWR_STATUS is taken to sample, and a write to take
+  // effect, in the cycle in which a read of ENQ_DROPPED samples, which the
+  // offset from drop_read_edge places. The model then takes a drop as seen by
+  // a read decoded in a later cycle, and as kept by a clearing write decoded
+  // in the same or an earlier cycle. Each offset is checked from two cycles
+  // before to two after for reads and three for writes.
+  task automatic drop_at_clear(input int k, input int q);
+    logic [31:0] value;
+    longint raise;
+    int decode;
+    int drop;
+    drop_read_edge(k, q, decode);
+
+    // Set with the counter
+    for (int offset = decode - 2; offset <= decode + 2; offset++) begin
+      clear_drop_seen();
+      timed_access(0, R_PWR, 0, k, q, offset, value, raise);
+      drop = model.drop_seen(raise + decode, raise + decode);
+      if (drop != (offset < decode))
+        fail($sformatf("bench: the model gives DROP_SEEN %0d for a read %0d cycles after a drop", drop, decode - offset));
+      if (value != (32'h004 | (drop << 9)))
+        fail($sformatf("PWR_STATUS reads %h with a drop on stream %0d at %0d cycles from the read's cycle, expected %h",
+                       value, k, offset - decode, 32'h004 | (drop << 9)));
+    end
+
+    // Cleared, or kept by a drop in the write's cycle
+    for (int offset = decode - 3; offset <= decode + 3; offset++) begin
+      directed_enqueue(k, q, 50);
+      wait_directed_done();
+      wait_cycles(4);
+      timed_access(1, R_PWR, 32'h200, k, q, offset, value, raise);
+      model.clear_drop_seen(raise + decode, raise + decode);
+      expect_pwr_known((offset >= decode) ? 32'h204 : 32'h004,
+                       $sformatf("PWR_STATUS after a clearing write with a drop on stream %0d at %0d cycles from its cycle",
+                                 k, offset - decode));
+    end
+  endtask
+
+  task automatic drop_report(int k, int q);
+    directed_enqueue(k, q, 20 + k);
+    wait_directed_done();
+    wait_cycles(10);
+  endtask
+
+  // PWR_STATUS[9]: set by drops, held, cleared by a write of 1 and by rst_n
+  task automatic test_drop_seen();
+    logic [31:0] value;
+    bit done;
+    int pair_queue[2];
+    int idle_lq;
+    logic [15:0] no_clear[$];
+    logic [15:0] unmapped[$];
+    pair_queue[0] = qid_of(2, 8'h4D);
+    pair_queue[1] = qid_of(3, 8'hB2);
+    boot();
+
+    phase("no drop after rst_n");
+    expect_pwr_known(32'h10, "PWR_STATUS after rst_n");
+    for (int p = 0; p < 4; p++)
+      directed_enqueue(p & 1, qid_of(p, 8'h21 + 16 * p), 500 + p);
+    wait_directed_done();
+    wait_cycles(20);
+    for (int i = 0; i < 3; i++)
+      expect_pwr_known(32'h10, "PWR_STATUS after accepted reports only");
+    expect_counter(R_ENQ_DROPPED, "ENQ_DROPPED", 0, 0);
+
+    // Increments of the pair wait behind a full cell buffer, so the drain cannot finish
+    phase("drops while the pair drains");
+    reg_write(R_DRAIN, 32'hF_FFFF);
+    set_age(0);
+    fill_cell_buffer(4'b0011);
+    for (int i = 0; i < 32; i++)
+      directed_enqueue(i & 1, qid_of(2 + (i & 1), 8'h60 + i), 900 + i);
+    wait_directed_done();
+    wait_cycles(100);
+    gnt_copy_dropped[2] = 1;
+    gnt_copy_dropped[3] = 1;
+    reg_write(R_CTRL, 1);
+    for (int polls = 0; polls < 20; polls++) begin
+      reg_read(R_PWR, value);
+      if (value[3:0] != 0)
+        break;
+    end
+    part_fate[2] = DROPPED;
+    part_fate[3] = DROPPED;
+    expect_pwr_known(32'h11, "PWR_STATUS as the pair drains");
+    drop_report(1, pair_queue[1]);
+    expect_pwr_known(32'h211, "PWR_STATUS after a drop on stream 1 while the pair drains");
+    expect_counter(R_ENQ_DROPPED, "ENQ_DROPPED while the pair drains", model.enq_dropped, model.enq_dropped);
+    clear_drop_seen();
+    expect_pwr_known(32'h11, "PWR_STATUS cleared while the pair drains");
+    drop_report(0, pair_queue[0]);
+    expect_pwr_known(32'h211, "PWR_STATUS after a drop on stream 0 while the pair drains");
+
+    // Request credits let the pair drain
+    credit_mode = CREDIT_PLENTY;
+    credit_target = 48;
+    cell_stall_ok = 0;
+    enq_stall_ok = 0;
+    wait_power_state(4, 1, value);
+    model.partition_reset(2);
+    model.partition_reset(3);
+    reg_write(R_DRAIN, 32'h1000);
+    set_age(2);
+    expect_pwr_known(32'h204, "PWR_STATUS once the pair is off");
+
+    phase("drops while the pair is off");
+    clear_drop_seen();
+    expect_pwr_known(32'h004, "PWR_STATUS cleared with the pair off");
+    directed_enqueue(0, qid_of(0, 8'h35), 700);
+    directed_enqueue(1, qid_of(1, 8'h53), 800);
+    wait_directed_done();
+    wait_cycles(20);
+    expect_pwr_known(32'h004, "PWR_STATUS after accepted reports only, with the pair off");
+    drop_report(0, pair_queue[1]);
+    for (int i = 0; i < 3; i++) begin
+      expect_pwr_known(32'h204, "PWR_STATUS held after a drop on stream 0");
+      wait_cycles(100);
+    end
+    reg_write(R_PWR, 32'h100);
+    expect_pwr_known(32'h204, "PWR_STATUS after writing 1 to bit 8 only");
+    reg_write(R_PWR, 32'h0);
+    expect_pwr_known(32'h204, "PWR_STATUS after writing 0");
+    reg_write(R_PWR, 32'hFFFF_FDFF);
+    expect_pwr_known(32'h204, "PWR_STATUS after writing 1 to every bit but 9");
+    clear_drop_seen();
+    expect_pwr_known(32'h004, "PWR_STATUS after writing 1 to bit 9");
+    wait_cycles(100);
+    expect_pwr_known(32'h004, "PWR_STATUS stays clear without a drop");
+    drop_report(1, pair_queue[0]);
+    expect_pwr_known(32'h204, "PWR_STATUS after a drop on stream 1");
+    clear_drop_seen();
+    expect_pwr_known(32'h004, "PWR_STATUS cleared after a drop on stream 1");
+    directed_enqueue(0, pair_queue[0], 30);
+    directed_enqueue(1, pair_queue[1], 40);
+    wait_directed_done();
+    if (accept_cycle[0] != accept_cycle[1])
+      fail($sformatf("bench: the two drops were accepted in cycles %0d and %0d", accept_cycle[0], accept_cycle[1]));
+    wait_cycles(10);
+    expect_pwr_known(32'h204, "PWR_STATUS after drops on both streams in one cycle");
+    expect_counter(R_ENQ_DROPPED, "ENQ_DROPPED with the pair off", model.enq_dropped, model.enq_dropped);
+
+    // Keep DROP_SEEN through a read with bit 9 on reg_wdata and through writes elsewhere
+    phase("DROP_SEEN kept by other accesses");
+    reg_access(0, R_PWR, 32'h200, value, done);
+    if (!done)
+      fail("read of PWR_STATUS with 00000200 on reg_wdata did not complete");
+    else if (value != 32'h204)
+      fail($sformatf("PWR_STATUS read with 00000200 on reg_wdata reads %h, expected 00000204", value));
+    expect_pwr_known(32'h204, "PWR_STATUS after a read with 00000200 on reg_wdata");
+    no_clear = '{part_reg(0, P_QPEND), part_reg(2, P_QPEND), 16'h0114, 16'h0F14, 16'h5014};
+    foreach (no_clear[i]) begin
+      reg_write(no_clear[i], 32'h200);
+      expect_pwr_known(32'h204, $sformatf("PWR_STATUS after writing 00000200 to %h with the pair off", no_clear[i]));
+    end
+
+    // Read 0 at unmapped addresses and at the registers of the pair while it is off
+    phase("DROP_SEEN only at PWR_STATUS");
+    unmapped = '{16'h0034, 16'h0094, 16'h0114, 16'h0814, 16'h0F14, 16'h5014, 16'h8014, 16'hF014};
+    foreach (unmapped[i])
+      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address with DROP_SEEN set");
+    for (int p = 2; p < 4; p++)
+      for (int offset = P_PEND_TOTAL; offset <= P_BIST_RESULT; offset += 4)
+        expect_reg(part_reg(p, offset), 32'h0, 32'hFFFF_FFFF, $sformatf("u_part%0d, off, with DROP_SEEN set", p));
+
+    // Pick a queue of u_part0 with nothing pending, so QPEND cannot move during the read
+    idle_lq = -1;
+    for (int lq = 255; lq >= 0 && idle_lq < 0; lq--)
+      if (model.pending[qid_of(0, lq)] == 0)
+        idle_lq = lq;
+    if (idle_lq < 0)
+      fail("bench: every queue of u_part0 has bytes pending");
+    reg_write(part_reg(0, P_QSEL), idle_lq);
+    expect_reg(part_reg(0, P_QPEND), 32'h0, 32'h0FFF_FFFF,
+               $sformatf("u_part0 QPEND of idle queue %0d with DROP_SEEN set", idle_lq));
+    expect_pwr_known(32'h204, "PWR_STATUS after reads elsewhere");
+
+    phase("drops around a clearing write");
+    drop_at_clear(0, pair_queue[0]);
+    drop_at_clear(1, pair_queue[1]);
+    expect_counter(R_ENQ_DROPPED, "ENQ_DROPPED after the timed drops", model.enq_dropped, model.enq_dropped);
+
+    // Held across the power-up, cleared by rst_n
+    phase("pair on with DROP_SEEN set");
+    drop_report(0, pair_queue[0]);
+    pair_on();
+    gnt_part_mask = 15;
+    expect_pwr_known(32'h210, "PWR_STATUS once the pair is on again");
+    reg_write(part_reg(2, P_QPEND), 32'h200);
+    expect_pwr_known(32'h210, "PWR_STATUS after writing 00000200 to 3014 with the pair on");
+
+    // Assert reg_rst_n alone for its minimum of 8 reg_clk cycles, with the port idle
+    phase("reg_rst_n keeps DROP_SEEN");
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    repeat (8) @(posedge reg_clk);
+    @(negedge reg_clk);
+    reg_rst_n = 1;
+    expect_pwr_known(32'h210, "PWR_STATUS after reg_rst_n alone");
+
+    phase("rst_n clears DROP_SEEN");
+    pulse_rst(16);
+    wait_reset_done();
+    wait_pair_on();
+    expect_pwr_known(32'h10, "PWR_STATUS after rst_n");
+    traffic_on();
+    wait_cycles(1000);
+    expect_pwr_known(32'h10, "PWR_STATUS after traffic with the pair on");
+    final_checks();
+    expect_pwr_known(32'h10, "PWR_STATUS at the end");
+  endtask
+
   //--------------------------------------------------------------------------
   // Memory BIST
   //--------------------------------------------------------------------------
@@ -3572,6 +3973,7 @@ module sutlej_crg_tb;
       offer_data[k] = 0;
       offer_directed[k] = 0;
       enq_wait[k] = 0;
+      accept_cycle[k] = -1;
       gready[k] = 0;
       gready_run[k] = 0;
       head_seen[k] = 0;
@@ -3636,6 +4038,11 @@ module sutlej_crg_tb;
     age_setting = 2;
     scan_mode_age = 0;
     part_fate_moved = 0;
+    last_drop_seen = 0;
+    clk_rise_ps = 0;
+    clk_period_ps = 0;
+    reg_rise_ps = 0;
+    reg_period_ps = 0;
 
     // Drop tap_trst_n after time 0, because its flops reset on the falling edge
     #0.2;
@@ -3660,37 +4067,57 @@ module sutlej_crg_tb;
       end
     join
 
-    case (test_name)
-      "workload": cycle_limit = 30000;
-      "latency": cycle_limit = 15000;
-      "same_bank": cycle_limit = 30000;
-      "banks": cycle_limit = 45000;
-      "backpressure": cycle_limit = 50000;
-      "registers": cycle_limit = 40000;
-      "resets": cycle_limit = 30000;
-      "reset_transfer": cycle_limit = 25000;
-      "random_start": cycle_limit = 50000;
-      "power": cycle_limit = 65000;
-      "bist": cycle_limit = 55000;
-      "clear_and_repeat": cycle_limit = 15000;
-      default: cycle_limit = 100000;
-    endcase
+    // Tests joined by + run in turn, each after the first from its own rst_n
+    test_list.delete();
+    begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          test_list.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+    end
+    foreach (test_list[i])
+      case (test_list[i])
+        "workload": cycle_limit += 30000;
+        "latency": cycle_limit += 15000;
+        "same_bank": cycle_limit += 30000;
+        "banks": cycle_limit += 45000;
+        "backpressure": cycle_limit += 50000;
+        "registers": cycle_limit += 40000;
+        "resets": cycle_limit += 30000;
+        "reset_transfer": cycle_limit += 25000;
+        "random_start": cycle_limit += 50000;
+        "power": cycle_limit += 65000;
+        "bist": cycle_limit += 55000;
+        "clear_and_repeat": cycle_limit += 15000;
+        "drop_seen": cycle_limit += 30000;
+        default: cycle_limit += 100000;
+      endcase
     $display("PHASE start of %s", test_name);
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "same_bank": test_same_bank();
-      "banks": test_banks();
-      "backpressure": test_backpressure();
-      "registers": test_registers();
-      "resets": test_resets();
-      "reset_transfer": test_reset_transfer();
-      "random_start": test_random_start();
-      "power": test_power();
-      "bist": test_bist();
-      "clear_and_repeat": test_clear_and_repeat();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_list[i]) begin
+      if (i > 0) begin
+        phase($sformatf("rst_n before %s", test_list[i]));
+        pulse_rst(16);
+      end
+      case (test_list[i])
+        "workload": test_workload();
+        "latency": test_latency();
+        "same_bank": test_same_bank();
+        "banks": test_banks();
+        "backpressure": test_backpressure();
+        "registers": test_registers();
+        "resets": test_resets();
+        "reset_transfer": test_reset_transfer();
+        "random_start": test_random_start();
+        "power": test_power();
+        "bist": test_bist();
+        "clear_and_repeat": test_clear_and_repeat();
+        "drop_seen": test_drop_seen();
+        default: fail($sformatf("unknown test %s", test_list[i]));
+      endcase
+    end
     finish_run();
   end
 
