-- Header pipeline, state bank and grant scheduler of rce, cycle by cycle

-- The design has 64 entries, eight banks of 256 senders, sop_starved after
-- 8 cycles and demand up to 4,095. Here one bank holds three senders, and a
-- run takes up to four descriptors in any order and timing.
const
  SENDERS: 3;
  ENTRIES: 2;
  BUFFER: 2;
  VALUES: 16;
  HALF: 8;
  DEMAND_MAX: 2;
  STARVE: 2;
  WAIT_LIMIT: 5;   -- cycles within which every scheduler op is accepted
  DESCRIPTORS: 4;

type
  sender_t: scalarset(SENDERS);
  entry_t: scalarset(ENTRIES);
  value_t: 0..VALUES-1;
  diff_t: -HALF..HALF-1;
  demand_t: 0..DEMAND_MAX;
  stage_t: 1..5;
  slot_t: 0..BUFFER-1;
  fill_t: 0..BUFFER+2;
  age_t: 0..WAIT_LIMIT;

  -- Credit edge and base are kept relative to the reference, which is
  -- shifted to zero at every edge (see normalize), so they stay small.
  word_t: record
    base: value_t;
    credit: value_t;
    demand: demand_t;
  end;

  kind_t: enum { BUBBLE, DATA, RTS, CFG_WRITE, CFG_READ };

  op_t: record
    kind: kind_t;
    sender: sender_t;
    edge: value_t;
    value: word_t;
    word: word_t;
    adds: boolean;
  end;

  buffered_t: record
    sender: sender_t;
    word: word_t;
  end;

  entry_rec: record
    valid: boolean;
    sender: sender_t;
    base: value_t;
    credit: value_t;
    demand: demand_t;
    owe: boolean;
    closing: boolean;
  end;

  sop_kind_t: enum { NONE, RETIRE, EVICT, CONFIG_EVICT, ADMIT };

  sop_rec: record
    kind: sop_kind_t;
    sender: sender_t;
    entry: entry_t;
    age: age_t;
    read: boolean;
    data: word_t;
  end;

var
  stage: array[stage_t] of op_t;
  fill: 0..BUFFER;
  buffer: array[slot_t] of buffered_t;
  macro: array[sender_t] of word_t;
  entry: array[entry_t] of entry_rec;
  sop: sop_rec;
  pending: array[sender_t] of boolean;
  demand: array[sender_t] of demand_t;
  remaining: 0..DESCRIPTORS;

-- Value arithmetic

function sdiff(a: value_t; b: value_t): diff_t;
var d: value_t;
begin
  d := (a - b + VALUES) % VALUES;
  if d >= HALF then
    return d - VALUES;
  end;
  return d;
end;

function plus(a: value_t; b: value_t): value_t;
begin
  return (a + b) % VALUES;
end;

function want(edge: value_t; credit: value_t): demand_t;
var d: diff_t;
begin
  d := sdiff(edge, credit);
  if d < 0 then
    return 0;
  elsif d > DEMAND_MAX then
    return DEMAND_MAX;
  end;
  return d;
end;

function larger(a: demand_t; b: demand_t): demand_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- Queries on the current state

function is_config(op: op_t): boolean;
begin
  return op.kind = CFG_WRITE | op.kind = CFG_READ;
end;

function writes(op: op_t): boolean;
begin
  return op.kind = DATA | op.kind = RTS | op.kind = CFG_WRITE;
end;

function resident(s: sender_t): boolean;
begin
  return exists e: entry_t do entry[e].valid & entry[e].sender = s end;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do !entry[e].valid end;
end;

function any_pending(): boolean;
begin
  return exists s: sender_t do pending[s] end;
end;

-- A header op for s has issued its read and not yet written.
function in_flight(s: sender_t): boolean;
begin
  return exists i: 2..5 do stage[i].kind != BUBBLE & stage[i].sender = s end;
end;

-- The macro and its write buffer, youngest buffer entry first
function view(s: sender_t): word_t;
var w: word_t;
begin
  w := macro[s];
  for i: slot_t do
    if i < fill then
      if buffer[i].sender = s then
        w := buffer[i].word;
      end;
    end;
  end;
  return w;
end;

-- A configuration op at C1 whose sender still has an entry
function eviction_needed(): boolean;
begin
  return is_config(stage[1]) & resident(stage[1].sender);
end;

-- The scheduler issues that write-back before anything else.
function eviction_due(): boolean;
begin
  return sop.kind = NONE & eviction_needed()
         & exists e: entry_t do
             entry[e].valid & entry[e].sender = stage[1].sender & !entry[e].owe
           end;
end;

function retirement_due(e: entry_t): boolean;
begin
  return entry[e].valid & !entry[e].closing & !entry[e].owe & entry[e].demand = 0;
end;

-- Retirement and admission start as soon as they can, and the clock
-- waits for them. Idle and residency write-backs are left open.
function issue_due(): boolean;
begin
  if eviction_needed() then
    return eviction_due();
  end;
  return sop.kind = NONE
         & ((exists e: entry_t do retirement_due(e) end)
            | (any_pending() & free_entry()));
end;

function pickable(e: entry_t): boolean;
begin
  return entry[e].valid & !entry[e].closing
         & (entry[e].demand > 0 | entry[e].owe);
end;

function c1_goes(): boolean;
var op: op_t;
begin
  op := stage[1];
  if op.kind = BUBBLE then
    return false;
  end;

  -- hold_sender
  if sop.kind != NONE & sop.sender = op.sender then
    return false;
  end;

  -- sop_starved
  if sop.kind != NONE & !sop.read & sop.age >= STARVE then
    return false;
  end;

  -- evict_req until evict_done. An older request-to-send between C2 and C4
  -- can still allocate an entry for the sender, so wait for it too.
  if is_config(op) then
    if resident(op.sender)
       | exists i: 2..4 do stage[i].kind != BUBBLE & stage[i].sender = op.sender end then
      return false;
    end;
  end;

  -- distance-1 stall
  if stage[2].kind != BUBBLE & stage[2].sender = op.sender then
    return false;
  end;

  -- the read stops the drain, so the buffer must take this edge's C5 write
  if fill + (writes(stage[5]) ? 1 : 0) > BUFFER then
    return false;
  end;

  return true;
end;

-- The word that the bank will hold once C5 has written, against the
-- reference. Only the base is checked while the sender is resident.
function holds_reference(s: sender_t): boolean;
var w: word_t;
begin
  if stage[5].kind != BUBBLE & stage[5].sender = s & writes(stage[5]) then
    w := stage[5].word;
  else
    w := view(s);
  end;
  if w.base != 0 then
    return false;
  end;
  if resident(s) then
    return true;
  end;
  return !isundefined(w.credit) & !isundefined(w.demand)
         & w.credit = 0 & w.demand = demand[s];
end;

-- Relative values

procedure shift(var v: value_t; amount: value_t);
begin
  if !isundefined(v) then
    v := (v - amount + VALUES) % VALUES;
    assert sdiff(v, 0) > -HALF & sdiff(v, 0) < HALF - 1 "value outside the modelled range";
  end;
end;

procedure shift_word(var w: word_t; credit: value_t; base: value_t);
begin
  shift(w.credit, credit);
  shift(w.base, base);
end;

procedure normalize(s: sender_t; credit: value_t; base: value_t);
begin
  shift_word(macro[s], credit, base);
  for i: slot_t do
    if i < fill then
      if buffer[i].sender = s then
        shift_word(buffer[i].word, credit, base);
      end;
    end;
  end;
  for i: stage_t do
    if stage[i].kind != BUBBLE & stage[i].sender = s then
      shift(stage[i].edge, credit);
      shift_word(stage[i].value, credit, base);
      shift_word(stage[i].word, credit, base);
    end;
  end;
  for e: entry_t do
    if entry[e].valid & entry[e].sender = s then
      shift(entry[e].credit, credit);
      shift(entry[e].base, base);
    end;
  end;
  if sop.kind != NONE & sop.sender = s then
    shift_word(sop.data, credit, base);
  end;
end;

-- While a sender is resident its entry owns the credit edge and demand,
-- and every other copy is stale. The model drops those copies, so that
-- any use of one is a read of an undefined value.
procedure forget(s: sender_t);
begin
  undefine macro[s].credit;
  undefine macro[s].demand;
  for i: slot_t do
    if i < fill then
      if buffer[i].sender = s then
        undefine buffer[i].word.credit;
        undefine buffer[i].word.demand;
      end;
    end;
  end;
  for i: 2..5 do
    if stage[i].kind != BUBBLE & stage[i].sender = s then
      undefine stage[i].word.credit;
      undefine stage[i].word.demand;
      undefine stage[i].adds;
    end;
  end;
end;

procedure bubble(var op: op_t);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure release(var e: entry_rec);
begin
  undefine e;
  e.valid := false;
  e.owe := false;
  e.closing := false;
end;

procedure idle_sop();
begin
  undefine sop;
  sop.kind := NONE;
end;

-- One core_clk cycle, ending with its rising edge

procedure clock(granted: boolean; pick: entry_t);
var
  go: boolean;
  accept: boolean;
  drain: boolean;
  room: fill_t;
  op: op_t;
  read: word_t;
  written: word_t;
  s: sender_t;
  matched: boolean;
  hit: entry_t;
  d: demand_t;
  old_demand: demand_t;
  credit_shift: array[sender_t] of value_t;
  base_shift: array[sender_t] of value_t;
  new_stage: array[stage_t] of op_t;
  new_entry: array[entry_t] of entry_rec;
  new_pending: array[sender_t] of boolean;
  allocated: array[sender_t] of boolean;
  queue: array[0..BUFFER+1] of buffered_t;
  queued: fill_t;
  placed: boolean;
begin
  for x: sender_t do
    credit_shift[x] := 0;
    base_shift[x] := 0;
    allocated[x] := false;
  end;
  new_entry := entry;
  new_pending := pending;

  -- Bank port and write buffer
  go := c1_goes();
  accept := false;
  if sop.kind != NONE & !sop.read & !in_flight(sop.sender) then
    if sop.kind = ADMIT then
      -- the read stops the drain, as a header read does
      accept := !go & fill + (writes(stage[5]) ? 1 : 0) <= BUFFER;
    else
      room := fill + (writes(stage[5]) ? 1 : 0) + 1;
      if !go & fill > 0 then
        room := room - 1;
      end;
      accept := room <= BUFFER;
    end;
  end;
  drain := !go & !(accept & sop.kind = ADMIT) & fill > 0;

  -- Pick
  if granted then
    s := entry[pick].sender;
    assert pickable(pick) "pick of an entry that is not eligible";
    if entry[pick].demand > 0 then
      new_entry[pick].credit := plus(entry[pick].credit, 1);
      new_entry[pick].demand := entry[pick].demand - 1;
      credit_shift[s] := 1;
      demand[s] := demand[s] - 1;
    end;
    new_entry[pick].owe := false;
  end;

  -- C4 broadcast
  op := stage[4];
  if op.kind != BUBBLE then
    s := op.sender;
    matched := false;
    for e: entry_t do
      if entry[e].valid & entry[e].sender = s then
        matched := true;
        hit := e;
      end;
    end;

    -- reference, with any pick of this cycle applied first
    old_demand := demand[s];
    switch op.kind
      case DATA:
        base_shift[s] := 1;
      case RTS:
        demand[s] := larger(demand[s], want(op.edge, credit_shift[s]));
      case CFG_WRITE:
        credit_shift[s] := op.value.credit;
        base_shift[s] := op.value.base;
        demand[s] := op.value.demand;
      case CFG_READ:
    end;

    assert op.word.base = base_shift[s] "pipeline base differs from the reference";

    if matched then
      switch op.kind
        case DATA:
          new_entry[hit].base := op.word.base;
        case RTS:
          d := larger(new_entry[hit].demand, want(op.edge, new_entry[hit].credit));
          if d = new_entry[hit].demand then
            new_entry[hit].owe := true;
          end;
          new_entry[hit].demand := d;
        else
          error "configuration broadcast for a resident sender";
      end;
    else
      assert !isundefined(op.word.credit) & !isundefined(op.word.demand)
        "broadcast of a stale credit edge or demand";
      assert op.word.credit = credit_shift[s] & op.word.demand = demand[s]
        "pipeline credit edge or demand differs from the reference";
      switch op.kind
        case RTS:
          assert op.adds = (demand[s] > old_demand) "bc_adds differs from the reference";
          if op.adds & op.word.demand != 0 then
            if !any_pending() & sop.kind != ADMIT & free_entry() then
              assert !any_pending() "request-to-send overtakes a pending sender";
              placed := false;
              for e: entry_t do
                if !placed & !entry[e].valid then
                  new_entry[e].valid := true;
                  new_entry[e].sender := s;
                  new_entry[e].base := op.word.base;
                  new_entry[e].credit := op.word.credit;
                  new_entry[e].demand := op.word.demand;
                  new_entry[e].owe := false;
                  new_entry[e].closing := false;
                  allocated[s] := true;
                  placed := true;
                end;
              end;
            else
              new_pending[s] := true;
            end;
          end;
        case CFG_WRITE, CFG_READ:
          if op.word.demand != 0 then
            new_pending[s] := true;
          end;
      end;
    end;
  end;

  -- Write buffer, oldest entry first
  queued := 0;
  for i: slot_t do
    if i < fill then
      queue[queued] := buffer[i];
      queued := queued + 1;
    end;
  end;
  if drain then
    macro[queue[0].sender] := queue[0].word;
    for i := 0 to BUFFER do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
  end;
  if writes(stage[5]) then
    queue[queued].sender := stage[5].sender;
    queue[queued].word := stage[5].word;
    queued := queued + 1;
  end;

  -- Scheduler op
  if accept then
    s := sop.sender;
    if sop.kind = ADMIT then
      sop.read := true;
      sop.data := view(s);
    else
      hit := sop.entry;
      assert entry[hit].valid & entry[hit].sender = s "write-back of an entry that left";
      written.base := entry[hit].base;
      written.credit := entry[hit].credit;
      written.demand := entry[hit].demand;
      assert written.base = 0 & written.credit = 0 & written.demand = demand[s]
        "write-back carries a stale word";
      queue[queued].sender := s;
      queue[queued].word := written;
      queued := queued + 1;
      if sop.kind = RETIRE & entry[hit].demand != 0 then
        new_entry[hit].closing := false;
      else
        if sop.kind = EVICT & entry[hit].demand != 0 then
          new_pending[s] := true;
        end;
        release(new_entry[hit]);
      end;
      idle_sop();
    end;
  elsif sop.kind = ADMIT & sop.read then
    s := sop.sender;
    assert !isundefined(sop.data.credit) & !isundefined(sop.data.demand)
      "admission read a stale credit edge or demand";
    assert sop.data.credit = 0 & sop.data.demand = demand[s]
      "admission read differs from the reference";
    if sop.data.demand != 0 then
      placed := false;
      for e: entry_t do
        if !placed & !entry[e].valid & !new_entry[e].valid then
          new_entry[e].valid := true;
          new_entry[e].sender := s;
          new_entry[e].base := sop.data.base;
          new_entry[e].credit := sop.data.credit;
          new_entry[e].demand := sop.data.demand;
          new_entry[e].owe := false;
          new_entry[e].closing := false;
          allocated[s] := true;
          placed := true;
        end;
      end;
      assert placed "no free entry for an admission";
    end;
    new_pending[s] := false;
    idle_sop();
  elsif sop.kind != NONE then
    assert sop.age + 1 < WAIT_LIMIT "scheduler op waits too long";
    sop.age := sop.age + 1;
  end;

  assert queued <= BUFFER "write buffer overflow";
  for i: slot_t do
    if i < queued then
      buffer[i] := queue[i];
    else
      undefine buffer[i];
    end;
  end;
  fill := queued;

  -- Read at C1 with forwarding. The word is formed at the edge that ends C1,
  -- from the ops now in C3 to C5, which is what the C2 mux sees in C4, C5
  -- and the write buffer one cycle later.
  new_stage[5] := stage[4];
  new_stage[4] := stage[3];
  new_stage[3] := stage[2];
  bubble(new_stage[2]);
  new_stage[1] := stage[1];
  if go then
    op := stage[1];
    s := op.sender;
    read := view(s);
    for i := 5 to 3 by -1 do
      if stage[i].kind != BUBBLE & stage[i].sender = s then
        read := stage[i].word;
      end;
    end;
    op.word := read;
    if resident(s) then
      assert !is_config(op) "configuration access reads a resident sender";
      if op.kind = DATA then
        op.word.base := plus(read.base, 1);
      else
        undefine op.word.demand;
      end;
    else
      assert !isundefined(read.credit) & !isundefined(read.demand)
        "read of a stale credit edge or demand";
      switch op.kind
        case DATA:
          op.word.base := plus(read.base, 1);
        case RTS:
          d := larger(read.demand, want(op.edge, read.credit));
          op.adds := d > read.demand;
          op.word.demand := d;
        case CFG_WRITE:
          op.word := op.value;
        case CFG_READ:
      end;
    end;
    new_stage[2] := op;
    bubble(new_stage[1]);
  end;

  stage := new_stage;
  entry := new_entry;
  pending := new_pending;

  for x: sender_t do
    if allocated[x] then
      forget(x);
    end;
    normalize(x, credit_shift[x], base_shift[x]);
  end;
end;

startstate "after reset"
begin
  for i: stage_t do
    bubble(stage[i]);
  end;
  fill := 0;
  undefine buffer;
  for s: sender_t do
    macro[s].base := 0;
    macro[s].credit := 0;
    macro[s].demand := 0;
    pending[s] := false;
    demand[s] := 0;
  end;
  for e: entry_t do
    release(entry[e]);
  end;
  idle_sop();
  remaining := DESCRIPTORS;
end;

-- Descriptors into C1

ruleset s: sender_t do

  rule "data descriptor"
    stage[1].kind = BUBBLE & remaining > 0
  ==>
  begin
    stage[1].kind := DATA;
    stage[1].sender := s;
    remaining := remaining - 1;
  end;

  -- request edge G + k
  ruleset k: 0..DEMAND_MAX do
    rule "request-to-send descriptor"
      stage[1].kind = BUBBLE & remaining > 0
    ==>
    begin
      stage[1].kind := RTS;
      stage[1].sender := s;
      stage[1].edge := k;
      remaining := remaining - 1;
    end;
  end;

  ruleset g: 0..1; d: 0..1 do
    rule "configuration write of a state word"
      stage[1].kind = BUBBLE & remaining > 0
    ==>
    begin
      stage[1].kind := CFG_WRITE;
      stage[1].sender := s;
      stage[1].value.base := 0;
      stage[1].value.credit := g;
      stage[1].value.demand := d;
      remaining := remaining - 1;
    end;
  end;

  rule "configuration read of a state word"
    stage[1].kind = BUBBLE & remaining > 0
  ==>
  begin
    stage[1].kind := CFG_READ;
    stage[1].sender := s;
    remaining := remaining - 1;
  end;

end;

-- Scheduler ops. The idle and residency limits are left open: an entry
-- may be given up at any time while some sender is pending.

ruleset e: entry_t do

  rule "write-back for a configuration access"
    sop.kind = NONE & eviction_needed()
    & entry[e].valid & entry[e].sender = stage[1].sender
    & !entry[e].closing & !entry[e].owe
  ==>
  begin
    sop.kind := CONFIG_EVICT;
    sop.sender := entry[e].sender;
    sop.entry := e;
    sop.age := 0;
    sop.read := false;
    entry[e].closing := true;
  end;

  rule "retirement write-back"
    sop.kind = NONE & !eviction_needed() & retirement_due(e)
  ==>
  begin
    sop.kind := RETIRE;
    sop.sender := entry[e].sender;
    sop.entry := e;
    sop.age := 0;
    sop.read := false;
    entry[e].closing := true;
  end;

  rule "idle or residency write-back"
    sop.kind = NONE & !eviction_needed() & any_pending()
    & entry[e].valid & !entry[e].closing & !entry[e].owe
  ==>
  begin
    sop.kind := EVICT;
    sop.sender := entry[e].sender;
    sop.entry := e;
    sop.age := 0;
    sop.read := false;
    entry[e].closing := true;
  end;

  rule "clock, entry granted"
    pickable(e) & !issue_due()
  ==>
  begin
    clock(true, e);
  end;

end;

ruleset s: sender_t do
  rule "admission read"
    sop.kind = NONE & !eviction_needed() & pending[s] & free_entry()
    & !exists e: entry_t do retirement_due(e) end
  ==>
  begin
    sop.kind := ADMIT;
    sop.sender := s;
    sop.age := 0;
    sop.read := false;
  end;
end;

-- No entry is eligible, so the entry passed is not used.
rule "clock"
  !(exists e: entry_t do pickable(e) end) & !issue_due()
==>
var e: entry_t;
begin
  for i: entry_t do
    e := i;
  end;
  clock(false, e);
end;

-- Ownership

invariant "a sender holds at most one entry"
  forall e: entry_t do forall f: entry_t do
    e = f | !entry[e].valid | !entry[f].valid | entry[e].sender != entry[f].sender
  end end;

invariant "a sender is never both resident and pending"
  forall s: sender_t do !(resident(s) & pending[s]) end;

invariant "a resident entry holds the credit edge, demand and base"
  forall e: entry_t do
    !entry[e].valid
    | (entry[e].credit = 0 & entry[e].base = 0 & entry[e].demand = demand[entry[e].sender])
  end;

-- Data

invariant "the macro and its write buffer hold the sequential result"
  forall s: sender_t do holds_reference(s) end;

invariant "demand is never lost"
  forall s: sender_t do
    demand[s] = 0 | resident(s) | pending[s]
    | exists i: 1..4 do is_config(stage[i]) & stage[i].sender = s end
  end;

-- Deadlock

liveness "every op completes"
  (forall i: stage_t do stage[i].kind = BUBBLE end) & sop.kind = NONE;

liveness "every pending sender is admitted"
  forall s: sender_t do !pending[s] end;
