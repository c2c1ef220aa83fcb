// Synchronous core reset and its state in the APB clock domain.

module frd_core_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic core_in_reset
);

  logic stage1;
  logic stage2;
  logic caught;          // core reset seen on the pclk side
  logic caught_sync;

  // CORE RESET
  // Both edges of rst are synchronous to clk, so no register that drives a macro pin or a
  // clock-gate enable changes between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = test_mode ? !rst_n : !stage2;

  // CORE RESET STATE ON PCLK
  // The asynchronous set catches a reset pulse shorter than a pclk period. The release
  // follows rst, so the APB side leaves reset only after the core has.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      caught <= 1'b1;
    else
      caught <= rst;
  end
  // verilator lint_on SYNCASYNCNET

  frd_sync u_caught_sync (
    .clk (pclk),
    .d   (caught),
    .q   (caught_sync)
  );

  assign core_in_reset = test_mode ? !rst_n : caught_sync;

endmodule
