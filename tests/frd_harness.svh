// PORTS AND CLOCKS
logic             clk = 0;
logic             pclk = 0;
logic             rst_n = 0;
logic             presetn = 0;
logic [1:0][31:0] iq_data = '0;
logic [1:0]       iq_valid = '0;
logic [1:0]       iq_chan_zero = '0;
logic             ramp_strobe = 0;
logic             res_ready = 1;
logic [11:0]      apb_addr = 0;
logic             apb_sel = 0;
logic             apb_enable = 0;
logic             apb_write = 0;
logic [31:0]      apb_wdata = 0;
wire  [23:0]      tone0_freq;
wire  [23:0]      tone1_freq;
wire  [1:0]       tone_valid;
wire  [31:0]      res_data;
wire              res_valid;
wire  [31:0]      apb_rdata;
wire              apb_ready;
wire              apb_slverr;
wire  [7:0]       scan_out;

frd dut (
  .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
  .iq0_data(iq_data[0]), .iq0_valid(iq_valid[0]), .iq0_chan_zero(iq_chan_zero[0]),
  .iq1_data(iq_data[1]), .iq1_valid(iq_valid[1]), .iq1_chan_zero(iq_chan_zero[1]),
  .tone0_freq(tone0_freq), .tone0_valid(tone_valid[0]),
  .tone1_freq(tone1_freq), .tone1_valid(tone_valid[1]),
  .ramp_strobe(ramp_strobe),
  .res_data(res_data), .res_valid(res_valid), .res_ready(res_ready),
  .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write),
  .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
  .scan_en(1'b0), .scan_in(8'd0), .test_mode(1'b0), .scan_out(scan_out)
);

always #3.636 clk = ~clk;
always #10 pclk = ~pclk;

// RESULTS
integer failures = 0;
integer cases = 0;
string  first_reason = "";

function automatic string signed_text(input integer value);
  if (value > 0)
    return $sformatf("+%0d", value);
  return $sformatf("%0d", value);
endfunction
