// Fixed delay made of a chain of kit delay cells.
module delay_line #(
  parameter int STAGES = 4  // about 2.4 ns slow, 1.0 ns fast
) (
  input  logic data_in,
  output logic data_out
);

  logic [STAGES:0] tap;

  assign tap[0] = data_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A(tap[stage]),
      .X(tap[stage+1])
    );
  end

  assign data_out = tap[STAGES];

endmodule
