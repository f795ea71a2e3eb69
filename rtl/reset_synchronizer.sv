// Reset synchronizer

module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synchronized_reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two clock edges
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass the synchronizer in test mode so that scan controls the reset
  assign synchronized_reset_n = scan_mode ? reset_n : second_stage;

endmodule
