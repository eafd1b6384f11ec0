`timescale 1ns / 1ps

module netlist_reset_tb;

  localparam realtime CORE_HALF = 7.407 / 2.0;
  localparam realtime HIT_HALF = 5.0;
  localparam realtime RESET_START = 1.0;
  localparam realtime RESET_LENGTH = 100.0;  // shortest rst_n pulse the chip accepts
  localparam realtime RUN_AFTER = 3000.0;
  localparam logic [15:0] ID_VALUE = 16'hB75E;
  localparam logic [15:0] REVISION_VALUE = 16'h0050;

  // PORTS

  logic       clk_core;
  logic [7:0] hit_clk = '0;
  logic [1:0] hit_data [8];
  logic       rst_n;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        trig_clk;
  wire        trig_req;
  wire  [1:0] trig_data;

  initial
    for (int link = 0; link < 8; link++)
      hit_data[link] = 2'b00;

  bluff_tst dut (
    .hit_x0_clk  (hit_clk[0]),
    .hit_x1_clk  (hit_clk[1]),
    .hit_x2_clk  (hit_clk[2]),
    .hit_x3_clk  (hit_clk[3]),
    .hit_y0_clk  (hit_clk[4]),
    .hit_y1_clk  (hit_clk[5]),
    .hit_y2_clk  (hit_clk[6]),
    .hit_y3_clk  (hit_clk[7]),
    .hit_x0_data (hit_data[0]),
    .hit_x1_data (hit_data[1]),
    .hit_x2_data (hit_data[2]),
    .hit_x3_data (hit_data[3]),
    .hit_y0_data (hit_data[4]),
    .hit_y1_data (hit_data[5]),
    .hit_y2_data (hit_data[6]),
    .hit_y3_data (hit_data[7]),
    .clk_core    (clk_core),
    .trig_clk    (trig_clk),
    .trig_req    (trig_req),
    .trig_data   (trig_data),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  netlist_spi spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // CLOCKS
  initial clk_core = 1'b0;
  // The hit clocks start at staggered phases, as they come from separate boards.
  always #(CORE_HALF) clk_core = ~clk_core;

  for (genvar link = 0; link < 8; link++) begin : g_hit_clock
    initial begin
      #(0.7 * link);
      forever #(HIT_HALF) hit_clk[link] = ~hit_clk[link];
    end
  end

  // OUTPUT WATCH
  int  errors = 0;
  bit  watching = 0;

  task automatic check_outputs(input string when);
    if ($isunknown({trig_clk, trig_req, trig_data})) begin
      errors++;
      $error("%s: trig_clk %b trig_req %b trig_data %b at %0t", when, trig_clk, trig_req, trig_data, $time);
    end
    if (!spi_cs_n && $isunknown(spi_miso)) begin
      errors++;
      $error("%s: spi_miso %b while driven at %0t", when, spi_miso, $time);
    end
  endtask

  always @(trig_clk, trig_req, trig_data, spi_miso, spi_cs_n)
    if (watching)
      check_outputs("after reset");

  // SEQUENCE
  initial begin
    logic [15:0] id;
    logic [15:0] revision;

    // rst_n starts unknown and falls a little later, so every reset input sees an edge.
    #(RESET_START);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    check_outputs("end of the reset pulse");
    watching = 1;
    rst_n = 1'b1;
    $display("rst_n released at %0t", $time);

    #(200.0);
    spi.read_register(7'h00, id);
    $display("ID read as %h", id);
    if (id !== ID_VALUE) begin
      errors++;
      $error("ID read as %h, expected %h", id, ID_VALUE);
    end
    spi.read_register(7'h07, revision);
    $display("REVISION read as %h", revision);
    if (revision !== REVISION_VALUE) begin
      errors++;
      $error("REVISION read as %h, expected %h", revision, REVISION_VALUE);
    end
    if (spi.unknown_bits != 0) begin
      errors++;
      $error("%0d samples of spi_miso were unknown", spi.unknown_bits);
    end

    #(RUN_AFTER);
    $display("outputs watched from %0.1f ns to %0t", RESET_START + RESET_LENGTH, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(100_000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
