-- Miss and fill messages of the texture L1

const
  BANKS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  WAYS: 2;
  LINES: 2;
  DEPTH: 3;
  REQUESTS: 3;
  FILLS: 1;

  -- Each switch below set to false undoes one rule, so that a run shows the check that catches it.
  OFFER_EXCLUDES_TAKEN: true;
  ERROR_FROM_BOTH_BEATS: true;
  ERROR_FILL_FREES_SLOT: true;
  WHOLE_LINE_FILL: true;
  FLUSH_CLEARS_ALL: true;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  pos_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  fill_pos_t: 0..FILLS-1;
  fill_count_t: 0..FILLS;
  entry_count_t: 0..ENTRIES;

  slot_state_t: enum { SLOT_FREE, TO_SEND, SENT };
  slot_r: record
    state: slot_state_t;
    line: line_t;
    way: way_t;
  end;

  entry_state_t: enum { PRESENT, WAITING };
  queue_r: record
    state: entry_state_t;
    line: line_t;
    seq: pos_t;
    slot: slot_t;
    data: line_t;
    err: boolean;
  end;

  request_r: record
    full: boolean;
    line: line_t;
    seq: pos_t;
  end;

  fill_r: record
    slot: slot_t;
    err: boolean;
    data: line_t;
    line: line_t;
    line_err: boolean;
  end;

  offer_r: record
    valid: boolean;
    slot: slot_t;
  end;

  bank_r: record
    valid: array [way_t] of boolean;
    pending: array [way_t] of boolean;
    tag: array [way_t] of line_t;
    data: array [way_t] of line_t;
    plru: way_t;
    slot: array [slot_t] of slot_r;
    s2: request_r;
    queue: array [pos_t] of queue_r;
    count: count_t;
    offer: offer_r;
    grant: boolean;
    fill: array [fill_pos_t] of fill_r;
    fills: fill_count_t;
  end;

  tracker_state_t: enum { ENTRY_FREE, AR_WAIT, DATA_WAIT, STAGED };
  tracker_r: record
    state: tracker_state_t;
    bank: bank_t;
    slot: slot_t;
    line: line_t;
    beat0_seen: boolean;
    err: boolean;
  end;

  l2_state_t: enum { L2_IDLE, L2_BEAT0, L2_BEAT1, L2_DONE };
  l2_r: record
    state: l2_state_t;
    line: line_t;
    err: boolean;
  end;

  stage_r: record
    beat0: line_t;
    beat1: line_t;
  end;

  flush_state_t: enum { FLUSH_IDLE, FLUSH_DRAIN };

var
  bank: array [bank_t] of bank_r;
  tracker: array [entry_t] of tracker_r;
  ar_queue: array [entry_t] of entry_t;
  ar_count: entry_count_t;
  l2: array [entry_t] of l2_r;
  stage: array [bank_t] of array [slot_t] of stage_r;
  round_robin: bank_t;
  lockstep: boolean;
  diverged: boolean;
  fault: boolean;
  flush: flush_state_t;
  flush_discard: boolean;

-- Mode functions

function coupled(): boolean;
begin
  return lockstep & !diverged;
end;

function primary(b: bank_t): boolean;
begin
  return !lockstep | b = 0;
end;

-- A mirror bank that has diverged is compared, not checked.
function checked(b: bank_t): boolean;
begin
  return !(lockstep & diverged & b = 1);
end;

function steps(b: bank_t): boolean;
begin
  return !coupled() | b = 0;
end;

procedure follow(b: bank_t);
begin
  if coupled() & b = 0 then
    bank[1] := bank[0];
  end;
end;

-- Reset values

procedure reset_bank(b: bank_t);
begin
  undefine bank[b];
  for w: way_t do
    bank[b].valid[w] := false;
    bank[b].pending[w] := false;
  end;
  bank[b].plru := 0;
  for s: slot_t do
    bank[b].slot[s].state := SLOT_FREE;
  end;
  bank[b].s2.full := false;
  bank[b].count := 0;
  bank[b].offer.valid := false;
  bank[b].grant := false;
  bank[b].fills := 0;
end;

-- Only the valid bits, as in the plan before the review.
procedure clear_valid_only(b: bank_t);
begin
  for w: way_t do
    bank[b].valid[w] := false;
    if !bank[b].pending[w] then
      undefine bank[b].tag[w];
      undefine bank[b].data[w];
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].state := ENTRY_FREE;
end;

-- State queries

function idle(b: bank_t): boolean;
begin
  return !bank[b].s2.full & bank[b].count = 0
       & forall s: slot_t do bank[b].slot[s].state = SLOT_FREE end;
end;

function tracker_empty(): boolean;
begin
  return forall e: entry_t do tracker[e].state = ENTRY_FREE end;
end;

function free_entries(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(): 0..2*DEPTH;
var n: 0..2*DEPTH;
begin
  n := 0;
  for b: bank_t do
    if steps(b) then
      n := n + bank[b].count;
      if bank[b].s2.full then n := n + 1; end;
    end;
  end;
  return n;
end;

function head_present(b: bank_t): boolean;
begin
  return bank[b].count > 0 & bank[b].queue[0].state = PRESENT;
end;

function held(b: bank_t): boolean;
begin
  return (forall s: slot_t do bank[b].slot[s].state != SLOT_FREE end)
       | (forall w: way_t do bank[b].pending[w] end);
end;

-- Defined state of two banks is equal
function banks_equal(): boolean;
begin
  if bank[0].plru != bank[1].plru then return false; end;
  for w: way_t do
    if bank[0].valid[w] != bank[1].valid[w] | bank[0].pending[w] != bank[1].pending[w] then
      return false;
    end;
  end;
  for s: slot_t do
    if bank[0].slot[s].state != bank[1].slot[s].state then return false; end;
  end;
  return bank[0].count = bank[1].count & bank[0].s2.full = bank[1].s2.full;
end;

-- Queue

procedure deliver(b: bank_t; entry: queue_r);
begin
  if checked(b) then
    assert entry.seq = 0 "return out of request order";
    assert entry.state = PRESENT "return of a waiting entry";
    if !entry.err then
      assert entry.data = entry.line "return carries another line's data";
    end;
  end;

  -- renumber the requests behind it
  for i: pos_t do
    if i < bank[b].count & bank[b].queue[i].seq > 0 then
      bank[b].queue[i].seq := bank[b].queue[i].seq - 1;
    end;
  end;
  if bank[b].s2.full & bank[b].s2.seq > 0 then
    bank[b].s2.seq := bank[b].s2.seq - 1;
  end;
end;

procedure pop(b: bank_t);
begin
  for i: pos_t do
    if i + 1 < bank[b].count then
      bank[b].queue[i] := bank[b].queue[i + 1];
    end;
  end;
  bank[b].count := bank[b].count - 1;
  undefine bank[b].queue[bank[b].count];
end;

-- Lookup at S2

procedure touch(b: bank_t; w: way_t);
begin
  if w = 0 then bank[b].plru := 1; else bank[b].plru := 0; end;
end;

procedure lookup(b: bank_t);
var
  entry: queue_r;
  hit: boolean;
  way: way_t;
  victim: way_t;
  slot: slot_t;
  found: boolean;
begin
  alias k: bank[b] do
    hit := false;
    for w: way_t do
      if k.valid[w] | k.pending[w] then
        if k.tag[w] = k.s2.line then
          hit := true;
          way := w;
        end;
      end;
    end;

    undefine entry;
    entry.line := k.s2.line;
    entry.seq := k.s2.seq;

    if hit & k.valid[way] then
      -- hit on a valid line
      touch(b, way);
      entry.state := PRESENT;
      entry.data := k.data[way];
      entry.err := false;

    elsif hit then
      -- hit on a pending line waits on its slot
      touch(b, way);
      found := false;
      for s: slot_t do
        if k.slot[s].state != SLOT_FREE then
          if k.slot[s].way = way then
            assert !found "two slots fill one way";
            found := true;
            slot := s;
          end;
        end;
      end;
      assert found "pending way without a slot";
      entry.state := WAITING;
      entry.slot := slot;

    else
      -- allocate the victim and the lowest free slot
      if !k.pending[k.plru] then
        victim := k.plru;
      else
        victim := 1 - k.plru;
      end;
      assert !k.pending[victim] "victim is pending";
      found := false;
      for s: slot_t do
        if !found & k.slot[s].state = SLOT_FREE then
          found := true;
          slot := s;
        end;
      end;
      assert found "miss without a free slot";
      k.valid[victim] := false;
      k.pending[victim] := true;
      k.tag[victim] := k.s2.line;
      undefine k.data[victim];
      touch(b, victim);
      k.slot[slot].state := TO_SEND;
      k.slot[slot].line := k.s2.line;
      k.slot[slot].way := victim;
      entry.state := WAITING;
      entry.slot := slot;
    end;

    assert entry.seq = k.count "lookup out of request order";
    undefine k.s2;
    k.s2.full := false;

    if entry.state = PRESENT & k.count = 0 then
      deliver(b, entry);
    else
      k.queue[k.count] := entry;
      k.count := k.count + 1;
    end;
  end;
end;

-- Fill cycle in the bank

procedure land(b: bank_t);
var
  fill: fill_r;
  way: way_t;
  expected: boolean;
begin
  alias k: bank[b] do
    fill := k.fill[0];
    for i: fill_pos_t do
      if i + 1 < k.fills then
        k.fill[i] := k.fill[i + 1];
      end;
    end;
    k.fills := k.fills - 1;
    undefine k.fill[k.fills];

    expected := k.slot[fill.slot].state = SENT;
    if checked(b) then
      assert expected "fill for a slot that did not ask";
      assert k.slot[fill.slot].line = fill.line "fill of another line for this slot";
      if !fill.err then
        assert fill.data = fill.line "fill carries another line's data";
      end;
    end;

    -- A diverged mirror can see a fill for a slot it never sent. A free slot has no way to write.
    if k.slot[fill.slot].state != SLOT_FREE then
      way := k.slot[fill.slot].way;
      k.data[way] := fill.data;
      if ERROR_FILL_FREES_SLOT | !fill.err then
        k.pending[way] := false;
        k.valid[way] := !fill.err;
        if fill.err then
          undefine k.tag[way];
          undefine k.data[way];
        end;
        undefine k.slot[fill.slot];
        k.slot[fill.slot].state := SLOT_FREE;
      end;
    end;

    -- serve the entries waiting on the slot
    for i: pos_t do
      if i < k.count then
        if k.queue[i].state = WAITING & k.queue[i].slot = fill.slot then
          if checked(b) then
            assert k.queue[i].line = fill.line "waiting entry gets another line";
            assert fill.err = fill.line_err "error bit differs from the line's beats";
          end;
          k.queue[i].state := PRESENT;
          k.queue[i].data := fill.data;
          k.queue[i].err := fill.err;
          undefine k.queue[i].slot;
        end;
      end;
    end;
  end;
end;

-- Flush clear

procedure flush_clear();
begin
  for b: bank_t do
    if FLUSH_CLEARS_ALL then
      reset_bank(b);
    else
      clear_valid_only(b);
    end;
  end;
end;

startstate "reset"
begin
  for b: bank_t do
    reset_bank(b);
    undefine stage[b];
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine ar_queue;
  ar_count := 0;
  undefine l2;
  for e: entry_t do
    l2[e].state := L2_IDLE;
  end;
  round_robin := 0;
  lockstep := false;
  diverged := false;
  fault := false;
  flush := FLUSH_IDLE;
  flush_discard := false;
end;

-- Requests from the cores

ruleset b: bank_t; line: line_t do
  rule "request"
    flush = FLUSH_IDLE & !diverged & steps(b) & !bank[b].s2.full & bank[b].count < DEPTH
    & in_flight() < REQUESTS & (b = 0 | bank[b].count = 0)
  ==>
  begin
    bank[b].s2.full := true;
    bank[b].s2.line := line;
    bank[b].s2.seq := bank[b].count;
    follow(b);
  end;
end;

-- A fault makes the mirror see another request than its bank. No request follows it until the
-- recovery flush, to keep the state space small.
ruleset line0: line_t; line1: line_t do
  rule "lockstep divergence"
    lockstep & !diverged & flush = FLUSH_IDLE & line0 != line1
    & !bank[0].s2.full & bank[0].count < DEPTH & in_flight() < REQUESTS
  ==>
  begin
    bank[0].s2.full := true;
    bank[0].s2.line := line0;
    bank[0].s2.seq := bank[0].count;
    bank[1] := bank[0];
    bank[1].s2.line := line1;
    diverged := true;
    fault := true;
  end;
end;

-- Bank cycle: a fill holds the lookup, the lookup writes before the head leaves

ruleset b: bank_t do
  rule "bank cycle"
    steps(b) & (bank[b].fills > 0 | (bank[b].s2.full & !held(b)) | head_present(b))
  ==>
  begin
    if bank[b].fills > 0 then
      land(b);
    elsif bank[b].s2.full & !held(b) then
      lookup(b);
    end;
    if head_present(b) then
      deliver(b, bank[b].queue[0]);
      pop(b);
    end;
    follow(b);
  end;
end;

-- Miss offer, grant and take, one cycle of the registered handshake

rule "miss interface cycle"
  true
==>
var
  stop: boolean;
  take: array [bank_t] of boolean;
  offered: array [bank_t] of boolean;
  taken: slot_t;
  next_found: boolean;
  next_slot: slot_t;
  entry: entry_t;
  found: boolean;
  granted: bank_t;
begin
  stop := flush = FLUSH_DRAIN & flush_discard;

  for b: bank_t do
    take[b] := bank[b].offer.valid & bank[b].grant & !stop;
    offered[b] := bank[b].offer.valid;
  end;

  for b: bank_t do
    if steps(b) then

      -- the tracker takes the offer of a granted bank
      if take[b] & primary(b) then
        taken := bank[b].offer.slot;
        assert bank[b].slot[taken].state = TO_SEND "offered slot is not a miss to send";
        found := false;
        for e: entry_t do
          if !found & tracker[e].state = ENTRY_FREE then
            found := true;
            entry := e;
          end;
        end;
        assert found "grant with the tracker full";
        tracker[entry].state := AR_WAIT;
        tracker[entry].bank := b;
        tracker[entry].slot := taken;
        tracker[entry].line := bank[b].slot[taken].line;
        tracker[entry].beat0_seen := false;
        tracker[entry].err := false;
        ar_queue[ar_count] := entry;
        ar_count := ar_count + 1;
      end;

      -- next offer from the slot states of this cycle, leaving out the slot taken now
      next_found := false;
      for s: slot_t do
        if !next_found & bank[b].slot[s].state = TO_SEND
         & !(OFFER_EXCLUDES_TAKEN & take[b] & s = bank[b].offer.slot) then
          next_found := true;
          next_slot := s;
        end;
      end;

      -- the bank marks the taken slot sent
      if take[b] then
        taken := bank[b].offer.slot;
        if bank[b].slot[taken].state = TO_SEND then
          bank[b].slot[taken].state := SENT;
        end;
      end;

      -- load the offer register
      undefine bank[b].offer;
      bank[b].offer.valid := next_found;
      if next_found then
        bank[b].offer.slot := next_slot;
      end;
    end;
  end;

  -- grant one offering bank while an entry stays free
  for b: bank_t do
    bank[b].grant := false;
  end;
  if !stop & free_entries() > 0 then
    found := false;
    if offered[round_robin] & primary(round_robin) then
      found := true;
      granted := round_robin;
    else
      for b: bank_t do
        if !found & offered[b] & primary(b) then
          found := true;
          granted := b;
        end;
      end;
    end;
    if found then
      bank[granted].grant := true;
      if !lockstep then
        round_robin := (granted + 1) % BANKS;
      end;
    end;
  end;
  if lockstep then
    bank[1].grant := bank[0].grant;
  end;

  if coupled() then
    bank[1] := bank[0];
  end;
end;

-- AXI read address, in entry allocation order

rule "AR issue"
  ar_count > 0
==>
var entry: entry_t;
begin
  entry := ar_queue[0];
  assert tracker[entry].state = AR_WAIT "AR for an entry that is not waiting";
  assert l2[entry].state = L2_IDLE "AXI ID reused while outstanding";
  l2[entry].state := L2_BEAT0;
  l2[entry].line := tracker[entry].line;
  l2[entry].err := false;
  tracker[entry].state := DATA_WAIT;
  for i: entry_t do
    if i + 1 < ar_count then
      ar_queue[i] := ar_queue[i + 1];
    end;
  end;
  ar_count := ar_count - 1;
  undefine ar_queue[ar_count];
end;

-- AXI read data, beats of different IDs in any order

ruleset id: entry_t; err: boolean do
  rule "R beat"
    l2[id].state = L2_BEAT0 | l2[id].state = L2_BEAT1
  ==>
  begin
    alias t: tracker[id] do
      assert t.state = DATA_WAIT "R beat for an ID with no entry waiting";
      if l2[id].state = L2_BEAT0 then
        assert !t.beat0_seen "beat 0 twice";
        stage[t.bank][t.slot].beat0 := l2[id].line;
        t.beat0_seen := true;
        t.err := err;
        l2[id].state := L2_BEAT1;
      else
        assert t.beat0_seen "beat 1 before beat 0";
        stage[t.bank][t.slot].beat1 := l2[id].line;
        if ERROR_FROM_BOTH_BEATS then
          t.err := t.err | err;
        else
          t.err := err;
        end;
        t.state := STAGED;
        l2[id].state := L2_DONE;
      end;
      l2[id].err := l2[id].err | err;
    end;
  end;
end;

-- Fill crossbar, whole line to the bank and its mirror

ruleset e: entry_t do
  rule "crossbar fill"
    (tracker[e].state = STAGED
     | (!WHOLE_LINE_FILL & tracker[e].state = DATA_WAIT & tracker[e].beat0_seen))
    & bank[tracker[e].bank].fills < FILLS
    & (!lockstep | bank[1].fills < FILLS)
  ==>
  var fill: fill_r;
  begin
    alias t: tracker[e] do
      fill.slot := t.slot;
      fill.err := t.err;
      fill.data := stage[t.bank][t.slot].beat0;
      if t.state = STAGED then
        assert stage[t.bank][t.slot].beat1 = fill.data "staged beats of two lines";
      end;
      fill.line := t.line;
      fill.line_err := l2[e].err;

      bank[t.bank].fill[bank[t.bank].fills] := fill;
      bank[t.bank].fills := bank[t.bank].fills + 1;
      if lockstep then
        bank[1].fill[bank[1].fills] := fill;
        bank[1].fills := bank[1].fills + 1;
      end;

      undefine stage[t.bank][t.slot];
      if l2[e].state = L2_DONE then
        undefine l2[e];
        l2[e].state := L2_IDLE;
      end;
    end;
    free_entry(e);
  end;
end;

-- Flush sequencer. The command (FLUSH, SET_SPLIT or SET_LOCKSTEP) is chosen at the clear, because
-- it changes nothing before it.

rule "flush command"
  flush = FLUSH_IDLE
==>
begin
  flush := FLUSH_DRAIN;
  flush_discard := fault;
end;

ruleset to_lockstep: boolean; refused: boolean do
  rule "flush clear and switch"
    flush = FLUSH_DRAIN & tracker_empty() & ar_count = 0
    & (forall b: bank_t do bank[b].fills = 0 end)
    & (flush_discard | forall b: bank_t do idle(b) end)
    & (!refused | (to_lockstep & !lockstep))
  ==>
  begin
    flush_clear();
    if to_lockstep & !lockstep & !refused then
      assert banks_equal() "pair enters lockstep in different states";
      lockstep := true;
    elsif !to_lockstep then
      lockstep := false;
    end;
    -- The ring clears the fault once the recovery flush is done. The model does it here, so that
    -- split mode with a stale fault is left out.
    if flush_discard then
      fault := false;
    end;
    diverged := false;
    flush := FLUSH_IDLE;
    flush_discard := false;
  end;
end;

-- Ownership

invariant "a line is in one way at most"
  forall b: bank_t do forall w0: way_t do forall w1: way_t do
    !checked(b) | w0 = w1
    | !(bank[b].valid[w0] | bank[b].pending[w0]) | !(bank[b].valid[w1] | bank[b].pending[w1])
    | bank[b].tag[w0] != bank[b].tag[w1]
  end end end;

invariant "a pending way has a live slot"
  forall b: bank_t do forall w: way_t do
    !checked(b) | !bank[b].pending[w]
    | exists s: slot_t do
        bank[b].slot[s].state != SLOT_FREE & bank[b].slot[s].way = w
        & bank[b].slot[s].line = bank[b].tag[w]
      end
  end end;

invariant "a slot and its way belong together"
  forall b: bank_t do forall s: slot_t do
    !checked(b) | bank[b].slot[s].state = SLOT_FREE
    | (bank[b].pending[bank[b].slot[s].way] & bank[b].tag[bank[b].slot[s].way] = bank[b].slot[s].line)
  end end;

invariant "a slot has one tracker entry"
  forall e0: entry_t do forall e1: entry_t do
    e0 = e1 | tracker[e0].state = ENTRY_FREE | tracker[e1].state = ENTRY_FREE
    | tracker[e0].bank != tracker[e1].bank | tracker[e0].slot != tracker[e1].slot
  end end;

invariant "a tracker entry owns a sent slot of its line"
  forall e: entry_t do
    tracker[e].state = ENTRY_FREE
    | (bank[tracker[e].bank].slot[tracker[e].slot].state = SENT
       & bank[tracker[e].bank].slot[tracker[e].slot].line = tracker[e].line)
  end;

invariant "a sent slot is owned by an entry or a fill"
  forall b: bank_t do forall s: slot_t do
    !checked(b) | bank[b].slot[s].state != SENT
    | (exists e: entry_t do
         tracker[e].state != ENTRY_FREE & tracker[e].slot = s
         & (tracker[e].bank = b | (lockstep & b = 1 & tracker[e].bank = 0))
       end)
    | (exists i: fill_pos_t do i < bank[b].fills & bank[b].fill[i].slot = s end)
  end end;

invariant "a waiting entry waits on a live slot of its line"
  forall b: bank_t do forall i: pos_t do
    !checked(b) | i >= bank[b].count | bank[b].queue[i].state = PRESENT
    | (bank[b].slot[bank[b].queue[i].slot].state != SLOT_FREE
       & bank[b].slot[bank[b].queue[i].slot].line = bank[b].queue[i].line)
  end end;

invariant "only bank 0 sends misses in lockstep"
  forall e: entry_t do
    tracker[e].state = ENTRY_FREE | !lockstep | tracker[e].bank = 0
  end;

-- Progress

liveness "every request returns or is discarded and every flush ends"
  flush = FLUSH_IDLE & tracker_empty()
  & forall b: bank_t do idle(b) & bank[b].fills = 0 end;
