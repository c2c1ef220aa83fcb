// One demodulator lane: sample intake, LMS model update and tone prediction for 256 channels.
module frd_lane #(
  parameter int HARMONICS = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic [31:0]                iq_data,
  input  logic                       iq_valid,
  input  logic                       iq_chan_zero,
  input  logic                       lane_en,
  input  logic [HARMONICS-1:0][15:0] ref_upd_sin,
  input  logic [HARMONICS-1:0][15:0] ref_upd_cos,
  input  logic [HARMONICS-1:0][15:0] ref_prd_sin,
  input  logic [HARMONICS-1:0][15:0] ref_prd_cos,
  input  logic                       restart_mark,
  input  logic                       capture_start,
  input  logic                       snap_rd_en,
  input  logic [7:0]                 snap_rd_addr,
  input  logic                       sweep_hold,
  input  logic                       sweep_run,
  input  logic [7:0]                 sweep_addr,
  input  logic                       cal_req,
  input  logic                       cal_write,
  input  logic [7:0]                 cal_addr,
  input  logic [31:0]                cal_wdata,
  output logic [23:0]                tone_freq,
  output logic                       tone_valid,
  output logic                       cap_done,
  output logic [7:0]                 cap_first,
  output logic [8:0]                 cap_count,
  output logic                       cap_cut,
  output logic [31:0]                snap_rd_data,
  output logic                       idle,
  output logic                       cal_done,
  output logic [31:0]                cal_rdata,
  output logic                       locked,
  output logic                       sync_err
);

  logic lane_clk;
  logic bypass_clk;    // the write-back bypass words of the model (WRITE-BACK FORWARDING)

  // BOOTH DIGITS
  // Radix-4 digits {negative, two, one} of a 16-bit multiplier operand. A narrower operand is
  // extended to 16 bits and its upper digits are dropped.
  function automatic logic [7:0][2:0] booth_digits(logic [15:0] value);
    logic [16:0] multiplier;
    logic [2:0]  window;
    logic [23:0] digits;

    multiplier = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      window = multiplier[2*i +: 3];
      digits[3*i +: 3] = {window[2], (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]), window[1] ^ window[0]};
    end
    booth_digits = digits;
  endfunction

  // LANE STATE AND CHANNEL COUNTER
  logic       locked_q;
  logic       waiting_q;
  logic [7:0] channel_q;        // channel of the last accepted sample
  logic [3:0] suppress_left_q;  // cycles of suppression left after a sync error
  logic       sync_err_q;
  logic       accept;
  logic       sync_error;
  logic       suppressed;
  logic [7:0] channel_next;
  logic       locked_d;
  logic       waiting_d;

  assign accept = iq_valid & ~sweep_hold & (locked_q ? (lane_en | ~iq_chan_zero) : (waiting_q & lane_en & iq_chan_zero));
  assign channel_next = iq_chan_zero ? 8'd0 : channel_q + 8'd1;
  assign sync_error = accept & locked_q & iq_chan_zero & (channel_q != 8'd255);
  assign suppressed = sync_error | (suppress_left_q != 4'd0);
  assign locked_d = accept | (locked_q & ~sweep_hold & ~(iq_valid & iq_chan_zero & ~lane_en));
  assign waiting_d = lane_en & ~locked_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q <= 1'b0;
      waiting_q <= 1'b0;
      channel_q <= 8'd0;
      suppress_left_q <= 4'd0;
      sync_err_q <= 1'b0;
    end else begin
      locked_q <= locked_d;
      waiting_q <= waiting_d;
      if (accept) begin
        channel_q <= channel_next;
      end
      if (sync_error) begin
        suppress_left_q <= 4'd9;
      end else if (suppress_left_q != 4'd0) begin
        suppress_left_q <= suppress_left_q - 4'd1;
      end
      sync_err_q <= sync_error;
    end
  end

  // E0 INPUT REGISTERS
  logic        e0_valid;
  logic [7:0]  e0_channel;
  logic [31:0] e0_sample;
  logic        e0_sync_error;
  logic        e0_suppressed;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= accept;
    end
  end

  always_ff @(posedge lane_clk) begin
    e0_channel <= channel_next;
    e0_sample <= iq_data;
    e0_sync_error <= sync_error;
    e0_suppressed <= suppressed;
  end

  // RAMP RESTART
  // The first sample accepted with a phase of the new ramp and the 255 after it update with
  // zero gain. The count ends when the lane leaves the locked state.
  logic       restart_pending_q;
  logic [7:0] zero_left_q;
  logic       restart_now;
  logic       first_after_restart;
  logic       zero_gain;

  assign restart_now = restart_mark | restart_pending_q;
  assign first_after_restart = restart_now & e0_valid;
  assign zero_gain = first_after_restart | (zero_left_q != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending_q <= 1'b0;
      zero_left_q <= 8'd0;
    end else begin
      restart_pending_q <= restart_now & ~e0_valid;
      if (!locked_q) begin
        zero_left_q <= 8'd0;
      end else if (first_after_restart) begin
        zero_left_q <= 8'd255;
      end else if (e0_valid && zero_left_q != 8'd0) begin
        zero_left_q <= zero_left_q - 8'd1;
      end
    end
  end

  // SNAPSHOT CAPTURE
  // Decided for the sample in E0, which is the slot that restart_mark and capture_start
  // refer to. The capture flag then travels with the sample to the snapshot write at E6.
  logic       capturing_q;
  logic [9:0] capture_time_q;
  logic [8:0] cap_count_q;
  logic [7:0] cap_first_q;
  logic       cap_done_q;
  logic       cap_cut_q;
  logic       capture_begin;
  logic       capture_live;
  logic [9:0] capture_time;
  logic [8:0] capture_count;
  logic       capture_take;
  logic       capture_full;
  logic       capture_stop;
  logic       capturing_d;
  logic       capture_in_flight;
  logic       e1_capture;
  logic       e2_capture;
  logic       e3_capture;
  logic       e4_capture;
  logic       e5_capture;

  assign capture_begin = capture_start & locked_q;
  assign capture_live = capture_begin | capturing_q;
  assign capture_time = capture_begin ? 10'd0 : capture_time_q;
  assign capture_count = capture_begin ? 9'd0 : cap_count_q;
  assign capture_take = capture_live & e0_valid & ~e0_sync_error & ~capture_time[9];
  assign capture_full = capture_take & (capture_count == 9'd255);
  assign capture_stop = capture_live & (~locked_q | (e0_valid & e0_sync_error) | capture_time[9]);
  assign capturing_d = capture_live & ~capture_stop & ~capture_full;
  assign capture_in_flight = capture_take | e1_capture | e2_capture | e3_capture | e4_capture | e5_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing_q <= 1'b0;
      capture_time_q <= 10'd0;
      cap_count_q <= 9'd0;
      cap_first_q <= 8'd0;
      cap_done_q <= 1'b1;
      cap_cut_q <= 1'b0;
    end else begin
      capturing_q <= capturing_d;
      if (capture_live) begin
        capture_time_q <= capture_time + 10'd1;
      end
      if (capture_take) begin
        cap_count_q <= capture_count + 9'd1;
      end else if (capture_start) begin
        cap_count_q <= 9'd0;
      end
      if (capture_take && capture_count == 9'd0) begin
        cap_first_q <= e0_channel;
      end
      cap_done_q <= ~capturing_d & ~capture_in_flight;
      cap_cut_q <= capture_stop;
    end
  end

  // E1 AND E2 SAMPLE PIPELINE
  logic        e1_valid;
  logic [7:0]  e1_channel;
  logic [31:0] e1_sample;
  logic        e1_suppressed;
  logic        e1_zero_gain;
  logic        e2_valid;
  logic [7:0]  e2_channel;
  logic [1:0][7:0][2:0] e2_sample_digits;   // Booth digits of I and Q
  logic        e2_suppressed;
  logic        e2_zero_gain;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_capture <= 1'b0;
      e2_valid <= 1'b0;
      e2_capture <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e1_capture <= capture_take;
      e2_valid <= e1_valid;
      e2_capture <= e1_capture;
    end
  end

  always_ff @(posedge lane_clk) begin
    e1_channel <= e0_channel;
    e1_sample <= e0_sample;
    e1_suppressed <= e0_suppressed;
    e1_zero_gain <= zero_gain;
    e2_channel <= e1_channel;
    e2_sample_digits[1] <= booth_digits(e1_sample[31:16]);
    e2_sample_digits[0] <= booth_digits(e1_sample[15:0]);
    e2_suppressed <= e1_suppressed;
    e2_zero_gain <= e1_zero_gain;
  end

  // SWEEP WRITE
  // Registered on the free-running clock first, so the clock gate is open before the
  // write-back registers load the zero word.
  logic       sweep_write_q;
  logic [7:0] sweep_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_write_q <= 1'b0;
    end else begin
      sweep_write_q <= sweep_run;
    end
  end

  always_ff @(posedge clk) begin
    sweep_addr_q <= sweep_addr;
  end

  // CALIBRATION ACCESS ON PORT B
  // A write to the entry that port A reads at the same edge is held for one cycle and then
  // issued. A read of that entry at the next edge can only come from a sync error, whose
  // result is discarded.
  logic        cal_pending_q;
  logic        cal_port_enable_q;
  logic        cal_port_write_q;
  logic [7:0]  cal_port_addr_q;
  logic [31:0] cal_port_wdata_q;
  logic        cal_issued_q;
  logic        cal_done_q;
  logic [31:0] cal_rdata_q;
  logic [31:0] cal_port_rdata;
  logic        cal_conflict;

  assign cal_conflict = cal_req & cal_write & accept & (cal_addr == channel_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_pending_q <= 1'b0;
      cal_port_enable_q <= 1'b0;
      cal_issued_q <= 1'b0;
      cal_done_q <= 1'b0;
    end else begin
      cal_pending_q <= cal_conflict;
      cal_port_enable_q <= (cal_req & ~cal_conflict) | cal_pending_q;
      cal_issued_q <= cal_port_enable_q;
      cal_done_q <= cal_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cal_req) begin
      cal_port_write_q <= cal_write;
      cal_port_addr_q <= cal_addr;
      cal_port_wdata_q <= cal_wdata;
    end
  end

  always_ff @(posedge clk) begin
    cal_rdata_q <= cal_port_rdata;
  end

  // CALIBRATION MACRO AND E2 READ REGISTER
  logic [31:0] calibration_word;
  logic [31:0] e2_calibration;

  frd_sram_2p calibration_memory (
    .a_clk(lane_clk),
    .a_enable(e0_valid),
    .a_write(1'b0),
    .a_read(1'b1),
    .a_addr(e0_channel),
    .a_wdata(32'd0),
    .a_rdata(calibration_word),
    .b_clk(clk),
    .b_enable(cal_port_enable_q),
    .b_write(cal_port_write_q),
    .b_read(1'b1),
    .b_addr(cal_port_addr_q),
    .b_wdata(cal_port_wdata_q),
    .b_rdata(cal_port_rdata)
  );

  always_ff @(posedge lane_clk) begin
    e2_calibration <= calibration_word;
  end

  // MODEL MACROS AND E2 READ REGISTERS
  // Macro 0 holds the offset c0, macro k+1 the pair {a, b} of harmonic k+1. Port A reads
  // at E1, port B takes the write-back one edge after E6.
  logic                       wb_enable_q;
  logic [7:0]                 wb_channel_q;
  logic [31:0]                wb_offset_q;
  logic [HARMONICS-1:0][31:0] wb_pair_q;
  logic [31:0]                offset_word;
  logic [31:0]                e2_offset;

  // A lane that locks again soon after it stopped reads an entry while the write-back of
  // an earlier sample of the same channel is still on its way. The written word then
  // replaces the new sample's model word at the stage where the write lands, up to E5.
  // Writes that land by E2 are kept in bypass registers and replace the word at E3, so
  // that E2 stays at the macro pins. The write landing in the cycle of the E6 add comes
  // from the sample accepted one cycle earlier, which has the same channel only when this
  // sample is a sync error.
  logic                       read_collision;
  logic                       e1_bypass_q;     // write landed at the edge of the read
  logic [31:0]                e1_bypass_offset;
  logic                       e2_bypass_q;
  logic [31:0]                e2_bypass_offset;
  logic                       e1_forward;
  logic                       e2_forward;
  logic                       e3_forward;
  logic                       e4_forward;

  frd_sram_2p model0_memory (
    .a_clk(lane_clk),
    .a_enable(e0_valid),
    .a_write(1'b0),
    .a_read(1'b1),
    .a_addr(e0_channel),
    .a_wdata(32'd0),
    .a_rdata(offset_word),
    .b_clk(lane_clk),
    .b_enable(wb_enable_q),
    .b_write(1'b1),
    .b_read(1'b0),
    .b_addr(wb_channel_q),
    .b_wdata(wb_offset_q),
    .b_rdata()
  );

  always_ff @(posedge lane_clk) begin
    e2_offset <= offset_word;
  end

  // REFERENCE ENTRY REGISTERS
  logic [HARMONICS-1:0][15:0] upd_sin_entry;
  logic [HARMONICS-1:0][15:0] upd_cos_entry;
  logic [HARMONICS-1:0][15:0] prd_sin_entry;
  logic [HARMONICS-1:0][15:0] prd_cos_entry;

  always_ff @(posedge lane_clk) begin
    upd_sin_entry <= ref_upd_sin;
    upd_cos_entry <= ref_upd_cos;
    prd_sin_entry <= ref_prd_sin;
    prd_cos_entry <= ref_prd_cos;
  end

  // E3 ROTATION
  // Only the sum shifted right by 11 is registered. Its saturation to 16 bits is done at the
  // start of E4, which leaves E3 the products alone.
  logic [17:0] rotation_shifted;
  logic        e3_valid;
  logic [7:0]  e3_channel;
  logic        e3_suppressed;
  logic [17:0] e3_rotation;
  logic [4:0][2:0] e3_mu_digits;   // Booth digits of the gain mu
  logic [31:0] e3_offset;

  // I * cr + Q * ci, with {cr, ci} and the digits of {I, Q} taken as two-term packed arrays.
  // The sample is the Booth operand, because it is known a cycle early and can be recoded
  // before E2, while the calibration word comes straight from the macro.
  frd_lane_dot #(
    .A_WIDTH(12),
    .DIGITS(8),
    .TERMS(2),
    .WIDTH(29),
    .LOW(11)
  ) rotation (
    .a(e2_calibration[31:8]),
    .digits(e2_sample_digits),
    .sum(rotation_shifted)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e3_capture <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_capture <= e2_capture;
    end
  end

  always_ff @(posedge lane_clk) begin
    e3_channel <= e2_channel;
    e3_suppressed <= e2_suppressed;
    e3_rotation <= rotation_shifted;
    e3_mu_digits <= 15'(booth_digits(e2_zero_gain ? 16'd0 : {8'd0, e2_calibration[7:0]}));
    e3_offset <= e2_forward ? wb_offset_q : (e2_bypass_q ? e2_bypass_offset : e2_offset);
  end

  // E4 ERROR AND GAIN
  logic        error_fits;
  logic [15:0] error_value;
  logic [23:0] gain_value;
  logic        e4_valid;
  logic [7:0]  e4_channel;
  logic        e4_suppressed;
  logic [23:0] e4_gain;
  logic [31:0] e4_offset;

  assign error_fits = (e3_rotation[17:15] == 3'b000) | (e3_rotation[17:15] == 3'b111);
  assign error_value = error_fits ? e3_rotation[15:0] : {e3_rotation[17], {15{~e3_rotation[17]}}};

  frd_lane_dot #(
    .A_WIDTH(16),
    .DIGITS(5),
    .TERMS(1),
    .WIDTH(24)
  ) gain (
    .a(error_value),
    .digits(e3_mu_digits),
    .sum(gain_value)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
      e4_capture <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_capture <= e3_capture;
    end
  end

  always_ff @(posedge lane_clk) begin
    e4_channel <= e3_channel;
    e4_suppressed <= e3_suppressed;
    e4_gain <= gain_value;
    e4_offset <= e3_forward ? wb_offset_q : e3_offset;
  end

  // WRITE-BACK FORWARDING
  assign read_collision = wb_enable_q & (wb_channel_q == e0_channel);
  assign e1_forward = wb_enable_q & (wb_channel_q == e1_channel);
  assign e2_forward = wb_enable_q & (wb_channel_q == e2_channel);
  assign e3_forward = wb_enable_q & (wb_channel_q == e3_channel);
  assign e4_forward = wb_enable_q & (wb_channel_q == e4_channel);

  always_ff @(posedge lane_clk) begin
    e1_bypass_q <= read_collision;
    e2_bypass_q <= e1_forward | e1_bypass_q;
  end

  // The bypass words are clocked only in the cycles that can load a word that is used: the
  // E1 word is read at the next edge only if it loaded with a collision, and the E2 word
  // only if it loaded with e1_forward or e1_bypass_q. Each loads in every such cycle, and a
  // word loaded in other cycles would never be read, so holding it changes no result. The
  // gate opens only at edges where the lane's gate is open, so these words see the same
  // edges as the lane's registers.
  always_ff @(posedge bypass_clk) begin
    e1_bypass_offset <= wb_offset_q;
    e2_bypass_offset <= e1_forward ? wb_offset_q : e1_bypass_offset;
  end

  // E5 OFFSET UPDATE
  // The four gain bits below the offset update stay as a kept net for the rounding change.
  (* keep *) logic [3:0] offset_update_low;
  logic               e5_valid;
  logic [7:0]         e5_channel;
  logic               e5_suppressed;
  logic [19:0]        e5_offset_delta;
  logic [31:0]        e5_offset;

  assign offset_update_low = e4_gain[3:0];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e5_valid <= 1'b0;
      e5_capture <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e5_capture <= e4_capture;
    end
  end

  always_ff @(posedge lane_clk) begin
    e5_channel <= e4_channel;
    e5_suppressed <= e4_suppressed;
    e5_offset_delta <= e4_gain[23:4];
    e5_offset <= e4_forward ? wb_offset_q : e4_offset;
  end

  // E6 OFFSET ADD
  logic        offset_carry_in;
  (* keep *) logic offset_overflow;
  logic [31:0] new_offset;

  (* keep *) sg13g2_tielo offset_round_tie (
    .L_LO(offset_carry_in)
  );

  frd_coef_add #(
    .WIDTH(32)
  ) offset_add (
    .a(e5_offset),
    .b({{12{e5_offset_delta[19]}}, e5_offset_delta}),
    .cin(offset_carry_in),
    .sum(new_offset),
    .overflow(offset_overflow)
  );

  // E6 WRITE-BACK AND SNAPSHOT REGISTERS
  logic snap_write_q;
  logic e6_valid;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      wb_enable_q <= 1'b0;
      snap_write_q <= 1'b0;
      e6_valid <= 1'b0;
    end else begin
      wb_enable_q <= sweep_write_q | (e5_valid & ~e5_suppressed);
      snap_write_q <= sweep_write_q | e5_capture;
      e6_valid <= e5_valid & ~e5_suppressed;
    end
  end

  always_ff @(posedge lane_clk) begin
    wb_channel_q <= sweep_write_q ? sweep_addr_q : e5_channel;
    wb_offset_q <= sweep_write_q ? 32'd0 : new_offset;
  end

  // E7 PREDICTION TERMS
  logic [HARMONICS-1:0][23:0] e7_sin_term;
  logic [HARMONICS-1:0][23:0] e7_cos_term;

  // HARMONIC DATAPATH
  for (genvar k = 0; k < HARMONICS; k++) begin : harmonic
    logic [31:0]        pair_word;
    logic [31:0]        e1_bypass_pair;
    logic [31:0]        e2_bypass_pair;
    logic [31:0]        e2_pair;
    logic [31:0]        e3_pair;
    logic [31:0]        e4_pair;
    logic [31:0]        e5_pair;
    logic [7:0][2:0]    upd_sin_digits;
    logic [7:0][2:0]    upd_cos_digits;
    logic [7:0][2:0]    prd_sin_digits;
    logic [7:0][2:0]    prd_cos_digits;
    logic [23:0]        harmonic_gain;
    logic [11:0]        e5_sin_delta;
    logic [11:0]        e5_cos_delta;
    logic               sin_carry_in;
    logic               cos_carry_in;
    logic [15:0]        new_a;
    logic [15:0]        new_b;
    logic [31:0]        e6_pair;          // new pair for the prediction
    logic [23:0]        predict_sin_term;
    logic [23:0]        predict_cos_term;
    (* keep *) logic [39:0] update_sin_product;
    (* keep *) logic [39:0] update_cos_product;
    (* keep *) logic sin_overflow;
    (* keep *) logic cos_overflow;

    frd_sram_2p model_memory (
      .a_clk(lane_clk),
      .a_enable(e0_valid),
      .a_write(1'b0),
      .a_read(1'b1),
      .a_addr(e0_channel),
      .a_wdata(32'd0),
      .a_rdata(pair_word),
      .b_clk(lane_clk),
      .b_enable(wb_enable_q),
      .b_write(1'b1),
      .b_read(1'b0),
      .b_addr(wb_channel_q),
      .b_wdata(wb_pair_q[k]),
      .b_rdata()
    );

    // model pair from E2 to E5, the bypass words on the bypass clock as the offset's
    always_ff @(posedge bypass_clk) begin
      e1_bypass_pair <= wb_pair_q[k];
      e2_bypass_pair <= e1_forward ? wb_pair_q[k] : e1_bypass_pair;
    end

    always_ff @(posedge lane_clk) begin
      e2_pair <= pair_word;
      e3_pair <= e2_forward ? wb_pair_q[k] : (e2_bypass_q ? e2_bypass_pair : e2_pair);
      e4_pair <= e3_forward ? wb_pair_q[k] : e3_pair;
      e5_pair <= e4_forward ? wb_pair_q[k] : e4_pair;
    end

    // references beside the multipliers
    // They are recoded on the way from the entry registers, so that the multipliers start
    // from registered Booth digits.
    always_ff @(posedge lane_clk) begin
      upd_sin_digits <= booth_digits(upd_sin_entry[k]);
      upd_cos_digits <= booth_digits(upd_cos_entry[k]);
      prd_sin_digits <= booth_digits(prd_sin_entry[k]);
      prd_cos_digits <= booth_digits(prd_cos_entry[k]);
    end

    // E4 gain copy beside the update multipliers
    // Each harmonic loads its own copy of the gain, because e4_gain alone would drive about
    // 65 selection gates spread over four multipliers. A plain register would be merged back
    // into e4_gain by synthesis.
    frd_lane_replica #(
      .WIDTH(24)
    ) e4_harmonic_gain (
      .clk(lane_clk),
      .d(gain_value),
      .q(harmonic_gain)
    );

    // E5 update products, full width kept for the rounding change
    // Bit 0 is the AND of the two lowest operand bits and is formed here. Inside the
    // multiplier the same gate also starts the carries, and every discarded bit must be a
    // net of its own with no load until the rounding change taps it.
    frd_lane_dot #(
      .A_WIDTH(24),
      .DIGITS(8),
      .TERMS(1),
      .WIDTH(40),
      .LOW(1)
    ) update_sin (
      .a(harmonic_gain),
      .digits(upd_sin_digits),
      .sum(update_sin_product[39:1])
    );

    frd_lane_dot #(
      .A_WIDTH(24),
      .DIGITS(8),
      .TERMS(1),
      .WIDTH(40),
      .LOW(1)
    ) update_cos (
      .a(harmonic_gain),
      .digits(upd_cos_digits),
      .sum(update_cos_product[39:1])
    );

    assign update_sin_product[0] = harmonic_gain[0] & upd_sin_digits[0][0];
    assign update_cos_product[0] = harmonic_gain[0] & upd_cos_digits[0][0];

    always_ff @(posedge lane_clk) begin
      e5_sin_delta <= update_sin_product[38:27];
      e5_cos_delta <= update_cos_product[38:27];
    end

    // E6 coefficient add
    (* keep *) sg13g2_tielo sin_round_tie (
      .L_LO(sin_carry_in)
    );

    (* keep *) sg13g2_tielo cos_round_tie (
      .L_LO(cos_carry_in)
    );

    frd_coef_add #(
      .WIDTH(16)
    ) sin_add (
      .a(e5_pair[31:16]),
      .b({{4{e5_sin_delta[11]}}, e5_sin_delta}),
      .cin(sin_carry_in),
      .sum(new_a),
      .overflow(sin_overflow)
    );

    frd_coef_add #(
      .WIDTH(16)
    ) cos_add (
      .a(e5_pair[15:0]),
      .b({{4{e5_cos_delta[11]}}, e5_cos_delta}),
      .cin(cos_carry_in),
      .sum(new_b),
      .overflow(cos_overflow)
    );

    // The prediction takes its own copy of the new pair, so that the write-back register
    // drives only the macro and snapshot pins and each copy bit only its own multiplier.
    always_ff @(posedge lane_clk) begin
      wb_pair_q[k] <= sweep_write_q ? 32'd0 : {new_a, new_b};
      e6_pair <= {new_a, new_b};
    end

    // E7 prediction products
    // The reference never reaches -32768, so every product fits in 31 bits.
    frd_lane_dot #(
      .A_WIDTH(16),
      .DIGITS(8),
      .TERMS(1),
      .WIDTH(31),
      .LOW(7)
    ) predict_sin (
      .a(e6_pair[31:16]),
      .digits(prd_sin_digits),
      .sum(predict_sin_term)
    );

    frd_lane_dot #(
      .A_WIDTH(16),
      .DIGITS(8),
      .TERMS(1),
      .WIDTH(31),
      .LOW(7)
    ) predict_cos (
      .a(e6_pair[15:0]),
      .digits(prd_cos_digits),
      .sum(predict_cos_term)
    );

    always_ff @(posedge lane_clk) begin
      e7_sin_term[k] <= predict_sin_term;
      e7_cos_term[k] <= predict_cos_term;
    end
  end

  // SNAPSHOT MACRO
  logic [31:0] snap_port_rdata;
  logic [31:0] snap_rdata_q;

  frd_sram_2p snapshot_memory (
    .a_clk(lane_clk),
    .a_enable(snap_write_q),
    .a_write(1'b1),
    .a_read(1'b0),
    .a_addr(wb_channel_q),
    .a_wdata(wb_pair_q[0]),
    .a_rdata(),
    .b_clk(clk),
    .b_enable(snap_rd_en),
    .b_write(1'b0),
    .b_read(1'b1),
    .b_addr(snap_rd_addr),
    .b_wdata(32'd0),
    .b_rdata(snap_port_rdata)
  );

  always_ff @(posedge clk) begin
    snap_rdata_q <= snap_port_rdata;
  end

  // E7 OFFSET
  logic        e7_valid;
  logic [31:0] e7_offset;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= e6_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e7_offset <= wb_offset_q;
  end

  // E8 PREDICTION SUM
  logic [2*HARMONICS:0][32:0] prediction_rows;
  logic [32:0]                prediction_partial_sum;
  logic [32:0]                prediction_partial_carry;
  logic [32:0]                prediction_sum;
  logic                       e8_valid;
  logic [24:0]                e8_sum;       // prediction sum, bits 32:8

  assign prediction_rows[2*HARMONICS] = {e7_offset[31], e7_offset};

  for (genvar k = 0; k < HARMONICS; k++) begin : prediction_term
    assign prediction_rows[2*k] = {{9{e7_sin_term[k][23]}}, e7_sin_term[k]};
    assign prediction_rows[2*k+1] = {{9{e7_cos_term[k][23]}}, e7_cos_term[k]};
  end

  frd_lane_csa #(
    .ROWS(2 * HARMONICS + 1),
    .WIDTH(33)
  ) prediction_tree (
    .rows(prediction_rows),
    .sum(prediction_partial_sum),
    .carry(prediction_partial_carry)
  );

  assign prediction_sum = prediction_partial_sum + prediction_partial_carry;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      e8_valid <= 1'b0;
    end else begin
      e8_valid <= e7_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e8_sum <= prediction_sum[32:8];
  end

  // E9 TONE OUTPUT
  logic [23:0] tone_value;
  logic [23:0] tone_freq_q;
  logic        tone_valid_q;

  assign tone_value = (e8_sum[24] == e8_sum[23]) ? e8_sum[23:0] : {e8_sum[24], {23{~e8_sum[24]}}};

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      tone_freq_q <= 24'd0;
      tone_valid_q <= 1'b0;
    end else begin
      if (e8_valid) begin
        tone_freq_q <= tone_value;
      end
      tone_valid_q <= e8_valid;
    end
  end

  // CLOCK GATE
  // The enable register resets to 1, and the reset also opens the gate directly: whatever
  // the enable register holds at power-up, the gated registers see the reset on the same
  // edge as the rest of the core, so the outputs react within 3 cycles. Both terms are
  // register outputs of clk, so the enable changes only after clock edges.
  logic gate_enable_q;
  logic pipeline_busy;

  assign pipeline_busy = e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid | e7_valid | e8_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= locked_d | waiting_d | sweep_hold | sweep_run | sweep_write_q | pipeline_busy;
    end
  end

  frd_clock_gate lane_gate (
    .clk(clk),
    .enable(gate_enable_q | rst),
    .test_mode(test_mode),
    .gclk(lane_clk)
  );

  // The bypass words' gate hangs on clk beside the lane's gate, not behind it, so that the
  // two trees start at the same level. Its enable is the lane gate's enable and the bypass
  // load condition; both terms come from registers of clk or of the lane's clock.
  frd_clock_gate bypass_gate (
    .clk(clk),
    .enable((gate_enable_q | rst) & (read_collision | e1_forward | e1_bypass_q)),
    .test_mode(test_mode),
    .gclk(bypass_clk)
  );

  // OUTPUTS
  // cap_done is low in the capture_start cycle, before the registered count has been reset.
  assign tone_freq = tone_freq_q;
  assign tone_valid = tone_valid_q;
  assign cap_done = cap_done_q & ~capture_start;
  assign cap_first = cap_first_q;
  assign cap_count = cap_count_q;
  assign cap_cut = cap_cut_q;
  assign snap_rd_data = snap_rdata_q;
  assign idle = ~(pipeline_busy | tone_valid_q);
  assign cal_done = cal_done_q;
  assign cal_rdata = cal_rdata_q;
  assign locked = locked_q;
  assign sync_err = sync_err_q;

endmodule
