// Directed test of the model word read by a lane that locks again soon after it stopped.
`timescale 1ns/1ps
module relock_model_tb;
  import frd_model_pkg::*;

  localparam string VERDICT = "RELOCK_MODEL";
  localparam int    CYCLE_LIMIT = 120000;
  localparam int    STOP_MAX = 2;
  localparam int    DISTANCE_MAX = 10;
  localparam int    PLAN_EDGES = 16;
  localparam int    ATTEMPTS = 4;
  localparam int    LEARN_WRITES = 12;
  // A ramp of a little under 256 cycles, so each channel sees about the same phase in every
  // rotation. An update then moves the channel's next predictions in its own direction, where
  // with other ramps the harmonic terms can cancel the offset and hide a stale model.
  localparam int    INC = 32'h0100_4000;

  `include "frd_harness.svh"

  function automatic void fail(input string reason);
    if (failures == 0)
      first_reason = reason;
    failures = failures + 1;
    $display("  error: %s", reason);
  endfunction

  `include "frd_lane_judge.svh"

  // CHANNELIZER STREAMS
  // For a case the stream waits in front of channel 0, sends channel 0 and stop_after more
  // channels unmarked, then the stop marker. The gap after it carries a marker in every cycle
  // or unmarked samples, and its last marker goes out once the enable is two cycles old, the
  // first cycle in which a waiting lane must take it, and not before release_at.
  localparam int ROTATE = 0;
  localparam int TAIL = 1;
  localparam int GAP = 2;

  int         mode [2];
  logic [7:0] next_channel [2];
  logic       rotation_marker [2];
  logic       hold_zero [2];
  logic       zero_held [2];
  integer     zero_at [2];
  integer     stop_after [2];
  integer     tail_left [2];
  logic       gap_markers [2];
  integer     release_at [2];
  integer     zero_sent [2];
  integer     stop_sent [2];
  integer     relock_sent [2];
  logic       streams_on = 0;

  function automatic void send(input int lane, input logic valid, input logic marker, input logic [31:0] data);
    iq_valid[lane] <= valid;
    iq_chan_zero[lane] <= marker;
    iq_data[lane] <= data;
  endfunction

  function automatic void send_rotation(input int lane, input logic marker);
    send(lane, 1'b1, marker, sample_word(lane, int'(next_channel[lane])));
    next_channel[lane] = next_channel[lane] + 8'd1;
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < 2; lane++)
      if (!streams_on)
        send(lane, 1'b0, 1'b0, 32'd0);
      else case (mode[lane])
        ROTATE: begin
          if (hold_zero[lane] && next_channel[lane] == 8'd0 && cycle < zero_at[lane]) begin
            zero_held[lane] = 1'b1;
            send(lane, 1'b0, 1'b0, 32'd0);
          end else if (hold_zero[lane] && next_channel[lane] == 8'd0) begin
            hold_zero[lane] = 1'b0;
            zero_held[lane] = 1'b0;
            zero_sent[lane] = cycle;
            tail_left[lane] = stop_after[lane];
            mode[lane] = TAIL;
            send_rotation(lane, 1'b0);
          end else
            send_rotation(lane, rotation_marker[lane] && next_channel[lane] == 8'd0);
        end
        TAIL: begin
          if (tail_left[lane] > 0) begin
            tail_left[lane] = tail_left[lane] - 1;
            send_rotation(lane, 1'b0);
          end else begin
            stop_sent[lane] = cycle;
            mode[lane] = GAP;
            send(lane, 1'b1, 1'b1, sample_word(lane, int'(next_channel[lane])));
          end
        end
        default: begin
          if (enable_rise[lane] >= 0 && cycle >= enable_rise[lane] + 2 && cycle >= release_at[lane]) begin
            relock_sent[lane] = cycle;
            next_channel[lane] = 8'd0;
            mode[lane] = ROTATE;
            send_rotation(lane, 1'b1);
          end else if (gap_markers[lane])
            send(lane, 1'b1, 1'b1, sample_word(lane, 0));
          else
            send(lane, 1'b1, 1'b0, {16'(cycle), 16'(3 * cycle)});
        end
      endcase
  endfunction

  // ENABLE WRITE PLANNING
  // The write is set up at a pclk edge whose load latency is known, up to PLAN_EDGES edges
  // ahead, and channel 0 is placed from the cycle in which it will load.
  integer plan_edges;
  integer plan_cycle;
  integer plan_load;
  integer plan_zero;
  integer plan_release;

  function automatic logic plan_case(input int k, input int distance, input logic stream);
    real    edge_time;
    real    offset;
    integer edge_cycle;
    real    edge_phase;
    integer latency;
    integer load;
    integer zero;
    for (int j = 1; j <= PLAN_EDGES; j++) begin
      edge_time = $realtime + PCLK_PERIOD * j;
      if (edge_time - apb_finish_time < BRIDGE_REST * PCLK_PERIOD - 1.0)
        continue;
      offset = (edge_time - clk_rise_time) / CLK_PERIOD;
      edge_cycle = cycle + int'($floor(offset));
      edge_phase = offset - $floor(offset);
      latency = latency_predict(edge_phase);
      if (latency < 0)
        continue;
      load = edge_cycle + latency;
      zero = stream ? load + 2 - distance : load - k - 2;
      if (zero < cycle + 3)
        continue;
      plan_edges = j;
      plan_cycle = edge_cycle;
      plan_load = load;
      plan_zero = zero;
      plan_release = stream ? 0 : zero + distance;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A write that sets the lane's enable and one that clears it again, for their load
  // latency alone. The lane holds its stream in front of channel 0 meanwhile, so no marker
  // meets them.
  task automatic probe_latency(input logic [1:0] enables, input int lane);
    write_ctrl(enables | (2'b01 << lane));
    write_ctrl(enables);
  endtask

  // CASES
  logic produced [2][2][0:STOP_MAX][0:DISTANCE_MAX];   // lane, stream, stop, distance
  integer attempts_made = 0;

  task automatic run_case(input int lane, input int k, input int distance, input logic stream);
    int          other;
    logic [1:0]  enables;
    logic [31:0] unused;
    logic        error;
    logic        done;
    integer      errors_before;
    integer      near_before;
    integer      probes;
    logic        planned;
    integer      zero;
    integer      stop;
    integer      load;
    integer      lock;
    integer      measured;
    string       text;

    other = 1 - lane;
    enables = 2'b01 << other;
    errors_before = failures;
    cases = cases + 1;

    // Lane stops at its next marker
    write_ctrl(enables);

    // Hold in front of channel 0
    stop_after[lane] = k;
    gap_markers[lane] = stream;
    release_at[lane] = NEVER;
    zero_at[lane] = NEVER;
    relock_sent[lane] = -1;
    hold_zero[lane] = 1'b1;
    while (!zero_held[lane])
      @(negedge clk);

    // Enable write at a pclk edge of known latency
    probes = 0;
    @(posedge pclk);
    planned = plan_case(k, distance, stream);
    while (!planned && probes < 4) begin
      probe_latency(enables, lane);
      probes = probes + 1;
      @(posedge pclk);
      planned = plan_case(k, distance, stream);
    end
    if (!planned) begin
      fail($sformatf("case %0d: no pclk edge with a known CTRL load latency", cases));
      hold_zero[lane] = 1'b0;
      return;
    end
    zero_at[lane] = plan_zero;
    release_at[lane] = plan_release;
    enable_rise[lane] = -1;
    near_before = near_checks[lane];
    repeat (plan_edges - 1)
      @(posedge pclk);
    apb_setup(ADDR_CTRL, 1'b1, {30'd0, enables | (2'b01 << lane)});
    if (apb_setup_cycle != plan_cycle)
      fail($sformatf("case %0d: the CTRL write was set up in cycle %0d, planned for %0d", cases, apb_setup_cycle, plan_cycle));
    apb_finish(unused, error, done, 200);
    if (!done || error !== 1'b0)
      fail($sformatf("case %0d: CTRL write ended with ready %b and PSLVERR %b", cases, done, error));

    // Outcome
    while (relock_sent[lane] < 0 || cycle < relock_sent[lane] + TONE_LATENCY + k + 4)
      @(negedge clk);
    zero = zero_sent[lane];
    stop = stop_sent[lane];
    load = enable_rise[lane];
    lock = lock_cycle[lane];
    measured = lock - zero;
    text = $sformatf("case %0d lane %0d %s: channel 0 in cycle %0d, stop marker in cycle %0d, CTRL load in cycle %0d (aimed %0d), lock in cycle %0d, distance %0d (aimed %0d)",
                     cases, lane, stream ? string'("markers") : string'("held"), zero, stop, load, plan_load, lock, measured, distance);
    if (stop != zero + k + 1)
      fail($sformatf("case %0d: the stop marker went out in cycle %0d, not %0d", cases, stop, zero + k + 1));
    if (load <= stop)
      fail($sformatf("case %0d: the enable loaded in cycle %0d, not after the stop marker of cycle %0d", cases, load, stop));
    if (lock <= stop)
      fail($sformatf("case %0d: lane %0d did not lock again after the stop marker of cycle %0d", cases, lane, stop));
    if (near_checks[lane] - near_before < k + 1)
      fail($sformatf("case %0d: only %0d of the %0d channels after the lock had a recent update that changes their word",
                     cases, near_checks[lane] - near_before, k + 1));
    if (load > stop && lock > stop && measured >= 0 && measured <= DISTANCE_MAX)
      produced[lane][stream][k][measured] = 1'b1;
    $display("%s: %s", text, failures == errors_before ? string'("ok") : string'("FAIL"));
  endtask

  task automatic run_lane(input int lane);
    for (int k = 0; k <= STOP_MAX; k++)
      for (int distance = k + 4; distance <= DISTANCE_MAX; distance++)
        for (int stream = 1; stream >= 0; stream--) begin
          attempts_made = 0;
          while (!produced[lane][stream][k][distance] && attempts_made < ATTEMPTS) begin
            run_case(lane, k, distance, stream);
            attempts_made = attempts_made + 1;
            if (failures > 0 && (lost[0] || lost[1]))
              return;
          end
        end
  endtask

  // SEQUENCE
  logic [31:0] word;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      mode[lane] = ROTATE;
      next_channel[lane] = lane == 0 ? 8'd0 : 8'd128;
      rotation_marker[lane] = 1'b1;
      hold_zero[lane] = 1'b0;
      zero_held[lane] = 1'b0;
      zero_at[lane] = NEVER;
      stop_after[lane] = 0;
      tail_left[lane] = 0;
      gap_markers[lane] = 1'b0;
      release_at[lane] = NEVER;
      zero_sent[lane] = -1;
      stop_sent[lane] = -1;
      relock_sent[lane] = -1;
      for (int s = 0; s < 2; s++)
        for (int k = 0; k <= STOP_MAX; k++)
          for (int d = 0; d <= DISTANCE_MAX; d++)
            produced[lane][s][k][d] = 1'b0;
    end
    start_block();

    // Load latency of CTRL writes, before any lane runs
    for (int i = 0; i < LEARN_WRITES; i++) begin
      write_ctrl(2'b01);
      repeat (i % 4) @(posedge pclk);
      write_ctrl(2'b00);
    end

    // Calibration, ramp and both lanes locked
    write_cal_tables();
    apb_access(ADDR_PHASE_INC, 1'b1, INC, word);
    phase_inc_value = INC;
    send_strobe();
    streams_on = 1'b1;
    write_ctrl(2'b11);
    wait_cycles(3 * 256);
    if (locks[0] != 1 || locks[1] != 1)
      fail($sformatf("the lanes locked %0d and %0d times at the start", locks[0], locks[1]));

    // Relock cases of each lane, with the other running
    rotation_marker[0] = 1'b0;
    run_lane(0);
    rotation_marker[0] = 1'b1;
    rotation_marker[1] = 1'b0;
    if (!lost[0] && !lost[1])
      run_lane(1);
    rotation_marker[1] = 1'b1;

    // Write-backs of the last cases, one rotation later
    wait_cycles(256 + TONE_LATENCY + 4);

    // Final state
    apb_access(ADDR_STATUS, 1'b0, 32'd0, word);
    for (int lane = 0; lane < 2; lane++)
      if (word[lane] !== (sync_errors[lane] > 0))
        fail($sformatf("STATUS reads %08h, SYNC_ERR%0d should be %0d", word, lane, sync_errors[lane] > 0));

    // Distances produced
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k <= STOP_MAX; k++)
        for (int distance = k + 4; distance <= DISTANCE_MAX; distance++)
          for (int stream = 0; stream < 2; stream++)
            if (!produced[lane][stream][k][distance])
              fail($sformatf("lane %0d: no case locked %0d cycles after channel 0 with the stop after channel %0d and %s",
                             lane, distance, k, stream ? string'("markers in the gap") : string'("the marker held back")));
    if (tone_words == 0 || near_checks[0] == 0 || near_checks[1] == 0)
      fail($sformatf("nothing was checked: %0d tone words, %0d and %0d after a recent update", tone_words,
                     near_checks[0], near_checks[1]));

    if (failures == 0)
      $display("%s PASS: %0d cases, stop after channels 0 to %0d, lock %0d to %0d cycles after channel 0 on both lanes, %0d tone words (%0d right after a write-back), %0d cycles",
               VERDICT, cases, STOP_MAX, 4, DISTANCE_MAX, tone_words, near_checks[0] + near_checks[1], cycle);
    else begin
      $display("%s FAIL: %s", VERDICT, first_reason);
      $fatal(1);
    end
    $finish;
  end

endmodule
