`timescale 1ns / 1ps

package bench_pkg;

  // ERROR REPORTING

  int unsigned mismatches = 0;
  string       step = "";           // the test step under way, for messages

  // Print the verdict word ahead of $error, because the simulator may stop at the first error.
  function automatic void report_mismatch(input string message);
    mismatches++;
    $display("BENCH FAIL %s: %s (at %0.1f ns)", step, message, $realtime);
    $error("%s: %s", step, message);
  endfunction

  // WORDS AND FRAMES

  localparam logic [15:0] HEADER = 16'hA000;
  localparam logic [15:0] STRIP = 16'h8000;
  localparam logic [15:0] TRAILER = 16'hC000;
  localparam logic [15:0] RESERVED = 16'hE000;

  localparam logic [55:0] SEQUENCE_BITS = 56'h0F;

  function automatic logic [55:0] frame_word(input logic [7:0] tag, input logic [9:0] x_cell,
                                             input logic [7:0] x_count, input logic [9:0] y_cell,
                                             input logic [7:0] y_count, input logic [5:0] flags,
                                             input logic [3:0] number);
    return {2'b11, tag, x_cell, x_count, y_cell, y_count, flags, number};
  endfunction

  // REGISTERS

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] LINK_ENABLE = 7'h02;
  localparam logic [6:0] LINK_RESET = 7'h03;
  localparam logic [6:0] THRESHOLD_X = 7'h04;
  localparam logic [6:0] THRESHOLD_Y = 7'h05;
  localparam logic [6:0] TIMEOUT = 7'h06;
  localparam logic [6:0] REVISION = 7'h07;
  localparam logic [6:0] STATUS = 7'h08;
  localparam logic [6:0] MBIST_FAIL = 7'h09;
  localparam logic [6:0] EVENT_COUNT = 7'h0A;
  localparam logic [6:0] DROP_COUNT = 7'h0B;
  localparam logic [6:0] ERROR_COUNT = 7'h0C;
  localparam logic [6:0] TRIGGER_COUNT = 7'h0D;
  localparam logic [6:0] FRAME_LOST_COUNT = 7'h0E;
  localparam logic [6:0] GROUP_BASE = 7'h20;

  localparam logic [15:0] ID_VALUE = 16'hB75E;
  localparam logic [15:0] REVISION_VALUE = 16'h0050;   // base-layer revision 5, metal revision 0

  localparam logic [15:0] GROUP_RESET [11] = '{
    16'h0080, 16'h0040, 16'h0000, 16'h0008, 16'h0001, 16'h0010,
    16'h0008, 16'h0000, 16'h0007, 16'h1F00, 16'h1F00
  };

  localparam logic [15:0] GROUP_FIELDS [11] = '{
    16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF, 16'h000F, 16'h00FF,
    16'h000F, 16'h00FF, 16'h000F, 16'h1F1F, 16'h1F1F
  };

  // REFERENCE SEEDING

  typedef logic [15:0] group_set_t [11];
  typedef logic [15:0] layer_list_t [128];

  typedef struct packed {
    logic       above;
    logic [9:0] peak_cell;
    logic [7:0] peak_count;
  } view_result_t;

  // One accept test of a middle cluster against an outer pair, as the datapath computes it.
  function automatic bit judge(input int a, input int c, input int b, input int width,
                               input group_set_t set, output int vote_cell);
    /*verilator no_inline_task*/
    int d;
    int prediction;
    int window;
    int angle;
    int slope_term;
    int vertex;
    int residual;

    d = c - a;
    prediction = a + ((int'(set[0][7:0]) * d) >>> 8);
    window = int'(set[3][7:0]) + width * int'(set[4][3:0]);
    residual = prediction - b;
    if (residual < 0)
      residual = -residual;

    angle = ((int'(set[1][7:0]) * d) >>> set[6][3:0]) + int'($signed(set[5][7:0]));
    slope_term = (int'(set[2][7:0]) * d) >>> 8;
    vertex = ((b - slope_term) >>> set[8][3:0]) + int'($signed(set[7][7:0]));
    vote_cell = angle * 32 + vertex;

    if (residual > window)
      return 0;
    if (angle < 0 || angle > 31 || vertex < 0 || vertex > 31)
      return 0;
    if (angle < int'(set[9][4:0]) || angle > int'(set[9][12:8]))
      return 0;
    if (vertex < int'(set[10][4:0]) || vertex > int'(set[10][12:8]))
      return 0;
    return 1;
  endfunction

  // Votes of one view in hardware order for a given lane count.
  function automatic view_result_t seed_view(input layer_list_t lists [4], input int counts [4],
                                             input group_set_t sets [2], input int threshold,
                                             input int lanes);
    /*verilator no_inline_task*/
    view_result_t result;
    int votes [1024];
    int peak_count;
    int peak_cell;
    int vote_total;

    foreach (votes[index])
      votes[index] = 0;
    peak_count = 0;
    peak_cell = 0;
    vote_total = 0;

    for (int group = 0; group < 2; group++) begin
      int outer_a;
      int middle;
      int outer_c;
      int batches;
      int first_count;
      int second_count;

      outer_a = group;
      middle = group + 1;
      outer_c = group + 2;
      if (counts[outer_a] == 0 || counts[middle] == 0 || counts[outer_c] == 0)
        continue;
      batches = (counts[middle] + lanes - 1) / lanes;

      // group 1 holds C and streams A, group 2 the reverse
      first_count = (group == 0) ? counts[outer_c] : counts[outer_a];
      second_count = (group == 0) ? counts[outer_a] : counts[outer_c];

      for (int batch = 0; batch < batches; batch++)
        for (int first = 0; first < first_count; first++)
          for (int second = 0; second < second_count; second++)
            for (int lane = 0; lane < lanes; lane++) begin
              int a_index;
              int c_index;
              int m_index;
              int vote_cell;
              logic [15:0] a_word;
              logic [15:0] b_word;
              logic [15:0] c_word;

              m_index = batch * lanes + lane;
              if (m_index >= counts[middle])
                break;
              a_index = (group == 0) ? second : first;
              c_index = (group == 0) ? first : second;
              a_word = lists[outer_a][a_index];
              b_word = lists[middle][m_index];
              c_word = lists[outer_c][c_index];
              if (judge(int'(a_word[15:4]), int'(c_word[15:4]), int'(b_word[15:4]),
                        int'(b_word[3:0]), sets[group], vote_cell)) begin
                vote_total++;
                if (votes[vote_cell] < 255)
                  votes[vote_cell]++;
                if (votes[vote_cell] > peak_count) begin
                  peak_count = votes[vote_cell];
                  peak_cell = vote_cell;
                end
              end
            end
    end

    result.above = vote_total != 0 && peak_count >= threshold;
    result.peak_cell = 10'(peak_cell);
    result.peak_count = 8'(peak_count);
    return result;
  endfunction

  // Clusters of one layer from its strips, in the order they close.
  function automatic int cluster_strips(input int strips [$], output layer_list_t list,
                                        output bit overflow);
    /*verilator no_inline_task*/
    int count;
    int first;
    int last;

    count = 0;
    overflow = 0;
    foreach (list[index])
      list[index] = '0;
    if (strips.size() == 0)
      return 0;

    first = strips[0];
    last = strips[0];
    for (int index = 1; index <= strips.size(); index++) begin
      if (index < strips.size() && strips[index] == last + 1) begin
        last = strips[index];
        continue;
      end
      if (count < 128) begin
        int width;
        width = last - first + 1;
        if (width > 15)
          width = 15;
        list[count] = {12'(first + last), 4'(width)};
        count++;
      end else begin
        overflow = 1;
      end
      if (index < strips.size()) begin
        first = strips[index];
        last = strips[index];
      end
    end
    return count;
  endfunction

endpackage
