// Branch predictor top level
module bpu (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          tck,
    input          tms,
    input          tdi,
    output         tdo,
    input          trst_n,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,
    input          scan_en,
    input          test_mode,

    input          be_redir_valid,
    output         be_redir_credit,
    input          be_redir_thread,
    input  [4:0]   be_redir_ftq_idx,
    input  [38:1]  be_redir_target,
    input          be_redir_taken,
    input  [1:0]   be_redir_kind,
    input  [38:1]  be_redir_ret_addr,
    input  [62:0]  be_redir_ckpt_ghist,
    input  [13:0]  be_redir_ckpt_phist,
    input  [3:0]   be_redir_ckpt_ras_ptr,
    input  [38:1]  be_redir_ckpt_ras_top,

    input          upd_valid,
    output         upd_credit,
    input          upd_thread,
    input  [38:1]  upd_pc,
    input  [38:1]  upd_ft,
    input  [1:0]   upd_br_valid,
    input  [7:0]   upd_br_offset,
    input  [1:0]   upd_br_taken,
    input  [75:0]  upd_br_target,
    input          upd_jmp_valid,
    input  [3:0]   upd_jmp_offset,
    input  [1:0]   upd_jmp_kind,
    input  [38:1]  upd_jmp_target,
    input  [375:0] upd_meta,

    output         ic_valid,
    input  [1:0]   ic_credit,
    output         ic_thread,
    output [4:0]   ic_ftq_idx,
    output [38:1]  ic_addr,
    output         ic_flush,

    output         ftq_valid,
    input  [1:0]   ftq_credit,
    output         ftq_thread,
    output [4:0]   ftq_idx,
    output [38:1]  ftq_pc,
    output [38:1]  ftq_next,
    output         ftq_hit,
    output [1:0]   ftq_br_valid,
    output [7:0]   ftq_br_offset,
    output [1:0]   ftq_br_taken,
    output         ftq_jmp_valid,
    output [3:0]   ftq_jmp_offset,
    output [1:0]   ftq_jmp_kind,
    output         ftq_redir_valid,
    output [375:0] ftq_meta,
    output [62:0]  ftq_ckpt_ghist,
    output [13:0]  ftq_ckpt_phist,
    output [3:0]   ftq_ckpt_ras_ptr,
    output [38:1]  ftq_ckpt_ras_top,
    output         ftq_flush_valid,
    output         ftq_flush_thread,
    output [4:0]   ftq_flush_idx,

    input          ring_in_valid,
    input  [44:0]  ring_in_data,
    output         ring_in_credit,
    output         ring_out_valid,
    output [44:0]  ring_out_data,
    input          ring_out_credit,
    input  [6:0]   ring_stop_id
);

    // Resets of the core and ring, each synchronized to its own clock
    wire core_rst_n;
    wire ring_sync_rst_n;
    wire tap_rst_n;

    bpu_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    bpu_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_sync_rst_n)
    );

    // The TAP clears from trst_n itself, so it leaves Test-Logic-Reset on
    // the first tck edge after the release, as every 1149.1 TAP does. The
    // tester holds TMS at 1 while trst_n rises, so that edge keeps the state.
    assign tap_rst_n = trst_n;

    // Configuration ring
    wire [7:0] ring_cfg_ctrl;
    wire [3:0] ring_cfg_hold;
    wire [7:0] cfg_ctrl;
    wire [3:0] cfg_hold;

    bpu_ring u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_sync_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_in_credit  (ring_in_credit),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_credit (ring_out_credit),
        .ring_stop_id    (ring_stop_id),
        .cfg_ctrl        (ring_cfg_ctrl),
        .cfg_hold        (ring_cfg_hold)
    );

    // CTRL bits 7:4 are reserved and read by nothing in the core
    bpu_sync #(.WIDTH(12), .RESET_VALUE({4'd8, 8'b0000_0111})) u_cfg_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({ring_cfg_hold, ring_cfg_ctrl}),
        .q     ({cfg_hold, cfg_ctrl})
    );

    // Memory BIST and test access port
    wire         tap_mbist_start;
    wire         mbist_start;
    wire         mbist_done;
    wire         tap_mbist_done;
    wire         mbist_pass;
    wire [13:0]  mbist_fail;
    wire         ready;
    wire         bist_sel;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire [407:0] bist_rdata34;
    wire [63:0]  bist_rdata32;

    bpu_tap u_tap (
        .tck         (tck),
        .tap_rst_n   (tap_rst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .mbist_start (tap_mbist_start),
        .mbist_done  (tap_mbist_done),
        .mbist_pass  (mbist_pass),
        .mbist_fail  (mbist_fail)
    );

    bpu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_start_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (tap_mbist_start),
        .q     (mbist_start)
    );

    bpu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_done_sync (
        .clk   (tck),
        .rst_n (tap_rst_n),
        .d     (mbist_done),
        .q     (tap_mbist_done)
    );

    bpu_mbist u_mbist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (mbist_start),
        .ready        (ready),
        .done         (mbist_done),
        .pass         (mbist_pass),
        .fail         (mbist_fail),
        .bist_sel     (bist_sel),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_rdata34 (bist_rdata34),
        .bist_rdata32 (bist_rdata32)
    );

    // F0 block
    wire         f0_valid;
    wire         f0_thread;
    wire [1:0]   f0_epoch;
    wire [38:1]  f0_pc;
    wire [4:0]   f0_ftq_idx;
    wire         f0_hit;
    wire [1:0]   f0_br_valid;
    wire [7:0]   f0_br_offset;
    wire [1:0]   f0_br_fits;
    wire [1:0]   f0_br_taken;
    wire [75:0]  f0_br_target;
    wire         f0_jmp_valid;
    wire [3:0]   f0_jmp_offset;
    wire [1:0]   f0_jmp_kind;
    wire [38:1]  f0_jmp_target;
    wire         f0_jmp_fits;
    wire [38:1]  f0_ft;
    wire [38:1]  f0_next;
    wire [63:0]  f0_ckpt_ghist;
    wire [15:0]  f0_ckpt_phist;
    wire [3:0]   f0_ckpt_ras_ptr;
    wire [38:1]  f0_ckpt_ras_top;
    wire [47:0]  f0_fold_idx;
    wire [71:0]  f0_fold_tag12;
    wire [65:0]  f0_fold_tag11;

    // History and return-stack drive
    wire         f0_live;
    wire         f0_taken;
    wire [1:0]   f0_path;
    wire         f0_push;
    wire         f0_pop;
    wire [1:0]   restore_pending;
    wire         restore_valid;
    wire         restore_thread;
    wire [62:0]  restore_ghist;
    wire [13:0]  restore_phist;
    wire         restore_taken;
    wire [1:0]   restore_path;
    wire [3:0]   restore_ras_ptr;
    wire [38:1]  restore_ras_top;
    wire [1:0]   restore_kind;
    wire [38:1]  restore_ret_addr;

    // Squash
    wire [3:0]   epoch;
    wire [1:0]   kill;

    // Table redirect and reclaim
    wire         tr_raise;
    wire         tr_raise_thread;
    wire         tr_valid;
    wire         tr_thread;
    wire [1:0]   tr_epoch;
    wire [4:0]   tr_ftq_idx;
    wire [38:1]  tr_target;
    wire         tr_taken;
    wire [1:0]   tr_kind;
    wire [38:1]  tr_ret_addr;
    wire [62:0]  tr_ckpt_ghist;
    wire [13:0]  tr_ckpt_phist;
    wire [3:0]   tr_ckpt_ras_ptr;
    wire [38:1]  tr_ckpt_ras_top;
    wire         reclaim;
    wire         reclaim_thread;

    // Back-end redirect head
    wire         be_valid;
    wire         be_thread;
    wire [4:0]   be_ftq_idx;
    wire [38:1]  be_target;
    wire         be_taken;
    wire [1:0]   be_kind;
    wire [38:1]  be_ret_addr;
    wire [62:0]  be_ckpt_ghist;
    wire [13:0]  be_ckpt_phist;
    wire [3:0]   be_ckpt_ras_ptr;
    wire [38:1]  be_ckpt_ras_top;
    wire         be_flushed;
    wire         be_accept;
    wire         be_flush;
    wire         second_valid;
    wire         second_flushed;
    wire         second_thread;
    wire [202:0] second_record;
    wire         second_accept;
    wire         second_flush;
    wire [1:0]   be_pending;
    wire         redir_flush;
    wire         redir_flush_thread;
    wire [4:0]   redir_flush_ftq_idx;

    // Update to tables and uBTB
    wire         hold;
    wire         wr_valid;
    wire         wr_bank;
    wire [6:0]   wr_en;
    wire [55:0]  wr_idx;
    wire [235:0] wr_data;
    wire         trn_next_thread;
    wire [16:1]  trn_next_pc;
    wire         trn_valid;
    wire         trn_thread;
    wire [16:1]  trn_pc;
    wire [1:0]   trn_br_valid;
    wire [7:0]   trn_br_offset;
    wire [1:0]   trn_br_taken;
    wire [23:0]  trn_br_tgt_lo;
    wire [3:0]   trn_br_tgt_hi;
    wire         trn_jmp_valid;
    wire [3:0]   trn_jmp_offset;
    wire [1:0]   trn_jmp_kind;
    wire [11:0]  trn_jmp_tgt_lo;
    wire [1:0]   trn_jmp_tgt_hi;
    wire [4:0]   trn_pft;
    wire         trn_carry;

    // F3 results
    wire [11:0]  f3_hit;
    wire [203:0] f3_raw;
    wire [47:0]  f3_idx;
    wire [71:0]  f3_tag;
    wire [7:0]   f3_base_idx;
    wire [31:0]  f3_base_word;
    wire         f3_send;
    wire         f3_ftq_thread;
    wire [4:0]   f3_ftq_idx;
    wire [38:1]  f3_ftq_pc;
    wire [38:1]  f3_ftq_next;
    wire         f3_ftq_hit;
    wire [1:0]   f3_ftq_br_valid;
    wire [7:0]   f3_ftq_br_offset;
    wire [1:0]   f3_ftq_br_taken;
    wire         f3_ftq_jmp_valid;
    wire [3:0]   f3_ftq_jmp_offset;
    wire [1:0]   f3_ftq_jmp_kind;
    wire         f3_ftq_redir_valid;
    wire [375:0] f3_ftq_meta;
    wire [62:0]  f3_ftq_ckpt_ghist;
    wire [13:0]  f3_ftq_ckpt_phist;
    wire [3:0]   f3_ftq_ckpt_ras_ptr;
    wire [38:1]  f3_ftq_ckpt_ras_top;

    bpu_nfp u_nfp (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .ready            (ready),
        .hold             (hold),
        .cfg_ubtb_en      (cfg_ctrl[0]),
        .cfg_ras_en       (cfg_ctrl[2]),
        .ic_credit        (ic_credit),
        .ftq_credit       (ftq_credit),
        .ic_valid         (ic_valid),
        .ic_thread        (ic_thread),
        .ic_ftq_idx       (ic_ftq_idx),
        .ic_addr          (ic_addr),
        .ic_flush         (ic_flush),
        .f0_valid         (f0_valid),
        .f0_thread        (f0_thread),
        .f0_epoch         (f0_epoch),
        .f0_pc            (f0_pc),
        .f0_ftq_idx       (f0_ftq_idx),
        .f0_hit           (f0_hit),
        .f0_br_valid      (f0_br_valid),
        .f0_br_offset     (f0_br_offset),
        .f0_br_fits       (f0_br_fits),
        .f0_br_taken      (f0_br_taken),
        .f0_br_target     (f0_br_target),
        .f0_jmp_valid     (f0_jmp_valid),
        .f0_jmp_offset    (f0_jmp_offset),
        .f0_jmp_kind      (f0_jmp_kind),
        .f0_jmp_target    (f0_jmp_target),
        .f0_jmp_fits      (f0_jmp_fits),
        .f0_ft            (f0_ft),
        .f0_next          (f0_next),
        .f0_ckpt_ras_top  (f0_ckpt_ras_top),
        .f0_live          (f0_live),
        .f0_taken         (f0_taken),
        .f0_path          (f0_path),
        .f0_push          (f0_push),
        .f0_pop           (f0_pop),
        .restore_pending  (restore_pending),
        .restore_valid    (restore_valid),
        .restore_thread   (restore_thread),
        .restore_ghist    (restore_ghist),
        .restore_phist    (restore_phist),
        .restore_taken    (restore_taken),
        .restore_path     (restore_path),
        .restore_ras_ptr  (restore_ras_ptr),
        .restore_ras_top  (restore_ras_top),
        .restore_kind     (restore_kind),
        .restore_ret_addr (restore_ret_addr),
        .epoch            (epoch),
        .kill             (kill),
        .tr_raise         (tr_raise),
        .tr_raise_thread  (tr_raise_thread),
        .tr_valid         (tr_valid),
        .tr_thread        (tr_thread),
        .tr_epoch         (tr_epoch),
        .tr_ftq_idx       (tr_ftq_idx),
        .tr_target        (tr_target),
        .tr_taken         (tr_taken),
        .tr_kind          (tr_kind),
        .tr_ret_addr      (tr_ret_addr),
        .tr_ckpt_ghist    (tr_ckpt_ghist),
        .tr_ckpt_phist    (tr_ckpt_phist),
        .tr_ckpt_ras_ptr  (tr_ckpt_ras_ptr),
        .tr_ckpt_ras_top  (tr_ckpt_ras_top),
        .reclaim          (reclaim),
        .reclaim_thread   (reclaim_thread),
        .be_valid         (be_valid),
        .be_thread        (be_thread),
        .be_ftq_idx       (be_ftq_idx),
        .be_target        (be_target),
        .be_taken         (be_taken),
        .be_kind          (be_kind),
        .be_ret_addr      (be_ret_addr),
        .be_ckpt_ghist    (be_ckpt_ghist),
        .be_ckpt_phist    (be_ckpt_phist),
        .be_ckpt_ras_ptr  (be_ckpt_ras_ptr),
        .be_ckpt_ras_top  (be_ckpt_ras_top),
        .be_flushed       (be_flushed),
        .be_accept        (be_accept),
        .be_flush         (be_flush),
        .second_valid     (second_valid),
        .second_thread    (second_thread),
        .second_record    (second_record),
        .second_flushed   (second_flushed),
        .second_accept    (second_accept),
        .second_flush     (second_flush),
        .be_pending       (be_pending),
        .trn_next_thread  (trn_next_thread),
        .trn_next_pc      (trn_next_pc),
        .trn_valid        (trn_valid),
        .trn_thread       (trn_thread),
        .trn_pc           (trn_pc),
        .trn_br_valid     (trn_br_valid),
        .trn_br_offset    (trn_br_offset),
        .trn_br_taken     (trn_br_taken),
        .trn_br_tgt_lo    (trn_br_tgt_lo),
        .trn_br_tgt_hi    (trn_br_tgt_hi),
        .trn_jmp_valid    (trn_jmp_valid),
        .trn_jmp_offset   (trn_jmp_offset),
        .trn_jmp_kind     (trn_jmp_kind),
        .trn_jmp_tgt_lo   (trn_jmp_tgt_lo),
        .trn_jmp_tgt_hi   (trn_jmp_tgt_hi),
        .trn_pft          (trn_pft),
        .trn_carry        (trn_carry)
    );

    bpu_hist u_hist (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .f0_thread      (f0_thread),
        .f0_live        (f0_live),
        .f0_taken       (f0_taken),
        .f0_path        (f0_path),
        .restore_valid  (restore_valid),
        .restore_thread (restore_thread),
        .restore_ghist  (restore_ghist),
        .restore_phist  (restore_phist),
        .restore_taken  (restore_taken),
        .restore_path   (restore_path),
        .f0_fold_idx    (f0_fold_idx),
        .f0_fold_tag12  (f0_fold_tag12),
        .f0_fold_tag11  (f0_fold_tag11),
        .f0_ckpt_ghist  (f0_ckpt_ghist),
        .f0_ckpt_phist  (f0_ckpt_phist)
    );

    bpu_ras u_ras (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .f0_thread        (f0_thread),
        .f0_push          (f0_push),
        .f0_pop           (f0_pop),
        .f0_ft            (f0_ft),
        .restore_pending  (restore_pending),
        .restore_valid    (restore_valid),
        .restore_thread   (restore_thread),
        .restore_ras_ptr  (restore_ras_ptr),
        .restore_ras_top  (restore_ras_top),
        .restore_kind     (restore_kind),
        .restore_ret_addr (restore_ret_addr),
        .f0_ckpt_ras_ptr  (f0_ckpt_ras_ptr),
        .f0_ckpt_ras_top  (f0_ckpt_ras_top)
    );

    bpu_redirect u_redirect (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .ready                 (ready),
        .be_redir_valid        (be_redir_valid),
        .be_redir_thread       (be_redir_thread),
        .be_redir_ftq_idx      (be_redir_ftq_idx),
        .be_redir_target       (be_redir_target),
        .be_redir_taken        (be_redir_taken),
        .be_redir_kind         (be_redir_kind),
        .be_redir_ret_addr     (be_redir_ret_addr),
        .be_redir_ckpt_ghist   (be_redir_ckpt_ghist),
        .be_redir_ckpt_phist   (be_redir_ckpt_phist),
        .be_redir_ckpt_ras_ptr (be_redir_ckpt_ras_ptr),
        .be_redir_ckpt_ras_top (be_redir_ckpt_ras_top),
        .be_redir_credit       (be_redir_credit),
        .be_valid              (be_valid),
        .be_flushed            (be_flushed),
        .be_thread             (be_thread),
        .be_ftq_idx            (be_ftq_idx),
        .be_target             (be_target),
        .be_taken              (be_taken),
        .be_kind               (be_kind),
        .be_ret_addr           (be_ret_addr),
        .be_ckpt_ghist         (be_ckpt_ghist),
        .be_ckpt_phist         (be_ckpt_phist),
        .be_ckpt_ras_ptr       (be_ckpt_ras_ptr),
        .be_ckpt_ras_top       (be_ckpt_ras_top),
        .be_accept             (be_accept),
        .be_flush              (be_flush),
        .second_valid          (second_valid),
        .second_flushed        (second_flushed),
        .second_thread         (second_thread),
        .second_record         (second_record),
        .second_accept         (second_accept),
        .second_flush          (second_flush),
        .be_pending            (be_pending),
        .flush                 (redir_flush),
        .flush_thread          (redir_flush_thread),
        .flush_ftq_idx         (redir_flush_ftq_idx)
    );

    bpu_tables u_tables (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .f0_valid      (f0_valid),
        .f0_thread     (f0_thread),
        .f0_pc         (f0_pc[24:1]),
        .f0_phist      (f0_ckpt_phist),
        .f0_fold_idx   (f0_fold_idx),
        .f0_fold_tag12 (f0_fold_tag12),
        .f0_fold_tag11 (f0_fold_tag11),
        .wr_valid      (wr_valid),
        .wr_bank       (wr_bank),
        .wr_en         (wr_en),
        .wr_idx        (wr_idx),
        .wr_data       (wr_data),
        .bist_sel      (bist_sel),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .f3_hit        (f3_hit),
        .f3_raw        (f3_raw),
        .f3_idx        (f3_idx),
        .f3_tag        (f3_tag),
        .f3_base_idx   (f3_base_idx),
        .f3_base_word  (f3_base_word),
        .bist_rdata34  (bist_rdata34),
        .bist_rdata32  (bist_rdata32)
    );

    bpu_select u_select (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .f0_valid            (f0_valid),
        .f0_thread           (f0_thread),
        .f0_epoch            (f0_epoch),
        .f0_pc               (f0_pc),
        .f0_ftq_idx          (f0_ftq_idx),
        .f0_hit              (f0_hit),
        .f0_br_valid         (f0_br_valid),
        .f0_br_offset        (f0_br_offset),
        .f0_br_fits          (f0_br_fits),
        .f0_br_taken         (f0_br_taken),
        .f0_br_target        (f0_br_target),
        .f0_jmp_valid        (f0_jmp_valid),
        .f0_jmp_offset       (f0_jmp_offset),
        .f0_jmp_kind         (f0_jmp_kind),
        .f0_jmp_target       (f0_jmp_target),
        .f0_jmp_fits         (f0_jmp_fits),
        .f0_ft               (f0_ft),
        .f0_next             (f0_next),
        .f0_ckpt_ghist       (f0_ckpt_ghist[62:0]),
        .f0_ckpt_phist       (f0_ckpt_phist[13:0]),
        .f0_ckpt_ras_ptr     (f0_ckpt_ras_ptr),
        .f0_ckpt_ras_top     (f0_ckpt_ras_top),
        .epoch               (epoch),
        .kill                (kill),
        .cfg_override_en     (cfg_ctrl[1]),
        .f3_hit              (f3_hit),
        .f3_raw              (f3_raw),
        .f3_idx              (f3_idx),
        .f3_tag              (f3_tag),
        .f3_base_idx         (f3_base_idx),
        .f3_base_word        (f3_base_word),
        .tr_raise            (tr_raise),
        .tr_raise_thread     (tr_raise_thread),
        .tr_valid            (tr_valid),
        .tr_thread           (tr_thread),
        .tr_epoch            (tr_epoch),
        .tr_ftq_idx          (tr_ftq_idx),
        .tr_target           (tr_target),
        .tr_taken            (tr_taken),
        .tr_kind             (tr_kind),
        .tr_ret_addr         (tr_ret_addr),
        .tr_ckpt_ghist       (tr_ckpt_ghist),
        .tr_ckpt_phist       (tr_ckpt_phist),
        .tr_ckpt_ras_ptr     (tr_ckpt_ras_ptr),
        .tr_ckpt_ras_top     (tr_ckpt_ras_top),
        .reclaim             (reclaim),
        .reclaim_thread      (reclaim_thread),
        .f3_send             (f3_send),
        .f3_ftq_thread       (f3_ftq_thread),
        .f3_ftq_idx          (f3_ftq_idx),
        .f3_ftq_pc           (f3_ftq_pc),
        .f3_ftq_next         (f3_ftq_next),
        .f3_ftq_hit          (f3_ftq_hit),
        .f3_ftq_br_valid     (f3_ftq_br_valid),
        .f3_ftq_br_offset    (f3_ftq_br_offset),
        .f3_ftq_br_taken     (f3_ftq_br_taken),
        .f3_ftq_jmp_valid    (f3_ftq_jmp_valid),
        .f3_ftq_jmp_offset   (f3_ftq_jmp_offset),
        .f3_ftq_jmp_kind     (f3_ftq_jmp_kind),
        .f3_ftq_redir_valid  (f3_ftq_redir_valid),
        .f3_ftq_meta         (f3_ftq_meta),
        .f3_ftq_ckpt_ghist   (f3_ftq_ckpt_ghist),
        .f3_ftq_ckpt_phist   (f3_ftq_ckpt_phist),
        .f3_ftq_ckpt_ras_ptr (f3_ftq_ckpt_ras_ptr),
        .f3_ftq_ckpt_ras_top (f3_ftq_ckpt_ras_top)
    );

    bpu_ftq_link u_ftq_link (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .f3_send             (f3_send),
        .f3_ftq_thread       (f3_ftq_thread),
        .f3_ftq_idx          (f3_ftq_idx),
        .f3_ftq_pc           (f3_ftq_pc),
        .f3_ftq_next         (f3_ftq_next),
        .f3_ftq_hit          (f3_ftq_hit),
        .f3_ftq_br_valid     (f3_ftq_br_valid),
        .f3_ftq_br_offset    (f3_ftq_br_offset),
        .f3_ftq_br_taken     (f3_ftq_br_taken),
        .f3_ftq_jmp_valid    (f3_ftq_jmp_valid),
        .f3_ftq_jmp_offset   (f3_ftq_jmp_offset),
        .f3_ftq_jmp_kind     (f3_ftq_jmp_kind),
        .f3_ftq_redir_valid  (f3_ftq_redir_valid),
        .f3_ftq_meta         (f3_ftq_meta),
        .f3_ftq_ckpt_ghist   (f3_ftq_ckpt_ghist),
        .f3_ftq_ckpt_phist   (f3_ftq_ckpt_phist),
        .f3_ftq_ckpt_ras_ptr (f3_ftq_ckpt_ras_ptr),
        .f3_ftq_ckpt_ras_top (f3_ftq_ckpt_ras_top),
        .be_flush            (redir_flush),
        .be_thread           (redir_flush_thread),
        .be_ftq_idx          (redir_flush_ftq_idx),
        .ftq_valid           (ftq_valid),
        .ftq_thread          (ftq_thread),
        .ftq_idx             (ftq_idx),
        .ftq_pc              (ftq_pc),
        .ftq_next            (ftq_next),
        .ftq_hit             (ftq_hit),
        .ftq_br_valid        (ftq_br_valid),
        .ftq_br_offset       (ftq_br_offset),
        .ftq_br_taken        (ftq_br_taken),
        .ftq_jmp_valid       (ftq_jmp_valid),
        .ftq_jmp_offset      (ftq_jmp_offset),
        .ftq_jmp_kind        (ftq_jmp_kind),
        .ftq_redir_valid     (ftq_redir_valid),
        .ftq_meta            (ftq_meta),
        .ftq_ckpt_ghist      (ftq_ckpt_ghist),
        .ftq_ckpt_phist      (ftq_ckpt_phist),
        .ftq_ckpt_ras_ptr    (ftq_ckpt_ras_ptr),
        .ftq_ckpt_ras_top    (ftq_ckpt_ras_top),
        .ftq_flush_valid     (ftq_flush_valid),
        .ftq_flush_thread    (ftq_flush_thread),
        .ftq_flush_idx       (ftq_flush_idx)
    );

    bpu_update u_update (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .upd_valid      (upd_valid),
        .upd_thread     (upd_thread),
        .upd_pc         (upd_pc),
        .upd_ft         (upd_ft),
        .upd_br_valid   (upd_br_valid),
        .upd_br_offset  (upd_br_offset),
        .upd_br_taken   (upd_br_taken),
        .upd_br_target  (upd_br_target),
        .upd_jmp_valid  (upd_jmp_valid),
        .upd_jmp_offset (upd_jmp_offset),
        .upd_jmp_kind   (upd_jmp_kind),
        .upd_jmp_target (upd_jmp_target),
        .upd_meta       (upd_meta),
        .upd_credit     (upd_credit),
        .ready          (ready),
        .cfg_hold       (cfg_hold),
        .cfg_alloc_off  (cfg_ctrl[3]),
        .f0_valid       (f0_valid),
        .f0_bank        (f0_pc[5]),
        .wr_valid       (wr_valid),
        .wr_bank        (wr_bank),
        .wr_en          (wr_en),
        .wr_idx         (wr_idx),
        .wr_data        (wr_data),
        .hold           (hold),
        .trn_next_thread (trn_next_thread),
        .trn_next_pc    (trn_next_pc),
        .trn_valid      (trn_valid),
        .trn_thread     (trn_thread),
        .trn_pc         (trn_pc),
        .trn_br_valid   (trn_br_valid),
        .trn_br_offset  (trn_br_offset),
        .trn_br_taken   (trn_br_taken),
        .trn_br_tgt_lo  (trn_br_tgt_lo),
        .trn_br_tgt_hi  (trn_br_tgt_hi),
        .trn_jmp_valid  (trn_jmp_valid),
        .trn_jmp_offset (trn_jmp_offset),
        .trn_jmp_kind   (trn_jmp_kind),
        .trn_jmp_tgt_lo (trn_jmp_tgt_lo),
        .trn_jmp_tgt_hi (trn_jmp_tgt_hi),
        .trn_pft        (trn_pft),
        .trn_carry      (trn_carry)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

endmodule
