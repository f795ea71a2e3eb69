// Lookup engine

module lookup_engine
  import sce_pkg::*;
#(
  parameter int PROCESSORS = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Requests from the header processors
  input  logic [PROCESSORS-1:0] lookup_request_valid,
  input  lookup_request_t       lookup_request [PROCESSORS],
  output logic [PROCESSORS-1:0] lookup_request_ready,

  // Configuration
  input  logic [7:0]            bus_vc [PORTS],
  input  logic [15:0]           flow_threshold,

  // Post-reset clear and slot phase
  input  logic                  clear,
  input  logic [7:0]            clear_index,
  output logic                  phase,

  // Table write token from the control unit
  input  logic                  token_valid,
  input  logic                  token_vc_write,
  input  logic                  token_install,
  input  logic                  token_shortcut,
  input  logic [1:0]            token_way,
  input  logic [7:0]            token_index,
  input  logic [47:0]           token_key,
  input  logic [7:0]            token_vc_index,
  input  logic [5:0]            token_age,
  input  vc_entry_t             token_vc,
  output logic                  token_accept,
  output logic                  token_written,

  // Flow detection
  input  logic                  flow_ready,
  output logic                  flow_detected,
  output logic [31:0]           flow_destination,

  // Keys for the flush-table match, one cycle ahead of the decision
  output logic                  compare_valid,
  output logic [47:0]           primary_key,
  output logic                  primary_kind,
  output logic                  primary_enable,
  output logic [47:0]           secondary_key,
  output logic                  secondary_kind,
  output logic                  secondary_enable,
  output logic                  secondary_skip_pending,
  output logic [1:0]            compare_port,
  output logic                  compare_token,

  // Result at the decision stage
  output logic                  result_valid,
  output logic                  result_token,
  output logic [3:0]            result_processor,
  output logic [1:0]            result_port,
  output logic                  result_path_new,
  output logic [7:0]            result_vc_index,
  output logic [47:0]           result_key,
  output logic                  result_kind,
  output logic                  result_evict,
  output logic [31:0]           result_destination,
  input  logic                  decision_advance,
  input  logic                  decision_switch,
  input  logic                  decision_park,

  // VC table output, one cycle after the decision
  output vc_entry_t             vc_capture
);

  localparam logic [63:0] LEARP_PATH_NEW_MASK = 64'h0000_0000_0000_0001;
  localparam logic [63:0] SHORTCUT_PATH_NEW_MASK = 64'h0000_0000_0000_0028;
  localparam logic [63:0] SHORTCUT_COUNT_MASK = 64'h0000_0000_00FF_FF10;

  // Request queue
  logic [1:0]            queue_valid;
  logic [1:0]            queue_token;
  logic [3:0]            queue_processor [2];
  lookup_request_t       queue_request [2];
  logic                  queue_room;
  logic                  request_accept;
  logic                  entry_accept;
  logic [3:0]            accepted_processor;
  lookup_request_t       accepted_request;
  logic [PROCESSORS-1:0] accepted;

  // Request age
  logic [PROCESSORS-1:0] request_pending;
  logic [PROCESSORS-1:0] request_arriving;
  logic [PROCESSORS-1:0] older_than [PROCESSORS];
  logic [PROCESSORS-1:0] request_oldest;
  logic [PROCESSORS-1:0] oldest_ready;
  logic                  request_waiting;

  // Read stage
  logic                  read_now;
  logic                  head_unicast_ipv4;
  logic                  learp_read;
  logic                  shortcut_read;
  logic [7:0]            learp_read_index;
  logic [7:0]            shortcut_read_index;
  logic                  a_valid;
  logic                  a_token;
  logic [3:0]            a_processor;
  lookup_request_t       a_request;
  logic [47:0]           a_primary_key;
  logic                  a_primary_kind;
  logic                  a_primary_enable;
  logic [47:0]           a_dmac;

  // Capture clock
  logic                  capture_enable;
  logic                  capture_clock;

  // Compare stage
  logic                  compare_now;
  logic [7:0]            learp_compare_index;
  logic [7:0]            shortcut_compare_index;
  logic [63:0]           learp_data [4];
  logic [63:0]           shortcut_data [2];
  logic [3:0]            learp_hit;
  logic [3:0]            learp_select;
  logic                  learp_found;
  logic [1:0]            shortcut_resolved_hit;
  logic [1:0]            shortcut_counting_hit;
  logic [1:0]            shortcut_free;
  logic [1:0]            shortcut_select;
  logic [1:0]            counting_select;
  logic                  ipv4_unicast;
  logic                  use_shortcut;
  logic                  use_learp;
  logic                  use_bus;
  logic [7:0]            chosen_vc_index;
  logic                  chosen_path_new;
  logic                  chosen_replaced;
  logic [31:0]           compare_destination;
  logic                  token_replaced;
  logic [1:0]            chosen_learp_way;
  logic                  count_hit;
  logic                  counting_way;
  logic [15:0]           old_count;
  logic                  old_requested;
  logic                  old_live;
  logic [47:0]           old_key;
  logic                  evict;

  // Decision stage
  logic                  b_valid;
  logic                  b_token;
  logic                  b_vc_write;
  logic [3:0]            b_processor;
  logic [1:0]            b_port;
  logic                  b_path_new;
  logic [7:0]            b_vc_index;
  logic [47:0]           b_key;
  logic                  b_kind;
  logic                  b_evict;
  logic                  b_learp_clear;
  logic [1:0]            b_learp_way;
  logic [7:0]            b_learp_index;
  logic                  b_shortcut_clear;
  logic                  b_shortcut_count;
  logic                  b_shortcut_allocate;
  logic                  b_shortcut_way;
  logic [7:0]            b_shortcut_index;
  logic [15:0]           b_old_count;
  logic [15:0]           new_count;
  logic                  b_old_requested;
  logic                  b_replaced;
  logic [31:0]           b_destination;
  logic                  counting_on;
  logic                  flow_wanted;
  logic                  flow_granted;
  logic                  frame_decided;
  logic                  token_decided;
  logic                  cache_token_decided;

  // Table writes
  logic                  learp_write;
  logic [1:0]            learp_write_way;
  logic [7:0]            learp_write_index;
  logic [63:0]           learp_write_data;
  logic                  shortcut_write;
  logic                  shortcut_write_way;
  logic [7:0]            shortcut_write_index;
  logic [63:0]           shortcut_write_data;
  logic                  shortcut_write_full;
  logic                  shortcut_write_count;
  logic [63:0]           learp_token_data;
  logic [63:0]           shortcut_token_data;
  logic [63:0]           counting_data;
  logic                  token_write_pending;

  // VC table
  logic                  vc_read;
  logic                  vc_token_write;
  logic                  vc_enable;
  logic [7:0]            vc_address;
  logic [47:0]           vc_read_data;

  // Alternate read and write slots
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Read when the compare stage will be free, on even cycles only
  assign read_now = !phase && queue_valid[0] && (!a_valid || !b_valid);
  assign compare_now = !phase && a_valid && !b_valid;

  // Accept one entry a cycle, the token first, then the oldest request
  // Waiting requests go in the order in which they became valid, so a lower processor cannot overtake
  // an older request after a stall. Only with none waiting does the lowest new request go straight in.
  assign queue_room = !queue_valid[1] || read_now;
  assign token_accept = token_valid && queue_room;
  assign request_waiting = |request_pending;
  assign oldest_ready = (!token_valid && queue_room) ? request_oldest : '0;

  always_comb begin
    logic lower_valid;
    lower_valid = token_valid || !queue_room || request_waiting;
    for (int h = 0; h < PROCESSORS; h++) begin
      lookup_request_ready[h] = !lower_valid || oldest_ready[h];
      lower_valid = lower_valid || lookup_request_valid[h];
    end
  end

  assign accepted = lookup_request_valid & lookup_request_ready;
  assign request_accept = |accepted;
  assign entry_accept = token_accept || request_accept;

  // Mark requests that wait from one cycle to the next
  assign request_arriving = lookup_request_valid & ~request_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_pending <= '0;
    end else begin
      request_pending <= (request_pending | lookup_request_valid) & ~accepted;
    end
  end

  // Keep one age bit for each pair of processors
  // A new request is younger than every waiting one, and of two new in one cycle the lower processor's
  // is older.
  for (genvar i = 0; i < PROCESSORS; i++) begin : age_row
    assign older_than[i][i] = 1'b1;
    for (genvar j = i + 1; j < PROCESSORS; j++) begin : age_pair
      logic first_older;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          first_older <= 1'b0;
        end else if (request_arriving[i] || request_arriving[j]) begin
          first_older <= request_arriving[i] ? (request_arriving[j] || !request_pending[j]) : request_pending[i];
        end
      end

      assign older_than[i][j] = first_older;
      assign older_than[j][i] = !first_older;
    end
  end

  // Find the oldest waiting request
  always_comb begin
    for (int h = 0; h < PROCESSORS; h++) begin
      request_oldest[h] = request_pending[h] && (&(older_than[h] | ~request_pending));
    end
  end

  // Select the accepted request
  always_comb begin
    accepted_processor = '0;
    accepted_request = '0;
    for (int h = 0; h < PROCESSORS; h++) begin
      if (accepted[h]) begin
        accepted_processor = accepted_processor | 4'(h);
        accepted_request = accepted_request | lookup_request[h];
      end
    end
  end

  // Shift the queue on a read and append behind the last entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_token <= '0;
      queue_processor[0] <= '0;
      queue_processor[1] <= '0;
      queue_request[0] <= '0;
      queue_request[1] <= '0;
    end else begin
      if (read_now) begin
        queue_valid[0] <= queue_valid[1] || entry_accept;
        queue_valid[1] <= queue_valid[1] && entry_accept;
        queue_token[0] <= queue_valid[1] ? queue_token[1] : token_accept;
        queue_processor[0] <= queue_valid[1] ? queue_processor[1] : accepted_processor;
        queue_request[0] <= queue_valid[1] ? queue_request[1] : accepted_request;
        if (queue_valid[1]) begin
          queue_token[1] <= token_accept;
          queue_processor[1] <= accepted_processor;
          queue_request[1] <= accepted_request;
        end
      end else if (entry_accept) begin
        if (queue_valid[0]) begin
          queue_valid[1] <= 1'b1;
          queue_token[1] <= token_accept;
          queue_processor[1] <= accepted_processor;
          queue_request[1] <= accepted_request;
        end else begin
          queue_valid[0] <= 1'b1;
          queue_token[0] <= token_accept;
          queue_processor[0] <= accepted_processor;
          queue_request[0] <= accepted_request;
        end
      end
    end
  end

  // Read only the tables that the entry needs
  assign head_unicast_ipv4 = queue_request[0].ipv4 && !queue_request[0].group_address;
  assign learp_read = read_now && (queue_token[0] ? (!token_vc_write && !token_shortcut) : 1'b1);
  assign shortcut_read = read_now && (queue_token[0] ? (!token_vc_write && token_shortcut) : head_unicast_ipv4);
  assign learp_read_index = queue_token[0] ? token_index : queue_request[0].learp_index;
  assign shortcut_read_index = queue_token[0] ? token_index : queue_request[0].shortcut_index;

  // Hold the entry from its read to its compare
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_token <= 1'b0;
      a_processor <= '0;
      a_request <= '0;
    end else if (read_now) begin
      a_valid <= 1'b1;
      a_token <= queue_token[0];
      a_processor <= queue_processor[0];
      a_request <= queue_request[0];
    end else if (compare_now) begin
      a_valid <= 1'b0;
    end
  end

  // Keep the flush-table keys in registers of their own
  // They feed only the 24 entry compares, so that these registers can sit among the entries. The token's
  // fields stay the same from its acceptance to its write, which lets its IPv4 key be taken at the read.
  // A frame with a group DMAC takes its port's BUS and is compared with no entry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_primary_key <= '0;
      a_primary_kind <= 1'b0;
      a_primary_enable <= 1'b0;
      a_dmac <= '0;
    end else if (read_now) begin
      a_primary_key <= queue_token[0] ? token_key : {16'h0000, queue_request[0].ipv4_destination};
      a_primary_kind <= queue_token[0] ? token_shortcut : 1'b1;
      a_primary_enable <= queue_token[0] ? (token_install && !token_vc_write) : head_unicast_ipv4;
      a_dmac <= queue_request[0].dmac;
    end
  end

  // Clock the capture registers only in the cycle after a read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_now || vc_read;
    end
  end

  clock_gate capture_gate (
    .clock(clock),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  // LE-ARP ways
  assign learp_compare_index = a_token ? token_index : a_request.learp_index;

  cache_ways #(
    .WAYS(4),
    .WAY_BITS(2),
    .PATH_NEW_MASK(LEARP_PATH_NEW_MASK),
    .COUNT_MASK(64'h0)
  ) learp_ways (
    .clock(clock),
    .capture_clock(capture_clock),
    .reset_n(reset_n),
    .phase(phase),
    .read(learp_read),
    .read_index(learp_read_index),
    .clear(clear),
    .clear_index(clear_index),
    .write(learp_write),
    .write_way(learp_write_way),
    .write_index(learp_write_index),
    .write_data(learp_write_data),
    .write_full(b_token),
    .write_count(1'b0),
    .compare_index(learp_compare_index),
    .way_data(learp_data)
  );

  // Shortcut ways
  assign shortcut_compare_index = a_token ? token_index : a_request.shortcut_index;

  cache_ways #(
    .WAYS(2),
    .WAY_BITS(1),
    .PATH_NEW_MASK(SHORTCUT_PATH_NEW_MASK),
    .COUNT_MASK(SHORTCUT_COUNT_MASK)
  ) shortcut_ways (
    .clock(clock),
    .capture_clock(capture_clock),
    .reset_n(reset_n),
    .phase(phase),
    .read(shortcut_read),
    .read_index(shortcut_read_index),
    .clear(clear),
    .clear_index(clear_index),
    .write(shortcut_write),
    .write_way(shortcut_write_way),
    .write_index(shortcut_write_index),
    .write_data(shortcut_write_data),
    .write_full(shortcut_write_full),
    .write_count(shortcut_write_count),
    .compare_index(shortcut_compare_index),
    .way_data(shortcut_data)
  );

  // Compare the LE-ARP ways, live entries only
  always_comb begin
    learp_found = 1'b0;
    for (int w = 0; w < 4; w++) begin
      learp_hit[w] = learp_data[w][1] && learp_data[w][63:16] == a_request.dmac;
      learp_select[w] = learp_hit[w] && !learp_found;
      learp_found = learp_found || learp_hit[w];
    end
  end

  // Compare the shortcut ways with the frame's destination or the token's
  assign compare_destination = a_token ? token_key[31:0] : a_request.ipv4_destination;

  for (genvar w = 0; w < 2; w++) begin : shortcut_way
    logic key_equal;
    assign key_equal = shortcut_data[w][63:32] == compare_destination;
    assign shortcut_resolved_hit[w] = shortcut_data[w][7] && shortcut_data[w][6] && key_equal;
    assign shortcut_counting_hit[w] = shortcut_data[w][7] && !shortcut_data[w][6] && key_equal;
    assign shortcut_free[w] = !shortcut_data[w][7];
  end

  assign shortcut_select[0] = shortcut_resolved_hit[0];
  assign shortcut_select[1] = shortcut_resolved_hit[1] && !shortcut_resolved_hit[0];
  assign counting_select[0] = shortcut_counting_hit[0];
  assign counting_select[1] = shortcut_counting_hit[1] && !shortcut_counting_hit[0];

  // Choose a resolved shortcut, else a live LE-ARP entry, else the port's BUS VC
  assign ipv4_unicast = a_request.ipv4 && !a_request.group_address;
  assign use_shortcut = ipv4_unicast && (|shortcut_resolved_hit);
  assign use_learp = !use_shortcut && !a_request.group_address && learp_found;
  assign use_bus = !use_shortcut && !use_learp;

  always_comb begin
    chosen_vc_index = use_bus ? bus_vc[a_request.port] : 8'h00;
    chosen_path_new = 1'b0;
    chosen_replaced = 1'b0;
    chosen_learp_way = '0;
    for (int w = 0; w < 2; w++) begin
      if (use_shortcut && shortcut_select[w]) begin
        chosen_vc_index = chosen_vc_index | shortcut_data[w][31:24];
        chosen_path_new = chosen_path_new | shortcut_data[w][5];
        chosen_replaced = chosen_replaced | shortcut_data[w][3];
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (use_learp && learp_select[w]) begin
        chosen_vc_index = chosen_vc_index | learp_data[w][15:8];
        chosen_path_new = chosen_path_new | learp_data[w][0];
      end
      if (learp_select[w]) begin
        chosen_learp_way = chosen_learp_way | 2'(w);
      end
    end
  end

  // Count towards a flow on a counting entry, or allocate one in a free way
  assign count_hit = |shortcut_counting_hit;
  assign counting_way = count_hit ? counting_select[1] : !shortcut_free[0];
  assign old_count = counting_select[0] ? shortcut_data[0][23:8] : shortcut_data[1][23:8];
  assign old_requested = |(counting_select & {shortcut_data[1][4], shortcut_data[0][4]});

  // Find the entry that a token overwrites and whether a live path leaves with it
  assign old_live = token_shortcut ? (shortcut_data[token_way[0]][7] && shortcut_data[token_way[0]][6]) : learp_data[token_way][1];
  assign old_key = token_shortcut ? {16'h0000, shortcut_data[token_way[0]][63:32]} : learp_data[token_way][63:16];
  assign evict = !token_vc_write && old_live && !(token_install && old_key == token_key);

  // Mark a shortcut install that replaces a settled shortcut of the same destination
  assign token_replaced = |(shortcut_select & {!shortcut_data[1][5] || shortcut_data[1][3], !shortcut_data[0][5] || shortcut_data[0][3]});

  // Hand the keys to the flush-table match
  assign compare_valid = compare_now;
  assign primary_key = a_primary_key;
  assign primary_kind = a_primary_kind;
  assign primary_enable = a_primary_enable;
  assign secondary_key = a_token ? old_key : a_dmac;
  assign secondary_kind = a_token ? token_shortcut : 1'b0;
  assign secondary_enable = a_token ? evict : (!a_request.group_address && !(use_shortcut && (!chosen_path_new || chosen_replaced)));
  assign secondary_skip_pending = !a_token && use_shortcut;
  assign compare_port = a_request.port;
  assign compare_token = a_token;

  // Register the result for the decision stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      b_token <= 1'b0;
      b_vc_write <= 1'b0;
      b_processor <= '0;
      b_port <= '0;
      b_path_new <= 1'b0;
      b_vc_index <= '0;
      b_key <= '0;
      b_kind <= 1'b0;
      b_evict <= 1'b0;
      b_learp_clear <= 1'b0;
      b_learp_way <= '0;
      b_learp_index <= '0;
      b_shortcut_clear <= 1'b0;
      b_shortcut_count <= 1'b0;
      b_shortcut_allocate <= 1'b0;
      b_shortcut_way <= 1'b0;
      b_shortcut_index <= '0;
      b_old_count <= '0;
      b_old_requested <= 1'b0;
      b_replaced <= 1'b0;
      b_destination <= '0;
    end else if (compare_now) begin
      b_valid <= 1'b1;
      b_token <= a_token;
      b_vc_write <= a_token && token_vc_write;
      b_processor <= a_processor;
      b_port <= a_request.port;
      b_path_new <= chosen_path_new;
      b_vc_index <= chosen_vc_index;
      b_key <= a_token ? old_key : (use_shortcut ? {16'h0000, a_request.ipv4_destination} : a_request.dmac);
      b_kind <= a_token ? token_shortcut : use_shortcut;
      b_evict <= evict;
      b_learp_clear <= use_learp && chosen_path_new;
      b_learp_way <= chosen_learp_way;
      b_learp_index <= a_request.learp_index;
      b_shortcut_clear <= use_shortcut && chosen_path_new;
      b_shortcut_count <= ipv4_unicast && !(|shortcut_resolved_hit) && count_hit;
      b_shortcut_allocate <= ipv4_unicast && !(|shortcut_resolved_hit) && !count_hit && (|shortcut_free);
      b_shortcut_way <= use_shortcut ? shortcut_select[1] : counting_way;
      b_shortcut_index <= a_request.shortcut_index;
      b_old_count <= old_count;
      b_old_requested <= old_requested;
      b_replaced <= token_replaced;
      b_destination <= a_request.ipv4_destination;
    end else if (decision_advance) begin
      b_valid <= 1'b0;
    end
  end

  assign result_valid = b_valid;
  assign result_token = b_token;
  assign result_processor = b_processor;
  assign result_path_new = b_path_new;
  assign result_vc_index = b_vc_index;
  assign result_key = b_key;
  assign result_kind = b_kind;
  assign result_evict = b_evict;
  assign result_port = b_port;
  assign result_destination = b_destination;

  // Count the frame, starting at 1 in a new counting entry and stopping at the top
  assign new_count = b_shortcut_allocate ? 16'd1 : ((&b_old_count) ? b_old_count : b_old_count + 16'd1);

  // Request a flow once its count reaches the threshold, if the control unit has room
  assign frame_decided = decision_advance && !b_token;
  assign token_decided = decision_advance && b_token && !decision_park;
  assign counting_on = flow_threshold != 16'h0000;
  assign flow_wanted = (b_shortcut_count || b_shortcut_allocate) && counting_on && !b_old_requested && new_count >= flow_threshold;
  assign flow_granted = flow_wanted && flow_ready;
  assign flow_detected = frame_decided && flow_granted;
  assign flow_destination = b_destination;

  // Leave the slot alone at the decision of a VC write
  // A VC write frees the slot at its compare, so the slot may already hold the next table write while the VC
  // write waits here. A cache token keeps the slot until its write is reported.
  assign cache_token_decided = token_decided && !b_vc_write;

  // Build the entries that tokens and counting write
  assign learp_token_data = token_install ? {token_key, token_vc_index, token_age, 2'b11} : 64'h0;
  assign shortcut_token_data = token_install ? {token_key[31:0], token_vc_index, 16'h0000, 4'b1110, b_replaced, 3'b000} : 64'h0;
  assign counting_data = {b_destination, 8'h00, new_count, 3'b100, b_old_requested || flow_granted, 4'h0};

  // Write the LE-ARP path-new clear of a switch, or the token's entry
  assign learp_write = (frame_decided && decision_switch && b_learp_clear) || (cache_token_decided && !token_shortcut);
  assign learp_write_way = b_token ? token_way : b_learp_way;
  assign learp_write_index = b_token ? token_index : b_learp_index;
  assign learp_write_data = b_token ? learp_token_data : 64'h0;

  // Write the shortcut path-new clear, the count, a counting entry, or the token's entry
  assign shortcut_write = (frame_decided && ((decision_switch && b_shortcut_clear) || ((b_shortcut_count || b_shortcut_allocate) && counting_on))) || (cache_token_decided && token_shortcut);
  assign shortcut_write_way = b_token ? token_way[0] : b_shortcut_way;
  assign shortcut_write_index = b_token ? token_index : b_shortcut_index;
  assign shortcut_write_data = b_token ? shortcut_token_data : counting_data;
  assign shortcut_write_full = b_token || b_shortcut_allocate;
  assign shortcut_write_count = !b_token && b_shortcut_count;

  // Report a token's write in the cycle that does it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_write_pending <= 1'b0;
    end else if (phase) begin
      token_write_pending <= cache_token_decided;
    end
  end

  assign token_written = (phase && token_write_pending) || vc_token_write;

  // Read the chosen VC in the compare cycle, or write a VC token there
  assign vc_read = compare_now && !a_token;
  assign vc_token_write = compare_now && a_token && token_vc_write;
  assign vc_enable = clear ? phase : (vc_read || vc_token_write);
  assign vc_address = clear ? clear_index : (a_token ? token_vc_index : chosen_vc_index);

  sram_1p_256x48 vc_table (
    .clock(clock),
    .enable(vc_enable),
    .write(clear || a_token),
    .address(vc_address),
    .write_data(clear ? 48'h0 : token_vc),
    .write_mask('1),
    .read_data(vc_read_data)
  );

  // Capture the VC entry beside the macro
  always_ff @(posedge capture_clock or negedge reset_n) begin
    if (!reset_n) begin
      vc_capture <= '0;
    end else begin
      vc_capture <= vc_read_data;
    end
  end

endmodule
