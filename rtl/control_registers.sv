// Control registers and event counters

module control_registers
  import sce_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Register access from the parser
  input  logic        write,
  input  logic [9:0]  word,
  input  logic [15:0] write_data,
  output logic [31:0] read_data,

  // Configuration
  output logic [7:0]  bus_vc [PORTS],
  output logic [15:0] flow_threshold,
  output logic [7:0]  timeout_limit,

  // Status
  input  logic        tables_ready,
  input  logic        write_busy,
  input  logic        write_parked,
  input  logic [FLUSH_ENTRIES-1:0] held_valid,
  input  logic [1:0]  held_generation [FLUSH_ENTRIES],
  input  logic [5:0]  held_count [FLUSH_ENTRIES],

  // Events, one pulse each
  input  logic [PORTS-1:0]   frame_in,
  input  logic [PORTS-1:0]   error_frame,
  input  logic [UPLINKS-1:0] frame_out,
  input  logic        bank_overflow,
  input  logic        decision_drop,
  input  logic        flush_request,
  input  logic        stale_response,
  input  logic        flush_timeout,
  input  logic        flow_request
);

  localparam logic [31:0] IDENTITY = 32'h5CE0_0001;

  logic [PORTS-1:0]   event_frame_in;
  logic [PORTS-1:0]   event_error_frame;
  logic [UPLINKS-1:0] event_frame_out;
  logic        event_bank_overflow;
  logic        event_decision_drop;
  logic        event_flush_request;
  logic        event_stale_response;
  logic        event_flush_timeout;
  logic        event_flow_request;

  logic [31:0] frames_in [PORTS];
  logic [31:0] frames_out [UPLINKS];
  logic [31:0] overflow_drops;
  logic [31:0] error_frames;
  logic [31:0] flush_requests;
  logic [31:0] stale_responses;
  logic [31:0] flush_timeouts;
  logic [31:0] flow_requests;
  logic [2:0]  error_sum;
  logic [1:0]  overflow_sum;

  // Write the configuration registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timeout_limit <= 8'h10;
      flow_threshold <= 16'h0008;
      for (int p = 0; p < PORTS; p++) begin
        bus_vc[p] <= '0;
      end
    end else if (write) begin
      if (word == 10'h002) begin
        timeout_limit <= write_data[7:0];
      end
      if (word == 10'h003) begin
        flow_threshold <= write_data[15:0];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (word == 10'h004 + 10'(p)) begin
          bus_vc[p] <= write_data[7:0];
        end
      end
    end
  end

  // Register the event pulses from across the block
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_frame_in <= '0;
      event_error_frame <= '0;
      event_frame_out <= '0;
      event_bank_overflow <= 1'b0;
      event_decision_drop <= 1'b0;
      event_flush_request <= 1'b0;
      event_stale_response <= 1'b0;
      event_flush_timeout <= 1'b0;
      event_flow_request <= 1'b0;
    end else begin
      event_frame_in <= frame_in;
      event_error_frame <= error_frame;
      event_frame_out <= frame_out;
      event_bank_overflow <= bank_overflow;
      event_decision_drop <= decision_drop;
      event_flush_request <= flush_request;
      event_stale_response <= stale_response;
      event_flush_timeout <= flush_timeout;
      event_flow_request <= flow_request;
    end
  end

  // Add up the events that can come together
  always_comb begin
    error_sum = '0;
    for (int p = 0; p < PORTS; p++) begin
      error_sum = error_sum + 3'(event_error_frame[p]);
    end
  end

  assign overflow_sum = 2'(event_bank_overflow) + 2'(event_decision_drop);

  // Count, wrapping at 32 bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < PORTS; p++) begin
        frames_in[p] <= '0;
      end
      for (int u = 0; u < UPLINKS; u++) begin
        frames_out[u] <= '0;
      end
      overflow_drops <= '0;
      error_frames <= '0;
      flush_requests <= '0;
      stale_responses <= '0;
      flush_timeouts <= '0;
      flow_requests <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        frames_in[p] <= frames_in[p] + 32'(event_frame_in[p]);
      end
      for (int u = 0; u < UPLINKS; u++) begin
        frames_out[u] <= frames_out[u] + 32'(event_frame_out[u]);
      end
      overflow_drops <= overflow_drops + 32'(overflow_sum);
      error_frames <= error_frames + 32'(error_sum);
      flush_requests <= flush_requests + 32'(event_flush_request);
      stale_responses <= stale_responses + 32'(event_stale_response);
      flush_timeouts <= flush_timeouts + 32'(event_flush_timeout);
      flow_requests <= flow_requests + 32'(event_flow_request);
    end
  end

  // Read a register
  always_comb begin
    read_data = '0;
    case (word)
      10'h000: read_data = IDENTITY;
      10'h001: read_data = {29'h0, write_parked, write_busy, tables_ready};
      10'h002: read_data = {24'h0, timeout_limit};
      10'h003: read_data = {16'h0, flow_threshold};
      10'h018: read_data = overflow_drops;
      10'h019: read_data = error_frames;
      10'h01A: read_data = flush_requests;
      10'h01B: read_data = stale_responses;
      10'h01C: read_data = flush_timeouts;
      10'h01D: read_data = flow_requests;
      default: begin
      end
    endcase
    for (int p = 0; p < PORTS; p++) begin
      if (word == 10'h004 + 10'(p)) begin
        read_data = {24'h0, bus_vc[p]};
      end
      if (word == 10'h010 + 10'(p)) begin
        read_data = frames_in[p];
      end
    end
    for (int u = 0; u < UPLINKS; u++) begin
      if (word == 10'h014 + 10'(u)) begin
        read_data = frames_out[u];
      end
    end
    for (int e = 0; e < FLUSH_ENTRIES; e++) begin
      if (word == 10'h020 + 10'(e)) begin
        read_data = {23'h0, held_valid[e], held_generation[e], held_count[e]};
      end
    end
  end

endmodule
