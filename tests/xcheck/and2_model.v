// Model of the kit's 2-input AND
module AND2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule
