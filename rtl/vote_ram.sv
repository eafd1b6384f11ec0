// Two-port 256x32 vote memory with its BIST pins.
module vote_ram (
  input  logic        clk,
  input  logic        rst_n,  // only for the pin check

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_address,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_address,
  input  logic [31:0] b_bist_din
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_address),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_address),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_address),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_address),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM({32{1'b1}})
  );

  // MEMORY ENABLE RULE
  // The macro needs every MEN low in the cycle before, of and after a BIST_EN change.
  // The check rests during reset, when the pins may hold power-up values.
  logic men_any;

  assign men_any = a_men | b_men | a_bist_men | b_bist_men;

  assert property (@(posedge clk) disable iff (!rst_n) !(($past(bist_en) === 1'b0 && bist_en === 1'b1 || $past(bist_en) === 1'b1 && bist_en === 1'b0) && (men_any || $past(men_any))));
  assert property (@(posedge clk) disable iff (!rst_n) !(($past(bist_en, 2) === 1'b0 && $past(bist_en) === 1'b1 || $past(bist_en, 2) === 1'b1 && $past(bist_en) === 1'b0) && men_any));

endmodule
