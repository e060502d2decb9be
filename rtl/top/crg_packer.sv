// Request cell packer
module crg_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       inc_valid,
  input  logic [3:0][35:0] inc_data,
  output logic [3:0]       inc_credit,
  input  logic [3:0]       lane_flush,
  input  logic [3:0]       lane_drain,
  input  logic             write_allowed,
  input  logic             flush_ready,
  output logic             cell_write,
  output logic [255:0]     cell_beat0,
  output logic [255:0]     cell_beat1,
  output logic [3:0]       lanes_empty
);

  localparam int SLOTS = 12;

  logic [3:0]             fifo_valid;
  logic [3:0][35:0]       fifo_head;
  logic [3:0]             fifo_pop;
  logic [3:0]             candidate_valid;
  logic [3:0][9:0]        candidate_queue;
  logic [3:0][27:0]       candidate_bytes;
  logic [3:0]             candidate_load;
  logic [3:0][1:0]        fresh_prefix;
  logic [3:0][1:0]        open_prefix;
  logic [3:0]             placeable;

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][9:0]  slot_queue;
  logic [SLOTS-1:0][27:0] slot_bytes;
  logic [SLOTS:0]         position;
  logic [3:0]             slot_count;

  logic [3:0]             duplicate;
  logic                   drain_duplicate;
  logic                   full;
  logic                   close;
  logic [3:0][SLOTS:0]    open_position;
  logic [3:0][SLOTS:0]    fresh_position;
  logic [3:0][SLOTS:0]    take_position;
  logic [3:0]             open_fits;
  logic [3:0][1:0]        rotation;
  logic [3:0][37:0]       lane_data;
  logic [3:0]             take;
  logic [2:0]             taken;
  logic [SLOTS:0]         base_position;
  logic [3:0]             base_count;

  // Queue increments per partition
  // Eight entries match the eight credits of each increment lane.
  for (genvar p = 0; p < 4; p++) begin : gen_lane
    logic [3:0]       unused_count;
    logic [9:0]       head_queue;
    logic [SLOTS-1:0] match;
    logic             head_duplicate;

    crg_skid_fifo #(
      .WIDTH (36),
      .DEPTH (8)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (clear || lane_flush[p]),
      .push       (inc_valid[p]),
      .push_data  (inc_data[p]),
      .pop        (fifo_pop[p]),
      .head_valid (fifo_valid[p]),
      .head_data  (fifo_head[p]),
      .count      (unused_count)
    );

    // Refill the candidate
    assign candidate_load[p] = !candidate_valid[p] || take[p];
    assign fifo_pop[p] = candidate_load[p] && fifo_valid[p] && !lane_flush[p];

    always_ff @(posedge clk) begin
      if (!rst_n || clear || lane_flush[p])
        candidate_valid[p] <= 1'b0;
      else if (candidate_load[p])
        candidate_valid[p] <= fifo_valid[p];
    end

    // Rebuild the queue number from the local index
    always_ff @(posedge clk) begin
      if (fifo_pop[p]) begin
        candidate_queue[p] <= head_queue;
        candidate_bytes[p] <= fifo_head[p][27:0];
      end
    end

    // Return a credit per entry taken out
    always_ff @(posedge clk) begin
      if (!rst_n)
        inc_credit[p] <= 1'b0;
      else
        inc_credit[p] <= fifo_pop[p];
    end

    // Find duplicates one cycle ahead
    // duplicate[p] tells whether candidate p's queue is already in the open
    // cell. It is worked out for the next candidate: a held candidate keeps
    // its flag unless the cell closes, and a new one is compared with the open
    // slots and with the slot that its own partition fills now. Partitions own
    // disjoint queues, so slots filled by other partitions never match.
    // An empty FIFO's head was never written, so the flag is loaded as 0
    // then; otherwise an unknown head would reach it in four-state runs.
    assign head_queue = {p[1:0], fifo_head[p][32:28], fifo_head[p][35:33]};

    for (genvar i = 0; i < SLOTS; i++) begin : gen_match
      assign match[i] = slot_valid[i] && slot_queue[i] == head_queue;
    end

    assign head_duplicate = (!close && |match) || (take[p] && head_queue == candidate_queue[p]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear || lane_flush[p])
        duplicate[p] <= 1'b0;
      else if (candidate_load[p])
        duplicate[p] <= fifo_valid[p] && head_duplicate;
      else if (close)
        duplicate[p] <= 1'b0;
    end

    assign lanes_empty[p] = !fifo_valid[p] && !candidate_valid[p];
  end

  // Offset each candidate by the candidates placed before it
  // A candidate whose queue already has a slot waits for the next cell, and
  // the others fill the open cell around it.
  assign placeable = candidate_valid & ~duplicate;

  assign fresh_prefix[0] = 2'd0;
  assign fresh_prefix[1] = {1'b0, candidate_valid[0]};
  assign fresh_prefix[2] = {1'b0, candidate_valid[0]} + {1'b0, candidate_valid[1]};
  assign fresh_prefix[3] = {1'b0, candidate_valid[0]} + {1'b0, candidate_valid[1]} + {1'b0, candidate_valid[2]};

  assign open_prefix[0] = 2'd0;
  assign open_prefix[1] = {1'b0, placeable[0]};
  assign open_prefix[2] = {1'b0, placeable[0]} + {1'b0, placeable[1]};
  assign open_prefix[3] = {1'b0, placeable[0]} + {1'b0, placeable[1]} + {1'b0, placeable[2]};

  // Decide whether the open cell closes
  // A cell that is not full closes only when the sender could start it at
  // once, which leaves it open to fill as long as possible. A duplicate of a
  // draining partition closes it too, because the drain waits for that
  // partition's lane to empty and the sender may have no credit.
  assign drain_duplicate = |(candidate_valid & duplicate & lane_drain);
  assign full = position[SLOTS];
  assign close = write_allowed && (full || drain_duplicate || (flush_ready && !position[0]));
  assign cell_write = close;

  // Place candidates
  // Candidates fill consecutive slots from the fill count. Both placements,
  // in the open cell and in a fresh one, are worked out ahead, and close
  // picks one late in the cycle.
  for (genvar p = 0; p < 4; p++) begin : gen_place
    assign open_position[p] = position << open_prefix[p];
    assign fresh_position[p] = {{SLOTS{1'b0}}, 1'b1} << fresh_prefix[p];
    assign open_fits[p] = |open_position[p][SLOTS-1:0];
    assign take[p] = candidate_valid[p] && (close || (placeable[p] && open_fits[p]));
    assign take_position[p] = close ? fresh_position[p] : open_position[p];
    assign rotation[p] = close ? fresh_prefix[p] : slot_count[1:0] + open_prefix[p];
  end

  // Rotate candidates onto four lanes
  // At most four consecutive slots are filled in a cycle, so slot i can only
  // take the candidate on lane i mod 4, and each slot needs no wider mux.
  for (genvar r = 0; r < 4; r++) begin : gen_rotate
    always_comb begin
      lane_data[r] = '0;
      for (int p = 0; p < 4; p++) begin
        if ((close ? candidate_valid[p] : placeable[p]) && rotation[p] == r)
          lane_data[r] = lane_data[r] | {candidate_queue[p], candidate_bytes[p]};
      end
    end
  end

  assign taken = {2'b00, take[0]} + {2'b00, take[1]} + {2'b00, take[2]} + {2'b00, take[3]};
  assign base_position = close ? {{SLOTS{1'b0}}, 1'b1} : position;
  assign base_count = close ? 4'd0 : slot_count;

  // Count filled slots
  // position is the fill count as a one-hot word, with the top bit for a full
  // cell.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      position <= {{SLOTS{1'b0}}, 1'b1};
      slot_count <= 4'd0;
    end else begin
      position <= base_position << taken;
      slot_count <= base_count + {1'b0, taken};
    end
  end

  // Fill slots
  // Slots past the count are kept at zero, as the cell format requires.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic [3:0] writer;

    for (genvar p = 0; p < 4; p++) begin : gen_writer
      assign writer[p] = take[p] && take_position[p][i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        slot_valid[i] <= 1'b0;
        slot_queue[i] <= '0;
        slot_bytes[i] <= '0;
      end else if (|writer) begin
        slot_valid[i] <= 1'b1;
        slot_queue[i] <= lane_data[i % 4][37:28];
        slot_bytes[i] <= lane_data[i % 4][27:0];
      end else if (close) begin
        slot_valid[i] <= 1'b0;
        slot_queue[i] <= '0;
        slot_bytes[i] <= '0;
      end
    end
  end

  // Format the open cell
  // The sequence number field stays 0 here, and the sender fills it.
  for (genvar i = 0; i < 6; i++) begin : gen_format
    assign cell_beat0[16 + 40 * i +: 40] = {slot_queue[i], 2'b00, slot_bytes[i]};
    assign cell_beat1[40 * i +: 40] = {slot_queue[i + 6], 2'b00, slot_bytes[i + 6]};
  end

  assign cell_beat0[15:0] = {slot_count, 12'd0};
  assign cell_beat1[255:240] = 16'd0;

endmodule
