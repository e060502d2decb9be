// Register access, clk side
module crg_reg_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // Crossing from reg_clk
  input  logic             request_sync,
  input  logic             command_wr,
  input  logic [15:2]      command_addr,
  input  logic [31:0]      command_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  // Events
  input  logic [1:0]       enq_accepted,
  input  logic [1:0]       enq_dropped,
  input  logic [1:0]       gnt_forwarded,
  input  logic             cell_sent,

  // Settings
  output logic             pair_off,
  output logic [27:0]      size_thresh,
  output logic [3:0]       age_thresh,
  output logic [19:0]      drain_limit,
  output logic             timeout_clear,

  // Status
  input  logic [3:0]       pwr_state,
  input  logic             pair_on,
  input  logic             drain_timeout,
  input  logic [17:0]      bist_fail,
  input  logic             bist_done,
  input  logic             bist_running,

  // Partitions
  input  logic [3:0]       part_access_ok,
  output logic [3:0]       csr_req,
  output logic             csr_wr,
  output logic [7:0]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [3:0]       csr_ack,
  input  logic [3:0]       csr_ack_pin,
  input  logic [3:0][31:0] csr_rdata,
  output logic             pair_claim
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ANSWER
  } state_t;

  localparam logic [7:0] ID_OFFSET            = 8'h00;
  localparam logic [7:0] CTRL_OFFSET          = 8'h04;
  localparam logic [7:0] SIZE_THRESH_OFFSET   = 8'h08;
  localparam logic [7:0] AGE_THRESH_OFFSET    = 8'h0C;
  localparam logic [7:0] DRAIN_LIMIT_OFFSET   = 8'h10;
  localparam logic [7:0] PWR_STATUS_OFFSET    = 8'h14;
  localparam logic [7:0] ENQ_ACCEPTED_OFFSET  = 8'h18;
  localparam logic [7:0] ENQ_DROPPED_OFFSET   = 8'h1C;
  localparam logic [7:0] GNT_FORWARDED_OFFSET = 8'h20;
  localparam logic [7:0] CELLS_SENT_OFFSET    = 8'h24;
  localparam logic [7:0] BIST_STATUS_OFFSET   = 8'h28;
  localparam logic [7:0] SCRATCH_OFFSET       = 8'h2C;

  localparam logic [31:0] BLOCK_ID = 32'h5C46_0002;

  state_t      state;
  logic        access_wr;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [7:0]  offset;
  logic        top_target;
  logic [3:0]  part_target;
  logic [1:0]  part_index;
  logic [1:0]  waiting_part;
  logic        abandoned;
  logic        top_write;
  logic [31:0] top_read_data;
  logic [31:0] scratch;
  logic [31:0] enq_accepted_count;
  logic [31:0] enq_dropped_count;
  logic [31:0] gnt_forwarded_count;
  logic [31:0] cells_sent_count;
  logic [2:0]  unused_adding;
  logic        drop_counted;
  logic        drop_clear;
  logic        drop_seen;

  // Count events
  crg_event_counter u_enq_accepted (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (enq_accepted),
    .count  (enq_accepted_count),
    .adding (unused_adding[0])
  );

  crg_event_counter u_enq_dropped (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (enq_dropped),
    .count  (enq_dropped_count),
    .adding (drop_counted)
  );

  crg_event_counter u_gnt_forwarded (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (gnt_forwarded),
    .count  (gnt_forwarded_count),
    .adding (unused_adding[1])
  );

  crg_event_counter u_cells_sent (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({1'b0, cell_sent}),
    .count  (cells_sent_count),
    .adding (unused_adding[2])
  );

  // Decode the captured address
  // Address bits [11:8] must be 0, and targets above 4 are unmapped.
  assign offset = {access_addr[7:2], 2'b00};
  assign top_target = access_addr[15:12] == 4'd0 && access_addr[11:8] == 4'd0;
  assign part_index = access_addr[13:12] - 2'd1;

  for (genvar p = 0; p < 4; p++) begin : gen_target
    assign part_target[p] = access_addr[15:12] == 4'(p + 1) && access_addr[11:8] == 4'd0;
  end

  // Hold the pair
  // The power sequencer does not close the clamps while this is 1, and it
  // is known one cycle before a request leaves for the pair.
  assign pair_claim = (state == DECODE && |(part_target[3:2] & part_access_ok[3:2])) || (state == WAIT && waiting_part[1]);

  // Read top registers
  always_comb begin
    case (offset)
      ID_OFFSET:            top_read_data = BLOCK_ID;
      CTRL_OFFSET:          top_read_data = {31'd0, pair_off};
      SIZE_THRESH_OFFSET:   top_read_data = {4'd0, size_thresh};
      AGE_THRESH_OFFSET:    top_read_data = {28'd0, age_thresh};
      DRAIN_LIMIT_OFFSET:   top_read_data = {12'd0, drain_limit};
      PWR_STATUS_OFFSET:    top_read_data = {22'd0, drop_seen, drain_timeout, 3'd0, pair_on, pwr_state};
      ENQ_ACCEPTED_OFFSET:  top_read_data = enq_accepted_count;
      ENQ_DROPPED_OFFSET:   top_read_data = enq_dropped_count;
      GNT_FORWARDED_OFFSET: top_read_data = gnt_forwarded_count;
      CELLS_SENT_OFFSET:    top_read_data = cells_sent_count;
      BIST_STATUS_OFFSET:   top_read_data = {6'd0, bist_running, bist_done, 6'd0, bist_fail};
      SCRATCH_OFFSET:       top_read_data = scratch;
      default:              top_read_data = 32'd0;
    endcase
  end

  // Write top registers
  assign top_write = state == DECODE && top_target && access_wr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_off <= 1'b0;
      size_thresh <= 28'h000_0800;
      age_thresh <= 4'd2;
      drain_limit <= 20'h0_1000;
      scratch <= 32'd0;
      timeout_clear <= 1'b0;
    end else begin
      timeout_clear <= top_write && offset == PWR_STATUS_OFFSET && access_wdata[8];
      if (top_write) begin
        case (offset)
          CTRL_OFFSET:        pair_off <= access_wdata[0];
          SIZE_THRESH_OFFSET: size_thresh <= access_wdata[27:0];
          AGE_THRESH_OFFSET:  age_thresh <= access_wdata[3:0];
          DRAIN_LIMIT_OFFSET: drain_limit <= access_wdata[19:0];
          SCRATCH_OFFSET:     scratch <= access_wdata;
          default:            ;
        endcase
      end
    end
  end

  // Note dropped reports
  // A drop in the cycle of the clearing write keeps the bit set.
  assign drop_clear = top_write && offset == PWR_STATUS_OFFSET && access_wdata[9];

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_seen <= 1'b0;
    else
      drop_seen <= drop_counted || (drop_seen && !drop_clear);
  end

  // Perform accesses
  // A partition that may not be reached gets no request, and the access
  // completes here as a read of 0 or an ignored write. Read data from a
  // partition is valid only with its one-cycle acknowledge, so it is taken
  // from the partition pins (behind the clamp on the acknowledge) and the
  // state moves on the registered acknowledge a cycle later.
  // read_data keeps its value through rst_n. An acknowledge raised just
  // before the reset can still reach the reg_clk side through its
  // synchronizer, which then loads read_data after the reset has begun.
  // A request that falls while a partition access waits was abandoned by
  // reg_rst_n. The access then ends without an acknowledge, because the
  // request level seen afterwards may already be the next access's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      csr_req <= 4'b0000;
      waiting_part <= 2'd0;
      abandoned <= 1'b0;
    end else begin
      csr_req <= 4'b0000;
      case (state)
        IDLE: begin
          if (request_sync)
            state <= DECODE;
        end
        DECODE: begin
          abandoned <= 1'b0;
          if (|(part_target & part_access_ok)) begin
            csr_req <= part_target;
            waiting_part <= part_index;
            read_data <= 32'd0;
            state <= WAIT;
          end else begin
            read_data <= top_target && !access_wr ? top_read_data : 32'd0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        WAIT: begin
          if (!request_sync)
            abandoned <= 1'b1;
          if (csr_ack_pin[waiting_part] && !access_wr)
            read_data <= csr_rdata[waiting_part];
          if (csr_ack[waiting_part]) begin
            if (abandoned || !request_sync) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ANSWER;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the command
  // The reg_clk side holds it from before its request rises until this side
  // answers, so it is taken without synchronizers.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_wr <= command_wr;
      access_addr <= command_addr;
      access_wdata <= command_wdata;
    end
  end

  // Drive the partition request
  // The captured command holds through the access, so it feeds every
  // partition's pins without edge registers of its own.
  assign csr_wr = access_wr;
  assign csr_addr = offset;
  assign csr_wdata = access_wdata;

endmodule
