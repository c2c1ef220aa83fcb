`timescale 1ns/1ps
module enable_marker_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam int  TONE_LATENCY = 10;
  localparam int  WINDOW = 3;
  localparam int  FAR = 40;
  localparam int  FAR_MIN = 10;
  localparam int  ATTEMPTS = 8;
  localparam int  PHASE_BINS = 16;
  localparam int  MARKER_LOG = 8;
  localparam int  NEVER = 32'h7fff_ffff;
  localparam int  CYCLE_LIMIT = 120000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h4652_4431;

  `include "frd_harness.svh"

  task automatic fail(input string reason);
    if (failures == 0)
      first_reason = reason;
    failures = failures + 1;
    $display("  error: %s", reason);
  endtask

  // CHANNELIZER STREAMS
  // A cycle number names the clk period that the next rising edge ends. Both the drivers
  // (at the rising edge) and the monitor (at the falling edge) read it for the same period.
  integer     cycle = 1;
  real        clk_rise_time = 0.0;
  logic [7:0] next_channel [2];
  logic       hold_marker [2];
  logic       marker_held [2];
  integer     release_at [2];

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_time = $realtime;
    for (int lane = 0; lane < 2; lane++) begin
      if (hold_marker[lane] && next_channel[lane] == 8'd0 && cycle < release_at[lane]) begin
        marker_held[lane] = 1'b1;
        iq_valid[lane] <= 1'b0;
        iq_chan_zero[lane] <= 1'b0;
      end else begin
        if (next_channel[lane] == 8'd0)
          hold_marker[lane] = 1'b0;
        marker_held[lane] = 1'b0;
        iq_valid[lane] <= 1'b1;
        iq_chan_zero[lane] <= next_channel[lane] == 8'd0;
        iq_data[lane] <= {next_channel[lane], 8'(lane), 16'(cycle)};
        next_channel[lane] = next_channel[lane] + 8'd1;
      end
    end
  end

  // PORT MONITOR
  logic        enable_seen [2];
  integer      enable_cycle [2];
  integer      marker_count [2];
  integer      marker_cycle [0:1][0:MARKER_LOG-1];
  logic [63:0] valid_history [2];
  logic        watching [2];
  integer      first_tone [2];
  integer      follow_errors [2];
  integer      follow_error_cycle [2];
  logic        out_of_reset = 0;

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("ENABLE_MARKER FAIL: timeout at cycle %0d after %0d cases", cycle, cases);
      $fatal(1);
    end

    for (int lane = 0; lane < 2; lane++) begin
      // CTRL load edge
      if (dut.lane_en[lane] !== enable_seen[lane]) begin
        if (dut.lane_en[lane] === 1'b1)
          enable_cycle[lane] = cycle - 1;
        enable_seen[lane] = dut.lane_en[lane];
      end

      // Markers
      if (iq_valid[lane] && iq_chan_zero[lane]) begin
        if (marker_count[lane] < MARKER_LOG)
          marker_cycle[lane][marker_count[lane]] = cycle;
        marker_count[lane] = marker_count[lane] + 1;
      end

      // Tone words against accepted samples
      valid_history[lane] = {valid_history[lane][62:0], iq_valid[lane]};
      if (out_of_reset && tone_valid[lane] !== 1'b0 && tone_valid[lane] !== 1'b1)
        fail($sformatf("tone%0d_valid unknown in cycle %0d", lane, cycle));
      if (watching[lane]) begin
        if (first_tone[lane] < 0 && tone_valid[lane] === 1'b1)
          first_tone[lane] = cycle;
        if (first_tone[lane] >= 0 && tone_valid[lane] !== valid_history[lane][TONE_LATENCY]) begin
          if (follow_errors[lane] == 0)
            follow_error_cycle[lane] = cycle;
          follow_errors[lane] = follow_errors[lane] + 1;
        end
      end
    end
  end

  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task automatic watch_from_off(input integer lane);
    first_tone[lane] = -1;
    follow_errors[lane] = 0;
    watching[lane] = 1'b1;
  endtask

  // APB MASTER
  integer setup_cycle;
  real    setup_phase;

  task automatic apb_setup(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(posedge pclk);
    setup_cycle = cycle;
    setup_phase = ($realtime - clk_rise_time) / CLK_PERIOD;
    apb_addr <= address;
    apb_write <= write;
    apb_wdata <= data;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_finish(output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1)
      @(posedge pclk);
    data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    logic error;
    apb_setup(address, write, wdata);
    apb_finish(rdata, error);
    if (error !== 1'b0)
      fail($sformatf("APB access to 0x%03h ended with PSLVERR %b", address, error));
  endtask

  task automatic write_ctrl(input logic [1:0] enables);
    logic [31:0] unused;
    apb_access(ADDR_CTRL, 1'b1, {30'd0, enables}, unused);
  endtask

  // LANE SWITCHING
  // Clearing an enable acts at a marker, so the lane is off once two markers have passed
  // after the write and the last accepted samples have left.
  task automatic wait_lane_off(input integer lane);
    integer seen;
    seen = marker_count[lane];
    while (marker_count[lane] < seen + 2)
      @(negedge clk);
    wait_cycles(TONE_LATENCY + 2);
  endtask

  task automatic wait_lane_started(input integer lane);
    integer seen;
    seen = marker_count[lane];
    while (first_tone[lane] < 0 && marker_count[lane] < seen + 3)
      @(negedge clk);
    wait_cycles(TONE_LATENCY + 2);
    if (first_tone[lane] < 0)
      fail($sformatf("lane %0d gave no tone word after its enable", lane));
  endtask

  // OFFSET BOOKKEEPING
  logic   produced [0:1][-WINDOW:WINDOW];
  logic   far_early [2];
  logic   far_late [2];
  integer latency_by_phase [PHASE_BINS];
  integer latency_last = 8;

  // The nearest phase already seen stands in for one not seen yet.
  function automatic integer latency_guess(input integer bin);
    for (int distance = 0; distance <= PHASE_BINS / 2; distance++) begin
      if (latency_by_phase[(bin + distance) % PHASE_BINS] > 0)
        return latency_by_phase[(bin + distance) % PHASE_BINS];
      if (latency_by_phase[(bin + PHASE_BINS - distance) % PHASE_BINS] > 0)
        return latency_by_phase[(bin + PHASE_BINS - distance) % PHASE_BINS];
    end
    return latency_last;
  endfunction

  function automatic logic aim_met(input integer lane, input integer aim);
    if (aim < -WINDOW)
      return far_early[lane];
    if (aim > WINDOW)
      return far_late[lane];
    return produced[lane][aim];
  endfunction

  // ONE ENABLE AGAINST ONE MARKER
  // The stream of the lane under test stops in front of channel 0 and releases that marker
  // at a cycle aimed from the latency that an earlier write at the same pclk phase showed.
  // The offset is then measured, not assumed, and every case is judged by its measured
  // offset whatever it was aimed at.
  task automatic run_case(input integer lane, input integer aim);
    integer         other;
    integer         guess;
    integer         bin;
    integer         marker;
    integer         next_marker;
    integer         offset;
    logic           allow_this;
    logic           allow_next;
    logic [31:0]    unused;
    logic           error;
    string          started;
    string          allowed;
    integer         latency;
    string          reasons [$];
    string          verdict;

    other = 1 - lane;

    // Arm
    hold_marker[lane] = 1'b1;
    release_at[lane] = NEVER;
    while (!marker_held[lane])
      @(negedge clk);
    if (first_tone[lane] >= 0)
      fail($sformatf("lane %0d gave a tone word in cycle %0d while off", lane, first_tone[lane]));
    marker_count[lane] = 0;
    enable_cycle[lane] = -1;
    watch_from_off(lane);

    // Enable against the held marker
    guess = latency_last;
    if (aim > guess - 2) begin
      release_at[lane] = cycle + 1;
      while (marker_count[lane] == 0)
        @(negedge clk);
      wait_cycles(aim - guess);
      apb_setup(ADDR_CTRL, 1'b1, 32'd3);
    end else begin
      apb_setup(ADDR_CTRL, 1'b1, 32'd3);
      guess = latency_guess(int'($floor(setup_phase * PHASE_BINS)) % PHASE_BINS);
      release_at[lane] = setup_cycle + guess - aim;
    end
    bin = int'($floor(setup_phase * PHASE_BINS)) % PHASE_BINS;
    apb_finish(unused, error);
    if (error !== 1'b0)
      fail($sformatf("CTRL write ended with PSLVERR %b", error));

    // Outcome
    while (marker_count[lane] < 2 || cycle < marker_cycle[lane][1] + TONE_LATENCY + 2)
      @(negedge clk);
    cases = cases + 1;
    marker = marker_cycle[lane][0];
    next_marker = marker_cycle[lane][1];
    if (enable_cycle[lane] < 0) begin
      $display("case lane %0d aim %s: marker in cycle %0d, no CTRL load edge seen: FAIL", lane, signed_text(aim), marker);
      fail($sformatf("lane %0d aim %s: no CTRL load edge seen", lane, signed_text(aim)));
      return;
    end
    offset = enable_cycle[lane] - marker;
    latency = enable_cycle[lane] - setup_cycle;
    latency_by_phase[bin] = latency;
    latency_last = latency;

    // The write in the marker's cycle or the one before may act at either marker. An
    // earlier write must catch this marker and a later one the next.
    allow_this = offset <= 0;
    allow_next = offset >= -1;
    allowed = allow_this && allow_next ? "this or next" : (allow_this ? "this" : "next");
    if (first_tone[lane] == marker + TONE_LATENCY)
      started = "started at this marker";
    else if (first_tone[lane] == next_marker + TONE_LATENCY)
      started = "started at the next marker";
    else if (first_tone[lane] < 0)
      started = "not started by the next marker";
    else
      started = $sformatf("started in cycle %0d", first_tone[lane] - TONE_LATENCY);

    if (first_tone[lane] < 0)
      reasons.push_back($sformatf("lane %0d offset %s: no tone word by cycle %0d, the enable acted at neither marker %0d nor %0d",
                                  lane, signed_text(offset), next_marker + TONE_LATENCY, marker, next_marker));
    else if (first_tone[lane] == marker + TONE_LATENCY && !allow_this)
      reasons.push_back($sformatf("lane %0d offset %s: locked at the marker of cycle %0d, which came before the enable",
                                  lane, signed_text(offset), marker));
    else if (first_tone[lane] == next_marker + TONE_LATENCY && !allow_next)
      reasons.push_back($sformatf("lane %0d offset %s: locked one marker late, at cycle %0d instead of %0d",
                                  lane, signed_text(offset), next_marker, marker));
    else if (first_tone[lane] != marker + TONE_LATENCY && first_tone[lane] != next_marker + TONE_LATENCY)
      reasons.push_back($sformatf("lane %0d offset %s: first tone word in cycle %0d, not %0d cycles after marker %0d or %0d",
                                  lane, signed_text(offset), first_tone[lane], TONE_LATENCY, marker, next_marker));
    if (follow_errors[lane] != 0)
      reasons.push_back($sformatf("lane %0d offset %s: %0d tone words out of step with the accepted samples, first in cycle %0d",
                                  lane, signed_text(offset), follow_errors[lane], follow_error_cycle[lane]));
    if (follow_errors[other] != 0)
      reasons.push_back($sformatf("lane %0d, which ran on, lost step with its samples in cycle %0d",
                                  other, follow_error_cycle[other]));

    verdict = reasons.size() == 0 ? "ok" : "FAIL";
    $display("case lane %0d aim %s: CTRL load in cycle %0d (%0d after APB setup), marker in cycle %0d, offset %s, %s (first tone cycle %0d), allowed %s: %s",
             lane, signed_text(aim), enable_cycle[lane], latency, marker, signed_text(offset), started,
             first_tone[lane], allowed, verdict);
    foreach (reasons[k])
      fail(reasons[k]);

    if (offset >= -WINDOW && offset <= WINDOW)
      produced[lane][offset] = 1'b1;
    if (offset <= -FAR_MIN)
      far_early[lane] = 1'b1;
    if (offset >= FAR_MIN)
      far_late[lane] = 1'b1;

    // Back to off
    watching[lane] = 1'b0;
    write_ctrl(2'b01 << other);
    wait_lane_off(lane);
    watch_from_off(lane);
  endtask

  task automatic run_lane(input integer lane);
    integer aims [9];
    integer attempts;
    aims = '{-FAR, -3, -2, -1, 0, 1, 2, 3, FAR};
    foreach (aims[i]) begin
      attempts = 0;
      while (!aim_met(lane, aims[i]) && attempts < ATTEMPTS) begin
        run_case(lane, aims[i]);
        attempts = attempts + 1;
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] word;
  integer      polls;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      next_channel[lane] = 8'd0;
      hold_marker[lane] = 1'b0;
      marker_held[lane] = 1'b0;
      release_at[lane] = NEVER;
      enable_seen[lane] = 1'b0;
      enable_cycle[lane] = -1;
      marker_count[lane] = 0;
      valid_history[lane] = '0;
      watching[lane] = 1'b0;
      first_tone[lane] = -1;
      follow_errors[lane] = 0;
      follow_error_cycle[lane] = -1;
      far_early[lane] = 1'b0;
      far_late[lane] = 1'b0;
      for (int d = -WINDOW; d <= WINDOW; d++)
        produced[lane][d] = 1'b0;
    end
    for (int i = 0; i < PHASE_BINS; i++)
      latency_by_phase[i] = -1;

    // Resets
    repeat (10) @(posedge pclk);
    rst_n = 1;
    presetn = 1;
    wait_cycles(4);
    out_of_reset = 1;

    // Clear sweep
    polls = 0;
    do begin
      apb_access(ADDR_STATUS, 1'b0, 32'd0, word);
      polls = polls + 1;
    end while (word[10] !== 1'b0 && polls < 200);
    if (word[10] !== 1'b0)
      fail("STATUS.SWEEP_BUSY did not clear after the core reset");
    apb_access(ADDR_ID, 1'b0, 32'd0, word);
    if (word !== ID_VALUE)
      fail($sformatf("ID reads %h", word));
    watch_from_off(0);
    watch_from_off(1);

    // Lane 0 cases with lane 1 running
    write_ctrl(2'b10);
    wait_lane_started(1);
    run_lane(0);

    // Lane 1 cases with lane 0 running
    watching[1] = 1'b0;
    write_ctrl(2'b01);
    wait_lane_off(1);
    watch_from_off(1);
    wait_lane_started(0);
    run_lane(1);

    // Final state
    apb_access(ADDR_STATUS, 1'b0, 32'd0, word);
    if (word[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %h, a sync error was flagged", word));
    if (follow_errors[0] != 0)
      fail($sformatf("lane 0, which ran on, lost step with its samples in cycle %0d", follow_error_cycle[0]));

    // Offsets produced
    for (int lane = 0; lane < 2; lane++) begin
      if (!produced[lane][0] || !produced[lane][-1])
        fail($sformatf("lane %0d: offsets 0 and -1 were not both produced", lane));
      for (int d = -WINDOW; d <= WINDOW; d++)
        if (!produced[lane][d])
          fail($sformatf("lane %0d: offset %s was not produced", lane, signed_text(d)));
      if (!far_early[lane] || !far_late[lane])
        fail($sformatf("lane %0d: no write at least %0d cycles before and after a marker", lane, FAR_MIN));
    end

    if (cases == 0)
      fail("no case ran");
    if (failures == 0)
      $display("ENABLE_MARKER PASS: %0d cases, offsets -%0d to +%0d and beyond on both lanes, %0d cycles",
               cases, WINDOW, WINDOW, cycle);
    else begin
      $display("ENABLE_MARKER FAIL: %s", first_reason);
      $fatal(1);
    end
    $finish;
  end

endmodule
