// Hold-buffer bank

module hold_bank #(
  parameter int PROCESSORS = 8
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_mode,

  // Header processor output registers
  input  logic [PROCESSORS-1:0][63:0]  processor_data,
  input  logic [PROCESSORS-1:0]        processor_sop,
  input  logic [PROCESSORS-1:0]        processor_eop,
  input  logic [PROCESSORS-1:0]        processor_error,
  input  logic [PROCESSORS-1:0][2:0]   processor_empty,
  input  logic [PROCESSORS-1:0][5:0]   processor_descriptor,
  input  logic [PROCESSORS-1:0]        processor_valid,
  output logic [PROCESSORS-1:0]        processor_take,

  // Descriptor updates from the writer
  output logic                         frame_start,
  output logic [5:0]                   frame_start_descriptor,
  output logic [4:0]                   frame_start_cell,
  output logic                         frame_complete,
  output logic [5:0]                   frame_complete_descriptor,
  output logic                         frame_drop,
  output logic [5:0]                   frame_drop_descriptor,

  // Release from the egress scheduler
  input  logic                         release_valid,
  input  logic [5:0]                   release_head,
  input  logic [5:0]                   release_count,
  output logic                         release_done,
  output logic                         held_valid,
  output logic [63:0]                  held_data,
  output logic                         held_sop,
  output logic                         held_eop,
  output logic                         held_error,
  output logic [2:0]                   held_empty,
  input  logic                         held_take,

  // Descriptor of the frame being read, and its return to the pool
  output logic [5:0]                   reader_descriptor,
  input  logic                         reader_complete,
  input  logic                         reader_dropped,
  input  logic [4:0]                   reader_first_cell,
  input  logic [5:0]                   reader_next,
  output logic                         descriptor_return,
  output logic [5:0]                   descriptor_return_index
);

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_FRAME,
    WRITER_LENGTH
  } writer_state_t;

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_DESCRIPTOR,
    READER_LENGTH,
    READER_DATA,
    READER_DRAIN,
    READER_DONE
  } reader_state_t;

  // Word read from the memory, as it leaves for the egress scheduler
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        error;
    logic [2:0]  empty;
    logic [63:0] data;
  } held_word_t;

  // Tag of a read on its way through the memory
  typedef struct packed {
    logic        valid;
    logic        length;
    logic        sop;
    logic        eop;
  } read_tag_t;

  // Reset of the bank
  logic                  bank_reset_n;

  // Writer
  writer_state_t         writer_state;
  logic [PROCESSORS-1:0] grant;
  logic [PROCESSORS-1:0] later;
  logic [PROCESSORS-1:0] request;
  logic [PROCESSORS-1:0] next_grant;
  logic [PROCESSORS-1:0] later_grant;
  logic [PROCESSORS-1:0] first_grant;
  logic [PROCESSORS-1:0] next_later;
  logic                  arbitrate;
  logic                  word_valid;
  logic [63:0]           word_data;
  logic                  word_sop;
  logic                  word_eop;
  logic                  word_error;
  logic [2:0]            word_empty;
  logic [5:0]            word_descriptor;
  logic [5:0]            frame_descriptor;
  logic                  dropping;
  logic                  discarding;
  logic [4:0]            first_cell;
  logic [4:0]            current_cell;
  logic [2:0]            write_slot;
  logic [7:0]            word_total;
  logic [31:0]           frame_cells;
  logic [2:0]            frame_empty;
  logic                  frame_error;
  logic                  needs_cell;
  logic                  allocate;
  logic                  drop_now;
  logic                  write_valid;
  logic                  write_length;
  logic [7:0]            write_address;
  logic [63:0]           write_data;
  logic                  memory_write_valid;
  logic [7:0]            memory_write_address;
  logic [63:0]           memory_write_data;

  // Cells
  logic [31:0]           cell_free;
  logic                  cell_offer_valid;
  logic [4:0]            cell_offer;
  logic [4:0]            next_cell [32];
  logic                  refill;
  logic [4:0]            lowest_free;
  logic [31:0]           lowest_free_mask;
  logic [31:0]           free_below;
  logic [31:0]           cell_taken;
  logic [31:0]           cell_returned;

  // Reader
  reader_state_t         reader_state;
  logic                  descriptor_change;
  logic                  fetched;
  logic                  fetched_complete;
  logic                  fetched_dropped;
  logic [4:0]            fetched_first_cell;
  logic [5:0]            fetched_next;
  logic [5:0]            remaining;
  logic [4:0]            read_cell;
  logic [2:0]            read_slot;
  logic [7:0]            read_total;
  logic [7:0]            words_left;
  logic [2:0]            read_empty;
  logic                  read_error;
  logic                  issue;
  logic                  issue_length;
  logic                  issue_last;
  logic [7:0]            read_address;
  logic                  skip;
  logic                  frame_read;
  logic                  reader_cell_return;
  read_tag_t             tag_issued;
  read_tag_t             tag_captured;
  logic [63:0]           captured_data;
  logic [63:0]           memory_data;
  logic [1:0]            in_flight;

  // Output FIFO
  held_word_t            queue [4];
  logic [1:0]            queue_write;
  logic [1:0]            queue_read;
  logic [2:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  held_word_t            queue_word;

  // Release the bank's reset from a register of its own
  // The synchronized reset reaches every flip-flop of the block, and its tree is longest at the banks.
  // This register gives the bank's stretch of the tree a cycle of its own, so the bank leaves reset
  // one cycle after the rest of the block.
  reset_synchronizer #(
    .STAGES(1)
  ) reset_release (
    .clock(clock),
    .reset_n(reset_n),
    .scan_mode(scan_mode),
    .synchronized_reset_n(bank_reset_n)
  );

  // Grant the bank to one frame at a time, round robin over the processors
  assign request = processor_valid & processor_sop;
  assign arbitrate = writer_state != WRITER_FRAME;

  always_comb begin
    later_grant = '0;
    first_grant = '0;
    for (int processor = PROCESSORS - 1; processor >= 0; processor--) begin
      if (request[processor] & later[processor]) begin
        later_grant = '0;
        later_grant[processor] = 1'b1;
      end
      if (request[processor]) begin
        first_grant = '0;
        first_grant[processor] = 1'b1;
      end
    end
    next_grant = |(request & later) ? later_grant : first_grant;
    next_later = '0;
    for (int processor = 1; processor < PROCESSORS; processor++) begin
      next_later[processor] = next_later[processor - 1] | next_grant[processor - 1];
    end
  end

  assign processor_take = writer_state == WRITER_FRAME ? grant : '0;

  // Select the granted processor's word
  always_comb begin
    word_valid = |(processor_take & processor_valid);
    word_data = '0;
    word_sop = 1'b0;
    word_eop = 1'b0;
    word_error = 1'b0;
    word_empty = 3'd0;
    word_descriptor = 6'd0;
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      if (grant[processor]) begin
        word_data = word_data | processor_data[processor];
        word_sop = word_sop | processor_sop[processor];
        word_eop = word_eop | processor_eop[processor];
        word_error = word_error | processor_error[processor];
        word_empty = word_empty | processor_empty[processor];
        word_descriptor = word_descriptor | processor_descriptor[processor];
      end
    end
  end

  // Place the word, taking a new cell at the frame start and every eight slots
  // Slot 0 of the first cell is kept for the length word, written after the last word.
  assign discarding = dropping & ~word_sop;
  assign needs_cell = word_sop | (~dropping & (write_slot == 3'd0));
  assign allocate = word_valid & needs_cell & cell_offer_valid;
  assign drop_now = word_valid & needs_cell & ~cell_offer_valid;

  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      writer_state <= WRITER_IDLE;
      grant <= '0;
      later <= '0;
      frame_descriptor <= 6'd0;
      dropping <= 1'b0;
      first_cell <= 5'd0;
      current_cell <= 5'd0;
      write_slot <= 3'd0;
      word_total <= 8'd0;
      frame_cells <= 32'd0;
      frame_empty <= 3'd0;
      frame_error <= 1'b0;
    end else begin
      if (arbitrate) begin
        grant <= next_grant;
        if (|request) begin
          later <= next_later;
        end
        writer_state <= |request ? WRITER_FRAME : WRITER_IDLE;
      end else if (word_valid & word_eop) begin
        writer_state <= (discarding | drop_now) ? WRITER_IDLE : WRITER_LENGTH;
      end
      if (word_valid) begin
        word_total <= word_sop ? 8'd1 : word_total + 8'd1;
        frame_empty <= word_empty;
        frame_error <= word_error;
        if (word_sop) begin
          frame_descriptor <= word_descriptor;
        end
        if (drop_now) begin
          dropping <= 1'b1;
          frame_cells <= 32'd0;
        end else if (allocate) begin
          dropping <= 1'b0;
          current_cell <= cell_offer;
          write_slot <= word_sop ? 3'd2 : 3'd1;
          frame_cells <= (word_sop ? 32'd0 : frame_cells) | (32'd1 << cell_offer);
          if (word_sop) begin
            first_cell <= cell_offer;
          end
        end else if (~dropping) begin
          write_slot <= write_slot + 3'd1;
        end
      end
      if (writer_state == WRITER_LENGTH) begin
        frame_cells <= 32'd0;
      end
    end
  end

  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      for (int cell_index = 0; cell_index < 32; cell_index++) begin
        next_cell[cell_index] <= 5'd0;
      end
    end else if (allocate & ~word_sop) begin
      next_cell[current_cell] <= cell_offer;
    end
  end

  // Register the memory write
  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      write_valid <= 1'b0;
      write_length <= 1'b0;
      write_address <= 8'd0;
      write_data <= 64'd0;
    end else begin
      write_valid <= (word_valid & ~discarding & ~drop_now) | (writer_state == WRITER_LENGTH);
      write_length <= writer_state == WRITER_LENGTH;
      if (writer_state == WRITER_LENGTH) begin
        write_address <= {first_cell, 3'd0};
        write_data <= {52'd0, frame_error, frame_empty, word_total};
      end else if (allocate) begin
        write_address <= {cell_offer, word_sop ? 3'd1 : 3'd0};
        write_data <= word_data;
      end else begin
        write_address <= {current_cell, write_slot};
        write_data <= word_data;
      end
    end
  end

  // Register the write again beside the memories
  // The writer's registers take the header processors' words from across the die, and this second
  // register is placed at the memory pins, so each wire has a cycle of its own.
  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      memory_write_valid <= 1'b0;
      memory_write_address <= 8'd0;
      memory_write_data <= 64'd0;
    end else begin
      memory_write_valid <= write_valid;
      memory_write_address <= write_address;
      memory_write_data <= write_data;
    end
  end

  // Report frame starts, drops and completions to the descriptor table
  // A frame is marked complete as its length word leaves the writer's register, one cycle before the
  // memory takes it. The reader's first read of the length comes two cycles after the mark, one
  // cycle after the write.
  assign frame_start = allocate & word_sop;
  assign frame_start_descriptor = word_descriptor;
  assign frame_start_cell = cell_offer;
  assign frame_drop = drop_now;
  assign frame_drop_descriptor = word_sop ? word_descriptor : frame_descriptor;
  assign frame_complete = write_valid & write_length;
  assign frame_complete_descriptor = frame_descriptor;

  // Offer the lowest free cell, held out of the free set until taken
  always_comb begin
    free_below = cell_free << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      free_below = free_below | (free_below << step);
    end
    lowest_free_mask = cell_free & ~free_below;
    lowest_free = 5'd0;
    for (int cell_index = 0; cell_index < 32; cell_index++) begin
      lowest_free = lowest_free | ({5{lowest_free_mask[cell_index]}} & 5'(cell_index));
    end
  end

  assign refill = ~cell_offer_valid | allocate;
  assign cell_taken = refill ? lowest_free_mask : 32'd0;
  assign cell_returned = (reader_cell_return ? 32'd1 << read_cell : 32'd0) | ((drop_now & ~word_sop) ? frame_cells : 32'd0);

  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      cell_free <= '1;
      cell_offer_valid <= 1'b0;
      cell_offer <= 5'd0;
    end else begin
      cell_free <= (cell_free & ~cell_taken) | cell_returned;
      if (refill) begin
        cell_offer_valid <= |cell_free;
        cell_offer <= lowest_free;
      end
    end
  end

  // Two memories side by side make the 64-bit bank
  sram_2p_256x32 memory_high (
    .clock(clock),
    .write_enable(memory_write_valid),
    .write_address(memory_write_address),
    .write_data(memory_write_data[63:32]),
    .read_enable(issue),
    .read_address(read_address),
    .read_data(memory_data[63:32])
  );

  sram_2p_256x32 memory_low (
    .clock(clock),
    .write_enable(memory_write_valid),
    .write_address(memory_write_address),
    .write_data(memory_write_data[31:0]),
    .read_enable(issue),
    .read_address(read_address),
    .read_data(memory_data[31:0])
  );

  // Fetch the descriptor of the frame being read
  // The table entry is registered before use, so the fields are valid from the cycle after the
  // reader moves to a new descriptor.
  assign descriptor_change = ((reader_state == READER_IDLE) & release_valid) | frame_read;

  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      fetched <= 1'b0;
      fetched_complete <= 1'b0;
      fetched_dropped <= 1'b0;
      fetched_first_cell <= 5'd0;
      fetched_next <= 6'd0;
    end else begin
      fetched <= ~descriptor_change;
      fetched_complete <= reader_complete;
      fetched_dropped <= reader_dropped;
      fetched_first_cell <= reader_first_cell;
      fetched_next <= reader_next;
    end
  end

  // Walk the released queue
  // Reads go out only while the output FIFO has room for every read in flight.
  assign in_flight = {1'b0, tag_issued.valid & ~tag_issued.length} + {1'b0, tag_captured.valid & ~tag_captured.length};
  assign skip = (reader_state == READER_DESCRIPTOR) & fetched & fetched_complete & fetched_dropped;
  assign issue_length = (reader_state == READER_DESCRIPTOR) & fetched & fetched_complete & ~fetched_dropped;
  assign issue = issue_length | ((reader_state == READER_DATA) & (3'(queue_count) + 3'(in_flight) < 3'd4));
  assign issue_last = (reader_state == READER_DATA) & issue & (words_left == 8'd1);
  assign read_address = issue_length ? {fetched_first_cell, 3'd0} : {read_cell, read_slot};
  assign frame_read = skip | issue_last;
  assign reader_cell_return = issue_last | ((reader_state == READER_DATA) & issue & (read_slot == 3'd7));

  assign descriptor_return = frame_read;
  assign descriptor_return_index = reader_descriptor;
  assign release_done = reader_state == READER_DONE;

  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      reader_state <= READER_IDLE;
      reader_descriptor <= 6'd0;
      remaining <= 6'd0;
      read_cell <= 5'd0;
      read_slot <= 3'd0;
      read_total <= 8'd0;
      words_left <= 8'd0;
      read_empty <= 3'd0;
      read_error <= 1'b0;
    end else begin
      case (reader_state)
        READER_IDLE: begin
          if (release_valid) begin
            reader_descriptor <= release_head;
            remaining <= release_count;
            reader_state <= release_count == 6'd0 ? READER_DRAIN : READER_DESCRIPTOR;
          end
        end
        READER_DESCRIPTOR: begin
          if (issue_length) begin
            read_cell <= fetched_first_cell;
            read_slot <= 3'd1;
            reader_state <= READER_LENGTH;
          end
        end
        READER_LENGTH: begin
          if (tag_captured.valid & tag_captured.length) begin
            read_total <= captured_data[7:0];
            words_left <= captured_data[7:0];
            read_empty <= captured_data[10:8];
            read_error <= captured_data[11];
            reader_state <= READER_DATA;
          end
        end
        READER_DATA: begin
          if (issue) begin
            words_left <= words_left - 8'd1;
            read_slot <= read_slot + 3'd1;
            if (read_slot == 3'd7) begin
              read_cell <= next_cell[read_cell];
            end
          end
        end
        READER_DRAIN: begin
          if ((queue_count == 3'd0) & ~tag_issued.valid & ~tag_captured.valid) begin
            reader_state <= READER_DONE;
          end
        end
        default: begin
          reader_state <= READER_IDLE;
        end
      endcase
      if (frame_read) begin
        remaining <= remaining - 6'd1;
        reader_descriptor <= fetched_next;
        reader_state <= remaining == 6'd1 ? READER_DRAIN : READER_DESCRIPTOR;
      end
    end
  end

  // Follow each read through the memory
  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      tag_issued <= '0;
      tag_captured <= '0;
    end else begin
      tag_issued.valid <= issue;
      tag_issued.length <= issue_length;
      tag_issued.sop <= words_left == read_total;
      tag_issued.eop <= words_left == 8'd1;
      tag_captured <= tag_issued;
    end
  end

  // Capture the memory output with nothing in between
  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      captured_data <= 64'd0;
    end else begin
      captured_data <= memory_data;
    end
  end

  // Queue words for the egress scheduler
  assign queue_push = tag_captured.valid & ~tag_captured.length;
  assign queue_pop = held_take & held_valid;
  assign queue_word = queue[queue_read];

  always_ff @(posedge clock or negedge bank_reset_n) begin
    if (!bank_reset_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue[queue_write].sop <= tag_captured.sop;
        queue[queue_write].eop <= tag_captured.eop;
        queue[queue_write].error <= tag_captured.eop & read_error;
        queue[queue_write].empty <= tag_captured.eop ? read_empty : 3'd0;
        queue[queue_write].data <= captured_data;
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  assign held_valid = queue_count != 3'd0;
  assign held_data = queue_word.data;
  assign held_sop = queue_word.sop;
  assign held_eop = queue_word.eop;
  assign held_error = queue_word.error;
  assign held_empty = queue_word.empty;

endmodule
