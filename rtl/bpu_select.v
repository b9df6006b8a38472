// The block record of F0 is carried to F3, where the tables' hits choose a
// provider and an alternate for each slot. The provider's counter gives the
// slot's final direction, and the next address is formed again from those
// directions by the uBTB's rule. A live block whose new next address differs
// from F0's raises a table redirect, registered for F4, and every block goes
// to the fetch target queue or, when dead, returns its credit.
module bpu_select (
    input              clk,
    input              rst_n,

    input              f0_valid,
    input              f0_thread,
    input      [1:0]   f0_epoch,
    input      [38:1]  f0_pc,
    input      [4:0]   f0_ftq_idx,
    input              f0_hit,
    input      [1:0]   f0_br_valid,
    input      [7:0]   f0_br_offset,
    input      [1:0]   f0_br_fits,
    input      [1:0]   f0_br_taken,
    input      [75:0]  f0_br_target,
    input              f0_jmp_valid,
    input      [3:0]   f0_jmp_offset,
    input      [1:0]   f0_jmp_kind,
    input      [38:1]  f0_jmp_target,
    input              f0_jmp_fits,
    input      [38:1]  f0_ft,
    input      [38:1]  f0_next,
    input      [62:0]  f0_ckpt_ghist,
    input      [13:0]  f0_ckpt_phist,
    input      [3:0]   f0_ckpt_ras_ptr,
    input      [38:1]  f0_ckpt_ras_top,

    input      [3:0]   epoch,
    input      [1:0]   kill,
    input              cfg_override_en,

    input      [11:0]  f3_hit,
    input      [203:0] f3_raw,
    input      [47:0]  f3_idx,
    input      [71:0]  f3_tag,
    input      [7:0]   f3_base_idx,
    input      [31:0]  f3_base_word,

    output             tr_raise,
    output             tr_raise_thread,

    output reg         tr_valid,
    output reg         tr_thread,
    output reg [1:0]   tr_epoch,
    output reg [4:0]   tr_ftq_idx,
    output reg [38:1]  tr_target,
    output reg         tr_taken,
    output reg [1:0]   tr_kind,
    output reg [38:1]  tr_ret_addr,
    output reg [62:0]  tr_ckpt_ghist,
    output reg [13:0]  tr_ckpt_phist,
    output reg [3:0]   tr_ckpt_ras_ptr,
    output reg [38:1]  tr_ckpt_ras_top,

    output             reclaim,
    output             reclaim_thread,

    output             f3_send,
    output             f3_ftq_thread,
    output     [4:0]   f3_ftq_idx,
    output     [38:1]  f3_ftq_pc,
    output     [38:1]  f3_ftq_next,
    output             f3_ftq_hit,
    output     [1:0]   f3_ftq_br_valid,
    output     [7:0]   f3_ftq_br_offset,
    output     [1:0]   f3_ftq_br_taken,
    output             f3_ftq_jmp_valid,
    output     [3:0]   f3_ftq_jmp_offset,
    output     [1:0]   f3_ftq_jmp_kind,
    output             f3_ftq_redir_valid,
    output     [375:0] f3_ftq_meta,
    output     [62:0]  f3_ftq_ckpt_ghist,
    output     [13:0]  f3_ftq_ckpt_phist,
    output     [3:0]   f3_ftq_ckpt_ras_ptr,
    output     [38:1]  f3_ftq_ckpt_ras_top
);

    localparam RECORD_BITS = 189;
    localparam ADDRESS_BITS = 190;

    localparam KIND_CALL = 2'd1;
    localparam KIND_RETURN = 2'd2;

    genvar table_num;
    genvar slot;

    // Block record and candidate addresses, F1 to F3
    wire [RECORD_BITS-1:0] f0_record = {f0_valid, f0_thread, f0_epoch, f0_pc, f0_ftq_idx, f0_hit,
                                        f0_br_valid, f0_br_offset, f0_br_fits, f0_br_taken,
                                        f0_jmp_valid, f0_jmp_offset, f0_jmp_kind, f0_jmp_fits,
                                        f0_ckpt_ghist, f0_ckpt_phist, f0_ckpt_ras_ptr, f0_ckpt_ras_top};
    wire [ADDRESS_BITS-1:0] f0_address = {f0_br_target, f0_jmp_target, f0_ft, f0_next};

    reg [RECORD_BITS-1:0]  f1_record;
    reg [RECORD_BITS-1:0]  f2_record;
    reg [RECORD_BITS-1:0]  f3_record;
    reg [ADDRESS_BITS-1:0] f1_address;
    reg [ADDRESS_BITS-1:0] f2_address;
    reg [ADDRESS_BITS-1:0] f3_address;
    reg [3:0]              f3_same;

    // At F2, which candidate equals F0's next address: slot 0, slot 1, jump, fall-through
    wire [38:1] f2_next = f2_address[37:0];
    wire [3:0]  f2_same = {f2_address[151:114] == f2_next,
                           f2_address[189:152] == f2_next,
                           f2_address[113:76] == f2_next,
                           f2_address[75:38] == f2_next};

    always @(posedge clk) begin
        if (!rst_n) begin
            f1_record <= {RECORD_BITS{1'b0}};
            f2_record <= {RECORD_BITS{1'b0}};
            f3_record <= {RECORD_BITS{1'b0}};
            f1_address <= {ADDRESS_BITS{1'b0}};
            f2_address <= {ADDRESS_BITS{1'b0}};
            f3_address <= {ADDRESS_BITS{1'b0}};
            f3_same <= 4'b0;
        end else begin
            f1_record <= f0_record;
            f2_record <= f1_record;
            f3_record <= f2_record;
            f1_address <= f0_address;
            f2_address <= f1_address;
            f3_address <= f2_address;
            f3_same <= f2_same;
        end
    end

    wire        block_valid;
    wire        block_thread;
    wire [1:0]  block_epoch;
    wire [38:1] block_pc;
    wire [4:0]  block_ftq_idx;
    wire        block_hit;
    wire [1:0]  block_br_valid;
    wire [7:0]  block_br_offset;
    wire [1:0]  block_br_fits;
    wire [1:0]  block_br_taken;
    wire [75:0] block_br_target;
    wire        block_jmp_valid;
    wire [3:0]  block_jmp_offset;
    wire [1:0]  block_jmp_kind;
    wire [38:1] block_jmp_target;
    wire        block_jmp_fits;
    wire [38:1] block_ft;
    wire [38:1] block_next;
    wire [62:0] block_ckpt_ghist;
    wire [13:0] block_ckpt_phist;
    wire [3:0]  block_ckpt_ras_ptr;
    wire [38:1] block_ckpt_ras_top;

    assign {block_valid, block_thread, block_epoch, block_pc, block_ftq_idx, block_hit,
            block_br_valid, block_br_offset, block_br_fits, block_br_taken,
            block_jmp_valid, block_jmp_offset, block_jmp_kind, block_jmp_fits,
            block_ckpt_ghist, block_ckpt_phist, block_ckpt_ras_ptr, block_ckpt_ras_top} = f3_record;
    assign {block_br_target, block_jmp_target, block_ft, block_next} = f3_address;

    // Provider and alternate per slot: 0 base, 1 to 6 for T1 to T6
    wire [5:0] provider;
    wire [5:0] alternate;
    wire [1:0] direction;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            wire [5:0] hits = {f3_hit[10+slot], f3_hit[8+slot], f3_hit[6+slot],
                               f3_hit[4+slot], f3_hit[2+slot], f3_hit[slot]};
            wire [2:0] first = highest(hits);
            wire [2:0] second = highest(hits & below(first));

            wire [3:0] offset = block_br_offset[4*slot+3:4*slot];
            wire [7:0] negative;

            assign negative[0] = f3_base_word[{offset, 1'b1}];
            assign negative[7] = 1'b0;

            for (table_num = 0; table_num < 6; table_num = table_num + 1) begin : g_sign
                assign negative[table_num+1] = f3_raw[34*table_num+17*slot+4];
            end

            assign provider[3*slot+2:3*slot] = first;
            assign alternate[3*slot+2:3*slot] = second;
            assign direction[slot] = block_br_valid[slot] & ~negative[first];
        end
    endgenerate

    // Next address from the final directions
    wire [1:0] slot_taken = direction & block_br_fits;
    wire       jump_taken = block_jmp_valid & block_jmp_fits;
    wire       jump_chosen = ~slot_taken[0] & ~slot_taken[1] & jump_taken;
    wire       ends_taken = slot_taken[0] | slot_taken[1] | jump_taken;

    reg [38:1] table_next;

    always @(*) begin
        if (slot_taken[0])
            table_next = block_br_target[37:0];
        else if (slot_taken[1])
            table_next = block_br_target[75:38];
        else if (jump_taken)
            table_next = block_jmp_target;
        else
            table_next = block_ft;
    end

    wire [1:0] table_kind = (jump_chosen & (block_jmp_kind == KIND_CALL))   ? KIND_CALL :
                            (jump_chosen & (block_jmp_kind == KIND_RETURN)) ? KIND_RETURN :
                                                                               2'd0;

    // The address compare was done at F2 for every candidate
    wire same_next = slot_taken[0] ? f3_same[3] :
                     slot_taken[1] ? f3_same[2] :
                     jump_taken    ? f3_same[1] :
                                     f3_same[0];

    // Live check and redirect decision
    wire thread_epoch_ok = block_thread ? (block_epoch == epoch[3:2]) : (block_epoch == epoch[1:0]);
    wire live = block_valid & thread_epoch_ok & ~kill[block_thread];
    wire override = cfg_override_en & block_hit;
    wire changed = override & ~same_next;

    assign tr_raise = live & changed;
    assign tr_raise_thread = block_thread;
    assign reclaim = block_valid & ~live;
    assign reclaim_thread = block_thread;

    // F4 table redirect, loaded only by a raise. The epoch is the thread's
    // new one after the raise, and the checkpoint keeps only the history
    // bits that survive the restore shift.
    always @(posedge clk) begin
        if (!rst_n)
            tr_valid <= 1'b0;
        else
            tr_valid <= tr_raise;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tr_thread <= 1'b0;
            tr_epoch <= 2'b0;
            tr_ftq_idx <= 5'b0;
            tr_target <= 38'b0;
            tr_taken <= 1'b0;
            tr_kind <= 2'b0;
            tr_ret_addr <= 38'b0;
            tr_ckpt_ghist <= 63'b0;
            tr_ckpt_phist <= 14'b0;
            tr_ckpt_ras_ptr <= 4'b0;
            tr_ckpt_ras_top <= 38'b0;
        end else if (tr_raise) begin
            tr_thread <= block_thread;
            tr_epoch <= block_epoch + 2'd1;
            tr_ftq_idx <= block_ftq_idx;
            tr_target <= table_next;
            tr_taken <= ends_taken;
            tr_kind <= table_kind;
            tr_ret_addr <= block_ft;
            tr_ckpt_ghist <= block_ckpt_ghist;
            tr_ckpt_phist <= block_ckpt_phist;
            tr_ckpt_ras_ptr <= block_ckpt_ras_ptr;
            tr_ckpt_ras_top <= block_ckpt_ras_top;
        end
    end

    // F3 record for the queue
    assign f3_send = live;
    assign f3_ftq_thread = block_thread;
    assign f3_ftq_idx = block_ftq_idx;
    assign f3_ftq_pc = block_pc;
    assign f3_ftq_next = override ? table_next : block_next;
    assign f3_ftq_hit = block_hit;
    assign f3_ftq_br_valid = block_br_valid;
    assign f3_ftq_br_offset = block_br_offset;
    assign f3_ftq_br_taken = override ? direction : block_br_taken;
    assign f3_ftq_jmp_valid = block_jmp_valid;
    assign f3_ftq_jmp_offset = block_jmp_offset;
    assign f3_ftq_jmp_kind = block_jmp_kind;
    assign f3_ftq_redir_valid = tr_raise;
    assign f3_ftq_ckpt_ghist = block_ckpt_ghist;
    assign f3_ftq_ckpt_phist = block_ckpt_phist;
    assign f3_ftq_ckpt_ras_ptr = block_ckpt_ras_ptr;
    assign f3_ftq_ckpt_ras_top = block_ckpt_ras_top;

    // Metadata
    generate
        for (table_num = 0; table_num < 6; table_num = table_num + 1) begin : g_meta
            assign f3_ftq_meta[54*table_num+7:54*table_num] = f3_idx[8*table_num+7:8*table_num];
            assign f3_ftq_meta[54*table_num+19:54*table_num+8] = f3_tag[12*table_num+11:12*table_num];
            assign f3_ftq_meta[54*table_num+53:54*table_num+20] = f3_raw[34*table_num+33:34*table_num];
        end
    endgenerate

    assign f3_ftq_meta[331:324] = f3_base_idx;
    assign f3_ftq_meta[363:332] = f3_base_word;
    assign f3_ftq_meta[366:364] = provider[2:0];
    assign f3_ftq_meta[369:367] = alternate[2:0];
    assign f3_ftq_meta[372:370] = provider[5:3];
    assign f3_ftq_meta[375:373] = alternate[5:3];

    // Highest hitting table, 0 when none
    function [2:0] highest;
        input [5:0] hits;
        begin
            if (hits[5])
                highest = 3'd6;
            else if (hits[4])
                highest = 3'd5;
            else if (hits[3])
                highest = 3'd4;
            else if (hits[2])
                highest = 3'd3;
            else if (hits[1])
                highest = 3'd2;
            else if (hits[0])
                highest = 3'd1;
            else
                highest = 3'd0;
        end
    endfunction

    // Tables below table number
    function [5:0] below;
        input [2:0] table_code;
        begin
            case (table_code)
                3'd2: below = 6'b000001;
                3'd3: below = 6'b000011;
                3'd4: below = 6'b000111;
                3'd5: below = 6'b001111;
                3'd6: below = 6'b011111;
                default: below = 6'b000000;
            endcase
        end
    endfunction

endmodule
