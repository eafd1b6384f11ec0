// Bluff-TST chip top with its pad ring around the core.
module bluff_tst #(
  parameter int LANES = 8
) (
  input  logic       hit_x0_clk,
  input  logic       hit_x1_clk,
  input  logic       hit_x2_clk,
  input  logic       hit_x3_clk,
  input  logic       hit_y0_clk,
  input  logic       hit_y1_clk,
  input  logic       hit_y2_clk,
  input  logic       hit_y3_clk,
  input  logic [1:0] hit_x0_data,
  input  logic [1:0] hit_x1_data,
  input  logic [1:0] hit_x2_data,
  input  logic [1:0] hit_x3_data,
  input  logic [1:0] hit_y0_data,
  input  logic [1:0] hit_y1_data,
  input  logic [1:0] hit_y2_data,
  input  logic [1:0] hit_y3_data,
  input  logic       clk_core,
  output logic       trig_clk,
  output logic       trig_req,
  output logic [1:0] trig_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  // PAD-SIDE NETS
  logic [7:0]  core_hit_clk;
  logic [15:0] core_hit_data;
  logic        core_clk_core;
  logic        core_trig_clk;
  logic        core_trig_req;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_enable;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [1:0]  core_trig_data;

  // HIT LINK PADS
  sg13g2_IOPadIn u_pad_hit_x0_clk (.pad(hit_x0_clk), .p2c(core_hit_clk[0]));
  sg13g2_IOPadIn u_pad_hit_x1_clk (.pad(hit_x1_clk), .p2c(core_hit_clk[1]));
  sg13g2_IOPadIn u_pad_hit_x2_clk (.pad(hit_x2_clk), .p2c(core_hit_clk[2]));
  sg13g2_IOPadIn u_pad_hit_x3_clk (.pad(hit_x3_clk), .p2c(core_hit_clk[3]));
  sg13g2_IOPadIn u_pad_hit_y0_clk (.pad(hit_y0_clk), .p2c(core_hit_clk[4]));
  sg13g2_IOPadIn u_pad_hit_y1_clk (.pad(hit_y1_clk), .p2c(core_hit_clk[5]));
  sg13g2_IOPadIn u_pad_hit_y2_clk (.pad(hit_y2_clk), .p2c(core_hit_clk[6]));
  sg13g2_IOPadIn u_pad_hit_y3_clk (.pad(hit_y3_clk), .p2c(core_hit_clk[7]));
  sg13g2_IOPadIn u_pad_hit_x0_data_0 (.pad(hit_x0_data[0]), .p2c(core_hit_data[0]));
  sg13g2_IOPadIn u_pad_hit_x0_data_1 (.pad(hit_x0_data[1]), .p2c(core_hit_data[1]));
  sg13g2_IOPadIn u_pad_hit_x1_data_0 (.pad(hit_x1_data[0]), .p2c(core_hit_data[2]));
  sg13g2_IOPadIn u_pad_hit_x1_data_1 (.pad(hit_x1_data[1]), .p2c(core_hit_data[3]));
  sg13g2_IOPadIn u_pad_hit_x2_data_0 (.pad(hit_x2_data[0]), .p2c(core_hit_data[4]));
  sg13g2_IOPadIn u_pad_hit_x2_data_1 (.pad(hit_x2_data[1]), .p2c(core_hit_data[5]));
  sg13g2_IOPadIn u_pad_hit_x3_data_0 (.pad(hit_x3_data[0]), .p2c(core_hit_data[6]));
  sg13g2_IOPadIn u_pad_hit_x3_data_1 (.pad(hit_x3_data[1]), .p2c(core_hit_data[7]));
  sg13g2_IOPadIn u_pad_hit_y0_data_0 (.pad(hit_y0_data[0]), .p2c(core_hit_data[8]));
  sg13g2_IOPadIn u_pad_hit_y0_data_1 (.pad(hit_y0_data[1]), .p2c(core_hit_data[9]));
  sg13g2_IOPadIn u_pad_hit_y1_data_0 (.pad(hit_y1_data[0]), .p2c(core_hit_data[10]));
  sg13g2_IOPadIn u_pad_hit_y1_data_1 (.pad(hit_y1_data[1]), .p2c(core_hit_data[11]));
  sg13g2_IOPadIn u_pad_hit_y2_data_0 (.pad(hit_y2_data[0]), .p2c(core_hit_data[12]));
  sg13g2_IOPadIn u_pad_hit_y2_data_1 (.pad(hit_y2_data[1]), .p2c(core_hit_data[13]));
  sg13g2_IOPadIn u_pad_hit_y3_data_0 (.pad(hit_y3_data[0]), .p2c(core_hit_data[14]));
  sg13g2_IOPadIn u_pad_hit_y3_data_1 (.pad(hit_y3_data[1]), .p2c(core_hit_data[15]));

  // CLOCK AND CONTROL PADS
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // SPI PADS
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_enable));

  // TRIGGER PADS
  sg13g2_IOPadOut16mA u_pad_trig_clk (.pad(trig_clk), .c2p(core_trig_clk));
  sg13g2_IOPadOut16mA u_pad_trig_req (.pad(trig_req), .c2p(core_trig_req));
  sg13g2_IOPadOut16mA u_pad_trig_data_0 (.pad(trig_data[0]), .c2p(core_trig_data[0]));
  sg13g2_IOPadOut16mA u_pad_trig_data_1 (.pad(trig_data[1]), .c2p(core_trig_data[1]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // CORE
  bluff_tst_core #(
    .LANES(LANES)
  ) u_core (
    .clk_core(core_clk_core),
    .hit_clk(core_hit_clk),
    .hit_data(core_hit_data),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .spi_miso_enable(core_spi_miso_enable),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .trig_clk(core_trig_clk),
    .trig_req(core_trig_req),
    .trig_data(core_trig_data)
  );

endmodule
