// Sutlej-CRG block
module sutlej_crg (
  input  logic         clk,
  input  logic         rst_n,

  // Ingress queue manager
  input  logic         iqm_enq0_valid,
  input  logic [31:0]  iqm_enq0_data,
  output logic         iqm_enq0_ready,
  input  logic         iqm_enq1_valid,
  input  logic [31:0]  iqm_enq1_data,
  output logic         iqm_enq1_ready,
  output logic         iqm_gnt0_valid,
  output logic [31:0]  iqm_gnt0_data,
  input  logic         iqm_gnt0_ready,
  output logic         iqm_gnt1_valid,
  output logic [31:0]  iqm_gnt1_data,
  input  logic         iqm_gnt1_ready,

  // Fabric
  output logic         fab_req_valid,
  output logic [255:0] fab_req_data,
  input  logic         fab_req_credit,
  input  logic         fab_gnt_valid,
  input  logic [63:0]  fab_gnt_data,
  output logic         fab_gnt_credit,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test access port
  input  logic         tap_tck,
  /* verilator lint_off SYNCASYNCNET */
  // The TAP flops take this reset asynchronously, and u_trst_sync brings it
  // into clk for the BIST controller.
  input  logic         tap_trst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // Power controller
  output logic         pwr_sw_req,
  input  logic         pwr_sw_ack
);

  // Resets and crossings
  logic                  core_rst_n;
  logic                  reg_core_rst_n;
  logic                  trst_sync_n;
  logic                  pwr_ack_sync;
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  command_wr;
  logic [15:2]           command_addr;
  logic [31:0]           command_wdata;
  logic [31:0]           read_data;
  logic                  bist_run;
  logic [17:0]           bist_select;
  logic                  bist_run_sync;
  logic [1:0]            unused_scan_in;
  logic [5:0]            unused_near_idle;
  logic [3:0]            csr_req;
  logic                  csr_wr;
  logic [7:0]            csr_addr;
  logic [31:0]           csr_wdata;

  // Partition pins
  logic [3:0]            part_clk;
  logic [3:0]            part_rst_n;
  logic [3:0][1:0]       part_enq_valid;
  logic [3:0][1:0][21:0] part_enq_data;
  logic [3:0][1:0]       part_gin_valid;
  logic [3:0][1:0][29:0] part_gin_data;
  logic [3:0]            part_inc_credit;
  logic [3:0]            part_csr_req;
  logic [3:0]            part_cfg_drain;
  logic [3:0]            part_mbist_run;
  logic [3:0][3:0]       part_mbist_sel;

  // Partition outputs before and after the clamps
  logic [3:0][1:0]       raw_enq_credit;
  logic [3:0][1:0]       raw_gin_credit;
  logic [3:0]            raw_inc_valid;
  logic [3:0][35:0]      raw_inc_data;
  logic [3:0]            raw_csr_ack;
  logic [3:0][31:0]      raw_csr_rdata;
  logic [3:0]            raw_stat_ready;
  logic [3:0]            raw_stat_idle;
  logic [3:0]            raw_mbist_done;
  logic [3:0][3:0]       raw_mbist_fail;
  logic [3:0][3:0]       raw_scan_out;
  logic [3:0][1:0]       safe_enq_credit;
  logic [3:0][1:0]       safe_gin_credit;
  logic [3:0]            safe_inc_valid;
  logic [3:0]            safe_csr_ack;
  logic [3:0]            safe_stat_ready;
  logic [3:0]            safe_stat_idle;
  logic [3:0]            safe_mbist_done;
  logic [3:0][3:0]       safe_mbist_fail;
  logic [3:0][3:0]       safe_scan_out;
  logic                  clamp_enable;

  // Top side of the partition edges
  logic [3:0]            edge_inc_valid;
  logic [3:0][35:0]      edge_inc_data;
  logic [3:0]            edge_csr_ack;
  logic [3:0]            edge_stat_ready;
  logic [3:0]            edge_cleared;
  logic [3:0]            edge_stat_idle;
  logic [3:0]            edge_mbist_done;
  logic [3:0][3:0]       edge_mbist_fail;
  logic [3:0]            edge_inc_lane_empty;
  logic [3:0]            part_rst_source;

  // Enqueue path
  logic [1:0][3:0]       enq_lane_valid;
  logic [1:0][21:0]      enq_lane_data;
  logic [1:0][3:0]       enq_lane_credit;
  logic [1:0]            enq_accepted;
  logic [1:0]            enq_dropped;
  logic [3:0]            enq_credits_full;
  logic                  router_empty;

  // Grant path
  logic [1:0]            west_valid;
  logic [1:0][31:0]      west_data;
  logic [1:0]            west_take;
  logic [1:0][3:0]       copy_valid;
  logic [1:0][29:0]      copy_data;
  logic [1:0][3:0]       copy_credit;
  logic [3:0]            copy_credits_full;
  logic [3:0]            copy_on;
  logic                  gnt_empty;
  logic [1:0]            gnt_forwarded;

  // Request path
  logic [3:0]            inc_credit;
  logic                  cell_write;
  logic [255:0]          cell_beat0;
  logic [255:0]          cell_beat1;
  logic                  write_allowed;
  logic                  flush_ready;
  logic                  cell_sent;
  logic                  sender_quiet;
  logic [3:0]            packer_lanes_empty;
  logic [255:0]          beat0_read_data;
  logic [255:0]          beat1_read_data;

  // Settings and status
  logic                  pair_off;
  logic [27:0]           size_thresh;
  logic [3:0]            age_thresh;
  logic [19:0]           drain_limit;
  logic                  timeout_clear;
  logic [3:0]            pwr_state;
  logic                  pair_on;
  logic                  pair_clock_enable;
  logic                  pair_rst_n;
  logic                  pair_route;
  logic                  pair_drain;
  logic                  pair_access_ok;
  logic                  pair_claim;
  logic                  pwr_req;
  logic                  drain_timeout;
  logic                  pair_drained;
  logic [3:0]            part_open;
  logic [3:0]            lane_hold;
  logic [3:0]            route_on;
  logic [3:0]            part_access_ok;
  logic [3:0]            cfg_drain;

  // BIST
  logic                  traffic_on;
  logic                  bist_busy;
  logic                  cells_enable;
  logic                  datapath_clear;
  logic                  block_idle;
  logic [3:0]            mbist_run;
  logic [15:0]           mbist_sel;
  logic                  ram_run;
  logic [1:0]            ram_select;
  logic                  ram_done;
  logic [1:0]            ram_fail;
  logic [1:0]            ram_bist_sel;
  logic                  ram_chip_enable;
  logic                  ram_write_enable;
  logic [5:0]            ram_address;
  logic                  ram_data;
  logic [17:0]           bist_fail;
  logic                  bist_done;
  logic                  bist_running;

  // Synchronize resets
  // Each reset is taken as a level through two flops of its own clock, so it
  // asserts and releases two cycles late and every flop behind it resets
  // synchronously.
  crg_sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  crg_sync2 u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_core_rst_n)
  );

  crg_sync2 u_trst_sync (
    .clk (clk),
    .d   (tap_trst_n),
    .q   (trst_sync_n)
  );

  // Synchronize asynchronous inputs and handshakes
  crg_sync2 u_pwr_ack_sync (
    .clk (clk),
    .d   (pwr_sw_ack),
    .q   (pwr_ack_sync)
  );

  crg_sync2 u_reg_req_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  crg_sync2 u_reg_ack_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  crg_sync2 u_bist_run_sync (
    .clk (clk),
    .d   (bist_run),
    .q   (bist_run_sync)
  );

  // Route enqueue reports
  crg_enq_router u_router (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .traffic_on   (traffic_on),
    .route_on     (route_on),
    .lane_hold    (lane_hold),
    .enq_valid    ({iqm_enq1_valid, iqm_enq0_valid}),
    .enq_data     ({iqm_enq1_data, iqm_enq0_data}),
    .enq_ready    ({iqm_enq1_ready, iqm_enq0_ready}),
    .lane_valid   (enq_lane_valid),
    .lane_data    (enq_lane_data),
    .lane_credit  (enq_lane_credit),
    .accepted     (enq_accepted),
    .dropped      (enq_dropped),
    .credits_full (enq_credits_full),
    .empty        (router_empty)
  );

  // Decide which partitions take traffic
  // u_part0 and u_part1 follow the block reset. The pair follows the power
  // sequencer, and every lane stops while a BIST run owns the partitions.
  // Register accesses also wait for a partition's first bank clear after its
  // reset, and the top completes those made before it.
  assign part_open = {pair_on, pair_on, 2'b11};
  assign lane_hold = ~part_open | {4{bist_busy}};
  assign route_on = {pair_route, pair_route, 2'b11};
  assign copy_on = ~lane_hold & route_on;
  assign part_access_ok = {pair_access_ok, pair_access_ok, 2'b11} & edge_cleared;
  assign cfg_drain = {pair_drain, pair_drain, 2'b00};
  assign part_rst_source = {pair_rst_n, pair_rst_n, core_rst_n, core_rst_n};

  // Register the partition edges
  // Lanes to the far partitions get a halfway stage: enqueue and grant copy
  // lanes to the pair, which leave from the west end, and increment lanes
  // from u_part0 and u_part1 to the packer at the east end.
  for (genvar p = 0; p < 4; p++) begin : gen_edge
    logic [1:0]       enq_valid_in;
    logic [1:0]       gin_valid_in;
    logic [1:0]       enq_credit_out;
    logic [1:0]       gin_credit_out;

    assign enq_valid_in = {enq_lane_valid[1][p], enq_lane_valid[0][p]};
    assign gin_valid_in = {copy_valid[1][p], copy_valid[0][p]};

    crg_part_edge #(
      .FAR_WEST (p >= 2),
      .FAR_EAST (p < 2),
      .CLAMPED  (p >= 2)
    ) u_edge (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .part_rst_n_in   (part_rst_source[p]),
      .enq_valid       (enq_valid_in),
      .enq_data        (enq_lane_data),
      .enq_credit      (enq_credit_out),
      .gin_valid       (gin_valid_in),
      .gin_data        (copy_data),
      .gin_credit      (gin_credit_out),
      .inc_valid       (edge_inc_valid[p]),
      .inc_data        (edge_inc_data[p]),
      .inc_credit      (inc_credit[p]),
      .csr_req         (csr_req[p]),
      .csr_ack         (edge_csr_ack[p]),
      .cfg_drain       (cfg_drain[p]),
      .stat_ready      (edge_stat_ready[p]),
      .stat_idle       (edge_stat_idle[p]),
      .mbist_run       (mbist_run[p]),
      .mbist_sel       (mbist_sel[4 * p +: 4]),
      .mbist_done      (edge_mbist_done[p]),
      .mbist_fail      (edge_mbist_fail[p]),
      .inc_lane_empty  (edge_inc_lane_empty[p]),
      .cleared         (edge_cleared[p]),
      .part_rst_n      (part_rst_n[p]),
      .part_enq_valid  (part_enq_valid[p]),
      .part_enq_data   (part_enq_data[p]),
      .part_enq_credit (safe_enq_credit[p]),
      .part_gin_valid  (part_gin_valid[p]),
      .part_gin_data   (part_gin_data[p]),
      .part_gin_credit (safe_gin_credit[p]),
      .part_inc_valid  (safe_inc_valid[p]),
      .part_inc_data   (raw_inc_data[p]),
      .part_inc_credit (part_inc_credit[p]),
      .part_csr_req    (part_csr_req[p]),
      .part_csr_ack    (safe_csr_ack[p]),
      .part_cfg_drain  (part_cfg_drain[p]),
      .part_stat_ready (safe_stat_ready[p]),
      .part_stat_idle  (safe_stat_idle[p]),
      .part_mbist_run  (part_mbist_run[p]),
      .part_mbist_sel  (part_mbist_sel[p]),
      .part_mbist_done (safe_mbist_done[p]),
      .part_mbist_fail (safe_mbist_fail[p])
    );

    assign enq_lane_credit[0][p] = enq_credit_out[0];
    assign enq_lane_credit[1][p] = enq_credit_out[1];
    assign copy_credit[0][p] = gin_credit_out[0];
    assign copy_credit[1][p] = gin_credit_out[1];
  end

  // Gate the partition clocks
  // u_part0 and u_part1 run whenever clk runs. Their gates keep all four
  // partition clocks on matching paths.
  crg_icg u_icg0 (
    .clk         (clk),
    .enable      (1'b1),
    .scan_enable (scan_en),
    .gated_clk   (part_clk[0])
  );

  crg_icg u_icg1 (
    .clk         (clk),
    .enable      (1'b1),
    .scan_enable (scan_en),
    .gated_clk   (part_clk[1])
  );

  crg_icg u_icg2 (
    .clk         (clk),
    .enable      (pair_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (part_clk[2])
  );

  crg_icg u_icg3 (
    .clk         (clk),
    .enable      (pair_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (part_clk[3])
  );

  // Place the partitions
  crg_part u_part0 (
    .clk             (part_clk[0]),
    .rst_n           (part_rst_n[0]),
    .enq0_valid      (part_enq_valid[0][0]),
    .enq0_data       (part_enq_data[0][0]),
    .enq0_credit     (raw_enq_credit[0][0]),
    .enq1_valid      (part_enq_valid[0][1]),
    .enq1_data       (part_enq_data[0][1]),
    .enq1_credit     (raw_enq_credit[0][1]),
    .inc_valid       (raw_inc_valid[0]),
    .inc_data        (raw_inc_data[0]),
    .inc_credit      (part_inc_credit[0]),
    .gin0_valid      (part_gin_valid[0][0]),
    .gin0_data       (part_gin_data[0][0]),
    .gin0_credit     (raw_gin_credit[0][0]),
    .gin1_valid      (part_gin_valid[0][1]),
    .gin1_data       (part_gin_data[0][1]),
    .gin1_credit     (raw_gin_credit[0][1]),
    .csr_req         (part_csr_req[0]),
    .csr_wr          (csr_wr),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (raw_csr_ack[0]),
    .csr_rdata       (raw_csr_rdata[0]),
    .cfg_size_thresh (size_thresh),
    .cfg_age_thresh  (age_thresh),
    .cfg_drain       (part_cfg_drain[0]),
    .stat_ready      (raw_stat_ready[0]),
    .stat_idle       (raw_stat_idle[0]),
    .mbist_run       (part_mbist_run[0]),
    .mbist_sel       (part_mbist_sel[0]),
    .mbist_done      (raw_mbist_done[0]),
    .mbist_fail      (raw_mbist_fail[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (raw_scan_out[0])
  );

  crg_part u_part1 (
    .clk             (part_clk[1]),
    .rst_n           (part_rst_n[1]),
    .enq0_valid      (part_enq_valid[1][0]),
    .enq0_data       (part_enq_data[1][0]),
    .enq0_credit     (raw_enq_credit[1][0]),
    .enq1_valid      (part_enq_valid[1][1]),
    .enq1_data       (part_enq_data[1][1]),
    .enq1_credit     (raw_enq_credit[1][1]),
    .inc_valid       (raw_inc_valid[1]),
    .inc_data        (raw_inc_data[1]),
    .inc_credit      (part_inc_credit[1]),
    .gin0_valid      (part_gin_valid[1][0]),
    .gin0_data       (part_gin_data[1][0]),
    .gin0_credit     (raw_gin_credit[1][0]),
    .gin1_valid      (part_gin_valid[1][1]),
    .gin1_data       (part_gin_data[1][1]),
    .gin1_credit     (raw_gin_credit[1][1]),
    .csr_req         (part_csr_req[1]),
    .csr_wr          (csr_wr),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (raw_csr_ack[1]),
    .csr_rdata       (raw_csr_rdata[1]),
    .cfg_size_thresh (size_thresh),
    .cfg_age_thresh  (age_thresh),
    .cfg_drain       (part_cfg_drain[1]),
    .stat_ready      (raw_stat_ready[1]),
    .stat_idle       (raw_stat_idle[1]),
    .mbist_run       (part_mbist_run[1]),
    .mbist_sel       (part_mbist_sel[1]),
    .mbist_done      (raw_mbist_done[1]),
    .mbist_fail      (raw_mbist_fail[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (raw_scan_out[1])
  );

  crg_part u_part2 (
    .clk             (part_clk[2]),
    .rst_n           (part_rst_n[2]),
    .enq0_valid      (part_enq_valid[2][0]),
    .enq0_data       (part_enq_data[2][0]),
    .enq0_credit     (raw_enq_credit[2][0]),
    .enq1_valid      (part_enq_valid[2][1]),
    .enq1_data       (part_enq_data[2][1]),
    .enq1_credit     (raw_enq_credit[2][1]),
    .inc_valid       (raw_inc_valid[2]),
    .inc_data        (raw_inc_data[2]),
    .inc_credit      (part_inc_credit[2]),
    .gin0_valid      (part_gin_valid[2][0]),
    .gin0_data       (part_gin_data[2][0]),
    .gin0_credit     (raw_gin_credit[2][0]),
    .gin1_valid      (part_gin_valid[2][1]),
    .gin1_data       (part_gin_data[2][1]),
    .gin1_credit     (raw_gin_credit[2][1]),
    .csr_req         (part_csr_req[2]),
    .csr_wr          (csr_wr),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (raw_csr_ack[2]),
    .csr_rdata       (raw_csr_rdata[2]),
    .cfg_size_thresh (size_thresh),
    .cfg_age_thresh  (age_thresh),
    .cfg_drain       (part_cfg_drain[2]),
    .stat_ready      (raw_stat_ready[2]),
    .stat_idle       (raw_stat_idle[2]),
    .mbist_run       (part_mbist_run[2]),
    .mbist_sel       (part_mbist_sel[2]),
    .mbist_done      (raw_mbist_done[2]),
    .mbist_fail      (raw_mbist_fail[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (raw_scan_out[2])
  );

  crg_part u_part3 (
    .clk             (part_clk[3]),
    .rst_n           (part_rst_n[3]),
    .enq0_valid      (part_enq_valid[3][0]),
    .enq0_data       (part_enq_data[3][0]),
    .enq0_credit     (raw_enq_credit[3][0]),
    .enq1_valid      (part_enq_valid[3][1]),
    .enq1_data       (part_enq_data[3][1]),
    .enq1_credit     (raw_enq_credit[3][1]),
    .inc_valid       (raw_inc_valid[3]),
    .inc_data        (raw_inc_data[3]),
    .inc_credit      (part_inc_credit[3]),
    .gin0_valid      (part_gin_valid[3][0]),
    .gin0_data       (part_gin_data[3][0]),
    .gin0_credit     (raw_gin_credit[3][0]),
    .gin1_valid      (part_gin_valid[3][1]),
    .gin1_data       (part_gin_data[3][1]),
    .gin1_credit     (raw_gin_credit[3][1]),
    .csr_req         (part_csr_req[3]),
    .csr_wr          (csr_wr),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (raw_csr_ack[3]),
    .csr_rdata       (raw_csr_rdata[3]),
    .cfg_size_thresh (size_thresh),
    .cfg_age_thresh  (age_thresh),
    .cfg_drain       (part_cfg_drain[3]),
    .stat_ready      (raw_stat_ready[3]),
    .stat_idle       (raw_stat_idle[3]),
    .mbist_run       (part_mbist_run[3]),
    .mbist_sel       (part_mbist_sel[3]),
    .mbist_done      (raw_mbist_done[3]),
    .mbist_fail      (raw_mbist_fail[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (raw_scan_out[3])
  );

  // Clamp the pair
  // Every valid, credit, acknowledge, status, BIST and scan output of u_part2
  // and u_part3 passes an always-on AND gate. Data is used only under a
  // clamped valid. scan_mode opens the clamps because the sequencer flops
  // that drive pair_on shift with the scan chains.
  assign clamp_enable = pair_on | scan_mode;

  for (genvar p = 0; p < 2; p++) begin : gen_open
    assign safe_enq_credit[p] = raw_enq_credit[p];
    assign safe_gin_credit[p] = raw_gin_credit[p];
    assign safe_inc_valid[p] = raw_inc_valid[p];
    assign safe_csr_ack[p] = raw_csr_ack[p];
    assign safe_stat_ready[p] = raw_stat_ready[p];
    assign safe_stat_idle[p] = raw_stat_idle[p];
    assign safe_mbist_done[p] = raw_mbist_done[p];
    assign safe_mbist_fail[p] = raw_mbist_fail[p];
    assign safe_scan_out[p] = raw_scan_out[p];
  end

  crg_clamp #(
    .WIDTH (17)
  ) u_clamp2 (
    .enable   (clamp_enable),
    .data_in  ({raw_scan_out[2], raw_mbist_fail[2], raw_mbist_done[2], raw_stat_idle[2], raw_stat_ready[2], raw_csr_ack[2], raw_gin_credit[2], raw_inc_valid[2], raw_enq_credit[2]}),
    .data_out ({safe_scan_out[2], safe_mbist_fail[2], safe_mbist_done[2], safe_stat_idle[2], safe_stat_ready[2], safe_csr_ack[2], safe_gin_credit[2], safe_inc_valid[2], safe_enq_credit[2]})
  );

  crg_clamp #(
    .WIDTH (17)
  ) u_clamp3 (
    .enable   (clamp_enable),
    .data_in  ({raw_scan_out[3], raw_mbist_fail[3], raw_mbist_done[3], raw_stat_idle[3], raw_stat_ready[3], raw_csr_ack[3], raw_gin_credit[3], raw_inc_valid[3], raw_enq_credit[3]}),
    .data_out ({safe_scan_out[3], safe_mbist_fail[3], safe_mbist_done[3], safe_stat_idle[3], safe_stat_ready[3], safe_csr_ack[3], safe_gin_credit[3], safe_inc_valid[3], safe_enq_credit[3]})
  );

  // Connect scan chains
  // Chains are stitched in the layout, so the top's own chains 16 and 17 are
  // tied off here.
  assign scan_out = {2'b00, safe_scan_out[3], safe_scan_out[2], safe_scan_out[1], safe_scan_out[0]};
  assign unused_scan_in = scan_in[17:16];

  // Pack increments into cells
  crg_packer u_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (datapath_clear),
    .inc_valid     (edge_inc_valid),
    .inc_data      (edge_inc_data),
    .inc_credit    (inc_credit),
    .lane_flush    (~part_open),
    .lane_drain    (cfg_drain),
    .write_allowed (write_allowed),
    .flush_ready   (flush_ready),
    .cell_write    (cell_write),
    .cell_beat0    (cell_beat0),
    .cell_beat1    (cell_beat1),
    .lanes_empty   (packer_lanes_empty)
  );

  // Buffer and send request cells
  crg_cell_buffer u_cellbuf (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (datapath_clear),
    .enable            (cells_enable),
    .cell_write        (cell_write),
    .cell_beat0        (cell_beat0),
    .cell_beat1        (cell_beat1),
    .write_allowed     (write_allowed),
    .flush_ready       (flush_ready),
    .fab_req_credit    (fab_req_credit),
    .fab_req_valid     (fab_req_valid),
    .fab_req_data      (fab_req_data),
    .cell_sent         (cell_sent),
    .sender_quiet      (sender_quiet),
    .bist_sel          (ram_bist_sel),
    .bist_chip_enable  (ram_chip_enable),
    .bist_write_enable (ram_write_enable),
    .bist_address      (ram_address),
    .bist_data         (ram_data),
    .beat0_read_data   (beat0_read_data),
    .beat1_read_data   (beat1_read_data)
  );

  // Buffer and split grant cells
  crg_gnt_buffer u_gntbuf (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .credit_enable     (traffic_on),
    .fab_gnt_valid     (fab_gnt_valid),
    .fab_gnt_data      (fab_gnt_data),
    .fab_gnt_credit    (fab_gnt_credit),
    .west_valid        (west_valid),
    .west_data         (west_data),
    .west_take         (west_take),
    .copy_on           (copy_on),
    .lane_hold         (lane_hold),
    .copy_valid        (copy_valid),
    .copy_data         (copy_data),
    .copy_credit       (copy_credit),
    .copy_credits_full (copy_credits_full),
    .empty             (gnt_empty)
  );

  // Send grants west
  crg_gnt_merger u_merger (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .west_valid (west_valid),
    .west_data  (west_data),
    .west_take  (west_take),
    .iqm_valid  ({iqm_gnt1_valid, iqm_gnt0_valid}),
    .iqm_data   ({iqm_gnt1_data, iqm_gnt0_data}),
    .iqm_ready  ({iqm_gnt1_ready, iqm_gnt0_ready}),
    .forwarded  (gnt_forwarded)
  );

  // Take register accesses on reg_clk
  crg_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .rst_n            (reg_core_rst_n),
    .reg_req          (reg_req),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .command_wr       (command_wr),
    .command_addr     (command_addr),
    .command_wdata    (command_wdata),
    .acknowledge_sync (acknowledge_sync),
    .read_data        (read_data)
  );

  // Perform register accesses on clk
  crg_reg_ctrl u_reg_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_sync   (request_sync),
    .command_wr     (command_wr),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .enq_accepted   (enq_accepted),
    .enq_dropped    (enq_dropped),
    .gnt_forwarded  (gnt_forwarded),
    .cell_sent      (cell_sent),
    .pair_off       (pair_off),
    .size_thresh    (size_thresh),
    .age_thresh     (age_thresh),
    .drain_limit    (drain_limit),
    .timeout_clear  (timeout_clear),
    .pwr_state      (pwr_state),
    .pair_on        (pair_on),
    .drain_timeout  (drain_timeout),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done),
    .bist_running   (bist_running),
    .part_access_ok (part_access_ok),
    .csr_req        (csr_req),
    .csr_wr         (csr_wr),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (edge_csr_ack),
    .csr_ack_pin    (safe_csr_ack),
    .csr_rdata      (raw_csr_rdata),
    .pair_claim     (pair_claim)
  );

  // Sequence the pair's power
  // The pair is drained when its lanes have every credit back, the top holds
  // none of its increments and both partitions report idle. Only the drain
  // reads these idle flags, so those of u_part0 and u_part1 go unused.
  assign pair_drained = &enq_credits_full[3:2]
                     && &copy_credits_full[3:2]
                     && &packer_lanes_empty[3:2]
                     && &edge_inc_lane_empty[3:2]
                     && &edge_stat_idle[3:2];
  assign unused_near_idle = {packer_lanes_empty[1:0], edge_inc_lane_empty[1:0], edge_stat_idle[1:0]};

  crg_pwr_seq u_pwr_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pair_off          (pair_off),
    .drain_limit       (drain_limit),
    .timeout_clear     (timeout_clear),
    .pwr_ack           (pwr_ack_sync),
    .drained           (pair_drained),
    .csr_claim         (pair_claim),
    .state_code        (pwr_state),
    .pair_on           (pair_on),
    .pair_clock_enable (pair_clock_enable),
    .pair_rst_n        (pair_rst_n),
    .pair_route        (pair_route),
    .pair_drain        (pair_drain),
    .pair_access_ok    (pair_access_ok),
    .pwr_req           (pwr_req),
    .drain_timeout     (drain_timeout)
  );

  // Hold the power request in scan
  // This OR after the sequencer register is the one output that does not
  // come straight from a flop: the request must stay 1 while the sequencer
  // flops shift.
  assign pwr_sw_req = pwr_req | scan_mode;

  // Run the test access port
  crg_tap u_tap (
    .tck          (tap_tck),
    .trst_n       (tap_trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_run     (bist_run),
    .bist_select  (bist_select),
    .bist_fail    (bist_fail),
    .bist_done    (bist_done),
    .bist_running (bist_running)
  );

  // Control BIST and traffic
  // A run waits only for the lanes into the partitions and the grant buffer.
  // Increments and cells may wait for fabric credits, so they are left to the
  // clear after the run.
  assign block_idle = router_empty
                   && &enq_credits_full
                   && &copy_credits_full
                   && gnt_empty;

  crg_bist_ctrl u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run_sync     (bist_run_sync),
    .trst_sync_n  (trst_sync_n),
    .select       (bist_select),
    .part_live    (part_open),
    .part_ready   (edge_stat_ready),
    .idle         (block_idle),
    .sender_quiet (sender_quiet),
    .mbist_run    (mbist_run),
    .mbist_sel    (mbist_sel),
    .part_done    (edge_mbist_done),
    .part_fail    (edge_mbist_fail),
    .ram_run      (ram_run),
    .ram_select   (ram_select),
    .ram_done     (ram_done),
    .ram_fail     (ram_fail),
    .traffic_on   (traffic_on),
    .busy         (bist_busy),
    .cells_enable (cells_enable),
    .clear        (datapath_clear),
    .fail         (bist_fail),
    .done         (bist_done),
    .running      (bist_running)
  );

  // Test the cell buffer macros
  crg_ram_bist u_ram_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (ram_run),
    .select          (ram_select),
    .beat0_read_data (beat0_read_data),
    .beat1_read_data (beat1_read_data),
    .bist_sel        (ram_bist_sel),
    .chip_enable     (ram_chip_enable),
    .write_enable    (ram_write_enable),
    .address         (ram_address),
    .data            (ram_data),
    .done            (ram_done),
    .fail            (ram_fail)
  );

endmodule
