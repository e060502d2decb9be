// Lane register stage
module crg_lane_stage #(
  parameter int WIDTH     = 32,
  parameter bit HOLD_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Register valid
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // Register data
  // Data is only looked at under its valid, so it needs no enable. HOLD_DATA
  // keeps it under valid where the source may be unknown, as behind a clamp.
  if (HOLD_DATA) begin : gen_hold
    always_ff @(posedge clk) begin
      if (in_valid)
        out_data <= in_data;
    end
  end else begin : gen_follow
    always_ff @(posedge clk) begin
      out_data <= in_data;
    end
  end

endmodule
