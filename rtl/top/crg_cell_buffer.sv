// Cell buffer and request sender
module crg_cell_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         enable,

  // Packer
  input  logic         cell_write,
  input  logic [255:0] cell_beat0,
  input  logic [255:0] cell_beat1,
  output logic         write_allowed,
  output logic         flush_ready,

  // Fabric
  input  logic         fab_req_credit,
  output logic         fab_req_valid,
  output logic [255:0] fab_req_data,
  output logic         cell_sent,
  output logic         sender_quiet,

  // BIST
  input  logic [1:0]   bist_sel,
  input  logic         bist_chip_enable,
  input  logic         bist_write_enable,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  output logic [255:0] beat0_read_data,
  output logic [255:0] beat1_read_data
);

  logic         credit_pin;
  logic [7:0]   credits;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   waiting;
  logic [1:0]   gap;
  logic         beat1_read;
  logic [5:0]   beat1_address;
  logic         beat1_out;
  logic         start;
  logic [7:0]   credits_next;
  logic [6:0]   waiting_next;
  logic [1:0]   gap_next;
  logic         credit_any;
  logic         waiting_any;
  logic         waiting_full;
  logic         gap_zero;
  logic         gap_low;
  logic [11:0]  sequence_number;

  // Count request-cell credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_pin <= 1'b0;
    else
      credit_pin <= fab_req_credit;
  end

  assign credits_next = credits + {7'd0, credit_pin} - {7'd0, start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'd0;
      credit_any <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_any <= credits_next != 8'd0;
    end
  end

  // Decide a start
  // A start reads beat 0 now and beat 1 in the next cycle, and gap keeps
  // starts four cycles apart. The conditions are kept as flags next to
  // their counters, because the packer's close decision depends on them.
  assign start = enable && waiting_any && credit_any && gap_zero;

  // Let the packer write
  // The port is free when neither beat is read, and the packer then writes
  // both macros at once. A cell that is not full is closed only when it can
  // start within two cycles, so it waits in the packer and keeps filling.
  assign write_allowed = enable && !start && !beat1_read && !waiting_full;
  assign flush_ready = enable && !waiting_any && credit_any && gap_low;
  assign sender_quiet = gap_zero && !beat1_read && !beat1_out;

  // Move pointers
  assign waiting_next = waiting + {6'd0, cell_write} - {6'd0, start};

  always_comb begin
    if (start)
      gap_next = 2'd3;
    else if (gap != 2'd0)
      gap_next = gap - 2'd1;
    else
      gap_next = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      waiting <= 7'd0;
      waiting_any <= 1'b0;
      waiting_full <= 1'b0;
      gap <= 2'd0;
      gap_zero <= 1'b1;
      gap_low <= 1'b1;
      beat1_read <= 1'b0;
      beat1_out <= 1'b0;
    end else begin
      if (cell_write)
        write_pointer <= write_pointer + 6'd1;
      if (start)
        read_pointer <= read_pointer + 6'd1;
      waiting <= waiting_next;
      waiting_any <= waiting_next != 7'd0;
      waiting_full <= waiting_next == 7'd64;
      gap <= gap_next;
      gap_zero <= gap_next == 2'd0;
      gap_low <= gap_next <= 2'd1;
      beat1_read <= start;
      beat1_out <= beat1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      beat1_address <= read_pointer;
  end

  // Hold cells
  // Beat 1 is read one cycle after beat 0, so each read word is taken in the
  // cycle after its own read and the macro output never has to hold.
  crg_ram_wrap u_ram0 (
    .clk               (clk),
    .bist_sel          (bist_sel[0]),
    .chip_enable       (start || cell_write),
    .write_enable      (cell_write),
    .address           (cell_write ? write_pointer : read_pointer),
    .write_data        (cell_beat0),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_data),
    .read_data         (beat0_read_data)
  );

  crg_ram_wrap u_ram1 (
    .clk               (clk),
    .bist_sel          (bist_sel[1]),
    .chip_enable       (beat1_read || cell_write),
    .write_enable      (cell_write),
    .address           (cell_write ? write_pointer : beat1_address),
    .write_data        (cell_beat1),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_data),
    .read_data         (beat1_read_data)
  );

  // Send beats
  // The sequence number goes into beat 0 as the cell leaves. Between cells
  // the data register loads zero, which also clears it after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fab_req_valid <= 1'b0;
    else
      fab_req_valid <= beat1_read || beat1_out;
  end

  always_ff @(posedge clk) begin
    fab_req_data <= ({256{beat1_read}} & {beat0_read_data[255:12], sequence_number})
                  | ({256{beat1_out}} & beat1_read_data);
  end

  // Number cells
  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= 12'd0;
    else if (beat1_read)
      sequence_number <= sequence_number + 12'd1;
  end

  assign cell_sent = beat1_read;

endmodule
