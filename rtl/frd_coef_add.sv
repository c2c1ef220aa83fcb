// Saturating coefficient adder with a carry-in, kept whole for the rounding change.
(* keep_hierarchy *)
module frd_coef_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum,
  output logic             overflow
);

  // Carry lookahead after "An Introduction to High-Speed Addition", Laboratory Exercise 10,
  // sections 2.1 (Carry-lookahead Addition) and 2.2 (Two-Level Carry-lookahead Addition), with
  // a third level above 16 bits. WIDTH must be a multiple of 16 and at most 64. Saturation uses
  // the signed-overflow rule of "Unidad Aritmética", chapter 10, section 10.1.

  localparam int BLOCKS = WIDTH / 4;
  localparam int GROUPS = BLOCKS / 4;

  logic [WIDTH-1:0]  g;
  logic [WIDTH-1:0]  p;
  logic [WIDTH-1:0]  c;
  logic [WIDTH-1:0]  raw;
  logic [BLOCKS-1:0] block_g;
  logic [BLOCKS-1:0] block_p;
  logic [BLOCKS-1:0] block_c;
  logic [GROUPS-1:0] group_g;
  logic [GROUPS-1:0] group_p;
  logic [GROUPS-1:0] group_c;

  assign g = a & b;
  assign p = a ^ b;

  // BIT CARRIES IN EACH BLOCK
  for (genvar i = 0; i < BLOCKS; i++) begin : block
    frd_cla_block unit (
      .g(g[4*i +: 4]),
      .p(p[4*i +: 4]),
      .c_in(block_c[i]),
      .c(c[4*i +: 4]),
      .g_block(block_g[i]),
      .p_block(block_p[i])
    );
  end

  // BLOCK CARRIES IN EACH GROUP
  for (genvar j = 0; j < GROUPS; j++) begin : group
    frd_cla_block unit (
      .g(block_g[4*j +: 4]),
      .p(block_p[4*j +: 4]),
      .c_in(group_c[j]),
      .c(block_c[4*j +: 4]),
      .g_block(group_g[j]),
      .p_block(group_p[j])
    );
  end

  // GROUP CARRIES
  if (GROUPS == 1) begin : single
    assign group_c[0] = cin;
  end else begin : top
    logic [3:0] top_g;
    logic [3:0] top_p;
    logic [3:0] top_c;

    assign top_g = 4'(group_g);
    assign top_p = 4'(group_p);

    frd_cla_block unit (
      .g(top_g),
      .p(top_p),
      .c_in(cin),
      .c(top_c),
      .g_block(),
      .p_block()
    );

    assign group_c = top_c[GROUPS-1:0];
  end

  // SUM AND SATURATION
  assign raw = p ^ c;
  assign overflow = (a[WIDTH-1] ~^ b[WIDTH-1]) & (raw[WIDTH-1] ^ a[WIDTH-1]);
  assign sum = overflow ? {a[WIDTH-1], {(WIDTH-1){~a[WIDTH-1]}}} : raw;

endmodule
