// Memory BIST through the TAP

`timescale 1ns/1ps

module bist_tb;

  `include "sim_env.svh"

  // TAP and BIST settings
  // tap_tck runs at its 20 ns period once the resets are released.
  localparam realtime TCK_HALF = 10.0;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C2_0001;
  localparam logic [15:0] R_BIST_STATUS = 16'h0028;
  localparam logic [7:0] P_BIST_RESULT = 8'h20;
  localparam logic [17:0] ALL_MACROS = 18'h3_FFFF;
  localparam int POWER_LIMIT = 3000;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int HOLD_LIMIT = 400;
  localparam int MARCH_CYCLES = 6 * 128;
  localparam int POLL_LIMIT = 20;
  localparam int RESUME_LIMIT = 800;
  localparam int AFTER_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 40000;

  // Run the TAP clock once the resets are released
  logic tck_on = 1'b0;

  initial begin
    wait (tck_on);
    forever begin
      #(TCK_HALF) tap_tck = 1'b1;
      #(TCK_HALF) tap_tck = 1'b0;
    end
  end

  // Step the TAP controller, sampling TDO at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // Shift n bits from Run-Test/Idle and return there
  task automatic tap_shift(input bit instruction, input int n, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("[%0d] ERROR: the instruction register captured %b, not 0001", cycle, captured[3:0]);
      errors++;
    end
  endtask

  // Name the macros by their select bits
  function automatic string macro_path(input int index);
    if (index >= 16)
      return $sformatf("u_cellbuf.u_ram%0d.u_macro", index - 16);
    return $sformatf("u_part%0d.%s[%0d].u_bank.u_regfile.u_macro", index / 4,
                     index % 4 < 2 ? "g_pend" : "g_outs", index % 2);
  endfunction

  function automatic int macro_index(input string path);
    for (int i = 0; i < 18; i++)
      if (path == macro_path(i))
        return i;
    return -1;
  endfunction

  function automatic string macro_list(input logic [17:0] bits);
    string text;
    text = "";
    for (int i = 0; i < 18; i++)
      if (bits[i] !== 1'b0) begin
        if (text == "")
          text = $sformatf("%0d", i);
        else
          text = $sformatf("%s, %0d", text, i);
      end
    if (text == "")
      text = "none";
    return text;
  endfunction

  // Take a fault from its plusarg
  task automatic ask_fault(input string name, inout int asked, inout logic [17:0] expected);
    string spec;
    string path;
    int    row;
    int    index;
    bit    value;
    if ($value$plusargs({name, "=%s"}, spec)) begin
      crg_watch.read_fault(spec, path, row, index, value);
      asked++;
      if (macro_index(path) < 0) begin
        $display("ERROR: %s names %s, which is no BIST macro", name, path);
        errors++;
      end else begin
        expected[macro_index(path)] = 1'b1;
        $display("%s: macro %0d (%s) has a stuck cell", name, macro_index(path), path);
      end
    end
  endtask

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("[%0d] ERROR: watchdog, the run did not finish", cycle);
    $display("BIST FAIL");
    $finish;
  end

  // Note when the enqueue readies fall for the run and rise after it
  int ready_fall = -1;
  int ready_rise = -1;
  bit running = 1'b0;

  always @(negedge clk)
    if (running) begin
      if (ready_fall < 0 && iqm_enq0_ready === 1'b0 && iqm_enq1_ready === 1'b0)
        ready_fall = cycle;
      else if (ready_fall >= 0 && ready_rise < 0 && (iqm_enq0_ready !== 1'b0 || iqm_enq1_ready !== 1'b0))
        ready_rise = cycle;
    end

  // Count the reports each partition has taken since a mark
  int marks [4];
  int west_mark;
  int beats_mark;

  task automatic mark_reports;
    for (int p = 0; p < 4; p++)
      marks[p] = enq_sent[p];
    west_mark = gnt_west;
    beats_mark = req_beats;
  endtask

  task automatic require_reports(input string phase);
    $display("[%0d] %s: reports %0d %0d %0d %0d, grants west %0d, request cells %0d", cycle, phase,
             enq_sent[0] - marks[0], enq_sent[1] - marks[1], enq_sent[2] - marks[2],
             enq_sent[3] - marks[3], gnt_west - west_mark, (req_beats - beats_mark) / 2);
    if (gnt_west == west_mark || req_beats == beats_mark) begin
      $display("[%0d] ERROR: no grant went west or no request cell left %s", cycle, phase);
      errors++;
    end
    for (int p = 0; p < 4; p++)
      if (enq_sent[p] == marks[p]) begin
        $display("[%0d] ERROR: no report reached u_part%0d %s", cycle, p, phase);
        errors++;
      end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [17:0] expected_fail;
    logic [17:0] fail;
    int          faults_asked;
    int          start;
    int          polls;
    bit          done;

    // Read the faults that the plusargs ask for
    expected_fail = '0;
    faults_asked = 0;
    ask_fault("stuck_regfile", faults_asked, expected_fail);
    ask_fault("stuck_ram", faults_asked, expected_fail);
    #1;
    if (crg_watch.faults != faults_asked) begin
      $display("ERROR: %0d faults asked for, %0d placed in a macro", faults_asked, crg_watch.faults);
      errors++;
    end

    // Reset, power the pair and run traffic on all four partitions
    data_x = 1'b0;
    release_resets();
    tck_on = 1'b1;
    wait_power(PWR_ON, POWER_LIMIT);
    enq_targets = 4'b1111;
    gnt_targets = 4'b1111;
    enq_percent = 60;
    gnt_percent = 40;
    fab_credits_on = 1'b1;
    mark_reports();
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    require_reports("before the run");

    // Leave Test-Logic-Reset and read IDCODE, which the reset selects
    begin
      logic tdo;
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_shift(1'b0, 32, '0, value);
    $display("[%0d] TAP IDCODE reads %h", cycle, value);
    if (value !== IDCODE_VALUE) begin
      $display("[%0d] ERROR: IDCODE reads %h, not %h", cycle, value, IDCODE_VALUE);
      errors++;
    end

    // Start March C- on every macro with traffic still offered
    tap_instruction(IR_BIST_CTRL);
    running = 1'b1;
    tap_shift(1'b0, 20, {12'd0, 1'b0, 1'b1, ALL_MACROS}, value);
    start = cycle;
    $display("[%0d] BIST_CTRL written with run 1 and select %05h, it held %05h", cycle, ALL_MACROS, value[19:0]);
    while (ready_fall < 0 && cycle - start < HOLD_LIMIT)
      @(negedge clk);
    if (ready_fall < 0) begin
      $display("[%0d] ERROR: the enqueue readies did not fall within %0d cycles", cycle, HOLD_LIMIT);
      errors++;
    end else
      $display("[%0d] enqueue readies 0, %0d cycles after Update-DR", cycle, ready_fall - start);

    // Poll the TAP's BIST_STATUS until done
    tap_instruction(IR_BIST_STATUS);
    done = 1'b0;
    status = '0;
    for (polls = 1; polls <= POLL_LIMIT && !done; polls++) begin
      tap_shift(1'b0, 20, '0, status);
      $display("[%0d] TAP BIST_STATUS poll %0d: fail %05h, done %b, running %b", cycle, polls,
               status[17:0], status[18], status[19]);
      done = status[18] === 1'b1;
    end
    if (!done) begin
      $display("[%0d] ERROR: BIST not done after %0d polls", cycle, POLL_LIMIT);
      errors++;
    end
    fail = status[17:0];
    $display("[%0d] done seen %0d cycles after Update-DR", cycle, cycle - start);
    $display("TAP BIST_STATUS fail %05h, done %b", fail, status[18]);
    $display("failing macros: %s", macro_list(fail));
    for (int i = 0; i < 18; i++)
      if (fail[i] !== 1'b0)
        $display("  macro %0d fails: %s", i, macro_path(i));
    $display("faulty macros: %s", macro_list(expected_fail));
    if ($isunknown(status[19:0]) || status[19] !== 1'b0) begin
      $display("ERROR: BIST_STATUS %05h holds an unknown bit or running at the end", status[19:0]);
      errors++;
    end
    if (fail !== expected_fail) begin
      $display("ERROR: the failing macros are not the faulty ones");
      errors++;
    end

    // Compare the register port's copies of the result
    reg_read(R_BIST_STATUS, value);
    $display("[%0d] register BIST_STATUS %08h", cycle, value);
    if (value[17:0] !== fail || value[24] !== 1'b1 || value[25] !== 1'b0) begin
      $display("[%0d] ERROR: register BIST_STATUS %08h differs from the TAP's fail %05h and done", cycle, value, fail);
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      reg_read(16'((p + 1) << 12) | 16'(P_BIST_RESULT), value);
      $display("[%0d] u_part%0d BIST_RESULT %08h", cycle, p, value);
      if (value !== {27'd0, 1'b1, fail[4 * p +: 4]}) begin
        $display("[%0d] ERROR: u_part%0d BIST_RESULT differs from the TAP's fail bits", cycle, p);
        errors++;
      end
    end

    // Clear the run bit and require traffic after the clear
    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 20, {12'd0, 2'b00, ALL_MACROS}, value);
    $display("[%0d] BIST_CTRL run bit cleared", cycle);
    start = cycle;
    while (iqm_enq0_ready !== 1'b1 && cycle - start < RESUME_LIMIT)
      @(negedge clk);
    if (iqm_enq0_ready !== 1'b1) begin
      $display("[%0d] ERROR: iqm_enq0_ready not back within %0d cycles", cycle, RESUME_LIMIT);
      errors++;
    end else
      $display("[%0d] enqueue ready again", cycle);
    running = 1'b0;

    // Require the readies to have stayed 0 for at least one March C- pass
    // A bank macro takes 6 elements of 128 rows, one row a cycle.
    if (ready_fall >= 0 && ready_rise >= 0) begin
      $display("[%0d] enqueue readies held at 0 for %0d cycles, from cycle %0d to %0d", cycle,
               ready_rise - ready_fall, ready_fall, ready_rise);
      if (ready_rise - ready_fall < MARCH_CYCLES) begin
        $display("[%0d] ERROR: the readies rose before a March C- pass of %0d cycles could end",
                 cycle, MARCH_CYCLES);
        errors++;
      end
    end
    mark_reports();
    repeat (AFTER_CYCLES) @(negedge clk);
    require_reports("after the run");
    reg_read(R_PWR, value);
    if ((value & PWR_POLLED) !== PWR_ON) begin
      $display("[%0d] ERROR: PWR_STATUS reads %h after the run", cycle, value);
      errors++;
    end

    $display("%0d cycles, %0d register accesses, %0d errors", cycle, accesses, errors);
    if (errors == 0 && fail === 18'd0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

endmodule
