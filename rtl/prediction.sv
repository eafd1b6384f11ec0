// Shared track prediction, angle bin and vertex term for the residual lanes.
module prediction
  import bluff_tst_pkg::*;
#(
  parameter int LANES = 16,
  parameter int LANE_BITS = $clog2(LANES),
  parameter int COPIES = (LANES + 3) / 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  group_config_t         config_g1,
  input  group_config_t         config_g2,

  // pair from the generator, its group known a cycle early
  input  logic                  operand_group,
  input  logic                  pair_valid,
  input  logic                  pair_real,
  input  logic                  pair_group,
  input  logic                  pair_batch_start,
  input  logic                  pair_end,
  input  logic                  pair_parity,
  input  logic [11:0]           pair_a,
  input  logic signed [12:0]    pair_difference,

  // middle cluster read by the loader
  input  logic                  loaded_valid,
  input  logic [LANE_BITS-1:0]  loaded_lane,
  input  logic                  loaded_group,
  input  cluster_t              loaded_cluster,

  // to the lanes
  output logic [LANES-1:0]      load_select,
  output logic [11:0]           load_centroid,
  output logic [8:0]            load_window,
  output logic                  fanout_swap [COPIES],
  output logic signed [13:0]    fanout_pred [COPIES],
  output logic signed [12:0]    fanout_t [COPIES],
  output logic [3:0]            fanout_vertex_shift [COPIES],
  output logic signed [7:0]     lane_vertex_offset,
  output logic [4:0]            lane_vertex_min,
  output logic [4:0]            lane_vertex_max,

  // pair result, aligned with the lane outputs
  output logic                  result_valid,
  output logic                  result_vote,
  output logic                  result_end,
  output logic                  result_parity,
  output logic [4:0]            result_angle
);

  // WINDOW OF A LOADED CLUSTER

  logic [7:0] load_base;
  logic [3:0] load_scale;

  assign load_base  = loaded_group ? config_g2.win_base : config_g1.win_base;
  assign load_scale = loaded_group ? config_g2.win_scale : config_g1.win_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_select <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        load_select[lane] <= loaded_valid & (loaded_lane == LANE_BITS'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    load_centroid <= loaded_cluster.centroid;
    load_window   <= {1'b0, load_base} + {5'd0, loaded_cluster.width} * {5'd0, load_scale};
  end

  // COEFFICIENTS
  // Selected a cycle ahead so that the multipliers start from registers.

  logic [7:0]          coefficient_r;
  logic [7:0]          coefficient_k;
  logic [7:0]          coefficient_q;

  always_ff @(posedge clk) begin
    coefficient_r <= operand_group ? config_g2.r : config_g1.r;
    coefficient_k <= operand_group ? config_g2.k : config_g1.k;
    coefficient_q <= operand_group ? config_g2.q : config_g1.q;
  end

  // PRODUCTS

  logic                product_valid;
  logic                product_real;
  logic                product_group;
  logic                product_end;
  logic                product_parity;
  logic [11:0]         product_a;
  logic signed [21:0]  product_r;
  logic signed [21:0]  product_k;
  logic signed [21:0]  product_q;

  // The swap copies load a stage early, so the active registers change on
  // the edge that brings the first pair of a batch to the lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_real  <= 1'b0;
      for (int copy = 0; copy < COPIES; copy++) begin
        fanout_swap[copy] <= 1'b0;
      end
    end else begin
      product_valid <= pair_valid;
      product_real  <= pair_real;
      for (int copy = 0; copy < COPIES; copy++) begin
        fanout_swap[copy] <= pair_real & pair_batch_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_group  <= pair_group;
    product_end    <= pair_end;
    product_parity <= pair_parity;
    product_a      <= pair_a;
    product_r      <= $signed({1'b0, coefficient_r}) * pair_difference;
    product_k      <= $signed({1'b0, coefficient_k}) * pair_difference;
    product_q      <= $signed({1'b0, coefficient_q}) * pair_difference;
  end

  // FANOUT COPIES AND ANGLE SHIFT
  // Each copy feeds four lanes. Synthesis must keep the copies apart.

  logic [3:0]          angle_shift;
  logic [3:0]          vertex_shift;
  logic                angle_outside;
  logic                bin_valid;
  logic                bin_real;
  logic                bin_group;
  logic                bin_end;
  logic                bin_parity;
  logic signed [8:0]   bin_value;
  logic                bin_outside;

  assign angle_shift  = product_group ? config_g2.angle_shift : config_g1.angle_shift;
  assign vertex_shift = product_group ? config_g2.vertex_shift : config_g1.vertex_shift;

  // The shifted angle is kept to nine bits, so flag any value outside them.
  always_comb begin
    angle_outside = 1'b0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      angle_outside |= (product_k[bit_index + 8] ^ product_k[21])
                     & (angle_shift <= 4'(bit_index));
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      fanout_pred[copy]         <= $signed({2'b00, product_a}) + 14'(product_r >>> 8);
      fanout_t[copy]            <= 13'(product_q >>> 8);
      fanout_vertex_shift[copy] <= vertex_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_real  <= 1'b0;
    end else begin
      bin_valid <= product_valid;
      bin_real  <= product_real;
    end
  end

  always_ff @(posedge clk) begin
    bin_group   <= product_group;
    bin_end     <= product_end;
    bin_parity  <= product_parity;
    bin_value   <= 9'(product_k >>> angle_shift);
    bin_outside <= angle_outside;
  end

  // ANGLE CHECK

  logic signed [7:0]   angle_offset;
  logic [4:0]          angle_min;
  logic [4:0]          angle_max;
  logic signed [9:0]   angle_sum;
  logic                angle_ok;
  logic                check_valid;
  logic                check_vote;
  logic                check_end;
  logic                check_parity;
  logic [4:0]          check_angle;

  assign angle_offset = bin_group ? config_g2.angle_offset : config_g1.angle_offset;
  assign angle_min    = bin_group ? config_g2.angle_min : config_g1.angle_min;
  assign angle_max    = bin_group ? config_g2.angle_max : config_g1.angle_max;
  assign angle_sum    = 10'(bin_value) + 10'(angle_offset);
  assign angle_ok     = ~bin_outside
                      & (angle_sum >= $signed({5'd0, angle_min}))
                      & (angle_sum <= $signed({5'd0, angle_max}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_vote  <= 1'b0;
    end else begin
      check_valid <= bin_valid;
      check_vote  <= bin_real & angle_ok;
    end
  end

  always_ff @(posedge clk) begin
    check_end          <= bin_end;
    check_parity       <= bin_parity;
    check_angle        <= angle_sum[4:0];
    lane_vertex_offset <= bin_group ? config_g2.vertex_offset : config_g1.vertex_offset;
    lane_vertex_min    <= bin_group ? config_g2.vertex_min : config_g1.vertex_min;
    lane_vertex_max    <= bin_group ? config_g2.vertex_max : config_g1.vertex_max;
  end

  // LANE ALIGNMENT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_vote  <= 1'b0;
    end else begin
      result_valid <= check_valid;
      result_vote  <= check_vote;
    end
  end

  always_ff @(posedge clk) begin
    result_end    <= check_end;
    result_parity <= check_parity;
    result_angle  <= check_angle;
  end

endmodule
