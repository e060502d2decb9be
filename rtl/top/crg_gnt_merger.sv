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
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        take;
    logic        arrive;
    logic        next_valid;
    logic [31:0] next_data;
    logic        out_valid;
    logic [31:0] out_data;
    logic        forwarded_q;

    // Take grants from the buffer
    // The output register and the skid register form a two-entry skid
    // buffer. The take comes from the skid flop alone, so the queue
    // manager's ready never reaches the grant buffer across the strip. A
    // grant taken in a cycle arrives in that same cycle, so one skid entry
    // covers the grant taken while the ready is 0.
    assign take = !skid_valid;
    assign arrive = take && west_valid[k];
    assign west_take[k] = take;

    // Load the output register
    // The ready drives the load enable directly, because a registered grant
    // must advance at the edge at which it is taken. The skid entry goes
    // first, and the data is masked by its valid, so the port reads 0 when
    // idle.
    assign advance = !out_valid || iqm_ready[k];
    assign next_valid = skid_valid || arrive;
    assign next_data = skid_valid ? skid_data : west_data[k] & {32{arrive}};

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_valid <= 1'b0;
      else if (advance)
        out_valid <= next_valid;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_data <= 32'd0;
      else if (advance)
        out_data <= next_data;
    end

    // Hold a grant refused at the port
    always_ff @(posedge clk) begin
      if (!rst_n)
        skid_valid <= 1'b0;
      else
        skid_valid <= !advance && next_valid;
    end

    always_ff @(posedge clk) begin
      if (arrive)
        skid_data <= west_data[k];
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
