// Pending bank arbiter and request FIFO
module crg_pend_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        running,
  input  logic        stopping,
  input  logic        clearing,
  input  logic [6:0]  clear_row,
  input  logic        push_valid,
  input  logic [6:0]  push_row,
  output logic        push_room,
  input  logic        head_valid,
  input  logic        probe_hit,
  output logic [6:0]  probe_row,
  input  logic [6:0]  pick_row,
  input  logic [17:0] pick_bytes,
  output logic        issue_head,
  output logic        issue_probe,
  input  logic        read_request,
  input  logic [6:0]  read_row,
  output logic        read_taken,
  input  logic        increment_taken,
  input  logic        result_empty,
  input  logic        hold,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_keep,
  output logic        op_clear,
  output logic        op_stamp_empty,
  output logic        op_stamp_always,
  output logic        op_read,
  output logic [1:0]  op_flags,
  output logic [6:0]  op_row,
  output logic [27:0] op_add,
  output logic        requests_empty
);

  localparam int REQUEST_DEPTH = 4;
  localparam logic [2:0] INCREMENT_DEPTH = 3'd4;
  localparam logic [2:0] AGE_LIMIT = 3'd4;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_CLR,
    OP_RD,
    OP_ENQ,
    OP_REQ,
    OP_ENQ_REQ
  } op_t;

  logic [6:0] request_row [REQUEST_DEPTH];
  logic [6:0] head_row;
  logic [6:0] next_row;
  logic       push_to_head;
  logic [1:0] request_read;
  logic [1:0] request_write;
  logic [2:0] request_count;
  logic [2:0] head_age;
  logic [2:0] room;
  logic       request_valid;
  logic       request_aged;
  logic       have_room;
  logic       held;
  logic       request_pop;
  logic       claim;
  op_t        op;

  // Request FIFO
  assign request_valid = request_count != 0;
  assign push_room = request_count != 3'(REQUEST_DEPTH);
  assign requests_empty = !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      request_read <= '0;
      request_write <= '0;
      request_count <= '0;
    end else begin
      if (request_pop)
        request_read <= request_read + 1'b1;
      if (push_valid)
        request_write <= request_write + 1'b1;
      request_count <= request_count + {2'b00, push_valid} - {2'b00, request_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid)
      request_row[request_write] <= push_row;
  end

  // Hold the head row in a register
  // The head row searches every input queue entry for ENQ+REQ, and that
  // search decides the issue, so it starts from a flop rather than from the
  // FIFO's read multiplexer. A push becomes the head when the FIFO is empty
  // after this cycle's pop.
  assign next_row = request_row[request_read + 1'b1];
  assign push_to_head = request_count == {2'b00, request_pop};

  always_ff @(posedge clk) begin
    if (push_valid && push_to_head)
      head_row <= push_row;
    else if (request_pop)
      head_row <= next_row;
  end

  assign probe_row = head_row;

  // Age the request head
  // The age counts every cycle the head waits, stalls included, and starts
  // again at 0 for the next head.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || request_pop || !request_valid)
      head_age <= '0;
    else if (head_age != AGE_LIMIT)
      head_age <= head_age + 1'b1;
  end

  assign request_aged = head_age == AGE_LIMIT;

  // Reserve room in the increment FIFO
  // A request claims a place when it issues and gives it back when the
  // outstanding bank takes its increment, or when it read a count of 0.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      room <= INCREMENT_DEPTH;
    else
      room <= room - {2'b00, claim} + {2'b00, increment_taken} + {2'b00, result_empty};
  end

  assign have_room = room != 0;

  // Hold enqueues while a count is near the top of its field
  // Requests still drain the counts, and the input queue fills meanwhile, so
  // the lanes stop by their credits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= running && hold;
  end

  // Choose the operation
  always_comb begin
    op = OP_NONE;
    if (clearing)
      op = OP_CLR;
    else if (running && read_request)
      op = OP_RD;
    else if (running && !held && request_valid && have_room && probe_hit)
      op = OP_ENQ_REQ;
    else if ((running && !held || stopping) && head_valid && !(running && request_valid && request_aged && have_room))
      op = OP_ENQ;
    else if (running && request_valid && have_room)
      op = OP_REQ;
  end

  assign issue_head = op == OP_ENQ;
  assign issue_probe = op == OP_ENQ_REQ;
  assign read_taken = op == OP_RD;
  assign request_pop = op == OP_REQ || op == OP_ENQ_REQ;
  assign claim = request_pop;

  // Encode it for the bank
  assign op_valid = op != OP_NONE;
  assign op_write = op != OP_RD;
  assign op_keep = op == OP_ENQ || op == OP_RD;
  assign op_clear = op == OP_CLR;
  assign op_stamp_empty = op == OP_ENQ;
  assign op_stamp_always = op == OP_ENQ_REQ;
  assign op_read = op == OP_RD;
  assign op_flags[0] = request_pop;
  assign op_flags[1] = op == OP_ENQ || request_pop;

  always_comb begin
    case (op)
      OP_CLR:  op_row = clear_row;
      OP_RD:   op_row = read_row;
      OP_ENQ:  op_row = pick_row;
      default: op_row = probe_row;
    endcase
  end

  assign op_add = issue_head || issue_probe ? {10'd0, pick_bytes} : 28'd0;

endmodule
