// Core registers, status flags and the clk side of the bridge and status handshakes.

module frd_core_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             br_req,
  input  logic             br_write,
  input  logic [11:2]      br_addr,
  input  logic [31:0]      br_wdata,
  output logic             br_ack,
  output logic [31:0]      br_rdata,
  input  logic             st_req,
  input  logic [4:0]       st_mask,
  output logic             st_ack,
  output logic [31:0]      st_word,
  output logic [1:0]       lane_en,
  output logic [31:0]      phase_inc,
  output logic             sweep_req,
  output logic [1:0]       cal_req,
  output logic             cal_write,
  output logic [7:0]       cal_addr,
  output logic [31:0]      cal_wdata,
  input  logic [1:0]       cal_done,
  input  logic [1:0][31:0] cal_rdata,
  input  logic [1:0]       locked,
  input  logic [1:0]       sync_err,
  input  logic [1:0]       cap_cut,
  input  logic             frame_accept,
  input  logic             frame_drop,
  input  logic             frame_busy,
  input  logic             sweep_busy
);

  typedef enum logic [1:0] {
    BR_IDLE,
    BR_DECODE,
    BR_CAL,      // calibration access in the lane
    BR_DONE
  } br_state_t;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_CLEAR,
    ST_WORD,
    ST_DONE
  } st_state_t;

  logic             br_req_sync;
  logic             st_req_sync;
  br_state_t        br_state;
  st_state_t        st_state;
  logic             br_armed;     // br_req seen low since the last accept
  logic             st_armed;     // st_req seen low since the last accept
  logic             br_accept;
  logic             st_accept;
  logic             req_write;
  logic [11:2]      req_addr;
  logic [31:0]      req_wdata;
  logic             sel_ctrl;
  logic             sel_phase_inc;
  logic             sel_cal;
  logic             cal_lane;
  logic             cal_answer;
  logic [4:0]       mask;
  logic [4:0]       clear;
  logic [4:0]       flags;
  logic [7:0]       drop_count;
  logic [7:0]       frame_count;

  // REQUEST SYNCHRONIZERS
  frd_sync u_br_req_sync (
    .clk (clk),
    .d   (br_req),
    .q   (br_req_sync)
  );

  frd_sync u_st_req_sync (
    .clk (clk),
    .d   (st_req),
    .q   (st_req_sync)
  );

  // BRIDGE
  // A request is taken only after br_req has been seen low, so a request left high across a
  // core reset is never replayed. A request withdrawn before the answer gets no acknowledge.
  assign br_accept = br_state == BR_IDLE && br_req_sync && br_armed;

  // The request is copied on the accept and decoded from the copy, so every pclk register
  // is sampled only under the synchronized request.
  always_ff @(posedge clk) begin
    if (br_accept) begin
      req_write <= br_write;
      req_addr <= br_addr;
      req_wdata <= br_wdata;
    end
  end

  assign sel_ctrl = req_addr == 10'h001;
  assign sel_phase_inc = req_addr == 10'h002;
  assign sel_cal = req_addr[11];
  assign cal_lane = req_addr[10];
  assign cal_answer = br_state == BR_CAL && cal_done[cal_lane];
  assign cal_write = req_write;
  assign cal_addr = req_addr[9:2];
  assign cal_wdata = req_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      br_state <= BR_IDLE;
      br_armed <= 1'b0;
      br_ack <= 1'b0;
      lane_en <= '0;
      phase_inc <= '0;
      sweep_req <= 1'b0;
      cal_req <= '0;
    end else begin
      sweep_req <= 1'b0;
      cal_req <= '0;

      if (!br_req_sync)
        br_armed <= 1'b1;
      else if (br_accept)
        br_armed <= 1'b0;

      if (!br_req_sync)
        br_ack <= 1'b0;

      case (br_state)
        BR_IDLE: begin
          if (br_accept)
            br_state <= BR_DECODE;
        end
        BR_DECODE: begin
          if (sel_cal) begin
            cal_req[cal_lane] <= 1'b1;
            br_state <= BR_CAL;
          end else begin
            if (req_write && sel_ctrl) begin
              lane_en <= req_wdata[1:0];
              sweep_req <= req_wdata[8];
            end
            if (req_write && sel_phase_inc)
              phase_inc <= req_wdata;
            br_state <= BR_DONE;
          end
        end
        BR_CAL: begin
          if (cal_answer)
            br_state <= BR_DONE;
        end
        BR_DONE: begin
          if (!br_armed && br_req_sync)
            br_ack <= 1'b1;
          br_state <= BR_IDLE;
        end
      endcase
    end
  end

  // Read data settles one cycle before br_ack rises and holds until br_req falls.
  always_ff @(posedge clk) begin
    if (br_state == BR_DECODE && sel_ctrl)
      br_rdata <= {30'b0, lane_en};
    else if (br_state == BR_DECODE && sel_phase_inc)
      br_rdata <= phase_inc;
    else if (br_state == BR_DECODE)
      br_rdata <= '0;
    else if (cal_answer)
      br_rdata <= cal_rdata[cal_lane];
  end

  // STICKY FLAGS AND COUNTERS
  // A flag set in the cycle that its mask clears it stays set.
  assign clear = st_state == ST_CLEAR ? mask : 5'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
      drop_count <= '0;
      frame_count <= '0;
    end else begin
      flags <= {cap_cut, frame_drop, sync_err} | (flags & ~clear);

      if (clear[2])
        drop_count <= {7'b0, frame_drop};
      else if (frame_drop && drop_count != 8'hff)
        drop_count <= drop_count + 8'd1;

      if (frame_accept)
        frame_count <= frame_count + 8'd1;
    end
  end

  // STATUS ROUND TRIP
  // The mask is copied on the accept and applied in the next cycle, and the word is taken
  // in the cycle after that, so it shows the flags after the clear.
  assign st_accept = st_state == ST_IDLE && st_req_sync && st_armed;

  always_ff @(posedge clk) begin
    if (st_accept)
      mask <= st_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_state <= ST_IDLE;
      st_armed <= 1'b0;
      st_ack <= 1'b0;
    end else begin
      if (!st_req_sync)
        st_armed <= 1'b1;
      else if (st_accept)
        st_armed <= 1'b0;

      if (!st_req_sync)
        st_ack <= 1'b0;

      case (st_state)
        ST_IDLE: begin
          if (st_accept)
            st_state <= ST_CLEAR;
        end
        ST_CLEAR: begin
          st_state <= ST_WORD;
        end
        ST_WORD: begin
          st_state <= ST_DONE;
        end
        ST_DONE: begin
          if (!st_armed && st_req_sync)
            st_ack <= 1'b1;
          st_state <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (st_state == ST_WORD)
      st_word <= {frame_count, drop_count, 4'b0, frame_busy, sweep_busy, locked, 3'b0, flags};
  end

endmodule
