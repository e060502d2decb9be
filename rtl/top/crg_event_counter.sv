// Wrapping event counter
module crg_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  events,
  output logic [31:0] count,
  output logic        adding
);

  logic [1:0] events_q;
  logic [1:0] increment;

  // Register the events near the counter
  // Events come from both ends of the strip, so they get a register of
  // their own before the adder.
  always_ff @(posedge clk) begin
    if (!rst_n)
      events_q <= 2'b00;
    else
      events_q <= events;
  end

  assign increment = {events_q[1] & events_q[0], events_q[1] ^ events_q[0]};
  assign adding = |increment;

  // Add
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + {30'd0, increment};
  end

endmodule
