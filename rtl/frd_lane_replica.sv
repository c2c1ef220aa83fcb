// Register copy that synthesis keeps apart from the registers it duplicates.
(* keep_hierarchy *)
module frd_lane_replica #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
