// MAC ingress port

module mac_ingress (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        tables_ready,

  // MAC stream
  input  logic        mac_valid,
  input  logic        mac_sop,
  input  logic        mac_eop,
  input  logic        mac_error,
  input  logic [2:0]  mac_empty,
  input  logic [63:0] mac_data,
  output logic        mac_ready,

  // Head word to the dispatcher
  output logic        head_valid,
  output logic        head_start,
  output logic        head_eop,
  output logic        head_error,
  output logic [3:0]  head_bytes,
  output logic [63:0] head_data,
  input  logic        head_pop,

  // Event counts
  output logic        count_frame_in,
  output logic        count_error_frame
);

  logic        in_frame;
  logic        transfer;
  logic        push;
  logic        input_abort;
  logic [3:0]  input_bytes;
  logic [7:0]  byte_kept;
  logic [63:0] input_data;

  logic        first_valid;
  logic        first_sop;
  logic        first_eop;
  logic        first_error;
  logic        first_abort;
  logic [3:0]  first_bytes;
  logic [63:0] first_data;

  logic        second_valid;
  logic        second_sop;
  logic        second_eop;
  logic        second_error;
  logic        second_abort;
  logic [3:0]  second_bytes;
  logic [63:0] second_data;

  logic        advance;
  logic        end_beat_sent;
  logic        second_valid_next;

  // Accept a word and check framing
  // A word outside a frame without sop is taken and discarded. A sop inside a frame keeps its
  // abort mark, so the head first sends an empty end word with error to the previous frame.
  assign transfer = mac_valid & mac_ready;
  assign push = transfer & (mac_sop | in_frame);
  assign input_abort = mac_sop & in_frame;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
    end else if (push) begin
      in_frame <= ~mac_eop;
    end
  end

  // Clear the unused bytes of the last word
  assign input_bytes = mac_eop ? 4'd8 - {1'b0, mac_empty} : 4'd8;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_kept[byte_index] = byte_index < input_bytes;
      input_data[63 - 8 * byte_index -: 8] = mac_data[63 - 8 * byte_index -: 8] & {8{byte_kept[byte_index]}};
    end
  end

  // Present the head word
  assign head_valid = first_valid;
  assign head_start = first_sop & ~first_abort;
  assign head_eop = first_eop | first_abort;
  assign head_error = first_error | first_abort;
  assign head_bytes = first_abort ? 4'd0 : first_bytes;
  assign head_data = first_abort ? 64'd0 : first_data;

  assign end_beat_sent = head_pop & first_abort;
  assign advance = head_pop & ~first_abort;

  // Shift the two-word skid
  // The word fields load whenever their place is free, so only the valid and abort flags wait for the
  // framing check of the late MAC inputs.
  assign second_valid_next = advance ? 1'b0 : second_valid | (push & first_valid);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_sop <= 1'b0;
      first_eop <= 1'b0;
      first_error <= 1'b0;
      first_bytes <= 4'd0;
      first_data <= 64'd0;
    end else if (advance & second_valid) begin
      first_sop <= second_sop;
      first_eop <= second_eop;
      first_error <= second_error;
      first_bytes <= second_bytes;
      first_data <= second_data;
    end else if (advance | ~first_valid) begin
      first_sop <= mac_sop;
      first_eop <= mac_eop;
      first_error <= mac_eop & mac_error;
      first_bytes <= input_bytes;
      first_data <= input_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_abort <= 1'b0;
    end else if (advance & second_valid) begin
      first_valid <= 1'b1;
      first_abort <= second_abort;
    end else if ((advance | ~first_valid) & push) begin
      first_valid <= 1'b1;
      first_abort <= input_abort;
    end else if (advance) begin
      first_valid <= 1'b0;
    end else if (end_beat_sent) begin
      first_abort <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_sop <= 1'b0;
      second_eop <= 1'b0;
      second_error <= 1'b0;
      second_bytes <= 4'd0;
      second_data <= 64'd0;
    end else if (~second_valid) begin
      second_sop <= mac_sop;
      second_eop <= mac_eop;
      second_error <= mac_eop & mac_error;
      second_bytes <= input_bytes;
      second_data <= input_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
      second_abort <= 1'b0;
    end else if (push & first_valid & ~advance) begin
      second_valid <= 1'b1;
      second_abort <= input_abort;
    end else if (advance) begin
      second_valid <= 1'b0;
    end
  end

  // Drive mac_ready from a register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mac_ready <= 1'b0;
    end else begin
      mac_ready <= tables_ready & ~second_valid_next;
    end
  end

  // Count frames at the head
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_frame_in <= 1'b0;
      count_error_frame <= 1'b0;
    end else begin
      count_frame_in <= head_pop & head_start;
      count_error_frame <= head_pop & head_eop & head_error;
    end
  end

endmodule
