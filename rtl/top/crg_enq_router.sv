// Enqueue router
module crg_enq_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             traffic_on,
  input  logic [3:0]       route_on,
  input  logic [3:0]       lane_hold,
  input  logic [1:0]       enq_valid,
  input  logic [1:0][31:0] enq_data,
  output logic [1:0]       enq_ready,
  output logic [1:0][3:0]  lane_valid,
  output logic [1:0][21:0] lane_data,
  input  logic [1:0][3:0]  lane_credit,
  output logic [1:0]       accepted,
  output logic [1:0]       dropped,
  output logic [3:0]       credits_full,
  output logic             empty
);

  logic [1:0][3:0] stream_credit_full;
  logic [1:0]      stream_empty;

  for (genvar k = 0; k < 2; k++) begin : gen_stream
    logic        pin_valid;
    logic        pin_ready;
    logic [23:0] pin_data;
    logic        ready;
    logic        push;
    logic        head_valid;
    logic [23:0] head;
    logic [2:0]  count;
    logic [1:0]  partition;
    logic [7:0]  local_queue;
    logic [3:0]  credit_available;
    logic [3:0]  credit_full;
    logic        drop;
    logic        send;
    logic [3:0]  send_lane;
    logic [2:0]  committed;
    logic [3:0]  valid_q;
    logic [21:0] data_q;

    // Sample the pins
    // pin_ready remembers the ready that was on the pin at the same edge, so
    // a transfer is known from registers alone.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_valid <= 1'b0;
        pin_ready <= 1'b0;
      end else begin
        pin_valid <= enq_valid[k];
        pin_ready <= ready;
      end
    end

    // Reserved bits [21:14] are not sampled
    always_ff @(posedge clk) begin
      pin_data <= {enq_data[k][31:22], enq_data[k][13:0]};
    end

    assign push = pin_valid && pin_ready;

    // Hold reports in the skid buffer
    crg_skid_fifo #(
      .WIDTH (24),
      .DEPTH (4)
    ) u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (1'b0),
      .push       (push),
      .push_data  (pin_data),
      .pop        (drop || send),
      .head_valid (head_valid),
      .head_data  (head),
      .count      (count)
    );

    // Give ready for the round trip
    // Entries held, the report in the pin register and a transfer that the
    // current ready may still bring must all fit before ready stays 1.
    assign committed = count + {2'b00, push} + {2'b00, ready};

    always_ff @(posedge clk) begin
      if (!rst_n)
        ready <= 1'b0;
      else
        ready <= traffic_on && committed < 3'd4;
    end

    // Route the head
    assign partition = head[23:22];
    assign local_queue = {head[16:14], head[21:17]};
    assign drop = head_valid && !route_on[partition];
    assign send = head_valid && route_on[partition] && !lane_hold[partition] && credit_available[partition];
    assign send_lane = send ? 4'b0001 << partition : 4'b0000;

    for (genvar p = 0; p < 4; p++) begin : gen_credit
      crg_credit_counter #(
        .CREDITS (13)
      ) u_credit (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (lane_hold[p]),
        .give_back (lane_credit[k][p]),
        .take      (send_lane[p]),
        .available (credit_available[p]),
        .full      (credit_full[p])
      );
    end

    // Drive the lane registers
    // One data register per stream feeds all four partitions, each of which
    // has its own valid. Data is qualified by the valids, so it loads every
    // cycle.
    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 4'b0000;
      else
        valid_q <= send_lane;
    end

    always_ff @(posedge clk) begin
      data_q <= {local_queue, head[13:0]};
    end

    assign enq_ready[k] = ready;
    assign lane_valid[k] = valid_q;
    assign lane_data[k] = data_q;
    assign accepted[k] = push;
    assign dropped[k] = drop;
    assign stream_credit_full[k] = credit_full;
    assign stream_empty[k] = !head_valid && !push;
  end

  assign credits_full = stream_credit_full[0] & stream_credit_full[1];
  assign empty = &stream_empty;

endmodule
