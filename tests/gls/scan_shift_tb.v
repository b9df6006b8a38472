// Scan shift through the 16 chains of the bpu netlist at 50 MHz

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam PERIOD = 20.0;

  reg         clock;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer failed;
  integer expected;
  integer value;
  reg [8*32-1:0] plusarg;

  // One stream bit per chain and cycle, kept for the whole run
  reg [15:0] stream [0:4095];
  reg [31:0] lfsr;

  bpu dut (
    .clk                   (clock),
    .rst_n                 (1'b1),
    .ring_clk              (clock),
    .ring_rst_n            (1'b1),
    .tck                   (clock),
    .tms                   (1'b1),
    .tdi                   (1'b0),
    .tdo                   (),
    .trst_n                (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .scan_en               (1'b1),
    .test_mode             (1'b1),
    .be_redir_valid        (1'b0),
    .be_redir_credit       (),
    .be_redir_thread       (1'b0),
    .be_redir_ftq_idx      (5'd0),
    .be_redir_target       (38'd0),
    .be_redir_taken        (1'b0),
    .be_redir_kind         (2'd0),
    .be_redir_ret_addr     (38'd0),
    .be_redir_ckpt_ghist   (63'd0),
    .be_redir_ckpt_phist   (14'd0),
    .be_redir_ckpt_ras_ptr (4'd0),
    .be_redir_ckpt_ras_top (38'd0),
    .upd_valid             (1'b0),
    .upd_credit            (),
    .upd_thread            (1'b0),
    .upd_pc                (38'd0),
    .upd_ft                (38'd0),
    .upd_br_valid          (2'd0),
    .upd_br_offset         (8'd0),
    .upd_br_taken          (2'd0),
    .upd_br_target         (76'd0),
    .upd_jmp_valid         (1'b0),
    .upd_jmp_offset        (4'd0),
    .upd_jmp_kind          (2'd0),
    .upd_jmp_target        (38'd0),
    .upd_meta              (376'd0),
    .ic_valid              (),
    .ic_credit             (2'd0),
    .ic_thread             (),
    .ic_ftq_idx            (),
    .ic_addr               (),
    .ic_flush              (),
    .ftq_valid             (),
    .ftq_credit            (2'd0),
    .ftq_thread            (),
    .ftq_idx               (),
    .ftq_pc                (),
    .ftq_next              (),
    .ftq_hit               (),
    .ftq_br_valid          (),
    .ftq_br_offset         (),
    .ftq_br_taken          (),
    .ftq_jmp_valid         (),
    .ftq_jmp_offset        (),
    .ftq_jmp_kind          (),
    .ftq_redir_valid       (),
    .ftq_meta              (),
    .ftq_ckpt_ghist        (),
    .ftq_ckpt_phist        (),
    .ftq_ckpt_ras_ptr      (),
    .ftq_ckpt_ras_top      (),
    .ftq_flush_valid       (),
    .ftq_flush_thread      (),
    .ftq_flush_idx         (),
    .ring_in_valid         (1'b0),
    .ring_in_data          (45'd0),
    .ring_in_credit        (),
    .ring_out_valid        (),
    .ring_out_data         (),
    .ring_out_credit       (1'b0),
    .ring_stop_id          (7'd0)
  );

  // Chain lengths and inversions from the trace
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      inverted[chain] = 0;
      errors[chain] = 0;
      checked[chain] = 0;
      $sformat(plusarg, "chain%0d_length=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        value = -1;
      end
      length[chain] = value;
      $sformat(plusarg, "chain%0d_inverted=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        value = 0;
      end
      inverted[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Stimulus streams, distinct per chain
  initial begin
    lfsr = 32'hace1_2b07;
    for (cycle = 0; cycle < 4096; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[cycle][chain] = lfsr[0];
      end
    end
  end

  // Shift
  // clk, ring_clk and tck rise together. A chain's output must stay unknown
  // until the chain is full, so a short or long chain shows at once.
  initial begin
    clock = 1'b0;
    scan_in = 16'd0;
    failed = 0;
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("SCAN chain %0d: no length given", chain);
        failed = 1;
      end
    end
    cycles = 2 * longest + 8;
    if (cycles > 4096) begin
      $display("SCAN chains too long for the stream");
      failed = 1;
      cycles = 0;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #(PERIOD / 2 - 0.5);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3) begin
              $display("SCAN chain %0d: cycle %0d gives %b before the chain is full", chain, cycle, scan_out[chain]);
            end
          end
        end else begin
          expected = stream[cycle - length[chain]][chain] ^ inverted[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3) begin
              $display("SCAN chain %0d: cycle %0d gives %b, expected %0d", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #0.5;
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d errors", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < length[chain]) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
