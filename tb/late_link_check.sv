`timescale 1ns / 1ps

// Timing assertion of the late-link sweep (run test=spi), for RTL runs only.
//
// Each trial of the sweep sends event A without the late link, enables that link, and then sends
// the header of a newer event B on it. The drop rule (Bluff-TST interface, "Halves and drops")
// drops A only if B's header is handled while A's half still holds it. This checker watches the
// event builder and checks, for every trial, that B's header reached it on an enabled link after
// A had started, and
//   - while A's half still held it, for the trial with the most cycles of seeding (0 merged strips);
//   - after A's half was free, for the trial with the fewest (8 merged strips);
//   - either of the two between them.
// For every trial it prints the core cycles from A's last trailer (on x0) to A's start, and from A's
// start to B's header and to A's free half.
//
// It reads names inside the design, which a netlist does not keep, so it is not part of the
// sign-off bench and runs on the RTL alone (make late-link-sweep). It binds itself into the bench.

module late_link_check;
  import bench_pkg::*;

  localparam int          LATE_LINK = 3;
  localparam logic [7:0]  FIRST_TAG = 8'hC0;     // tag of the sweep's first trial
  localparam int          TRIALS = 18;           // 9 merge counts, one trial for each half
  localparam int          MERGES_MAX = 8;

  longint unsigned start_cycle [TRIALS];
  longint unsigned header_cycle [TRIALS];
  longint unsigned free_cycle [TRIALS];
  longint unsigned trailer_cycle [TRIALS];
  bit              in_seeding [TRIALS];
  bit              started_seen [TRIALS];
  bit              header_seen [TRIALS];
  bit              free_seen [TRIALS];
  int              failures = 0;

  wire             clk = bluff_tst_tb.dut.u_core.u_builder.clk;

  // Trial of a tag of event A (first + 1) or B (first + 2), or -1.
  function automatic int trial_of(input logic [7:0] tag, input int offset);
    int delta;
    delta = int'(tag) - int'(FIRST_TAG) - offset;
    if (delta < 0 || delta % 3 != 0 || delta / 3 >= TRIALS)
      return -1;
    return delta / 3;
  endfunction

  function automatic int merges_of(input int trial);
    return MERGES_MAX - trial / 2;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("LATE LINK CHECK FAIL: %s (at %0.1f ns)", message, $realtime);
    $error("%s", message);
  endtask

  always @(posedge clk) begin : watch
    logic [1:0]      alloc;
    logic [1:0]      busy;
    logic [1:0]      started;
    logic [1:0][7:0] tag;
    int              trial;
    int              holder;

    alloc = bluff_tst_tb.dut.u_core.u_builder.alloc;
    busy = bluff_tst_tb.dut.u_core.u_builder.busy;
    started = bluff_tst_tb.dut.u_core.u_builder.started;
    tag = bluff_tst_tb.dut.u_core.u_builder.tag;

    if (step.len() >= 29 && step.substr(0, 28) == "link enabled as an event ends") begin
      // start and free of every A
      for (int h = 0; h < 2; h++) begin
        trial = trial_of(tag[h], 1);
        if (trial >= 0 && alloc[h]) begin
          if (started[h] && !started_seen[trial]) begin
            started_seen[trial] = 1;
            start_cycle[trial] = bluff_tst_tb.core_cycles;
          end
          if (bluff_tst_tb.dut.u_core.u_builder.free_half[h] && !free_seen[trial]) begin
            free_seen[trial] = 1;
            free_cycle[trial] = bluff_tst_tb.core_cycles;
          end
        end
      end

      // A's last trailer, on x0
      if (bluff_tst_tb.dut.u_core.u_builder.report_take
          && !bluff_tst_tb.dut.u_core.u_builder.report_header
          && bluff_tst_tb.dut.u_core.u_builder.report_link == 3'd0) begin
        trial = trial_of(bluff_tst_tb.dut.u_core.u_builder.report_tag, 1);
        if (trial >= 0)
          trailer_cycle[trial] = bluff_tst_tb.core_cycles;
      end

      // B's header on the late link, as the drop rule sees it
      if (bluff_tst_tb.dut.u_core.u_builder.report_take
          && bluff_tst_tb.dut.u_core.u_builder.report_header
          && bluff_tst_tb.dut.u_core.u_builder.report_link == 3'(LATE_LINK)) begin
        trial = trial_of(bluff_tst_tb.dut.u_core.u_builder.report_tag, 2);
        if (trial >= 0 && !header_seen[trial]) begin
          header_seen[trial] = 1;
          header_cycle[trial] = bluff_tst_tb.core_cycles;
          holder = -1;
          for (int h = 0; h < 2; h++)
            if (alloc[h] && tag[h] == FIRST_TAG + 8'(3 * trial + 1))
              holder = h;
          in_seeding[trial] = holder >= 0;
          if (!bluff_tst_tb.dut.u_core.u_builder.report_active)
            fail($sformatf("trial %0d: B's header came before the late link was enabled", trial));
          else if (!started_seen[trial])
            fail($sformatf("trial %0d: B's header came before A started", trial));
          else if (holder >= 0 && !busy[holder])
            fail($sformatf("trial %0d: A was dropped before B's header came", trial));
          else if (merges_of(trial) == 0 && holder < 0)
            fail($sformatf("trial %0d (0 merged strips): B's header came after A's half was free, %0d cycles after A's start", trial, header_cycle[trial] - start_cycle[trial]));
          else if (merges_of(trial) == MERGES_MAX && holder >= 0)
            fail($sformatf("trial %0d (%0d merged strips): B's header came while A seeded, %0d cycles after A's start", trial, MERGES_MAX,
                           header_cycle[trial] - start_cycle[trial]));
        end
      end
    end
  end

  final begin
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (!started_seen[trial] || !header_seen[trial] || !free_seen[trial])
        fail($sformatf("trial %0d: not seen whole (start %0d, header %0d, free %0d)", trial,
                       started_seen[trial], header_seen[trial], free_seen[trial]));
      else
        $display("LATE LINK TRIAL %0d merges %0d half %0d: start %0d, header %0d, free %0d cycles, %s",
                 trial, merges_of(trial), trial % 2, start_cycle[trial] - trailer_cycle[trial],
                 header_cycle[trial] - start_cycle[trial], free_cycle[trial] - start_cycle[trial],
                 in_seeding[trial] ? "inside seeding" : "after the free half");
    end
    if (failures == 0)
      $display("LATE LINK CHECK PASS: %0d trials", TRIALS);
    else
      $display("LATE LINK CHECK FAIL: %0d of %0d trials", failures, TRIALS);
  end
endmodule

bind bluff_tst_tb late_link_check u_late_link_check ();
