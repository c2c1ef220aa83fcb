// Directed test of calibration writes held against the lane's read of the same entry.
`timescale 1ns/1ps
module cal_hold_tb;
  import frd_model_pkg::*;

  localparam string VERDICT = "CAL_HOLD";
  localparam int    CYCLE_LIMIT = 60000;
  localparam int    NORMAL_WRITES = 12;
  localparam int    RUN_LENGTH = 400;
  localparam int    RUNS = 2;               // fixed and open runs of each lane
  localparam int    WAIT_LIMIT = 40;        // wait states before a write counts as hung
  localparam int    RECOVERY_LIMIT = 200;
  localparam int    WAIT_MAX = 8;           // normal calibration write, at most
  localparam int    INC = 32'h0100_4000;    // ramp of a little under one rotation

  `include "frd_harness.svh"

  function automatic void fail(input string reason);
    if (failures == 0)
      first_reason = reason;
    failures = failures + 1;
    $display("  error: %s", reason);
  endfunction

  `include "frd_lane_judge.svh"

  // CHANNELIZER STREAMS
  // Both lanes run the rotation with a marker on channel 0. An armed run starts at the next
  // channel 0 and sends a marker in every cycle, run_length in all or until run_stop, so
  // every sample after the first is a sync error taken as channel 0. The rotation then goes
  // on from channel 1.
  logic [7:0] next_channel [2];
  logic       run_armed [2];
  logic       in_run [2];
  integer     run_length [2];
  integer     run_sent [2];
  logic       run_stop [2];
  integer     run_start [2];
  integer     run_end [2];
  logic       streams_on = 0;

  function automatic void send(input int lane, input logic valid, input logic marker, input logic [31:0] data);
    iq_valid[lane] <= valid;
    iq_chan_zero[lane] <= marker;
    iq_data[lane] <= data;
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      if (!streams_on) begin
        send(lane, 1'b0, 1'b0, 32'd0);
        continue;
      end
      if (run_armed[lane] && next_channel[lane] == 8'd0) begin
        run_armed[lane] = 1'b0;
        in_run[lane] = 1'b1;
        run_start[lane] = cycle;
        run_sent[lane] = 0;
      end
      if (in_run[lane] && (run_sent[lane] >= run_length[lane] || run_stop[lane])) begin
        in_run[lane] = 1'b0;
        run_end[lane] = cycle - 1;
        next_channel[lane] = 8'd1;
      end
      if (in_run[lane]) begin
        run_sent[lane] = run_sent[lane] + 1;
        send(lane, 1'b1, 1'b1, sample_word(lane, 0));
      end else begin
        send(lane, 1'b1, next_channel[lane] == 8'd0, sample_word(lane, int'(next_channel[lane])));
        next_channel[lane] = next_channel[lane] + 8'd1;
      end
    end
  endfunction

  // CALIBRATION WRITES
  // Successive words of one entry differ in mu and cr, so the channel's next sample tells
  // them apart.
  integer written = 0;
  integer normal_least = NEVER;
  integer normal_most = 0;

  function automatic logic [31:0] next_cal(input int lane, input int ch);
    int cr;
    int ci;
    int mu;
    written = written + 1;
    cr = 1000 + 48 * (written % 3) + 16 * lane;
    ci = (ch % 16) - 8;
    mu = 20 + 9 * (written % 5);
    return {12'(cr), 12'(ci), 8'(mu)};
  endfunction

  // Sets up a write of a new word and waits for it, for at most wait_limit wait states.
  task automatic cal_write_start(input int lane, input int ch, output logic done, input integer wait_limit);
    logic [31:0] word;
    logic [31:0] unused;
    logic        error;
    word = next_cal(lane, ch);
    apb_setup(cal_address(lane, ch), 1'b1, word);
    cal_begin(lane, ch, word);
    apb_finish(unused, error, done, wait_limit);
    if (done)
      cal_end(lane, ch);
    if (done && error !== 1'b0)
      fail($sformatf("the write to CAL%0d[%0d] ended with PSLVERR", lane, ch));
  endtask

  task automatic cal_write_rest(input int lane, input int ch, output logic done, input integer wait_limit);
    logic [31:0] unused;
    logic        error;
    apb_complete(unused, error, done, wait_limit);
    if (done)
      cal_end(lane, ch);
    if (done && error !== 1'b0)
      fail($sformatf("the write to CAL%0d[%0d] ended with PSLVERR", lane, ch));
  endtask

  task automatic read_back(input int lane, input int ch, input string when);
    logic [31:0] word;
    integer      waits;
    apb_access(cal_address(lane, ch), 1'b0, 32'd0, word);
    waits = apb_waits;
    if (word !== cal[lane][ch])
      fail($sformatf("lane %0d: CAL%0d[%0d] reads %08h %s, expected %08h", lane, lane, ch, word, when, cal[lane][ch]));
    if (waits > normal_most + 1)
      fail($sformatf("lane %0d: the read of CAL%0d[%0d] %s took %0d wait states", lane, lane, ch, when, waits));
  endtask

  // CASES
  // Calibration writes with no conflict give the normal count of wait states.
  task automatic normal_writes(input int lane);
    logic done;
    for (int i = 0; i < NORMAL_WRITES; i++) begin
      wait_cycles(17 + 23 * i);
      cal_write_start(lane, i % 2 == 0 ? 0 : 5, done, 200);
      if (!done) begin
        $display("%s FAIL: lane %0d: a calibration write did not complete in 200 wait states", VERDICT, lane);
        $fatal(1);
      end
      if (apb_waits < normal_least)
        normal_least = apb_waits;
      if (apb_waits > normal_most)
        normal_most = apb_waits;
    end
  endtask

  // A write to channel 0's entry set up at the start of a run of markers, which has the lane
  // read that entry in every cycle. With open set the run lasts until the write completes,
  // or until the wait limit, after which the markers stop so the bus can recover.
  task automatic marker_run(input int lane, input logic open, input integer delay);
    logic   done;
    integer waits;
    integer errors_before;
    integer bound;
    string  run_text;

    cases = cases + 1;
    errors_before = failures;
    bound = normal_most + 1;
    run_text = open ? string'("with a marker in every cycle") : $sformatf("during a run of %0d markers", RUN_LENGTH);
    wait_cycles(delay);
    run_length[lane] = open ? NEVER : RUN_LENGTH;
    run_stop[lane] = 1'b0;
    run_start[lane] = -1;
    run_armed[lane] = 1'b1;
    while (run_start[lane] < 0)
      @(negedge clk);

    // Write against the run
    cal_write_start(lane, 0, done, open ? WAIT_LIMIT : RUN_LENGTH);
    waits = apb_waits;
    if (!done) begin
      fail($sformatf("lane %0d: the write to CAL%0d[0] was still waiting after %0d wait states %s", lane, lane, waits, run_text));
      run_stop[lane] = 1'b1;
      cal_write_rest(lane, 0, done, WAIT_LIMIT + RECOVERY_LIMIT);
      if (!done) begin
        $display("%s FAIL: %s; it did not complete after the markers stopped either", VERDICT, first_reason);
        $fatal(1);
      end
    end else if (waits > bound)
      fail($sformatf("lane %0d: the write to CAL%0d[0] took %0d wait states %s, normal calibration writes took %0d to %0d",
                     lane, lane, waits, run_text, normal_least, normal_most));

    // Other traffic while the run goes on
    if (in_run[lane]) begin
      read_back(lane, 0, "during the run");
      cal_write_start(1 - lane, 0, done, 200);
      if (!done || apb_waits > bound)
        fail($sformatf("lane %0d: a write to CAL%0d[0] during the run took %0d wait states", lane, 1 - lane, apb_waits));
    end
    if (open)
      run_stop[lane] = 1'b1;
    while (in_run[lane])
      @(negedge clk);

    // Entry and the channel's next sample
    read_back(lane, 0, "after the run");
    wait_cycles(256 + TONE_LATENCY + 2);
    if (!cal_new_seen[lane][0])
      fail($sformatf("lane %0d: no sample of channel 0 after the write told the new word from the old", lane));
    $display("case %0d lane %0d %s: run of %0d markers from cycle %0d, CAL%0d[0] write set up in cycle %0d, %0d wait states (bound %0d): %s",
             cases, lane, open ? string'("open") : string'("fixed"), run_end[lane] - run_start[lane] + 1, run_start[lane],
             lane, cal_from[lane][0], waits, bound, failures == errors_before ? string'("ok") : string'("FAIL"));
  endtask

  // SEQUENCE
  logic [31:0] word;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      next_channel[lane] = lane == 0 ? 8'd0 : 8'd128;
      run_armed[lane] = 1'b0;
      in_run[lane] = 1'b0;
      run_length[lane] = RUN_LENGTH;
      run_sent[lane] = 0;
      run_stop[lane] = 1'b0;
      run_start[lane] = -1;
      run_end[lane] = -1;
    end
    start_block();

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

    // Normal calibration writes
    normal_writes(0);
    normal_writes(1);
    $display("normal calibration writes: %0d to %0d wait states", normal_least, normal_most);
    if (normal_most > WAIT_MAX)
      fail($sformatf("a calibration write with no conflict took %0d wait states", normal_most));

    // Runs of markers on each lane
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < RUNS; k++) begin
        marker_run(lane, 1'b0, 40 + 13 * k);
        marker_run(lane, 1'b1, 45 + 13 * k);
      end

    // Final state
    apb_access(ADDR_STATUS, 1'b0, 32'd0, word);
    for (int lane = 0; lane < 2; lane++) begin
      if (word[lane] !== (sync_errors[lane] > 0))
        fail($sformatf("STATUS reads %08h, SYNC_ERR%0d should be %0d", word, lane, sync_errors[lane] > 0));
      if (word[8 + lane] !== 1'b1)
        fail($sformatf("STATUS reads %08h, lane %0d should be locked", word, lane));
    end
    if (tone_words == 0 || sync_errors[0] == 0 || sync_errors[1] == 0)
      fail($sformatf("nothing was checked: %0d tone words, %0d and %0d sync errors", tone_words, sync_errors[0], sync_errors[1]));

    if (failures == 0)
      $display("%s PASS: %0d runs of markers on both lanes, calibration writes against them within %0d wait states (normal %0d to %0d), %0d tone words, %0d cycles",
               VERDICT, cases, normal_most + 1, normal_least, normal_most, tone_words, cycle);
    else begin
      $display("%s FAIL: %s", VERDICT, first_reason);
      $fatal(1);
    end
    $finish;
  end

endmodule
