// View coincidence, trigger request and trigger frame output.
module coincidence (
    input  logic       clk,
    input  logic       rst_n,

    // events started by the builder
    input  logic       start_valid,
    input  logic       start_half,
    input  logic [7:0] start_tag,
    input  logic [5:0] start_flags,

    // view x
    input  logic       result_valid_x,
    input  logic       result_parity_x,
    input  logic       result_above_x,
    input  logic       peak_valid_x,
    input  logic [9:0] peak_cell_x,
    input  logic [7:0] peak_count_x,
    input  logic       end_entry_x,

    // view y
    input  logic       result_valid_y,
    input  logic       result_parity_y,
    input  logic       result_above_y,
    input  logic       peak_valid_y,
    input  logic [9:0] peak_cell_y,
    input  logic [7:0] peak_count_y,
    input  logic       end_entry_y,

    // trigger outputs, loaded on the trig_clk edge
    output logic       trig_req_q,
    output logic [1:0] trig_data_q,
    output logic       half_next,    // divider state after the next edge

    output logic       count_trigger,
    output logic       count_frame_lost,
    output logic       coinc_idle
);

  // HALF-RATE DIVIDER
  // trig_clk rises on the core edge that ends a cycle with half_phase high. The trig_clk pad
  // register loads half_next, so it follows this divider one edge later and an upset of either
  // register is gone after one edge.
  logic half_q;
  logic half_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q <= 1'b0;
    end else begin
      half_q <= half_next;
    end
  end

  assign half_next  = ~half_q;
  assign half_phase = ~half_q;

  // EVENT RECORDS

  // one record per half, oldest first from head
  logic [1:0]      event_valid;
  logic [1:0][7:0] event_tag;
  logic [1:0][5:0] event_flags;
  logic [1:0]      x_reported;
  logic [1:0]      x_above;
  logic [1:0]      x_peak_seen;
  logic [1:0][9:0] x_cell;
  logic [1:0][7:0] x_count;
  logic [1:0]      y_reported;
  logic [1:0]      y_above;
  logic [1:0]      y_peak_seen;
  logic [1:0][9:0] y_cell;
  logic [1:0][7:0] y_count;
  logic            head;
  logic            peak_half_x;  // half of the last result, for its peak
  logic            peak_half_y;

  // arrivals by half
  logic [1:0] start_hit;
  logic [1:0] x_now;
  logic [1:0] y_now;
  logic [1:0] x_peak_hit;
  logic [1:0] y_peak_hit;
  logic [1:0] retire_hit;
  logic       retire;

  assign start_hit  = {start_valid & start_half, start_valid & ~start_half};
  assign x_now      = {result_valid_x & result_parity_x, result_valid_x & ~result_parity_x};
  assign y_now      = {result_valid_y & result_parity_y, result_valid_y & ~result_parity_y};
  assign x_peak_hit = {peak_valid_x & peak_half_x, peak_valid_x & ~peak_half_x};
  assign y_peak_hit = {peak_valid_y & peak_half_y, peak_valid_y & ~peak_half_y};
  assign retire_hit = {retire & head, retire & ~head};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
      x_reported  <= '0;
      x_peak_seen <= '0;
      y_reported  <= '0;
      y_peak_seen <= '0;
      peak_half_x <= 1'b0;
      peak_half_y <= 1'b0;
    end else begin
      if (result_valid_x) begin
        peak_half_x <= result_parity_x;
      end
      if (result_valid_y) begin
        peak_half_y <= result_parity_y;
      end
      for (int h = 0; h < 2; h++) begin
        if (start_hit[h]) begin
          event_valid[h] <= 1'b1;
          x_reported[h]  <= 1'b0;
          x_peak_seen[h] <= 1'b0;
          y_reported[h]  <= 1'b0;
          y_peak_seen[h] <= 1'b0;
        end else begin
          if (retire_hit[h]) begin
            event_valid[h] <= 1'b0;
          end
          if (x_now[h]) begin
            x_reported[h] <= 1'b1;
          end
          if (y_now[h]) begin
            y_reported[h] <= 1'b1;
          end
          if (x_peak_hit[h]) begin
            x_peak_seen[h] <= 1'b1;
          end
          if (y_peak_hit[h]) begin
            y_peak_seen[h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (start_hit[h]) begin
        event_tag[h]   <= start_tag;
        event_flags[h] <= start_flags;
      end
      if (x_now[h]) begin
        x_above[h] <= result_above_x;
      end
      if (y_now[h]) begin
        y_above[h] <= result_above_y;
      end
      if (x_peak_hit[h]) begin
        x_cell[h]  <= peak_cell_x;
        x_count[h] <= peak_count_x;
      end
      if (y_peak_hit[h]) begin
        y_cell[h]  <= peak_cell_y;
        y_count[h] <= peak_count_y;
      end
    end
  end

  // retire in start order
  logic push;

  assign retire = event_valid[head] & x_reported[head] & y_reported[head]
                  & x_peak_seen[head] & y_peak_seen[head];
  assign push   = retire & x_above[head] & y_above[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (!event_valid[head] || retire) begin
      if (event_valid[~head]) begin
        head <= ~head;
      end else if (start_valid) begin
        head <= start_half;
      end
    end
  end

  // COMPLETION

  logic [1:0] x_above_now;
  logic [1:0] y_above_now;
  logic [1:0] complete;
  logic       new_trigger;

  assign x_above_now = (x_above & ~x_now) | ({2{result_above_x}} & x_now);
  assign y_above_now = (y_above & ~y_now) | ({2{result_above_y}} & y_now);
  assign complete    = event_valid & ~(x_reported & y_reported)
                       & (x_reported | x_now) & (y_reported | y_now);
  assign new_trigger = |(complete & x_above_now & y_above_now);

  // TRIGGER REQUEST

  logic [1:0] pending;
  logic       trig_level;
  logic       pulse_prev;
  logic       path_free;
  logic       fire_direct;
  logic       take_late;
  logic       trig_next;

  // A trigger that meets a pulse still out, or one already waiting, waits
  // in pending and leaves a trig_clk cycle after the previous pulse.
  assign path_free   = (pending == 2'd0) & ~trig_level & ~pulse_prev;
  assign fire_direct = half_phase & new_trigger & path_free;
  assign take_late   = ~half_phase & ~pulse_prev & ((pending != 2'd0) | new_trigger);
  assign trig_next   = fire_direct | trig_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      trig_level    <= 1'b0;
      pulse_prev    <= 1'b0;
      count_trigger <= 1'b0;
    end else begin
      count_trigger <= half_phase & trig_next;
      if (half_phase) begin
        trig_level <= trig_next;
        pulse_prev <= trig_next;
        pending    <= pending + {1'b0, new_trigger & ~fire_direct};
      end else begin
        trig_level <= take_late;
        pending    <= pending + {1'b0, new_trigger} - {1'b0, take_late};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_req_q <= 1'b0;
    end else if (half_phase) begin
      trig_req_q <= trig_next;
    end
  end

  // FRAME QUEUE

  // four frames wait beside the one being sent
  logic [3:0][49:0] queue_frame;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_level;
  logic             queue_push;
  logic             queue_pop;
  logic             frame_lost;
  logic             dropped_carry;  // flag 2 of events retired without a queued frame
  logic             error_carry;    // flag 4 of the same events
  logic             lost_since;
  logic [5:0]       push_flags;

  assign queue_push = push & (~queue_level[2] | queue_pop);
  assign frame_lost = push & queue_level[2] & ~queue_pop;
  assign push_flags = event_flags[head] | {1'b0, error_carry, lost_since, dropped_carry, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write      <= '0;
      queue_read       <= '0;
      queue_level      <= '0;
      count_frame_lost <= 1'b0;
      dropped_carry    <= 1'b0;
      error_carry      <= 1'b0;
      lost_since       <= 1'b0;
    end else begin
      count_frame_lost <= frame_lost;
      if (frame_lost) begin
        lost_since <= 1'b1;
      end else if (queue_push) begin
        lost_since <= 1'b0;
      end
      if (queue_push) begin
        dropped_carry <= 1'b0;
        error_carry   <= 1'b0;
      end else if (retire) begin
        dropped_carry <= dropped_carry | event_flags[head][2];
        error_carry   <= error_carry | event_flags[head][4];
      end
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_level <= queue_level + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_frame[queue_write] <= {event_tag[head], x_cell[head], x_count[head],
                                   y_cell[head], y_count[head], push_flags};
    end
  end

  // FRAME SENDER

  // The sender steps on the core edges between trig_clk edges, and the
  // output register takes a beat on each trig_clk edge.
  logic [55:0] frame_shift;
  logic [4:0]  frame_beat;
  logic        frame_busy;
  logic        frame_last;
  logic [3:0]  frame_number;
  logic [49:0] next_frame;

  assign frame_last = frame_busy & (frame_beat == 5'd27);
  assign queue_pop  = ~half_phase & (~frame_busy | frame_last) & (queue_level != 3'd0);
  assign next_frame = queue_frame[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy   <= 1'b0;
      frame_beat   <= '0;
      frame_number <= '0;
    end else begin
      if (queue_pop) begin
        frame_busy   <= 1'b1;
        frame_beat   <= '0;
        frame_number <= frame_number + 4'd1;
      end else if (~half_phase & frame_last) begin
        frame_busy <= 1'b0;
      end else if (~half_phase & frame_busy) begin
        frame_beat <= frame_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      frame_shift <= {2'b11, next_frame, frame_number};
    end else if (~half_phase & frame_busy) begin
      frame_shift <= {frame_shift[53:0], 2'b00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_data_q <= 2'b00;
    end else if (half_phase) begin
      trig_data_q <= frame_busy ? frame_shift[55:54] : 2'b00;
    end
  end

  assign coinc_idle = ~|event_valid & (queue_level == 3'd0) & ~frame_busy
                      & (pending == 2'd0) & ~trig_level;

  // CHECKS

  // edges since each view's end-flagged vote entered V0
  logic [2:0] entry_age_x;
  logic [2:0] entry_age_y;
  logic [2:0] completing_age;
  logic       late_due;
  logic       output_phase;  // half_phase at the last edge
  logic [2:0] output_before;  // trigger outputs before the last edge

  assign completing_age = (result_valid_y && complete[result_parity_y]) ? entry_age_y : entry_age_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_age_x   <= 3'd7;
      entry_age_y   <= 3'd7;
      late_due      <= 1'b0;
      output_phase  <= 1'b1;
      output_before <= 3'b000;
    end else begin
      output_phase  <= half_phase;
      output_before <= {trig_req_q, trig_data_q};

      // the trigger outputs change only on the trig_clk edge
      assert (output_phase || {trig_req_q, trig_data_q} == output_before);

      if (end_entry_x) begin
        entry_age_x <= 3'd1;
      end else if (entry_age_x != 3'd7) begin
        entry_age_x <= entry_age_x + 3'd1;
      end
      if (end_entry_y) begin
        entry_age_y <= 3'd1;
      end else if (entry_age_y != 3'd7) begin
        entry_age_y <= entry_age_y + 3'd1;
      end
      late_due <= new_trigger & path_free & ~half_phase;

      // trig_req_q loads within 4 core edges of the later end vote entering V0
      assert (!(new_trigger && path_free && half_phase) || (trig_next && completing_age <= 3'd3));
      assert (!(new_trigger && path_free && !half_phase) || completing_age <= 3'd2);
      assert (!late_due || (half_phase && trig_next));

      // builder and view order
      assert (!(start_valid && event_valid[start_half]));
      assert (!(result_valid_x && (!event_valid[result_parity_x] || x_reported[result_parity_x])));
      assert (!(result_valid_y && (!event_valid[result_parity_y] || y_reported[result_parity_y])));
      assert (complete != 2'b11);
      assert (!(new_trigger && pending == 2'd3));
    end
  end

endmodule
