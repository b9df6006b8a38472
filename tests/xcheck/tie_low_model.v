// Model of the kit's tie-low cell
module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
