// Register file with BIST access
module crg_regfile_wrap (
  input  logic        clk,
  input  logic        bist_sel,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // Select the BIST engine
  // bist_sel comes straight from one register of the engine, so the mode
  // constraint can hold it at 1 on a single pin.
  assign macro_read_enable = bist_sel ? bist_read_enable : read_enable;
  assign macro_read_address = bist_sel ? bist_read_address : read_address;
  assign macro_write_enable = bist_sel ? bist_write_enable : write_enable;
  assign macro_write_address = bist_sel ? bist_write_address : write_address;
  assign macro_write_data = bist_sel ? bist_write_data : write_data;

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (macro_write_data),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
