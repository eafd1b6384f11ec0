// Behavioural model of the kit's delay gate for project simulations, without its delay.
module sg13g2_dlygate4sd3_1 (
  input  wire A,
  output wire X
);

  assign X = A;

endmodule
