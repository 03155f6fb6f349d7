-- ----------------------------------------------------------------------------
-- slot_messages.m
-- Slot protocol of the top as unit messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and protocol choices
-- ============================================================================

const
  SLOTS              : 2;
  LANES              : 2;
  TENANTS            : 3;
  STREAMS            : 2;
  BURSTS             : 2;
  OUTSTANDING        : 2;
  LOAD_BEATS         : 2;
  TABLE_BEATS        : 1;

  -- An invalidation crosses to the core as a one-shot flag in the held data.
  -- With false it crosses as a toggled sequence bit, which an APB reset alone
  -- puts out of step with the core, so the next invalidation is lost.
  INVALIDATE_FLAG    : true;

  -- The record waits until the loader has read the last row of the image, and
  -- the distributor then looks for a slot again. With RECORD_AFTER_LOAD false
  -- the record is sent as the load starts, and with RECHECK_AFTER_LOAD false it
  -- goes to the loaded lane even if the slot went stale during the load.
  RECORD_AFTER_LOAD  : true;
  RECHECK_AFTER_LOAD : true;

  -- An APB reset sets the APB side's copy of the core's acknowledge, so a new
  -- transfer starts only after the acknowledge has been seen low. With false
  -- the copy resets low and a transfer can start while the core still holds
  -- the last acknowledge high, and it completes without being captured.
  APB_RESET_ACK_HIGH : true;

  -- A transfer carries a copy of the APB registers taken when it starts, and
  -- INVALIDATE busy clears only when a transfer that carried the invalidation
  -- is acknowledged. With false the core reads the registers as they are and
  -- busy clears at any acknowledge, so an INVALIDATE written during a transfer
  -- that the core has already captured is lost.
  HELD_SNAPSHOT      : true;

  -- A tenant that finds every slot referenced releases an idle lane's image.
  -- With false it waits for a count to fall, which never happens.
  RELEASE_IDLE_IMAGE : true;

  -- A lane and its stream stay busy until the last egress beat of the record.
  -- With false they are released when the lane sends its last token.
  BUSY_TO_LAST_BEAT  : true;

  -- Choices the specification already makes. Each is turned off in one
  -- variant only to see the check that guards it fail.
  WAIT_FOR_STREAM    : true;
  DROP_OLD_REFERENCE : true;
  FREE_FAILED_FETCH  : true;
  DOOM_FILLING       : true;

type
  Slot      : 0..SLOTS-1;
  Lane      : 0..LANES-1;
  Tenant    : scalarset(TENANTS);
  Stream    : scalarset(STREAMS);
  Parity    : 0..1;
  Count     : 0..LANES;

  SlotState : enum { Free, Filling, Resident, Stale };
  LaneState : enum { Empty, Loading, Ready, Running };
  Outcome   : enum { Okay, ErrorResponse, BadHeader };
  FillKind  : enum { Filled, Failed, Invalidated };
  DistPhase : enum { Look, WaitFetch, WaitLoad };

  -- fields marked ghost are not hardware; they carry what the checks need
  SlotEntry : record
    state   : SlotState;
    tag     : Tenant;
    count   : Count;
    doomed  : boolean;
    old     : boolean;  -- ghost: copy predates a host rewrite of the image
    bad     : boolean;  -- ghost: fetch saw an error response or a bad header
  end;

  Packet : record
    valid   : boolean;
    tenant  : Tenant;
    stream  : Stream;
  end;

  FetchUnit : record
    active   : boolean;
    slot     : Slot;
    issued   : 0..BURSTS;
    received : 0..BURSTS;
    failed   : boolean;
  end;

  FetchEnd : record
    valid   : boolean;
    slot    : Slot;
    ok      : boolean;
  end;

  FillResult : record
    valid   : boolean;
    kind    : FillKind;
  end;

  LoaderUnit : record
    active  : boolean;
    slot    : Slot;
    lane    : Lane;
    sent    : 0..LOAD_BEATS;
  end;

  LoadBeat : record
    valid   : boolean;
    first   : boolean;
    last    : boolean;
    slot    : Slot;     -- ghost
  end;

  LaneUnit : record
    state   : LaneState;
    source  : Slot;     -- ghost: slot the image was loaded from
    intact  : boolean;  -- ghost: source not reallocated since the load
  end;

  RecordBeat : record
    valid   : boolean;
    tenant  : Tenant;
    slot    : Slot;     -- ghost
  end;

  TokenBeat : record
    valid   : boolean;
    source  : Slot;     -- ghost: slot of the image the tokens came from
    intact  : boolean;  -- ghost
  end;

  MergerEntry : record
    active  : boolean;
    slot    : Slot;
    tenant  : Tenant;
    beats   : 0..TABLE_BEATS;
  end;

  ApbSide : record
    busy        : boolean;  -- INVALIDATE written and not yet carried
    tenant      : Tenant;
    seq         : Parity;
    again       : boolean;  -- a write or the core asks for a transfer
    req         : boolean;
    ack         : boolean;  -- core acknowledge through the synchronizer
    held_flag   : boolean;
    held_tenant : Tenant;
    held_seq    : Parity;
  end;

  CoreSide : record
    ack          : boolean;
    seq          : Parity;
    configured   : boolean;
    wants_config : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  head        : Packet;
  phase       : DistPhase;
  loaded_lane : Lane;
  loaded_slot : Slot;
  busy        : array [Lane] of boolean;
  busy_stream : array [Lane] of Stream;
  image       : array [Lane] of Slot;
  slots       : array [Slot] of SlotEntry;

  fetch       : FetchUnit;
  fetch_end   : FetchEnd;
  fill_result : FillResult;

  loader      : LoaderUnit;
  load_done   : boolean;
  credit      : array [Lane] of 0..1;
  credit_back : array [Lane] of boolean;
  load_beat   : array [Lane] of LoadBeat;

  lanes       : array [Lane] of LaneUnit;
  rec         : array [Lane] of RecordBeat;
  tok         : array [Lane] of TokenBeat;

  merger      : array [Lane] of MergerEntry;
  done        : array [Lane] of boolean;

  apb         : ApbSide;
  core        : CoreSide;

-- ============================================================================
-- Helpers
-- ============================================================================

function live_slot_exists(t: Tenant): boolean;
begin
  return exists s: Slot do
    (slots[s].state = Filling | slots[s].state = Resident) & slots[s].tag = t
  end;
end;

function holders(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for l: Lane do
    if !isundefined(image[l]) & image[l] = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function resident_slot(t: Tenant; s: Slot): boolean;
begin
  return slots[s].state = Resident & slots[s].tag = t;
end;

function stream_busy(st: Stream): boolean;
begin
  return exists l: Lane do busy[l] & busy_stream[l] = st end;
end;

function stream_free(): boolean;
begin
  return !WAIT_FOR_STREAM | !stream_busy(head.stream);
end;

function idle_holding(s: Slot): boolean;
begin
  return exists l: Lane do !busy[l] & !isundefined(image[l]) & image[l] = s end;
end;

function any_idle(): boolean;
begin
  return exists l: Lane do !busy[l] end;
end;

function any_free(): boolean;
begin
  return exists s: Slot do slots[s].state = Free end;
end;

function lowest_free(s: Slot): boolean;
begin
  return slots[s].state = Free &
         forall r: Slot do r < s -> slots[r].state != Free end;
end;

-- a free slot goes first, then any unreferenced copy in any recency order
function can_allocate(s: Slot): boolean;
begin
  return lowest_free(s) |
         (!any_free() & slots[s].count = 0 &
          (slots[s].state = Resident | slots[s].state = Stale));
end;

function any_allocatable(): boolean;
begin
  return exists s: Slot do can_allocate(s) end;
end;

function may_send(s: Slot): boolean;
begin
  return head.valid & phase = Look & stream_free() &
         resident_slot(head.tenant, s) & idle_holding(s);
end;

function may_load(s: Slot): boolean;
begin
  return head.valid & phase = Look & stream_free() &
         resident_slot(head.tenant, s) & !idle_holding(s) & any_idle() & !loader.active;
end;

function may_allocate(s: Slot): boolean;
begin
  return head.valid & phase = Look & stream_free() &
         !live_slot_exists(head.tenant) & can_allocate(s);
end;

function may_release(): boolean;
begin
  return RELEASE_IDLE_IMAGE & head.valid & phase = Look & stream_free() &
         !live_slot_exists(head.tenant) & !any_allocatable() &
         exists l: Lane do !busy[l] & !isundefined(image[l]) end;
end;

function may_issue(): boolean;
begin
  return fetch.active & !fetch.failed & fetch.issued < BURSTS &
         fetch.issued - fetch.received < OUTSTANDING;
end;

function may_end_fetch(): boolean;
begin
  return fetch.active & fetch.received = fetch.issued &
         (fetch.issued = BURSTS | fetch.failed);
end;

function may_read_row(): boolean;
begin
  return loader.active & credit[loader.lane] > 0;
end;

function may_take_load_beat(l: Lane): boolean;
begin
  return load_beat[l].valid & !credit_back[l];
end;

function may_take_record(l: Lane): boolean;
begin
  return rec[l].valid & lanes[l].state != Loading;
end;

function may_send_token(l: Lane): boolean;
begin
  return lanes[l].state = Running & !tok[l].valid;
end;

function may_send_table(l: Lane): boolean;
begin
  return merger[l].active & merger[l].beats < TABLE_BEATS;
end;

function may_send_last(l: Lane): boolean;
begin
  return merger[l].active & merger[l].beats = TABLE_BEATS & tok[l].valid;
end;

function may_start_transfer(): boolean;
begin
  return apb.again & !apb.req & !apb.ack;
end;

function may_request_config(): boolean;
begin
  return core.wants_config & !apb.again & !apb.req;
end;

function may_capture(): boolean;
begin
  return apb.req & !core.ack;
end;

function may_see_ack(): boolean;
begin
  return apb.req & apb.ack;
end;

function may_drop_ack(): boolean;
begin
  return !apb.req & core.ack;
end;

function may_return_beat(): boolean;
begin
  return fetch.active & fetch.received < fetch.issued;
end;

function can_move(): boolean;
begin
  return (exists s: Slot do may_send(s) | may_load(s) | may_allocate(s) end) |
         may_release() | load_done | fill_result.valid | fetch_end.valid |
         may_issue() | may_return_beat() | may_end_fetch() | may_read_row() |
         may_start_transfer() | may_capture() | may_see_ack() | may_drop_ack() |
         may_request_config() |
         apb.ack != core.ack |
         (exists l: Lane do
            done[l] | credit_back[l] | may_take_load_beat(l) | may_take_record(l) |
            may_send_token(l) | may_send_table(l) | may_send_last(l)
          end);
end;

procedure clear_slot(s: Slot);
begin
  assert slots[s].count = 0 "slot leaves its copy with lanes referencing it";
  assert !(loader.active & loader.slot = s) "slot leaves its copy during a load";
  for l: Lane do
    if merger[l].active & merger[l].slot = s then
      error "slot leaves its copy while the merger reads its table";
    end;
    if !isundefined(lanes[l].source) & lanes[l].source = s then
      lanes[l].intact := false;
      undefine lanes[l].source;
    end;
  end;
  slots[s].state := Free;
  undefine slots[s].tag;
  undefine slots[s].doomed;
  undefine slots[s].old;
  undefine slots[s].bad;
end;

procedure drop_reference(s: Slot);
begin
  assert slots[s].count > 0 "reference count underflow";
  slots[s].count := slots[s].count - 1;
  if slots[s].state = Stale & slots[s].count = 0 then
    clear_slot(s);
  end;
end;

procedure invalidate(t: Tenant);
begin
  for s: Slot do
    if slots[s].state != Free & slots[s].tag = t then
      switch slots[s].state
      case Resident:
        slots[s].state := Stale;
        if slots[s].count = 0 then
          clear_slot(s);
        end;
      case Filling:
        if DOOM_FILLING then
          slots[s].doomed := true;
        end;
      else
      end;
    end;
  end;
end;

procedure reset_core();
begin
  undefine head;
  head.valid := false;
  phase := Look;
  undefine loaded_lane;
  undefine loaded_slot;
  undefine busy_stream;
  undefine image;
  undefine slots;
  for s: Slot do
    slots[s].state := Free;
    slots[s].count := 0;
  end;
  undefine fetch;
  fetch.active := false;
  undefine fetch_end;
  fetch_end.valid := false;
  undefine fill_result;
  fill_result.valid := false;
  undefine loader;
  loader.active := false;
  load_done := false;
  undefine load_beat;
  undefine lanes;
  undefine rec;
  undefine tok;
  undefine merger;
  for l: Lane do
    busy[l] := false;
    credit[l] := 1;
    credit_back[l] := false;
    load_beat[l].valid := false;
    lanes[l].state := Empty;
    rec[l].valid := false;
    tok[l].valid := false;
    merger[l].active := false;
    done[l] := false;
  end;
  core.ack := false;
  core.seq := 0;
  core.configured := false;
  core.wants_config := true;
end;

procedure commit(l: Lane; s: Slot);
begin
  -- a copy older than a completed invalidation must never take a record
  assert !slots[s].old | (apb.busy & apb.tenant = head.tenant)
    "record committed to a copy older than a completed invalidation";
  assert slots[s].state = Resident "record committed to a slot that is not resident";
  assert slots[s].tag = head.tenant "record committed to another tenant's slot";
  assert !slots[s].bad "record committed to a failed image";

  busy[l] := true;
  busy_stream[l] := head.stream;

  if rec[l].valid then error "record beat sent while the last is still held"; end;
  rec[l].valid := true;
  rec[l].tenant := head.tenant;
  rec[l].slot := s;

  if merger[l].active then error "merger gets a second record for one lane"; end;
  merger[l].active := true;
  merger[l].slot := s;
  merger[l].tenant := head.tenant;
  merger[l].beats := 0;

  head.valid := false;
  undefine head.tenant;
  undefine head.stream;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

ruleset t: Tenant; st: Stream do
  rule "ingress packet arrives"
    !head.valid & core.configured
  ==>
  begin
    head.valid := true;
    head.tenant := t;
    head.stream := st;
  end;
end;

-- ============================================================================
-- Distributor
-- ============================================================================

ruleset s: Slot do
  rule "distributor sends record to a lane holding its slot"
    may_send(s)
  ==>
  var chosen: Lane;
  begin
    for l: Lane do
      if isundefined(chosen) & !busy[l] & !isundefined(image[l]) & image[l] = s then
        chosen := l;
      end;
    end;
    commit(chosen, s);
  end;

  rule "distributor starts loading an idle lane"
    may_load(s)
  ==>
  var chosen: Lane;
  begin
    for l: Lane do
      if isundefined(chosen) & !busy[l] & isundefined(image[l]) then
        chosen := l;
      end;
    end;
    for l: Lane do
      if isundefined(chosen) & !busy[l] then
        chosen := l;
      end;
    end;

    if !isundefined(image[chosen]) & DROP_OLD_REFERENCE then
      drop_reference(image[chosen]);
    end;
    image[chosen] := s;
    slots[s].count := slots[s].count + 1;

    loader.active := true;
    loader.slot := s;
    loader.lane := chosen;
    loader.sent := 0;

    if !RECORD_AFTER_LOAD then
      commit(chosen, s);
    else
      phase := WaitLoad;
      if !RECHECK_AFTER_LOAD then
        loaded_lane := chosen;
        loaded_slot := s;
      end;
    end;
  end;

  rule "distributor allocates a slot and starts the fetch"
    may_allocate(s)
  ==>
  begin
    if slots[s].state != Free then
      clear_slot(s);
    end;
    slots[s].state := Filling;
    slots[s].tag := head.tenant;
    slots[s].doomed := false;
    slots[s].old := false;
    slots[s].bad := false;

    if fetch.active then error "fetch started while another runs"; end;
    fetch.active := true;
    fetch.slot := s;
    fetch.issued := 0;
    fetch.received := 0;
    fetch.failed := false;

    phase := WaitFetch;
  end;
end;

rule "distributor releases an idle lane's image"
  may_release()
==>
var chosen: Lane;
begin
  for l: Lane do
    if isundefined(chosen) & !busy[l] & !isundefined(image[l]) then
      chosen := l;
    end;
  end;
  drop_reference(image[chosen]);
  undefine image[chosen];
  lanes[chosen].intact := false;
  undefine lanes[chosen].source;
end;

rule "distributor takes the load done"
  load_done
==>
begin
  load_done := false;
  if RECORD_AFTER_LOAD then
    if phase != WaitLoad then error "load done while no load is awaited"; end;
    phase := Look;
    if !RECHECK_AFTER_LOAD then
      commit(loaded_lane, loaded_slot);
      undefine loaded_lane;
      undefine loaded_slot;
    end;
  end;
end;

rule "distributor takes the fill result"
  fill_result.valid
==>
begin
  if phase != WaitFetch then error "fill result while no fetch is awaited"; end;
  if !head.valid then error "fill result with no packet waiting"; end;

  if fill_result.kind = Failed then
    head.valid := false;
    undefine head.tenant;
    undefine head.stream;
  end;

  phase := Look;
  fill_result.valid := false;
  undefine fill_result.kind;
end;

ruleset l: Lane do
  rule "distributor takes the merger's record done"
    done[l]
  ==>
  begin
    if !busy[l] then error "record done for an idle lane"; end;
    busy[l] := false;
    undefine busy_stream[l];
    done[l] := false;
  end;
end;

-- ============================================================================
-- Fetch engine and host memory
-- ============================================================================

rule "fetch issues a burst"
  may_issue()
==>
begin
  fetch.issued := fetch.issued + 1;
end;

ruleset outcome: Outcome do
  rule "memory returns a read beat"
    may_return_beat() & (outcome != BadHeader | fetch.received = 0)
  ==>
  begin
    alias entry: slots[fetch.slot] do
      if entry.state != Filling then error "fetch writes a slot that is not filling"; end;
      if outcome != Okay then
        fetch.failed := true;
        entry.bad := true;
      end;
    end;
    fetch.received := fetch.received + 1;
  end;
end;

rule "fetch ends"
  may_end_fetch()
==>
begin
  if fetch_end.valid then error "fetch end overruns the slot table"; end;
  fetch_end.valid := true;
  fetch_end.slot := fetch.slot;
  fetch_end.ok := !fetch.failed;

  fetch.active := false;
  undefine fetch.slot;
  undefine fetch.issued;
  undefine fetch.received;
  undefine fetch.failed;
end;

-- ============================================================================
-- Slot table
-- ============================================================================

rule "slot table takes the fetch end"
  fetch_end.valid
==>
var kind: FillKind;
begin
  alias s: fetch_end.slot do
    if slots[s].state != Filling then error "fetch end for a slot that is not filling"; end;
    if !fetch_end.ok & FREE_FAILED_FETCH then
      kind := Failed;
      clear_slot(s);
    elsif slots[s].doomed then
      kind := Invalidated;
      clear_slot(s);
    else
      kind := Filled;
      slots[s].state := Resident;
      slots[s].doomed := false;
    end;
  end;

  if fill_result.valid then error "fill result overruns the distributor"; end;
  fill_result.valid := true;
  fill_result.kind := kind;

  fetch_end.valid := false;
  undefine fetch_end.slot;
  undefine fetch_end.ok;
end;

-- ============================================================================
-- Loader and lane load port
-- ============================================================================

rule "loader reads a row and sends a load beat"
  may_read_row()
==>
begin
  alias entry: slots[loader.slot]; l: loader.lane do
    if entry.state != Resident & entry.state != Stale then
      error "loader reads a slot that holds no image";
    end;
    if entry.bad then error "loader reads a failed image"; end;
    if load_beat[l].valid then error "load beat overruns the lane's buffer"; end;

    credit[l] := credit[l] - 1;
    load_beat[l].valid := true;
    load_beat[l].first := loader.sent = 0;
    load_beat[l].last := loader.sent = LOAD_BEATS - 1;
    load_beat[l].slot := loader.slot;
  end;

  loader.sent := loader.sent + 1;
  if loader.sent = LOAD_BEATS then
    if load_done then error "load done overruns the distributor"; end;
    load_done := true;
    loader.active := false;
    undefine loader.slot;
    undefine loader.lane;
    undefine loader.sent;
  end;
end;

ruleset l: Lane do
  rule "loader takes a credit"
    credit_back[l]
  ==>
  begin
    if credit[l] = 1 then error "credit returned beyond the buffer depth"; end;
    credit[l] := credit[l] + 1;
    credit_back[l] := false;
  end;

  rule "lane takes a load beat"
    may_take_load_beat(l)
  ==>
  begin
    alias beat: load_beat[l]; lane: lanes[l] do
      if beat.first then
        if lane.state != Empty & lane.state != Ready then
          error "image header reaches a lane that is loading or running";
        end;
        lane.state := Loading;
        lane.source := beat.slot;
        lane.intact := true;
      else
        if lane.state != Loading then error "load beat reaches a lane that is not loading"; end;
        if isundefined(lane.source) then
          lane.intact := false;
        elsif beat.slot != lane.source then
          error "load beats from two slots";
        end;
      end;
      if beat.last then
        lane.state := Ready;
      end;

      beat.valid := false;
      undefine beat.first;
      undefine beat.last;
      undefine beat.slot;
    end;
    credit_back[l] := true;
  end;

-- ============================================================================
-- Lane records and tokens
-- ============================================================================

  rule "lane takes a record"
    may_take_record(l)
  ==>
  begin
    alias lane: lanes[l] do
      if lane.state = Empty then error "record reaches a lane with no image"; end;
      if lane.state = Running then error "record reaches a running lane"; end;
      if !lane.intact then error "record runs on an image its slot no longer holds"; end;
      if lane.source != rec[l].slot then error "record runs on another slot's image"; end;
      if slots[lane.source].tag != rec[l].tenant then error "record runs on another tenant's image"; end;
      lane.state := Running;
    end;
    rec[l].valid := false;
    undefine rec[l].tenant;
    undefine rec[l].slot;
  end;

  rule "lane sends its last token"
    may_send_token(l)
  ==>
  begin
    tok[l].valid := true;
    tok[l].source := lanes[l].source;
    tok[l].intact := lanes[l].intact;
    lanes[l].state := Ready;
    if !BUSY_TO_LAST_BEAT then
      done[l] := true;
    end;
  end;

-- ============================================================================
-- Merger
-- ============================================================================

  rule "merger sends an entropy table beat"
    may_send_table(l)
  ==>
  begin
    alias entry: merger[l]; s: merger[l].slot do
      if slots[s].state != Resident & slots[s].state != Stale then
        error "entropy table read from a slot that holds no image";
      end;
      if slots[s].tag != entry.tenant then error "entropy table of another tenant"; end;
      if slots[s].bad then error "entropy table of a failed image"; end;
      entry.beats := entry.beats + 1;
    end;
  end;

  rule "merger sends the last token beat"
    may_send_last(l)
  ==>
  begin
    alias entry: merger[l] do
      if tok[l].source != entry.slot | !tok[l].intact then
        error "entropy table and lane image come from different copies";
      end;
      entry.active := false;
      undefine entry.slot;
      undefine entry.tenant;
      undefine entry.beats;
    end;
    tok[l].valid := false;
    undefine tok[l].source;
    undefine tok[l].intact;
    if BUSY_TO_LAST_BEAT then
      if done[l] then error "record done overruns the distributor"; end;
      done[l] := true;
    end;
  end;
end;

-- ============================================================================
-- APB invalidation and its crossing
-- ============================================================================

ruleset t: Tenant do
  rule "host rewrites an image and writes INVALIDATE"
    !apb.busy
  ==>
  begin
    apb.busy := true;
    apb.tenant := t;
    if !INVALIDATE_FLAG then
      apb.seq := 1 - apb.seq;
    end;
    apb.again := true;

    for s: Slot do
      if slots[s].state != Free & slots[s].tag = t then
        slots[s].old := true;
      end;
    end;
  end;
end;

rule "host writes another register"
  !apb.again
==>
begin
  apb.again := true;
end;

rule "apb sees the core's configuration request"
  may_request_config()
==>
begin
  apb.again := true;
end;

rule "apb starts a transfer"
  may_start_transfer()
==>
begin
  apb.req := true;
  apb.again := false;
  apb.held_flag := apb.busy;
  if apb.busy then
    apb.held_tenant := apb.tenant;
  end;
  apb.held_seq := apb.seq;
end;

rule "core captures the transfer"
  may_capture()
==>
var flag: boolean;
    target: Tenant;
    seq: Parity;
begin
  if HELD_SNAPSHOT then
    flag := apb.held_flag;
    if flag then
      target := apb.held_tenant;
    end;
    seq := apb.held_seq;
  else
    flag := apb.busy;
    if flag then
      target := apb.tenant;
    end;
    seq := apb.seq;
  end;

  if INVALIDATE_FLAG then
    if flag then
      invalidate(target);
    end;
  else
    if seq != core.seq & !isundefined(target) then
      invalidate(target);
    end;
    core.seq := seq;
  end;
  core.ack := true;
  core.configured := true;
  core.wants_config := false;
end;

rule "apb sees the acknowledge"
  may_see_ack()
==>
begin
  apb.req := false;
  if apb.held_flag | !HELD_SNAPSHOT then
    apb.busy := false;
    undefine apb.tenant;
  end;
  undefine apb.held_flag;
  undefine apb.held_tenant;
  undefine apb.held_seq;
end;

rule "apb synchronizer follows the acknowledge"
  apb.ack != core.ack
==>
begin
  apb.ack := core.ack;
end;

rule "core sees the request fall"
  may_drop_ack()
==>
begin
  core.ack := false;
end;

rule "apb reset"
  !apb.busy &
  (apb.seq != 0 | apb.ack != APB_RESET_ACK_HIGH | apb.again | apb.req)
==>
begin
  apb.seq := 0;
  apb.again := false;
  apb.req := false;
  apb.ack := APB_RESET_ACK_HIGH;
  undefine apb.held_flag;
  undefine apb.held_tenant;
  undefine apb.held_seq;
end;

rule "core reset"
  core.configured | core.ack
==>
begin
  reset_core();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  reset_core();
  apb.busy := false;
  apb.seq := 0;
  apb.again := false;
  apb.req := false;
  apb.ack := false;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "reference count equals the lanes holding or loading the slot"
  forall s: Slot do
    slots[s].count = holders(s)
  end;

invariant "lanes name only slots that hold or will hold an image"
  forall l: Lane do
    !isundefined(image[l]) ->
      (slots[image[l]].state = Resident | slots[image[l]].state = Stale)
  end;

invariant "a failed fetch never becomes resident"
  forall s: Slot do
    slots[s].state = Resident -> !slots[s].bad
  end;

invariant "at most one live slot per tenant"
  forall s: Slot do forall r: Slot do
    (s != r & slots[s].state != Free & slots[s].state != Stale &
     slots[r].state != Free & slots[r].state != Stale) -> slots[s].tag != slots[r].tag
  end end;

invariant "two records of one stream are never in the lanes at once"
  forall l: Lane do forall k: Lane do
    (l != k & busy[l] & busy[k]) -> busy_stream[l] != busy_stream[k]
  end end;

invariant "the entropy table's slot is referenced until the last egress beat"
  forall l: Lane do
    merger[l].active ->
      (busy[l] & !isundefined(image[l]) & image[l] = merger[l].slot &
       slots[merger[l].slot].count > 0)
  end;

invariant "a lane with a record in flight is busy"
  forall l: Lane do
    (rec[l].valid | lanes[l].state = Running | tok[l].valid) -> busy[l]
  end;

invariant "one load at a time, awaited by the distributor"
  RECORD_AFTER_LOAD -> ((loader.active | load_done) -> phase = WaitLoad);

invariant "one fetch at a time, awaited by the distributor"
  (fetch.active | fetch_end.valid | fill_result.valid) -> phase = WaitFetch;

invariant "no deadlock: a unit can move unless all is drained"
  can_move() |
  (!head.valid & !apb.busy & forall l: Lane do !busy[l] end);

-- ============================================================================
-- Coverage
-- ============================================================================

cover "a third tenant waits with every slot referenced"
  head.valid & !live_slot_exists(head.tenant) &
  forall s: Slot do slots[s].count > 0 end;

cover "an idle lane's image is released for a new tenant"
  head.valid & may_release();

cover "an invalidation lands during a fetch"
  exists s: Slot do slots[s].state = Filling & slots[s].doomed end;

cover "an invalidation lands during a load"
  loader.active & slots[loader.slot].state = Stale;

cover "a fetch fails"
  fill_result.valid & fill_result.kind = Failed;

cover "a failed fetch still has a burst outstanding"
  fetch.active & fetch.failed & fetch.received < fetch.issued;

cover "the merger reads a table after the lane's last token"
  exists l: Lane do merger[l].active & merger[l].beats = 0 & tok[l].valid end;

cover "a packet waits for its stream"
  head.valid & stream_busy(head.stream);

cover "both lanes run records"
  forall l: Lane do lanes[l].state = Running end;
