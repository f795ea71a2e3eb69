// Reset synchronizer

module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synchronized_reset_n
);

  logic [STAGES-1:0] stage;

  // Assert at once, release after one clock edge a stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  // Bypass the synchronizer in test mode so that scan controls the reset
  assign synchronized_reset_n = scan_mode ? reset_n : stage[STAGES-1];

endmodule
