// Credit request generator partition
module crg_part #(
  parameter int SWEEP_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enq0_valid,
  input  logic [21:0] enq0_data,
  output logic        enq0_credit,
  input  logic        enq1_valid,
  input  logic [21:0] enq1_data,
  output logic        enq1_credit,
  output logic        inc_valid,
  output logic [35:0] inc_data,
  input  logic        inc_credit,
  input  logic        gin0_valid,
  input  logic [29:0] gin0_data,
  output logic        gin0_credit,
  input  logic        gin1_valid,
  input  logic [29:0] gin1_data,
  output logic        gin1_credit,
  input  logic        csr_req,
  input  logic        csr_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Offsets are word addresses and only QSEL takes write data
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic [27:0] cfg_size_thresh,
  input  logic [3:0]  cfg_age_thresh,
  input  logic        cfg_drain,
  output logic        stat_ready,
  output logic        stat_idle,
  input  logic        mbist_run,
  input  logic [3:0]  mbist_sel,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int WINDOW_BITS = 8 - $clog2(SWEEP_WIDTH);

  // Port registers
  logic        enq_valid_q [2];
  logic [21:0] enq_data_q [2];
  logic        gin_valid_q [2];
  logic [29:0] gin_data_q [2];
  logic        inc_credit_q;
  logic        csr_req_q;
  logic        csr_wr_q;
  logic [7:2]  csr_addr_q;
  logic [7:0]  csr_wdata_q;
  logic [27:0] cfg_size_thresh_q;
  logic [3:0]  cfg_age_thresh_q;
  logic        cfg_drain_q;
  logic        mbist_run_q;
  logic [3:0]  mbist_sel_q;

  // Control
  logic        running;
  logic        stopping;
  logic        clearing;
  logic        flush;
  logic        settled;
  logic [6:0]  clear_row;
  logic        bist_start;
  logic        bist_finished;
  logic [15:0] cycle_stamp;

  // BIST engine
  logic [3:0]   bist_select;
  logic         bist_read_enable;
  logic [6:0]   bist_read_address;
  logic         bist_write_enable;
  logic [6:0]   bist_write_address;
  logic         bist_write_value;
  logic [255:0] bist_read_data;

  // Input queues
  logic        enq_probe_hit [2];
  logic [6:0]  enq_probe_row [2];
  logic        enq_issue_head [2];
  logic        enq_issue_probe [2];
  logic        enq_head_valid [2];
  logic [6:0]  enq_pick_row [2];
  logic [17:0] enq_pick_bytes [2];
  logic        gin_probe_hit [2];
  logic [6:0]  gin_probe_row [2];
  logic        gin_issue_head [2];
  logic        gin_issue_probe [2];
  logic        gin_head_valid [2];
  logic [6:0]  gin_pick_row [2];
  logic [25:0] gin_pick_bytes [2];
  logic [1:0]  enq_credits [2];
  logic [1:0]  gin_credits [2];
  logic        enq_queue_empty;
  logic        gin_queue_empty;
  logic        enq_owed [2];
  logic        gin_owed [2];

  // Summary and sweep
  logic [255:0]           summary_pending;
  logic [255:0]           summary_big;
  logic [255:0]           summary_inflight;
  logic [1023:0]          summary_age;
  logic                   any_inflight;
  logic [WINDOW_BITS-1:0] sweep_window;
  logic                   sweep_busy;
  logic                   push_valid [2];
  logic [6:0]             push_row [2];
  logic                   push_big [2];
  logic                   push_room [2];

  // Pending banks
  logic        pend_result_valid [2];
  logic        pend_result_clear [2];
  logic        pend_result_read [2];
  logic        pend_result_taken [2];
  logic [1:0]  pend_result_flags [2];
  logic [6:0]  pend_result_row [2];
  logic [43:0] pend_result_word [2];
  logic [27:0] pend_result_old_count [2];
  logic [28:0] pend_result_sum [2];
  logic [27:0] pend_increment [2];
  logic        pend_high [2];
  logic        pend_busy [2];
  logic        requests_empty [2];
  logic        pend_read_taken [2];
  logic        increment_push [2];
  logic        increment_valid [2];
  logic [34:0] increment_head [2];
  logic        increment_pop [2];

  // Outstanding banks
  logic        outs_result_valid [2];
  logic        outs_result_read [2];
  logic [1:0]  outs_result_flags [2];
  logic [6:0]  outs_result_row [2];
  logic [47:0] outs_result_word [2];
  logic [32:0] outs_result_sum [2];
  logic [27:0] outs_result_payload [2];
  logic        outs_high [2];
  logic        outs_busy [2];
  logic        outs_read_taken [2];
  logic        coalescer_claim [2];
  logic        coalescer_room;
  logic        coalescer_empty;
  logic        inc_sent;

  // Register access
  logic        pend_read_request;
  logic        outs_read_request;
  logic        read_bank;
  logic [6:0]  read_row;
  logic        accounting_quiet;
  logic        total_high;

  // Register the inputs at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q[0] <= 1'b0;
      enq_valid_q[1] <= 1'b0;
      gin_valid_q[0] <= 1'b0;
      gin_valid_q[1] <= 1'b0;
      inc_credit_q <= 1'b0;
      csr_req_q <= 1'b0;
      mbist_run_q <= 1'b0;
      mbist_sel_q <= '0;
      cfg_size_thresh_q <= '0;
      cfg_age_thresh_q <= '0;
      cfg_drain_q <= 1'b0;
    end else begin
      enq_valid_q[0] <= enq0_valid;
      enq_valid_q[1] <= enq1_valid;
      gin_valid_q[0] <= gin0_valid;
      gin_valid_q[1] <= gin1_valid;
      inc_credit_q <= inc_credit;
      csr_req_q <= csr_req;
      mbist_run_q <= mbist_run;
      mbist_sel_q <= mbist_sel;
      cfg_size_thresh_q <= cfg_size_thresh;
      cfg_age_thresh_q <= cfg_age_thresh;
      cfg_drain_q <= cfg_drain;
    end
  end

  always_ff @(posedge clk) begin
    enq_data_q[0] <= enq0_data;
    enq_data_q[1] <= enq1_data;
    gin_data_q[0] <= gin0_data;
    gin_data_q[1] <= gin1_data;
    csr_wr_q <= csr_wr;
    csr_addr_q <= csr_addr[7:2];
    csr_wdata_q <= csr_wdata[7:0];
  end

  // Sequence reset, clear and BIST
  crg_part_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_run      (mbist_run_q),
    .bist_finished (bist_finished),
    .settled       (settled),
    .running       (running),
    .stopping      (stopping),
    .clearing      (clearing),
    .clear_row     (clear_row),
    .bist_start    (bist_start),
    .cycle_stamp   (cycle_stamp)
  );

  // Flush the request side while clearing and under BIST
  assign flush = !running && !stopping;

  // BIST waits for empty queues and pipelines
  assign settled = enq_queue_empty && gin_queue_empty
                && !enq_valid_q[0] && !enq_valid_q[1] && !gin_valid_q[0] && !gin_valid_q[1]
                && !enq_owed[0] && !enq_owed[1] && !gin_owed[0] && !gin_owed[1]
                && !pend_busy[0] && !pend_busy[1] && !outs_busy[0] && !outs_busy[1];

  crg_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .run             (mbist_run_q),
    .select          (mbist_sel_q),
    .read_data       (bist_read_data),
    .macro_select_q  (bist_select),
    .read_enable_q   (bist_read_enable),
    .read_address_q  (bist_read_address),
    .write_enable_q  (bist_write_enable),
    .write_address_q (bist_write_address),
    .write_value_q   (bist_write_value),
    .done_q          (mbist_done),
    .fail_q          (mbist_fail),
    .finished        (bist_finished)
  );

  // Accept reports
  // One queue serves both pending banks, because the 26 credits of the two
  // lanes can all land in one bank. A lane has 13 credits against a round
  // trip of six to eight cycles, so that reports can wait a few cycles for
  // their bank without stopping the lane.
  crg_input_queue #(
    .IN_WIDTH  (14),
    .SUM_WIDTH (18),
    .DEPTH     (26)
  ) u_enq_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane0_valid  (enq_valid_q[0]),
    .lane0_queue  (enq_data_q[0][21:14]),
    .lane0_bytes  (enq_data_q[0][13:0]),
    .lane1_valid  (enq_valid_q[1]),
    .lane1_queue  (enq_data_q[1][21:14]),
    .lane1_bytes  (enq_data_q[1][13:0]),
    .probe0_row   (enq_probe_row[0]),
    .probe1_row   (enq_probe_row[1]),
    .probe0_hit   (enq_probe_hit[0]),
    .probe1_hit   (enq_probe_hit[1]),
    .head0_valid  (enq_head_valid[0]),
    .head1_valid  (enq_head_valid[1]),
    .issue0_head  (enq_issue_head[0]),
    .issue0_probe (enq_issue_probe[0]),
    .issue1_head  (enq_issue_head[1]),
    .issue1_probe (enq_issue_probe[1]),
    .pick0_row    (enq_pick_row[0]),
    .pick1_row    (enq_pick_row[1]),
    .pick0_bytes  (enq_pick_bytes[0]),
    .pick1_bytes  (enq_pick_bytes[1]),
    .credits0     (enq_credits[0]),
    .credits1     (enq_credits[1]),
    .empty        (enq_queue_empty)
  );

  // Accept grant copies
  crg_input_queue #(
    .IN_WIDTH  (22),
    .SUM_WIDTH (26),
    .DEPTH     (16)
  ) u_gin_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane0_valid  (gin_valid_q[0]),
    .lane0_queue  (gin_data_q[0][29:22]),
    .lane0_bytes  (gin_data_q[0][21:0]),
    .lane1_valid  (gin_valid_q[1]),
    .lane1_queue  (gin_data_q[1][29:22]),
    .lane1_bytes  (gin_data_q[1][21:0]),
    .probe0_row   (gin_probe_row[0]),
    .probe1_row   (gin_probe_row[1]),
    .probe0_hit   (gin_probe_hit[0]),
    .probe1_hit   (gin_probe_hit[1]),
    .head0_valid  (gin_head_valid[0]),
    .head1_valid  (gin_head_valid[1]),
    .issue0_head  (gin_issue_head[0]),
    .issue0_probe (gin_issue_probe[0]),
    .issue1_head  (gin_issue_head[1]),
    .issue1_probe (gin_issue_probe[1]),
    .pick0_row    (gin_pick_row[0]),
    .pick1_row    (gin_pick_row[1]),
    .pick0_bytes  (gin_pick_bytes[0]),
    .pick1_bytes  (gin_pick_bytes[1]),
    .credits0     (gin_credits[0]),
    .credits1     (gin_credits[1]),
    .empty        (gin_queue_empty)
  );

  // Return lane credits
  for (genvar k = 0; k < 2; k++) begin : g_credit
    logic enq_credit_pulse;
    logic gin_credit_pulse;

    crg_credit_return u_enq_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (running || stopping),
      .events (enq_credits[k]),
      .credit (enq_credit_pulse),
      .owed   (enq_owed[k])
    );

    crg_credit_return u_gin_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (running || stopping),
      .events (gin_credits[k]),
      .credit (gin_credit_pulse),
      .owed   (gin_owed[k])
    );
  end

  assign enq0_credit = g_credit[0].enq_credit_pulse;
  assign enq1_credit = g_credit[1].enq_credit_pulse;
  assign gin0_credit = g_credit[0].gin_credit_pulse;
  assign gin1_credit = g_credit[1].gin_credit_pulse;

  // Summarize the pending banks
  crg_summary #(
    .SWEEP_WIDTH (SWEEP_WIDTH)
  ) u_summary (
    .clk             (clk),
    .size_thresh     (cfg_size_thresh_q),
    .window          (sweep_window),
    .update0_valid   (pend_result_valid[0] && pend_result_flags[0][1] || pend_result_clear[0]),
    .update0_row     (pend_result_row[0]),
    .update0_count   (pend_result_word[0][27:0]),
    .update0_request (pend_result_flags[0][0] || pend_result_taken[0] || pend_result_clear[0]),
    .update1_valid   (pend_result_valid[1] && pend_result_flags[1][1] || pend_result_clear[1]),
    .update1_row     (pend_result_row[1]),
    .update1_count   (pend_result_word[1][27:0]),
    .update1_request (pend_result_flags[1][0] || pend_result_taken[1] || pend_result_clear[1]),
    .mark0_valid     (push_valid[0]),
    .mark0_row       (push_row[0]),
    .mark1_valid     (push_valid[1]),
    .mark1_row       (push_row[1]),
    .pending         (summary_pending),
    .big             (summary_big),
    .inflight        (summary_inflight),
    .age             (summary_age),
    .any_inflight    (any_inflight)
  );

  // Sweep for eligible queues
  crg_sweep #(
    .SWEEP_WIDTH (SWEEP_WIDTH)
  ) u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .age_thresh  (cfg_age_thresh_q),
    .drain       (cfg_drain_q),
    .pending     (summary_pending),
    .big         (summary_big),
    .inflight    (summary_inflight),
    .age         (summary_age),
    .push0_room  (push_room[0] && running),
    .push1_room  (push_room[1] && running),
    .window      (sweep_window),
    .push0_valid (push_valid[0]),
    .push0_row   (push_row[0]),
    .push0_big   (push_big[0]),
    .push1_valid (push_valid[1]),
    .push1_row   (push_row[1]),
    .push1_big   (push_big[1]),
    .busy        (sweep_busy)
  );

  // Pending banks
  // Macro select bits 0 and 1 are the pending banks.
  for (genvar b = 0; b < 2; b++) begin : g_pend
    logic        op_valid;
    logic        op_write;
    logic        op_keep;
    logic        op_clear;
    logic        op_stamp_empty;
    logic        op_stamp_always;
    logic        op_read;
    logic        op_take;
    logic [1:0]  op_flags;
    logic [6:0]  op_row;
    logic [27:0] op_add;
    logic [63:0] macro_read_data;
    logic        result_empty;
    logic        take_offered;
    logic        take_room;

    /* verilator lint_off UNUSEDSIGNAL */
    // A pending bank uses no payload
    logic [27:0] result_payload;
    /* verilator lint_on UNUSEDSIGNAL */

    assign result_empty = pend_result_valid[b] && pend_result_flags[b][0] && pend_result_old_count[b] == 28'd0;

    crg_pend_arb u_arb (
      .clk             (clk),
      .rst_n           (rst_n),
      .flush           (flush),
      .running         (running),
      .stopping        (stopping),
      .clearing        (clearing),
      .clear_row       (clear_row),
      .push_valid      (push_valid[b]),
      .push_row        (push_row[b]),
      .push_big        (push_big[b]),
      .push_room       (push_room[b]),
      .head_valid      (enq_head_valid[b]),
      .probe_hit       (enq_probe_hit[b]),
      .probe_row       (enq_probe_row[b]),
      .pick_row        (enq_pick_row[b]),
      .pick_bytes      (enq_pick_bytes[b]),
      .issue_head      (enq_issue_head[b]),
      .issue_probe     (enq_issue_probe[b]),
      .read_request    (pend_read_request && read_bank == b[0]),
      .read_row        (read_row),
      .read_taken      (pend_read_taken[b]),
      .increment_pushed (increment_push[b]),
      .increment_taken (increment_pop[b]),
      .result_empty    (result_empty),
      .hold            (pend_high[b] || outs_high[b] || total_high),
      .take_offered    (take_offered),
      .take_room       (take_room),
      .result_taken    (pend_result_taken[b]),
      .result_row      (pend_result_row[b]),
      .op_valid        (op_valid),
      .op_write        (op_write),
      .op_keep         (op_keep),
      .op_clear        (op_clear),
      .op_stamp_empty  (op_stamp_empty),
      .op_stamp_always (op_stamp_always),
      .op_read         (op_read),
      .op_take         (op_take),
      .op_flags        (op_flags),
      .op_row          (op_row),
      .op_add          (op_add),
      .requests_empty  (requests_empty[b])
    );

    crg_bank_rmw #(
      .COUNT_WIDTH    (28),
      .THRESHOLD_TAKE (1'b1)
    ) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .stamp              (cycle_stamp),
      .threshold          (cfg_size_thresh_q),
      .op_valid           (op_valid),
      .op_write           (op_write),
      .op_keep            (op_keep),
      .op_clear           (op_clear),
      .op_stamp_empty     (op_stamp_empty),
      .op_stamp_always    (op_stamp_always),
      .op_read            (op_read),
      .op_take            (op_take),
      .op_flags           (op_flags),
      .op_row             (op_row),
      .op_add             (op_add),
      .op_subtract        (26'd0),
      .take_offered       (take_offered),
      .take_room          (take_room),
      .result_valid       (pend_result_valid[b]),
      .result_clear       (pend_result_clear[b]),
      .result_read        (pend_result_read[b]),
      .result_taken       (pend_result_taken[b]),
      .result_flags       (pend_result_flags[b]),
      .result_row         (pend_result_row[b]),
      .result_word        (pend_result_word[b]),
      .result_old_count   (pend_result_old_count[b]),
      .result_sum         (pend_result_sum[b]),
      .result_payload     (result_payload),
      .high               (pend_high[b]),
      .busy               (pend_busy[b]),
      .bist_sel           (bist_select[b]),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_value   (bist_write_value),
      .macro_read_data    (macro_read_data)
    );

    assign bist_read_data[64*b +: 64] = macro_read_data;

    // Pass increments to the outstanding bank
    // A request sends the old count, and an enqueue that reached the
    // threshold sends the whole new count.
    assign pend_increment[b] = pend_result_taken[b] ? pend_result_sum[b][27:0] : pend_result_old_count[b];
    assign increment_push[b] = pend_result_valid[b] && (pend_result_flags[b][0] && pend_result_old_count[b] != 28'd0 || pend_result_taken[b]);

    crg_fifo #(
      .WIDTH (35),
      .DEPTH (4)
    ) u_increment_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (flush),
      .push       (increment_push[b]),
      .push_data  ({pend_result_row[b], pend_increment[b]}),
      .pop        (increment_pop[b]),
      .head_valid (increment_valid[b]),
      .head_data  (increment_head[b])
    );
  end

  // Outstanding banks
  // Macro select bits 2 and 3 are the outstanding banks.
  for (genvar b = 0; b < 2; b++) begin : g_outs
    logic        op_valid;
    logic        op_write;
    logic        op_keep;
    logic        op_clear;
    logic        op_stamp_always;
    logic        op_read;
    logic [1:0]  op_flags;
    logic [6:0]  op_row;
    logic [27:0] op_add;
    logic [25:0] op_subtract;
    logic [63:0] macro_read_data;

    /* verilator lint_off UNUSEDSIGNAL */
    // An outstanding bank reports excess from the signed sum, its clear
    // updates no summary, and it takes no count at a threshold
    logic [31:0] result_old_count;
    logic        result_clear;
    logic        result_taken;
    logic        take_offered;
    /* verilator lint_on UNUSEDSIGNAL */

    crg_outs_arb u_arb (
      .clk             (clk),
      .rst_n           (rst_n),
      .running         (running),
      .stopping        (stopping),
      .clearing        (clearing),
      .clear_row       (clear_row),
      .increment_valid (increment_valid[b]),
      .increment_row   (increment_head[b][34:28]),
      .increment_bytes (increment_head[b][27:0]),
      .increment_pop   (increment_pop[b]),
      .head_valid      (gin_head_valid[b]),
      .probe_hit       (gin_probe_hit[b]),
      .probe_row       (gin_probe_row[b]),
      .pick_row        (gin_pick_row[b]),
      .pick_bytes      (gin_pick_bytes[b]),
      .issue_head      (gin_issue_head[b]),
      .issue_probe     (gin_issue_probe[b]),
      .read_request    (outs_read_request && read_bank == b[0]),
      .read_row        (read_row),
      .read_taken      (outs_read_taken[b]),
      .room            (coalescer_room),
      .claim           (coalescer_claim[b]),
      .op_valid        (op_valid),
      .op_write        (op_write),
      .op_keep         (op_keep),
      .op_clear        (op_clear),
      .op_stamp_always (op_stamp_always),
      .op_read         (op_read),
      .op_flags        (op_flags),
      .op_row          (op_row),
      .op_add          (op_add),
      .op_subtract     (op_subtract)
    );

    crg_bank_rmw #(
      .COUNT_WIDTH    (32),
      .THRESHOLD_TAKE (1'b0)
    ) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .stamp              (cycle_stamp),
      .threshold          (28'd0),
      .op_valid           (op_valid),
      .op_write           (op_write),
      .op_keep            (op_keep),
      .op_clear           (op_clear),
      .op_stamp_empty     (1'b0),
      .op_stamp_always    (op_stamp_always),
      .op_read            (op_read),
      .op_take            (1'b0),
      .op_flags           (op_flags),
      .op_row             (op_row),
      .op_add             (op_add),
      .op_subtract        (op_subtract),
      .take_offered       (take_offered),
      .take_room          (1'b0),
      .result_valid       (outs_result_valid[b]),
      .result_clear       (result_clear),
      .result_read        (outs_result_read[b]),
      .result_taken       (result_taken),
      .result_flags       (outs_result_flags[b]),
      .result_row         (outs_result_row[b]),
      .result_word        (outs_result_word[b]),
      .result_old_count   (result_old_count),
      .result_sum         (outs_result_sum[b]),
      .result_payload     (outs_result_payload[b]),
      .high               (outs_high[b]),
      .busy               (outs_busy[b]),
      .bist_sel           (bist_select[2+b]),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_value   (bist_write_value),
      .macro_read_data    (macro_read_data)
    );

    assign bist_read_data[128+64*b +: 64] = macro_read_data;
  end

  // Coalesce increments for the top
  crg_coalescer u_coalescer (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .claim0        (coalescer_claim[0]),
    .claim1        (coalescer_claim[1]),
    .arrive0_valid (outs_result_valid[0] && outs_result_flags[0][0]),
    .arrive0_queue ({outs_result_row[0], 1'b0}),
    .arrive0_bytes (outs_result_payload[0]),
    .arrive1_valid (outs_result_valid[1] && outs_result_flags[1][0]),
    .arrive1_queue ({outs_result_row[1], 1'b1}),
    .arrive1_bytes (outs_result_payload[1]),
    .inc_credit    (inc_credit_q),
    .room          (coalescer_room),
    .inc_valid     (inc_valid),
    .inc_data      (inc_data),
    .sent          (inc_sent),
    .empty         (coalescer_empty)
  );

  // Registers and counters
  crg_part_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_total       (bist_start),
    .request           (csr_req_q),
    .write             (csr_wr_q),
    .address           (csr_addr_q),
    .write_data        (csr_wdata_q),
    .ack               (csr_ack),
    .read_data         (csr_rdata),
    .enq0_accept       (enq_valid_q[0]),
    .enq0_bytes        (enq_data_q[0][13:0]),
    .enq1_accept       (enq_valid_q[1]),
    .enq1_bytes        (enq_data_q[1][13:0]),
    .taken0_valid      (increment_push[0]),
    .taken0_bytes      (pend_increment[0]),
    .taken1_valid      (increment_push[1]),
    .taken1_bytes      (pend_increment[1]),
    .excess0_valid     (outs_result_valid[0] && outs_result_flags[0][1] && outs_result_sum[0][32]),
    .excess0_sum       (outs_result_sum[0][26:0]),
    .excess1_valid     (outs_result_valid[1] && outs_result_flags[1][1] && outs_result_sum[1][32]),
    .excess1_sum       (outs_result_sum[1][26:0]),
    .inc_sent          (inc_sent),
    .bist_done         (mbist_done),
    .bist_fail         (mbist_fail),
    .pend_read_request (pend_read_request),
    .outs_read_request (outs_read_request),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .pend_read_taken   (pend_read_taken[0] || pend_read_taken[1]),
    .outs_read_taken   (outs_read_taken[0] || outs_read_taken[1]),
    .pend_result_valid (pend_result_valid[0] && pend_result_read[0] || pend_result_valid[1] && pend_result_read[1]),
    .pend_result_word  (pend_result_valid[1] && pend_result_read[1] ? pend_result_word[1] : pend_result_word[0]),
    .outs_result_valid (outs_result_valid[0] && outs_result_read[0] || outs_result_valid[1] && outs_result_read[1]),
    .outs_result_word  (outs_result_valid[1] && outs_result_read[1] ? outs_result_word[1] : outs_result_word[0]),
    .quiet             (accounting_quiet),
    .total_high        (total_high)
  );

  // Report status from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
      stat_idle <= 1'b0;
    end else begin
      stat_ready <= running;
      stat_idle <= running && settled && accounting_quiet && coalescer_empty
                && requests_empty[0] && requests_empty[1] && !increment_valid[0] && !increment_valid[1]
                && !any_inflight && !sweep_busy && !inc_credit_q;
    end
  end

  assign scan_out = 4'd0;

endmodule
