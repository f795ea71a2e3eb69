// Control unit

module control_unit
  import sce_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        phase,

  // Control streams
  input  logic        ctrl_in_valid,
  input  logic        ctrl_in_last,
  input  logic [31:0] ctrl_in_data,
  output logic        ctrl_in_ready,
  output logic        ctrl_out_valid,
  output logic        ctrl_out_last,
  output logic [31:0] ctrl_out_data,
  input  logic        ctrl_out_ready,

  // Post-reset clear
  output logic        tables_ready,
  output logic        clear,
  output logic [7:0]  clear_index,

  // Configuration
  output logic [7:0]  bus_vc [PORTS],
  output logic [15:0] flow_threshold,
  output logic [7:0]  timeout_limit,

  // Table write token
  output logic        token_valid,
  output logic        token_vc_write,
  output logic        token_install,
  output logic        token_shortcut,
  output logic [1:0]  token_way,
  output logic [7:0]  token_index,
  output logic [47:0] token_key,
  output logic [7:0]  token_vc_index,
  output logic [5:0]  token_age,
  output vc_entry_t   token_vc,
  input  logic        token_accept,
  input  logic        token_written,
  input  logic        token_park,
  input  logic [4:0]  park_entry,
  input  logic        entry_release,
  input  logic [4:0]  release_entry,

  // Flow detection
  input  logic        flow_detected,
  input  logic [31:0] flow_destination,
  output logic        flow_ready,

  // Flush requests and responses
  input  logic        request_valid,
  input  logic        request_fallback,
  input  logic        request_kind,
  input  logic [1:0]  request_generation,
  input  logic [4:0]  request_entry,
  input  logic [47:0] request_key,
  input  logic [7:0]  request_vc_index,
  output logic        request_taken,
  output logic        request_sent,
  output logic [4:0]  request_sent_entry,
  output logic        response_valid,
  output logic [4:0]  response_entry,
  output logic [1:0]  response_generation,

  // Held status of the flush entries
  input  logic [FLUSH_ENTRIES-1:0] held_valid,
  input  logic [1:0]  held_generation [FLUSH_ENTRIES],
  input  logic [5:0]  held_count [FLUSH_ENTRIES],

  // Events to count
  input  logic [PORTS-1:0]   count_frame_in,
  input  logic [PORTS-1:0]   count_error_frame,
  input  logic [UPLINKS-1:0] count_frame_out,
  input  logic        count_bank_overflow,
  input  logic        decision_drop,
  input  logic        stale_response,
  input  logic        flush_timeout
);

  logic        register_write;
  logic [9:0]  register_word;
  logic [15:0] register_write_data;
  logic [31:0] register_read_data;

  logic        reply_valid;
  logic        reply_read;
  logic [7:0]  reply_tag;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic        reply_taken;

  logic        write_busy;
  logic        write_parked;
  logic        write_load;
  logic [7:0]  write_tag;
  logic        write_vc;
  logic        write_install;
  logic        write_shortcut;
  logic [1:0]  write_way;
  logic [7:0]  write_index;
  logic [47:0] write_key;
  logic [7:0]  write_vc_index;
  logic [5:0]  write_age;
  vc_entry_t   write_vc_entry;

  logic        ack_valid;
  logic [7:0]  ack_tag;
  logic        ack_taken;

  logic        flow_valid;
  logic [31:0] flow_held_destination;
  logic        flow_started;
  logic        flow_taken;
  logic        request_started;

  // Clear one index of every table in each write slot after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_index <= '0;
      tables_ready <= 1'b0;
    end else if (phase && !tables_ready) begin
      clear_index <= clear_index + 8'd1;
      tables_ready <= clear_index == 8'hFF;
    end
  end

  assign clear = !tables_ready;

  control_parser parser (
    .clock(clock),
    .reset_n(reset_n),
    .tables_ready(tables_ready),
    .ctrl_in_valid(ctrl_in_valid),
    .ctrl_in_last(ctrl_in_last),
    .ctrl_in_data(ctrl_in_data),
    .ctrl_in_ready(ctrl_in_ready),
    .register_write(register_write),
    .register_word(register_word),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .reply_valid(reply_valid),
    .reply_read(reply_read),
    .reply_tag(reply_tag),
    .reply_status(reply_status),
    .reply_data(reply_data),
    .reply_taken(reply_taken),
    .write_busy(write_busy),
    .write_load(write_load),
    .write_tag(write_tag),
    .write_vc(write_vc),
    .write_install(write_install),
    .write_shortcut(write_shortcut),
    .write_way(write_way),
    .write_index(write_index),
    .write_key(write_key),
    .write_vc_index(write_vc_index),
    .write_age(write_age),
    .write_vc_entry(write_vc_entry),
    .response_valid(response_valid),
    .response_entry(response_entry),
    .response_generation(response_generation)
  );

  table_write_slot write_slot (
    .clock(clock),
    .reset_n(reset_n),
    .load(write_load),
    .load_tag(write_tag),
    .load_vc_write(write_vc),
    .load_install(write_install),
    .load_shortcut(write_shortcut),
    .load_way(write_way),
    .load_index(write_index),
    .load_key(write_key),
    .load_vc_index(write_vc_index),
    .load_age(write_age),
    .load_vc(write_vc_entry),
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
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .ack_taken(ack_taken),
    .busy(write_busy),
    .parked(write_parked)
  );

  control_registers registers (
    .clock(clock),
    .reset_n(reset_n),
    .write(register_write),
    .word(register_word),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .bus_vc(bus_vc),
    .flow_threshold(flow_threshold),
    .timeout_limit(timeout_limit),
    .tables_ready(tables_ready),
    .write_busy(write_busy),
    .write_parked(write_parked),
    .held_valid(held_valid),
    .held_generation(held_generation),
    .held_count(held_count),
    .frame_in(count_frame_in),
    .error_frame(count_error_frame),
    .frame_out(count_frame_out),
    .bank_overflow(count_bank_overflow),
    .decision_drop(decision_drop),
    .flush_request(request_started),
    .stale_response(stale_response),
    .flush_timeout(flush_timeout),
    .flow_request(flow_started)
  );

  // Hold one flow-detected request for the output
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flow_valid <= 1'b0;
      flow_held_destination <= '0;
    end else if (flow_detected) begin
      flow_valid <= 1'b1;
      flow_held_destination <= flow_destination;
    end else if (flow_taken) begin
      flow_valid <= 1'b0;
    end
  end

  assign flow_ready = !flow_valid;

  control_output output_stream (
    .clock(clock),
    .reset_n(reset_n),
    .reply_valid(reply_valid),
    .reply_read(reply_read),
    .reply_tag(reply_tag),
    .reply_status(reply_status),
    .reply_data(reply_data),
    .reply_taken(reply_taken),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .ack_taken(ack_taken),
    .request_valid(request_valid),
    .request_fallback(request_fallback),
    .request_kind(request_kind),
    .request_generation(request_generation),
    .request_entry(request_entry),
    .request_key(request_key),
    .request_vc_index(request_vc_index),
    .request_started(request_started),
    .request_taken(request_taken),
    .request_sent(request_sent),
    .request_sent_entry(request_sent_entry),
    .flow_valid(flow_valid),
    .flow_destination(flow_held_destination),
    .flow_started(flow_started),
    .flow_taken(flow_taken),
    .ctrl_out_valid(ctrl_out_valid),
    .ctrl_out_last(ctrl_out_last),
    .ctrl_out_data(ctrl_out_data),
    .ctrl_out_ready(ctrl_out_ready)
  );

endmodule
