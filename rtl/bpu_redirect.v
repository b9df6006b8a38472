// Back-end redirect link, two-entry queue and east crossing register.
// The queue holds at most one redirect of each thread: one that arrives while
// a redirect of its thread is queued and not taken in that cycle replaces it,
// and the replaced one gives no target and no flush. A later redirect of a
// thread names a block no younger than the earlier one's, since the back end
// drops the blocks behind a redirected one, so its flush and restore cover
// the earlier one's. The replaced redirect's link credit returns at once, so
// one thread's waiting redirects never hold the link's credits from the other
// thread. Both entries are offered to the selection: the head, and the second
// entry, which belongs to the other thread, so that one thread waiting for
// credits does not hold up the other thread's redirect.
// A redirect can give its flush before its target (the selection's
// flush-first step). It then stays queued, marked as flushed, and its target
// later goes with no second flush. A later redirect of the thread still
// replaces it, and gives a flush of its own.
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
    output         be_flushed,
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
    input          be_accept,
    input          be_flush,

    output         second_valid,
    output         second_flushed,
    output         second_thread,
    output [202:0] second_record,
    input          second_accept,
    input          second_flush,

    output [1:0]   be_pending,
    output         flush,
    output         flush_thread,
    output [4:0]   flush_ftq_idx
);

    // The oldest history bits of the checkpoint fall out in the restore and are not kept
    localparam RECORD_BITS = 204;

    // The thread bit is held at 0 on an idle link. The queue compares the
    // threads of its entries whether or not they are valid, and in the
    // netlist an unknown thread there reaches the selection.
    wire pin_thread = be_redir_valid & be_redir_thread;

    wire [RECORD_BITS-1:0] pin_record = {pin_thread, be_redir_ftq_idx, be_redir_target, be_redir_taken, be_redir_kind,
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
    reg                   head_flushed_q;
    reg [RECORD_BITS-1:0] head_record_q;
    reg                   second_valid_q;
    reg                   second_flushed_q;
    reg [RECORD_BITS-1:0] second_record_q;

    wire head_thread = head_record_q[RECORD_BITS-1];
    wire second_thread_q = second_record_q[RECORD_BITS-1];
    wire west_thread = west_record_q[RECORD_BITS-1];

    // Entries that stay, and a new redirect that replaces one of its thread.
    // The link's two credits allow at most two redirects between the west
    // input register and the queue, so a new one that replaces none always
    // finds an entry.
    wire head_stays = head_valid_q & ~be_accept;
    wire second_stays = second_valid_q & ~second_accept;
    wire replace_head = west_valid_q & head_stays & (head_thread == west_thread);
    wire replace_second = west_valid_q & second_stays & (second_thread_q == west_thread);
    wire replace = replace_head | replace_second;
    wire west_enters = west_valid_q & ~replace;

    // An entry that stays is flushed once its flush has gone, until a new
    // redirect replaces it
    wire head_flushed_next = (head_flushed_q | be_flush) & ~replace_head;
    wire second_flushed_next = (second_flushed_q | second_flush) & ~replace_second;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_flushed_q <= 1'b0;
            head_record_q <= {RECORD_BITS{1'b0}};
            second_valid_q <= 1'b0;
            second_flushed_q <= 1'b0;
            second_record_q <= {RECORD_BITS{1'b0}};
        end else if (head_stays) begin
            head_flushed_q <= head_flushed_next;
            if (replace_head) begin
                head_record_q <= west_record_q;
            end
            second_valid_q <= second_stays | west_enters;
            second_flushed_q <= second_stays & second_flushed_next;
            if (replace_second || !second_stays) begin
                second_record_q <= west_record_q;
            end
        end else begin
            head_valid_q <= second_stays | west_enters;
            head_flushed_q <= second_stays & second_flushed_next;
            head_record_q <= (second_stays && !replace_second) ? second_record_q : west_record_q;
            second_valid_q <= second_stays & west_enters;
            second_flushed_q <= 1'b0;
            second_record_q <= west_record_q;
        end
    end

    assign second_valid = second_valid_q;
    assign second_flushed = second_flushed_q;
    assign second_thread = second_thread_q;
    assign second_record = second_record_q[RECORD_BITS-2:0];

    // A thread with a back-end redirect in either entry
    assign be_pending[0] = (head_valid_q & ~head_thread) | (second_valid_q & ~second_thread_q);
    assign be_pending[1] = (head_valid_q & head_thread) | (second_valid_q & second_thread_q);

    // The flush towards the queue: a flush-first step, or a redirect taken
    // this cycle that has not given its flush yet
    wire accept = be_accept | second_accept;
    wire from_second = second_accept | second_flush;
    assign flush = be_flush | second_flush | (be_accept & ~head_flushed_q) | (second_accept & ~second_flushed_q);
    assign flush_thread = from_second ? second_thread_q : head_thread;
    assign flush_ftq_idx = from_second ? second_record_q[RECORD_BITS-2 -: 5] : head_record_q[RECORD_BITS-2 -: 5];

    // Credits: the depth once the tables are first ready, then one per
    // accepted or replaced redirect. Both in one cycle would take three
    // redirects between the west input register and the queue, more than the
    // link's two credits allow.
    reg [1:0] grant_q;
    reg       credit_q;

    wire grant = ready & (grant_q != 2'd0) & ~accept & ~replace;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 2'd2;
            credit_q <= 1'b0;
        end else begin
            credit_q <= accept | replace | grant;
            if (grant) begin
                grant_q <= grant_q - 2'd1;
            end
        end
    end

    assign be_redir_credit = credit_q;

    assign be_valid = head_valid_q;
    assign be_flushed = head_flushed_q;
    assign {be_thread, be_ftq_idx, be_target, be_taken, be_kind, be_ret_addr,
            be_ckpt_ghist, be_ckpt_phist, be_ckpt_ras_ptr, be_ckpt_ras_top} = head_record_q;

endmodule
