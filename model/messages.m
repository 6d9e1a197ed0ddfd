-- SIZES

const
  REQUEST_POOL   : 2;  -- also the hold queue depth
  RESPONSE_POOL  : 1;  -- also the tracker entries
  DATA_POOL      : 1;
  MAX_POOL       : 2;
  LINES          : 1;
  SEQUENCE_SPACE : 6;
  HALF_SPACE     : 3;
  EXTENDED_SPACE : 12;
  WINDOW         : 2;  -- partner retry buffer
  LINK_DEPTH     : 2;
  MESSAGE_SLOTS  : 2;
  RESETS         : 2;  -- port resets and rst_n together
  QUEUE_DEPTH    : 6;  -- the pools plus one abort slot for each reset

  -- The old rst_n rule returns the epoch to 0 and advertises at release. It lets
  -- stale flits through and is kept to show that fault.
  OLD_RESET_RULE : false;

-- Sequence numbers carry one bit more than the flit header, so that a flit from
-- another lap of the sequence is told apart. Every sequence number is kept
-- relative to the oldest flit in the partner retry buffer, so states that differ
-- only by a rotation of the numbers are one state.

type
  channel_t  : enum { request, response, data };
  line_t     : scalarset(LINES);
  entry_t    : scalarset(RESPONSE_POOL);
  sequence_t : 0..EXTENDED_SPACE - 1;
  window_t   : 0..WINDOW;
  credit_t   : 0..MAX_POOL;
  position_t : 0..MESSAGE_SLOTS - 1;

  slot_t : record
    channel  : channel_t;
    line     : line_t;                -- requests and responses
    position : position_t;            -- data
    abort    : boolean;
    tag      : entry_t;               -- responses inside the block
    ahead    : 0..RESPONSE_POOL;      -- requests inside the block: earlier responses to the line not yet taken
    parity   : boolean;               -- requests inside the block: acceptance order
  end;

  flit_t : record
    sequence : sequence_t;
    epoch    : boolean;
    slot     : slot_t;
  end;

  held_t : record
    slot : slot_t;
    mask : array [entry_t] of boolean;
  end;

  update_t : record
    valid          : boolean;
    init           : boolean;
    credit         : array [channel_t] of credit_t;
    retry          : boolean;
    retry_sequence : sequence_t;
    ack            : sequence_t;
    epoch          : boolean;  -- initial advertisement
  end;

var
  -- LINK PARTNER
  partner_credit   : array [channel_t] of credit_t;
  partner_send     : window_t;
  partner_next     : window_t;
  partner_epoch    : boolean;
  partner_position : position_t;
  partner_buffer   : array [0..WINDOW - 1] of slot_t;

  -- LINK AND CREDIT RETURN PATH
  link       : array [0..LINK_DEPTH - 1] of flit_t;
  link_count : 0..LINK_DEPTH;
  update     : update_t;

  -- RECEIVER
  in_reset         : boolean;
  resets_left      : 0..RESETS;
  locked           : boolean;
  replay_wait      : boolean;
  expected         : sequence_t;
  epoch            : boolean;
  epoch_known      : boolean;                        -- false from rst_n to the first advertisement
  decoder_position : position_t;
  request_parity   : boolean;
  outstanding      : array [channel_t] of credit_t;  -- slots past the decoder, aborts aside

  -- TRACKER, HOLD QUEUE, QUEUE, FABRIC
  tracker         : array [entry_t] of record valid : boolean; line : line_t; end;
  hold            : array [0..REQUEST_POOL - 1] of held_t;
  hold_count      : 0..REQUEST_POOL;
  queue           : array [0..QUEUE_DEPTH - 1] of slot_t;
  queue_count     : 0..QUEUE_DEPTH;
  freeing         : slot_t;
  freeing_valid   : boolean;
  fabric_position : position_t;
  fabric_parity   : boolean;

-- FUNCTIONS

function pool(c : channel_t) : credit_t;
begin
  if c = request then
    return REQUEST_POOL;
  elsif c = response then
    return RESPONSE_POOL;
  else
    return DATA_POOL;
  endif;
end;

function behind(s : sequence_t; amount : sequence_t) : sequence_t;
begin
  return (s + EXTENDED_SPACE - amount) % EXTENDED_SPACE;
end;

function header_sequence(s : sequence_t) : 0..SEQUENCE_SPACE - 1;
begin
  return s % SEQUENCE_SPACE;
end;

function advertised() : boolean;
begin
  return !in_reset & epoch_known;
end;

function synchronized() : boolean;
begin
  return advertised() & !(update.valid & update.init);
end;

function in_block(c : channel_t) : 0..QUEUE_DEPTH + REQUEST_POOL + 1;
var n : 0..QUEUE_DEPTH + REQUEST_POOL + 1;
begin
  n := 0;
  if c = request then
    n := hold_count;
  endif;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].channel = c & !queue[i].abort then
        n := n + 1;
      endif;
    endif;
  end;
  if freeing_valid then
    if freeing.channel = c & !freeing.abort then
      n := n + 1;
    endif;
  endif;
  return n;
end;

-- Credits held by the partner, carried by flits not yet accepted, counted in the
-- block and on their way back add up to each pool. While an initial
-- advertisement is on its way it stands in for the partner count. Before it is
-- sent, rst_n may have dropped slots whose credits the partner still misses.
function credits_balance() : boolean;
var total : array [channel_t] of 0..3 * MAX_POOL + WINDOW;
begin
  if !advertised() then
    if update.valid & update.init then
      for c : channel_t do
        if update.credit[c] + outstanding[c] > pool(c) then
          return false;
        endif;
      end;
    endif;
    return true;
  endif;

  if update.valid & update.init then
    for c : channel_t do
      if update.credit[c] + outstanding[c] != pool(c) then
        return false;
      endif;
    end;
    return true;
  endif;

  for c : channel_t do
    total[c] := partner_credit[c] + outstanding[c];
    if update.valid then
      total[c] := total[c] + update.credit[c];
    endif;
  end;
  for k : 0..WINDOW - 1 do
    if k < partner_next & k >= expected then
      total[partner_buffer[k].channel] := total[partner_buffer[k].channel] + 1;
    endif;
  end;
  for c : channel_t do
    if total[c] != pool(c) then
      return false;
    endif;
  end;
  return true;
end;

function live_entries() : 0..RESPONSE_POOL;
var n : 0..RESPONSE_POOL;
begin
  n := 0;
  for e : entry_t do
    if tracker[e].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function queued_responses(l : line_t) : 0..RESPONSE_POOL;
var n : 0..RESPONSE_POOL;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].channel = response then
        if queue[i].line = l then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function idle() : boolean;
begin
  return advertised() & hold_count = 0 & queue_count = 0 & !freeing_valid
         & link_count = 0 & !update.valid & partner_next = 0
         & forall c : channel_t do partner_credit[c] = pool(c) end;
end;

-- CREDIT RETURN PATH

procedure open_update();
begin
  if !update.valid then
    update.valid := true;
    update.init := false;
    for c : channel_t do
      update.credit[c] := 0;
    end;
    update.retry := false;
    undefine update.retry_sequence;
    undefine update.epoch;
  endif;
  update.ack := expected;
end;

procedure request_retry();
begin
  open_update();
  update.retry := true;
  update.retry_sequence := expected;
end;

procedure close_update();
begin
  update.valid := false;
  undefine update.init;
  undefine update.credit;
  undefine update.retry;
  undefine update.retry_sequence;
  undefine update.ack;
  undefine update.epoch;
end;

procedure advertise();
begin
  epoch := !epoch;
  update.valid := true;
  update.init := true;
  update.epoch := epoch;
  for c : channel_t do
    assert outstanding[c] = in_block(c) "credit counter differs from the slots in the block";
    update.credit[c] := pool(c) - outstanding[c];
  end;
  update.retry := false;
  undefine update.retry_sequence;
  update.ack := 0;
end;

-- QUEUES

procedure enqueue(s : slot_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  if s.channel = request then
    assert s.ahead = 0 "snoop queued while an earlier response to its line is queued";
  endif;
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;

procedure pop_link();
begin
  for i : 0..LINK_DEPTH - 1 do
    if i + 1 < LINK_DEPTH then
      link[i] := link[i + 1];
    endif;
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

procedure clear_link();
begin
  for i : 0..LINK_DEPTH - 1 do
    undefine link[i];
  end;
  link_count := 0;
end;

procedure response_taken(l : line_t);
begin
  for i : 0..REQUEST_POOL - 1 do
    if i < hold_count then
      if hold[i].slot.line = l & hold[i].slot.ahead > 0 then
        hold[i].slot.ahead := hold[i].slot.ahead - 1;
      endif;
    endif;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].channel = request then
        if queue[i].line = l & queue[i].ahead > 0 then
          queue[i].ahead := queue[i].ahead - 1;
        endif;
      endif;
    endif;
  end;
end;

-- DECODER AND TRACKER

procedure deliver(s : slot_t);
var slot  : slot_t;
var match : boolean;
var found : boolean;
var entry : entry_t;
begin
  slot := s;
  assert outstanding[slot.channel] < pool(slot.channel) "slot accepted without a credit";
  outstanding[slot.channel] := outstanding[slot.channel] + 1;
  if slot.channel = response then
    found := false;
    for e : entry_t do
      if !found & !tracker[e].valid then
        found := true;
        entry := e;
      endif;
    end;
    assert found "response without a free tracker entry";
    tracker[entry].valid := true;
    tracker[entry].line := slot.line;
    slot.tag := entry;
    enqueue(slot);

  elsif slot.channel = request then
    assert hold_count < REQUEST_POOL "hold queue overflow";
    slot.ahead := queued_responses(slot.line);
    slot.parity := request_parity;
    request_parity := !request_parity;
    match := false;
    for e : entry_t do
      if tracker[e].valid then
        if tracker[e].line = slot.line then
          match := true;
        endif;
      endif;
    end;
    if match | hold_count > 0 then
      hold[hold_count].slot := slot;
      for e : entry_t do
        hold[hold_count].mask[e] := false;
        if tracker[e].valid then
          if tracker[e].line = slot.line then
            hold[hold_count].mask[e] := true;
          endif;
        endif;
      end;
      hold_count := hold_count + 1;
    else
      enqueue(slot);
    endif;

  else
    assert slot.position = decoder_position "data slot outside its message";
    decoder_position := (decoder_position + 1) % MESSAGE_SLOTS;
    enqueue(slot);
  endif;
end;

-- START

-- The port and the partner start after the power-up advertisement, which both
-- hold as epoch 1 (true).
startstate "reset"
begin
  for c : channel_t do
    partner_credit[c] := pool(c);
  end;
  partner_send := 0;
  partner_next := 0;
  partner_epoch := true;
  partner_position := 0;
  undefine partner_buffer;

  clear_link();
  close_update();

  in_reset := false;
  resets_left := RESETS;
  locked := true;
  replay_wait := false;
  expected := 0;
  epoch := true;
  epoch_known := true;
  decoder_position := 0;
  request_parity := false;
  for c : channel_t do
    outstanding[c] := 0;
  end;

  for e : entry_t do
    tracker[e].valid := false;
    undefine tracker[e].line;
  end;
  undefine hold;
  hold_count := 0;
  undefine queue;
  queue_count := 0;
  undefine freeing;
  freeing_valid := false;
  fabric_position := 0;
  fabric_parity := false;
end;

-- LINK PARTNER

procedure partner_transmit(k : window_t);
begin
  link[link_count].sequence := k;
  link[link_count].epoch := partner_epoch;
  link[link_count].slot := partner_buffer[k];
  link_count := link_count + 1;
  partner_send := k + 1;
end;

procedure partner_new(s : slot_t);
begin
  partner_buffer[partner_next] := s;
  partner_credit[s.channel] := partner_credit[s.channel] - 1;
  partner_transmit(partner_next);
  partner_next := partner_next + 1;
end;

function partner_can_send() : boolean;
begin
  return partner_send = partner_next & partner_next < WINDOW & link_count < LINK_DEPTH;
end;

rule "partner resends"
  partner_send < partner_next & link_count < LINK_DEPTH
==>
begin
  partner_transmit(partner_send);
end;

ruleset l : line_t do
  rule "partner sends a response"
    partner_can_send() & partner_credit[response] > 0
  ==>
  var s : slot_t;
  begin
    undefine s;
    s.channel := response;
    s.line := l;
    s.abort := false;
    partner_new(s);
  end;

  rule "partner sends a snoop"
    partner_can_send() & partner_credit[request] > 0
  ==>
  var s : slot_t;
  begin
    undefine s;
    s.channel := request;
    s.line := l;
    s.abort := false;
    partner_new(s);
  end;
end;

rule "partner sends a data slot"
  partner_can_send() & partner_credit[data] > 0
==>
var s : slot_t;
begin
  undefine s;
  s.channel := data;
  s.position := partner_position;
  s.abort := false;
  partner_position := (partner_position + 1) % MESSAGE_SLOTS;
  partner_new(s);
end;

rule "partner takes a credit update"
  update.valid
==>
var acked  : sequence_t;
var resume : sequence_t;
begin
  -- initial advertisement
  if update.init then
    for c : channel_t do
      partner_credit[c] := update.credit[c];
    end;
    undefine partner_buffer;
    partner_send := 0;
    partner_next := 0;
    partner_epoch := update.epoch;
    partner_position := 0;
  else
    for c : channel_t do
      assert partner_credit[c] + update.credit[c] <= pool(c) "credit returned beyond the pool";
      partner_credit[c] := partner_credit[c] + update.credit[c];
    end;
  endif;

  -- acknowledgement and replay
  acked := update.ack;
  assert acked <= partner_next "acknowledgement outside the retry buffer";
  resume := partner_send;
  if update.retry then
    assert update.retry_sequence <= partner_next "replay requested outside the retry buffer";
    resume := update.retry_sequence;
  endif;
  if resume < acked then
    resume := acked;
  endif;
  for k : 0..WINDOW - 1 do
    if k + acked < partner_next then
      partner_buffer[k] := partner_buffer[k + acked];
    else
      undefine partner_buffer[k];
    endif;
  end;
  partner_next := partner_next - acked;
  partner_send := resume - acked;
  close_update();

  -- renumber from the new oldest flit
  for i : 0..LINK_DEPTH - 1 do
    if i < link_count then
      link[i].sequence := behind(link[i].sequence, acked);
    endif;
  end;
  if !in_reset then
    expected := behind(expected, acked);
  endif;
end;

-- The retry request travels in a control flit of the reverse link, which is not replayed.
rule "retry request lost"
  update.valid & update.retry
==>
begin
  update.retry := false;
  undefine update.retry_sequence;
end;

-- RECEIVER

rule "flit lost in port reset"
  link_count > 0 & in_reset
==>
begin
  pop_link();
end;

rule "flit dropped while hunting"
  link_count > 0 & !in_reset & !locked
==>
begin
  pop_link();
end;

rule "flit fails its CRC"
  link_count > 0 & !in_reset & locked
==>
begin
  pop_link();
  if !replay_wait then
    replay_wait := true;
    request_retry();
  endif;
end;

rule "flit passes its CRC"
  link_count > 0 & !in_reset & locked
==>
var f : flit_t;
var d : 0..SEQUENCE_SPACE - 1;
begin
  f := link[0];
  pop_link();

  -- A flit sent before the partner took the last initial advertisement is stale.
  if f.epoch = epoch then
    d := (header_sequence(f.sequence) + SEQUENCE_SPACE - header_sequence(expected)) % SEQUENCE_SPACE;
    if d = 0 then
      assert f.sequence = expected "flit accepted from another lap of the sequence";
      expected := (expected + 1) % EXTENDED_SPACE;
      replay_wait := false;
      open_update();
      deliver(f.slot);
    elsif d < HALF_SPACE then
      if !replay_wait then
        replay_wait := true;
        request_retry();
      endif;
    endif;
  endif;
end;

rule "replay timer"
  locked & replay_wait & !in_reset & !(update.valid & update.retry)
==>
begin
  request_retry();
end;

-- After rst_n the first advertisement steps from the epoch of the flit that
-- completes the lock, which is a null flit when the link is empty.
rule "aligner locks"
  !locked & !in_reset
==>
begin
  locked := true;
  if !epoch_known then
    if link_count > 0 then
      epoch := link[0].epoch;
    else
      epoch := partner_epoch;
    endif;
    epoch_known := true;
    advertise();
  endif;
end;

-- Four CRC failures in a row pass through replay wait, so lock is lost only there.
rule "aligner loses lock"
  locked & replay_wait & !in_reset
==>
begin
  locked := false;
end;

-- PORT RESET

rule "port reset asserted"
  !in_reset & resets_left > 0
==>
var s : slot_t;
begin
  in_reset := true;
  resets_left := resets_left - 1;
  locked := false;
  replay_wait := true;
  expected := 0;
  if decoder_position != 0 then
    undefine s;
    s.channel := data;
    s.abort := true;
    enqueue(s);
    decoder_position := 0;
  endif;
end;

-- A port reset outlasts the trip of the last initial advertisement to the
-- partner plus the flight of a flit, so no flit of an older partner epoch is
-- left when it ends. After rst_n every earlier update has arrived as well,
-- because the advertisement is held and cannot absorb one.
rule "port reset released"
  in_reset & !(update.valid & update.init) & (epoch_known | !update.valid)
  & forall i : 0..LINK_DEPTH - 1 do i < link_count -> link[i].epoch = partner_epoch end
==>
begin
  in_reset := false;
  if epoch_known then
    advertise();
  endif;
end;

-- BLOCK RESET

-- rst_n asserts the port reset and clears the whole port, the queue included.
-- The partner does not see it. The order checks at the fabric start again,
-- because a message cut by rst_n gets no abort slot.
rule "block reset asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  locked := false;
  replay_wait := true;
  expected := 0;
  if OLD_RESET_RULE then
    epoch := false;
  else
    epoch_known := false;
    undefine epoch;
  endif;
  decoder_position := 0;
  request_parity := false;
  for c : channel_t do
    outstanding[c] := 0;
  end;

  for e : entry_t do
    tracker[e].valid := false;
    undefine tracker[e].line;
  end;
  undefine hold;
  hold_count := 0;
  undefine queue;
  queue_count := 0;
  undefine freeing;
  freeing_valid := false;
  fabric_position := 0;
  fabric_parity := false;
end;

-- HOLD QUEUE, FABRIC AND FREES

rule "held snoop released"
  hold_count > 0 & forall e : entry_t do !hold[0].mask[e] end
==>
begin
  enqueue(hold[0].slot);
  for i : 0..REQUEST_POOL - 1 do
    if i + 1 < REQUEST_POOL then
      hold[i] := hold[i + 1];
    endif;
  end;
  undefine hold[REQUEST_POOL - 1];
  hold_count := hold_count - 1;
end;

rule "fabric takes a word"
  queue_count > 0 & !freeing_valid
==>
begin
  freeing := queue[0];
  freeing_valid := true;
  for i : 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;

  if freeing.channel = request then
    assert freeing.parity = fabric_parity "requests reached the fabric out of order";
    fabric_parity := !fabric_parity;
  elsif freeing.channel = response then
    assert tracker[freeing.tag].valid & tracker[freeing.tag].line = freeing.line "response taken without its tracker entry";
    response_taken(freeing.line);
  elsif freeing.abort then
    assert fabric_position != 0 "abort slot outside an open message";
    fabric_position := 0;
  else
    assert freeing.position = fabric_position "data slot out of order at the fabric";
    fabric_position := (fabric_position + 1) % MESSAGE_SLOTS;
  endif;
end;

rule "partition frees the slot"
  freeing_valid
==>
begin
  if freeing.channel = response then
    assert tracker[freeing.tag].valid "free of an idle tracker entry";
    tracker[freeing.tag].valid := false;
    undefine tracker[freeing.tag].line;
    for i : 0..REQUEST_POOL - 1 do
      if i < hold_count then
        hold[i].mask[freeing.tag] := false;
      endif;
    end;
  endif;
  if !freeing.abort then
    outstanding[freeing.channel] := outstanding[freeing.channel] - 1;
  endif;
  if advertised() & !freeing.abort then
    open_update();
    update.credit[freeing.channel] := update.credit[freeing.channel] + 1;
  endif;
  freeing_valid := false;
  undefine freeing;
end;

-- PROPERTIES

invariant "credits balance"
  credits_balance();

invariant "receiver inside the partner window"
  synchronized() -> expected <= partner_next;

invariant "one tracker entry for each response in the block"
  live_entries() = outstanding[response];

invariant "hold masks name live entries on the line"
  forall i : 0..REQUEST_POOL - 1 do
    i < hold_count ->
      forall e : entry_t do
        hold[i].mask[e] -> (tracker[e].valid & tracker[e].line = hold[i].slot.line)
      end
  end;

liveness "port drains to idle"
  idle();
