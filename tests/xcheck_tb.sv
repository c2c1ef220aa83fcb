// Four-state check that no control output of frd is unknown once reset has acted.
`timescale 1ns/1ps
module xcheck_tb;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic [31:0] iq0_data = 0;
  logic        iq0_valid = 0;
  logic        iq0_chan_zero = 0;
  logic [31:0] iq1_data = 0;
  logic        iq1_valid = 0;
  logic        iq1_chan_zero = 0;
  logic        ramp_strobe = 0;
  logic        res_ready = 1;
  logic [11:0] apb_addr = 0;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [31:0] apb_wdata = 0;
  logic [7:0]  scan_in = 0;
  wire  [23:0] tone0_freq;
  wire         tone0_valid;
  wire  [23:0] tone1_freq;
  wire         tone1_valid;
  wire  [31:0] res_data;
  wire         res_valid;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [7:0]  scan_out;

  integer errors = 0;
  integer checks = 0;
  logic   core_judged = 0;
  logic   apb_judged = 0;

  frd dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .iq0_data(iq0_data), .iq0_valid(iq0_valid), .iq0_chan_zero(iq0_chan_zero),
    .iq1_data(iq1_data), .iq1_valid(iq1_valid), .iq1_chan_zero(iq1_chan_zero),
    .tone0_freq(tone0_freq), .tone0_valid(tone0_valid),
    .tone1_freq(tone1_freq), .tone1_valid(tone1_valid),
    .ramp_strobe(ramp_strobe),
    .res_data(res_data), .res_valid(res_valid), .res_ready(res_ready),
    .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .scan_en(1'b0), .scan_in(scan_in), .test_mode(1'b0), .scan_out(scan_out)
  );

  always #3.636 clk = ~clk;
  always #10 pclk = ~pclk;

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (core_judged) begin
      checks = checks + 1;
      if ((^{tone0_valid, tone1_valid, res_valid, scan_out}) === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK FAIL %0t: core control output unknown (tone0_valid %b tone1_valid %b res_valid %b scan_out %b)",
                 $time, tone0_valid, tone1_valid, res_valid, scan_out);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_judged) begin
      checks = checks + 1;
      if ((^{apb_ready, apb_slverr}) === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK FAIL %0t: APB control output unknown (apb_ready %b apb_slverr %b)",
                 $time, apb_ready, apb_slverr);
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_addr <= address;
    apb_sel <= 1;
    apb_write <= 0;
    @(posedge pclk);
    apb_enable <= 1;
    @(posedge pclk);
    while (apb_ready !== 1'b1) @(posedge pclk);
    if ((^apb_rdata) === 1'bx) begin
      errors = errors + 1;
      $display("XCHECK FAIL %0t: read of 0x%03h returned %h", $time, address, apb_rdata);
    end
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  initial begin
    // Both resets from power-up, judged from three cycles of each clock on.
    repeat (3) @(posedge clk);
    core_judged = 1;
    repeat (3) @(posedge pclk);
    apb_judged = 1;
    repeat (8) @(posedge pclk);
    rst_n = 1;
    presetn = 1;

    // Clear sweep and idle traffic
    repeat (400) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h00c);
    apb_read(12'h004);
    repeat (50) @(posedge clk);

    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", checks);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples unknown", errors, checks);
    end
    $finish;
  end

endmodule
