// Next-fetch predictor: uBTB, next address, thread and redirect select
//
// The ic_ register holds the block at F0. We compare its address with every
// uBTB entry, and each entry has already worked out which slot it would take,
// so after the one-hot select only AND-OR muxes remain: the upper address bits
// come from copies of the PC formed beside the compare. The block for the next
// F0 is then chosen from the waiting table redirects, the back-end redirects,
// the fresh table redirect and an ordinary block of each eligible thread.
module bpu_nfp #(
    parameter UBTB_ENTRIES = 26
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          ready,
    input          hold,
    input          cfg_ubtb_en,
    input          cfg_ras_en,

    input  [1:0]   ic_credit,
    input  [1:0]   ftq_credit,
    output         ic_valid,
    output         ic_thread,
    output [4:0]   ic_ftq_idx,
    output [38:1]  ic_addr,
    output         ic_flush,

    output         f0_valid,
    output         f0_thread,
    output [1:0]   f0_epoch,
    output [38:1]  f0_pc,
    output [4:0]   f0_ftq_idx,
    output         f0_hit,
    output [1:0]   f0_br_valid,
    output [7:0]   f0_br_offset,
    output [1:0]   f0_br_fits,
    output [1:0]   f0_br_taken,
    output [75:0]  f0_br_target,
    output         f0_jmp_valid,
    output [3:0]   f0_jmp_offset,
    output [1:0]   f0_jmp_kind,
    output [38:1]  f0_jmp_target,
    output         f0_jmp_fits,
    output [38:1]  f0_ft,
    output [38:1]  f0_next,
    input  [38:1]  f0_ckpt_ras_top,

    output         f0_live,
    output         f0_taken,
    output [1:0]   f0_path,
    output         f0_push,
    output         f0_pop,

    output [1:0]   restore_pending,
    output         restore_valid,
    output         restore_thread,
    output [62:0]  restore_ghist,
    output [13:0]  restore_phist,
    output         restore_taken,
    output [1:0]   restore_path,
    output [3:0]   restore_ras_ptr,
    output [38:1]  restore_ras_top,
    output [1:0]   restore_kind,
    output [38:1]  restore_ret_addr,

    output [3:0]   epoch,
    output [1:0]   kill,

    input          tr_raise,
    input          tr_raise_thread,
    input          tr_valid,
    input          tr_thread,
    input  [1:0]   tr_epoch,
    input  [4:0]   tr_ftq_idx,
    input  [38:1]  tr_target,
    input          tr_taken,
    input  [1:0]   tr_kind,
    input  [38:1]  tr_ret_addr,
    input  [62:0]  tr_ckpt_ghist,
    input  [13:0]  tr_ckpt_phist,
    input  [3:0]   tr_ckpt_ras_ptr,
    input  [38:1]  tr_ckpt_ras_top,
    input          reclaim,
    input          reclaim_thread,

    input          be_valid,
    input          be_thread,
    input  [4:0]   be_ftq_idx,
    input  [38:1]  be_target,
    input          be_taken,
    input  [1:0]   be_kind,
    input  [38:1]  be_ret_addr,
    input  [62:0]  be_ckpt_ghist,
    input  [13:0]  be_ckpt_phist,
    input  [3:0]   be_ckpt_ras_ptr,
    input  [38:1]  be_ckpt_ras_top,
    input          be_flushed,
    output         be_accept,
    output         be_flush,
    input          second_valid,
    input          second_thread,
    input  [202:0] second_record,
    input          second_flushed,
    output         second_accept,
    output         second_flush,
    input  [1:0]   be_pending,

    input          trn_next_thread,
    input  [16:1]  trn_next_pc,
    input          trn_valid,
    input          trn_thread,
    input  [16:1]  trn_pc,
    input  [1:0]   trn_br_valid,
    input  [7:0]   trn_br_offset,
    input  [1:0]   trn_br_taken,
    input  [23:0]  trn_br_tgt_lo,
    input  [3:0]   trn_br_tgt_hi,
    input          trn_jmp_valid,
    input  [3:0]   trn_jmp_offset,
    input  [1:0]   trn_jmp_kind,
    input  [11:0]  trn_jmp_tgt_lo,
    input  [1:0]   trn_jmp_tgt_hi,
    input  [4:0]   trn_pft,
    input          trn_carry
);

    localparam ENTRY_BITS = 87;
    localparam LOOKUP_BITS = 88;
    localparam TRAIN_BITS = 14;
    localparam RECORD_BITS = 203;
    localparam POINTER_BITS = 5;
    localparam [POINTER_BITS-1:0] LAST_ENTRY = UBTB_ENTRIES - 1;

    integer lookup_entry;
    integer train_entry;
    integer t;
    genvar e;
    genvar th;

    // F0 block
    reg         ic_valid_q;
    reg         ic_thread_q;
    reg  [4:0]  ic_ftq_idx_q;
    reg  [38:1] ic_addr_q;
    reg         ic_flush_q;
    reg  [1:0]  f0_epoch_q;

    // Per-thread state, thread t in slice t
    reg  [1:0]  active_q;
    reg  [3:0]  epoch_q;
    reg  [75:0] pc_q;
    reg  [9:0]  next_idx_q;
    reg  [7:0]  ic_count_q;
    reg  [9:0]  ftq_count_q;
    reg         last_thread_q;
    reg  [1:0]  ic_credit_q;
    reg  [1:0]  ftq_credit_q;
    reg  [1:0]  credit_one_q;
    reg  [1:0]  credit_three_q;

    // Waiting table redirects. We keep one per thread because a second can
    // arrive while the first waits for credits or for the tables to be ready.
    reg  [1:0]               waiting_valid_q;
    reg  [2*RECORD_BITS-1:0] waiting_record_q;

    // uBTB side
    reg  [POINTER_BITS-1:0]            victim_q;
    wire [UBTB_ENTRIES*LOOKUP_BITS-1:0] lookup_words;
    wire [UBTB_ENTRIES*TRAIN_BITS-1:0]  train_words;
    wire [UBTB_ENTRIES-1:0]             match;
    wire [UBTB_ENTRIES-1:0]             next_train_match;
    reg  [UBTB_ENTRIES-1:0]             train_match_q;
    wire [UBTB_ENTRIES-1:0]             invalid;
    wire [UBTB_ENTRIES-1:0]             victim_onehot;
    wire [UBTB_ENTRIES-1:0]             write;
    wire [ENTRY_BITS-1:0]               write_data;

    // PC copies formed beside the compare
    wire [38:13] pc_up;
    wire [38:13] pc_down;
    wire [38:6]  pc_carry;
    wire [38:5]  pc_boundary;

    assign pc_up = ic_addr_q[38:13] + 26'd1;
    assign pc_down = ic_addr_q[38:13] - 26'd1;
    assign pc_carry = ic_addr_q[38:6] + 33'd1;
    assign pc_boundary = ic_addr_q[38:5] + 34'd1;

    // uBTB entries
    generate
        for (e = 0; e < UBTB_ENTRIES; e = e + 1) begin : entry
            localparam [POINTER_BITS-1:0] INDEX = e;

            reg  [ENTRY_BITS-1:0] data_q;
            wire                  gated_clk;

            // Every row opens on a training cycle and the row's own write
            // chooses new data or hold at D, so that the tag compare and
            // victim choice are timed at the row's edge, not the gate's.
            bpu_clock_gate u_gate (
                .clk     (clk),
                .en      (trn_valid | ~rst_n),
                .test_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    data_q <= {ENTRY_BITS{1'b0}};
                end else if (write[e]) begin
                    data_q <= write_data;
                end
            end

            // Fields
            wire        valid = data_q[86];
            wire        thread = data_q[85];
            wire [15:0] tag = data_q[84:69];
            wire        branch0_valid = data_q[68];
            wire        branch0_sign = data_q[63];
            wire [11:0] branch0_lo = data_q[61:50];
            wire [1:0]  branch0_hi = data_q[49:48];
            wire        branch1_valid = data_q[47];
            wire        branch1_sign = data_q[42];
            wire [11:0] branch1_lo = data_q[40:29];
            wire [1:0]  branch1_hi = data_q[28:27];
            wire        jump_valid = data_q[26];
            wire [1:0]  jump_kind = data_q[21:20];
            wire [11:0] jump_lo = data_q[19:8];
            wire [1:0]  jump_hi = data_q[7:6];
            wire [4:0]  pft = data_q[5:1];
            wire        carry = data_q[0];

            // Slot choice, from the entry alone
            wire take0 = branch0_valid & (branch0_hi != 2'd3) & ~branch0_sign;
            wire take1 = branch1_valid & (branch1_hi != 2'd3) & ~branch1_sign;
            wire is_call = jump_kind == 2'd1;
            wire is_return = jump_kind == 2'd2;
            wire take_jump = jump_valid & ((jump_hi != 2'd3) | (is_return & cfg_ras_en));
            wire choose0 = take0;
            wire choose1 = ~take0 & take1;
            wire choose_jump = ~take0 & ~take1 & take_jump;
            wire fall_through = ~take0 & ~take1 & ~take_jump;
            wire from_stack = choose_jump & is_return & cfg_ras_en;
            wire use_target = choose0 | choose1 | (choose_jump & ~from_stack);

            wire [1:0]  target_hi = choose0 ? branch0_hi : (choose1 ? branch1_hi : jump_hi);
            wire [11:0] target_lo = choose0 ? branch0_lo : (choose1 ? branch1_lo : jump_lo);

            // Next-address codes
            wire code_same = (use_target & (target_hi == 2'd0)) | (fall_through & ~carry);
            wire code_up = use_target & (target_hi == 2'd1);
            wire code_down = use_target & (target_hi == 2'd2);
            wire code_ft = fall_through & ~carry;
            wire code_ft_carry = fall_through & carry;
            wire [12:1] low_bits = use_target ? target_lo : {7'd0, pft & {5{fall_through}}};

            assign lookup_words[e*LOOKUP_BITS +: LOOKUP_BITS] = {code_same, code_up, code_down, code_ft, code_ft_carry, from_stack,
                                                                 ~fall_through, choose_jump & is_call, choose_jump & is_return, low_bits,
                                                                 data_q[68:63], data_q[61:48], data_q[47:42], data_q[40:27], data_q[26:0]};
            assign train_words[e*TRAIN_BITS +: TRAIN_BITS] = {data_q[68:62], data_q[47:41]};

            // Compares
            assign match[e] = valid & cfg_ubtb_en & (thread == ic_thread_q) & (tag == ic_addr_q[16:1]);
            assign next_train_match[e] = valid & (thread == trn_next_thread) & (tag == trn_next_pc);
            assign invalid[e] = ~valid;
            assign victim_onehot[e] = victim_q == INDEX;
        end
    endgenerate

    // One-hot select of the hit entry
    reg [LOOKUP_BITS-1:0] lookup;
    always @(*) begin
        lookup = {LOOKUP_BITS{1'b0}};
        for (lookup_entry = 0; lookup_entry < UBTB_ENTRIES; lookup_entry = lookup_entry + 1) begin
            lookup = lookup | ({LOOKUP_BITS{match[lookup_entry]}} & lookup_words[lookup_entry*LOOKUP_BITS +: LOOKUP_BITS]);
        end
    end

    wire        hit = |match;
    wire        miss = ~hit;
    wire        hit_same = lookup[87];
    wire        hit_up = lookup[86];
    wire        hit_down = lookup[85];
    wire        hit_ft = lookup[84];
    wire        hit_ft_carry = lookup[83];
    wire        hit_stack = lookup[82];
    wire        hit_taken = lookup[81];
    wire        hit_call = lookup[80];
    wire        hit_return = lookup[79];
    wire [12:1] hit_low = lookup[78:67];

    // Slots of the hit entry, counters reduced to their sign
    wire        hit_branch0_valid = lookup[66];
    wire [3:0]  hit_branch0_offset = lookup[65:62];
    wire        hit_branch0_sign = lookup[61];
    wire [11:0] hit_branch0_lo = lookup[60:49];
    wire [1:0]  hit_branch0_hi = lookup[48:47];
    wire        hit_branch1_valid = lookup[46];
    wire [3:0]  hit_branch1_offset = lookup[45:42];
    wire        hit_branch1_sign = lookup[41];
    wire [11:0] hit_branch1_lo = lookup[40:29];
    wire [1:0]  hit_branch1_hi = lookup[28:27];
    wire        hit_jump_valid = lookup[26];
    wire [3:0]  hit_jump_offset = lookup[25:22];
    wire [1:0]  hit_jump_kind = lookup[21:20];
    wire [11:0] hit_jump_lo = lookup[19:8];
    wire [1:0]  hit_jump_hi = lookup[7:6];
    wire [4:0]  hit_pft = lookup[5:1];
    wire        hit_carry = lookup[0];

    // Next address
    wire [38:1] next_addr;

    assign next_addr[38:13] = ({26{hit_same}} & ic_addr_q[38:13])
                            | ({26{hit_up}} & pc_up)
                            | ({26{hit_down}} & pc_down)
                            | ({26{hit_ft_carry}} & pc_carry[38:13])
                            | ({26{hit_stack}} & f0_ckpt_ras_top[38:13])
                            | ({26{miss}} & pc_boundary[38:13]);
    assign next_addr[12:6] = hit_low[12:6]
                           | ({7{hit_ft}} & ic_addr_q[12:6])
                           | ({7{hit_ft_carry}} & pc_carry[12:6])
                           | ({7{hit_stack}} & f0_ckpt_ras_top[12:6])
                           | ({7{miss}} & pc_boundary[12:6]);
    assign next_addr[5:1] = hit_low[5:1]
                          | ({5{hit_stack}} & f0_ckpt_ras_top[5:1])
                          | ({5{miss}} & {pc_boundary[5], 4'd0});

    // Targets for the later stages
    function [38:13] upper_bits;
        input [1:0]  hi;
        input [38:13] same;
        input [38:13] up;
        input [38:13] down;
        begin
            upper_bits = ({26{hi == 2'd0}} & same) | ({26{hi == 2'd1}} & up) | ({26{hi == 2'd2}} & down);
        end
    endfunction

    wire jump_from_stack = (hit_jump_kind == 2'd2) & cfg_ras_en;

    assign f0_hit = hit;
    assign f0_br_valid = {hit_branch1_valid, hit_branch0_valid};
    assign f0_br_offset = {hit_branch1_offset, hit_branch0_offset};
    assign f0_br_fits = {hit_branch1_hi != 2'd3, hit_branch0_hi != 2'd3};
    assign f0_br_taken = {hit_branch1_valid & ~hit_branch1_sign, hit_branch0_valid & ~hit_branch0_sign};
    assign f0_br_target[37:0] = {upper_bits(hit_branch0_hi, ic_addr_q[38:13], pc_up, pc_down), hit_branch0_lo};
    assign f0_br_target[75:38] = {upper_bits(hit_branch1_hi, ic_addr_q[38:13], pc_up, pc_down), hit_branch1_lo};
    assign f0_jmp_valid = hit_jump_valid;
    assign f0_jmp_offset = hit_jump_offset;
    assign f0_jmp_kind = hit_jump_kind;
    assign f0_jmp_fits = (hit_jump_hi != 2'd3) | jump_from_stack;
    assign f0_jmp_target = jump_from_stack ? f0_ckpt_ras_top : {upper_bits(hit_jump_hi, ic_addr_q[38:13], pc_up, pc_down), hit_jump_lo};
    assign f0_ft = hit ? {(hit_carry ? pc_carry : ic_addr_q[38:6]), hit_pft} : {pc_boundary, 4'd0};
    assign f0_next = next_addr;

    // Redirect priority
    wire [RECORD_BITS-1:0] tr_record = {tr_ftq_idx, tr_target, tr_taken, tr_kind, tr_ret_addr, tr_ckpt_ghist, tr_ckpt_phist, tr_ckpt_ras_ptr, tr_ckpt_ras_top};
    wire [RECORD_BITS-1:0] be_record = {be_ftq_idx, be_target, be_taken, be_kind, be_ret_addr, be_ckpt_ghist, be_ckpt_phist, be_ckpt_ras_ptr, be_ckpt_ras_top};

    // A back-end redirect of a thread, queued in either entry, cancels that
    // thread's table redirects at once: the waiting one is dropped and a fresh
    // one is not kept. A waiting table redirect therefore goes first only
    // against the other thread's back-end redirect. The second queue entry is
    // offered only when its thread differs from the head's, and goes when the
    // head cannot.
    wire       tr_live = tr_valid & (tr_epoch == epoch_q[2*tr_thread +: 2]) & ~be_pending[tr_thread];
    wire [1:0] waiting_go = waiting_valid_q & ~be_pending & credit_one_q & {2{ready}};
    // A back-end redirect whose thread holds no ftq_ credit but has a block
    // younger than the redirected one gives its flush first, without its
    // target: the queue frees a block younger than a redirected one only on
    // that redirect's flush, so the target could otherwise wait for good.
    // The flush takes the redirect's turn and squashes the thread's blocks
    // in flight, and the redirect stays queued, marked as flushed. Its target
    // goes, with no second flush, once the thread holds credits again.
    wire [1:0] flush_first_ok;
    assign flush_first_ok[0] = active_q[0] & (ftq_count_q[4:0] == 5'd0);
    assign flush_first_ok[1] = active_q[1] & (ftq_count_q[9:5] == 5'd0);
    wire [4:0] be_next_idx = be_thread ? next_idx_q[9:5] : next_idx_q[4:0];
    wire [4:0] second_next_idx = second_thread ? next_idx_q[9:5] : next_idx_q[4:0];
    wire       be_flush_first = flush_first_ok[be_thread] & ~be_flushed & (be_next_idx != be_ftq_idx + 5'd1);
    wire       second_flush_first = flush_first_ok[second_thread] & ~second_flushed
                                  & (second_next_idx != second_record[202:198] + 5'd1);
    wire       be_go = be_valid & (credit_one_q[be_thread] | be_flush_first) & ready;
    wire       second_go = second_valid & (credit_one_q[second_thread] | second_flush_first) & ready;
    wire       tr_go = tr_live & credit_one_q[tr_thread] & ready;
    wire       select_waiting0 = waiting_go[0];
    wire       select_waiting1 = waiting_go[1] & ~waiting_go[0];
    wire       select_be = be_go & ~(|waiting_go);
    wire       select_second = second_go & ~(|waiting_go) & ~be_go;
    wire       select_tr = tr_go & ~(|waiting_go) & ~be_go & ~second_go;
    wire       select_back = select_be | select_second;
    wire       back_thread = select_second ? second_thread : be_thread;
    wire       redirect = (|waiting_go) | be_go | second_go | tr_go;
    wire       redirect_thread = select_waiting1 | (select_be & be_thread) | (select_second & second_thread) | (select_tr & tr_thread);
    wire       store_tr = tr_live & ~select_tr;
    // A redirect that gives only its flush this cycle starts no block
    wire       flush_first = (select_be & be_flush_first) | (select_second & second_flush_first);
    wire       target = redirect & ~flush_first;

    wire [RECORD_BITS-1:0] redirect_record = ({RECORD_BITS{select_waiting0}} & waiting_record_q[RECORD_BITS-1:0])
                                           | ({RECORD_BITS{select_waiting1}} & waiting_record_q[2*RECORD_BITS-1:RECORD_BITS])
                                           | ({RECORD_BITS{select_be}} & be_record)
                                           | ({RECORD_BITS{select_second}} & second_record)
                                           | ({RECORD_BITS{select_tr}} & tr_record);
    wire [4:0]  redirect_idx = redirect_record[202:198];
    wire [38:1] redirect_target = redirect_record[197:160];

    assign kill = {redirect & redirect_thread, redirect & ~redirect_thread};
    assign be_accept = select_be & ~be_flush_first;
    assign be_flush = select_be & be_flush_first;
    assign second_accept = select_second & ~second_flush_first;
    assign second_flush = select_second & second_flush_first;

    // Liveness of the F0 block
    wire live = ic_valid_q & (f0_epoch_q == epoch_q[2*ic_thread_q +: 2]) & ~kill[ic_thread_q];

    // Ordinary blocks
    wire [1:0] busy;
    wire [1:0] eligible;
    wire [1:0] ordinary;
    wire [1:0] from_register;

    assign busy[0] = (tr_raise & ~tr_raise_thread) | (tr_valid & ~tr_thread) | waiting_valid_q[0] | be_pending[0];
    assign busy[1] = (tr_raise & tr_raise_thread) | (tr_valid & tr_thread) | waiting_valid_q[1] | be_pending[1];
    assign eligible = active_q & credit_three_q & ~busy & {2{ready & ~hold}};
    assign ordinary[0] = ~redirect & eligible[0] & (~eligible[1] | last_thread_q);
    assign ordinary[1] = ~redirect & eligible[1] & (~eligible[0] | ~last_thread_q);
    assign from_register[0] = ordinary[0] & ~(live & ~ic_thread_q);
    assign from_register[1] = ordinary[1] & ~(live & ic_thread_q);

    wire from_loop = ordinary[ic_thread_q] & live;

    // Next F0 block, the loop's address entering last
    wire        chosen = target | (|ordinary);
    wire        chosen_thread = redirect ? redirect_thread : ordinary[1];
    wire [4:0]  chosen_idx = redirect ? redirect_idx + 5'd1 : next_idx_q[5*chosen_thread +: 5];
    wire [1:0]  chosen_epoch = epoch_q[2*chosen_thread +: 2] + {1'b0, select_back};
    wire [38:1] chosen_addr = redirect_target
                            | ({38{from_register[0]}} & pc_q[37:0])
                            | ({38{from_register[1]}} & pc_q[75:38])
                            | ({38{from_loop}} & next_addr);

    always @(posedge clk) begin
        if (!rst_n) begin
            ic_valid_q <= 1'b0;
            ic_thread_q <= 1'b0;
            ic_ftq_idx_q <= 5'd0;
            ic_addr_q <= 38'd0;
            ic_flush_q <= 1'b0;
            f0_epoch_q <= 2'd0;
        end else begin
            ic_valid_q <= chosen;
            ic_thread_q <= chosen_thread;
            ic_ftq_idx_q <= chosen_idx;
            ic_addr_q <= chosen_addr;
            ic_flush_q <= target;
            f0_epoch_q <= chosen_epoch;
        end
    end

    // Credit counts and flags. Each flag, one or three credits on both
    // links, is formed beside the count from both outcomes of the thread
    // choice, so the redirect and thread choice start from registers.
    wire [1:0] take;
    wire [7:0] ic_count_taken;
    wire [7:0] ic_count_kept;
    wire [9:0] ftq_count_taken;
    wire [9:0] ftq_count_kept;
    wire [1:0] credit_one_taken;
    wire [1:0] credit_one_kept;
    wire [1:0] credit_three_taken;
    wire [1:0] credit_three_kept;

    generate
        for (th = 0; th < 2; th = th + 1) begin : thread_credit
            localparam [0:0] THREAD = th;

            wire reclaimed = reclaim & (reclaim_thread == THREAD);

            assign take[th] = chosen & (chosen_thread == THREAD);
            assign ic_count_taken[4*th +: 4] = ic_count_next(ic_count_q[4*th +: 4], 1'b1, ic_credit_q[th]);
            assign ic_count_kept[4*th +: 4] = ic_count_next(ic_count_q[4*th +: 4], 1'b0, ic_credit_q[th]);
            assign ftq_count_taken[5*th +: 5] = ftq_count_next(ftq_count_q[5*th +: 5], 1'b1, ftq_credit_q[th], reclaimed);
            assign ftq_count_kept[5*th +: 5] = ftq_count_next(ftq_count_q[5*th +: 5], 1'b0, ftq_credit_q[th], reclaimed);
            assign credit_one_taken[th] = (ic_count_taken[4*th +: 4] != 4'd0) & (ftq_count_taken[5*th +: 5] != 5'd0);
            assign credit_one_kept[th] = (ic_count_kept[4*th +: 4] != 4'd0) & (ftq_count_kept[5*th +: 5] != 5'd0);
            assign credit_three_taken[th] = (ic_count_taken[4*th +: 4] >= 4'd3) & (ftq_count_taken[5*th +: 5] >= 5'd3);
            assign credit_three_kept[th] = (ic_count_kept[4*th +: 4] >= 4'd3) & (ftq_count_kept[5*th +: 5] >= 5'd3);
        end
    endgenerate

    // Thread state
    always @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 2'b00;
            epoch_q <= 4'd0;
            pc_q <= 76'd0;
            next_idx_q <= 10'd0;
            ic_count_q <= 8'd0;
            ftq_count_q <= 10'd0;
            last_thread_q <= 1'b0;
            ic_credit_q <= 2'b00;
            ftq_credit_q <= 2'b00;
            credit_one_q <= 2'b00;
            credit_three_q <= 2'b00;
        end else begin
            ic_credit_q <= ic_credit;
            ftq_credit_q <= ftq_credit;
            if (|ordinary) begin
                last_thread_q <= ordinary[1];
            end
            for (t = 0; t < 2; t = t + 1) begin
                if (select_back && (back_thread == t[0])) begin
                    active_q[t] <= 1'b1;
                end
                if ((select_back && (back_thread == t[0])) || (tr_raise && (tr_raise_thread == t[0]))) begin
                    epoch_q[2*t +: 2] <= epoch_q[2*t +: 2] + 2'd1;
                end
                if (live && (ic_thread_q == t[0])) begin
                    pc_q[38*t +: 38] <= next_addr;
                end
                if (chosen && (chosen_thread == t[0])) begin
                    next_idx_q[5*t +: 5] <= chosen_idx + 5'd1;
                end
                if (take[t]) begin
                    ic_count_q[4*t +: 4] <= ic_count_taken[4*t +: 4];
                    ftq_count_q[5*t +: 5] <= ftq_count_taken[5*t +: 5];
                    credit_one_q[t] <= credit_one_taken[t];
                    credit_three_q[t] <= credit_three_taken[t];
                end else begin
                    ic_count_q[4*t +: 4] <= ic_count_kept[4*t +: 4];
                    ftq_count_q[5*t +: 5] <= ftq_count_kept[5*t +: 5];
                    credit_one_q[t] <= credit_one_kept[t];
                    credit_three_q[t] <= credit_three_kept[t];
                end
            end
        end
    end

    // Waiting table redirects
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting_valid_q <= 2'b00;
            waiting_record_q <= {2*RECORD_BITS{1'b0}};
        end else begin
            if (select_waiting0 || be_pending[0]) begin
                waiting_valid_q[0] <= 1'b0;
            end
            if (select_waiting1 || be_pending[1]) begin
                waiting_valid_q[1] <= 1'b0;
            end
            // Written out per thread, since the slang reader in Yosys sizes a
            // part select scaled by the thread bit too narrow.
            if (store_tr && !tr_thread) begin
                waiting_valid_q[0] <= 1'b1;
                waiting_record_q[RECORD_BITS-1:0] <= tr_record;
            end
            if (store_tr && tr_thread) begin
                waiting_valid_q[1] <= 1'b1;
                waiting_record_q[2*RECORD_BITS-1:RECORD_BITS] <= tr_record;
            end
        end
    end

    // Speculative update and restore of history and return stacks
    assign f0_live = live;
    assign f0_taken = hit_taken;
    assign f0_path = next_addr[2:1] ^ next_addr[6:5];
    assign f0_push = live & hit_call;
    assign f0_pop = live & hit_return;

    // A thread may restore this cycle: any of its redirects is waiting,
    // whether or not credits let it go
    assign restore_pending[0] = waiting_valid_q[0] | be_pending[0] | (tr_valid & ~tr_thread);
    assign restore_pending[1] = waiting_valid_q[1] | be_pending[1] | (tr_valid & tr_thread);

    assign restore_valid = target;
    assign restore_thread = redirect_thread;
    assign restore_taken = redirect_record[159];
    assign restore_kind = redirect_record[158:157];
    assign restore_ret_addr = redirect_record[156:119];
    assign restore_ghist = redirect_record[118:56];
    assign restore_phist = redirect_record[55:42];
    assign restore_ras_ptr = redirect_record[41:38];
    assign restore_ras_top = redirect_record[37:0];
    assign restore_path = redirect_target[2:1] ^ redirect_target[6:5];

    // Outputs of the F0 block
    assign ic_valid = ic_valid_q;
    assign ic_thread = ic_thread_q;
    assign ic_ftq_idx = ic_ftq_idx_q;
    assign ic_addr = ic_addr_q;
    assign ic_flush = ic_flush_q;
    assign f0_valid = ic_valid_q;
    assign f0_thread = ic_thread_q;
    assign f0_epoch = f0_epoch_q;
    assign f0_pc = ic_addr_q;
    assign f0_ftq_idx = ic_ftq_idx_q;
    assign epoch = epoch_q;

    // uBTB training. The compare with the next training record is made a
    // cycle early, from the update's input register. A row written in that
    // cycle holds the current record, so its match comes from comparing the
    // two records instead.
    wire same_record = (trn_next_thread == trn_thread) & (trn_next_pc == trn_pc);

    always @(posedge clk) begin
        if (!rst_n) begin
            train_match_q <= {UBTB_ENTRIES{1'b0}};
        end else begin
            train_match_q <= (write & {UBTB_ENTRIES{same_record}}) | (~write & next_train_match);
        end
    end

    reg [TRAIN_BITS-1:0]   train_old;

    always @(*) begin
        train_old = {TRAIN_BITS{1'b0}};
        for (train_entry = 0; train_entry < UBTB_ENTRIES; train_entry = train_entry + 1) begin
            train_old = train_old | ({TRAIN_BITS{train_match_q[train_entry]}} & train_words[train_entry*TRAIN_BITS +: TRAIN_BITS]);
        end
    end

    // Rows fill from entry 0 up, since a miss takes the lowest invalid row
    // and only a reset clears a row. The valid rows are therefore always a
    // run from entry 0, and the lowest invalid row is the one after it, which
    // spares a priority chain across all the rows.
    wire [UBTB_ENTRIES-1:0] lowest_invalid = invalid & ~{invalid[UBTB_ENTRIES-2:0], 1'b0};

    wire train_hit = |train_match_q;
    wire any_invalid = invalid[UBTB_ENTRIES-1];

    assign write = {UBTB_ENTRIES{trn_valid}} & (train_hit ? train_match_q : (any_invalid ? lowest_invalid : victim_onehot));

    always @(posedge clk) begin
        if (!rst_n) begin
            victim_q <= {POINTER_BITS{1'b0}};
        end else if (trn_valid && !train_hit && !any_invalid) begin
            victim_q <= (victim_q == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : victim_q + 1'b1;
        end
    end

    // Counters step when the entry held the same slot at the same offset
    wire [1:0] counter0 = counter_next(train_old[13:7], trn_br_offset[3:0], trn_br_taken[0]);
    wire [1:0] counter1 = counter_next(train_old[6:0], trn_br_offset[7:4], trn_br_taken[1]);

    assign write_data = {1'b1, trn_thread, trn_pc,
                         trn_br_valid[0], trn_br_offset[3:0], counter0, trn_br_tgt_lo[11:0], trn_br_tgt_hi[1:0],
                         trn_br_valid[1], trn_br_offset[7:4], counter1, trn_br_tgt_lo[23:12], trn_br_tgt_hi[3:2],
                         trn_jmp_valid, trn_jmp_offset, trn_jmp_kind, trn_jmp_tgt_lo, trn_jmp_tgt_hi,
                         trn_pft, trn_carry};

    function [1:0] counter_next;
        input [6:0] old_slot;
        input [3:0] offset;
        input       taken;
        begin
            if (!old_slot[6] || (old_slot[5:2] != offset)) begin
                counter_next = taken ? 2'b00 : 2'b11;
            end else if (taken) begin
                counter_next = (old_slot[1:0] == 2'b01) ? 2'b01 : old_slot[1:0] + 2'b01;
            end else begin
                counter_next = (old_slot[1:0] == 2'b10) ? 2'b10 : old_slot[1:0] - 2'b01;
            end
        end
    endfunction

    function [3:0] ic_count_next;
        input [3:0] count;
        input       take;
        input       credit;
        begin
            if (take && !credit) begin
                ic_count_next = count - 4'd1;
            end else if (credit && !take && (count != 4'd8)) begin
                ic_count_next = count + 4'd1;
            end else begin
                ic_count_next = count;
            end
        end
    endfunction

    // A returned credit and a reclaimed one can arrive together
    function [4:0] ftq_count_next;
        input [4:0] count;
        input       take;
        input       credit;
        input       reclaimed;
        reg   [5:0] sum;
        begin
            sum = {1'b0, count} + {5'd0, credit} + {5'd0, reclaimed} - {5'd0, take};
            ftq_count_next = (sum > 6'd16) ? 5'd16 : sum[4:0];
        end
    endfunction

endmodule
