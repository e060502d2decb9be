// Power-off simulation of the switched pair

`timescale 1ns/1ps

module clamp_tb;

  `include "sim_env.svh"

  // Ramps of the power controller
  // The first turn-on is slow, so that traffic through u_part0 and u_part1
  // has filled the top's FIFOs with known data while the pair is still
  // unpowered and clamped. Until then the flops without a reset are not
  // watched, because a FIFO's unwritten entries (X since power-up) pass
  // through data registers under a 0 valid.
  localparam int FIRST_RAMP_CYCLES = 1500;
  localparam int RAMP_CYCLES = 300;
  localparam int ARM_CYCLES = 800;
  localparam int READY_LIMIT = 400;
  localparam int POWER_LIMIT = 3000;
  localparam int DRAIN_LIMIT = 6000;
  localparam int FILL_CYCLES = 1500;
  localparam int OFF_CYCLES = 2500;
  localparam int ON_CYCLES = 1000;
  localparam int SETTLE_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 40000;

  logic checking = 1'b0;
  logic forced = 1'b0;
  logic reading = 1'b0;
  int   samples = 0;
  int   forced_cycles = 0;
  int   pair_reads = 0;

  // Force every output of the pair to X
  task automatic force_pair;
    force dut.u_part2.enq0_credit = 1'bx;
    force dut.u_part2.enq1_credit = 1'bx;
    force dut.u_part2.inc_valid = 1'bx;
    force dut.u_part2.inc_data = 'x;
    force dut.u_part2.gin0_credit = 1'bx;
    force dut.u_part2.gin1_credit = 1'bx;
    force dut.u_part2.csr_ack = 1'bx;
    force dut.u_part2.csr_rdata = 'x;
    force dut.u_part2.stat_ready = 1'bx;
    force dut.u_part2.stat_idle = 1'bx;
    force dut.u_part2.mbist_done = 1'bx;
    force dut.u_part2.mbist_fail = 'x;
    force dut.u_part2.scan_out = 'x;
    force dut.u_part3.enq0_credit = 1'bx;
    force dut.u_part3.enq1_credit = 1'bx;
    force dut.u_part3.inc_valid = 1'bx;
    force dut.u_part3.inc_data = 'x;
    force dut.u_part3.gin0_credit = 1'bx;
    force dut.u_part3.gin1_credit = 1'bx;
    force dut.u_part3.csr_ack = 1'bx;
    force dut.u_part3.csr_rdata = 'x;
    force dut.u_part3.stat_ready = 1'bx;
    force dut.u_part3.stat_idle = 1'bx;
    force dut.u_part3.mbist_done = 1'bx;
    force dut.u_part3.mbist_fail = 'x;
    force dut.u_part3.scan_out = 'x;
    forced = 1'b1;
    $display("[%0d] outputs of u_part2 and u_part3 forced to X", cycle);
  endtask

  task automatic release_pair;
    release dut.u_part2.enq0_credit;
    release dut.u_part2.enq1_credit;
    release dut.u_part2.inc_valid;
    release dut.u_part2.inc_data;
    release dut.u_part2.gin0_credit;
    release dut.u_part2.gin1_credit;
    release dut.u_part2.csr_ack;
    release dut.u_part2.csr_rdata;
    release dut.u_part2.stat_ready;
    release dut.u_part2.stat_idle;
    release dut.u_part2.mbist_done;
    release dut.u_part2.mbist_fail;
    release dut.u_part2.scan_out;
    release dut.u_part3.enq0_credit;
    release dut.u_part3.enq1_credit;
    release dut.u_part3.inc_valid;
    release dut.u_part3.inc_data;
    release dut.u_part3.gin0_credit;
    release dut.u_part3.gin1_credit;
    release dut.u_part3.csr_ack;
    release dut.u_part3.csr_rdata;
    release dut.u_part3.stat_ready;
    release dut.u_part3.stat_idle;
    release dut.u_part3.mbist_done;
    release dut.u_part3.mbist_fail;
    release dut.u_part3.scan_out;
    forced = 1'b0;
    $display("[%0d] outputs of u_part2 and u_part3 released", cycle);
  endtask

  // Release the pair once the sequencer has reset it
  // Its flops hold their reset values when its reset is released, so from
  // then on its own outputs are known.
  task automatic release_after_reset;
    while (dut.u_part2.rst_n !== 1'b1 || dut.u_part3.rst_n !== 1'b1)
      @(negedge clk);
    release_pair();
  endtask

  // Check the outputs that must always be known
  // Chains 16 and 17 end on the top's own flops, some without a reset, so
  // their scan outputs are known only in shift. Chains 0 to 15 come from the
  // partitions, the pair's through the clamps, and are checked.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (forced)
        forced_cycles++;
      if (crg_watch.unknown({iqm_enq0_ready, iqm_enq1_ready, iqm_gnt0_valid, iqm_gnt1_valid,
                             fab_req_valid, fab_gnt_credit, pwr_sw_req, tap_tdo, scan_out[15:0]}))
        crg_watch.report("control outputs", $sformatf("%b %b %b %b %b %b %b %b %b",
          iqm_enq0_ready, iqm_enq1_ready, iqm_gnt0_valid, iqm_gnt1_valid,
          fab_req_valid, fab_gnt_credit, pwr_sw_req, tap_tdo, scan_out[15:0]));
      if (iqm_gnt0_valid === 1'b1 && crg_watch.unknown(iqm_gnt0_data))
        crg_watch.report("iqm_gnt0_data", $sformatf("%h", iqm_gnt0_data));
      if (iqm_gnt1_valid === 1'b1 && crg_watch.unknown(iqm_gnt1_data))
        crg_watch.report("iqm_gnt1_data", $sformatf("%h", iqm_gnt1_data));
      if (fab_req_valid === 1'b1 && crg_watch.unknown(fab_req_data))
        crg_watch.report("fab_req_data", $sformatf("%h", fab_req_data));
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if (crg_watch.unknown(reg_ack))
        crg_watch.report("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && crg_watch.unknown(reg_rdata))
        crg_watch.report("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // Watch the data outputs and the other partitions' outputs change
  `define WATCH(SIGNAL) \
    always @(SIGNAL) \
      if (crg_watch.armed && crg_watch.unknown(SIGNAL)) \
        crg_watch.report(`"SIGNAL`", $sformatf("%h", SIGNAL));

  `WATCH(iqm_gnt0_data)
  `WATCH(iqm_gnt1_data)
  `WATCH(fab_req_data)
  `WATCH(reg_rdata)
  `WATCH(dut.u_part0.enq0_credit)
  `WATCH(dut.u_part0.enq1_credit)
  `WATCH(dut.u_part0.inc_valid)
  `WATCH(dut.u_part0.inc_data)
  `WATCH(dut.u_part0.gin0_credit)
  `WATCH(dut.u_part0.gin1_credit)
  `WATCH(dut.u_part0.csr_ack)
  `WATCH(dut.u_part0.csr_rdata)
  `WATCH(dut.u_part0.stat_ready)
  `WATCH(dut.u_part0.stat_idle)
  `WATCH(dut.u_part0.mbist_done)
  `WATCH(dut.u_part0.mbist_fail)
  `WATCH(dut.u_part0.scan_out)
  `WATCH(dut.u_part1.enq0_credit)
  `WATCH(dut.u_part1.enq1_credit)
  `WATCH(dut.u_part1.inc_valid)
  `WATCH(dut.u_part1.inc_data)
  `WATCH(dut.u_part1.gin0_credit)
  `WATCH(dut.u_part1.gin1_credit)
  `WATCH(dut.u_part1.csr_ack)
  `WATCH(dut.u_part1.csr_rdata)
  `WATCH(dut.u_part1.stat_ready)
  `WATCH(dut.u_part1.stat_idle)
  `WATCH(dut.u_part1.mbist_done)
  `WATCH(dut.u_part1.mbist_fail)
  `WATCH(dut.u_part1.scan_out)

  // Read every partition while traffic runs
  // A read of the pair while it is not on must be completed by the top with
  // 0.
  initial begin
    logic [31:0] value;
    logic [15:0] address;
    forever begin
      @(negedge clk);
      if (reading) begin
        address = 16'($urandom_range(4, 1) << 12) | 16'($urandom_range(7) << 2);
        reg_read(address, value);
        if (address[15:12] >= 3 && forced) begin
          pair_reads++;
          if (value !== 32'd0) begin
            $display("[%0d] ERROR: read of 0x%04h reads %h while the pair is off", cycle, address, value);
            errors++;
          end
        end
      end
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("[%0d] ERROR: watchdog, the run did not finish", cycle);
    $display("CLAMP FAIL");
    $finish;
  end

  // Wait for the enqueue readies
  task automatic wait_ready;
    int start;
    start = cycle;
    while (iqm_enq0_ready !== 1'b1 && cycle - start < READY_LIMIT)
      @(negedge clk);
    if (iqm_enq0_ready !== 1'b1) begin
      $display("[%0d] ERROR: iqm_enq0_ready not 1 within %0d cycles", cycle, READY_LIMIT);
      errors++;
    end else
      $display("[%0d] enqueue ready", cycle);
  endtask

  // Count the top's flops and require every flop with a reset to be known
  task automatic census(input string phase);
    crg_watch.count_flops();
    $display("[%0d] %s: %0d of %0d flops hold known values, %0d of the %0d with a reset do not",
             cycle, phase, crg_watch.known_flops, crg_watch.known_flops + crg_watch.unknown_flops,
             crg_watch.unknown_reset_flops, crg_watch.reset_flops);
    if (crg_watch.reset_flops == 0) begin
      $display("[%0d] ERROR: no flop with a reset found by its name", cycle);
      errors++;
    end
    if (crg_watch.unknown_reset_flops != 0) begin
      $display("[%0d] ERROR: flops with a reset are unknown %s", cycle, phase);
      errors++;
    end
  endtask

  // Run traffic for a number of cycles and tell what went through
  task automatic run_traffic(input int cycles, input string phase);
    int enq_start [4];
    int west_start;
    int beats_start;
    int events_start;
    for (int p = 0; p < 4; p++)
      enq_start[p] = enq_sent[p];
    west_start = gnt_west;
    beats_start = req_beats;
    events_start = crg_watch.events;
    repeat (cycles) @(negedge clk);
    $display("[%0d] %s: reports %0d %0d %0d %0d, grants west %0d, request cells %0d, unknown values %0d",
             cycle, phase, enq_sent[0] - enq_start[0], enq_sent[1] - enq_start[1],
             enq_sent[2] - enq_start[2], enq_sent[3] - enq_start[3],
             gnt_west - west_start, (req_beats - beats_start) / 2,
             crg_watch.events - events_start);
    if (enq_sent[0] == enq_start[0] || enq_sent[1] == enq_start[1]
        || gnt_west == west_start || req_beats == beats_start) begin
      $display("[%0d] ERROR: no traffic through u_part0 and u_part1 %s", cycle, phase);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int start;

    // Drive known data everywhere, so the pair is the only source of X
    data_x = 1'b0;
    pwr_on_delay = FIRST_RAMP_CYCLES;
    pwr_off_delay = RAMP_CYCLES;

    // Power up with the pair unknown from the start
    force_pair();
    release_resets();
    census("after reset");
    crg_watch.reset_armed = 1'b1;
    checking = 1'b1;
    $display("[%0d] checking outputs and the flops with a reset", cycle);
    fork
      release_after_reset();
      begin
        wait_ready();
        enq_targets = 4'b1111;
        gnt_targets = 4'b1111;
        enq_percent = 60;
        gnt_percent = 40;
        fab_credits_on = 1'b1;
        reading = 1'b1;
        run_traffic(ARM_CYCLES, "before the watch");
        census("with the pair unpowered");
        crg_watch.armed = 1'b1;
        $display("[%0d] watching every flop and RAM of the top", cycle);
        if (!forced || dut.clamp_enable !== 1'b0) begin
          $display("[%0d] ERROR: the pair came up before the watch started", cycle);
          errors++;
        end
      end
    join
    pwr_on_delay = RAMP_CYCLES;
    wait_power(PWR_ON, POWER_LIMIT);

    // Fill the top with known data from all four partitions
    run_traffic(FILL_CYCLES, "with the pair on");
    census("with the pair on");

    // Turn the pair off and force its outputs once the clamps close
    reading = 1'b0;
    reg_read(R_ENQ_DROPPED, dropped_before);
    reg_write(R_CTRL, 32'd1);
    $display("[%0d] CTRL.PAIR_OFF written 1", cycle);
    start = cycle;
    while (dut.clamp_enable !== 1'b0 && cycle - start < DRAIN_LIMIT)
      @(negedge clk);
    if (dut.clamp_enable !== 1'b0) begin
      $display("[%0d] ERROR: the clamps did not close within %0d cycles", cycle, DRAIN_LIMIT);
      errors++;
    end
    $display("[%0d] clamps closed", cycle);
    force_pair();
    reading = 1'b1;
    wait_power(PWR_OFF, POWER_LIMIT);

    // Keep traffic running while the pair is off
    run_traffic(OFF_CYCLES, "with the pair off");
    census("with the pair off");
    reading = 1'b0;
    reg_read(R_ENQ_DROPPED, dropped_after);
    $display("[%0d] ENQ_DROPPED went from %0d to %0d, %0d reads of the pair",
             cycle, dropped_before, dropped_after, pair_reads);
    if (dropped_after === dropped_before || pair_reads == 0) begin
      $display("[%0d] ERROR: no report or register read reached the pair while off", cycle);
      errors++;
    end

    // Turn the pair on again
    reg_write(R_CTRL, 32'd0);
    $display("[%0d] CTRL.PAIR_OFF written 0", cycle);
    reading = 1'b1;
    release_after_reset();
    wait_power(PWR_ON, POWER_LIMIT);
    run_traffic(ON_CYCLES, "with the pair on again");
    census("with the pair on again");

    // Stop and let the block settle
    reading = 1'b0;
    enq_targets = 4'b0000;
    gnt_targets = 4'b0000;
    repeat (SETTLE_CYCLES) @(negedge clk);

    $display("%0d samples, %0d of them with the pair forced, %0d register accesses",
             samples, forced_cycles, accesses);
    $display("%0d unknown values past the clamps, %0d errors", crg_watch.events, errors);
    crg_watch.summary();
    if (crg_watch.events == 0 && errors == 0)
      $display("CLAMP PASS");
    else
      $display("CLAMP FAIL");
    $finish;
  end

endmodule
