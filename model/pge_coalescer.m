-- ---------------------------------------------------------------------
-- pge_coalescer.m  Slice coalescer and extractor, cycle by cycle
-- ---------------------------------------------------------------------

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  SLOTS        : 2;
  LINES        : 3;
  WAIT_DEPTH   : 2;
  SKID_DEPTH   : 2;

  -- three closed windows instead of six keep the run under five minutes;
  -- window 2 is then the one that must wait for the retired count
  CLOSED_MAX   : 3;

type
  SlotId      : 0..SLOTS-1;
  LineId      : 0..LINES-1;
  BeatId      : 0..1;
  WaitIndex   : 0..WAIT_DEPTH-1;
  SkidCount   : 0..SKID_DEPTH;
  WindowId    : 0..CLOSED_MAX-1;
  SlotCount   : 0..WAIT_DEPTH+1;

  -- Requested covers the request FIFO, the merge, the burst in flight
  -- and its first beat.  Only the last beat is a step here, because the
  -- cycle of the first beat's write looks to the extractor like a cycle
  -- without a lane credit, which the inputs already allow.
  SlotState   : enum { Free, Requested, Complete };

  -- Nothing ahead of the compare stage looks at a pair, so the drainer,
  -- skid buffer and stage A hold valid bits only, and a pair takes its
  -- line, beat (staging row of its word) and window as it enters stage B.
  Pair : record
    valid  : boolean;
    line   : LineId;
    beat   : BeatId;
    window : WindowId;
  end;

  Entry : record
    valid  : boolean;
    slot   : SlotId;
    beat   : BeatId;
    window : WindowId;
  end;

  Slot : record
    state : SlotState;
    tag   : LineId;
    count : SlotCount;
  end;

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

-- Window numbers are held as (W - retired) mod 16 and renumbered when the
-- retired count moves.  The logic uses them only through that difference
-- or for equality, and the difference never exceeds the cap, so this
-- drops the sixteen rotations of the state without losing behaviour.
var
  drain_window : WindowId;
  read_data    : boolean;
  skid_count   : SkidCount;
  stage_a      : boolean;
  stage_b      : Pair;
  slot         : array [SlotId] of Slot;
  wait_queue   : array [WaitIndex] of Entry;
  bypass       : Entry;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

procedure ClearPair(var p : Pair);
begin
  p.valid := false;
  undefine p.line;
  undefine p.beat;
  undefine p.window;
end;

procedure ClearEntry(var e : Entry);
begin
  e.valid := false;
  undefine e.slot;
  undefine e.beat;
  undefine e.window;
end;

procedure ClearSlot(s : SlotId);
begin
  slot[s].state := Free;
  undefine slot[s].tag;
  slot[s].count := 0;
end;

-- extraction of window W waits until W-2 has streamed out
function Eligible(w : WindowId) : boolean;
begin
  return w <= 1;
end;

function Ready(e : Entry) : boolean;
begin
  return e.valid & slot[e.slot].state = Complete & Eligible(e.window);
end;

function PairOf(p : Pair; w : WindowId) : boolean;
begin
  return p.valid & p.window = w;
end;

function EntryOf(e : Entry; w : WindowId) : boolean;
begin
  return e.valid & e.window = w;
end;

function WindowDone(w : WindowId) : boolean;
begin
  if w = drain_window then
    return false;
  end;
  if PairOf(stage_b, w) | EntryOf(bypass, w) then
    return false;
  end;
  for q : WaitIndex do
    if EntryOf(wait_queue[q], w) then
      return false;
    end;
  end;
  return true;
end;

-- Windows W-1 and W together hold at most 2,048 pairs, so a payload of
-- an eligible window never lands on a reorder slot that still holds an
-- unsent payload.  The check on the window therefore stands for the check
-- on the slot.
procedure Deliver(e : Entry; row_slot : SlotId; row_beat : BeatId);
begin
  if slot[e.slot].state != Complete then
    error "payload read from a slot whose line has not arrived";
  end;
  if e.slot != row_slot | e.beat != row_beat then
    error "payload taken from another staging row";
  end;
  if e.window > 1 then
    error "payload written while the window two before it is unsent";
  end;
end;

startstate "reset"
begin
  drain_window := 0;
  read_data := false;
  skid_count := 0;
  stage_a := false;
  ClearPair(stage_b);
  for s : SlotId do
    ClearSlot(s);
  end;
  for q : WaitIndex do
    ClearEntry(wait_queue[q]);
  end;
  ClearEntry(bypass);
end;

-- ---------------------------------------------------------------------
-- Renumbering when a window streams out
-- ---------------------------------------------------------------------

procedure ShiftPair(var p : Pair);
begin
  if p.valid then
    p.window := p.window - 1;
  end;
end;

procedure ShiftEntry(var e : Entry);
begin
  if e.valid then
    e.window := e.window - 1;
  end;
end;

procedure NextRetired();
begin
  ShiftPair(stage_b);
  for q : WaitIndex do
    ShiftEntry(wait_queue[q]);
  end;
  ShiftEntry(bypass);
  drain_window := drain_window - 1;
end;

-- ---------------------------------------------------------------------
-- Extractor choice
-- ---------------------------------------------------------------------

-- first: the bypass register, else the lowest ready entry (WAIT_DEPTH
-- stands for the bypass register); second: another ready entry in the
-- same staging row
function FirstPick() : 0..WAIT_DEPTH+1;
begin
  if bypass.valid then
    return WAIT_DEPTH;
  end;
  for q : WaitIndex do
    if Ready(wait_queue[q]) then
      return q;
    end;
  end;
  return WAIT_DEPTH+1;
end;

function SecondPick(first : 0..WAIT_DEPTH+1) : 0..WAIT_DEPTH+1;
var row_slot : SlotId;
    row_beat : BeatId;
begin
  if first = WAIT_DEPTH+1 then
    return WAIT_DEPTH+1;
  end;
  if first = WAIT_DEPTH then
    row_slot := bypass.slot;
    row_beat := bypass.beat;
  else
    row_slot := wait_queue[first].slot;
    row_beat := wait_queue[first].beat;
  end;
  for q : WaitIndex do
    if q != first & Ready(wait_queue[q])
       & wait_queue[q].slot = row_slot & wait_queue[q].beat = row_beat then
      return q;
    end;
  end;
  return WAIT_DEPTH+1;
end;

-- A pair that can neither bypass nor take a waiting-queue entry stalls
-- whatever else happens in the cycle, and then the line and beat offered
-- to the next pair change nothing.
function CompareStalls() : boolean;
begin
  if !stage_b.valid then
    return false;
  end;
  for q : WaitIndex do
    if !wait_queue[q].valid then
      return false;
    end;
  end;
  for s : SlotId do
    if slot[s].state = Complete & slot[s].tag = stage_b.line
       & Eligible(stage_b.window) then
      return false;
    end;
  end;
  return true;
end;

-- lanes beyond the payloads on offer change nothing
function LanesUseful(answer : 0..SLOTS; lanes : 0..2) : boolean;
var first : 0..WAIT_DEPTH+1;
begin
  if lanes = 0 then
    return true;
  end;
  if answer > 0 then
    return false;
  end;
  first := FirstPick();
  if first = WAIT_DEPTH+1 then
    return false;
  end;
  return lanes = 1 | SecondPick(first) != WAIT_DEPTH+1;
end;

-- ---------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------

-- Inputs of a cycle: whether the drainer reads a pair, the line and beat
-- of the pair entering the compare stage, a response beat for a slot
-- (answer 1 + s) or none (answer 0), and the number of payload lanes
-- that hold a crossbar credit (lane 0 first).  Any pattern of credits is
-- allowed, which covers the eight credits per lane.
function Legal(drain : boolean; answer : 0..SLOTS) : boolean;
begin
  if answer > 0 then
    if slot[answer-1].state != Requested then
      return false;
    end;
  end;

  -- the drainer reads only while the skid buffer and the read in flight
  -- leave room for one more pair
  if drain then
    if read_data & skid_count >= 1 | skid_count >= 2 then
      return false;
    end;
  end;
  return true;
end;

procedure Clock(drain : boolean; line : LineId; beat : BeatId;
                answer : 0..SLOTS; lanes : 0..2);
var beat_write   : boolean;
    beat_slot    : SlotId;
    first_valid  : boolean;
    first        : Entry;
    first_index  : 0..WAIT_DEPTH+1;
    second       : Entry;
    second_index : 0..WAIT_DEPTH+1;
    hit          : boolean;
    hit_slot     : SlotId;
    free_found   : boolean;
    free_slot    : SlotId;
    entry_found  : boolean;
    entry_index  : WaitIndex;
    action       : 0..3;
    target       : SlotId;
    advance_b    : boolean;
    take_a       : boolean;
    e            : Entry;
begin
  -- a response beat writes the staging SRAM and blocks the read
  beat_write := answer > 0;
  if beat_write then
    beat_slot := answer - 1;
  end;

  -- extractor picks
  first_index := WAIT_DEPTH+1;
  second_index := WAIT_DEPTH+1;
  ClearEntry(first);
  ClearEntry(second);
  if !beat_write & lanes >= 1 then
    first_index := FirstPick();
  end;
  first_valid := first_index != WAIT_DEPTH+1;
  if first_valid then
    if first_index = WAIT_DEPTH then
      first := bypass;
    else
      first := wait_queue[first_index];
    end;
    if lanes = 2 then
      second_index := SecondPick(first_index);
    end;
  end;
  if second_index != WAIT_DEPTH+1 then
    second := wait_queue[second_index];
  end;

  -- compare and merge decision on the tags, free slots and free entries
  -- as they stand at the start of the cycle
  -- action: 0 none, 1 stall, 2 bypass, 3 into the waiting queue
  action := 0;
  if stage_b.valid then
    hit := false;
    free_found := false;
    for s : SlotId do
      if slot[s].state != Free & slot[s].tag = stage_b.line then
        hit := true;
        hit_slot := s;
      end;
      if !free_found & slot[s].state = Free then
        free_found := true;
        free_slot := s;
      end;
    end;
    entry_found := false;
    for q : WaitIndex do
      if !entry_found & !wait_queue[q].valid then
        entry_found := true;
        entry_index := q;
      end;
    end;

    if hit & slot[hit_slot].state = Complete & Eligible(stage_b.window)
       & (!bypass.valid | first_valid & first_index = WAIT_DEPTH) then
      action := 2;
      target := hit_slot;
    elsif hit & entry_found then
      action := 3;
      target := hit_slot;
    elsif !hit & entry_found & free_found then
      action := 3;
      target := free_slot;
    else
      action := 1;
    end;
  end;
  advance_b := action != 1;

  -- extractor commit
  if first_valid then
    Deliver(first, first.slot, first.beat);
    slot[first.slot].count := slot[first.slot].count - 1;
    if first_index = WAIT_DEPTH then
      ClearEntry(bypass);
    else
      ClearEntry(wait_queue[first_index]);
    end;
  end;
  if second_index != WAIT_DEPTH+1 then
    Deliver(second, first.slot, first.beat);
    slot[second.slot].count := slot[second.slot].count - 1;
    ClearEntry(wait_queue[second_index]);
  end;

  -- coalescer commit
  if action >= 2 then
    -- a pair joins only the slot of its own line; with the checks on
    -- freeing and reuse this gives every pair the payload of its line
    if slot[target].state != Free & slot[target].tag != stage_b.line then
      error "pair merged into the slot of another line";
    end;
    if slot[target].state = Free then
      slot[target].state := Requested;
      slot[target].tag := stage_b.line;
    end;
    slot[target].count := slot[target].count + 1;
    e.valid := true;
    e.slot := target;
    e.beat := stage_b.beat;
    e.window := stage_b.window;
    if action = 2 then
      bypass := e;
    else
      wait_queue[entry_index] := e;
    end;
  end;

  -- a slot whose last pair has been read is freed, unless a pair merged
  -- into it in the same cycle
  for s : SlotId do
    if slot[s].state = Complete & slot[s].count = 0 then
      ClearSlot(s);
    end;
  end;

  -- last response beat
  if beat_write then
    slot[beat_slot].state := Complete;
  end;

  -- stages A and B, skid buffer
  take_a := advance_b | !stage_a;
  if advance_b then
    if stage_a then
      stage_b.valid := true;
      stage_b.line := line;
      stage_b.beat := beat;
      stage_b.window := drain_window;
    else
      ClearPair(stage_b);
    end;
  end;
  if take_a then
    if skid_count > 0 then
      stage_a := true;
      if !read_data then
        skid_count := skid_count - 1;
      end;
    else
      stage_a := read_data;
    end;
  elsif read_data then
    if skid_count = SKID_DEPTH then
      error "skid buffer overflow";
    end;
    skid_count := skid_count + 1;
  end;

  -- drainer read; its data reaches the skid buffer in the next cycle
  read_data := drain;
end;

ruleset drain : boolean; line : LineId; beat : BeatId; answer : 0..SLOTS;
        lanes : 0..2 do
  rule "clock"
    (stage_a & !CompareStalls() | line = 0 & beat = 0)
    & Legal(drain, answer)
    & LanesUseful(answer, lanes)
  ==>
  begin
    Clock(drain, line, beat, answer, lanes);
  end;
end;

-- ---------------------------------------------------------------------
-- Inputs that arrive through registers
-- ---------------------------------------------------------------------

-- A window may hold no pair of this slice, so the drainer can pass on to
-- the next window at any time, up to the last closed window.
-- This also lets it read while six windows are closed, which the
-- distributor prevents, so the model allows more than the design does.
rule "drainer finishes a window"
  drain_window < CLOSED_MAX-1
==>
begin
  drain_window := drain_window + 1;
end;

rule "top streams the oldest window out"
  WindowDone(0)
==>
begin
  NextRetired();
end;

-- ---------------------------------------------------------------------
-- Checks
-- ---------------------------------------------------------------------

function References(s : SlotId) : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for q : WaitIndex do
    if wait_queue[q].valid & wait_queue[q].slot = s then
      n := n + 1;
    end;
  end;
  if bypass.valid & bypass.slot = s then
    n := n + 1;
  end;
  return n;
end;

invariant "slot count matches its waiting pairs"
  forall s : SlotId do
    slot[s].count = References(s)
    & (slot[s].state = Free -> slot[s].count = 0)
    & (slot[s].state != Free -> slot[s].count > 0)
  end;

invariant "one open slot per line"
  forall s : SlotId do forall t : SlotId do
    (s != t & slot[s].state != Free & slot[t].state != Free)
      -> slot[s].tag != slot[t].tag
  end end;

liveness "every window streams out"
  drain_window = 0 & !read_data & skid_count = 0
  & !stage_a & !stage_b.valid & !bypass.valid
  & forall q : WaitIndex do !wait_queue[q].valid end
  & forall s : SlotId do slot[s].state = Free end;
