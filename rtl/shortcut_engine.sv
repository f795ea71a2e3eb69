// Shortcut engine top level

module shortcut_engine #(
  parameter int HEADER_PROCESSORS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // MAC streams
  input  logic [3:0]   mac_valid,
  input  logic [3:0]   mac_sop,
  input  logic [3:0]   mac_eop,
  input  logic [3:0]   mac_error,
  input  logic [255:0] mac_data,
  input  logic [11:0]  mac_empty,
  output logic [3:0]   mac_ready,

  // SAR streams
  output logic [3:0]   sar_valid,
  output logic [3:0]   sar_sop,
  output logic [3:0]   sar_eop,
  output logic [3:0]   sar_error,
  output logic [255:0] sar_data,
  output logic [11:0]  sar_empty,
  output logic [127:0] sar_descriptor,
  input  logic [3:0]   sar_ready,

  // Control stream
  input  logic         ctrl_in_valid,
  input  logic         ctrl_in_last,
  input  logic [31:0]  ctrl_in_data,
  output logic         ctrl_in_ready,
  output logic         ctrl_out_valid,
  output logic         ctrl_out_last,
  output logic [31:0]  ctrl_out_data,
  input  logic         ctrl_out_ready,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import sce_pkg::*;

  localparam int PROCESSORS = HEADER_PROCESSORS;

  logic reset_n;

  // Lookup requests, header processors to lookup engine
  logic [PROCESSORS-1:0] lookup_request_valid;
  lookup_request_t       lookup_request [PROCESSORS];
  logic [PROCESSORS-1:0] lookup_request_ready;

  // Decisions, ordering controller to header processors
  logic                  decision_valid;
  decision_t             decision;

  // Egress order FIFOs
  logic [UPLINKS-1:0]    order_push;
  order_entry_t          order_entry [UPLINKS];
  logic [UPLINKS-1:0]    order_almost_full;
  logic [UPLINKS-1:0]    marker_done;
  logic [4:0]            marker_entry [UPLINKS];

  // Hold-buffer descriptor pool
  logic                  descriptor_available;
  logic [5:0]            descriptor_free;
  logic                  descriptor_take;
  logic                  descriptor_link;
  logic [5:0]            descriptor_link_tail;
  logic [5:0]            descriptor_link_next;

  // Event counts for the control unit
  logic [PORTS-1:0]      count_frame_in;
  logic [PORTS-1:0]      count_error_frame;
  logic [UPLINKS-1:0]    count_frame_out;
  logic                  count_bank_overflow;

  logic                  tables_ready;

  // Reset release
  reset_synchronizer reset_sync (
    .clock(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .synchronized_reset_n(reset_n)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

  // ---- Datapath units: mac_ingress, frame_dispatcher, header_processor, egress_scheduler, hold_buffer ----

  // Ingress head words
  logic [PORTS-1:0]                   ingress_valid;
  logic [PORTS-1:0]                   ingress_start;
  logic [PORTS-1:0]                   ingress_eop;
  logic [PORTS-1:0]                   ingress_error;
  logic [PORTS-1:0][3:0]              ingress_bytes;
  logic [PORTS-1:0][63:0]             ingress_data;
  logic [PORTS-1:0]                   ingress_pop;

  // Dispatcher crossbar to the header processors
  logic [PROCESSORS-1:0]              word_valid;
  logic [PROCESSORS-1:0]              word_start;
  logic [PROCESSORS-1:0]              word_eop;
  logic [PROCESSORS-1:0]              word_error;
  logic [PROCESSORS-1:0][3:0]         word_bytes;
  logic [PROCESSORS-1:0][63:0]        word_data;
  logic [PROCESSORS-1:0][1:0]         word_port;
  logic [PROCESSORS-1:0]              word_expected;
  logic [PROCESSORS-1:0][1:0]         credit_return;
  logic [PROCESSORS-1:0]              frame_done;
  logic [PROCESSORS-1:0]              request_busy;

  // Header processor output registers
  logic [PROCESSORS-1:0][63:0]        processor_data;
  logic [PROCESSORS-1:0]              processor_sop;
  logic [PROCESSORS-1:0]              processor_eop;
  logic [PROCESSORS-1:0]              processor_error;
  logic [PROCESSORS-1:0][2:0]         processor_empty;
  logic [PROCESSORS-1:0][5:0]         processor_descriptor;
  logic [PROCESSORS-1:0][3:0]         processor_to_egress;
  logic [PROCESSORS-1:0][3:0]         processor_to_bank;
  logic [PROCESSORS-1:0][3:0]         processor_egress_take;
  logic [PROCESSORS-1:0][3:0]         processor_bank_take;
  logic [UPLINKS-1:0][PROCESSORS-1:0] egress_valid;
  logic [UPLINKS-1:0][PROCESSORS-1:0] egress_take;
  logic [UPLINKS-1:0][PROCESSORS-1:0] bank_valid;
  logic [UPLINKS-1:0][PROCESSORS-1:0] bank_take;

  // Releases from the hold buffer
  logic [UPLINKS-1:0]                 release_valid;
  logic [UPLINKS-1:0][5:0]            release_head;
  logic [UPLINKS-1:0][5:0]            release_count;
  logic [UPLINKS-1:0]                 release_done;
  logic [UPLINKS-1:0]                 held_valid;
  logic [UPLINKS-1:0][63:0]           held_data;
  logic [UPLINKS-1:0]                 held_sop;
  logic [UPLINKS-1:0]                 held_eop;
  logic [UPLINKS-1:0]                 held_error;
  logic [UPLINKS-1:0][2:0]            held_empty;
  logic [UPLINKS-1:0]                 held_take;

  // MAC ingress
  for (genvar port = 0; port < PORTS; port++) begin : ingress
    mac_ingress unit (
      .clock(clk_core),
      .reset_n(reset_n),
      .tables_ready(tables_ready),
      .mac_valid(mac_valid[port]),
      .mac_sop(mac_sop[port]),
      .mac_eop(mac_eop[port]),
      .mac_error(mac_error[port]),
      .mac_empty(mac_empty[3*port+2:3*port]),
      .mac_data(mac_data[64*port+63:64*port]),
      .mac_ready(mac_ready[port]),
      .head_valid(ingress_valid[port]),
      .head_start(ingress_start[port]),
      .head_eop(ingress_eop[port]),
      .head_error(ingress_error[port]),
      .head_bytes(ingress_bytes[port]),
      .head_data(ingress_data[port]),
      .head_pop(ingress_pop[port]),
      .count_frame_in(count_frame_in[port]),
      .count_error_frame(count_error_frame[port])
    );
  end

  // Frame dispatcher
  frame_dispatcher #(
    .PROCESSORS(PROCESSORS)
  ) dispatcher (
    .clock(clk_core),
    .reset_n(reset_n),
    .head_valid(ingress_valid),
    .head_start(ingress_start),
    .head_eop(ingress_eop),
    .head_error(ingress_error),
    .head_bytes(ingress_bytes),
    .head_data(ingress_data),
    .head_pop(ingress_pop),
    .word_valid(word_valid),
    .word_start(word_start),
    .word_eop(word_eop),
    .word_error(word_error),
    .word_bytes(word_bytes),
    .word_data(word_data),
    .word_port(word_port),
    .word_expected(word_expected),
    .credit_return(credit_return),
    .frame_done(frame_done),
    .request_busy(request_busy)
  );

  // Header processors
  for (genvar processor = 0; processor < PROCESSORS; processor++) begin : processors
    for (genvar uplink = 0; uplink < UPLINKS; uplink++) begin : crossbar
      assign egress_valid[uplink][processor] = processor_to_egress[processor][uplink];
      assign bank_valid[uplink][processor] = processor_to_bank[processor][uplink];
      assign processor_egress_take[processor][uplink] = egress_take[uplink][processor];
      assign processor_bank_take[processor][uplink] = bank_take[uplink][processor];
    end

    header_processor #(
      .INDEX(processor)
    ) unit (
      .clock(clk_core),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .word_valid(word_valid[processor]),
      .word_start(word_start[processor]),
      .word_eop(word_eop[processor]),
      .word_error(word_error[processor]),
      .word_bytes(word_bytes[processor]),
      .word_data(word_data[processor]),
      .word_port(word_port[processor]),
      .word_expected(word_expected[processor]),
      .credit_return(credit_return[processor]),
      .frame_done(frame_done[processor]),
      .request_busy(request_busy[processor]),
      .lookup_request_valid(lookup_request_valid[processor]),
      .lookup_request(lookup_request[processor]),
      .lookup_request_ready(lookup_request_ready[processor]),
      .decision_valid(decision_valid),
      .decision(decision),
      .out_data(processor_data[processor]),
      .out_sop(processor_sop[processor]),
      .out_eop(processor_eop[processor]),
      .out_error(processor_error[processor]),
      .out_empty(processor_empty[processor]),
      .out_descriptor(processor_descriptor[processor]),
      .out_to_egress(processor_to_egress[processor]),
      .out_to_bank(processor_to_bank[processor]),
      .egress_take(processor_egress_take[processor]),
      .bank_take(processor_bank_take[processor])
    );
  end

  // Egress schedulers
  for (genvar uplink = 0; uplink < UPLINKS; uplink++) begin : egress
    egress_scheduler #(
      .PROCESSORS(PROCESSORS)
    ) unit (
      .clock(clk_core),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .order_push(order_push[uplink]),
      .order_entry(order_entry[uplink]),
      .order_almost_full(order_almost_full[uplink]),
      .marker_done(marker_done[uplink]),
      .marker_entry(marker_entry[uplink]),
      .processor_data(processor_data),
      .processor_sop(processor_sop),
      .processor_eop(processor_eop),
      .processor_error(processor_error),
      .processor_empty(processor_empty),
      .processor_valid(egress_valid[uplink]),
      .processor_take(egress_take[uplink]),
      .release_valid(release_valid[uplink]),
      .release_head(release_head[uplink]),
      .release_count(release_count[uplink]),
      .release_done(release_done[uplink]),
      .held_valid(held_valid[uplink]),
      .held_data(held_data[uplink]),
      .held_sop(held_sop[uplink]),
      .held_eop(held_eop[uplink]),
      .held_error(held_error[uplink]),
      .held_empty(held_empty[uplink]),
      .held_take(held_take[uplink]),
      .sar_valid(sar_valid[uplink]),
      .sar_sop(sar_sop[uplink]),
      .sar_eop(sar_eop[uplink]),
      .sar_error(sar_error[uplink]),
      .sar_empty(sar_empty[3*uplink+2:3*uplink]),
      .sar_data(sar_data[64*uplink+63:64*uplink]),
      .sar_descriptor(sar_descriptor[32*uplink+31:32*uplink]),
      .sar_ready(sar_ready[uplink]),
      .count_frame_out(count_frame_out[uplink])
    );
  end

  // Hold buffer
  hold_buffer #(
    .PROCESSORS(PROCESSORS)
  ) hold (
    .clock(clk_core),
    .reset_n(reset_n),
    .scan_mode(scan_mode),
    .processor_data(processor_data),
    .processor_sop(processor_sop),
    .processor_eop(processor_eop),
    .processor_error(processor_error),
    .processor_empty(processor_empty),
    .processor_descriptor(processor_descriptor),
    .processor_valid(bank_valid),
    .processor_take(bank_take),
    .release_valid(release_valid),
    .release_head(release_head),
    .release_count(release_count),
    .release_done(release_done),
    .held_valid(held_valid),
    .held_data(held_data),
    .held_sop(held_sop),
    .held_eop(held_eop),
    .held_error(held_error),
    .held_empty(held_empty),
    .held_take(held_take),
    .descriptor_available(descriptor_available),
    .descriptor_free(descriptor_free),
    .descriptor_take(descriptor_take),
    .descriptor_link(descriptor_link),
    .descriptor_link_tail(descriptor_link_tail),
    .descriptor_link_next(descriptor_link_next),
    .count_bank_overflow(count_bank_overflow)
  );

  // ---- End of datapath units ----

  // ---- Control-path units: lookup_engine, ordering_controller, control_unit ----

  // Slot phase, table clear and configuration
  logic              lookup_phase;
  logic              table_clear;
  logic [7:0]        table_clear_index;
  logic [7:0]        bus_vc [PORTS];
  logic [15:0]       flow_threshold;
  logic [7:0]        timeout_limit;

  // Table write token
  logic              token_valid;
  logic              token_vc_write;
  logic              token_install;
  logic              token_shortcut;
  logic [1:0]        token_way;
  logic [7:0]        token_index;
  logic [47:0]       token_key;
  logic [7:0]        token_vc_index;
  logic [5:0]        token_age;
  vc_entry_t         token_vc;
  logic              token_accept;
  logic              token_written;
  logic              token_park;
  logic [4:0]        park_entry;
  logic              entry_release;
  logic [4:0]        release_entry;

  // Flow detection
  logic              flow_ready;
  logic              flow_detected;
  logic [31:0]       flow_destination;

  // Keys for the flush-table match
  logic              compare_valid;
  logic [47:0]       primary_key;
  logic              primary_kind;
  logic              primary_enable;
  logic [47:0]       secondary_key;
  logic              secondary_kind;
  logic              secondary_enable;
  logic              secondary_skip_pending;
  logic [1:0]        compare_port;
  logic              compare_token;

  // Decision stage
  logic              result_valid;
  logic              result_token;
  logic [3:0]        result_processor;
  logic [1:0]        result_port;
  logic              result_path_new;
  logic [7:0]        result_vc_index;
  logic [47:0]       result_key;
  logic              result_kind;
  logic              result_evict;
  logic [31:0]       result_destination;
  logic              decision_advance;
  logic              decision_switch;
  logic              decision_park;
  vc_entry_t         vc_capture;

  // Flush requests and responses
  logic              request_valid;
  logic              request_fallback;
  logic              request_kind;
  logic [1:0]        request_generation;
  logic [4:0]        request_entry;
  logic [47:0]       request_key;
  logic [7:0]        request_vc_index;
  logic              request_taken;
  logic              request_sent;
  logic [4:0]        request_sent_entry;
  logic              response_valid;
  logic [4:0]        response_entry;
  logic [1:0]        response_generation;
  logic              stale_response;
  logic              flush_timeout;
  logic              decision_drop;
  logic [FLUSH_ENTRIES-1:0] entry_held_valid;
  logic [1:0]        entry_held_generation [FLUSH_ENTRIES];
  logic [5:0]        entry_held_count [FLUSH_ENTRIES];

  lookup_engine #(
    .PROCESSORS(PROCESSORS)
  ) lookup (
    .clock(clk_core),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lookup_request_valid(lookup_request_valid),
    .lookup_request(lookup_request),
    .lookup_request_ready(lookup_request_ready),
    .bus_vc(bus_vc),
    .flow_threshold(flow_threshold),
    .clear(table_clear),
    .clear_index(table_clear_index),
    .phase(lookup_phase),
    .token_valid(token_valid),
    .token_vc_write(token_vc_write),
    .token_install(token_install),
    .token_shortcut(token_shortcut),
    .token_way(token_way),
    .token_index(token_index),
    .token_key(token_key),
    .token_vc_index(token_vc_index),
    .token_age(token_age),
    .token_vc(token_vc),
    .token_accept(token_accept),
    .token_written(token_written),
    .flow_ready(flow_ready),
    .flow_detected(flow_detected),
    .flow_destination(flow_destination),
    .compare_valid(compare_valid),
    .primary_key(primary_key),
    .primary_kind(primary_kind),
    .primary_enable(primary_enable),
    .secondary_key(secondary_key),
    .secondary_kind(secondary_kind),
    .secondary_enable(secondary_enable),
    .secondary_skip_pending(secondary_skip_pending),
    .compare_port(compare_port),
    .compare_token(compare_token),
    .result_valid(result_valid),
    .result_token(result_token),
    .result_processor(result_processor),
    .result_port(result_port),
    .result_path_new(result_path_new),
    .result_vc_index(result_vc_index),
    .result_key(result_key),
    .result_kind(result_kind),
    .result_evict(result_evict),
    .result_destination(result_destination),
    .decision_advance(decision_advance),
    .decision_switch(decision_switch),
    .decision_park(decision_park),
    .vc_capture(vc_capture)
  );

  ordering_controller ordering (
    .clock(clk_core),
    .reset_n(reset_n),
    .phase(lookup_phase),
    .compare_valid(compare_valid),
    .primary_key(primary_key),
    .primary_kind(primary_kind),
    .primary_enable(primary_enable),
    .secondary_key(secondary_key),
    .secondary_kind(secondary_kind),
    .secondary_enable(secondary_enable),
    .secondary_skip_pending(secondary_skip_pending),
    .compare_port(compare_port),
    .compare_token(compare_token),
    .result_valid(result_valid),
    .result_token(result_token),
    .result_processor(result_processor),
    .result_port(result_port),
    .result_path_new(result_path_new),
    .result_vc_index(result_vc_index),
    .result_key(result_key),
    .result_kind(result_kind),
    .result_evict(result_evict),
    .result_destination(result_destination),
    .decision_advance(decision_advance),
    .decision_switch(decision_switch),
    .decision_park(decision_park),
    .vc_capture(vc_capture),
    .decision_valid(decision_valid),
    .decision(decision),
    .order_push(order_push),
    .order_entry(order_entry),
    .order_almost_full(order_almost_full),
    .marker_done(marker_done),
    .marker_entry(marker_entry),
    .descriptor_available(descriptor_available),
    .descriptor_free(descriptor_free),
    .descriptor_take(descriptor_take),
    .descriptor_link(descriptor_link),
    .descriptor_link_tail(descriptor_link_tail),
    .descriptor_link_next(descriptor_link_next),
    .timeout_limit(timeout_limit),
    .token_park(token_park),
    .park_entry(park_entry),
    .entry_release(entry_release),
    .release_entry(release_entry),
    .request_valid(request_valid),
    .request_fallback(request_fallback),
    .request_kind(request_kind),
    .request_generation(request_generation),
    .request_entry(request_entry),
    .request_key(request_key),
    .request_vc_index(request_vc_index),
    .request_taken(request_taken),
    .request_sent(request_sent),
    .request_sent_entry(request_sent_entry),
    .response_valid(response_valid),
    .response_entry(response_entry),
    .response_generation(response_generation),
    .stale_response(stale_response),
    .flush_timeout(flush_timeout),
    .decision_drop(decision_drop),
    .held_valid(entry_held_valid),
    .held_generation(entry_held_generation),
    .held_count(entry_held_count)
  );

  control_unit control (
    .clock(clk_core),
    .reset_n(reset_n),
    .phase(lookup_phase),
    .ctrl_in_valid(ctrl_in_valid),
    .ctrl_in_last(ctrl_in_last),
    .ctrl_in_data(ctrl_in_data),
    .ctrl_in_ready(ctrl_in_ready),
    .ctrl_out_valid(ctrl_out_valid),
    .ctrl_out_last(ctrl_out_last),
    .ctrl_out_data(ctrl_out_data),
    .ctrl_out_ready(ctrl_out_ready),
    .tables_ready(tables_ready),
    .clear(table_clear),
    .clear_index(table_clear_index),
    .bus_vc(bus_vc),
    .flow_threshold(flow_threshold),
    .timeout_limit(timeout_limit),
    .token_valid(token_valid),
    .token_vc_write(token_vc_write),
    .token_install(token_install),
    .token_shortcut(token_shortcut),
    .token_way(token_way),
    .token_index(token_index),
    .token_key(token_key),
    .token_vc_index(token_vc_index),
    .token_age(token_age),
    .token_vc(token_vc),
    .token_accept(token_accept),
    .token_written(token_written),
    .token_park(token_park),
    .park_entry(park_entry),
    .entry_release(entry_release),
    .release_entry(release_entry),
    .flow_detected(flow_detected),
    .flow_destination(flow_destination),
    .flow_ready(flow_ready),
    .request_valid(request_valid),
    .request_fallback(request_fallback),
    .request_kind(request_kind),
    .request_generation(request_generation),
    .request_entry(request_entry),
    .request_key(request_key),
    .request_vc_index(request_vc_index),
    .request_taken(request_taken),
    .request_sent(request_sent),
    .request_sent_entry(request_sent_entry),
    .response_valid(response_valid),
    .response_entry(response_entry),
    .response_generation(response_generation),
    .held_valid(entry_held_valid),
    .held_generation(entry_held_generation),
    .held_count(entry_held_count),
    .count_frame_in(count_frame_in),
    .count_error_frame(count_error_frame),
    .count_frame_out(count_frame_out),
    .count_bank_overflow(count_bank_overflow),
    .decision_drop(decision_drop),
    .stale_response(stale_response),
    .flush_timeout(flush_timeout)
  );

  // ---- End of control-path units ----

endmodule
