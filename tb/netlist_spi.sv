`timescale 1ns / 1ps

module netlist_spi (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam realtime HALF_PERIOD = 50.0;
  localparam realtime SPACING = 100.0;  // cs_n high between transactions

  int unknown_bits = 0;  // MISO samples that were X or Z while driven

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // TRANSACTION

  task automatic transfer(input logic [15:0] command, input logic [15:0] value,
                          output logic [15:0] read_data);
    read_data = '0;
    cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      mosi = (edge_number <= 16) ? command[16-edge_number] : value[32-edge_number];
      #(HALF_PERIOD);
      if ($isunknown(miso))
        unknown_bits++;
      if (edge_number > 16)
        read_data[32-edge_number] = miso;
      sclk = 1'b1;
      #(HALF_PERIOD);
      sclk = 1'b0;
    end
    #(HALF_PERIOD);
    cs_n = 1'b1;
    #(SPACING);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    transfer({1'b1, address, 8'h00}, value, ignored);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    transfer({1'b0, address, 8'h00}, 16'h0000, value);
  endtask

endmodule
