// Word framing of one hit link, in the link's own clock domain.
module link_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  data,
  output logic        word_valid,
  output logic [12:0] word          // {type, field}, start bit and bits 12:11 left out
);

  logic       framed;
  logic [2:0] gap_count;
  logic       in_word;
  logic [2:0] cycle;
  logic [10:0] payload;

  // GAP SEARCH
  // Words are framed only after eight all-zero cycles, because a gap of that length precedes every header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      gap_count <= '0;
    end else if (!framed) begin
      if (data != 2'b00) begin
        gap_count <= '0;
      end else if (gap_count == 3'd7) begin
        framed <= 1'b1;
      end else begin
        gap_count <= gap_count + 3'd1;
      end
    end
  end

  // WORD COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= 1'b0;
      cycle <= '0;
    end else if (in_word) begin
      cycle <= cycle + 3'd1;
      if (cycle == 3'd7) begin
        in_word <= 1'b0;
      end
    end else if (framed && data[1]) begin
      in_word <= 1'b1;
      cycle <= 3'd1;
    end
  end

  // PAYLOAD SHIFT
  // The first three cycles each carry one wanted bit (14, 13, 10), the next four carry two.
  always_ff @(posedge clk) begin
    if (!in_word || cycle <= 3'd2) begin
      payload <= {payload[9:0], (in_word && cycle == 3'd1) ? data[1] : data[0]};
    end else begin
      payload <= {payload[8:0], data};
    end
  end

  // FIFO PUSH
  assign word_valid = in_word && cycle == 3'd7;
  assign word = {payload, data};

endmodule
