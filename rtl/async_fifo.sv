// Eight-word clock-crossing FIFO from a hit link to clk_core.
module async_fifo #(
  parameter int WIDTH = 13
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,   // link soft reset, level
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             word_lost     // pulse per word dropped on a full FIFO
);

  logic [WIDTH-1:0] memory [8];
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] write_binary_next;
  logic       full;
  logic       lost_toggle;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;
  logic       lost_synced;
  logic       lost_seen;

  // WRITE SIDE
  synchronizer #(.WIDTH(4)) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      lost_toggle <= 1'b0;
    end else if (write_valid) begin
      if (full) begin
        lost_toggle <= ~lost_toggle;
      end else begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && !full) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  // READ SIDE
  synchronizer #(.WIDTH(5)) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d({lost_toggle, write_gray}),
    .q({lost_synced, write_gray_synced})
  );

  assign read_binary_next = read_binary + 4'd1;
  assign read_valid = !read_clear && read_gray != write_gray_synced;
  assign read_data = memory[read_binary[2:0]];

  // The read side is cleared while the write side is held in reset, so both start again from pointer zero.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // LOST WORD EDGE
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      lost_seen <= 1'b0;
    end else begin
      lost_seen <= lost_synced;
    end
  end

  assign word_lost = !read_clear && lost_synced != lost_seen;

endmodule
