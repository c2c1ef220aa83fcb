// Shifts a random pattern through every scan chain of the netlist and compares it at scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 2000;
  localparam int LONGEST = 1000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int flops;
  int total;
  int failures;

  // DESIGN
  // Functional inputs are held at 0 and both resets released, as the tester does.
  frd dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .iq0_data(32'd0), .iq0_valid(1'b0), .iq0_chan_zero(1'b0),
    .iq1_data(32'd0), .iq1_valid(1'b0), .iq1_chan_zero(1'b0),
    .tone0_freq(), .tone0_valid(), .tone1_freq(), .tone1_valid(),
    .ramp_strobe(1'b0),
    .res_data(), .res_valid(), .res_ready(1'b0),
    .apb_addr(12'd0), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_wdata(32'd0),
    .apb_rdata(), .apb_ready(), .apb_slverr(),
    .scan_en(1'b1), .scan_in(scan_in), .test_mode(1'b1), .scan_out(scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run at the 40 ns shift period, in phase.
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  // SHIFT
  // At each falling edge the output is sampled and the next input bit applied, so a chain
  // of L flops returns the bit sent at cycle t at cycle t + L.
  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops given");
      $finish;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
    end

    // CHAIN LENGTHS
    // Each chain must return the pattern unchanged at exactly one delay.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = delay;
        end
      end
      if (length == 0) begin
        $display("SCAN FAIL: chain %0d returns no shifted copy of its pattern", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
      total += length;
    end

    if (failures == 0 && total != flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d flops on %0d chains", total, CHAINS);
    end
    $finish;
  end

  initial begin
    #(CYCLES * 40 + 1000);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
