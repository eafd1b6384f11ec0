// Behavioural model of the kit's tie-low cell for project simulations.
module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
