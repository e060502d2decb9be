// Power sequencer for the switched pair
module crg_pwr_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_off,
  input  logic [19:0] drain_limit,
  input  logic        timeout_clear,
  input  logic        pwr_ack,
  input  logic        drained,
  input  logic        csr_claim,
  output logic [3:0]  state_code,
  output logic        pair_on,
  output logic        pair_clock_enable,
  output logic        pair_rst_n,
  output logic        pair_route,
  output logic        pair_drain,
  output logic        pair_access_ok,
  output logic        pwr_req,
  output logic        drain_timeout
);

  typedef enum logic [2:0] {
    ON       = 3'd0,
    DRAIN    = 3'd1,
    CLAMP    = 3'd2,
    OFF_REQ  = 3'd3,
    OFF      = 3'd4,
    ON_REQ   = 3'd5,
    RST_HOLD = 3'd6,
    CLR_WAIT = 3'd7
  } state_t;

  localparam logic [7:0] CLAMP_CYCLES    = 8'd4;
  localparam logic [7:0] RST_HOLD_CYCLES = 8'd16;
  localparam logic [7:0] CLR_WAIT_CYCLES = 8'd160;

  state_t      state;
  state_t      next_state;
  logic [7:0]  wait_count;
  logic [19:0] drain_count;
  logic [1:0]  quiet_count;
  logic        drained_q;
  logic        drain_done;
  logic        drain_expired;

  // Require a quiet pair
  // The conditions come from both ends of the strip and are registered here
  // first. They must hold for four cycles in a row, which covers the cycles
  // that a credit or status takes across the edge registers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drained_q <= 1'b0;
    else
      drained_q <= drained;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != DRAIN || !drained_q)
      quiet_count <= 2'd0;
    else if (quiet_count != 2'd3)
      quiet_count <= quiet_count + 2'd1;
  end

  assign drain_done = quiet_count == 2'd3 && drained_q && !csr_claim;

  // Step through the states
  always_comb begin
    next_state = state;
    case (state)
      ON: begin
        if (pair_off)
          next_state = DRAIN;
      end
      DRAIN: begin
        if (drain_done || (drain_expired && !csr_claim))
          next_state = CLAMP;
      end
      CLAMP: begin
        if (wait_count == CLAMP_CYCLES - 8'd1)
          next_state = OFF_REQ;
      end
      OFF_REQ: begin
        if (!pwr_ack)
          next_state = OFF;
      end
      OFF: begin
        if (!pair_off)
          next_state = ON_REQ;
      end
      ON_REQ: begin
        if (pwr_ack)
          next_state = RST_HOLD;
      end
      RST_HOLD: begin
        if (wait_count == RST_HOLD_CYCLES - 8'd1)
          next_state = CLR_WAIT;
      end
      default: begin
        if (wait_count == CLR_WAIT_CYCLES - 8'd1)
          next_state = ON;
      end
    endcase
  end

  // Register the state and its outputs
  // After a reset the pair is powered up from ON_REQ with its clamps closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ON_REQ;
      pair_on <= 1'b0;
      pair_clock_enable <= 1'b0;
      pair_rst_n <= 1'b0;
      pair_route <= 1'b0;
      pair_drain <= 1'b0;
      pair_access_ok <= 1'b0;
      pwr_req <= 1'b1;
    end else begin
      state <= next_state;
      pair_on <= next_state == ON || next_state == DRAIN;
      pair_clock_enable <= next_state == ON || next_state == DRAIN || next_state == RST_HOLD || next_state == CLR_WAIT;
      pair_rst_n <= next_state == ON || next_state == DRAIN || next_state == CLR_WAIT;
      pair_route <= next_state == ON;
      pair_drain <= next_state == DRAIN;
      pair_access_ok <= next_state == ON || next_state == DRAIN;
      pwr_req <= next_state != OFF_REQ && next_state != OFF;
    end
  end

  // Time the fixed waits
  always_ff @(posedge clk) begin
    if (!rst_n || next_state != state)
      wait_count <= 8'd0;
    else if (wait_count != 8'hFF)
      wait_count <= wait_count + 8'd1;
  end

  // Time the drain
  // The compare is registered, so the time-out comes one cycle after
  // DRAIN_LIMIT cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || state != DRAIN) begin
      drain_count <= 20'd0;
      drain_expired <= 1'b0;
    end else begin
      if (!drain_expired)
        drain_count <= drain_count + 20'd1;
      drain_expired <= drain_count >= drain_limit;
    end
  end

  // Flag a drain that ran out of time
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_timeout <= 1'b0;
    else if (state == DRAIN && next_state == CLAMP && !drain_done)
      drain_timeout <= 1'b1;
    else if (timeout_clear)
      drain_timeout <= 1'b0;
  end

  assign state_code = {1'b0, state};

endmodule
