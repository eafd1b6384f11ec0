// Clock selection and the reset of every clock domain.
module clock_reset (
  input  logic       clk_core_pad,
  input  logic [7:0] hit_clk_pad,
  input  logic       spi_sclk_pad,
  input  logic       spi_cs_n_pad,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  input  logic [7:0] link_reset,
  input  logic       mbist_hold,
  output logic       clk_core,
  output logic [7:0] hit_clk,
  output logic       spi_clk,
  output logic       rst_n_core,
  output logic [7:0] rst_n_hit,
  output logic       rst_n_spi
);

  assign clk_core = clk_core_pad;

  // CORE RESET
  logic core_release;

  synchronizer u_core_reset (
    .clk(clk_core),
    .rst_n(rst_n_pad),
    .d(1'b1),
    .q(core_release)
  );

  // A kit mux keeps the raw reset off the released one, which synthesis merged into one gate.
  reset_mux u_core_reset_mux (
    .reset0(core_release),
    .reset1(rst_n_pad),
    .select(test_mode),
    .reset_out(rst_n_core)
  );

  // HIT CLOCKS AND RESETS
  // The soft reset is registered first to give the asynchronous reset input a clean edge.
  logic [7:0] soft_reset_q;
  logic [7:0] hit_reset_n;
  logic [7:0] hit_release;

  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      soft_reset_q <= '0;
    end else begin
      soft_reset_q <= link_reset | {8{mbist_hold}};
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_link
    clock_mux u_hit_mux (
      .clk0(hit_clk_pad[link]),
      .clk1(clk_core),
      .select(test_mode),
      .clk_out(hit_clk[link])
    );

    // In test mode the soft reset is blocked, because its register then carries scan data.
    assign hit_reset_n[link] = rst_n_pad & (test_mode | ~soft_reset_q[link]);

    synchronizer u_hit_reset (
      .clk(hit_clk[link]),
      .rst_n(hit_reset_n[link]),
      .d(1'b1),
      .q(hit_release[link])
    );

    reset_mux u_hit_reset_mux (
      .reset0(hit_release[link]),
      .reset1(rst_n_pad),
      .select(test_mode),
      .reset_out(rst_n_hit[link])
    );
  end

  // SPI CLOCK AND RESET
  // The SPI logic has no reset synchronizer because spi_sclk runs only inside a transaction.
  // It leaves reset when spi_cs_n falls.
  clock_mux u_spi_mux (
    .clk0(spi_sclk_pad),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(spi_clk)
  );

  assign rst_n_spi = test_mode ? rst_n_pad : (rst_n_pad & ~spi_cs_n_pad);

endmodule
