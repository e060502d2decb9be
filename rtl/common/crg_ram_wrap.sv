// Cell buffer RAM with BIST access
module crg_ram_wrap (
  input  logic         clk,
  input  logic         bist_sel,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  input  logic         bist_chip_enable,
  input  logic         bist_write_enable,
  input  logic [5:0]   bist_address,
  input  logic         bist_write_value,
  output logic [255:0] read_data
);

  logic         macro_chip_enable;
  logic         macro_write_enable;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  // Select the BIST engine
  // bist_sel comes straight from one register of the engine, so the mode
  // constraint can hold it at 1 on a single pin. March C- writes all-zero
  // and all-one words only, so the engine gives one data bit.
  assign macro_chip_enable = bist_sel ? bist_chip_enable : chip_enable;
  assign macro_write_enable = bist_sel ? bist_write_enable : write_enable;
  assign macro_address = bist_sel ? bist_address : address;
  assign macro_write_data = bist_sel ? {256{bist_write_value}} : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write_enable),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_chip_enable)
  );

endmodule
