// Sum of products from radix-4 Booth digits, a carry-save tree and one final adder.

// Kept as its own module so that each multiplier is mapped alone. Mapped flat with the rest
// of the lane, its depth varied by about 1 ns from one build to the next.
(* keep_hierarchy *)
module frd_lane_dot #(
  parameter int A_WIDTH = 16,
  parameter int DIGITS = 8,        // Booth digits of the other operand
  parameter int TERMS = 1,
  parameter int WIDTH = 32,        // the sum is exact modulo 2^WIDTH
  parameter int LOW = 0            // lowest sum bit brought out
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0]     a,
  input  logic [TERMS-1:0][DIGITS-1:0][2:0] digits,   // {negative, two, one}
  output logic [WIDTH-1:LOW]                sum
);

  localparam int ROWS = TERMS * DIGITS + 1;
  localparam int SPAN = A_WIDTH + 2 * DIGITS + 1;
  localparam int COUNT_WIDTH = $clog2(TERMS + 1);

  // Each row carries its partial product with the sign bit inverted instead of a sign
  // extension; this constant adds the missing -2^(A_WIDTH + 2i) of every row. The final row
  // adds to it the +1 of each negated last digit. With a short multiplicand the two overlap,
  // so they are added rather than merged.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int i = 0; i < DIGITS; i++) begin
        total = total - WIDTH'(SPAN'(1) << (A_WIDTH + 2 * i));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [TERMS-1:0]           last_negative;
  logic [COUNT_WIDTH-1:0]     last_count;
  logic [WIDTH-1:0]           partial_sum;
  logic [WIDTH-1:0]           partial_carry;
  logic [WIDTH-1:0]           total;

  // BOOTH ROWS
  for (genvar t = 0; t < TERMS; t++) begin : term
    logic [A_WIDTH:0]  multiplicand;
    logic [DIGITS-1:0] negative;

    assign multiplicand = {a[t][A_WIDTH-1], a[t]};
    assign last_negative[t] = negative[DIGITS-1];

    for (genvar i = 0; i < DIGITS; i++) begin : digit
      logic             one;
      logic             two;
      logic [A_WIDTH:0] selected;
      logic [A_WIDTH:0] partial;
      logic [SPAN-1:0]  placed;

      assign one = digits[t][i][0];
      assign two = digits[t][i][1];
      assign negative[i] = digits[t][i][2];
      assign selected = ({(A_WIDTH+1){one}} & multiplicand) | ({(A_WIDTH+1){two}} & {multiplicand[A_WIDTH-1:0], 1'b0});
      assign partial = selected ^ {(A_WIDTH+1){negative[i]}};

      // the +1 of the previous digit's negation sits in the free bit below this row
      if (i == 0) begin : first
        assign placed = SPAN'({~partial[A_WIDTH], partial[A_WIDTH-1:0]});
      end else begin : next
        assign placed = (SPAN'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i)) | (SPAN'(negative[i-1]) << (2 * i - 2));
      end

      assign rows[t*DIGITS + i] = WIDTH'(placed);
    end
  end

  // FINAL ROW
  always_comb begin
    last_count = '0;
    for (int t = 0; t < TERMS; t++) begin
      last_count = last_count + COUNT_WIDTH'(last_negative[t]);
    end
  end

  assign rows[ROWS-1] = SIGN_CONSTANT + (WIDTH'(last_count) << (2 * DIGITS - 2));

  // REDUCTION AND CARRY-PROPAGATE ADD
  frd_lane_csa #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) tree (
    .rows(rows),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  assign total = partial_sum + partial_carry;
  assign sum = total[WIDTH-1:LOW];

endmodule
