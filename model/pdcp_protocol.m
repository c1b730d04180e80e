-- =============================================================================
-- pdcp_protocol.m : message model of the reorder protocol
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  NUM_BEARERS    : 2;
  NUM_NODES      : 3;
  NUM_HANDLES    : 4;
  NUM_COUNTS     : 4;
  LIMIT          : 2;
  HEAD_LO_MOD    : 2;
  NUM_TICKS      : 2;
  WALK_CONTEXTS  : 2;
  RUN_DEPTH      : 1;
  REPLAY_DEPTH   : 2;
  QUEUE_DEPTH    : 1;
  NUM_FLUSHES    : 0;

  -- false restores the earlier rule that every expiry clears the armed bit
  EXPIRY_MATCH_CLEAR : true;

  -- false lets a new PDU pass parked PDUs of its own bearer
  PARK_BEHIND_REPLAY : true;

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

  Fate : enum { UNSENT, ACCEPTED, STORED, TO_DELIVER, TO_RELEASE, DONE };

  BearerState : record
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

  WalkDone : record
    valid     : boolean;
    bearer    : Bearer;
    duplicate : boolean;
    handle    : Handle;
    head      : NodeId;
    head_lo   : HeadLo;
    stored    : Stored;
  end;

  RunKind : enum { INORDER, EXPIRY, FLUSH };

  RunJob : record
    valid     : boolean;
    kind      : RunKind;
    bearer    : Bearer;
    cursor    : NodeId;
    stored    : Stored;
    expected  : Count;
    threshold : Count;
  end;

  RunDone : record
    valid    : boolean;
    kind     : RunKind;
    bearer   : Bearer;
    rx_deliv : Count;
    head     : NodeId;
    head_lo  : HeadLo;
    stored   : Stored;
  end;

  ExpiryOp : record
    valid    : boolean;
    bearer   : Bearer;
    deadline : Tick;
  end;

  GhostState : record
    rx_deliv : Count;
    rx_next  : Count;
    rx_reord : Count;
    running  : boolean;
    deadline : Tick;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- input data, fixed when the environment sends the handle
  next_handle  : HandleNext;
  pdu_bearer   : array [Handle] of Bearer;
  pdu_count    : array [Handle] of PduCount;
  fate         : array [Handle] of Fate;

  -- ingress buffer and replay queue
  ingress      : Handle;
  ingress_full : boolean;
  replay       : array [0..REPLAY_DEPTH-1] of Handle;
  replay_level : 0..REPLAY_DEPTH;

  -- bearer state, busy bits and timer words
  state        : array [Bearer] of BearerState;
  busy         : array [Bearer] of boolean;
  timer        : array [Bearer] of TimerWord;

  -- node pool
  node         : array [NodeId] of NodeWord;
  free         : array [NodeId] of boolean;

  -- walker and release engine
  walk         : array [0..WALK_CONTEXTS-1] of WalkJob;
  walk_done    : array [0..WALK_CONTEXTS-1] of WalkDone;
  run_queue    : array [0..RUN_DEPTH-1] of RunJob;
  run_level    : 0..RUN_DEPTH;
  run          : RunJob;
  run_done     : RunDone;

  -- timer scan
  tick         : Tick;
  expiry       : ExpiryOp;
  flushes_left : 0..NUM_FLUSHES;

  -- output queues, checked on entry
  dlv_level    : Level;
  rel_level    : Level;
  upd_level    : Level;
  last_upd     : array [Bearer] of Count;

  -- reference state, applied when an operation commits
  ghost        : array [Bearer] of GhostState;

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

function pool_empty() : boolean;
begin
  return forall n : NodeId do !free[n] end;
end;

function walk_free() : boolean;
begin
  return exists w : 0..WALK_CONTEXTS-1 do !walk[w].valid end;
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

-- ghost lookup of a stored COUNT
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

-- -----------------------------------------------------------------------------
-- Reference rules
-- -----------------------------------------------------------------------------

procedure ghost_timer(b : Bearer);
begin
  alias g : ghost[b] do
    if g.running & g.rx_deliv >= g.rx_reord then
      g.running := false;
      undefine g.deadline;
    end;
    if !g.running & g.rx_deliv < g.rx_next then
      g.rx_reord := g.rx_next;
      g.running := true;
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
    ghost_timer(b);
  end;
end;

procedure ghost_flush(b : Bearer);
begin
  for h : Handle do
    if fate[h] = STORED & pdu_bearer[h] = b then
      fate[h] := TO_RELEASE;
    end;
  end;
  ghost[b].rx_next := ghost[b].rx_deliv;
  ghost[b].running := false;
  undefine ghost[b].deadline;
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
-- State pipeline operations
-- -----------------------------------------------------------------------------

-- With no deadline left anywhere the tick value carries no information.
procedure rest_time();
begin
  if !expiry.valid
     & (forall b : Bearer do !timer[b].armed & isundefined(ghost[b].deadline) end) then
    tick := 0;
  end;
end;

procedure start_timer(b : Bearer; var st : BearerState);
var stopped : boolean;
begin
  stopped := false;
  if st.running & st.rx_deliv >= st.rx_reord then
    st.running := false;
    stopped := true;
  end;
  if !st.running & st.rx_deliv < st.rx_next then
    st.rx_reord := st.rx_next;
    st.running := true;
    timer[b].armed := true;
    timer[b].deadline := (tick + duration(b)) % NUM_TICKS;
    ghost[b].deadline := timer[b].deadline;
  elsif stopped then
    timer[b].armed := false;
    undefine timer[b].deadline;
  end;
  rest_time();
end;

procedure dispatch_run(b : Bearer; kind : RunKind; var st : BearerState; expected : Count; threshold : Count);
begin
  if run_level = RUN_DEPTH then error "run queue written while full"; end;
  alias r : run_queue[run_level] do
    r.valid := true;
    r.kind := kind;
    r.bearer := b;
    r.cursor := st.head;
    r.stored := st.stored;
    r.expected := expected;
    r.threshold := threshold;
  end;
  run_level := run_level + 1;
  busy[b] := true;
end;

procedure take_node(var n : NodeId);
var found : boolean;
begin
  found := false;
  for i : NodeId do
    if !found & free[i] then
      n := i;
      found := true;
    end;
  end;
  assert found "node taken from an empty pool";
  free[n] := false;
end;

procedure dispatch_walk(h : Handle; var st : BearerState);
var n : NodeId;
    c : PduCount;
    placed : boolean;
begin
  alias b : pdu_bearer[h] do
    c := pdu_count[h];
    take_node(n);
    placed := false;
    for w : 0..WALK_CONTEXTS-1 do
      if !placed & !walk[w].valid then
        placed := true;
        alias j : walk[w] do
          j.valid := true;
          j.bearer := b;
          j.node := n;
          j.handle := h;
          j.list_empty := st.stored = 0;
          j.stored := st.stored;
          if st.stored > 0 then
            j.head := st.head;
            j.tail := st.tail;
          end;
          if c >= st.rx_next then
            j.kind := APPEND;
          else
            j.kind := INSERT;
            if st.stored = 0 then error "sorted insert into an empty list"; end;
          end;
        end;
      end;
    end;
    if !placed then error "walk job offered with no free context"; end;

    -- S3 writes the count and, for an append, the new tail
    if c >= st.rx_next then
      if st.stored = 0 then
        st.head := n;
        st.head_lo := c % HEAD_LO_MOD;
      end;
      st.tail := n;
      st.rx_next := c + 1;
    end;
    st.stored := st.stored + 1;
    busy[b] := true;
  end;
end;

procedure process_pdu(h : Handle);
var st : BearerState;
    b : Bearer;
    c : PduCount;
    no_node : boolean;
begin
  b := pdu_bearer[h];
  c := pdu_count[h];
  st := state[b];
  no_node := pool_empty();
  ghost_pdu(h, no_node);

  if c < st.rx_deliv then
    push_release(h);
  elsif c = st.rx_deliv then
    push_delivery(h);
    if c >= st.rx_next then
      st.rx_next := c + 1;
    end;
    st.rx_deliv := c + 1;
    if st.stored > 0 & st.head_lo = st.rx_deliv % HEAD_LO_MOD then
      dispatch_run(b, INORDER, st, st.rx_deliv, st.rx_deliv);
    else
      push_update(b, st.rx_deliv);
      start_timer(b, st);
    end;
  elsif st.stored = LIMIT | no_node then
    push_release(h);
  else
    dispatch_walk(h, st);
    start_timer(b, st);
  end;
  state[b] := st;
end;

-- S3 writes what the release-done carries, then applies the timer rules
procedure process_run_done();
var st : BearerState;
begin
  alias d : run_done; b : run_done.bearer do
    if !busy[b] then error "release-done for a bearer without a list operation"; end;
    st := state[b];
    st.stored := d.stored;
    if d.stored = 0 then
      undefine st.head;
      undefine st.tail;
      undefine st.head_lo;
    else
      st.head := d.head;
      st.head_lo := d.head_lo;
    end;
    if d.kind != FLUSH then
      st.rx_deliv := d.rx_deliv;
      push_update(b, st.rx_deliv);
      start_timer(b, st);
    end;
    state[b] := st;
    busy[b] := false;
  end;
  undefine run_done;
  run_done.valid := false;
end;

procedure process_walk_done(e : 0..WALK_CONTEXTS-1);
begin
  alias d : walk_done[e]; b : walk_done[e].bearer do
    if !busy[b] then error "walk-done for a bearer without a list operation"; end;
    state[b].head := d.head;
    state[b].head_lo := d.head_lo;
    state[b].stored := d.stored;
    if d.duplicate then
      push_release(d.handle);
    end;
    busy[b] := false;
  end;
  undefine walk_done[e];
  walk_done[e].valid := false;
end;

procedure process_expiry();
var st : BearerState;
begin
  alias b : expiry.bearer; d : expiry.deadline; tw : timer[expiry.bearer] do
    st := state[b];
    if busy[b] then
      -- the word stays armed and the next sweep raises it again
    elsif !tw.armed then
      -- nothing to clear
    elsif st.running & tw.deadline = d then
      ghost_expiry(b);
      tw.armed := false;
      undefine tw.deadline;
      st.running := false;
      if st.stored = 0 then error "expiry taken with an empty list"; end;
      dispatch_run(b, EXPIRY, st, st.rx_reord, st.rx_reord);
    elsif tw.deadline = d | !EXPIRY_MATCH_CLEAR then
      tw.armed := false;
      undefine tw.deadline;
    end;
    state[b] := st;
  end;
  undefine expiry;
  expiry.valid := false;
  rest_time();
end;

procedure process_flush(b : Bearer);
var st : BearerState;
begin
  st := state[b];
  ghost_flush(b);
  if st.stored > 0 then
    dispatch_run(b, FLUSH, st, st.rx_deliv, st.rx_deliv);
  end;
  st.rx_next := st.rx_deliv;
  st.running := false;
  timer[b].armed := false;
  undefine timer[b].deadline;
  state[b] := st;
  rest_time();
end;

-- every destination that S3 of a PDU may write has room
function pdu_room() : boolean;
begin
  return dlv_level < QUEUE_DEPTH & rel_level < QUEUE_DEPTH & upd_level < QUEUE_DEPTH
       & walk_free() & run_level < RUN_DEPTH;
end;

function replay_has(b : Bearer) : boolean;
begin
  return exists i : 0..REPLAY_DEPTH-1 do
    i < replay_level & pdu_bearer[replay[i]] = b
  end;
end;

procedure replay_remove(i : 0..REPLAY_DEPTH-1);
begin
  for k : 0..REPLAY_DEPTH-1 do
    if k >= i & k + 1 < replay_level then
      replay[k] := replay[k + 1];
    end;
  end;
  replay_level := replay_level - 1;
  undefine replay[replay_level];
end;

-- -----------------------------------------------------------------------------
-- Walker
-- -----------------------------------------------------------------------------

procedure finish_walk(w : 0..WALK_CONTEXTS-1);
var c : PduCount;
    cursor : NodeId;
    previous : NodeId;
    has_cursor : boolean;
    has_previous : boolean;
    slot : 0..WALK_CONTEXTS;
begin
  alias j : walk[w]; b : walk[w].bearer do
    if !busy[b] then error "walk ends for a bearer that is not busy"; end;
    c := pdu_count[j.handle];
    node[j.node].count := c;
    node[j.node].handle := j.handle;
    undefine node[j.node].next;

    slot := WALK_CONTEXTS;
    for e : 0..WALK_CONTEXTS-1 do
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
        alias d : walk_done[slot] do
          d.valid := true;
          d.bearer := b;
          d.duplicate := true;
          d.handle := j.handle;
          d.head := j.head;
          d.head_lo := node[j.head].count % HEAD_LO_MOD;
          d.stored := j.stored;
        end;
      else
        if has_cursor then
          node[j.node].next := cursor;
        end;
        if has_previous then
          node[previous].next := j.node;
          busy[b] := false;
        else
          alias d : walk_done[slot] do
            d.valid := true;
            d.bearer := b;
            d.duplicate := false;
            d.head := j.node;
            d.head_lo := c % HEAD_LO_MOD;
            d.stored := j.stored + 1;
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
  switch run.kind
  case INORDER:
    return node[run.cursor].count = run.expected;
  case EXPIRY:
    return node[run.cursor].count < run.threshold | node[run.cursor].count = run.expected;
  else
    return true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ownership and reference checks
-- -----------------------------------------------------------------------------

-- first node of the list a bearer's pending operation works on
procedure list_start(b : Bearer; var has : boolean; var n : NodeId);
begin
  has := state[b].stored > 0;
  if has then
    n := state[b].head;
  end;
  for w : 0..WALK_CONTEXTS-1 do
    if walk[w].valid & walk[w].bearer = b then
      has := !walk[w].list_empty;
      if has then n := walk[w].head; end;
    end;
    if walk_done[w].valid & walk_done[w].bearer = b then
      has := true;
      n := walk_done[w].head;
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
    has := run_done.stored > 0;
    if has then n := run_done.head; end;
  end;
end;

function owners_ok() : boolean;
var owners : array [NodeId] of 0..NUM_NODES + WALK_CONTEXTS + 1;
    has : boolean;
    n : NodeId;
    steps : 0..NUM_NODES + 1;
begin
  for i : NodeId do
    owners[i] := 0;
    if free[i] then owners[i] := 1; end;
  end;
  for w : 0..WALK_CONTEXTS-1 do
    if walk[w].valid then
      owners[walk[w].node] := owners[walk[w].node] + 1;
    end;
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

function list_ops(b : Bearer) : 0..WALK_CONTEXTS * 2 + RUN_DEPTH + 2;
var total : 0..WALK_CONTEXTS * 2 + RUN_DEPTH + 2;
begin
  total := 0;
  for w : 0..WALK_CONTEXTS-1 do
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

-- an idle bearer matches the reference
function bearer_ok(b : Bearer) : boolean;
var n : NodeId;
    steps : 0..NUM_NODES;
    last : Count;
begin
  alias st : state[b]; g : ghost[b] do
    if busy[b] then return true; end;
    if st.rx_deliv != g.rx_deliv | st.rx_next != g.rx_next | st.running != g.running then
      return false;
    end;
    if st.running & (st.rx_reord != g.rx_reord | !timer[b].armed | timer[b].deadline != g.deadline) then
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
    if n != st.tail | steps != st.stored then
      return false;
    end;
    return true;
  end;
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
  undefine ingress;
  ingress_full := false;
  undefine replay;
  replay_level := 0;
  for b : Bearer do
    undefine state[b];
    state[b].rx_deliv := 0;
    state[b].rx_next := 0;
    state[b].rx_reord := 0;
    state[b].running := false;
    state[b].stored := 0;
    busy[b] := false;
    timer[b].armed := false;
    undefine timer[b].deadline;
    last_upd[b] := 0;
    undefine ghost[b];
    ghost[b].rx_deliv := 0;
    ghost[b].rx_next := 0;
    ghost[b].rx_reord := 0;
    ghost[b].running := false;
  end;
  undefine node;
  for n : NodeId do free[n] := true; end;
  for w : 0..WALK_CONTEXTS-1 do
    undefine walk[w];
    walk[w].valid := false;
    undefine walk_done[w];
    walk_done[w].valid := false;
  end;
  undefine run_queue;
  run_level := 0;
  undefine run;
  run.valid := false;
  undefine run_done;
  run_done.valid := false;
  tick := 0;
  undefine expiry;
  expiry.valid := false;
  flushes_left := NUM_FLUSHES;
  dlv_level := 0;
  rel_level := 0;
  upd_level := 0;
end;

-- -----------------------------------------------------------------------------
-- Environment
-- -----------------------------------------------------------------------------

ruleset b : Bearer; c : PduCount do
  rule "ingress accepts a PDU"
    !ingress_full & next_handle < NUM_HANDLES
  ==>
  begin
    pdu_bearer[next_handle] := b;
    pdu_count[next_handle] := c;
    fate[next_handle] := ACCEPTED;
    ingress := next_handle;
    ingress_full := true;
    next_handle := next_handle + 1;
  end;
end;

rule "delivery stream transfer" dlv_level > 0 ==> begin dlv_level := dlv_level - 1; end;
rule "release stream transfer"  rel_level > 0 ==> begin rel_level := rel_level - 1; end;
rule "update stream transfer"   upd_level > 0 ==> begin upd_level := upd_level - 1; end;

-- -----------------------------------------------------------------------------
-- State pipeline, one operation at a time
-- -----------------------------------------------------------------------------

rule "release-done operation"
  run_done.valid & upd_level < QUEUE_DEPTH
==>
begin
  process_run_done();
end;

ruleset e : 0..WALK_CONTEXTS-1 do
  rule "walk-done operation"
    walk_done[e].valid & rel_level < QUEUE_DEPTH
  ==>
  begin
    process_walk_done(e);
  end;
end;

rule "expiry operation"
  expiry.valid & run_level < RUN_DEPTH & upd_level < QUEUE_DEPTH
==>
begin
  process_expiry();
end;

ruleset b : Bearer do
  rule "flush operation"
    flushes_left > 0 & !busy[b] & run_level < RUN_DEPTH
  ==>
  begin
    flushes_left := flushes_left - 1;
    process_flush(b);
  end;
end;

ruleset i : 0..REPLAY_DEPTH-1 do
  rule "replayed PDU"
    i < replay_level & !busy[pdu_bearer[replay[i]]] & pdu_room()
    & !(exists k : 0..REPLAY_DEPTH-1 do
          k < i & pdu_bearer[replay[k]] = pdu_bearer[replay[i]]
        end)
  ==>
  var h : Handle;
  begin
    h := replay[i];
    replay_remove(i);
    process_pdu(h);
  end;
end;

rule "new PDU"
  ingress_full & replay_level < REPLAY_DEPTH & pdu_room()
==>
var h : Handle;
begin
  h := ingress;
  undefine ingress;
  ingress_full := false;
  if busy[pdu_bearer[h]] | (PARK_BEHIND_REPLAY & replay_has(pdu_bearer[h])) then
    replay[replay_level] := h;
    replay_level := replay_level + 1;
  else
    process_pdu(h);
  end;
end;

-- -----------------------------------------------------------------------------
-- Walker and release engine
-- -----------------------------------------------------------------------------

ruleset w : 0..WALK_CONTEXTS-1 do
  rule "walk ends"
    walk[w].valid & exists e : 0..WALK_CONTEXTS-1 do !walk_done[e].valid end
  ==>
  begin
    finish_walk(w);
  end;
end;

rule "run starts"
  !run.valid & run_level > 0
==>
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

rule "run takes a node"
  run.valid & run_takes()
  & (run.kind = FLUSH -> rel_level < QUEUE_DEPTH)
  & (run.kind != FLUSH -> dlv_level < QUEUE_DEPTH)
==>
var n : NodeId;
begin
  n := run.cursor;
  if run.kind = FLUSH then
    push_release(node[n].handle);
  else
    push_delivery(node[n].handle);
    if node[n].count = run.expected then
      run.expected := run.expected + 1;
    end;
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

rule "run ends"
  run.valid & !run_takes() & !run_done.valid
==>
begin
  run_done.valid := true;
  run_done.kind := run.kind;
  run_done.bearer := run.bearer;
  run_done.rx_deliv := run.expected;
  run_done.stored := run.stored;
  if run.stored > 0 then
    run_done.head := run.cursor;
    run_done.head_lo := node[run.cursor].count % HEAD_LO_MOD;
  end;
  undefine run;
  run.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Timer scan and tick
-- -----------------------------------------------------------------------------

ruleset b : Bearer do
  rule "scan raises an expiry"
    timer[b].armed & reached(timer[b].deadline) & !expiry.valid
  ==>
  begin
    expiry.valid := true;
    expiry.bearer := b;
    expiry.deadline := timer[b].deadline;
  end;
end;

-- Time only moves while a word waits for its deadline. A reached word or a
-- raised expiry is never left for half the tick range.
function late(deadline : Tick) : boolean;
begin
  return (tick + NUM_TICKS - deadline) % NUM_TICKS = NUM_TICKS / 2 - 1;
end;

rule "tick"
  (exists b : Bearer do timer[b].armed & !reached(timer[b].deadline) end)
  & (forall b : Bearer do !(timer[b].armed & late(timer[b].deadline)) end)
  & !(expiry.valid & late(expiry.deadline))
==>
begin
  tick := (tick + 1) % NUM_TICKS;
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

liveness "everything drains"
  dlv_level = 0 & rel_level = 0 & upd_level = 0
  & forall h : Handle do fate[h] = UNSENT | fate[h] = DONE end;
