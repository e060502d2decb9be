// Always-on AND clamp
module crg_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Place one kit gate per bit
  // The gates are instantiated by name so that synthesis cannot merge a clamp
  // into the logic behind it, which would leave the bit unclamped.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (enable),
      .Y (data_out[i])
    );
  end

endmodule
