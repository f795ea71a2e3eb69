// Known control outputs after reset

module known_outputs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 6.43;
  localparam int RESET_EDGES = 4;
  localparam int READY_LIMIT = 600;
  localparam int REPLY_LIMIT = 100;
  localparam int DRAIN_CYCLES = 100;
  localparam int REPORT_LIMIT = 8;
  localparam bit [31:0] READ_ID_HEADER = 32'h0257_0000;
  localparam bit [31:0] ID_ADDRESS = 32'h0000_0000;
  localparam int FRAME_WORDS = 8;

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

  shortcut_engine dut (.*);

  // Control outputs under watch
  wire [18:0] control = {mac_ready, sar_valid, sar_sop, sar_eop, ctrl_in_ready, ctrl_out_valid, ctrl_out_last};
  string control_names [19] = '{"mac_ready[3]", "mac_ready[2]", "mac_ready[1]", "mac_ready[0]",
                                "sar_valid[3]", "sar_valid[2]", "sar_valid[1]", "sar_valid[0]",
                                "sar_sop[3]", "sar_sop[2]", "sar_sop[1]", "sar_sop[0]",
                                "sar_eop[3]", "sar_eop[2]", "sar_eop[1]", "sar_eop[0]",
                                "ctrl_in_ready", "ctrl_out_valid", "ctrl_out_last"};

  int cycle;
  bit watching;
  int unknown_cycles;
  int reported;
  int reply_cycle;
  int frame_cycle;

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2) clk_core = ~clk_core;
  end

  // Count cycles and check the control outputs before each rising edge
  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (watching && $isunknown(control)) begin
      unknown_cycles++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        for (int bit_index = 0; bit_index < 19; bit_index++) begin
          if ($isunknown(control[18 - bit_index])) begin
            $display("UNKNOWN cycle %0d: %s is %b", cycle, control_names[bit_index], control[18 - bit_index]);
          end
        end
      end
    end
    if (watching && ctrl_out_valid === 1'b1 && reply_cycle < 0) begin
      reply_cycle = cycle;
    end
    if (watching && sar_valid[0] === 1'b1 && sar_sop[0] === 1'b1 && frame_cycle < 0) begin
      frame_cycle = cycle;
    end
  end

  initial begin
    cycle = 0;
    watching = 1'b0;
    unknown_cycles = 0;
    reported = 0;
    reply_cycle = -1;
    frame_cycle = -1;

    // Drive every input to a known idle value, with the partners not ready during the reset
    {mac_valid, mac_sop, mac_eop, mac_error, mac_data, mac_empty} = '0;
    {ctrl_in_valid, ctrl_in_last, ctrl_in_data} = '0;
    sar_ready = '0;
    ctrl_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;

    // Assert the reset for its minimum length and watch every cycle from the first falling edge on
    #1 rst_core_n = 1'b0;
    $display("Known outputs: reset asserted for %0d rising edges, watching %0d control outputs", RESET_EDGES,
             $bits(control));
    @(negedge clk_core);
    watching = 1'b1;
    repeat (RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    sar_ready = '1;
    ctrl_out_ready = 1'b1;
    $display("Known outputs: reset released at cycle %0d", cycle);

    // Wait for the table clear to end
    while (ctrl_in_ready !== 1'b1 && cycle < READY_LIMIT) begin
      @(negedge clk_core);
    end
    if (ctrl_in_ready !== 1'b1) begin
      $error("Known outputs: ctrl_in_ready still low at cycle %0d", cycle);
    end
    $display("Known outputs: ctrl_in_ready at cycle %0d", cycle);

    // Read the ID register, each word held until an edge at which ctrl_in_ready is high
    for (int word = 0; word < 2; word++) begin
      ctrl_in_valid = 1'b1;
      ctrl_in_last = word == 1;
      ctrl_in_data = word == 0 ? READ_ID_HEADER : ID_ADDRESS;
      while (ctrl_in_ready !== 1'b1 && cycle < READY_LIMIT + REPLY_LIMIT) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
    end
    {ctrl_in_valid, ctrl_in_last, ctrl_in_data} = '0;

    // Send one minimum frame on MAC port 0
    for (int word = 0; word < FRAME_WORDS; word++) begin
      mac_valid[0] = 1'b1;
      mac_sop[0] = word == 0;
      mac_eop[0] = word == FRAME_WORDS - 1;
      mac_data[63:0] = word == 0 ? 64'hFFFF_FFFF_FFFF_0002 : 64'h0800_4500_0000_0000 + word;
      while (mac_ready[0] !== 1'b1 && cycle < READY_LIMIT + 2 * REPLY_LIMIT) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
    end
    {mac_valid, mac_sop, mac_eop, mac_data} = '0;
    $display("Known outputs: frame sent on MAC port 0 by cycle %0d", cycle);

    // Let the reply and the frame leave
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    if (reply_cycle < 0) begin
      $error("Known outputs: no reply on ctrl_out");
    end else begin
      $display("Known outputs: reply on ctrl_out at cycle %0d", reply_cycle);
    end
    if (frame_cycle < 0) begin
      $error("Known outputs: no frame on SAR uplink 0");
    end else begin
      $display("Known outputs: frame on SAR uplink 0 at cycle %0d", frame_cycle);
    end

    if (unknown_cycles != 0) begin
      $error("KNOWN OUTPUTS FAIL: a control output was unknown in %0d cycles", unknown_cycles);
    end else begin
      $display("KNOWN OUTPUTS PASS: no control output unknown in %0d cycles", cycle);
    end
    $finish;
  end

endmodule
