-- ---------------------------------------------------------------------
-- pge_messages.m  Line requests and responses through the read merge
-- ---------------------------------------------------------------------

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  SLICES     : 2;
  SLOTS      : 2;
  LINES      : 2;
  CREDITS    : 1;
  WAIT_MAX   : 2;
  R_DEPTH    : 1;

  -- The design's cap of 56 lies between one slice's 32 slots and the 128
  -- of all four. Three keeps that order here, so one slice can still have
  -- both slots outstanding while the two slices together are held back.
  BURST_CAP  : 3;

type
  SliceId     : 0..SLICES-1;
  SlotId      : scalarset(SLOTS);
  FifoIndex   : 0..SLOTS-1;
  LineId      : 0..LINES-1;
  WaitCount   : 0..WAIT_MAX;
  CreditCount : 0..CREDITS;
  QueueIndex  : 0..CREDITS-1;
  FifoCount   : 0..SLOTS;
  RIndex      : 0..R_DEPTH-1;
  RCount      : 0..R_DEPTH;
  BurstCount  : 0..BURST_CAP;

  -- Free: no line.  Pending: tag written, request waits for a credit.
  -- Sent: request has left the slice.  Half: first beat written to row 0.
  -- Full: both rows written, pairs may be extracted.  The state tells
  -- which staging rows hold data, so the rows need no state of their own.
  SlotState   : enum { Free, Pending, Sent, Half, Full };

  Slot : record
    state   : SlotState;
    tag     : LineId;
    waiting : WaitCount;
  end;

  Request : record
    slot : SlotId;
    line : LineId;
  end;

  Slice : record
    slot       : array [SlotId] of Slot;
    fifo       : array [FifoIndex] of SlotId;
    fifo_count : FifoCount;
    credits    : CreditCount;
  end;

  RequestQueue : record
    entry : array [QueueIndex] of Request;
    count : CreditCount;
  end;

  AddressRegister : record
    valid : boolean;
    slice : SliceId;
    slot  : SlotId;
    line  : LineId;
  end;

  Beat : record
    slice  : SliceId;
    slot   : SlotId;
    last   : boolean;
    failed : boolean;
    line   : LineId;
  end;

  BurstState  : enum { Idle, Accepted, FirstSent };

  Burst : record
    state : BurstState;
    line  : LineId;
  end;

  -- rst_n reaches the slave and the top first and the slices one register
  -- stage later, on both edges.
  ResetPhase  : enum { Running, TopInReset, AllInReset, SlicesInReset };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  slice        : array [SliceId] of Slice;
  queue        : array [SliceId] of RequestQueue;
  credit_wire  : array [SliceId] of CreditCount;
  last_grant   : SliceId;
  passed_over  : array [SliceId] of 0..SLICES;
  bursts       : BurstCount;
  ar           : AddressRegister;
  burst        : array [SliceId] of array [SlotId] of Burst;
  r_pipe       : array [RIndex] of Beat;
  r_count      : RCount;
  phase        : ResetPhase;
  reset_seen   : boolean;

-- ---------------------------------------------------------------------
-- Reset of each side
-- ---------------------------------------------------------------------

procedure ClearSlot(i : SliceId; s : SlotId);
begin
  slice[i].slot[s].state := Free;
  undefine slice[i].slot[s].tag;
  slice[i].slot[s].waiting := 0;
end;

procedure ResetSlice(i : SliceId);
begin
  for s : SlotId do
    ClearSlot(i, s);
  end;
  undefine slice[i].fifo;
  slice[i].fifo_count := 0;
  slice[i].credits := CREDITS;
end;

procedure ResetTopAndSlave();
begin
  for i : SliceId do
    undefine queue[i].entry;
    queue[i].count := 0;
    credit_wire[i] := 0;
    passed_over[i] := 0;
    for s : SlotId do
      burst[i][s].state := Idle;
      undefine burst[i][s].line;
    end;
  end;
  last_grant := SLICES-1;
  bursts := 0;
  ar.valid := false;
  undefine ar.slice;
  undefine ar.slot;
  undefine ar.line;
  undefine r_pipe;
  r_count := 0;
end;

startstate "reset"
begin
  for i : SliceId do
    ResetSlice(i);
  end;
  ResetTopAndSlave();
  phase := Running;
  reset_seen := false;
end;

-- ---------------------------------------------------------------------
-- Slice: coalescer decision, request FIFO, credits, extractor
-- ---------------------------------------------------------------------

function OpenSlot(i : SliceId; line : LineId) : boolean;
begin
  for s : SlotId do
    if slice[i].slot[s].state != Free & slice[i].slot[s].tag = line then
      return true;
    end;
  end;
  return false;
end;

-- A pair that misses may take any free slot, which covers the lowest-free
-- choice of the RTL.
ruleset i : SliceId; line : LineId do

  ruleset s : SlotId do
    -- a full waiting count stalls the coalescer
    rule "pair merges into an open slot"
      phase = Running
      & slice[i].slot[s].state != Free
      & slice[i].slot[s].tag = line
      & slice[i].slot[s].waiting < WAIT_MAX
    ==>
    begin
      slice[i].slot[s].waiting := slice[i].slot[s].waiting + 1;
    end;
  end;

  ruleset s : SlotId do
    rule "pair allocates a free slot and reserves it"
      phase = Running
      & slice[i].slot[s].state = Free
      & !OpenSlot(i, line)
    ==>
    begin
      assert slice[i].fifo_count < SLOTS "request FIFO overflow";
      slice[i].slot[s].state := Pending;
      slice[i].slot[s].tag := line;
      slice[i].slot[s].waiting := 1;
      slice[i].fifo[slice[i].fifo_count] := s;
      slice[i].fifo_count := slice[i].fifo_count + 1;
    end;
  end;

end;

ruleset i : SliceId do

  rule "slice sends a request"
    phase != AllInReset & phase != SlicesInReset
    & slice[i].fifo_count > 0
    & slice[i].credits > 0
  ==>
  var s : SlotId;
  begin
    s := slice[i].fifo[0];
    if slice[i].slot[s].state != Pending then
      error "request for a slot that is not pending";
    end;
    for k : FifoIndex do
      if k + 1 < slice[i].fifo_count then
        slice[i].fifo[k] := slice[i].fifo[k+1];
      end;
    end;
    undefine slice[i].fifo[slice[i].fifo_count - 1];
    slice[i].fifo_count := slice[i].fifo_count - 1;
    slice[i].credits := slice[i].credits - 1;
    slice[i].slot[s].state := Sent;

    -- a top in reset drops the request, and the slice follows it into
    -- reset one cycle later
    if phase = Running then
      if queue[i].count = CREDITS then
        error "request queue overflow";
      end;
      queue[i].entry[queue[i].count].slot := s;
      queue[i].entry[queue[i].count].line := slice[i].slot[s].tag;
      queue[i].count := queue[i].count + 1;
    end;
  end;

  rule "slice takes a returned credit"
    phase = Running
    & credit_wire[i] > 0
  ==>
  begin
    if slice[i].credits = CREDITS then
      error "credit returned to a slice that holds them all";
    end;
    slice[i].credits := slice[i].credits + 1;
    credit_wire[i] := credit_wire[i] - 1;
  end;

end;

ruleset i : SliceId; s : SlotId do

  rule "extractor reads a waiting pair"
    phase != AllInReset & phase != SlicesInReset
    & slice[i].slot[s].state = Full
    & slice[i].slot[s].waiting > 0
  ==>
  begin
    slice[i].slot[s].waiting := slice[i].slot[s].waiting - 1;
    if slice[i].slot[s].waiting = 0 then
      ClearSlot(i, s);
    end;
  end;

end;

-- ---------------------------------------------------------------------
-- Top: request queues, merge, burst count, AR register
-- ---------------------------------------------------------------------

-- The heaviest slice follows from pairs that the model does not hold, and
-- it may change in any cycle, so each grant may see any slice as heaviest.
ruleset heaviest : SliceId do

  rule "merge loads the AR register"
    phase = Running
    & !ar.valid
    & bursts < BURST_CAP
    & exists i : SliceId do queue[i].count > 0 end
  ==>
  var j : SliceId;
      found : boolean;
  begin
    -- heaviest slice first, else round robin from the slice after the
    -- last round-robin grant
    if queue[heaviest].count > 0 then
      j := heaviest;
    else
      found := false;
      for k : SliceId do
        if !found & queue[(last_grant + 1 + k) % SLICES].count > 0 then
          j := (last_grant + 1 + k) % SLICES;
          found := true;
        end;
      end;
      last_grant := j;
    end;

    -- only round-robin grants count against a waiting slice
    for k : SliceId do
      if k != j & queue[k].count > 0 then
        if k = heaviest then
          error "heaviest slice with a request passed over";
        end;
        if j != heaviest then
          passed_over[k] := passed_over[k] + 1;
          assert passed_over[k] < SLICES "round robin passed a slice over twice";
        end;
      end;
    end;
    passed_over[j] := 0;

    ar.valid := true;
    ar.slice := j;
    ar.slot := queue[j].entry[0].slot;
    ar.line := queue[j].entry[0].line;
    for q : QueueIndex do
      if q + 1 < queue[j].count then
        queue[j].entry[q] := queue[j].entry[q+1];
      end;
    end;
    undefine queue[j].entry[queue[j].count - 1];
    queue[j].count := queue[j].count - 1;
    bursts := bursts + 1;

    -- the credit goes back when the request leaves the queue
    credit_wire[j] := credit_wire[j] + 1;
  end;

end;

-- ---------------------------------------------------------------------
-- AXI slave
-- ---------------------------------------------------------------------

rule "slave accepts the AR handshake"
  phase = Running
  & ar.valid
==>
begin
  if burst[ar.slice][ar.slot].state != Idle then
    error "second burst on an outstanding ID";
  end;
  burst[ar.slice][ar.slot].state := Accepted;
  burst[ar.slice][ar.slot].line := ar.line;
  ar.valid := false;
  undefine ar.slice;
  undefine ar.slot;
  undefine ar.line;
end;

ruleset i : SliceId; s : SlotId; bad : boolean do

  rule "slave returns a beat"
    phase = Running
    & burst[i][s].state != Idle
    & r_count < R_DEPTH
  ==>
  begin
    r_pipe[r_count].slice := i;
    r_pipe[r_count].slot := s;
    r_pipe[r_count].failed := bad;
    r_pipe[r_count].line := burst[i][s].line;
    if burst[i][s].state = Accepted then
      r_pipe[r_count].last := false;
      burst[i][s].state := FirstSent;
    else
      r_pipe[r_count].last := true;
      burst[i][s].state := Idle;
      undefine burst[i][s].line;
    end;
    r_count := r_count + 1;
  end;

end;

-- ---------------------------------------------------------------------
-- Response fan-out to the slices
-- ---------------------------------------------------------------------

rule "beat reaches its slice"
  phase = Running
  & r_count > 0
==>
var i : SliceId;
    s : SlotId;
begin
  i := r_pipe[0].slice;
  s := r_pipe[0].slot;

  -- rready is always high, so a beat that the slot does not expect is
  -- a protocol fault, never a wait
  switch slice[i].slot[s].state
  case Sent:
    if r_pipe[0].last then
      error "rlast on the first beat";
    end;
    slice[i].slot[s].state := Half;
  case Half:
    if !r_pipe[0].last then
      error "third beat or missing rlast";
    end;
    slice[i].slot[s].state := Full;
  else
    error "beat for a slot with no outstanding burst";
  end;

  -- the beat is written to row 2*slot + rlast (with zeros on an error
  -- response) and must carry the line of the slot's own request
  if r_pipe[0].line != slice[i].slot[s].tag then
    error "beat of another line written to the slot";
  end;

  -- the burst leaves the count as its last beat leaves the north-edge
  -- register
  if r_pipe[0].last then
    if bursts = 0 then
      error "last beat of a burst that was not counted";
    end;
    bursts := bursts - 1;
  end;

  for k : RIndex do
    if k + 1 < r_count then
      r_pipe[k] := r_pipe[k+1];
    end;
  end;
  undefine r_pipe[r_count - 1];
  r_count := r_count - 1;
end;

-- ---------------------------------------------------------------------
-- Reset of engine and slave together
-- ---------------------------------------------------------------------

-- One reset is enough: it returns every register to its start value, so
-- a second reset only repeats states already seen.  The liveness check
-- below relies on the flag.
rule "rst_n falls"
  phase = Running & !reset_seen
==>
begin
  ResetTopAndSlave();
  phase := TopInReset;
  reset_seen := true;
end;

rule "slices enter reset"
  phase = TopInReset
==>
begin
  for i : SliceId do
    ResetSlice(i);
  end;
  phase := AllInReset;
end;

rule "rst_n rises"
  phase = AllInReset
==>
begin
  phase := SlicesInReset;
end;

rule "slices leave reset"
  phase = SlicesInReset
==>
begin
  phase := Running;
end;

-- ---------------------------------------------------------------------
-- Ownership and order
-- ---------------------------------------------------------------------

function Holders(i : SliceId; s : SlotId) : 0..CREDITS+R_DEPTH+2;
var n : 0..CREDITS+R_DEPTH+2;
begin
  n := 0;
  for q : QueueIndex do
    if q < queue[i].count & queue[i].entry[q].slot = s then
      n := n + 1;
    end;
  end;
  if ar.valid & ar.slice = i & ar.slot = s then
    n := n + 1;
  end;
  if burst[i][s].state != Idle then
    n := n + 1;
  end;
  return n;
end;

function BeatsInFlight(i : SliceId; s : SlotId) : RCount;
var n : RCount;
begin
  n := 0;
  for k : RIndex do
    if k < r_count & r_pipe[k].slice = i & r_pipe[k].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function BurstsInFlight() : 0..SLICES*SLOTS+R_DEPTH+1;
var n : 0..SLICES*SLOTS+R_DEPTH+1;
begin
  n := 0;
  if ar.valid then
    n := n + 1;
  end;
  for i : SliceId do for s : SlotId do
    if burst[i][s].state != Idle then
      n := n + 1;
    end;
  end end;
  for k : RIndex do
    if k < r_count & r_pipe[k].last then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "one outstanding burst per slot"
  phase = Running ->
  forall i : SliceId do forall s : SlotId do
    Holders(i, s) <= 1
    & (slice[i].slot[s].state = Sent ->
         Holders(i, s) + BeatsInFlight(i, s) >= 1)
    & ((slice[i].slot[s].state = Free | slice[i].slot[s].state = Pending
        | slice[i].slot[s].state = Full) ->
         Holders(i, s) + BeatsInFlight(i, s) = 0)
  end end;

invariant "one slot per line"
  forall i : SliceId do forall s : SlotId do forall t : SlotId do
    (s != t & slice[i].slot[s].state != Free & slice[i].slot[t].state != Free)
      -> slice[i].slot[s].tag != slice[i].slot[t].tag
  end end end;

invariant "an open slot has a waiting pair"
  forall i : SliceId do forall s : SlotId do
    slice[i].slot[s].state != Free -> slice[i].slot[s].waiting > 0
  end end;

invariant "credits are conserved"
  phase = Running ->
  forall i : SliceId do
    slice[i].credits + queue[i].count + credit_wire[i] = CREDITS
  end;

invariant "burst count matches bursts in flight"
  bursts = BurstsInFlight();

-- Fails the run if no state has a request held back by the cap alone.
cover "cap holds back a request"
  phase = Running & !ar.valid & bursts = BURST_CAP
  & exists i : SliceId do queue[i].count > 0 end;

-- Every state after the one reset, those at the cap included, can still
-- finish its work.
liveness "all slots drain"
  reset_seen & phase = Running & r_count = 0 & !ar.valid & bursts = 0
  & forall i : SliceId do forall s : SlotId do
      slice[i].slot[s].state = Free
    end end;
