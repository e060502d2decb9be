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
  input  logic        push_big,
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
  input  logic        increment_pushed,
  input  logic        increment_taken,
  input  logic        result_empty,
  input  logic        hold,
  input  logic        take_offered,
  output logic        take_room,
  input  logic        result_taken,
  input  logic [6:0]  result_row,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_keep,
  output logic        op_clear,
  output logic        op_stamp_empty,
  output logic        op_stamp_always,
  output logic        op_read,
  output logic        op_take,
  output logic [1:0]  op_flags,
  output logic [6:0]  op_row,
  output logic [27:0] op_add,
  output logic        requests_empty
);

  localparam int REQUEST_DEPTH = 4;
  localparam logic [2:0] INCREMENT_DEPTH = 3'd4;
  localparam logic [6:0] AGE_LIMIT = 7'd16;
  localparam logic [6:0] BIG_AGE_LIMIT = 7'd64;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_CLR,
    OP_RD,
    OP_ENQ,
    OP_REQ,
    OP_ENQ_REQ
  } op_t;

  logic [6:0] request_row [REQUEST_DEPTH];
  logic [REQUEST_DEPTH-1:0] request_done;
  logic [REQUEST_DEPTH-1:0] request_big;
  logic [6:0] head_row;
  logic [6:0] next_row;
  logic       head_done;
  logic       head_big;
  logic       next_done;
  logic       push_to_head;
  logic       request_skip;
  logic       request_next;
  logic [1:0] request_read;
  logic [1:0] request_write;
  logic [2:0] request_count;
  logic [6:0] head_age;
  logic [2:0] room;
  logic       request_valid;
  logic       request_ready;
  logic       request_aged;
  logic       have_room;
  logic       take_granted;
  logic       held;
  logic       request_pop;
  logic       claim;
  logic       take_blocked;
  logic       take_start;
  logic       take_busy;
  logic [6:0] take_row;
  logic [2:0] take_stage;
  logic [2:0] take_ahead;
  logic [2:0] increment_count;
  op_t        op;

  // Request FIFO
  // A head that an enqueue has already served leaves without an operation.
  assign request_valid = request_count != 0;
  assign request_ready = request_valid && !head_done;
  assign request_skip = request_valid && head_done;
  assign request_next = request_pop || request_skip;
  assign push_room = request_count != 3'(REQUEST_DEPTH);
  assign requests_empty = !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      request_read <= '0;
      request_write <= '0;
      request_count <= '0;
    end else begin
      if (request_next)
        request_read <= request_read + 1'b1;
      if (push_valid)
        request_write <= request_write + 1'b1;
      request_count <= request_count + {2'b00, push_valid} - {2'b00, request_next};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      request_row[request_write] <= push_row;
      request_big[request_write] <= push_big;
    end
  end

  // Mark requests that an enqueue served
  // An enqueue that takes its count at the threshold also clears the
  // queue's in-flight bit, so a waiting request of that queue would only
  // read what came after it. A request pushed in the cycle of the take is
  // left to issue, since its push sets the in-flight bit again.
  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_done
    always_ff @(posedge clk) begin
      if (push_valid && request_write == 2'(i))
        request_done[i] <= 1'b0;
      else if (result_taken && result_row == request_row[i])
        request_done[i] <= 1'b1;
    end
  end

  // Hold the head row in a register
  // The head row searches every input queue entry for ENQ+REQ, and that
  // search decides the issue, so it starts from a flop rather than from the
  // FIFO's read multiplexer. A push becomes the head when the FIFO is empty
  // after this cycle's pop.
  assign next_row = request_row[request_read + 1'b1];
  assign next_done = request_done[request_read + 1'b1] || result_taken && result_row == next_row;
  assign push_to_head = request_count == {2'b00, request_next};

  always_ff @(posedge clk) begin
    if (push_valid && push_to_head) begin
      head_row <= push_row;
      head_big <= push_big;
      head_done <= 1'b0;
    end else if (request_next) begin
      head_row <= next_row;
      head_big <= request_big[request_read + 1'b1];
      head_done <= next_done;
    end else if (result_taken && result_row == head_row) begin
      head_done <= 1'b1;
    end
  end

  assign probe_row = head_row;

  // Age the request head
  // The age counts every cycle the head waits, stalls included, and starts
  // again at 0 for the next head. A queue that was pushed for its size can
  // still ride an enqueue that takes its count, so it waits longer before
  // it takes a slot from the enqueues.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || request_next || !request_valid)
      head_age <= '0;
    else if (head_age != BIG_AGE_LIMIT)
      head_age <= head_age + 1'b1;
  end

  assign request_aged = head_big ? head_age == BIG_AGE_LIMIT : head_age >= AGE_LIMIT;

  // Reserve room in the increment FIFO
  // A request claims a place when it issues and gives it back when the
  // outstanding bank takes its increment, or when it read a count of 0. An
  // enqueue claims a place in its execute stage and gives it back a cycle
  // later unless its count reached the threshold. The enqueue goes first,
  // except that an aged request head keeps the last place for itself.
  assign take_room = take_offered && room != 0 && !(request_ready && request_aged && room == 3'd1);
  assign have_room = room > {2'b00, take_room};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      room <= INCREMENT_DEPTH;
      take_granted <= 1'b0;
    end else begin
      room <= room - {2'b00, claim} - {2'b00, take_room} + {2'b00, increment_taken} + {2'b00, result_empty}
            + {2'b00, take_granted && !result_taken};
      take_granted <= take_room;
    end
  end

  // Track the last take until its increment leaves
  // A queue enqueued in every cycle would otherwise send an increment at
  // every enqueue, fill the increment FIFO and leave no room for the takes
  // of the other queues. While its take is in the pipeline or the FIFO, its
  // further enqueues only add to its count. take_stage follows the take to
  // the result stage, and take_ahead counts the FIFO entries up to its own.
  assign take_blocked = take_busy && pick_row == take_row;
  assign take_start = op == OP_ENQ && running && !take_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      increment_count <= '0;
    else
      increment_count <= increment_count + {2'b00, increment_pushed} - {2'b00, increment_taken};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      take_busy <= 1'b0;
      take_stage <= '0;
      take_ahead <= '0;
    end else if (take_start) begin
      take_busy <= 1'b1;
      take_stage <= 3'b001;
      take_ahead <= '0;
    end else if (take_stage[2]) begin
      take_busy <= result_taken;
      take_stage <= '0;
      take_ahead <= increment_count - {2'b00, increment_taken} + 3'd1;
    end else if (take_stage != 0) begin
      take_stage <= take_stage << 1;
    end else if (take_busy && increment_taken) begin
      take_busy <= take_ahead != 3'd1;
      take_ahead <= take_ahead - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start)
      take_row <= pick_row;
  end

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
    else if (running && !held && request_ready && have_room && probe_hit)
      op = OP_ENQ_REQ;
    else if (running && request_ready && request_aged && have_room)
      op = OP_REQ;
    else if ((running && !held || stopping) && head_valid)
      op = OP_ENQ;
    else if (running && request_ready && have_room)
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
  assign op_take = op == OP_ENQ && running && !take_blocked;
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
