// Four-state model of the kit macro: a write replaces the word, and the
// array starts unknown as silicon does.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
