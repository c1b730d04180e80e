-- =============================================================================
-- state_pipe.m : state pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  NUM_BEARERS    : 2;
  NUM_NODES      : 3;
  NUM_HANDLES    : 3;
  NUM_COUNTS     : 4;
  LIMIT          : 2;
  HEAD_LO_MOD    : 2;
  NUM_TICKS      : 2;
  WALK_CONTEXTS  : 2;
  RUN_DEPTH      : 2;
  REPLAY_DEPTH   : 2;
  QUEUE_DEPTH    : 2;
  TIMER_DEPTH    : 2;

  -- false drops the S4 bypass into S1
  FORWARD_S4         : true;

  -- false lets a PDU pass an older parked PDU of its own bearer
  PARK_BEHIND_OLDER  : true;

  -- false restores the earlier rule that every expiry clears the armed bit
  EXPIRY_MATCH_CLEAR : true;

  -- false restores the earlier rule that an expiry takes any free run entry
  EXPIRY_RUN_FLOOR   : true;

  -- false keeps the last free run entry from every expiry (floor alone)
  EXPIRY_RUN_TURN    : true;

  -- true counts the runs of PDUs that took a run entry ahead of a due expiry
  EXPIRY_LOSS_CHECK  : false;

  -- false restores the release 1.4 rule that an expiry passes waiting PDUs of its bearer
  EXPIRY_WAITS_FOR_PDUS : true;

  -- false restores the release 1.5 rule that every waiting PDU of its bearer holds an expiry
  EXPIRY_WAITS_FOR_EARLY : true;

  -- bounds of the waits at S0
  PDU_WAIT_BOUND     : 2;
  EXPIRY_WAIT_BOUND  : 1;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Bearer     : 0..NUM_BEARERS-1;
  NodeId     : 0..NUM_NODES-1;
  Handle     : 0..NUM_HANDLES-1;
  HandleNext : 0..NUM_HANDLES;
  Count      : 0..NUM_COUNTS;
  PduCount   : 0..NUM_COUNTS-1;
  Stored     : 0..LIMIT;
  Tick       : 0..NUM_TICKS-1;
  HeadLo     : 0..HEAD_LO_MOD-1;
  Level      : 0..QUEUE_DEPTH;
  WalkSlot   : 0..WALK_CONTEXTS-1;
  WalkPick   : 0..WALK_CONTEXTS;

  Fate : enum { UNSENT, ACCEPTED, STORED, TO_DELIVER, TO_RELEASE, DONE };

  StateWord : record
    rx_deliv : Count;
    rx_next  : Count;
    rx_reord : Count;
    running  : boolean;
    stored   : Stored;
    head     : NodeId;
    tail     : NodeId;
    head_lo  : HeadLo;
  end;

  TimerWord : record
    armed    : boolean;
    deadline : Tick;
  end;

  Bundle : record
    st : StateWord;
    tw : TimerWord;
  end;

  NodeWord : record
    count  : PduCount;
    handle : Handle;
    next   : NodeId;
  end;

  WalkKind : enum { APPEND, INSERT };

  WalkJob : record
    valid      : boolean;
    kind       : WalkKind;
    bearer     : Bearer;
    node       : NodeId;
    handle     : Handle;
    list_empty : boolean;
    head       : NodeId;
    tail       : NodeId;
    stored     : Stored;
  end;

  RunKind : enum { INORDER, EXPIRY };

  RunJob : record
    valid     : boolean;
    kind      : RunKind;
    bearer    : Bearer;
    cursor    : NodeId;
    stored    : Stored;
    expected  : Count;
    threshold : Count;
  end;

  -- walk-done and release-done payload
  Done : record
    duplicate : boolean;
    handle    : Handle;
    head      : NodeId;
    head_lo   : HeadLo;
    stored    : Stored;
    rx_deliv  : Count;
  end;

  DoneEntry : record
    valid  : boolean;
    bearer : Bearer;
    done   : Done;
  end;

  ExpiryEntry : record
    valid    : boolean;
    bearer   : Bearer;
    deadline : Tick;
  end;

  OpKind : enum { OP_NEW, OP_REPLAY, OP_WALK_DONE, OP_RUN_DONE, OP_EXPIRY };

  Op : record
    kind         : OpKind;
    bearer       : Bearer;
    handle       : Handle;
    has_node     : boolean;
    deadline     : Tick;
    done         : Done;
    passed       : boolean;
    ingress_held : boolean;
    held_early   : boolean;
  end;

  -- waiting PDUs of a bearer that hold a new PDU, that hold an expiry, and
  -- the reference's early ones among the latter
  Search  : enum { FOR_PDU, FOR_EXPIRY, FOR_EARLY };

  Busy    : enum { BUSY_KEEP, BUSY_SET, BUSY_CLEAR };
  Commit  : enum { NO_COMMIT, COMMIT_PDU, COMMIT_EXPIRY };

  Outcome : record
    park       : boolean;
    commit     : Commit;
    no_node    : boolean;
    write      : boolean;
    timer      : boolean;
    busy       : Busy;
    dlv        : boolean;
    rel        : boolean;
    rel_handle : Handle;
    upd        : boolean;
    walk       : boolean;
    node       : NodeId;
    walk_kind  : WalkKind;
    list_empty : boolean;
    old_head   : NodeId;
    old_tail   : NodeId;
    old_stored : Stored;
    run        : boolean;
    run_kind   : RunKind;
  end;

  Stage : record
    valid : boolean;
    op    : Op;
    data  : Bundle;
    out   : Outcome;
  end;

  ReplayEntry : record
    handle   : Handle;
    inflight : boolean;
  end;

  GhostState : record
    rx_deliv : Count;
    rx_next  : Count;
    rx_reord : Count;
    running  : boolean;
    deadline : Tick;
    opened   : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- input data
  next_handle  : HandleNext;
  pdu_bearer   : array [Handle] of Bearer;
  pdu_count    : array [Handle] of PduCount;
  fate         : array [Handle] of Fate;
  ingress      : Handle;
  ingress_full : boolean;

  -- ages of the waiting PDUs above zero, and the reference's marks
  aged         : array [Handle] of boolean;
  early        : array [Handle] of boolean;

  -- pipeline registers (S1 data is the macro read, S2 data the captured word)
  s1           : Stage;
  s2           : Stage;
  s3           : Stage;
  s4           : Stage;

  -- regfile, busy bits, timer macros and their write queues
  regfile      : array [Bearer] of StateWord;
  busy         : array [Bearer] of boolean;
  timer        : array [Bearer] of TimerWord;
  timer_q      : array [Bearer] of array [0..TIMER_DEPTH-1] of TimerWord;
  timer_level  : array [Bearer] of 0..TIMER_DEPTH;

  -- replay queue, oldest first
  replay       : array [0..REPLAY_DEPTH-1] of ReplayEntry;
  replay_level : 0..REPLAY_DEPTH;

  -- done entries
  walk_done    : array [WalkSlot] of DoneEntry;
  run_done     : DoneEntry;
  expiry       : ExpiryEntry;

  -- node pool, walker and release engine
  node         : array [NodeId] of NodeWord;
  free         : array [NodeId] of boolean;
  walk         : array [WalkSlot] of WalkJob;
  run_queue    : array [0..RUN_DEPTH-1] of RunJob;
  run_level    : 0..RUN_DEPTH;
  run          : RunJob;

  -- turn flag, and its set from S3 in the cycle under way
  expiry_owed  : boolean;
  owed_set     : boolean;

  tick         : Tick;
  resting      : boolean;

  -- output queues, checked on entry
  dlv_level    : Level;
  rel_level    : Level;
  upd_level    : Level;
  last_upd     : array [Bearer] of Count;

  ghost        : array [Bearer] of GhostState;

  -- waits at S0
  runs_waited  : 0..3;
  expiry_lost  : 0..3;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function duration(b : Bearer) : Tick;
begin
  return b;
end;

function reached(deadline : Tick) : boolean;
begin
  return (tick + NUM_TICKS - deadline) % NUM_TICKS < NUM_TICKS / 2;
end;

function late(deadline : Tick) : boolean;
begin
  return (tick + NUM_TICKS - deadline) % NUM_TICKS = NUM_TICKS / 2 - 1;
end;

function stored_of(b : Bearer) : 0..NUM_HANDLES;
var total : 0..NUM_HANDLES;
begin
  total := 0;
  for h : Handle do
    if fate[h] = STORED & pdu_bearer[h] = b then
      total := total + 1;
    end;
  end;
  return total;
end;

function ghost_holds(b : Bearer; c : Count) : boolean;
begin
  return exists h : Handle do
    fate[h] = STORED & pdu_bearer[h] = b & pdu_count[h] = c
  end;
end;

procedure ghost_deliver(b : Bearer; c : Count);
begin
  for h : Handle do
    if fate[h] = STORED & pdu_bearer[h] = b & pdu_count[h] = c then
      assert c >= ghost[b].rx_deliv "reference delivery below RX_DELIV";
      fate[h] := TO_DELIVER;
    end;
  end;
end;

-- timer word as an S0 read sees it, newest queued write first
function timer_read(b : Bearer) : TimerWord;
begin
  if timer_level[b] > 0 then
    return timer_q[b][timer_level[b] - 1];
  end;
  return timer[b];
end;

-- -----------------------------------------------------------------------------
-- Reference rules
-- -----------------------------------------------------------------------------

procedure ghost_timer(b : Bearer);
begin
  alias g : ghost[b] do
    if g.running & g.rx_deliv >= g.rx_reord then
      g.running := false;
      undefine g.deadline;
      g.opened := false;
    end;
    if !g.running & g.rx_deliv < g.rx_next then
      g.rx_reord := g.rx_next;
      g.running := true;
    end;
  end;
end;

-- A waiting PDU is early when it was accepted before the tick that reaches
-- the deadline of its bearer. Each new deadline marks the waiting PDUs afresh.
-- A start that reaches its deadline at once marks only PDUs from an earlier
-- tick, so at a duration of zero a PDU accepted in the start tick is not early.
procedure start_deadline(b : Bearer; deadline : Tick);
begin
  alias g : ghost[b] do
    g.deadline := deadline;
    g.opened := reached(deadline);
    for h : Handle do
      if fate[h] = ACCEPTED & pdu_bearer[h] = b then
        early[h] := !g.opened | aged[h];
      end;
    end;
  end;
end;

procedure ghost_pdu(h : Handle; no_node : boolean);
var c : Count;
begin
  alias b : pdu_bearer[h]; g : ghost[pdu_bearer[h]] do
    c := pdu_count[h];

    -- arrival order within a bearer
    for older : Handle do
      if fate[older] = ACCEPTED & older < h then
        assert pdu_bearer[older] != b "PDUs of one bearer committed out of arrival order";
      end;
    end;
    undefine aged[h];
    undefine early[h];

    if c < g.rx_deliv | ghost_holds(b, c) then
      fate[h] := TO_RELEASE;
    elsif c = g.rx_deliv then
      fate[h] := TO_DELIVER;
      if c >= g.rx_next then
        g.rx_next := c + 1;
      end;
      g.rx_deliv := c + 1;
      while g.rx_deliv < NUM_COUNTS & ghost_holds(b, g.rx_deliv) do
        ghost_deliver(b, g.rx_deliv);
        g.rx_deliv := g.rx_deliv + 1;
      end;
      ghost_timer(b);
    elsif stored_of(b) = LIMIT | no_node then
      fate[h] := TO_RELEASE;
    else
      fate[h] := STORED;
      if c >= g.rx_next then
        g.rx_next := c + 1;
      end;
      ghost_timer(b);
    end;
  end;
end;

procedure ghost_expiry(b : Bearer);
begin
  alias g : ghost[b] do
    assert g.running "expiry taken while t-Reordering is stopped";
    assert reached(g.deadline) "expiry taken before its deadline";
    for h : Handle do
      if fate[h] = ACCEPTED & pdu_bearer[h] = b then
        assert !early[h] "expiry passed a PDU of its bearer accepted before its deadline";
      end;
    end;
    for c : PduCount do
      if c < g.rx_reord then
        ghost_deliver(b, c);
      end;
    end;
    g.rx_deliv := g.rx_reord;
    while g.rx_deliv < NUM_COUNTS & ghost_holds(b, g.rx_deliv) do
      ghost_deliver(b, g.rx_deliv);
      g.rx_deliv := g.rx_deliv + 1;
    end;
    g.running := false;
    undefine g.deadline;
    g.opened := false;
    ghost_timer(b);
  end;
end;

-- -----------------------------------------------------------------------------
-- Output queues
-- -----------------------------------------------------------------------------

-- A handle's data is dropped once it has left, so that states differing only
-- in history merge. The reference delivers in ascending COUNT, so a delivery
-- that is the lowest one pending for its bearer keeps the stream ascending.
procedure retire(h : Handle);
begin
  fate[h] := DONE;
  undefine pdu_bearer[h];
  undefine pdu_count[h];
end;

procedure push_delivery(h : Handle);
begin
  if dlv_level = QUEUE_DEPTH then error "delivery queue written while full"; end;
  if fate[h] != TO_DELIVER then error "handle delivered that the reference does not deliver"; end;
  for other : Handle do
    if fate[other] = TO_DELIVER & pdu_bearer[other] = pdu_bearer[h] then
      assert pdu_count[other] >= pdu_count[h] "deliveries of one bearer out of COUNT order";
    end;
  end;
  retire(h);
  dlv_level := dlv_level + 1;
end;

procedure push_release(h : Handle);
begin
  if rel_level = QUEUE_DEPTH then error "release queue written while full"; end;
  if fate[h] != TO_RELEASE then error "handle released that the reference does not release"; end;
  retire(h);
  rel_level := rel_level + 1;
end;

procedure push_update(b : Bearer; v : Count);
begin
  if upd_level = QUEUE_DEPTH then error "update queue written while full"; end;
  assert v > last_upd[b] "RX_DELIV update not increasing";
  assert v <= ghost[b].rx_deliv "RX_DELIV update beyond the reference";
  for h : Handle do
    if fate[h] = TO_DELIVER & pdu_bearer[h] = b then
      assert pdu_count[h] >= v "RX_DELIV update ahead of a delivery below it";
    end;
  end;
  last_upd[b] := v;
  upd_level := upd_level + 1;
end;

-- -----------------------------------------------------------------------------
-- Reservations
-- -----------------------------------------------------------------------------

function may_deliver(k : OpKind) : boolean;
begin
  return k = OP_NEW | k = OP_REPLAY;
end;

function may_release(k : OpKind) : boolean;
begin
  return k = OP_NEW | k = OP_REPLAY | k = OP_WALK_DONE;
end;

-- a taken expiry always has a list, so it always dispatches a run
function may_update(k : OpKind) : boolean;
begin
  return k = OP_NEW | k = OP_REPLAY | k = OP_RUN_DONE;
end;

function may_walk(k : OpKind) : boolean;
begin
  return k = OP_NEW | k = OP_REPLAY;
end;

function may_run(k : OpKind) : boolean;
begin
  return k = OP_NEW | k = OP_REPLAY | k = OP_EXPIRY;
end;

function may_time(k : OpKind) : boolean;
begin
  return k != OP_WALK_DONE;
end;

-- operations in S1 to S3 holding an entry of each kind
function held_dlv() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & may_deliver(s1.op.kind) then total := total + 1; end;
  if s2.valid & may_deliver(s2.op.kind) then total := total + 1; end;
  if s3.valid & may_deliver(s3.op.kind) then total := total + 1; end;
  return total;
end;

function held_rel() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & may_release(s1.op.kind) then total := total + 1; end;
  if s2.valid & may_release(s2.op.kind) then total := total + 1; end;
  if s3.valid & may_release(s3.op.kind) then total := total + 1; end;
  return total;
end;

function held_upd() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & may_update(s1.op.kind) then total := total + 1; end;
  if s2.valid & may_update(s2.op.kind) then total := total + 1; end;
  if s3.valid & may_update(s3.op.kind) then total := total + 1; end;
  return total;
end;

function held_walk() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & may_walk(s1.op.kind) then total := total + 1; end;
  if s2.valid & may_walk(s2.op.kind) then total := total + 1; end;
  if s3.valid & may_walk(s3.op.kind) then total := total + 1; end;
  return total;
end;

function held_run() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & may_run(s1.op.kind) then total := total + 1; end;
  if s2.valid & may_run(s2.op.kind) then total := total + 1; end;
  if s3.valid & may_run(s3.op.kind) then total := total + 1; end;
  return total;
end;

function held_timer(b : Bearer) : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & s1.op.bearer = b & may_time(s1.op.kind) then total := total + 1; end;
  if s2.valid & s2.op.bearer = b & may_time(s2.op.kind) then total := total + 1; end;
  if s3.valid & s3.op.bearer = b & may_time(s3.op.kind) then total := total + 1; end;
  return total;
end;

function held_replay() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s1.valid & s1.op.kind = OP_NEW then total := total + 1; end;
  if s2.valid & s2.op.kind = OP_NEW then total := total + 1; end;
  if s3.valid & s3.op.kind = OP_NEW then total := total + 1; end;
  return total;
end;

-- nodes reserved by PDUs that have not taken theirs yet
function held_nodes() : 0..2;
var total : 0..2;
begin
  total := 0;
  if s1.valid & may_walk(s1.op.kind) & s1.op.has_node then total := total + 1; end;
  if s2.valid & may_walk(s2.op.kind) & s2.op.has_node then total := total + 1; end;
  return total;
end;

function walk_used() : 0..WALK_CONTEXTS;
var total : 0..WALK_CONTEXTS;
begin
  total := 0;
  for w : WalkSlot do
    if walk[w].valid then total := total + 1; end;
  end;
  return total;
end;

function free_count() : 0..NUM_NODES;
var total : 0..NUM_NODES;
begin
  total := 0;
  for n : NodeId do
    if free[n] then total := total + 1; end;
  end;
  return total;
end;

-- free run queue entries as S0 sees them
function run_credit() : 0..RUN_DEPTH;
begin
  return RUN_DEPTH - run_level - held_run();
end;

-- S0 reservations other than the run queue
function room_besides_run(k : OpKind; b : Bearer) : boolean;
begin
  if may_deliver(k) & dlv_level + held_dlv() >= QUEUE_DEPTH then return false; end;
  if may_release(k) & rel_level + held_rel() >= QUEUE_DEPTH then return false; end;
  if may_update(k) & upd_level + held_upd() >= QUEUE_DEPTH then return false; end;
  if may_walk(k) & walk_used() + held_walk() >= WALK_CONTEXTS then return false; end;
  if may_time(k) & timer_level[b] + held_timer(b) >= TIMER_DEPTH then return false; end;
  if k = OP_NEW & replay_level + held_replay() >= REPLAY_DEPTH then return false; end;
  return true;
end;

-- turn of the expiries: set by a run of a PDU entering the run queue,
-- cleared when an expiry reaches S1
function expiry_turn() : boolean;
begin
  return expiry_owed;
end;

-- An expiry takes the last free run entry only in its turn, after a run of a
-- PDU has entered the run queue, so that PDUs and expiries share that entry.
function run_room(k : OpKind) : boolean;
begin
  if !may_run(k) then
    return true;
  end;
  if k = OP_EXPIRY & EXPIRY_RUN_FLOOR then
    return run_credit() > 1 | (EXPIRY_RUN_TURN & run_credit() = 1 & expiry_turn());
  end;
  return run_credit() > 0;
end;

-- S0 may issue an operation of this kind and bearer
function room(k : OpKind; b : Bearer) : boolean;
begin
  return room_besides_run(k, b) & run_room(k);
end;

-- -----------------------------------------------------------------------------
-- S2 rules
-- -----------------------------------------------------------------------------

procedure clear_outcome(var out : Outcome);
begin
  undefine out;
  out.park := false;
  out.commit := NO_COMMIT;
  out.no_node := false;
  out.write := false;
  out.timer := false;
  out.busy := BUSY_KEEP;
  out.dlv := false;
  out.rel := false;
  out.upd := false;
  out.walk := false;
  out.run := false;
end;

procedure timer_rules(b : Bearer; var d : Bundle; var out : Outcome);
var stopped : boolean;
begin
  stopped := false;
  if d.st.running & d.st.rx_deliv >= d.st.rx_reord then
    d.st.running := false;
    stopped := true;
  end;
  if !d.st.running & d.st.rx_deliv < d.st.rx_next then
    d.st.rx_reord := d.st.rx_next;
    d.st.running := true;
    d.tw.armed := true;
    d.tw.deadline := (tick + duration(b)) % NUM_TICKS;
    out.timer := true;
  elsif stopped then
    d.tw.armed := false;
    undefine d.tw.deadline;
    out.timer := true;
  end;
end;

function lowest_free() : NodeId;
begin
  for n : NodeId do
    if free[n] then return n; end;
  end;
  error "no free node";
end;

-- A new PDU counts every waiting PDU of its bearer, whatever its age. An
-- expiry counts only those whose age is above its overdue count. Time stops
-- at a reached deadline, so that count is zero here and the block's age
-- reduces to a tick having stepped since acceptance.
function counted(s : Search; h : Handle) : boolean;
begin
  switch s
  case FOR_PDU:
    return true;
  case FOR_EXPIRY:
    return aged[h] | !EXPIRY_WAITS_FOR_EARLY;
  else
    return (aged[h] | !EXPIRY_WAITS_FOR_EARLY) & early[h];
  end;
end;

-- A PDU of the bearer parks in S3 now or waits in the replay queue. The
-- replayed PDU in S3 is left out of the search, since it is ahead and its own
-- park decision is seen. A replayed PDU behind the operation in S2 is not
-- left out.
function queued(b : Bearer; s : Search) : boolean;
begin
  if s3.valid & s3.op.bearer = b & s3.out.park & counted(s, s3.op.handle) then
    return true;
  end;
  return exists i : 0..REPLAY_DEPTH-1 do
    i < replay_level & pdu_bearer[replay[i].handle] = b
    & !(s3.valid & s3.op.kind = OP_REPLAY & s3.op.handle = replay[i].handle)
    & counted(s, replay[i].handle)
  end;
end;

-- A new PDU parks behind every parked PDU of its bearer. A replayed PDU is the
-- oldest of its bearer, because the replay queue has one PDU in flight and
-- issues the oldest first.
function older_parked(b : Bearer; replayed : boolean) : boolean;
begin
  return !replayed & PARK_BEHIND_OLDER & queued(b, FOR_PDU);
end;

procedure stage2_pdu(var x : Stage; busy_now : boolean);
var c : PduCount;
begin
  alias d : x.data; out : x.out; b : x.op.bearer; h : x.op.handle do
    c := pdu_count[h];
    if busy_now | older_parked(b, x.op.kind = OP_REPLAY) then
      out.park := true;
      return;
    end;
    out.commit := COMMIT_PDU;

    if c < d.st.rx_deliv then
      out.rel := true;
      out.rel_handle := h;
    elsif c = d.st.rx_deliv then
      out.dlv := true;
      out.write := true;
      if c >= d.st.rx_next then
        d.st.rx_next := c + 1;
      end;
      d.st.rx_deliv := c + 1;
      if d.st.stored > 0 & d.st.head_lo = d.st.rx_deliv % HEAD_LO_MOD then
        out.run := true;
        out.run_kind := INORDER;
        out.busy := BUSY_SET;
      else
        out.upd := true;
        timer_rules(b, d, out);
      end;
    elsif d.st.stored = LIMIT | !x.op.has_node then
      out.no_node := d.st.stored < LIMIT;
      out.rel := true;
      out.rel_handle := h;
    else
      out.walk := true;
      out.write := true;
      out.busy := BUSY_SET;
      out.node := lowest_free();
      out.list_empty := d.st.stored = 0;
      out.old_stored := d.st.stored;
      if d.st.stored > 0 then
        out.old_head := d.st.head;
        out.old_tail := d.st.tail;
      end;
      if c >= d.st.rx_next then
        out.walk_kind := APPEND;
        if d.st.stored = 0 then
          d.st.head := out.node;
          d.st.head_lo := c % HEAD_LO_MOD;
        end;
        d.st.tail := out.node;
        d.st.rx_next := c + 1;
      else
        out.walk_kind := INSERT;
        if d.st.stored = 0 then error "sorted insert into an empty list"; end;
      end;
      d.st.stored := d.st.stored + 1;
      timer_rules(b, d, out);
    end;
  end;
end;

-- An expiry is left for a later sweep while a PDU of its bearer accepted
-- before the tick that reached its deadline waits in the replay queue, parks
-- in S3, or was held by the ingress buffer while the expiry was in S1. The
-- word stays armed, so the scan raises it again.
procedure stage2_expiry(var x : Stage; busy_now : boolean);
var waits : boolean;
    due   : boolean;
begin
  alias d : x.data; out : x.out; b : x.op.bearer do
    assert tick = x.op.deadline "expiry examined after the tick of its deadline";
    waits := EXPIRY_WAITS_FOR_PDUS & (queued(b, FOR_EXPIRY) | x.op.ingress_held);

    -- hold of a due expiry
    due := !busy_now & d.tw.armed & d.st.running & d.tw.deadline = x.op.deadline;
    if due & waits then
      assert queued(b, FOR_EARLY) | x.op.held_early
        "expiry left for a PDU of its bearer accepted from its deadline's tick";
    end;

    if busy_now | waits | !d.tw.armed then
      -- left for the next sweep
    elsif d.st.running & d.tw.deadline = x.op.deadline then
      out.commit := COMMIT_EXPIRY;
      out.write := true;
      out.timer := true;
      d.tw.armed := false;
      undefine d.tw.deadline;
      d.st.running := false;
      if d.st.stored = 0 then error "expiry taken with an empty list"; end;
      out.run := true;
      out.run_kind := EXPIRY;
      out.busy := BUSY_SET;
    elsif d.tw.deadline = x.op.deadline | !EXPIRY_MATCH_CLEAR then
      out.timer := true;
      d.tw.armed := false;
      undefine d.tw.deadline;
    end;
  end;
end;

procedure stage2_done(var x : Stage; busy_now : boolean);
begin
  alias d : x.data; out : x.out; b : x.op.bearer; p : x.op.done do
    if !busy_now then error "done operation for a bearer without a list operation"; end;
    out.write := true;
    out.busy := BUSY_CLEAR;
    d.st.stored := p.stored;
    if p.stored = 0 then
      undefine d.st.head;
      undefine d.st.tail;
      undefine d.st.head_lo;
    else
      d.st.head := p.head;
      d.st.head_lo := p.head_lo;
    end;
    if x.op.kind = OP_WALK_DONE then
      if p.duplicate then
        out.rel := true;
        out.rel_handle := x.op.handle;
      end;
    else
      d.st.rx_deliv := p.rx_deliv;
      out.upd := true;
      timer_rules(b, d, out);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- S3 writes and outcome
-- -----------------------------------------------------------------------------

procedure replay_remove(h : Handle);
var found : boolean;
begin
  found := false;
  for k : 0..REPLAY_DEPTH-1 do
    if k < replay_level & replay[k].handle = h then
      found := true;
    end;
    if found & k + 1 < replay_level then
      replay[k] := replay[k + 1];
    end;
  end;
  assert found "replayed PDU without its entry";
  replay_level := replay_level - 1;
  undefine replay[replay_level];
end;

procedure stage3();
var placed : boolean;
begin
  alias x : s3; d : s3.data; out : s3.out; b : s3.op.bearer do

    -- reference first, so the pushes below are checked against it
    if out.commit = COMMIT_PDU then
      ghost_pdu(x.op.handle, out.no_node);
    elsif out.commit = COMMIT_EXPIRY then
      ghost_expiry(b);
    end;

    -- every write must have been reserved in S0
    assert !out.dlv | may_deliver(x.op.kind) "delivery written without a reservation";
    assert !out.rel | may_release(x.op.kind) "release written without a reservation";
    assert !out.upd | may_update(x.op.kind) "update written without a reservation";
    assert !out.walk | (may_walk(x.op.kind) & x.op.has_node) "walk job without a reservation";
    assert !out.run | may_run(x.op.kind) "run written without a reservation";
    assert !out.timer | may_time(x.op.kind) "timer word written without a reservation";

    -- replay entry
    if x.op.kind = OP_NEW & out.park then
      if replay_level = REPLAY_DEPTH then error "replay queue written while full"; end;
      replay[replay_level].handle := x.op.handle;
      replay[replay_level].inflight := false;
      replay_level := replay_level + 1;
    elsif x.op.kind = OP_REPLAY then
      if out.park then
        for k : 0..REPLAY_DEPTH-1 do
          if k < replay_level & replay[k].handle = x.op.handle then
            replay[k].inflight := false;
          end;
        end;
      else
        replay_remove(x.op.handle);
      end;
    end;

    if out.write then
      regfile[b] := d.st;
    end;
    if out.timer then
      if timer_level[b] = TIMER_DEPTH then error "timer write queue written while full"; end;
      timer_q[b][timer_level[b]] := d.tw;
      timer_level[b] := timer_level[b] + 1;
      if d.tw.armed then
        start_deadline(b, d.tw.deadline);
      end;
    end;

    switch out.busy
    case BUSY_SET:
      if busy[b] then error "busy bit set twice"; end;
      busy[b] := true;
    case BUSY_CLEAR:
      busy[b] := false;
    else
    end;

    if out.dlv then
      push_delivery(x.op.handle);
    end;
    if out.rel then
      push_release(out.rel_handle);
    end;
    if out.upd then
      push_update(b, d.st.rx_deliv);
    end;

    if out.walk then
      placed := false;
      for w : WalkSlot do
        if !placed & !walk[w].valid then
          placed := true;
          walk[w].valid := true;
          walk[w].kind := out.walk_kind;
          walk[w].bearer := b;
          walk[w].node := out.node;
          walk[w].handle := x.op.handle;
          walk[w].stored := out.old_stored;
          walk[w].list_empty := out.list_empty;
          if !out.list_empty then
            walk[w].head := out.old_head;
            walk[w].tail := out.old_tail;
          end;
        end;
      end;
      if !placed then error "walk job offered with no free context"; end;
    end;

    if out.run & x.op.passed then
      expiry_lost := expiry_lost + 1;
    end;
    if out.run then
      if run_level = RUN_DEPTH then error "run queue written while full"; end;
      alias r : run_queue[run_level] do
        r.valid := true;
        r.kind := out.run_kind;
        r.bearer := b;
        r.cursor := d.st.head;
        r.stored := d.st.stored;
        r.expected := (out.run_kind = INORDER) ? d.st.rx_deliv : d.st.rx_reord;
        r.threshold := r.expected;
      end;
      run_level := run_level + 1;
      owed_set := owed_set | out.run_kind != EXPIRY;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Walker
-- -----------------------------------------------------------------------------

procedure finish_walk(w : WalkSlot);
var c : PduCount;
    cursor : NodeId;
    previous : NodeId;
    has_cursor : boolean;
    has_previous : boolean;
    slot : WalkPick;
begin
  alias j : walk[w]; b : walk[w].bearer do
    if !busy[b] then error "walk ends for a bearer that is not busy"; end;
    c := pdu_count[j.handle];
    node[j.node].count := c;
    node[j.node].handle := j.handle;
    undefine node[j.node].next;

    slot := WALK_CONTEXTS;
    for e : WalkSlot do
      if slot = WALK_CONTEXTS & !walk_done[e].valid then
        slot := e;
      end;
    end;

    if j.kind = APPEND then
      if !j.list_empty then
        node[j.tail].next := j.node;
      end;
      busy[b] := false;
    else
      cursor := j.head;
      has_cursor := true;
      has_previous := false;
      while has_cursor & node[cursor].count < c do
        previous := cursor;
        has_previous := true;
        if isundefined(node[cursor].next) then
          has_cursor := false;
        else
          cursor := node[cursor].next;
        end;
      end;

      if has_cursor & node[cursor].count = c then
        undefine node[j.node];
        free[j.node] := true;
        alias e : walk_done[slot] do
          e.valid := true;
          e.bearer := b;
          e.done.duplicate := true;
          e.done.handle := j.handle;
          e.done.head := j.head;
          e.done.head_lo := node[j.head].count % HEAD_LO_MOD;
          e.done.stored := j.stored;
        end;
      else
        if has_cursor then
          node[j.node].next := cursor;
        end;
        if has_previous then
          node[previous].next := j.node;
          busy[b] := false;
        else
          alias e : walk_done[slot] do
            e.valid := true;
            e.bearer := b;
            e.done.duplicate := false;
            e.done.head := j.node;
            e.done.head_lo := c % HEAD_LO_MOD;
            e.done.stored := j.stored + 1;
          end;
        end;
      end;
    end;
  end;
  undefine walk[w];
  walk[w].valid := false;
end;

-- -----------------------------------------------------------------------------
-- Release engine
-- -----------------------------------------------------------------------------

function run_takes() : boolean;
begin
  if isundefined(run.cursor) then
    return false;
  end;
  if run.kind = INORDER then
    return node[run.cursor].count = run.expected;
  end;
  return node[run.cursor].count < run.threshold | node[run.cursor].count = run.expected;
end;

procedure run_load();
begin
  run := run_queue[0];
  for k : 0..RUN_DEPTH-1 do
    if k + 1 < run_level then
      run_queue[k] := run_queue[k + 1];
    end;
  end;
  run_level := run_level - 1;
  undefine run_queue[run_level];
end;

procedure run_take();
var n : NodeId;
begin
  n := run.cursor;
  push_delivery(node[n].handle);
  if node[n].count = run.expected then
    run.expected := run.expected + 1;
  end;
  if isundefined(node[n].next) then
    undefine run.cursor;
  else
    run.cursor := node[n].next;
  end;
  run.stored := run.stored - 1;
  undefine node[n];
  free[n] := true;
end;

procedure run_finish();
begin
  run_done.valid := true;
  run_done.bearer := run.bearer;
  run_done.done.rx_deliv := run.expected;
  run_done.done.stored := run.stored;
  if run.stored > 0 then
    run_done.done.head := run.cursor;
    run_done.done.head_lo := node[run.cursor].count % HEAD_LO_MOD;
  end;
  undefine run;
  run.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Ownership and reference checks
-- -----------------------------------------------------------------------------

procedure done_start(var x : Stage; b : Bearer; var has : boolean; var n : NodeId);
begin
  if x.valid & x.op.bearer = b & (x.op.kind = OP_WALK_DONE | x.op.kind = OP_RUN_DONE) then
    has := x.op.done.stored > 0;
    if has then n := x.op.done.head; end;
  end;
end;

procedure list_start(b : Bearer; var has : boolean; var n : NodeId);
begin
  has := regfile[b].stored > 0;
  if has then
    n := regfile[b].head;
  end;
  for w : WalkSlot do
    if walk[w].valid & walk[w].bearer = b then
      has := !walk[w].list_empty;
      if has then n := walk[w].head; end;
    end;
    if walk_done[w].valid & walk_done[w].bearer = b then
      has := true;
      n := walk_done[w].done.head;
    end;
  end;
  for i : 0..RUN_DEPTH-1 do
    if i < run_level & run_queue[i].bearer = b then
      has := true;
      n := run_queue[i].cursor;
    end;
  end;
  if run.valid & run.bearer = b then
    has := !isundefined(run.cursor);
    if has then n := run.cursor; end;
  end;
  if run_done.valid & run_done.bearer = b then
    has := run_done.done.stored > 0;
    if has then n := run_done.done.head; end;
  end;
  done_start(s1, b, has, n);
  done_start(s2, b, has, n);
  done_start(s3, b, has, n);
end;

function owners_ok() : boolean;
var owners : array [NodeId] of 0..NUM_NODES + WALK_CONTEXTS + 2;
    has : boolean;
    n : NodeId;
    steps : 0..NUM_NODES + 1;
begin
  for i : NodeId do
    owners[i] := 0;
    if free[i] then owners[i] := 1; end;
  end;
  for w : WalkSlot do
    if walk[w].valid then
      owners[walk[w].node] := owners[walk[w].node] + 1;
    end;
  end;
  if s3.valid & s3.out.walk then
    owners[s3.out.node] := owners[s3.out.node] + 1;
  end;
  for b : Bearer do
    list_start(b, has, n);
    steps := 0;
    while has do
      if steps = NUM_NODES then return false; end;
      steps := steps + 1;
      owners[n] := owners[n] + 1;
      if isundefined(node[n].next) then
        has := false;
      else
        n := node[n].next;
      end;
    end;
  end;
  return forall i : NodeId do owners[i] = 1 end;
end;

function done_op(var x : Stage; b : Bearer) : 0..1;
begin
  if x.valid & x.op.bearer = b & (x.op.kind = OP_WALK_DONE | x.op.kind = OP_RUN_DONE) then
    return 1;
  end;
  return 0;
end;

function list_ops(b : Bearer) : 0..2 * WALK_CONTEXTS + RUN_DEPTH + 5;
var total : 0..2 * WALK_CONTEXTS + RUN_DEPTH + 5;
begin
  total := done_op(s1, b) + done_op(s2, b) + done_op(s3, b);
  for w : WalkSlot do
    if walk[w].valid & walk[w].bearer = b then total := total + 1; end;
    if walk_done[w].valid & walk_done[w].bearer = b then total := total + 1; end;
  end;
  for i : 0..RUN_DEPTH-1 do
    if i < run_level & run_queue[i].bearer = b then total := total + 1; end;
  end;
  if run.valid & run.bearer = b then total := total + 1; end;
  if run_done.valid & run_done.bearer = b then total := total + 1; end;
  return total;
end;

function bearer_ok(b : Bearer) : boolean;
var n : NodeId;
    steps : 0..NUM_NODES;
    last : Count;
    tw : TimerWord;
begin
  alias st : regfile[b]; g : ghost[b] do
    if busy[b] | (s3.valid & s3.op.bearer = b) then return true; end;
    if st.rx_deliv != g.rx_deliv | st.rx_next != g.rx_next | st.running != g.running then
      return false;
    end;
    tw := timer_read(b);
    if st.running & (st.rx_reord != g.rx_reord | !tw.armed | tw.deadline != g.deadline) then
      return false;
    end;
    if last_upd[b] != g.rx_deliv | st.stored != stored_of(b) then
      return false;
    end;
    if st.stored = 0 then
      return true;
    end;
    if st.head_lo != node[st.head].count % HEAD_LO_MOD then
      return false;
    end;
    n := st.head;
    steps := 1;
    while !isundefined(node[n].next) do
      last := node[n].count;
      n := node[n].next;
      if node[n].count <= last | steps = NUM_NODES then
        return false;
      end;
      steps := steps + 1;
    end;
    return n = st.tail & steps = st.stored;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

function expiry_late(var x : Stage) : boolean;
begin
  return x.valid & x.op.kind = OP_EXPIRY & late(x.op.deadline);
end;

function waiting(b : Bearer) : boolean;
var tw : TimerWord;
begin
  tw := timer_read(b);
  return tw.armed & !reached(tw.deadline);
end;

-- time moves only while a word waits, and never past a raised or reached deadline
function tick_allowed() : boolean;
begin
  if !(exists b : Bearer do waiting(b) end) then
    return false;
  end;
  for b : Bearer do
    if timer[b].armed & late(timer[b].deadline) then return false; end;
    for k : 0..TIMER_DEPTH-1 do
      if k < timer_level[b] & timer_q[b][k].armed & late(timer_q[b][k].deadline) then
        return false;
      end;
    end;
  end;
  if expiry.valid & late(expiry.deadline) then return false; end;
  return !expiry_late(s1) & !expiry_late(s2) & !expiry_late(s3);
end;

-- With no deadline left anywhere the tick value carries no information.
function expiry_op(var x : Stage) : boolean;
begin
  return x.valid & x.op.kind = OP_EXPIRY;
end;

procedure rest_time();
begin
  if expiry.valid | expiry_op(s1) | expiry_op(s2) | expiry_op(s3) then
    return;
  end;
  for b : Bearer do
    if timer[b].armed | timer_level[b] > 0 | !isundefined(ghost[b].deadline) then
      return;
    end;
  end;
  tick := 0;
end;

-- A PDU's age is read only by an expiry of its bearer, raised from a reached
-- word, and by a start whose deadline is reached when S3 writes it. Where
-- neither can come before the next tick, which sets the flag again, the flag
-- is dropped so that states merge. Rumur stops on a read of a dropped flag,
-- so a wrong drop cannot pass unseen.
function reached_word(tw : TimerWord) : boolean;
begin
  return tw.armed & reached(tw.deadline);
end;

function age_unread(b : Bearer) : boolean;
begin
  if reached((tick + duration(b)) % NUM_TICKS) | ghost[b].opened then
    return false;
  end;
  if (expiry.valid & expiry.bearer = b)
     | (expiry_op(s1) & s1.op.bearer = b)
     | (expiry_op(s2) & s2.op.bearer = b)
     | (expiry_op(s3) & s3.op.bearer = b) then
    return false;
  end;
  if reached_word(timer[b])
     | (s3.valid & s3.op.bearer = b & s3.out.timer & reached_word(s3.data.tw)) then
    return false;
  end;
  return forall k : 0..TIMER_DEPTH-1 do
    k >= timer_level[b] | !reached_word(timer_q[b][k])
  end;
end;

procedure forget_ages();
begin
  for h : Handle do
    if fate[h] = ACCEPTED & age_unread(pdu_bearer[h]) then
      undefine aged[h];
    end;
  end;
end;

-- A granted expiry is no longer waiting, so the PDUs that passed it are
-- not counted against the next one.
procedure forget_passes();
begin
  expiry_lost := 0;
  if s1.valid then s1.op.passed := false; end;
  if s2.valid then s2.op.passed := false; end;
  if s3.valid then s3.op.passed := false; end;
end;

procedure capture(var x : Stage; b : Bearer; var d : Bundle);
begin
  if x.valid & x.op.bearer = b then
    d := x.data;
  end;
end;

procedure clock();
var next1 : Stage;
    next2 : Stage;
    next3 : Stage;
    next4 : Stage;
    issued : boolean;
    addressed : array [Bearer] of boolean;
    drain : array [Bearer] of boolean;
    scan : array [Bearer] of boolean;
    busy_now : boolean;
    pick : 0..REPLAY_DEPTH;
    raise : boolean;
    credit : 0..RUN_DEPTH;
    contest : boolean;
    turn : boolean;
    done_ready : boolean;
    expiry_floored : boolean;
    ingress_held : boolean;
    held_early : boolean;
begin
  undefine next1;
  undefine next2;
  undefine next3;
  undefine next4;
  next1.valid := false;
  next2.valid := false;
  next3.valid := false;
  next4.valid := false;

  -- ingress search for the expiry in S1, before S0 takes the PDU
  ingress_held := expiry_op(s1) & ingress_full & pdu_bearer[ingress] = s1.op.bearer
                & (aged[ingress] | !EXPIRY_WAITS_FOR_EARLY);
  held_early := ingress_held & early[ingress];

  -- contest for the last run entry
  credit := run_credit();
  done_ready := (run_done.valid & room(OP_RUN_DONE, run_done.bearer))
              | exists e : WalkSlot do
                  walk_done[e].valid & room(OP_WALK_DONE, walk_done[e].bearer)
                end;
  expiry_floored := expiry.valid & credit = 1 & room_besides_run(OP_EXPIRY, expiry.bearer);
  contest := expiry_floored & ingress_full & room(OP_NEW, pdu_bearer[ingress]);
  turn := expiry_turn();

  -- S0 arbitration
  issued := false;
  if run_done.valid & room(OP_RUN_DONE, run_done.bearer) then
    issued := true;
    next1.op.kind := OP_RUN_DONE;
    next1.op.bearer := run_done.bearer;
    next1.op.done := run_done.done;
    undefine run_done;
    run_done.valid := false;
  end;
  for e : WalkSlot do
    if !issued & walk_done[e].valid & room(OP_WALK_DONE, walk_done[e].bearer) then
      issued := true;
      next1.op.kind := OP_WALK_DONE;
      next1.op.bearer := walk_done[e].bearer;
      next1.op.done := walk_done[e].done;
      if walk_done[e].done.duplicate then
        next1.op.handle := walk_done[e].done.handle;
      end;
      undefine walk_done[e];
      walk_done[e].valid := false;
    end;
  end;
  if !issued & expiry.valid & room(OP_EXPIRY, expiry.bearer) then
    issued := true;
    next1.op.kind := OP_EXPIRY;
    next1.op.bearer := expiry.bearer;
    next1.op.deadline := expiry.deadline;
    undefine expiry;
    expiry.valid := false;
  end;
  if !issued then
    pick := REPLAY_DEPTH;
    for i : 0..REPLAY_DEPTH-1 do
      if pick = REPLAY_DEPTH & i < replay_level & !replay[i].inflight
         & !busy[pdu_bearer[replay[i].handle]] then
        pick := i;
      end;
    end;
    if exists i : 0..REPLAY_DEPTH-1 do i < replay_level & replay[i].inflight end then
      pick := REPLAY_DEPTH;
    end;
    if pick < REPLAY_DEPTH then
      if room(OP_REPLAY, pdu_bearer[replay[pick].handle]) then
        issued := true;
        next1.op.kind := OP_REPLAY;
        next1.op.handle := replay[pick].handle;
        next1.op.bearer := pdu_bearer[replay[pick].handle];
        next1.op.has_node := free_count() > held_nodes();
        replay[pick].inflight := true;
      end;
    end;
  end;
  if !issued & ingress_full then
    if room(OP_NEW, pdu_bearer[ingress]) then
      issued := true;
      next1.op.kind := OP_NEW;
      next1.op.handle := ingress;
      next1.op.bearer := pdu_bearer[ingress];
      next1.op.has_node := free_count() > held_nodes();
      undefine ingress;
      ingress_full := false;
    end;
  end;

  -- last run entry and S0 waits
  if contest & !turn then
    assert next1.op.kind != OP_EXPIRY "expiry took the last run entry from a ready PDU";
  end;
  if contest & turn & !done_ready & EXPIRY_RUN_TURN then
    assert next1.op.kind = OP_EXPIRY "ready PDU took the last run entry in the expiry's turn";
  end;
  if issued then
    next1.op.passed := EXPIRY_LOSS_CHECK & expiry_floored
                       & (next1.op.kind = OP_NEW | next1.op.kind = OP_REPLAY);
  end;
  if issued & next1.op.kind = OP_EXPIRY then
    forget_passes();
  end;
  if issued & next1.op.kind = OP_NEW then
    runs_waited := 0;
  end;

  for b : Bearer do
    addressed[b] := issued & next1.op.bearer = b;
  end;
  if issued then
    next1.valid := true;
    next1.data.st := regfile[next1.op.bearer];
    next1.data.tw := timer_read(next1.op.bearer);

    -- a read that S1 will replace is dropped, so that states merge
    if (s2.valid & s2.op.bearer = next1.op.bearer)
       | (FORWARD_S4 & s3.valid & s3.op.bearer = next1.op.bearer) then
      undefine next1.data;
    end;
  end;

  -- S1 capture, newest writer first
  if s1.valid then
    next2.valid := true;
    next2.op := s1.op;
    next2.data := s1.data;
    if s1.op.kind = OP_EXPIRY then
      next2.op.ingress_held := ingress_held;
      next2.op.held_early := held_early;
    end;
    if FORWARD_S4 then
      capture(s4, s1.op.bearer, next2.data);
    end;
    capture(s3, s1.op.bearer, next2.data);
    if s2.valid & s2.op.bearer = s1.op.bearer then
      undefine next2.data;
    end;
  end;

  -- S2 classify, with S3 forwarded
  if s2.valid then
    next3.valid := true;
    next3.op := s2.op;
    next3.data := s2.data;
    capture(s3, s2.op.bearer, next3.data);
    busy_now := busy[s2.op.bearer];
    if s3.valid & s3.op.bearer = s2.op.bearer & s3.out.busy != BUSY_KEEP then
      busy_now := s3.out.busy = BUSY_SET;
    end;
    clear_outcome(next3.out);
    switch s2.op.kind
    case OP_NEW, OP_REPLAY:
      stage2_pdu(next3, busy_now);
    case OP_EXPIRY:
      stage2_expiry(next3, busy_now);
    else
      stage2_done(next3, busy_now);
    end;
  end;

  -- S4 is kept only for the operation that enters S1 now
  if s3.valid & next1.valid & next1.op.bearer = s3.op.bearer then
    next4.valid := true;
    next4.op.bearer := s3.op.bearer;
    next4.data := s3.data;
  end;

  -- timer macros: S0 first, then a queued write, then the scan
  raise := false;
  for b : Bearer do
    drain[b] := !addressed[b] & timer_level[b] > 0;
    scan[b] := !addressed[b] & timer_level[b] = 0 & !raise & !expiry.valid
             & timer[b].armed & reached(timer[b].deadline);
    if scan[b] then raise := true; end;
  end;

  -- S3 writes
  if s3.valid then
    stage3();
  end;
  if next3.valid & next3.out.walk then
    free[next3.out.node] := false;
  end;

  for b : Bearer do
    if drain[b] then
      timer[b] := timer_q[b][0];
      for k : 0..TIMER_DEPTH-1 do
        if k + 1 < timer_level[b] then
          timer_q[b][k] := timer_q[b][k + 1];
        end;
      end;
      timer_level[b] := timer_level[b] - 1;
      undefine timer_q[b][timer_level[b]];
    end;
    if scan[b] then
      expiry.valid := true;
      expiry.bearer := b;
      expiry.deadline := timer[b].deadline;
    end;
  end;

  if s1.valid & s1.op.kind = OP_EXPIRY then
    expiry_owed := false;
  elsif owed_set then
    expiry_owed := true;
  end;
  owed_set := false;

  s1 := next1;
  s2 := next2;
  s3 := next3;
  s4 := next4;
  rest_time();
  forget_ages();
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  next_handle := 0;
  undefine pdu_bearer;
  undefine pdu_count;
  for h : Handle do fate[h] := UNSENT; end;
  undefine aged;
  undefine early;
  undefine ingress;
  ingress_full := false;
  undefine s1;
  undefine s2;
  undefine s3;
  undefine s4;
  s1.valid := false;
  s2.valid := false;
  s3.valid := false;
  s4.valid := false;
  for b : Bearer do
    undefine regfile[b];
    regfile[b].rx_deliv := 0;
    regfile[b].rx_next := 0;
    regfile[b].rx_reord := 0;
    regfile[b].running := false;
    regfile[b].stored := 0;
    busy[b] := false;
    timer[b].armed := false;
    undefine timer[b].deadline;
    undefine timer_q[b];
    timer_level[b] := 0;
    last_upd[b] := 0;
    undefine ghost[b];
    ghost[b].rx_deliv := 0;
    ghost[b].rx_next := 0;
    ghost[b].rx_reord := 0;
    ghost[b].running := false;
    ghost[b].opened := false;
  end;
  undefine replay;
  replay_level := 0;
  for w : WalkSlot do
    undefine walk[w];
    walk[w].valid := false;
    undefine walk_done[w];
    walk_done[w].valid := false;
  end;
  undefine run_done;
  run_done.valid := false;
  undefine expiry;
  expiry.valid := false;
  undefine node;
  for n : NodeId do free[n] := true; end;
  undefine run_queue;
  run_level := 0;
  undefine run;
  run.valid := false;
  tick := 0;
  resting := false;
  dlv_level := 0;
  rel_level := 0;
  upd_level := 0;
  runs_waited := 0;
  expiry_lost := 0;
  expiry_owed := false;
  owed_set := false;
end;

-- -----------------------------------------------------------------------------
-- Clock and the units around the pipeline
-- -----------------------------------------------------------------------------

-- The walker, the release engine, the streams and the tick act at clock edges
-- between two pipeline cycles, in any order and at any rate.

rule "cycle"
  true
==>
begin
  clock();
end;

ruleset b : Bearer; c : PduCount do
  rule "ingress accepts a PDU"
    !ingress_full & next_handle < NUM_HANDLES
  ==>
  begin
    pdu_bearer[next_handle] := b;
    pdu_count[next_handle] := c;
    fate[next_handle] := ACCEPTED;
    aged[next_handle] := false;
    early[next_handle] := !ghost[b].opened;
    ingress := next_handle;
    ingress_full := true;
    next_handle := next_handle + 1;
    forget_ages();
  end;
end;

rule "delivery stream transfer" dlv_level > 0 ==> begin dlv_level := dlv_level - 1; end;
rule "release stream transfer"  rel_level > 0 ==> begin rel_level := rel_level - 1; end;
rule "update stream transfer"   upd_level > 0 ==> begin upd_level := upd_level - 1; end;

ruleset w : WalkSlot do
  rule "walk ends"
    walk[w].valid & exists e : WalkSlot do !walk_done[e].valid end
  ==>
  begin
    finish_walk(w);
  end;
end;

-- A run that leaves while a due expiry and a new PDU short only of a run
-- entry both wait is one that the PDU waited for.
rule "run starts"
  !run.valid & run_level > 0
==>
begin
  if expiry.valid & ingress_full & run_credit() = 0
     & room_besides_run(OP_NEW, pdu_bearer[ingress]) then
    runs_waited := runs_waited + 1;
  end;
  run_load();
end;

-- the push never takes an entry that S0 has reserved
rule "run takes a node"
  run.valid & run_takes() & dlv_level + held_dlv() < QUEUE_DEPTH
==>
begin
  run_take();
end;

rule "run ends"
  run.valid & !run_takes() & !run_done.valid
==>
begin
  run_finish();
end;

rule "tick"
  tick_allowed()
==>
begin
  tick := (tick + 1) % NUM_TICKS;

  -- ages of the waiting PDUs
  for h : Handle do
    if fate[h] = ACCEPTED then
      aged[h] := true;
    end;
  end;

  -- reference deadlines
  for b : Bearer do
    if !isundefined(ghost[b].deadline) & reached(ghost[b].deadline) then
      ghost[b].opened := true;
    end;
  end;

  forget_ages();
end;

-- A drained block idles here. Any other state in which every rule leaves the
-- state unchanged is reported as a deadlock.
function drained() : boolean;
begin
  return dlv_level = 0 & rel_level = 0 & upd_level = 0 & !ingress_full
       & (forall n : NodeId do free[n] end)
       & forall h : Handle do fate[h] = UNSENT | fate[h] = DONE end;
end;

rule "drained"
  drained()
==>
begin
  resting := !resting;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "nodes owned exactly once"
  owners_ok();

invariant "one list operation per bearer"
  forall b : Bearer do list_ops(b) = (busy[b] ? 1 : 0) end;

invariant "idle bearer matches the reference"
  forall b : Bearer do bearer_ok(b) end;

invariant "new PDU wait within its bound"
  runs_waited <= PDU_WAIT_BOUND;

invariant "due expiry wait within its bound"
  expiry_lost <= EXPIRY_WAIT_BOUND;

liveness "everything drains"
  drained();
