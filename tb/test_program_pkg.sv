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
      end
    endfunction

    // TEST: SPI

    localparam logic [6:0] UNLISTED [8] = '{7'h07, 7'h0F, 7'h10, 7'h1F, 7'h2B, 7'h5B, 7'h60, 7'h7F};

    function void build_spi();
      // the first transaction after rst_n is a write (finding 7)
      note("first write after rst_n");
      emit_reset();
      emit_write(TIMEOUT, 16'h5A3C);
      emit_read(TIMEOUT, 16'hFFFF, 16'h5A3C);
      emit_read(ID, 16'hFFFF, ID_VALUE);

      note("reset values");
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
      emit({8'h88, 56'h0});
      emit_read(MBIST_FAIL, 16'hFFFF, 16'h0000);
      emit_read(CONTROL, 16'hFFFF, 16'h0000);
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

  endclass

endpackage
