// Bank read-modify-write pipeline
module crg_bank_rmw #(
  parameter int COUNT_WIDTH = 28,
  parameter bit THRESHOLD_TAKE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [15:0]             stamp,
  input  logic [27:0]             threshold,
  input  logic                    op_valid,
  input  logic                    op_write,
  input  logic                    op_keep,
  input  logic                    op_clear,
  input  logic                    op_stamp_empty,
  input  logic                    op_stamp_always,
  input  logic                    op_read,
  input  logic                    op_take,
  input  logic [1:0]              op_flags,
  input  logic [6:0]              op_row,
  input  logic [27:0]             op_add,
  input  logic [25:0]             op_subtract,
  output logic                    take_offered,
  input  logic                    take_room,
  output logic                    result_valid,
  output logic                    result_clear,
  output logic                    result_read,
  output logic                    result_taken,
  output logic [1:0]              result_flags,
  output logic [6:0]              result_row,
  output logic [COUNT_WIDTH+15:0] result_word,
  output logic [COUNT_WIDTH-1:0]  result_old_count,
  output logic [COUNT_WIDTH:0]    result_sum,
  output logic [27:0]             result_payload,
  output logic                    high,
  output logic                    busy,
  input  logic                    bist_sel,
  input  logic                    bist_read_enable,
  input  logic [6:0]              bist_read_address,
  input  logic                    bist_write_enable,
  input  logic [6:0]              bist_write_address,
  input  logic                    bist_write_value,
  output logic [63:0]             macro_read_data
);

  localparam int WORD_WIDTH = COUNT_WIDTH + 16;

  // Issue stage
  logic        issue_valid;
  logic        issue_write;
  logic        issue_keep;
  logic        issue_clear;
  logic        issue_stamp_empty;
  logic        issue_stamp_always;
  logic        issue_read;
  logic        issue_take;
  logic [1:0]  issue_flags;
  logic [6:0]  issue_row;
  logic [27:0] issue_add;
  logic [25:0] issue_subtract;

  // Execute stage
  logic                   execute_valid;
  logic                   execute_write;
  logic                   execute_keep;
  logic                   execute_clear;
  logic                   execute_stamp_empty;
  logic                   execute_stamp_always;
  logic                   execute_read;
  logic                   execute_take;
  logic [1:0]             execute_flags;
  logic [6:0]             execute_row;
  logic signed [28:0]     execute_operand;
  logic [27:0]            execute_payload;
  logic                   execute_hit;

  logic [WORD_WIDTH-1:0]  forward_word;
  logic [WORD_WIDTH-1:0]  old_word;
  logic [COUNT_WIDTH-1:0] old_count;
  logic [COUNT_WIDTH-1:0] base_count;
  logic [COUNT_WIDTH:0]   sum;
  logic                   taken;
  logic                   zero_count;
  logic [COUNT_WIDTH-1:0] new_count;
  logic [15:0]            new_stamp;
  logic [WORD_WIDTH-1:0]  new_word;
  logic                   write_enable;
  logic [7:0]             high_rows;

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
    issue_take <= op_take;
    issue_flags <= op_flags;
    issue_row <= op_row;
    issue_add <= op_add;
    issue_subtract <= op_subtract;
  end

  // Compare with the row written at this edge
  // The macro returns the old word for a row written at the edge that reads
  // it, so the hit selects the forward register in the next cycle. The
  // signed operand and the margin to the threshold are formed here, off the
  // execute stage's path.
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
    execute_take <= issue_take;
    execute_flags <= issue_flags;
    execute_row <= issue_row;
    execute_operand <= {1'b0, issue_add} - {3'd0, issue_subtract};
    execute_payload <= issue_add;
  end

  // Forward the last written word
  assign old_word = execute_hit ? forward_word : macro_read_data[WORD_WIDTH-1:0];
  assign old_count = old_word[COUNT_WIDTH-1:0];

  // Add the operand
  // Keep = 0 starts the count from zero for requests and clears. The top bit
  // of the sum is its sign, because the enqueue holds keep every count well
  // below the top of its field, so a count never saturates.
  assign base_count = execute_keep ? old_count : '0;
  assign sum = {1'b0, base_count} + (COUNT_WIDTH+1)'(execute_operand);

  // Take the count at the threshold
  // A second adder beside the count adder gives old + bytes - threshold,
  // whose sign alone decides, so the decision only gates the write data.
  // A bank that takes only adds, so its sum is never negative and the take
  // alone writes 0.
  if (THRESHOLD_TAKE) begin : g_take
    logic signed [28:0]     execute_margin;
    logic [COUNT_WIDTH+1:0] over;

    always_ff @(posedge clk) begin
      execute_margin <= {1'b0, issue_add} - {1'b0, threshold};
    end

    assign over = {2'b00, old_count} + (COUNT_WIDTH+2)'(execute_margin);
    assign taken = execute_take && take_room && !over[COUNT_WIDTH+1];
    assign zero_count = taken;
  end else begin : g_no_take
    /* verilator lint_off UNUSEDSIGNAL */
    // A bank that never takes leaves the threshold and its room unused
    logic [28:0] unused_take;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_take = {take_room, threshold};
    assign taken = 1'b0;
    assign zero_count = sum[COUNT_WIDTH];
  end

  assign take_offered = execute_valid && execute_take;
  assign new_count = zero_count ? '0 : sum[COUNT_WIDTH-1:0];

  // Stamp the queue
  assign new_stamp = (execute_stamp_always || (execute_stamp_empty && old_count == '0)) ? stamp : old_word[WORD_WIDTH-1:COUNT_WIDTH];
  assign new_word = execute_clear ? '0 : {new_stamp, new_count};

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
    .write_data         ({(64-WORD_WIDTH)'(0), new_word}),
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
    result_taken <= execute_valid && taken;
    result_flags <= execute_flags;
    result_row <= execute_row;
    result_word <= new_word;
    result_old_count <= old_count;
    result_sum <= sum;
    result_payload <= execute_payload;
  end

  // Count the rows whose count has its top bit set
  // The count follows the written words, one cycle behind the write. Every
  // clear write restarts it, because the bank clear covers all 128 rows and
  // the words it overwrites may be random.
  always_ff @(posedge clk) begin
    if (!rst_n || result_clear)
      high_rows <= '0;
    else if (result_valid)
      high_rows <= high_rows + {7'd0, result_word[COUNT_WIDTH-1] && !result_old_count[COUNT_WIDTH-1]}
                             - {7'd0, result_old_count[COUNT_WIDTH-1] && !result_word[COUNT_WIDTH-1]};
  end

  assign high = high_rows != '0;
  assign busy = issue_valid || execute_valid || result_valid || result_clear;

endmodule
