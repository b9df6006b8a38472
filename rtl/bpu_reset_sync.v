// Two-flop reset synchronizer with test-mode bypass

module bpu_reset_sync #(
  parameter ASYNC_ASSERT = 0
) (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg stage1_q;
  reg stage2_q;

  generate
    if (ASYNC_ASSERT != 0) begin : g_async_assert
      // Assert at once, even with the clock stopped, and release on the clock
      always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stage1_q <= 1'b0;
          stage2_q <= 1'b0;
        end else begin
          stage1_q <= 1'b1;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_sync
      always @(posedge clk) begin
        stage1_q <= rst_in_n;
        stage2_q <= stage1_q;
      end
    end
  endgenerate

  // Tester drives reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
