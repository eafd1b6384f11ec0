// Bluff-TST core: link inputs, seeding views, vote memories, trigger output and control.
module bluff_tst_core
  import bluff_tst_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic [7:0]  hit_clk,
  input  logic [15:0] hit_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        trig_clk,
  output logic        trig_req,
  output logic [1:0]  trig_data
);

  // CLOCKS AND RESETS
  logic       clk;
  logic [7:0] link_clk;
  logic       spi_clk;
  logic       rst_n_core;
  logic [7:0] rst_n_hit;
  logic       rst_n_spi;
  logic [7:0] link_reset;
  logic       mbist_hold;

  clock_reset u_clocks (
    .clk_core_pad(clk_core),
    .hit_clk_pad(hit_clk),
    .spi_sclk_pad(spi_sclk),
    .spi_cs_n_pad(spi_cs_n),
    .rst_n_pad(rst_n),
    .test_mode(test_mode),
    .link_reset(link_reset),
    .mbist_hold(mbist_hold),
    .clk_core(clk),
    .hit_clk(link_clk),
    .spi_clk(spi_clk),
    .rst_n_core(rst_n_core),
    .rst_n_hit(rst_n_hit),
    .rst_n_spi(rst_n_spi)
  );

  // LINK, CLUSTERER AND BUILDER NETS
  logic [7:0]       link_hold;
  logic [7:0]       rx_valid;
  logic [12:0]      rx_word [8];
  logic [7:0]       fifo_valid;
  logic [12:0]      fifo_word [8];
  logic [7:0]       fifo_ready;
  logic [7:0]       fifo_lost;
  logic [7:0]       header_valid;
  logic [7:0][7:0]  header_tag;
  logic [7:0]       header_ack;
  logic             ack_join;
  logic             ack_half;
  logic [7:0]       trailer_valid;
  logic [7:0][7:0]  trailer_tag;
  logic [7:0][7:0]  trailer_count;
  logic [7:0]       trailer_overflow;
  logic [7:0]       trailer_ack;
  logic [7:0]       abort_event;
  logic [7:0]       link_error;
  logic [7:0]       list_write;
  logic [7:0]       list_write_address [8];
  cluster_t         list_write_data [8];
  logic             list_read [8];
  logic [7:0]       list_read_address [8];
  cluster_t         list_read_data [8];

  // A link in soft reset, or held for the memory test, also clears the read side of its FIFO.
  assign link_hold = link_reset | {8{mbist_hold}};

  // MEMORY TEST NETS
  logic       march_active;
  logic       march_enable;
  logic       march_men;
  logic       march_write;
  logic       march_read;
  logic [7:0] march_address;
  logic       march_background;
  logic       march_expect;
  logic [9:0] collar_fail;
  logic [9:0] bist_en;
  logic [9:0] a_bist_men;
  logic [9:0] a_bist_wen;
  logic [9:0] a_bist_ren;
  logic [7:0] a_bist_address [10];
  logic [9:0] b_bist_men;
  logic [9:0] b_bist_wen;
  logic [9:0] b_bist_ren;
  logic [7:0] b_bist_address [10];
  logic [15:0] list_bist_a_din [8];
  logic [15:0] list_bist_b_din [8];
  logic [31:0] vote_bist_a_din [2];
  logic [31:0] vote_bist_b_din [2];

  // LINK X0
  link_receiver u_rx_x0 (
    .clk(link_clk[0]),
    .rst_n(rst_n_hit[0]),
    .data(hit_data[1:0]),
    .word_valid(rx_valid[0]),
    .word(rx_word[0])
  );

  async_fifo #(.WIDTH(13)) u_fifo_x0 (
    .write_clk(link_clk[0]),
    .write_rst_n(rst_n_hit[0]),
    .write_valid(rx_valid[0]),
    .write_data(rx_word[0]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[0]),
    .read_valid(fifo_valid[0]),
    .read_data(fifo_word[0]),
    .read_ready(fifo_ready[0]),
    .word_lost(fifo_lost[0])
  );

  clusterer u_clus_x0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[0]),
    .word(fifo_word[0]),
    .word_ready(fifo_ready[0]),
    .word_lost(fifo_lost[0]),
    .header_valid(header_valid[0]),
    .header_tag(header_tag[0]),
    .header_ack(header_ack[0]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[0]),
    .trailer_tag(trailer_tag[0]),
    .trailer_count(trailer_count[0]),
    .trailer_overflow(trailer_overflow[0]),
    .trailer_ack(trailer_ack[0]),
    .abort_event(abort_event[0]),
    .link_error(link_error[0]),
    .ram_write(list_write[0]),
    .ram_address(list_write_address[0]),
    .ram_data(list_write_data[0])
  );

  list_ram u_list_x0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[0]),
    .a_wen(list_write[0]),
    .a_ren(1'b0),
    .a_address(list_write_address[0]),
    .a_din(list_write_data[0]),
    .a_dout(),
    .b_men(list_read[0]),
    .b_wen(1'b0),
    .b_ren(list_read[0]),
    .b_address(list_read_address[0]),
    .b_din(16'd0),
    .b_dout(list_read_data[0]),
    .bist_en(bist_en[0]),
    .a_bist_men(a_bist_men[0]),
    .a_bist_wen(a_bist_wen[0]),
    .a_bist_ren(a_bist_ren[0]),
    .a_bist_address(a_bist_address[0]),
    .a_bist_din(list_bist_a_din[0]),
    .b_bist_men(b_bist_men[0]),
    .b_bist_wen(b_bist_wen[0]),
    .b_bist_ren(b_bist_ren[0]),
    .b_bist_address(b_bist_address[0]),
    .b_bist_din(list_bist_b_din[0])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_x0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[0]),
    .a_bist_men(a_bist_men[0]),
    .a_bist_wen(a_bist_wen[0]),
    .a_bist_ren(a_bist_ren[0]),
    .a_bist_address(a_bist_address[0]),
    .a_bist_din(list_bist_a_din[0]),
    .b_bist_men(b_bist_men[0]),
    .b_bist_wen(b_bist_wen[0]),
    .b_bist_ren(b_bist_ren[0]),
    .b_bist_address(b_bist_address[0]),
    .b_bist_din(list_bist_b_din[0]),
    .read_data(list_read_data[0]),
    .fail(collar_fail[0])
  );

  // LINK X1
  link_receiver u_rx_x1 (
    .clk(link_clk[1]),
    .rst_n(rst_n_hit[1]),
    .data(hit_data[3:2]),
    .word_valid(rx_valid[1]),
    .word(rx_word[1])
  );

  async_fifo #(.WIDTH(13)) u_fifo_x1 (
    .write_clk(link_clk[1]),
    .write_rst_n(rst_n_hit[1]),
    .write_valid(rx_valid[1]),
    .write_data(rx_word[1]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[1]),
    .read_valid(fifo_valid[1]),
    .read_data(fifo_word[1]),
    .read_ready(fifo_ready[1]),
    .word_lost(fifo_lost[1])
  );

  clusterer u_clus_x1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[1]),
    .word(fifo_word[1]),
    .word_ready(fifo_ready[1]),
    .word_lost(fifo_lost[1]),
    .header_valid(header_valid[1]),
    .header_tag(header_tag[1]),
    .header_ack(header_ack[1]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[1]),
    .trailer_tag(trailer_tag[1]),
    .trailer_count(trailer_count[1]),
    .trailer_overflow(trailer_overflow[1]),
    .trailer_ack(trailer_ack[1]),
    .abort_event(abort_event[1]),
    .link_error(link_error[1]),
    .ram_write(list_write[1]),
    .ram_address(list_write_address[1]),
    .ram_data(list_write_data[1])
  );

  list_ram u_list_x1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[1]),
    .a_wen(list_write[1]),
    .a_ren(1'b0),
    .a_address(list_write_address[1]),
    .a_din(list_write_data[1]),
    .a_dout(),
    .b_men(list_read[1]),
    .b_wen(1'b0),
    .b_ren(list_read[1]),
    .b_address(list_read_address[1]),
    .b_din(16'd0),
    .b_dout(list_read_data[1]),
    .bist_en(bist_en[1]),
    .a_bist_men(a_bist_men[1]),
    .a_bist_wen(a_bist_wen[1]),
    .a_bist_ren(a_bist_ren[1]),
    .a_bist_address(a_bist_address[1]),
    .a_bist_din(list_bist_a_din[1]),
    .b_bist_men(b_bist_men[1]),
    .b_bist_wen(b_bist_wen[1]),
    .b_bist_ren(b_bist_ren[1]),
    .b_bist_address(b_bist_address[1]),
    .b_bist_din(list_bist_b_din[1])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_x1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[1]),
    .a_bist_men(a_bist_men[1]),
    .a_bist_wen(a_bist_wen[1]),
    .a_bist_ren(a_bist_ren[1]),
    .a_bist_address(a_bist_address[1]),
    .a_bist_din(list_bist_a_din[1]),
    .b_bist_men(b_bist_men[1]),
    .b_bist_wen(b_bist_wen[1]),
    .b_bist_ren(b_bist_ren[1]),
    .b_bist_address(b_bist_address[1]),
    .b_bist_din(list_bist_b_din[1]),
    .read_data(list_read_data[1]),
    .fail(collar_fail[1])
  );

  // LINK X2
  link_receiver u_rx_x2 (
    .clk(link_clk[2]),
    .rst_n(rst_n_hit[2]),
    .data(hit_data[5:4]),
    .word_valid(rx_valid[2]),
    .word(rx_word[2])
  );

  async_fifo #(.WIDTH(13)) u_fifo_x2 (
    .write_clk(link_clk[2]),
    .write_rst_n(rst_n_hit[2]),
    .write_valid(rx_valid[2]),
    .write_data(rx_word[2]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[2]),
    .read_valid(fifo_valid[2]),
    .read_data(fifo_word[2]),
    .read_ready(fifo_ready[2]),
    .word_lost(fifo_lost[2])
  );

  clusterer u_clus_x2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[2]),
    .word(fifo_word[2]),
    .word_ready(fifo_ready[2]),
    .word_lost(fifo_lost[2]),
    .header_valid(header_valid[2]),
    .header_tag(header_tag[2]),
    .header_ack(header_ack[2]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[2]),
    .trailer_tag(trailer_tag[2]),
    .trailer_count(trailer_count[2]),
    .trailer_overflow(trailer_overflow[2]),
    .trailer_ack(trailer_ack[2]),
    .abort_event(abort_event[2]),
    .link_error(link_error[2]),
    .ram_write(list_write[2]),
    .ram_address(list_write_address[2]),
    .ram_data(list_write_data[2])
  );

  list_ram u_list_x2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[2]),
    .a_wen(list_write[2]),
    .a_ren(1'b0),
    .a_address(list_write_address[2]),
    .a_din(list_write_data[2]),
    .a_dout(),
    .b_men(list_read[2]),
    .b_wen(1'b0),
    .b_ren(list_read[2]),
    .b_address(list_read_address[2]),
    .b_din(16'd0),
    .b_dout(list_read_data[2]),
    .bist_en(bist_en[2]),
    .a_bist_men(a_bist_men[2]),
    .a_bist_wen(a_bist_wen[2]),
    .a_bist_ren(a_bist_ren[2]),
    .a_bist_address(a_bist_address[2]),
    .a_bist_din(list_bist_a_din[2]),
    .b_bist_men(b_bist_men[2]),
    .b_bist_wen(b_bist_wen[2]),
    .b_bist_ren(b_bist_ren[2]),
    .b_bist_address(b_bist_address[2]),
    .b_bist_din(list_bist_b_din[2])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_x2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[2]),
    .a_bist_men(a_bist_men[2]),
    .a_bist_wen(a_bist_wen[2]),
    .a_bist_ren(a_bist_ren[2]),
    .a_bist_address(a_bist_address[2]),
    .a_bist_din(list_bist_a_din[2]),
    .b_bist_men(b_bist_men[2]),
    .b_bist_wen(b_bist_wen[2]),
    .b_bist_ren(b_bist_ren[2]),
    .b_bist_address(b_bist_address[2]),
    .b_bist_din(list_bist_b_din[2]),
    .read_data(list_read_data[2]),
    .fail(collar_fail[2])
  );

  // LINK X3
  link_receiver u_rx_x3 (
    .clk(link_clk[3]),
    .rst_n(rst_n_hit[3]),
    .data(hit_data[7:6]),
    .word_valid(rx_valid[3]),
    .word(rx_word[3])
  );

  async_fifo #(.WIDTH(13)) u_fifo_x3 (
    .write_clk(link_clk[3]),
    .write_rst_n(rst_n_hit[3]),
    .write_valid(rx_valid[3]),
    .write_data(rx_word[3]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[3]),
    .read_valid(fifo_valid[3]),
    .read_data(fifo_word[3]),
    .read_ready(fifo_ready[3]),
    .word_lost(fifo_lost[3])
  );

  clusterer u_clus_x3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[3]),
    .word(fifo_word[3]),
    .word_ready(fifo_ready[3]),
    .word_lost(fifo_lost[3]),
    .header_valid(header_valid[3]),
    .header_tag(header_tag[3]),
    .header_ack(header_ack[3]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[3]),
    .trailer_tag(trailer_tag[3]),
    .trailer_count(trailer_count[3]),
    .trailer_overflow(trailer_overflow[3]),
    .trailer_ack(trailer_ack[3]),
    .abort_event(abort_event[3]),
    .link_error(link_error[3]),
    .ram_write(list_write[3]),
    .ram_address(list_write_address[3]),
    .ram_data(list_write_data[3])
  );

  list_ram u_list_x3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[3]),
    .a_wen(list_write[3]),
    .a_ren(1'b0),
    .a_address(list_write_address[3]),
    .a_din(list_write_data[3]),
    .a_dout(),
    .b_men(list_read[3]),
    .b_wen(1'b0),
    .b_ren(list_read[3]),
    .b_address(list_read_address[3]),
    .b_din(16'd0),
    .b_dout(list_read_data[3]),
    .bist_en(bist_en[3]),
    .a_bist_men(a_bist_men[3]),
    .a_bist_wen(a_bist_wen[3]),
    .a_bist_ren(a_bist_ren[3]),
    .a_bist_address(a_bist_address[3]),
    .a_bist_din(list_bist_a_din[3]),
    .b_bist_men(b_bist_men[3]),
    .b_bist_wen(b_bist_wen[3]),
    .b_bist_ren(b_bist_ren[3]),
    .b_bist_address(b_bist_address[3]),
    .b_bist_din(list_bist_b_din[3])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_x3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[3]),
    .a_bist_men(a_bist_men[3]),
    .a_bist_wen(a_bist_wen[3]),
    .a_bist_ren(a_bist_ren[3]),
    .a_bist_address(a_bist_address[3]),
    .a_bist_din(list_bist_a_din[3]),
    .b_bist_men(b_bist_men[3]),
    .b_bist_wen(b_bist_wen[3]),
    .b_bist_ren(b_bist_ren[3]),
    .b_bist_address(b_bist_address[3]),
    .b_bist_din(list_bist_b_din[3]),
    .read_data(list_read_data[3]),
    .fail(collar_fail[3])
  );

  // LINK Y0
  link_receiver u_rx_y0 (
    .clk(link_clk[4]),
    .rst_n(rst_n_hit[4]),
    .data(hit_data[9:8]),
    .word_valid(rx_valid[4]),
    .word(rx_word[4])
  );

  async_fifo #(.WIDTH(13)) u_fifo_y0 (
    .write_clk(link_clk[4]),
    .write_rst_n(rst_n_hit[4]),
    .write_valid(rx_valid[4]),
    .write_data(rx_word[4]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[4]),
    .read_valid(fifo_valid[4]),
    .read_data(fifo_word[4]),
    .read_ready(fifo_ready[4]),
    .word_lost(fifo_lost[4])
  );

  clusterer u_clus_y0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[4]),
    .word(fifo_word[4]),
    .word_ready(fifo_ready[4]),
    .word_lost(fifo_lost[4]),
    .header_valid(header_valid[4]),
    .header_tag(header_tag[4]),
    .header_ack(header_ack[4]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[4]),
    .trailer_tag(trailer_tag[4]),
    .trailer_count(trailer_count[4]),
    .trailer_overflow(trailer_overflow[4]),
    .trailer_ack(trailer_ack[4]),
    .abort_event(abort_event[4]),
    .link_error(link_error[4]),
    .ram_write(list_write[4]),
    .ram_address(list_write_address[4]),
    .ram_data(list_write_data[4])
  );

  list_ram u_list_y0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[4]),
    .a_wen(list_write[4]),
    .a_ren(1'b0),
    .a_address(list_write_address[4]),
    .a_din(list_write_data[4]),
    .a_dout(),
    .b_men(list_read[4]),
    .b_wen(1'b0),
    .b_ren(list_read[4]),
    .b_address(list_read_address[4]),
    .b_din(16'd0),
    .b_dout(list_read_data[4]),
    .bist_en(bist_en[4]),
    .a_bist_men(a_bist_men[4]),
    .a_bist_wen(a_bist_wen[4]),
    .a_bist_ren(a_bist_ren[4]),
    .a_bist_address(a_bist_address[4]),
    .a_bist_din(list_bist_a_din[4]),
    .b_bist_men(b_bist_men[4]),
    .b_bist_wen(b_bist_wen[4]),
    .b_bist_ren(b_bist_ren[4]),
    .b_bist_address(b_bist_address[4]),
    .b_bist_din(list_bist_b_din[4])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_y0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[4]),
    .a_bist_men(a_bist_men[4]),
    .a_bist_wen(a_bist_wen[4]),
    .a_bist_ren(a_bist_ren[4]),
    .a_bist_address(a_bist_address[4]),
    .a_bist_din(list_bist_a_din[4]),
    .b_bist_men(b_bist_men[4]),
    .b_bist_wen(b_bist_wen[4]),
    .b_bist_ren(b_bist_ren[4]),
    .b_bist_address(b_bist_address[4]),
    .b_bist_din(list_bist_b_din[4]),
    .read_data(list_read_data[4]),
    .fail(collar_fail[4])
  );

  // LINK Y1
  link_receiver u_rx_y1 (
    .clk(link_clk[5]),
    .rst_n(rst_n_hit[5]),
    .data(hit_data[11:10]),
    .word_valid(rx_valid[5]),
    .word(rx_word[5])
  );

  async_fifo #(.WIDTH(13)) u_fifo_y1 (
    .write_clk(link_clk[5]),
    .write_rst_n(rst_n_hit[5]),
    .write_valid(rx_valid[5]),
    .write_data(rx_word[5]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[5]),
    .read_valid(fifo_valid[5]),
    .read_data(fifo_word[5]),
    .read_ready(fifo_ready[5]),
    .word_lost(fifo_lost[5])
  );

  clusterer u_clus_y1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[5]),
    .word(fifo_word[5]),
    .word_ready(fifo_ready[5]),
    .word_lost(fifo_lost[5]),
    .header_valid(header_valid[5]),
    .header_tag(header_tag[5]),
    .header_ack(header_ack[5]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[5]),
    .trailer_tag(trailer_tag[5]),
    .trailer_count(trailer_count[5]),
    .trailer_overflow(trailer_overflow[5]),
    .trailer_ack(trailer_ack[5]),
    .abort_event(abort_event[5]),
    .link_error(link_error[5]),
    .ram_write(list_write[5]),
    .ram_address(list_write_address[5]),
    .ram_data(list_write_data[5])
  );

  list_ram u_list_y1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[5]),
    .a_wen(list_write[5]),
    .a_ren(1'b0),
    .a_address(list_write_address[5]),
    .a_din(list_write_data[5]),
    .a_dout(),
    .b_men(list_read[5]),
    .b_wen(1'b0),
    .b_ren(list_read[5]),
    .b_address(list_read_address[5]),
    .b_din(16'd0),
    .b_dout(list_read_data[5]),
    .bist_en(bist_en[5]),
    .a_bist_men(a_bist_men[5]),
    .a_bist_wen(a_bist_wen[5]),
    .a_bist_ren(a_bist_ren[5]),
    .a_bist_address(a_bist_address[5]),
    .a_bist_din(list_bist_a_din[5]),
    .b_bist_men(b_bist_men[5]),
    .b_bist_wen(b_bist_wen[5]),
    .b_bist_ren(b_bist_ren[5]),
    .b_bist_address(b_bist_address[5]),
    .b_bist_din(list_bist_b_din[5])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_y1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[5]),
    .a_bist_men(a_bist_men[5]),
    .a_bist_wen(a_bist_wen[5]),
    .a_bist_ren(a_bist_ren[5]),
    .a_bist_address(a_bist_address[5]),
    .a_bist_din(list_bist_a_din[5]),
    .b_bist_men(b_bist_men[5]),
    .b_bist_wen(b_bist_wen[5]),
    .b_bist_ren(b_bist_ren[5]),
    .b_bist_address(b_bist_address[5]),
    .b_bist_din(list_bist_b_din[5]),
    .read_data(list_read_data[5]),
    .fail(collar_fail[5])
  );

  // LINK Y2
  link_receiver u_rx_y2 (
    .clk(link_clk[6]),
    .rst_n(rst_n_hit[6]),
    .data(hit_data[13:12]),
    .word_valid(rx_valid[6]),
    .word(rx_word[6])
  );

  async_fifo #(.WIDTH(13)) u_fifo_y2 (
    .write_clk(link_clk[6]),
    .write_rst_n(rst_n_hit[6]),
    .write_valid(rx_valid[6]),
    .write_data(rx_word[6]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[6]),
    .read_valid(fifo_valid[6]),
    .read_data(fifo_word[6]),
    .read_ready(fifo_ready[6]),
    .word_lost(fifo_lost[6])
  );

  clusterer u_clus_y2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[6]),
    .word(fifo_word[6]),
    .word_ready(fifo_ready[6]),
    .word_lost(fifo_lost[6]),
    .header_valid(header_valid[6]),
    .header_tag(header_tag[6]),
    .header_ack(header_ack[6]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[6]),
    .trailer_tag(trailer_tag[6]),
    .trailer_count(trailer_count[6]),
    .trailer_overflow(trailer_overflow[6]),
    .trailer_ack(trailer_ack[6]),
    .abort_event(abort_event[6]),
    .link_error(link_error[6]),
    .ram_write(list_write[6]),
    .ram_address(list_write_address[6]),
    .ram_data(list_write_data[6])
  );

  list_ram u_list_y2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[6]),
    .a_wen(list_write[6]),
    .a_ren(1'b0),
    .a_address(list_write_address[6]),
    .a_din(list_write_data[6]),
    .a_dout(),
    .b_men(list_read[6]),
    .b_wen(1'b0),
    .b_ren(list_read[6]),
    .b_address(list_read_address[6]),
    .b_din(16'd0),
    .b_dout(list_read_data[6]),
    .bist_en(bist_en[6]),
    .a_bist_men(a_bist_men[6]),
    .a_bist_wen(a_bist_wen[6]),
    .a_bist_ren(a_bist_ren[6]),
    .a_bist_address(a_bist_address[6]),
    .a_bist_din(list_bist_a_din[6]),
    .b_bist_men(b_bist_men[6]),
    .b_bist_wen(b_bist_wen[6]),
    .b_bist_ren(b_bist_ren[6]),
    .b_bist_address(b_bist_address[6]),
    .b_bist_din(list_bist_b_din[6])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_y2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[6]),
    .a_bist_men(a_bist_men[6]),
    .a_bist_wen(a_bist_wen[6]),
    .a_bist_ren(a_bist_ren[6]),
    .a_bist_address(a_bist_address[6]),
    .a_bist_din(list_bist_a_din[6]),
    .b_bist_men(b_bist_men[6]),
    .b_bist_wen(b_bist_wen[6]),
    .b_bist_ren(b_bist_ren[6]),
    .b_bist_address(b_bist_address[6]),
    .b_bist_din(list_bist_b_din[6]),
    .read_data(list_read_data[6]),
    .fail(collar_fail[6])
  );

  // LINK Y3
  link_receiver u_rx_y3 (
    .clk(link_clk[7]),
    .rst_n(rst_n_hit[7]),
    .data(hit_data[15:14]),
    .word_valid(rx_valid[7]),
    .word(rx_word[7])
  );

  async_fifo #(.WIDTH(13)) u_fifo_y3 (
    .write_clk(link_clk[7]),
    .write_rst_n(rst_n_hit[7]),
    .write_valid(rx_valid[7]),
    .write_data(rx_word[7]),
    .read_clk(clk),
    .read_rst_n(rst_n_core),
    .read_clear(link_hold[7]),
    .read_valid(fifo_valid[7]),
    .read_data(fifo_word[7]),
    .read_ready(fifo_ready[7]),
    .word_lost(fifo_lost[7])
  );

  clusterer u_clus_y3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .word_valid(fifo_valid[7]),
    .word(fifo_word[7]),
    .word_ready(fifo_ready[7]),
    .word_lost(fifo_lost[7]),
    .header_valid(header_valid[7]),
    .header_tag(header_tag[7]),
    .header_ack(header_ack[7]),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid[7]),
    .trailer_tag(trailer_tag[7]),
    .trailer_count(trailer_count[7]),
    .trailer_overflow(trailer_overflow[7]),
    .trailer_ack(trailer_ack[7]),
    .abort_event(abort_event[7]),
    .link_error(link_error[7]),
    .ram_write(list_write[7]),
    .ram_address(list_write_address[7]),
    .ram_data(list_write_data[7])
  );

  list_ram u_list_y3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(list_write[7]),
    .a_wen(list_write[7]),
    .a_ren(1'b0),
    .a_address(list_write_address[7]),
    .a_din(list_write_data[7]),
    .a_dout(),
    .b_men(list_read[7]),
    .b_wen(1'b0),
    .b_ren(list_read[7]),
    .b_address(list_read_address[7]),
    .b_din(16'd0),
    .b_dout(list_read_data[7]),
    .bist_en(bist_en[7]),
    .a_bist_men(a_bist_men[7]),
    .a_bist_wen(a_bist_wen[7]),
    .a_bist_ren(a_bist_ren[7]),
    .a_bist_address(a_bist_address[7]),
    .a_bist_din(list_bist_a_din[7]),
    .b_bist_men(b_bist_men[7]),
    .b_bist_wen(b_bist_wen[7]),
    .b_bist_ren(b_bist_ren[7]),
    .b_bist_address(b_bist_address[7]),
    .b_bist_din(list_bist_b_din[7])
  );

  mbist_collar #(.WIDTH(16)) u_collar_list_y3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[7]),
    .a_bist_men(a_bist_men[7]),
    .a_bist_wen(a_bist_wen[7]),
    .a_bist_ren(a_bist_ren[7]),
    .a_bist_address(a_bist_address[7]),
    .a_bist_din(list_bist_a_din[7]),
    .b_bist_men(b_bist_men[7]),
    .b_bist_wen(b_bist_wen[7]),
    .b_bist_ren(b_bist_ren[7]),
    .b_bist_address(b_bist_address[7]),
    .b_bist_din(list_bist_b_din[7]),
    .read_data(list_read_data[7]),
    .fail(collar_fail[7])
  );

  // EVENT BUILDER
  logic [1:0]             event_valid;
  logic [1:0]             event_ready;
  logic [1:0]             event_half;
  logic [1:0][3:0][7:0]   event_count;
  logic [1:0]             view_idle;
  logic [1:0]             rmw_idle;
  logic [1:0]             half_done;
  logic [1:0]             done_half;
  logic                   start_valid;
  logic                   start_half;
  logic [7:0]             start_tag;
  logic [5:0]             start_flags;
  logic [7:0]             link_enable;
  logic [15:0]            timeout;
  logic                   commit_pending;
  logic                   commit_done;
  logic                   count_event;
  logic                   count_drop;
  logic                   count_error;
  logic                   halves_free;
  logic                   clear_records;

  event_builder u_builder (
    .clk(clk),
    .rst_n(rst_n_core),
    .header_valid(header_valid),
    .header_tag(header_tag),
    .header_ack(header_ack),
    .ack_join(ack_join),
    .ack_half(ack_half),
    .trailer_valid(trailer_valid),
    .trailer_tag(trailer_tag),
    .trailer_count(trailer_count),
    .trailer_overflow(trailer_overflow),
    .trailer_ack(trailer_ack),
    .abort_event(abort_event),
    .link_error(link_error),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_half(event_half),
    .event_count(event_count),
    .view_idle(view_idle),
    .rmw_idle(rmw_idle),
    .half_done(half_done),
    .done_half(done_half),
    .start_valid(start_valid),
    .start_half(start_half),
    .start_tag(start_tag),
    .start_flags(start_flags),
    .link_enable(link_enable),
    .link_reset(link_reset),
    .timeout(timeout),
    .commit_pending(commit_pending),
    .commit_done(commit_done),
    .count_event(count_event),
    .count_drop(count_drop),
    .count_error(count_error),
    .mbist_hold(mbist_hold),
    .halves_free(halves_free),
    .clear_records(clear_records)
  );

  // WORKING CONFIGURATION
  group_config_t config_x_g1;
  group_config_t config_x_g2;
  group_config_t config_y_g1;
  group_config_t config_y_g2;
  logic [7:0]    threshold_x;
  logic [7:0]    threshold_y;

  // MEMORY TEST CONTROL
  logic       mbist_start;
  logic       mbist_busy;
  logic       mbist_done;
  logic [9:0] mbist_fail;
  logic       clear_maps;

  // COINCIDENCE NETS
  logic       result_valid [2];
  logic       result_parity [2];
  logic       result_above [2];
  logic       peak_valid [2];
  logic [9:0] peak_cell [2];
  logic [7:0] peak_count [2];
  logic       end_entry [2];

  // VIEW X
  logic [7:0] seed_x_count [4];
  logic       seed_x_list_read [4];
  logic [7:0] seed_x_list_address [4];
  cluster_t   seed_x_list_data [4];
  logic       vote_x_valid;
  logic       vote_x_count;
  logic [9:0] vote_x_cell;
  logic       vote_x_parity;
  logic       vote_x_end;
  logic       ram_x_a_men;
  logic       ram_x_a_ren;
  logic [7:0] ram_x_a_address;
  logic [31:0] ram_x_a_dout;
  logic       ram_x_b_men;
  logic       ram_x_b_wen;
  logic [7:0] ram_x_b_address;
  logic [31:0] ram_x_b_din;
  logic [31:0] ram_x_b_dout;

  assign seed_x_count[0] = event_count[0][0];
  assign seed_x_count[1] = event_count[0][1];
  assign seed_x_count[2] = event_count[0][2];
  assign seed_x_count[3] = event_count[0][3];
  assign list_read[0] = seed_x_list_read[0];
  assign list_read_address[0] = seed_x_list_address[0];
  assign seed_x_list_data[0] = list_read_data[0];
  assign list_read[1] = seed_x_list_read[1];
  assign list_read_address[1] = seed_x_list_address[1];
  assign seed_x_list_data[1] = list_read_data[1];
  assign list_read[2] = seed_x_list_read[2];
  assign list_read_address[2] = seed_x_list_address[2];
  assign seed_x_list_data[2] = list_read_data[2];
  assign list_read[3] = seed_x_list_read[3];
  assign list_read_address[3] = seed_x_list_address[3];
  assign seed_x_list_data[3] = list_read_data[3];

  seed_view #(.LANES(LANES)) u_seed_x (
    .clk(clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .event_valid(event_valid[0]),
    .event_half(event_half[0]),
    .event_count(seed_x_count),
    .event_ready(event_ready[0]),
    .config_g1(config_x_g1),
    .config_g2(config_x_g2),
    .list_read(seed_x_list_read),
    .list_address(seed_x_list_address),
    .list_data(seed_x_list_data),
    .vote_valid(vote_x_valid),
    .vote_count(vote_x_count),
    .vote_cell(vote_x_cell),
    .vote_parity(vote_x_parity),
    .vote_end(vote_x_end),
    .view_idle(view_idle[0])
  );

  vote_rmw u_rmw_x (
    .clk(clk),
    .rst_n(rst_n_core),
    .vote_valid(vote_x_valid),
    .vote_count(vote_x_count),
    .vote_cell(vote_x_cell),
    .vote_parity(vote_x_parity),
    .vote_end(vote_x_end),
    .threshold(threshold_x),
    .clear_maps(clear_maps),
    .a_men(ram_x_a_men),
    .a_ren(ram_x_a_ren),
    .a_address(ram_x_a_address),
    .a_dout(ram_x_a_dout),
    .b_men(ram_x_b_men),
    .b_wen(ram_x_b_wen),
    .b_address(ram_x_b_address),
    .b_din(ram_x_b_din),
    .result_valid(result_valid[0]),
    .result_parity(result_parity[0]),
    .result_above(result_above[0]),
    .peak_valid(peak_valid[0]),
    .peak_cell(peak_cell[0]),
    .peak_count(peak_count[0]),
    .half_done(half_done[0]),
    .done_half(done_half[0]),
    .end_entry(end_entry[0]),
    .rmw_idle(rmw_idle[0])
  );

  vote_ram u_vote_x (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(ram_x_a_men),
    .a_wen(1'b0),
    .a_ren(ram_x_a_ren),
    .a_address(ram_x_a_address),
    .a_din(32'd0),
    .a_dout(ram_x_a_dout),
    .b_men(ram_x_b_men),
    .b_wen(ram_x_b_wen),
    .b_ren(1'b0),
    .b_address(ram_x_b_address),
    .b_din(ram_x_b_din),
    .b_dout(ram_x_b_dout),
    .bist_en(bist_en[8]),
    .a_bist_men(a_bist_men[8]),
    .a_bist_wen(a_bist_wen[8]),
    .a_bist_ren(a_bist_ren[8]),
    .a_bist_address(a_bist_address[8]),
    .a_bist_din(vote_bist_a_din[0]),
    .b_bist_men(b_bist_men[8]),
    .b_bist_wen(b_bist_wen[8]),
    .b_bist_ren(b_bist_ren[8]),
    .b_bist_address(b_bist_address[8]),
    .b_bist_din(vote_bist_b_din[0])
  );

  mbist_collar #(.WIDTH(32)) u_collar_vote_x (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[8]),
    .a_bist_men(a_bist_men[8]),
    .a_bist_wen(a_bist_wen[8]),
    .a_bist_ren(a_bist_ren[8]),
    .a_bist_address(a_bist_address[8]),
    .a_bist_din(vote_bist_a_din[0]),
    .b_bist_men(b_bist_men[8]),
    .b_bist_wen(b_bist_wen[8]),
    .b_bist_ren(b_bist_ren[8]),
    .b_bist_address(b_bist_address[8]),
    .b_bist_din(vote_bist_b_din[0]),
    .read_data(ram_x_b_dout),
    .fail(collar_fail[8])
  );

  // VIEW Y
  logic [7:0] seed_y_count [4];
  logic       seed_y_list_read [4];
  logic [7:0] seed_y_list_address [4];
  cluster_t   seed_y_list_data [4];
  logic       vote_y_valid;
  logic       vote_y_count;
  logic [9:0] vote_y_cell;
  logic       vote_y_parity;
  logic       vote_y_end;
  logic       ram_y_a_men;
  logic       ram_y_a_ren;
  logic [7:0] ram_y_a_address;
  logic [31:0] ram_y_a_dout;
  logic       ram_y_b_men;
  logic       ram_y_b_wen;
  logic [7:0] ram_y_b_address;
  logic [31:0] ram_y_b_din;
  logic [31:0] ram_y_b_dout;

  assign seed_y_count[0] = event_count[1][0];
  assign seed_y_count[1] = event_count[1][1];
  assign seed_y_count[2] = event_count[1][2];
  assign seed_y_count[3] = event_count[1][3];
  assign list_read[4] = seed_y_list_read[0];
  assign list_read_address[4] = seed_y_list_address[0];
  assign seed_y_list_data[0] = list_read_data[4];
  assign list_read[5] = seed_y_list_read[1];
  assign list_read_address[5] = seed_y_list_address[1];
  assign seed_y_list_data[1] = list_read_data[5];
  assign list_read[6] = seed_y_list_read[2];
  assign list_read_address[6] = seed_y_list_address[2];
  assign seed_y_list_data[2] = list_read_data[6];
  assign list_read[7] = seed_y_list_read[3];
  assign list_read_address[7] = seed_y_list_address[3];
  assign seed_y_list_data[3] = list_read_data[7];

  seed_view #(.LANES(LANES)) u_seed_y (
    .clk(clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .event_valid(event_valid[1]),
    .event_half(event_half[1]),
    .event_count(seed_y_count),
    .event_ready(event_ready[1]),
    .config_g1(config_y_g1),
    .config_g2(config_y_g2),
    .list_read(seed_y_list_read),
    .list_address(seed_y_list_address),
    .list_data(seed_y_list_data),
    .vote_valid(vote_y_valid),
    .vote_count(vote_y_count),
    .vote_cell(vote_y_cell),
    .vote_parity(vote_y_parity),
    .vote_end(vote_y_end),
    .view_idle(view_idle[1])
  );

  vote_rmw u_rmw_y (
    .clk(clk),
    .rst_n(rst_n_core),
    .vote_valid(vote_y_valid),
    .vote_count(vote_y_count),
    .vote_cell(vote_y_cell),
    .vote_parity(vote_y_parity),
    .vote_end(vote_y_end),
    .threshold(threshold_y),
    .clear_maps(clear_maps),
    .a_men(ram_y_a_men),
    .a_ren(ram_y_a_ren),
    .a_address(ram_y_a_address),
    .a_dout(ram_y_a_dout),
    .b_men(ram_y_b_men),
    .b_wen(ram_y_b_wen),
    .b_address(ram_y_b_address),
    .b_din(ram_y_b_din),
    .result_valid(result_valid[1]),
    .result_parity(result_parity[1]),
    .result_above(result_above[1]),
    .peak_valid(peak_valid[1]),
    .peak_cell(peak_cell[1]),
    .peak_count(peak_count[1]),
    .half_done(half_done[1]),
    .done_half(done_half[1]),
    .end_entry(end_entry[1]),
    .rmw_idle(rmw_idle[1])
  );

  vote_ram u_vote_y (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_men(ram_y_a_men),
    .a_wen(1'b0),
    .a_ren(ram_y_a_ren),
    .a_address(ram_y_a_address),
    .a_din(32'd0),
    .a_dout(ram_y_a_dout),
    .b_men(ram_y_b_men),
    .b_wen(ram_y_b_wen),
    .b_ren(1'b0),
    .b_address(ram_y_b_address),
    .b_din(ram_y_b_din),
    .b_dout(ram_y_b_dout),
    .bist_en(bist_en[9]),
    .a_bist_men(a_bist_men[9]),
    .a_bist_wen(a_bist_wen[9]),
    .a_bist_ren(a_bist_ren[9]),
    .a_bist_address(a_bist_address[9]),
    .a_bist_din(vote_bist_a_din[1]),
    .b_bist_men(b_bist_men[9]),
    .b_bist_wen(b_bist_wen[9]),
    .b_bist_ren(b_bist_ren[9]),
    .b_bist_address(b_bist_address[9]),
    .b_bist_din(vote_bist_b_din[1])
  );

  mbist_collar #(.WIDTH(32)) u_collar_vote_y (
    .clk(clk),
    .rst_n(rst_n_core),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .bist_en(bist_en[9]),
    .a_bist_men(a_bist_men[9]),
    .a_bist_wen(a_bist_wen[9]),
    .a_bist_ren(a_bist_ren[9]),
    .a_bist_address(a_bist_address[9]),
    .a_bist_din(vote_bist_a_din[1]),
    .b_bist_men(b_bist_men[9]),
    .b_bist_wen(b_bist_wen[9]),
    .b_bist_ren(b_bist_ren[9]),
    .b_bist_address(b_bist_address[9]),
    .b_bist_din(vote_bist_b_din[1]),
    .read_data(ram_y_b_dout),
    .fail(collar_fail[9])
  );

  // MEMORY TEST
  mbist_sequencer u_mbist (
    .clk(clk),
    .rst_n(rst_n_core),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_hold(mbist_hold),
    .halves_free(halves_free),
    .clear_records(clear_records),
    .view_idle_x(view_idle[0]),
    .view_idle_y(view_idle[1]),
    .rmw_idle_x(rmw_idle[0]),
    .rmw_idle_y(rmw_idle[1]),
    .clear_maps(clear_maps),
    .march_active(march_active),
    .march_enable(march_enable),
    .march_men(march_men),
    .march_write(march_write),
    .march_read(march_read),
    .march_address(march_address),
    .march_background(march_background),
    .march_expect(march_expect),
    .collar_fail(collar_fail)
  );

  // COINCIDENCE AND TRIGGER OUTPUT
  logic       trig_req_q;
  logic [1:0] trig_data_q;
  logic       count_trigger;
  logic       count_frame_lost;
  logic       half_next;
  logic       half_clk;
  logic [7:0] revision;

  coincidence u_coinc (
    .clk(clk),
    .rst_n(rst_n_core),
    .start_valid(start_valid),
    .start_half(start_half),
    .start_tag(start_tag),
    .start_flags(start_flags),
    .result_valid_x(result_valid[0]),
    .result_parity_x(result_parity[0]),
    .result_above_x(result_above[0]),
    .peak_valid_x(peak_valid[0]),
    .peak_cell_x(peak_cell[0]),
    .peak_count_x(peak_count[0]),
    .end_entry_x(end_entry[0]),
    .result_valid_y(result_valid[1]),
    .result_parity_y(result_parity[1]),
    .result_above_y(result_above[1]),
    .peak_valid_y(peak_valid[1]),
    .peak_cell_y(peak_cell[1]),
    .peak_count_y(peak_count[1]),
    .end_entry_y(end_entry[1]),
    .trig_req_q(trig_req_q),
    .trig_data_q(trig_data_q),
    .half_next(half_next),
    .count_trigger(count_trigger),
    .count_frame_lost(count_frame_lost),
    .coinc_idle()
  );

  // Trigger outputs are delayed against trig_clk for hold at the receiver.
  logic       trig_req_late;
  logic [1:0] trig_data_late;

  delay_line u_delay_trig_req (
    .data_in(trig_req_q),
    .data_out(trig_req_late)
  );

  delay_line u_delay_trig_data_0 (
    .data_in(trig_data_q[0]),
    .data_out(trig_data_late[0])
  );

  delay_line u_delay_trig_data_1 (
    .data_in(trig_data_q[1]),
    .data_out(trig_data_late[1])
  );

  trigger_clock u_trig_clock (
    .clk(clk),
    .rst_n(rst_n_core),
    .half_next(half_next),
    .half_clk(half_clk)
  );

  // KEPT KIT CELLS
  kit_cells u_kit_cells (
    .half_clk(half_clk),
    .trig_clk(trig_clk),
    .revision(revision)
  );

  // SCAN OUTPUT SELECT
  // Tie cells hold the scan_out nets low by name until scan insertion connects the chain ends to them.
  logic scan_out_0;
  logic scan_out_1;
  logic scan_out_2;
  logic scan_out_3;
  logic spi_miso_core;

  sg13g2_tielo u_scan_tie_0 (.L_LO(scan_out_0));
  sg13g2_tielo u_scan_tie_1 (.L_LO(scan_out_1));
  sg13g2_tielo u_scan_tie_2 (.L_LO(scan_out_2));
  sg13g2_tielo u_scan_tie_3 (.L_LO(scan_out_3));

  scan_out_mux u_scan_out_0 (
    .functional_data(trig_data_late[0]),
    .scan_data(scan_out_0),
    .test_mode(test_mode),
    .pad_data(trig_data[0])
  );

  scan_out_mux u_scan_out_1 (
    .functional_data(trig_data_late[1]),
    .scan_data(scan_out_1),
    .test_mode(test_mode),
    .pad_data(trig_data[1])
  );

  scan_out_mux u_scan_out_2 (
    .functional_data(trig_req_late),
    .scan_data(scan_out_2),
    .test_mode(test_mode),
    .pad_data(trig_req)
  );

  scan_out_mux u_scan_out_3 (
    .functional_data(spi_miso_core),
    .scan_data(scan_out_3),
    .test_mode(test_mode),
    .pad_data(spi_miso)
  );

  // SPI AND REGISTERS
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        address_toggle;
  logic [6:0]  read_address;
  logic [15:0] read_data;

  // The SPI pad drives while selected, and always in test mode for the scan chain.
  assign spi_miso_enable = ~spi_cs_n | test_mode;

  // The handshake registers take rst_n alone, because spi_sclk does not run outside a transaction.
  spi_slave u_spi (
    .clk(spi_clk),
    .rst_n(rst_n),
    .rst_n_spi(rst_n_spi),
    .mosi(spi_mosi),
    .miso(spi_miso_core),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .address_toggle(address_toggle),
    .read_address(read_address),
    .read_data(read_data)
  );

  register_file u_regs (
    .clk(clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .address_toggle(address_toggle),
    .read_address(read_address),
    .read_data(read_data),
    .config_x_g1(config_x_g1),
    .config_x_g2(config_x_g2),
    .config_y_g1(config_y_g1),
    .config_y_g2(config_y_g2),
    .threshold_x(threshold_x),
    .threshold_y(threshold_y),
    .link_enable(link_enable),
    .link_reset(link_reset),
    .timeout(timeout),
    .commit_pending(commit_pending),
    .commit_done(commit_done),
    .count_event(count_event),
    .count_drop(count_drop),
    .count_error(count_error),
    .count_trigger(count_trigger),
    .count_frame_lost(count_frame_lost),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .revision(revision)
  );

endmodule
