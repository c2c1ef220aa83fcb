`timescale 1ns/1ps
module hold_edge_tb;
  import frd_model_pkg::*;

  localparam real CLK_PERIOD = 7.272;
  localparam int  TONE_LATENCY = 10;
  localparam int  ROTATION = 256;
  localparam int  WINDOW = 4;
  localparam int  HISTORY = 64;
  localparam int  REPEATS = 3;
  localparam int  SETTLE = 2 * ROTATION + 24;
  localparam int  LOAD_WAIT = 4;
  localparam int  PHASE_BINS = 16;
  localparam int  NEVER = 32'h7fff_ffff;
  localparam int  CYCLE_LIMIT = 100000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_CAL0 = 12'h800;
  localparam logic [11:0] ADDR_CAL1 = 12'hc00;
  localparam logic [31:0] ID_VALUE = 32'h4652_4432;

  localparam int NO = 0;
  localparam int YES = 1;
  localparam int EITHER = 2;

  `include "frd_harness.svh"

  function automatic void fail(input string reason);
    if (failures == 0)
      first_reason = reason;
    failures = failures + 1;
    $display("  error: %s", reason);
  endfunction

  // STIMULUS
  // No strobe is ever sent and PHASE_INC stays 0, so every sample has phase 0 and no restart
  // window gives g = 0. Only the hold can then zero a gain.
  model_word_t coef [2][256];
  int          cal [2][256];

  function automatic logic [31:0] cal_word(input int lane, input int ch);
    int cr;
    int ci;
    int mu;
    cr = 1024 + 4 * (ch % 16) + 32 * lane;
    ci = (ch % 32) - 16;
    mu = 40 + (ch + 17 * lane) % 48;
    return {12'(cr), 12'(ci), 8'(mu)};
  endfunction

  // I takes the sign that pulls the channel's c0 back towards 0, so that no coefficient
  // saturates however the holds fall and every update moves the tone word by some 70 to 240.
  function automatic logic [31:0] sample_word(input int lane, input int ch);
    int i_part;
    int q_part;
    i_part = 5000 + 8 * ch;
    if (coef[lane][ch].c0 > 0)
      i_part = -i_part;
    q_part = 700 - 5 * ch + 300 * lane;
    return {16'(i_part), 16'(q_part)};
  endfunction

  // CHANNELIZER STREAMS
  // A cycle number names the clk period that the next rising edge ends. Both lanes carry a
  // sample in every cycle, lane 1 half a rotation behind lane 0, except that a stream can
  // stop in front of channel 0 and send that marker in a chosen cycle.
  integer     cycle = 1;
  real        clk_rise_time = 0.0;
  logic [7:0] next_channel [2];
  int         driven_channel [2][HISTORY];
  logic       hold_marker [2];
  logic       marker_held [2];
  integer     release_at [2];
  integer     marker_sent [2];

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_time = $realtime;
    for (int lane = 0; lane < 2; lane++) begin
      if (hold_marker[lane] && next_channel[lane] == 8'd0 && cycle < release_at[lane]) begin
        marker_held[lane] = 1'b1;
        iq_valid[lane] <= 1'b0;
        iq_chan_zero[lane] <= 1'b0;
        driven_channel[lane][cycle % HISTORY] = 0;
      end else begin
        if (hold_marker[lane] && next_channel[lane] == 8'd0) begin
          hold_marker[lane] = 1'b0;
          marker_sent[lane] = cycle;
        end
        marker_held[lane] = 1'b0;
        iq_valid[lane] <= 1'b1;
        iq_chan_zero[lane] <= next_channel[lane] == 8'd0;
        iq_data[lane] <= sample_word(lane, int'(next_channel[lane]));
        driven_channel[lane][cycle % HISTORY] = int'(next_channel[lane]);
        next_channel[lane] = next_channel[lane] + 8'd1;
      end
    end
  end

  // CTRL LOAD EDGES
  // The enable and hold registers are the only signals read inside the design. Their load
  // edge W gives the cycle of the write, and every outcome is then judged at the ports.
  typedef struct {
    integer     cycle;          // the cycle of the write, which the load edge ends
    real        edge_time;
    integer     write;
    logic [1:0] enable_old;
    logic [1:0] enable_new;
    logic [1:0] hold_old;
    logic [1:0] hold_new;
  } load_t;

  load_t      loads [$];
  logic [1:0] enable_seen = '0;
  logic [1:0] hold_seen = '0;
  integer     write_index = 0;
  logic       write_open = 0;
  integer     case_edge = -1;

  function automatic void watch_ctrl();
    load_t load;
    if ($isunknown(dut.lane_en) || $isunknown(dut.lane_hold)) begin
      fail($sformatf("CTRL enable or hold register unknown in cycle %0d", cycle));
      return;
    end
    if (dut.lane_en == enable_seen && dut.lane_hold == hold_seen)
      return;
    load.cycle = cycle - 1;
    load.edge_time = clk_rise_time;
    load.write = write_open ? write_index : -1;
    load.enable_old = enable_seen;
    load.enable_new = dut.lane_en;
    load.hold_old = hold_seen;
    load.hold_new = dut.lane_hold;
    if (!write_open)
      fail($sformatf("CTRL loaded at the edge that ends cycle %0d with no CTRL write on the APB", load.cycle));
    if (write_open && case_edge < 0)
      case_edge = load.cycle;
    loads.push_back(load);
    enable_seen = dut.lane_en;
    hold_seen = dut.lane_hold;
  endfunction

  function automatic logic hold_of(input int lane, input integer n);
    logic value;
    value = 1'b0;
    foreach (loads[i])
      if (loads[i].cycle <= n)
        value = loads[i].hold_new[lane];
    return value;
  endfunction

  // A marker in the cycle of the write or in the cycle after it may see either enable.
  function automatic int enable_of(input int lane, input integer n);
    int value;
    value = NO;
    foreach (loads[i]) begin
      if (loads[i].cycle + 2 <= n)
        value = loads[i].enable_new[lane] ? YES : NO;
      else if (loads[i].cycle <= n && loads[i].enable_new[lane] != loads[i].enable_old[lane])
        value = EITHER;
    end
    return value;
  endfunction

  function automatic string load_text(input integer n);
    if (loads.size() == 0)
      return "before the first CTRL load";
    if (case_edge >= 0)
      return $sformatf("offset %s", signed_text(n - case_edge));
    return $sformatf("offset %s from the last CTRL load", signed_text(n - loads[$].cycle));
  endfunction

  // LANE TRACKING
  // Each sample is judged when its tone word is due, 10 cycles after it was on the pins. By
  // then the load edge of any write that can reach it has been seen.
  logic        recording = 0;
  integer      first_cycle = 0;
  logic        history_valid [2][HISTORY];
  logic        history_marker [2][HISTORY];
  logic [31:0] history_data [2][HISTORY];
  int          history_channel [2][HISTORY];
  logic        locked [2];
  logic        marker_taken [2];
  integer      lock_cycle [2];
  integer      stop_cycle [2];
  logic [23:0] last_word [2];
  logic        last_word_known [2];
  integer      tone_words = 0;
  integer      held_words = 0;

  // Window of the case: H held, N normal update, ? neither, = no difference, - no sample
  string       case_label = "";
  logic [1:0]  case_hold_lanes = '0;
  logic [1:0]  case_hold_new = '0;
  byte         seen [2][-WINDOW:WINDOW];
  int          next_count [2];
  int          next_matched [2];
  logic        produced [2][2][-WINDOW:WINDOW];

  function automatic void judge_sample(input int lane, input integer n);
    integer      slot;
    logic        valid;
    logic        marker;
    logic [31:0] data;
    int          ch;
    int          enable;
    int          expect_accept;
    logic        accepted;
    logic        hold;
    int          word;
    update_t     held;
    update_t     normal;
    update_t     expected;
    update_t     other;
    logic        matched;
    byte         mark;
    string       outcome;

    slot = n % HISTORY;
    valid = history_valid[lane][slot];
    marker = history_marker[lane][slot];
    data = history_data[lane][slot];
    ch = history_channel[lane][slot];
    accepted = tone_valid[lane];
    word = lane == 0 ? int'(tone0_freq) : int'(tone1_freq);

    // Acceptance
    enable = enable_of(lane, n);
    if (!valid)
      expect_accept = NO;
    else if (marker)
      expect_accept = enable;
    else
      expect_accept = locked[lane] ? YES : NO;
    if (expect_accept != EITHER && accepted != (expect_accept == YES))
      fail($sformatf("lane %0d: the sample of cycle %0d (channel %0d, %s) gave tone%0d_valid %b in cycle %0d, expected %b",
                     lane, n, ch, load_text(n), lane, accepted, n + TONE_LATENCY, expect_accept == YES));

    if (n == marker_sent[lane])
      marker_taken[lane] = accepted;

    if (!accepted) begin
      if (locked[lane] && valid && marker) begin
        locked[lane] = 1'b0;
        stop_cycle[lane] = n;
      end
      if (last_word_known[lane] && word != int'(last_word[lane]))
        fail($sformatf("tone%0d_freq changed to %06h in cycle %0d without tone%0d_valid", lane, word, n + TONE_LATENCY, lane));
      return;
    end
    if (!locked[lane])
      lock_cycle[lane] = n;
    locked[lane] = 1'b1;

    // Update with and without the hold
    hold = hold_of(lane, n);
    held = lane_update(int'(data), cal[lane][ch], 1'b1, 0, 0, coef[lane][ch]);
    normal = lane_update(int'(data), cal[lane][ch], 1'b0, 0, 0, coef[lane][ch]);
    expected = hold ? held : normal;
    other = hold ? normal : held;
    matched = word == expected.tone;
    if (normal.saturated)
      fail($sformatf("lane %0d channel %0d: the stimulus saturates a coefficient in cycle %0d", lane, ch, n));
    if (held.tone == normal.tone) begin
      mark = "=";
      if (word != expected.tone)
        fail($sformatf("lane %0d: the sample of cycle %0d (channel %0d, %s) gave tone%0d_freq %06h, expected %06h",
                       lane, n, ch, load_text(n), lane, word, expected.tone));
    end else if (word == expected.tone) begin
      mark = hold ? "H" : "N";
    end else if (word == other.tone) begin
      mark = hold ? "N" : "H";
      if (hold)
        outcome = "used the normal update where HOLD";
      else
        outcome = "used g = 0 where no HOLD";
      fail($sformatf("lane %0d, case %0d (%s): the sample of cycle %0d (channel %0d, %s) %s%0d applies (tone%0d_freq %06h, expected %06h)",
                     lane, cases, case_label, n, ch, load_text(n), outcome, lane, lane, word, expected.tone));
      // Follow the design from here, so that the channel's next word tests the write-back.
      expected = other;
    end else begin
      mark = "?";
      fail($sformatf("lane %0d: the sample of cycle %0d (channel %0d, %s) gave tone%0d_freq %06h, expected %06h, or %06h under the other hold",
                     lane, n, ch, load_text(n), lane, word, expected.tone, other.tone));
    end
    // Write-back of the window, seen one rotation later
    if (case_edge >= 0 && n - ROTATION >= case_edge - WINDOW && n - ROTATION <= case_edge + WINDOW
        && seen[lane][n - ROTATION - case_edge] != "-") begin
      next_count[lane] = next_count[lane] + 1;
      if (matched)
        next_matched[lane] = next_matched[lane] + 1;
    end

    coef[lane][ch] = expected.next;
    last_word[lane] = 24'(word);
    last_word_known[lane] = 1'b1;
    tone_words = tone_words + 1;
    if (mark == "H")
      held_words = held_words + 1;

    // Case window
    if (case_edge >= 0 && n >= case_edge - WINDOW && n <= case_edge + WINDOW) begin
      seen[lane][n - case_edge] = mark;
      if (case_hold_lanes[lane] && held.tone != normal.tone)
        produced[lane][case_hold_new[lane]][n - case_edge] = 1'b1;
    end
  endfunction

  // PORT MONITOR
  logic out_of_reset = 0;

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("HOLD_EDGE FAIL: timeout at cycle %0d after %0d cases", cycle, cases);
      $fatal(1);
    end
    if (out_of_reset && $isunknown(tone_valid))
      fail($sformatf("tone valid unknown in cycle %0d", cycle));
    if (recording) begin
      watch_ctrl();
      for (int lane = 0; lane < 2; lane++) begin
        history_valid[lane][cycle % HISTORY] = iq_valid[lane];
        history_marker[lane][cycle % HISTORY] = iq_chan_zero[lane];
        history_data[lane][cycle % HISTORY] = iq_data[lane];
        history_channel[lane][cycle % HISTORY] = driven_channel[lane][cycle % HISTORY];
      end
      if (cycle - TONE_LATENCY >= first_cycle)
        for (int lane = 0; lane < 2; lane++)
          judge_sample(lane, cycle - TONE_LATENCY);
    end
  end

  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  // APB MASTER
  integer setup_cycle;
  real    setup_time;
  real    setup_phase;
  integer finish_cycle;
  real    finish_time;

  task automatic apb_setup(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(posedge pclk);
    setup_cycle = cycle;
    setup_time = $realtime;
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
    finish_cycle = cycle;
    finish_time = $realtime;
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

  // LOAD LATENCY
  integer latency_by_phase [PHASE_BINS];
  integer latency_last = 6;

  function automatic int phase_bin();
    return int'($floor(setup_phase * PHASE_BINS)) % PHASE_BINS;
  endfunction

  // The nearest phase already seen stands in for one not seen yet.
  function automatic integer latency_guess(input int bin);
    for (int distance = 0; distance <= PHASE_BINS / 2; distance++) begin
      if (latency_by_phase[(bin + distance) % PHASE_BINS] > 0)
        return latency_by_phase[(bin + distance) % PHASE_BINS];
      if (latency_by_phase[(bin + PHASE_BINS - distance) % PHASE_BINS] > 0)
        return latency_by_phase[(bin + PHASE_BINS - distance) % PHASE_BINS];
    end
    return latency_last;
  endfunction

  // CASES
  logic [3:0]  ctrl_value = '0;
  int unsigned random_state = 32'd12345;

  function automatic int random_below(input int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  function automatic string field_name(input int b);
    case (b)
      0: return "LANE0_EN";
      1: return "LANE1_EN";
      2: return "HOLD0";
      default: return "HOLD1";
    endcase
  endfunction

  function automatic string change_text(input logic [3:0] old_value, input logic [3:0] new_value);
    string text;
    text = "";
    for (int b = 0; b < 4; b++)
      if (old_value[b] != new_value[b]) begin
        if (text != "")
          text = {text, ", "};
        text = {text, new_value[b] ? "set " : "clear ", field_name(b)};
      end
    return text;
  endfunction

  function automatic string pattern_text(input int lane);
    string text;
    text = "";
    for (int o = -WINDOW; o <= WINDOW; o++)
      text = $sformatf("%s%c", text, seen[lane][o]);
    return text;
  endfunction

  function automatic logic window_sampled(input int lane);
    for (int o = -WINDOW; o <= WINDOW; o++)
      if (seen[lane][o] != "-")
        return 1'b1;
    return 1'b0;
  endfunction

  // The first offset from which the window shows the new hold, or WINDOW + 1 if the window
  // shows no single switch.
  function automatic int switch_offset(input int lane, input logic new_hold);
    byte new_mark;
    byte old_mark;
    int  first;
    new_mark = new_hold ? "H" : "N";
    old_mark = new_hold ? "N" : "H";
    first = WINDOW + 1;
    for (int o = -WINDOW; o <= WINDOW; o++)
      if (seen[lane][o] == new_mark && first > WINDOW)
        first = o;
    for (int o = -WINDOW; o <= WINDOW; o++) begin
      if (o < first && seen[lane][o] != old_mark && seen[lane][o] != "-")
        return WINDOW + 1;
      if (o >= first && seen[lane][o] != new_mark && seen[lane][o] != "-")
        return WINDOW + 1;
    end
    return first;
  endfunction

  // With aim_lane set, that lane's channel-zero marker is sent aim cycles after the cycle of
  // the write, as far as the load latency of earlier writes predicts it.
  task automatic run_case(input logic [3:0] value, input int aim_lane = -1, input int aim = 0);
    logic [3:0]  old_value;
    logic [31:0] word;
    logic        error;
    integer      errors_before;
    integer      found;
    load_t       load;
    integer      field_edge [4];
    logic [3:0]  changed;
    string       edges;
    integer      after_setup;
    int          bin;
    integer      before_finish;
    int          switch_cycle [2];
    string       text;
    string       verdict;

    // Arm
    wait_cycles(random_below(64));
    if (aim_lane >= 0) begin
      release_at[aim_lane] = NEVER;
      hold_marker[aim_lane] = 1'b1;
      while (!marker_held[aim_lane])
        @(negedge clk);
      marker_sent[aim_lane] = -1;
    end
    old_value = ctrl_value;
    cases = cases + 1;
    case_label = change_text(old_value, value);
    case_hold_lanes = old_value[3:2] ^ value[3:2];
    case_hold_new = value[3:2];
    case_edge = -1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int o = -WINDOW; o <= WINDOW; o++)
        seen[lane][o] = "-";
      lock_cycle[lane] = -1;
      stop_cycle[lane] = -1;
      next_count[lane] = 0;
      next_matched[lane] = 0;
    end
    errors_before = failures;

    // Write
    write_index = write_index + 1;
    write_open = 1'b1;
    apb_setup(ADDR_CTRL, 1'b1, {28'd0, value});
    bin = phase_bin();
    if (aim_lane >= 0)
      release_at[aim_lane] = setup_cycle + latency_guess(bin) + aim;
    apb_finish(word, error);
    if (error !== 1'b0)
      fail($sformatf("case %0d: CTRL write ended with PSLVERR %b", cases, error));
    wait_cycles(LOAD_WAIT);
    write_open = 1'b0;
    ctrl_value = value;

    // Load edge of each field
    found = 0;
    edges = "";
    for (int b = 0; b < 4; b++)
      field_edge[b] = -1;
    foreach (loads[i])
      if (loads[i].write == write_index) begin
        if (found == 0)
          load = loads[i];
        found = found + 1;
        changed = {loads[i].hold_new, loads[i].enable_new} ^ {loads[i].hold_old, loads[i].enable_old};
        for (int b = 0; b < 4; b++)
          if (changed[b]) begin
            field_edge[b] = loads[i].cycle;
            if (edges != "")
              edges = {edges, ", "};
            edges = {edges, $sformatf("%s in cycle %0d", field_name(b), loads[i].cycle)};
          end
        if (!(loads[i].edge_time > setup_time && loads[i].edge_time <= finish_time))
          fail($sformatf("case %0d (%s): CTRL loaded at %.3f ns, outside the write (setup phase %.3f ns, completion %.3f ns)",
                         cases, case_label, loads[i].edge_time, setup_time, finish_time));
      end
    if (found == 0) begin
      fail($sformatf("case %0d (%s): no CTRL load edge seen", cases, case_label));
      $display("case %0d %s: no CTRL load edge seen: FAIL", cases, case_label);
      return;
    end
    if (found > 1)
      fail($sformatf("case %0d (%s): the fields of one CTRL write loaded at %0d edges: %s", cases, case_label, found, edges));
    for (int b = 0; b < 4; b++)
      if (old_value[b] != value[b] && field_edge[b] < 0)
        fail($sformatf("case %0d (%s): %s was not loaded", cases, case_label, field_name(b)));
    if (enable_seen !== value[1:0] || hold_seen !== value[3:2])
      fail($sformatf("case %0d (%s): CTRL holds enables %b and holds %b after the write of %b and %b",
                     cases, case_label, enable_seen, hold_seen, value[1:0], value[3:2]));
    after_setup = load.cycle - setup_cycle;
    before_finish = finish_cycle - load.cycle;
    latency_by_phase[bin] = after_setup;
    latency_last = after_setup;

    // Read back
    apb_access(ADDR_CTRL, 1'b0, 32'd0, word);
    if (word !== {28'd0, value})
      fail($sformatf("case %0d: CTRL read %08h, expected %08h", cases, word, {28'd0, value}));

    // Outcome
    while (cycle < case_edge + SETTLE)
      @(negedge clk);
    text = "";
    for (int lane = 0; lane < 2; lane++) begin
      switch_cycle[lane] = -1;
      if (case_hold_lanes[lane]) begin
        text = {text, $sformatf("; lane %0d %s", lane, pattern_text(lane))};
        if (!window_sampled(lane))
          text = {text, ", no sample"};
        else if (switch_offset(lane, value[2 + lane]) > WINDOW)
          text = {text, ", no single switch"};
        else begin
          switch_cycle[lane] = case_edge + switch_offset(lane, value[2 + lane]);
          text = {text, value[2 + lane] ? ", held" : ", normal"};
          text = {text, $sformatf(" from offset %s", signed_text(switch_offset(lane, value[2 + lane])))};
        end
        if (next_count[lane] > 0)
          text = {text, $sformatf(", next rotation %0d of %0d as written back", next_matched[lane], next_count[lane])};
      end
      if (old_value[lane] != value[lane]) begin
        if (case_hold_lanes[lane] && field_edge[lane] == field_edge[2 + lane])
          text = {text, $sformatf("; LANE%0d_EN and HOLD%0d loaded at one edge", lane, lane)};
        if (value[lane]) begin
          if (lock_cycle[lane] < 0)
            fail($sformatf("case %0d (%s): lane %0d did not lock", cases, case_label, lane));
          else begin
            text = {text, $sformatf("; lane %0d locked at the marker of cycle %0d (offset %s)", lane, lock_cycle[lane],
                                    signed_text(lock_cycle[lane] - case_edge))};
            if (value[2 + lane])
              text = {text, ", held from its first sample"};
          end
        end else begin
          if (stop_cycle[lane] < 0)
            fail($sformatf("case %0d (%s): lane %0d did not stop", cases, case_label, lane));
          else
            text = {text, $sformatf("; lane %0d stopped at the marker of cycle %0d (offset %s)", lane, stop_cycle[lane],
                                    signed_text(stop_cycle[lane] - case_edge))};
        end
      end
    end
    if (aim_lane >= 0) begin
      if (marker_sent[aim_lane] < 0)
        fail($sformatf("case %0d (%s): the lane %0d marker aimed at offset %s was never sent", cases, case_label, aim_lane, signed_text(aim)));
      else begin
        text = {text, $sformatf("; lane %0d marker aimed at offset %s sent in cycle %0d (offset %s), ", aim_lane, signed_text(aim),
                                marker_sent[aim_lane], signed_text(marker_sent[aim_lane] - case_edge))};
        text = {text, marker_taken[aim_lane] ? "accepted" : "not accepted"};
      end
    end
    if (case_hold_lanes == 2'b11) begin
      if (switch_cycle[0] >= 0 && switch_cycle[0] == switch_cycle[1])
        text = {text, $sformatf("; both lanes switch with the sample of cycle %0d", switch_cycle[0])};
      else
        fail($sformatf("case %0d (%s): one write switched lane 0 at cycle %0d and lane 1 at cycle %0d",
                       cases, case_label, switch_cycle[0], switch_cycle[1]));
    end
    verdict = failures == errors_before ? "ok" : "FAIL";
    $display("case %0d %s: CTRL load in cycle %0d, %0d cycles after setup, %0d before completion%s: %s",
             cases, case_label, load.cycle, after_setup, before_finish, text, verdict);
    case_edge = -1;
  endtask

  // SEQUENCE
  logic [31:0] word;
  integer      polls;

  initial begin
    build_sine_table();
    for (int i = 0; i < PHASE_BINS; i++)
      latency_by_phase[i] = -1;
    for (int lane = 0; lane < 2; lane++) begin
      next_channel[lane] = lane == 0 ? 8'd0 : 8'd128;
      locked[lane] = 1'b0;
      marker_taken[lane] = 1'b0;
      hold_marker[lane] = 1'b0;
      marker_held[lane] = 1'b0;
      release_at[lane] = NEVER;
      marker_sent[lane] = -1;
      lock_cycle[lane] = -1;
      stop_cycle[lane] = -1;
      last_word[lane] = '0;
      last_word_known[lane] = 1'b0;
      for (int ch = 0; ch < 256; ch++) begin
        coef[lane][ch] = '{0, 0, 0, 0, 0};
        cal[lane][ch] = int'(cal_word(lane, ch));
      end
      for (int i = 0; i < HISTORY; i++) begin
        history_valid[lane][i] = 1'b0;
        history_marker[lane][i] = 1'b0;
        history_data[lane][i] = '0;
        history_channel[lane][i] = 0;
        driven_channel[lane][i] = 0;
      end
      for (int o = -WINDOW; o <= WINDOW; o++) begin
        seen[lane][o] = "-";
        produced[lane][0][o] = 1'b0;
        produced[lane][1][o] = 1'b0;
      end
    end

    // Resets
    repeat (10) @(posedge pclk);
    rst_n = 1;
    presetn = 1;
    wait_cycles(4);
    out_of_reset = 1;
    first_cycle = cycle;
    recording = 1;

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
      fail($sformatf("ID reads %08h, revision D reads %08h", word, ID_VALUE));

    // Calibration tables
    for (int ch = 0; ch < 256; ch++) begin
      apb_access(ADDR_CAL0 + 12'(4 * ch), 1'b1, cal_word(0, ch), word);
      apb_access(ADDR_CAL1 + 12'(4 * ch), 1'b1, cal_word(1, ch), word);
    end

    // Both lanes on
    run_case(4'b0011);

    // One lane's hold
    for (int k = 0; k < REPEATS; k++)
      for (int lane = 0; lane < 2; lane++) begin
        run_case(4'b0011 | (4'b0100 << lane));
        run_case(4'b0011);
      end

    // Both holds in one write
    for (int k = 0; k < 2; k++) begin
      run_case(4'b1111);
      run_case(4'b0011);
    end
    run_case(4'b0111);
    run_case(4'b1011);
    run_case(4'b0011);

    // Enable and hold in one write
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 2; k++) begin
        run_case(4'b0011 & ~(4'b0001 << lane) | (4'b0100 << lane), lane, k == 0 ? 0 : 1);
        run_case(4'b0011, lane, k == 0 ? 0 : -1);
        run_case(4'b0011 & ~(4'b0001 << lane), lane, k == 0 ? 1 : 0);
        run_case(4'b0011 | (4'b0100 << lane), lane, k == 0 ? 0 : 1);
        run_case(4'b0011);
      end

    // Final state
    apb_access(ADDR_STATUS, 1'b0, 32'd0, word);
    if (word[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %08h, a sync error was flagged", word));
    if (word[6:5] !== 2'b00)
      fail($sformatf("STATUS reads %08h, a coefficient saturated", word));
    if (word[9:8] !== 2'b11)
      fail($sformatf("STATUS reads %08h, both lanes should be locked", word));

    // Offsets produced
    for (int lane = 0; lane < 2; lane++)
      for (int hold = 1; hold >= 0; hold--)
        for (int o = -WINDOW; o <= WINDOW; o++)
          if (!produced[lane][hold][o])
            fail($sformatf("lane %0d: no sample whose hold shows at offset %s of a write that %s HOLD%0d",
                           lane, signed_text(o), string'(hold ? "sets" : "clears"), lane));
    if (cases == 0 || tone_words == 0 || held_words == 0)
      fail($sformatf("nothing was checked: %0d cases, %0d tone words, %0d held", cases, tone_words, held_words));

    if (failures == 0)
      $display("HOLD_EDGE PASS: %0d cases, offsets %0d to +%0d set and cleared on both lanes, %0d tone words (%0d held), %0d cycles",
               cases, -WINDOW, WINDOW, tone_words, held_words, cycle);
    else begin
      $display("HOLD_EDGE FAIL: %s", first_reason);
      $fatal(1);
    end
    $finish;
  end

endmodule
