-- Lookup and decision pipeline

-- One rule is one clock cycle. Frames to K are IPv4 frames to destination K
-- with DMAC M; frames to M are other frames to DMAC M. M's path is the
-- LE-ARP slot and K's path is the shortcut slot. Tokens carry the host's
-- installs and invalidates through the request queue in order with frames.
-- Frame 0 comes from MAC port 1 and the others from port 0. Each port's BUS VC
-- lies on the uplink of its number.

const
  ENTRIES: 2;
  UPLINKS: 2;
  PROCESSORS: 2;
  PROCESSOR_FRAMES: 2;
  FRAMES: 3;
  HOST_OPS: 1;
  TIMEOUTS: 1;
  DESCRIPTORS: 3;
  REQUEST_DEPTH: 3;
  FIFO_DEPTH: 5;

  -- Rules under test (true is the adopted rule)
  RESOLVED_IGNORES_MAC: true;
  REPLACED_SHORTCUT_BIT: true;
  PENDING_MAC_NOT_JOINED: true;
  RELEASE_AFTER_CLEAR: true;
  STORE_AND_FORWARD: true;
  TOKEN_BYPASS: true;
  PARK_INSTALL: true;
  OWNED_VC: true;
  HELD_IPV4_IGNORES_MAC: true;
  CONFLICT_ENTRY_HIDDEN: true;
  OTHER_KIND_WAIT: true;

type
  EntryId: 0..ENTRIES-1;
  Uplink: 0..UPLINKS-1;
  ProcessorId: 0..PROCESSORS-1;
  Port: 0..PROCESSORS-1;
  FrameId: 0..FRAMES-1;
  FrameCount: 0..FRAMES;
  Gen: 0..3;
  Dest: enum { DEST_K, DEST_M };
  KeyKind: enum { KEY_K, KEY_M, NO_KEY };
  Vc: enum { BUS0, BUS1, VC_M, VC_K };
  Op: enum { INSTALL_M, INSTALL_K, INVALIDATE_M, INVALIDATE_K, NO_OP };
  Phase: enum { MARKING, REQUESTED };
  FrameState: enum { UNDECIDED, FORWARDED, HELD, WRITTEN, DROPPED, SENT };
  ItemKind: enum { FRAME_ITEM, TOKEN_ITEM };
  FifoKind: enum { FORWARD, MARKER, RELEASE };
  WriteState: enum { NO_WRITE, IN_FLIGHT, PARKED, REPLAY };
  Arrival: enum { NO_FRAME, FRAME_K, FRAME_M };
  Event: enum { NO_EVENT, RESPONSE, TIMEOUT };

  Slot: record
    valid: boolean;
    path_new: boolean;
    replaced: boolean;
  end;

  Path: record
    vc: Vc;
    path_new: boolean;
    key: KeyKind;
    shortcut: boolean;
    replaced: boolean;
  end;

  Item: record
    kind: ItemKind;
    frame: FrameId;
    op: Op;
    path: Path;
    live: boolean;
  end;

  Stage: record
    full: boolean;
    item: Item;
  end;

  Queue: record
    count: FrameCount;
    frames: array [FrameId] of FrameId;
  end;

  FifoItem: record
    kind: FifoKind;
    frame: FrameId;
    entry: EntryId;
    gen: Gen;
    vc: Vc;
    released: Queue;
  end;

  Fifo: record
    count: 0..FIFO_DEPTH;
    items: array [0..FIFO_DEPTH-1] of FifoItem;
  end;

  Push: record
    full: boolean;
    item: FifoItem;
  end;

  FlushEntry: record
    valid: boolean;
    gen: Gen;
    key: KeyKind;
    vc_pending: boolean;
    vc: Vc;
    owned: boolean;
    owner: Port;
    by_conflict: boolean;
    phase: Phase;
    markers: 0..UPLINKS;
    responded: boolean;
    timed_out: boolean;
    clear_written: boolean;
    reads_before: 0..4;
    fallback: boolean;
    fallback_vc: Vc;
    rearm: boolean;
    rearm_vc: Vc;
    host_open: boolean;
    awaited: array [EntryId] of boolean;
    markers_again: boolean;
    await_load: boolean;
    queue: Queue;
  end;

  Frame: record
    dest: Dest;
    processor: ProcessorId;
    state: FrameState;
    vc: Vc;
  end;

  Processor: record
    count: 0..PROCESSOR_FRAMES;
    frames: array [0..PROCESSOR_FRAMES-1] of FrameId;
  end;

var
  odd_cycle: boolean;
  stalled: boolean;

  -- LE-ARP slot of M and shortcut slot of K; their VCs are fixed
  slot_m: Slot;
  slot_k: Slot;

  -- queued writes: masked path-new clears and the token's write
  clear_m: boolean;
  clear_m_ready: boolean;
  clear_k: boolean;
  clear_k_ready: boolean;
  token_write: Op;
  token_write_ready: boolean;
  token_replaced: boolean;

  request_count: 0..REQUEST_DEPTH;
  request: array [0..REQUEST_DEPTH-1] of Item;
  read_stage: Stage;
  capture_stage: Stage;
  choice_stage: Stage;
  decision_stage: Stage;

  flush: array [EntryId] of FlushEntry;
  free_descriptors: 0..DESCRIPTORS;
  fifo: array [Uplink] of Fifo;

  -- pushes of the decision, held until the releases of its cycle are pushed
  staging: boolean;
  staged: array [Uplink] of Push;
  processor: array [ProcessorId] of Processor;
  frame: array [FrameId] of Frame;

  -- control unit and host
  write_state: WriteState;
  write_op: Op;
  host_ops_left: 0..HOST_OPS;
  timeouts_left: 0..TIMEOUTS;

  -- observers
  next_frame: FrameCount;
  last_sent: array [Port] of array [Dest] of -1..FRAMES-1;
  fresh_m: boolean;
  fresh_k: boolean;
  dead: array [Dest] of boolean;
  dead_vc: array [Dest] of Vc;

function uplink_of(vc: Vc): Uplink;
begin
  if vc = VC_M | vc = BUS1 then
    return 1;
  end;
  return 0;
end;

function port_of(f: FrameId): Port;
begin
  if f = 0 then
    return 1;
  end;
  return 0;
end;

function bus_of(p: Port): Vc;
begin
  if p = 1 then
    return BUS1;
  end;
  return BUS0;
end;

function next_gen(g: Gen): Gen;
begin
  if g = 3 then
    return 0;
  end;
  return g + 1;
end;

function entry_of(k: KeyKind): -1..ENTRIES-1;
begin
  for e: EntryId do
    if flush[e].valid & flush[e].key = k then
      return e;
    end;
  end;
  return -1;
end;

-- Entry of key k that a frame from port p joins, and whether k is held only under other ports' entries, where a
-- conflict entry counts only once re-armed
function own_entry(k: KeyKind; p: Port): -1..ENTRIES-1;
begin
  for e: EntryId do
    if flush[e].valid & flush[e].key = k & (!OWNED_VC | !flush[e].owned | flush[e].owner = p) then
      return e;
    end;
  end;
  return -1;
end;

function other_entry(k: KeyKind; p: Port): boolean;
begin
  if own_entry(k, p) >= 0 then
    return false;
  end;
  for e: EntryId do
    if flush[e].valid & flush[e].key = k & (!CONFLICT_ENTRY_HIDDEN | !flush[e].by_conflict) then
      return true;
    end;
  end;
  return false;
end;

function free_entry(): -1..ENTRIES-1;
begin
  for e: EntryId do
    if !flush[e].valid then
      return e;
    end;
  end;
  return -1;
end;

function issued_reads(): 0..4;
var n: 0..4;
begin
  n := 0;
  if read_stage.full then n := n + 1; end;
  if capture_stage.full then n := n + 1; end;
  if choice_stage.full then n := n + 1; end;
  return n;
end;

-- Push into an egress order FIFO, or hold a push of the decision
procedure fifo_push(u: Uplink; item: FifoItem);
begin
  if staging then
    assert !staged[u].full "two pushes of one decision into one order FIFO";
    staged[u].full := true;
    staged[u].item := item;
    return;
  end;
  assert fifo[u].count < FIFO_DEPTH "egress order FIFO overflow in the model";
  fifo[u].items[fifo[u].count] := item;
  fifo[u].count := fifo[u].count + 1;
end;

procedure fifo_pop(u: Uplink);
begin
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo[u].count then
      fifo[u].items[i] := fifo[u].items[i + 1];
    end;
  end;
  fifo[u].count := fifo[u].count - 1;
  undefine fifo[u].items[fifo[u].count];
end;

procedure queue_append(var q: Queue; f: FrameId);
begin
  q.frames[q.count] := f;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: Queue);
begin
  for i: 0..FRAMES-2 do
    if i + 1 < q.count then
      q.frames[i] := q.frames[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.frames[q.count];
end;

procedure processor_pop(p: ProcessorId);
begin
  for i: 0..PROCESSOR_FRAMES-2 do
    if i + 1 < processor[p].count then
      processor[p].frames[i] := processor[p].frames[i + 1];
    end;
  end;
  processor[p].count := processor[p].count - 1;
  undefine processor[p].frames[processor[p].count];
end;

procedure request_push(item: Item);
begin
  request[request_count] := item;
  request_count := request_count + 1;
end;

procedure request_pop();
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i + 1 < request_count then
      request[i] := request[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request[request_count];
end;

-- Choose the path from the slots, with the queued path-new clears and the token's queued write bypassed
function choose_path(d: Dest; port: Port): Path;
var p: Path;
    m: Slot;
    k: Slot;
begin
  m := slot_m;
  k := slot_k;
  if clear_m then
    m.path_new := false;
  end;
  if clear_k then
    k.path_new := false;
    k.replaced := false;
  end;
  if TOKEN_BYPASS & !isundefined(token_write) then
    switch token_write
    case INSTALL_M:
      m.valid := true;
      m.path_new := true;
    case INSTALL_K:
      k.valid := true;
      k.path_new := true;
      k.replaced := token_replaced;
    case INVALIDATE_M:
      m.valid := false;
    case INVALIDATE_K:
      k.valid := false;
    end;
  end;

  undefine p;
  if d = DEST_K & k.valid then
    p.vc := VC_K;
    p.path_new := k.path_new;
    p.key := KEY_K;
    p.shortcut := true;
    p.replaced := k.replaced;
  elsif m.valid then
    p.vc := VC_M;
    p.path_new := m.path_new;
    p.key := KEY_M;
    p.shortcut := false;
  else
    p.vc := bus_of(port);
    p.path_new := false;
    p.key := NO_KEY;
    p.shortcut := false;
  end;
  return p;
end;

function token_live(op: Op): boolean;
var p: Path;
begin
  if op = INVALIDATE_M then
    p := choose_path(DEST_M, 0);
    return p.key = KEY_M;
  end;
  p := choose_path(DEST_K, 0);
  return p.key = KEY_K;
end;

-- Check a frame as it leaves on an uplink
procedure frame_leaves(f: FrameId; vc: Vc);
var d: Dest;
    p: Port;
begin
  d := frame[f].dest;
  p := port_of(f);
  assert f > last_sent[p][d] "frames from one port to one destination left out of arrival order";
  assert !(d = DEST_M & vc = VC_K) "frame to M left on the shortcut of K";
  assert !(dead[d] & dead_vc[d] = vc) "frame left on a path after the fallback flush request";
  assert !(vc = bus_of(1 - p)) "frame left on another port's BUS VC";
  last_sent[p][d] := f;
  frame[f].state := SENT;
  undefine frame[f].vc;
  undefine frame[f].processor;
end;

-- Put a marker into every egress order FIFO
procedure put_markers(e: EntryId);
var item: FifoItem;
begin
  undefine item;
  item.kind := MARKER;
  item.entry := e;
  item.gen := flush[e].gen;
  for u: Uplink do
    fifo_push(u, item);
  end;
  flush[e].markers := UPLINKS;
  flush[e].phase := MARKING;
  flush[e].responded := false;
  flush[e].timed_out := false;
  flush[e].host_open := false;
  for x: EntryId do
    flush[e].awaited[x] := false;
  end;
  flush[e].markers_again := false;
  flush[e].await_load := true;
end;

procedure allocate(e: EntryId; k: KeyKind; pending: boolean; vc: Vc);
begin
  flush[e].valid := true;
  flush[e].gen := next_gen(flush[e].gen);
  flush[e].key := k;
  flush[e].vc_pending := pending;
  flush[e].fallback := pending;
  if pending then
    undefine flush[e].vc;
    flush[e].fallback_vc := vc;
    flush[e].clear_written := true;
    flush[e].reads_before := 0;
  else
    flush[e].vc := vc;
    undefine flush[e].fallback_vc;
    flush[e].clear_written := false;
    flush[e].reads_before := 0;
  end;
  flush[e].owned := false;
  undefine flush[e].owner;
  flush[e].by_conflict := false;
  flush[e].rearm := false;
  undefine flush[e].rearm_vc;
  flush[e].queue.count := 0;
  put_markers(e);
end;

procedure free(e: EntryId);
var g: Gen;
begin
  g := flush[e].gen;
  undefine flush[e];
  flush[e].valid := false;
  flush[e].gen := g;
  flush[e].queue.count := 0;
end;

-- Hold a frame in an entry, filling a pending VC from the frame's own path
procedure hold(f: FrameId; e: EntryId; vc: Vc);
begin
  if free_descriptors = 0 then
    frame[f].state := DROPPED;
    return;
  end;
  if flush[e].vc_pending then
    flush[e].vc_pending := false;
    flush[e].vc := vc;
    flush[e].owned := true;
    flush[e].owner := port_of(f);
  end;
  free_descriptors := free_descriptors - 1;
  queue_append(flush[e].queue, f);
  frame[f].state := HELD;
  frame[f].vc := flush[e].vc;
end;

-- Decide a frame; false when the stage must stall
function decide_frame(f: FrameId; p: Path): boolean;
var d: Dest;
    port: Port;
    ipv4_match: -1..ENTRIES-1;
    mac_match: -1..ENTRIES-1;
    ipv4_other: boolean;
    mac_other: boolean;
    e: -1..ENTRIES-1;
    item: FifoItem;
begin
  d := frame[f].dest;
  port := port_of(f);
  ipv4_match := -1;
  ipv4_other := false;
  if d = DEST_K then
    ipv4_match := own_entry(KEY_K, port);
    ipv4_other := other_entry(KEY_K, port);
  end;
  mac_match := own_entry(KEY_M, port);
  mac_other := other_entry(KEY_M, port);

  -- A resolved shortcut has left the LE-ARP path, so a MAC entry is not its queue
  if RESOLVED_IGNORES_MAC & p.shortcut & !p.path_new then
    mac_match := -1;
  end;
  if REPLACED_SHORTCUT_BIT & p.shortcut & p.replaced then
    mac_match := -1;
  end;

  -- Another port's MAC entry is not a shortcut frame's queue either
  if p.shortcut then
    mac_other := false;
  end;

  -- Leave the DMAC aside once an entry that the frame sees holds its destination
  if HELD_IPV4_IGNORES_MAC & (ipv4_match >= 0 | ipv4_other) then
    mac_match := -1;
    mac_other := false;
  end;

  -- A MAC entry with a pending VC holds no frame, so a new shortcut switches on its own
  if PENDING_MAC_NOT_JOINED & p.shortcut & mac_match >= 0 then
    if flush[mac_match].vc_pending then
      mac_match := -1;
    end;
  end;

  if ipv4_match >= 0 then
    hold(f, ipv4_match, p.vc);
  elsif mac_match >= 0 then
    hold(f, mac_match, p.vc);
  elsif ipv4_other | mac_other then
    -- Switch to the port's own path under the key that another port's entry holds
    if free_descriptors = 0 then
      frame[f].state := DROPPED;
      return true;
    end;
    e := free_entry();
    if e < 0 then
      return false;
    end;
    if ipv4_other then
      allocate(e, KEY_K, false, p.vc);
    else
      allocate(e, KEY_M, false, p.vc);
    end;
    flush[e].owned := true;
    flush[e].owner := port;
    flush[e].by_conflict := true;
    flush[e].clear_written := true;
    hold(f, e, p.vc);
  elsif p.path_new then
    if free_descriptors = 0 then
      frame[f].state := DROPPED;
      return true;
    end;
    e := free_entry();
    if e < 0 then
      return false;
    end;
    if p.key = KEY_M then
      assert fresh_m "second switch of M without a new install";
      fresh_m := false;
      clear_m := true;
      clear_m_ready := false;
    else
      assert fresh_k "second switch of K without a new install";
      fresh_k := false;
      clear_k := true;
      clear_k_ready := false;
    end;
    allocate(e, p.key, false, p.vc);
    hold(f, e, p.vc);
  else
    undefine item;
    item.kind := FORWARD;
    item.frame := f;
    item.vc := p.vc;
    fifo_push(uplink_of(p.vc), item);
    frame[f].state := FORWARDED;
    frame[f].vc := p.vc;
  end;
  return true;
end;

-- Fall back from the live path of key k
procedure fall_back(k: KeyKind; old_vc: Vc);
var e: -1..ENTRIES-1;
begin
  e := entry_of(k);
  if e >= 0 then
    for i: EntryId do
      if flush[i].valid & flush[i].key = k then
        flush[i].rearm := true;
        flush[i].rearm_vc := old_vc;
        flush[i].by_conflict := false;
      end;
    end;
  else
    e := free_entry();
    allocate(e, k, true, old_vc);
  end;
end;

-- Decide a token; false when the stage must stall
function decide_token(op: Op; live: boolean): boolean;
var path: Path;
begin
  switch op
  case INSTALL_M:
    if PARK_INSTALL & entry_of(KEY_M) >= 0 then
      write_state := PARKED;
      return true;
    end;
    fresh_m := true;
  case INSTALL_K:
    if PARK_INSTALL & entry_of(KEY_K) >= 0 then
      write_state := PARKED;
      return true;
    end;
    fresh_k := true;
    path := choose_path(DEST_K, 0);
    token_replaced := path.shortcut & (!path.path_new | path.replaced);
  case INVALIDATE_M:
    if live then
      if entry_of(KEY_M) < 0 & free_entry() < 0 then
        return false;
      end;
      fall_back(KEY_M, VC_M);
    end;
  case INVALIDATE_K:
    if live then
      if entry_of(KEY_K) < 0 & free_entry() < 0 then
        return false;
      end;
      fall_back(KEY_K, VC_K);
    end;
  end;
  token_write := op;
  token_write_ready := false;
  return true;
end;

-- Release an entry's queue, then free or re-arm it
procedure release(e: EntryId);
var item: FifoItem;
    k: KeyKind;
begin
  k := flush[e].key;
  if flush[e].queue.count > 0 then
    assert !flush[e].vc_pending "release of held frames without a VC";
    undefine item;
    item.kind := RELEASE;
    item.vc := flush[e].vc;
    item.released := flush[e].queue;
    fifo_push(uplink_of(flush[e].vc), item);
  end;
  undefine flush[e].queue.frames;
  flush[e].queue.count := 0;

  -- Drop the entry from every set that waits for it
  for x: EntryId do
    if x != e & flush[x].valid then
      if flush[x].awaited[e] then
        flush[x].awaited[e] := false;
        flush[x].markers_again := true;
      end;
    end;
  end;

  if flush[e].rearm then
    flush[e].gen := next_gen(flush[e].gen);
    flush[e].vc_pending := true;
    undefine flush[e].vc;
    flush[e].fallback := true;
    flush[e].fallback_vc := flush[e].rearm_vc;
    flush[e].rearm := false;
    undefine flush[e].rearm_vc;
    put_markers(e);
  else
    free(e);
  end;

  -- Replay a parked install of this key
  if write_state = PARKED then
    if (write_op = INSTALL_M & k = KEY_M) | (write_op = INSTALL_K & k = KEY_K) then
      write_state := REPLAY;
    end;
  end;
end;

-- Perform one queued write in the write slot, path-new clears first
procedure write_slot();
begin
  if clear_m & clear_m_ready then
    slot_m.path_new := false;
    clear_m := false;
    undefine clear_m_ready;
    for e: EntryId do
      if flush[e].valid & flush[e].key = KEY_M & !flush[e].clear_written then
        flush[e].clear_written := true;
        flush[e].reads_before := issued_reads();
      end;
    end;
  elsif clear_k & clear_k_ready then
    slot_k.path_new := false;
    slot_k.replaced := false;
    clear_k := false;
    undefine clear_k_ready;
    for e: EntryId do
      if flush[e].valid & flush[e].key = KEY_K & !flush[e].clear_written then
        flush[e].clear_written := true;
        flush[e].reads_before := issued_reads();
      end;
    end;
  elsif !isundefined(token_write) & token_write_ready then
    switch token_write
    case INSTALL_M:
      slot_m.valid := true;
      slot_m.path_new := true;
      dead[DEST_M] := false;
      undefine dead_vc[DEST_M];
    case INSTALL_K:
      slot_k.valid := true;
      slot_k.path_new := true;
      slot_k.replaced := token_replaced;
      dead[DEST_K] := false;
      undefine dead_vc[DEST_K];
    case INVALIDATE_M:
      slot_m.valid := false;
      undefine slot_m.path_new;
    case INVALIDATE_K:
      slot_k.valid := false;
      undefine slot_k.path_new;
      undefine slot_k.replaced;
    end;
    undefine token_write;
    undefine token_replaced;
    undefine token_write_ready;
    write_state := NO_WRITE;
    undefine write_op;
  end;
end;

-- Clock cycle
procedure cycle(arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
                ready0: boolean; ready1: boolean);
var item: Item;
    item_out: FifoItem;
    decided: boolean;
    f: FrameId;
    ready: array [Uplink] of boolean;
    p: ProcessorId;
    head: FrameId;
    target: ProcessorId;
begin
  ready[0] := ready0;
  ready[1] := ready1;

  -- Decide the frame or token in the decision stage, in odd cycles
  -- Its pushes wait until the releases of the cycle are pushed, as the pushes of a decision follow those
  -- of a release by one cycle in the RTL.
  decided := true;
  staging := true;
  if odd_cycle & decision_stage.full then
    if decision_stage.item.kind = FRAME_ITEM then
      decided := decide_frame(decision_stage.item.frame, decision_stage.item.path);
    else
      decided := decide_token(decision_stage.item.op, decision_stage.item.live);
    end;
    stalled := !decided;
    if decided then
      undefine decision_stage;
      decision_stage.full := false;
      for e: EntryId do
        if flush[e].valid & flush[e].clear_written & flush[e].reads_before > 0 then
          flush[e].reads_before := flush[e].reads_before - 1;
        end;
      end;
    end;
  end;
  staging := false;

  -- Release entries in the same cycle, after this cycle's decision joined
  for e: EntryId do
    if flush[e].valid & (flush[e].responded | flush[e].timed_out) & flush[e].phase = REQUESTED then
      if !RELEASE_AFTER_CLEAR | (flush[e].clear_written & flush[e].reads_before = 0) then
        release(e);
      end;
    end;
  end;

  -- Push the decision's frame or markers
  for u: Uplink do
    if staged[u].full then
      fifo_push(u, staged[u].item);
    end;
  end;
  undefine staged;
  for u: Uplink do
    staged[u].full := false;
  end;

  -- Load the entries of the other key kind in use for each entry allocated or re-armed in this cycle
  -- A K entry leaves out an M entry that loads with it, which waits for the K entry instead.
  for e: EntryId do
    if flush[e].valid & flush[e].await_load & OTHER_KIND_WAIT then
      for x: EntryId do
        flush[e].awaited[x] := x != e & flush[x].valid & flush[x].key != flush[e].key
          & !(flush[e].key = KEY_K & flush[x].await_load);
      end;
    end;
  end;
  for e: EntryId do
    if flush[e].valid then
      flush[e].await_load := false;
    end;
  end;

  -- Write in odd cycles
  if odd_cycle then
    write_slot();
  end;
  if clear_m then clear_m_ready := true; end;
  if clear_k then clear_k_ready := true; end;
  if !isundefined(token_write) then token_write_ready := true; end;

  -- Responses and timeouts
  if event = RESPONSE then
    flush[event_entry].responded := true;
    flush[event_entry].host_open := false;
  elsif event = TIMEOUT then
    flush[event_entry].timed_out := true;
    timeouts_left := timeouts_left - 1;
  end;

  -- Egress order FIFOs
  for u: Uplink do
    if fifo[u].count > 0 then
      switch fifo[u].items[0].kind
      case MARKER:
        assert flush[fifo[u].items[0].entry].valid & flush[fifo[u].items[0].entry].gen = fifo[u].items[0].gen
          & flush[fifo[u].items[0].entry].phase = MARKING "marker for an entry that does not wait for it";
        flush[fifo[u].items[0].entry].markers := flush[fifo[u].items[0].entry].markers - 1;
        fifo_pop(u);
      case FORWARD:
        f := fifo[u].items[0].frame;
        p := frame[f].processor;
        if ready[u] & processor[p].frames[0] = f then
          frame_leaves(f, fifo[u].items[0].vc);
          processor_pop(p);
          fifo_pop(u);
        end;
      case RELEASE:
        f := fifo[u].items[0].released.frames[0];
        if frame[f].state = DROPPED then
          free_descriptors := free_descriptors + 1;
          undefine frame[f].vc;
          queue_pop(fifo[u].items[0].released);
        elsif ready[u] & (frame[f].state = WRITTEN | !STORE_AND_FORWARD) then
          assert frame[f].state = WRITTEN "held frame left before it was complete";
          free_descriptors := free_descriptors + 1;
          frame_leaves(f, fifo[u].items[0].vc);
          queue_pop(fifo[u].items[0].released);
        end;
        if fifo[u].items[0].released.count = 0 then
          fifo_pop(u);
        end;
      end;
    end;
  end;

  -- Put second markers behind the releases of the awaited entries once the first markers are out
  for e: EntryId do
    if flush[e].valid & flush[e].markers_again & flush[e].markers = 0
       & !exists x: EntryId do flush[e].awaited[x] end then
      undefine item_out;
      item_out.kind := MARKER;
      item_out.entry := e;
      item_out.gen := flush[e].gen;
      for u: Uplink do
        fifo_push(u, item_out);
      end;
      flush[e].markers := UPLINKS;
      flush[e].markers_again := false;
    end;
  end;

  -- Flush requests once every marker is out and no awaited entry is left
  for e: EntryId do
    if flush[e].valid & flush[e].phase = MARKING & flush[e].markers = 0 & !flush[e].markers_again
       & !exists x: EntryId do flush[e].awaited[x] end then
      flush[e].phase := REQUESTED;
      flush[e].host_open := true;
      if flush[e].fallback then
        if flush[e].key = KEY_M then
          dead[DEST_M] := true;
          dead_vc[DEST_M] := flush[e].fallback_vc;
        else
          dead[DEST_K] := true;
          dead_vc[DEST_K] := flush[e].fallback_vc;
        end;
      end;
    end;
  end;

  -- Header processors write held frames and discard dropped ones, in order
  for q: ProcessorId do
    if processor[q].count > 0 then
      head := processor[q].frames[0];
      if frame[head].state = HELD then
        frame[head].state := WRITTEN;
        processor_pop(q);
      elsif frame[head].state = DROPPED then
        processor_pop(q);
        undefine frame[head].vc;
        undefine frame[head].processor;
      end;
    end;
  end;

  -- Capture the read in odd cycles, and read the next request if the compare will be free
  -- The decision stage empties only in odd cycles, so its state now holds through the next cycle.
  if odd_cycle then
    assert !(choice_stage.full & capture_stage.full) "two lookups between the read and the compare";
    if capture_stage.full then
      choice_stage := capture_stage;
    end;
    undefine capture_stage;
    capture_stage.full := false;
    if request_count > 0 & (!choice_stage.full | !decision_stage.full) then
      read_stage.full := true;
      read_stage.item := request[0];
      request_pop();
    end;
  else
    -- Compare in even cycles once the decision before has been made
    if choice_stage.full & !decision_stage.full then
      decision_stage := choice_stage;
      if decision_stage.item.kind = FRAME_ITEM then
        decision_stage.item.path := choose_path(frame[decision_stage.item.frame].dest,
                                                port_of(decision_stage.item.frame));
      else
        decision_stage.item.live := token_live(decision_stage.item.op);
      end;
      undefine choice_stage;
      choice_stage.full := false;
    end;
    if read_stage.full then
      capture_stage := read_stage;
    end;
    undefine read_stage;
    read_stage.full := false;
  end;

  -- Replay a parked install, or take the host's next table write
  if write_state = REPLAY & request_count < REQUEST_DEPTH then
    undefine item;
    item.kind := TOKEN_ITEM;
    item.op := write_op;
    request_push(item);
    write_state := IN_FLIGHT;
  end;
  if op != NO_OP then
    undefine item;
    item.kind := TOKEN_ITEM;
    item.op := op;
    request_push(item);
    write_state := IN_FLIGHT;
    write_op := op;
    host_ops_left := host_ops_left - 1;
  end;

  -- Frames arrive
  if arrival != NO_FRAME then
    target := next_frame % PROCESSORS;
    if arrival = FRAME_K then
      frame[next_frame].dest := DEST_K;
    else
      frame[next_frame].dest := DEST_M;
    end;
    frame[next_frame].processor := target;
    frame[next_frame].state := UNDECIDED;
    processor[target].frames[processor[target].count] := next_frame;
    processor[target].count := processor[target].count + 1;
    undefine item;
    item.kind := FRAME_ITEM;
    item.frame := next_frame;
    request_push(item);
    next_frame := next_frame + 1;
  end;

  odd_cycle := !odd_cycle;
end;

function drained(): boolean;
begin
  return request_count = 0 & !read_stage.full & !capture_stage.full & !choice_stage.full
    & !decision_stage.full & write_state = NO_WRITE
    & (forall u: Uplink do fifo[u].count = 0 end)
    & (forall q: ProcessorId do processor[q].count = 0 end)
    & (forall e: EntryId do !flush[e].valid end);
end;

ruleset m_valid: boolean; m_new: boolean; k_valid: boolean; k_new: boolean do
  startstate "tables"
  begin
    odd_cycle := false;
    stalled := false;
    undefine slot_m;
    slot_m.valid := m_valid;
    if m_valid then
      slot_m.path_new := m_new;
    end;
    undefine slot_k;
    slot_k.valid := k_valid;
    if k_valid then
      slot_k.path_new := k_new;
      slot_k.replaced := false;
    end;
    fresh_m := m_valid & m_new;
    fresh_k := k_valid & k_new;
    clear_m := false;
    undefine clear_m_ready;
    clear_k := false;
    undefine clear_k_ready;
    undefine token_write;
    undefine token_write_ready;
    undefine token_replaced;
    request_count := 0;
    undefine request;
    undefine read_stage;
    read_stage.full := false;
    undefine capture_stage;
    capture_stage.full := false;
    undefine choice_stage;
    choice_stage.full := false;
    undefine decision_stage;
    decision_stage.full := false;
    for e: EntryId do
      undefine flush[e];
      flush[e].valid := false;
      flush[e].gen := 0;
      flush[e].queue.count := 0;
    end;
    free_descriptors := DESCRIPTORS;
    for u: Uplink do
      fifo[u].count := 0;
      undefine fifo[u].items;
    end;
    staging := false;
    undefine staged;
    for u: Uplink do
      staged[u].full := false;
    end;
    for q: ProcessorId do
      processor[q].count := 0;
      undefine processor[q].frames;
    end;
    undefine frame;
    write_state := NO_WRITE;
    undefine write_op;
    host_ops_left := HOST_OPS;
    timeouts_left := TIMEOUTS;
    next_frame := 0;
    for d: Dest do
      for q: Port do
        last_sent[q][d] := -1;
      end;
      dead[d] := false;
      undefine dead_vc[d];
    end;
  end;
end;

ruleset arrival: Arrival; op: Op; event: Event; event_entry: EntryId;
        ready0: boolean; ready1: boolean do
  rule "cycle"
    (arrival != NO_FRAME -> (next_frame < FRAMES & request_count < REQUEST_DEPTH - 1
                               & processor[next_frame % PROCESSORS].count < PROCESSOR_FRAMES))
    & (op != NO_OP -> (write_state = NO_WRITE & host_ops_left > 0 & request_count < REQUEST_DEPTH - 1))
    & (event = NO_EVENT -> event_entry = 0)
    & (event = RESPONSE -> (flush[event_entry].valid & flush[event_entry].host_open))
    & (event = TIMEOUT -> (flush[event_entry].valid & flush[event_entry].phase = REQUESTED
                           & !flush[event_entry].timed_out & timeouts_left > 0))
  ==>
  begin
    cycle(arrival, op, event, event_entry, ready0, ready1);
  end;
end;

-- Properties
invariant "one flush entry per key for each port"
  forall e1: EntryId do forall e2: EntryId do
    (e1 != e2 & flush[e1].valid & flush[e2].valid & flush[e1].key = flush[e2].key)
    -> (flush[e1].owned & flush[e2].owned & flush[e1].owner != flush[e2].owner)
  end end;

invariant "frames held under an owned entry come from its port"
  forall e: EntryId do
    (flush[e].valid & flush[e].owned) -> forall i: FrameId do
      i < flush[e].queue.count -> port_of(flush[e].queue.frames[i]) = flush[e].owner
    end
  end;

-- Checked only with the rule, so that without it the search goes on to the frames' order
invariant "a port's later frame to K under another entry waits for the earlier frame's entry"
  OTHER_KIND_WAIT -> forall e1: EntryId do forall e2: EntryId do
    (e1 != e2 & flush[e1].valid & flush[e2].valid
     & exists i: FrameId do exists j: FrameId do
         i < flush[e1].queue.count & j < flush[e2].queue.count
         & frame[flush[e1].queue.frames[i]].dest = DEST_K & frame[flush[e2].queue.frames[j]].dest = DEST_K
         & port_of(flush[e1].queue.frames[i]) = port_of(flush[e2].queue.frames[j])
         & flush[e1].queue.frames[i] < flush[e2].queue.frames[j]
       end end)
    -> flush[e2].awaited[e1]
  end end;

invariant "frames to M are held only under M"
  forall e: EntryId do
    flush[e].valid -> forall i: FrameId do
      i < flush[e].queue.count -> (frame[flush[e].queue.frames[i]].dest = DEST_M -> flush[e].key = KEY_M)
    end
  end;

liveness "the block can drain" drained();

cover "install parked" write_state = PARKED;
cover "entry re-armed" exists e: EntryId do flush[e].valid & flush[e].rearm end;
cover "K frame held under M" exists e: EntryId do flush[e].valid & flush[e].key = KEY_M
  & exists i: FrameId do i < flush[e].queue.count & frame[flush[e].queue.frames[i]].dest = DEST_K end end;
cover "fallback entry filled" exists e: EntryId do flush[e].valid & flush[e].fallback & !flush[e].vc_pending end;
cover "release waits for reads" exists e: EntryId do flush[e].valid & flush[e].responded & flush[e].reads_before > 0 end;
cover "two entries in use" forall e: EntryId do flush[e].valid end;
