// SPI mode 0 slave with a toggle handshake towards the register file.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_spi,
  input  logic        mosi,
  output logic        miso,
  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic        address_toggle,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data
);

  // BIT COUNTER AND SHIFT REGISTER
  logic [5:0]  bit_count;
  logic [14:0] shift;
  logic        command_write;
  logic        address_edge;
  logic        last_edge;

  assign address_edge = bit_count == 6'd7;
  assign last_edge = bit_count == 6'd31;

  always_ff @(posedge clk or negedge rst_n_spi) begin
    if (!rst_n_spi) begin
      bit_count <= '0;
      command_write <= 1'b0;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      if (address_edge) begin
        command_write <= shift[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= {shift[13:0], mosi};
  end

  // HANDSHAKE REGISTERS
  // These take rst_n alone because they must keep their state while spi_cs_n is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (address_edge) begin
        address_toggle <= ~address_toggle;
      end
      if (last_edge && command_write) begin
        write_toggle <= ~write_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_edge) begin
      read_address <= {shift[5:0], mosi};
    end
    if (last_edge && command_write) begin
      write_address <= read_address;
      write_data <= {shift, mosi};
    end
  end

  // READ DATA OUT
  // read_data is a core register that settles long before the data phase starts. Each bit is
  // launched on the rising edge after which the master samples the previous one, so MISO stays
  // valid for a whole sclk period and shares the rising-edge clock of the other SPI flops.
  logic data_phase;

  assign data_phase = (bit_count >= 6'd15) && (bit_count <= 6'd30);

  always_ff @(posedge clk or negedge rst_n_spi) begin
    if (!rst_n_spi) begin
      miso <= 1'b0;
    end else begin
      miso <= data_phase ? read_data[4'(6'd30 - bit_count)] : 1'b0;
    end
  end

endmodule
