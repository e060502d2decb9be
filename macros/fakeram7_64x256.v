// Cell buffer RAM model
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] memory [0:63];
  integer row;

  // Access the single port
  // A write leaves rd_out as it was, and so does a cycle with ce_in at 0. An
  // unknown enable or address spoils the addressed word or, with the address
  // unknown, every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b0) begin
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end
  end
endmodule
