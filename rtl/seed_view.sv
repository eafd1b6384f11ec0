// Seeding datapath of one view, from list RAM reads to the vote stream.
module seed_view
  import bluff_tst_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // event from the builder
  input  logic          event_valid,
  input  logic          event_half,
  input  logic [7:0]    event_count [4],
  output logic          event_ready,

  // working configuration
  input  group_config_t config_g1,
  input  group_config_t config_g2,

  // list RAM port B of layers L0 to L3
  output logic          list_read [4],
  output logic [7:0]    list_address [4],
  input  cluster_t      list_data [4],

  // vote stream
  output logic          vote_valid,
  output logic          vote_count,
  output logic [9:0]    vote_cell,
  output logic          vote_parity,
  output logic          vote_end,

  output logic          view_idle
);

  // The queue must cover every pair between the credit check and the
  // returned credit, nine at this pipeline depth, or the lanes see bubbles.
  localparam int DEPTH     = 9;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COPIES    = (LANES + 3) / 4;

  // PAIR GENERATOR

  logic                 operand_group;
  logic                 pair_valid;
  logic                 pair_real;
  logic                 pair_group;
  logic                 pair_batch_start;
  logic                 pair_end;
  logic                 pair_parity;
  logic [11:0]          pair_a;
  logic signed [12:0]   pair_difference;
  logic                 loaded_valid;
  logic [LANE_BITS-1:0] loaded_lane;
  logic                 loaded_group;
  cluster_t             loaded_cluster;
  logic [1:0]           credit_return;
  logic                 generator_idle;

  pair_generator #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_generator (
    .clk              (clk),
    .rst_n            (rst_n),
    .event_valid      (event_valid),
    .event_half       (event_half),
    .event_count      (event_count),
    .event_ready      (event_ready),
    .list_read        (list_read),
    .list_address     (list_address),
    .list_data        (list_data),
    .operand_group    (operand_group),
    .pair_valid       (pair_valid),
    .pair_real        (pair_real),
    .pair_group       (pair_group),
    .pair_batch_start (pair_batch_start),
    .pair_end         (pair_end),
    .pair_parity      (pair_parity),
    .pair_a           (pair_a),
    .pair_difference  (pair_difference),
    .loaded_valid     (loaded_valid),
    .loaded_lane      (loaded_lane),
    .loaded_group     (loaded_group),
    .loaded_cluster   (loaded_cluster),
    .credit_return    (credit_return),
    .generator_idle   (generator_idle)
  );

  // PREDICTION

  logic [LANES-1:0]  load_select;
  logic [11:0]       load_centroid;
  logic [8:0]        load_window;
  logic              fanout_swap [COPIES];
  logic signed [13:0] fanout_pred [COPIES];
  logic signed [12:0] fanout_t [COPIES];
  logic [3:0]        fanout_vertex_shift [COPIES];
  logic signed [7:0] lane_vertex_offset;
  logic [4:0]        lane_vertex_min;
  logic [4:0]        lane_vertex_max;
  logic              result_valid;
  logic              result_vote;
  logic              result_end;
  logic              result_parity;
  logic [4:0]        result_angle;

  prediction #(
    .LANES (LANES)
  ) u_prediction (
    .clk                 (clk),
    .rst_n               (rst_n),
    .config_g1           (config_g1),
    .config_g2           (config_g2),
    .operand_group       (operand_group),
    .pair_valid          (pair_valid),
    .pair_real           (pair_real),
    .pair_group          (pair_group),
    .pair_batch_start    (pair_batch_start),
    .pair_end            (pair_end),
    .pair_parity         (pair_parity),
    .pair_a              (pair_a),
    .pair_difference     (pair_difference),
    .loaded_valid        (loaded_valid),
    .loaded_lane         (loaded_lane),
    .loaded_group        (loaded_group),
    .loaded_cluster      (loaded_cluster),
    .load_select         (load_select),
    .load_centroid       (load_centroid),
    .load_window         (load_window),
    .fanout_swap         (fanout_swap),
    .fanout_pred         (fanout_pred),
    .fanout_t            (fanout_t),
    .fanout_vertex_shift (fanout_vertex_shift),
    .lane_vertex_offset  (lane_vertex_offset),
    .lane_vertex_min     (lane_vertex_min),
    .lane_vertex_max     (lane_vertex_max),
    .result_valid        (result_valid),
    .result_vote         (result_vote),
    .result_end          (result_end),
    .result_parity       (result_parity),
    .result_angle        (result_angle)
  );

  // RESIDUAL LANES

  logic [LANES-1:0] lane_accept;
  logic [4:0]       lane_vertex [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    residual_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load_select   (load_select[lane]),
      .load_centroid (load_centroid),
      .load_window   (load_window),
      .swap          (fanout_swap[lane / 4]),
      .pred          (fanout_pred[lane / 4]),
      .t             (fanout_t[lane / 4]),
      .vertex_shift  (fanout_vertex_shift[lane / 4]),
      .vertex_offset (lane_vertex_offset),
      .vertex_min    (lane_vertex_min),
      .vertex_max    (lane_vertex_max),
      .accept        (lane_accept[lane]),
      .vertex        (lane_vertex[lane])
    );
  end

  // VOTE QUEUE AND ARBITER

  vote_fifo #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_votes (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_vote   (result_vote),
    .result_end    (result_end),
    .result_parity (result_parity),
    .result_angle  (result_angle),
    .lane_accept   (lane_accept),
    .lane_vertex   (lane_vertex),
    .vote_valid    (vote_valid),
    .vote_count    (vote_count),
    .vote_cell     (vote_cell),
    .vote_parity   (vote_parity),
    .vote_end      (vote_end),
    .credit_return (credit_return)
  );

  assign view_idle = generator_idle & ~vote_valid;

endmodule
