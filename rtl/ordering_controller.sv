// Ordering controller

module ordering_controller
  import sce_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        phase,

  // Keys of the next decision, from the lookup engine's compare stage
  input  logic        compare_valid,
  input  logic [47:0] primary_key,
  input  logic        primary_kind,
  input  logic        primary_enable,
  input  logic [47:0] secondary_key,
  input  logic        secondary_kind,
  input  logic        secondary_enable,
  input  logic        secondary_skip_pending,
  input  logic [1:0]  compare_port,
  input  logic        compare_token,

  // Frame or token at the decision stage
  input  logic        result_valid,
  input  logic        result_token,
  input  logic [3:0]  result_processor,
  input  logic [1:0]  result_port,
  input  logic        result_path_new,
  input  logic [7:0]  result_vc_index,
  input  logic [47:0] result_key,
  input  logic        result_kind,
  input  logic        result_evict,
  input  logic [31:0] result_destination,
  output logic        decision_advance,
  output logic        decision_switch,
  output logic        decision_park,
  input  vc_entry_t   vc_capture,

  // Decisions to the header processors
  output logic        decision_valid,
  output decision_t   decision,

  // Egress order FIFOs
  output logic [UPLINKS-1:0] order_push,
  output order_entry_t order_entry [UPLINKS],
  input  logic [UPLINKS-1:0] order_almost_full,
  input  logic [UPLINKS-1:0] marker_done,
  input  logic [4:0]  marker_entry [UPLINKS],

  // Hold-buffer descriptor pool
  input  logic        descriptor_available,
  input  logic [5:0]  descriptor_free,
  output logic        descriptor_take,
  output logic        descriptor_link,
  output logic [5:0]  descriptor_link_tail,
  output logic [5:0]  descriptor_link_next,

  // Control unit
  input  logic [7:0]  timeout_limit,
  output logic        token_park,
  output logic [4:0]  park_entry,
  output logic        entry_release,
  output logic [4:0]  release_entry,
  output logic        request_valid,
  output logic        request_fallback,
  output logic        request_kind,
  output logic [1:0]  request_generation,
  output logic [4:0]  request_entry,
  output logic [47:0] request_key,
  output logic [7:0]  request_vc_index,
  input  logic        request_taken,
  input  logic        request_sent,
  input  logic [4:0]  request_sent_entry,
  input  logic        response_valid,
  input  logic [4:0]  response_entry,
  input  logic [1:0]  response_generation,
  output logic        stale_response,
  output logic        flush_timeout,
  output logic        decision_drop,
  output logic [FLUSH_ENTRIES-1:0] held_valid,
  output logic [1:0]  held_generation [FLUSH_ENTRIES],
  output logic [5:0]  held_count [FLUSH_ENTRIES]
);

  localparam int ENTRIES = FLUSH_ENTRIES;
  localparam int OFFER_LEAVES = 32;

  // Fields of an entry offered to the request register
  typedef struct packed {
    logic        ready;
    logic        fallback;
    logic        kind;
    logic [1:0]  generation;
    logic [4:0]  entry;
    logic [47:0] key;
    logic [7:0]  vc_index;
  } offer_t;

  // Entry fields
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] request_ready;
  logic [ENTRIES-1:0] await_load;
  logic [ENTRIES-1:0] markers_again_ready;
  logic [ENTRIES-1:0] ipv4_kind;
  logic [ENTRIES-1:0] primary_match;
  logic [ENTRIES-1:0] secondary_match;
  logic [ENTRIES-1:0] primary_pick;
  logic [ENTRIES-1:0] secondary_pick;
  logic [ENTRIES-1:0] primary_other;
  logic [ENTRIES-1:0] secondary_other;
  logic [ENTRIES-1:0] primary_known;
  logic [ENTRIES-1:0] response_accepted;
  logic [ENTRIES-1:0] fallback;
  logic [ENTRIES-1:0] vc_pending;
  logic [ENTRIES-1:0] rearm;
  logic [ENTRIES-1:0] by_timeout;
  logic [ENTRIES-1:0] count_full;
  logic [1:0]  generation [ENTRIES];
  logic        kind [ENTRIES];
  logic [47:0] key [ENTRIES];
  logic [7:0]  vc_index [ENTRIES];
  vc_entry_t   vc [ENTRIES];
  logic [5:0]  count [ENTRIES];
  logic [5:0]  head [ENTRIES];
  logic [5:0]  tail [ENTRIES];

  // Per-entry updates
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] hold;
  logic [ENTRIES-1:0] rearm_set;
  logic [ENTRIES-1:0] release_now;
  logic [ENTRIES-1:0] request_queue;
  logic [ENTRIES-1:0] awaited_mac;
  logic [ENTRIES-1:0] awaited_ipv4;
  logic [ENTRIES-1:0] markers_again_push;

  // Decision
  logic        secondary_active;
  logic        skip_pending;
  logic [ENTRIES-1:0] entry_room;
  logic [ENTRIES-1:0] primary_take;
  logic [ENTRIES-1:0] secondary_take;
  logic [ENTRIES-1:0] entry_hold;
  logic [ENTRIES-1:0] first_free;
  logic        primary_hit;
  logic        secondary_hit;
  logic        secondary_chosen;
  logic        matched;
  logic        primary_conflict;
  logic        secondary_conflict;
  logic        conflict;
  logic        switch_cause;
  logic [47:0] allocate_key;
  logic        allocate_kind;
  logic        frame;
  logic        token;
  logic        frame_hold;
  logic        frame_switch;
  logic        frame_forward;
  logic        hold_enable;
  logic        allocate_enable;
  logic        switch_wanted;
  logic        rearm_wanted;
  logic        park_wanted;
  logic        need_entry;
  logic        free_exists;
  logic        order_blocked;
  logic        stall;
  logic [4:0]  free_index;
  logic [4:0]  primary_index;
  vc_entry_t   primary_vc;
  logic        primary_pending;
  logic [5:0]  primary_tail;
  logic        primary_empty;
  vc_entry_t   secondary_vc;
  logic        secondary_pending;
  logic [5:0]  secondary_tail;
  logic        secondary_empty;
  vc_entry_t   held_vc;
  logic        held_pending;
  logic [5:0]  held_tail;
  logic        held_empty;
  action_t     action;
  logic        decision_own_vc;
  vc_entry_t   decision_entry_vc;

  // Pushes in the cycle after a decision
  logic        push_frame;
  logic [3:0]  push_processor;
  logic        push_markers;
  logic [4:0]  push_marker_entry;

  // Release
  logic [ENTRIES-1:0] first_leaving;
  logic        release_fire;
  logic [4:0]  leaving_index;
  logic [5:0]  leaving_count;
  logic [5:0]  leaving_count_next;
  logic [5:0]  leaving_head;
  vc_entry_t   leaving_vc;
  logic        leaving_pending;
  logic        leaving_rearm;
  logic        leaving_by_timeout;
  logic        leaving_hold;
  logic [5:0]  release_count;
  logic [5:0]  release_head;
  logic        release_deferred;
  logic        release_push;
  logic        deferred;
  logic [5:0]  deferred_head;
  logic [5:0]  deferred_count;
  logic [4:0]  deferred_entry;
  logic        rearm_first;
  logic [4:0]  rearm_first_entry;
  logic        rearm_markers;
  logic [4:0]  rearm_markers_entry;
  logic [ENTRIES-1:0] first_markers_again;
  logic [4:0]  markers_again_index;
  logic        again_markers;
  logic [4:0]  again_markers_entry;

  // Requests and timeout ticks
  logic [ENTRIES-1:0] first_request;
  offer_t      offer [1:2*OFFER_LEAVES-1];
  logic [9:0]  prescaler;
  logic        tick;

  for (genvar e = 0; e < ENTRIES; e++) begin : entry

    flush_entry #(
      .INDEX(e)
    ) table_entry (
      .clock(clock),
      .reset_n(reset_n),
      .compare_valid(compare_valid),
      .primary_key(primary_key),
      .primary_kind(primary_kind),
      .primary_enable(primary_enable),
      .secondary_key(secondary_key),
      .secondary_kind(secondary_kind),
      .skip_pending(skip_pending),
      .compare_port(compare_port),
      .compare_token(compare_token),
      .primary_match(primary_match[e]),
      .secondary_match(secondary_match[e]),
      .primary_pick(primary_pick[e]),
      .secondary_pick(secondary_pick[e]),
      .primary_other(primary_other[e]),
      .secondary_other(secondary_other[e]),
      .primary_known(primary_known[e]),
      .allocate(allocate[e]),
      .allocate_fallback(token),
      .allocate_key(allocate_key),
      .allocate_kind(allocate_kind),
      .allocate_vc_index(result_vc_index),
      .allocate_owned(conflict),
      .decision_port(result_port),
      .hold(hold[e]),
      .descriptor(descriptor_free),
      .rearm_set(rearm_set[e]),
      .release_now(release_now[e]),
      .vc_capture(vc_capture),
      .awaited_mac(awaited_mac),
      .awaited_ipv4(awaited_ipv4),
      .released(release_now),
      .markers_again_push(markers_again_push[e]),
      .marker_done(marker_done),
      .marker_entry(marker_entry),
      .request_queue(request_queue[e]),
      .request_sent(request_sent),
      .request_sent_entry(request_sent_entry),
      .response_valid(response_valid),
      .response_entry(response_entry),
      .response_generation(response_generation),
      .response_accepted(response_accepted[e]),
      .tick(tick),
      .timeout_limit(timeout_limit),
      .valid(valid[e]),
      .leaving(leaving[e]),
      .request_ready(request_ready[e]),
      .await_load(await_load[e]),
      .markers_again_ready(markers_again_ready[e]),
      .generation(generation[e]),
      .kind(kind[e]),
      .key(key[e]),
      .fallback(fallback[e]),
      .vc_index(vc_index[e]),
      .vc(vc[e]),
      .vc_pending(vc_pending[e]),
      .rearm(rearm[e]),
      .by_timeout(by_timeout[e]),
      .count(count[e]),
      .count_full(count_full[e]),
      .head(head[e]),
      .tail(tail[e])
    );

    assign ipv4_kind[e] = kind[e];
    assign held_valid[e] = valid[e];
    assign held_generation[e] = generation[e];
    assign held_count[e] = count[e];

  end

  // Pick the lowest free, leaving and requesting entries
  // Each entry looks at all lower entries at once. A running flag made synthesis chain the picks with the
  // field selects behind them, 24 gates deep.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [ENTRIES-1:0] lower;
      lower = (ENTRIES'(1) << e) - ENTRIES'(1);
      first_free[e] = !valid[e] && !(|(~valid & lower));
      first_leaving[e] = leaving[e] && !(|(leaving & lower));
      first_request[e] = request_ready[e] && !(|(request_ready & lower));
      first_markers_again[e] = markers_again_ready[e] && !(|(markers_again_ready & lower));
    end
  end

  assign free_exists = !(&valid);

  // Register the MAC-key enable and the pending-entry skip once for all entries
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      secondary_active <= 1'b0;
      skip_pending <= 1'b0;
    end else if (compare_valid) begin
      secondary_active <= secondary_enable;
      skip_pending <= secondary_skip_pending;
    end
  end

  // Hold on the IPv4-key match first, else on the MAC-key match
  // A frame whose IPv4 destination is held by any entry that it sees, its own or another port's, is not held
  // for its DMAC, so that its request follows the port's earlier frames to the destination. The entries'
  // registered sum of both keeps the choice as deep as the IPv4-key hit alone.
  assign primary_hit = |primary_match;
  assign secondary_chosen = secondary_active && !(|primary_known);
  assign secondary_hit = secondary_chosen && (|secondary_match);
  assign matched = primary_hit || secondary_hit;

  // Find a key held only under entries whose VC belongs to another port
  // A frame on a shortcut leaves such a MAC-key entry aside, as it does a pending one.
  assign primary_conflict = |primary_other;
  assign secondary_conflict = secondary_active && !skip_pending && (|secondary_other);
  assign conflict = !matched && (primary_conflict || secondary_conflict);

  // Allocate a conflict's entry under the key that met the other port's entry, the IPv4 key first
  assign allocate_key = primary_conflict ? {16'h0000, result_destination} : result_key;
  assign allocate_kind = primary_conflict || result_kind;

  // Gather the fields of the IPv4-key and the MAC-key matches apart
  // The hit then selects only between the two results and does not wait for every entry's select.
  always_comb begin
    primary_vc = '0;
    primary_pending = 1'b0;
    primary_tail = '0;
    primary_empty = 1'b0;
    secondary_vc = '0;
    secondary_pending = 1'b0;
    secondary_tail = '0;
    secondary_empty = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (primary_match[e]) begin
        primary_pending = primary_pending | vc_pending[e];
        primary_empty = primary_empty | (count[e] == 6'd0);
      end
      if (secondary_match[e]) begin
        secondary_pending = secondary_pending | vc_pending[e];
        secondary_empty = secondary_empty | (count[e] == 6'd0);
      end
      if (primary_pick[e]) begin
        primary_vc = primary_vc | vc[e];
        primary_tail = primary_tail | tail[e];
      end
      if (secondary_pick[e]) begin
        secondary_vc = secondary_vc | vc[e];
        secondary_tail = secondary_tail | tail[e];
      end
    end
  end

  // Take the fields of the entry that the frame would join
  assign held_vc = primary_vc | (secondary_chosen ? secondary_vc : '0);
  assign held_pending = primary_pending || (secondary_chosen && secondary_pending);
  assign held_tail = primary_tail | (secondary_chosen ? secondary_tail : '0);
  assign held_empty = primary_empty || (secondary_chosen && secondary_empty);

  // Decide per entry whether it takes one more frame
  // Every rule that can refuse a matching frame goes into entry_room. The two keys are reduced apart, so
  // that the IPv4-key hit selects only between the two reductions.
  assign entry_room = ~count_full;
  assign primary_take = primary_match & entry_room;
  assign secondary_take = secondary_match & entry_room;
  assign entry_hold = primary_take | (secondary_chosen ? secondary_take : '0);

  // Choose the frame's action
  // A new path or a conflict switches. Only a new path's switch clears its path-new bit.
  assign frame = result_valid && !result_token;
  assign token = result_valid && result_token;
  assign switch_cause = result_path_new || primary_conflict || secondary_conflict;
  assign switch_wanted = !matched && switch_cause;
  assign frame_hold = ((|primary_take) || (secondary_chosen && (|secondary_take))) && descriptor_available;
  assign frame_switch = switch_wanted && descriptor_available;
  assign frame_forward = !matched && !switch_cause;

  // Choose the token's action
  assign park_wanted = primary_hit;
  assign rearm_wanted = !primary_hit && result_evict && secondary_hit;

  // Stall while any order FIFO is nearly full, or until an entry is free
  // A frame switches and a token falls back only without a match, so the match enters the need once.
  assign need_entry = !matched && (token ? result_evict : (switch_cause && descriptor_available));
  assign order_blocked = |order_almost_full;
  assign stall = order_blocked || (need_entry && !free_exists);
  assign decision_advance = phase && result_valid && !stall;
  assign decision_switch = frame_switch && !conflict;
  assign decision_park = park_wanted;

  // Enable the holds without the stall, which a matching frame never has beyond a full order FIFO
  assign hold_enable = phase && frame && !order_blocked && descriptor_available;

  assign allocate_enable = phase && result_valid && !order_blocked && free_exists && need_entry;
  assign allocate = allocate_enable ? first_free : '0;
  assign hold = hold_enable ? entry_hold : '0;
  assign rearm_set = (decision_advance && token && rearm_wanted) ? secondary_match : '0;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_free[e]) begin
        free_index = free_index | 5'(e);
      end
    end
  end

  // Register the decision for the header processors
  always_comb begin
    if (frame_hold || frame_switch) begin
      action = ACTION_HOLD;
    end else if (frame_forward) begin
      action = ACTION_FORWARD;
    end else begin
      action = ACTION_DROP;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision.processor <= '0;
      decision.action <= ACTION_FORWARD;
      decision.descriptor <= '0;
      decision_own_vc <= 1'b1;
      decision_entry_vc <= '0;
    end else begin
      decision_valid <= decision_advance && frame;
      decision.processor <= result_processor;
      decision.action <= action;
      decision.descriptor <= descriptor_free;
      decision_own_vc <= !frame_hold || held_pending;
      decision_entry_vc <= held_vc;
    end
  end

  // Drive the frame's own VC straight from the VC table's capture register, which loads in the decision cycle.
  // Only a frame held under an entry with a known VC takes the registered entry VC.
  assign decision.vc = decision_own_vc ? vc_capture : decision_entry_vc;
  assign decision_drop = decision_valid && decision.action == ACTION_DROP;

  // Take and link the frame's descriptor
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_take <= 1'b0;
      descriptor_link <= 1'b0;
      descriptor_link_tail <= '0;
      descriptor_link_next <= '0;
    end else begin
      descriptor_take <= decision_advance && frame && (frame_hold || frame_switch);
      descriptor_link <= decision_advance && frame && frame_hold && !held_empty;
      descriptor_link_tail <= held_tail;
      descriptor_link_next <= descriptor_free;
    end
  end

  // Report a parked install with the lowest entry of its key
  // The install has an IPv4-key match and needs no entry, so only a full order FIFO stalls it. Ports whose
  // VCs differ can hold one key under several entries, and the replay parks again behind the next one.
  always_comb begin
    primary_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (primary_pick[e]) begin
        primary_index = 5'(e);
      end
    end
  end

  assign token_park = phase && token && !order_blocked && park_wanted;
  assign park_entry = primary_index;

  // Keep the decision's pushes for the next cycle, when the uplink is known
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      push_frame <= 1'b0;
      push_processor <= '0;
      push_markers <= 1'b0;
      push_marker_entry <= '0;
    end else begin
      push_frame <= decision_advance && frame && frame_forward;
      push_processor <= result_processor;
      push_markers <= allocate_enable;
      push_marker_entry <= free_index;
    end
  end

  // Give each entry the entries that it waits for when it is allocated or re-armed
  // An entry waits for the entries of the other key kind in use. A MAC-keyed entry that loads its set in
  // the same cycle as an IPv4-keyed one is left out of the IPv4-keyed entry's set, so that no two entries
  // wait for each other.
  assign awaited_mac = valid & ~ipv4_kind & ~await_load;
  assign awaited_ipv4 = valid & ipv4_kind;

  // Put the second markers of the lowest entry whose awaited entries are all released into every order FIFO
  // They go out at the end of a decision cycle, in the slot of the releases and a re-arm's markers, and so
  // follow the tokens of every release before them.
  always_comb begin
    markers_again_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_markers_again[e]) begin
        markers_again_index = markers_again_index | 5'(e);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      again_markers <= 1'b0;
      again_markers_entry <= '0;
    end else begin
      again_markers <= !phase && (|markers_again_ready) && !rearm_first && !order_blocked;
      again_markers_entry <= markers_again_index;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : again
    assign markers_again_push[e] = again_markers && again_markers_entry == 5'(e);
  end

  // Release the lowest leaving entry in a decision cycle, unless markers of a re-arm or second markers go
  // out then
  assign release_fire = phase && (|leaving) && !order_blocked && !rearm_markers && !again_markers;
  assign release_now = release_fire ? first_leaving : '0;

  always_comb begin
    leaving_index = '0;
    leaving_count = '0;
    leaving_head = '0;
    leaving_vc = '0;
    leaving_pending = 1'b0;
    leaving_rearm = 1'b0;
    leaving_by_timeout = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_leaving[e]) begin
        leaving_index = leaving_index | 5'(e);
        leaving_count = leaving_count | count[e];
        leaving_head = leaving_head | head[e];
        leaving_vc = leaving_vc | vc[e];
        leaving_pending = leaving_pending | vc_pending[e];
        leaving_rearm = leaving_rearm | rearm[e] | rearm_set[e];
        leaving_by_timeout = leaving_by_timeout | by_timeout[e];
      end
    end
  end

  // Let a frame held in the release cycle join the released queue, with its count ready beforehand
  assign leaving_count_next = leaving_count + 6'd1;
  assign leaving_hold = hold_enable && ((|(primary_take & first_leaving)) || (secondary_chosen && (|(secondary_take & first_leaving))));
  assign release_count = leaving_hold ? leaving_count_next : leaving_count;
  assign release_head = (leaving_count == 6'd0) ? descriptor_free : leaving_head;

  // Delay the release by one cycle when that frame also gives the entry its VC
  assign release_deferred = leaving_pending && leaving_hold;
  // A joining frame never finds a full count, so the queue is empty only without one
  assign release_push = release_fire && (leaving_hold || leaving_count != 6'd0) && !release_deferred;

  assign entry_release = release_fire;
  assign release_entry = leaving_index;
  assign flush_timeout = release_fire && leaving_by_timeout;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      deferred <= 1'b0;
      deferred_head <= '0;
      deferred_count <= '0;
      deferred_entry <= '0;
      rearm_first <= 1'b0;
      rearm_first_entry <= '0;
      rearm_markers <= 1'b0;
      rearm_markers_entry <= '0;
    end else begin
      deferred <= release_fire && release_deferred;
      deferred_head <= release_head;
      deferred_count <= release_count;
      deferred_entry <= leaving_index;
      rearm_first <= release_fire && leaving_rearm;
      rearm_first_entry <= leaving_index;
      rearm_markers <= rearm_first;
      rearm_markers_entry <= rearm_first_entry;
    end
  end

  // Push releases and re-arm markers after odd cycles and decisions after even ones, so that no order FIFO
  // takes two pushes in one cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      order_push <= '0;
      for (int u = 0; u < UPLINKS; u++) begin
        order_entry[u] <= '0;
      end
    end else begin
      for (int u = 0; u < UPLINKS; u++) begin
        order_push[u] <= 1'b0;
        order_entry[u] <= '0;
        if (release_push && leaving_vc.uplink == 2'(u)) begin
          order_push[u] <= 1'b1;
          order_entry[u].kind <= ORDER_RELEASE;
          order_entry[u].head <= release_head;
          order_entry[u].count <= release_count;
          order_entry[u].sar_descriptor <= {leaving_vc.vpi, leaving_vc.vci, leaving_vc.encapsulation, 2'b00};
          order_entry[u].flush_entry <= leaving_index;
        end
        if (deferred && vc_capture.uplink == 2'(u)) begin
          order_push[u] <= 1'b1;
          order_entry[u].kind <= ORDER_RELEASE;
          order_entry[u].head <= deferred_head;
          order_entry[u].count <= deferred_count;
          order_entry[u].sar_descriptor <= {vc_capture.vpi, vc_capture.vci, vc_capture.encapsulation, 2'b00};
          order_entry[u].flush_entry <= deferred_entry;
        end
        if (push_frame && vc_capture.uplink == 2'(u)) begin
          order_push[u] <= 1'b1;
          order_entry[u].kind <= ORDER_FRAME;
          order_entry[u].processor <= push_processor;
          order_entry[u].sar_descriptor <= {vc_capture.vpi, vc_capture.vci, vc_capture.encapsulation, 2'b00};
        end
        if (push_markers || rearm_markers || again_markers) begin
          order_push[u] <= 1'b1;
          order_entry[u].kind <= ORDER_MARKER;
          order_entry[u].flush_entry <= push_markers ? push_marker_entry : (rearm_markers ? rearm_markers_entry : again_markers_entry);
        end
      end
    end
  end

  // Offer the lowest entry whose markers are all done to the control stream
  assign request_queue = (!request_valid) ? first_request : '0;

  // Choose the request's fields by a tree of two-way selects, each taking its lower half when that is ready
  // A select of 24 one-hot terms left each entry's pick driving 64 gates at the end of the path. In the
  // tree the selects at the leaves come straight from the ready bits, and only the upper ones wait for
  // wider ORs. Node 1 is the root and node n has the children 2n and 2n + 1.
  always_comb begin
    for (int n = 0; n < OFFER_LEAVES; n++) begin
      offer[OFFER_LEAVES + n] = '0;
      if (n < ENTRIES) begin
        offer[OFFER_LEAVES + n].ready = request_ready[n];
        offer[OFFER_LEAVES + n].fallback = fallback[n];
        offer[OFFER_LEAVES + n].kind = kind[n];
        offer[OFFER_LEAVES + n].generation = generation[n];
        offer[OFFER_LEAVES + n].entry = 5'(n);
        offer[OFFER_LEAVES + n].key = key[n];
        offer[OFFER_LEAVES + n].vc_index = vc_index[n];
      end
    end
    for (int n = OFFER_LEAVES - 1; n >= 1; n--) begin
      offer[n] = offer[2 * n].ready ? offer[2 * n] : offer[2 * n + 1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_fallback <= 1'b0;
      request_kind <= 1'b0;
      request_generation <= '0;
      request_entry <= '0;
      request_key <= '0;
      request_vc_index <= '0;
    end else if (!request_valid) begin
      request_valid <= |request_ready;
      if (offer[1].ready) begin
        request_fallback <= offer[1].fallback;
        request_kind <= offer[1].kind;
        request_generation <= offer[1].generation;
        request_entry <= offer[1].entry;
        request_key <= offer[1].key;
        request_vc_index <= offer[1].vc_index;
      end
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  // Count responses that match no live request
  assign stale_response = response_valid && !(|response_accepted);

  // Tick every 1024 cycles for the flush timeout
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 10'd1;
    end
  end

  assign tick = &prescaler;

endmodule
