// Clock gate wrapper

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 gate (
    .CLK(clock),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
