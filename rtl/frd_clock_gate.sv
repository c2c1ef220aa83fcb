// Latch-based clock gate of one lane, held open in scan test.
module frd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 gate (
    .GATE(enable),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
