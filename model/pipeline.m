-- Bank lookup pipeline, cycle by cycle

const
  WAYS: 2;
  SLOTS: 2;
  LINES: 2;
  CHUNKS: 2;
  DEPTH: 3;
  SKID: 2;

  -- Each switch below set to false undoes one rule, so that a run shows the check that catches it.
  HOLD_ON_STALE_TAG: true;
  HOLD_ON_FILL: true;
  HOLD_ON_TAG_WRITE: true;
  FILL_SERVES_S3: true;
  FILL_HAS_PRIORITY: true;

type
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  chunk_t: 0..CHUNKS-1;
  pos_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  skid_pos_t: 0..SKID-1;
  skid_count_t: 0..SKID;
  seq_t: 0..DEPTH+1;

  word_r: record
    line: line_t;
    chunk: chunk_t;
  end;

  request_r: record
    valid: boolean;
    line: line_t;
    chunk: chunk_t;
    seq: seq_t;
  end;

  slot_state_t: enum { SLOT_FREE, TO_SEND, SENT };
  slot_r: record
    state: slot_state_t;
    way: way_t;
    line: line_t;
    filling: boolean;
  end;

  s3_kind_t: enum { S3_HIT, S3_WAIT };
  s3_r: record
    valid: boolean;
    kind: s3_kind_t;
    line: line_t;
    chunk: chunk_t;
    seq: seq_t;
    way: way_t;
    slot: slot_t;
    alloc: boolean;
  end;

  entry_state_t: enum { PRESENT, WAITING };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    chunk: chunk_t;
    seq: seq_t;
    slot: slot_t;
    data: word_r;
    err: boolean;
  end;

  return_r: record
    valid: boolean;
    line: line_t;
    chunk: chunk_t;
    seq: seq_t;
    data: word_r;
    err: boolean;
  end;

  fill_r: record
    valid: boolean;
    slot: slot_t;
    err: boolean;
    line: line_t;
  end;

  offer_r: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- tag SRAMs and their outputs
  tag: array [way_t] of line_t;
  tag_out: array [way_t] of line_t;
  tag_out_valid: boolean;

  -- data SRAMs, one word per chunk address, and their outputs
  data: array [way_t] of array [chunk_t] of word_r;
  data_out: array [way_t] of word_r;
  data_out_valid: boolean;

  -- flops
  valid: array [way_t] of boolean;
  pending: array [way_t] of boolean;
  plru: way_t;
  slot: array [slot_t] of slot_r;

  -- pipeline
  port: request_r;
  skid: array [skid_pos_t] of request_r;
  skid_count: skid_count_t;
  s2: request_r;
  s3: s3_r;
  queue: array [pos_t] of entry_r;
  count: count_t;
  ret: return_r;
  fill_in: fill_r;
  offer: offer_r;
  ready: boolean;

  -- checker: the line filled in the previous cycle
  filled: fill_r;

  -- checker: sequence number of the next request, relative to the oldest one not returned
  issued: seq_t;

-- Queries

function in_bank(): 0..DEPTH+SKID+3;
var n: 0..DEPTH+SKID+3;
begin
  n := count + skid_count;
  if port.valid then n := n + 1; end;
  if s2.valid then n := n + 1; end;
  if s3.valid then n := n + 1; end;
  return n;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do slot[s].state = SLOT_FREE end;
end;

function all_pending(): boolean;
begin
  return forall w: way_t do pending[w] end;
end;

function s2_held(): boolean;
begin
  return (HOLD_ON_STALE_TAG & !tag_out_valid)
       | (HOLD_ON_FILL & fill_in.valid & (FILL_HAS_PRIORITY | !s2.valid))
       | !slot_free()
       | all_pending()
       | (HOLD_ON_TAG_WRITE & s3.valid & s3.alloc);
end;

function rotate(k: way_t; c: chunk_t): way_t;
begin
  -- SRAM k holds chunk c of way (k - c) mod WAYS
  return (k + WAYS - c) % WAYS;
end;

procedure touch(w: way_t);
begin
  if w = 0 then plru := 1; else plru := 0; end;
end;

procedure renumber();
begin
  -- the oldest request has left, so every sequence number moves down by one
  if port.valid then port.seq := port.seq - 1; end;
  for i: skid_pos_t do
    if i < skid_count then skid[i].seq := skid[i].seq - 1; end;
  end;
  if s2.valid then s2.seq := s2.seq - 1; end;
  if s3.valid then s3.seq := s3.seq - 1; end;
  for i: pos_t do
    if i < count then queue[i].seq := queue[i].seq - 1; end;
  end;
  issued := issued - 1;
end;

startstate "reset"
begin
  undefine tag;
  undefine tag_out;
  tag_out_valid := false;
  undefine data;
  undefine data_out;
  data_out_valid := false;
  for w: way_t do
    valid[w] := false;
    pending[w] := false;
  end;
  plru := 0;
  undefine slot;
  for s: slot_t do
    slot[s].state := SLOT_FREE;
  end;
  undefine port;
  port.valid := false;
  undefine skid;
  skid_count := 0;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine queue;
  count := 0;
  undefine ret;
  ret.valid := false;
  undefine fill_in;
  fill_in.valid := false;
  undefine offer;
  offer.valid := false;
  ready := true;
  issued := 0;
  undefine filled;
  filled.valid := false;
end;

-- One core clock cycle. The inputs are a request at the port (0 for none), the miss grant and a fill
-- at the pins (0 for none).

ruleset req: 0..LINES*CHUNKS; grant: boolean; fill: 0..2*SLOTS do
  rule "cycle"
    (req = 0 | ready)
    & (!grant | offer.valid)
    & (fill = 0
       | (slot[(fill - 1) / 2].state = SENT & !slot[(fill - 1) / 2].filling
          & (FILL_HAS_PRIORITY | !fill_in.valid)))
  ==>
  var
    next_s2: request_r;
    next_s3: s3_r;
    entry: entry_r;
    hold: boolean;
    advance: boolean;
    tag_write: boolean;
    tag_read: boolean;
    read_source: 0..3;
    hit: boolean;
    way: way_t;
    victim: way_t;
    free: slot_t;
    found: boolean;
    word: word_r;
    fill_cycle: boolean;
    filled_slot: slot_t;
    filled_way: way_t;
    head_leaves: boolean;
    appended: boolean;
    taken: boolean;
    total: 0..DEPTH+SKID+4;
  begin
    -- return register holds one return for one cycle
    if ret.valid then
      undefine ret;
      ret.valid := false;
    end;

    -- S2 hold and tag SRAM address
    fill_cycle := fill_in.valid & (FILL_HAS_PRIORITY | !s2.valid);
    tag_write := s3.valid & s3.alloc;
    hold := s2.valid & s2_held();
    advance := s2.valid & !hold;
    if tag_write then
      read_source := 0;
    elsif hold then
      read_source := 1;
    elsif skid_count > 0 then
      read_source := 2;
    elsif port.valid then
      read_source := 3;
    else
      read_source := 0;
    end;
    tag_read := !tag_write & read_source != 0;

    -- S2 lookup
    undefine next_s3;
    next_s3.valid := false;
    if advance then
      assert tag_out_valid "S2 uses a stale tag output";
      hit := false;
      for w: way_t do
        if valid[w] | pending[w] then
          if tag_out[w] = s2.line then
            assert !hit "line in two ways at the lookup";
            hit := true;
            way := w;
          end;
        end;
      end;

      next_s3.valid := true;
      next_s3.line := s2.line;
      next_s3.chunk := s2.chunk;
      next_s3.seq := s2.seq;
      next_s3.alloc := false;
      if hit & valid[way] then
        touch(way);
        next_s3.kind := S3_HIT;
        next_s3.way := way;
      elsif hit then
        touch(way);
        found := false;
        for s: slot_t do
          if slot[s].state != SLOT_FREE & !found then
            if slot[s].way = way then
              found := true;
              next_s3.slot := s;
            end;
          end;
        end;
        assert found "pending way without a slot";
        next_s3.kind := S3_WAIT;
      else
        if !pending[plru] then victim := plru; else victim := 1 - plru; end;
        assert !pending[victim] "victim is pending";
        found := false;
        for s: slot_t do
          if slot[s].state = SLOT_FREE & !found then
            found := true;
            free := s;
          end;
        end;
        assert found "miss without a free slot";
        valid[victim] := false;
        pending[victim] := true;
        touch(victim);
        slot[free].state := TO_SEND;
        slot[free].way := victim;
        slot[free].line := s2.line;
        slot[free].filling := false;
        next_s3.kind := S3_WAIT;
        next_s3.slot := free;
        next_s3.way := victim;
        next_s3.alloc := true;
      end;
    end;

    -- S3 writes the return register or the queue tail
    head_leaves := count > 0 & queue[0].state = PRESENT;
    appended := false;
    if s3.valid then
      undefine entry;
      entry.line := s3.line;
      entry.chunk := s3.chunk;
      entry.seq := s3.seq;
      if s3.kind = S3_HIT then
        assert data_out_valid "S3 uses a stale data output";
        word := data_out[(s3.way + s3.chunk) % WAYS];
        entry.state := PRESENT;
        entry.data := word;
        entry.err := false;
      else
        entry.state := WAITING;
        entry.slot := s3.slot;
      end;

      if entry.state = PRESENT & count = 0 then
        ret.valid := true;
        ret.line := entry.line;
        ret.chunk := entry.chunk;
        ret.seq := entry.seq;
        ret.data := entry.data;
        ret.err := entry.err;
      else
        assert count < DEPTH "queue overflow";
        queue[count] := entry;
        count := count + 1;
        appended := true;
      end;
    end;

    -- head leaves into the return register
    if head_leaves then
      assert !ret.valid "two returns in one cycle";
      ret.valid := true;
      ret.line := queue[0].line;
      ret.chunk := queue[0].chunk;
      ret.seq := queue[0].seq;
      ret.data := queue[0].data;
      ret.err := queue[0].err;
      for i: pos_t do
        if i + 1 < count then queue[i] := queue[i + 1]; end;
      end;
      count := count - 1;
      undefine queue[count];
    end;

    -- fill cycle writes the line and serves the waiting entries
    if fill_cycle then
      filled_slot := fill_in.slot;
      assert slot[filled_slot].state = SENT "fill for a slot that did not ask";
      filled_way := slot[filled_slot].way;
      assert slot[filled_slot].line = fill_in.line "fill of another line";
      for k: way_t do
        for c: chunk_t do
          if rotate(k, c) = filled_way then
            data[k][c].line := fill_in.line;
            data[k][c].chunk := c;
          end;
        end;
      end;
      pending[filled_way] := false;
      valid[filled_way] := !fill_in.err;
      undefine slot[filled_slot];
      slot[filled_slot].state := SLOT_FREE;
      for i: pos_t do
        if i < count & (FILL_SERVES_S3 | !(appended & i = count - 1)) then
          if queue[i].state = WAITING & queue[i].slot = filled_slot then
            queue[i].state := PRESENT;
            queue[i].data.line := fill_in.line;
            queue[i].data.chunk := queue[i].chunk;
            queue[i].err := fill_in.err;
            undefine queue[i].slot;
          end;
        end;
      end;
    end;

    -- tag SRAM write at e3, or read for S2
    if tag_write then
      tag[s3.way] := s3.line;
      undefine tag_out;
      tag_out_valid := false;
    elsif tag_read then
      tag_out := tag;
      tag_out_valid := true;
    else
      undefine tag_out;
      tag_out_valid := false;
    end;

    -- data SRAMs are read when S2 advances and no fill writes
    if advance & !fill_cycle then
      for k: way_t do
        data_out[k] := data[k][s2.chunk];
      end;
      data_out_valid := true;
    else
      undefine data_out;
      data_out_valid := false;
    end;

    -- S3 register
    s3 := next_s3;

    -- S2 takes the request whose set was read, else the port request goes to the skid
    undefine next_s2;
    next_s2.valid := false;
    if hold then
      next_s2 := s2;
    end;
    if read_source = 2 & tag_read & !hold then
      next_s2 := skid[0];
      for i: skid_pos_t do
        if i + 1 < skid_count then skid[i] := skid[i + 1]; end;
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    end;
    if port.valid then
      if read_source = 3 & tag_read & !hold then
        next_s2 := port;
      else
        assert skid_count < SKID "skid overflow";
        skid[skid_count] := port;
        skid_count := skid_count + 1;
      end;
    end;
    s2 := next_s2;

    -- miss offer, taken when granted
    taken := offer.valid & grant;
    if taken then
      assert slot[offer.slot].state = TO_SEND "offered slot is not a miss to send";
      slot[offer.slot].state := SENT;
    end;
    found := false;
    for s: slot_t do
      if slot[s].state = TO_SEND & !found then
        found := true;
        free := s;
      end;
    end;
    undefine offer;
    offer.valid := found;
    if found then offer.slot := free; end;

    -- fill input register, kept only when the lookup took the data SRAMs
    undefine filled;
    filled.valid := false;
    if fill_cycle then
      filled := fill_in;
    end;
    if !fill_in.valid | fill_cycle then
      undefine fill_in;
      fill_in.valid := false;
    end;
    if fill != 0 then
      fill_in.valid := true;
      fill_in.slot := (fill - 1) / 2;
      fill_in.err := (fill - 1) % 2 = 1;
      fill_in.line := slot[fill_in.slot].line;
      slot[fill_in.slot].filling := true;
    end;

    -- port register
    undefine port;
    port.valid := req != 0;
    if req != 0 then
      port.line := (req - 1) / CHUNKS;
      port.chunk := (req - 1) % CHUNKS;
      port.seq := issued;
      issued := issued + 1;
    end;

    -- check the return and renumber
    if ret.valid then
      assert ret.seq = 0 "return out of request order";
      assert ret.err | (ret.data.line = ret.line & ret.data.chunk = ret.chunk)
        "return carries another chunk";
      renumber();
    end;

    -- credit ready counts a request that may be accepted this cycle
    total := count + skid_count;
    if s2.valid then total := total + 1; end;
    if s3.valid then total := total + 1; end;
    if ready then total := total + 1; end;
    ready := skid_count = 0 & total + 1 <= DEPTH;
  end;
end;

-- Ownership and freshness

-- The tag of a way allocated in S3 is written at the end of the cycle.
function way_tag(w: way_t): line_t;
begin
  if s3.valid & s3.alloc & s3.way = w then
    return s3.line;
  end;
  return tag[w];
end;

invariant "a line is in one way at most"
  forall w0: way_t do forall w1: way_t do
    w0 = w1 | !(valid[w0] | pending[w0]) | !(valid[w1] | pending[w1])
    | way_tag(w0) != way_tag(w1)
  end end;

invariant "a valid way holds its own line"
  forall w: way_t do forall c: chunk_t do
    !valid[w]
    | (data[(w + c) % WAYS][c].line = tag[w] & data[(w + c) % WAYS][c].chunk = c)
  end end;

invariant "a pending way has one live slot"
  forall w: way_t do
    !pending[w] | exists s: slot_t do slot[s].state != SLOT_FREE & slot[s].way = w end
  end;

invariant "a waiting entry waits on a live slot of its line"
  forall i: pos_t do
    i >= count | queue[i].state = PRESENT
    | (slot[queue[i].slot].state != SLOT_FREE & slot[queue[i].slot].line = queue[i].line)
  end;

invariant "S3 waits on a live slot of its line"
  !s3.valid | s3.kind = S3_HIT
  | (slot[s3.slot].state != SLOT_FREE & slot[s3.slot].line = s3.line);

invariant "at most the queue depth in the bank"
  in_bank() <= DEPTH;

-- Cases that must be reached

cover "lookup held with all ways pending" s2.valid & all_pending();
cover "lookup held with no free slot" s2.valid & !slot_free();
cover "lookup held with a stale tag output" s2.valid & !tag_out_valid;
cover "lookup of the set whose tag is written" s2.valid & s3.valid & s3.alloc;
cover "lookup meets the fill of its line" s2.valid & fill_in.valid & fill_in.line = s2.line;
cover "lookup one cycle before the fill of its line"
  s3.valid & s3.kind = S3_WAIT & fill_in.valid & fill_in.slot = s3.slot;
cover "lookup right after the fill of its line" s2.valid & filled.valid & filled.line = s2.line;
cover "fill with an error" filled.valid & filled.err;
cover "request in the skid" skid_count > 0;
cover "queue full" count = DEPTH;

-- Progress

liveness "every request returns"
  in_bank() = 0;
