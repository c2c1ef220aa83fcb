// Registered output stage of the result stream.

module frd_result_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        res_ready,
  output logic        word_ready,
  output logic [31:0] res_data,
  output logic        res_valid
);

  // A word is taken from the frame only into an empty stage, so res_ready reaches
  // nothing but the valid flop. That halves the peak rate, which the 18-cycle word
  // period never needs.
  assign word_ready = !res_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (word_valid && word_ready) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      res_data <= word;
    end
  end

endmodule
