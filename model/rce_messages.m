-- Credit and acknowledgment messages between senders and the engine

-- The design has a 64-record window, 16-bit sequence numbers, demand that
-- saturates at 4,095, a quantum of 16 and a limit of 4 x (L + 1) records.
-- The stream starts near the wrap, so it crosses sequence 0.
const
  SENDERS: 1;
  RECORDS: 5;
  WINDOW: 4;
  SEQ: 16;
  HALF: 8;
  START: 13;
  FIRST_ASK: 2;
  QUANTUM: 2;
  LIMIT: 3;
  DEMAND_MAX: 7;
  SLOTS: 2;

type
  seq_t: 0..SEQ-1;
  diff_t: -HALF..HALF-1;
  rel_t: 0..RECORDS;
  record_t: 0..RECORDS-1;
  bit_t: 0..WINDOW-1;
  demand_t: 0..DEMAND_MAX;
  size_t: 0..QUANTUM;
  count_t: 1..2;
  sender_t: scalarset(SENDERS);
  slot_t: scalarset(SLOTS);
  bitmap_t: array[bit_t] of boolean;

  kind_t: enum { EMPTY, DATA, RTS, GRANT, ACK };

  message_t: record
    kind: kind_t;
    sender: sender_t;
    first: seq_t;
    count: count_t;
    edge: seq_t;
    size: size_t;
    base: seq_t;
    bitmap: bitmap_t;
  end;

  network_t: array[slot_t] of message_t;

  word_t: record
    base: seq_t;
    consumed: seq_t;
    credit: seq_t;
    demand: demand_t;
    bitmap: bitmap_t;
  end;

  remote_t: record
    want: rel_t;
    credit: rel_t;
    acked: array[record_t] of boolean;
  end;

  ghost_t: record
    received: array[record_t] of boolean;
    requested: rel_t;
    granted: rel_t;
    acknowledged: rel_t;
    restored: boolean;
    saved: word_t;
  end;

var
  remote: array[sender_t] of remote_t;
  word: array[sender_t] of word_t;
  owe: array[sender_t] of boolean;
  enable: boolean;
  uplink: network_t;
  downlink: network_t;
  ghost: array[sender_t] of ghost_t;
  restoring: boolean;

-- Sequence arithmetic

function sdiff(a: seq_t; b: seq_t): diff_t;
var d: 0..SEQ-1;
begin
  d := (a - b + SEQ) % SEQ;
  if d >= HALF then
    return d - SEQ;
  end;
  return d;
end;

function offset(a: seq_t): 0..SEQ-1;
begin
  return (a - START + SEQ) % SEQ;
end;

function wrap(a: 0..2*SEQ): seq_t;
begin
  return a % SEQ;
end;

function room(net: network_t): boolean;
begin
  return exists i: slot_t do net[i].kind = EMPTY end;
end;

procedure post(var net: network_t; m: message_t);
var placed: boolean;
begin
  placed := exists i: slot_t do net[i] = m end;
  for i: slot_t do
    if !placed & net[i].kind = EMPTY then
      net[i] := m;
      placed := true;
    end;
  end;
  assert placed "no room in the network";
end;

procedure vacate(var m: message_t);
begin
  undefine m;
  m.kind := EMPTY;
end;

procedure clear_word(var w: word_t);
begin
  w.base := 0;
  w.consumed := 0;
  w.credit := 0;
  w.demand := 0;
  for b: bit_t do
    w.bitmap[b] := false;
  end;
end;

-- Engine

procedure send_ack(s: sender_t);
var m: message_t;
    edge: 0..SEQ-1;
begin
  edge := offset(word[s].base);
  assert !restoring "acknowledgment sent before ENABLE was set";
  assert edge <= RECORDS "cumulative edge beyond every record sent";
  assert edge >= ghost[s].acknowledged "cumulative edge moved back";
  for r: record_t do
    if r < edge then
      assert ghost[s].received[r] "record acknowledged that was not received";
    end;
  end;
  for b: bit_t do
    if word[s].bitmap[b] then
      assert edge + b < RECORDS "bitmap beyond every record sent";
      assert ghost[s].received[edge + b] "bitmap acknowledges a record that was not received";
    end;
  end;
  ghost[s].acknowledged := edge;

  undefine m;
  m.kind := ACK;
  m.sender := s;
  m.base := word[s].base;
  m.bitmap := word[s].bitmap;
  post(downlink, m);
end;

procedure take_data(s: sender_t; first: seq_t; count: count_t);
var start: diff_t;
    position: -HALF..HALF+2;
    merged: bitmap_t;
    run: 0..WINDOW;
    high: 0..WINDOW;
    ahead: 0..SEQ-1;
    old_base: seq_t;
begin
  assert sdiff(wrap(first + count), word[s].credit) <= 0 "data beyond the credit edge";

  -- record mask and merge
  start := sdiff(first, word[s].base);
  merged := word[s].bitmap;
  for i := 0 to 1 do
    if i < count then
      position := start + i;
      if position >= WINDOW then
        error "data beyond the window";
      elsif position >= 0 then
        merged[position] := true;
        ghost[s].received[offset(wrap(first + i))] := true;
      end;
    end;
  end;

  -- base advance
  run := 0;
  while run < WINDOW & merged[run] do
    run := run + 1;
  end;
  high := 0;
  for b: bit_t do
    if merged[b] then
      high := b + 1;
    end;
  end;
  old_base := word[s].base;
  ahead := (word[s].consumed - old_base + SEQ) % SEQ;
  if high > ahead then
    ahead := high;
  end;
  word[s].consumed := wrap(old_base + ahead);
  word[s].base := wrap(old_base + run);
  for b: bit_t do
    if b + run < WINDOW then
      word[s].bitmap[b] := merged[b + run];
    else
      word[s].bitmap[b] := false;
    end;
  end;

  send_ack(s);
end;

procedure take_request(s: sender_t; edge: seq_t);
var want: diff_t;
    demand: demand_t;
begin
  want := sdiff(edge, word[s].credit);
  if want < 0 then
    want := 0;
  end;
  if want > DEMAND_MAX then
    want := DEMAND_MAX;
  end;
  demand := word[s].demand;
  if want > demand then
    word[s].demand := want;
  else
    owe[s] := true;
  end;
  if offset(edge) > ghost[s].requested then
    assert offset(edge) <= RECORDS "request edge never sent";
    ghost[s].requested := offset(edge);
  end;
end;

function grant_size(s: sender_t): size_t;
var size: 0..DEMAND_MAX;
    used: diff_t;
begin
  size := word[s].demand;
  if size > QUANTUM then
    size := QUANTUM;
  end;
  used := sdiff(word[s].credit, word[s].consumed);
  if used < 0 then
    used := 0;
  end;
  if used >= LIMIT then
    return 0;
  end;
  if size > LIMIT - used then
    size := LIMIT - used;
  end;
  used := sdiff(word[s].credit, word[s].base);
  if used < 0 then
    used := 0;
  end;
  if used >= WINDOW then
    return 0;
  end;
  if size > WINDOW - used then
    size := WINDOW - used;
  end;
  return size;
end;

-- Senders

procedure take_grant(s: sender_t; m: message_t);
var edge: 0..SEQ-1;
begin
  edge := offset(m.edge);
  assert edge <= remote[s].want "grant beyond the request";
  if edge > remote[s].credit then
    remote[s].credit := edge;
  end;
end;

procedure take_ack(s: sender_t; m: message_t);
var edge: 0..SEQ-1;
begin
  edge := offset(m.base);
  assert edge <= remote[s].credit "acknowledgment beyond the credit edge";
  for r: record_t do
    if r < edge then
      remote[s].acked[r] := true;
    end;
  end;
  for b: bit_t do
    if m.bitmap[b] then
      assert edge + b < remote[s].credit "acknowledgment of a record never granted";
      remote[s].acked[edge + b] := true;
    end;
  end;
end;

startstate "configured"
begin
  for s: sender_t do
    remote[s].want := 0;
    remote[s].credit := 0;
    for r: record_t do
      remote[s].acked[r] := false;
      ghost[s].received[r] := false;
    end;
    word[s].base := START;
    word[s].consumed := START;
    word[s].credit := START;
    word[s].demand := 0;
    for b: bit_t do
      word[s].bitmap[b] := false;
    end;
    owe[s] := false;
    ghost[s].requested := 0;
    ghost[s].granted := 0;
    ghost[s].acknowledged := 0;
    ghost[s].restored := true;
    undefine ghost[s].saved;
  end;
  for i: slot_t do
    vacate(uplink[i]);
    vacate(downlink[i]);
  end;
  enable := true;
  restoring := false;
end;

-- Sender actions

ruleset s: sender_t do

  ruleset w: 1..RECORDS do
    rule "sender asks for more"
      remote[s].want < w & (w = FIRST_ASK | w = RECORDS)
    ==>
    begin
      remote[s].want := w;
    end;
  end;

  rule "sender sends request-to-send"
    remote[s].credit < remote[s].want & room(uplink)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := RTS;
    m.sender := s;
    m.edge := wrap(START + remote[s].want);
    post(uplink, m);
  end;

  ruleset f: record_t; n: count_t do
    rule "sender sends records"
      f + n <= remote[s].credit
      & !remote[s].acked[f]
      & (n = 1 | !remote[s].acked[f + 1])
      & room(uplink)
    ==>
    var m: message_t;
    begin
      undefine m;
      m.kind := DATA;
      m.sender := s;
      m.first := wrap(START + f);
      m.count := n;
      post(uplink, m);
    end;
  end;

  -- Engine grants

  rule "engine grants"
    (grant_size(s) > 0 | owe[s]) & room(downlink)
  ==>
  var m: message_t;
      size: size_t;
      old_edge: 0..SEQ-1;
  begin
    assert ghost[s].restored "grant sent before the state word was restored";
    size := grant_size(s);
    old_edge := offset(word[s].credit);
    word[s].credit := wrap(word[s].credit + size);
    word[s].demand := word[s].demand - size;
    owe[s] := false;

    assert sdiff(word[s].credit, word[s].base) <= WINDOW "credit edge beyond base + window";
    assert sdiff(word[s].credit, word[s].consumed) <= LIMIT "credit edge beyond the limit";
    assert offset(word[s].credit) <= ghost[s].requested "credit edge beyond the request";
    if size > 0 then
      assert old_edge >= ghost[s].granted "credit granted twice";
      ghost[s].granted := offset(word[s].credit);
    else
      assert offset(word[s].credit) >= ghost[s].granted "zero-size grant behind the credit edge";
    end;

    undefine m;
    m.kind := GRANT;
    m.sender := s;
    m.edge := word[s].credit;
    m.size := size;
    post(downlink, m);
  end;

  -- Configuration after a core reset

  rule "software restores the state word and bitmap"
    restoring & !ghost[s].restored
  ==>
  begin
    word[s] := ghost[s].saved;
    undefine ghost[s].saved;
    ghost[s].restored := true;
  end;

end;

rule "core reset"
  !restoring
==>
begin
  for s: sender_t do
    ghost[s].saved := word[s];
    ghost[s].restored := false;
    clear_word(word[s]);
    owe[s] := false;
  end;
  enable := false;
  restoring := true;
end;

rule "software sets ENABLE"
  restoring & forall s: sender_t do ghost[s].restored end
==>
begin
  enable := true;
  restoring := false;
end;

-- Network
-- A message stays in flight until it is lost, and each delivery may leave a
-- copy behind, so the two links lose, duplicate and reorder. Each holds at
-- most SLOTS different messages.

ruleset i: slot_t; keep: boolean do

  rule "engine takes a descriptor"
    uplink[i].kind != EMPTY & (!enable | uplink[i].kind = RTS | room(downlink))
  ==>
  var m: message_t;
  begin
    m := uplink[i];
    if !keep then
      vacate(uplink[i]);
    end;
    if enable then
      switch m.kind
        case DATA:
          take_data(m.sender, m.first, m.count);
        case RTS:
          take_request(m.sender, m.edge);
        else
          error "unexpected message at the engine";
      end;
    end;
  end;

  rule "sender takes a response"
    downlink[i].kind != EMPTY
  ==>
  var m: message_t;
  begin
    m := downlink[i];
    if !keep then
      vacate(downlink[i]);
    end;
    switch m.kind
      case GRANT:
        take_grant(m.sender, m);
      case ACK:
        take_ack(m.sender, m);
      else
        error "unexpected message at the sender";
    end;
  end;

end;

ruleset i: slot_t do

  rule "uplink loses a message"
    uplink[i].kind != EMPTY
  ==>
  begin
    vacate(uplink[i]);
  end;

  rule "downlink loses a message"
    downlink[i].kind != EMPTY
  ==>
  begin
    vacate(downlink[i]);
  end;

end;

-- Properties

invariant "demand never lost"
  forall s: sender_t do
    !ghost[s].restored
    | offset(word[s].credit) + word[s].demand >= ghost[s].requested
  end;

invariant "credit edge never behind a grant sent"
  forall s: sender_t do
    !ghost[s].restored | offset(word[s].credit) >= ghost[s].granted
  end;

liveness "every record is delivered"
  forall s: sender_t do
    forall r: record_t do remote[s].acked[r] end
  end;
