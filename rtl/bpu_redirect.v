// Back-end redirect link, two-entry queue and east crossing register
module bpu_redirect (
    input          clk,
    input          rst_n,
    input          ready,

    input          be_redir_valid,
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
    output         be_redir_credit,

    output         be_valid,
    output         be_thread,
    output [4:0]   be_ftq_idx,
    output [38:1]  be_target,
    output         be_taken,
    output [1:0]   be_kind,
    output [38:1]  be_ret_addr,
    output [62:0]  be_ckpt_ghist,
    output [13:0]  be_ckpt_phist,
    output [3:0]   be_ckpt_ras_ptr,
    output [38:1]  be_ckpt_ras_top,
    input          be_accept
);

    // The oldest history bits of the checkpoint fall out in the restore and are not kept
    localparam RECORD_BITS = 204;

    wire [RECORD_BITS-1:0] pin_record = {be_redir_thread, be_redir_ftq_idx, be_redir_target, be_redir_taken, be_redir_kind,
                                         be_redir_ret_addr, be_redir_ckpt_ghist, be_redir_ckpt_phist,
                                         be_redir_ckpt_ras_ptr, be_redir_ckpt_ras_top};

    // West input register
    reg                   west_valid_q;
    reg [RECORD_BITS-1:0] west_record_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            west_valid_q <= 1'b0;
            west_record_q <= {RECORD_BITS{1'b0}};
        end else begin
            west_valid_q <= be_redir_valid;
            west_record_q <= pin_record;
        end
    end

    // Queue; the head sits at the east end beside the selection
    reg                   head_valid_q;
    reg [RECORD_BITS-1:0] head_record_q;
    reg                   second_valid_q;
    reg [RECORD_BITS-1:0] second_record_q;

    wire head_free = ~head_valid_q | be_accept;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_record_q <= {RECORD_BITS{1'b0}};
            second_valid_q <= 1'b0;
            second_record_q <= {RECORD_BITS{1'b0}};
        end else if (head_free) begin
            head_valid_q <= second_valid_q | west_valid_q;
            head_record_q <= second_valid_q ? second_record_q : west_record_q;
            second_valid_q <= second_valid_q & west_valid_q;
            second_record_q <= west_record_q;
        end else if (!second_valid_q) begin
            second_valid_q <= west_valid_q;
            second_record_q <= west_record_q;
        end
    end

    // Credits: the depth once the tables are first ready, then one per accepted redirect
    reg [1:0] grant_q;
    reg       credit_q;

    wire grant = ready & (grant_q != 2'd0) & ~be_accept;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 2'd2;
            credit_q <= 1'b0;
        end else begin
            credit_q <= be_accept | grant;
            if (grant) begin
                grant_q <= grant_q - 2'd1;
            end
        end
    end

    assign be_redir_credit = credit_q;

    assign be_valid = head_valid_q;
    assign {be_thread, be_ftq_idx, be_target, be_taken, be_kind, be_ret_addr,
            be_ckpt_ghist, be_ckpt_phist, be_ckpt_ras_ptr, be_ckpt_ras_top} = head_record_q;

endmodule
