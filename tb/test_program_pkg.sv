`timescale 1ns / 1ps

package test_program_pkg;
  import bench_pkg::*;

  // The built-in tests as lists of commands, with the frames that the reference gives.
  class test_program;
    logic [63:0] commands [$];
    string       notes [int];
    int          event_strips [8][$];
    logic [15:0] shadow_set [4][11];
    int          shadow_threshold [2];
    logic [7:0]  enabled_layers;
    int unsigned expected_triggers;
    logic [55:0] current_mask;
    real         period_ns = 7.407;   // the core clock period of the run, which the bench sets

    function new();
      reset_shadow();
      current_mask = '1;
    endfunction

    function void emit(input logic [63:0] command);
      commands.push_back(command);
    endfunction

    function void note(input string text);
      notes[commands.size()] = text;
    endfunction

    function void emit_write(input logic [6:0] address, input logic [15:0] value);
      emit({8'h01, 9'h000, address, 24'h000000, value});
    endfunction

    function void emit_read(input logic [6:0] address, input logic [15:0] mask,
                            input logic [15:0] expected);
      emit({8'h02, 9'h000, address, 8'h00, mask, expected & mask});
    endfunction

    function void emit_cut(input logic write, input logic [6:0] address,
                           input logic [15:0] value, input int edges);
      emit({8'h81, 2'b00, 6'(edges), write, address, 8'h00, 16'h0000, value});
    endfunction

    function void emit_reset_in_spi(input logic write, input logic [6:0] address,
                                    input logic [15:0] value, input int position);
      emit({8'h82, 2'b00, 6'(position), write, address, 8'h00, 16'h0000, value});
    endfunction

    function void emit_wait(input int unsigned cycles);
      emit({8'h05, 24'h000000, 32'(cycles)});
    endfunction

    function void emit_settle();
      emit({8'h06, 56'h0});
      emit({8'h0B, 24'h000000, 32'd300});
    endfunction

    function void emit_check(input string text);
      note(text);
      emit({8'h87, 24'h000000, 32'(expected_triggers)});
    endfunction

    function void reset_shadow();
      for (int set = 0; set < 4; set++)
        for (int index = 0; index < 11; index++)
          shadow_set[set][index] = GROUP_RESET[index];
      shadow_threshold[0] = 8;
      shadow_threshold[1] = 8;
      enabled_layers = 8'hFF;
      expected_triggers = 0;
    endfunction

    function void emit_reset();
      emit({8'h80, 56'h0});
      reset_shadow();
    endfunction

    function void clear_event();
      for (int link = 0; link < 8; link++)
        event_strips[link].delete();
    endfunction

    // Parallel tracks in every layer of one view, spaced so that no two of them merge.
    function void add_tracks(input int view, input int first_strip, input int tracks,
                             input int spacing, input int slope);
      for (int layer = 0; layer < 4; layer++)
        for (int track = 0; track < tracks; track++)
          event_strips[view*4+layer].push_back(first_strip + track * spacing + slope * layer);
    endfunction

    // Four vertical tracks per view: 28 votes in one cell of each view, above the reset threshold.
    function void strong_event(input int x_strip, input int y_strip);
      clear_event();
      add_tracks(0, x_strip, 4, 2, 0);
      add_tracks(1, y_strip, 4, 2, 0);
    endfunction

    // Three tracks far apart: two votes in each of three cells, below the threshold. Lists left over
    // from a memory test would give every pair one cell and trigger.
    function void weak_event(input int strip);
      clear_event();
      add_tracks(0, strip, 3, 200, 0);
      add_tracks(1, strip + 50, 3, 200, 0);
    endfunction

    // Sixteen clusters per layer that no cone accepts: 512 pairs and no vote, so both views stay busy.
    function void busy_event(input int offset);
      clear_event();
      for (int link = 0; link < 8; link++)
        for (int index = 0; index < 16; index++)
          event_strips[link].push_back(100 + offset + 120 * index + 37 * (link % 4));
    endfunction

    function void emit_link(input int link, input logic [7:0] tag,
                            input logic [7:0] trailer_tag);
      emit({8'h03, 20'h00000, 4'(link), 16'h0000, HEADER | 16'(tag)});
      for (int index = 0; index < event_strips[link].size(); index++)
        emit({8'h03, 20'h00000, 4'(link), 16'h0000, STRIP | 16'(event_strips[link][index])});
      emit({8'h03, 20'h00000, 4'(link), 16'h0000, TRAILER | 16'(trailer_tag)});
    endfunction

    function void emit_event(input logic [7:0] tag);
      for (int link = 0; link < 8; link++)
        emit_link(link, tag, tag);
    endfunction

    function view_result_t reference_view(input int view, output bit overflow);
      layer_list_t  lists [4];
      int           counts [4];
      group_set_t   sets [2];
      view_result_t result;
      view_result_t other;

      overflow = 0;
      for (int layer = 0; layer < 4; layer++) begin
        bit layer_overflow;
        counts[layer] = cluster_strips(event_strips[view*4+layer], lists[layer], layer_overflow);
        if (!enabled_layers[view*4+layer]) begin
          counts[layer] = 0;
          layer_overflow = 0;
        end
        overflow |= layer_overflow;
      end
      sets[0] = shadow_set[view*2];
      sets[1] = shadow_set[view*2+1];

      // the peak cell of a tie may follow the lane count, which the bench cannot see
      result = seed_view(lists, counts, sets, shadow_threshold[view], 16);
      for (int lanes = 8; lanes <= 24; lanes += 8) begin
        other = seed_view(lists, counts, sets, shadow_threshold[view], lanes);
        if (other != result)
          report_mismatch($sformatf("bench event for view %0d depends on the lane count", view));
      end
      return result;
    endfunction

    // Adds the frame that the event in event_strips must give, and returns whether it triggers.
    function bit emit_expectation(input logic [7:0] tag, input logic [5:0] set_flags,
                                  input logic [5:0] ignored_flags, input bit optional);
      view_result_t x_result;
      view_result_t y_result;
      bit           x_overflow;
      bit           y_overflow;
      logic [5:0]   flags;
      logic [55:0]  mask;

      x_result = reference_view(0, x_overflow);
      y_result = reference_view(1, y_overflow);
      if (!(x_result.above && y_result.above))
        return 0;

      flags = set_flags | {4'b0000, enabled_layers != 8'hFF, x_overflow | y_overflow};
      mask = ~(SEQUENCE_BITS | {46'h0, ignored_flags, 4'h0});
      if (mask != current_mask) begin
        emit({8'h09, mask});
        current_mask = mask;
      end
      emit({optional ? 8'h84 : 8'h08, frame_word(tag, x_result.peak_cell, x_result.peak_count,
                                                 y_result.peak_cell, y_result.peak_count, flags,
                                                 4'h0)});
      if (!optional)
        expected_triggers++;
      return 1;
    endfunction

    function void emit_strong(input logic [7:0] tag, input int x_strip, input int y_strip);
      strong_event(x_strip, y_strip);
      if (!emit_expectation(tag, 6'h00, 6'h00, 0))
        report_mismatch($sformatf("bench event %h does not trigger", tag));
      emit_event(tag);
    endfunction

    // The SPI transaction starts 200 ns after rst_n rises and the header reaches each link in the first
    // cycle that the receiver can take. A read first shows that no write survived the reset.
    function void emit_first_accesses(input logic [7:0] tag, input bit write_first,
                                      input bit read_first, input string text);
      note(text);
      emit_strong(tag, 300 + int'(tag), 900);
      if (read_first)
        emit_read(TIMEOUT, 16'hFFFF, 16'h0100);
      if (write_first) begin
        emit_write(TIMEOUT, 16'h0042);
        emit_read(TIMEOUT, 16'hFFFF, 16'h0042);
      end
      emit_settle();
      emit_check(text);
    endfunction

    function void emit_commit();
      emit_write(CONTROL, 16'h0001);
      emit_read(CONTROL, 16'hFFFF, 16'h0000);
    endfunction

    // TEST: RESETS

    localparam int CUT_EDGES [7] = '{0, 1, 8, 15, 16, 17, 31};

    function void build_resets();
      logic [7:0] tag;
      tag = 8'h10;

      // power-on reset at its minimum length and the first accesses after it (finding 7)
      note("power-on reset");
      emit_reset();
      emit_first_accesses(tag, 1, 0, "accesses after power-on reset");
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      tag++;

      // rst_n alone in mid-traffic: events cut by the reset may or may not give a frame. Tags and
      // strips with many odd bits set let a receiver that frames too early start a word mid-word.
      for (int round = 0; round < 3; round++) begin
        note($sformatf("rst_n in mid-traffic, round %0d", round));
        emit({8'h86, 56'd3});
        for (int count = 0; count < 4; count++) begin
          strong_event(1900 + 16 * count, 1700 - 16 * count);
          emit_event(8'hA0 + 8'(5 * round + count));
        end
        emit_wait(30 + 80 * round + $urandom_range(0, 60));
        emit_reset();
        for (int count = 0; count < 4; count++) begin
          strong_event(1900 + 16 * count, 1700 - 16 * count);
          void'(emit_expectation(8'hA0 + 8'(5 * round + count), 6'h00, 6'h3F, 1));
        end
        emit_settle();
        strong_event(1800, 1600);
        void'(emit_expectation(8'hA4 + 8'(5 * round), 6'h00, 6'h04, 0));
        emit_event(8'hA4 + 8'(5 * round));
        emit_settle();
        emit({8'h87, 24'h000001, 32'h0});
        emit_read(ERROR_COUNT, 16'hFFFF, 16'h0000);
        emit({8'h86, 56'd0});
        emit_reset();
        emit_first_accesses(tag, 0, 1,
                            $sformatf("accesses after rst_n in mid-traffic, round %0d", round));
        emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
        tag++;
      end

      // LINK_RESET alone, and the first header after it
      note("x3 in soft reset");
      emit_write(LINK_RESET, 16'h0008);
      enabled_layers = 8'hF7;
      emit_strong(tag, 400, 400);
      tag++;
      emit_settle();
      emit_check("x3 in soft reset");
      note("first header after the soft reset");
      emit_write(LINK_RESET, 16'h0000);
      enabled_layers = 8'hFF;
      emit({8'h85, 56'h0});
      emit_strong(tag, 410, 420);
      tag++;
      emit_settle();
      emit_check("first header after the soft reset");

      // LINK_RESET in mid-event: the layer leaves the event, which starts without it (finding 4)
      note("x3 soft reset in mid-event");
      strong_event(430, 440);
      for (int strip = 0; strip < 80; strip++)
        event_strips[3].push_back(1000 + 3 * strip);
      enabled_layers = 8'hF7;
      void'(emit_expectation(tag, 6'h00, 6'h00, 0));
      enabled_layers = 8'hFF;
      emit_event(tag);
      tag++;
      emit_wait(20);
      emit_write(LINK_RESET, 16'h0008);
      emit_settle();
      emit_check("x3 soft reset in mid-event");
      emit_write(LINK_RESET, 16'h0000);
      emit({8'h06, 56'h0});
      emit({8'h85, 56'h0});
      emit_strong(tag, 450, 460);
      tag++;
      emit_settle();
      emit_check("after the mid-event soft reset");

      // spi_cs_n alone at its minimum length: cut-short writes leave nothing behind
      note("cut-short SPI transactions");
      foreach (CUT_EDGES[index]) begin
        emit_cut(1'b1, TIMEOUT, 16'h0ABC, CUT_EDGES[index]);
        emit_read(TIMEOUT, 16'hFFFF, 16'h0100);
      end
      emit_cut(1'b1, TIMEOUT, 16'h0ABC, 31);
      emit_write(TIMEOUT, 16'h0043);
      emit_read(TIMEOUT, 16'hFFFF, 16'h0043);
      emit_cut(1'b0, ID, 16'h0000, 24);
      emit_read(ID, 16'hFFFF, ID_VALUE);
      emit_strong(tag, 460, 470);
      tag++;
      emit_settle();
      emit_check("event after cut-short SPI transactions");

      // all three together: a soft reset held, a cut-short transaction and rst_n at its end
      note("all resets together");
      emit_write(LINK_RESET, 16'h0080);
      emit_cut(1'b1, THRESHOLD_Y, 16'h00FF, 20);
      emit_reset();
      emit_first_accesses(tag, 1, 1, "accesses after all resets together");
      tag++;
      emit_read(LINK_RESET, 16'hFFFF, 16'h0000);
      emit_read(THRESHOLD_Y, 16'hFFFF, 16'h0008);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);

      // rst_n in each cycle of a word crossing a link FIFO
      for (int offset = 0; offset < 16; offset++) begin
        note($sformatf("rst_n %0d core cycles into a FIFO transfer", offset));
        strong_event(470, 480);
        emit_event(tag);
        tag++;
        emit({8'h83, 48'h0, 8'(offset)});
        reset_shadow();
        emit_first_accesses(tag, 0, 1,
                            $sformatf("accesses after rst_n %0d core cycles into a FIFO transfer",
                                      offset));
        tag++;
      end

      // rst_n in each cycle of an SPI write and of the handshake behind it
      for (int position = 0; position < 38; position++) begin
        note($sformatf("rst_n in SPI write cycle %0d", position));
        emit_reset_in_spi(1'b1, TIMEOUT, 16'h1234, position);
        reset_shadow();
        emit_first_accesses(tag, 0, 1,
                            $sformatf("accesses after rst_n in SPI write cycle %0d", position));
        tag++;
      end

      // rst_n while a read fills its holding register
      for (int position = 6; position < 12; position++) begin
        note($sformatf("rst_n in SPI read cycle %0d", position));
        emit_reset_in_spi(1'b0, ID, 16'h0000, position);
        reset_shadow();
        emit_first_accesses(tag, 0, 1,
                            $sformatf("accesses after rst_n in SPI read cycle %0d", position));
        tag++;
        emit_read(ID, 16'hFFFF, ID_VALUE);
        emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      end
    endfunction

    // TEST: SPI

    localparam logic [15:0] REVISION_WRITES [4] = '{16'hFFFF, 16'h00CF, 16'h0031, 16'h0000};
    localparam logic [6:0] UNLISTED [8] = '{7'h0F, 7'h10, 7'h1F, 7'h2B, 7'h4F, 7'h5B, 7'h60, 7'h7F};

    function void build_spi();
      // the first transaction after rst_n is a write (finding 7)
      note("first write after rst_n");
      emit_reset();
      emit_write(TIMEOUT, 16'h5A3C);
      emit_read(TIMEOUT, 16'hFFFF, 16'h5A3C);
      emit_read(ID, 16'hFFFF, ID_VALUE);

      note("reset values");
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      emit_read(CONTROL, 16'hFFFF, 16'h0000);
      emit_read(LINK_ENABLE, 16'hFFFF, 16'h00FF);
      emit_read(LINK_RESET, 16'hFFFF, 16'h0000);
      emit_read(THRESHOLD_X, 16'hFFFF, 16'h0008);
      emit_read(THRESHOLD_Y, 16'hFFFF, 16'h0008);
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_read(MBIST_FAIL, 16'hFFFF, 16'h0000);
      for (int address = int'(EVENT_COUNT); address <= int'(FRAME_LOST_COUNT); address++)
        emit_read(7'(address), 16'hFFFF, 16'h0000);
      for (int set = 0; set < 4; set += 3)
        for (int index = 0; index < 11; index++)
          emit_read(GROUP_BASE + 7'(16 * set + index), 16'hFFFF, GROUP_RESET[index]);

      note("unlisted addresses");
      foreach (UNLISTED[index]) begin
        emit_write(UNLISTED[index], 16'hFFFF);
        emit_read(UNLISTED[index], 16'hFFFF, 16'h0000);
      end

      note("read-only registers");
      emit_write(ID, 16'h0000);
      emit_write(STATUS, 16'hFFFF);
      emit_write(MBIST_FAIL, 16'hFFFF);
      emit_read(ID, 16'hFFFF, ID_VALUE);
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_read(MBIST_FAIL, 16'hFFFF, 16'h0000);

      // every committed register and the direct ones, with unused bits reading 0
      note("write and read back");
      for (int set = 0; set < 4; set++)
        for (int index = 0; index < 11; index++)
          emit_write(GROUP_BASE + 7'(16 * set + index), 16'hFFFF ^ 16'(16'h1357 * (16 * set + index)));
      emit_write(THRESHOLD_X, 16'hA5C3);
      emit_write(THRESHOLD_Y, 16'h5A3C);
      emit_write(TIMEOUT, 16'hC3A5);
      for (int set = 0; set < 4; set++)
        for (int index = 0; index < 11; index++)
          emit_read(GROUP_BASE + 7'(16 * set + index), 16'hFFFF,
                    (16'hFFFF ^ 16'(16'h1357 * (16 * set + index))) & GROUP_FIELDS[index]);
      emit_read(THRESHOLD_X, 16'hFFFF, 16'h00C3);
      emit_read(THRESHOLD_Y, 16'hFFFF, 16'h003C);
      emit_read(TIMEOUT, 16'hFFFF, 16'hC3A5);
      emit_write(LINK_ENABLE, 16'hFF5A);
      emit_read(LINK_ENABLE, 16'hFFFF, 16'h005A);
      emit_write(LINK_RESET, 16'hFFA5);
      emit_read(LINK_RESET, 16'hFFFF, 16'h00A5);

      // Every direct and group register now holds a value other than 0, so a write to REVISION that
      // reached one of them shows once the last write, of 0, is through.
      note("writes to REVISION");
      foreach (REVISION_WRITES[index]) begin
        emit_write(REVISION, REVISION_WRITES[index]);
        emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      end
      emit_read(ID, 16'hFFFF, ID_VALUE);
      emit_read(CONTROL, 16'hFFFF, 16'h0000);
      emit_read(LINK_ENABLE, 16'hFFFF, 16'h005A);
      emit_read(LINK_RESET, 16'hFFFF, 16'h00A5);
      emit_read(THRESHOLD_X, 16'hFFFF, 16'h00C3);
      emit_read(THRESHOLD_Y, 16'hFFFF, 16'h003C);
      emit_read(TIMEOUT, 16'hFFFF, 16'hC3A5);
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_read(MBIST_FAIL, 16'hFFFF, 16'h0000);
      for (int set = 0; set < 4; set++)
        for (int index = 0; index < 11; index++)
          emit_read(GROUP_BASE + 7'(16 * set + index), 16'hFFFF,
                    (16'hFFFF ^ 16'(16'h1357 * (16 * set + index))) & GROUP_FIELDS[index]);

      // cut-short transactions are discarded, and the next one works (finding 7)
      note("cut-short transactions");
      emit_reset();
      foreach (CUT_EDGES[index]) begin
        emit_cut(1'b1, TIMEOUT, 16'h0ABC, CUT_EDGES[index]);
        emit_read(TIMEOUT, 16'hFFFF, 16'h0100);
      end
      emit_cut(1'b1, TIMEOUT, 16'h0ABC, 31);
      emit_write(TIMEOUT, 16'h0200);
      emit_cut(1'b0, TIMEOUT, 16'h0000, 20);
      emit_read(TIMEOUT, 16'hFFFF, 16'h0200);

      note("counters");
      for (int count = 0; count < 3; count++) begin
        emit_strong(8'h21 + 8'(count), 300 + 10 * count, 500 + 10 * count);
        emit_settle();
      end
      emit_check("three events");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0003);
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'h0003);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0000);
      emit_read(FRAME_LOST_COUNT, 16'hFFFF, 16'h0000);
      emit_write(EVENT_COUNT, 16'h1234);
      emit_write(TRIGGER_COUNT, 16'h0000);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0000);
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'h0000);

      // a reserved word is discarded and counted, and flags the frame of its event
      note("reserved word");
      strong_event(330, 530);
      void'(emit_expectation(8'h24, 6'h10, 6'h00, 0));
      for (int link = 0; link < 8; link++) begin
        if (link == 5) begin
          emit({8'h03, 20'h00000, 4'(link), 16'h0000, HEADER | 16'h0024});
          emit({8'h03, 20'h00000, 4'(link), 16'h0000, RESERVED | 16'h0123});
          for (int index = 0; index < event_strips[link].size(); index++)
            emit({8'h03, 20'h00000, 4'(link), 16'h0000, STRIP | 16'(event_strips[link][index])});
          emit({8'h03, 20'h00000, 4'(link), 16'h0000, TRAILER | 16'h0024});
        end else begin
          emit_link(link, 8'h24, 8'h24);
        end
      end
      emit_settle();
      emit_check("reserved word");
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0001);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);

      // a trailer with the wrong tag drops its event, and the next frame carries both flags
      note("mismatched trailer");
      strong_event(340, 540);
      for (int link = 0; link < 8; link++)
        emit_link(link, 8'h25, (link == 2) ? 8'h26 : 8'h25);
      emit_settle();
      emit_check("mismatched trailer");
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0002);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0001);

      // any write clears a counter, and four of the five are above 0 here
      note("counters after writes to REVISION");
      foreach (REVISION_WRITES[index]) begin
        emit_write(REVISION, REVISION_WRITES[index]);
        emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      end
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0001);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0002);
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'h0001);
      emit_read(FRAME_LOST_COUNT, 16'hFFFF, 16'h0000);

      note("event after the mismatched trailer");
      strong_event(350, 550);
      void'(emit_expectation(8'h27, 6'h14, 6'h00, 0));
      emit_event(8'h27);
      emit_settle();
      emit_check("after the dropped event");
      emit_write(ERROR_COUNT, 16'h0001);
      emit_write(DROP_COUNT, 16'hFFFF);
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0000);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);

      // committed set: no effect before COMMIT, full effect after it
      note("threshold written, not committed");
      emit_write(THRESHOLD_X, 16'h0040);
      emit_strong(8'h28, 360, 560);
      emit_settle();
      emit_check("threshold written, not committed");
      emit_read(STATUS, 16'h0001, 16'h0000);
      note("threshold committed");
      emit_commit();
      shadow_threshold[0] = 64;
      strong_event(370, 570);
      if (emit_expectation(8'h29, 6'h00, 6'h00, 0))
        report_mismatch("bench event 29 triggers above the committed threshold");
      emit_event(8'h29);
      emit_settle();
      emit_check("threshold committed");
      note("new cone committed");
      emit_write(THRESHOLD_X, 16'h0008);
      emit_write(GROUP_BASE + 7'd5, 16'h0013);
      emit_write(GROUP_BASE + 7'd21, 16'h0013);
      emit_write(GROUP_BASE + 7'd39, 16'h00FE);
      emit_write(GROUP_BASE + 7'd55, 16'h00FE);
      emit_commit();
      shadow_threshold[0] = 8;
      shadow_set[0][5] = 16'h0013;
      shadow_set[1][5] = 16'h0013;
      shadow_set[2][7] = 16'h00FE;
      shadow_set[3][7] = 16'h00FE;
      emit_strong(8'h2A, 380, 580);
      emit_settle();
      emit_check("new cone committed");
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'h0004);

      // The first strip of an event is next to the last strip of the event before on x0, whose last
      // cluster is wide. Clusters never span two events.
      note("first strip next to the last strip of the event before");
      strong_event(600, 800);
      for (int strip = 620; strip < 630; strip++)
        event_strips[0].push_back(strip);
      void'(emit_expectation(8'h2B, 6'h00, 6'h00, 0));
      emit_event(8'h2B);
      emit_settle();
      emit_strong(8'h2C, 630, 810);
      emit_settle();
      emit_check("first strip next to the last strip of the event before");

      emit_late_link_sweep();
    endfunction

    // LINK ENABLED AS AN EVENT ENDS

    localparam int LATE_LINK = 3;
    localparam int LATE_MERGES_MIN = 0;
    localparam int LATE_MERGES_MAX = 8;
    localparam real HIT_PERIOD_NS = 10.0;
    localparam int WORD_CYCLES = 8;           // hit clock cycles of one link word
    // Core cycles from the handling of an event's last trailer to its start, and from its start
    // to its free half beyond one cycle for each pair (pair generation, window test, vote
    // pipeline and the views' done reports). Both are the design's; make late-link-sweep prints
    // them for every trial of the RTL runs.
    localparam int START_CYCLES = 2;
    localparam int FREE_CYCLES = 17;
    localparam int LANES_MIN = 8;             // the smallest legal lane count

    int link_cycles [8];                      // hit clock cycles queued since the aligned start
    int late_header_cycle;                    // hit clock cycle of the late header, per period

    function void emit_timed_word(input int link, input logic [15:0] word);
      emit({8'h03, 20'h00000, 4'(link), 16'h0000, word});
      link_cycles[link] += 8;
    endfunction

    function void emit_idle_until(input int link, input int cycle);
      if (cycle < link_cycles[link])
        report_mismatch($sformatf("link %0d is busy until cycle %0d, after %0d", link,
                                  link_cycles[link], cycle));
      emit({8'h04, 20'h00000, 4'(link), 32'(cycle - link_cycles[link])});
      link_cycles[link] = cycle;
    endfunction

    // Header, strips and trailer of event_strips[link], or as many cycles of idle.
    function void emit_timed_link(input int link, input logic [7:0] tag, input bit send);
      if (!send) begin
        emit_idle_until(link, link_cycles[link] + 8 * (event_strips[link].size() + 2));
        return;
      end
      emit_timed_word(link, HEADER | 16'(tag));
      for (int index = 0; index < event_strips[link].size(); index++)
        emit_timed_word(link, STRIP | 16'(event_strips[link][index]));
      emit_timed_word(link, TRAILER | 16'(tag));
    endfunction

    // Claims half 0 and is still seeding when the next header arrives, so that event takes half 1.
    function void lead_event();
      clear_event();
      for (int index = 0; index < 8; index++)
        event_strips[4].push_back(100 + 120 * index);
      event_strips[5].push_back(137);
      for (int index = 0; index < 4; index++)
        event_strips[6].push_back(174 + 120 * index);
    endfunction

    // No vote in x, and 128 + (16 - merges) pairs in y. Merged strips shorten the event by one
    // pair each without moving any word on the links.
    function void late_event(input int merges);
      clear_event();
      event_strips[0].push_back(300);
      event_strips[1].push_back(1337);
      event_strips[2].push_back(700);
      for (int index = 0; index < 16; index++)
        event_strips[4].push_back(100 + 120 * index);
      event_strips[5].push_back(137);
      for (int index = 0; index < 8; index++)
        event_strips[6].push_back(174 + 120 * index);
      for (int index = 0; index < 16 - merges; index++) begin
        event_strips[7].push_back(211 + 120 * index);
        if (index < merges)
          event_strips[7].push_back(212 + 120 * index);
      end
    endfunction

    // Core cycles that the views seed the event in event_strips: one cycle for each outer pair and
    // batch of middle clusters (Bluff-TST specification, "Seeding"), in the view that takes longer.
    // No middle layer of the late event holds more than LANES_MIN clusters, so every legal lane
    // count gives the same length.
    function int seed_cycles();
      int longest;

      longest = 0;
      for (int view = 0; view < 2; view++) begin
        int counts [4];
        int cycles;

        for (int layer = 0; layer < 4; layer++) begin
          layer_list_t list;
          bit          overflow;

          counts[layer] = cluster_strips(event_strips[view*4+layer], list, overflow);
          if (!enabled_layers[view*4+layer])
            counts[layer] = 0;
        end
        cycles = 0;
        for (int group = 0; group < 2; group++)
          if (counts[group] != 0 && counts[group+1] != 0 && counts[group+2] != 0)
            cycles += counts[group] * counts[group+2] * ((counts[group+1] + LANES_MIN - 1) / LANES_MIN);
        if (cycles > longest)
          longest = cycles;
      end
      return longest;
    endfunction

    // The hit clock cycle at which the late link starts the header of B. The trailer of A ends at
    // trailer_end on x0 and is the event's last word; A starts START_CYCLES core cycles after it
    // is handled. B's header is to reach the event builder midway between the free halves of the
    // shortest and the longest A of the sweep, so that the longest still seeds and the shortest is
    // free (Bluff-TST interface, "Halves and drops"). Both words cross a link receiver and a
    // synchronizer of the same kind, so the two crossings take the same time, give or take the
    // phases of the clocks, and the header's word is timed from the trailer's: it ends at the
    // last hit clock edge that is not after the midpoint. At 7.407 ns this is cycle 381.
    function int derive_late_header_cycle(input int trailer_end);
      int  saved [8][$];
      int  shortest;
      int  longest;
      real target_cycles;

      saved = event_strips;
      late_event(LATE_MERGES_MAX);
      shortest = seed_cycles();
      late_event(LATE_MERGES_MIN);
      longest = seed_cycles();
      event_strips = saved;
      target_cycles = START_CYCLES + FREE_CYCLES + (shortest + longest) / 2.0;
      return trailer_end - WORD_CYCLES + int'($floor(target_cycles * period_ns / HIT_PERIOD_NS));
    endfunction

    // Event A starts without the late link, which is enabled while A seeds and then sends the
    // header of a newer event. A lead event first holds half 0 when A is to take half 1.
    function void emit_late_link_trial(input bit second_half, input int merges,
                                       input logic [7:0] tag, input bit reference);
      int last_trailer;

      emit_wait(20);
      emit({8'h8D, 55'h0, reference});
      foreach (link_cycles[link])
        link_cycles[link] = 0;

      lead_event();
      for (int link = 0; link < 8; link++)
        if (link != LATE_LINK) begin
          emit_idle_until(link, 8);
          emit_timed_link(link, tag, second_half);
          emit_idle_until(link, link_cycles[link] + 8);
        end

      // A, with the trailer of x0 last and alone
      late_event(merges);
      if (emit_expectation(tag + 8'd1, 6'h00, 6'h00, 0))
        report_mismatch($sformatf("bench event %h triggers", tag + 8'd1));
      last_trailer = 0;
      for (int link = 1; link < 8; link++)
        if (link != LATE_LINK) begin
          emit_timed_link(link, tag + 8'd1, 1);
          if (link_cycles[link] > last_trailer)
            last_trailer = link_cycles[link];
        end
      emit_timed_word(0, HEADER | 16'(tag + 8'd1));
      for (int index = 0; index < event_strips[0].size(); index++)
        emit_timed_word(0, STRIP | 16'(event_strips[0][index]));
      emit_idle_until(0, last_trailer + 24);
      emit_timed_word(0, TRAILER | 16'(tag + 8'd1));
      late_header_cycle = derive_late_header_cycle(link_cycles[0]);

      // B, first on the late link
      emit_idle_until(LATE_LINK, late_header_cycle);
      emit_timed_word(LATE_LINK, HEADER | 16'(tag + 8'd2));
      emit_timed_word(LATE_LINK, TRAILER | 16'(tag + 8'd2));
      for (int link = 0; link < 8; link++)
        if (link != LATE_LINK) begin
          emit_idle_until(link, late_header_cycle + 48);
          emit_timed_word(link, HEADER | 16'(tag + 8'd2));
          emit_timed_word(link, TRAILER | 16'(tag + 8'd2));
        end

      emit_write(LINK_ENABLE, 16'h00FF);
      emit_settle();
      emit_write(LINK_ENABLE, 16'h00FF & ~(16'd1 << LATE_LINK));
      emit_settle();
    endfunction

    // An event that has started is dropped when a link enabled after its start sends the header of
    // a newer event while the event still seeds, and not once its half is free. The two halves
    // must agree at every length, so DROP_COUNT reads 0 or 2 after each pair of trials.
    function void emit_late_link_sweep();
      logic [7:0] tag;

      note("link enabled as an event ends");
      emit_write(LINK_ENABLE, 16'h00FF & ~(16'd1 << LATE_LINK));
      enabled_layers = 8'hFF & ~(8'd1 << LATE_LINK);
      emit_settle();
      tag = 8'hC0;
      for (int merges = LATE_MERGES_MAX; merges >= LATE_MERGES_MIN; merges--) begin
        note($sformatf("link enabled as an event ends, %0d merged strips", merges));
        emit_write(DROP_COUNT, 16'h0000);
        for (int half = 0; half < 2; half++) begin
          emit_late_link_trial(half == 1, merges, tag, merges == LATE_MERGES_MAX && half == 0);
          tag += 8'd3;
        end
        if (merges == LATE_MERGES_MAX)
          emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);
        else if (merges == LATE_MERGES_MIN)
          emit_read(DROP_COUNT, 16'hFFFF, 16'h0002);
        else
          emit_read(DROP_COUNT, 16'hFFFD, 16'h0000);
      end
      emit_write(LINK_ENABLE, 16'h00FF);
      enabled_layers = 8'hFF;
      emit_settle();
      emit_check("link enabled as an event ends");
    endfunction

    // TEST: MBIST

    // Finding 8: MBIST started in traffic gives no trigger and leaves clean arrays and lists.
    function void build_mbist();
      note("events before MBIST");
      emit_reset();
      emit_strong(8'h40, 300, 500);
      emit_strong(8'h41, 310, 510);
      emit_settle();
      emit_check("events before MBIST");

      // the views are seeding when MBIST starts
      note("MBIST in traffic");
      emit({8'h86, 56'd2});
      for (int count = 0; count < 16; count++) begin
        if (count % 2 == 0)
          busy_event(count);
        else
          weak_event(100 + 8 * count);
        if (emit_expectation(8'h50 + 8'(count), 6'h00, 6'h00, 0))
          report_mismatch("bench traffic event for MBIST triggers");
        emit_event(8'h50 + 8'(count));
      end
      emit_wait(150);
      emit_write(CONTROL, 16'h0002);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      emit_read(STATUS, 16'h0002, 16'h0002);
      emit({8'h88, 56'h0});
      emit_read(MBIST_FAIL, 16'hFFFF, 16'h0000);
      emit_read(CONTROL, 16'hFFFF, 16'h0000);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      emit_settle();
      emit({8'h86, 56'd0});
      emit_check("no trig_req from MBIST");

      note("events after MBIST");
      weak_event(700);
      void'(emit_expectation(8'h60, 6'h00, 6'h00, 0));
      emit_event(8'h60);
      emit_settle();
      emit_check("weak event after MBIST");

      // The tags of the traffic come again, so that a drop record left over from the test would show.
      // Drops made by the test itself may set flag 2 in the first frame.
      for (int count = 0; count < 16; count++) begin
        strong_event(320 + 4 * count, 520 + 4 * count);
        void'(emit_expectation(8'h50 + 8'(count), 6'h00, (count == 0) ? 6'h04 : 6'h00, 0));
        emit_event(8'h50 + 8'(count));
        emit_settle();
      end
      emit_check("events after MBIST");
      emit_read(STATUS, 16'hFFFF, 16'h0004);
    endfunction

    // TEST: START FROM A RANDOM STATE

    function void build_start();
      note("power-on reset");
      emit_reset();
      emit_first_accesses(8'h70, 1, 0, "accesses after power-on reset");
      emit_read(ID, 16'hFFFF, ID_VALUE);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
      emit_read(LINK_ENABLE, 16'hFFFF, 16'h00FF);
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0001);
      emit_strong(8'h71, 420, 620);
      emit_settle();
      emit_check("second event");
    endfunction

    // TEST: TEST MODE

    function void emit_test_mode(input bit level);
      emit({8'h89, 55'h0, level});
    endfunction

    // A changed threshold in each view and a changed cone in group G1 of each view.
    function void emit_configuration();
      emit_write(THRESHOLD_X, 16'h000C);
      emit_write(THRESHOLD_Y, 16'h000A);
      emit_write(GROUP_BASE + 7'd5, 16'h0013);
      emit_write(GROUP_BASE + 7'd39, 16'h00FE);
      emit_commit();
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      shadow_threshold[0] = 12;
      shadow_threshold[1] = 10;
      shadow_set[0][5] = 16'h0013;
      shadow_set[2][7] = 16'h00FE;
    endfunction

    // The trigger pads carry the scan chain ends in test mode, and clk_half is then clk_core, so
    // each event is sent in test mode from an idle chip, which leaves test mode once the links are
    // idle, before the event reaches the trigger logic. Its frame is read in functional mode.
    function void build_test_mode();
      note("configuration in functional mode");
      emit_reset();
      emit_configuration();
      emit_strong(8'h80, 300, 500);
      emit_settle();
      emit_check("event in functional mode");

      note("event sent in test mode");
      emit_test_mode(1);
      emit_strong(8'h81, 320, 520);
      emit({8'h06, 56'h0});
      emit_test_mode(0);
      emit_settle();
      emit_check("event sent in test mode");
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0000);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);

      // rst_n falls at the end of the header of the first of three events, whose rest every receiver
      // must discard. By the release each link has sent 14 words since power-on, so a FIFO write side
      // that kept its pointer through rst_n would hand old words to the cleared read side. The exit waits
      // until the reset synchronizers have let go, so that it asserts no reset of its own. The other
      // two events come in after the exit and take one half each.
      note("rst_n in test mode in mid-traffic");
      emit_test_mode(1);
      for (int count = 0; count < 3; count++) begin
        strong_event(1900 + 16 * count, 1700 - 16 * count);
        emit_event(8'h90 + 8'(count));
      end
      emit_wait(8);
      emit_reset();
      emit_wait(4);
      emit_test_mode(0);
      for (int count = 1; count < 3; count++) begin
        strong_event(1900 + 16 * count, 1700 - 16 * count);
        void'(emit_expectation(8'h90 + 8'(count), 6'h00, 6'h00, 0));
      end
      emit_settle();
      emit_check("events after rst_n in test mode");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0002);
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0000);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);

      note("configuration after rst_n in test mode");
      emit_configuration();
      emit_strong(8'h98, 1800, 1600);
      emit_settle();
      emit_check("event after rst_n in test mode");
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'h0003);
    endfunction

    // TEST: SCAN ENABLE

    // The probe tells the netlist with stitched chains from the RTL. It leaves the chip in any state,
    // so rst_n is applied in test mode before the exit.
    function void emit_scan_probe();
      note("scan probe in test mode");
      emit_reset();
      emit_test_mode(1);
      emit({8'h8B, 56'h0});
      emit_reset();
      emit_wait(4);
      emit_test_mode(0);
      emit_settle();
      emit_check("no frame after the scan probe");
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0000);
      emit_read(REVISION, 16'hFFFF, REVISION_VALUE);
    endfunction

    // Without chains, scan_en opens the clock gate of the working set, which then takes the shadow
    // registers as COMMIT would. A netlist with chains shifts them instead and skips these steps.
    function void emit_working_set_load();
      note("shadow threshold without COMMIT");
      emit_reset();
      emit_write(THRESHOLD_X, 16'h0040);
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_strong(8'hB0, 300, 500);
      emit_settle();
      emit_check("shadow threshold without COMMIT");

      note("scan_en for one cycle");
      emit_test_mode(1);
      emit({8'h8A, 56'h0});
      emit_test_mode(0);
      shadow_threshold[0] = 64;
      strong_event(310, 510);
      if (emit_expectation(8'hB1, 6'h00, 6'h00, 0))
        report_mismatch("bench event B1 triggers above the new threshold");
      emit_event(8'hB1);
      emit_settle();
      emit_check("threshold taken on scan_en");

      note("shadow threshold back to the reset value");
      emit_write(THRESHOLD_X, 16'h0008);
      strong_event(320, 520);
      if (emit_expectation(8'hB2, 6'h00, 6'h00, 0))
        report_mismatch("bench event B2 triggers above the working threshold");
      emit_event(8'hB2);
      emit_settle();
      emit_check("second threshold without COMMIT");
      emit_test_mode(1);
      emit({8'h8A, 56'h0});
      emit_test_mode(0);
      shadow_threshold[0] = 8;
      emit_strong(8'hB3, 330, 530);
      emit_settle();
      emit_check("threshold restored on scan_en");
      emit_read(STATUS, 16'hFFFF, 16'h0000);
    endfunction

    function void build_scan_enable();
      int skip_at;

      emit_scan_probe();

      skip_at = commands.size();
      emit({8'h8C, 56'h0});
      emit_working_set_load();
      commands[skip_at] = {8'h8C, 24'h000000, 32'(commands.size() - skip_at - 1)};

      note("event after the scan steps");
      emit_reset();
      emit_strong(8'hB4, 340, 540);
      emit_settle();
      emit_check("event after the scan steps");
      emit_read(STATUS, 16'hFFFF, 16'h0000);
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'h0001);
    endfunction

    // SHARED STEPS

    function void emit_link_word(input int link, input logic [15:0] word);
      emit({8'h03, 20'h00000, 4'(link), 16'h0000, word});
    endfunction

    function void emit_link_idle(input int link, input int unsigned cycles);
      emit({8'h04, 20'h00000, 4'(link), 32'(cycles)});
    endfunction

    function void emit_thresholds(input int threshold);
      emit_write(THRESHOLD_X, 16'(threshold));
      emit_write(THRESHOLD_Y, 16'(threshold));
      emit_commit();
      shadow_threshold[0] = threshold;
      shadow_threshold[1] = threshold;
    endfunction

    // Clusters that no cone of the reset sets accepts, slanted by 37 strips a layer as in
    // busy_event, added to event_strips in ascending order.
    function void add_slanted(input int clusters, input int spacing);
      for (int link = 0; link < 8; link++) begin
        for (int index = 0; index < clusters; index++)
          event_strips[link].push_back(100 + spacing * index + 37 * (link % 4));
        event_strips[link].sort();
      end
    endfunction

    // TEST: DROP RECORDS

    localparam int LOST_LINK = 5;
    localparam int LEADING_LINK = 2;
    localparam int EVENT_SPACING = 200;       // hit clock cycles between the events of a link
    localparam int LEAD_CYCLES = 16;          // two words

    function void build_drop_records();
      // one link loses a whole event, and its tag comes again once the chip is idle
      note("whole event lost on one link");
      emit_reset();
      strong_event(300, 500);
      for (int link = 0; link < 8; link++)
        if (link != LOST_LINK)
          emit_link(link, 8'h11, 8'h11);
      emit({8'h06, 56'h0});
      emit_wait(400);
      strong_event(310, 510);
      void'(emit_expectation(8'h12, 6'h04, 6'h00, 0));
      emit_event(8'h12);
      emit({8'h06, 56'h0});
      emit_wait(400);
      emit_strong(8'h13, 320, 520);
      emit_settle();
      emit_check("events after the lost event");
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);
      note("tag of the lost event used again");
      emit_strong(8'h11, 330, 530);
      emit_settle();
      emit_check("tag of the lost event used again");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0003);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);

      // the same with tags in sequence, where the tag comes round 256 events later
      note("whole event lost on one link, tags in sequence");
      emit_reset();
      strong_event(300, 500);
      for (int link = 0; link < 8; link++)
        if (link != LOST_LINK)
          emit_link(link, 8'h40, 8'h40);
      emit({8'h06, 56'h0});
      emit_wait(400);
      clear_event();
      for (int count = 1; count < 256; count++)
        emit_event(8'h40 + 8'(count));
      emit({8'h06, 56'h0});
      emit_wait(400);
      strong_event(340, 540);
      void'(emit_expectation(8'h40, 6'h04, 6'h00, 0));
      emit_event(8'h40);
      emit_settle();
      emit_check("tag of the lost event after 255 others");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'd256);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);

      emit_leading_link(1, 8'h21);
      emit_leading_link(0, 8'h31);
    endfunction

    // LEADING_LINK is held in LINK_RESET while the first event passes on its wires, and then sends
    // each event while the others send the one before. The first event is dropped, and so is the
    // second when LEADING_LINK is served first. Every later event is built, and both tags can be
    // used again.
    function void emit_leading_link(input bit leading_first, input logic [7:0] first_tag);
      localparam int EVENTS = 5;
      string text;

      text = leading_first ? "served first" : "served after the others";
      note($sformatf("leading link %s", text));
      emit_reset();
      emit_write(LINK_RESET, 16'd1 << LEADING_LINK);
      strong_event(300, 500);
      emit_link(LEADING_LINK, first_tag, first_tag);
      emit({8'h06, 56'h0});
      emit_write(LINK_RESET, 16'h0000);
      emit({8'h85, 56'h0});

      for (int link = 0; link < 8; link++)
        if ((link == LEADING_LINK) != leading_first)
          emit_link_idle(link, LEAD_CYCLES);
      strong_event(300, 500);
      for (int index = 0; index < EVENTS; index++) begin
        if (index >= (leading_first ? 2 : 1))
          void'(emit_expectation(first_tag + 8'(index),
                                 (index == (leading_first ? 2 : 1)) ? 6'h04 : 6'h00, 6'h00, 0));
        for (int link = 0; link < 8; link++) begin
          if (link == LEADING_LINK && index == EVENTS - 1)
            continue;
          emit_link(link, first_tag + 8'(index + (link == LEADING_LINK)),
                    first_tag + 8'(index + (link == LEADING_LINK)));
          emit_link_idle(link, EVENT_SPACING);
        end
      end
      emit_settle();
      emit_check($sformatf("events behind the leading link %s", text));
      emit_read(DROP_COUNT, 16'hFFFF, leading_first ? 16'h0002 : 16'h0001);

      note($sformatf("dropped tags used again, leading link %s", text));
      emit_strong(first_tag, 400, 600);
      emit_settle();
      emit_strong(first_tag + 8'd1, 410, 610);
      emit_settle();
      emit_check($sformatf("dropped tags used again, leading link %s", text));
      emit_read(EVENT_COUNT, 16'hFFFF, leading_first ? 16'h0005 : 16'h0006);
      emit_read(DROP_COUNT, 16'hFFFF, leading_first ? 16'h0002 : 16'h0001);
    endfunction

    // TEST: LEADING LINKS

    localparam int LEAD_TAGS = 13;
    localparam int SLOT_CYCLES = 100;         // 1 us between the events of a link
    localparam int HEADER_OFFSET = 8;         // hit cycles between the two headers of a slot
    localparam int ALIGN_CYCLES = 20;         // past the hold for the released receiver

    function void one_strip_event();
      clear_event();
      for (int layer = 0; layer < 4; layer++) begin
        event_strips[layer].push_back(300);
        event_strips[4 + layer].push_back(500);
      end
    endfunction

    // Every link sends one tag per slot. LEADING_LINK sends tag slot + lead and ends early, the
    // others send tag slot, and the links served second in each slot start HEADER_OFFSET later.
    function void emit_slots(input int lead, input bit leader_first, input logic [7:0] first_tag);
      for (int link = 0; link < 8; link++)
        emit_link_idle(link, ALIGN_CYCLES
                             + (((link == LEADING_LINK) != leader_first) ? HEADER_OFFSET : 0));
      for (int slot = 1; slot <= LEAD_TAGS; slot++)
        for (int link = 0; link < 8; link++) begin
          int number;
          number = slot + ((link == LEADING_LINK) ? lead : 0);
          if (number > LEAD_TAGS)
            continue;
          emit_link(link, first_tag + 8'(number - 1), first_tag + 8'(number - 1));
          emit_link_idle(link, SLOT_CYCLES - 8 * (event_strips[link].size() + 2));
        end
    endfunction

    // Bit k-1 of built is set for every tag k that is built under the rules of Bluff-TST interface,
    // "Halves and drops", and bit k-1 of flagged where its frame carries flag 2. Each event is done
    // long before the next slot, and both headers of a slot come before the trailers of the second
    // link group, so every drop of a slot precedes the start of that slot's event. No drop record
    // may be left at the end. The tags are then sent again with the leading link's header first,
    // because a record that only it had still to pass would refuse its header.
    function void emit_lead_run(input int lead, input bit leader_first, input logic [7:0] first_tag,
                                input logic [12:0] built, input logic [12:0] flagged);
      string text;
      int    events;

      text = $sformatf("lead of %0d, leading link served %s", lead,
                       leader_first ? "first" : "after the others");
      note(text);
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'd4);
      one_strip_event();

      // tags the leading link never sends
      emit_write(LINK_RESET, 16'd1 << LEADING_LINK);
      for (int number = 1; number <= lead; number++) begin
        emit_link(LEADING_LINK, first_tag + 8'(number - 1), first_tag + 8'(number - 1));
        emit_link_idle(LEADING_LINK, SLOT_CYCLES - 8 * (event_strips[LEADING_LINK].size() + 2));
      end
      emit({8'h06, 56'h0});
      emit_write(LINK_RESET, 16'h0000);
      emit({8'h85, 56'h0});

      events = 0;
      for (int number = 1; number <= LEAD_TAGS; number++)
        if (built[number - 1]) begin
          if (!emit_expectation(first_tag + 8'(number - 1), flagged[number - 1] ? 6'h04 : 6'h00,
                                6'h00, 0))
            report_mismatch("bench event of one strip a layer does not trigger");
          events++;
        end
      emit_slots(lead, leader_first, first_tag);
      emit_settle();
      emit_check(text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'(events));
      emit_read(DROP_COUNT, 16'hFFFF, 16'(LEAD_TAGS - events));

      text = $sformatf("tags used again after the lead of %0d, served %s", lead,
                       leader_first ? "first" : "after the others");
      note(text);
      for (int number = 1; number <= LEAD_TAGS; number++)
        void'(emit_expectation(first_tag + 8'(number - 1), 6'h00, 6'h00, 0));
      emit_slots(0, 1, first_tag);
      emit_settle();
      emit_check(text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'(events + LEAD_TAGS));
      emit_read(DROP_COUNT, 16'hFFFF, 16'(LEAD_TAGS - events));
    endfunction

    function void build_leading_links();
      // built 5 6 8 9 11 12, refused for want of a half 7 10 13
      emit_lead_run(2, 1, 8'hA1, 13'b0_1101_1011_0000, 13'b0_0100_1001_0000);

      // built 7 8 11 12, refused 9 10 13
      emit_lead_run(3, 1, 8'hB1, 13'b0_1100_1100_0000, 13'b0_0100_0100_0000);

      // built 4 5 7 8 10 11 13, refused 6 9 12
      emit_lead_run(2, 0, 8'hC1, 13'b1_0110_1101_1000, 13'b0_0010_0100_1000);
    endfunction

    // TEST: DROP CAPACITY

    localparam int REFUSING_LINK = 0;         // sends the refused tags alone
    localparam int MISSING_LINK = 7;          // keeps both halves waiting

    function void emit_settled_drops(input int drops, input string text);
      emit({8'h06, 56'h0});
      emit_wait(40);
      emit_check(text);
      emit_read(DROP_COUNT, 16'hFFFF, 16'(drops));
    endfunction

    // Links 1 to 6 send the tag, which every record of this part still owes to them and to
    // MISSING_LINK.
    function void emit_owing(input logic [7:0] tag);
      for (int link = 1; link < 8; link++)
        if (link != MISSING_LINK)
          emit_link(link, tag, tag);
    endfunction

    // Both halves wait for MISSING_LINK, so every new tag is refused under rule 3 and no header
    // drops a half. REFUSING_LINK makes 48 records, links 1 to 6 pass each of them, and
    // MISSING_LINK passes them once both events are built. Every link sends the tags in the same
    // order. A record that the store forgot would make its tag new for a later link, and refused
    // again.
    function void emit_record_capacity();
      localparam int REFUSED = 48;

      note("drop records of 48 refused tags");
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();
      for (int link = 0; link < 8; link++)
        if (link != MISSING_LINK) begin
          emit_link(link, 8'h50, 8'h50);
          emit_link(link, 8'h51, 8'h51);
        end
      emit_settled_drops(0, "both halves waiting");

      for (int index = 0; index < REFUSED; index++)
        emit_link(REFUSING_LINK, 8'h60 + 8'(index), 8'h60 + 8'(index));
      emit_settled_drops(REFUSED, "48 refused tags");

      note("records passed by the other links");
      for (int index = 0; index < REFUSED; index++)
        emit_owing(8'h60 + 8'(index));
      emit_settled_drops(REFUSED, "48 records passed by links 1 to 6");

      note("waiting events completed");
      void'(emit_expectation(8'h50, 6'h04, 6'h00, 0));
      void'(emit_expectation(8'h51, 6'h00, 6'h00, 0));
      emit_link(MISSING_LINK, 8'h50, 8'h50);
      emit_link(MISSING_LINK, 8'h51, 8'h51);
      for (int index = 0; index < REFUSED; index++)
        emit_link(MISSING_LINK, 8'h60 + 8'(index), 8'h60 + 8'(index));
      emit_settle();
      emit_check("waiting events completed");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0002);
      emit_read(DROP_COUNT, 16'hFFFF, 16'(REFUSED));

      // every record is cleared, so the first and the last refused tag are new
      note("refused tags used again");
      emit_strong(8'h60, 300, 500);
      emit_settle();
      emit_strong(8'h60 + 8'(REFUSED - 1), 310, 510);
      emit_settle();
      emit_check("refused tags used again");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0004);
      emit_read(DROP_COUNT, 16'hFFFF, 16'(REFUSED));
    endfunction

    // Every link sends the events one slot apart, and the given link a word after the others or
    // a word before them.
    function void emit_served(input int served, input bit served_last, input logic [7:0] first_tag,
                              input int events);
      for (int link = 0; link < 8; link++)
        emit_link_idle(link, ALIGN_CYCLES + (((link == served) == served_last) ? HEADER_OFFSET : 0));
      for (int index = 0; index < events; index++)
        for (int link = 0; link < 8; link++) begin
          emit_link(link, first_tag + 8'(index), first_tag + 8'(index));
          emit_link_idle(link, SLOT_CYCLES - 8 * (event_strips[link].size() + 2));
        end
    endfunction

    // LOST_LINK misses the first event while in LINK_RESET, and its header of the second drops
    // that event under rule 4. LOST_LINK is served after the others from then on, and is past the
    // first event, so the tag is new when it comes again. It is sent again with LOST_LINK's
    // header first and then last, and is built both times.
    function void emit_lost_event_tag();
      logic [7:0] first_tag;

      first_tag = 8'h81;
      note("record of an event lost on one link");
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();
      emit_write(LINK_RESET, 16'd1 << LOST_LINK);
      emit_link(LOST_LINK, first_tag, first_tag);
      emit({8'h06, 56'h0});
      emit_write(LINK_RESET, 16'h0000);
      emit({8'h85, 56'h0});
      for (int link = 0; link < 8; link++)
        if (link != LOST_LINK)
          emit_link(link, first_tag, first_tag);
      emit_settled_drops(0, "event waiting for the lost link");

      for (int index = 1; index <= 4; index++)
        void'(emit_expectation(first_tag + 8'(index), (index == 1) ? 6'h04 : 6'h00, 6'h00, 0));
      emit_served(LOST_LINK, 1, first_tag + 8'd1, 4);
      emit_settle();
      emit_check("events after the lost one, lost link served last");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0004);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);

      note("tag of the lost event sent again, lost link served first");
      void'(emit_expectation(first_tag, 6'h00, 6'h00, 0));
      void'(emit_expectation(first_tag + 8'd5, 6'h00, 6'h00, 0));
      emit_served(LOST_LINK, 0, first_tag, 1);
      emit_served(LOST_LINK, 1, first_tag + 8'd5, 1);
      emit_settle();
      emit_check("tag of the lost event sent again, lost link served first");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0006);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);

      note("tag of the lost event sent again, lost link served last");
      void'(emit_expectation(first_tag, 6'h00, 6'h00, 0));
      emit_served(LOST_LINK, 1, first_tag, 1);
      emit_settle();
      emit_check("tag of the lost event sent again, lost link served last");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0007);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);
    endfunction

    // LEADING_LINK loses the first lead events in LINK_RESET and then sends each event lead slots
    // ahead of the others, its header first. In slots 1 to lead every claim is dropped under rule
    // 4, and the others then pass the records of the events that LEADING_LINK sent in these slots.
    // The next two tags, from first_built on, wait in the halves and are built, and the rest are
    // refused. Every event is counted once, as started or as dropped. Every tag is then sent again
    // with LEADING_LINK last and is built without a drop.
    function void emit_long_lead(input int lead, input int events, input logic [7:0] first_tag,
                                 input int first_built);
      string text;

      text = $sformatf("lead of %0d events", lead);
      note(text);
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();
      emit_write(LINK_RESET, 16'd1 << LEADING_LINK);
      for (int number = 0; number < lead; number++) begin
        emit_link(LEADING_LINK, first_tag + 8'(number), first_tag + 8'(number));
        emit_link_idle(LEADING_LINK, SLOT_CYCLES - 8 * (event_strips[LEADING_LINK].size() + 2));
      end
      emit({8'h06, 56'h0});
      emit_write(LINK_RESET, 16'h0000);
      emit({8'h85, 56'h0});

      void'(emit_expectation(first_tag + 8'(first_built - 1), 6'h04, 6'h00, 0));
      void'(emit_expectation(first_tag + 8'(first_built), 6'h00, 6'h00, 0));
      for (int link = 0; link < 8; link++)
        emit_link_idle(link, ALIGN_CYCLES + ((link == LEADING_LINK) ? 0 : HEADER_OFFSET));
      for (int slot = 0; slot < events; slot++)
        for (int link = 0; link < 8; link++) begin
          int number;
          number = slot + ((link == LEADING_LINK) ? lead : 0);
          if (number >= events)
            continue;
          emit_link(link, first_tag + 8'(number), first_tag + 8'(number));
          emit_link_idle(link, SLOT_CYCLES - 8 * (event_strips[link].size() + 2));
        end
      emit_final_counts(2, events - 2, text);

      text = $sformatf("tags used again after the lead of %0d events", lead);
      note(text);
      for (int number = 0; number < events; number++)
        void'(emit_expectation(first_tag + 8'(number), 6'h00, 6'h00, 0));
      emit_served(LEADING_LINK, 1, first_tag, events);
      emit_settle();
      emit_check(text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'(events + 2));
      emit_read(DROP_COUNT, 16'hFFFF, 16'(events - 2));
    endfunction

    function void build_drop_capacity();
      emit_record_capacity();
      emit_lost_event_tag();

      // tags 1 to 32 dropped under rule 4, 33 and 34 built, 35 to 40 refused
      emit_long_lead(16, 40, 8'hC1, 33);

      // tags 1 to 46 dropped under rule 4, 47 and 48 built, 49 to 60 refused
      emit_long_lead(23, 60, 8'h41, 47);
    endfunction

    // TEST: RECORD ORDER

    localparam int WRONG_TRAILER_LINK = 3;
    localparam int TRAILER_DELAY = 80;        // hit clock cycles, past the other links' second header

    // Links other than MISSING_LINK send two events, which take both halves and wait for it.
    // WRONG_TRAILER_LINK ends the given one of them late and with another tag, so that its half is
    // dropped while the other links have claimed both halves.
    function void emit_waiting_pair(input logic [7:0] first_tag, input int wrong_event);
      logic [7:0] wrong_tag;

      wrong_tag = ~first_tag;
      for (int link = 0; link < 8; link++)
        if (link != MISSING_LINK)
          for (int index = 0; index < 2; index++)
            if (link == WRONG_TRAILER_LINK && index == wrong_event) begin
              emit_link_word(link, HEADER | 16'(first_tag + 8'(index)));
              for (int strip = 0; strip < event_strips[link].size(); strip++)
                emit_link_word(link, STRIP | 16'(event_strips[link][strip]));
              emit_link_idle(link, TRAILER_DELAY);
              emit_link_word(link, TRAILER | 16'(wrong_tag));
            end else begin
              emit_link(link, first_tag + 8'(index), first_tag + 8'(index));
            end
    endfunction

    // MISSING_LINK's header of the record's tag comes long after the record was made. It passes
    // the record, and every half claimed before the record's event is dropped at that header,
    // since MISSING_LINK never joined it. The next event is then built.
    function void emit_late_pass(input logic [7:0] record_tag, input int drops,
                                 input logic [7:0] next_tag, input logic [5:0] next_flags,
                                 input string text);
      emit_link(MISSING_LINK, record_tag, record_tag);
      emit_settled_drops(drops, text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0000);

      void'(emit_expectation(next_tag, next_flags, 6'h00, 0));
      emit_event(next_tag);
      emit_settle();
      emit_check($sformatf("event after %s", text));
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0001);
      emit_read(DROP_COUNT, 16'hFFFF, 16'(drops));
    endfunction

    // The refused record's order bits are kept for each of its halves. The second tag window
    // refuses tag 0x7B, in whose order bit of half 1 sign-off's mutant draw put a fault.
    function void emit_refused_pass(input logic [7:0] first_tag);
      note($sformatf("record of a refused event passed late, tags %h to %h", first_tag, first_tag + 8'd3));
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();
      emit_waiting_pair(first_tag, -1);
      emit_settled_drops(0, "both halves waiting");
      for (int link = 0; link < 8; link++)
        if (link != MISSING_LINK)
          emit_link(link, first_tag + 8'd2, first_tag + 8'd2);
      emit_settled_drops(1, "third tag refused");
      emit_late_pass(first_tag + 8'd2, 3, first_tag + 8'd3, 6'h04, "both halves dropped by the late pass");
    endfunction

    function void build_record_order();
      emit_refused_pass(8'h21);
      emit_refused_pass(8'h79);

      // A wrong trailer tag drops the younger half, whose record marks the older half as earlier.
      note("record of a dropped half passed late");
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();
      emit_waiting_pair(8'h31, 1);
      emit_settled_drops(1, "younger half dropped by a wrong trailer");
      emit_late_pass(8'h32, 2, 8'h33, 6'h14, "older half dropped by the late pass");
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0001);

      // The older half is dropped while the younger one waits. Its record comes before the younger
      // half, which the pass must keep.
      note("record of the older half passed late");
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();
      emit_waiting_pair(8'h41, 0);
      emit_settled_drops(1, "older half dropped by a wrong trailer");
      void'(emit_expectation(8'h42, 6'h14, 6'h00, 0));
      emit_link(MISSING_LINK, 8'h41, 8'h41);
      emit_link(MISSING_LINK, 8'h42, 8'h42);
      emit_settle();
      emit_check("younger half kept by the late pass");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0001);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0001);
    endfunction

    // TEST: LAGGING LINKS

    localparam int LAGGING_LINK = 6;

    // Frames of the tags whose bit is set in built, flag 2 where it is set in flagged.
    function int emit_built(input logic [7:0] first_tag, input int events, input logic [127:0] built,
                            input logic [127:0] flagged);
      int count;

      count = 0;
      for (int number = 0; number < events; number++)
        if (built[number]) begin
          if (!emit_expectation(first_tag + 8'(number), flagged[number] ? 6'h04 : 6'h00, 6'h00, 0))
            report_mismatch("bench event of one strip a layer does not trigger");
          count++;
        end
      return count;
    endfunction

    // Halves still waiting at the end are dropped by the timeout, so that every event is counted.
    function void emit_final_counts(input int started, input int dropped, input string text);
      emit({8'h06, 56'h0});
      emit_write(TIMEOUT, 16'd1);
      emit_wait(600);
      emit_write(TIMEOUT, 16'h0000);
      emit_settle();
      emit_check(text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'(started));
      emit_read(DROP_COUNT, 16'hFFFF, 16'(dropped));
    endfunction

    // LAGGING_LINK sends every event lag slots after the other links, and its header after
    // theirs. Every tag is then sent again by all links and must be built.
    function void emit_lag(input int lag, input int events, input logic [7:0] first_tag,
                           input logic [127:0] built, input logic [127:0] flagged);
      string text;
      int    started;

      text = $sformatf("one link %0d events behind", lag);
      note(text);
      emit_reset();
      emit_thresholds(2);
      emit_write(TIMEOUT, 16'h0000);
      one_strip_event();

      started = emit_built(first_tag, events, built, flagged);
      for (int link = 0; link < 8; link++)
        emit_link_idle(link, ALIGN_CYCLES + ((link == LAGGING_LINK) ? HEADER_OFFSET : 0));
      for (int slot = 0; slot < events + lag; slot++)
        for (int link = 0; link < 8; link++) begin
          int number;
          number = slot - ((link == LAGGING_LINK) ? lag : 0);
          if (number < 0 || number >= events) begin
            emit_link_idle(link, SLOT_CYCLES);
            continue;
          end
          emit_link(link, first_tag + 8'(number), first_tag + 8'(number));
          emit_link_idle(link, SLOT_CYCLES - 8 * (event_strips[link].size() + 2));
        end
      emit_final_counts(started, events - started, text);

      text = $sformatf("tags used again after the lag of %0d events", lag);
      note(text);
      void'(emit_built(first_tag, events, '1, '0));
      emit_served(LAGGING_LINK, 1, first_tag, events);
      emit_settle();
      emit_check(text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'(started + events));
      emit_read(DROP_COUNT, 16'hFFFF, 16'(events - started));
    endfunction

    // LOST_LINK misses the first event while in LINK_RESET and is served after the others in the
    // next four, so its header of the second drops the first under rule 4. The first tag is then
    // sent again, with LOST_LINK's header first or last, and the next tag follows. LOST_LINK is
    // past the first event from its second on, so the tag is new in either order and both events
    // are built.
    function void emit_reused_tag(input bit lost_first, input logic [7:0] first_tag);
      string text;

      text = $sformatf("tag of the event lost on one link sent again, that link served %s",
                       lost_first ? "first" : "last");
      note(text);
      emit_reset();
      emit_thresholds(2);
      one_strip_event();
      emit_write(LINK_RESET, 16'd1 << LOST_LINK);
      emit_link(LOST_LINK, first_tag, first_tag);
      emit({8'h06, 56'h0});
      emit_write(LINK_RESET, 16'h0000);
      emit({8'h85, 56'h0});
      for (int link = 0; link < 8; link++)
        if (link != LOST_LINK)
          emit_link(link, first_tag, first_tag);
      emit_settled_drops(0, "event waiting for the lost link");

      void'(emit_built(first_tag + 8'd1, 4, 128'hF, 128'h1));
      emit_served(LOST_LINK, 1, first_tag + 8'd1, 4);
      emit_settle();
      emit_check("events after the lost one");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'd4);
      emit_read(DROP_COUNT, 16'hFFFF, 16'd1);

      note(text);
      void'(emit_expectation(first_tag, 6'h00, 6'h00, 0));
      void'(emit_expectation(first_tag + 8'd5, 6'h00, 6'h00, 0));
      emit_served(LOST_LINK, !lost_first, first_tag, 1);
      emit_served(LOST_LINK, 1, first_tag + 8'd5, 1);
      emit_settle();
      emit_check(text);
      emit_read(EVENT_COUNT, 16'hFFFF, 16'd6);
      emit_read(DROP_COUNT, 16'hFFFF, 16'd1);
    endfunction

    function void build_lagging_links();
      // tags 1 to 24 never sent by LEADING_LINK, 25 to 48 dropped under rule 4, 49 and 50 built
      emit_long_lead(24, 60, 8'h01, 49);
      emit_long_lead(40, 92, 8'h41, 81);

      // The late link's first two events are built in slots 31 and 32, which frees the halves,
      // so tags 32 and 33 take them and wait for it. Tags 3 to 31 and 34 to 42 are refused.
      emit_lag(30, 42, 8'hA1, 128'h1_8000_0003, 128'h8000_0001);

      // the late link starts after the last event, so tags 3 to 42 are all refused
      emit_lag(42, 42, 8'hA1, 128'h3, 128'h1);

      emit_reused_tag(1, 8'hD1);
      emit_reused_tag(0, 8'hE1);
    endfunction

    // TEST: COMMIT PENDING

    // A CONTROL write with bit 0 clear, of 0 and of MBIST_START, while COMMIT waits for a long
    // event. COMMIT stays pending until the copy, and the next event uses the new set.
    function void build_commit_pending();
      localparam logic [15:0] WRITES [2] = '{16'h0000, 16'h0002};
      localparam int SEED_CYCLES = 8192;       // 32 clusters in every layer, 8 lanes
      localparam int MBIST_CYCLES = 2600;

      foreach (WRITES[index]) begin
        note($sformatf("CONTROL %h while COMMIT is pending", WRITES[index]));
        emit_reset();
        clear_event();
        add_slanted(32, 56);
        if (emit_expectation(8'h61 + 8'(2 * index), 6'h00, 6'h00, 0))
          report_mismatch("bench event for COMMIT triggers");
        emit_event(8'h61 + 8'(2 * index));
        emit({8'h06, 56'h0});
        emit_wait(20);

        emit_write(GROUP_BASE + 7'd5, 16'h0013);
        emit_write(GROUP_BASE + 7'd37, 16'h0013);
        emit_write(CONTROL, 16'h0001);
        emit_read(STATUS, 16'h0001, 16'h0001);
        emit_write(CONTROL, WRITES[index]);
        emit_read(STATUS, 16'h0003, 16'h0001 | WRITES[index]);
        emit_read(STATUS, 16'h0001, 16'h0001);
        emit_wait(SEED_CYCLES + ((WRITES[index] != 0) ? MBIST_CYCLES : 0) + 400);
        emit_read(STATUS, 16'hFFFF, (WRITES[index] != 0) ? 16'h0004 : 16'h0000);
        emit_read(CONTROL, 16'hFFFF, 16'h0000);

        shadow_set[0][5] = 16'h0013;
        shadow_set[2][5] = 16'h0013;
        emit_strong(8'h62 + 8'(2 * index), 300, 500);
        emit_settle();
        emit_check($sformatf("event after CONTROL %h with COMMIT pending", WRITES[index]));
      end
    endfunction

    // TEST: COMMIT AT COPY

    // A COMMIT waits for a seeding event, and a second COMMIT is written one core cycle later in each
    // step, across the cycle of the copy. STATUS bit 0 must read 0 in the next transaction. The next
    // event must run on the set written before the sweep's write, and the one after it on a set
    // committed later.
    function void build_commit_at_copy();
      localparam int CLUSTERS = 16;
      localparam int STEPS = 16;
      localparam int COPY_CYCLES = 1080;        // links idle to the copy
      localparam real TRANSFER_NS = 3250.0;     // one SPI transaction of the bench
      localparam logic [15:0] AOFF_SWEPT = 16'h0013;
      localparam logic [15:0] AOFF_LATER = 16'h000D;
      int gap_cycles;
      string text;

      gap_cycles = COPY_CYCLES - int'(2.0 * TRANSFER_NS / period_ns) - STEPS / 2;
      for (int step = 0; step < STEPS; step++) begin
        text = $sformatf("second COMMIT %0d core cycles behind the first", gap_cycles + step);
        note(text);
        emit_reset();
        emit_write(GROUP_BASE + 7'd5, AOFF_SWEPT);
        emit_write(GROUP_BASE + 7'd37, AOFF_SWEPT);

        // Every step sends its event at one phase of clk_core to the hit clocks, so the copy falls
        // in the same core cycle each time. Without that, the link crossings move it by a cycle
        // from step to step, and the sweep can pass over it.
        emit({8'h8D, 55'h0, step == 0});
        clear_event();
        add_slanted(CLUSTERS, 120);
        if (emit_expectation(8'hC1, 6'h00, 6'h00, 0))
          report_mismatch("bench event for the COMMIT sweep triggers");
        emit_event(8'hC1);
        emit({8'h06, 56'h0});

        // pending COMMIT and the swept one
        emit_write(CONTROL, 16'h0001);
        emit_wait(gap_cycles + step);
        emit_write(CONTROL, 16'h0001);
        emit_read(STATUS, 16'h0001, 16'h0000);
        shadow_set[0][5] = AOFF_SWEPT;
        shadow_set[2][5] = AOFF_SWEPT;
        emit_strong(8'hC2, 300, 500);
        emit_settle();
        emit_check({"event after the ", text});

        // a later COMMIT
        note({"set committed after the ", text});
        emit_write(GROUP_BASE + 7'd5, AOFF_LATER);
        emit_write(GROUP_BASE + 7'd37, AOFF_LATER);
        emit_commit();
        shadow_set[0][5] = AOFF_LATER;
        shadow_set[2][5] = AOFF_LATER;
        emit_strong(8'hC3, 300, 500);
        emit_settle();
        emit_check({"set committed after the ", text});
      end
    endfunction

    // TEST: CARRIED FLAGS

    // A drop and a link error before an event without a frame are reported in the next frame.
    function void build_carried_flags();
      localparam int LATE_TRAILER_LINK = 6;
      localparam int ERROR_LINK = 1;

      note("drop and link error before an event without a frame");
      emit_reset();
      emit_strong(8'h71, 300, 500);
      emit_settle();
      emit_check("event before the drop");

      strong_event(310, 510);
      for (int link = 0; link < 8; link++)
        if (link == LATE_TRAILER_LINK) begin
          emit_link_word(link, HEADER | 16'h0072);
          for (int index = 0; index < event_strips[link].size(); index++)
            emit_link_word(link, STRIP | 16'(event_strips[link][index]));
        end else begin
          emit_link(link, 8'h72, 8'h72);
        end
      emit({8'h06, 56'h0});
      emit_wait(100);

      for (int link = 0; link < 8; link++) begin
        emit_link_word(link, HEADER | 16'h0073);
        if (link == ERROR_LINK)
          emit_link_word(link, RESERVED | 16'h0155);
        emit_link_word(link, TRAILER | 16'h0073);
      end
      emit_settle();

      note("frame after the event without a frame");
      strong_event(320, 520);
      void'(emit_expectation(8'h74, 6'h14, 6'h00, 0));
      emit_event(8'h74);
      emit_settle();
      emit_check("frame after the event without a frame");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0003);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0001);
      emit_read(ERROR_COUNT, 16'hFFFF, 16'h0001);
    endfunction

    // TEST: LOST FRAME

    // At clk_core 100 MHz a frame takes 560 ns and an event of one vote per view 320 ns on the
    // links, so sixteen such events overflow the frame queue. Flag 3 may appear only in the frame
    // of the event after a lost one.
    function void build_lost_frame();
      localparam int EVENTS = 16;

      note("frames lost at clk_core 100 MHz");
      emit({8'h8E, 24'h000000, 32'd10000});
      emit_reset();
      emit_thresholds(1);
      clear_event();
      for (int view = 0; view < 2; view++)
        for (int layer = 0; layer < 3; layer++)
          event_strips[4 * view + layer].push_back(600 + 400 * view);
      for (int index = 0; index < EVENTS; index++) begin
        if (!emit_expectation(8'h81 + 8'(index), 6'h00, 6'h08, 1))
          report_mismatch("bench event for lost frames does not trigger");
        for (int link = 0; link < 8; link++) begin
          emit_link_word(link, HEADER | 16'(8'h81 + 8'(index)));
          if (event_strips[link].size() == 0)
            emit_link_idle(link, 8);
          else
            emit_link_word(link, STRIP | 16'(event_strips[link][0]));
          emit_link_word(link, TRAILER | 16'(8'h81 + 8'(index)));
        end
      end
      expected_triggers += EVENTS;
      emit_settle();
      emit_check("frames lost at clk_core 100 MHz");
      emit({8'h8F, 40'h0, 8'(EVENTS), 8'h81});
      emit_read(TRIGGER_COUNT, 16'hFFFF, 16'(EVENTS));
      emit({8'h8E, 56'h0});
    endfunction

    // TEST: LATE JOIN

    // A link enabled while an event seeds sends that event's words, then every link sends the
    // next event. The late link joins the started event, which keeps its count of 0 for the layer,
    // and nothing is dropped.
    function void build_late_join();
      localparam int JOINING_LINK = 3;

      note("link enabled while an event seeds");
      emit_reset();
      emit_thresholds(1);
      emit_write(LINK_ENABLE, 16'h00FF & ~(16'd1 << JOINING_LINK));
      enabled_layers = 8'hFF & ~(8'd1 << JOINING_LINK);
      strong_event(300, 500);
      add_slanted(16, 120);
      void'(emit_expectation(8'h91, 6'h00, 6'h00, 0));
      for (int link = 0; link < 8; link++)
        if (link != JOINING_LINK)
          emit_link(link, 8'h91, 8'h91);
      emit({8'h06, 56'h0});
      emit_wait(20);

      emit_write(LINK_ENABLE, 16'h00FF);
      enabled_layers = 8'hFF;
      emit_link(JOINING_LINK, 8'h91, 8'h91);
      emit({8'h06, 56'h0});
      emit_strong(8'h92, 310, 510);
      emit({8'h07, 24'h000000, 32'd2});
      emit_settle();
      emit_check("events around the late join");
      emit_read(EVENT_COUNT, 16'hFFFF, 16'h0002);
      emit_read(DROP_COUNT, 16'hFFFF, 16'h0000);
    endfunction

  endclass

endpackage
