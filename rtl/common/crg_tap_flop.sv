// Test access port flops
module crg_tap_flop #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Store each bit inverted
  // The kit flop has only QN, so D takes the inverted bit and QN gives the
  // true value. RESETN then drives QN high (bit 1) and SETN drives it low
  // (bit 0).
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    logic d_inverted;

    assign d_inverted = ~d[i];

    if (RESET_VALUE[i]) begin : gen_one
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (d_inverted),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (q[i])
      );
    end else begin : gen_zero
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (d_inverted),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (q[i])
      );
    end
  end

endmodule
