-- Credit protocol between the top and two partitions

const
  NPART: 2;         -- the last partition is on the switched rail, the other always on
  SW: NPART-1;
  ENQ_CREDITS: 1;   -- per lane
  GIN_CREDITS: 1;   -- per lane
  INC_CREDITS: 1;
  GNT_ENTRIES: 2;   -- grant-cell buffer
  MAXBYTES: 2;      -- live bytes of the switched partition, enqueued to granted
  ON_BYTES: 1;      -- live bytes of the always-on partition
  GNT_HI: 2;        -- largest grant

type
  part_t: 0..NPART-1;
  bytes_t: 0..MAXBYTES;
  grant_t: 1..GNT_HI;
  enq_credit_t: 0..ENQ_CREDITS;
  gin_credit_t: 0..GIN_CREDITS;
  inc_credit_t: 0..INC_CREDITS;
  gnt_credit_t: 0..GNT_ENTRIES;
  gnt_index_t: 0..GNT_ENTRIES-1;

  seq_t: enum { S_ON, S_DRAIN, S_OFF, S_POWERUP };
  inc_loc_t: enum { INC_NONE, INC_LANE, INC_TOP };
  access_t: enum { A_NONE, A_HELD, A_SENT, A_ACKED };

  grant_entry_t: record
    part: part_t;
    bytes: grant_t;
    stale: bytes_t;                 -- ghost: bytes paying requests from before the last reset
  end;

var
  -- block reset and the pair's sequencer
  clearing: boolean;
  seq: seq_t;
  ready: array [part_t] of boolean;

  -- enqueue lanes: top counter, reports in flight, partition input queue, credits in flight
  enq_credit: array [part_t] of enq_credit_t;
  enq_lane: array [part_t] of enq_credit_t;
  in_queue: array [part_t] of enq_credit_t;
  enq_back: array [part_t] of enq_credit_t;

  -- partition counts for its one queue
  pending: array [part_t] of bytes_t;
  outstanding: array [part_t] of bytes_t;

  -- increment lane: partition counter, the increment on the lane or in the top FIFO, credits back
  inc_credit: array [part_t] of inc_credit_t;
  inc_loc: array [part_t] of inc_loc_t;
  inc_bytes: array [part_t] of bytes_t;
  inc_back: array [part_t] of inc_credit_t;

  -- grant-cell buffer with its west and copy pointers
  gnt: array [gnt_index_t] of grant_entry_t;
  gnt_count: gnt_credit_t;
  west_ptr: gnt_credit_t;
  copy_ptr: gnt_credit_t;
  fab_credit: gnt_credit_t;         -- fabric's count of grant-cell credits
  fab_back: gnt_credit_t;           -- fab_gnt_credit pulses in flight

  -- grant copy lanes
  gin_credit: array [part_t] of gin_credit_t;
  gin_full: array [part_t] of boolean;
  gin_bytes: array [part_t] of grant_t;
  gin_stale: array [part_t] of bytes_t;
  gin_back: array [part_t] of gin_credit_t;

  -- register access to the switched partition
  access: access_t;

  -- ghost state
  owed: array [part_t] of bytes_t;        -- accepted, not yet requested, not discarded
  fab_new: array [part_t] of bytes_t;     -- requested since the last reset, not yet granted
  fab_old: array [part_t] of bytes_t;     -- requested before the last reset, not yet granted
  stale_left: array [part_t] of bytes_t;  -- stale bytes delivered minus excess counted


-- The top may send to the partition
function open(p: part_t): boolean;
begin
  if p != SW then
    return !clearing;
  endif;
  return seq = S_ON;
end;

-- Bytes of a partition that are somewhere between enqueue and grant
function live(p: part_t): 0..4*MAXBYTES;
var sum: 0..4*MAXBYTES;
begin
  sum := owed[p] + fab_new[p] + fab_old[p];
  if inc_loc[p] != INC_NONE then
    sum := sum + inc_bytes[p];
  endif;
  for i: gnt_index_t do
    if i >= copy_ptr & i < gnt_count then
      if gnt[i].part = p then
        sum := sum + gnt[i].bytes;
      endif;
    endif;
  endfor;
  if gin_full[p] then
    sum := sum + gin_bytes[p];
  endif;
  return sum;
end;

-- Fresh grant bytes on their way to the partition
function fresh_copies(p: part_t): 0..2*MAXBYTES;
var sum: 0..2*MAXBYTES;
begin
  sum := 0;
  for i: gnt_index_t do
    if i >= copy_ptr & i < gnt_count then
      if gnt[i].part = p then
        sum := sum + gnt[i].bytes - gnt[i].stale;
      endif;
    endif;
  endfor;
  if gin_full[p] then
    sum := sum + gin_bytes[p] - gin_stale[p];
  endif;
  return sum;
end;

-- Free buffer entries that both pointers have passed
procedure free_entries();
begin
  while west_ptr > 0 & copy_ptr > 0 do
    for i: gnt_index_t do
      if i < gnt_count - 1 then
        gnt[i] := gnt[i + 1];
      endif;
    endfor;
    gnt_count := gnt_count - 1;
    undefine gnt[gnt_count];
    west_ptr := west_ptr - 1;
    copy_ptr := copy_ptr - 1;
    fab_back := fab_back + 1;
  endwhile;
end;

-- Clear a partition as its reset does; the top holds its counters at reset values
procedure reset_partition(p: part_t);
begin
  ready[p] := false;
  enq_credit[p] := ENQ_CREDITS;
  enq_lane[p] := 0;
  in_queue[p] := 0;
  enq_back[p] := 0;
  pending[p] := 0;
  outstanding[p] := 0;
  inc_credit[p] := INC_CREDITS;
  inc_loc[p] := INC_NONE;
  undefine inc_bytes[p];
  inc_back[p] := 0;
  gin_credit[p] := GIN_CREDITS;
  gin_full[p] := false;
  undefine gin_bytes[p];
  undefine gin_stale[p];
  gin_back[p] := 0;
  owed[p] := 0;
  stale_left[p] := 0;

  -- requests made so far are now stale, and so are grants still on their way
  fab_old[p] := fab_old[p] + fab_new[p];
  fab_new[p] := 0;
  for i: gnt_index_t do
    if i < gnt_count then
      if gnt[i].part = p then
        gnt[i].stale := gnt[i].bytes;
      endif;
    endif;
  endfor;
end;


startstate "reset"
begin
  clearing := true;
  seq := S_POWERUP;
  undefine gnt;
  gnt_count := 0;
  west_ptr := 0;
  copy_ptr := 0;
  fab_credit := 0;
  fab_back := 0;
  access := A_NONE;
  for p: part_t do
    fab_new[p] := 0;
    fab_old[p] := 0;
    reset_partition(p);
  endfor;
end;


-- Block reset; never while an access is held, because a reset would hide a register port hang
rule "rst_n"
  !clearing & access != A_HELD
==>
begin
  clearing := true;
  seq := S_POWERUP;
  for p: part_t do
    reset_partition(p);
  endfor;

  -- grants in the buffer are lost and the fabric clears its credit count
  undefine gnt;
  gnt_count := 0;
  west_ptr := 0;
  copy_ptr := 0;
  fab_credit := 0;
  fab_back := 0;

  -- a register access waits for the reset to end
  if access != A_NONE then
    access := A_HELD;
  endif;
endrule;

rule "clear done"
  clearing
==>
begin
  clearing := false;
  for p: part_t do
    if p != SW then
      ready[p] := true;
    endif;
  endfor;
  fab_back := GNT_ENTRIES;
endrule;


-- Enqueue path
ruleset p: part_t do
  rule "enqueue"
    open(p) & enq_credit[p] > 0 & live(p) < (p = SW ? MAXBYTES : ON_BYTES)
  ==>
  begin
    enq_credit[p] := enq_credit[p] - 1;
    enq_lane[p] := enq_lane[p] + 1;
    owed[p] := owed[p] + 1;
  endrule;

  rule "enqueue arrives"
    enq_lane[p] > 0
  ==>
  begin
    assert ready[p] "report reaches a partition in reset";
    assert in_queue[p] < ENQ_CREDITS "input queue overflow";
    enq_lane[p] := enq_lane[p] - 1;
    in_queue[p] := in_queue[p] + 1;
  endrule;

  rule "accumulate"
    ready[p] & in_queue[p] > 0
  ==>
  begin
    in_queue[p] := in_queue[p] - 1;
    pending[p] := pending[p] + 1;
    enq_back[p] := enq_back[p] + 1;
  endrule;

  rule "enqueue credit arrives"
    enq_back[p] > 0
  ==>
  begin
    assert enq_credit[p] < ENQ_CREDITS "enqueue credit above maximum";
    enq_back[p] := enq_back[p] - 1;
    enq_credit[p] := enq_credit[p] + 1;
  endrule;
endruleset;


-- Request path; the outstanding count takes the increment before it leaves
ruleset p: part_t do
  rule "request"
    ready[p] & pending[p] > 0 & inc_credit[p] > 0
  ==>
  begin
    assert inc_loc[p] = INC_NONE "increment lane overflow";
    outstanding[p] := outstanding[p] + pending[p];
    inc_loc[p] := INC_LANE;
    inc_bytes[p] := pending[p];
    owed[p] := owed[p] - pending[p];
    pending[p] := 0;
    inc_credit[p] := inc_credit[p] - 1;
  endrule;

  rule "increment arrives"
    inc_loc[p] = INC_LANE
  ==>
  begin
    inc_loc[p] := INC_TOP;
  endrule;

  rule "increment leaves in a cell"
    inc_loc[p] = INC_TOP
  ==>
  begin
    fab_new[p] := fab_new[p] + inc_bytes[p];
    inc_loc[p] := INC_NONE;
    undefine inc_bytes[p];
    inc_back[p] := inc_back[p] + 1;
  endrule;

  rule "increment credit arrives"
    inc_back[p] > 0
  ==>
  begin
    assert ready[p] "increment credit reaches a partition in reset";
    assert inc_credit[p] < INC_CREDITS "increment credit above maximum";
    inc_back[p] := inc_back[p] - 1;
    inc_credit[p] := inc_credit[p] + 1;
  endrule;
endruleset;


-- Grant path
ruleset p: part_t; g: grant_t do
  rule "fabric grants"
    !clearing & fab_credit > 0 & fab_old[p] + fab_new[p] >= g
  ==>
  var stale: bytes_t;
  begin
    assert gnt_count < GNT_ENTRIES "grant buffer overflow";
    if fab_old[p] >= g then
      stale := g;
    else
      stale := fab_old[p];
    endif;
    fab_old[p] := fab_old[p] - stale;
    fab_new[p] := fab_new[p] - (g - stale);
    gnt[gnt_count].part := p;
    gnt[gnt_count].bytes := g;
    gnt[gnt_count].stale := stale;
    gnt_count := gnt_count + 1;
    fab_credit := fab_credit - 1;
  endrule;
endruleset;

-- The west stream never waits for a copy
rule "grant goes west"
  west_ptr < gnt_count
==>
begin
  west_ptr := west_ptr + 1;
  free_entries();
endrule;

rule "grant copy"
  copy_ptr < gnt_count &
  (!open(gnt[copy_ptr].part) | gin_credit[gnt[copy_ptr].part] > 0)
==>
var p: part_t;
begin
  p := gnt[copy_ptr].part;
  if open(p) then
    assert !gin_full[p] "grant lane overflow";
    gin_full[p] := true;
    gin_bytes[p] := gnt[copy_ptr].bytes;
    gin_stale[p] := gnt[copy_ptr].stale;
    gin_credit[p] := gin_credit[p] - 1;
  else
    assert p = SW & seq != S_ON "copy dropped for a partition that is on";
  endif;
  copy_ptr := copy_ptr + 1;
  free_entries();
endrule;

rule "grant-cell credit arrives"
  fab_back > 0
==>
begin
  assert fab_credit < GNT_ENTRIES "grant-cell credit above maximum";
  fab_back := fab_back - 1;
  fab_credit := fab_credit + 1;
endrule;

ruleset p: part_t do
  rule "grant copy arrives"
    gin_full[p]
  ==>
  var excess: bytes_t;
  begin
    assert ready[p] "grant copy reaches a partition in reset";
    if gin_bytes[p] > outstanding[p] then
      excess := gin_bytes[p] - outstanding[p];
      outstanding[p] := 0;
    else
      excess := 0;
      outstanding[p] := outstanding[p] - gin_bytes[p];
    endif;
    assert stale_left[p] + gin_stale[p] >= excess "excess counted for a fresh grant";
    stale_left[p] := stale_left[p] + gin_stale[p] - excess;
    gin_full[p] := false;
    undefine gin_bytes[p];
    undefine gin_stale[p];
    gin_back[p] := gin_back[p] + 1;
  endrule;

  rule "grant credit arrives"
    gin_back[p] > 0
  ==>
  begin
    assert gin_credit[p] < GIN_CREDITS "grant credit above maximum";
    gin_back[p] := gin_back[p] - 1;
    gin_credit[p] := gin_credit[p] + 1;
  endrule;
endruleset;


-- Pair power sequencer; CTRL is written through the register port, so no access may be waiting
rule "pair off"
  seq = S_ON & access = A_NONE
==>
begin
  seq := S_DRAIN;
endrule;

ruleset timed_out: boolean do
  rule "drain ends"
    seq = S_DRAIN &
    (timed_out |
     (enq_credit[SW] = ENQ_CREDITS & ready[SW] & in_queue[SW] = 0 & pending[SW] = 0 &
      inc_loc[SW] = INC_NONE & inc_credit[SW] = INC_CREDITS &
      !gin_full[SW] & gin_credit[SW] = GIN_CREDITS)) &
    access != A_SENT & access != A_ACKED
  ==>
  begin
    if !timed_out then
      assert owed[SW] = 0 "accepted report lost at power-off";
    endif;

    -- clamp, gate and reset
    reset_partition(SW);
    seq := S_OFF;
  endrule;
endruleset;

rule "pair on"
  seq = S_OFF & access = A_NONE
==>
begin
  seq := S_POWERUP;
endrule;

rule "pair ready"
  seq = S_POWERUP & !clearing
==>
begin
  seq := S_ON;
  ready[SW] := true;
endrule;


-- Register access to the switched partition
rule "register request"
  access = A_NONE
==>
begin
  if seq = S_ON | seq = S_DRAIN then
    access := A_SENT;
  else
    access := A_HELD;
  endif;
endrule;

rule "held access goes on"
  access = A_HELD & (seq = S_ON | seq = S_DRAIN)
==>
begin
  access := A_SENT;
endrule;

-- Complete an access to a pair that is off, clamped or in reset
rule "top completes access"
  access = A_HELD & (seq = S_OFF | seq = S_POWERUP)
==>
begin
  access := A_NONE;
endrule;

rule "csr request arrives"
  access = A_SENT
==>
begin
  assert ready[SW] "csr request reaches a partition in reset";
  access := A_ACKED;
endrule;

rule "csr ack arrives"
  access = A_ACKED
==>
begin
  access := A_NONE;
endrule;


-- Credits of every lane add up to their maximum
invariant "enqueue credits conserved"
  forall p: part_t do
    enq_credit[p] + enq_lane[p] + in_queue[p] + enq_back[p] = ENQ_CREDITS
  endforall;

invariant "grant credits conserved"
  forall p: part_t do
    gin_credit[p] + (gin_full[p] ? 1 : 0) + gin_back[p] = GIN_CREDITS
  endforall;

invariant "increment credits conserved"
  forall p: part_t do
    inc_credit[p] + (inc_loc[p] != INC_NONE ? 1 : 0) + inc_back[p] = INC_CREDITS
  endforall;

invariant "grant-cell credits conserved"
  clearing | fab_credit + fab_back + gnt_count = GNT_ENTRIES;

-- Every accepted byte is on the lane, in the input queue or pending
invariant "enqueued bytes conserved"
  forall p: part_t do
    owed[p] = enq_lane[p] + in_queue[p] + pending[p]
  endforall;

-- Outstanding never exceeds what the fabric still owes since the last reset
invariant "outstanding bounded"
  forall p: part_t do
    (p = SW & seq = S_DRAIN) |
    outstanding[p] <= fab_new[p] + fresh_copies(p) +
      (inc_loc[p] != INC_NONE ? inc_bytes[p] : 0)
  endforall;

-- With nothing fresh left to grant, the outstanding count is back at 0
invariant "outstanding settles"
  forall p: part_t do
    !ready[p] | (p = SW & seq = S_DRAIN) |
    fab_new[p] != 0 | fresh_copies(p) != 0 | inc_loc[p] != INC_NONE |
    (outstanding[p] = 0 & stale_left[p] = 0)
  endforall;

invariant "pair held while off"
  (seq != S_OFF & seq != S_POWERUP) |
  (!ready[SW] & enq_credit[SW] = ENQ_CREDITS & gin_credit[SW] = GIN_CREDITS &
   enq_lane[SW] = 0 & !gin_full[SW] & inc_loc[SW] = INC_NONE & owed[SW] = 0)
  ;

liveness "register access completes"
  access = A_NONE;

liveness "everything drains"
  !clearing & seq = S_ON & gnt_count = 0 &
  forall p: part_t do
    owed[p] = 0 & inc_loc[p] = INC_NONE & fab_new[p] = 0 & fab_old[p] = 0 &
    outstanding[p] = 0 & !gin_full[p]
  endforall;
