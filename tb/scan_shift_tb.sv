// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 20.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int PROGRESS_INTERVAL = 500;
  localparam int REPORT_LIMIT = 8;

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

  // Chain lengths from the netlist trace
  int length [CHAINS];
  int shortest;
  int longest;
  int cycles;

  // Pattern shifted into each chain, one bit a cycle
  bit sent [CHAINS][$];
  bit [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int reported;

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2) clk_core = ~clk_core;
  end

  // Step a 32-bit Galois LFSR
  function automatic bit [31:0] step(bit [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  initial begin
    // Read the chain lengths
    shortest = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (shortest == 0 || length[chain] < shortest) begin
        shortest = length[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      errors[chain] = 0;
      compared[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("Scan shift: %0d chains of %0d to %0d flip-flops, %0d cycles at %0.1f ns", CHAINS,
             shortest, longest, cycles, PERIOD_NS);

    // Set shift mode with the functional inputs idle
    {mac_valid, mac_sop, mac_eop, mac_error, mac_data, mac_empty} = '0;
    {sar_ready, ctrl_in_valid, ctrl_in_last, ctrl_in_data, ctrl_out_ready} = '0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Pulse the reset, which reaches the flip-flops directly in scan mode
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_core);

    // Shift, comparing each output with the bit sent one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors[chain]++;
            if (reported < REPORT_LIMIT) begin
              reported++;
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, sent %b at cycle %0d", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]], cycle - length[chain]);
            end
          end
        end
        lfsr[chain] = step(lfsr[chain]);
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % PROGRESS_INTERVAL == 0) begin
        $display("Scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               errors[chain]);
    end
    if (errors.sum() != 0) begin
      $display("SCAN FAIL: %0d wrong bits", errors.sum());
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
