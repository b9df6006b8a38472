// Model of the kit's integrated clock gate: latch open while the clock is low
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
