// Shortcut engine testbench

module shortcut_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  localparam int MAX_CYCLES = 131072;
  localparam int INPUT_BITS = 324;
  localparam int OUTPUT_BITS = 452;
  localparam int REPORT_LIMIT = 12;
  localparam int PROGRESS_INTERVAL = 5000;
  localparam int WATCHDOG_MARGIN = 1000;

  // Timing rules from the specification
  localparam int RESET_SETTLE_CYCLES = 3;
  localparam int SCAN_MODE_SETTLE = 8;
  localparam int PORTS_CLOSED_CYCLES = 515;
  localparam int FLUSH_ENTRIES = 24;

  // Slack of the bench's own order and counter checks
  localparam int VC_CHANGE_WINDOW = 32;
  localparam int ORDER_HISTORY = 64;
  localparam int COUNTER_LAG_CYCLES = 8;
  localparam int COUNTER_RING = 64;
  localparam int WARMUP_CYCLES = 100;
  localparam int INGRESS_BUFFER_WORDS = 2;

  // Header processors of the design. A separate build for design review R1 sets another count, and
  // since the cases are cycle-exact for 4, that build replays their stimulus against the design's
  // own ready signals and checks with the bench's scoreboard alone.
`ifdef BENCH_PROCESSORS
  localparam int PROCESSORS = `BENCH_PROCESSORS;
`else
  localparam int PROCESSORS = 4;
`endif
  localparam bit EXACT_CASE = PROCESSORS == 4;

  // Control opcodes
  localparam bit [7:0] OPCODE_WRITE_REG = 8'h01;
  localparam bit [7:0] OPCODE_READ_REG = 8'h02;
  localparam bit [7:0] OPCODE_INSTALL_LEARP = 8'h10;
  localparam bit [7:0] OPCODE_INSTALL_SHORTCUT = 8'h11;
  localparam bit [7:0] OPCODE_WRITE_VC = 8'h12;
  localparam bit [7:0] OPCODE_INVALIDATE = 8'h13;
  localparam bit [7:0] OPCODE_FLUSH_RESPONSE = 8'h20;
  localparam bit [7:0] OPCODE_ACK = 8'h81;
  localparam bit [7:0] OPCODE_READ_DATA = 8'h82;
  localparam bit [7:0] OPCODE_FLUSH_REQUEST = 8'h90;
  localparam bit [7:0] OPCODE_FLOW_DETECTED = 8'h91;

  // Reply status codes
  localparam bit [7:0] STATUS_OK = 8'd0;
  localparam bit [7:0] STATUS_BUSY = 8'd1;
  localparam bit [7:0] STATUS_MALFORMED = 8'd2;

  // Register values
  localparam bit [31:0] ID_VALUE = 32'h5CE0_0001;
  localparam bit [31:0] ORDER_CONFIG_RESET = 32'h0000_0010;
  localparam bit [31:0] FLOW_CONFIG_RESET = 32'h0000_0008;

  // Counters that the bench keeps itself, with the lowest and highest counts a read may return
  localparam int COUNTERS = 11;
  localparam int COUNTER_NONE = -1;
  localparam int COUNTER_FRAMES_IN = 0;
  localparam int COUNTER_FRAMES_OUT = 4;
  localparam int COUNTER_ERROR_FRAMES = 8;
  localparam int COUNTER_FLUSH_REQUESTS = 9;
  localparam int COUNTER_FLOW_REQUESTS = 10;

  // Design ports
  logic         clk_core;
  logic         rst_core_n;
  logic [3:0]   mac_valid;
  logic [3:0]   mac_sop;
  logic [3:0]   mac_eop;
  logic [3:0]   mac_error;
  logic [255:0] mac_data;
  logic [11:0]  mac_empty;
  logic [3:0]   mac_ready;
  logic [3:0]   sar_valid;
  logic [3:0]   sar_sop;
  logic [3:0]   sar_eop;
  logic [3:0]   sar_error;
  logic [255:0] sar_data;
  logic [11:0]  sar_empty;
  logic [127:0] sar_descriptor;
  logic [3:0]   sar_ready;
  logic         ctrl_in_valid;
  logic         ctrl_in_last;
  logic [31:0]  ctrl_in_data;
  logic         ctrl_in_ready;
  logic         ctrl_out_valid;
  logic         ctrl_out_last;
  logic [31:0]  ctrl_out_data;
  logic         ctrl_out_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

`ifdef BENCH_PROCESSORS
  shortcut_engine #(.HEADER_PROCESSORS(`BENCH_PROCESSORS)) dut (
`else
  shortcut_engine dut (
`endif
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .mac_valid(mac_valid),
    .mac_sop(mac_sop),
    .mac_eop(mac_eop),
    .mac_error(mac_error),
    .mac_data(mac_data),
    .mac_empty(mac_empty),
    .mac_ready(mac_ready),
    .sar_valid(sar_valid),
    .sar_sop(sar_sop),
    .sar_eop(sar_eop),
    .sar_error(sar_error),
    .sar_data(sar_data),
    .sar_empty(sar_empty),
    .sar_descriptor(sar_descriptor),
    .sar_ready(sar_ready),
    .ctrl_in_valid(ctrl_in_valid),
    .ctrl_in_last(ctrl_in_last),
    .ctrl_in_data(ctrl_in_data),
    .ctrl_in_ready(ctrl_in_ready),
    .ctrl_out_valid(ctrl_out_valid),
    .ctrl_out_last(ctrl_out_last),
    .ctrl_out_data(ctrl_out_data),
    .ctrl_out_ready(ctrl_out_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Frame seen at a MAC port or a SAR uplink
  class frame_record;
    int number;
    int port;
    bit [63:0] words[$];
    byte unsigned bytes[$];
    bit error;
    bit fault;
    int sop_cycle;
    int trigger_cycle;
    int first_valid_cycle;
    bit [31:0] descriptor;
    bit [47:0] dmac;
    bit ipv4;
    bit [31:0] ipv4_destination;
    bit contended;
    int flush_mark;

    function new();
      number = 0;
      port = 0;
      error = 0;
      fault = 0;
      sop_cycle = 0;
      trigger_cycle = -1;
      first_valid_cycle = 0;
      descriptor = 32'd0;
      dmac = 48'd0;
      ipv4 = 0;
      ipv4_destination = 32'd0;
      contended = 0;
      flush_mark = 0;
    endfunction
  endclass

  // Reply that a control request asks for
  typedef struct {
    bit [7:0] tag;
    bit read;
    bit table_write;
    bit [2:0] status_allowed;
    bit [11:0] address;
    bit [31:0] mask;
    bit [31:0] value;
    int counter;
    bit [31:0] lower;
    int cycle;
  } expected_reply_t;

  // Frame that has left, kept for the order check
  typedef struct packed {
    int number;
    int trigger_cycle;
    int uplink;
    int sop_cycle;
    bit [47:0] dmac;
  } departure_t;

  // Counted event of a frame whose word may still wait in its port's input buffer
  typedef struct {
    int counter;
    int position;
    frame_record frame;
  } ingress_event_t;

  // Word of a MAC port or packet of ctrl_in, replayed against the design's ready signals
  typedef struct {
    bit [3:0] flags;
    bit [2:0] empty;
    bit [63:0] data;
    int transfer_cycle;
    int offer_cycle;
    int gap;
  } replay_word_t;

  typedef struct {
    bit [31:0] words[$];
    int transfer_cycle;
    int offer_cycle;
    int replies_before;
    bit response;
    bit [63:0] request_key;
    int request_number;
    int delay;
    int due_cycle;
  } replay_packet_t;

  // Flush request seen on ctrl_out, in the case file or from the design
  typedef struct {
    int cycle;
    bit [7:0] entry;
    bit [1:0] generation;
    bit [63:0] key;
  } flush_request_t;

  // Run settings
  string test_name;
  string case_name;
  int seed;
  real period_ns;

  // Case vectors, with one bit above each line that marks it unused
  logic [INPUT_BITS:0] input_lines [MAX_CYCLES];
  logic [OUTPUT_BITS:0] expected_lines [MAX_CYCLES];
  int line_count;

  // Run state
  int current_cycle;
  int failures;
  int mismatches;
  int stimulus_notes;
  bit seen_reset;
  int settle_cycles;
  int cycles_since_release;

  // Input frames
  frame_record in_progress [4];
  frame_record pending_frames[$];
  int port_words [4];
  ingress_event_t ingress_events [4][$];
  int next_frame_number;
  int frames_in_total;
  int frames_matched;
  int faulty_frames;
  int stray_words;
  int last_mac_eop_cycle;

  // Output frames
  frame_record out_progress [4];
  bit first_valid_armed [4];
  int first_valid_cycle [4];
  int frames_out_total;
  int sar_eop_cycles[$];
  int worst_latency;
  int latency_frames;
  int ready_low_cycle [4];

  // Flush requests not yet answered, for the latency figure
  bit [FLUSH_ENTRIES-1:0] open_flushes;
  int flush_events;

  // Counters and their recent history for register reads. A count rises when the bench sees the
  // event at a port, and its head count when the event has surely reached the ingress head.
  bit [31:0] counts [COUNTERS];
  bit [31:0] head_counts [COUNTERS];
  bit [31:0] head_history [COUNTERS][COUNTER_RING];

  // Previous cycle of each output stream, for the hold rule
  bit sar_waiting [4];
  logic [63:0] sar_held_data [4];
  logic [3:0] sar_held_flags [4];
  logic [2:0] sar_held_empty [4];
  logic [31:0] sar_held_descriptor [4];
  bit ctrl_out_waiting;
  logic ctrl_out_held_last;
  logic [31:0] ctrl_out_held_data;

  // Previous cycle of each input stream, for the stimulus notes
  bit mac_waiting [4];
  logic [63:0] mac_held_data [4];
  bit ctrl_in_waiting;
  logic [31:0] ctrl_in_held_data;

  // Control packets
  bit [31:0] request_words[$];
  bit [31:0] reply_words[$];
  expected_reply_t expected_replies[$];
  int table_writes_outstanding;
  int requests_total;
  int replies_total;

  // Configuration as the host wrote it
  bit [31:0] order_config;
  bit [31:0] flow_config;
  bit [7:0] bus_vc [4];
  bit [255:0] bus_vc_seen [4];
  bit [47:0] vc_tuples [int][$];
  bit [255:0] learp_vcs [bit [47:0]];
  bit [255:0] shortcut_vcs [bit [31:0]];
  bit [31:0] ips_of_mac [bit [47:0]][$];
  bit [47:0] macs_of_ip [bit [31:0]][$];
  bit known_macs [bit [47:0]];
  bit known_ips [bit [31:0]];
  int vc_change_cycles[$];

  // Order per MAC port and destination, keyed by {port, IPv4 bit, IPv4 destination or DMAC}
  departure_t departures [bit [50:0]][$];
  int order_unchecked;
  int order_checked;

  // Replayed stimulus, for a build whose ready signals differ from the case's
  replay_word_t replay_words [4][$];
  bit replay_offered [4];
  int replay_last_taken [4];
  replay_packet_t replay_commands[$];
  replay_packet_t replay_responses[$];
  replay_packet_t replay_current;
  bit replay_sending;
  int replay_index;
  int replay_replies;
  flush_request_t design_requests[$];

  // Output fields, as laid out in the expected file
  string field_names [12] = '{"mac_ready", "sar_valid", "sar_sop", "sar_eop", "sar_error", "sar_empty",
                              "sar_data", "sar_descriptor", "ctrl_in_ready", "ctrl_out_valid",
                              "ctrl_out_last", "ctrl_out_data"};
  int field_lsb [12] = '{447, 443, 439, 435, 431, 419, 163, 35, 34, 33, 32, 0};
  int field_width [12] = '{1, 1, 1, 1, 1, 3, 64, 32, 1, 1, 1, 32};
  int field_lanes [12] = '{4, 4, 4, 4, 4, 4, 4, 4, 1, 1, 1, 1};

  // Report a failure
  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", current_cycle, message);
    end
  endfunction

  // Note a fault of the case's own stimulus
  function automatic void note_stimulus(string message);
    stimulus_notes++;
    if (stimulus_notes <= 4) begin
      $display("NOTE cycle %0d: stimulus %s", current_cycle, message);
    end
  endfunction

  // Format the first bytes of a frame
  function automatic string show_bytes(byte unsigned bytes[$], int count);
    string text;
    text = "";
    for (int index = 0; index < bytes.size() && index < count; index++) begin
      text = {text, $sformatf("%02h", bytes[index])};
    end
    return text;
  endfunction

  // Clear everything that a reset of the design clears
  function automatic void clear_run_state();
    for (int lane = 0; lane < 4; lane++) begin
      in_progress[lane] = null;
      out_progress[lane] = null;
      first_valid_armed[lane] = 0;
      first_valid_cycle[lane] = 0;
      sar_waiting[lane] = 0;
      mac_waiting[lane] = 0;
      bus_vc[lane] = 8'd0;
      ready_low_cycle[lane] = -1;
      port_words[lane] = 0;
      ingress_events[lane].delete();
    end
    open_flushes = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counts[counter] = 0;
      head_counts[counter] = 0;
      for (int slot = 0; slot < COUNTER_RING; slot++) begin
        head_history[counter][slot] = 0;
      end
    end
    pending_frames.delete();
    request_words.delete();
    reply_words.delete();
    expected_replies.delete();
    departures.delete();
    table_writes_outstanding = 0;
    ctrl_out_waiting = 0;
    ctrl_in_waiting = 0;
    order_config = ORDER_CONFIG_RESET;
    flow_config = FLOW_CONFIG_RESET;
    for (int lane = 0; lane < 4; lane++) begin
      bus_vc_seen[lane][0] = 1'b1;
    end
  endfunction

  // Clear the bench at the start
  function automatic void clear_bench_state();
    current_cycle = 0;
    failures = 0;
    mismatches = 0;
    stimulus_notes = 0;
    seen_reset = 0;
    settle_cycles = 0;
    cycles_since_release = 0;
    next_frame_number = 0;
    frames_in_total = 0;
    frames_matched = 0;
    faulty_frames = 0;
    stray_words = 0;
    last_mac_eop_cycle = -1;
    frames_out_total = 0;
    order_unchecked = 0;
    order_checked = 0;
    worst_latency = -1;
    latency_frames = 0;
    flush_events = 0;
    requests_total = 0;
    replies_total = 0;
    bus_vc_seen = '{default: '0};
    sar_eop_cycles.delete();
    vc_tuples.delete();
    learp_vcs.delete();
    shortcut_vcs.delete();
    ips_of_mac.delete();
    macs_of_ip.delete();
    known_macs.delete();
    known_ips.delete();
    vc_change_cycles.delete();
    for (int port = 0; port < 4; port++) begin
      replay_words[port].delete();
      replay_offered[port] = 0;
      replay_last_taken[port] = -1;
    end
    replay_commands.delete();
    replay_responses.delete();
    replay_sending = 0;
    replay_index = 0;
    replay_replies = 0;
    design_requests.delete();
    clear_run_state();
  endfunction

  // Relate a MAC and an IPv4 destination seen in one frame
  function automatic void associate(bit [47:0] mac, bit [31:0] address);
    bit found;
    found = 0;
    if (ips_of_mac.exists(mac)) begin
      for (int index = 0; index < ips_of_mac[mac].size(); index++) begin
        if (ips_of_mac[mac][index] == address) begin
          found = 1;
        end
      end
    end
    if (!found) begin
      ips_of_mac[mac].push_back(address);
      macs_of_ip[address].push_back(mac);
    end
  endfunction

  // Give a byte of a frame, or 0 beyond its end
  function automatic bit [7:0] frame_byte(frame_record frame, int index);
    return index < frame.bytes.size() ? frame.bytes[index] : 8'd0;
  endfunction

  // Parse the destination once word 4 or the last word is in
  function automatic void parse_destination(frame_record frame);
    frame.dmac = frame.words[0][63:16];
    frame.ipv4 = 0;
    frame.ipv4_destination = 32'd0;
    if (frame.bytes.size() >= 33 && {frame_byte(frame, 12), frame_byte(frame, 13)} == 16'h0800 &&
        frame_byte(frame, 14) >> 4 == 8'd4) begin
      frame.ipv4 = 1;
      frame.ipv4_destination = {frame_byte(frame, 30), frame_byte(frame, 31), frame_byte(frame, 32),
                                frame_byte(frame, 33)};
    end
    known_macs[frame.dmac] = 1;
    if (frame.ipv4) begin
      known_ips[frame.ipv4_destination] = 1;
      associate(frame.dmac, frame.ipv4_destination);
    end
  endfunction

  // Note a counted event at the word just taken from a port
  function automatic void note_ingress_event(int port, int counter, frame_record frame);
    ingress_event_t event_record;
    counts[counter]++;
    event_record.counter = counter;
    event_record.position = port_words[port] - 1;
    event_record.frame = frame;
    ingress_events[port].push_back(event_record);
  endfunction

  // Count the events whose word has surely left the input buffer, since words behind it filled it
  function automatic void follow_ingress_head();
    for (int port = 0; port < 4; port++) begin
      while (ingress_events[port].size() > 0 &&
             port_words[port] - 1 - ingress_events[port][0].position >= INGRESS_BUFFER_WORDS) begin
        head_counts[ingress_events[port][0].counter]++;
        void'(ingress_events[port].pop_front());
      end
    end
  endfunction

  // Count a frame's events once it has left at a SAR port, since all its words have then left the buffer
  function automatic void frame_passed_head(frame_record frame);
    for (int index = ingress_events[frame.port].size() - 1; index >= 0; index--) begin
      if (ingress_events[frame.port][index].frame == frame) begin
        head_counts[ingress_events[frame.port][index].counter]++;
        ingress_events[frame.port].delete(index);
      end
    end
  endfunction

  // Take one word from a MAC port
  function automatic void take_mac_word(int port);
    bit [63:0] word;
    bit first;
    bit last;
    int used;
    frame_record frame;
    word = mac_data[64*port +: 64];
    first = mac_sop[port];
    last = mac_eop[port];
    used = last ? 8 - int'(mac_empty[3*port +: 3]) : 8;
    port_words[port]++;

    // Discard a word outside a frame, with or without eop
    if (in_progress[port] == null && !first) begin
      stray_words++;
      return;
    end

    // End an open frame at a sop, as if an empty eop word with mac_error followed its bytes
    if (in_progress[port] != null && first) begin
      frame = in_progress[port];
      if (frame.trigger_cycle < 0) begin
        frame.trigger_cycle = current_cycle;
        parse_destination(frame);
      end
      frame.error = 1;
      frame.fault = 1;
      faulty_frames++;
      note_ingress_event(port, COUNTER_ERROR_FRAMES, frame);
      pending_frames.push_back(frame);
      in_progress[port] = null;
      last_mac_eop_cycle = current_cycle;
    end

    // Start a frame
    if (first) begin
      frame = new();
      frame.number = next_frame_number;
      frame.port = port;
      frame.sop_cycle = current_cycle;
      frame.trigger_cycle = -1;
      frame.flush_mark = flush_events;
      frame.contended = pending_frames.size() > 0 || open_flushes != '0;
      for (int lane = 0; lane < 4; lane++) begin
        if ((lane != port && in_progress[lane] != null) || out_progress[lane] != null) begin
          frame.contended = 1;
        end
      end
      next_frame_number++;
      frames_in_total++;
      note_ingress_event(port, COUNTER_FRAMES_IN + port, frame);
      in_progress[port] = frame;
    end
    frame = in_progress[port];

    // Append the word
    frame.words.push_back(word);
    for (int index = 0; index < used; index++) begin
      frame.bytes.push_back(word[63 - 8*index -: 8]);
    end

    // Note the lookup point
    if (frame.trigger_cycle < 0 && (frame.words.size() == 5 || last)) begin
      frame.trigger_cycle = current_cycle;
      parse_destination(frame);
    end

    // Finish the frame
    if (last) begin
      frame.error = mac_error[port];
      if (frame.error) begin
        note_ingress_event(port, COUNTER_ERROR_FRAMES, frame);
      end
      pending_frames.push_back(frame);
      in_progress[port] = null;
      last_mac_eop_cycle = current_cycle;
    end
  endfunction

  // Check that a frame's VC fields fit one VC that the host configured
  function automatic bit tuple_fits(bit [47:0] tuple, bit [31:0] descriptor, int uplink, bit check_lec,
                                    bit [15:0] lec_id);
    if (tuple[47:36] != descriptor[31:20]) return 0;
    if (tuple[35:20] != descriptor[19:4]) return 0;
    if (tuple[19:18] != descriptor[3:2]) return 0;
    if (tuple[1:0] != uplink[1:0]) return 0;
    if (check_lec && tuple[17:2] != lec_id) return 0;
    return 1;
  endfunction

  // Collect the VC indexes a frame may leave on, with its own port's BUS VCs alone for a group DMAC
  function automatic bit [255:0] allowed_vcs(frame_record frame);
    bit [255:0] allowed;
    allowed = bus_vc_seen[frame.port];
    if (frame.dmac[40]) return allowed;
    if (learp_vcs.exists(frame.dmac)) begin
      allowed |= learp_vcs[frame.dmac];
    end
    if (ips_of_mac.exists(frame.dmac)) begin
      for (int index = 0; index < ips_of_mac[frame.dmac].size(); index++) begin
        if (shortcut_vcs.exists(ips_of_mac[frame.dmac][index])) begin
          allowed |= shortcut_vcs[ips_of_mac[frame.dmac][index]];
        end
      end
    end
    if (frame.ipv4 && macs_of_ip.exists(frame.ipv4_destination)) begin
      for (int index = 0; index < macs_of_ip[frame.ipv4_destination].size(); index++) begin
        if (learp_vcs.exists(macs_of_ip[frame.ipv4_destination][index])) begin
          allowed |= learp_vcs[macs_of_ip[frame.ipv4_destination][index]];
        end
      end
    end
    return allowed;
  endfunction

  // Check the descriptor against the VCs the frame may take
  function automatic bit vc_fits(bit [255:0] allowed, bit [31:0] descriptor, int uplink, bit check_lec,
                                 bit [15:0] lec_id);
    for (int index = 0; index < 256; index++) begin
      if (allowed[index]) begin
        if (tuple_fits(48'd0, descriptor, uplink, check_lec, lec_id)) return 1;
        if (vc_tuples.exists(index)) begin
          for (int entry = 0; entry < vc_tuples[index].size(); entry++) begin
            if (tuple_fits(vc_tuples[index][entry], descriptor, uplink, check_lec, lec_id)) return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Compare the body of an output frame with an input frame
  function automatic bit body_matches(frame_record frame, frame_record out, int in_offset, int out_offset);
    int length;
    length = frame.bytes.size() - in_offset;
    if (length < 0) length = 0;
    if (out.bytes.size() - out_offset != length) return 0;
    for (int index = 0; index < length; index++) begin
      if (frame.bytes[in_offset + index] != out.bytes[out_offset + index]) return 0;
    end
    return 1;
  endfunction

  // Tell whether the host changed a VC or a BUS VC between two cycles
  function automatic bit vc_changed_between(int first, int last);
    foreach (vc_change_cycles[index]) begin
      if (vc_change_cycles[index] >= first && vc_change_cycles[index] <= last) return 1;
    end
    return 0;
  endfunction

  // Check the order of two frames from one port to one destination
  function automatic void check_pair(departure_t frame, departure_t earlier, int port, string destination);
    if (earlier.sop_cycle == frame.sop_cycle || frame.number > earlier.number) return;

    // Skip a change of uplink that a VC or BUS_VC write made without a flush, which keeps no order
    if (earlier.uplink != frame.uplink &&
        vc_changed_between(frame.trigger_cycle - VC_CHANGE_WINDOW, earlier.trigger_cycle + VC_CHANGE_WINDOW)) return;
    fail($sformatf("order: frame %0d (out at cycle %0d on uplink %0d) left after frame %0d (out at cycle %0d on uplink %0d), which arrived later from port %0d to %s",
                   frame.number, frame.sop_cycle, frame.uplink, earlier.number, earlier.sop_cycle, earlier.uplink,
                   port, destination));
  endfunction

  // Check order against the frames from the same port to the same destination that left before. The
  // destination of an IPv4 frame with a unicast DMAC is its IPv4 destination, of any other frame its DMAC.
  function automatic void check_order(frame_record frame, int uplink, int sop_cycle);
    departure_t departure;
    bit [50:0] key;
    string destination;
    departure.number = frame.number;
    departure.trigger_cycle = frame.trigger_cycle;
    departure.uplink = uplink;
    departure.sop_cycle = sop_cycle;
    departure.dmac = frame.dmac;
    if (frame.ipv4 && !frame.dmac[40]) begin
      key = {frame.port[1:0], 1'b1, 16'd0, frame.ipv4_destination};
      destination = $sformatf("IPv4 %h", frame.ipv4_destination);
    end else begin
      key = {frame.port[1:0], 1'b0, frame.dmac};
      destination = $sformatf("DMAC %h", frame.dmac);
    end

    // Leave out pairs to one IPv4 destination with two DMACs, which the guarantee does not cover
    if (departures.exists(key)) begin
      foreach (departures[key][index]) begin
        if (departures[key][index].dmac != departure.dmac) begin
          order_unchecked++;
          note_stimulus($sformatf("frames %0d and %0d from port %0d to %s carry DMACs %h and %h", departures[key][index].number,
                                  departure.number, frame.port, destination, departures[key][index].dmac, departure.dmac));
        end else begin
          order_checked++;
          check_pair(departure, departures[key][index], frame.port, destination);
        end
      end
    end
    departures[key].push_back(departure);
    if (departures[key].size() > ORDER_HISTORY) begin
      void'(departures[key].pop_front());
    end
  endfunction

  // Match a finished output frame with an input frame and check its header
  function automatic void check_out_frame(int uplink, frame_record out);
    bit routed;
    bit [15:0] lec_id;
    int in_offset;
    int out_offset;
    int found;
    int score;
    int best_score;
    frame_record frame;
    routed = out.descriptor[2];
    lec_id = 16'd0;

    // Check the rebuilt header
    if (routed) begin
      in_offset = 14;
      out_offset = 8;
      if (out.bytes.size() < 8 || out.bytes[0] != 8'hAA || out.bytes[1] != 8'hAA || out.bytes[2] != 8'h03 ||
          out.bytes[3] != 8'h00 || out.bytes[4] != 8'h00 || out.bytes[5] != 8'h00 || out.bytes[6] != 8'h08 ||
          out.bytes[7] != 8'h00) begin
        fail($sformatf("header: frame out on uplink %0d with descriptor %h starts %s, not the LLC/SNAP header",
                       uplink, out.descriptor, show_bytes(out.bytes, 8)));
        return;
      end
    end else begin
      in_offset = 0;
      out_offset = 2;
      if (out.bytes.size() < 2) begin
        fail($sformatf("header: frame out on uplink %0d has %0d bytes, too short for a LEC ID", uplink,
                       out.bytes.size()));
        return;
      end
      lec_id = {out.bytes[0], out.bytes[1]};
    end

    // Find the earliest waiting input frame with this body, preferring one whose VC and error fit
    found = -1;
    best_score = -1;
    foreach (pending_frames[index]) begin
      if (best_score < 3 && body_matches(pending_frames[index], out, in_offset, out_offset)) begin
        score = 0;
        if (vc_fits(allowed_vcs(pending_frames[index]), out.descriptor, uplink, !routed, lec_id)) score += 2;
        if (pending_frames[index].error == out.error) score += 1;
        if (score > best_score) begin
          best_score = score;
          found = index;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("frame out on uplink %0d (sop at cycle %0d, %0d bytes, descriptor %h, starts %s) matches no frame in",
                     uplink, out.sop_cycle, out.bytes.size(), out.descriptor, show_bytes(out.bytes, 24)));
      return;
    end
    frame = pending_frames[found];
    pending_frames.delete(found);
    frames_matched++;
    frame_passed_head(frame);

    // Check the error flag
    if (out.error != frame.error) begin
      fail($sformatf("frame %0d from port %0d left uplink %0d with sar_error %0d, its mac_error was %0d",
                     frame.number, frame.port, uplink, out.error, frame.error));
    end

    // Check the descriptor against the frame's possible VCs
    if (out.descriptor[1:0] != 2'b00) begin
      fail($sformatf("descriptor %h of frame %0d has its spare bits set", out.descriptor, frame.number));
    end
    if (!vc_fits(allowed_vcs(frame), out.descriptor, uplink, !routed, lec_id)) begin
      fail($sformatf("frame %0d (port %0d, DMAC %h%s) left uplink %0d with descriptor %h%s, which fits no VC the host gave its destination",
                     frame.number, frame.port, frame.dmac,
                     frame.ipv4 ? $sformatf(", IPv4 %h", frame.ipv4_destination) : "",
                     uplink, out.descriptor, routed ? "" : $sformatf(" and LEC ID %h", lec_id)));
    end

    // Check order
    frame.descriptor = out.descriptor;
    check_order(frame, uplink, out.sop_cycle);

    // Note the latency of a frame that met no other frame, flush or stalled uplink
    if (!frame.contended && frame.flush_mark == flush_events && ready_low_cycle[uplink] < frame.sop_cycle) begin
      latency_frames++;
      if (out.first_valid_cycle - frame.sop_cycle > worst_latency) begin
        worst_latency = out.first_valid_cycle - frame.sop_cycle;
      end
    end
  endfunction

  // Take one word from a SAR uplink
  function automatic void take_sar_word(int uplink);
    bit [63:0] word;
    bit last;
    int used;
    frame_record out;
    word = sar_data[64*uplink +: 64];
    last = sar_eop[uplink];
    used = last ? 8 - int'(sar_empty[3*uplink +: 3]) : 8;

    // Check framing
    if (sar_sop[uplink]) begin
      if (out_progress[uplink] != null) begin
        fail($sformatf("sar uplink %0d: sop inside a frame that started at cycle %0d", uplink,
                       out_progress[uplink].sop_cycle));
      end
      out = new();
      out.port = uplink;
      out.sop_cycle = current_cycle;
      out.first_valid_cycle = first_valid_armed[uplink] ? first_valid_cycle[uplink] : current_cycle;
      out.descriptor = sar_descriptor[32*uplink +: 32];
      first_valid_armed[uplink] = 0;
      out_progress[uplink] = out;
    end else if (out_progress[uplink] == null) begin
      fail($sformatf("sar uplink %0d: word without sop outside a frame", uplink));
      return;
    end
    if (!last && sar_empty[3*uplink +: 3] != 3'd0) begin
      fail($sformatf("sar uplink %0d: sar_empty %0d on a word that is not the last", uplink,
                     sar_empty[3*uplink +: 3]));
    end
    if (!last && sar_error[uplink]) begin
      fail($sformatf("sar uplink %0d: sar_error on a word that is not the last", uplink));
    end
    out = out_progress[uplink];

    // Append the word
    out.words.push_back(word);
    for (int index = 0; index < used; index++) begin
      out.bytes.push_back(word[63 - 8*index -: 8]);
    end

    // Finish the frame
    if (last) begin
      out.error = sar_error[uplink];
      out_progress[uplink] = null;
      counts[COUNTER_FRAMES_OUT + uplink]++;
      head_counts[COUNTER_FRAMES_OUT + uplink]++;
      frames_out_total++;
      sar_eop_cycles.push_back(current_cycle);
      check_out_frame(uplink, out);
    end
  endfunction

  // Expect a reply to a request
  function automatic void expect_reply(bit [7:0] tag, bit read, bit table_write, bit [2:0] status_allowed);
    expected_reply_t reply;
    reply.tag = tag;
    reply.read = read;
    reply.table_write = table_write;
    reply.status_allowed = status_allowed;
    reply.address = 12'd0;
    reply.mask = 32'd0;
    reply.value = 32'd0;
    reply.counter = COUNTER_NONE;
    reply.lower = 32'd0;
    reply.cycle = current_cycle;
    expected_replies.push_back(reply);
  endfunction

  // Give a counter's head count some cycles ago
  function automatic bit [31:0] head_count_before(int counter, int cycles_ago);
    if (cycles_ago >= cycles_since_release) return 32'd0;
    return head_history[counter][(current_cycle - cycles_ago) % COUNTER_RING];
  endfunction

  // Set what a register read must return
  function automatic void expect_read(bit [7:0] tag, bit [11:0] byte_address);
    bit [11:0] address;
    int index;
    address = {byte_address[11:2], 2'b00};
    expect_reply(tag, 1, 0, 3'b001);
    expected_replies[$].address = address;
    expected_replies[$].mask = 32'hFFFF_FFFF;
    expected_replies[$].value = 32'd0;
    if (address == 12'h000) begin
      expected_replies[$].value = ID_VALUE;
    end else if (address == 12'h004) begin
      expected_replies[$].mask = table_writes_outstanding == 0 ? 32'hFFFF_FFFF : 32'hFFFF_FFF9;
      expected_replies[$].value = 32'd1;
    end else if (address == 12'h008) begin
      expected_replies[$].value = order_config;
    end else if (address == 12'h00C) begin
      expected_replies[$].value = flow_config;
    end else if (address >= 12'h010 && address <= 12'h01C) begin
      expected_replies[$].value = {24'd0, bus_vc[address[3:2]]};
    end else if (address >= 12'h040 && address <= 12'h05C) begin
      index = address >= 12'h050 ? COUNTER_FRAMES_OUT + address[3:2] : COUNTER_FRAMES_IN + address[3:2];
      expected_replies[$].counter = index;
    end else if (address == 12'h064) begin
      expected_replies[$].counter = COUNTER_ERROR_FRAMES;
    end else if (address == 12'h068) begin
      expected_replies[$].counter = COUNTER_FLUSH_REQUESTS;
    end else if (address == 12'h074) begin
      expected_replies[$].counter = COUNTER_FLOW_REQUESTS;
    end else if (address >= 12'h060 && address <= 12'h070) begin
      expected_replies[$].mask = 32'd0;
    end else if (address >= 12'h080 && address <= 12'h0DC) begin
      expected_replies[$].mask = 32'hFFFF_FE00;
    end
    if (expected_replies[$].counter != COUNTER_NONE) begin
      expected_replies[$].mask = 32'd0;
      expected_replies[$].lower = head_count_before(expected_replies[$].counter, COUNTER_LAG_CYCLES);
    end
  endfunction

  // Note a register write in the shadow registers
  function automatic void write_register(bit [11:0] byte_address, bit [31:0] data);
    bit [11:0] address;
    address = {byte_address[11:2], 2'b00};
    if (address == 12'h008) begin
      order_config = {24'd0, data[7:0]};
    end else if (address == 12'h00C) begin
      flow_config = {16'd0, data[15:0]};
    end else if (address >= 12'h010 && address <= 12'h01C) begin
      bus_vc[address[3:2]] = data[7:0];
      bus_vc_seen[address[3:2]][data[7:0]] = 1'b1;
      vc_change_cycles.push_back(current_cycle);
    end
  endfunction

  // Expect the ACK of a table write, and count it as possibly outstanding until its ACK is seen
  function automatic void take_table_write(bit [7:0] tag, bit [2:0] status_allowed);
    expect_reply(tag, 0, 1, status_allowed);
    table_writes_outstanding++;
  endfunction

  // Act on a control packet that the bench sent
  function automatic void take_request();
    bit [31:0] header;
    bit [7:0] opcode;
    bit [7:0] tag;
    int length;
    int wanted;
    bit [2:0] table_status;
    bit [47:0] mac;
    bit [7:0] vc_index;
    header = request_words[0];
    opcode = header[31:24];
    tag = header[23:16];
    length = request_words.size();
    requests_total++;

    // Find the packet's length
    case (opcode)
      OPCODE_WRITE_REG: wanted = 3;
      OPCODE_READ_REG: wanted = 2;
      OPCODE_INSTALL_LEARP: wanted = 4;
      OPCODE_INSTALL_SHORTCUT: wanted = 4;
      OPCODE_WRITE_VC: wanted = 4;
      OPCODE_INVALIDATE: wanted = 2;
      OPCODE_FLUSH_RESPONSE: wanted = 2;
      default: wanted = 0;
    endcase

    // Answer a malformed packet
    if (wanted == 0 || length != wanted) begin
      expect_reply(tag, 0, 0, 3'b100);
      return;
    end

    // Accept a table write when none is outstanding. An earlier write whose ACK has not yet been seen
    // ends when its ACK is queued, which the ports do not show, so BUSY and OK are both right then.
    table_status = table_writes_outstanding > 0 ? 3'b011 : 3'b001;
    case (opcode)
      OPCODE_WRITE_REG: begin
        write_register(request_words[1][11:0], request_words[2]);
        expect_reply(tag, 0, 0, 3'b001);
      end
      OPCODE_READ_REG: begin
        expect_read(tag, request_words[1][11:0]);
      end
      OPCODE_INSTALL_LEARP: begin
        mac = {request_words[2], request_words[3][31:16]};
        vc_index = request_words[3][15:8];
        learp_vcs[mac][vc_index] = 1'b1;
        known_macs[mac] = 1;
        take_table_write(tag, table_status);
      end
      OPCODE_INSTALL_SHORTCUT: begin
        vc_index = request_words[3][7:0];
        shortcut_vcs[request_words[2]][vc_index] = 1'b1;
        known_ips[request_words[2]] = 1;
        take_table_write(tag, table_status);
      end
      OPCODE_WRITE_VC: begin
        vc_index = request_words[1][7:0];
        vc_tuples[int'(vc_index)].push_back({request_words[2][31:20], request_words[2][19:4],
                                             request_words[2][3:2], request_words[3][15:0],
                                             request_words[2][1:0]});
        vc_change_cycles.push_back(current_cycle);
        take_table_write(tag, table_status);
      end
      OPCODE_INVALIDATE: begin
        take_table_write(tag, table_status);
      end
      OPCODE_FLUSH_RESPONSE: begin
        if (request_words[1][4:0] < FLUSH_ENTRIES) begin
          open_flushes[request_words[1][4:0]] = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Check a flush request
  // A port whose key another port's entry holds switches to its own path, a BUS or, under an IPv4 key, its
  // router's LE-ARP VC
  function automatic void check_flush_request();
    bit [31:0] entry_word;
    bit [47:0] mac;
    bit [31:0] address;
    bit [7:0] new_vc;
    bit pending;
    bit [255:0] own_paths;
    entry_word = reply_words[1];
    pending = entry_word[31];
    new_vc = reply_words[4][7:0];
    own_paths = bus_vc_seen[0] | bus_vc_seen[1] | bus_vc_seen[2] | bus_vc_seen[3];
    if ((entry_word & ~32'h8001_031F) != 32'd0) begin
      fail($sformatf("flush request word 1 %h has reserved bits set", entry_word));
    end
    if (entry_word[4:0] >= FLUSH_ENTRIES) begin
      fail($sformatf("flush request names entry %0d of %0d", entry_word[4:0], FLUSH_ENTRIES));
    end
    if (reply_words[4][31:8] != 24'd0 || (pending && new_vc != 8'd0)) begin
      fail($sformatf("flush request word 4 %h is not a VC index (pending %0d)", reply_words[4], pending));
    end
    if (entry_word[16]) begin
      address = reply_words[2];
      if (reply_words[3] != 32'd0) begin
        fail($sformatf("flush request for IPv4 %h has key low word %h", address, reply_words[3]));
      end
      if (!known_ips.exists(address)) begin
        fail($sformatf("flush request for IPv4 %h, which no frame or install carried", address));
      end
      if (macs_of_ip.exists(address)) begin
        for (int index = 0; index < macs_of_ip[address].size(); index++) begin
          if (learp_vcs.exists(macs_of_ip[address][index])) begin
            own_paths |= learp_vcs[macs_of_ip[address][index]];
          end
        end
      end
      if (!pending && !(shortcut_vcs.exists(address) && shortcut_vcs[address][new_vc]) && !own_paths[new_vc]) begin
        fail($sformatf("flush request for IPv4 %h names VC %0d, which no shortcut install or own path gave it",
                       address, new_vc));
      end
    end else begin
      mac = {reply_words[2], reply_words[3][31:16]};
      if (reply_words[3][15:0] != 16'd0) begin
        fail($sformatf("flush request for MAC %h has key low bits %h", mac, reply_words[3][15:0]));
      end
      if (!known_macs.exists(mac)) begin
        fail($sformatf("flush request for MAC %h, which no frame or install carried", mac));
      end
      if (!pending && !(learp_vcs.exists(mac) && learp_vcs[mac][new_vc]) && !own_paths[new_vc]) begin
        fail($sformatf("flush request for MAC %h names VC %0d, which no LE-ARP install or own path gave it",
                       mac, new_vc));
      end
    end
  endfunction

  // Check a register read reply against its request
  function automatic void check_read_data(expected_reply_t reply, bit [31:0] data);
    bit [31:0] upper;
    if (reply.counter != COUNTER_NONE) begin
      upper = counts[reply.counter];
      if (data < reply.lower || data > upper) begin
        fail($sformatf("register %03h read %0d, the bench counted %0d to %0d", reply.address, data,
                       reply.lower, upper));
      end
    end else if ((data & reply.mask) != (reply.value & reply.mask)) begin
      fail($sformatf("register %03h read %h, expected %h in bits %h", reply.address, data, reply.value,
                     reply.mask));
    end
  endfunction

  // Act on a control packet that the design sent
  function automatic void take_reply();
    bit [31:0] header;
    bit [7:0] opcode;
    bit [7:0] tag;
    bit [7:0] status;
    int length;
    int found;
    header = reply_words[0];
    opcode = header[31:24];
    tag = header[23:16];
    status = header[15:8];
    length = reply_words.size();
    replies_total++;
    case (opcode)

      // Acknowledge
      OPCODE_ACK, OPCODE_READ_DATA: begin
        replay_replies++;
        if (length != (opcode == OPCODE_ACK ? 1 : 2) || header[7:0] != 8'd0 ||
            (opcode == OPCODE_READ_DATA && status != STATUS_OK)) begin
          fail($sformatf("reply %h has %0d words or nonzero low bits", header, length));
          return;
        end
        found = -1;
        foreach (expected_replies[index]) begin
          if (found < 0 && expected_replies[index].tag == tag &&
              expected_replies[index].read == (opcode == OPCODE_READ_DATA) &&
              status <= STATUS_MALFORMED && expected_replies[index].status_allowed[status[1:0]]) begin
            found = index;
          end
        end
        if (found < 0) begin
          fail($sformatf("reply %h (opcode %h, tag %h, status %0d) answers no request", header, opcode, tag,
                         status));
          return;
        end
        if (expected_replies[found].table_write) begin
          table_writes_outstanding--;
        end
        if (opcode == OPCODE_READ_DATA) begin
          check_read_data(expected_replies[found], reply_words[1]);
        end
        expected_replies.delete(found);
      end

      // Flush request
      OPCODE_FLUSH_REQUEST: begin
        if (length != 5 || header[23:0] != 24'd0) begin
          fail($sformatf("flush request %h has %0d words or a nonzero tag", header, length));
          return;
        end
        counts[COUNTER_FLUSH_REQUESTS]++;
        head_counts[COUNTER_FLUSH_REQUESTS]++;
        flush_events++;
        if (reply_words[1][4:0] < FLUSH_ENTRIES) begin
          open_flushes[reply_words[1][4:0]] = 1'b1;
        end
        check_flush_request();
        design_requests.push_back('{current_cycle, reply_words[1][7:0], reply_words[1][9:8],
                                    {reply_words[2], reply_words[3]}});
      end

      // Flow detected
      OPCODE_FLOW_DETECTED: begin
        if (length != 2 || header[23:0] != 24'd0) begin
          fail($sformatf("flow-detected request %h has %0d words or a nonzero tag", header, length));
          return;
        end
        counts[COUNTER_FLOW_REQUESTS]++;
        head_counts[COUNTER_FLOW_REQUESTS]++;
        if (!known_ips.exists(reply_words[1])) begin
          fail($sformatf("flow-detected request for IPv4 %h, which no frame carried", reply_words[1]));
        end
      end

      default: begin
        fail($sformatf("ctrl_out packet with unknown opcode %h", opcode));
      end
    endcase
  endfunction

  // Compare every output with the expected line
  function automatic void compare_outputs(logic [OUTPUT_BITS-1:0] expected);
    logic [OUTPUT_BITS-1:0] actual;
    logic [63:0] actual_field;
    logic [63:0] expected_field;
    logic [63:0] mask;
    actual = {1'b0, mac_ready, sar_valid, sar_sop, sar_eop, sar_error, sar_empty, sar_data, sar_descriptor,
              ctrl_in_ready, ctrl_out_valid, ctrl_out_last, ctrl_out_data};
    if (actual === expected) return;
    for (int field = 0; field < 12; field++) begin
      mask = field_width[field] == 64 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'd1 << field_width[field]) - 64'd1;
      for (int lane = 0; lane < field_lanes[field]; lane++) begin
        actual_field = 64'(actual >> (field_lsb[field] + lane * field_width[field])) & mask;
        expected_field = 64'(expected >> (field_lsb[field] + lane * field_width[field])) & mask;
        if (field_names[field] == "sar_descriptor" && expected[443 + lane] === 1'b1 && expected[439 + lane] !== 1'b1) begin
          continue;
        end
        if (actual_field !== expected_field) begin
          mismatches++;
          failures++;
          if (failures <= REPORT_LIMIT) begin
            if (field_lanes[field] > 1) begin
              $display("MISMATCH cycle %0d %s[%0d] expected %0h got %0h", current_cycle, field_names[field], lane,
                       expected_field, actual_field);
            end else begin
              $display("MISMATCH cycle %0d %s expected %0h got %0h", current_cycle, field_names[field],
                       expected_field, actual_field);
            end
          end
        end
      end
    end
  endfunction

  // Check that both input ports open together once the table clear is done, in block cycle 513
  function automatic void check_ports_open();
    if (mac_ready !== 4'hF || ctrl_in_ready !== 1'b1) begin
      fail($sformatf("mac_ready %b and ctrl_in_ready %b in the first cycle after the table clear, %0d cycles after the reset",
                     mac_ready, ctrl_in_ready, cycles_since_release));
    end
  endfunction

  // Check the rules of reset and table clear
  function automatic void check_reset_rules();
    if (mac_ready !== 4'd0) begin
      fail($sformatf("mac_ready %b while in reset or table clear", mac_ready));
    end
    if (ctrl_in_ready !== 1'b0) begin
      fail($sformatf("ctrl_in_ready %b while in reset or table clear", ctrl_in_ready));
    end
    if (sar_valid !== 4'd0) begin
      fail($sformatf("sar_valid %b while in reset or table clear", sar_valid));
    end
    if (ctrl_out_valid !== 1'b0) begin
      fail($sformatf("ctrl_out_valid %b while in reset or table clear", ctrl_out_valid));
    end
  endfunction

  // Check the valid/ready rules of the output streams
  function automatic void check_output_rules();
    for (int uplink = 0; uplink < 4; uplink++) begin
      if (sar_valid[uplink] !== 1'b1) begin
        if (sar_sop[uplink] !== 1'b0 || sar_eop[uplink] !== 1'b0 || sar_error[uplink] !== 1'b0 ||
            sar_empty[3*uplink +: 3] !== 3'd0 || sar_data[64*uplink +: 64] !== 64'd0 ||
            sar_descriptor[32*uplink +: 32] !== 32'd0) begin
          fail($sformatf("sar uplink %0d: outputs not 0 while sar_valid is %b", uplink, sar_valid[uplink]));
        end
      end
      if (sar_waiting[uplink]) begin
        if (sar_valid[uplink] !== 1'b1 || sar_data[64*uplink +: 64] !== sar_held_data[uplink] ||
            {sar_sop[uplink], sar_eop[uplink], sar_error[uplink]} !== sar_held_flags[uplink][2:0] ||
            sar_empty[3*uplink +: 3] !== sar_held_empty[uplink] ||
            sar_descriptor[32*uplink +: 32] !== sar_held_descriptor[uplink]) begin
          fail($sformatf("sar uplink %0d: word changed or withdrawn before sar_ready took it", uplink));
        end
      end
      if (sar_valid[uplink] === 1'b1 && sar_sop[uplink] === 1'b1 && !first_valid_armed[uplink]) begin
        first_valid_armed[uplink] = 1;
        first_valid_cycle[uplink] = current_cycle;
      end
    end
    if (ctrl_out_valid !== 1'b1 && (ctrl_out_last !== 1'b0 || ctrl_out_data !== 32'd0)) begin
      fail($sformatf("ctrl_out_last/data %b/%h while ctrl_out_valid is %b", ctrl_out_last, ctrl_out_data,
                     ctrl_out_valid));
    end
    if (ctrl_out_waiting) begin
      if (ctrl_out_valid !== 1'b1 || ctrl_out_last !== ctrl_out_held_last || ctrl_out_data !== ctrl_out_held_data) begin
        fail("ctrl_out word changed or withdrawn before ctrl_out_ready took it");
      end
    end else if (reply_words.size() > 0 && ctrl_out_valid !== 1'b1) begin
      fail("ctrl_out_valid fell inside a packet");
    end
  endfunction

  // Note the stimulus's own valid/ready faults
  function automatic void check_stimulus_rules();
    for (int port = 0; port < 4; port++) begin
      if (mac_waiting[port] && (mac_valid[port] !== 1'b1 || mac_data[64*port +: 64] !== mac_held_data[port])) begin
        note_stimulus($sformatf("MAC port %0d withdrew or changed a word that mac_ready had not taken", port));
      end
    end
    if (ctrl_in_waiting && (ctrl_in_valid !== 1'b1 || ctrl_in_data !== ctrl_in_held_data)) begin
      note_stimulus("ctrl_in withdrew or changed a word that ctrl_in_ready had not taken");
    end
  endfunction

  // Remember this cycle's waiting words for the hold rules
  function automatic void remember_waiting();
    for (int lane = 0; lane < 4; lane++) begin
      sar_waiting[lane] = sar_valid[lane] === 1'b1 && sar_ready[lane] !== 1'b1;
      sar_held_data[lane] = sar_data[64*lane +: 64];
      sar_held_flags[lane] = {1'b0, sar_sop[lane], sar_eop[lane], sar_error[lane]};
      sar_held_empty[lane] = sar_empty[3*lane +: 3];
      sar_held_descriptor[lane] = sar_descriptor[32*lane +: 32];
      mac_waiting[lane] = mac_valid[lane] === 1'b1 && mac_ready[lane] !== 1'b1;
      if (sar_ready[lane] !== 1'b1) begin
        ready_low_cycle[lane] = current_cycle;
      end
      mac_held_data[lane] = mac_data[64*lane +: 64];
    end
    ctrl_out_waiting = ctrl_out_valid === 1'b1 && ctrl_out_ready !== 1'b1;
    ctrl_out_held_last = ctrl_out_last;
    ctrl_out_held_data = ctrl_out_data;
    ctrl_in_waiting = ctrl_in_valid === 1'b1 && ctrl_in_ready !== 1'b1;
    ctrl_in_held_data = ctrl_in_data;
  endfunction

  // Follow every transfer of this cycle
  function automatic void take_transfers();
    for (int port = 0; port < 4; port++) begin
      if (mac_valid[port] === 1'b1 && mac_ready[port] === 1'b1) begin
        take_mac_word(port);
      end
    end
    for (int uplink = 0; uplink < 4; uplink++) begin
      if (sar_valid[uplink] === 1'b1 && sar_ready[uplink] === 1'b1) begin
        take_sar_word(uplink);
      end
    end

    // Take replies before requests, so a table write sees an ACK that leaves in its cycle
    if (ctrl_out_valid === 1'b1 && ctrl_out_ready === 1'b1) begin
      reply_words.push_back(ctrl_out_data);
      if (ctrl_out_last === 1'b1) begin
        take_reply();
        reply_words.delete();
      end
    end
    if (ctrl_in_valid === 1'b1 && ctrl_in_ready === 1'b1) begin
      request_words.push_back(ctrl_in_data);
      if (ctrl_in_last) begin
        take_request();
        request_words.delete();
      end
    end
  endfunction

  // Check one cycle, just before the next rising edge
  function automatic void check_cycle(int cycle);
    current_cycle = cycle;

    // Compare with the expected file outside reset and its settling cycles
    if (rst_core_n !== 1'b1) begin
      settle_cycles = RESET_SETTLE_CYCLES;
      seen_reset = 1;
      cycles_since_release = 0;
    end else if (settle_cycles > 0) begin
      settle_cycles--;
    end else if (EXACT_CASE) begin
      compare_outputs(expected_lines[cycle][OUTPUT_BITS-1:0]);
    end
    if (!seen_reset) return;

    // Hold the ports closed in reset and table clear, and open them in the first cycle after
    if (rst_core_n !== 1'b1 || cycles_since_release < PORTS_CLOSED_CYCLES) begin
      check_reset_rules();
    end else if (cycles_since_release == PORTS_CLOSED_CYCLES) begin
      check_ports_open();
    end
    if (rst_core_n !== 1'b1) begin
      clear_run_state();
      return;
    end

    // Check the streams and follow the transfers
    if (settle_cycles == 0) begin
      check_output_rules();
    end
    check_stimulus_rules();
    take_transfers();
    follow_ingress_head();
    remember_waiting();
    if (!EXACT_CASE) begin
      follow_replay(cycle);
    end

    // Keep the counters' history
    for (int counter = 0; counter < COUNTERS; counter++) begin
      head_history[counter][cycle % COUNTER_RING] = head_counts[counter];
    end
    cycles_since_release++;
  endfunction

  // Build the replay from the case: every word and packet that transferred in it, with its timing
  function automatic void prepare_replay();
    logic [INPUT_BITS-1:0] line_in;
    logic [OUTPUT_BITS-1:0] line_out;
    bit offering [4];
    int offer_start [4];
    int last_transfer [4];
    bit ctrl_offering;
    int ctrl_offer_start;
    replay_packet_t packet;
    bit packet_open;
    bit [31:0] out_words[$];
    int replies;
    flush_request_t case_requests[$];
    int case_request_numbers[$];
    int key_numbers [bit [63:0]];
    replay_word_t word;
    bit [31:0] data;
    packet_open = 0;
    replies = 0;
    ctrl_offering = 0;
    ctrl_offer_start = 0;
    for (int port = 0; port < 4; port++) begin
      offering[port] = 0;
      offer_start[port] = 0;
      last_transfer[port] = -1;
    end
    for (int line = 0; line < line_count; line++) begin
      line_in = input_lines[line][INPUT_BITS-1:0];
      line_out = expected_lines[line][OUTPUT_BITS-1:0];

      // Start again at each reset
      if (line_in[323] !== 1'b1) begin
        replies = 0;
        packet_open = 0;
        ctrl_offering = 0;
        out_words.delete();
        case_requests.delete();
        case_request_numbers.delete();
        key_numbers.delete();
        for (int port = 0; port < 4; port++) begin
          offering[port] = 0;
          last_transfer[port] = -1;
        end
        continue;
      end

      // Take each MAC word that transferred, with the cycle it was first offered
      for (int port = 0; port < 4; port++) begin
        if (line_in[319 + port] !== 1'b1) begin
          offering[port] = 0;
          continue;
        end
        if (!offering[port]) begin
          offering[port] = 1;
          offer_start[port] = line;
        end
        if (line_out[447 + port] === 1'b1) begin
          word.flags = {line_in[315 + port], line_in[311 + port], line_in[307 + port], 1'b0};
          word.empty = line_in[295 + 3*port +: 3];
          word.data = line_in[39 + 64*port +: 64];
          word.transfer_cycle = line;
          word.offer_cycle = offer_start[port];
          word.gap = last_transfer[port] < 0 ? -1 : offer_start[port] - last_transfer[port] - 1;
          replay_words[port].push_back(word);
          last_transfer[port] = line;
          offering[port] = 0;
        end
      end

      // Follow the packets that the case's host received
      if (line_out[33] === 1'b1 && line_in[0] === 1'b1) begin
        out_words.push_back(line_out[31:0]);
        if (line_out[32] === 1'b1) begin
          if (out_words[0][31:24] == OPCODE_ACK || out_words[0][31:24] == OPCODE_READ_DATA) begin
            replies++;
          end
          if (out_words[0][31:24] == OPCODE_FLUSH_REQUEST && out_words.size() == 5) begin
            case_requests.push_back('{line, out_words[1][7:0], out_words[1][9:8], {out_words[2], out_words[3]}});
            case_request_numbers.push_back(key_numbers.exists({out_words[2], out_words[3]}) ?
                                           key_numbers[{out_words[2], out_words[3]}] : 0);
            key_numbers[{out_words[2], out_words[3]}] = case_request_numbers[$] + 1;
          end
          out_words.delete();
        end
      end

      // Take each ctrl_in packet that transferred, with the replies its host had seen when it began
      if (line_in[34] !== 1'b1) begin
        ctrl_offering = 0;
        continue;
      end
      if (!ctrl_offering) begin
        ctrl_offering = 1;
        ctrl_offer_start = line;
      end
      if (line_out[34] !== 1'b1) continue;
      ctrl_offering = 0;
      data = line_in[32:1];
      if (!packet_open) begin
        packet.words.delete();
        packet.offer_cycle = ctrl_offer_start;
        packet.replies_before = replies;
        packet.response = 0;
        packet.request_key = 64'd0;
        packet.request_number = -1;
        packet.delay = 0;
        packet.due_cycle = -1;
        packet_open = 1;
      end
      packet.words.push_back(data);
      if (line_in[33] !== 1'b1) continue;
      packet_open = 0;
      packet.transfer_cycle = line;

      // Tie a flush response to the request it answers, by key and count, so that it can answer the
      // design's own request for that key after the same delay
      if (packet.words[0][31:24] == OPCODE_FLUSH_RESPONSE && packet.words.size() == 2) begin
        packet.response = 1;
        packet.due_cycle = packet.offer_cycle;
        for (int index = case_requests.size() - 1; index >= 0; index--) begin
          if (case_requests[index].entry == {3'd0, packet.words[1][4:0]} &&
              case_requests[index].generation == packet.words[1][9:8]) begin
            packet.request_key = case_requests[index].key;
            packet.request_number = case_request_numbers[index];
            packet.delay = packet.offer_cycle - case_requests[index].cycle;
            packet.due_cycle = -1;
            break;
          end
        end
        replay_responses.push_back(packet);
      end else begin
        replay_commands.push_back(packet);
      end
    end
  endfunction

  // Drop what the case sent before a reset
  function automatic void drop_replay_before(int line);
    for (int port = 0; port < 4; port++) begin
      while (replay_words[port].size() > 0 && replay_words[port][0].transfer_cycle < line) begin
        void'(replay_words[port].pop_front());
      end
      replay_offered[port] = 0;
      replay_last_taken[port] = -1;
    end
    while (replay_commands.size() > 0 && replay_commands[0].transfer_cycle < line) begin
      void'(replay_commands.pop_front());
    end
    for (int index = replay_responses.size() - 1; index >= 0; index--) begin
      if (replay_responses[index].transfer_cycle < line) begin
        replay_responses.delete(index);
      end
    end
    replay_sending = 0;
    design_requests.delete();
    replay_replies = 0;
  endfunction

  // Follow the replay's transfers, and time each flush response from the design's own request
  function automatic void follow_replay(int line);
    int count;
    for (int port = 0; port < 4; port++) begin
      if (replay_offered[port] && mac_ready[port] === 1'b1) begin
        void'(replay_words[port].pop_front());
        replay_offered[port] = 0;
        replay_last_taken[port] = line;
      end
    end
    if (replay_sending && ctrl_in_ready === 1'b1) begin
      replay_index++;
      if (replay_index == replay_current.words.size()) begin
        replay_sending = 0;
      end
    end
    foreach (replay_responses[index]) begin
      if (replay_responses[index].due_cycle < 0) begin
        count = 0;
        foreach (design_requests[request]) begin
          if (design_requests[request].key == replay_responses[index].request_key) begin
            if (count == replay_responses[index].request_number) begin
              replay_responses[index].due_cycle = design_requests[request].cycle + replay_responses[index].delay;
              replay_responses[index].words[1] = {22'd0, design_requests[request].generation, 3'd0,
                                                  design_requests[request].entry[4:0]};
            end
            count++;
          end
        end
      end
    end
  endfunction

  // Apply one line of the replay: reset and ready inputs from the case, words when the design can take them
  function automatic void apply_replay(int line);
    int due;
    int chosen;
    {rst_core_n, mac_valid, mac_sop, mac_eop, mac_error, mac_empty, mac_data, sar_ready, ctrl_in_valid,
     ctrl_in_last, ctrl_in_data, ctrl_out_ready} = input_lines[line][INPUT_BITS-1:0];
    mac_valid = '0;
    mac_sop = '0;
    mac_eop = '0;
    mac_error = '0;
    mac_empty = '0;
    mac_data = '0;
    ctrl_in_valid = 1'b0;
    ctrl_in_last = 1'b0;
    ctrl_in_data = '0;
    if (rst_core_n !== 1'b1) begin
      drop_replay_before(line);
      return;
    end

    // Offer each port's next word: at once after the last one if the case sent it so, else after the
    // case's gap and not before the case's cycle
    for (int port = 0; port < 4; port++) begin
      if (!replay_offered[port] && replay_words[port].size() > 0) begin
        if (replay_words[port][0].gap < 0 || replay_last_taken[port] < 0) begin
          due = replay_words[port][0].offer_cycle;
        end else if (replay_words[port][0].gap == 0) begin
          due = replay_last_taken[port] + 1;
        end else begin
          due = replay_last_taken[port] + 1 + replay_words[port][0].gap;
          if (replay_words[port][0].offer_cycle > due) due = replay_words[port][0].offer_cycle;
        end
        replay_offered[port] = line >= due;
      end
      if (replay_offered[port]) begin
        {mac_sop[port], mac_eop[port], mac_error[port]} = replay_words[port][0].flags[3:1];
        mac_valid[port] = 1'b1;
        mac_empty[3*port +: 3] = replay_words[port][0].empty;
        mac_data[64*port +: 64] = replay_words[port][0].data;
      end
    end

    // Send a due flush response first, else the next command once the replies it waited for are in
    if (!replay_sending) begin
      chosen = -1;
      foreach (replay_responses[index]) begin
        if (replay_responses[index].due_cycle >= 0 && replay_responses[index].due_cycle <= line &&
            (chosen < 0 || replay_responses[index].due_cycle < replay_responses[chosen].due_cycle)) begin
          chosen = index;
        end
      end
      if (chosen >= 0) begin
        replay_current = replay_responses[chosen];
        replay_responses.delete(chosen);
        replay_sending = 1;
        replay_index = 0;
      end else if (replay_commands.size() > 0 && replay_commands[0].offer_cycle <= line &&
                   replay_replies >= replay_commands[0].replies_before) begin
        replay_current = replay_commands.pop_front();
        replay_sending = 1;
        replay_index = 0;
      end
    end
    if (replay_sending) begin
      ctrl_in_valid = 1'b1;
      ctrl_in_last = replay_index == replay_current.words.size() - 1;
      ctrl_in_data = replay_current.words[replay_index];
    end
  endfunction

  // Report what the replay could not send
  function automatic void report_replay();
    int words;
    words = 0;
    for (int port = 0; port < 4; port++) begin
      words += replay_words[port].size();
    end
    $display("Replay left %0d MAC words, %0d commands and %0d flush responses unsent", words,
             replay_commands.size() + (replay_sending ? 1 : 0), replay_responses.size());
  endfunction

  // Measure the workload's steady-state rate
  function automatic void report_throughput();
    int window_start;
    int window_end;
    int frames;
    window_start = -1;
    frames = 0;
    if (sar_eop_cycles.size() > 0) begin
      window_start = sar_eop_cycles[0] + WARMUP_CYCLES;
    end
    window_end = last_mac_eop_cycle;
    if (window_start < 0 || window_end - window_start < 1000) begin
      fail($sformatf("workload: no steady-state window (first frame out %0d, last frame in %0d)",
                     window_start, window_end));
      return;
    end
    foreach (sar_eop_cycles[index]) begin
      if (sar_eop_cycles[index] >= window_start && sar_eop_cycles[index] < window_end) begin
        frames++;
      end
    end
    $display("Steady state from cycle %0d to %0d: %0d frames out", window_start, window_end, frames);
    $display("FIGURE frames_per_kcycle %0d", (frames * 1000) / (window_end - window_start));
  endfunction

  // Report the run and end it
  task automatic finish_run();
    current_cycle = line_count;
    if (test_name == "workload") begin
      report_throughput();
    end
    if (test_name == "latency") begin
      if (worst_latency < 0) begin
        fail("latency: no frame left the block uncontended");
      end else begin
        $display("Latency measured on %0d uncontended frames", latency_frames);
        $display("FIGURE latency_cycles %0d", worst_latency);
      end
    end
    $display("Frames in %0d, out %0d, matched %0d, not out %0d, cut by a framing fault %0d, stray words %0d",
             frames_in_total, frames_out_total, frames_matched, pending_frames.size(), faulty_frames, stray_words);
    $display("Control requests %0d, replies and requests out %0d, flush requests %0d, replies awaited %0d",
             requests_total, replies_total, counts[COUNTER_FLUSH_REQUESTS], expected_replies.size());
    $display("Frame pairs checked for order %0d, left out for two DMACs to one IPv4 destination %0d", order_checked,
             order_unchecked);
    if (!EXACT_CASE) begin
      report_replay();
    end
    if (stimulus_notes > 0) begin
      $display("Stimulus notes %0d", stimulus_notes);
    end
    if (failures > 0) begin
      $display("%0d failures (%0d output mismatches) in test=%s", failures, mismatches, case_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Load the case files
  task automatic load_case();
    string input_path;
    string expected_path;
    int file;
    int expected_count;
    input_path = {"tests/cases/", case_name, ".in.hex"};
    expected_path = {"tests/cases/", case_name, ".out.hex"};
    file = $fopen(input_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %s", input_path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %s", expected_path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    for (int line = 0; line < MAX_CYCLES; line++) begin
      input_lines[line] = {1'b1, {INPUT_BITS{1'b0}}};
      expected_lines[line] = {1'b1, {OUTPUT_BITS{1'b0}}};
    end
    $readmemh(input_path, input_lines);
    $readmemh(expected_path, expected_lines);
    line_count = 0;
    while (line_count < MAX_CYCLES && input_lines[line_count][INPUT_BITS] === 1'b0) begin
      line_count++;
    end
    expected_count = 0;
    while (expected_count < MAX_CYCLES && expected_lines[expected_count][OUTPUT_BITS] === 1'b0) begin
      expected_count++;
    end
    if (line_count == 0 || line_count != expected_count) begin
      $display("ERROR: %s has %0d lines and %s has %0d", input_path, line_count, expected_path, expected_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Apply one line of inputs
  task automatic apply_inputs(int line);
    {rst_core_n, mac_valid, mac_sop, mac_eop, mac_error, mac_empty, mac_data, sar_ready, ctrl_in_valid,
     ctrl_in_last, ctrl_in_data, ctrl_out_ready} = input_lines[line][INPUT_BITS-1:0];
    scan_mode = scan_mode_wanted(line);
  endtask

  // Raise scan_mode in the reset run once the synchronizer has released the reset
  // With scan_en low the flip-flops stay functional and take their reset straight from rst_core_n, which is high,
  // so the outputs must not change. scan_mode falls with rst_core_n so that every release still passes the
  // synchronizer, as the case expects.
  function automatic logic scan_mode_wanted(int line);
    if (test_name != "reset" || line < SCAN_MODE_SETTLE) begin
      return 1'b0;
    end
    for (int back = 0; back <= SCAN_MODE_SETTLE; back++) begin
      if (input_lines[line - back][INPUT_BITS-1] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Run the case
  initial begin : stimulus
    real half_period;
    real input_delay;
    real sample_margin;

    // Start with quiet inputs and the reset released
    clk_core = 1'b0;
    rst_core_n = 1'b1;
    mac_valid = '0;
    mac_sop = '0;
    mac_eop = '0;
    mac_error = '0;
    mac_data = '0;
    mac_empty = '0;
    sar_ready = '0;
    ctrl_in_valid = 1'b0;
    ctrl_in_last = 1'b0;
    ctrl_in_data = '0;
    ctrl_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clear_bench_state();

    // Read the run's settings
    test_name = "smoke";
    seed = 0;
    period_ns = 6.430;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = test_name == "random" ? $sformatf("random_seed%0d", seed) : test_name;
    load_case();
    $display("Bench test=%s: %0d cycles from tests/cases/%s at %.3f ns", test_name, line_count, case_name,
             period_ns);
    if (!EXACT_CASE) begin
      prepare_replay();
      $display("Expected-file compare skipped: this build has %0d header processors and the case is cycle-exact for 4",
               PROCESSORS);
      $display("The case's words and packets are replayed against the design's ready signals, checked by the bench's own scoreboard");
    end

    // Start the watchdog
    fork
      begin
        #((line_count + WATCHDOG_MARGIN) * period_ns);
        $display("ERROR: watchdog, the run did not end after %0d cycles", line_count + WATCHDOG_MARGIN);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Apply inputs after each rising edge and check outputs before the next
    half_period = period_ns / 2.0;
    input_delay = period_ns / 5.0;
    sample_margin = period_ns / 10.0;

    // Run three cycles with the reset released, then assert it
    // From a random start the synchronizer can be low from time 0, and a reset net that falls at time 0 is not
    // an edge to the simulator. A flip-flop on a gated clock that stays off during the reset would then keep
    // its start value. After these cycles the reset's fall reaches every flip-flop as an edge.
    repeat (3) begin
      #(half_period);
      clk_core = 1'b1;
      #(half_period);
      clk_core = 1'b0;
    end
    rst_core_n = 1'b0;
    #(half_period);
    for (int cycle = 0; cycle < line_count; cycle++) begin
      clk_core = 1'b1;
      #(input_delay);
      if (EXACT_CASE) begin
        apply_inputs(cycle);
      end else begin
        apply_replay(cycle);
      end
      #(half_period - input_delay);
      clk_core = 1'b0;
      #(half_period - sample_margin);
      check_cycle(cycle);
      if (cycle % PROGRESS_INTERVAL == PROGRESS_INTERVAL - 1) begin
        $display("Cycle %0d: frames in %0d, out %0d, failures %0d", cycle + 1, frames_in_total, frames_out_total,
                 failures);
      end
      if (failures >= REPORT_LIMIT) begin
        $display("Stopping at cycle %0d after %0d failures", cycle, failures);
        break;
      end
      #(sample_margin);
    end
    finish_run();
  end

endmodule
