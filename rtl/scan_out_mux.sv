// Output pad select between functional data and a scan chain end.
module scan_out_mux (
  input  logic functional_data,
  input  logic scan_data,
  input  logic test_mode,
  output logic pad_data
);

  sg13g2_mux2_1 u_cell (
    .A0(functional_data),
    .A1(scan_data),
    .S(test_mode),
    .X(pad_data)
  );

endmodule
