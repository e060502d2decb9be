// Merging input queue shared by the two banks of one side
module crg_input_queue #(
  parameter int IN_WIDTH = 14,
  parameter int SUM_WIDTH = 18,
  parameter int DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 lane0_valid,
  input  logic [7:0]           lane0_queue,
  input  logic [IN_WIDTH-1:0]  lane0_bytes,
  input  logic                 lane1_valid,
  input  logic [7:0]           lane1_queue,
  input  logic [IN_WIDTH-1:0]  lane1_bytes,
  input  logic [6:0]           probe0_row,
  input  logic [6:0]           probe1_row,
  output logic                 probe0_hit,
  output logic                 probe1_hit,
  output logic                 head0_valid,
  output logic                 head1_valid,
  input  logic                 issue0_head,
  input  logic                 issue0_probe,
  input  logic                 issue1_head,
  input  logic                 issue1_probe,
  output logic [6:0]           pick0_row,
  output logic [6:0]           pick1_row,
  output logic [SUM_WIDTH-1:0] pick0_bytes,
  output logic [SUM_WIDTH-1:0] pick1_bytes,
  output logic [1:0]           credits0,
  output logic [1:0]           credits1,
  output logic                 empty
);

  // Arrivals
  logic                 arrive_a_valid;
  logic                 arrive_a_pair;
  logic [7:0]           arrive_a_queue;
  logic [IN_WIDTH:0]    arrive_a_bytes;
  logic                 arrive_b_valid;
  logic [7:0]           arrive_b_queue;
  logic [IN_WIDTH:0]    arrive_b_bytes;

  // Entries in free slots, with an age matrix for their order
  // older[i][j] is 1 when entry j arrived before entry i.
  logic [DEPTH-1:0]     entry_valid;
  logic [7:0]           entry_queue [DEPTH];
  logic [6:0]           entry_row [DEPTH];
  logic [SUM_WIDTH-1:0] entry_bytes [DEPTH];
  logic [DEPTH-1:0]     entry_lane;
  logic [DEPTH-1:0]     entry_open;
  logic [DEPTH-1:0]     older [DEPTH];

  // Per bank
  logic [6:0]           probe_row [2];
  logic [1:0]           issue_head;
  logic [1:0]           issue_probe;
  logic [DEPTH-1:0]     member [2];
  logic [DEPTH-1:0]     oldest [2];
  logic [DEPTH-1:0]     probe_match [2];
  logic [DEPTH-1:0]     probe_below [2];
  logic [DEPTH-1:0]     probe_first [2];
  logic [DEPTH-1:0]     remove_onehot [2];
  logic [6:0]           pick_row [2];
  logic [SUM_WIDTH-1:0] pick_bytes [2];
  logic [1:0]           remove;
  logic [1:0]           remove_lane;

  logic [DEPTH-1:0]     removed;
  logic [DEPTH-1:0]     free;
  logic [DEPTH-1:0]     free_below;
  logic [DEPTH-1:0]     free_above;
  logic [DEPTH-1:0]     slot_a;
  logic [DEPTH-1:0]     slot_b;
  logic [DEPTH-1:0]     write_a;
  logic [DEPTH-1:0]     write_b;
  logic [DEPTH-1:0]     match_a;
  logic [DEPTH-1:0]     match_b;
  logic [1:0]           leave_a;
  logic [1:0]           leave_b;
  logic                 merge_a;
  logic                 merge_b;
  logic                 allocate_a;
  logic                 allocate_b;
  logic [SUM_WIDTH-1:0] matched_a_bytes;
  logic [SUM_WIDTH-1:0] matched_b_bytes;
  logic [SUM_WIDTH-1:0] merged_a_bytes;
  logic [SUM_WIDTH-1:0] merged_b_bytes;

  assign probe_row[0] = probe0_row;
  assign probe_row[1] = probe1_row;
  assign issue_head = {issue1_head, issue0_head};
  assign issue_probe = {issue1_probe, issue0_probe};

  // Merge the two lanes of one cycle
  // Reports of one cycle for one queue share a slot. The slot keeps lane 0's
  // credit and lane 1's credit goes back at once. The lanes enter straight
  // from the port registers to keep the lane's credit round trip short.
  assign arrive_a_pair = lane0_valid && lane1_valid && lane0_queue == lane1_queue;
  assign arrive_a_valid = lane0_valid;
  assign arrive_a_queue = lane0_queue;
  assign arrive_a_bytes = {1'b0, lane0_bytes} + (arrive_a_pair ? {1'b0, lane1_bytes} : '0);
  assign arrive_b_valid = lane1_valid && !arrive_a_pair;
  assign arrive_b_queue = lane1_queue;
  assign arrive_b_bytes = {1'b0, lane1_bytes};

  // Close full entries to merges
  // An entry whose top bit is set takes no more merges, so a sum can never
  // overflow. A later report for its queue takes a new entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_open[i] = !entry_bytes[i][SUM_WIDTH-1];
    assign entry_row[i] = entry_queue[i][7:1];
  end

  // Find each bank's oldest entry and an entry of its request row
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < DEPTH; i++) begin : g_search
      logic [DEPTH-1:0] older_member;

      assign member[b][i] = entry_valid[i] && entry_queue[i][0] == b[0];
      assign probe_match[b][i] = entry_valid[i] && entry_queue[i] == {probe_row[b], b[0]};

      for (genvar j = 0; j < DEPTH; j++) begin : g_older
        assign older_member[j] = member[b][j] && older[i][j];
      end

      assign oldest[b][i] = member[b][i] && older_member == '0;

      if (i == 0) begin : g_first
        assign probe_below[b][i] = probe_match[b][i];
        assign probe_first[b][i] = probe_match[b][i];
      end else begin : g_next
        assign probe_below[b][i] = probe_below[b][i-1] || probe_match[b][i];
        assign probe_first[b][i] = probe_match[b][i] && !probe_below[b][i-1];
      end
    end

    // Pick the entry to issue
    // The arbiter's choice selects the matched entry or the oldest one, so
    // one multiplexer serves both.
    assign remove[b] = issue_head[b] || issue_probe[b];
    assign remove_onehot[b] = issue_probe[b] ? probe_first[b] : issue_head[b] ? oldest[b] : '0;
    assign remove_lane[b] = (remove_onehot[b] & entry_lane) != '0;

    always_comb begin
      pick_row[b] = '0;
      pick_bytes[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (remove_onehot[b][i]) begin
          pick_row[b] = pick_row[b] | entry_row[i];
          pick_bytes[b] = pick_bytes[b] | entry_bytes[i];
        end
      end
    end
  end

  assign head0_valid = member[0] != '0;
  assign head1_valid = member[1] != '0;
  assign probe0_hit = probe_match[0] != '0;
  assign probe1_hit = probe_match[1] != '0;
  assign pick0_row = pick_row[0];
  assign pick1_row = pick_row[1];
  assign pick0_bytes = pick_bytes[0];
  assign pick1_bytes = pick_bytes[1];

  assign removed = remove_onehot[0] | remove_onehot[1];

  // Match arrivals against the entries that stay
  // A report for a queue issued in this cycle must not merge into the
  // leaving entry, so it takes a new one. Open entries are unique per
  // queue, so whether the match is leaving is found before the arbiter's
  // choice and only gated by it. A merge written into a leaving slot is
  // harmless, because the slot is free afterwards.
  always_comb begin
    matched_a_bytes = '0;
    matched_b_bytes = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match_a[i] = entry_valid[i] && entry_open[i] && entry_queue[i] == arrive_a_queue;
      match_b[i] = entry_valid[i] && entry_open[i] && entry_queue[i] == arrive_b_queue;
      if (match_a[i])
        matched_a_bytes = matched_a_bytes | entry_bytes[i];
      if (match_b[i])
        matched_b_bytes = matched_b_bytes | entry_bytes[i];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_leave
    assign leave_a[b] = issue_probe[b] && (match_a & probe_first[b]) != '0 || issue_head[b] && (match_a & oldest[b]) != '0;
    assign leave_b[b] = issue_probe[b] && (match_b & probe_first[b]) != '0 || issue_head[b] && (match_b & oldest[b]) != '0;
  end

  assign merge_a = arrive_a_valid && match_a != '0 && leave_a == '0;
  assign merge_b = arrive_b_valid && match_b != '0 && leave_b == '0;
  assign merged_a_bytes = matched_a_bytes + SUM_WIDTH'(arrive_a_bytes);
  assign merged_b_bytes = matched_b_bytes + SUM_WIDTH'(arrive_b_bytes);

  // Allocate free slots
  // A takes the lowest free slot and B the highest. Slots freed in this
  // cycle are not reused until the next one. A report of 0 bytes changes no
  // count, so it takes no entry.
  assign allocate_a = arrive_a_valid && !merge_a && arrive_a_bytes != '0;
  assign allocate_b = arrive_b_valid && !merge_b && arrive_b_bytes != '0;
  assign free = ~entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_free
    if (i == 0) begin : g_low
      assign free_below[i] = 1'b0;
    end else begin : g_up
      assign free_below[i] = free_below[i-1] || free[i-1];
    end
    if (i == DEPTH - 1) begin : g_high
      assign free_above[i] = 1'b0;
    end else begin : g_down
      assign free_above[i] = free_above[i+1] || free[i+1];
    end
    assign slot_a[i] = free[i] && !free_below[i];
    assign slot_b[i] = free[i] && !free_above[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~removed) | (allocate_a ? slot_a : '0) | (allocate_b ? slot_b : '0);
  end

  // Write the slots
  // A free slot takes the report that may open it whether the report opens
  // it or merges, since only entry_valid makes it an entry. The arbiter's
  // choice, which decides every merge, then reaches entry_valid alone and
  // not the data or the age order. Two reports of one cycle always find two
  // free slots, because each entry and each report holds a credit, so A and
  // B write one slot only when B has no report.
  assign write_a = arrive_a_valid ? slot_a : '0;
  assign write_b = arrive_b_valid ? slot_b & ~write_a : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_update
    always_ff @(posedge clk) begin
      if (write_a[i]) begin
        entry_queue[i] <= arrive_a_queue;
        entry_bytes[i] <= SUM_WIDTH'(arrive_a_bytes);
        entry_lane[i] <= 1'b0;
      end else if (write_b[i]) begin
        entry_queue[i] <= arrive_b_queue;
        entry_bytes[i] <= SUM_WIDTH'(arrive_b_bytes);
        entry_lane[i] <= 1'b1;
      end else if (arrive_a_valid && match_a[i]) begin
        entry_bytes[i] <= merged_a_bytes;
      end else if (arrive_b_valid && match_b[i]) begin
        entry_bytes[i] <= merged_b_bytes;
      end
    end

    // Order a new entry after every other, and B after A
    for (genvar j = 0; j < DEPTH; j++) begin : g_age
      if (i != j) begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (write_b[j])
            older_q <= 1'b0;
          else if (write_b[i])
            older_q <= 1'b1;
          else if (write_a[j])
            older_q <= 1'b0;
          else if (write_a[i])
            older_q <= 1'b1;
        end

        assign older[i][j] = older_q;
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Return credits
  // A merged or empty report returns its credit at once, and an issued
  // entry returns the credit it holds.
  assign credits0 = {1'b0, arrive_a_valid && (merge_a || arrive_a_bytes == '0)}
                  + {1'b0, remove[0] && !remove_lane[0]}
                  + {1'b0, remove[1] && !remove_lane[1]};
  assign credits1 = {1'b0, arrive_a_valid && arrive_a_pair}
                  + {1'b0, arrive_b_valid && (merge_b || arrive_b_bytes == '0)}
                  + {1'b0, remove[0] && remove_lane[0]}
                  + {1'b0, remove[1] && remove_lane[1]};

  assign empty = entry_valid == '0;

endmodule
