// Egress scheduler

module egress_scheduler
  import sce_pkg::*;
#(
  parameter int PROCESSORS = 8
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // Order FIFO
  input  logic                         order_push,
  input  order_entry_t                 order_entry,
  output logic                         order_almost_full,
  output logic                         marker_done,
  output logic [4:0]                   marker_entry,

  // Header processor output registers
  input  logic [PROCESSORS-1:0][63:0]  processor_data,
  input  logic [PROCESSORS-1:0]        processor_sop,
  input  logic [PROCESSORS-1:0]        processor_eop,
  input  logic [PROCESSORS-1:0]        processor_error,
  input  logic [PROCESSORS-1:0][2:0]   processor_empty,
  input  logic [PROCESSORS-1:0]        processor_valid,
  output logic [PROCESSORS-1:0]        processor_take,

  // Release from the hold-buffer bank
  output logic                         release_valid,
  output logic [5:0]                   release_head,
  output logic [5:0]                   release_count,
  input  logic                         release_done,
  input  logic                         held_valid,
  input  logic [63:0]                  held_data,
  input  logic                         held_sop,
  input  logic                         held_eop,
  input  logic                         held_error,
  input  logic [2:0]                   held_empty,
  output logic                         held_take,

  // SAR stream
  output logic                         sar_valid,
  output logic                         sar_sop,
  output logic                         sar_eop,
  output logic                         sar_error,
  output logic [2:0]                   sar_empty,
  output logic [63:0]                  sar_data,
  output logic [31:0]                  sar_descriptor,
  input  logic                         sar_ready,

  // Event count
  output logic                         count_frame_out
);

  localparam int STORED = 15;

  // Order entry as stored: kind, SAR descriptor bits 31:2, then processor, head and count, or flush entry
  typedef struct packed {
    order_kind_t kind;
    logic [29:0] descriptor;
    logic [11:0] field;
  } stored_entry_t;

  // Word on its way to the SAR
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        error;
    logic [2:0]  empty;
    logic [63:0] data;
    logic [29:0] descriptor;
  } sar_word_t;

  logic           gated_clock;
  logic           busy;

  // Order FIFO, a head register in front of fifteen stored entries
  stored_entry_t  stored [STORED];
  logic [3:0]     write_index;
  logic [3:0]     read_index;
  logic [3:0]     stored_count;
  stored_entry_t  incoming;
  stored_entry_t  next_head;
  logic           head_valid;
  stored_entry_t  head;
  logic [PROCESSORS-1:0] head_select;
  logic           head_free;
  logic           head_pop;
  logic           head_load;
  logic           store_push;
  logic           store_pop;
  logic [4:0]     entry_count_next;

  // Word selection
  logic           frame_mode;
  logic           release_mode;
  logic           marker_mode;
  logic           room;
  logic           chosen_valid;
  sar_word_t      chosen;
  logic           marker_pass;

  // Output register and skid buffer
  sar_word_t      skid [2];
  logic [1:0]     skid_count;
  sar_word_t      output_word;
  sar_word_t      output_next;
  logic           output_load;
  logic           skid_push;
  logic           skid_pop;

  // Gate the clock while idle
  assign busy = order_push | head_valid | (stored_count != 4'd0) | (skid_count != 2'd0) | sar_valid | marker_done | count_frame_out;

  clock_gate gate (
    .clock(clock),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // Pack the pushed entry
  always_comb begin
    incoming.kind = order_entry.kind;
    incoming.descriptor = order_entry.sar_descriptor[31:2];
    case (order_entry.kind)
      ORDER_FRAME: incoming.field = {8'd0, order_entry.processor};
      ORDER_RELEASE: incoming.field = {order_entry.head, order_entry.count};
      default: incoming.field = {7'd0, order_entry.flush_entry};
    endcase
  end

  // Move entries toward the head
  // Every push writes the free place behind the stored entries, and only the write index waits for
  // the late retire of the head, which decides whether the entry went straight to the head.
  assign head_free = ~head_valid | head_pop;
  assign store_pop = head_free & (stored_count != 4'd0);
  assign head_load = head_free & ((stored_count != 4'd0) | order_push);
  assign store_push = order_push & ~(head_free & (stored_count == 4'd0));
  assign next_head = stored_count != 4'd0 ? stored[read_index] : incoming;
  assign entry_count_next = 5'(stored_count) + 5'(store_push) - 5'(store_pop) + {4'd0, head_load | (head_valid & ~head_pop)};

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < STORED; entry++) begin
        stored[entry] <= '0;
      end
      write_index <= 4'd0;
      read_index <= 4'd0;
      stored_count <= 4'd0;
    end else begin
      if (order_push) begin
        stored[write_index] <= incoming;
      end
      if (store_push) begin
        write_index <= write_index == 4'(STORED - 1) ? 4'd0 : write_index + 4'd1;
      end
      if (store_pop) begin
        read_index <= read_index == 4'(STORED - 1) ? 4'd0 : read_index + 4'd1;
      end
      stored_count <= stored_count + 4'(store_push) - 4'(store_pop);
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head <= '0;
      head_select <= '0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head <= next_head;
      for (int processor = 0; processor < PROCESSORS; processor++) begin
        head_select[processor] <= (next_head.kind == ORDER_FRAME) & (next_head.field[3:0] == 4'(processor));
      end
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  // Warn the ordering controller when fewer than four entries are free
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      order_almost_full <= 1'b0;
    end else begin
      order_almost_full <= entry_count_next > 5'd12;
    end
  end

  // Choose the word for the SAR
  // A word is taken only while the skid buffer has room for it, so the choice never waits for
  // sar_ready, which arrives late in the cycle.
  assign frame_mode = head_valid & (head.kind == ORDER_FRAME);
  assign release_mode = head_valid & (head.kind == ORDER_RELEASE);
  assign marker_mode = head_valid & (head.kind == ORDER_MARKER);
  assign room = skid_count != 2'd2;
  assign processor_take = (frame_mode & room) ? head_select : '0;
  assign held_take = release_mode & room;

  always_comb begin
    chosen = '0;
    chosen_valid = held_take & held_valid;
    if (frame_mode) begin
      chosen_valid = |(processor_take & processor_valid);
      for (int processor = 0; processor < PROCESSORS; processor++) begin
        if (head_select[processor]) begin
          chosen.sop = chosen.sop | processor_sop[processor];
          chosen.eop = chosen.eop | processor_eop[processor];
          chosen.error = chosen.error | processor_error[processor];
          chosen.empty = chosen.empty | processor_empty[processor];
          chosen.data = chosen.data | processor_data[processor];
        end
      end
    end else begin
      chosen.sop = held_sop;
      chosen.eop = held_eop;
      chosen.error = held_error;
      chosen.empty = held_empty;
      chosen.data = held_data;
    end
    chosen.descriptor = chosen.sop ? head.descriptor : 30'd0;
  end

  assign release_valid = release_mode;
  assign release_head = head.field[11:6];
  assign release_count = head.field[5:0];

  // Retire the head entry
  assign marker_pass = marker_mode & (skid_count == 2'd0) & ~sar_valid;
  assign head_pop = (frame_mode & chosen_valid & chosen.eop) | (release_mode & release_done) | marker_pass;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      marker_done <= 1'b0;
      marker_entry <= 5'd0;
    end else begin
      marker_done <= marker_pass;
      if (marker_pass) begin
        marker_entry <= head.field[4:0];
      end
    end
  end

  // Load the output register when it is empty or taken, from the skid buffer first
  assign output_load = sar_ready | ~sar_valid;
  assign skid_pop = output_load & (skid_count != 2'd0);
  assign skid_push = chosen_valid & ((skid_count != 2'd0) | ~output_load);
  assign output_next = skid_count != 2'd0 ? skid[0] : (chosen_valid ? chosen : '0);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      output_word <= '0;
      sar_valid <= 1'b0;
    end else if (output_load) begin
      output_word <= output_next;
      sar_valid <= (skid_count != 2'd0) | chosen_valid;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid_count <= 2'd0;
    end else begin
      if (skid_pop) begin
        skid[0] <= skid_count == 2'd2 ? skid[1] : chosen;
      end else if (skid_push & (skid_count == 2'd0)) begin
        skid[0] <= chosen;
      end
      if (skid_push & ~skid_pop & (skid_count == 2'd1)) begin
        skid[1] <= chosen;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  assign sar_sop = output_word.sop;
  assign sar_eop = output_word.eop;
  assign sar_error = output_word.error;
  assign sar_empty = output_word.empty;
  assign sar_data = output_word.data;
  assign sar_descriptor = {output_word.descriptor, 2'b00};

  // Count frames sent
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      count_frame_out <= 1'b0;
    end else begin
      count_frame_out <= sar_valid & sar_eop & sar_ready;
    end
  end

endmodule
