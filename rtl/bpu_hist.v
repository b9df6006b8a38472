// Global and path history with folded copies, per thread
//
// Each thread keeps a 64-bit global and a 16-bit path history. The three
// longest tables have folded copies that step with every live block instead
// of being refolded, while the three short ones fold their few bits straight
// from the history. A redirect loads the checkpoint and refolds every copy
// from it in the same cycle, so the redirected block hashes the next cycle.
module bpu_hist (
    input          clk,
    input          rst_n,

    input          f0_thread,
    input          f0_live,
    input          f0_taken,
    input  [1:0]   f0_path,

    input          restore_valid,
    input          restore_thread,
    input  [62:0]  restore_ghist,
    input  [13:0]  restore_phist,
    input          restore_taken,
    input  [1:0]   restore_path,

    output [47:0]  f0_fold_idx,
    output [71:0]  f0_fold_tag12,
    output [65:0]  f0_fold_tag11,
    output [63:0]  f0_ckpt_ghist,
    output [15:0]  f0_ckpt_phist
);

    // Folded copies of T4 to T6: index, 12-bit tag, 11-bit tag
    localparam FOLD_BITS = 93;

    integer j;
    integer n;
    genvar k;

    reg [127:0]           ghist_q;
    reg [31:0]            phist_q;
    reg [2*FOLD_BITS-1:0] fold_q;

    // History lengths of T4 to T6
    function integer long_length;
        input integer table_num;
        begin
            if (table_num == 0) begin
                long_length = 21;
            end else if (table_num == 1) begin
                long_length = 37;
            end else begin
                long_length = 64;
            end
        end
    endfunction

    // F0 thread
    wire [63:0]          ghist = f0_thread ? ghist_q[127:64] : ghist_q[63:0];
    wire [15:0]          phist = f0_thread ? phist_q[31:16] : phist_q[15:0];
    wire [FOLD_BITS-1:0] folded = f0_thread ? fold_q[2*FOLD_BITS-1:FOLD_BITS] : fold_q[FOLD_BITS-1:0];

    // Copies after one more bit
    wire [FOLD_BITS-1:0] stepped;

    generate
        for (k = 0; k < 3; k = k + 1) begin : long_table
            localparam integer LENGTH = (k == 0) ? 21 : ((k == 1) ? 37 : 64);

            wire [7:0]  index = folded[8*k +: 8];
            wire [11:0] tag12 = folded[24+12*k +: 12];
            wire [10:0] tag11 = folded[60+11*k +: 11];

            assign stepped[8*k +: 8] = {index[6:0], index[7] ^ f0_taken} ^ ({7'd0, ghist[LENGTH-1]} << (LENGTH % 8));
            assign stepped[24+12*k +: 12] = {tag12[10:0], tag12[11] ^ f0_taken} ^ ({11'd0, ghist[LENGTH-1]} << (LENGTH % 12));
            assign stepped[60+11*k +: 11] = {tag11[9:0], tag11[10] ^ f0_taken} ^ ({10'd0, ghist[LENGTH-1]} << (LENGTH % 11));
        end
    endgenerate

    // Restored history and its copies
    wire [63:0] restored_ghist = {restore_ghist, restore_taken};
    wire [15:0] restored_phist = {restore_phist, restore_path};

    reg [FOLD_BITS-1:0] refolded;

    always @(*) begin
        refolded = {FOLD_BITS{1'b0}};
        for (n = 0; n < 3; n = n + 1) begin
            for (j = 0; j < 64; j = j + 1) begin
                if (j < long_length(n)) begin
                    refolded[8*n + j % 8] = refolded[8*n + j % 8] ^ restored_ghist[j];
                    refolded[24 + 12*n + j % 12] = refolded[24 + 12*n + j % 12] ^ restored_ghist[j];
                    refolded[60 + 11*n + j % 11] = refolded[60 + 11*n + j % 11] ^ restored_ghist[j];
                end
            end
        end
    end

    // Restore, or the live F0 block's bit
    always @(posedge clk) begin
        if (!rst_n) begin
            ghist_q <= 128'd0;
            phist_q <= 32'd0;
            fold_q <= {2*FOLD_BITS{1'b0}};
        end else begin
            if (restore_valid && !restore_thread) begin
                ghist_q[63:0] <= restored_ghist;
                phist_q[15:0] <= restored_phist;
                fold_q[FOLD_BITS-1:0] <= refolded;
            end else if (f0_live && !f0_thread) begin
                ghist_q[63:0] <= {ghist[62:0], f0_taken};
                phist_q[15:0] <= {phist[13:0], f0_path};
                fold_q[FOLD_BITS-1:0] <= stepped;
            end
            if (restore_valid && restore_thread) begin
                ghist_q[127:64] <= restored_ghist;
                phist_q[31:16] <= restored_phist;
                fold_q[2*FOLD_BITS-1:FOLD_BITS] <= refolded;
            end else if (f0_live && f0_thread) begin
                ghist_q[127:64] <= {ghist[62:0], f0_taken};
                phist_q[31:16] <= {phist[13:0], f0_path};
                fold_q[2*FOLD_BITS-1:FOLD_BITS] <= stepped;
            end
        end
    end

    // Short tables fold straight from the history
    assign f0_fold_idx[7:0] = {4'd0, ghist[3:0]};
    assign f0_fold_idx[15:8] = {1'd0, ghist[6:0]};
    assign f0_fold_idx[23:16] = ghist[7:0] ^ {4'd0, ghist[11:8]};
    assign f0_fold_tag12[11:0] = {8'd0, ghist[3:0]};
    assign f0_fold_tag12[23:12] = {5'd0, ghist[6:0]};
    assign f0_fold_tag12[35:24] = ghist[11:0];
    assign f0_fold_tag11[10:0] = {7'd0, ghist[3:0]};
    assign f0_fold_tag11[21:11] = {4'd0, ghist[6:0]};
    assign f0_fold_tag11[32:22] = ghist[10:0] ^ {10'd0, ghist[11]};

    // Long tables from their copies
    assign f0_fold_idx[47:24] = folded[23:0];
    assign f0_fold_tag12[71:36] = folded[59:24];
    assign f0_fold_tag11[65:33] = folded[92:60];

    assign f0_ckpt_ghist = ghist;
    assign f0_ckpt_phist = phist;

endmodule
