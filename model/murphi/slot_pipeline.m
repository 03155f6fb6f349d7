-- ----------------------------------------------------------------------------
-- slot_pipeline.m
-- Distributor decide and commit against same-cycle table writes
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and pipeline choices
-- ============================================================================

const
  SLOTS                     : 2;
  LANES                     : 2;
  TENANTS                   : 3;
  STREAMS                   : 2;

  -- The distributor registers no decision in a cycle in which the core
  -- captures an invalidation, because the decision would commit a cycle later
  -- on a table that the invalidation has changed.
  LOOK_YIELDS_TO_INVALIDATE : true;

  -- An invalidation acts on the slot table as the distributor's commit and the
  -- fetch end of the same cycle leave it. With false it acts on the table as
  -- the cycle found it and its state write takes priority.
  INVALIDATE_AFTER_WRITES   : true;

  -- Choices the specification already makes. Each is turned off in one
  -- variant only to see the check that guards it fail.
  WAIT_FOR_STREAM           : true;
  DROP_OLD_REFERENCE        : true;

type
  Slot      : 0..SLOTS-1;
  Lane      : 0..LANES-1;
  Tenant    : scalarset(TENANTS);
  Stream    : scalarset(STREAMS);
  Count     : 0..LANES;

  SlotState : enum { Free, Filling, Resident, Stale };
  Phase     : enum { Look, Commit, WaitFetch, WaitLoad };
  Action    : enum { Send, Load, Allocate, Release };
  FetchEnd  : enum { NoEnd, EndOkay, EndFailed };

  SlotEntry : record
    state   : SlotState;
    tag     : Tenant;
    count   : Count;
    doomed  : boolean;
  end;

  LaneEntry : record
    busy    : boolean;
    stream  : Stream;
    image   : Slot;
  end;

  Decision : record
    action  : Action;
    slot    : Slot;
    lane    : Lane;
  end;

  Packet : record
    valid   : boolean;
    tenant  : Tenant;
    stream  : Stream;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  head          : Packet;
  phase         : Phase;
  decision      : Decision;
  slots         : array [Slot] of SlotEntry;
  lanes         : array [Lane] of LaneEntry;

  fetch_active  : boolean;
  fetch_slot    : Slot;
  fetch_failed  : boolean;   -- result register, read by the distributor
  fetch_done    : boolean;

  load_active   : boolean;
  load_slot     : Slot;
  load_done     : boolean;

  egress_active : array [Lane] of boolean;
  egress_slot   : array [Lane] of Slot;

  target        : Tenant;    -- invalidation captured this cycle, else undefined

-- ============================================================================
-- Table reads of the look stage
-- ============================================================================

function live_slot_exists(t: Tenant): boolean;
begin
  return exists s: Slot do
    (slots[s].state = Filling | slots[s].state = Resident) & slots[s].tag = t
  end;
end;

function stream_busy(st: Stream): boolean;
begin
  return exists l: Lane do lanes[l].busy & lanes[l].stream = st end;
end;

function stream_free(): boolean;
begin
  return !WAIT_FOR_STREAM | !stream_busy(head.stream);
end;

function holds(l: Lane; s: Slot): boolean;
begin
  return !isundefined(lanes[l].image) & lanes[l].image = s;
end;

function holders(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for l: Lane do
    if holds(l, s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function any_free(): boolean;
begin
  return exists s: Slot do slots[s].state = Free end;
end;

function can_allocate(s: Slot): boolean;
begin
  return (slots[s].state = Free &
          forall r: Slot do r < s -> slots[r].state != Free end) |
         (!any_free() & slots[s].count = 0 &
          (slots[s].state = Resident | slots[s].state = Stale));
end;

function resident_for(t: Tenant; s: Slot): boolean;
begin
  return slots[s].state = Resident & slots[s].tag = t;
end;

-- the look stage's decision for the head, ignoring the eviction choice
function may_decide(): boolean;
begin
  return head.valid & phase = Look & stream_free() &
         ((exists s: Slot do resident_for(head.tenant, s) &
             ((exists l: Lane do !lanes[l].busy & holds(l, s) end) |
              ((exists l: Lane do !lanes[l].busy end) & !load_active))
           end) |
          (!live_slot_exists(head.tenant) &
            ((exists s: Slot do can_allocate(s) end) |
             (exists l: Lane do !lanes[l].busy & !isundefined(lanes[l].image) end))));
end;

-- ============================================================================
-- Table writes
-- ============================================================================

procedure free_slot(s: Slot);
begin
  assert slots[s].count = 0 "slot freed with lanes referencing it";
  assert !(load_active & load_slot = s) "slot freed during a load from it";
  for l: Lane do
    if egress_active[l] & egress_slot[l] = s then
      error "slot freed while the merger reads its table";
    end;
  end;
  slots[s].state := Free;
  undefine slots[s].tag;
  undefine slots[s].doomed;
end;

procedure drop_reference(s: Slot);
begin
  assert slots[s].count > 0 "reference count underflow";
  slots[s].count := slots[s].count - 1;
  if slots[s].state = Stale & slots[s].count = 0 then
    free_slot(s);
  end;
end;

-- look stage: choose an action for the head from the table as it stands
procedure look(s: Slot);
var chosen: Lane;
begin
  if resident_for(head.tenant, s) then
    for l: Lane do
      if isundefined(chosen) & !lanes[l].busy & holds(l, s) then
        chosen := l;
      end;
    end;
    if !isundefined(chosen) then
      decision.action := Send;
    elsif !load_active then
      for l: Lane do
        if isundefined(chosen) & !lanes[l].busy & isundefined(lanes[l].image) then
          chosen := l;
        end;
      end;
      for l: Lane do
        if isundefined(chosen) & !lanes[l].busy then
          chosen := l;
        end;
      end;
      if !isundefined(chosen) then
        decision.action := Load;
      end;
    end;
  elsif !live_slot_exists(head.tenant) then
    if can_allocate(s) then
      decision.action := Allocate;
    elsif !(exists r: Slot do can_allocate(r) end) then
      for l: Lane do
        if isundefined(chosen) & !lanes[l].busy & !isundefined(lanes[l].image) then
          chosen := l;
        end;
      end;
      if !isundefined(chosen) then
        decision.action := Release;
      end;
    end;
  end;

  if !isundefined(decision.action) then
    if decision.action != Release then
      decision.slot := s;
    end;
    if decision.action != Allocate then
      decision.lane := chosen;
    end;
    phase := Commit;
  end;
end;

-- commit stage: write the registered decision into the tables
procedure commit();
begin
  alias l: decision.lane; s: decision.slot do
    switch decision.action
    case Send:
      assert slots[s].state = Resident "record committed to a slot that is not resident";
      assert slots[s].tag = head.tenant "record committed to another tenant's slot";
      assert !lanes[l].busy & holds(l, s) "record committed to a lane without the image";
      lanes[l].busy := true;
      lanes[l].stream := head.stream;
      egress_active[l] := true;
      egress_slot[l] := s;
      head.valid := false;
      undefine head.tenant;
      undefine head.stream;
      phase := Look;

    case Load:
      assert slots[s].state = Resident "load started from a slot that is not resident";
      assert slots[s].tag = head.tenant "load started from another tenant's slot";
      assert !lanes[l].busy "load into a busy lane";
      if !isundefined(lanes[l].image) & DROP_OLD_REFERENCE then
        drop_reference(lanes[l].image);
      end;
      lanes[l].image := s;
      slots[s].count := slots[s].count + 1;
      load_active := true;
      load_slot := s;
      phase := WaitLoad;

    case Allocate:
      assert slots[s].count = 0 "slot allocated with lanes referencing it";
      assert slots[s].state != Filling "slot allocated while it fills";
      if slots[s].state != Free then
        free_slot(s);
      end;
      slots[s].state := Filling;
      slots[s].tag := head.tenant;
      slots[s].doomed := false;
      assert !fetch_active "fetch started while another runs";
      fetch_active := true;
      fetch_slot := s;
      phase := WaitFetch;

    case Release:
      assert !lanes[l].busy & !isundefined(lanes[l].image) "release of a busy or empty lane";
      drop_reference(lanes[l].image);
      undefine lanes[l].image;
      phase := Look;
    end;
  end;
  undefine decision;
end;

procedure end_fetch(outcome: FetchEnd);
begin
  alias s: fetch_slot do
    if slots[s].state != Filling then error "fetch end for a slot that is not filling"; end;
    if outcome = EndFailed | slots[s].doomed then
      free_slot(s);
    else
      slots[s].state := Resident;
      slots[s].doomed := false;
    end;
  end;
  fetch_done := true;
  fetch_failed := outcome = EndFailed;
  fetch_active := false;
  undefine fetch_slot;
end;

procedure invalidate_in(var table: array [Slot] of SlotEntry; t: Tenant);
begin
  for s: Slot do
    if table[s].state != Free & table[s].tag = t then
      switch table[s].state
      case Resident:
        if table[s].count = 0 then
          free_slot(s);
        else
          slots[s].state := Stale;
        end;
      case Filling:
        slots[s].doomed := true;
      else
      end;
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Every unit reads the state as the cycle found it. The writes of the cycle
-- are merged in the order in which the slot table applies them.
procedure clock(invalidating: boolean; outcome: FetchEnd);
var before: array [Slot] of SlotEntry;
begin
  before := slots;

  -- distributor
  switch phase
  case Look:
    if head.valid & stream_free() &
       !(invalidating & LOOK_YIELDS_TO_INVALIDATE) then
      for s: Slot do
        if phase = Look then
          look(s);
        end;
      end;
    end;
  case Commit:
    commit();
  case WaitFetch:
    if fetch_done then
      if fetch_failed then
        head.valid := false;
        undefine head.tenant;
        undefine head.stream;
      end;
      fetch_done := false;
      undefine fetch_failed;
      phase := Look;
    end;
  case WaitLoad:
    if load_done then
      load_done := false;
      phase := Look;
    end;
  end;

  -- fetch end
  if outcome != NoEnd then
    end_fetch(outcome);
  end;

  -- invalidation capture
  if invalidating then
    if INVALIDATE_AFTER_WRITES then
      before := slots;
    end;
    invalidate_in(before, target);
  end;
end;

rule "clock"
  true
==>
begin
  clock(false, NoEnd);
end;

ruleset t: Tenant do
  rule "clock with an invalidation"
    true
  ==>
  begin
    target := t;
    clock(true, NoEnd);
    undefine target;
  end;
end;

ruleset outcome: FetchEnd do
  rule "clock with a fetch end"
    fetch_active & outcome != NoEnd
  ==>
  begin
    clock(false, outcome);
  end;

  ruleset t: Tenant do
    rule "clock with a fetch end and an invalidation"
      fetch_active & outcome != NoEnd
    ==>
    begin
      target := t;
      clock(true, outcome);
      undefine target;
    end;
  end;
end;

-- ============================================================================
-- Units outside the table pipeline
-- ============================================================================

ruleset t: Tenant; st: Stream do
  rule "ingress packet arrives"
    !head.valid
  ==>
  begin
    head.valid := true;
    head.tenant := t;
    head.stream := st;
  end;
end;

rule "loader reads the last row"
  load_active
==>
begin
  assert slots[load_slot].state = Resident | slots[load_slot].state = Stale
    "loader reads a slot that holds no image";
  load_active := false;
  undefine load_slot;
  load_done := true;
end;

ruleset l: Lane do
  rule "merger sends the record's last beat"
    egress_active[l]
  ==>
  begin
    egress_active[l] := false;
    undefine egress_slot[l];
    lanes[l].busy := false;
    undefine lanes[l].stream;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  head.valid := false;
  phase := Look;
  for s: Slot do
    slots[s].state := Free;
    slots[s].count := 0;
  end;
  for l: Lane do
    lanes[l].busy := false;
    egress_active[l] := false;
  end;
  fetch_active := false;
  fetch_done := false;
  load_active := false;
  load_done := false;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "reference count equals the lanes holding or loading the slot"
  forall s: Slot do slots[s].count = holders(s) end;

invariant "lanes name only slots that hold an image"
  forall l: Lane do
    !isundefined(lanes[l].image) ->
      (slots[lanes[l].image].state = Resident | slots[lanes[l].image].state = Stale)
  end;

invariant "the entropy table's slot is referenced until the last egress beat"
  forall l: Lane do
    egress_active[l] ->
      (lanes[l].busy & holds(l, egress_slot[l]) & slots[egress_slot[l]].count > 0)
  end;

invariant "two records of one stream are never in the lanes at once"
  forall l: Lane do forall k: Lane do
    (l != k & lanes[l].busy & lanes[k].busy) -> lanes[l].stream != lanes[k].stream
  end end;

invariant "an invalidated fetch never becomes resident"
  forall s: Slot do
    slots[s].state = Resident -> !slots[s].doomed
  end;

invariant "at most one live slot per tenant"
  forall s: Slot do forall r: Slot do
    (s != r & (slots[s].state = Filling | slots[s].state = Resident) &
     (slots[r].state = Filling | slots[r].state = Resident)) -> slots[s].tag != slots[r].tag
  end end;

invariant "the awaited fetch or load is the one running"
  (phase = WaitFetch -> (fetch_active | fetch_done)) &
  (phase = WaitLoad -> (load_active | load_done)) &
  ((fetch_active | fetch_done) -> phase = WaitFetch) &
  ((load_active | load_done) -> phase = WaitLoad);

invariant "no deadlock: the head can be taken or something is in flight"
  !head.valid | phase != Look | may_decide() |
  (exists l: Lane do lanes[l].busy end);

-- ============================================================================
-- Coverage
-- ============================================================================

cover "a slot goes stale while a lane loads it"
  load_active & slots[load_slot].state = Stale;

cover "an invalidation lands during a fetch"
  phase = WaitFetch & fetch_active & slots[fetch_slot].doomed;

cover "an idle lane's image is released"
  phase = Commit & decision.action = Release;

cover "a third tenant waits with every slot referenced"
  head.valid & !live_slot_exists(head.tenant) &
  forall s: Slot do slots[s].count > 0 end;
