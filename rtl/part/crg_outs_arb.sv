// Outstanding bank arbiter
module crg_outs_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        stopping,
  input  logic        clearing,
  input  logic [6:0]  clear_row,
  input  logic        increment_valid,
  input  logic [6:0]  increment_row,
  input  logic [27:0] increment_bytes,
  output logic        increment_pop,
  input  logic        head_valid,
  input  logic        probe_hit,
  output logic [6:0]  probe_row,
  input  logic [6:0]  pick_row,
  input  logic [25:0] pick_bytes,
  output logic        issue_head,
  output logic        issue_probe,
  input  logic        read_request,
  input  logic [6:0]  read_row,
  output logic        read_taken,
  input  logic        room,
  output logic        claim,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_keep,
  output logic        op_clear,
  output logic        op_stamp_always,
  output logic        op_read,
  output logic [1:0]  op_flags,
  output logic [6:0]  op_row,
  output logic [27:0] op_add,
  output logic [25:0] op_subtract
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_CLR,
    OP_RD,
    OP_ADD,
    OP_SUB,
    OP_ADD_SUB
  } op_t;

  logic        add_ready;
  logic        grant_turn;
  op_t         op;

  assign probe_row = increment_row;
  assign add_ready = running && increment_valid && room;

  // Choose the operation
  // A grant of the increment's row shares its update. Otherwise increments
  // and grants take turns while both wait.
  always_comb begin
    op = OP_NONE;
    if (clearing)
      op = OP_CLR;
    else if (running && read_request)
      op = OP_RD;
    else if (add_ready && probe_hit)
      op = OP_ADD_SUB;
    else if (add_ready && !(head_valid && grant_turn))
      op = OP_ADD;
    else if ((running || stopping) && head_valid)
      op = OP_SUB;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_turn <= 1'b0;
    else if (op == OP_ADD || op == OP_ADD_SUB)
      grant_turn <= 1'b1;
    else if (op == OP_SUB)
      grant_turn <= 1'b0;
  end

  assign issue_head = op == OP_SUB;
  assign issue_probe = op == OP_ADD_SUB;
  assign increment_pop = op == OP_ADD || op == OP_ADD_SUB;
  assign claim = increment_pop;
  assign read_taken = op == OP_RD;

  // Encode it for the bank
  // The bank adds the increment less the grant, so one add does both.
  assign op_valid = op != OP_NONE;
  assign op_write = op != OP_RD;
  assign op_keep = op != OP_CLR;
  assign op_clear = op == OP_CLR;
  assign op_stamp_always = increment_pop;
  assign op_read = op == OP_RD;
  assign op_flags[0] = increment_pop;
  assign op_flags[1] = op == OP_SUB || op == OP_ADD_SUB;

  always_comb begin
    case (op)
      OP_CLR:  op_row = clear_row;
      OP_RD:   op_row = read_row;
      OP_SUB:  op_row = pick_row;
      default: op_row = increment_row;
    endcase
  end

  assign op_add = increment_pop ? increment_bytes : 28'd0;
  assign op_subtract = issue_head || issue_probe ? pick_bytes : 26'd0;

endmodule
