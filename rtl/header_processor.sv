// Header processor

module header_processor
  import sce_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,

  // Words from the dispatcher
  input  logic            word_valid,
  input  logic            word_start,
  input  logic            word_eop,
  input  logic            word_error,
  input  logic [3:0]      word_bytes,
  input  logic [63:0]     word_data,
  input  logic [1:0]      word_port,
  input  logic            word_expected,
  output logic [1:0]      credit_return,
  output logic            frame_done,
  output logic            request_busy,

  // Lookup and decision
  output logic            lookup_request_valid,
  output lookup_request_t lookup_request,
  input  logic            lookup_request_ready,
  input  logic            decision_valid,
  input  decision_t       decision,

  // Output register to the egress schedulers and hold-buffer banks
  output logic [63:0]     out_data,
  output logic            out_sop,
  output logic            out_eop,
  output logic            out_error,
  output logic [2:0]      out_empty,
  output logic [5:0]      out_descriptor,
  output logic [3:0]      out_to_egress,
  output logic [3:0]      out_to_bank,
  input  logic [3:0]      egress_take,
  input  logic [3:0]      bank_take
);

  localparam logic [1:0] STAGE_FIRST = 2'd0;
  localparam logic [1:0] STAGE_MIDDLE = 2'd1;
  localparam logic [1:0] STAGE_EXTRA = 2'd2;
  localparam logic [63:0] LLC_SNAP = 64'hAAAA_0300_0000_0800;

  // Next of three frame slots
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  logic        gated_clock;
  logic        busy;

  // Input register
  logic        in_valid;
  logic        in_start;
  logic        in_eop;
  logic        in_error;
  logic [3:0]  in_bytes;
  logic [63:0] in_data;
  logic [1:0]  in_port;

  // Ring
  logic [63:0] ring [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_after;
  logic [4:0]  occupancy;
  logic [63:0] ring_word;
  logic [15:0] ring_after_low;

  // Frame slots
  logic [2:0]  slot_occupied;
  logic [2:0]  slot_parsed;
  logic [2:0]  slot_requested;
  logic [2:0]  slot_decided;
  logic [2:0]  slot_ended;
  logic [2:0]  slot_occupied_next;
  logic [2:0]  slot_started;
  logic [2:0]  slot_parsed_next;
  logic [2:0]  slot_requested_next;
  logic [2:0]  slot_decided_next;
  logic [2:0]  slot_ended_next;
  logic [1:0]  slot_port [3];
  logic [47:0] slot_dmac [3];
  logic        slot_group [3];
  logic        slot_ipv4 [3];
  logic [31:0] slot_destination [3];
  logic [7:0]  slot_learp_index [3];
  logic [7:0]  slot_shortcut_index [3];
  action_t     slot_action [3];
  logic [5:0]  slot_descriptor [3];
  logic        slot_routed [3];
  logic [15:0] slot_lec_id [3];
  logic [1:0]  slot_uplink [3];
  logic [3:0]  slot_end_address [3];
  logic [3:0]  slot_end_bytes [3];
  logic        slot_error [3];
  logic [1:0]  receive_slot;
  logic [1:0]  request_slot;
  logic [1:0]  decision_slot;
  logic [1:0]  output_slot;

  // Parsing
  logic [2:0]  word_count;
  logic [2:0]  word_index;
  logic        parse_done;
  logic [7:0]  learp_index;
  logic [7:0]  shortcut_index;
  logic        ethertype_ipv4;

  // Lookup
  logic        decision_hit;
  logic        request_accepted;
  logic [1:0]  awaiting;
  logic [1:0]  awaiting_next;
  logic [1:0]  request_slot_next;
  logic        unrequested_next;

  // Output
  logic [1:0]  output_stage;
  logic [15:0] previous_low;
  logic        out_valid;
  logic        take;
  logic        advance;
  logic        decision_known;
  logic        decision_stored;
  action_t     frame_action;
  logic        frame_routed;
  logic [15:0] frame_lec_id;
  logic [1:0]  frame_uplink;
  logic [5:0]  frame_descriptor;
  logic        last_here;
  logic        last_after;
  logic [3:0]  end_bytes;
  logic        short_tail;
  logic        step_ready;
  logic        ready_to_produce;
  logic        produce;
  logic        discard;
  logic        done;
  logic        done_on_advance;
  logic        done_on_stall;
  logic [1:0]  step_freed;
  logic [1:0]  freed;
  logic [1:0]  freed_on_advance;
  logic [1:0]  freed_on_stall;
  logic [3:0]  read_pointer_next;
  logic [4:0]  occupancy_next;
  logic [4:0]  occupancy_written;
  logic [63:0] next_data;
  logic [15:0] next_low;
  logic        next_eop;
  logic [2:0]  next_empty;
  logic [1:0]  next_stage;

  // Gate the clock while idle
  assign busy = in_valid | (|slot_occupied) | out_valid | (|credit_return) | frame_done | word_expected;

  clock_gate gate (
    .clock(clock),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // Register the crossbar input
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_eop <= 1'b0;
      in_error <= 1'b0;
      in_bytes <= 4'd0;
      in_data <= 64'd0;
      in_port <= 2'd0;
    end else begin
      in_valid <= word_valid;
      in_start <= word_start;
      in_eop <= word_eop;
      in_error <= word_error;
      in_bytes <= word_bytes;
      in_data <= word_data;
      in_port <= word_port;
    end
  end

  // Write the ring
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        ring[entry] <= 64'd0;
      end
      write_pointer <= 4'd0;
    end else if (in_valid) begin
      ring[write_pointer] <= in_data;
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // Parse the first five words
  assign word_index = in_start ? 3'd0 : word_count;
  assign parse_done = in_valid & ((word_index == 3'd4) | (in_eop & (word_index < 3'd4)));
  assign ethertype_ipv4 = (in_data[31:16] == 16'h0800) & (in_data[15:12] == 4'h4);

  crc16_hash #(.BYTES(6)) learp_hash (
    .key(in_data[63:16]),
    .index(learp_index)
  );

  crc16_hash #(.BYTES(4)) shortcut_hash (
    .key({slot_destination[receive_slot][31:16], in_data[63:48]}),
    .index(shortcut_index)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= 3'd0;
      receive_slot <= 2'd0;
    end else if (in_valid) begin
      word_count <= word_index == 3'd5 ? 3'd5 : word_index + 3'd1;
      if (in_eop) begin
        receive_slot <= next_slot(receive_slot);
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_port[slot] <= 2'd0;
        slot_dmac[slot] <= 48'd0;
        slot_group[slot] <= 1'b0;
        slot_ipv4[slot] <= 1'b0;
        slot_destination[slot] <= 32'd0;
        slot_learp_index[slot] <= 8'd0;
        slot_shortcut_index[slot] <= 8'd0;
        slot_end_address[slot] <= 4'd0;
        slot_end_bytes[slot] <= 4'd0;
        slot_error[slot] <= 1'b0;
      end
    end else if (in_valid) begin
      if (word_index == 3'd0) begin
        slot_port[receive_slot] <= in_port;
        slot_dmac[receive_slot] <= in_data[63:16];
        slot_group[receive_slot] <= in_data[56];
        slot_learp_index[receive_slot] <= learp_index;
        slot_ipv4[receive_slot] <= 1'b0;
      end else if (word_index == 3'd1) begin
        slot_ipv4[receive_slot] <= ethertype_ipv4 & ~in_eop;
      end else if (in_eop & ((word_index < 3'd4) | ((word_index == 3'd4) & (in_bytes == 4'd0)))) begin
        slot_ipv4[receive_slot] <= 1'b0;
      end
      if (word_index == 3'd3) begin
        slot_destination[receive_slot][31:16] <= in_data[15:0];
      end
      if (word_index == 3'd4) begin
        slot_destination[receive_slot][15:0] <= in_data[63:48];
        slot_shortcut_index[receive_slot] <= shortcut_index;
      end
      if (in_eop) begin
        slot_end_address[receive_slot] <= write_pointer;
        slot_end_bytes[receive_slot] <= in_bytes;
        slot_error[receive_slot] <= in_error;
      end
    end
  end

  // Request lookups in frame order, at most two awaiting decisions
  assign lookup_request.port = slot_port[request_slot];
  assign lookup_request.dmac = slot_dmac[request_slot];
  assign lookup_request.group_address = slot_group[request_slot];
  assign lookup_request.ipv4 = slot_ipv4[request_slot];
  assign lookup_request.ipv4_destination = slot_destination[request_slot];
  assign lookup_request.learp_index = slot_learp_index[request_slot];
  assign lookup_request.shortcut_index = slot_shortcut_index[request_slot];

  assign decision_hit = decision_valid & (decision.processor == 4'(INDEX));
  assign request_accepted = lookup_request_valid & lookup_request_ready;
  assign awaiting_next = awaiting + 2'(request_accepted) - 2'(decision_hit);
  assign request_slot_next = request_accepted ? next_slot(request_slot) : request_slot;

  always_comb begin
    slot_occupied_next = slot_occupied;
    slot_parsed_next = slot_parsed;
    slot_requested_next = slot_requested;
    slot_decided_next = slot_decided;
    slot_ended_next = slot_ended;
    if (in_valid & in_start) begin
      slot_occupied_next[receive_slot] = 1'b1;
      slot_requested_next[receive_slot] = 1'b0;
      slot_decided_next[receive_slot] = 1'b0;
      slot_parsed_next[receive_slot] = 1'b0;
      slot_ended_next[receive_slot] = 1'b0;
    end
    if (parse_done) begin
      slot_parsed_next[receive_slot] = 1'b1;
    end
    if (in_valid & in_eop) begin
      slot_ended_next[receive_slot] = 1'b1;
    end
    if (request_accepted) begin
      slot_requested_next[request_slot] = 1'b1;
    end
    if (decision_hit) begin
      slot_decided_next[decision_slot] = 1'b1;
    end
    slot_started = slot_occupied_next;
    if (done) begin
      slot_occupied_next[output_slot] = 1'b0;
    end
  end

  // Refuse new frames until a new frame could be requested at its word 4
  // A frame taken behind an unrequested frame or two undecided ones would request late, after a later
  // frame of its port on another processor, and the lookup queue would serve that one first.
  assign unrequested_next = |(slot_occupied_next & ~slot_requested_next);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_occupied <= 3'd0;
      slot_parsed <= 3'd0;
      slot_requested <= 3'd0;
      slot_decided <= 3'd0;
      slot_ended <= 3'd0;
      request_slot <= 2'd0;
      decision_slot <= 2'd0;
      awaiting <= 2'd0;
      lookup_request_valid <= 1'b0;
      request_busy <= 1'b0;
    end else begin
      slot_occupied <= slot_occupied_next;
      slot_parsed <= slot_parsed_next;
      slot_requested <= slot_requested_next;
      slot_decided <= slot_decided_next;
      slot_ended <= slot_ended_next;
      request_slot <= request_slot_next;
      awaiting <= awaiting_next;
      lookup_request_valid <= slot_started[request_slot_next] & slot_parsed_next[request_slot_next] & ~slot_requested_next[request_slot_next] & (awaiting_next != 2'd2);
      request_busy <= (word_valid & word_start) | unrequested_next | (awaiting_next == 2'd2);
      if (decision_hit) begin
        decision_slot <= next_slot(decision_slot);
      end
    end
  end

  // Keep each frame's decision
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_action[slot] <= ACTION_DROP;
        slot_descriptor[slot] <= 6'd0;
        slot_routed[slot] <= 1'b0;
        slot_lec_id[slot] <= 16'd0;
        slot_uplink[slot] <= 2'd0;
      end
    end else if (decision_hit) begin
      slot_action[decision_slot] <= decision.action;
      slot_descriptor[decision_slot] <= decision.descriptor;
      slot_routed[decision_slot] <= decision.vc.encapsulation[0];
      slot_lec_id[decision_slot] <= decision.vc.lec_id;
      slot_uplink[decision_slot] <= decision.vc.uplink;
    end
  end

  // Use the oldest frame's decision, straight from the broadcast in the cycle it arrives
  assign decision_stored = slot_decided[output_slot];
  assign decision_known = slot_occupied[output_slot] & (decision_stored | decision_hit);
  assign frame_action = decision_stored ? slot_action[output_slot] : decision.action;
  assign frame_routed = decision_stored ? slot_routed[output_slot] : decision.vc.encapsulation[0];
  assign frame_lec_id = decision_stored ? slot_lec_id[output_slot] : decision.vc.lec_id;
  assign frame_uplink = decision_stored ? slot_uplink[output_slot] : decision.vc.uplink;
  assign frame_descriptor = decision_stored ? slot_descriptor[output_slot] : decision.descriptor;

  // Read the ring at the oldest word
  assign read_pointer_after = read_pointer + 4'd1;
  assign ring_word = ring[read_pointer];
  assign ring_after_low = ring[read_pointer_after][15:0];
  assign last_here = slot_ended[output_slot] & (slot_end_address[output_slot] == read_pointer);
  assign last_after = slot_ended[output_slot] & (slot_end_address[output_slot] == read_pointer_after);
  assign end_bytes = slot_end_bytes[output_slot];
  assign short_tail = end_bytes < 4'd7;

  // Hand the output word over
  assign out_valid = |out_to_egress | |out_to_bank;
  assign take = |(out_to_egress & egress_take) | |(out_to_bank & bank_take);
  assign advance = ~out_valid | take;

  // Rebuild the header and shift the frame by two bytes
  // Both encapsulations leave the frame two bytes off its word boundary. The LEC ID goes in front of
  // the MAC header, or the LLC/SNAP word replaces the 14-byte MAC header, so only the first and the
  // last output words differ from a fixed shift.
  always_comb begin
    step_ready = 1'b0;
    next_data = {previous_low, ring_word[63:16]};
    next_low = ring_word[15:0];
    next_eop = 1'b0;
    next_empty = 3'd0;
    next_stage = STAGE_MIDDLE;
    step_freed = 2'd0;
    case (output_stage)
      STAGE_FIRST: begin
        if (!frame_routed) begin
          step_ready = occupancy != 5'd0;
          next_data = {frame_lec_id, ring_word[63:16]};
          step_freed = 2'd1;
          if (last_here) begin
            next_eop = short_tail;
            next_empty = short_tail ? 3'(4'd6 - end_bytes) : 3'd0;
            next_stage = short_tail ? STAGE_FIRST : STAGE_EXTRA;
          end
        end else if (last_here) begin
          step_ready = 1'b1;
          next_data = LLC_SNAP;
          step_freed = 2'd1;
          next_eop = 1'b1;
          next_stage = STAGE_FIRST;
        end else begin
          step_ready = occupancy > 5'd1;
          next_data = LLC_SNAP;
          next_low = ring_after_low;
          step_freed = 2'd2;
          if (last_after) begin
            next_eop = short_tail;
            next_stage = short_tail ? STAGE_FIRST : STAGE_EXTRA;
          end
        end
      end
      STAGE_MIDDLE: begin
        step_ready = occupancy != 5'd0;
        step_freed = 2'd1;
        if (last_here) begin
          next_eop = short_tail;
          next_empty = short_tail ? 3'(4'd6 - end_bytes) : 3'd0;
          next_stage = short_tail ? STAGE_FIRST : STAGE_EXTRA;
        end
      end
      default: begin
        step_ready = 1'b1;
        next_data = {previous_low, 48'd0};
        next_eop = 1'b1;
        next_empty = 3'(4'd14 - end_bytes);
        next_stage = STAGE_FIRST;
      end
    endcase
    ready_to_produce = decision_known & (frame_action != ACTION_DROP) & step_ready;
    discard = decision_known & (frame_action == ACTION_DROP) & (occupancy != 5'd0);
  end

  // Settle both outcomes before the late take selects one
  // The take comes from an egress scheduler or bank across the die, so it only steers the last mux.
  assign produce = ready_to_produce & advance;
  assign freed_on_stall = {1'b0, discard};
  assign freed_on_advance = ready_to_produce ? step_freed : freed_on_stall;
  assign done_on_stall = discard & last_here;
  assign done_on_advance = ready_to_produce ? next_eop : done_on_stall;
  assign freed = advance ? freed_on_advance : freed_on_stall;
  assign done = advance ? done_on_advance : done_on_stall;

  // Count the ring words ahead of the late choice, which then picks one of three sums
  assign occupancy_written = occupancy + 5'(in_valid);

  always_comb begin
    case (freed)
      2'd1: begin
        read_pointer_next = read_pointer + 4'd1;
        occupancy_next = occupancy_written - 5'd1;
      end
      2'd2: begin
        read_pointer_next = read_pointer + 4'd2;
        occupancy_next = occupancy_written - 5'd2;
      end
      default: begin
        read_pointer_next = read_pointer;
        occupancy_next = occupancy_written;
      end
    endcase
  end

  // Advance the ring and the output stage
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= 4'd0;
      occupancy <= 5'd0;
      output_stage <= STAGE_FIRST;
      output_slot <= 2'd0;
      previous_low <= 16'd0;
      credit_return <= 2'd0;
      frame_done <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      occupancy <= occupancy_next;
      credit_return <= freed;
      frame_done <= done;
      if (produce) begin
        output_stage <= next_stage;
        previous_low <= next_low;
      end
      if (done) begin
        output_slot <= next_slot(output_slot);
      end
    end
  end

  // Load the output register
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= 64'd0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_error <= 1'b0;
      out_empty <= 3'd0;
      out_descriptor <= 6'd0;
      out_to_egress <= 4'd0;
      out_to_bank <= 4'd0;
    end else if (produce) begin
      out_data <= next_data;
      out_sop <= output_stage == STAGE_FIRST;
      out_eop <= next_eop;
      out_error <= next_eop & slot_error[output_slot];
      out_empty <= next_empty;
      out_descriptor <= frame_descriptor;
      out_to_egress <= frame_action == ACTION_FORWARD ? 4'(1) << frame_uplink : 4'd0;
      out_to_bank <= frame_action == ACTION_HOLD ? 4'(1) << frame_uplink : 4'd0;
    end else if (advance) begin
      out_to_egress <= 4'd0;
      out_to_bank <= 4'd0;
    end
  end

endmodule
