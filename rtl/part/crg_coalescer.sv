// Increment coalescer and increment lane
module crg_coalescer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        claim0,
  input  logic        claim1,
  input  logic        arrive0_valid,
  input  logic [7:0]  arrive0_queue,
  input  logic [27:0] arrive0_bytes,
  input  logic        arrive1_valid,
  input  logic [7:0]  arrive1_queue,
  input  logic [27:0] arrive1_bytes,
  input  logic        inc_credit,
  output logic        room,
  output logic        inc_valid,
  output logic [35:0] inc_data,
  output logic        sent,
  output logic        empty
);

  localparam int DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'd8;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_open;
  logic [7:0]       entry_queue [DEPTH];
  logic [27:0]      entry_bytes [DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [3:0]       credits;
  logic [3:0]       free;

  logic             pop;
  logic [DEPTH-1:0] pop_onehot;
  logic [DEPTH-1:0] match0;
  logic [DEPTH-1:0] match1;
  logic             merge0;
  logic             merge1;
  logic             allocate0;
  logic             allocate1;
  logic [2:0]       slot0;
  logic [2:0]       slot1;
  logic [27:0]      matched0_bytes;
  logic [27:0]      matched1_bytes;
  logic [27:0]      merged0_bytes;
  logic [27:0]      merged1_bytes;

  // Send the oldest entry while the top has room
  assign pop = count != 0 && credits != 0;
  assign pop_onehot = pop ? DEPTH'(1) << head : '0;

  // Close entries of 2^27 bytes or more to merges
  // Only two counts below 2^27 merge, so a merged count always fits in 28
  // bits. An increment that cannot merge takes an entry of its own, and a
  // queue then has at most one open entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_open
    assign entry_open[i] = !entry_bytes[i][27];
  end

  // Merge arrivals into waiting entries
  // The two arrivals come from different banks, so they never name the
  // same queue. The entry leaving this cycle takes no merge.
  always_comb begin
    matched0_bytes = '0;
    matched1_bytes = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match0[i] = entry_valid[i] && entry_open[i] && entry_queue[i] == arrive0_queue && !pop_onehot[i];
      match1[i] = entry_valid[i] && entry_open[i] && entry_queue[i] == arrive1_queue && !pop_onehot[i];
      if (entry_valid[i] && entry_open[i] && entry_queue[i] == arrive0_queue)
        matched0_bytes = matched0_bytes | entry_bytes[i];
      if (entry_valid[i] && entry_open[i] && entry_queue[i] == arrive1_queue)
        matched1_bytes = matched1_bytes | entry_bytes[i];
    end
  end

  assign merge0 = arrive0_valid && !arrive0_bytes[27] && match0 != '0;
  assign merge1 = arrive1_valid && !arrive1_bytes[27] && match1 != '0;
  assign allocate0 = arrive0_valid && !merge0;
  assign allocate1 = arrive1_valid && !merge1;

  assign merged0_bytes = matched0_bytes + arrive0_bytes;
  assign merged1_bytes = matched1_bytes + arrive1_bytes;

  // Allocate at the tail in arrival order
  assign slot0 = tail;
  assign slot1 = tail + {2'b00, allocate0};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (allocate0)
        entry_valid[slot0] <= 1'b1;
      if (allocate1)
        entry_valid[slot1] <= 1'b1;
      tail <= tail + {2'b00, allocate0} + {2'b00, allocate1};
      count <= count + {3'b000, allocate0} + {3'b000, allocate1} - {3'b000, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (merge0 && match0[i])
        entry_bytes[i] <= merged0_bytes;
      else if (merge1 && match1[i])
        entry_bytes[i] <= merged1_bytes;
    end
    if (allocate0) begin
      entry_queue[slot0] <= arrive0_queue;
      entry_bytes[slot0] <= arrive0_bytes;
    end
    if (allocate1) begin
      entry_queue[slot1] <= arrive1_queue;
      entry_bytes[slot1] <= arrive1_bytes;
    end
  end

  // Reserve room for increments in flight
  // Each outstanding bank claims an entry when it issues an update that
  // adds an increment. Both may claim in one cycle, so each needs two free.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      free <= 4'(DEPTH);
    else
      free <= free - {3'b000, claim0} - {3'b000, claim1} + {3'b000, pop} + {3'b000, merge0} + {3'b000, merge1};
  end

  assign room = free >= 4'd2;

  // Drive the increment lane
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      inc_valid <= 1'b0;
      credits <= CREDITS;
    end else begin
      inc_valid <= pop;
      credits <= credits - {3'b000, pop} + {3'b000, inc_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      inc_data <= {entry_queue[head], entry_bytes[head]};
  end

  assign sent = inc_valid;
  assign empty = count == 0 && credits == CREDITS && !inc_valid;

endmodule
