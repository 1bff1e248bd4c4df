-- ============================================================================
-- ece_messages.m
-- Parity buffer message model
-- ============================================================================
--
-- One parity slice, two stripes, NUM_SLOTS slots (one and two are run),
-- chunks of two beats and a beat of one bit. Deltas, merges and flush reads
-- take effect when their message is accepted, so the pipeline timing, the
-- parity rule and the service window are left to the pipeline model. Every
-- delta is zero except at most one, which is enough because the datapath
-- only XORs and copies data. Versions are compared modulo two and epochs
-- count modulo two. The merge buffer holds one beat, the controller two
-- requests and the flush FIFO two beats. Completion order is the order of
-- one FIFO and carries no tag here. The flush victim is any
-- releasable slot, and loads return at any time. APB transfers, BIST and
-- the schedule are left out. Software rebuilds the parity and record of
-- the stripes open at a core reset at once, and writes an epoch only when
-- the controller holds no request of that epoch.

const
  NUM_SLOTS    : 2;
  NUM_STRIPES  : 2;
  BEATS        : 2;
  VERSIONS     : 2;
  EPOCHS       : 2;
  CPL_ENTRIES  : 2;
  LOAD_DEPTH   : 4;
  CTRL_DEPTH   : 2;
  FLUSH_DEPTH  : 2;
  MERGE_DEPTH  : 1;

type
  stripe_t   : scalarset(NUM_STRIPES);
  slot_t     : scalarset(NUM_SLOTS);
  beat_t     : 0..BEATS-1;
  version_t  : 0..VERSIONS-1;
  epoch_t    : 0..EPOCHS-1;
  chunk_t    : array[beat_t] of boolean;
  kind_t     : enum { KIND_RECORD, KIND_PARITY };
  state_t    : enum { FREE, RESIDENT, FLUSHING };

  entry_t : record
    state      : state_t;
    stripe     : stripe_t;
    expected   : version_t;
    has_record : boolean;
    merged     : 0..BEATS;
    dirty      : boolean;
    unreleased : 0..CPL_ENTRIES;
    flush_pos  : 0..BEATS+1;
  end;

  load_t : record
    slot   : slot_t;
    kind   : kind_t;
    issued : boolean;
    beats  : 0..BEATS;
  end;

  request_t : record
    epoch   : epoch_t;
    slot    : slot_t;
    kind    : kind_t;
    stripe  : stripe_t;
    beats   : 0..BEATS;
  end;

  merge_t : record
    slot : slot_t;
    beat : beat_t;
    data : boolean;
  end;

  flush_t : record
    stripe  : stripe_t;
    kind    : kind_t;
    beat    : beat_t;
    data    : boolean;
    version : version_t;
  end;

  release_t : record
    granted : boolean;
    slot    : slot_t;
  end;

var
  -- engine registers
  enable       : boolean;
  draining     : boolean;
  epoch        : epoch_t;
  dir          : array[slot_t] of entry_t;
  buffer       : array[slot_t] of chunk_t;

  -- hold stage and open chunk
  hold_full    : boolean;
  hold_stripe  : stripe_t;
  hold_version : version_t;
  hold_delta   : boolean;
  open_full    : boolean;
  open_granted : boolean;
  open_slot    : slot_t;

  -- release and completion
  release      : array[0..CPL_ENTRIES-1] of release_t;
  release_cnt  : 0..CPL_ENTRIES;
  cpl          : array[0..CPL_ENTRIES-1] of boolean;
  cpl_cnt      : 0..CPL_ENTRIES;
  cpl_reserved : 0..CPL_ENTRIES;

  -- load list, merge buffer, flush FIFO
  loads        : array[0..LOAD_DEPTH-1] of load_t;
  load_cnt     : 0..LOAD_DEPTH;
  merge        : array[0..MERGE_DEPTH-1] of merge_t;
  merge_cnt    : 0..MERGE_DEPTH;
  flush        : array[0..FLUSH_DEPTH-1] of flush_t;
  flush_cnt    : 0..FLUSH_DEPTH;

  -- DRAM controller
  ctrl         : array[0..CTRL_DEPTH-1] of request_t;
  ctrl_cnt     : 0..CTRL_DEPTH;
  dram         : array[stripe_t] of chunk_t;
  dram_record  : array[stripe_t] of version_t;

  -- host and software
  host_busy    : boolean;
  marked       : boolean;
  sw_epoch     : epoch_t;
  sw_need_epoch: boolean;
  resets_on    : boolean;

  -- reference
  ref          : array[stripe_t] of chunk_t;
  ref_version  : array[stripe_t] of version_t;

-- ----------------------------------------------------------------------------
-- Directory queries
-- ----------------------------------------------------------------------------

function resident(t : stripe_t) : boolean;
begin
  return exists s : slot_t do dir[s].state != FREE & dir[s].stripe = t end;
end;

function loads_of(s : slot_t) : boolean;
begin
  return exists i : 0..LOAD_DEPTH-1 do i < load_cnt & loads[i].slot = s end;
end;

function merged_all(s : slot_t) : boolean;
begin
  return dir[s].has_record & dir[s].merged = BEATS;
end;

function clean_free(s : slot_t) : boolean;
begin
  return dir[s].state = FREE
       | (dir[s].state = RESIDENT & !dir[s].dirty & merged_all(s)
          & dir[s].unreleased = 0);
end;

function any_clean_free() : boolean;
begin
  return exists s : slot_t do clean_free(s) end;
end;

function releasable(s : slot_t) : boolean;
begin
  return dir[s].state = RESIDENT & dir[s].dirty & merged_all(s)
       & dir[s].unreleased = 0;
end;

function flushing() : boolean;
begin
  return exists s : slot_t do dir[s].state = FLUSHING end;
end;

function flush_pending(t : stripe_t) : boolean;
begin
  return (exists s : slot_t do dir[s].state = FLUSHING & dir[s].stripe = t end)
       | (exists i : 0..FLUSH_DEPTH-1 do i < flush_cnt & flush[i].stripe = t end);
end;

procedure free_slot(s : slot_t);
begin
  dir[s].state := FREE;
  undefine dir[s].stripe;
  undefine dir[s].expected;
  undefine dir[s].has_record;
  undefine dir[s].merged;
  undefine dir[s].dirty;
  undefine dir[s].unreleased;
  undefine dir[s].flush_pos;
  undefine buffer[s];
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

procedure core_reset();
begin
  -- software rebuilds the stripes that were open
  for s : slot_t do
    if dir[s].state != FREE then
      dram[dir[s].stripe]        := ref[dir[s].stripe];
      dram_record[dir[s].stripe] := ref_version[dir[s].stripe];
    end;
    free_slot(s);
  end;

  enable       := false;
  draining     := false;
  epoch        := 0;
  hold_full    := false;
  undefine hold_stripe;
  undefine hold_version;
  undefine hold_delta;
  open_full    := false;
  undefine open_granted;
  undefine open_slot;
  undefine release;
  release_cnt  := 0;
  undefine cpl;
  cpl_cnt      := 0;
  cpl_reserved := 0;
  undefine loads;
  load_cnt     := 0;
  undefine merge;
  merge_cnt    := 0;
  undefine flush;
  flush_cnt    := 0;
end;

startstate "power on"
begin
  for s : slot_t do
    dir[s].state := FREE;
  end;
  core_reset();
  undefine ctrl;
  ctrl_cnt := 0;
  for t : stripe_t do
    for b : beat_t do
      dram[t][b] := false;
      ref[t][b]  := false;
    end;
    dram_record[t] := 0;
    ref_version[t] := 0;
  end;
  host_busy     := false;
  marked        := false;
  sw_epoch      := 0;
  sw_need_epoch := false;
  resets_on     := true;
end;

-- ----------------------------------------------------------------------------
-- Software and reset
-- ----------------------------------------------------------------------------

rule "core reset"
  resets_on
==>
begin
  core_reset();
  sw_need_epoch := true;
end;

rule "resets stop"
  resets_on
==>
begin
  resets_on := false;
end;

rule "software writes EPOCH"
  sw_need_epoch
  & !(exists i : 0..CTRL_DEPTH-1 do
        i < ctrl_cnt & ctrl[i].epoch = (sw_epoch + 1) % EPOCHS end)
==>
begin
  sw_epoch      := (sw_epoch + 1) % EPOCHS;
  epoch         := sw_epoch;
  sw_need_epoch := false;
end;

rule "software sets ENABLE"
  !enable & !draining & !sw_need_epoch
==>
begin
  enable := true;
end;

rule "software starts drain"
  enable
==>
begin
  enable   := false;
  draining := true;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

ruleset t : stripe_t; v : version_t; d : boolean do
  rule "host sends first beat"
    !host_busy & !hold_full & enable & (!d | !marked)
  ==>
  begin
    marked       := marked | d;
    assert !open_full "first beat while a chunk is open";
    hold_full    := true;
    hold_stripe  := t;
    hold_version := v;
    hold_delta   := d;
    host_busy    := true;
  end;
end;

ruleset d : boolean do
  rule "host sends last beat"
    host_busy & !hold_full & (enable | open_full) & (!d | !marked)
  ==>
  begin
    marked    := marked | d;
    host_busy := false;
    if open_full then
      if open_granted then
        assert dir[open_slot].state = RESIDENT "update of a slot that is not resident";
        buffer[open_slot][1]      := buffer[open_slot][1] != d;
        ref[dir[open_slot].stripe][1] := ref[dir[open_slot].stripe][1] != d;
      end;
      release[release_cnt].granted := open_granted;
      if open_granted then
        release[release_cnt].slot := open_slot;
      end;
      release_cnt := release_cnt + 1;
      open_full   := false;
      undefine open_granted;
      undefine open_slot;
    end;
  end;
end;

ruleset s : slot_t do
  rule "hold stage allocates a slot"
    hold_full & enable & !draining & !resident(hold_stripe) & clean_free(s)
  ==>
  begin
    assert load_cnt + 2 <= LOAD_DEPTH "load list overflow";
    free_slot(s);
    dir[s].state      := RESIDENT;
    dir[s].stripe     := hold_stripe;
    dir[s].has_record     := false;
    dir[s].merged     := 0;
    dir[s].dirty      := false;
    dir[s].unreleased := 0;
    for b : beat_t do
      buffer[s][b] := false;
    end;
    loads[load_cnt].slot       := s;
    loads[load_cnt].kind       := KIND_RECORD;
    loads[load_cnt].issued     := false;
    loads[load_cnt].beats      := 0;
    loads[load_cnt + 1].slot   := s;
    loads[load_cnt + 1].kind   := KIND_PARITY;
    loads[load_cnt + 1].issued := false;
    loads[load_cnt + 1].beats  := 0;
    load_cnt := load_cnt + 2;
  end;

  rule "hold stage grants or drops"
    hold_full & enable & !draining & cpl_reserved < CPL_ENTRIES
    & dir[s].state = RESIDENT & dir[s].stripe = hold_stripe & dir[s].has_record
  ==>
  var granted : boolean;
  begin
    assert !open_full "decision while a chunk is open";
    granted := hold_version = dir[s].expected;
    assert granted = (hold_version = ref_version[hold_stripe]) "version order";
    if granted then
      dir[s].expected          := (dir[s].expected + 1) % VERSIONS;
      ref_version[hold_stripe] := (ref_version[hold_stripe] + 1) % VERSIONS;
      dir[s].dirty             := true;
      dir[s].unreleased        := dir[s].unreleased + 1;
      buffer[s][0]             := buffer[s][0] != hold_delta;
      ref[hold_stripe][0]      := ref[hold_stripe][0] != hold_delta;
      open_slot                := s;
    end;
    open_full    := true;
    open_granted := granted;
    cpl_reserved := cpl_reserved + 1;
    hold_full    := false;
    undefine hold_stripe;
    undefine hold_version;
    undefine hold_delta;
  end;
end;

-- ----------------------------------------------------------------------------
-- Release and completion
-- ----------------------------------------------------------------------------

rule "chunk released"
  release_cnt > 0
==>
begin
  if release[0].granted then
    assert dir[release[0].slot].state = RESIDENT
         & dir[release[0].slot].unreleased > 0 "release of a slot without a chunk";
    dir[release[0].slot].unreleased := dir[release[0].slot].unreleased - 1;
  end;
  cpl[cpl_cnt] := !release[0].granted;
  cpl_cnt := cpl_cnt + 1;
  for i : 0..CPL_ENTRIES-1 do
    if i + 1 < release_cnt then
      release[i] := release[i + 1];
    else
      undefine release[i];
    end;
  end;
  release_cnt := release_cnt - 1;
end;

rule "host accepts completion"
  cpl_cnt > 0
==>
begin
  for i : 0..CPL_ENTRIES-1 do
    if i + 1 < cpl_cnt then
      cpl[i] := cpl[i + 1];
    else
      undefine cpl[i];
    end;
  end;
  cpl_cnt      := cpl_cnt - 1;
  cpl_reserved := cpl_reserved - 1;
end;

-- ----------------------------------------------------------------------------
-- Load requests and load data
-- ----------------------------------------------------------------------------

rule "load request issued"
  exists i : 0..LOAD_DEPTH-1 do i < load_cnt & !loads[i].issued end
  & ctrl_cnt < CTRL_DEPTH
==>
var i : 0..LOAD_DEPTH;
    s : slot_t;
    t : stripe_t;
begin
  i := 0;
  while loads[i].issued do
    i := i + 1;
  end;
  s := loads[i].slot;
  assert dir[s].state = RESIDENT "load for a slot that is not resident";
  t := dir[s].stripe;
  assert !flush_pending(t) "load issued before the stripe's flush was accepted";
  loads[i].issued := true;
  ctrl[ctrl_cnt].epoch  := epoch;
  ctrl[ctrl_cnt].slot   := s;
  ctrl[ctrl_cnt].kind   := loads[i].kind;
  ctrl[ctrl_cnt].stripe := t;
  ctrl[ctrl_cnt].beats  := 0;
  ctrl_cnt := ctrl_cnt + 1;
end;

procedure ctrl_pop();
begin
  for i : 0..CTRL_DEPTH-1 do
    if i + 1 < ctrl_cnt then
      ctrl[i] := ctrl[i + 1];
    else
      undefine ctrl[i];
    end;
  end;
  ctrl_cnt := ctrl_cnt - 1;
end;

procedure load_retire();
begin
  for i : 0..LOAD_DEPTH-1 do
    if i + 1 < load_cnt then
      loads[i] := loads[i + 1];
    else
      undefine loads[i];
    end;
  end;
  load_cnt := load_cnt - 1;
end;

rule "controller returns load beat"
  ctrl_cnt > 0 & merge_cnt < MERGE_DEPTH
==>
var last : boolean;
    s    : slot_t;
    b    : beat_t;
begin
  b    := ctrl[0].beats;
  last := ctrl[0].kind = KIND_RECORD | b = BEATS - 1;

  -- tag compare against the oldest outstanding request
  if load_cnt > 0 & loads[0].issued & ctrl[0].epoch = epoch
     & ctrl[0].slot = loads[0].slot & ctrl[0].kind = loads[0].kind then
    s := loads[0].slot;
    assert dir[s].state = RESIDENT & dir[s].stripe = ctrl[0].stripe
         & loads[0].beats = b "load beat taken for another address";
    if ctrl[0].kind = KIND_RECORD then
      dir[s].expected := dram_record[ctrl[0].stripe];
      dir[s].has_record   := true;
    else
      merge[merge_cnt].slot := s;
      merge[merge_cnt].beat := b;
      merge[merge_cnt].data := dram[ctrl[0].stripe][b];
      merge_cnt := merge_cnt + 1;
    end;
    if last then
      load_retire();
    else
      loads[0].beats := loads[0].beats + 1;
    end;
  end;

  if last then
    ctrl_pop();
  else
    ctrl[0].beats := ctrl[0].beats + 1;
  end;
end;

rule "slice merges load beat"
  merge_cnt > 0
==>
var s : slot_t;
begin
  s := merge[0].slot;
  assert dir[s].state = RESIDENT & dir[s].merged = merge[0].beat
       "merge into a slot that does not expect it";
  buffer[s][merge[0].beat] := buffer[s][merge[0].beat] != merge[0].data;
  dir[s].merged := dir[s].merged + 1;
  for i : 0..MERGE_DEPTH-1 do
    if i + 1 < merge_cnt then
      merge[i] := merge[i + 1];
    else
      undefine merge[i];
    end;
  end;
  merge_cnt := merge_cnt - 1;
end;

-- ----------------------------------------------------------------------------
-- Flush and drain
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "flush starts"
    !flushing() & (!any_clean_free() | draining) & releasable(s)
  ==>
  begin
    dir[s].state     := FLUSHING;
    dir[s].flush_pos := 0;
  end;

  rule "flush reads beat"
    dir[s].state = FLUSHING & dir[s].flush_pos <= BEATS & flush_cnt < FLUSH_DEPTH
  ==>
  begin
    assert dir[s].unreleased = 0 & merged_all(s) "flush of an unreleased or unmerged slot";
    flush[flush_cnt].stripe := dir[s].stripe;
    if dir[s].flush_pos = BEATS then
      flush[flush_cnt].kind    := KIND_RECORD;
      flush[flush_cnt].version := dir[s].expected;
    else
      flush[flush_cnt].kind := KIND_PARITY;
      flush[flush_cnt].beat := dir[s].flush_pos;
      flush[flush_cnt].data := buffer[s][dir[s].flush_pos];
    end;
    flush_cnt        := flush_cnt + 1;
    dir[s].flush_pos := dir[s].flush_pos + 1;
  end;

  rule "drain frees clean slot"
    draining & dir[s].state = RESIDENT & !dir[s].dirty & merged_all(s)
    & dir[s].unreleased = 0
  ==>
  begin
    free_slot(s);
  end;
end;

rule "controller accepts flush beat"
  flush_cnt > 0
==>
var t : stripe_t;
begin
  t := flush[0].stripe;
  if flush[0].kind = KIND_PARITY then
    dram[t][flush[0].beat] := flush[0].data;
  else
    dram_record[t] := flush[0].version;
    for s : slot_t do
      if dir[s].state = FLUSHING then
        assert dir[s].stripe = t & dir[s].flush_pos = BEATS + 1 "record beat of another slot";
        free_slot(s);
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

rule "drain ends"
  draining & (forall s : slot_t do dir[s].state = FREE end)
  & load_cnt = 0 & merge_cnt = 0 & flush_cnt = 0 & !open_full & release_cnt = 0
==>
begin
  draining := false;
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
    & forall s : slot_t do
        (dir[s].state != FREE & dir[s].stripe = t) ->
          ((forall b : beat_t do
              (b < dir[s].merged -> buffer[s][b] = ref[t][b])
              & (b >= dir[s].merged -> (buffer[s][b] != dram[t][b]) = ref[t][b])
            end)
           & (dir[s].has_record -> dir[s].expected = ref_version[t])
           & (!dir[s].has_record -> dram_record[t] = ref_version[t]))
      end
  end;

invariant "slot ownership"
  forall s : slot_t do
    dir[s].state = FLUSHING -> (dir[s].unreleased = 0 & merged_all(s) & !loads_of(s))
  end;

liveness "traffic settles"
  !host_busy & !hold_full & !open_full & release_cnt = 0 & cpl_cnt = 0
  & load_cnt = 0 & merge_cnt = 0 & flush_cnt = 0 & !draining;

liveness "every slot can be freed"
  forall s : slot_t do dir[s].state = FREE end;
