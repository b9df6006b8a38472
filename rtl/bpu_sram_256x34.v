// 256x34 table macro with BIST access

module bpu_sram_256x34 (
  input         clk,
  input         func_ce,
  input         func_we,
  input  [7:0]  func_addr,
  input  [33:0] func_wdata,
  input         bist_sel,
  input         bist_ce,
  input         bist_we,
  input  [7:0]  bist_addr,
  input         bist_data,
  output [33:0] rdata
);

  wire        ram_ce;
  wire        ram_we;
  wire [7:0]  ram_addr;
  wire [33:0] ram_wdata;

  // BIST mux
  assign ram_ce    = bist_sel ? bist_ce : func_ce;
  assign ram_we    = bist_sel ? bist_we : func_we;
  assign ram_addr  = bist_sel ? bist_addr : func_addr;
  assign ram_wdata = bist_sel ? {34{bist_data}} : func_wdata;

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
