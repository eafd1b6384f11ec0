// Shared types of the Bluff-TST core.
package bluff_tst_pkg;

  typedef struct packed {
    logic [7:0] r;
    logic [7:0] k;
    logic [7:0] q;
    logic [7:0] win_base;
    logic [3:0] win_scale;
    logic signed [7:0] angle_offset;
    logic [3:0] angle_shift;
    logic signed [7:0] vertex_offset;
    logic [3:0] vertex_shift;
    logic [4:0] angle_min;
    logic [4:0] angle_max;
    logic [4:0] vertex_min;
    logic [4:0] vertex_max;
  } group_config_t;

  typedef struct packed {
    logic [11:0] centroid;
    logic [3:0] width;
  } cluster_t;

endpackage
