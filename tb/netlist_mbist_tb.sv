`timescale 1ns / 1ps

module netlist_mbist_tb;

  localparam realtime CORE_HALF = 7.407 / 2.0;
  localparam realtime HIT_HALF = 5.0;
  localparam realtime POLL_INTERVAL = 4000.0;
  localparam int POLLS = 50;

  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h08;
  localparam logic [6:0] MBIST_FAIL = 7'h09;
  localparam logic [15:0] MBIST_START = 16'h0002;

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
  always #(CORE_HALF) clk_core = ~clk_core;

  for (genvar link = 0; link < 8; link++) begin : g_hit_clock
    initial begin
      #(0.7 * link);
      forever #(HIT_HALF) hit_clk[link] = ~hit_clk[link];
    end
  end

  // FAULT
  // One macro's read port is held at zero, which every read of ones must catch. The macro
  // numbers are those of MBIST_FAIL.
  int faulty_macro = -1;

  initial begin
    if ($value$plusargs("faulty_macro=%d", faulty_macro)) begin
      $display("B_DOUT of macro %0d held at 0", faulty_macro);
      case (faulty_macro)
        0: force dut.\u_core.u_list_x0.u_macro .B_DOUT = '0;
        1: force dut.\u_core.u_list_x1.u_macro .B_DOUT = '0;
        2: force dut.\u_core.u_list_x2.u_macro .B_DOUT = '0;
        3: force dut.\u_core.u_list_x3.u_macro .B_DOUT = '0;
        4: force dut.\u_core.u_list_y0.u_macro .B_DOUT = '0;
        5: force dut.\u_core.u_list_y1.u_macro .B_DOUT = '0;
        6: force dut.\u_core.u_list_y2.u_macro .B_DOUT = '0;
        7: force dut.\u_core.u_list_y3.u_macro .B_DOUT = '0;
        8: force dut.\u_core.u_vote_x.u_macro .B_DOUT = '0;
        9: force dut.\u_core.u_vote_y.u_macro .B_DOUT = '0;
        default: begin
          $display("BENCH FAIL no macro %0d", faulty_macro);
          $fatal(1, "bad plusarg");
        end
      endcase
    end
  end

  // SEQUENCE
  int errors = 0;

  task automatic expect_equal(input string what, input logic [15:0] seen, input logic [15:0] wanted);
    $display("%s read as %h, expected %h", what, seen, wanted);
    if (seen !== wanted) begin
      errors++;
      $error("%s read as %h, expected %h", what, seen, wanted);
    end
  endtask

  initial begin
    logic [15:0] status;
    logic [15:0] fail_bits;
    logic [15:0] expected_fail;
    bit done;

    expected_fail = '0;
    void'($value$plusargs("expect_fail=%h", expected_fail));

    // rst_n starts unknown and falls a little later, so every reset input sees an edge.
    #(1.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(200.0);

    spi.write_register(CONTROL, MBIST_START);
    spi.read_register(STATUS, status);
    $display("STATUS %h after the start at %0t", status, $time);
    if (status[1] !== 1'b1) begin
      errors++;
      $error("STATUS %h shows no busy MBIST after the start", status);
    end

    done = 0;
    for (int poll = 0; poll < POLLS && !done; poll++) begin
      #(POLL_INTERVAL);
      spi.read_register(STATUS, status);
      done = (status[2] === 1'b1);
    end
    $display("STATUS %h at %0t", status, $time);
    if (!done) begin
      errors++;
      $error("MBIST did not finish within %0d polls", POLLS);
    end

    expect_equal("STATUS", status, {12'd0, |expected_fail, 1'b1, 1'b0, 1'b0});
    spi.read_register(MBIST_FAIL, fail_bits);
    expect_equal("MBIST_FAIL", fail_bits, expected_fail);
    if (spi.unknown_bits != 0) begin
      errors++;
      $error("%0d samples of spi_miso were unknown", spi.unknown_bits);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(400_000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
