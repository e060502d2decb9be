// March C- engine for the four bank macros
module crg_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         run,
  input  logic [3:0]   select,
  input  logic [255:0] read_data,
  output logic [3:0]   macro_select_q,
  output logic         read_enable_q,
  output logic [6:0]   read_address_q,
  output logic         write_enable_q,
  output logic [6:0]   write_address_q,
  output logic         write_value_q,
  output logic         done_q,
  output logic [3:0]   fail_q,
  output logic         finished
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       engaged;
  logic       issuing;
  logic       gap;
  logic [2:0] element;
  logic [6:0] address;

  logic       element_read;
  logic       element_write;
  logic       element_down;
  logic       element_read_value;
  logic       element_write_value;
  logic       element_last_address;

  logic       stage_read_valid;
  logic       stage_read_write;
  logic       stage_read_check;
  logic       stage_read_value;
  logic       stage_read_expect;
  logic       check_q;
  logic       expect_q;

  logic [3:0] mismatch;

  // Decode the March element
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign element_read = element != 3'd0;
  assign element_write = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_read_value = element == 3'd2 || element == 3'd4;
  assign element_write_value = element == 3'd1 || element == 3'd3;
  assign element_last_address = element_down ? address == 7'd0 : address == 7'd127;

  // Step through elements and addresses
  // One idle cycle between elements keeps the last write of an element off
  // the edge at which the next element reads its first row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      gap <= 1'b0;
      element <= '0;
      address <= '0;
    end else if (start) begin
      issuing <= select != 4'd0;
      gap <= 1'b0;
      element <= '0;
      address <= '0;
    end else if (issuing && !run) begin
      issuing <= 1'b0;
    end else if (issuing && gap) begin
      gap <= 1'b0;
    end else if (issuing) begin
      if (element_last_address) begin
        if (element == LAST_ELEMENT)
          issuing <= 1'b0;
        gap <= 1'b1;
        element <= element + 1'b1;
        address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end else if (element_down) begin
        address <= address - 1'b1;
      end else begin
        address <= address + 1'b1;
      end
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read_valid <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      stage_read_valid <= issuing && !gap && run && !start;
      read_enable_q <= issuing && !gap && run && !start && element_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= address;
    stage_read_write <= element_write;
    stage_read_check <= element_read;
    stage_read_value <= element_write_value;
    stage_read_expect <= element_read_value;
  end

  // Write and compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      write_enable_q <= stage_read_valid && stage_read_write;
      check_q <= stage_read_valid && stage_read_check;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= read_address_q;
    write_value_q <= stage_read_value;
    expect_q <= stage_read_expect;
  end

  // Compare read words
  for (genvar m = 0; m < 4; m++) begin : g_compare
    assign mismatch[m] = read_data[64*m +: 64] != {64{expect_q}};
  end

  // Finish once the pipeline is empty
  assign finished = engaged && !issuing && !stage_read_valid && !write_enable_q && !check_q && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      macro_select_q <= '0;
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (start) begin
      engaged <= 1'b1;
      macro_select_q <= select;
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      if (finished) begin
        engaged <= 1'b0;
        macro_select_q <= '0;
        done_q <= 1'b1;
      end
      if (check_q)
        fail_q <= fail_q | (mismatch & macro_select_q);
    end
  end

endmodule
