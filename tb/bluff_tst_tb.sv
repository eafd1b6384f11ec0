`timescale 1ns / 1ps

module bluff_tst_tb;
  import bench_pkg::*;
  import test_program_pkg::*;

  // PORTS

  logic       clk_core = 1'b0;
  wire  [7:0] hit_clk;
  wire  [1:0] hit_data [8];
  wire  [1:0] link_data [8];
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire        trig_clk;
  wire        trig_req;
  wire  [1:0] trig_data;

  bluff_tst dut (
    .hit_x0_clk  (hit_clk[0]),
    .hit_x1_clk  (hit_clk[1]),
    .hit_x2_clk  (hit_clk[2]),
    .hit_x3_clk  (hit_clk[3]),
    .hit_y0_clk  (hit_clk[4]),
    .hit_y1_clk  (hit_clk[5]),
    .hit_y2_clk  (hit_clk[6]),
    .hit_y3_clk  (hit_clk[7]),
    .hit_x0_data (hit_data[0]),
    .hit_x1_data (hit_data[1]),
    .hit_x2_data (hit_data[2]),
    .hit_x3_data (hit_data[3]),
    .hit_y0_data (hit_data[4]),
    .hit_y1_data (hit_data[5]),
    .hit_y2_data (hit_data[6]),
    .hit_y3_data (hit_data[7]),
    .clk_core    (clk_core),
    .trig_clk    (trig_clk),
    .trig_req    (trig_req),
    .trig_data   (trig_data),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // BENCH PARTS

  link_driver u_link_x0 (.clk(hit_clk[0]), .data(link_data[0]));
  link_driver u_link_x1 (.clk(hit_clk[1]), .data(link_data[1]));
  link_driver u_link_x2 (.clk(hit_clk[2]), .data(link_data[2]));
  link_driver u_link_x3 (.clk(hit_clk[3]), .data(link_data[3]));
  link_driver u_link_y0 (.clk(hit_clk[4]), .data(link_data[4]));
  link_driver u_link_y1 (.clk(hit_clk[5]), .data(link_data[5]));
  link_driver u_link_y2 (.clk(hit_clk[6]), .data(link_data[6]));
  link_driver u_link_y3 (.clk(hit_clk[7]), .data(link_data[7]));

  // SCAN CHAIN INPUTS

  localparam logic [7:0] CHAIN_HEADS = 8'b0101_0101;    // bit 0 of x0, x2, y0 and y2
  localparam int         SCAN_PROBE_CYCLES = 4000;      // longer than every chain

  logic scan_drive = 1'b0;
  logic scan_value = 1'b0;
  bit   chains_found = 0;

  for (genvar link = 0; link < 8; link++) begin : g_link_data
    assign hit_data[link] = {link_data[link][1],
                             (CHAIN_HEADS[link] && scan_drive) ? scan_value : link_data[link][0]};
  end

  spi_master u_spi (
    .sclk  (spi_sclk),
    .cs_n  (spi_cs_n),
    .mosi  (spi_mosi),
    .miso  (spi_miso)
  );

  frame_monitor u_monitor (
    .rst_n     (rst_n),
    .trig_clk  (trig_clk),
    .trig_req  (trig_req),
    .trig_data (trig_data)
  );

  // SETTINGS

  real     period_ns = 7.407;
  real     run_period_ns = 7.407;
  int      seed = 1;
  string   case_list = "";
  string   test_name = "";
  real     watchdog_us = 0.0;
  bit      clocks_ready = 0;
  realtime hit_phase [8];
  realtime core_phase = 0.0;
  bit      hit_from_core = 0;       // every hit clock pin carries a copy of clk_core

  // CLOCKS

  initial begin : core_clock
    wait (clocks_ready);
    #(core_phase);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  logic [7:0] hit_free = '0;

  for (genvar link = 0; link < 8; link++) begin : g_hit_clock
    initial begin
      wait (clocks_ready);
      #(hit_phase[link]);
      forever #5.0 hit_free[link] = ~hit_free[link];
    end
  end

  assign hit_clk = hit_from_core ? {8{clk_core}} : hit_free;

  // ACTIVITY

  longint unsigned core_cycles = 0;
  longint unsigned pulse_cycles [$];
  realtime         pulse_times [$];
  bit              request_level = 0;
  bit              active_output = 0;

  always @(posedge clk_core)
    core_cycles++;

  // the outputs move just after the rising core edge, so the falling edge sees them settled
  always @(negedge clk_core) begin
    active_output = trig_req === 1'b1 || trig_data !== 2'b00;
    if (u_monitor.armed && !u_monitor.paused && rst_n && trig_req === 1'b1 && !request_level) begin
      pulse_cycles.push_back(core_cycles);
      pulse_times.push_back($realtime);
    end
    request_level = trig_req === 1'b1;
  end

  // LINKS

  function automatic void send_word(input int link, input logic [15:0] word);
    case (link)
      0: u_link_x0.send_word(word);
      1: u_link_x1.send_word(word);
      2: u_link_x2.send_word(word);
      3: u_link_x3.send_word(word);
      4: u_link_y0.send_word(word);
      5: u_link_y1.send_word(word);
      6: u_link_y2.send_word(word);
      7: u_link_y3.send_word(word);
      default: report_mismatch($sformatf("link %0d does not exist", link));
    endcase
  endfunction

  function automatic void send_idle(input int link, input int unsigned cycles);
    case (link)
      0: u_link_x0.send_idle(cycles);
      1: u_link_x1.send_idle(cycles);
      2: u_link_x2.send_idle(cycles);
      3: u_link_x3.send_idle(cycles);
      4: u_link_y0.send_idle(cycles);
      5: u_link_y1.send_idle(cycles);
      6: u_link_y2.send_idle(cycles);
      7: u_link_y3.send_idle(cycles);
      default: report_mismatch($sformatf("link %0d does not exist", link));
    endcase
  endfunction

  function automatic bit links_busy();
    return u_link_x0.busy() || u_link_x1.busy() || u_link_x2.busy() || u_link_x3.busy()
        || u_link_y0.busy() || u_link_y1.busy() || u_link_y2.busy() || u_link_y3.busy();
  endfunction

  function automatic void flush_links();
    u_link_x0.flush();
    u_link_x1.flush();
    u_link_x2.flush();
    u_link_x3.flush();
    u_link_y0.flush();
    u_link_y1.flush();
    u_link_y2.flush();
    u_link_y3.flush();
  endfunction

  function automatic void hold_links_for_release();
    u_link_x0.hold_for_release();
    u_link_x1.hold_for_release();
    u_link_x2.hold_for_release();
    u_link_x3.hold_for_release();
    u_link_y0.hold_for_release();
    u_link_y1.hold_for_release();
    u_link_y2.hold_for_release();
    u_link_y3.hold_for_release();
  endfunction

  function automatic void set_extra_idle(input int cycles);
    u_link_x0.extra_idle_max = cycles;
    u_link_x1.extra_idle_max = cycles;
    u_link_x2.extra_idle_max = cycles;
    u_link_x3.extra_idle_max = cycles;
    u_link_y0.extra_idle_max = cycles;
    u_link_y1.extra_idle_max = cycles;
    u_link_y2.extra_idle_max = cycles;
    u_link_y3.extra_idle_max = cycles;
  endfunction

  // RESET

  int unsigned resets_asked = 0;
  int unsigned resets_done = 0;

  // Every reset goes through this one process, and the callers wait for it.
  //
  // The first reset meets flops in a random state. One whose reset input was low from the start sees
  // no reset edge and is reset only by its first clock edge, and the half-rate clock stands still
  // during rst_n. The outputs are therefore judged from the third trig_clk edge after the first reset,
  // and during every later one.
  always begin
    wait (resets_asked != resets_done);
    rst_n = 1'b0;
    u_monitor.clear();
    pulse_cycles.delete();
    pulse_times.delete();
    #(5.0);
    if (u_monitor.armed && !u_monitor.paused && (trig_req !== 1'b0 || trig_data !== 2'b00))
      report_mismatch($sformatf("trig_req %b trig_data %b 5 ns into rst_n, expected 0", trig_req,
                                trig_data));
    #(95.0);
    if (u_monitor.armed && !u_monitor.paused && (trig_req !== 1'b0 || trig_data !== 2'b00))
      report_mismatch($sformatf("trig_req %b trig_data %b at the end of rst_n, expected 0", trig_req,
                                trig_data));
    hold_links_for_release();
    rst_n = 1'b1;
    u_spi.reset_release = $realtime;
    resets_done = resets_asked;
    if (!u_monitor.armed) begin
      repeat (3) @(posedge trig_clk);
      u_monitor.armed = 1;
    end
  end

  // SCAN PROBE

  // Shifts ones into every chain head, then a single zero, with scan_en high throughout. The RTL and
  // the synthesized netlist have no chains, so their scan outputs stay at 0. A netlist with stitched
  // chains must show the ones at every chain end and then the zero exactly once, after its length.
  task automatic probe_scan_chains();
    logic [3:0] scan_out;
    bit         tied;
    int         zero_count [4];
    int         zero_cycle [4];

    @(negedge clk_core);
    #(1.0);
    scan_value = 1'b1;
    scan_drive = 1'b1;
    scan_en = 1'b1;
    tied = 1;
    for (int cycle = 0; cycle < SCAN_PROBE_CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_out = {spi_miso, trig_req, trig_data};
      if (scan_out !== 4'b0000)
        tied = 0;
    end

    chains_found = !tied;
    if (chains_found && scan_out !== 4'b1111)
      report_mismatch($sformatf("scan outputs %b after %0d cycles of ones, expected %s", scan_out,
                                SCAN_PROBE_CYCLES, "1111, or 0000 all along"));

    if (chains_found) begin
      for (int chain = 0; chain < 4; chain++) begin
        zero_count[chain] = 0;
        zero_cycle[chain] = -1;
      end
      #(1.0);
      scan_value = 1'b0;
      for (int cycle = 0; cycle < SCAN_PROBE_CYCLES; cycle++) begin
        @(negedge clk_core);
        #(1.0);
        scan_value = 1'b1;
        scan_out = {spi_miso, trig_req, trig_data};
        for (int chain = 0; chain < 4; chain++)
          if (scan_out[chain] !== 1'b1) begin
            zero_count[chain]++;
            zero_cycle[chain] = cycle;
          end
      end
      for (int chain = 0; chain < 4; chain++)
        if (zero_count[chain] != 1)
          report_mismatch($sformatf("scan output %0d showed the single zero %0d times", chain,
                                    zero_count[chain]));
      $display("%s after %0d, %0d, %0d and %0d cycles",
               "scan chains: the zero reached trig_data[0], trig_data[1], trig_req and spi_miso",
               zero_cycle[0] + 1, zero_cycle[1] + 1, zero_cycle[2] + 1, zero_cycle[3] + 1);
    end else begin
      $display("scan chains: none, the scan outputs stayed at 0 for %0d shift cycles",
               SCAN_PROBE_CYCLES);
    end

    #(1.0);
    scan_en = 1'b0;
    scan_drive = 1'b0;
  endtask

  // COMMANDS

  // Case files and the built-in tests share one list of commands. The built-in tests add these:
  //   80 reset: rst_n low for its minimum of 100 ns
  //   81 SPI transaction cut short: [53:48] rising edges, [47:32] command, [15:0] data
  //   82 rst_n in an SPI transaction: [53:48] position, [47:32] command, [15:0] data. Positions 0 to 31
  //      assert it 10 ns after that many rising edges, 32 and above that many core cycles less 31
  //      after the 32nd edge.
  //   83 rst_n in a word transfer: [7:0] core cycles after the fifth cycle of the next trailer on x0
  //   84 optional frame: [55:0] frame, under the current mask
  //   85 hold every link's next header for a receiver that leaves reset now
  //   86 random idle before headers: [31:0] most cycles
  //   87 check: [31:0] trig_req pulses since reset, [32] skip that count
  //   88 wait for MBIST done by polling STATUS
  //   89 test mode: [0] test_mode, changed while clk_core is low (entry) or high (exit)
  //   8A scan_en high for one clk_core rising edge
  //   8B scan probe in test mode, which tells a netlist with stitched chains from the RTL
  //   8C skip the next [31:0] commands if the probe found scan chains
  //   8D clock alignment: [0] takes the phase of the next clk_core edge to the hit clocks as the
  //      reference, else waits for a clk_core edge at that phase
  //   8E clk_core period: [31:0] ps, or 0 for the run's own period
  //   8F lost-frame flags: [7:0] tag of the first of [15:8] triggering events with consecutive tags
  logic [63:0] commands [0:65535];
  string       notes [int];
  longint      reference_phase = -1;     // ps into the 10 ns hit clock period

  // The simulator drops the fraction of $realtime inside a product, so it is copied first.
  function automatic longint hit_clock_phase();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0) % 64'sd10000;
  endfunction

  task automatic run_program(input string name);
    int          index;
    bit          finished;
    logic [55:0] mask;

    mask = '1;
    index = 0;
    finished = 0;
    step = name;
    while (!finished) begin
      logic [63:0] command;
      logic [15:0] spi_command;
      logic [15:0] spi_value;
      logic [15:0] read_value;
      int          edges;
      int          position;

      if (index > 65535) begin
        report_mismatch("no end command");
        return;
      end
      command = commands[index];
      if (notes.exists(index)) begin
        step = notes[index];
        if (u_monitor.verbose)
          $display("%0.1f ns: %s", $realtime, step);
      end else if (notes.size() == 0) begin
        step = $sformatf("%s command %0d", name, index);
      end

      case (command[63:56])
        8'h01, 8'h02, 8'h81, 8'h82: begin
          edges = 32;
          position = -1;
          spi_command = {1'b0, command[46:40], 8'($urandom)};
          spi_value = command[15:0];
          case (command[63:56])
            8'h01: spi_command[15] = 1'b1;
            8'h02: spi_value = 16'($urandom);
            8'h81: begin
              spi_command = command[47:32];
              edges = int'(command[53:48]);
            end
            default: begin
              spi_command = command[47:32];
              position = int'(command[53:48]);
            end
          endcase
          u_spi.check_miso = position < 0;
          fork
            u_spi.transfer(spi_command, spi_value, edges, read_value);
            if (position >= 0) begin
              if (position < 32) begin
                wait (u_spi.active && u_spi.rising_edges == position);
                #(10.0);
              end else begin
                wait (u_spi.active && u_spi.rising_edges == 32);
                repeat (position - 31) @(posedge clk_core);
              end
              resets_asked++;
              wait (resets_done == resets_asked);
            end
          join
          u_spi.check_miso = 1;
          if (command[63:56] == 8'h02 && (read_value & command[31:16]) !== command[15:0])
            report_mismatch($sformatf("register %h reads %h, expected %h under mask %h",
                                      command[46:40], read_value, command[15:0], command[31:16]));
        end

        8'h03: send_word(int'(command[35:32]), command[15:0]);
        8'h04: send_idle(int'(command[35:32]), command[31:0]);
        8'h05: repeat (command[31:0]) @(posedge clk_core);

        8'h06, 8'h07, 8'h0B: begin
          int unsigned quiet;
          int unsigned cycles;
          quiet = 0;
          cycles = 0;
          while ((command[63:56] == 8'h06 && links_busy())
              || (command[63:56] == 8'h07 && u_monitor.frames < command[31:0])
              || (command[63:56] == 8'h0B && quiet < command[31:0])) begin
            @(negedge clk_core);
            #0;
            quiet = active_output ? 0 : quiet + 1;
            cycles++;
            if (cycles > 50000) begin
              report_mismatch($sformatf("command %h still waiting after %0d core cycles (%0d frames)",
                                        command, cycles, u_monitor.frames));
              return;
            end
          end
        end

        8'h08: u_monitor.expect_frame(command[55:0], mask, 0);
        8'h84: u_monitor.expect_frame(command[55:0], mask, 1);
        8'h09: mask = command[55:0];

        8'h0A, 8'h87: begin
          if (u_monitor.outstanding() != 0 && command[63:56] == 8'h87)
            report_mismatch($sformatf("%0d expected frames not received", u_monitor.outstanding()));
          if (u_monitor.unexpected() != 0 && command[63:56] == 8'h87)
            report_mismatch($sformatf("frame %h was not expected", u_monitor.early_frames[0]));
          if (!command[32] && u_monitor.triggers != command[31:0])
            report_mismatch($sformatf("%0d trig_req pulses, expected %0d", u_monitor.triggers,
                                      command[31:0]));
        end

        8'h80: begin
          resets_asked++;
          wait (resets_done == resets_asked);
        end

        8'h83: begin
          do
            @(u_link_x0.word_start);
          while (u_link_x0.last_word[15:13] != 3'b110);
          repeat (5) @(posedge hit_clk[0]);
          repeat (command[7:0]) @(posedge clk_core);
          #(1.0);
          resets_asked++;
          wait (resets_done == resets_asked);
        end

        8'h85: hold_links_for_release();
        8'h86: set_extra_idle(int'(command[31:0]));

        8'h88: begin
          bit busy_seen;
          busy_seen = 0;
          read_value = '0;
          for (int poll = 0; poll < 40 && !read_value[2]; poll++) begin
            u_spi.transfer({1'b0, STATUS, 8'h00}, 16'h0000, 32, read_value);
            busy_seen |= read_value[1];
          end
          if (!busy_seen)
            report_mismatch("STATUS never showed MBIST busy");
          if (read_value !== 16'h0004)
            report_mismatch($sformatf("STATUS %h after MBIST, expected 0004 (done, no fail)",
                                      read_value));
        end

        // Entry and exit fall in the clk_core phase in which the clock muxes give clk_half no extra
        // rising edge. The hit clock pins follow clk_core from the first entry on, so the hit clock
        // muxes then switch between two equal clocks. The trigger pads carry the scan chain ends in
        // test mode, so the monitor ignores them until two cycles after the exit.
        8'h89: begin
          if (command[0]) begin
            u_monitor.paused = 1;
            @(negedge clk_core);
            #(1.0);
            test_mode = 1'b1;
            hit_from_core = 1;
          end else begin
            @(posedge clk_core);
            #(1.0);
            test_mode = 1'b0;
            repeat (2) @(posedge clk_core);
            #(1.0);
            u_monitor.paused = 0;
          end
        end

        8'h8A: begin
          @(negedge clk_core);
          #(1.0);
          scan_en = 1'b1;
          @(negedge clk_core);
          #(1.0);
          scan_en = 1'b0;
        end

        8'h8B: probe_scan_chains();
        8'h8C: if (chains_found) index += int'(command[31:0]);

        // Every hit clock has a 10 ns period, so a core edge at the same phase sees the same order of
        // edges on every link and clock crossing. At 7.408 ns that phase comes back every 625 edges.
        8'h8D: begin
          int edges;
          @(posedge clk_core);
          if (command[0]) begin
            reference_phase = hit_clock_phase();
          end else begin
            edges = 0;
            while (hit_clock_phase() != reference_phase) begin
              @(posedge clk_core);
              edges++;
              if (edges > 20000) begin
                report_mismatch($sformatf("no clk_core edge at phase %0d ps of the hit clocks",
                                          reference_phase));
                return;
              end
            end
          end
        end

        8'h8E: period_ns = (command[31:0] == 0) ? run_period_ns : real'(command[31:0]) / 1000.0;
        8'h8F: check_lost_flags(command[7:0], int'(command[15:8]));

        8'hFF: finished = 1;

        default: begin
          report_mismatch($sformatf("unknown command %h at %0d", command, index));
          return;
        end
      endcase
      index++;
    end

    // a frame may still be on its way after the last command, and an unexpected one may follow
    for (int cycles = 0; cycles < 100000 && u_monitor.outstanding() != 0; cycles++)
      @(posedge clk_core);
    repeat (200)
      @(posedge clk_core);
    if (u_monitor.outstanding() != 0)
      report_mismatch($sformatf("%0d expected frames not received", u_monitor.outstanding()));
    if (u_monitor.unexpected() != 0)
      report_mismatch($sformatf("frame %h was not expected", u_monitor.early_frames[0]));
  endtask

  // The frame queued after a lost one carries flag 3, and no other frame does. The frames are
  // those received since the last reset, and a frame is lost when its tag never arrived.
  task automatic check_lost_flags(input logic [7:0] first_tag, input int count);
    bit          seen [256];
    int          lost;
    logic [15:0] lost_count;

    foreach (u_monitor.received[index])
      seen[u_monitor.received[index][53:46]] = 1;
    lost = 0;
    for (int offset = 0; offset < count; offset++)
      if (!seen[8'(first_tag + offset)])
        lost++;
    if (lost == 0)
      report_mismatch($sformatf("no frame of the %0d events from tag %h was lost", count, first_tag));

    foreach (u_monitor.received[index]) begin
      logic [7:0] tag;
      logic [7:0] offset;
      bit         expected;
      tag = u_monitor.received[index][53:46];
      offset = tag - first_tag;
      if (int'(offset) < count) begin
        expected = offset != 0 && !seen[tag - 8'd1];
        if (u_monitor.received[index][7] !== expected)
          report_mismatch($sformatf("frame %h has flag 3 %0d, expected %0d (frame of tag %h %s)",
                                    u_monitor.received[index], u_monitor.received[index][7],
                                    expected, tag - 8'd1, seen[tag - 8'd1] ? "received" : "lost"));
      end
    end

    u_spi.transfer({1'b0, FRAME_LOST_COUNT, 8'h00}, 16'h0000, 32, lost_count);
    if (lost_count !== 16'(lost))
      report_mismatch($sformatf("FRAME_LOST_COUNT %h, expected %0d", lost_count, lost));
  endtask

  // Finding 6: the steady-state spacing of trigger pulses under back-to-back power-virus events.
  task automatic report_interval();
    longint unsigned first;
    longint unsigned last;
    longint unsigned intervals;
    if (pulse_cycles.size() < 6) begin
      report_mismatch($sformatf("%0d trig_req pulses, at least 6 are needed to measure the interval",
                                pulse_cycles.size()));
      return;
    end
    first = pulse_cycles[2];
    last = pulse_cycles[pulse_cycles.size()-1];
    intervals = longint'(pulse_cycles.size() - 3);
    $display("FIGURE seed_cycles %0d", (last - first + intervals / 2) / intervals);
    // the steady seeding phase, over which sign-off takes the peak power
    $display("FIGURE workload_from_ns %0.1f", pulse_times[2]);
    $display("FIGURE workload_to_ns %0.1f", pulse_times[pulse_times.size()-1]);
  endtask

  // Findings 1 to 4 are covered by the cases review_forwarding, review_boundary, review_peak and
  // review_split, and finding 5 by an assertion in the design that every run exercises.
  // A built-in test brings its own resets, and a case file starts from one.
  task automatic run_case(input string name, input test_program plan);
    string path;

    foreach (commands[index])
      commands[index] = '0;
    notes.delete();
    if (plan != null) begin
      foreach (plan.commands[index])
        commands[index] = plan.commands[index];
      notes = plan.notes;
    end else begin
      path = {"tests/cases/", name, ".hex"};
      $readmemh(path, commands);
      if (commands[0][63:56] == 8'h00) begin
        report_mismatch($sformatf("case %s has no commands (%s)", name, path));
        return;
      end
      flush_links();
      while (links_busy())
        @(posedge clk_core);
      resets_asked++;
      wait (resets_done == resets_asked);
    end

    run_program((plan != null) ? "" : name);
    if (name == "workload")
      report_interval();
  endtask

  // WATCHDOG

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_us * 1000.0);
    report_mismatch($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    $finish;
  end

  // BUILT-IN TESTS

  function automatic test_program build_test(input string name);
    test_program plan;
    plan = new();
    plan.period_ns = period_ns;
    case (name)
      "resets":         plan.build_resets();
      "spi":            plan.build_spi();
      "mbist":          plan.build_mbist();
      "start":          plan.build_start();
      "test_mode":      plan.build_test_mode();
      "scan_enable":    plan.build_scan_enable();
      "drop_records":   plan.build_drop_records();
      "commit_pending": plan.build_commit_pending();
      "carried_flags":  plan.build_carried_flags();
      "commit_at_copy": plan.build_commit_at_copy();
      "lost_frame":     plan.build_lost_frame();
      "late_join":      plan.build_late_join();
      "leading_links":  plan.build_leading_links();
      "drop_capacity":  plan.build_drop_capacity();
      "lagging_links":  plan.build_lagging_links();
      "record_order":   plan.build_record_order();
      default:          report_mismatch($sformatf("unknown test %s", name));
    endcase
    plan.emit({8'hFF, 56'h0});
    return plan;
  endfunction

  // MAIN

  initial begin : main
    string name;
    int    start;

    void'($value$plusargs("period_ns=%f", period_ns));
    run_period_ns = period_ns;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    for (int link = 0; link < 8; link++)
      hit_phase[link] = $urandom_range(0, 9999) / 1000.0;
    core_phase = $urandom_range(0, 7000) / 1000.0;
    u_monitor.verbose = $test$plusargs("verbose");
    watchdog_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    clocks_ready = 1;

    // A flop that starts from a random state sees an asynchronous reset only on its edge, so rst_n
    // falls after time 0 and spi_cs_n rises after it.
    #(1.0);
    rst_n = 1'b0;

    // every clock runs for the whole minimum length of the first reset
    #(9.0);

    if (test_name != "")
      case_list = test_name;
    else if (case_list == "")
      report_mismatch("no +case or +test given");
    else
      set_extra_idle(2);

    start = 0;
    for (int position = 0; position <= case_list.len(); position++) begin
      if (position == case_list.len() || case_list[position] == ",") begin
        name = case_list.substr(start, position - 1);
        if (name != "")
          run_case(name, (test_name != "") ? build_test(name) : null);
        start = position + 1;
      end
    end

    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  end

endmodule
