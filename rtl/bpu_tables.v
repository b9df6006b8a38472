// The tables hash each F0 block into an index and a tag per table and register
// them beside the macros. At F1 every table reads the block's bank, while the
// write from the update buffer goes to the other bank. At F2 the bank's word
// is selected and both slot tags of every table are compared, and the hits,
// the raw words and the carried index and tag are registered for F3.
module bpu_tables (
    input              clk,
    input              rst_n,

    input              f0_valid,
    input              f0_thread,
    input      [24:1]  f0_pc,
    input      [15:0]  f0_phist,
    input      [47:0]  f0_fold_idx,
    input      [71:0]  f0_fold_tag12,
    input      [65:0]  f0_fold_tag11,

    input              wr_valid,
    input              wr_bank,
    input      [6:0]   wr_en,
    input      [55:0]  wr_idx,
    input      [235:0] wr_data,

    input              bist_sel,
    input              bist_ce,
    input              bist_we,
    input      [7:0]   bist_addr,
    input              bist_data,

    output reg [11:0]  f3_hit,
    output reg [203:0] f3_raw,
    output reg [47:0]  f3_idx,
    output reg [71:0]  f3_tag,
    output reg [7:0]   f3_base_idx,
    output reg [31:0]  f3_base_word,

    output     [407:0] bist_rdata34,
    output     [63:0]  bist_rdata32
);

    genvar table_num;
    genvar macro;
    genvar slot;

    // Path history folds, min(L, 16) bits into 8
    wire [47:0] path_fold;

    assign path_fold[7:0] = {4'b0, f0_phist[3:0]};
    assign path_fold[15:8] = {1'b0, f0_phist[6:0]};
    assign path_fold[23:16] = f0_phist[7:0] ^ {4'b0, f0_phist[11:8]};
    assign path_fold[31:24] = f0_phist[7:0] ^ f0_phist[15:8];
    assign path_fold[39:32] = f0_phist[7:0] ^ f0_phist[15:8];
    assign path_fold[47:40] = f0_phist[7:0] ^ f0_phist[15:8];

    // F0 hash, base index in the top slice
    wire [7:0]  block_index = {f0_pc[9:6], f0_pc[4:1]} ^ f0_pc[17:10];
    wire [11:0] block_tag = f0_pc[12:1] ^ f0_pc[24:13];
    wire [55:0] hash_index;
    wire [71:0] hash_tag;

    generate
        for (table_num = 0; table_num < 6; table_num = table_num + 1) begin : g_hash
            assign hash_index[8*table_num+7:8*table_num] = block_index
                                                         ^ f0_fold_idx[8*table_num+7:8*table_num]
                                                         ^ path_fold[8*table_num+7:8*table_num]
                                                         ^ {f0_thread, 7'b0};
            assign hash_tag[12*table_num+11:12*table_num] = block_tag
                                                          ^ f0_fold_tag12[12*table_num+11:12*table_num]
                                                          ^ {f0_fold_tag11[11*table_num+10:11*table_num], 1'b0}
                                                          ^ {f0_thread, 11'b0};
        end
    endgenerate

    assign hash_index[55:48] = block_index;

    // F1 index and tag registers
    reg        f1_valid;
    reg        f1_bank;
    reg [55:0] f1_index;
    reg [71:0] f1_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            f1_valid <= 1'b0;
            f1_bank <= 1'b0;
            f1_index <= 56'b0;
            f1_tag <= 72'b0;
        end else begin
            f1_valid <= f0_valid;
            f1_bank <= f0_pc[5];
            f1_index <= hash_index;
            f1_tag <= hash_tag;
        end
    end

    // Macro controls: macro 2t+b is table t (6 = base), bank b. The address
    // is steered by the local F1 registers rather than by the write, whose
    // controls come from the west strip. A read always wins its bank.
    wire [13:0]  ram_ce;
    wire [13:0]  ram_we;
    wire [111:0] ram_addr;

    generate
        for (macro = 0; macro < 14; macro = macro + 1) begin : g_control
            wire read = f1_valid & (f1_bank == macro[0]);
            wire write = wr_valid & wr_en[macro/2] & (wr_bank == macro[0]);

            assign ram_ce[macro] = read | write;
            assign ram_we[macro] = write & ~read;
            assign ram_addr[8*macro+7:8*macro] = read ? f1_index[8*(macro/2)+7:8*(macro/2)]
                                                      : wr_idx[8*(macro/2)+7:8*(macro/2)];
        end
    endgenerate

    // Macros
    wire [407:0] ram_rdata34;
    wire [63:0]  ram_rdata32;

    bpu_sram_256x34 u_t1_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[0]),
        .func_we    (ram_we[0]),
        .func_addr  (ram_addr[7:0]),
        .func_wdata (wr_data[33:0]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[33:0])
    );

    bpu_sram_256x34 u_t1_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[1]),
        .func_we    (ram_we[1]),
        .func_addr  (ram_addr[15:8]),
        .func_wdata (wr_data[33:0]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[67:34])
    );

    bpu_sram_256x34 u_t2_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[2]),
        .func_we    (ram_we[2]),
        .func_addr  (ram_addr[23:16]),
        .func_wdata (wr_data[67:34]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[101:68])
    );

    bpu_sram_256x34 u_t2_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[3]),
        .func_we    (ram_we[3]),
        .func_addr  (ram_addr[31:24]),
        .func_wdata (wr_data[67:34]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[135:102])
    );

    bpu_sram_256x34 u_t3_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[4]),
        .func_we    (ram_we[4]),
        .func_addr  (ram_addr[39:32]),
        .func_wdata (wr_data[101:68]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[169:136])
    );

    bpu_sram_256x34 u_t3_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[5]),
        .func_we    (ram_we[5]),
        .func_addr  (ram_addr[47:40]),
        .func_wdata (wr_data[101:68]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[203:170])
    );

    bpu_sram_256x34 u_t4_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[6]),
        .func_we    (ram_we[6]),
        .func_addr  (ram_addr[55:48]),
        .func_wdata (wr_data[135:102]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[237:204])
    );

    bpu_sram_256x34 u_t4_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[7]),
        .func_we    (ram_we[7]),
        .func_addr  (ram_addr[63:56]),
        .func_wdata (wr_data[135:102]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[271:238])
    );

    bpu_sram_256x34 u_t5_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[8]),
        .func_we    (ram_we[8]),
        .func_addr  (ram_addr[71:64]),
        .func_wdata (wr_data[169:136]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[305:272])
    );

    bpu_sram_256x34 u_t5_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[9]),
        .func_we    (ram_we[9]),
        .func_addr  (ram_addr[79:72]),
        .func_wdata (wr_data[169:136]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[339:306])
    );

    bpu_sram_256x34 u_t6_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[10]),
        .func_we    (ram_we[10]),
        .func_addr  (ram_addr[87:80]),
        .func_wdata (wr_data[203:170]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[373:340])
    );

    bpu_sram_256x34 u_t6_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[11]),
        .func_we    (ram_we[11]),
        .func_addr  (ram_addr[95:88]),
        .func_wdata (wr_data[203:170]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata34[407:374])
    );

    bpu_sram_256x32 u_base_bank0 (
        .clk        (clk),
        .func_ce    (ram_ce[12]),
        .func_we    (ram_we[12]),
        .func_addr  (ram_addr[103:96]),
        .func_wdata (wr_data[235:204]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata32[31:0])
    );

    bpu_sram_256x32 u_base_bank1 (
        .clk        (clk),
        .func_ce    (ram_ce[13]),
        .func_we    (ram_we[13]),
        .func_addr  (ram_addr[111:104]),
        .func_wdata (wr_data[235:204]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .rdata      (ram_rdata32[63:32])
    );

    assign bist_rdata34 = ram_rdata34;
    assign bist_rdata32 = ram_rdata32;

    // F2 carried index and tag
    reg        f2_bank;
    reg [55:0] f2_index;
    reg [71:0] f2_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            f2_bank <= 1'b0;
            f2_index <= 56'b0;
            f2_tag <= 72'b0;
        end else begin
            f2_bank <= f1_bank;
            f2_index <= f1_index;
            f2_tag <= f1_tag;
        end
    end

    // F2 bank select and slot tag compare
    wire [203:0] entry;
    wire [11:0]  hit;
    wire [31:0]  base_word = f2_bank ? ram_rdata32[63:32] : ram_rdata32[31:0];

    generate
        for (table_num = 0; table_num < 6; table_num = table_num + 1) begin : g_compare
            assign entry[34*table_num+33:34*table_num] = f2_bank ? ram_rdata34[68*table_num+67:68*table_num+34]
                                                                 : ram_rdata34[68*table_num+33:68*table_num];

            for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
                assign hit[2*table_num+slot] = entry[34*table_num+17*slot+16:34*table_num+17*slot+5]
                                               == f2_tag[12*table_num+11:12*table_num];
            end
        end
    endgenerate

    // F3 registers
    always @(posedge clk) begin
        if (!rst_n) begin
            f3_hit <= 12'b0;
            f3_raw <= 204'b0;
            f3_idx <= 48'b0;
            f3_tag <= 72'b0;
            f3_base_idx <= 8'b0;
            f3_base_word <= 32'b0;
        end else begin
            f3_hit <= hit;
            f3_raw <= entry;
            f3_idx <= f2_index[47:0];
            f3_tag <= f2_tag;
            f3_base_idx <= f2_index[55:48];
            f3_base_word <= base_word;
        end
    end

endmodule
