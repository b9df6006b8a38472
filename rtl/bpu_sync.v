// Two-flop synchronizer

module bpu_sync #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = 0
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // Both stages are kept, because reserved bits have no reader yet and the
  // constraints name these registers.
  (* keep *)
  reg [WIDTH-1:0] stage1_q;
  (* keep *)
  reg [WIDTH-1:0] stage2_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
