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

  // Frame or token at the decision stage
  input  logic        result_valid,
  input  logic        result_token,
  input  logic [3:0]  result_processor,
  input  logic        result_path_new,
  input  logic [7:0]  result_vc_index,
  input  logic [47:0] result_key,
  input  logic        result_kind,
  input  logic        result_evict,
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

  // Entry fields
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] request_ready;
  logic [ENTRIES-1:0] primary_match;
  logic [ENTRIES-1:0] secondary_match;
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

  // Decision
  logic [ENTRIES-1:0] hold_match;
  logic [ENTRIES-1:0] entry_hold;
  logic [ENTRIES-1:0] first_free;
  logic        primary_hit;
  logic        secondary_hit;
  logic        matched;
  logic        frame;
  logic        token;
  logic        frame_hold;
  logic        frame_switch;
  logic        frame_forward;
  logic        switch_wanted;
  logic        fallback_wanted;
  logic        rearm_wanted;
  logic        park_wanted;
  logic        need_entry;
  logic        free_exists;
  logic        order_blocked;
  logic        stall;
  logic [4:0]  free_index;
  logic [4:0]  primary_index;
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

  // Requests and timeout ticks
  logic [ENTRIES-1:0] first_request;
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
      .secondary_enable(secondary_enable),
      .secondary_skip_pending(secondary_skip_pending),
      .primary_match(primary_match[e]),
      .secondary_match(secondary_match[e]),
      .allocate(allocate[e]),
      .allocate_fallback(token),
      .allocate_key(result_key),
      .allocate_kind(result_kind),
      .allocate_vc_index(result_vc_index),
      .hold(hold[e]),
      .descriptor(descriptor_free),
      .rearm_set(rearm_set[e]),
      .release_now(release_now[e]),
      .vc_capture(vc_capture),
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

    assign held_valid[e] = valid[e];
    assign held_generation[e] = generation[e];
    assign held_count[e] = count[e];

  end

  // Pick the lowest free, leaving and requesting entries
  always_comb begin
    logic found_free;
    logic found_leaving;
    logic found_request;
    found_free = 1'b0;
    found_leaving = 1'b0;
    found_request = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_free[e] = !valid[e] && !found_free;
      first_leaving[e] = leaving[e] && !found_leaving;
      first_request[e] = request_ready[e] && !found_request;
      found_free = found_free || !valid[e];
      found_leaving = found_leaving || leaving[e];
      found_request = found_request || request_ready[e];
    end
  end

  assign free_exists = !(&valid);

  // Hold on the IPv4-key match first, else on the MAC-key match
  assign primary_hit = |primary_match;
  assign secondary_hit = |secondary_match;
  assign matched = primary_hit || secondary_hit;
  assign hold_match = primary_hit ? primary_match : secondary_match;

  // Gather the fields of the entry that the frame would join
  always_comb begin
    held_vc = '0;
    held_pending = 1'b0;
    held_tail = '0;
    held_empty = 1'b0;
    primary_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hold_match[e]) begin
        held_vc = held_vc | vc[e];
        held_pending = held_pending | vc_pending[e];
        held_tail = held_tail | tail[e];
        held_empty = held_empty | (count[e] == 6'd0);
      end
      if (primary_match[e]) begin
        primary_index = primary_index | 5'(e);
      end
    end
  end

  // Decide per entry whether it takes one more frame
  assign entry_hold = hold_match & ~count_full;

  // Choose the frame's action
  assign frame = result_valid && !result_token;
  assign token = result_valid && result_token;
  assign switch_wanted = !matched && result_path_new;
  assign frame_hold = (|entry_hold) && descriptor_available;
  assign frame_switch = switch_wanted && descriptor_available;
  assign frame_forward = !matched && !result_path_new;

  // Choose the token's action
  assign park_wanted = primary_hit;
  assign fallback_wanted = !primary_hit && result_evict && !secondary_hit;
  assign rearm_wanted = !primary_hit && result_evict && secondary_hit;

  // Stall while any order FIFO is nearly full, or until an entry is free
  assign need_entry = token ? fallback_wanted : frame_switch;
  assign order_blocked = |order_almost_full;
  assign stall = order_blocked || (need_entry && !free_exists);
  assign decision_advance = phase && result_valid && !stall;
  assign decision_switch = frame_switch;
  assign decision_park = park_wanted;

  assign allocate = (decision_advance && need_entry) ? first_free : '0;
  assign hold = (decision_advance && frame && descriptor_available) ? entry_hold : '0;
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

  // Report a parked install with the entry it waits for
  assign token_park = decision_advance && token && park_wanted;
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
      push_markers <= decision_advance && need_entry;
      push_marker_entry <= free_index;
    end
  end

  // Release the lowest leaving entry in a decision cycle, unless markers of a re-arm go out then
  assign release_fire = phase && (|leaving) && !order_blocked && !rearm_markers;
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
  assign leaving_hold = decision_advance && frame && descriptor_available && (primary_hit ? (|(primary_match & first_leaving & ~count_full)) : (|(secondary_match & first_leaving & ~count_full)));
  assign release_count = leaving_hold ? leaving_count_next : leaving_count;
  assign release_head = (leaving_count == 6'd0) ? descriptor_free : leaving_head;

  // Delay the release by one cycle when that frame also gives the entry its VC
  assign release_deferred = leaving_pending && leaving_hold;
  assign release_push = release_fire && release_count != 6'd0 && !release_deferred;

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
        if (push_markers || rearm_markers) begin
          order_push[u] <= 1'b1;
          order_entry[u].kind <= ORDER_MARKER;
          order_entry[u].flush_entry <= push_markers ? push_marker_entry : rearm_markers_entry;
        end
      end
    end
  end

  // Offer the lowest entry whose markers are all done to the control stream
  assign request_queue = (!request_valid) ? first_request : '0;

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
      for (int e = 0; e < ENTRIES; e++) begin
        if (first_request[e]) begin
          request_fallback <= fallback[e];
          request_kind <= kind[e];
          request_generation <= generation[e];
          request_entry <= 5'(e);
          request_key <= key[e];
          request_vc_index <= vc_index[e];
        end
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
