// West grant output registers
module crg_gnt_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       west_valid,
  input  logic [1:0][31:0] west_data,
  output logic [1:0]       west_take,
  output logic [1:0]       iqm_valid,
  output logic [1:0][31:0] iqm_data,
  input  logic [1:0]       iqm_ready,
  output logic [1:0]       forwarded
);

  for (genvar k = 0; k < 2; k++) begin : gen_lane
    logic        advance;
    logic [31:0] next_data;
    logic        out_valid;
    logic [31:0] out_data;
    logic        forwarded_q;

    // Load the output register
    // The queue manager's ready selects the next value of the output register
    // directly, because with a ready seen one cycle late the register could
    // not tell a taken grant from a refused one. The grant buffer behind it
    // is the skid buffer. The data is masked by its valid ahead of the ready,
    // so the ready only drives the load enable and the port reads 0 when
    // idle.
    assign advance = !out_valid || iqm_ready[k];
    assign west_take[k] = advance && west_valid[k];
    assign next_data = west_data[k] & {32{west_valid[k]}};

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_valid <= 1'b0;
      else if (advance)
        out_valid <= west_valid[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_data <= 32'd0;
      else if (advance)
        out_data <= next_data;
    end

    // Count grants taken west
    always_ff @(posedge clk) begin
      if (!rst_n)
        forwarded_q <= 1'b0;
      else
        forwarded_q <= out_valid && iqm_ready[k];
    end

    assign iqm_valid[k] = out_valid;
    assign iqm_data[k] = out_data;
    assign forwarded[k] = forwarded_q;
  end

endmodule
