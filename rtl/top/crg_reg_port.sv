// Register port, reg_clk side
module crg_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  // Pins
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to clk
  output logic        request,
  output logic        command_wr,
  output logic [15:2] command_addr,
  output logic [31:0] command_wdata,
  input  logic        acknowledge_sync,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    REQUEST,
    DONE
  } state_t;

  state_t      state;
  logic        start;
  logic        pin_req;
  logic [1:0]  unused_byte_address;

  // Sample the pins
  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      pin_req <= 1'b0;
    else
      pin_req <= reg_req;
  end

  assign start = state == IDLE && pin_req && !acknowledge_sync;

  // Run the four-phase handshakes
  // The command registers load one cycle before request rises and hold
  // until the clk side has answered, so the clk side can take them as they
  // are. A new access waits until the clk side has dropped its acknowledge,
  // which also covers an access abandoned by a reset of this side.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= LOAD;
        end
        LOAD: begin
          request <= 1'b1;
          state <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= read_data;
            state <= DONE;
          end
        end
        default: begin
          if (!pin_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Load the command
  // The host holds the command from before it raises reg_req, so the
  // command registers sample the pins directly once the request is seen.
  // Registers are words, and the byte address bits are ignored.
  assign unused_byte_address = reg_addr[1:0];

  always_ff @(posedge reg_clk) begin
    if (start) begin
      command_wr <= reg_wr;
      command_addr <= reg_addr[15:2];
      command_wdata <= reg_wdata;
    end
  end

endmodule
