// Table macros for gate-level simulation. A write replaces the word, where
// the kit's model ORs it in.

module gls_fakeram #(
  parameter BITS = 34
) (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [7:0]      addr_in,
  input      [BITS-1:0] wd_in,
  output reg [BITS-1:0] rd_out
);

  reg [BITS-1:0] memory [0:255];
  reg [BITS-1:0] word;
  integer        row;

  reg [8*256-1:0] path;
  reg [8*256-1:0] target;
  reg [8*256-1:0] suffix;
  reg [8*256-1:0] mask;
  integer         stuck;
  integer         stuck_row;
  integer         stuck_bit;
  integer         stuck_value;

  reg [8*8-1:0]   contents;
  integer         seed;
  integer         loaded;
  integer         ignore_writes;
  integer         i;

  // Stuck bit
  // +stuck_macro names the instance as the netlist does, and the path is
  // compared from its end. The bit reads as a constant at every read.
  initial begin
    stuck = 0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      $sformat(path, "%m");
      $sformat(suffix, ".%0s.ram", target);
      mask = 0;
      while ((suffix & ~mask) != 0) begin
        mask = (mask << 8) | 8'hff;
      end
      stuck = (path & mask) == suffix;
      if (!$value$plusargs("stuck_row=%d", stuck_row)) begin
        stuck_row = 90;
      end
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 9;
      end
      if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
        stuck_value = 1;
      end
      if (stuck) begin
        $display("GLS %m: row %0d bit %0d stuck at %0d", stuck_row, stuck_bit, stuck_value);
      end
    end
  end

  // Initial contents
  // +ram_init=x, random or ones. Random contents take +ram_seed mixed with
  // the instance path, so each macro differs and a seed repeats a run.
  initial begin
    loaded = 1;
    ignore_writes = $test$plusargs("ram_ignore_writes");
    if ($value$plusargs("ram_init=%s", contents)) begin
      loaded = contents == "x";
      if (contents != "x" && contents != "random" && contents != "ones") begin
        $display("GLS %m: no such ram_init %0s", contents);
        $finish;
      end
      if (!$value$plusargs("ram_seed=%d", seed)) begin
        seed = 1;
      end
      $sformat(path, "%m");
      for (i = 255; i >= 0; i = i - 1) begin
        seed = seed * 33 ^ path[8*i +: 8];
      end
      if (loaded) begin
        $display("GLS %m: contents x");
      end
    end
    if (ignore_writes) begin
      $display("GLS %m: writes ignored");
    end
  end

  // Port
  // An unknown enable or address spoils the whole array, as in the kit's
  // model, so that the table clear is seen to cover it.
  always @(posedge clk) begin
    // Contents go in at the first edge with known controls, because an
    // unknown write before then spoils the whole array.
    if (!loaded && ce_in !== 1'bx && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      for (row = 0; row < 256; row = row + 1) begin
        if (contents == "ones") begin
          memory[row] = {BITS{1'b1}};
        end else begin
          memory[row] = {$random(seed), $random(seed)};
        end
      end
      loaded = 1;
      $display("GLS %m: contents %0s at %0t", contents, $time);
    end

    if (ce_in !== 1'b0 && we_in !== 1'b0 && (ce_in !== 1'b1 || we_in !== 1'b1 || ^addr_in === 1'bx)) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= {BITS{1'bx}};
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !ignore_writes) begin
      memory[addr_in] <= wd_in;
    end

    if (ce_in === 1'b1) begin
      word = memory[addr_in];
      if (stuck && addr_in == stuck_row) begin
        word[stuck_bit] = stuck_value;
      end
      rd_out <= word;
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule

module fakeram7_256x34 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [33:0] wd_in,
  output [33:0] rd_out
);

  gls_fakeram #(.BITS(34)) ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  gls_fakeram #(.BITS(32)) ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
