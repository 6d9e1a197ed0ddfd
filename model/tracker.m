-- SIZES

const
  TRACKER_ENTRIES : 3;
  LINES           : 2;
  REQUEST_POOL    : 2;  -- also the hold queue depth
  FREE_VECTORS    : 8;  -- 2 ^ TRACKER_ENTRIES
  REUSE_GAP       : 2;  -- cycles after a free in which the entry is not allocated

type
  entry_t  : 0..TRACKER_ENTRIES - 1;
  line_t   : scalarset(LINES);
  vector_t : array [entry_t] of boolean;
  kind_t   : enum { empty, response, request };

  stage_t : record
    kind   : kind_t;
    line   : line_t;
    entry  : entry_t;     -- response
    match  : vector_t;    -- request: partial match vector
    waits  : vector_t;    -- request: earlier responses to the line not yet freed
    held   : boolean;     -- request in stage 2: hold decision
    parity : boolean;     -- request: arrival order
  end;

  held_t : record
    line   : line_t;
    mask   : vector_t;
    waits  : vector_t;
    parity : boolean;
  end;

var
  -- ENTRY TABLE AND ALLOCATOR
  table     : array [entry_t] of record valid : boolean; line : line_t; end;
  allocated : vector_t;
  cooldown  : array [entry_t] of 0..REUSE_GAP;
  owner     : array [entry_t] of line_t;  -- line of the response holding the entry

  -- COMPARE STAGES AND HOLD QUEUE
  stage1     : stage_t;
  stage2     : stage_t;
  hold       : array [0..REQUEST_POOL - 1] of held_t;
  hold_count : 0..REQUEST_POOL;

  -- REQUEST ORDER AND CREDITS
  arrival_parity : boolean;
  leave_parity   : boolean;
  downstream     : 0..REQUEST_POOL;

-- FUNCTIONS

function freed(f : 0..FREE_VECTORS - 1; e : entry_t) : boolean;
var v : 0..FREE_VECTORS - 1;
begin
  v := f;
  for k : entry_t do
    if k < e then
      v := v / 2;
    endif;
  end;
  return v % 2 = 1;
end;

function no_bits(v : vector_t) : boolean;
begin
  return forall e : entry_t do !v[e] end;
end;

function requests_in_flight() : 0..3 * REQUEST_POOL + 2;
var n : 0..3 * REQUEST_POOL + 2;
begin
  n := hold_count + downstream;
  if stage1.kind = request then
    n := n + 1;
  endif;
  if stage2.kind = request then
    n := n + 1;
  endif;
  return n;
end;

function same_vectors(a : vector_t; b : vector_t) : boolean;
begin
  return forall e : entry_t do a[e] = b[e] end;
end;

-- Every freed entry must be in the table; a free reaches the tracker only after
-- the fabric took the word, long after the table write.
function frees_legal(f : 0..FREE_VECTORS - 1) : boolean;
begin
  return forall e : entry_t do freed(f, e) -> table[e].valid end;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.kind := empty;
end;

procedure leave(var output_busy : boolean; parity : boolean; waits : vector_t);
begin
  assert !output_busy "two slots left in one cycle";
  output_busy := true;
  assert no_bits(waits) "snoop left before an earlier response to its line was freed";
  assert parity = leave_parity "requests left out of order";
  leave_parity := !leave_parity;
  downstream := downstream + 1;
end;

-- ONE CORE CYCLE

procedure cycle(input : kind_t; entry : entry_t; line : line_t;
                f : 0..FREE_VECTORS - 1; fabric_takes_request : boolean);
var output_busy : boolean;
var write_hold  : boolean;
var written     : held_t;
var next1       : stage_t;
var next2       : stage_t;
begin
  -- stage 2: exit or hold
  output_busy := false;
  write_hold := false;
  if stage2.kind = response then
    output_busy := true;
  elsif stage2.kind = request then
    if stage2.held then
      write_hold := true;
      written.line := stage2.line;
      written.parity := stage2.parity;
      for e : entry_t do
        written.mask[e] := stage2.match[e] & !freed(f, e);
        written.waits[e] := stage2.waits[e] & !freed(f, e);
      end;
    else
      leave(output_busy, stage2.parity, stage2.waits);
    endif;
  endif;

  -- release into an empty output cycle
  if hold_count > 0 & !output_busy & no_bits(hold[0].mask) then
    leave(output_busy, hold[0].parity, hold[0].waits);
    for i : 0..REQUEST_POOL - 1 do
      if i + 1 < REQUEST_POOL then
        hold[i] := hold[i + 1];
      endif;
    end;
    undefine hold[REQUEST_POOL - 1];
    hold_count := hold_count - 1;
  endif;

  -- frees clear the held masks
  for i : 0..REQUEST_POOL - 1 do
    if i < hold_count then
      for e : entry_t do
        hold[i].mask[e] := hold[i].mask[e] & !freed(f, e);
        hold[i].waits[e] := hold[i].waits[e] & !freed(f, e);
      end;
    endif;
  end;

  if write_hold then
    assert hold_count < REQUEST_POOL "hold queue overflow";
    hold[hold_count] := written;
    hold_count := hold_count + 1;
  endif;

  -- stage 1 to stage 2: OR of the match vector and the hold decision
  next2 := stage1;
  if stage1.kind = request then
    for e : entry_t do
      next2.match[e] := stage1.match[e] & !freed(f, e);
      next2.waits[e] := stage1.waits[e] & !freed(f, e);
    end;
    next2.held := !no_bits(next2.match) | hold_count > 0;
  endif;

  -- input to stage 1: allocation, or compare with the table and the last two allocations
  clear_stage(next1);
  if input = response then
    assert !allocated[entry] & cooldown[entry] = 0 "entry allocated while in use";
    allocated[entry] := true;
    owner[entry] := line;
    next1.kind := response;
    next1.entry := entry;
    next1.line := line;
  elsif input = request then
    next1.kind := request;
    next1.line := line;
    next1.parity := arrival_parity;
    arrival_parity := !arrival_parity;
    for e : entry_t do
      next1.match[e] := (table[e].valid & table[e].line = line)
                        | (stage1.kind = response & stage1.entry = e & stage1.line = line)
                        | (stage2.kind = response & stage2.entry = e & stage2.line = line);
      next1.match[e] := next1.match[e] & !freed(f, e);
      next1.waits[e] := allocated[e] & owner[e] = line & !freed(f, e);
    end;
  endif;

  -- table write of the response leaving stage 2
  if stage2.kind = response then
    table[stage2.entry].valid := true;
    table[stage2.entry].line := stage2.line;
  endif;
  stage1 := next1;
  stage2 := next2;

  -- frees and the reuse gap
  for e : entry_t do
    if freed(f, e) then
      table[e].valid := false;
      undefine table[e].line;
      allocated[e] := false;
      undefine owner[e];
      cooldown[e] := REUSE_GAP;
    elsif cooldown[e] > 0 then
      cooldown[e] := cooldown[e] - 1;
    endif;
  end;

  if fabric_takes_request then
    downstream := downstream - 1;
  endif;
end;

-- START

startstate "reset"
begin
  for e : entry_t do
    table[e].valid := false;
    undefine table[e].line;
    allocated[e] := false;
    cooldown[e] := 0;
    undefine owner[e];
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  undefine hold;
  hold_count := 0;
  arrival_parity := false;
  leave_parity := false;
  downstream := 0;
end;

-- CYCLES

ruleset f : 0..FREE_VECTORS - 1; take : boolean do

  rule "cycle without a slot"
    frees_legal(f) & (take -> downstream > 0)
  ==>
  var e : entry_t;
  var l : line_t;
  begin
    undefine e;
    undefine l;
    cycle(empty, e, l, f, take);
  end;

  ruleset e : entry_t; l : line_t do
    rule "cycle with a response"
      frees_legal(f) & (take -> downstream > 0) & !allocated[e] & cooldown[e] = 0
    ==>
    begin
      cycle(response, e, l, f, take);
    end;
  end;

  ruleset l : line_t do
    rule "cycle with a snoop"
      frees_legal(f) & (take -> downstream > 0) & requests_in_flight() < REQUEST_POOL
    ==>
    var e : entry_t;
    begin
      undefine e;
      cycle(request, e, l, f, take);
    end;
  end;
end;

-- PROPERTIES

invariant "stage 1 matches exactly the earlier responses"
  stage1.kind = request -> same_vectors(stage1.match, stage1.waits);

invariant "stage 2 matches exactly the earlier responses"
  stage2.kind = request -> same_vectors(stage2.match, stage2.waits);

invariant "held snoops wait exactly for the earlier responses"
  forall i : 0..REQUEST_POOL - 1 do
    i < hold_count -> same_vectors(hold[i].mask, hold[i].waits)
  end;

invariant "table entries are allocated"
  forall e : entry_t do table[e].valid -> allocated[e] end;

liveness "tracker drains"
  stage1.kind = empty & stage2.kind = empty & hold_count = 0
  & forall e : entry_t do !allocated[e] end;
