// Forwarded trigger clock register, whose output buffer stands in kit_cells.
module trigger_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic half_next,  // core divider state after the next edge
  output logic half_clk
);

  logic toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= half_next;
    end
  end

  assign half_clk = toggle_q;

  // CHECKS
  // The register holds the core divider's present state, whose inverse is half_next.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (toggle_q == ~half_next);
    end
  end

endmodule
