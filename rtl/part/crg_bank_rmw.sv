// Bank read-modify-write pipeline
module crg_bank_rmw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] stamp,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_keep,
  input  logic        op_clear,
  input  logic        op_stamp_empty,
  input  logic        op_stamp_always,
  input  logic        op_read,
  input  logic [1:0]  op_flags,
  input  logic [6:0]  op_row,
  input  logic [27:0] op_add,
  input  logic [25:0] op_subtract,
  output logic        result_valid,
  output logic        result_clear,
  output logic        result_read,
  output logic [1:0]  result_flags,
  output logic [6:0]  result_row,
  output logic [43:0] result_word,
  output logic [27:0] result_old_count,
  output logic [29:0] result_sum,
  output logic [27:0] result_payload,
  output logic        busy,
  input  logic        bist_sel,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic        bist_write_value,
  output logic [63:0] macro_read_data
);

  // Issue stage
  logic        issue_valid;
  logic        issue_write;
  logic        issue_keep;
  logic        issue_clear;
  logic        issue_stamp_empty;
  logic        issue_stamp_always;
  logic        issue_read;
  logic [1:0]  issue_flags;
  logic [6:0]  issue_row;
  logic [27:0] issue_add;
  logic [25:0] issue_subtract;

  // Execute stage
  logic        execute_valid;
  logic        execute_write;
  logic        execute_keep;
  logic        execute_clear;
  logic        execute_stamp_empty;
  logic        execute_stamp_always;
  logic        execute_read;
  logic [1:0]  execute_flags;
  logic [6:0]  execute_row;
  logic [29:0] execute_operand;
  logic [27:0] execute_payload;
  logic        execute_hit;

  logic [43:0] forward_word;
  logic [43:0] old_word;
  logic [27:0] old_count;
  logic [27:0] base_count;
  logic [29:0] sum;
  logic [27:0] new_count;
  logic [15:0] new_stamp;
  logic [43:0] new_word;
  logic        write_enable;

  // Register the issued operation
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    issue_write <= op_write;
    issue_keep <= op_keep;
    issue_clear <= op_clear;
    issue_stamp_empty <= op_stamp_empty;
    issue_stamp_always <= op_stamp_always;
    issue_read <= op_read;
    issue_flags <= op_flags;
    issue_row <= op_row;
    issue_add <= op_add;
    issue_subtract <= op_subtract;
  end

  // Compare with the row written at this edge
  // The macro returns the old word for a row written at the edge that reads
  // it, so the hit selects the forward register in the next cycle. The
  // signed operand is formed here, off the execute stage's path.
  always_ff @(posedge clk) begin
    if (!rst_n)
      execute_valid <= 1'b0;
    else
      execute_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    execute_hit <= write_enable && issue_row == execute_row;
    execute_write <= issue_write;
    execute_keep <= issue_keep;
    execute_clear <= issue_clear;
    execute_stamp_empty <= issue_stamp_empty;
    execute_stamp_always <= issue_stamp_always;
    execute_read <= issue_read;
    execute_flags <= issue_flags;
    execute_row <= issue_row;
    execute_operand <= {2'b00, issue_add} - {4'd0, issue_subtract};
    execute_payload <= issue_add;
  end

  // Forward the last written word
  assign old_word = execute_hit ? forward_word : macro_read_data[43:0];
  assign old_count = old_word[27:0];

  // Add the operand
  // Keep = 0 starts the count from zero for requests and clears.
  assign base_count = execute_keep ? old_count : 28'd0;
  assign sum = {2'b00, base_count} + execute_operand;
  assign new_count = sum[29] ? 28'd0 : sum[28] ? {28{1'b1}} : sum[27:0];

  // Stamp the queue
  assign new_stamp = (execute_stamp_always || (execute_stamp_empty && old_count == 28'd0)) ? stamp : old_word[43:28];
  assign new_word = execute_clear ? 44'd0 : {new_stamp, new_count};

  // Write at the end of the execute stage
  assign write_enable = execute_valid && execute_write;

  always_ff @(posedge clk) begin
    forward_word <= new_word;
  end

  crg_regfile_wrap u_regfile (
    .clk                (clk),
    .bist_sel           (bist_sel),
    .read_enable        (issue_valid),
    .read_address       (issue_row),
    .read_data          (macro_read_data),
    .write_enable       (write_enable),
    .write_address      (execute_row),
    .write_data         ({20'd0, new_word}),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    ({64{bist_write_value}})
  );

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_clear <= 1'b0;
    end else begin
      result_valid <= execute_valid && !execute_clear;
      result_clear <= execute_valid && execute_clear;
    end
  end

  always_ff @(posedge clk) begin
    result_read <= execute_read;
    result_flags <= execute_flags;
    result_row <= execute_row;
    result_word <= new_word;
    result_old_count <= old_count;
    result_sum <= sum;
    result_payload <= execute_payload;
  end

  assign busy = issue_valid || execute_valid || result_valid || result_clear;

endmodule
