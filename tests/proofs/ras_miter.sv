module ras_miter (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         f0_thread,
  input         f0_push,
  input         f0_pop,
  input  [38:1] f0_ft,
  input  [1:0]  restore_pending,
  input         restore_valid,
  input         restore_thread,
  input  [3:0]  restore_ras_ptr,
  input  [38:1] restore_ras_top,
  input  [1:0]  restore_kind,
  input  [38:1] restore_ret_addr
);
  wire [41:0] out_a;
  wire [41:0] out_b;

  bpu_ras a (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .f0_thread(f0_thread), .f0_push(f0_push),
             .f0_pop(f0_pop), .f0_ft(f0_ft), .restore_pending(restore_pending), .restore_valid(restore_valid),
             .restore_thread(restore_thread), .restore_ras_ptr(restore_ras_ptr), .restore_ras_top(restore_ras_top),
             .restore_kind(restore_kind), .restore_ret_addr(restore_ret_addr),
             .f0_ckpt_ras_ptr(out_a[41:38]), .f0_ckpt_ras_top(out_a[37:0]));
  bpu_ras_mutant b (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .f0_thread(f0_thread), .f0_push(f0_push),
             .f0_pop(f0_pop), .f0_ft(f0_ft), .restore_pending(restore_pending), .restore_valid(restore_valid),
             .restore_thread(restore_thread), .restore_ras_ptr(restore_ras_ptr), .restore_ras_top(restore_ras_top),
             .restore_kind(restore_kind), .restore_ret_addr(restore_ret_addr),
             .f0_ckpt_ras_ptr(out_b[41:38]), .f0_ckpt_ras_top(out_b[37:0]));

  // bpu_nfp restores only a thread that it shows as pending. Without this
  // the mutant differs: a restore of a thread with no redirect waiting
  // writes the row through its open gate.
  always @(*) assume (!restore_valid || restore_pending[restore_thread]);

  // Reset at the first rising edge
  reg first = 1'b1;
  always @(posedge clk) first <= 1'b0;

  always @(*) begin
    if (first)
      assume (!rst_n);
  end

  // Ports
  always @(*) begin
    if (!first)
      assert (out_a == out_b);
  end

  // Stack state too, since a row away from the pointer does not reach a port
  // and induction on the ports alone would not close
  always @(*) begin
    if (!first)
      assert (a.pointer_q == b.pointer_q);
  end

  for (genvar th = 0; th < 2; th = th + 1) begin : stack
    for (genvar e = 0; e < 16; e = e + 1) begin : row
      always @(*) begin
        if (!first)
          assert (a.stack[th].row[e].data_q == b.stack[th].row[e].data_q);
      end
    end
  end
endmodule
