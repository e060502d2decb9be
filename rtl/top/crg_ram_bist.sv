// March C- engine for the cell buffer
module crg_ram_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [1:0]   select,
  input  logic [255:0] beat0_read_data,
  input  logic [255:0] beat1_read_data,
  output logic [1:0]   bist_sel,
  output logic         chip_enable,
  output logic         write_enable,
  output logic [5:0]   address,
  output logic         data,
  output logic         done,
  output logic [1:0]   fail
);

  logic       run_q;
  logic       active;
  logic [2:0] element;
  logic [5:0] step_address;
  logic       write_phase;
  logic       check_valid;
  logic       check_value;
  logic       finish;
  logic [1:0] select_q;
  logic       has_write;
  logic       down;
  logic       read_value;
  logic       write_value;
  logic       last_op;
  logic       last_address;
  logic       next_down;
  logic [1:0] mismatch;

  // Decode the March element
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. Every element after the first starts with a read.
  assign has_write = element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_op = write_phase || !has_write;
  assign last_address = down ? step_address == 6'd0 : step_address == 6'd63;
  assign next_down = element == 3'd2 || element == 3'd3;

  // Drive the macros
  assign chip_enable = active;
  assign write_enable = active && write_phase;
  assign address = step_address;
  assign data = write_value;

  // Compare the word read in the previous cycle
  assign mismatch[0] = check_value ? !(&beat0_read_data) : |beat0_read_data;
  assign mismatch[1] = check_value ? !(&beat1_read_data) : |beat1_read_data;

  // Step through the test
  // A falling run aborts and keeps the fails found so far.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      active <= 1'b0;
      element <= 3'd0;
      step_address <= 6'd0;
      write_phase <= 1'b0;
      check_valid <= 1'b0;
      check_value <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      fail <= 2'b00;
      select_q <= 2'b00;
      bist_sel <= 2'b00;
    end else begin
      run_q <= run;
      if (!run) begin
        active <= 1'b0;
        check_valid <= 1'b0;
        finish <= 1'b0;
        done <= 1'b0;
        bist_sel <= 2'b00;
      end else if (!run_q) begin
        active <= 1'b1;
        element <= 3'd0;
        step_address <= 6'd0;
        write_phase <= 1'b1;
        check_valid <= 1'b0;
        finish <= 1'b0;
        done <= 1'b0;
        fail <= 2'b00;
        select_q <= select;
        bist_sel <= select;
      end else begin
        check_valid <= active && !write_phase;
        check_value <= read_value;
        if (check_valid)
          fail <= fail | (select_q & mismatch);
        if (finish)
          done <= 1'b1;
        if (active) begin
          if (!last_op) begin
            write_phase <= 1'b1;
          end else if (!last_address) begin
            step_address <= down ? step_address - 6'd1 : step_address + 6'd1;
            write_phase <= element == 3'd0;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            step_address <= next_down ? 6'd63 : 6'd0;
            write_phase <= 1'b0;
          end else begin
            active <= 1'b0;
            finish <= 1'b1;
          end
        end
      end
    end
  end

endmodule
