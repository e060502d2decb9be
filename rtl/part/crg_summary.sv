// Per-queue age and size summary
module crg_summary #(
  parameter int SWEEP_WIDTH = 16
) (
  input  logic                           clk,
  input  logic [27:0]                    size_thresh,
  input  logic [7-$clog2(SWEEP_WIDTH):0] window,
  input  logic                           update0_valid,
  input  logic [6:0]                     update0_row,
  input  logic [27:0]                    update0_count,
  input  logic                           update0_request,
  input  logic                           update1_valid,
  input  logic [6:0]                     update1_row,
  input  logic [27:0]                    update1_count,
  input  logic                           update1_request,
  input  logic                           mark0_valid,
  input  logic [6:0]                     mark0_row,
  input  logic                           mark1_valid,
  input  logic [6:0]                     mark1_row,
  output logic [255:0]                   pending,
  output logic [255:0]                   big,
  output logic [255:0]                   inflight,
  output logic [1023:0]                  age,
  output logic                           any_inflight
);

  localparam int SHIFT = $clog2(SWEEP_WIDTH);

  logic [27:0] update_count [2];
  logic [6:0]  update_row [2];
  logic [1:0]  update_valid;
  logic [1:0]  update_request;
  logic [1:0]  update_nonzero;
  logic [1:0]  update_big;
  logic [6:0]  mark_row [2];
  logic [1:0]  mark_valid;

  assign update_valid = {update1_valid, update0_valid};
  assign update_row[0] = update0_row;
  assign update_row[1] = update1_row;
  assign update_count[0] = update0_count;
  assign update_count[1] = update1_count;
  assign update_request = {update1_request, update0_request};
  assign mark_valid = {mark1_valid, mark0_valid};
  assign mark_row[0] = mark0_row;
  assign mark_row[1] = mark1_row;

  // Classify the written counts
  for (genvar b = 0; b < 2; b++) begin : g_classify
    assign update_nonzero[b] = update_count[b] != '0;
    assign update_big[b] = update_count[b] >= size_thresh;
  end

  // Update every queue
  // The bank bit of a queue is lq[0], so bank b updates only queues with
  // that parity. A bank update wins over the sweep's age step. The flops
  // have no reset, because the bank clear after every reset and BIST run
  // updates all 256 queues with a count of 0 before the sweep starts.
  for (genvar q = 0; q < 256; q++) begin : g_queue
    localparam int BANK = q % 2;
    localparam int ROW = q / 2;
    localparam int WINDOW = q / SWEEP_WIDTH;

    logic hit;
    logic marked;
    logic visited;

    assign hit = update_valid[BANK] && update_row[BANK] == ROW[6:0];
    assign marked = mark_valid[BANK] && mark_row[BANK] == ROW[6:0];
    assign visited = window == WINDOW[7-SHIFT:0] && pending[q];

    always_ff @(posedge clk) begin
      if (hit) begin
        pending[q] <= update_nonzero[BANK];
        big[q] <= update_big[BANK];
      end
      if (hit && (update_request[BANK] || !update_nonzero[BANK]))
        age[4*q +: 4] <= '0;
      else if (visited && age[4*q +: 4] != 4'hF)
        age[4*q +: 4] <= age[4*q +: 4] + 1'b1;
      if (marked)
        inflight[q] <= 1'b1;
      else if (hit && update_request[BANK])
        inflight[q] <= 1'b0;
    end
  end

  assign any_inflight = |inflight;

endmodule
