// Flush table entry

module flush_entry
  import sce_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clock,
  input  logic        reset_n,

  // Key match, registered one cycle ahead of the decision
  input  logic        compare_valid,
  input  logic [47:0] primary_key,
  input  logic        primary_kind,
  input  logic        primary_enable,
  input  logic [47:0] secondary_key,
  input  logic        secondary_kind,
  input  logic        skip_pending,
  input  logic [1:0]  compare_port,
  input  logic        compare_token,
  output logic        primary_match,
  output logic        secondary_match,
  output logic        primary_pick,
  output logic        secondary_pick,
  output logic        primary_other,
  output logic        secondary_other,
  output logic        primary_known,

  // Decision and release
  input  logic        allocate,
  input  logic        allocate_fallback,
  input  logic [47:0] allocate_key,
  input  logic        allocate_kind,
  input  logic [7:0]  allocate_vc_index,
  input  logic        allocate_owned,
  input  logic [1:0]  decision_port,
  input  logic        hold,
  input  logic [5:0]  descriptor,
  input  logic        rearm_set,
  input  logic        release_now,
  input  vc_entry_t   vc_capture,

  // Entries in use of each key kind, and the entry released in this cycle
  input  logic [FLUSH_ENTRIES-1:0] awaited_mac,
  input  logic [FLUSH_ENTRIES-1:0] awaited_ipv4,
  input  logic [FLUSH_ENTRIES-1:0] released,
  input  logic        markers_again_push,

  // Markers, request and response
  input  logic [UPLINKS-1:0] marker_done,
  input  logic [4:0]  marker_entry [UPLINKS],
  input  logic        request_queue,
  input  logic        request_sent,
  input  logic [4:0]  request_sent_entry,
  input  logic        response_valid,
  input  logic [4:0]  response_entry,
  input  logic [1:0]  response_generation,
  output logic        response_accepted,
  input  logic        tick,
  input  logic [7:0]  timeout_limit,

  // Entry fields
  output logic        valid,
  output logic        leaving,
  output logic        request_ready,
  output logic        await_load,
  output logic        markers_again_ready,
  output logic [1:0]  generation,
  output logic        kind,
  output logic [47:0] key,
  output logic        fallback,
  output logic [7:0]  vc_index,
  output vc_entry_t   vc,
  output logic        vc_pending,
  output logic        rearm,
  output logic        by_timeout,
  output logic [5:0]  count,
  output logic        count_full,
  output logic [5:0]  head,
  output logic [5:0]  tail
);

  typedef enum logic [1:0] {
    FREE = 2'd0,
    NEW = 2'd1,
    LIVE = 2'd2,
    LEAVING = 2'd3
  } entry_state_t;

  entry_state_t state;
  logic        owned;
  logic [1:0]  owner;
  logic        by_conflict;
  logic [UPLINKS-1:0] markers;
  logic [FLUSH_ENTRIES-1:0] awaited;
  logic        markers_again;
  logic        queued;
  logic [7:0]  ticks;
  logic [7:0]  next_ticks;
  logic        fill;
  logic        primary_now;
  logic        secondary_now;
  logic        owner_match;
  logic        primary_equal;
  logic        secondary_equal;
  logic        primary_pick_equal;
  logic        secondary_pick_equal;
  logic        primary_other_equal;
  logic        secondary_other_equal;
  logic        primary_known_equal;
  logic        other_now;
  logic        rearm_now;
  logic [UPLINKS-1:0] markers_arrived;
  logic        timed_out;

  // Match the keys of the next decision against this entry
  // The MAC-key match is registered without its enable, which comes late from the cache compare and is
  // applied once for all entries in the decision cycle.
  assign primary_now = primary_enable && kind == primary_kind && key == primary_key;
  assign secondary_now = kind == secondary_kind && key == secondary_key;

  // Split each match by the owner of the entry's VC, which a token ignores
  // The owner changes only at a decision, so the split made here still holds at the next decision. An entry
  // that a conflict allocated only keeps its own port's frames in order, so for other ports it is not there
  // until a re-arm makes it hold a lost path.
  assign owner_match = compare_token || !owned || owner == compare_port;
  assign other_now = !owner_match && !by_conflict;

  // Register each match twice, once for the decision and once for the field selects
  // The field selects load a match with about 30 gates. A copy of its own keeps that load and its wire off
  // the decision's path.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      primary_equal <= 1'b0;
      secondary_equal <= 1'b0;
      primary_pick_equal <= 1'b0;
      secondary_pick_equal <= 1'b0;
      primary_other_equal <= 1'b0;
      secondary_other_equal <= 1'b0;
      primary_known_equal <= 1'b0;
    end else if (compare_valid) begin
      primary_equal <= primary_now && owner_match;
      secondary_equal <= secondary_now && owner_match;
      primary_pick_equal <= primary_now && owner_match;
      secondary_pick_equal <= secondary_now && owner_match;
      primary_other_equal <= primary_now && other_now;
      secondary_other_equal <= secondary_now && other_now;
      primary_known_equal <= primary_now && (owner_match || other_now);
    end
  end

  // Drop an entry freed since then, and a pending MAC entry for a shortcut frame
  assign valid = state != FREE;
  assign primary_match = primary_equal && valid;
  assign secondary_match = secondary_equal && valid && !(skip_pending && vc_pending);
  assign primary_pick = primary_pick_equal && valid;
  assign secondary_pick = secondary_pick_equal && valid && !(skip_pending && vc_pending);
  assign primary_other = primary_other_equal && valid;
  assign secondary_other = secondary_other_equal && valid;
  assign primary_known = primary_known_equal && valid;

  assign leaving = state == LEAVING;
  assign count_full = &count;
  assign request_ready = state == NEW && markers == '0 && !queued && !await_load && awaited == '0 && !markers_again;

  // Ask for a second round of markers once every awaited entry is released and the first round has passed
  assign markers_again_ready = markers_again && awaited == '0 && markers == '0;

  // Clear a marker when it reaches its FIFO's head
  for (genvar u = 0; u < UPLINKS; u++) begin : uplink
    assign markers_arrived[u] = marker_done[u] && marker_entry[u] == 5'(INDEX);
  end

  // Accept a response to this entry's live request of the same generation
  assign response_accepted = response_valid && response_entry == 5'(INDEX) && (state == LIVE || state == LEAVING) && response_generation == generation;

  // Time out a live request on the ticks of 1024 cycles
  assign next_ticks = (&ticks) ? ticks : ticks + 8'd1;
  assign timed_out = tick && state == LIVE && timeout_limit != 8'h00 && next_ticks >= timeout_limit;

  assign rearm_now = rearm || rearm_set;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= FREE;
      generation <= '0;
      kind <= 1'b0;
      key <= '0;
      fallback <= 1'b0;
      vc_index <= '0;
      vc_pending <= 1'b0;
      owned <= 1'b0;
      owner <= '0;
      by_conflict <= 1'b0;
      rearm <= 1'b0;
      by_timeout <= 1'b0;
      count <= '0;
      head <= '0;
      tail <= '0;
      markers <= '0;
      queued <= 1'b0;
      ticks <= '0;
    end else if (allocate) begin
      state <= NEW;
      generation <= generation + 2'd1;
      kind <= allocate_kind;
      key <= allocate_key;
      fallback <= allocate_fallback;
      vc_index <= allocate_fallback ? 8'h00 : allocate_vc_index;
      vc_pending <= allocate_fallback;
      owned <= allocate_owned;
      owner <= decision_port;
      by_conflict <= allocate_owned;
      rearm <= 1'b0;
      by_timeout <= 1'b0;
      count <= allocate_fallback ? 6'd0 : 6'd1;
      head <= descriptor;
      tail <= descriptor;
      markers <= '1;
      queued <= 1'b0;
      ticks <= '0;
    end else if (release_now) begin
      state <= rearm_now ? NEW : FREE;
      generation <= rearm_now ? generation + 2'd1 : generation;
      fallback <= 1'b1;
      vc_index <= 8'h00;
      vc_pending <= 1'b1;
      by_conflict <= 1'b0;
      rearm <= 1'b0;
      by_timeout <= 1'b0;
      count <= '0;
      markers <= rearm_now ? '1 : '0;
      queued <= 1'b0;
      ticks <= '0;
    end else begin
      if (hold) begin
        count <= count + 6'd1;
        tail <= descriptor;
        vc_pending <= 1'b0;
      end
      if (hold && vc_pending) begin
        owned <= 1'b1;
        owner <= decision_port;
      end
      if (hold && count == 6'd0) begin
        head <= descriptor;
      end
      if (rearm_set) begin
        rearm <= 1'b1;
        by_conflict <= 1'b0;
      end
      markers <= (markers & ~markers_arrived) | {UPLINKS{markers_again_push}};
      if (request_queue) begin
        queued <= 1'b1;
      end
      if (request_sent && request_sent_entry == 5'(INDEX)) begin
        state <= LIVE;
        queued <= 1'b0;
        ticks <= '0;
      end else if (response_accepted && state == LIVE) begin
        state <= LEAVING;
        by_timeout <= 1'b0;
      end else if (tick && state == LIVE) begin
        ticks <= next_ticks;
        if (timed_out) begin
          state <= LEAVING;
          by_timeout <= 1'b1;
        end
      end
    end
  end

  // Wait for the entries of the other key kind that are in use when this entry is allocated or re-armed
  // A port's frames to one IPv4 destination can be held under its IPv4-keyed entry and under its DMAC's
  // entry, and are never held under two entries of one kind. The set is loaded in the cycle after the
  // allocation or re-arm, which is never a release cycle. An IPv4-keyed entry leaves out a MAC-keyed
  // entry loaded in the same cycle, which waits for it instead. Each awaited entry drops out at its next
  // release, and the entry then needs markers behind the frames that it released.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      await_load <= 1'b0;
      awaited <= '0;
      markers_again <= 1'b0;
    end else if (allocate) begin
      await_load <= 1'b1;
      awaited <= '0;
      markers_again <= 1'b0;
    end else if (release_now) begin
      await_load <= rearm_now;
      awaited <= '0;
      markers_again <= 1'b0;
    end else if (await_load) begin
      await_load <= 1'b0;
      awaited <= kind ? awaited_mac : awaited_ipv4;
    end else begin
      awaited <= awaited & ~released;
      if (|(awaited & released)) begin
        markers_again <= 1'b1;
      end else if (markers_again_push) begin
        markers_again <= 1'b0;
      end
    end
  end

  // Copy the VC table's output in the cycle after a switch or the first hold of a pending entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill <= 1'b0;
    end else begin
      fill <= (allocate && !allocate_fallback) || (hold && vc_pending && !release_now);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vc <= '0;
    end else if (fill) begin
      vc <= vc_capture;
    end
  end

endmodule
