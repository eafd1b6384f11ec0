// Forwarded trigger clock, a register and one buffer beside the trig_clk pad.
module trigger_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic half_next,  // core divider state after the next edge
  output logic trig_clk
);

  logic toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= half_next;
    end
  end

  // The generated clock clk_half is defined on this buffer's output.
  sg13g2_buf_8 u_half_buffer (
    .A(toggle_q),
    .X(trig_clk)
  );

  // CHECKS
  // The register holds the core divider's present state, whose inverse is half_next.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (toggle_q == ~half_next);
    end
  end

endmodule
