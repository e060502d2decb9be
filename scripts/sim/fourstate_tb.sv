// Four-state run after reset

`timescale 1ns/1ps

module fourstate_tb;

  `include "sim_env.svh"

  localparam int READY_LIMIT = 400;
  localparam int POWER_LIMIT = 3000;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int SETTLE_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int STOP_SAMPLES = 200;

  logic checking = 1'b0;
  int   samples = 0;
  int   unknown_samples = 0;

  // Report an unknown output, and stop once the failure is plain
  // The first sample of each output is printed, the others counted.
  task automatic unknown_output(input string name, input string value);
    unknown_samples++;
    crg_watch.report({"output ", name}, $sformatf("%s in cycle %0d", value, cycle));
    if (unknown_samples == STOP_SAMPLES) begin
      $display("[%0d] stopping after %0d unknown output samples", cycle, STOP_SAMPLES);
      crg_watch.summary();
      $display("FOURSTATE FAIL");
      $finish;
    end
  endtask

  // Check that a port holds no X or Z bit
  `define CHECK_KNOWN(SIGNAL) \
    if ($isunknown(SIGNAL)) \
      unknown_output(`"SIGNAL`", $sformatf("%b", SIGNAL));

  // Check the clk outputs in the middle of each cycle
  // tap_tdo changes on no clk edge, and is checked here too. scan_out is a
  // test output, not a control output: each bit is the last flop of a chain,
  // which may be a data flop without a reset, so it is known only in shift.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      `CHECK_KNOWN(iqm_enq0_ready)
      `CHECK_KNOWN(iqm_enq1_ready)
      `CHECK_KNOWN(iqm_gnt0_valid)
      `CHECK_KNOWN(iqm_gnt1_valid)
      `CHECK_KNOWN(fab_req_valid)
      `CHECK_KNOWN(fab_gnt_credit)
      `CHECK_KNOWN(pwr_sw_req)
      `CHECK_KNOWN(tap_tdo)
      if (iqm_gnt0_valid === 1'b1)
        `CHECK_KNOWN(iqm_gnt0_data)
      if (iqm_gnt1_valid === 1'b1)
        `CHECK_KNOWN(iqm_gnt1_data)
      if (fab_req_valid === 1'b1)
        `CHECK_KNOWN(fab_req_data)
    end
  end

  // Check the reg_clk outputs
  always @(negedge reg_clk) begin
    if (checking) begin
      `CHECK_KNOWN(reg_ack)
      if (reg_ack === 1'b1)
        `CHECK_KNOWN(reg_rdata)
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("[%0d] ERROR: watchdog, the run did not finish", cycle);
    $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    int start;

    // Drive X on every data input that is not valid
    data_x = 1'b1;

    // Reset with tap_tck idle
    $display("[%0d] resets asserted, tap_tck idle", cycle);
    release_resets();
    checking = 1'b1;
    $display("[%0d] checking outputs", cycle);

    // Wait for the bank clear after reset
    start = cycle;
    while (iqm_enq0_ready !== 1'b1 && cycle - start < READY_LIMIT)
      @(negedge clk);
    if (iqm_enq0_ready !== 1'b1) begin
      $display("[%0d] ERROR: iqm_enq0_ready not 1 within %0d cycles", cycle, READY_LIMIT);
      errors++;
    end else
      $display("[%0d] enqueue ready", cycle);

    // Read the ID and wait for the pair to come up
    reg_read(R_ID, value);
    if (value !== ID_VALUE) begin
      $display("[%0d] ERROR: ID reads %h", cycle, value);
      errors++;
    end
    wait_power(PWR_ON, POWER_LIMIT);

    // Run traffic on all four partitions
    $display("[%0d] traffic on all four partitions for %0d cycles", cycle, TRAFFIC_CYCLES);
    enq_targets = 4'b1111;
    gnt_targets = 4'b1111;
    enq_percent = 60;
    gnt_percent = 40;
    fab_credits_on = 1'b1;
    start = cycle;
    fork
      repeat (TRAFFIC_CYCLES) @(negedge clk);
      begin
        reg_write(R_SCRATCH, 32'h1234_5678);
        reg_read(R_SCRATCH, value);
        while (cycle - start < TRAFFIC_CYCLES - 600)
          read_partitions();
      end
    join

    // Stop and let the block settle
    enq_targets = 4'b0000;
    gnt_targets = 4'b0000;
    repeat (SETTLE_CYCLES) @(negedge clk);
    reg_read(R_ENQ_ACCEPTED, value);
    $display("[%0d] ENQ_ACCEPTED %0d, reports sent %0d %0d %0d %0d", cycle, value,
             enq_sent[0], enq_sent[1], enq_sent[2], enq_sent[3]);
    reg_read(R_GNT_FORWARDED, value);
    $display("[%0d] GNT_FORWARDED %0d, grant cells sent %0d, grants taken west %0d",
             cycle, value, gnt_cells_sent, gnt_west);
    reg_read(R_CELLS_SENT, value);
    $display("[%0d] CELLS_SENT %0d, request beats %0d", cycle, value, req_beats);

    // Require traffic everywhere, or the run proves little
    for (int p = 0; p < 4; p++)
      if (enq_sent[p] == 0) begin
        $display("ERROR: no report reached partition %0d", p);
        errors++;
      end
    if (req_beats == 0 || gnt_west == 0) begin
      $display("ERROR: no request cell or no grant left the block");
      errors++;
    end

    $display("%0d clk samples, %0d register accesses, %0d unknown output samples, %0d errors",
             samples, accesses, unknown_samples, errors);
    crg_watch.summary();
    if (unknown_samples == 0 && errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
