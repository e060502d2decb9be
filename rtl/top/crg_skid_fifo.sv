// Flop FIFO with occupancy
module crg_skid_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  assign head_valid = count != '0;
  assign head_data = storage[read_pointer];

  // Move pointers
  // Callers push only with room, which the credits guarantee, and pop only a
  // valid head.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
  end

endmodule
