// Record-pipeline check. The event builder (rtl/event_builder.sv), which writes each cycle's
// drop-record change in the next cycle, and its same-cycle reference (event_builder_direct,
// checks/event_builder_direct.sv) get the same random reports, view handshakes and half
// completions. Every output is compared in every cycle.
//
// The eight links send events of a common sequence of tags at random speeds, so that links run
// ahead of and behind each other, up to a lead set for the run; a link now and then skips an
// event, sends a tag out of turn or ends with a wrong trailer tag. The sequence runs through a
// small set of tags, so tags come back while records of them are held. The link masks and the
// timeout stay fixed for a run.
//
// Plusargs: +seed=N, +cycles=N, +tags=N (size of the tag set), +lead=N (events a link may run
// ahead of the last one), +timeout=N, +enable=HEX.
// The last line is PASS or FAIL. A run that makes too few drops or starts to reach the records
// fails, and so does any difference.
module builder_pipeline_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // INPUTS, SHARED
  logic [7:0]            header_valid;
  logic [7:0][7:0]       header_tag;
  logic [7:0]            trailer_valid;
  logic [7:0][7:0]       trailer_tag;
  logic [7:0][7:0]       trailer_count;
  logic [7:0]            trailer_overflow;
  logic [7:0]            link_error;
  logic [1:0]            event_ready;
  logic [1:0]            view_idle;
  logic [1:0]            rmw_idle;
  logic [1:0]            half_done;
  logic [1:0]            done_half;
  logic [7:0]            link_enable;
  logic [7:0]            link_reset;
  logic [15:0]           timeout;
  logic                  commit_pending;

  // OUTPUTS, ONE SET A DESIGN
  typedef struct packed {
    logic [7:0]           header_ack;
    logic                 ack_join;
    logic                 ack_half;
    logic [7:0]           trailer_ack;
    logic [7:0]           abort_event;
    logic [1:0]           event_valid;
    logic [1:0]           event_half;
    logic [1:0][3:0][7:0] event_count;
    logic                 start_valid;
    logic                 start_half;
    logic [7:0]           start_tag;
    logic [5:0]           start_flags;
    logic                 commit_done;
    logic                 count_event;
    logic                 count_drop;
    logic                 count_error;
    logic                 halves_free;
  } outputs_t;

  outputs_t piped;
  outputs_t direct;

  event_builder u_piped (
    .clk, .rst_n,
    .header_valid, .header_tag, .header_ack(piped.header_ack), .ack_join(piped.ack_join),
    .ack_half(piped.ack_half), .trailer_valid, .trailer_tag, .trailer_count, .trailer_overflow,
    .trailer_ack(piped.trailer_ack), .abort_event(piped.abort_event), .link_error,
    .event_valid(piped.event_valid), .event_ready, .event_half(piped.event_half),
    .event_count(piped.event_count), .view_idle, .rmw_idle, .half_done, .done_half,
    .start_valid(piped.start_valid), .start_half(piped.start_half), .start_tag(piped.start_tag),
    .start_flags(piped.start_flags), .link_enable, .link_reset, .timeout, .commit_pending,
    .commit_done(piped.commit_done), .count_event(piped.count_event), .count_drop(piped.count_drop),
    .count_error(piped.count_error), .mbist_hold(1'b0), .halves_free(piped.halves_free),
    .clear_records(1'b0)
  );

  event_builder_direct u_direct (
    .clk, .rst_n,
    .header_valid, .header_tag, .header_ack(direct.header_ack), .ack_join(direct.ack_join),
    .ack_half(direct.ack_half), .trailer_valid, .trailer_tag, .trailer_count, .trailer_overflow,
    .trailer_ack(direct.trailer_ack), .abort_event(direct.abort_event), .link_error,
    .event_valid(direct.event_valid), .event_ready, .event_half(direct.event_half),
    .event_count(direct.event_count), .view_idle, .rmw_idle, .half_done, .done_half,
    .start_valid(direct.start_valid), .start_half(direct.start_half), .start_tag(direct.start_tag),
    .start_flags(direct.start_flags), .link_enable, .link_reset, .timeout, .commit_pending,
    .commit_done(direct.commit_done), .count_event(direct.count_event),
    .count_drop(direct.count_drop), .count_error(direct.count_error), .mbist_hold(1'b0),
    .halves_free(direct.halves_free), .clear_records(1'b0)
  );

  always #5 clk = ~clk;

  // A half that a view takes is done some cycles later.
  always @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (rst_n && piped.event_valid[v] && event_ready[v]) begin
        taken[v].push_back(int'(piped.event_half[v]));
      end
    end
  end

  // SETTINGS
  int unsigned seed;
  int          cycles;
  int          tags;
  int          lead;
  int          timeout_value;
  logic [7:0]  enable_mask;

  // LINKS
  // 0 idle, 1 header waiting for its answer, 2 words, 3 trailer waiting for its answer
  int         link_state [8];
  int         position [8];       // next event of the common sequence on this link
  int         words [8];
  logic [7:0] link_tag [8];
  int         speed [8];          // chance in 16 that an idle link starts its next event

  // VIEWS
  int         taken [2][$];       // halves taken by the view, done after a delay
  int         done_wait [2];
  logic       commit_wait;

  // TOTALS
  int         mismatches;
  int         starts;
  int         drops;
  int         bypass_make;
  int         bypass_claim;
  int         bypass_join;

  function automatic logic [7:0] sequence_tag(input int number);
    return 8'(number % tags);
  endfunction

  task automatic drive_links();
    int last;

    last = 1 << 30;
    for (int l = 0; l < 8; l++) begin
      if (enable_mask[l] && position[l] < last) last = position[l];
    end
    for (int l = 0; l < 8; l++) begin
      case (link_state[l])
        0: begin
          if ($urandom_range(15) < speed[l] && position[l] <= last + lead) begin
            if ($urandom_range(49) == 0) begin
              position[l]++;
            end
            link_tag[l] = ($urandom_range(99) == 0) ? 8'($urandom_range(tags - 1)) : sequence_tag(position[l]);
            position[l]++;
            link_state[l] = 1;
          end
        end
        1: begin
          if (piped.header_ack[l]) begin
            words[l] = $urandom_range(6);
            link_state[l] = 2;
            trailer_tag[l] = ($urandom_range(63) == 0) ? link_tag[l] ^ 8'h01 : link_tag[l];
            trailer_count[l] = 8'($urandom_range(128));
            trailer_overflow[l] = $urandom_range(99) == 0;
          end
        end
        2: begin
          if (words[l] == 0) begin
            link_state[l] = 3;
          end else begin
            words[l]--;
          end
        end
        default: begin
          if (piped.trailer_ack[l]) begin
            link_state[l] = 0;
          end
        end
      endcase
      header_valid[l] = link_state[l] == 1;
      header_tag[l] = link_tag[l];
      trailer_valid[l] = link_state[l] == 3;
      link_error[l] = $urandom_range(999) == 0;
    end
  endtask

  task automatic drive_views();
    for (int v = 0; v < 2; v++) begin
      event_ready[v] = $urandom_range(1);
      view_idle[v] = $urandom_range(7) != 0;
      rmw_idle[v] = $urandom_range(7) != 0;
      half_done[v] = 1'b0;
      if (taken[v].size() != 0) begin
        if (done_wait[v] == 0) begin
          half_done[v] = 1'b1;
          done_half[v] = 1'(taken[v].pop_front());
          done_wait[v] = $urandom_range(20);
        end else begin
          done_wait[v]--;
        end
      end
    end
    if (commit_wait) begin
      commit_pending = !piped.commit_done;
      commit_wait = !piped.commit_done;
    end else if ($urandom_range(1999) == 0) begin
      commit_pending = 1'b1;
      commit_wait = 1'b1;
    end
  endtask

  // A difference in an output that holds no data is a difference; the counts and the start's
  // fields are compared where they are valid.
  task automatic compare(input int cycle);
    outputs_t a;
    outputs_t b;

    a = piped;
    b = direct;
    for (int v = 0; v < 2; v++) begin
      if (!a.event_valid[v]) begin
        a.event_count[v] = '0;
        a.event_half[v] = 1'b0;
      end
      if (!b.event_valid[v]) begin
        b.event_count[v] = '0;
        b.event_half[v] = 1'b0;
      end
    end
    if (!a.start_valid) begin
      a.start_half = 1'b0;
      a.start_tag = '0;
      a.start_flags = '0;
    end
    if (!b.start_valid) begin
      b.start_half = 1'b0;
      b.start_tag = '0;
      b.start_flags = '0;
    end
    if (!a.header_ack) begin
      a.ack_join = 1'b0;
      a.ack_half = 1'b0;
    end
    if (!b.header_ack) begin
      b.ack_join = 1'b0;
      b.ack_half = 1'b0;
    end
    if (a !== b) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH cycle %0d: pipelined %h, same-cycle %h", cycle, a, b);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("tags=%d", tags)) tags = 12;
    if (!$value$plusargs("lead=%d", lead)) lead = 3;
    if (!$value$plusargs("timeout=%d", timeout_value)) timeout_value = 2;
    if (!$value$plusargs("enable=%h", enable_mask)) enable_mask = 8'hFF;
    void'($urandom(seed));

    link_enable = enable_mask;
    link_reset = 8'h00;
    timeout = 16'(timeout_value);
    commit_pending = 1'b0;
    commit_wait = 1'b0;
    header_valid = '0;
    header_tag = '0;
    trailer_valid = '0;
    trailer_tag = '0;
    trailer_count = '0;
    trailer_overflow = '0;
    link_error = '0;
    event_ready = '0;
    view_idle = 2'b11;
    rmw_idle = 2'b11;
    half_done = '0;
    done_half = '0;
    for (int l = 0; l < 8; l++) begin
      link_state[l] = 0;
      position[l] = $urandom_range(3);
      words[l] = 0;
      link_tag[l] = '0;
      speed[l] = 1 + $urandom_range(7);
    end
    done_wait = '{0, 0};
    mismatches = 0;
    starts = 0;
    drops = 0;
    bypass_make = 0;
    bypass_claim = 0;
    bypass_join = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare(cycle);
      if (piped.count_event) starts++;
      if (piped.count_drop) drops++;
      if (u_piped.report_take && u_piped.report_header && u_piped.change_here && u_piped.change_make) begin
        bypass_make++;
      end
      if (u_piped.report_take && u_piped.report_header && u_piped.change_claim) begin
        bypass_claim++;
      end
      if (u_piped.report_take && u_piped.report_header && u_piped.read_join && u_piped.change_adds) begin
        bypass_join++;
      end
      drive_views();
      drive_links();
    end

    $display("seed %0d, %0d cycles, %0d tags, lead %0d, timeout %0d, links %h: %0d starts, %0d drops",
             seed, cycles, tags, lead, timeout_value, enable_mask, starts, drops);
    $display("headers read through a pending change: record of their tag made %0d, half claimed %0d,",
             bypass_make, bypass_claim);
    $display("  their record passed on by a join %0d", bypass_join);
    if (mismatches != 0) begin
      $display("FAIL %0d cycles differ", mismatches);
    end else if (starts < 100 || drops < 100) begin
      $display("FAIL the run reached too few starts or drops to judge the records");
    end else begin
      $display("PASS every output equal in %0d cycles", cycles);
    end
    $finish;
  end

endmodule
