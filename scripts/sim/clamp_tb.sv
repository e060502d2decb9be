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
  localparam int OFF_CYCLES = 1500;
  localparam int ON_CYCLES = 1000;
  localparam int IDLE_LIMIT = 3000;
  localparam int QUIET_CYCLES = 200;
  localparam int SETTLE_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam logic [15:0] R_AGE_THRESH = 16'h000C;
  localparam logic [7:0] P_QSEL_VALUE = 8'h5A;
  localparam int CLEAR_QUEUES = 2;

  logic checking = 1'b0;
  logic forced = 1'b0;
  logic reading = 1'b0;
  logic rail_on = 1'b0;
  int   samples = 0;
  int   forced_cycles = 0;
  int   pair_reads = 0;
  int   rail_offs = 0;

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

  // Follow VDD_SW through the power controller's answer
  // The rail is off from power-up until pwr_sw_ack first rises, and again
  // from the fall of pwr_sw_ack until its next rise. The pair's outputs are
  // forced to X while it is off, and its flops and macros lose their values
  // when it goes off, so that after the turn-on its outputs are those of the
  // netlist, unknown until the pair's reset has acted.
  always @(negedge clk) begin
    if (pwr_sw_ack === 1'b1 && !rail_on) begin
      rail_on = 1'b1;
      $display("[%0d] VDD_SW on", cycle);
      release_pair();
    end else if (pwr_sw_ack === 1'b0 && rail_on) begin
      rail_on = 1'b0;
      rail_offs++;
      $display("[%0d] VDD_SW off, pwr_sw_req %b, clamp enable %b", cycle, pwr_sw_req, dut.clamp_enable);
      if (pwr_sw_req !== 1'b0 || dut.clamp_enable !== 1'b0) begin
        $display("[%0d] ERROR: VDD_SW went off with pwr_sw_req or the clamp enable not 0", cycle);
        errors++;
      end
      -> crg_watch.rail_off;
      force_pair();
    end
  end

  // Check the outputs that must always be known
  // A scan output is the last flop of its chain. In each partition that is a
  // data flop of the grant input queue without a reset, known only once a
  // grant has been written there, and chains 16 and 17 end on the top's own
  // flops. The pair's chains must read 0 whenever the clamps are closed, and
  // chains 16 and 17 must be known once every flop of the top is known. The
  // other cycles with an unknown scan output are counted for the record.
  int scan_unknown = 0;
  logic [17:0] scan_unknown_bits = '0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (forced)
        forced_cycles++;
      if (!rail_on && dut.clamp_enable !== 1'b0)
        crg_watch.report("clamp enable while VDD_SW is off", $sformatf("%b", dut.clamp_enable));
      if (crg_watch.unknown({iqm_enq0_ready, iqm_enq1_ready, iqm_gnt0_valid, iqm_gnt1_valid,
                             fab_req_valid, fab_gnt_credit, pwr_sw_req, tap_tdo}))
        crg_watch.report("control outputs", $sformatf("%b %b %b %b %b %b %b %b",
          iqm_enq0_ready, iqm_enq1_ready, iqm_gnt0_valid, iqm_gnt1_valid,
          fab_req_valid, fab_gnt_credit, pwr_sw_req, tap_tdo));
      if (dut.clamp_enable !== 1'b1 && scan_out[15:8] !== 8'd0)
        crg_watch.report("scan_out[15:8] with the clamps closed", $sformatf("%b", scan_out[15:8]));
      if (crg_watch.inputs_armed && crg_watch.unknown(scan_out[17:16]))
        crg_watch.report("scan_out[17:16]", $sformatf("%b", scan_out[17:16]));
      if (crg_watch.unknown(scan_out))
        scan_unknown++;
      if (crg_watch.inputs_armed)
        for (int k = 0; k < 18; k++)
          if (crg_watch.unknown(scan_out[k]))
            scan_unknown_bits[k] = 1'b1;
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
  // The scan_out of u_part0 and u_part1 is left out. It is the block's
  // scan_out[7:0], counted above and not checked, since each chain ends on
  // a data flop without a reset that shifting queues fill with X.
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

  // Watch the inputs of u_part0 and u_part1
  // They come from the top's edge registers and the sequencer, and are
  // watched once every flop of the top holds a known value.
  `define WATCH_INPUT(SIGNAL) \
    always @(SIGNAL) \
      if (crg_watch.inputs_armed && crg_watch.unknown(SIGNAL)) \
        crg_watch.report(`"SIGNAL`", $sformatf("%h", SIGNAL));

  `define WATCH_INPUTS(PART) \
    `WATCH_INPUT(PART.clk) \
    `WATCH_INPUT(PART.rst_n) \
    `WATCH_INPUT(PART.enq0_valid) \
    `WATCH_INPUT(PART.enq0_data) \
    `WATCH_INPUT(PART.enq1_valid) \
    `WATCH_INPUT(PART.enq1_data) \
    `WATCH_INPUT(PART.inc_credit) \
    `WATCH_INPUT(PART.gin0_valid) \
    `WATCH_INPUT(PART.gin0_data) \
    `WATCH_INPUT(PART.gin1_valid) \
    `WATCH_INPUT(PART.gin1_data) \
    `WATCH_INPUT(PART.csr_req) \
    `WATCH_INPUT(PART.csr_wr) \
    `WATCH_INPUT(PART.csr_addr) \
    `WATCH_INPUT(PART.csr_wdata) \
    `WATCH_INPUT(PART.cfg_size_thresh) \
    `WATCH_INPUT(PART.cfg_age_thresh) \
    `WATCH_INPUT(PART.cfg_drain) \
    `WATCH_INPUT(PART.mbist_run) \
    `WATCH_INPUT(PART.mbist_sel) \
    `WATCH_INPUT(PART.scan_en) \
    `WATCH_INPUT(PART.scan_mode) \
    `WATCH_INPUT(PART.scan_in)

  `WATCH_INPUTS(dut.u_part0)
  `WATCH_INPUTS(dut.u_part1)

  function automatic bit inputs_unknown(input int part);
    if (part == 0)
      return crg_watch.unknown({dut.u_part0.clk, dut.u_part0.rst_n, dut.u_part0.enq0_valid,
        dut.u_part0.enq0_data, dut.u_part0.enq1_valid, dut.u_part0.enq1_data, dut.u_part0.inc_credit,
        dut.u_part0.gin0_valid, dut.u_part0.gin0_data, dut.u_part0.gin1_valid, dut.u_part0.gin1_data,
        dut.u_part0.csr_req, dut.u_part0.csr_wr, dut.u_part0.csr_addr, dut.u_part0.csr_wdata}) ||
        crg_watch.unknown({dut.u_part0.cfg_size_thresh, dut.u_part0.cfg_age_thresh, dut.u_part0.cfg_drain,
        dut.u_part0.mbist_run, dut.u_part0.mbist_sel, dut.u_part0.scan_en, dut.u_part0.scan_mode,
        dut.u_part0.scan_in});
    return crg_watch.unknown({dut.u_part1.clk, dut.u_part1.rst_n, dut.u_part1.enq0_valid,
      dut.u_part1.enq0_data, dut.u_part1.enq1_valid, dut.u_part1.enq1_data, dut.u_part1.inc_credit,
      dut.u_part1.gin0_valid, dut.u_part1.gin0_data, dut.u_part1.gin1_valid, dut.u_part1.gin1_data,
      dut.u_part1.csr_req, dut.u_part1.csr_wr, dut.u_part1.csr_addr, dut.u_part1.csr_wdata}) ||
      crg_watch.unknown({dut.u_part1.cfg_size_thresh, dut.u_part1.cfg_age_thresh, dut.u_part1.cfg_drain,
      dut.u_part1.mbist_run, dut.u_part1.mbist_sel, dut.u_part1.scan_en, dut.u_part1.scan_mode,
      dut.u_part1.scan_in});
  endfunction

  // Count the bytes of every accepted report and of every request slot
  // Reports for u_part0 and u_part1 are never dropped, so each of their
  // queues must be requested for exactly its accepted bytes. Reports for the
  // pair use classes 0 to 6 until the pair is on again after its power
  // cycle and class 7 from then on, so the pair's class 7 queues are held to
  // the same rule.
  longint accepted [1024];
  longint requested [1024];
  logic [255:0] first_beat;
  bit   second_beat = 1'b0;
  int   cells = 0;
  int   slots = 0;
  int   cell_errors = 0;
  logic [11:0] next_sequence = 12'd0;

  initial
    for (int q = 0; q < 1024; q++) begin
      accepted[q] = 0;
      requested[q] = 0;
    end

  function automatic bit scored(input int queue);
    return queue[9:8] < 2 || queue[2:0] == 3'd7;
  endfunction

  task automatic cell_error(input string text);
    cell_errors++;
    errors++;
    if (cell_errors <= 10)
      $display("[%0d] ERROR: request cell %0d: %s", cycle, cells, text);
  endtask

  task automatic take_cell(input logic [255:0] beat0, input logic [255:0] beat1);
    logic [39:0] slot;
    logic [9:0]  seen [$];
    int          count;
    count = beat0[15:12];
    if ($isunknown({beat0, beat1}))
      cell_error("unknown bits");
    else begin
      if (beat0[11:0] != next_sequence)
        cell_error($sformatf("sequence number %0d, expected %0d", beat0[11:0], next_sequence));
      next_sequence = beat0[11:0] + 12'd1;
      if (count < 1 || count > 12)
        cell_error($sformatf("count %0d", count));
      if (beat1[255:240] != 0)
        cell_error("bits [255:240] of beat 1 are not 0");
      for (int i = 0; i < 12; i++) begin
        slot = i < 6 ? beat0[16 + 40 * i +: 40] : beat1[40 * (i - 6) +: 40];
        if (i >= count) begin
          if (slot != 0)
            cell_error($sformatf("slot %0d beyond the count is not 0", i));
        end else begin
          if (slot[29:28] != 0 || slot[27:0] == 0)
            cell_error($sformatf("slot %0d is %h", i, slot));
          foreach (seen[k])
            if (seen[k] == slot[39:30])
              cell_error($sformatf("queue %0d has two slots", slot[39:30]));
          seen.push_back(slot[39:30]);
          requested[slot[39:30]] += slot[27:0];
          slots++;
        end
      end
    end
    cells++;
  endtask

  always @(posedge clk) begin
    if (iqm_enq0_valid === 1'b1 && iqm_enq0_ready === 1'b1)
      accepted[iqm_enq0_data[31:22]] += iqm_enq0_data[13:0];
    if (iqm_enq1_valid === 1'b1 && iqm_enq1_ready === 1'b1)
      accepted[iqm_enq1_data[31:22]] += iqm_enq1_data[13:0];
    if (fab_req_valid === 1'b1) begin
      if (second_beat)
        take_cell(first_beat, fab_req_data);
      else
        first_beat = fab_req_data;
      second_beat = !second_beat;
    end
  end

  // Compare the bytes of the scored queues
  task automatic compare_bytes;
    longint totals [2][2];
    int     queues [2];
    int     group;
    int     wrong;
    wrong = 0;
    totals = '{'{0, 0}, '{0, 0}};
    queues = '{0, 0};
    for (int q = 0; q < 1024; q++) begin
      if (!scored(q))
        continue;
      group = q >= 512;
      totals[group][0] += accepted[q];
      totals[group][1] += requested[q];
      if (accepted[q] != 0)
        queues[group]++;
      if (accepted[q] != requested[q]) begin
        wrong++;
        if (wrong <= 10)
          $display("[%0d] ERROR: queue %0d: %0d bytes accepted, %0d requested", cycle, q, accepted[q], requested[q]);
      end
    end
    $display("[%0d] %0d request cells with %0d slots", cycle, cells, slots);
    $display("[%0d] u_part0 and u_part1: %0d queues, %0d bytes accepted, %0d requested",
             cycle, queues[0], totals[0][0], totals[0][1]);
    $display("[%0d] pair, class 7 after the power cycle: %0d queues, %0d bytes accepted, %0d requested",
             cycle, queues[1], totals[1][0], totals[1][1]);
    if (wrong != 0) begin
      $display("[%0d] ERROR: %0d queues requested for other than their accepted bytes", cycle, wrong);
      errors++;
    end
    if (queues[0] == 0 || queues[1] == 0) begin
      $display("[%0d] ERROR: no scored bytes for u_part0 and u_part1 or for the pair", cycle);
      errors++;
    end
  endtask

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
    $display("[%0d] %s: %0d of %0d flops hold known values, %0d of the %0d with a reset do not (%0d unused spare flops left out)",
             cycle, phase, crg_watch.known_flops, crg_watch.known_flops + crg_watch.unknown_flops,
             crg_watch.unknown_reset_flops, crg_watch.reset_flops, crg_watch.spare_flops);
    if (crg_watch.reset_flops == 0) begin
      $display("[%0d] ERROR: no flop with a reset found by its name", cycle);
      errors++;
    end
    if (crg_watch.unknown_reset_flops != 0) begin
      $display("[%0d] ERROR: flops with a reset are unknown %s", cycle, phase);
      errors++;
    end
  endtask

  // Check that the pair's reset and clear left it empty
  // Each partition of the pair must answer a register write and read, which
  // the top would complete with 0 if the partition were not on, and its
  // cleared banks must read 0, where an uncleared macro would read X or an
  // old count.
  task automatic check_pair_cleared;
    logic [31:0] value;
    logic [15:0] base;
    logic [7:0]  queue;
    int          wrong;
    wrong = 0;
    for (int p = 2; p < 4; p++) begin
      base = 16'((p + 1) << 12);
      reg_read(base | P_PEND_TOTAL, value);
      if (value !== 32'd0) begin
        $display("[%0d] ERROR: u_part%0d PEND_TOTAL reads %h after its reset", cycle, p, value);
        wrong++;
      end
      for (int k = 0; k < CLEAR_QUEUES; k++) begin
        queue = P_QSEL_VALUE + 8'(k);
        reg_write(base | P_QSEL, 32'(queue));
        reg_read(base | P_QSEL, value);
        if (value !== 32'(queue)) begin
          $display("[%0d] ERROR: u_part%0d QSEL reads %h, so the access did not reach it", cycle, p, value);
          wrong++;
        end
        reg_read(base | P_QPEND, value);
        if (value !== 32'd0) begin
          $display("[%0d] ERROR: u_part%0d QPEND of queue %0d reads %h after the clear", cycle, p, queue, value);
          wrong++;
        end
        reg_read(base | P_QOUTS, value);
        if (value !== 32'd0) begin
          $display("[%0d] ERROR: u_part%0d QOUTS of queue %0d reads %h after the clear", cycle, p, queue, value);
          wrong++;
        end
      end
    end
    errors += wrong;
    if (wrong == 0)
      $display("[%0d] the pair answers its registers, and PEND_TOTAL and %0d queues of each read 0 after its clear",
               cycle, CLEAR_QUEUES);
  endtask

  // Wait until every partition has requested its bytes and the last cell has left
  task automatic wait_idle;
    logic [31:0] value;
    int start;
    int quiet;
    bit pending;
    start = cycle;
    do begin
      pending = 1'b0;
      for (int p = 0; p < 4; p++) begin
        reg_read(16'((p + 1) << 12) | P_PEND_TOTAL, value);
        pending |= value !== 32'd0;
      end
    end while (pending && cycle - start < IDLE_LIMIT);
    quiet = 0;
    while (quiet < QUIET_CYCLES && cycle - start < IDLE_LIMIT) begin
      @(negedge clk);
      quiet = fab_req_valid === 1'b1 ? 0 : quiet + 1;
    end
    if (pending || quiet < QUIET_CYCLES) begin
      $display("[%0d] ERROR: bytes still pending or cells still leaving after %0d cycles", cycle, IDLE_LIMIT);
      errors++;
    end else
      $display("[%0d] every PEND_TOTAL reads 0 and no cell left for %0d cycles", cycle, QUIET_CYCLES);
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
    int pair_sent [2];

    // Drive known data everywhere, so the pair is the only source of X
    data_x = 1'b0;
    pwr_on_delay = FIRST_RAMP_CYCLES;
    pwr_off_delay = RAMP_CYCLES;
    enq_classes[2] = 8'h7F;
    enq_classes[3] = 8'h7F;

    // Power up with the pair unknown from the start
    force_pair();
    release_resets();
    census("after reset");
    crg_watch.reset_armed = 1'b1;
    checking = 1'b1;
    $display("[%0d] checking outputs and the flops with a reset", cycle);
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
    pwr_on_delay = RAMP_CYCLES;
    wait_power(PWR_ON, POWER_LIMIT);

    // Fill the top with known data from all four partitions
    run_traffic(FILL_CYCLES, "with the pair on");
    census("with the pair on");

    // Watch every input of the top's flops and of u_part0 and u_part1
    if (crg_watch.unknown_flops != 0) begin
      $display("[%0d] ERROR: %0d flops of the top are still unknown with the pair on", cycle, crg_watch.unknown_flops);
      errors++;
    end
    for (int p = 0; p < 2; p++)
      if (inputs_unknown(p)) begin
        $display("[%0d] ERROR: an input of u_part%0d is unknown with the pair on", cycle, p);
        errors++;
      end
    crg_watch.inputs_armed = 1'b1;
    $display("[%0d] watching the inputs of every flop of the top and of u_part0 and u_part1", cycle);

    // Turn the pair off, which forces its outputs once VDD_SW is off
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
    reading = 1'b1;
    wait_power(PWR_OFF, POWER_LIMIT);
    if (!forced || rail_offs != 1) begin
      $display("[%0d] ERROR: the pair is off, but VDD_SW did not go off", cycle);
      errors++;
    end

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

    // Turn the pair on again with no traffic for it
    // Its registers are read before any report or grant reaches it.
    enq_targets = 4'b0011;
    gnt_targets = 4'b0011;
    reg_write(R_CTRL, 32'd0);
    $display("[%0d] CTRL.PAIR_OFF written 0", cycle);
    reading = 1'b1;
    wait_power(PWR_ON, POWER_LIMIT);
    reading = 1'b0;
    check_pair_cleared();

    // Send the pair its class 7 reports, which are all scored
    enq_classes[2] = 8'h80;
    enq_classes[3] = 8'h80;
    enq_targets = 4'b1111;
    gnt_targets = 4'b1111;
    pair_sent[0] = enq_sent[2];
    pair_sent[1] = enq_sent[3];
    reading = 1'b1;
    run_traffic(ON_CYCLES, "with the pair on again");
    census("with the pair on again");
    if (enq_sent[2] == pair_sent[0] || enq_sent[3] == pair_sent[1]) begin
      $display("[%0d] ERROR: no report reached the pair", cycle);
      errors++;
    end

    // Request every pending byte and wait for the last cell
    // AGE_THRESH 0 makes every pending queue eligible.
    reading = 1'b0;
    enq_targets = 4'b0000;
    gnt_targets = 4'b0000;
    reg_write(R_AGE_THRESH, 32'd0);
    wait_idle();
    compare_bytes();
    repeat (SETTLE_CYCLES) @(negedge clk);

    $display("%0d samples, %0d of them with the pair forced, %0d register accesses",
             samples, forced_cycles, accesses);
    $display("%0d samples with an unknown scan_out bit, counted and not checked", scan_unknown);
    $display("scan_out bits unknown in some sample once the inputs were watched: %b", scan_unknown_bits);
    $display("%0d unknown values past the clamps, %0d errors", crg_watch.events, errors);
    crg_watch.summary();
    if (crg_watch.events == 0 && errors == 0)
      $display("CLAMP PASS");
    else
      $display("CLAMP FAIL");
    $finish;
  end

endmodule
