// Carry-save reduction of two or more rows to a sum row and a carry row.
module frd_lane_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Level l holds rows_after(l) live rows; the rest of each level is zero.
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stack;

  assign stack[0] = rows;

  // WALLACE LEVELS OF FULL ADDERS
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int LIVE = rows_after(l);
    localparam int GROUPS = LIVE / 3;
    localparam int LEFT = LIVE % 3;

    for (genvar t = 0; t < GROUPS; t++) begin : adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = stack[l][3*t];
      assign y = stack[l][3*t+1];
      assign z = stack[l][3*t+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign stack[l+1][2*t] = x ^ y ^ z;
      assign stack[l+1][2*t+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < LEFT; r++) begin : pass
      assign stack[l+1][2*GROUPS+r] = stack[l][3*GROUPS+r];
    end

    for (genvar r = 2*GROUPS + LEFT; r < ROWS; r++) begin : unused
      assign stack[l+1][r] = '0;
    end
  end

  assign sum = stack[LEVELS][0];
  assign carry = stack[LEVELS][1];

endmodule
