// Testbench environment of the Icarus checks

  // Clocks and limits
  // clk runs at 900 MHz to the nearest picosecond. tap_tck never toggles.
  localparam realtime CLK_HALF = 0.556;
  localparam realtime REG_CLK_HALF = 2.0;
  localparam int RESET_CYCLES = 40;
  localparam int ACCESS_LIMIT = 100;

  // Register map
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_CTRL = 16'h0004;
  localparam logic [15:0] R_PWR = 16'h0014;
  localparam logic [15:0] R_ENQ_ACCEPTED = 16'h0018;
  localparam logic [15:0] R_ENQ_DROPPED = 16'h001C;
  localparam logic [15:0] R_GNT_FORWARDED = 16'h0020;
  localparam logic [15:0] R_CELLS_SENT = 16'h0024;
  localparam logic [15:0] R_SCRATCH = 16'h002C;
  localparam logic [7:0] P_PEND_TOTAL = 8'h00;
  localparam logic [7:0] P_REQ_COUNT = 8'h0C;
  localparam logic [7:0] P_QSEL = 8'h10;
  localparam logic [7:0] P_QPEND = 8'h14;
  localparam logic [7:0] P_QOUTS = 8'h18;
  localparam logic [31:0] ID_VALUE = `CRG_BLOCK_ID;
  localparam logic [31:0] PWR_ON = 32'h0000_0010;
  localparam logic [31:0] PWR_OFF = 32'h0000_0004;

  // Bits of PWR_STATUS that a poll compares
  // Revision 2 sets bit 9 (DROP_SEEN) on any report dropped while the pair is
  // off, which these checks cause, so polls leave it out.
  localparam logic [31:0] PWR_POLLED = ~32'h0000_0200;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         iqm_enq0_valid;
  logic [31:0]  iqm_enq0_data;
  logic         iqm_enq0_ready;
  logic         iqm_enq1_valid;
  logic [31:0]  iqm_enq1_data;
  logic         iqm_enq1_ready;
  logic         iqm_gnt0_valid;
  logic [31:0]  iqm_gnt0_data;
  logic         iqm_gnt0_ready;
  logic         iqm_gnt1_valid;
  logic [31:0]  iqm_gnt1_data;
  logic         iqm_gnt1_ready;
  logic         fab_req_valid;
  logic [255:0] fab_req_data;
  logic         fab_req_credit;
  logic         fab_gnt_valid;
  logic [63:0]  fab_gnt_data;
  logic         fab_gnt_credit;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_wr;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic         scan_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;
  logic         pwr_sw_req;
  logic         pwr_sw_ack;

  // Stimulus settings
  // data_x drives X on every data input whose valid or request is 0.
  logic         data_x = 1'b0;
  logic [3:0]   enq_targets = 4'b0000;
  logic [7:0]   enq_classes [4] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF};
  logic [3:0]   gnt_targets = 4'b0000;
  int           enq_percent = 0;
  int           gnt_percent = 0;
  logic         fab_credits_on = 1'b0;
  int           pwr_on_delay = 20;
  int           pwr_off_delay = 20;

  // Counts
  int           cycle = 0;
  int           enq_sent [4];
  int           gnt_cells_sent = 0;
  int           gnt_west = 0;
  int           req_beats = 0;
  int           accesses = 0;
  int           errors = 0;

  sutlej_crg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iqm_enq0_valid (iqm_enq0_valid),
    .iqm_enq0_data  (iqm_enq0_data),
    .iqm_enq0_ready (iqm_enq0_ready),
    .iqm_enq1_valid (iqm_enq1_valid),
    .iqm_enq1_data  (iqm_enq1_data),
    .iqm_enq1_ready (iqm_enq1_ready),
    .iqm_gnt0_valid (iqm_gnt0_valid),
    .iqm_gnt0_data  (iqm_gnt0_data),
    .iqm_gnt0_ready (iqm_gnt0_ready),
    .iqm_gnt1_valid (iqm_gnt1_valid),
    .iqm_gnt1_data  (iqm_gnt1_data),
    .iqm_gnt1_ready (iqm_gnt1_ready),
    .fab_req_valid  (fab_req_valid),
    .fab_req_data   (fab_req_data),
    .fab_req_credit (fab_req_credit),
    .fab_gnt_valid  (fab_gnt_valid),
    .fab_gnt_data   (fab_gnt_data),
    .fab_gnt_credit (fab_gnt_credit),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pwr_sw_req     (pwr_sw_req),
    .pwr_sw_ack     (pwr_sw_ack)
  );

  // Run the clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.3;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Start with every input known and every reset asserted
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    iqm_enq0_valid = 1'b0;
    iqm_enq1_valid = 1'b0;
    iqm_enq0_data = '0;
    iqm_enq1_data = '0;
    iqm_gnt0_ready = 1'b1;
    iqm_gnt1_ready = 1'b1;
    fab_req_credit = 1'b0;
    fab_gnt_valid = 1'b0;
    fab_gnt_data = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pwr_sw_ack = 1'b0;
    for (int p = 0; p < 4; p++)
      enq_sent[p] = 0;
  end

  // Release the resets after their minimum lengths
  // All three are held for RESET_CYCLES of clk (44 ns), which covers 16 clk
  // cycles for rst_n, 8 reg_clk cycles for reg_rst_n and 10 clk cycles for
  // tap_trst_n with tap_tck stopped.
  task automatic release_resets;
    repeat (RESET_CYCLES) @(negedge clk);
    tap_trst_n = 1'b1;
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    $display("[%0d] resets released", cycle);
  endtask

  // Answer the power switch request after the rail's ramp
  int pwr_count = 0;
  always @(negedge clk) begin
    if (pwr_sw_req !== 1'b0 && pwr_sw_req !== 1'b1 || pwr_sw_req === pwr_sw_ack)
      pwr_count <= 0;
    else if (pwr_count >= (pwr_sw_req ? pwr_on_delay : pwr_off_delay)) begin
      pwr_sw_ack <= pwr_sw_req;
      pwr_count <= 0;
    end else
      pwr_count <= pwr_count + 1;
  end

  // Pick a queue of one of the given partitions
  function automatic logic [9:0] pick_queue(input logic [3:0] targets);
    logic [1:0] part;
    do
      part = $urandom_range(3);
    while (!targets[part]);
    return {part, 8'($urandom)};
  endfunction

  // Pick a queue for a report, of a class that its partition takes
  function automatic logic [9:0] pick_report_queue;
    logic [9:0] qid;
    qid = pick_queue(enq_targets);
    while (!enq_classes[qid[9:8]][qid[2:0]])
      qid[2:0] = 3'($urandom);
    return qid;
  endfunction

  // Offer enqueue reports
  logic [1:0] enq_taken;
  always @(posedge clk)
    enq_taken <= {iqm_enq1_valid === 1'b1 && iqm_enq1_ready === 1'b1,
                  iqm_enq0_valid === 1'b1 && iqm_enq0_ready === 1'b1};

  task automatic offer_report(inout logic valid, inout logic [31:0] data, input logic taken);
    if (valid && taken) begin
      enq_sent[data[31:30]]++;
      valid = 1'b0;
    end
    if (!valid && enq_targets != 0 && $urandom_range(99) < enq_percent) begin
      valid = 1'b1;
      data = {pick_report_queue(), 8'($urandom), 14'($urandom_range(16383))};
    end
    if (!valid)
      data = data_x ? 'x : $urandom;
  endtask

  always @(negedge clk) begin
    offer_report(iqm_enq0_valid, iqm_enq0_data, enq_taken[0]);
    offer_report(iqm_enq1_valid, iqm_enq1_data, enq_taken[1]);
  end

  // Send grant cells while holding a grant-cell credit
  int gnt_credits = 0;
  always @(posedge clk)
    gnt_credits <= gnt_credits + (fab_gnt_credit === 1'b1) - (fab_gnt_valid === 1'b1);

  function automatic logic [31:0] grant_slot;
    if ($urandom_range(9) == 0)
      return {pick_queue(gnt_targets), 22'd0};
    return {pick_queue(gnt_targets), 22'($urandom_range(4000, 1))};
  endfunction

  always @(negedge clk) begin
    if (gnt_targets != 0 && gnt_credits > 0 && $urandom_range(99) < gnt_percent) begin
      fab_gnt_valid = 1'b1;
      fab_gnt_data = {grant_slot(), grant_slot()};
      gnt_cells_sent++;
    end else begin
      fab_gnt_valid = 1'b0;
      fab_gnt_data = data_x ? 'x : {$urandom, $urandom};
    end
  end

  // Take grants west at random
  always @(posedge clk)
    gnt_west <= gnt_west + (iqm_gnt0_valid === 1'b1 && iqm_gnt0_ready === 1'b1)
                         + (iqm_gnt1_valid === 1'b1 && iqm_gnt1_ready === 1'b1);

  always @(negedge clk) begin
    iqm_gnt0_ready = $urandom_range(3) != 0;
    iqm_gnt1_ready = $urandom_range(3) != 0;
  end

  // Give request-cell credits, eight at most outstanding
  int req_credits_given = 0;
  always @(posedge clk)
    req_beats <= req_beats + (fab_req_valid === 1'b1);

  always @(negedge clk) begin
    fab_req_credit = 1'b0;
    if (fab_credits_on && req_credits_given - req_beats / 2 < 8 && $urandom_range(3) == 0) begin
      fab_req_credit = 1'b1;
      req_credits_given++;
    end
  end

  // Perform one register access
  // Accesses from parallel processes take turns.
  logic reg_busy = 1'b0;

  task automatic reg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = write ? wdata : (data_x ? 'x : '0);
    @(negedge reg_clk);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("[%0d] ERROR: no reg_ack for the access to 0x%04h", cycle, address);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (data_x) begin
      reg_wr = 1'bx;
      reg_addr = 'x;
      reg_wdata = 'x;
    end
    accesses++;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, address, wdata, ignored);
  endtask

  // Poll PWR_STATUS until it reads a value
  task automatic wait_power(input logic [31:0] expected, input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    status = 'x;
    while ((status & PWR_POLLED) !== expected && cycle - start < limit)
      reg_read(R_PWR, status);
    if ((status & PWR_POLLED) !== expected) begin
      $display("[%0d] ERROR: PWR_STATUS reads %h, not %h, after %0d cycles",
               cycle, status, expected, limit);
      errors++;
    end else
      $display("[%0d] PWR_STATUS reads %h", cycle, status);
  endtask

  // Read a few registers of every partition
  task automatic read_partitions;
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(16'((p + 1) << 12) | P_PEND_TOTAL, value);
      reg_write(16'((p + 1) << 12) | P_QSEL, 32'($urandom_range(255)));
      reg_read(16'((p + 1) << 12) | P_QPEND, value);
      reg_read(16'((p + 1) << 12) | P_QOUTS, value);
      reg_read(16'((p + 1) << 12) | P_REQ_COUNT, value);
    end
  endtask
