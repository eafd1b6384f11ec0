// Memory test collar at one SRAM macro.
module mbist_collar #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,

    // broadcast from the sequencer
    input  logic             march_active,
    input  logic             march_enable,
    input  logic             march_men,
    input  logic             march_write,
    input  logic             march_read,
    input  logic [7:0]       march_address,
    input  logic             march_background,
    input  logic             march_expect,

    // macro test pins
    output logic             bist_en,
    output logic             a_bist_men,
    output logic             a_bist_wen,
    output logic             a_bist_ren,
    output logic [7:0]       a_bist_address,
    output logic [WIDTH-1:0] a_bist_din,
    output logic             b_bist_men,
    output logic             b_bist_wen,
    output logic             b_bist_ren,
    output logic [7:0]       b_bist_address,
    output logic [WIDTH-1:0] b_bist_din,
    input  logic [WIDTH-1:0] read_data,

    output logic             fail
);

  // BROADCAST STAGE

  logic       active;
  logic       write_access;
  logic       read_access;
  logic [7:0] address;
  logic       background;
  logic       expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      bist_en      <= 1'b0;
      write_access <= 1'b0;
      read_access  <= 1'b0;
    end else begin
      active       <= march_active;
      bist_en      <= march_enable;
      write_access <= march_men & march_write;
      read_access  <= march_men & march_read;
    end
  end

  always_ff @(posedge clk) begin
    address    <= march_address;
    background <= march_background;
    expected   <= march_expect;
  end

  // writes on port A, reads on port B
  assign a_bist_men     = write_access;
  assign a_bist_wen     = write_access;
  assign a_bist_ren     = 1'b0;
  assign a_bist_address = address;
  assign a_bist_din     = {WIDTH{background}};
  assign b_bist_men     = read_access;
  assign b_bist_wen     = 1'b0;
  assign b_bist_ren     = read_access;
  assign b_bist_address = address;
  assign b_bist_din     = '0;

  // COMPARE

  logic             check_sampled;
  logic             check_ready;
  logic             expect_sampled;
  logic             expect_ready;
  logic [WIDTH-1:0] read_word;  // macro DOUT, no logic ahead

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sampled <= 1'b0;
      check_ready   <= 1'b0;
    end else begin
      check_sampled <= read_access;
      check_ready   <= check_sampled;
    end
  end

  always_ff @(posedge clk) begin
    expect_sampled <= expected;
    expect_ready   <= expect_sampled;
    read_word      <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (!active) begin
      fail <= 1'b0;
    end else if (check_ready && read_word != {WIDTH{expect_ready}}) begin
      fail <= 1'b1;
    end
  end

endmodule
