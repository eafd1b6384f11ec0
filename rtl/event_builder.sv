// Half allocation, drop rule and event start for the eight layers.
module event_builder (
  input  logic                  clk,
  input  logic                  rst_n,

  // CLUSTERERS
  input  logic [7:0]            header_valid,
  input  logic [7:0][7:0]       header_tag,
  output logic [7:0]            header_ack,
  output logic                  ack_join,       // shared by all links, qualified by header_ack
  output logic                  ack_half,
  input  logic [7:0]            trailer_valid,
  input  logic [7:0][7:0]       trailer_tag,
  input  logic [7:0][7:0]       trailer_count,
  input  logic [7:0]            trailer_overflow,
  output logic [7:0]            trailer_ack,
  output logic [7:0]            abort_event,
  input  logic [7:0]            link_error,

  // SEED VIEWS, INDEX 0 = X, 1 = Y
  output logic [1:0]            event_valid,
  input  logic [1:0]            event_ready,
  output logic [1:0]            event_half,
  output logic [1:0][3:0][7:0]  event_count,
  input  logic [1:0]            view_idle,
  input  logic [1:0]            rmw_idle,
  input  logic [1:0]            half_done,
  input  logic [1:0]            done_half,

  // COINCIDENCE
  output logic                  start_valid,
  output logic                  start_half,
  output logic [7:0]            start_tag,
  output logic [5:0]            start_flags,

  // REGISTER FILE
  input  logic [7:0]            link_enable,
  input  logic [7:0]            link_reset,
  input  logic [15:0]           timeout,
  input  logic                  commit_pending,
  output logic                  commit_done,
  output logic                  count_event,
  output logic                  count_drop,
  output logic                  count_error,

  // MBIST
  input  logic                  mbist_hold,
  output logic                  halves_free,
  input  logic                  clear_records
);

  // HALF RECORDS
  logic [1:0]             alloc;          // half holds an event or its votes
  logic [1:0]             busy;           // record live, neither dropped nor freed
  logic [1:0]             started;
  logic [1:0][7:0]        tag;
  logic [1:0][7:0]        joined;
  logic [1:0][7:0]        done;
  logic [1:0][7:0][7:0]   count;
  logic [1:0][7:0]        overflow;
  logic [1:0][16:0]       timer;          // units of 256 cycles since the claim
  logic [1:0]             drop_request;
  logic [1:0][1:0]        done_seen;      // [view][half]

  // DROP RECORDS, ONE PER TAG
  logic [255:0]           recorded;
  logic [255:0][7:0]      passed;
  logic [255:0][1:0]      earlier;        // [tag][half] half claimed before the record's event
  logic [255:0][1:0]      ahead;          // [tag][half] half holds an event after the record's event
  logic [255:0]           link_passed;    // the reporting link has passed the record

  // PENDING RECORD CHANGE
  logic                   change_make;    // the record of change_tag is made afresh
  logic                   change_join;    // a link joined half change_half
  logic                   change_pass;    // a link passed the record of change_tag
  logic                   change_claim;   // a link claimed half change_half for change_tag
  logic [7:0]             change_tag;
  logic                   change_half;
  logic [7:0]             change_source;  // the link of the change, one bit a link
  logic [7:0]             change_links;   // links added to the records
  logic [1:0]             change_ahead;   // halves marked in the records
  logic [1:0]             change_earlier; // order bits of a made record
  logic [255:0]           record_join;    // the pending join passes the record on

  // CLAIM ORDER
  logic                   first_claim;    // half 0 holds the earlier claim
  logic [1:0]             after_other;    // a link sent the other half's event before this half's

  // LINK STATE
  logic [7:0]             link_active;
  logic [7:0]             attached;       // link writes into attached_half
  logic [7:0]             attached_half;

  assign link_active = link_enable & ~link_reset & ~{8{mbist_hold}};

  // REPORT ARBITER
  logic       report_valid;
  logic [2:0] report_link;
  logic [7:0] report_links;   // report_link, one bit a link
  logic       report_header;
  logic [7:0] report_tag;
  logic [7:0] report_count;
  logic       report_overflow;
  logic [2:0] round_robin;
  logic [7:0] request;
  logic [7:0] in_flight;
  logic [7:0] rotated;
  logic [2:0] offset;
  logic [2:0] pick;
  logic       report_take;
  logic       report_load;

  assign in_flight = header_ack | trailer_ack | (report_valid ? 8'(1) << report_link : 8'd0);
  assign request = (header_valid | trailer_valid) & ~in_flight;
  assign rotated = 8'({request, request} >> round_robin);

  always_comb begin
    offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
  end

  assign pick = round_robin + offset;

  // Drop conversions go first, so the drops caused by one header land before the next report is judged.
  assign report_take = report_valid && drop_request == 2'b00;
  assign report_load = !report_valid || report_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      round_robin <= '0;
    end else if (report_load) begin
      report_valid <= request != 8'd0;
      if (request != 8'd0) begin
        round_robin <= pick + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_load && request != 8'd0) begin
      report_link <= pick;
      report_links <= 8'(1) << pick;
      report_header <= header_valid[pick];
      report_tag <= header_valid[pick] ? header_tag[pick] : trailer_tag[pick];
      report_count <= trailer_count[pick];
      report_overflow <= trailer_overflow[pick];
    end
  end

  // HEADER RULES
  logic       report_active;
  logic [1:0] busy_match;
  logic       record_hit;
  logic [1:0] record_earlier;
  logic       join_rule;
  logic       pass_rule;
  logic       claim_rule;
  logic       refuse_rule;
  logic       join_half;
  logic       claim_half;
  logic [1:0] overtaken;
  logic       header_join;

  assign report_active = link_active[report_link];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      busy_match[h] = busy[h] && tag[h] == report_tag && !joined[h][report_link];
    end
  end

  // A link that has passed the record of its own tag sends a newer event with that tag. The record
  // is read as the last cycle's record change leaves it (DROP RECORDS): a record made afresh, a
  // join that passes the record on to this link, and a claim, which makes the claimed half newer
  // than every record. A claim of the report's own tag needs no more, since the header then joins
  // the claimed half, and a pass adds only its own link, which cannot report in the next cycle.
  logic       read_recorded;
  logic       read_passed;
  logic       read_join;
  logic [1:0] read_earlier;
  logic       change_here;    // the pending change is one of the report's tag

  assign read_recorded = recorded[report_tag];
  assign read_passed = link_passed[report_tag];
  assign read_join = record_join[report_tag];
  assign read_earlier = earlier[report_tag];
  assign change_here = change_tag == report_tag;

  logic       change_adds;    // the pending change adds the reporting link to records

  assign change_adds = (change_links & report_links) != 8'd0;

  always_comb begin
    if (change_make && change_here) begin
      record_hit = !change_adds;
      record_earlier = change_earlier;
    end else begin
      record_hit = read_recorded && !read_passed && !(read_join && change_adds);
      record_earlier = read_earlier & ~(change_claim ? 2'(1) << change_half : 2'b00);
    end
  end

  assign join_rule = busy_match != 2'b00;
  assign pass_rule = !join_rule && record_hit;
  assign claim_rule = !join_rule && !pass_rule && alloc != 2'b11;
  assign refuse_rule = !join_rule && !pass_rule && alloc == 2'b11;

  assign join_half = busy_match[1] && !(busy_match[0] && first_claim);
  assign claim_half = alloc[0];

  // Every older live half that this link has not finished can no longer complete.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      overtaken[h] = busy[h] && !done[h][report_link];
      if (join_rule) begin
        overtaken[h] = overtaken[h] && join_half != 1'(h) && (first_claim == (h == 0));
      end else if (pass_rule) begin
        overtaken[h] = overtaken[h] && record_earlier[h];
      end
    end
  end

  assign header_join = join_rule || claim_rule;

  // TRAILER CHECK
  logic trailer_half;
  logic trailer_hit;
  logic trailer_match;

  assign trailer_half = attached_half[report_link];
  assign trailer_hit = attached[report_link] && report_active && busy[trailer_half];
  assign trailer_match = tag[trailer_half] == report_tag;

  // REPORT OUTCOMES
  logic do_join;
  logic do_pass;
  logic do_claim;
  logic do_refuse;
  logic do_done;
  logic do_mismatch;

  assign do_join = report_take && report_header && report_active && join_rule;
  assign do_pass = report_take && report_header && report_active && pass_rule;
  assign do_claim = report_take && report_header && report_active && claim_rule;
  assign do_refuse = report_take && report_header && report_active && refuse_rule;
  assign do_done = report_take && !report_header && trailer_hit && trailer_match;
  assign do_mismatch = report_take && !report_header && trailer_hit && !trailer_match;

  // DROP CONVERSION
  logic       drop_half;
  logic       convert;
  logic [1:0] drop_earlier;

  assign drop_half = !drop_request[0];
  assign convert = drop_request != 2'b00 && busy[drop_half];
  assign drop_earlier = drop_half ? {1'b0, first_claim} : {!first_claim, 1'b0};

  // COMPLETION AND START ORDER
  logic [1:0] unstarted;
  logic [1:0] complete;
  logic       first_half;
  logic       commit_sent;
  logic       commit_hold;
  logic       start_go;
  logic [1:0][1:0] pending;       // [view][half] started, not yet taken by the view
  logic       last_start;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      unstarted[h] = busy[h] && !started[h];
      complete[h] = (done[h] | ~link_active) == 8'hFF;
    end
  end

  assign first_half = (unstarted == 2'b11) ? !first_claim : unstarted[1];
  assign commit_hold = commit_pending && !commit_sent;
  assign start_go = unstarted[first_half] && complete[first_half] && !drop_request[first_half]
                    && !mbist_hold && !commit_hold && !clear_records;

  // TIMEOUT
  logic [7:0] prescale;
  logic [1:0] expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 8'd1;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      expired[h] = timeout != 16'd0 && timer[h] > {1'b0, timeout};
    end
  end

  // FREEING
  logic [1:0][1:0] done_now;
  logic [1:0]      free_half;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int h = 0; h < 2; h++) begin
        done_now[v][h] = done_seen[v][h] || (half_done[v] && done_half[v] == 1'(h));
      end
    end
    for (int h = 0; h < 2; h++) begin
      free_half[h] = alloc[h] && started[h] && done_now[0][h] && done_now[1][h];
    end
  end

  // RECORD UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc <= '0;
      busy <= '0;
      started <= '0;
      drop_request <= '0;
      done_seen <= '0;
      attached <= '0;
    end else if (clear_records) begin
      alloc <= '0;
      busy <= '0;
      started <= '0;
      drop_request <= '0;
      done_seen <= '0;
      attached <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (free_half[h]) begin
          alloc[h] <= 1'b0;
          busy[h] <= 1'b0;
          started[h] <= 1'b0;
          done_seen[0][h] <= 1'b0;
          done_seen[1][h] <= 1'b0;
        end else begin
          done_seen[0][h] <= done_now[0][h] && started[h];
          done_seen[1][h] <= done_now[1][h] && started[h];
        end

        if (unstarted[h] && (mbist_hold || (expired[h] && !complete[h]))) begin
          drop_request[h] <= 1'b1;
        end
      end

      if (start_go) begin
        started[first_half] <= 1'b1;
      end

      // A link that joined a started half can still be writing when the half is freed. It lets go
      // there, or its trailer would be checked against the next event in that half.
      for (int l = 0; l < 8; l++) begin
        if (!link_active[l] || free_half[attached_half[l]]) begin
          attached[l] <= 1'b0;
        end
      end

      // Header
      if (report_take && report_header) begin
        attached[report_link] <= report_active && header_join;
      end

      if (do_claim) begin
        alloc[claim_half] <= 1'b1;
        busy[claim_half] <= 1'b1;
      end

      if (report_take && report_header && report_active) begin
        for (int h = 0; h < 2; h++) begin
          if (overtaken[h]) begin
            drop_request[h] <= 1'b1;
          end
        end
      end

      // Trailer
      if (report_take && !report_header) begin
        attached[report_link] <= 1'b0;
      end

      if (do_mismatch) begin
        drop_request[trailer_half] <= 1'b1;
      end

      // Conversion
      if (drop_request != 2'b00) begin
        drop_request[drop_half] <= 1'b0;
      end

      if (convert) begin
        busy[drop_half] <= 1'b0;
        if (!started[drop_half]) begin
          alloc[drop_half] <= 1'b0;
        end
        for (int l = 0; l < 8; l++) begin
          if (attached[l] && attached_half[l] == drop_half) begin
            attached[l] <= 1'b0;
          end
        end
      end
    end
  end

  // RECORD CONTENT
  always_ff @(posedge clk) begin
    if (report_take && report_header) begin
      attached_half[report_link] <= do_claim ? claim_half : join_half;
    end

    if (do_join) begin
      joined[join_half][report_link] <= 1'b1;
    end

    if (do_claim) begin
      tag[claim_half] <= report_tag;
      joined[claim_half] <= 8'(1) << report_link;
      done[claim_half] <= '0;
    end

    if (do_done) begin
      done[trailer_half][report_link] <= 1'b1;
    end

    // The views may still be taking a started half's counts, so a layer that joined late keeps its 0.
    if (do_done && !started[trailer_half]) begin
      count[trailer_half][report_link] <= report_count;
      overflow[trailer_half][report_link] <= report_overflow;
    end

    // Masked layers report no clusters to the views.
    if (start_go) begin
      for (int l = 0; l < 8; l++) begin
        if (!link_active[l]) begin
          count[first_half][l] <= '0;
        end
      end
    end

    for (int h = 0; h < 2; h++) begin
      if (do_claim && claim_half == 1'(h)) begin
        timer[h] <= '0;
      end else if (prescale == 8'hFF && !timer[h][16]) begin
        timer[h] <= timer[h] + 17'd1;
      end
    end
  end

  // CLAIM ORDER
  // A half that a link claims or joins after joining the other half holds the later event, since
  // the other half would have been dropped by rule 4 had it come later.
  always_ff @(posedge clk) begin
    if (do_claim) begin
      first_claim <= claim_half;
      after_other[claim_half] <= busy[!claim_half] && joined[!claim_half][report_link];
      after_other[!claim_half] <= 1'b0;
    end else if (do_join && busy[!join_half] && joined[!join_half][report_link]) begin
      after_other[join_half] <= 1'b1;
    end
  end

  // DROP RECORDS
  // A cycle converts a drop, joins a half, or passes, refuses or claims a tag, never two of these.
  // Its change to the records is held in the change registers and written into the records in the
  // next cycle, so that the 256 records are written from registers. The header rules read the
  // report's record as that pending change leaves it.
  logic       drop_later;       // the other half holds an event after the converted half's
  logic       join_later;       // the other half holds an event after the joined half's
  logic [7:0] join_links;
  logic [1:0] join_ahead;

  assign drop_later = busy[!drop_half] && after_other[!drop_half];
  assign join_later = busy[!join_half] && after_other[!join_half];
  assign join_links = joined[join_half] | report_links | (join_later ? joined[!join_half] : 8'd0);
  assign join_ahead = 2'(1) << join_half | (join_later ? 2'(1) << !join_half : 2'b00);

  // A record of a refused tag gets the reporting link, as a passed one does. A record that the
  // claiming link had passed belongs to an older event with the same tag; the claimed half holds a
  // later event than it, so every link that joins the half passes it, and it is then cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_make <= 1'b0;
      change_join <= 1'b0;
      change_pass <= 1'b0;
      change_claim <= 1'b0;
    end else begin
      change_make <= (do_refuse || convert) && !clear_records;
      change_join <= do_join;
      change_pass <= do_pass;
      change_claim <= do_claim;
    end
  end

  always_ff @(posedge clk) begin
    change_tag <= convert ? tag[drop_half] : report_tag;
    change_half <= do_claim ? claim_half : join_half;
    change_source <= report_links;
    if (convert) begin
      change_links <= joined[drop_half] | (drop_later ? joined[!drop_half] : 8'd0);
      change_ahead <= drop_later ? 2'(1) << !drop_half : 2'b00;
      change_earlier <= drop_earlier;
    end else if (do_join) begin
      change_links <= join_links;
      change_ahead <= join_ahead;
      change_earlier <= 2'b11;
    end else begin
      change_links <= report_links;
      change_ahead <= 2'b00;
      change_earlier <= 2'b11;
    end
  end

  // An event that a link joins after passing a record comes after the record's event, so every
  // link that joins it, before or after, has passed the record, and so has every link of a later
  // event in the other half.
  logic [255:0] change_select;  // the record of the change's tag
  logic [255:0] changer_passed; // the link of the change has passed the record
  logic [255:0] record_new;     // the record is made, or made afresh
  logic [255:0] record_set;     // links are added to the record
  logic [1:0]   claim_clear;    // half claimed by the change

  assign claim_clear = change_claim ? 2'(1) << change_half : 2'b00;

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      change_select[t] = change_tag == 8'(t);
      link_passed[t] = (passed[t] & report_links) != 8'd0;
      changer_passed[t] = (passed[t] & change_source) != 8'd0;
      record_join[t] = change_join && recorded[t] && (changer_passed[t] || ahead[t][change_half]);
      record_new[t] = change_make && change_select[t];
      record_set[t] = record_new[t] || record_join[t] || (change_pass && change_select[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded <= '0;
    end else if (clear_records) begin
      recorded <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (record_new[t]) begin
          recorded[t] <= 1'b1;
        end else if ((passed[t] | ~link_active) == 8'hFF) begin
          recorded[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      passed[t] <= (record_new[t] ? 8'd0 : passed[t]) | (record_set[t] ? change_links : 8'd0);
      for (int h = 0; h < 2; h++) begin
        if (claim_clear[h]) begin
          ahead[t][h] <= changer_passed[t];
        end else begin
          ahead[t][h] <= (ahead[t][h] && !record_new[t]) || (record_set[t] && change_ahead[h]);
        end
        earlier[t][h] <= record_new[t] ? change_earlier[h] : earlier[t][h] && !claim_clear[h];
      end
    end
  end

  // ACKNOWLEDGE AND ABORT
  logic [7:0] drop_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ack <= '0;
      trailer_ack <= '0;
      ack_join <= 1'b0;
      ack_half <= 1'b0;
      drop_abort <= '0;
    end else begin
      header_ack <= (report_take && report_header) ? 8'(1) << report_link : 8'd0;
      trailer_ack <= (report_take && !report_header) ? 8'(1) << report_link : 8'd0;
      ack_join <= report_active && header_join;
      ack_half <= claim_rule ? claim_half : join_half;
      for (int l = 0; l < 8; l++) begin
        drop_abort[l] <= convert && attached[l] && attached_half[l] == drop_half;
      end
    end
  end

  // A masked link stops writing in the same cycle, so an event that starts without it never sees a late write.
  assign abort_event = drop_abort | ~link_active;

  // VIEW OFFERS
  logic [1:0] offer_half;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      offer_half[v] = pending[v][!last_start] ? !last_start : last_start;
      event_valid[v] = pending[v] != 2'b00;
      event_half[v] = offer_half[v];
      for (int layer = 0; layer < 4; layer++) begin
        event_count[v][layer] = count[offer_half[v]][4 * v + layer];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      last_start <= 1'b0;
    end else if (clear_records) begin
      pending <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (event_valid[v] && event_ready[v]) begin
          pending[v][offer_half[v]] <= 1'b0;
        end
        if (start_go) begin
          pending[v][first_half] <= 1'b1;
        end
      end
      if (start_go) begin
        last_start <= first_half;
      end
    end
  end

  // COMMIT
  logic all_idle;

  assign all_idle = view_idle == 2'b11 && rmw_idle == 2'b11 && pending == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
      commit_sent <= 1'b0;
    end else begin
      commit_done <= commit_hold && all_idle;
      commit_sent <= commit_sent ? commit_pending : commit_hold && all_idle;
    end
  end

  // START
  logic dropped_since;
  logic error_since;
  logic drop_now;

  assign drop_now = convert || do_refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      dropped_since <= 1'b0;
      error_since <= 1'b0;
    end else begin
      start_valid <= start_go;
      dropped_since <= (dropped_since && !start_go) || drop_now;
      error_since <= (error_since && !start_go) || link_error != 8'd0 || do_mismatch;
    end
  end

  // Bit 3 (frame lost) is added by the coincidence unit.
  always_ff @(posedge clk) begin
    if (start_go) begin
      start_half <= first_half;
      start_tag <= tag[first_half];
      start_flags <= {1'b0, error_since, 1'b0, dropped_since, link_active != 8'hFF,
                      (overflow[first_half] & link_active) != 8'd0};
    end
  end

  // COUNTERS
  // Link errors of several links can coincide, so they queue here and leave as one pulse a cycle.
  logic [4:0] error_backlog;
  logic [3:0] error_arrivals;

  always_comb begin
    error_arrivals = 4'((do_done && report_overflow) || do_mismatch);
    for (int l = 0; l < 8; l++) begin
      error_arrivals = error_arrivals + 4'(link_error[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_backlog <= '0;
      count_drop <= 1'b0;
    end else begin
      if ({1'b0, error_backlog} + 6'(error_arrivals) - 6'(count_error) > 6'd31) begin
        error_backlog <= 5'd31;
      end else begin
        error_backlog <= error_backlog + 5'(error_arrivals) - 5'(count_error);
      end
      count_drop <= drop_now;
    end
  end

  assign count_error = error_backlog != 5'd0;
  assign count_event = start_valid;
  assign halves_free = alloc == 2'b00;

endmodule
