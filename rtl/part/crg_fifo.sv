// Small synchronous FIFO
module crg_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    do_pop;
  logic                    do_push;
  logic                    full;

  assign head_valid = count != 0;
  assign head_data = storage[read_pointer];
  assign full = count == DEPTH[POINTER_BITS:0];
  assign do_pop = pop && head_valid;
  assign do_push = push && !full;

  // Update pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (do_pop)
        read_pointer <= read_pointer + 1'b1;
      if (do_push)
        write_pointer <= write_pointer + 1'b1;
      count <= count + {{POINTER_BITS{1'b0}}, do_push} - {{POINTER_BITS{1'b0}}, do_pop};
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    if (do_push)
      storage[write_pointer] <= push_data;
  end

endmodule
