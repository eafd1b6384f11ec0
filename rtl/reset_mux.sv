// Static reset select, reset1 when select is high.
module reset_mux (
  input  logic reset0,
  input  logic reset1,
  input  logic select,
  output logic reset_out
);

  sg13g2_mux2_1 u_cell (
    .A0(reset0),
    .A1(reset1),
    .S(select),
    .X(reset_out)
  );

endmodule
