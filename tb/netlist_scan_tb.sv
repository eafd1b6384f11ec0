`timescale 1ns / 1ps

module netlist_scan_tb;

  localparam realtime PERIOD = 40.0;  // clk_core in the test modes
  localparam int TAIL = 256;          // bits compared at each chain's output
  localparam int CHAINS = 4;

  // PORTS

  logic       clk_core = 1'b0;
  logic [7:0] hit_clk = '0;
  logic [1:0] hit_data [8];
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        trig_clk;
  wire        trig_req;
  wire  [1:0] trig_data;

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

  // CHAIN PORTS
  // The chains enter on hit_x0_data[0], hit_x2_data[0], hit_y0_data[0] and hit_y2_data[0] and
  // leave on trig_data[0], trig_data[1], trig_req and spi_miso.
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out = {spi_miso, trig_req, trig_data[1], trig_data[0]};

  always_comb begin
    for (int link = 0; link < 8; link++)
      hit_data[link] = 2'b00;
    hit_data[0][0] = scan_in[0];
    hit_data[2][0] = scan_in[1];
    hit_data[4][0] = scan_in[2];
    hit_data[6][0] = scan_in[3];
  end

  // SHIFT
  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int errors = 0;

  initial begin
    int cycles;
    int compared [CHAINS];
    int wrong [CHAINS];

    scan_in = '0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $display("BENCH FAIL no length given for chain %0d", chain);
        $fatal(1, "missing plusargs");
      end
      $display("chain %0d: %0d shifts%s", chain, length[chain], invert[chain] ? ", inverted" : "");
      if (length[chain] + TAIL > cycles)
        cycles = length[chain] + TAIL;
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    // Each cycle the inputs change with clk_core low, and the outputs are read just before the
    // rising edge. The bit read before edge n left the input before edge n - length.
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom_range(1)));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + TAIL) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            errors++;
            if (wrong[chain] < 5)
              $error("chain %0d: cycle %0d read %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain][cycle - length[chain]] ^ invert[chain]);
            wrong[chain]++;
          end
        end
      end
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      #(PERIOD / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d bits compared after %0d shifts, %0d wrong", chain, compared[chain],
               length[chain], wrong[chain]);
    $display("shifted %0d cycles at %0.0f ns", cycles, PERIOD);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1_000_000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
