// Traffic and memory BIST control
module crg_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Test access port, synchronized
  input  logic        run_sync,
  input  logic        trst_sync_n,
  input  logic [17:0] select,

  // Block status
  input  logic [3:0]  part_live,
  input  logic [3:0]  part_ready,
  input  logic        idle,
  input  logic        sender_quiet,

  // Engines
  output logic [3:0]  mbist_run,
  output logic [15:0] mbist_sel,
  input  logic [3:0]  part_done,
  input  logic [15:0] part_fail,
  output logic        ram_run,
  output logic [1:0]  ram_select,
  input  logic        ram_done,
  input  logic [1:0]  ram_fail,

  // Traffic control
  output logic        traffic_on,
  output logic        busy,
  output logic        cells_enable,
  output logic        clear,

  // Results
  output logic [17:0] fail,
  output logic        done,
  output logic        running
);

  typedef enum logic [3:0] {
    INIT,
    TRAFFIC,
    ARM,
    CHECK,
    HOLD,
    PREP,
    RUN,
    STOP,
    CLEAR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        run_level;
  logic        run_level_q;
  logic        idle_q;
  logic        quiet_q;
  logic        quiet_now;
  logic [1:0]  quiet_count;
  logic [4:0]  clear_count;
  logic [17:0] select_q;
  logic [3:0]  run_mask;
  logic [3:0]  part_selected;
  logic [3:0]  need_done;
  logic [3:0]  part_started;
  logic [3:0]  part_finished;
  logic        all_done;
  logic [3:0]  run_mask_next;
  logic        abort;
  logic [15:0] part_fail_mask;
  logic [15:0] part_sel_next;

  // Take run only while the TAP is out of reset
  assign run_level = run_sync && trst_sync_n;

  // Register the wait conditions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_level_q <= 1'b0;
      idle_q <= 1'b0;
      quiet_q <= 1'b0;
    end else begin
      run_level_q <= run_level;
      idle_q <= idle;
      quiet_q <= sender_quiet;
    end
  end

  // Require a quiet block
  // The idle conditions must hold for four cycles in a row, as for the pair
  // drain, so that credits in flight are seen. STOP waits for the link
  // alone, and its count also covers a cell started in the last cycle before
  // cells were stopped, which quiet_q shows a cycle late.
  assign quiet_now = state == STOP ? quiet_q : idle_q && (state != PREP || quiet_q);

  always_ff @(posedge clk) begin
    if (!rst_n || next_state != state || !quiet_now)
      quiet_count <= 2'd0;
    else if (quiet_count != 2'd3)
      quiet_count <= quiet_count + 2'd1;
  end

  // Follow the partition engines
  // A partition keeps done and its fail bits from the previous run until its
  // engine starts again, so it counts as finished only once done has been
  // seen low in this run and has risen again.
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN)
      part_started <= 4'b0000;
    else
      part_started <= part_started | ~part_done;
  end

  assign part_finished = part_started & part_done;

  // Find the engines that must finish
  for (genvar p = 0; p < 4; p++) begin : gen_part
    assign part_selected[p] = |select_q[4 * p +: 4];
    assign need_done[p] = run_mask[p] && part_live[p] && part_selected[p];
    assign part_fail_mask[4 * p +: 4] = select_q[4 * p +: 4] & {4{run_mask[p] && part_live[p] && part_finished[p]}};
    assign part_sel_next[4 * p +: 4] = select_q[4 * p +: 4] & {4{run_mask_next[p] && part_live[p]}};
  end

  assign all_done = &(~need_done | part_finished) && (ram_done || select_q[17:16] == 2'b00);
  assign abort = !run_level;
  assign run_mask_next = state == RUN ? run_mask : part_live;

  // Step through the states
  // A run takes the selection (ARM, CHECK), stops reports and cells and waits
  // for the lanes and the grant buffer to empty (HOLD), then stops grant
  // copies and waits for the link (PREP), runs the engines (RUN), and ends
  // with the clear that follows a reset (CLEAR). Partitions whose engine has
  // not finished when a run is aborted report no fails. An abort before the
  // engines start goes through STOP, which lets a cell on the link finish and
  // starts every powered partition's clear by a one-cycle run with no macro
  // selected.
  always_comb begin
    next_state = state;
    case (state)
      INIT: begin
        if (part_ready[0] && part_ready[1])
          next_state = TRAFFIC;
      end
      TRAFFIC: begin
        if (run_level && !run_level_q)
          next_state = ARM;
      end
      ARM: begin
        next_state = CHECK;
      end
      CHECK: begin
        if (select_q == 18'd0)
          next_state = TRAFFIC;
        else if (abort)
          next_state = STOP;
        else
          next_state = HOLD;
      end
      HOLD: begin
        if (abort)
          next_state = STOP;
        else if (quiet_count == 2'd3)
          next_state = PREP;
      end
      PREP: begin
        if (abort)
          next_state = STOP;
        else if (quiet_count == 2'd3)
          next_state = RUN;
      end
      RUN: begin
        if (abort || all_done)
          next_state = CLEAR;
      end
      STOP: begin
        if (quiet_count == 2'd3)
          next_state = CLEAR;
      end
      default: begin
        if (clear_count == 5'd31 && (&(~part_live | part_ready)))
          next_state = TRAFFIC;
      end
    endcase
  end

  // Register the state and its outputs
  // clear stays 1 through CLEAR rather than pulsing, because after an abort
  // a partition can still send increments until its own clear starts, and
  // those must not reach a cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      traffic_on <= 1'b0;
      busy <= 1'b0;
      cells_enable <= 1'b1;
      clear <= 1'b0;
      mbist_run <= 4'b0000;
      ram_run <= 1'b0;
    end else begin
      state <= next_state;
      traffic_on <= next_state == TRAFFIC;
      busy <= next_state == PREP || next_state == RUN || next_state == STOP || next_state == CLEAR;
      cells_enable <= next_state == INIT || next_state == TRAFFIC;
      clear <= next_state == CLEAR;
      if (next_state == RUN)
        mbist_run <= run_mask_next & part_live;
      else if (next_state == STOP && state != STOP)
        mbist_run <= part_live;
      else
        mbist_run <= 4'b0000;
      ram_run <= next_state == RUN && select_q[17:16] != 2'b00;
    end
  end

  // Capture the selection
  // select changes only together with run, at Update-DR or on entry to
  // Test-Logic-Reset, and run has passed two synchronizer flops before
  // select is taken in ARM. select feeds nothing else in this clock domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 18'd0;
      run_mask <= 4'b0000;
    end else begin
      if (state == ARM)
        select_q <= select;
      run_mask <= run_mask_next;
    end
  end

  // Select macros only for a run
  // A partition takes its selection when its engine starts, which can be
  // well after mbist_run rose, so the selection stays 0 after an abort.
  always_ff @(posedge clk) begin
    mbist_sel <= next_state == RUN ? part_sel_next : 16'd0;
    ram_select <= select_q[17:16];
  end

  // Wait out the clear
  // Partitions drop stat_ready while they clear, which the edge registers
  // show a few cycles late, so stat_ready counts only after 32 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || state != CLEAR)
      clear_count <= 5'd0;
    else if (clear_count != 5'd31)
      clear_count <= clear_count + 5'd1;
  end

  // Keep the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 18'd0;
      done <= 1'b0;
      running <= 1'b0;
    end else begin
      if (state == CHECK && next_state != TRAFFIC) begin
        fail <= 18'd0;
        done <= 1'b0;
        running <= 1'b1;
      end else if (running && next_state == CLEAR) begin
        done <= 1'b1;
        running <= 1'b0;
      end
      if (state == RUN) begin
        fail[15:0] <= fail[15:0] | (part_fail & part_fail_mask);
        fail[17:16] <= ram_fail & select_q[17:16];
      end
    end
  end

endmodule
