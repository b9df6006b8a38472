// Sequential ASAP7 cells, from the functions in the kit's Liberty

// SDFH: scan flop on the rising edge, QN only
module gls_scan_flop (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state_n;

  always @(posedge CLK) begin
    state_n <= (~D & ~SE) | (~D & ~SI) | (SE & ~SI);
  end

  assign QN = state_n;

endmodule

// DFFHQN: plain flop on the rising edge, QN only
module gls_flop (
  input  CLK,
  input  D,
  output QN
);

  reg state_n;

  always @(posedge CLK) begin
    state_n <= ~D;
  end

  assign QN = state_n;

endmodule

// DFFASRHQN: flop with asynchronous set (SETN) and reset (RESETN).
// With both asserted the Liberty gives QN low, so SETN wins.
module gls_set_reset_flop (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state_n;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state_n <= 1'b0;
    end else if (!RESETN) begin
      state_n <= 1'b1;
    end else begin
      state_n <= ~D;
    end
  end

  assign QN = state_n;

endmodule

// DLL: latch open while CLK is low
module gls_low_latch (
  input      CLK,
  input      D,
  output reg Q
);

  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

// ICG: enable latched while CLK is low, clock passed while it is high
module gls_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
