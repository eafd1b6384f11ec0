// Behavioural model of the kit's tri-state output pad for project simulations.
module sg13g2_IOPadTriOut16mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule
