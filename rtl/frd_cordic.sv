// Iterative vectoring CORDIC giving phase and amplitude of one pair.

module frd_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] pair_a,
  input  logic [15:0] pair_b,
  output logic        done,
  output logic [15:0] phase,
  output logic [14:0] amplitude
);

  localparam logic [19:0] HALF_CIRCLE = 20'h80000;
  localparam logic [14:0] AMPLITUDE_MAX = 15'h7fff;

  logic               busy;
  logic               unload;
  logic [3:0]         step;
  logic               zero_pair;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [19:0] z;
  logic signed [25:0] gain_high;       // x * 39
  logic signed [25:0] gain_low;        // x * 35

  logic signed [15:0] a_in;
  logic signed [15:0] b_in;
  logic signed [19:0] x_load;
  logic signed [19:0] y_load;
  logic               y_negative;
  logic signed [19:0] x_shift;
  logic signed [19:0] y_shift;
  logic        [19:0] angle;
  logic signed [25:0] x_extended;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [19:0] phase_sum;
  logic signed [37:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] scaled;

  // SEQUENCE
  // busy covers the 16 micro-rotations, unload the cycle after them.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      unload <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= unload;
      unload <= busy && step == 4'd15;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 4'd15;
        step <= step + 4'd1;
      end
    end
  end

  // LOAD
  assign a_in = pair_a;
  assign b_in = pair_b;
  assign x_load = b_in[15] ? -20'(b_in) : 20'(b_in);
  assign y_load = b_in[15] ? -20'(a_in) : 20'(a_in);

  // ARCTANGENT TABLE
  always_comb begin
    case (step)
      4'd0: angle = 20'd131072;
      4'd1: angle = 20'd77376;
      4'd2: angle = 20'd40884;
      4'd3: angle = 20'd20753;
      4'd4: angle = 20'd10417;
      4'd5: angle = 20'd5213;
      4'd6: angle = 20'd2607;
      4'd7: angle = 20'd1304;
      4'd8: angle = 20'd652;
      4'd9: angle = 20'd326;
      4'd10: angle = 20'd163;
      4'd11: angle = 20'd81;
      4'd12: angle = 20'd41;
      4'd13: angle = 20'd20;
      4'd14: angle = 20'd10;
      4'd15: angle = 20'd5;
    endcase
  end

  // MICRO-ROTATION
  // Each of x, y and z takes one adder, its operand inverted and the carry set to subtract.
  assign y_negative = y[19];
  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_load;
      y <= y_load;
      z <= b_in[15] ? HALF_CIRCLE : '0;
      zero_pair <= a_in == '0 && b_in == '0;
    end else if (busy) begin
      x <= x + (y_shift ^ {20{y_negative}}) + 20'(y_negative);
      y <= y + (x_shift ^ {20{!y_negative}}) + 20'(!y_negative);
      z <= z + (angle ^ {20{y_negative}}) + 20'(y_negative);
    end
  end

  // UNLOAD
  // The gain 19898 (2^16 / 1.64676 / 2) equals 39 * 2^9 - 35 * 2. Both products are
  // registered here and their difference is taken in the done cycle, because the whole
  // product does not fit in one cycle with margin.
  assign phase_sum = z + 20'd8;
  assign x_extended = 26'(x);

  always_ff @(posedge clk) begin
    if (unload) begin
      if (zero_pair) begin
        phase <= '0;
        gain_high <= '0;
        gain_low <= '0;
      end else begin
        phase <= phase_sum[19:4];
        gain_high <= (x_extended <<< 5) + (x_extended <<< 3) - x_extended;
        gain_low <= (x_extended <<< 5) + (x_extended <<< 1) + x_extended;
      end
    end
  end

  // AMPLITUDE
  assign product = (38'(gain_high) <<< 9) - (38'(gain_low) <<< 1);
  assign scaled = product[37:16];
  assign amplitude = scaled > 22'sd32767 ? AMPLITUDE_MAX : scaled[14:0];

endmodule
