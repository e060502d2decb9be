// Lane credit counter
module crg_credit_counter #(
  parameter int CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic give_back,
  input  logic take,
  output logic available,
  output logic full
);

  localparam int BITS = $clog2(CREDITS + 1);

  logic [BITS-1:0] count;

  // Spend a returning credit at once
  // A credit that comes back in this cycle may be taken in the same cycle,
  // which takes one cycle off the lane's round trip.
  assign available = count != '0 || give_back;
  assign full = count == CREDITS[BITS-1:0];

  // Count credits
  // hold keeps the reset value while the receiver is in reset, off or
  // clamped, because it then returns nothing and starts again with all
  // credits.
  always_ff @(posedge clk) begin
    if (!rst_n || hold)
      count <= CREDITS[BITS-1:0];
    else
      count <= count + {{(BITS-1){1'b0}}, give_back} - {{(BITS-1){1'b0}}, take};
  end

endmodule
