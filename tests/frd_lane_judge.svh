// Port-level lane model and APB master of the directed lane tests.

// CYCLES
// A cycle number names the clk period that the next rising edge ends. The stream drivers
// run at the rising edge and the monitor at the falling edge, and both read it for the same
// period. The including test defines drive_lanes(), fail() and VERDICT.
localparam real CLK_PERIOD = 7.272;
localparam real PCLK_PERIOD = 20.0;
localparam int  TONE_LATENCY = 10;
localparam int  HISTORY = 64;
localparam int  NEAR = 16;
localparam int  NEVER = 32'h7fff_ffff;

localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_CTRL = 12'h004;
localparam logic [11:0] ADDR_PHASE_INC = 12'h008;
localparam logic [11:0] ADDR_STATUS = 12'h00c;
localparam logic [11:0] ADDR_CAL0 = 12'h800;
localparam logic [11:0] ADDR_CAL1 = 12'hc00;
localparam logic [31:0] ID_VALUE = 32'h4652_4431;

localparam int NO = 0;
localparam int YES = 1;
localparam int EITHER = 2;

integer cycle = 1;
real    clk_rise_time = 0.0;

always @(posedge clk) begin
  cycle = cycle + 1;
  clk_rise_time = $realtime;
  drive_strobe();
  drive_lanes();
end

task automatic wait_cycles(input integer count);
  repeat (count) @(negedge clk);
endtask

// STIMULUS WORDS
// Every channel has a nonzero gain. I takes the sign that pulls the channel's c0 back
// towards 0, so that no coefficient saturates over a long run.
model_word_t coef [2][256];

function automatic logic [31:0] cal_word(input int lane, input int ch);
  int cr;
  int ci;
  int mu;
  cr = 1024 + 4 * (ch % 16) + 32 * lane;
  ci = (ch % 32) - 16;
  mu = 24 + (ch + 17 * lane) % 40;
  return {12'(cr), 12'(ci), 8'(mu)};
endfunction

function automatic logic [31:0] sample_word(input int lane, input int ch);
  int i_part;
  int q_part;
  i_part = 3000 + 8 * ch;
  if (coef[lane][ch].c0 > 0)
    i_part = -i_part;
  q_part = 700 - 5 * ch + 300 * lane;
  return {16'(i_part), 16'(q_part)};
endfunction

// RAMP STROBE
logic        strobe_wanted = 0;
integer      strobe_high_left = 0;
integer      strobe_cycle [$];
int unsigned strobe_inc [$];
int unsigned phase_inc_value = 0;   // PHASE_INC as last written

function automatic void drive_strobe();
  if (strobe_wanted) begin
    strobe_wanted = 1'b0;
    ramp_strobe <= 1'b1;
    strobe_cycle.push_back(cycle);
    strobe_inc.push_back(phase_inc_value);
    strobe_high_left = 3;
  end else if (strobe_high_left > 0) begin
    strobe_high_left = strobe_high_left - 1;
    if (strobe_high_left == 0)
      ramp_strobe <= 1'b0;
  end
endfunction

task automatic send_strobe();
  strobe_wanted = 1'b1;
  wait_cycles(6);
endtask

// Phase and increment of the ramp that a sample on the pins in cycle n belongs to.
function automatic int unsigned phase_of(input integer n, output int unsigned inc);
  int unsigned phase;
  phase = 0;
  inc = 0;
  foreach (strobe_cycle[i])
    if (strobe_cycle[i] + 2 <= n) begin
      inc = strobe_inc[i];
      phase = int'(n - strobe_cycle[i] - 2) * strobe_inc[i];
    end
  return phase;
endfunction

function automatic int ramps_of(input integer n);
  int count;
  count = 0;
  foreach (strobe_cycle[i])
    if (strobe_cycle[i] + 2 <= n)
      count = count + 1;
  return count;
endfunction

// CTRL LOAD EDGES
// The enable register is the only signal read inside the design. Its load edge gives the
// cycle of each CTRL write, and every outcome is judged at the ports.
typedef struct {
  integer     cycle;            // the cycle of the write, which the load edge ends
  logic [1:0] enable_old;
  logic [1:0] enable_new;
} load_t;

load_t      loads [$];
logic [1:0] enable_seen = '0;
integer     enable_rise [2] = '{-1, -1};

function automatic void watch_ctrl();
  load_t load;
  if ($isunknown(dut.lane_en)) begin
    fail($sformatf("CTRL enable register unknown in cycle %0d", cycle));
    return;
  end
  if (dut.lane_en == enable_seen)
    return;
  load.cycle = cycle - 1;
  load.enable_old = enable_seen;
  load.enable_new = dut.lane_en;
  loads.push_back(load);
  for (int lane = 0; lane < 2; lane++)
    if (!enable_seen[lane] && dut.lane_en[lane])
      enable_rise[lane] = load.cycle;
  enable_seen = dut.lane_en;
  latency_learn(load.cycle);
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

// LOAD LATENCY
// A CTRL write loads a fixed number of clk cycles after its setup phase, set by where the
// pclk edge falls in the clk period. A later edge in the period never loads earlier, and the
// latency takes two values at most, so a phase between two phases with one latency, or
// beyond a phase of the lower or the higher latency, has a known latency.
real    latency_phase [$];
integer latency_value [$];
logic   ctrl_open = 0;
integer ctrl_setup_cycle = 0;
real    ctrl_setup_phase = 0.0;

function automatic void latency_learn(input integer load_cycle);
  if (!ctrl_open)
    return;
  latency_phase.push_back(ctrl_setup_phase);
  latency_value.push_back(load_cycle - ctrl_setup_cycle);
  ctrl_open = 1'b0;
endfunction

function automatic integer latency_predict(input real phase);
  integer low;
  integer high;
  integer below;
  integer above;
  real    below_phase;
  real    above_phase;
  if (latency_value.size() == 0)
    return -1;
  low = latency_value[0];
  high = latency_value[0];
  foreach (latency_value[i]) begin
    if (latency_value[i] < low)
      low = latency_value[i];
    if (latency_value[i] > high)
      high = latency_value[i];
  end
  if (high > low + 1)
    return -1;
  below = -1;
  above = -1;
  below_phase = -1.0;
  above_phase = 2.0;
  foreach (latency_phase[i]) begin
    if (latency_phase[i] <= phase && latency_phase[i] > below_phase) begin
      below_phase = latency_phase[i];
      below = latency_value[i];
    end
    if (latency_phase[i] >= phase && latency_phase[i] < above_phase) begin
      above_phase = latency_phase[i];
      above = latency_value[i];
    end
  end
  if (below >= 0 && below == above)
    return below;
  if (high == low + 1 && above == low)
    return low;
  if (high == low + 1 && below == high)
    return high;
  return -1;
endfunction

// APB MASTER
// A transfer is set up no sooner than BRIDGE_REST pclk cycles after the last one completed.
// The bridge's handshake is still returning to idle before that, and a core access set up
// then would start late by a few cycles.
localparam int BRIDGE_REST = 5;

integer apb_setup_cycle = 0;
real    apb_setup_phase = 0.0;
integer apb_finish_cycle = 0;
real    apb_finish_time = -1000.0;
integer apb_waits = 0;

function automatic real pclk_phase();
  return ($realtime - clk_rise_time) / CLK_PERIOD;
endfunction

task automatic apb_setup(input logic [11:0] address, input logic write, input logic [31:0] data);
  @(posedge pclk);
  while ($realtime - apb_finish_time < BRIDGE_REST * PCLK_PERIOD - 1.0)
    @(posedge pclk);
  apb_setup_cycle = cycle;
  apb_setup_phase = pclk_phase();
  if (address == ADDR_CTRL && write) begin
    ctrl_open = 1'b1;
    ctrl_setup_cycle = apb_setup_cycle;
    ctrl_setup_phase = apb_setup_phase;
  end
  apb_addr <= address;
  apb_write <= write;
  apb_wdata <= data;
  apb_sel <= 1'b1;
  apb_enable <= 1'b0;
endtask

// Stops waiting after wait_limit wait states and leaves the transfer on the bus, so that the
// caller can change the traffic and call apb_complete for the rest.
task automatic apb_finish(output logic [31:0] data, output logic error, output logic done,
                          input integer wait_limit);
  @(posedge pclk);
  apb_enable <= 1'b1;
  apb_waits = 0;
  @(posedge pclk);
  apb_complete(data, error, done, wait_limit);
endtask

task automatic apb_complete(output logic [31:0] data, output logic error, output logic done,
                            input integer wait_limit);
  while (apb_ready !== 1'b1 && apb_waits < wait_limit) begin
    apb_waits = apb_waits + 1;
    @(posedge pclk);
  end
  done = apb_ready === 1'b1;
  data = apb_rdata;
  error = apb_slverr;
  if (!done)
    return;
  apb_finish_cycle = cycle;
  apb_finish_time = $realtime;
  apb_sel <= 1'b0;
  apb_enable <= 1'b0;
endtask

task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata);
  logic error;
  logic done;
  apb_setup(address, write, wdata);
  apb_finish(rdata, error, done, 200);
  if (!done) begin
    $display("%s FAIL: APB access to 0x%03h did not complete in 200 wait states", VERDICT, address);
    $fatal(1);
  end
  if (error !== 1'b0)
    fail($sformatf("APB access to 0x%03h ended with PSLVERR %b", address, error));
endtask

task automatic write_ctrl(input logic [1:0] enables);
  logic [31:0] unused;
  apb_access(ADDR_CTRL, 1'b1, {30'd0, enables}, unused);
endtask

// CALIBRATION BOOKKEEPING
// A sample on the pins up to the setup cycle of a write uses the old word, one from the
// completion on uses the new word, and one in between may use either.
logic [31:0] cal [2][256];
logic [31:0] cal_prior [2][256];
integer      cal_from [2][256];
integer      cal_until [2][256];
logic        cal_new_seen [2][256];   // a later sample told the new word from the old

function automatic logic [11:0] cal_address(input int lane, input int ch);
  return (lane == 0 ? ADDR_CAL0 : ADDR_CAL1) + 12'(4 * ch);
endfunction

function automatic void cal_begin(input int lane, input int ch, input logic [31:0] word);
  cal_prior[lane][ch] = cal[lane][ch];
  cal[lane][ch] = word;
  cal_from[lane][ch] = apb_setup_cycle;
  cal_until[lane][ch] = NEVER;
  cal_new_seen[lane][ch] = 1'b0;
endfunction

function automatic void cal_end(input int lane, input int ch);
  cal_until[lane][ch] = apb_finish_cycle;
endfunction

task automatic write_cal_tables();
  logic [31:0] unused;
  for (int ch = 0; ch < 256; ch++)
    for (int lane = 0; lane < 2; lane++) begin
      apb_access(cal_address(lane, ch), 1'b1, cal_word(lane, ch), unused);
      cal[lane][ch] = cal_word(lane, ch);
      cal_prior[lane][ch] = cal[lane][ch];
      cal_from[lane][ch] = 0;
      cal_until[lane][ch] = 0;
      cal_new_seen[lane][ch] = 1'b1;
    end
endtask

// LANE TRACKING
// Each sample is judged when its tone word is due, 10 cycles after it was on the pins. By
// then the load edge of any CTRL write that can reach it has been seen.
logic        recording = 0;
integer      first_cycle = 0;
logic        history_valid [2][HISTORY];
logic        history_marker [2][HISTORY];
logic [31:0] history_data [2][HISTORY];
lane_state_e lane_state [2];
integer      lane_channel [2];
integer      suppress_until [2];
integer      zero_left [2];
integer      window_ramps [2];
model_word_t coef_before [2][256];
integer      update_cycle [2][256];
logic [23:0] last_word [2];
logic        last_word_known [2];
logic        lost [2];
integer      lock_cycle [2];
integer      stop_cycle [2];
integer      stop_channel [2];
integer      zero_cycle [2];      // last accepted sample of channel 0
integer      relock_after [2];
integer      relock_distance [2];
integer      locks [2];
integer      sync_errors [2];
integer      near_checks [2];     // words that tell a write-back at most NEAR cycles old from the model before it
integer      tone_words = 0;

function automatic void tracking_start();
  for (int lane = 0; lane < 2; lane++) begin
    lane_state[lane] = LANE_OFF;
    lane_channel[lane] = 0;
    suppress_until[lane] = -100;
    zero_left[lane] = 0;
    window_ramps[lane] = 0;
    last_word[lane] = '0;
    last_word_known[lane] = 1'b0;
    lost[lane] = 1'b0;
    lock_cycle[lane] = -1;
    stop_cycle[lane] = -1;
    stop_channel[lane] = -1;
    zero_cycle[lane] = -1;
    relock_after[lane] = -1;
    relock_distance[lane] = -1;
    locks[lane] = 0;
    sync_errors[lane] = 0;
    near_checks[lane] = 0;
    for (int ch = 0; ch < 256; ch++) begin
      coef[lane][ch] = '{0, 0, 0, 0, 0};
      coef_before[lane][ch] = '{0, 0, 0, 0, 0};
      update_cycle[lane][ch] = -1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[lane][i] = 1'b0;
      history_marker[lane][i] = 1'b0;
      history_data[lane][i] = '0;
    end
  end
  first_cycle = cycle;
  recording = 1'b1;
endfunction

function automatic string lane_context(input int lane, input integer n);
  if (relock_distance[lane] >= 0 && n - lock_cycle[lane] < 256)
    return $sformatf("lane %0d, stop after channel %0d, lock %0d cycles after channel 0", lane,
                     relock_after[lane], relock_distance[lane]);
  return $sformatf("lane %0d", lane);
endfunction

function automatic void leave_locked(input int lane, input integer n);
  lane_state[lane] = LANE_OFF;
  stop_cycle[lane] = n;
  stop_channel[lane] = lane_channel[lane];
  zero_left[lane] = 0;
endfunction

function automatic void judge_sample(input int lane, input integer n);
  integer      slot;
  logic        valid;
  logic        marker;
  logic [31:0] data;
  int          enable;
  logic        shown;
  int          word;
  logic        was_locked;
  logic        accepted;
  int          ch;
  logic        sync;
  logic        suppressed;
  logic        gain_zero;
  int unsigned inc;
  int unsigned phase;
  int unsigned phase_next;
  logic [31:0] cal_used;
  logic        cal_either;
  update_t     fresh;
  update_t     follow;
  update_t     other;
  update_t     stale;
  logic        matched;
  logic        stale_known;

  if (lost[lane])
    return;
  slot = n % HISTORY;
  valid = history_valid[lane][slot];
  marker = history_marker[lane][slot];
  data = history_data[lane][slot];
  enable = enable_of(lane, n);
  shown = tone_valid[lane];
  word = lane == 0 ? int'(tone0_freq) : int'(tone1_freq);
  was_locked = lane_state[lane] == LANE_LOCKED;

  // Enable
  if (lane_state[lane] == LANE_OFF && enable == YES)
    lane_state[lane] = LANE_WAITING;
  if (lane_state[lane] == LANE_WAITING && enable == NO)
    lane_state[lane] = LANE_OFF;

  // Acceptance
  accepted = 1'b0;
  if (valid && was_locked) begin
    if (!marker || enable == YES)
      accepted = 1'b1;
    else if (enable == NO)
      leave_locked(lane, n);
    else begin
      fail($sformatf("lane %0d: the marker of cycle %0d met a CTRL write that may or may not stop the lane, which the test cannot follow",
                     lane, n));
      lost[lane] = 1'b1;
      return;
    end
  end else if (valid && marker) begin
    if (enable == YES && lane_state[lane] == LANE_WAITING)
      accepted = 1'b1;
    else if (enable == EITHER)
      accepted = shown;
  end

  if (!accepted) begin
    if (shown === 1'b1)
      fail($sformatf("%s: the sample of cycle %0d was not accepted but gave tone%0d_valid in cycle %0d",
                     lane_context(lane, n), n, lane, n + TONE_LATENCY));
    else if (last_word_known[lane] && word != int'(last_word[lane]))
      fail($sformatf("tone%0d_freq changed to %06h in cycle %0d without tone%0d_valid", lane, word,
                     n + TONE_LATENCY, lane));
    return;
  end

  // Channel, lock and sync error
  if (was_locked) begin
    ch = marker ? 0 : (lane_channel[lane] + 1) % 256;
    sync = marker && lane_channel[lane] != 255;
  end else begin
    ch = 0;
    sync = 1'b0;
    lane_state[lane] = LANE_LOCKED;
    lock_cycle[lane] = n;
    locks[lane] = locks[lane] + 1;
    if (zero_cycle[lane] >= 0) begin
      relock_distance[lane] = n - zero_cycle[lane];
      relock_after[lane] = stop_channel[lane];
    end
  end
  lane_channel[lane] = ch;
  if (ch == 0)
    zero_cycle[lane] = n;
  if (sync) begin
    suppress_until[lane] = n + 9;
    sync_errors[lane] = sync_errors[lane] + 1;
  end
  suppressed = n <= suppress_until[lane];

  // Restart window
  if (ramps_of(n) > window_ramps[lane]) begin
    window_ramps[lane] = ramps_of(n);
    zero_left[lane] = 256;
  end
  gain_zero = zero_left[lane] > 0;
  if (zero_left[lane] > 0)
    zero_left[lane] = zero_left[lane] - 1;

  if (shown !== !suppressed) begin
    fail($sformatf("%s: the sample of cycle %0d (channel %0d%s) gave tone%0d_valid %b in cycle %0d, expected %b",
                   lane_context(lane, n), n, ch, sync ? string'(", sync error") : string'(""), lane, shown,
                   n + TONE_LATENCY, !suppressed));
    return;
  end
  if (suppressed) begin
    if (last_word_known[lane] && word != int'(last_word[lane]))
      fail($sformatf("tone%0d_freq changed to %06h in cycle %0d without tone%0d_valid", lane, word,
                     n + TONE_LATENCY, lane));
    return;
  end

  // Expected word
  phase = phase_of(n, inc);
  phase_next = phase + 256 * inc;
  cal_either = n > cal_from[lane][ch] && n < cal_until[lane][ch];
  cal_used = n <= cal_from[lane][ch] ? cal_prior[lane][ch] : cal[lane][ch];
  fresh = lane_update(int'(data), int'(cal_used), gain_zero, phase, phase_next, coef[lane][ch]);
  follow = fresh;
  matched = word == fresh.tone;
  if (!matched && cal_either) begin
    other = lane_update(int'(data), int'(cal_prior[lane][ch]), gain_zero, phase, phase_next, coef[lane][ch]);
    if (word == other.tone) begin
      follow = other;
      matched = 1'b1;
    end
  end

  // A later sample must show the new calibration word, where the old one would differ.
  if (n >= cal_until[lane][ch] && !cal_new_seen[lane][ch]) begin
    other = lane_update(int'(data), int'(cal_prior[lane][ch]), gain_zero, phase, phase_next, coef[lane][ch]);
    if (other.tone != fresh.tone) begin
      cal_new_seen[lane][ch] = 1'b1;
      if (!matched && word == other.tone) begin
        fail($sformatf("%s: the sample of cycle %0d (channel %0d) used the old calibration word %08h after the write of %08h completed in cycle %0d",
                       lane_context(lane, n), n, ch, cal_prior[lane][ch], cal[lane][ch], cal_until[lane][ch]));
        follow = other;
        matched = 1'b1;
      end
    end
  end

  // Model from before the channel's last write-back
  stale_known = update_cycle[lane][ch] >= 0;
  if (stale_known) begin
    stale = lane_update(int'(data), int'(cal_used), gain_zero, phase, phase_next, coef_before[lane][ch]);
    if (stale.tone != fresh.tone && n - update_cycle[lane][ch] <= NEAR)
      near_checks[lane] = near_checks[lane] + 1;
  end
  if (!matched) begin
    if (stale_known && word == stale.tone && stale.tone != fresh.tone) begin
      fail($sformatf("%s: the sample of cycle %0d (channel %0d) used the model from before the update of cycle %0d (tone%0d_freq %06h, expected %06h)",
                     lane_context(lane, n), n, ch, update_cycle[lane][ch], lane, word, fresh.tone));
      follow = stale;
    end else
      fail($sformatf("%s: the sample of cycle %0d (channel %0d) gave tone%0d_freq %06h, expected %06h",
                     lane_context(lane, n), n, ch, lane, word, fresh.tone));
  end
  if (follow.saturated)
    fail($sformatf("lane %0d channel %0d: the stimulus saturates a coefficient in cycle %0d", lane, ch, n));

  // Write-back, as the design did it
  coef_before[lane][ch] = coef[lane][ch];
  coef[lane][ch] = follow.next;
  update_cycle[lane][ch] = n;
  last_word[lane] = 24'(word);
  last_word_known[lane] = 1'b1;
  tone_words = tone_words + 1;
endfunction

// PORT MONITOR
logic out_of_reset = 0;

always @(negedge clk) begin
  if (cycle > CYCLE_LIMIT) begin
    $display("%s FAIL: timeout at cycle %0d after %0d cases", VERDICT, cycle, cases);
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
    end
    if (cycle - TONE_LATENCY >= first_cycle)
      for (int lane = 0; lane < 2; lane++)
        judge_sample(lane, cycle - TONE_LATENCY);
  end
end

// BRING-UP
// Both resets, the clear sweep that follows the core reset, and the identifier.
task automatic start_block();
  logic [31:0] word;
  integer      polls;
  build_sine_table();
  repeat (10) @(posedge pclk);
  rst_n = 1;
  presetn = 1;
  wait_cycles(4);
  out_of_reset = 1;
  polls = 0;
  do begin
    apb_access(ADDR_STATUS, 1'b0, 32'd0, word);
    polls = polls + 1;
  end while (word[10] !== 1'b0 && polls < 200);
  if (word[10] !== 1'b0)
    fail("STATUS.SWEEP_BUSY did not clear after the core reset");
  apb_access(ADDR_ID, 1'b0, 32'd0, word);
  if (word !== ID_VALUE)
    fail($sformatf("ID reads %08h", word));
  tracking_start();
endtask
