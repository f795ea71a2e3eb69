-- Flush protocol messages

-- Keys A and B are MAC keys that share one LE-ARP slot, so an install of
-- one evicts the other. Key D is an IPv4 destination whose frames carry
-- DMAC A and whose shortcut starts resolved on VC3. A frame is looked up and
-- decided in one step. Frames come from ports 0 and 1 in turn, and each
-- port's BUS VC lies on an uplink of its own.

const
  ENTRIES: 2;
  UPLINKS: 2;
  FRAMES: 3;
  WRITES: 2;
  EXTRA_WRITES: 1;
  STALE_RESPONSES: 1;
  TIMEOUTS: 1;
  DESCRIPTORS: 3;
  LOOKUP_DEPTH: 2;
  FIFO_DEPTH: 4;
  CHANNEL_DEPTH: 1;

  -- Rules under test (true is the adopted rule)
  TIMEOUT_AFTER_REQUEST: true;
  GENERATION_CHECK: true;
  PARK_INSTALL: true;
  MARKERS_BEFORE_REQUEST: true;
  OWNED_VC: true;
  CONFLICT_ENTRY_HIDDEN: true;
  OTHER_KIND_WAIT: true;

type
  EntryId: 0..ENTRIES-1;
  Uplink: 0..UPLINKS-1;
  Port: 0..1;
  FrameId: 0..FRAMES-1;
  FrameCount: 0..FRAMES;
  Gen: 0..3;
  Tag: 0..1;
  Key: enum { KEY_A, KEY_B, KEY_D };
  Vc: enum { BUS0, BUS1, VC1, VC2, VC3 };
  Start: enum { EMPTY_SLOT, A_LIVE, D_SHORTCUT };
  Op: enum { INSTALL, INVALIDATE };
  Phase: enum { MARKING, REQUESTED };
  ItemKind: enum { FRAME_ITEM, TOKEN_ITEM };
  FifoKind: enum { FORWARDED, MARKER, RELEASE };
  InKind: enum { TABLE_WRITE, FLUSH_RESPONSE };
  OutKind: enum { ACK, FLUSH_REQUEST };
  Status: enum { OK, BUSY };
  WriteState: enum { NO_WRITE, WAITING, IN_FLIGHT, PARKED };

  Token: record
    op: Op;
    key: Key;
    vc: Vc;
    tag: Tag;
  end;

  LookupItem: record
    kind: ItemKind;
    frame: FrameId;
    token: Token;
  end;

  Queue: record
    count: FrameCount;
    frames: array [FrameId] of FrameId;
  end;

  FifoItem: record
    kind: FifoKind;
    frame: FrameId;
    vc: Vc;
    entry: EntryId;
    gen: Gen;
    released: Queue;
  end;

  Fifo: record
    count: 0..FIFO_DEPTH;
    items: array [0..FIFO_DEPTH-1] of FifoItem;
  end;

  FlushEntry: record
    valid: boolean;
    gen: Gen;
    key: Key;
    vc_pending: boolean;
    vc: Vc;
    owned: boolean;
    owner: Port;
    by_conflict: boolean;
    before_park: boolean;
    phase: Phase;
    markers: 0..UPLINKS;
    responded: boolean;
    timed_out: boolean;
    fallback: boolean;
    fallback_vc: Vc;
    rearm: boolean;
    rearm_vc: Vc;
    awaited: array [EntryId] of boolean;
    markers_again: boolean;
    queue: Queue;
  end;

  InMessage: record
    kind: InKind;
    token: Token;
    entry: EntryId;
    gen: Gen;
  end;

  OutMessage: record
    kind: OutKind;
    tag: Tag;
    status: Status;
    entry: EntryId;
    gen: Gen;
    key: Key;
    vc_pending: boolean;
  end;

  HostRequest: record
    open: boolean;
    gen: Gen;
    answered: boolean;
    answered_gen: Gen;
  end;

var
  -- LE-ARP slot shared by keys A and B
  slot_valid: boolean;
  slot_key: Key;
  slot_vc: Vc;
  slot_path_new: boolean;

  -- shortcut of D, and whether the run has frames to D in place of B
  shortcut_valid: boolean;
  with_d: boolean;

  flush: array [EntryId] of FlushEntry;
  free_descriptors: 0..DESCRIPTORS;

  lookup_count: 0..LOOKUP_DEPTH;
  lookup: array [0..LOOKUP_DEPTH-1] of LookupItem;

  fifo: array [Uplink] of Fifo;

  -- control unit
  write_state: WriteState;
  write_token: Token;
  parked_entry: EntryId;
  install_parked: boolean;
  ack_pending: boolean;
  busy_pending: boolean;
  busy_tag: Tag;

  ctrl_in_count: 0..CHANNEL_DEPTH;
  ctrl_in: array [0..CHANNEL_DEPTH-1] of InMessage;
  ctrl_out_count: 0..CHANNEL_DEPTH;
  ctrl_out: array [0..CHANNEL_DEPTH-1] of OutMessage;

  -- host
  host_writes_left: 0..WRITES;
  host_extra_left: 0..EXTRA_WRITES;
  host_stale_left: 0..STALE_RESPONSES;
  host_open: array [Tag] of boolean;
  host_request: array [EntryId] of HostRequest;

  -- environment and observers
  timeouts_left: 0..TIMEOUTS;
  next_frame: FrameCount;
  frame_key: array [FrameId] of Key;
  last_sent: array [Port] of array [Key] of -1..FRAMES-1;
  dead: array [Key] of boolean;
  dead_vc: array [Key] of Vc;

function uplink_of(vc: Vc): Uplink;
begin
  if vc = VC1 | vc = BUS1 then
    return 1;
  end;
  return 0;
end;

function is_ipv4(k: Key): boolean;
begin
  return k = KEY_D;
end;

function port_of(f: FrameId): Port;
begin
  return f % 2;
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

function entry_of(k: Key): -1..ENTRIES-1;
begin
  for e: EntryId do
    if flush[e].valid & flush[e].key = k then
      return e;
    end;
  end;
  return -1;
end;

-- Entry of key k that a frame from port p joins: one without an owner or with owner p
function own_entry(k: Key; p: Port): -1..ENTRIES-1;
begin
  for e: EntryId do
    if flush[e].valid & flush[e].key = k & (!OWNED_VC | !flush[e].owned | flush[e].owner = p) then
      return e;
    end;
  end;
  return -1;
end;

-- Whether key k is held only under other ports' entries, where a conflict entry counts only once re-armed
function other_entry(k: Key; p: Port): boolean;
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

function fifos_have_room(): boolean;
begin
  for u: Uplink do
    if fifo[u].count >= FIFO_DEPTH - 1 then
      return false;
    end;
  end;
  return true;
end;

procedure fifo_push(u: Uplink; item: FifoItem);
begin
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

-- Put a marker into every egress order FIFO
procedure put_markers(e: EntryId);
var item: FifoItem;
begin
  undefine item;
  item.kind := MARKER;
  item.entry := e;
  item.gen := flush[e].gen;
  flush[e].markers := 0;
  if MARKERS_BEFORE_REQUEST then
    for u: Uplink do
      fifo_push(u, item);
    end;
    flush[e].markers := UPLINKS;
  end;
  flush[e].phase := MARKING;
  flush[e].responded := false;
  flush[e].timed_out := false;

  -- Wait for the entries of the other key kind in use
  for x: EntryId do
    flush[e].awaited[x] := OTHER_KIND_WAIT & x != e & flush[x].valid & is_ipv4(flush[x].key) != is_ipv4(flush[e].key);
  end;
  flush[e].markers_again := false;
end;

-- Start a switch, or a fallback flush with the VC pending
procedure allocate(e: EntryId; k: Key; pending: boolean; vc: Vc);
begin
  flush[e].valid := true;
  flush[e].gen := next_gen(flush[e].gen);
  flush[e].key := k;
  flush[e].vc_pending := pending;
  flush[e].fallback := pending;
  if pending then
    undefine flush[e].vc;
    flush[e].fallback_vc := vc;
  else
    flush[e].vc := vc;
    undefine flush[e].fallback_vc;
  end;
  flush[e].owned := false;
  undefine flush[e].owner;
  flush[e].by_conflict := false;
  flush[e].before_park := false;
  flush[e].rearm := false;
  undefine flush[e].rearm_vc;
  flush[e].queue.count := 0;
  put_markers(e);
end;

-- Fall back from the live path of key k, which used old_vc, or re-arm every entry of k
procedure fall_back(k: Key; old_vc: Vc);
var e: -1..ENTRIES-1;
begin
  if entry_of(k) >= 0 then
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

procedure lookup_push(item: LookupItem);
begin
  lookup[lookup_count] := item;
  lookup_count := lookup_count + 1;
end;

procedure lookup_pop();
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i + 1 < lookup_count then
      lookup[i] := lookup[i + 1];
    end;
  end;
  lookup_count := lookup_count - 1;
  undefine lookup[lookup_count];
end;

procedure in_push(m: InMessage);
begin
  ctrl_in[ctrl_in_count] := m;
  ctrl_in_count := ctrl_in_count + 1;
end;

procedure in_pop();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < ctrl_in_count then
      ctrl_in[i] := ctrl_in[i + 1];
    end;
  end;
  ctrl_in_count := ctrl_in_count - 1;
  undefine ctrl_in[ctrl_in_count];
end;

procedure out_push(m: OutMessage);
begin
  ctrl_out[ctrl_out_count] := m;
  ctrl_out_count := ctrl_out_count + 1;
end;

procedure out_pop();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < ctrl_out_count then
      ctrl_out[i] := ctrl_out[i + 1];
    end;
  end;
  ctrl_out_count := ctrl_out_count - 1;
  undefine ctrl_out[ctrl_out_count];
end;

-- Check a frame as it leaves the block
procedure frame_leaves(f: FrameId; vc: Vc);
var k: Key;
    p: Port;
begin
  k := frame_key[f];
  p := port_of(f);
  assert f > last_sent[p][k] "frames from one port to one destination left out of arrival order";
  assert !(dead[k] & dead_vc[k] = vc) "frame left on a path after the fallback flush request";
  assert !(vc = bus_of(1 - p)) "frame left on another port's BUS VC";
  last_sent[p][k] := f;
end;

-- Apply a token at the decision stage, false when it must stall
function apply_token(t: Token): boolean;
var evicted: boolean;
begin
  if PARK_INSTALL & t.op = INSTALL & entry_of(t.key) >= 0 then
    if !install_parked then
      for e: EntryId do
        flush[e].before_park := flush[e].valid & flush[e].key = t.key;
      end;
      install_parked := true;
    end;
    write_state := PARKED;
    parked_entry := entry_of(t.key);
    return true;
  end;

  -- Invalidate D's shortcut, with a fallback flush if it was live
  if t.key = KEY_D then
    if shortcut_valid then
      if entry_of(KEY_D) < 0 & (free_entry() < 0 | !fifos_have_room()) then
        return false;
      end;
      fall_back(KEY_D, VC3);
      shortcut_valid := false;
    end;
    write_state := NO_WRITE;
    ack_pending := true;
    return true;
  end;

  -- Stall when a fallback flush needs an entry and none is free
  evicted := slot_valid & (t.op = INSTALL -> slot_key != t.key) & (t.op = INVALIDATE -> slot_key = t.key);
  if evicted & entry_of(slot_key) < 0 & (free_entry() < 0 | !fifos_have_room()) then
    return false;
  end;

  if evicted then
    fall_back(slot_key, slot_vc);
  end;

  if t.op = INSTALL then
    install_parked := false;
    for e: EntryId do
      if flush[e].valid then
        flush[e].before_park := false;
      end;
    end;
    slot_valid := true;
    slot_key := t.key;
    slot_vc := t.vc;
    slot_path_new := true;
    dead[t.key] := false;
    undefine dead_vc[t.key];
  elsif evicted then
    slot_valid := false;
    undefine slot_key;
    undefine slot_vc;
    undefine slot_path_new;
  end;

  write_state := NO_WRITE;
  ack_pending := true;
  return true;
end;

-- Release an entry's queue, then free or re-arm the entry
procedure release(e: EntryId);
var item: FifoItem;
    k: Key;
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
    flush[e].valid := false;
    undefine flush[e].key;
    undefine flush[e].vc_pending;
    undefine flush[e].vc;
    undefine flush[e].owned;
    undefine flush[e].owner;
    undefine flush[e].by_conflict;
    undefine flush[e].before_park;
    undefine flush[e].phase;
    undefine flush[e].markers;
    undefine flush[e].responded;
    undefine flush[e].timed_out;
    undefine flush[e].fallback;
    undefine flush[e].fallback_vc;
    undefine flush[e].rearm;
    undefine flush[e].rearm_vc;
    undefine flush[e].awaited;
    undefine flush[e].markers_again;
  end;

  -- Replay a parked install behind this entry, which parks again behind another entry of its key
  if write_state = PARKED & parked_entry = e then
    write_state := WAITING;
    undefine parked_entry;
  end;
end;

-- Start with the LE-ARP slot empty, with A live on VC1, or with D's shortcut live and the slot empty
-- Only the empty start has a timeout and a repeated response, which keeps the run within its time limit.
ruleset start: Start do
  startstate "tables"
  var live: boolean;
  begin
    live := start != EMPTY_SLOT;
    with_d := start = D_SHORTCUT;
    shortcut_valid := with_d;
    slot_valid := start = A_LIVE;
    if slot_valid then
      slot_key := KEY_A;
      slot_vc := VC1;
      slot_path_new := false;
    else
      undefine slot_key;
      undefine slot_vc;
      undefine slot_path_new;
    end;
    for e: EntryId do
      undefine flush[e];
      flush[e].valid := false;
      flush[e].gen := 0;
      flush[e].queue.count := 0;
    end;
    free_descriptors := DESCRIPTORS;
    lookup_count := 0;
    undefine lookup;
    for u: Uplink do
      fifo[u].count := 0;
      undefine fifo[u].items;
    end;
    write_state := NO_WRITE;
    undefine write_token;
    undefine parked_entry;
    install_parked := false;
    ack_pending := false;
    busy_pending := false;
    undefine busy_tag;
    ctrl_in_count := 0;
    undefine ctrl_in;
    ctrl_out_count := 0;
    undefine ctrl_out;
    host_writes_left := WRITES;
    host_extra_left := EXTRA_WRITES;
    host_stale_left := live ? 0 : STALE_RESPONSES;
    for t: Tag do
      host_open[t] := false;
    end;
    for e: EntryId do
      host_request[e].open := false;
      undefine host_request[e].gen;
      host_request[e].answered := false;
      undefine host_request[e].answered_gen;
    end;
    timeouts_left := live ? 0 : TIMEOUTS;
    next_frame := 0;
    undefine frame_key;
    for k: Key do
      for p: Port do
        last_sent[p][k] := -1;
      end;
      dead[k] := false;
      undefine dead_vc[k];
    end;
  end;
end;

-- Frames arrive in the lookup queue
ruleset k: Key do
  rule "frame arrives"
    next_frame < FRAMES & lookup_count < LOOKUP_DEPTH & (k = KEY_D -> with_d) & (k = KEY_B -> !with_d)
  ==>
  var item: LookupItem;
  begin
    frame_key[next_frame] := k;
    undefine item;
    item.kind := FRAME_ITEM;
    item.frame := next_frame;
    lookup_push(item);
    next_frame := next_frame + 1;
  end;
end;

-- Decide the frame at the head of the lookup queue
rule "decide frame"
  lookup_count > 0 & lookup[0].kind = FRAME_ITEM & fifos_have_room()
==>
var f: FrameId;
    k: Key;
    key: Key;
    p: Port;
    e: -1..ENTRIES-1;
    conflict: boolean;
    vc: Vc;
    path_new: boolean;
    item: FifoItem;
    stall: boolean;
begin
  f := lookup[0].frame;
  k := frame_key[f];
  p := port_of(f);
  stall := false;

  -- Take D's shortcut, else the LE-ARP path of the frame's DMAC, else the port's BUS
  if k = KEY_D & shortcut_valid then
    vc := VC3;
    path_new := false;
  elsif slot_valid & (slot_key = k | (k = KEY_D & slot_key = KEY_A)) then
    vc := slot_vc;
    path_new := slot_path_new;
  else
    vc := bus_of(p);
    path_new := false;
  end;

  -- Match D, then DMAC A unless the frame is on the resolved shortcut or D is held under an entry it sees
  key := k;
  e := own_entry(k, p);
  conflict := other_entry(k, p);
  if k = KEY_D & e < 0 & !conflict & !shortcut_valid then
    key := KEY_A;
    e := own_entry(KEY_A, p);
    conflict := other_entry(KEY_A, p);
  end;

  if e >= 0 then
    -- Hold, filling a pending VC from this frame's own lookup, which makes the entry the port's
    if free_descriptors > 0 then
      if flush[e].vc_pending then
        flush[e].vc_pending := false;
        flush[e].vc := vc;
        flush[e].owned := true;
        flush[e].owner := p;
      end;
      free_descriptors := free_descriptors - 1;
      queue_append(flush[e].queue, f);
    end;
  elsif path_new | conflict then
    -- Switch, or drop without a descriptor; a conflict switches to the port's own path under the key
    if free_descriptors > 0 then
      e := free_entry();
      if e < 0 then
        stall := true;
      else
        -- Check that a waiting install's key takes entries only beside those it had at the park
        if install_parked then
          if write_token.key = key then
            assert conflict & exists i: EntryId do flush[i].valid & flush[i].key = key & flush[i].before_park end
              "a key took an entry while its install was parked, beside no entry that held the key at the park";
          end;
        end;
        allocate(e, key, false, vc);
        if conflict then
          flush[e].owned := true;
          flush[e].owner := p;
          flush[e].by_conflict := true;
        else
          slot_path_new := false;
        end;
        free_descriptors := free_descriptors - 1;
        queue_append(flush[e].queue, f);
      end;
    end;
  else
    undefine item;
    item.kind := FORWARDED;
    item.frame := f;
    item.vc := vc;
    fifo_push(uplink_of(vc), item);
  end;

  if !stall then
    lookup_pop();
  end;
end;

rule "decide token"
  lookup_count > 0 & lookup[0].kind = TOKEN_ITEM
==>
begin
  if apply_token(lookup[0].token) then
    lookup_pop();
  end;
end;

-- Egress: the head of an order FIFO leaves when its uplink takes it
ruleset u: Uplink do
  rule "egress"
    fifo[u].count > 0
  ==>
  var e: EntryId;
  begin
    switch fifo[u].items[0].kind
    case FORWARDED:
      frame_leaves(fifo[u].items[0].frame, fifo[u].items[0].vc);
      fifo_pop(u);
    case MARKER:
      e := fifo[u].items[0].entry;
      if flush[e].valid & flush[e].gen = fifo[u].items[0].gen & flush[e].phase = MARKING then
        flush[e].markers := flush[e].markers - 1;
      else
        -- Only a rule under test can leave a marker behind its entry
        assert !(TIMEOUT_AFTER_REQUEST & GENERATION_CHECK & MARKERS_BEFORE_REQUEST)
          "marker reached the output for an entry that does not wait for it";
      end;
      fifo_pop(u);
    case RELEASE:
      frame_leaves(fifo[u].items[0].released.frames[0], fifo[u].items[0].vc);
      free_descriptors := free_descriptors + 1;
      queue_pop(fifo[u].items[0].released);
      if fifo[u].items[0].released.count = 0 then
        fifo_pop(u);
      end;
    end;
  end;
end;

-- Put markers again behind the releases of the awaited entries, once the first markers are out
ruleset e: EntryId do
  rule "put second markers"
    flush[e].valid & flush[e].markers_again & flush[e].markers = 0
    & !exists x: EntryId do flush[e].awaited[x] end & fifos_have_room()
  ==>
  var item: FifoItem;
  begin
    if MARKERS_BEFORE_REQUEST then
      undefine item;
      item.kind := MARKER;
      item.entry := e;
      item.gen := flush[e].gen;
      for u: Uplink do
        fifo_push(u, item);
      end;
      flush[e].markers := UPLINKS;
    end;
    flush[e].markers_again := false;
  end;
end;

-- Send the flush request once every marker has reached the output and no awaited entry is left
ruleset e: EntryId do
  rule "send flush request"
    flush[e].valid & flush[e].phase = MARKING & flush[e].markers = 0
    & !flush[e].markers_again & !exists x: EntryId do flush[e].awaited[x] end
    & ctrl_out_count < CHANNEL_DEPTH & !ack_pending & !busy_pending
  ==>
  var m: OutMessage;
  begin
    undefine m;
    m.kind := FLUSH_REQUEST;
    m.entry := e;
    m.gen := flush[e].gen;
    m.key := flush[e].key;
    m.vc_pending := flush[e].fallback;
    out_push(m);
    flush[e].phase := REQUESTED;
    if flush[e].fallback then
      dead[flush[e].key] := true;
      dead_vc[flush[e].key] := flush[e].fallback_vc;
    end;
  end;
end;

-- Send replies ahead of requests
rule "send reply"
  (ack_pending | busy_pending) & ctrl_out_count < CHANNEL_DEPTH
==>
var m: OutMessage;
begin
  undefine m;
  m.kind := ACK;
  if busy_pending then
    m.tag := busy_tag;
    m.status := BUSY;
    busy_pending := false;
    undefine busy_tag;
  else
    m.tag := write_token.tag;
    m.status := OK;
    ack_pending := false;
    undefine write_token;
  end;
  out_push(m);
end;

-- Control unit consumes ctrl_in, never blocked by a parked install
rule "consume control packet"
  ctrl_in_count > 0 & !busy_pending
==>
var m: InMessage;
    e: EntryId;
begin
  m := ctrl_in[0];
  if m.kind = TABLE_WRITE then
    if write_state != NO_WRITE | ack_pending then
      busy_pending := true;
      busy_tag := m.token.tag;
    else
      write_state := WAITING;
      write_token := m.token;
    end;
  else
    e := m.entry;
    if flush[e].valid & (flush[e].gen = m.gen | !GENERATION_CHECK) then
      if GENERATION_CHECK then
        assert flush[e].phase = REQUESTED "flush response before its request";
      end;
      flush[e].responded := true;
    end;
  end;
  in_pop();
end;

rule "token enters lookup queue"
  write_state = WAITING & lookup_count < LOOKUP_DEPTH
==>
var item: LookupItem;
begin
  undefine item;
  item.kind := TOKEN_ITEM;
  item.token := write_token;
  lookup_push(item);
  write_state := IN_FLIGHT;
end;

-- Release on a response or a timeout
ruleset e: EntryId do
  rule "release"
    flush[e].valid & (flush[e].responded | flush[e].timed_out) & fifos_have_room()
  ==>
  begin
    release(e);
  end;

  rule "timeout"
    flush[e].valid & !flush[e].timed_out & timeouts_left > 0
    & (flush[e].phase = REQUESTED | !TIMEOUT_AFTER_REQUEST)
  ==>
  begin
    flush[e].timed_out := true;
    timeouts_left := timeouts_left - 1;
  end;
end;

-- Host
ruleset t: Tag; op: Op; k: Key; vc: Vc do
  rule "host sends table write"
    !host_open[t] & ctrl_in_count < CHANNEL_DEPTH & host_writes_left > 0
    & (op = INVALIDATE -> vc = BUS0) & (op = INSTALL -> (vc = VC1 | vc = VC2))
    & (k = KEY_D -> (with_d & op = INVALIDATE)) & (k = KEY_B -> !with_d)
    & (host_open[1 - t] -> host_extra_left > 0)
  ==>
  var m: InMessage;
  begin
    undefine m;
    m.kind := TABLE_WRITE;
    m.token.op := op;
    m.token.key := k;
    m.token.vc := vc;
    m.token.tag := t;
    in_push(m);
    host_open[t] := true;
    host_writes_left := host_writes_left - 1;
    if host_open[1 - t] then
      host_extra_left := host_extra_left - 1;
    end;
  end;
end;

ruleset e: EntryId do
  rule "host answers flush request"
    host_request[e].open & ctrl_in_count < CHANNEL_DEPTH
  ==>
  var m: InMessage;
  begin
    undefine m;
    m.kind := FLUSH_RESPONSE;
    m.entry := e;
    m.gen := host_request[e].gen;
    in_push(m);
    host_request[e].open := false;
    host_request[e].answered := true;
    host_request[e].answered_gen := host_request[e].gen;
    undefine host_request[e].gen;
  end;

  rule "host repeats an old flush response"
    host_request[e].answered & host_stale_left > 0 & ctrl_in_count < CHANNEL_DEPTH
  ==>
  var m: InMessage;
  begin
    undefine m;
    m.kind := FLUSH_RESPONSE;
    m.entry := e;
    m.gen := host_request[e].answered_gen;
    in_push(m);
    host_stale_left := host_stale_left - 1;
  end;
end;

rule "host receives"
  ctrl_out_count > 0
==>
var m: OutMessage;
begin
  m := ctrl_out[0];
  if m.kind = ACK then
    assert host_open[m.tag] "reply for a table write that is not open";
    host_open[m.tag] := false;
  else
    if host_request[m.entry].open then
      assert host_request[m.entry].gen != m.gen "repeated flush request";
      host_request[m.entry].answered := true;
      host_request[m.entry].answered_gen := host_request[m.entry].gen;
    end;
    host_request[m.entry].open := true;
    host_request[m.entry].gen := m.gen;
  end;
  out_pop();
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

invariant "held frames belong to their entry's key or, frames to D, to DMAC A"
  forall e: EntryId do
    flush[e].valid -> forall i: FrameId do
      i < flush[e].queue.count -> (frame_key[flush[e].queue.frames[i]] = flush[e].key
                                   | (frame_key[flush[e].queue.frames[i]] = KEY_D & flush[e].key = KEY_A))
    end
  end;

invariant "a pending VC has an empty queue"
  forall e: EntryId do
    (flush[e].valid & flush[e].vc_pending) -> flush[e].queue.count = 0
  end;

liveness "the block can drain"
  lookup_count = 0 & write_state = NO_WRITE & !ack_pending & !busy_pending
  & ctrl_out_count = 0 & ctrl_in_count = 0
  & (forall u: Uplink do fifo[u].count = 0 end)
  & (forall e: EntryId do !flush[e].valid end);

cover "install parked" write_state = PARKED;
cover "busy reply" busy_pending;
cover "entry re-armed" exists e: EntryId do flush[e].valid & flush[e].rearm end;
cover "fallback entry filled" exists e: EntryId do flush[e].valid & flush[e].fallback & !flush[e].vc_pending end;
cover "fallback request sent" exists k: Key do dead[k] end;
cover "release by timeout" exists e: EntryId do flush[e].valid & flush[e].timed_out & flush[e].queue.count > 0 end;
cover "two entries in use" forall e: EntryId do flush[e].valid end;
cover "one key under two ports' entries" exists e1: EntryId do exists e2: EntryId do
  e1 != e2 & flush[e1].valid & flush[e2].valid & flush[e1].key = flush[e2].key end end;
cover "install parked beside a conflict entry" write_state = PARKED
  & exists e: EntryId do flush[e].valid & flush[e].by_conflict end;
cover "frame to D held under A" exists e: EntryId do flush[e].valid & flush[e].key = KEY_A
  & exists i: FrameId do i < flush[e].queue.count & frame_key[flush[e].queue.frames[i]] = KEY_D end end;
cover "second markers owed" exists e: EntryId do flush[e].valid & flush[e].markers_again end;
