module ras_restore (
  input clk,
  input rst_n,
  input ready
);
  wire       be_valid;
  wire       be_thread;
  wire       be_accept;
  wire       second_valid;
  wire       second_thread;
  wire       second_accept;
  wire [1:0] be_pending;
  wire [1:0] restore_pending;
  wire       restore_valid;
  wire       restore_thread;

  // Inputs left open are free at every step
  bpu_redirect u_redirect (.clk(clk), .rst_n(rst_n), .ready(ready), .be_valid(be_valid), .be_thread(be_thread),
                           .be_accept(be_accept), .second_valid(second_valid), .second_thread(second_thread),
                           .second_accept(second_accept), .be_pending(be_pending));
  bpu_nfp u_nfp (.clk(clk), .rst_n(rst_n), .ready(ready), .be_valid(be_valid), .be_thread(be_thread),
                 .be_accept(be_accept), .second_valid(second_valid), .second_thread(second_thread),
                 .second_accept(second_accept), .be_pending(be_pending), .restore_pending(restore_pending),
                 .restore_valid(restore_valid), .restore_thread(restore_thread));

  // The relation that ras_miter.sv assumes
  always @(*) assert (!restore_valid || restore_pending[restore_thread]);
endmodule
