// Age and size sweep
module crg_sweep #(
  parameter int SWEEP_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           flush,
  input  logic [3:0]                     age_thresh,
  input  logic                           drain,
  input  logic [255:0]                   pending,
  input  logic [255:0]                   big,
  input  logic [255:0]                   inflight,
  input  logic [1023:0]                  age,
  input  logic                           push0_room,
  input  logic                           push1_room,
  output logic [7-$clog2(SWEEP_WIDTH):0] window,
  output logic                           push0_valid,
  output logic [6:0]                     push0_row,
  output logic                           push0_big,
  output logic                           push1_valid,
  output logic [6:0]                     push1_row,
  output logic                           push1_big,
  output logic                           busy
);

  localparam int SHIFT = $clog2(SWEEP_WIDTH);
  localparam int HALF = SWEEP_WIDTH / 2;

  logic [SHIFT-2:0]         pass;
  logic [7-SHIFT:0]         seen_window;
  logic [SHIFT-2:0]         seen_start;
  logic                     seen_valid;
  logic [SWEEP_WIDTH-1:0]   seen_pending;
  logic [SWEEP_WIDTH-1:0]   seen_big;
  logic [SWEEP_WIDTH-1:0]   seen_inflight;
  logic [4*SWEEP_WIDTH-1:0] seen_age;
  logic [SWEEP_WIDTH-1:0]   eligible;

  logic [HALF-1:0]          eligible0;
  logic [HALF-1:0]          eligible1;
  logic [HALF-1:0]          rotated0;
  logic [HALF-1:0]          rotated1;
  logic                     found0;
  logic                     found1;
  logic [SHIFT-2:0]         step0;
  logic [SHIFT-2:0]         step1;
  logic [SHIFT-2:0]         pick0;
  logic [SHIFT-2:0]         pick1;

  // Step the window, and the start position once per pass
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      {pass, window} <= '0;
    else
      {pass, window} <= {pass, window} + 1'b1;
  end

  // Capture the window
  // The age seen here is the value before this visit's step.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      seen_valid <= 1'b0;
    else
      seen_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    seen_window <= window;
    seen_start <= pass;
    seen_pending <= pending[window*SWEEP_WIDTH +: SWEEP_WIDTH];
    seen_big <= big[window*SWEEP_WIDTH +: SWEEP_WIDTH];
    seen_inflight <= inflight[window*SWEEP_WIDTH +: SWEEP_WIDTH];
    seen_age <= age[window*4*SWEEP_WIDTH +: 4*SWEEP_WIDTH];
  end

  // Find eligible queues
  for (genvar j = 0; j < SWEEP_WIDTH; j++) begin : g_eligible
    logic old_enough;

    assign old_enough = seen_age[4*j +: 4] >= age_thresh;
    assign eligible[j] = seen_valid && seen_pending[j] && !seen_inflight[j] && (seen_big[j] || old_enough || drain);
  end

  // Pick one eligible queue of each bank
  // The search starts at a position that moves on by one each pass, so a
  // queue that stays eligible comes first in its window within W/2 passes,
  // whatever the other queues of the window do.
  for (genvar k = 0; k < HALF; k++) begin : g_bank_bits
    assign eligible0[k] = eligible[2*k];
    assign eligible1[k] = eligible[2*k+1];
  end

  assign rotated0 = HALF'({eligible0, eligible0} >> seen_start);
  assign rotated1 = HALF'({eligible1, eligible1} >> seen_start);

  always_comb begin
    found0 = 1'b0;
    found1 = 1'b0;
    step0 = '0;
    step1 = '0;
    for (int k = HALF - 1; k >= 0; k--) begin
      if (rotated0[k]) begin
        found0 = 1'b1;
        step0 = (SHIFT-1)'(k);
      end
      if (rotated1[k]) begin
        found1 = 1'b1;
        step1 = (SHIFT-1)'(k);
      end
    end
  end

  assign pick0 = seen_start + step0;
  assign pick1 = seen_start + step1;

  // Push requests
  // A queue is {window, pick, bank}, so its row is {window, pick}. A queue
  // found while its request FIFO is full is found again on a later pass.
  assign push0_valid = found0 && push0_room;
  assign push0_row = {seen_window, pick0};
  assign push0_big = seen_big[{pick0, 1'b0}];
  assign push1_valid = found1 && push1_room;
  assign push1_row = {seen_window, pick1};
  assign push1_big = seen_big[{pick1, 1'b1}];

  assign busy = |seen_pending;

endmodule
