// Ramp phase accumulator and harmonic reference tables.

module frd_ramp_ref #(
  parameter int HARMONICS = 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                ramp_strobe,
  input  logic        [31:0]                  phase_inc,
  output logic                                strobe,
  output logic                                restart_mark,
  output logic        [HARMONICS-1:0][15:0]   ref_upd_sin,
  output logic        [HARMONICS-1:0][15:0]   ref_upd_cos,
  output logic        [HARMONICS-1:0][15:0]   ref_prd_sin,
  output logic        [HARMONICS-1:0][15:0]   ref_prd_cos
);

  // Harmonic k indexes the table with phase bits 32-k down to 23-k.
  localparam int INDEX_WIDTH = 9 + HARMONICS;

  logic                   strobe_in;
  logic                   strobe_prev;
  logic                   strobe_delayed;
  logic [31:0]            inc_delayed;     // PHASE_INC one cycle late, so the strobe sees cycle s
  logic [31:0]            inc_current;     // increment of the ramp at the accumulator
  logic [31:0]            phase;           // phase of the sample on the pins in this cycle
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:8]            predicted_sum;   // only the table index is kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_WIDTH-1:0] predicted;
  logic [INDEX_WIDTH-1:0] predicted_delayed;

  // STROBE EDGE
  // Both registers reset to 1, so a strobe held high across the end of reset is no edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_in <= 1'b1;
      strobe_prev <= 1'b1;
    end else begin
      strobe_in <= ramp_strobe;
      strobe_prev <= strobe_in;
    end
  end

  assign strobe = strobe_in & ~strobe_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_delayed <= 1'b0;
      restart_mark <= 1'b0;
    end else begin
      strobe_delayed <= strobe;
      restart_mark <= strobe_delayed;
    end
  end

  // INCREMENT
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_delayed <= '0;
      inc_current <= '0;
    end else begin
      inc_delayed <= phase_inc;
      if (strobe) begin
        inc_current <= inc_delayed;
      end
    end
  end

  // ACCUMULATOR
  // The accumulator holds the phase of the sample on the pins, three cycles ahead of
  // ref_upd, which covers the index, table and output registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (strobe) begin
      phase <= '0;
    end else begin
      phase <= phase + inc_current;
    end
  end

  // PREDICTION PHASE
  assign predicted_sum = phase[31:8] + inc_current[23:0];

  always_ff @(posedge clk) begin
    predicted <= predicted_sum[31:32-INDEX_WIDTH];
    predicted_delayed <= predicted;
  end

  // TABLES
  // Each harmonic has its own index registers, to keep the fanout of the phase bits low.
  // The sine and cosine tables of one index share its decode.
  for (genvar h = 0; h < HARMONICS; h++) begin : g_harmonic
    localparam int TOP = INDEX_WIDTH - 1 - h;

    logic        [9:0]  upd_index;
    logic        [9:0]  prd_index;
    logic        [9:0]  upd_cos_index;
    logic        [9:0]  prd_cos_index;
    logic signed [15:0] upd_sin;
    logic signed [15:0] upd_cos;
    logic signed [15:0] prd_sin;
    logic signed [15:0] prd_cos;

    always_ff @(posedge clk) begin
      upd_index <= phase[31-h -: 10];
      prd_index <= predicted_delayed[TOP -: 10];
    end

    assign upd_cos_index = upd_index + 10'd256;
    assign prd_cos_index = prd_index + 10'd256;

    frd_sine_rom u_upd_sin (.clk(clk), .index(upd_index), .sine(upd_sin));
    frd_sine_rom u_upd_cos (.clk(clk), .index(upd_cos_index), .sine(upd_cos));
    frd_sine_rom u_prd_sin (.clk(clk), .index(prd_index), .sine(prd_sin));
    frd_sine_rom u_prd_cos (.clk(clk), .index(prd_cos_index), .sine(prd_cos));

    always_ff @(posedge clk) begin
      ref_upd_sin[h] <= upd_sin;
      ref_upd_cos[h] <= upd_cos;
      ref_prd_sin[h] <= prd_sin;
      ref_prd_cos[h] <= prd_cos;
    end
  end

endmodule
