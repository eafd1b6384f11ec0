`timescale 1ns / 1ps

module spi_master
  import bench_pkg::*;
(
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam realtime HALF_PERIOD = 50.0;
  localparam realtime FIRST_EDGE_DELAY = 50.0;  // cs_n falling to the first rising sclk
  localparam realtime SPACING = 100.0;          // cs_n high between transactions
  localparam realtime RESET_GAP = 200.0;        // rst_n rising to cs_n falling

  realtime last_release = -1000.0;
  realtime reset_release = -1000.0;    // set by the bench when rst_n rises
  bit      check_miso = 1;
  bit      active = 0;
  int      rising_edges = 0;

  // cs_n rises just after rst_n falls, to give the reset of the shift logic an edge
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    #(2.0);
    cs_n = 1'b1;
  end

  // Waits only as long as the interface asks, so every transaction starts at the earliest time allowed.
  task automatic wait_ready();
    realtime ready;
    ready = last_release + SPACING;
    if (reset_release + RESET_GAP > ready)
      ready = reset_release + RESET_GAP;
    if (ready > $realtime)
      #(ready - $realtime);
  endtask

  // TRANSACTION

  task automatic transfer(input logic [15:0] command, input logic [15:0] value, input int edges,
                          output logic [15:0] read_data);
    wait_ready();
    active = 1;
    rising_edges = 0;
    read_data = '0;
    cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      mosi = (edge_number <= 16) ? command[16-edge_number] : value[32-edge_number];
      #(edge_number == 1 ? FIRST_EDGE_DELAY : HALF_PERIOD);

      // the slave drives MISO after each falling edge, so it is stable here
      if (edge_number <= 16) begin
        if (check_miso && miso !== 1'b0)
          report_mismatch($sformatf("spi_miso is %b before rising edge %0d of command %h, expected 0",
                                    miso, edge_number, command));
      end else begin
        read_data[32-edge_number] = miso;
        if (check_miso && !command[15] && $isunknown(miso))
          report_mismatch($sformatf("spi_miso is %b before rising edge %0d of a read", miso,
                                    edge_number));
      end

      sclk = 1'b1;
      rising_edges = edge_number;
      #(HALF_PERIOD);
      sclk = 1'b0;
    end
    if (edges == 0)
      #(FIRST_EDGE_DELAY);
    cs_n = 1'b1;
    mosi = 1'b0;
    active = 0;
    last_release = $realtime;
  endtask

endmodule
