// Partition edge registers
module crg_part_edge #(
  parameter bit FAR_WEST = 1'b0,
  parameter bit FAR_EAST = 1'b0,
  parameter bit CLAMPED  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  // Top side
  input  logic             part_rst_n_in,
  input  logic [1:0]       enq_valid,
  input  logic [1:0][21:0] enq_data,
  output logic [1:0]       enq_credit,
  input  logic [1:0]       gin_valid,
  input  logic [1:0][29:0] gin_data,
  output logic [1:0]       gin_credit,
  output logic             inc_valid,
  output logic [35:0]      inc_data,
  input  logic             inc_credit,
  input  logic             csr_req,
  output logic             csr_ack,
  input  logic             cfg_drain,
  output logic             stat_ready,
  output logic             stat_idle,
  input  logic             mbist_run,
  input  logic [3:0]       mbist_sel,
  output logic             mbist_done,
  output logic [3:0]       mbist_fail,
  output logic             inc_lane_empty,
  output logic             cleared,

  // Partition side
  output logic             part_rst_n,
  output logic [1:0]       part_enq_valid,
  output logic [1:0][21:0] part_enq_data,
  input  logic [1:0]       part_enq_credit,
  output logic [1:0]       part_gin_valid,
  output logic [1:0][29:0] part_gin_data,
  input  logic [1:0]       part_gin_credit,
  input  logic             part_inc_valid,
  input  logic [35:0]      part_inc_data,
  output logic             part_inc_credit,
  output logic             part_csr_req,
  input  logic             part_csr_ack,
  output logic             part_cfg_drain,
  input  logic             part_stat_ready,
  input  logic             part_stat_idle,
  output logic             part_mbist_run,
  output logic [3:0]       part_mbist_sel,
  input  logic             part_mbist_done,
  input  logic [3:0]       part_mbist_fail
);

  logic [1:0]       enq_near_valid;
  logic [1:0][21:0] enq_near_data;
  logic [1:0]       enq_credit_edge;
  logic [1:0]       gin_near_valid;
  logic [1:0][29:0] gin_near_data;
  logic [1:0]       gin_credit_edge;
  logic             inc_edge_valid;
  logic [35:0]      inc_edge_data;
  logic             inc_credit_near;

  // Stage the lanes from the west end
  // Enqueue reports and grant copies leave from the west end, so the lanes to
  // the far partitions get a register halfway, as do their credits.
  for (genvar k = 0; k < 2; k++) begin : gen_lane
    if (FAR_WEST) begin : gen_stage
      crg_lane_stage #(
        .WIDTH (22)
      ) u_enq_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (enq_valid[k]),
        .in_data   (enq_data[k]),
        .out_valid (enq_near_valid[k]),
        .out_data  (enq_near_data[k])
      );

      crg_lane_stage #(
        .WIDTH (30)
      ) u_gin_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (gin_valid[k]),
        .in_data   (gin_data[k]),
        .out_valid (gin_near_valid[k]),
        .out_data  (gin_near_data[k])
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enq_credit[k] <= 1'b0;
          gin_credit[k] <= 1'b0;
        end else begin
          enq_credit[k] <= enq_credit_edge[k];
          gin_credit[k] <= gin_credit_edge[k];
        end
      end
    end else begin : gen_direct
      assign enq_near_valid[k] = enq_valid[k];
      assign enq_near_data[k] = enq_data[k];
      assign gin_near_valid[k] = gin_valid[k];
      assign gin_near_data[k] = gin_data[k];
      assign enq_credit[k] = enq_credit_edge[k];
      assign gin_credit[k] = gin_credit_edge[k];
    end

    // Register lanes at the partition pins
    crg_lane_stage #(
      .WIDTH (22)
    ) u_enq_edge (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (enq_near_valid[k]),
      .in_data   (enq_near_data[k]),
      .out_valid (part_enq_valid[k]),
      .out_data  (part_enq_data[k])
    );

    crg_lane_stage #(
      .WIDTH (30)
    ) u_gin_edge (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (gin_near_valid[k]),
      .in_data   (gin_near_data[k]),
      .out_valid (part_gin_valid[k]),
      .out_data  (part_gin_data[k])
    );
  end

  // Register returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_credit_edge <= 2'b00;
      gin_credit_edge <= 2'b00;
    end else begin
      enq_credit_edge <= part_enq_credit;
      gin_credit_edge <= part_gin_credit;
    end
  end

  // Register the increment lane
  // Behind a clamp the data is taken only under valid, so an unpowered
  // partition leaves no unknown value in the top.
  crg_lane_stage #(
    .WIDTH     (36),
    .HOLD_DATA (CLAMPED)
  ) u_inc_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (part_inc_valid),
    .in_data   (part_inc_data),
    .out_valid (inc_edge_valid),
    .out_data  (inc_edge_data)
  );

  // Stage the increment lane to the east end
  if (FAR_EAST) begin : gen_inc_stage
    crg_lane_stage #(
      .WIDTH (36)
    ) u_inc_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (inc_edge_valid),
      .in_data   (inc_edge_data),
      .out_valid (inc_valid),
      .out_data  (inc_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        inc_credit_near <= 1'b0;
      else
        inc_credit_near <= inc_credit;
    end

    assign inc_lane_empty = !inc_edge_valid && !inc_valid;
  end else begin : gen_inc_direct
    assign inc_valid = inc_edge_valid;
    assign inc_data = inc_edge_data;
    assign inc_credit_near = inc_credit;
    assign inc_lane_empty = !inc_edge_valid;
  end

  // Register single-bit controls and status
  // Register data and settings reach the partition from registers of the
  // register block, which hold them through each access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_inc_credit <= 1'b0;
      part_csr_req <= 1'b0;
      part_cfg_drain <= 1'b0;
      part_mbist_run <= 1'b0;
      csr_ack <= 1'b0;
      stat_ready <= 1'b0;
      stat_idle <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 4'b0000;
    end else begin
      part_inc_credit <= inc_credit_near;
      part_csr_req <= csr_req;
      part_cfg_drain <= cfg_drain;
      part_mbist_run <= mbist_run;
      csr_ack <= part_csr_ack;
      stat_ready <= part_stat_ready;
      stat_idle <= part_stat_idle;
      mbist_done <= part_mbist_done;
      mbist_fail <= part_mbist_fail;
    end
  end

  // Follow the reset and BIST selection
  always_ff @(posedge clk) begin
    part_rst_n <= part_rst_n_in;
    part_mbist_sel <= mbist_sel;
  end

  // Note the first finished bank clear since the partition's reset
  // Register accesses wait for it. The clear after a BIST run does not count,
  // so that BIST_RESULT can be read as soon as the run is done.
  always_ff @(posedge clk) begin
    if (!rst_n || !part_rst_n_in)
      cleared <= 1'b0;
    else if (stat_ready)
      cleared <= 1'b1;
  end

endmodule
