-- ============================================================================
-- ece_pipeline.m
-- Sequencer and slice pipeline cycle model
-- ============================================================================
--
-- One slice, two stripes, NUM_SLOTS slots (one and two are run), chunks of
-- two beats and a beat of one bit, stepped one clock at a time. Cycle T is
-- the cycle in which an operation reaches the slice's control ports; the
-- fixed bus stages ahead of it are the same for every operation and are
-- left out. The release comes RELEASE_CYCLES after the last beat's
-- operation, which is tighter than the design's count from acceptance. The
-- service window is two cycles and the flush FIFO two beats. Every delta is
-- zero except at most one, as in the message model. Reset, drain, ENABLE,
-- epochs, tags and completions are left to the message model, and the load
-- and flush ports answer in any cycle. With two stripes two slots never
-- evict, so the deadlock check is made at one slot.

const
  NUM_SLOTS      : 2;
  NUM_STRIPES    : 2;
  BEATS          : 2;
  VERSIONS       : 2;
  RELEASE_CYCLES : 4;
  WINDOW         : 2;
  FLUSH_DEPTH    : 2;
  DEADLOCK_CHECK : 1;

type
  stripe_t  : scalarset(NUM_STRIPES);
  slot_t    : scalarset(NUM_SLOTS);
  beat_t    : 0..BEATS-1;
  version_t : 0..VERSIONS-1;
  chunk_t   : array[beat_t] of boolean;
  op_t      : enum { OP_NONE, OP_UPDATE, OP_READ, OP_CLEAR };
  state_t   : enum { FREE, RESIDENT, FLUSHING };
  kind_t    : enum { KIND_PARITY, KIND_RECORD };

  entry_t : record
    state      : state_t;
    stripe     : stripe_t;
    expected   : version_t;
    has_record : boolean;
    cleared    : boolean;
    loaded     : 0..BEATS;
    merged     : 0..BEATS;
    dirty      : boolean;
    release    : 0..RELEASE_CYCLES;
    flush_pos  : 0..BEATS+2;
  end;

  -- slice pipeline register
  stage_t : record
    op    : op_t;
    slot  : slot_t;
    beat  : beat_t;
    delta : boolean;
    data  : boolean;
    valid : boolean;
  end;

  flush_t : record
    stripe  : stripe_t;
    kind    : kind_t;
    beat    : beat_t;
    data    : boolean;
    version : version_t;
  end;

var
  phase        : 0..1;
  dir          : array[slot_t] of entry_t;

  -- hold stage
  hold_full    : boolean;
  hold_first   : boolean;
  hold_stripe  : stripe_t;
  hold_version : version_t;
  hold_delta   : boolean;
  window       : 0..WINDOW;
  open_full    : boolean;
  open_granted : boolean;
  open_slot    : slot_t;

  -- load order, merge buffer, flush FIFO
  load_order   : array[0..NUM_SLOTS-1] of slot_t;
  load_cnt     : 0..NUM_SLOTS;
  merge_full   : boolean;
  merge_slot   : slot_t;
  merge_beat   : beat_t;
  merge_data   : boolean;
  flush        : array[0..FLUSH_DEPTH-1] of flush_t;
  flush_cnt    : 0..FLUSH_DEPTH;

  -- slice
  sram         : array[slot_t] of chunk_t;
  valid        : array[slot_t] of chunk_t;
  p1           : stage_t;
  p2           : stage_t;
  p3           : stage_t;
  p4           : stage_t;

  -- DRAM, host and reference
  dram         : array[stripe_t] of chunk_t;
  dram_record  : array[stripe_t] of version_t;
  host_second  : boolean;
  marked       : boolean;
  ref          : array[stripe_t] of chunk_t;
  ref_version  : array[stripe_t] of version_t;

-- ----------------------------------------------------------------------------
-- Directory queries
-- ----------------------------------------------------------------------------

function resident(t : stripe_t) : boolean;
begin
  return exists s : slot_t do dir[s].state != FREE & dir[s].stripe = t end;
end;

function unreleased(s : slot_t) : boolean;
begin
  return dir[s].release > 0 | (open_full & open_granted & open_slot = s);
end;

function merged_all(s : slot_t) : boolean;
begin
  return dir[s].has_record & dir[s].merged = BEATS;
end;

function clean_free(s : slot_t) : boolean;
begin
  return dir[s].state = FREE
       | (dir[s].state = RESIDENT & !dir[s].dirty & merged_all(s) & !unreleased(s));
end;

function releasable(s : slot_t) : boolean;
begin
  return dir[s].state = RESIDENT & dir[s].dirty & merged_all(s) & !unreleased(s);
end;

function reads_in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if p1.op = OP_READ then n := n + 1; end;
  if p2.op = OP_READ then n := n + 1; end;
  if p3.op = OP_READ then n := n + 1; end;
  if p4.op = OP_READ then n := n + 1; end;
  return n;
end;

-- service work that can go in this cycle
function can_clear(s : slot_t) : boolean;
begin
  return dir[s].state = RESIDENT & !dir[s].cleared;
end;

function can_merge() : boolean;
begin
  return merge_full & merge_beat = phase;
end;

function can_read(s : slot_t) : boolean;
begin
  return dir[s].state = FLUSHING & dir[s].flush_pos < BEATS
       & dir[s].flush_pos = phase
       & flush_cnt + reads_in_flight() < FLUSH_DEPTH;
end;

function service_conflict() : boolean;
var n : 0..3;
begin
  n := 0;
  if can_merge() then n := n + 1; end;
  if exists s : slot_t do can_clear(s) end then n := n + 1; end;
  if exists s : slot_t do can_read(s) end then n := n + 1; end;
  return n > 1;
end;

function service_pending() : boolean;
begin
  return merge_full
       | (exists s : slot_t do
            (dir[s].state = RESIDENT & !dir[s].cleared)
            | (dir[s].state = FLUSHING & dir[s].flush_pos < BEATS) end);
end;

function pipe_empty() : boolean;
begin
  return p1.op = OP_NONE & p2.op = OP_NONE & p3.op = OP_NONE & p4.op = OP_NONE;
end;

procedure free_slot(s : slot_t);
begin
  dir[s].state := FREE;
  undefine dir[s].stripe;
  undefine dir[s].expected;
  undefine dir[s].has_record;
  undefine dir[s].cleared;
  undefine dir[s].loaded;
  undefine dir[s].merged;
  undefine dir[s].dirty;
  undefine dir[s].release;
  undefine dir[s].flush_pos;
end;

procedure clear_stage(var p : stage_t);
begin
  undefine p;
  p.op := OP_NONE;
end;

procedure empty_hold();
begin
  hold_full := false;
  undefine hold_first;
  undefine hold_stripe;
  undefine hold_version;
  undefine hold_delta;
end;

startstate "reset"
begin
  phase := 0;
  for s : slot_t do
    free_slot(s);
    for b : beat_t do
      sram[s][b]  := false;
      valid[s][b] := false;
    end;
  end;
  empty_hold();
  window    := 0;
  open_full := false;
  undefine open_granted;
  undefine open_slot;
  undefine load_order;
  load_cnt   := 0;
  merge_full := false;
  undefine merge_slot;
  undefine merge_beat;
  undefine merge_data;
  undefine flush;
  flush_cnt := 0;
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  clear_stage(p4);
  for t : stripe_t do
    for b : beat_t do
      dram[t][b] := false;
      ref[t][b]  := false;
    end;
    dram_record[t] := 0;
    ref_version[t] := 0;
  end;
  host_second := false;
  marked      := false;
end;

-- ----------------------------------------------------------------------------
-- Slice pipeline, one clock edge
-- ----------------------------------------------------------------------------

procedure slice_clock(op : op_t; var s : slot_t; var b : beat_t; var d : boolean);
var next2 : stage_t;
    next3 : stage_t;
    next4 : stage_t;
begin
  -- write register to SRAM, read data to the flush FIFO
  if p4.op = OP_UPDATE then
    assert p1.op = OP_NONE | p1.op = OP_CLEAR | p1.beat != p4.beat "bank read and write in one cycle";
  end;

  -- old parity: forward from the write register at distance 2
  clear_stage(next3);
  if p2.op = OP_UPDATE | p2.op = OP_READ then
    next3 := p2;
    if p4.op = OP_UPDATE & p4.slot = p2.slot & p4.beat = p2.beat then
      next3.data := p4.data;
    elsif p2.valid then
      next3.data := p2.data;
    else
      next3.data := false;
    end;
  end;

  -- write register
  clear_stage(next4);
  if p3.op = OP_UPDATE then
    next4      := p3;
    next4.data := p3.data != p3.delta;
  elsif p3.op = OP_READ then
    next4 := p3;
  end;

  -- SRAM and valid bit read
  clear_stage(next2);
  if p1.op = OP_UPDATE | p1.op = OP_READ then
    next2       := p1;
    next2.data  := sram[p1.slot][p1.beat];
    next2.valid := valid[p1.slot][p1.beat];
  end;

  if p4.op = OP_UPDATE then
    sram[p4.slot][p4.beat] := p4.data;
  elsif p4.op = OP_READ then
    assert flush_cnt < FLUSH_DEPTH "flush FIFO overflow";
    assert dir[p4.slot].state = FLUSHING "read data of a slot that is not flushing";
    assert p4.data = ref[dir[p4.slot].stripe][p4.beat] "flush data";
    flush[flush_cnt].stripe := dir[p4.slot].stripe;
    flush[flush_cnt].kind   := KIND_PARITY;
    flush[flush_cnt].beat   := p4.beat;
    flush[flush_cnt].data   := p4.data;
    flush_cnt := flush_cnt + 1;
  end;

  if p1.op = OP_UPDATE then
    valid[p1.slot][p1.beat] := true;
  elsif p1.op = OP_CLEAR then
    for c : beat_t do
      valid[p1.slot][c] := false;
    end;
  end;

  p4 := next4;
  p3 := next3;
  p2 := next2;
  clear_stage(p1);
  if op != OP_NONE then
    p1.op   := op;
    p1.slot := s;
  end;
  if op = OP_UPDATE | op = OP_READ then
    p1.beat := b;
  end;
  if op = OP_UPDATE then
    p1.delta := d;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock
-- ----------------------------------------------------------------------------
-- host   0 gap, 1 beat with zero delta, 2 beat with the marked delta
-- svc    0 merge, 1 clear, 2 read (service choice when several can go)
-- load   a load beat arrives
-- accept the controller accepts the flush FIFO head

ruleset host : 0..2; t : stripe_t; v : version_t; svc : 0..2; load : boolean;
        accept : boolean do
  rule "clock"
    (host != 2 | !marked)
    & (host != 0 & !host_second | v = 0)
    & (svc = 0 | service_conflict())
    & (!load | load_cnt > 0)
    & (!accept | flush_cnt > 0)
  ==>
  var op    : op_t;
      slot  : slot_t;
      beat  : beat_t;
      delta : boolean;
      hit   : boolean;
      s     : slot_t;
      c     : slot_t;
      pick  : slot_t;
      found : boolean;
  begin
    op := OP_NONE;
    undefine slot;
    undefine beat;
    undefine delta;

    -- release countdown
    for u : slot_t do
      if dir[u].state != FREE then
        if dir[u].release > 0 then
          dir[u].release := dir[u].release - 1;
        end;
      end;
    end;

    -- hold stage: later beat of the open chunk
    if hold_full & !hold_first then
      assert open_full "beat without an open chunk";
      if !open_granted then
        open_full := false;
        undefine open_granted;
        empty_hold();
      elsif phase = 1 then
        op    := OP_UPDATE;
        slot  := open_slot;
        beat  := 1;
        delta := hold_delta;
        ref[dir[open_slot].stripe][1] := ref[dir[open_slot].stripe][1] != hold_delta;
        dir[open_slot].release := RELEASE_CYCLES;
        open_full := false;
        undefine open_granted;
        undefine open_slot;
        empty_hold();
      end;

    -- hold stage: first beat
    elsif hold_full then
      assert !open_full "first beat while a chunk is open";
      hit := false;
      for u : slot_t do
        if dir[u].state != FREE & dir[u].stripe = hold_stripe then
          hit := true;
          s   := u;
        end;
      end;
      if !hit then
        found := false;
        for u : slot_t do
          if !found & clean_free(u) then
            found := true;
            pick  := u;
          end;
        end;
        if found then
          free_slot(pick);
          dir[pick].state      := RESIDENT;
          dir[pick].stripe     := hold_stripe;
          dir[pick].has_record := false;
          dir[pick].cleared    := false;
          dir[pick].loaded     := 0;
          dir[pick].merged     := 0;
          dir[pick].dirty      := false;
          dir[pick].release    := 0;
          load_order[load_cnt] := pick;
          load_cnt := load_cnt + 1;
        end;
      elsif dir[s].state = RESIDENT & dir[s].has_record & dir[s].cleared then
        if service_pending() & window < WINDOW then
          window := window + 1;
        elsif hold_version != dir[s].expected then
          assert hold_version != ref_version[hold_stripe] "version order";
          window       := 0;
          open_full    := true;
          open_granted := false;
          empty_hold();
        elsif phase = 0 then
          assert hold_version = ref_version[hold_stripe] "version order";
          dir[s].expected          := (dir[s].expected + 1) % VERSIONS;
          ref_version[hold_stripe] := (ref_version[hold_stripe] + 1) % VERSIONS;
          dir[s].dirty             := true;
          ref[hold_stripe][0]      := ref[hold_stripe][0] != hold_delta;
          op           := OP_UPDATE;
          slot         := s;
          beat         := 0;
          delta        := hold_delta;
          window       := 0;
          open_full    := true;
          open_granted := true;
          open_slot    := s;
          empty_hold();
        end;
      end;
    end;

    -- service work in a cycle without an ingress operation
    if op = OP_NONE then
      if can_merge()
         & (svc = 0 | !exists u : slot_t do can_clear(u) | can_read(u) end) then
        assert dir[merge_slot].state = RESIDENT & dir[merge_slot].merged = merge_beat
             "merge into a slot that does not expect it";
        op    := OP_UPDATE;
        slot  := merge_slot;
        beat  := merge_beat;
        delta := merge_data;
        dir[merge_slot].merged := dir[merge_slot].merged + 1;
        merge_full := false;
        undefine merge_slot;
        undefine merge_beat;
        undefine merge_data;
      elsif (exists u : slot_t do can_clear(u) end)
            & (svc = 1 | !(can_merge() | exists u : slot_t do can_read(u) end)) then
        for u : slot_t do
          if can_clear(u) then
            pick := u;
          end;
        end;
        op   := OP_CLEAR;
        slot := pick;
        dir[pick].cleared := true;
      else
        for u : slot_t do
          if op = OP_NONE & can_read(u) then
            assert !unreleased(u) & merged_all(u) "read of an unreleased or unmerged slot";
            op   := OP_READ;
            slot := u;
            beat := dir[u].flush_pos;
            dir[u].flush_pos := dir[u].flush_pos + 1;
          end;
        end;
      end;
    end;

    -- flush record beat after the slot's read data
    for u : slot_t do
      if dir[u].state = FLUSHING then
        if dir[u].flush_pos = BEATS & op != OP_READ & reads_in_flight() = 0
           & flush_cnt < FLUSH_DEPTH then
          flush[flush_cnt].stripe  := dir[u].stripe;
          flush[flush_cnt].kind    := KIND_RECORD;
          flush[flush_cnt].version := dir[u].expected;
          flush_cnt := flush_cnt + 1;
          dir[u].flush_pos := BEATS + 1;
        end;
      end;
    end;

    -- controller accepts a flush beat
    if accept & flush_cnt > 0 then
      if flush[0].kind = KIND_PARITY then
        dram[flush[0].stripe][flush[0].beat] := flush[0].data;
      else
        dram_record[flush[0].stripe] := flush[0].version;
        for u : slot_t do
          if dir[u].state = FLUSHING then
            assert dir[u].stripe = flush[0].stripe & dir[u].flush_pos = BEATS + 1
                 "record beat of another slot";
            free_slot(u);
          end;
        end;
      end;
      for i : 0..FLUSH_DEPTH-1 do
        if i + 1 < flush_cnt then
          flush[i] := flush[i + 1];
        else
          undefine flush[i];
        end;
      end;
      flush_cnt := flush_cnt - 1;
    end;

    -- load data in request order
    if load & load_cnt > 0 then
      c := load_order[0];
      if !dir[c].cleared then
        -- requests of a slot go out after its CLEAR
      elsif !dir[c].has_record then
        dir[c].has_record := true;
        dir[c].expected   := dram_record[dir[c].stripe];
      elsif !merge_full then
        merge_full := true;
        merge_slot := c;
        merge_beat := dir[c].loaded;
        merge_data := dram[dir[c].stripe][dir[c].loaded];
        dir[c].loaded := dir[c].loaded + 1;
        if dir[c].loaded = BEATS then
          for i : 0..NUM_SLOTS-1 do
            if i + 1 < load_cnt then
              load_order[i] := load_order[i + 1];
            else
              undefine load_order[i];
            end;
          end;
          load_cnt := load_cnt - 1;
        end;
      end;
    end;

    -- flush start, one flush at a time
    if !(exists u : slot_t do dir[u].state = FLUSHING end)
       & !(exists u : slot_t do clean_free(u) end) then
      found := false;
      for u : slot_t do
        if !found & releasable(u) then
          found := true;
          dir[u].state     := FLUSHING;
          dir[u].flush_pos := 0;
        end;
      end;
    end;

    -- ingress port
    if !hold_full & host != 0 then
      hold_full  := true;
      hold_first := !host_second;
      hold_delta := host = 2;
      if !host_second then
        hold_stripe  := t;
        hold_version := v;
      end;
      marked      := marked | host = 2;
      host_second := !host_second;
    end;

    slice_clock(op, slot, beat, delta);
    phase := 1 - phase;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one slot a stripe"
  forall s : slot_t do forall u : slot_t do
    (s != u & dir[s].state != FREE & dir[u].state != FREE) -> dir[s].stripe != dir[u].stripe
  end end;

invariant "parity data"
  forall t : stripe_t do
    (!resident(t) -> (dram[t] = ref[t] & dram_record[t] = ref_version[t]))
    & (pipe_empty() ->
       forall s : slot_t do
         (dir[s].state = RESIDENT & dir[s].stripe = t & dir[s].cleared) ->
           forall b : beat_t do
             (b < dir[s].merged -> (valid[s][b] & sram[s][b]) = ref[t][b])
             & (b >= dir[s].merged -> ((valid[s][b] & sram[s][b]) != dram[t][b]) = ref[t][b])
           end
       end)
  end;

liveness "hold stage empties"
  DEADLOCK_CHECK = 0 | !hold_full;
