// Kit cells of the RTL for the activity run

// The kit's own models feed their logic through the delayed nets of
// $setuphold, which Verilator leaves undriven, so these models stand in.

module AND2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enabled;

  always @(*)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN,
                                input wire SETN);
  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;

  assign QN = ~state;
endmodule
