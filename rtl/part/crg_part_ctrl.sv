// Partition reset, clear and BIST sequencing
module crg_part_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,
  input  logic        bist_finished,
  input  logic        settled,
  output logic        running,
  output logic        stopping,
  output logic        clearing,
  output logic [6:0]  clear_row,
  output logic        bist_start,
  output logic [15:0] cycle_stamp
);

  typedef enum logic [1:0] {
    STATE_CLEAR = 2'd0,
    STATE_RUN   = 2'd1,
    STATE_STOP  = 2'd2,
    STATE_BIST  = 2'd3
  } state_t;

  // The last clear write lands two cycles after its issue
  localparam logic [7:0] CLEAR_END = 8'd130;

  state_t     state;
  logic [7:0] clear_count;
  logic       bist_armed;

  assign running = state == STATE_RUN;
  assign stopping = state == STATE_STOP;
  assign clearing = state == STATE_CLEAR && !clear_count[7];
  assign clear_row = clear_count[6:0];

  // Start the engine once the queues and pipelines are empty
  assign bist_start = stopping && settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clear_count <= '0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          if (clear_count == CLEAR_END)
            state <= STATE_RUN;
          clear_count <= clear_count + 1'b1;
        end
        STATE_RUN: begin
          if (bist_run && bist_armed)
            state <= STATE_STOP;
        end
        STATE_STOP: begin
          if (settled)
            state <= STATE_BIST;
        end
        default: begin
          if (bist_finished)
            state <= STATE_CLEAR;
          clear_count <= '0;
        end
      endcase
    end
  end

  // Arm BIST once run has been seen low
  // A run level that is already 1 when the reset ends starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_armed <= 1'b0;
    else if (!bist_run)
      bist_armed <= 1'b1;
    else if (running)
      bist_armed <= 1'b0;
  end

  // Count cycles for the stamps
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_stamp <= '0;
    else
      cycle_stamp <= cycle_stamp + 1'b1;
  end

endmodule
