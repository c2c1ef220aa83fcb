// Frame sequence, snapshot conversion and clear sweep.

module frd_frame (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  strobe,
  input  logic                  restart_mark,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            locked,           // the lanes decide capture themselves
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            cap_done,
  input  logic [1:0][7:0]       cap_first,
  input  logic [1:0][8:0]       cap_count,
  input  logic [1:0][31:0]      snap_rd_data,
  input  logic [1:0]            idle,
  input  logic                  sweep_req,
  input  logic                  res_ready,
  output logic                  capture_start,
  output logic [1:0]            snap_rd_en,
  output logic [7:0]            snap_rd_addr,
  output logic                  sweep_hold,
  output logic                  sweep_run,
  output logic [7:0]            sweep_addr,
  output logic                  frame_accept,
  output logic                  frame_drop,
  output logic                  frame_busy,
  output logic                  sweep_busy,
  output logic [31:0]           res_data,
  output logic                  res_valid
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    CAPTURE,
    CONVERT,
    DRAIN
  } frame_state_t;

  frame_state_t state;
  logic         capture_settled;   // cap_done is read from the second cycle after capture_start
  logic [9:0]   read_index;        // pairs whose read has been issued
  logic [8:0]   word_count;        // words taken by the output stage
  logic [2:0]   read_valid;        // read pipeline, data on snap_rd_data at stage 2
  logic [2:0]   read_captured;
  logic [2:0]   read_lane;
  logic         pair_valid;
  logic [15:0]  pair_a;
  logic [15:0]  pair_b;
  logic         cordic_busy;
  logic         word_held;
  logic         sweep_pending;
  logic [1:0]   sweep_settle;

  logic         accept;
  logic         issue;
  logic         issue_lane;
  logic [7:0]   issue_channel;
  logic [7:0]   channel_offset;
  logic         issue_captured;
  logic         reads_done;
  logic [31:0]  read_word;
  logic         cordic_start;
  logic         cordic_done;
  logic [15:0]  cordic_phase;
  logic [14:0]  cordic_amplitude;
  logic         word_valid;
  logic         word_ready;
  logic         word_taken;
  logic         sweep_start;

  // STROBE ACCEPT OR DROP
  assign frame_busy = state != IDLE;
  assign accept = strobe && !frame_busy && !sweep_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_accept <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      frame_accept <= accept;
      frame_drop <= strobe && !accept;
    end
  end

  assign capture_start = state == ARMED && restart_mark;

  // FRAME STATE
  // The frame ends when the output stage has passed on its last word (DRAIN).
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      capture_settled <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (restart_mark) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          capture_settled <= 1'b1;
          if (capture_settled && cap_done == 2'b11) begin
            state <= CONVERT;
            capture_settled <= 1'b0;
          end
        end
        CONVERT: begin
          if (word_taken && word_count == 9'd511) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (word_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SNAPSHOT READ
  // One pair is read ahead into pair_a and pair_b while the CORDIC works on the one before.
  assign issue_lane = read_index[8];
  assign issue_channel = read_index[7:0];
  assign channel_offset = issue_channel - cap_first[issue_lane];
  assign issue_captured = {1'b0, channel_offset} < cap_count[issue_lane];
  assign issue = state == CONVERT && !read_index[9] && !pair_valid && read_valid == 3'b000;
  assign reads_done = state == IDLE || state == DRAIN || (state == CONVERT && read_index[9] && read_valid == 3'b000);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_valid <= '0;
      snap_rd_en <= '0;
    end else begin
      if (state == IDLE) begin
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index + 10'd1;
      end
      read_valid <= {read_valid[1:0], issue};
      snap_rd_en[0] <= issue && issue_captured && !issue_lane;
      snap_rd_en[1] <= issue && issue_captured && issue_lane;
    end
  end

  always_ff @(posedge clk) begin
    snap_rd_addr <= issue_channel;
    read_captured <= {read_captured[1:0], issue_captured};
    read_lane <= {read_lane[1:0], issue_lane};
  end

  // PAIR BUFFER
  assign read_word = snap_rd_data[read_lane[2]];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (read_valid[2]) begin
      pair_valid <= 1'b1;
    end else if (cordic_start) begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      if (read_captured[2]) begin
        pair_a <= read_word[31:16];
        pair_b <= read_word[15:0];
      end else begin
        pair_a <= '0;
        pair_b <= '0;
      end
    end
  end

  // CONVERSION
  // A pair starts only when the output stage takes the previous word in this cycle
  // or holds none, so the CORDIC result is never overwritten before it leaves.
  assign cordic_start = state == CONVERT && pair_valid && (!cordic_busy || cordic_done) && (!word_valid || word_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_busy <= 1'b0;
    end else if (cordic_start) begin
      cordic_busy <= 1'b1;
    end else if (cordic_done) begin
      cordic_busy <= 1'b0;
    end
  end

  frd_cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .start     (cordic_start),
    .pair_a    (pair_a),
    .pair_b    (pair_b),
    .done      (cordic_done),
    .phase     (cordic_phase),
    .amplitude (cordic_amplitude)
  );

  // RESULT WORDS
  assign word_valid = cordic_done || word_held;
  assign word_taken = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_held <= 1'b0;
      word_count <= '0;
    end else begin
      word_held <= word_valid && !word_ready;
      if (state == IDLE) begin
        word_count <= '0;
      end else if (word_taken) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  frd_result_out u_result_out (
    .clk        (clk),
    .rst        (rst),
    .word_valid (word_valid),
    .word       ({cordic_phase, word_count == 9'd0, cordic_amplitude}),
    .res_ready  (res_ready),
    .word_ready (word_ready),
    .res_data   (res_data),
    .res_valid  (res_valid)
  );

  // CLEAR SWEEP
  // The sweep waits three cycles of sweep_hold before it trusts idle, to give the lanes
  // time to stop taking samples and show them in flight.
  assign sweep_busy = sweep_pending || sweep_run;
  assign sweep_hold = sweep_busy;
  assign sweep_start = sweep_pending && sweep_settle == 2'd3 && idle == 2'b11 && reads_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b1;
      sweep_settle <= '0;
      sweep_run <= 1'b0;
      sweep_addr <= '0;
    end else begin
      if (sweep_start) begin
        sweep_pending <= 1'b0;
      end else if (sweep_req && !sweep_busy) begin
        sweep_pending <= 1'b1;
      end

      if (!sweep_pending) begin
        sweep_settle <= '0;
      end else if (sweep_settle != 2'd3) begin
        sweep_settle <= sweep_settle + 2'd1;
      end

      if (sweep_start) begin
        sweep_run <= 1'b1;
      end else if (sweep_addr == 8'd255) begin
        sweep_run <= 1'b0;
      end

      if (sweep_run) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
    end
  end

endmodule
