// Vote counter read-modify-write of one view.
module vote_rmw (
    input  logic        clk,
    input  logic        rst_n,

    // votes from the seeding view
    input  logic        vote_valid,
    input  logic        vote_count,
    input  logic [9:0]  vote_cell,
    input  logic        vote_parity,
    input  logic        vote_end,
    input  logic [7:0]  threshold,
    input  logic        clear_maps,

    // vote RAM port A, read
    output logic        a_men,
    output logic        a_ren,
    output logic [7:0]  a_address,
    input  logic [31:0] a_dout,

    // vote RAM port B, write
    output logic        b_men,
    output logic        b_wen,
    output logic [7:0]  b_address,
    output logic [31:0] b_din,

    // event result
    output logic        result_valid,
    output logic        result_parity,
    output logic        result_above,
    output logic        peak_valid,
    output logic [9:0]  peak_cell,
    output logic [7:0]  peak_count,
    output logic        half_done,
    output logic        done_half,
    output logic        end_entry,
    output logic        rmw_idle
);

  // STAGE V0

  logic       v0_count;
  logic       v0_end;
  logic       v0_parity;
  logic [9:0] v0_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v0_count  <= 1'b0;
      v0_end    <= 1'b0;
      v0_parity <= 1'b0;
    end else begin
      v0_count  <= vote_valid & vote_count;
      v0_end    <= vote_valid & vote_end;
      v0_parity <= vote_parity;
    end
  end

  always_ff @(posedge clk) begin
    v0_cell <= vote_cell;
  end

  assign a_men     = v0_count;
  assign a_ren     = v0_count;
  assign a_address = v0_cell[9:2];
  assign end_entry = v0_end;

  // STAGE V1

  logic       v1_count;
  logic       v1_end;
  logic       v1_parity;
  logic [9:0] v1_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_count  <= 1'b0;
      v1_end    <= 1'b0;
      v1_parity <= 1'b0;
    end else begin
      v1_count  <= v0_count;
      v1_end    <= v0_end;
      v1_parity <= v0_parity;
    end
  end

  always_ff @(posedge clk) begin
    v1_cell <= v0_cell;
  end

  // later stages, declared here for the lookups
  logic        v2_count;
  logic        v2_end;
  logic        v2_parity;
  logic [9:0]  v2_cell;
  logic        v3_count;
  logic        v3_end;
  logic        v3_parity;
  logic [9:0]  v3_cell;
  logic [31:0] v3_word;
  logic        w1_count;
  logic        w1_end;
  logic        w1_parity;
  logic [7:0]  w1_address;
  logic [31:0] w1_word;
  logic        w2_count;
  logic        w2_end;
  logic        w2_parity;
  logic [31:0] w2_word;

  // The lookup misses the map bits of the two votes ahead, which V2
  // forwards anyway.
  logic [1:0][255:0] written_map;
  logic              v1_written;

  assign v1_written = written_map[v1_parity][v1_cell[9:2]];

  // The three older votes whose writes the read missed are matched here,
  // a stage early, so that V2 only selects.
  logic v1_hit_v2;
  logic v1_hit_v3;
  logic v1_hit_w1;

  assign v1_hit_v2 = v2_count & (v2_parity == v1_parity) & (v2_cell[9:2] == v1_cell[9:2]);
  assign v1_hit_v3 = v3_count & (v3_parity == v1_parity) & (v3_cell[9:2] == v1_cell[9:2]);
  assign v1_hit_w1 = w1_count & (w1_parity == v1_parity) & (w1_address == v1_cell[9:2]);

  // STAGE V2

  logic        v2_written;
  logic        v2_from_v3;
  logic        v2_from_w1;
  logic        v2_from_w2;
  logic [31:0] v2_read_word;  // macro DOUT, no logic ahead

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2_count  <= 1'b0;
      v2_end    <= 1'b0;
      v2_parity <= 1'b0;
    end else begin
      v2_count  <= v1_count;
      v2_end    <= v1_end;
      v2_parity <= v1_parity;
    end
  end

  always_ff @(posedge clk) begin
    v2_cell      <= v1_cell;
    v2_written   <= v1_written;
    v2_from_v3   <= v1_hit_v2;
    v2_from_w1   <= v1_hit_v3;
    v2_from_w2   <= v1_hit_w1;
    v2_read_word <= a_dout;
  end

  // youngest write first
  logic [31:0] v2_base;

  always_comb begin
    if (v2_from_v3) begin
      v2_base = v3_word;
    end else if (v2_from_w1) begin
      v2_base = w1_word;
    end else if (v2_from_w2) begin
      v2_base = w2_word;
    end else if (v2_written) begin
      v2_base = v2_read_word;
    end else begin
      v2_base = '0;
    end
  end

  // saturating byte increment
  logic [7:0]  v2_old;
  logic [7:0]  v2_new;
  logic [31:0] v2_word;

  assign v2_old = v2_base[{v2_cell[1:0], 3'b000} +: 8];
  assign v2_new = (&v2_old) ? v2_old : v2_old + 8'd1;

  // Each byte lane is written through a constant slice. Yosys writes a variable slice on the left
  // side out as a part-select with a negative base, and Verilator evaluates that wrongly.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      v2_word[8*lane +: 8] = (v2_cell[1:0] == 2'(lane)) ? v2_new : v2_base[8*lane +: 8];
    end
  end

  // sticky threshold flag
  logic event_above;
  logic above_now;
  logic above_next;

  // The new count reaches the threshold exactly when the old one reaches
  // threshold - 1. Comparing the old count keeps the increment off the path
  // to the trigger request.
  assign above_now  = (v2_old >= threshold) | (v2_old == threshold - 8'd1);
  assign above_next = event_above | (v2_count & above_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_above <= 1'b0;
    end else begin
      event_above <= above_next & ~v2_end;
    end
  end

  // The result leaves from V2 unregistered and is registered in the
  // coincidence unit at edge 3. A register here would cost the trigger
  // request a core cycle of its latency budget.
  assign result_valid  = v2_end;
  assign result_parity = v2_parity;
  assign result_above  = above_next;

  // STAGE V3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3_count  <= 1'b0;
      v3_end    <= 1'b0;
      v3_parity <= 1'b0;
    end else begin
      v3_count  <= v2_count;
      v3_end    <= v2_end;
      v3_parity <= v2_parity;
    end
  end

  always_ff @(posedge clk) begin
    v3_cell <= v2_cell;
    v3_word <= v2_word;
  end

  assign b_men     = v3_count;
  assign b_wen     = v3_count;
  assign b_address = v3_cell[9:2];
  assign b_din     = v3_word;

  // peak of the event
  logic [9:0] run_cell;
  logic [7:0] run_count;
  logic [7:0] v3_new;
  logic       v3_higher;
  logic [9:0] next_cell;
  logic [7:0] next_count;

  assign v3_new     = v3_word[{v3_cell[1:0], 3'b000} +: 8];
  assign v3_higher  = v3_count & (v3_new > run_count);
  assign next_cell  = v3_higher ? v3_cell : run_cell;
  assign next_count = v3_higher ? v3_new : run_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cell   <= '0;
      run_count  <= '0;
      peak_valid <= 1'b0;
      peak_cell  <= '0;
      peak_count <= '0;
    end else begin
      peak_valid <= v3_end;
      if (v3_end) begin
        run_cell   <= '0;
        run_count  <= '0;
        peak_cell  <= next_cell;
        peak_count <= next_count;
      end else begin
        run_cell  <= next_cell;
        run_count <= next_count;
      end
    end
  end

  // STAGES W1 AND W2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_count  <= 1'b0;
      w1_end    <= 1'b0;
      w1_parity <= 1'b0;
      w2_count  <= 1'b0;
      w2_end    <= 1'b0;
      w2_parity <= 1'b0;
    end else begin
      w1_count  <= v3_count;
      w1_end    <= v3_end;
      w1_parity <= v3_parity;
      w2_count  <= w1_count;
      w2_end    <= w1_end;
      w2_parity <= w1_parity;
    end
  end

  always_ff @(posedge clk) begin
    w1_address <= v3_cell[9:2];
    w1_word    <= v3_word;
    w2_word    <= w1_word;
  end

  // WRITTEN MAPS

  logic [1:0] map_clear;
  logic [1:0] map_set;

  assign map_clear[0] = clear_maps | (w2_end & ~w2_parity);
  assign map_clear[1] = clear_maps | (w2_end & w2_parity);
  assign map_set[0]   = v3_count & ~v3_parity;
  assign map_set[1]   = v3_count & v3_parity;

  for (genvar p = 0; p < 2; p++) begin : g_map
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_map[p] <= '0;
      end else if (map_clear[p]) begin
        written_map[p] <= '0;
      end else if (map_set[p]) begin
        written_map[p][v3_cell[9:2]] <= 1'b1;
      end
    end
  end

  // HALF RELEASE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_done <= 1'b0;
      done_half <= 1'b0;
    end else begin
      half_done <= w2_end;
      if (w2_end) begin
        done_half <= w2_parity;
      end
      // A vote of the next event of a parity must not reach V3 before
      // that parity's map is cleared and the half handed back.
      assert (!(w2_end && v3_count && v3_parity == w2_parity));
    end
  end

  assign rmw_idle = ~(v0_count | v0_end | v1_count | v1_end | v2_count | v2_end
                      | v3_count | v3_end | w1_count | w1_end | w2_count | w2_end);

endmodule
