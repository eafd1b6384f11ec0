// Kit cells that the layout must keep as drawn: the revision tie pairs and the trigger clock buffer.
module kit_cells #(
  parameter logic [7:0] REVISION = 8'h50
) (
  input  logic       half_clk,
  output logic       trig_clk,
  output logic [7:0] revision
);

  // TRIGGER CLOCK BUFFER
  // The generated clock clk_half is defined on this buffer's output.
  sg13g2_buf_8 u_half_buffer (
    .A(half_clk),
    .X(trig_clk)
  );

  // REVISION TIE PAIRS
  // Each bit has a tie-high and a tie-low side by side, and its net is joined to one of them, so a
  // bit flips by a change of Metal1 and Via1 alone. The unused tie has no load and is kept.
  logic [7:0] high;
  logic [7:0] low;

  (* keep *) sg13g2_tiehi u_revision_high_0 (.L_HI(high[0]));
  (* keep *) sg13g2_tielo u_revision_low_0 (.L_LO(low[0]));
  (* keep *) sg13g2_tiehi u_revision_high_1 (.L_HI(high[1]));
  (* keep *) sg13g2_tielo u_revision_low_1 (.L_LO(low[1]));
  (* keep *) sg13g2_tiehi u_revision_high_2 (.L_HI(high[2]));
  (* keep *) sg13g2_tielo u_revision_low_2 (.L_LO(low[2]));
  (* keep *) sg13g2_tiehi u_revision_high_3 (.L_HI(high[3]));
  (* keep *) sg13g2_tielo u_revision_low_3 (.L_LO(low[3]));
  (* keep *) sg13g2_tiehi u_revision_high_4 (.L_HI(high[4]));
  (* keep *) sg13g2_tielo u_revision_low_4 (.L_LO(low[4]));
  (* keep *) sg13g2_tiehi u_revision_high_5 (.L_HI(high[5]));
  (* keep *) sg13g2_tielo u_revision_low_5 (.L_LO(low[5]));
  (* keep *) sg13g2_tiehi u_revision_high_6 (.L_HI(high[6]));
  (* keep *) sg13g2_tielo u_revision_low_6 (.L_LO(low[6]));
  (* keep *) sg13g2_tiehi u_revision_high_7 (.L_HI(high[7]));
  (* keep *) sg13g2_tielo u_revision_low_7 (.L_LO(low[7]));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    assign revision[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
