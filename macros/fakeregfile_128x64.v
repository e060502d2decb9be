// Register file macro model
module fakeregfile_128x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);
  output reg [63:0] rdata_out;
  input [63:0] wdata_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wmask_in;
  input wen_in;
  input ren_in;
  input wclk;
  input rclk;

  reg [63:0] memory [0:127];
  integer row;

  // Read port
  // A read of the row written at the same edge returns the old word. An
  // unknown enable or address gives an unknown word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // Write port
  // An unknown enable spoils the addressed row, and an unknown address with
  // the enable not 0 spoils every row.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= {64{1'bx}};
    else if (wen_in !== 1'b0)
      for (row = 0; row < 128; row = row + 1)
        memory[row] <= {64{1'bx}};
  end
endmodule
