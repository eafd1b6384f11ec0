// Residual lane: one middle cluster checked against the shared prediction.
module residual_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // shadow load and swap
  input  logic               load_select,
  input  logic [11:0]        load_centroid,
  input  logic [8:0]         load_window,
  input  logic               swap,

  // pair terms from a fanout copy
  input  logic signed [13:0] pred,
  input  logic signed [12:0] t,
  input  logic [3:0]         vertex_shift,
  input  logic signed [7:0]  vertex_offset,
  input  logic [4:0]         vertex_min,
  input  logic [4:0]         vertex_max,

  output logic               accept,
  output logic [4:0]         vertex
);

  // SHADOW AND ACTIVE CLUSTER

  logic        shadow_clk;
  logic        active_clk;
  logic        shadow_valid;
  logic [11:0] shadow_centroid;
  logic [8:0]  shadow_window;
  logic        active_valid;
  logic [11:0] active_centroid;
  logic [8:0]  active_window;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load_select),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_centroid <= load_centroid;
    shadow_window   <= load_window;
  end

  always_ff @(posedge active_clk) begin
    active_centroid <= shadow_centroid;
    active_window   <= shadow_window;
  end

  // A load may land on the swap edge, and it then belongs to the next batch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (load_select) begin
        shadow_valid <= 1'b1;
      end else if (swap) begin
        shadow_valid <= 1'b0;
      end
      if (swap) begin
        active_valid <= shadow_valid;
      end
    end
  end

  // WINDOW AND VERTEX SHIFT

  logic signed [14:0] pred_extended;
  logic signed [14:0] centroid_extended;
  logic signed [14:0] window_extended;
  logic signed [13:0] vertex_difference;
  logic               vertex_outside;
  logic               stage_window;
  logic               stage_outside;
  logic signed [8:0]  stage_vertex;

  assign pred_extended     = 15'(pred);
  assign centroid_extended = $signed({3'd0, active_centroid});
  assign window_extended   = $signed({6'd0, active_window});
  assign vertex_difference = $signed({2'd0, active_centroid}) - 14'(t);

  // Only nine bits of the shifted vertex are kept, so flag a value outside them.
  always_comb begin
    vertex_outside = 1'b0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      vertex_outside |= (vertex_difference[bit_index + 8] ^ vertex_difference[13])
                      & (vertex_shift <= 4'(bit_index));
    end
  end

  always_ff @(posedge clk) begin
    stage_window  <= active_valid
                   & (pred_extended + window_extended >= centroid_extended)
                   & (centroid_extended + window_extended >= pred_extended);
    stage_outside <= vertex_outside;
    stage_vertex  <= 9'(vertex_difference >>> vertex_shift);
  end

  // VERTEX BIN AND ACCEPT

  logic signed [9:0] vertex_sum;

  assign vertex_sum = 10'(stage_vertex) + 10'(vertex_offset);

  always_ff @(posedge clk) begin
    accept <= stage_window & ~stage_outside
            & (vertex_sum >= $signed({5'd0, vertex_min}))
            & (vertex_sum <= $signed({5'd0, vertex_max}));
    vertex <= vertex_sum[4:0];
  end

endmodule
