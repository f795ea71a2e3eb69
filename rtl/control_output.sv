// Control output stream

module control_output (
  input  logic        clock,
  input  logic        reset_n,

  // Reply from the parser
  input  logic        reply_valid,
  input  logic        reply_read,
  input  logic [7:0]  reply_tag,
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_data,
  output logic        reply_taken,

  // Acknowledgement of a table write
  input  logic        ack_valid,
  input  logic [7:0]  ack_tag,
  output logic        ack_taken,

  // Flush request
  input  logic        request_valid,
  input  logic        request_fallback,
  input  logic        request_kind,
  input  logic [1:0]  request_generation,
  input  logic [4:0]  request_entry,
  input  logic [47:0] request_key,
  input  logic [7:0]  request_vc_index,
  output logic        request_started,
  output logic        request_taken,
  output logic        request_sent,
  output logic [4:0]  request_sent_entry,

  // Flow-detected request
  input  logic        flow_valid,
  input  logic [31:0] flow_destination,
  output logic        flow_started,
  output logic        flow_taken,

  // Control output stream
  output logic        ctrl_out_valid,
  output logic        ctrl_out_last,
  output logic [31:0] ctrl_out_data,
  input  logic        ctrl_out_ready
);

  typedef enum logic [1:0] {
    SOURCE_REPLY = 2'd0,
    SOURCE_ACK = 2'd1,
    SOURCE_REQUEST = 2'd2,
    SOURCE_FLOW = 2'd3
  } source_t;

  logic        busy;
  source_t     source;
  logic [2:0]  index;
  source_t     selected;
  source_t     current;
  logic [2:0]  current_index;
  logic        offered;
  logic        push;
  logic        push_last;
  logic [31:0] push_data;
  logic        push_request_end;

  logic [1:0]  fifo_valid;
  logic [1:0]  fifo_last;
  logic [1:0]  fifo_request_end;
  logic [31:0] fifo_data [2];
  logic        output_request_end;
  logic        load_output;
  logic        pop;

  logic [31:0] request_word1;
  logic [31:0] request_word2;
  logic [31:0] request_word3;

  // Choose replies, then acknowledgements, flush requests and flow requests
  always_comb begin
    if (reply_valid) begin
      selected = SOURCE_REPLY;
    end else if (ack_valid) begin
      selected = SOURCE_ACK;
    end else if (request_valid) begin
      selected = SOURCE_REQUEST;
    end else begin
      selected = SOURCE_FLOW;
    end
  end

  assign offered = busy || reply_valid || ack_valid || request_valid || flow_valid;
  assign current = busy ? source : selected;
  assign current_index = busy ? index : 3'd0;

  // Form the packet's words
  assign request_word1 = {request_fallback, 14'h0000, request_kind, 6'h00, request_generation, 3'b000, request_entry};
  assign request_word2 = request_kind ? request_key[31:0] : request_key[47:16];
  assign request_word3 = request_kind ? 32'h0 : {request_key[15:0], 16'h0000};

  always_comb begin
    push_data = '0;
    push_last = 1'b0;
    case (current)
      SOURCE_REPLY: begin
        push_data = (current_index == 3'd0) ? {reply_read ? 8'h82 : 8'h81, reply_tag, 6'h00, reply_status, 8'h00} : reply_data;
        push_last = !reply_read || current_index == 3'd1;
      end
      SOURCE_ACK: begin
        push_data = {8'h81, ack_tag, 16'h0000};
        push_last = 1'b1;
      end
      SOURCE_REQUEST: begin
        case (current_index)
          3'd0: push_data = 32'h9000_0000;
          3'd1: push_data = request_word1;
          3'd2: push_data = request_word2;
          3'd3: push_data = request_word3;
          default: push_data = {24'h000000, request_vc_index};
        endcase
        push_last = current_index == 3'd4;
      end
      default: begin
        push_data = (current_index == 3'd0) ? 32'h9100_0000 : flow_destination;
        push_last = current_index == 3'd1;
      end
    endcase
  end

  // Push a word whenever the second skid place is free
  assign push = offered && !fifo_valid[1];
  assign push_request_end = current == SOURCE_REQUEST && push_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      source <= SOURCE_REPLY;
      index <= '0;
    end else if (push) begin
      busy <= !push_last;
      source <= current;
      index <= current_index + 3'd1;
    end
  end

  assign reply_taken = push && push_last && current == SOURCE_REPLY;
  assign ack_taken = push && push_last && current == SOURCE_ACK;
  assign request_taken = push && push_request_end;
  assign flow_taken = push && push_last && current == SOURCE_FLOW;
  assign request_started = push && !busy && current == SOURCE_REQUEST;
  assign flow_started = push && !busy && current == SOURCE_FLOW;

  // Load the output register straight from ctrl_out_ready, from the two-word skid buffer
  assign load_output = ctrl_out_ready || !ctrl_out_valid;
  assign pop = load_output && fifo_valid[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_valid <= '0;
      fifo_last <= '0;
      fifo_request_end <= '0;
      fifo_data[0] <= '0;
      fifo_data[1] <= '0;
    end else begin
      if (pop) begin
        fifo_valid[0] <= fifo_valid[1] || push;
        fifo_last[0] <= fifo_valid[1] ? fifo_last[1] : push_last;
        fifo_request_end[0] <= fifo_valid[1] ? fifo_request_end[1] : push_request_end;
        fifo_data[0] <= fifo_valid[1] ? fifo_data[1] : push_data;
        fifo_valid[1] <= fifo_valid[1] && push;
      end else if (push) begin
        fifo_valid[fifo_valid[0]] <= 1'b1;
        fifo_last[fifo_valid[0]] <= push_last;
        fifo_request_end[fifo_valid[0]] <= push_request_end;
        fifo_data[fifo_valid[0]] <= push_data;
      end
    end
  end

  // Drive zeros while no word is offered
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_out_valid <= 1'b0;
      ctrl_out_last <= 1'b0;
      ctrl_out_data <= '0;
      output_request_end <= 1'b0;
    end else if (load_output) begin
      ctrl_out_valid <= fifo_valid[0];
      ctrl_out_last <= fifo_valid[0] && fifo_last[0];
      ctrl_out_data <= fifo_valid[0] ? fifo_data[0] : 32'h0;
      output_request_end <= fifo_valid[0] && fifo_request_end[0];
    end
  end

  // Tell the ordering controller when a request's last word has left
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_sent <= 1'b0;
      request_sent_entry <= '0;
    end else begin
      request_sent <= ctrl_out_valid && ctrl_out_ready && output_request_end;
      if (request_taken) begin
        request_sent_entry <= request_entry;
      end
    end
  end

endmodule
