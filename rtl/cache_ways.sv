// Cache ways with their write slot and read bypass

module cache_ways #(
  parameter int WAYS = 4,
  parameter int WAY_BITS = 2,
  parameter logic [63:0] PATH_NEW_MASK = 64'h0000_0000_0000_0001,
  parameter logic [63:0] COUNT_MASK = 64'h0000_0000_0000_0000
) (
  input  logic                clock,
  input  logic                capture_clock,
  input  logic                reset_n,
  input  logic                phase,

  // Read slot
  input  logic                read,
  input  logic [7:0]          read_index,

  // Post-reset clear
  input  logic                clear,
  input  logic [7:0]          clear_index,

  // Write decided in this cycle
  input  logic                write,
  input  logic [WAY_BITS-1:0] write_way,
  input  logic [7:0]          write_index,
  input  logic [63:0]         write_data,
  input  logic                write_full,
  input  logic                write_count,

  // Entry under compare
  input  logic [7:0]          compare_index,
  output logic [63:0]         way_data [WAYS]
);

  // Write waiting for its slot
  logic                pending_valid;
  logic [WAY_BITS-1:0] pending_way;
  logic [7:0]          pending_index;
  logic [63:0]         pending_data;
  logic                pending_full;
  logic                pending_count;
  logic [63:0]         pending_mask;

  // Write done in the last slot
  logic                recent_valid;
  logic [WAY_BITS-1:0] recent_way;
  logic [7:0]          recent_index;
  logic [63:0]         recent_data;
  logic                recent_full;
  logic                recent_count;
  logic [63:0]         recent_mask;

  logic [WAYS-1:0]     recent_hit;
  logic [WAYS-1:0]     pending_hit;
  logic [63:0]         captured [WAYS];
  logic [63:0]         read_data [WAYS];
  logic [7:0]          address;
  logic [63:0]         sram_write_data;
  logic [63:0]         sram_write_mask;

  // Queue the decided write for the next odd cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_way <= '0;
      pending_index <= '0;
      pending_data <= '0;
      pending_full <= 1'b0;
      pending_count <= 1'b0;
    end else if (phase) begin
      pending_valid <= write;
      pending_way <= write_way;
      pending_index <= write_index;
      pending_data <= write_data;
      pending_full <= write_full;
      pending_count <= write_count;
    end
  end

  // Keep the write just done for reads issued before it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recent_valid <= 1'b0;
      recent_way <= '0;
      recent_index <= '0;
      recent_data <= '0;
      recent_full <= 1'b0;
      recent_count <= 1'b0;
    end else if (phase && pending_valid) begin
      recent_valid <= 1'b1;
      recent_way <= pending_way;
      recent_index <= pending_index;
      recent_data <= pending_data;
      recent_full <= pending_full;
      recent_count <= pending_count;
    end
  end

  // Select the bypass in the odd cycle before the compare, so that the compare cycle keeps one merge gate
  // in front of the key compare. The compare index must therefore be stable from that odd cycle on.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recent_hit <= '0;
      pending_hit <= '0;
    end else if (phase) begin
      for (int w = 0; w < WAYS; w++) begin
        if (pending_valid) begin
          recent_hit[w] <= pending_way == WAY_BITS'(w) && pending_index == compare_index;
        end else begin
          recent_hit[w] <= recent_valid && recent_way == WAY_BITS'(w) && recent_index == compare_index;
        end
        pending_hit[w] <= write && write_way == WAY_BITS'(w) && write_index == compare_index;
      end
    end
  end

  // Expand the write kinds into bit masks
  assign pending_mask = pending_full ? '1 : (pending_count ? COUNT_MASK : PATH_NEW_MASK);
  assign recent_mask = recent_full ? '1 : (recent_count ? COUNT_MASK : PATH_NEW_MASK);

  // Share the address pins between the read and write slots
  assign address = phase ? (clear ? clear_index : pending_index) : read_index;
  assign sram_write_data = clear ? '0 : pending_data;
  assign sram_write_mask = clear ? '1 : pending_mask;

  for (genvar w = 0; w < WAYS; w++) begin : way

    logic enable;
    logic [63:0] after_recent;

    // Enable every way for a read, and one way or all for a write
    assign enable = phase ? (clear || (pending_valid && pending_way == WAY_BITS'(w))) : read;

    sram_1p_256x64 memory (
      .clock(clock),
      .enable(enable),
      .write(phase),
      .address(address),
      .write_data(sram_write_data),
      .write_mask(sram_write_mask),
      .read_data(read_data[w])
    );

    // Capture the read beside the macro
    always_ff @(posedge capture_clock or negedge reset_n) begin
      if (!reset_n) begin
        captured[w] <= '0;
      end else begin
        captured[w] <= read_data[w];
      end
    end

    // Apply the write done since the read, then the one still waiting
    assign after_recent = recent_hit[w] ? ((captured[w] & ~recent_mask) | (recent_data & recent_mask)) : captured[w];
    assign way_data[w] = pending_hit[w] ? ((after_recent & ~pending_mask) | (pending_data & pending_mask)) : after_recent;

  end

endmodule
