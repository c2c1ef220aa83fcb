// Flux-ramp demodulator and tone tracker for two channelizer lanes.

module frd #(
  parameter int HARMONICS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] iq0_data,
  input  logic        iq0_valid,
  input  logic        iq0_chan_zero,
  input  logic [31:0] iq1_data,
  input  logic        iq1_valid,
  input  logic        iq1_chan_zero,

  output logic [23:0] tone0_freq,
  output logic        tone0_valid,
  output logic [23:0] tone1_freq,
  output logic        tone1_valid,

  input  logic        ramp_strobe,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,       // used by the scan flops that the layout inserts
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // RESETS
  logic                         rst;
  logic                         core_in_reset;
  logic                         presetn_sync;

  // RAMP REFERENCE
  logic [31:0]                  phase_inc;
  logic                         strobe;
  logic                         restart_mark;
  logic [HARMONICS-1:0][15:0]   ref_upd_sin;
  logic [HARMONICS-1:0][15:0]   ref_upd_cos;
  logic [HARMONICS-1:0][15:0]   ref_prd_sin;
  logic [HARMONICS-1:0][15:0]   ref_prd_cos;

  // LANES AND FRAMES
  logic [1:0]                   lane_en;
  logic [1:0]                   locked;
  logic [1:0]                   sync_err;
  logic [1:0]                   idle;
  logic                         capture_start;
  logic [1:0]                   cap_done;
  logic [1:0][7:0]              cap_first;
  logic [1:0][8:0]              cap_count;
  logic [1:0]                   cap_cut;
  logic [1:0]                   snap_rd_en;
  logic [7:0]                   snap_rd_addr;
  logic [1:0][31:0]             snap_rd_data;
  logic                         sweep_hold;
  logic                         sweep_run;
  logic [7:0]                   sweep_addr;
  logic                         sweep_req;
  logic                         frame_accept;
  logic                         frame_drop;
  logic                         frame_busy;
  logic                         sweep_busy;

  // CALIBRATION ACCESS
  logic [1:0]                   cal_req;
  logic                         cal_write;
  logic [7:0]                   cal_addr;
  logic [31:0]                  cal_wdata;
  logic [1:0]                   cal_done;
  logic [1:0][31:0]             cal_rdata;

  // BRIDGE AND STATUS HANDSHAKES
  logic                         br_req;
  logic                         br_write;
  logic [11:2]                  br_addr;
  logic [31:0]                  br_wdata;
  logic                         br_ack;
  logic [31:0]                  br_rdata;
  logic                         st_req;
  logic [4:0]                   st_mask;
  logic                         st_ack;
  logic [31:0]                  st_word;

  frd_core_reset u_core_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst           (rst),
    .core_in_reset (core_in_reset)
  );

  frd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync)
  );

  frd_ramp_ref #(
    .HARMONICS (HARMONICS)
  ) u_ramp_ref (
    .clk          (clk),
    .rst          (rst),
    .ramp_strobe  (ramp_strobe),
    .phase_inc    (phase_inc),
    .strobe       (strobe),
    .restart_mark (restart_mark),
    .ref_upd_sin  (ref_upd_sin),
    .ref_upd_cos  (ref_upd_cos),
    .ref_prd_sin  (ref_prd_sin),
    .ref_prd_cos  (ref_prd_cos)
  );

  frd_lane #(
    .HARMONICS (HARMONICS)
  ) u_lane0 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .iq_data       (iq0_data),
    .iq_valid      (iq0_valid),
    .iq_chan_zero  (iq0_chan_zero),
    .lane_en       (lane_en[0]),
    .ref_upd_sin   (ref_upd_sin),
    .ref_upd_cos   (ref_upd_cos),
    .ref_prd_sin   (ref_prd_sin),
    .ref_prd_cos   (ref_prd_cos),
    .restart_mark  (restart_mark),
    .capture_start (capture_start),
    .snap_rd_en    (snap_rd_en[0]),
    .snap_rd_addr  (snap_rd_addr),
    .sweep_hold    (sweep_hold),
    .sweep_run     (sweep_run),
    .sweep_addr    (sweep_addr),
    .cal_req       (cal_req[0]),
    .cal_write     (cal_write),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .tone_freq     (tone0_freq),
    .tone_valid    (tone0_valid),
    .cap_done      (cap_done[0]),
    .cap_first     (cap_first[0]),
    .cap_count     (cap_count[0]),
    .cap_cut       (cap_cut[0]),
    .snap_rd_data  (snap_rd_data[0]),
    .idle          (idle[0]),
    .cal_done      (cal_done[0]),
    .cal_rdata     (cal_rdata[0]),
    .locked        (locked[0]),
    .sync_err      (sync_err[0])
  );

  frd_lane #(
    .HARMONICS (HARMONICS)
  ) u_lane1 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .iq_data       (iq1_data),
    .iq_valid      (iq1_valid),
    .iq_chan_zero  (iq1_chan_zero),
    .lane_en       (lane_en[1]),
    .ref_upd_sin   (ref_upd_sin),
    .ref_upd_cos   (ref_upd_cos),
    .ref_prd_sin   (ref_prd_sin),
    .ref_prd_cos   (ref_prd_cos),
    .restart_mark  (restart_mark),
    .capture_start (capture_start),
    .snap_rd_en    (snap_rd_en[1]),
    .snap_rd_addr  (snap_rd_addr),
    .sweep_hold    (sweep_hold),
    .sweep_run     (sweep_run),
    .sweep_addr    (sweep_addr),
    .cal_req       (cal_req[1]),
    .cal_write     (cal_write),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .tone_freq     (tone1_freq),
    .tone_valid    (tone1_valid),
    .cap_done      (cap_done[1]),
    .cap_first     (cap_first[1]),
    .cap_count     (cap_count[1]),
    .cap_cut       (cap_cut[1]),
    .snap_rd_data  (snap_rd_data[1]),
    .idle          (idle[1]),
    .cal_done      (cal_done[1]),
    .cal_rdata     (cal_rdata[1]),
    .locked        (locked[1]),
    .sync_err      (sync_err[1])
  );

  frd_frame u_frame (
    .clk           (clk),
    .rst           (rst),
    .strobe        (strobe),
    .restart_mark  (restart_mark),
    .locked        (locked),
    .cap_done      (cap_done),
    .cap_first     (cap_first),
    .cap_count     (cap_count),
    .snap_rd_data  (snap_rd_data),
    .idle          (idle),
    .sweep_req     (sweep_req),
    .res_ready     (res_ready),
    .capture_start (capture_start),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .sweep_hold    (sweep_hold),
    .sweep_run     (sweep_run),
    .sweep_addr    (sweep_addr),
    .frame_accept  (frame_accept),
    .frame_drop    (frame_drop),
    .frame_busy    (frame_busy),
    .sweep_busy    (sweep_busy),
    .res_data      (res_data),
    .res_valid     (res_valid)
  );

  frd_core_regs u_core_regs (
    .clk          (clk),
    .rst          (rst),
    .br_req       (br_req),
    .br_write     (br_write),
    .br_addr      (br_addr),
    .br_wdata     (br_wdata),
    .br_ack       (br_ack),
    .br_rdata     (br_rdata),
    .st_req       (st_req),
    .st_mask      (st_mask),
    .st_ack       (st_ack),
    .st_word      (st_word),
    .lane_en      (lane_en),
    .phase_inc    (phase_inc),
    .sweep_req    (sweep_req),
    .cal_req      (cal_req),
    .cal_write    (cal_write),
    .cal_addr     (cal_addr),
    .cal_wdata    (cal_wdata),
    .cal_done     (cal_done),
    .cal_rdata    (cal_rdata),
    .locked       (locked),
    .sync_err     (sync_err),
    .cap_cut      (cap_cut),
    .frame_accept (frame_accept),
    .frame_drop   (frame_drop),
    .frame_busy   (frame_busy),
    .sweep_busy   (sweep_busy)
  );

  frd_apb u_apb (
    .pclk          (pclk),
    .presetn_sync  (presetn_sync),
    .core_in_reset (core_in_reset),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_rdata      (br_rdata),
    .st_req        (st_req),
    .st_mask       (st_mask),
    .st_ack        (st_ack),
    .st_word       (st_word)
  );

  // SCAN
  // The chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

endmodule
