// Prediction and flush output registers of the ftq_ link
module bpu_ftq_link (
    input          clk,
    input          rst_n,

    input          f3_send,
    input          f3_ftq_thread,
    input  [4:0]   f3_ftq_idx,
    input  [38:1]  f3_ftq_pc,
    input  [38:1]  f3_ftq_next,
    input          f3_ftq_hit,
    input  [1:0]   f3_ftq_br_valid,
    input  [7:0]   f3_ftq_br_offset,
    input  [1:0]   f3_ftq_br_taken,
    input          f3_ftq_jmp_valid,
    input  [3:0]   f3_ftq_jmp_offset,
    input  [1:0]   f3_ftq_jmp_kind,
    input          f3_ftq_redir_valid,
    input  [375:0] f3_ftq_meta,
    input  [62:0]  f3_ftq_ckpt_ghist,
    input  [13:0]  f3_ftq_ckpt_phist,
    input  [3:0]   f3_ftq_ckpt_ras_ptr,
    input  [38:1]  f3_ftq_ckpt_ras_top,

    input          be_flush,
    input          be_thread,
    input  [4:0]   be_ftq_idx,

    output         ftq_valid,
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
    output [4:0]   ftq_flush_idx
);

    localparam RECORD_BITS = 598;

    wire [RECORD_BITS-1:0] f3_record = {f3_ftq_thread, f3_ftq_idx, f3_ftq_pc, f3_ftq_next, f3_ftq_hit,
                                        f3_ftq_br_valid, f3_ftq_br_offset, f3_ftq_br_taken,
                                        f3_ftq_jmp_valid, f3_ftq_jmp_offset, f3_ftq_jmp_kind, f3_ftq_redir_valid,
                                        f3_ftq_meta, f3_ftq_ckpt_ghist, f3_ftq_ckpt_phist, f3_ftq_ckpt_ras_ptr, f3_ftq_ckpt_ras_top};

    reg                   valid_q;
    reg [RECORD_BITS-1:0] record_q;
    reg                   flush_valid_q;
    reg                   flush_thread_q;
    reg [4:0]             flush_idx_q;

    // Prediction, loaded only with a transfer
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            record_q <= {RECORD_BITS{1'b0}};
        end else begin
            valid_q <= f3_send;
            if (f3_send) begin
                record_q <= f3_record;
            end
        end
    end

    // Back-end flush, the cycle after the redirect gives it
    always @(posedge clk) begin
        if (!rst_n) begin
            flush_valid_q <= 1'b0;
            flush_thread_q <= 1'b0;
            flush_idx_q <= 5'd0;
        end else begin
            flush_valid_q <= be_flush;
            if (be_flush) begin
                flush_thread_q <= be_thread;
                flush_idx_q <= be_ftq_idx;
            end
        end
    end

    assign ftq_valid = valid_q;
    assign {ftq_thread, ftq_idx, ftq_pc, ftq_next, ftq_hit,
            ftq_br_valid, ftq_br_offset, ftq_br_taken,
            ftq_jmp_valid, ftq_jmp_offset, ftq_jmp_kind, ftq_redir_valid,
            ftq_meta, ftq_ckpt_ghist, ftq_ckpt_phist, ftq_ckpt_ras_ptr, ftq_ckpt_ras_top} = record_q;
    assign ftq_flush_valid = flush_valid_q;
    assign ftq_flush_thread = flush_thread_q;
    assign ftq_flush_idx = flush_idx_q;

endmodule
