// Partition registers and counters
module crg_part_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_total,
  input  logic        request,
  input  logic        write,
  input  logic [7:2]  address,
  input  logic [7:0]  write_data,
  output logic        ack,
  output logic [31:0] read_data,
  input  logic        enq0_accept,
  input  logic [13:0] enq0_bytes,
  input  logic        enq1_accept,
  input  logic [13:0] enq1_bytes,
  input  logic        taken0_valid,
  input  logic [27:0] taken0_bytes,
  input  logic        taken1_valid,
  input  logic [27:0] taken1_bytes,
  input  logic        excess0_valid,
  input  logic [26:0] excess0_sum,
  input  logic        excess1_valid,
  input  logic [26:0] excess1_sum,
  input  logic        inc_sent,
  input  logic        bist_done,
  input  logic [3:0]  bist_fail,
  output logic        pend_read_request,
  output logic        outs_read_request,
  output logic        read_bank,
  output logic [6:0]  read_row,
  input  logic        pend_read_taken,
  input  logic        outs_read_taken,
  input  logic        pend_result_valid,
  input  logic [43:0] pend_result_word,
  input  logic        outs_result_valid,
  input  logic [47:0] outs_result_word,
  output logic        quiet,
  output logic        total_high
);

  localparam logic [5:0] REG_PEND_TOTAL    = 6'h00;
  localparam logic [5:0] REG_EXCESS_BYTES  = 6'h01;
  localparam logic [5:0] REG_EXCESS_GRANTS = 6'h02;
  localparam logic [5:0] REG_REQ_COUNT     = 6'h03;
  localparam logic [5:0] REG_QSEL          = 6'h04;
  localparam logic [5:0] REG_QPEND         = 6'h05;
  localparam logic [5:0] REG_QOUTS         = 6'h06;
  localparam logic [5:0] REG_QSTAMPS       = 6'h07;
  localparam logic [5:0] REG_BIST_RESULT   = 6'h08;

  logic        bank_access;
  logic        waiting;
  logic        pend_waiting;
  logic        outs_waiting;
  logic        pend_left;
  logic        outs_left;
  logic        stamps_access;
  logic [7:0]  qsel;
  logic [31:0] register_value;

  logic [31:0] pend_total;
  logic [14:0] enq_sum;
  logic [28:0] taken_sum;
  logic [30:0] pend_delta;

  logic [26:0] excess0;
  logic [26:0] excess1;
  logic [1:0]  excess_events;
  logic [27:0] excess_sum;
  logic [1:0]  excess_sum_events;
  logic [32:0] excess_bytes_next;
  logic [32:0] excess_grants_next;
  logic [31:0] excess_bytes;
  logic [31:0] excess_grants;
  logic [31:0] req_count;

  // Decode the access
  assign bank_access = address == REG_QPEND || address == REG_QOUTS || address == REG_QSTAMPS;

  always_comb begin
    case (address)
      REG_PEND_TOTAL:    register_value = pend_total;
      REG_EXCESS_BYTES:  register_value = excess_bytes;
      REG_EXCESS_GRANTS: register_value = excess_grants;
      REG_REQ_COUNT:     register_value = req_count;
      REG_QSEL:          register_value = {24'd0, qsel};
      REG_BIST_RESULT:   register_value = {27'd0, bist_done, bist_fail};
      default:           register_value = '0;
    endcase
  end

  // Serve one access at a time
  // Queue reads go through the bank pipelines and answer when every bank
  // read has returned. QSTAMPS reads both banks of the queue. A request
  // that arrives while a queue read waits is not served, because the top
  // sends one access at a time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      waiting <= 1'b0;
      pend_waiting <= 1'b0;
      outs_waiting <= 1'b0;
      pend_read_request <= 1'b0;
      outs_read_request <= 1'b0;
      stamps_access <= 1'b0;
      qsel <= '0;
    end else begin
      ack <= 1'b0;
      if (request && !waiting) begin
        if (write) begin
          ack <= 1'b1;
          if (address == REG_QSEL)
            qsel <= write_data;
        end else if (bank_access) begin
          waiting <= 1'b1;
          pend_waiting <= address != REG_QOUTS;
          outs_waiting <= address != REG_QPEND;
          pend_read_request <= address != REG_QOUTS;
          outs_read_request <= address != REG_QPEND;
          stamps_access <= address == REG_QSTAMPS;
        end else begin
          ack <= 1'b1;
        end
      end
      if (pend_read_taken)
        pend_read_request <= 1'b0;
      if (outs_read_taken)
        outs_read_request <= 1'b0;
      if (pend_result_valid)
        pend_waiting <= 1'b0;
      if (outs_result_valid)
        outs_waiting <= 1'b0;
      if (waiting && !pend_left && !outs_left) begin
        waiting <= 1'b0;
        ack <= 1'b1;
      end
    end
  end

  assign pend_left = pend_waiting && !pend_result_valid;
  assign outs_left = outs_waiting && !outs_result_valid;
  assign read_bank = qsel[0];
  assign read_row = qsel[7:1];

  // Load the read data
  always_ff @(posedge clk) begin
    if (request && !waiting) begin
      read_data <= write || bank_access ? 32'd0 : register_value;
    end else begin
      if (pend_waiting && pend_result_valid && stamps_access)
        read_data[15:0] <= pend_result_word[43:28];
      else if (pend_waiting && pend_result_valid)
        read_data <= {4'd0, pend_result_word[27:0]};
      if (outs_waiting && outs_result_valid && stamps_access)
        read_data[31:16] <= outs_result_word[47:32];
      else if (outs_waiting && outs_result_valid)
        read_data <= outs_result_word[31:0];
    end
  end

  // Track the pending total
  // Bytes count from the cycle a report enters until its increment is
  // taken from the bank, in three steps of one add each. A BIST run
  // discards every pending byte, so its start clears the total.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_total) begin
      enq_sum <= '0;
      taken_sum <= '0;
      pend_delta <= '0;
      pend_total <= '0;
    end else begin
      enq_sum <= (enq0_accept ? {1'b0, enq0_bytes} : 15'd0) + (enq1_accept ? {1'b0, enq1_bytes} : 15'd0);
      taken_sum <= (taken0_valid ? {1'b0, taken0_bytes} : 29'd0) + (taken1_valid ? {1'b0, taken1_bytes} : 29'd0);
      pend_delta <= {16'd0, enq_sum} - {2'b00, taken_sum};
      pend_total <= pend_total + {{1{pend_delta[30]}}, pend_delta};
    end
  end

  // Count excess grant bytes
  // A negative sum from the outstanding bank is the part of a grant above
  // the outstanding count. A grant sum has at most 26 bits, so the low 27
  // bits of the sum give its magnitude.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess0 <= '0;
      excess1 <= '0;
      excess_events <= '0;
      excess_sum <= '0;
      excess_sum_events <= '0;
    end else begin
      excess0 <= excess0_valid ? 27'(-excess0_sum) : 27'd0;
      excess1 <= excess1_valid ? 27'(-excess1_sum) : 27'd0;
      excess_events <= {excess1_valid, excess0_valid};
      excess_sum <= {1'b0, excess0} + {1'b0, excess1};
      excess_sum_events <= {1'b0, excess_events[0]} + {1'b0, excess_events[1]};
    end
  end

  assign excess_bytes_next = {1'b0, excess_bytes} + {5'd0, excess_sum};
  assign excess_grants_next = {1'b0, excess_grants} + {31'd0, excess_sum_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_bytes <= '0;
      excess_grants <= '0;
      req_count <= '0;
    end else begin
      excess_bytes <= excess_bytes_next[32] ? 32'hFFFF_FFFF : excess_bytes_next[31:0];
      excess_grants <= excess_grants_next[32] ? 32'hFFFF_FFFF : excess_grants_next[31:0];
      if (inc_sent)
        req_count <= req_count + 1'b1;
    end
  end

  assign quiet = pend_total == '0 && enq_sum == '0 && taken_sum == '0 && pend_delta == '0;

  // Hold enqueues while the total has bit 31 set
  // The input queues then fill and the lanes stop by their credits, so the
  // total stays below 2^32 and never wraps to a false 0.
  assign total_high = pend_total[31];

endmodule
