// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  // Chain lengths and inversions traced from the netlists
  `include "chains.svh"

  // Shift settings
  // Every chain is flushed with zeros for longer than the longest chain, so
  // that its output is steady when the pattern enters. The pattern is the
  // marker 0011 and then a pseudo-random sequence of its own chain, and the
  // outputs are watched for the longest chain and the pattern more.
  localparam realtime HALF_PERIOD = 2.5;
  localparam int PATTERN = 256;
  localparam int FLUSH = LONGEST + 16;
  localparam int TOTAL = FLUSH + LONGEST + PATTERN + 16;
  localparam int FIRST_ONE = FLUSH + 2;
  localparam int PROGRESS = 2000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         iqm_enq0_valid = 1'b0;
  logic [31:0]  iqm_enq0_data = '0;
  logic         iqm_enq0_ready;
  logic         iqm_enq1_valid = 1'b0;
  logic [31:0]  iqm_enq1_data = '0;
  logic         iqm_enq1_ready;
  logic         iqm_gnt0_valid;
  logic [31:0]  iqm_gnt0_data;
  logic         iqm_gnt0_ready = 1'b1;
  logic         iqm_gnt1_valid;
  logic [31:0]  iqm_gnt1_data;
  logic         iqm_gnt1_ready = 1'b1;
  logic         fab_req_valid;
  logic [255:0] fab_req_data;
  logic         fab_req_credit = 1'b0;
  logic         fab_gnt_valid = 1'b0;
  logic [63:0]  fab_gnt_data = '0;
  logic         fab_gnt_credit;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic         pwr_sw_req;
  logic         pwr_sw_ack = 1'b1;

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

  // Run both shift clocks at 200 MHz
  // No chain takes flops of both clocks, so their phase does not matter.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  // Build each chain's input stream
  logic [CHAINS-1:0] driven [TOTAL];
  logic [CHAINS-1:0] seen [TOTAL];

  function automatic void build_streams;
    logic [22:0] lfsr;
    for (int t = 0; t < TOTAL; t++)
      driven[t] = '0;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 23'(32'h5A5A3 * (k + 1));
      for (int j = 0; j < PATTERN; j++) begin
        if (j < 4)
          driven[FLUSH + j][k] = j >= 2;
        else begin
          driven[FLUSH + j][k] = lfsr[22];
          lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
        end
      end
    end
  endfunction

  // Hold the pair's power request while scan_mode is 1
  int power_drops = 0;

  always @(posedge clk)
    if (scan_mode && pwr_sw_req !== 1'b1) begin
      if (power_drops == 0)
        $display("[%0t] ERROR: pwr_sw_req is %b while scan_mode is 1", $time, pwr_sw_req);
      power_drops++;
    end

  function automatic string polarity(input bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  // Judge one chain from its sampled output
  // The first 1 of the marker leaves the chain length - 1 cycles after it
  // entered. The output during the flush gives the chain's polarity, and
  // every later sample must equal the delayed input in that polarity.
  function automatic bit judge(input int k);
    int length;
    int mismatches;
    bit inverted;
    length = -1;
    inverted = seen[FLUSH - 1][k];
    for (int t = FLUSH; t < TOTAL && length < 0; t++)
      if (seen[t][k] != inverted)
        length = t - FIRST_ONE + 1;
    if (length < 1) begin
      $display("scan_out[%0d]: FAIL, the pattern never left the chain (netlist %0d flops)",
               k, NETLIST_LENGTH[k]);
      return 1'b0;
    end
    mismatches = 0;
    for (int t = FLUSH; t < TOTAL; t++)
      if (t - length + 1 < 0 || seen[t][k] != (driven[t - length + 1][k] ^ inverted))
        mismatches++;
    if (mismatches == 0 && length == NETLIST_LENGTH[k] && inverted == NETLIST_INVERTS[k]) begin
      $display("scan_out[%0d]: PASS, %0d flops, %s, as in the netlist", k, length, polarity(inverted));
      return 1'b1;
    end
    $display("scan_out[%0d]: FAIL, %0d flops %s with %0d of %0d samples wrong, netlist %0d flops %s",
             k, length, polarity(inverted), mismatches, TOTAL - FLUSH, NETLIST_LENGTH[k],
             polarity(NETLIST_INVERTS[k]));
    return 1'b0;
  endfunction

  // Shift and judge
  initial begin
    int passed;
    build_streams();
    $display("Shifting %0d chains: flush %0d cycles, then %0d cycles with a %0d-bit pattern",
             CHAINS, FLUSH, TOTAL - FLUSH, PATTERN);

    // Enter scan mode with the pair powered
    repeat (4) @(negedge clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // Drive each bit before a rising edge and sample after it
    for (int t = 0; t < TOTAL; t++) begin
      scan_in = driven[t];
      @(negedge clk);
      seen[t] = scan_out;
      if (t % PROGRESS == 0)
        $display("[%0t] cycle %0d of %0d", $time, t, TOTAL);
    end

    passed = 0;
    for (int k = 0; k < CHAINS; k++)
      passed += judge(k);
    if (power_drops == 0)
      $display("pwr_sw_req stayed 1 for all %0d cycles of scan_mode", TOTAL + 4);
    if (passed == CHAINS && power_drops == 0)
      $display("SCAN PASS");
    else begin
      $display("%0d of %0d chains passed, pwr_sw_req dropped in %0d cycles", passed, CHAINS, power_drops);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
