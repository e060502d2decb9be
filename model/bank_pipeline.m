-- Pending bank RMW pipeline

const
  NROW: 2;          -- rows of the bank
  CREDITS: 1;       -- enqueue credits per lane
  QDEPTH: 2;        -- input queue entries, 2 lanes x CREDITS
  RQDEPTH: 2;       -- request FIFO entries
  INCDEPTH: 2;      -- increment FIFO entries
  MAXCOUNT: 2;      -- largest count the environment may build up
  BYTES_LO: 0;
  BYTES_HI: 1;
  AGE_LIMIT: 4;     -- a request head this old goes before enqueues

type
  row_t: 0..NROW-1;
  row_opt_t: 0..NROW;               -- NROW means none
  count_t: 0..MAXCOUNT;
  bytes_t: BYTES_LO..BYTES_HI;
  lane_t: 0..1;
  qindex_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  rqindex_t: 0..RQDEPTH-1;
  rqcount_t: 0..RQDEPTH;
  inccount_t: 0..INCDEPTH;
  age_t: 0..AGE_LIMIT;
  clear_t: 0..NROW;
  op_t: enum { OP_NONE, OP_ENQ, OP_REQ, OP_ENQREQ, OP_RD, OP_CLR };

  entry_t: record
    row: row_t;
    bytes: count_t;
    tag: lane_t;                    -- lane whose credit this entry holds
  end;

var
  -- macro
  mem: array [row_t] of count_t;

  -- stage 1 and the forward register
  s1_op: op_t;
  s1_row: row_t;
  s1_bytes: count_t;
  s1_hit: boolean;
  s1_rdata: count_t;
  s1_expect: count_t;               -- ghost: value the op must read
  fwd_word: count_t;

  -- input queue, oldest at index 0
  q: array [qindex_t] of entry_t;
  q_count: qcount_t;

  -- request FIFO, head at index 0
  rq: array [rqindex_t] of row_t;
  rq_count: rqcount_t;
  rq_age: age_t;
  inflight: array [row_t] of boolean;

  -- register read
  rd_wait: boolean;
  rd_busy: boolean;
  rd_row: row_t;

  -- increment FIFO towards the outstanding bank
  inc_count: inccount_t;

  -- bank clear after reset
  clear_ptr: clear_t;

  -- reports on the lanes this cycle
  lanes_set: boolean;
  in_row: array [lane_t] of row_opt_t;
  in_bytes: array [lane_t] of bytes_t;

  -- ghost state
  truth: array [row_t] of count_t;  -- row value after every issued op
  owed: array [row_t] of count_t;   -- bytes accepted minus bytes emitted as increments


-- Return the downstream room a REQ may use
function room(): 0..INCDEPTH;
begin
  if s1_op = OP_REQ | s1_op = OP_ENQREQ then
    if inc_count >= INCDEPTH then
      return 0;
    endif;
    return INCDEPTH - inc_count - 1;
  endif;
  return INCDEPTH - inc_count;
end;

-- Find the queue entry that matches the request head
function match_slot(): qcount_t;
begin
  if rq_count > 0 then
    for i: qindex_t do
      if i < q_count then
        if q[i].row = rq[0] then
          return i;
        endif;
      endif;
    endfor;
  endif;
  return QDEPTH;
end;

-- Pick the op for cycle 0
function arbiter(): op_t;
begin
  if clear_ptr < NROW then
    return OP_CLR;
  endif;
  if rd_wait then
    return OP_RD;
  endif;
  if rq_count > 0 & room() > 0 & match_slot() < QDEPTH then
    return OP_ENQREQ;
  endif;
  if q_count > 0 & !(rq_count > 0 & rq_age >= AGE_LIMIT & room() > 0) then
    return OP_ENQ;
  endif;
  if rq_count > 0 & room() > 0 then
    return OP_REQ;
  endif;
  return OP_NONE;
end;

-- Return the row read by the op issued now
function issue_row(op: op_t): row_t;
begin
  switch op
  case OP_CLR:
    return clear_ptr;
  case OP_RD:
    return rd_row;
  case OP_ENQ:
    return q[0].row;
  case OP_ENQREQ:
    return q[match_slot()].row;
  else
    return rq[0];
  endswitch;
end;

-- True when the read of the op issued now meets the write of stage 1
function collides(): boolean;
var op: op_t;
begin
  op := arbiter();
  if op = OP_NONE | op = OP_CLR then
    return false;
  endif;
  if s1_op = OP_NONE | s1_op = OP_RD then
    return false;
  endif;
  return issue_row(op) = s1_row;
end;

function queued(r: row_t): 0..QDEPTH*MAXCOUNT;
var sum: 0..QDEPTH*MAXCOUNT;
begin
  sum := 0;
  for i: qindex_t do
    if i < q_count then
      if q[i].row = r then
        sum := sum + q[i].bytes;
      endif;
    endif;
  endfor;
  return sum;
end;

function held(l: lane_t): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: qindex_t do
    if i < q_count then
      if q[i].tag = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure remove_entry(slot: qindex_t);
begin
  for i: qindex_t do
    if i >= slot & i < q_count - 1 then
      q[i] := q[i + 1];
    endif;
  endfor;
  q_count := q_count - 1;
  undefine q[q_count];
end;

-- Put a report into the input queue
procedure accept(lane: lane_t; r: row_t; b: bytes_t);
var merged: boolean;
begin
  merged := false;
  for i: qindex_t do
    if i < q_count & !merged then
      if q[i].row = r then
        q[i].bytes := q[i].bytes + b;
        merged := true;
      endif;
    endif;
  endfor;
  if !merged then
    assert q_count < QDEPTH "input queue overflow";
    q[q_count].row := r;
    q[q_count].bytes := b;
    q[q_count].tag := lane;
    q_count := q_count + 1;
  endif;
  owed[r] := owed[r] + b;
end;

procedure pop_request();
begin
  for i: rqindex_t do
    if i < rq_count - 1 then
      rq[i] := rq[i + 1];
    endif;
  endfor;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
  rq_age := 0;
end;


-- Start from any garbage in the two rows
ruleset g0: count_t; g1: count_t do
startstate "reset"
begin
  mem[0] := g0;
  mem[1] := g1;
  for r: row_t do
    truth[r] := 0;
    owed[r] := 0;
    inflight[r] := false;
  endfor;
  s1_op := OP_NONE;
  undefine s1_row;
  undefine s1_bytes;
  s1_hit := false;
  undefine s1_rdata;
  undefine s1_expect;
  undefine fwd_word;
  undefine q;
  q_count := 0;
  undefine rq;
  rq_count := 0;
  rq_age := 0;
  rd_wait := false;
  rd_busy := false;
  undefine rd_row;
  inc_count := 0;
  clear_ptr := 0;
  lanes_set := false;
  undefine in_row;
  undefine in_bytes;
end;
endruleset;


-- Offer reports on the two lanes (NROW for none)
ruleset row0: row_opt_t; bytes0: bytes_t; row1: row_opt_t; bytes1: bytes_t do
  rule "lanes"
    !lanes_set &
    (row0 < NROW | bytes0 = BYTES_LO) &
    (row1 < NROW | bytes1 = BYTES_LO) &
    (row0 = NROW | held(0) < CREDITS) &
    (row1 = NROW | held(1) < CREDITS) &
    (row0 = NROW | owed[row0] + bytes0 <= MAXCOUNT) &
    (row1 = NROW | owed[row1] + bytes1 <= MAXCOUNT) &
    (row0 = NROW | row1 = NROW | row0 != row1 | owed[row0] + bytes0 + bytes1 <= MAXCOUNT)
  ==>
  begin
    lanes_set := true;
    in_row[0] := row0;
    in_row[1] := row1;
    in_bytes[0] := bytes0;
    in_bytes[1] := bytes1;
  endrule;
endruleset;

-- Clock one edge
--   sweep:    row pushed by the sweep (NROW for none)
--   read:     row of a new register read (NROW for none)
--   drain:    the outstanding bank takes an increment
--   pick_new: a colliding macro read returns the new word instead of the old
ruleset sweep: row_opt_t; read: row_opt_t; drain: boolean; pick_new: boolean do
  rule "cycle"
    lanes_set &
    (sweep = NROW | (rq_count < RQDEPTH & !inflight[sweep] & clear_ptr = NROW)) &
    (read = NROW | (!rd_busy & clear_ptr = NROW)) &
    (!drain | inc_count > 0) &
    (!pick_new | collides())
  ==>
  var
    op: op_t;
    issue: row_t;
    slot: qcount_t;
    word: count_t;
    new_word: count_t;
    wen: boolean;
    old_mem: count_t;
    had_room: boolean;
    req_present: boolean;
    increment: count_t;
  begin
    -- Decide the cycle-0 op from the state at the start of the cycle
    op := arbiter();
    had_room := room() > 0;
    req_present := rq_count > 0;
    slot := QDEPTH;
    if op = OP_ENQREQ then
      slot := match_slot();
    elsif op = OP_ENQ then
      slot := 0;
    endif;
    if op != OP_NONE then
      issue := issue_row(op);
    else
      undefine issue;
    endif;

    -- Check progress
    if q_count > 0 | rd_wait then
      assert op != OP_NONE "work waits and nothing issues";
    endif;
    if rq_count > 0 & had_room & clear_ptr = NROW then
      assert op != OP_NONE "request waits with room and nothing issues";
    endif;
    if rq_count > 0 & had_room & clear_ptr = NROW & !rd_wait & rq_age >= AGE_LIMIT then
      assert op = OP_REQ | op = OP_ENQREQ "aged request head loses its slot";
    endif;

    -- Execute stage 1
    wen := false;
    undefine new_word;
    if s1_op != OP_NONE & s1_op != OP_CLR then
      if s1_hit then
        word := fwd_word;
      else
        word := s1_rdata;
      endif;
      assert word = s1_expect "update does not see the previous write";
    endif;
    switch s1_op
    case OP_ENQ:
      new_word := word + s1_bytes;
      wen := true;
    case OP_REQ:
      increment := word;
      new_word := 0;
      wen := true;
    case OP_ENQREQ:
      increment := word;
      new_word := s1_bytes;
      wen := true;
    case OP_CLR:
      new_word := 0;
      wen := true;
    endswitch;
    if s1_op = OP_RD then
      rd_busy := false;
    endif;

    -- Take an increment downstream, then push the new one
    if drain then
      inc_count := inc_count - 1;
    endif;
    if s1_op = OP_REQ | s1_op = OP_ENQREQ then
      inflight[s1_row] := false;
      owed[s1_row] := owed[s1_row] - increment;
      if increment > 0 then
        assert inc_count < INCDEPTH "increment FIFO overflow";
        inc_count := inc_count + 1;
      endif;
    endif;

    -- Write the macro and read for the new op at the same edge
    if wen then
      old_mem := mem[s1_row];
      mem[s1_row] := new_word;
    endif;
    if op = OP_NONE | op = OP_CLR then
      s1_hit := false;
      undefine s1_rdata;
    elsif wen & issue = s1_row then
      s1_hit := true;
      if pick_new then
        s1_rdata := new_word;
      else
        s1_rdata := old_mem;
      endif;
    else
      s1_hit := false;
      s1_rdata := mem[issue];
    endif;
    if wen & s1_hit then
      fwd_word := new_word;
    else
      undefine fwd_word;
    endif;

    -- Load stage 1 and update the ghost array in issue order
    s1_op := op;
    undefine s1_bytes;
    undefine s1_expect;
      if op = OP_NONE then
      undefine s1_row;
    else
      s1_row := issue;
    endif;
    switch op
    case OP_CLR:
      truth[issue] := 0;
      clear_ptr := clear_ptr + 1;
    case OP_RD:
      s1_expect := truth[issue];
      rd_wait := false;
    case OP_ENQ:
      s1_bytes := q[0].bytes;
      s1_expect := truth[issue];
      truth[issue] := truth[issue] + q[0].bytes;
    case OP_REQ:
      s1_expect := truth[issue];
      truth[issue] := 0;
    case OP_ENQREQ:
      s1_bytes := q[slot].bytes;
      s1_expect := truth[issue];
      truth[issue] := q[slot].bytes;
    endswitch;

    -- Free the issued entry and its credit
    if op = OP_ENQ | op = OP_ENQREQ then
      remove_entry(slot);
    endif;

    -- Move the request FIFO and age its head
    if op = OP_REQ | op = OP_ENQREQ then
      pop_request();
    elsif rq_count > 0 then
      if rq_age < AGE_LIMIT then
        rq_age := rq_age + 1;
      endif;
    endif;
    if sweep < NROW then
      rq[rq_count] := sweep;
      rq_count := rq_count + 1;
      inflight[sweep] := true;
    endif;

    -- Accept the reports; a report never merges into the entry issued this cycle
    for l: lane_t do
      if in_row[l] < NROW then
        accept(l, in_row[l], in_bytes[l]);
      endif;
    endfor;
    lanes_set := false;
    undefine in_row;
    undefine in_bytes;

    -- Start a register read
    if read < NROW then
      rd_wait := true;
      rd_busy := true;
      rd_row := read;
    endif;
  endrule;
endruleset;


-- Byte conservation per row
invariant "bytes conserved"
  forall r: row_t do
    owed[r] = queued(r) + truth[r] +
      (((s1_op = OP_REQ | s1_op = OP_ENQREQ) & s1_row = r) ? s1_expect : 0)
  endforall;

-- The macro holds the ghost value except for the row written next
invariant "macro matches ghost"
  clear_ptr < NROW |
  forall r: row_t do
    ((s1_op = OP_ENQ | s1_op = OP_ENQREQ | s1_op = OP_REQ | s1_op = OP_CLR) & s1_row = r) |
    mem[r] = truth[r]
  endforall;

-- One entry per row, so a report has one place to merge
invariant "entries unique"
  forall i: qindex_t do forall j: qindex_t do
    i >= q_count | j >= q_count | i = j | q[i].row != q[j].row
  endforall endforall;

-- A row is in flight exactly while its request is queued or executing
invariant "no lost request"
  forall r: row_t do
    inflight[r] = (
      (exists i: rqindex_t do i < rq_count & rq[i] = r endexists) |
      ((s1_op = OP_REQ | s1_op = OP_ENQREQ) & s1_row = r))
  endforall;

invariant "request FIFO rows unique"
  forall i: rqindex_t do forall j: rqindex_t do
    i >= rq_count | j >= rq_count | i = j | rq[i] != rq[j]
  endforall endforall;

invariant "increment FIFO bounded"
  inc_count + ((s1_op = OP_REQ | s1_op = OP_ENQREQ) ? 1 : 0) <= INCDEPTH;

-- Every accepted byte can still be requested
liveness "drains"
  clear_ptr = NROW & q_count = 0 & rq_count = 0 & s1_op = OP_NONE &
  inc_count = 0 & !rd_busy &
  forall r: row_t do owed[r] = 0 endforall;
