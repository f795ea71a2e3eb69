// Hold buffer

module hold_buffer
  import sce_pkg::*;
#(
  parameter int PROCESSORS = 8
) (
  input  logic                                      clock,
  input  logic                                      reset_n,
  input  logic                                      scan_mode,

  // Header processor output registers
  input  logic [PROCESSORS-1:0][63:0]               processor_data,
  input  logic [PROCESSORS-1:0]                     processor_sop,
  input  logic [PROCESSORS-1:0]                     processor_eop,
  input  logic [PROCESSORS-1:0]                     processor_error,
  input  logic [PROCESSORS-1:0][2:0]                processor_empty,
  input  logic [PROCESSORS-1:0][5:0]                processor_descriptor,
  input  logic [UPLINKS-1:0][PROCESSORS-1:0]        processor_valid,
  output logic [UPLINKS-1:0][PROCESSORS-1:0]        processor_take,

  // Releases from the egress schedulers
  input  logic [UPLINKS-1:0]                        release_valid,
  input  logic [UPLINKS-1:0][5:0]                   release_head,
  input  logic [UPLINKS-1:0][5:0]                   release_count,
  output logic [UPLINKS-1:0]                        release_done,
  output logic [UPLINKS-1:0]                        held_valid,
  output logic [UPLINKS-1:0][63:0]                  held_data,
  output logic [UPLINKS-1:0]                        held_sop,
  output logic [UPLINKS-1:0]                        held_eop,
  output logic [UPLINKS-1:0]                        held_error,
  output logic [UPLINKS-1:0][2:0]                   held_empty,
  input  logic [UPLINKS-1:0]                        held_take,

  // Descriptor pool
  output logic                                      descriptor_available,
  output logic [5:0]                                descriptor_free,
  input  logic                                      descriptor_take,
  input  logic                                      descriptor_link,
  input  logic [5:0]                                descriptor_link_tail,
  input  logic [5:0]                                descriptor_link_next,

  output logic                                      count_bank_overflow
);

  // Descriptor table
  logic [DESCRIPTORS-1:0]        descriptor_complete;
  logic [DESCRIPTORS-1:0]        descriptor_dropped;
  logic [DESCRIPTORS-1:0]        descriptor_idle;
  logic [4:0]                    descriptor_first_cell [DESCRIPTORS];
  logic [5:0]                    descriptor_next [DESCRIPTORS];
  logic [5:0]                    lowest_idle;
  logic [7:0]                    group_idle;
  logic [2:0]                    group_lowest [8];
  logic [2:0]                    lowest_group;
  logic                          refill;
  logic [DESCRIPTORS-1:0]        idle_taken;
  logic [DESCRIPTORS-1:0]        idle_returned;

  // Bank signals
  logic [UPLINKS-1:0]            frame_start;
  logic [UPLINKS-1:0][5:0]       frame_start_descriptor;
  logic [UPLINKS-1:0][4:0]       frame_start_cell;
  logic [UPLINKS-1:0]            frame_complete;
  logic [UPLINKS-1:0][5:0]       frame_complete_descriptor;
  logic [UPLINKS-1:0]            frame_drop;
  logic [UPLINKS-1:0][5:0]       frame_drop_descriptor;
  logic [UPLINKS-1:0][5:0]       reader_descriptor;
  logic [UPLINKS-1:0]            reader_complete;
  logic [UPLINKS-1:0]            reader_dropped;
  logic [UPLINKS-1:0][4:0]       reader_first_cell;
  logic [UPLINKS-1:0][5:0]       reader_next;
  logic [UPLINKS-1:0]            descriptor_return;
  logic [UPLINKS-1:0][5:0]       descriptor_return_index;

  // Overflow pulses waiting to be counted
  logic [2:0]                    overflow_pending;
  logic [2:0]                    overflow_pending_next;

  // Banks
  for (genvar bank = 0; bank < UPLINKS; bank++) begin : banks
    hold_bank #(
      .PROCESSORS(PROCESSORS)
    ) unit (
      .clock(clock),
      .reset_n(reset_n),
      .scan_mode(scan_mode),
      .processor_data(processor_data),
      .processor_sop(processor_sop),
      .processor_eop(processor_eop),
      .processor_error(processor_error),
      .processor_empty(processor_empty),
      .processor_descriptor(processor_descriptor),
      .processor_valid(processor_valid[bank]),
      .processor_take(processor_take[bank]),
      .frame_start(frame_start[bank]),
      .frame_start_descriptor(frame_start_descriptor[bank]),
      .frame_start_cell(frame_start_cell[bank]),
      .frame_complete(frame_complete[bank]),
      .frame_complete_descriptor(frame_complete_descriptor[bank]),
      .frame_drop(frame_drop[bank]),
      .frame_drop_descriptor(frame_drop_descriptor[bank]),
      .release_valid(release_valid[bank]),
      .release_head(release_head[bank]),
      .release_count(release_count[bank]),
      .release_done(release_done[bank]),
      .held_valid(held_valid[bank]),
      .held_data(held_data[bank]),
      .held_sop(held_sop[bank]),
      .held_eop(held_eop[bank]),
      .held_error(held_error[bank]),
      .held_empty(held_empty[bank]),
      .held_take(held_take[bank]),
      .reader_descriptor(reader_descriptor[bank]),
      .reader_complete(reader_complete[bank]),
      .reader_dropped(reader_dropped[bank]),
      .reader_first_cell(reader_first_cell[bank]),
      .reader_next(reader_next[bank]),
      .descriptor_return(descriptor_return[bank]),
      .descriptor_return_index(descriptor_return_index[bank])
    );

    assign reader_complete[bank] = descriptor_complete[reader_descriptor[bank]];
    assign reader_dropped[bank] = descriptor_dropped[reader_descriptor[bank]];
    assign reader_first_cell[bank] = descriptor_first_cell[reader_descriptor[bank]];
    assign reader_next[bank] = descriptor_next[reader_descriptor[bank]];
  end

  // Update the descriptor table
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_complete <= '0;
      descriptor_dropped <= '0;
      for (int descriptor = 0; descriptor < DESCRIPTORS; descriptor++) begin
        descriptor_first_cell[descriptor] <= 5'd0;
        descriptor_next[descriptor] <= 6'd0;
      end
    end else begin
      if (descriptor_take) begin
        descriptor_complete[descriptor_free] <= 1'b0;
        descriptor_dropped[descriptor_free] <= 1'b0;
      end
      if (descriptor_link) begin
        descriptor_next[descriptor_link_tail] <= descriptor_link_next;
      end
      for (int bank = 0; bank < UPLINKS; bank++) begin
        if (frame_start[bank]) begin
          descriptor_first_cell[frame_start_descriptor[bank]] <= frame_start_cell[bank];
        end
        if (frame_complete[bank]) begin
          descriptor_complete[frame_complete_descriptor[bank]] <= 1'b1;
        end
        if (frame_drop[bank]) begin
          descriptor_complete[frame_drop_descriptor[bank]] <= 1'b1;
          descriptor_dropped[frame_drop_descriptor[bank]] <= 1'b1;
        end
      end
    end
  end

  // Offer the lowest idle descriptor, held out of the idle set until taken
  // Search eight groups of eight side by side, then pick the lowest group with an idle descriptor.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_idle[group] = |descriptor_idle[8*group +: 8];
      group_lowest[group] = 3'd0;
      for (int member = 7; member >= 0; member--) begin
        if (descriptor_idle[8*group + member]) begin
          group_lowest[group] = 3'(member);
        end
      end
    end
    lowest_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_idle[group]) begin
        lowest_group = 3'(group);
      end
    end
    lowest_idle = {lowest_group, group_lowest[lowest_group]};
    idle_returned = '0;
    for (int bank = 0; bank < UPLINKS; bank++) begin
      if (descriptor_return[bank]) begin
        idle_returned[descriptor_return_index[bank]] = 1'b1;
      end
    end
  end

  assign refill = ~descriptor_available | descriptor_take;
  assign idle_taken = (refill & |descriptor_idle) ? 64'd1 << lowest_idle : 64'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_idle <= '1;
      descriptor_available <= 1'b0;
      descriptor_free <= 6'd0;
    end else begin
      descriptor_idle <= (descriptor_idle & ~idle_taken) | idle_returned;
      if (refill) begin
        descriptor_available <= |descriptor_idle;
        descriptor_free <= lowest_idle;
      end
    end
  end

  // Count bank overflows one per cycle
  // Up to four banks can drop a frame in one cycle, but decisions come at most every other cycle,
  // so the backlog stays below eight.
  always_comb begin
    overflow_pending_next = overflow_pending;
    for (int bank = 0; bank < UPLINKS; bank++) begin
      overflow_pending_next = overflow_pending_next + 3'(frame_drop[bank]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow_pending <= 3'd0;
      count_bank_overflow <= 1'b0;
    end else begin
      overflow_pending <= overflow_pending_next - 3'(overflow_pending_next != 3'd0);
      count_bank_overflow <= overflow_pending_next != 3'd0;
    end
  end

endmodule
