// Behavioural model of the kit's buffer for project simulations.
module sg13g2_buf_8 (
  input  wire A,
  output wire X
);

  assign X = A;

endmodule
