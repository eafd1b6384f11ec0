`timescale 1ns / 1ps

module frame_monitor
  import bench_pkg::*;
(
  input logic       rst_n,
  input logic       trig_clk,
  input logic       trig_req,
  input logic [1:0] trig_data
);

  bit          armed = 0;           // set once the bench has applied rst_n
  bit          paused = 0;          // the pads carry scan chain ends in test mode
  bit          verbose = 0;
  int unsigned frames = 0;          // complete frames since the last reset or clear
  int unsigned triggers = 0;        // trig_req pulses since the last reset or clear

  logic [55:0] expected_frame [$];
  logic [55:0] expected_mask [$];
  bit          expected_optional [$];
  logic [55:0] early_frames [$];    // received ahead of their expectation
  logic [55:0] received [$];        // every frame since the last reset or clear

  logic [55:0] shift = '0;
  int          frame_cycles = 0;
  logic [3:0]  number = '0;
  bit          request_high = 0;

  // EXPECTATIONS

  function automatic void clear();
    expected_frame.delete();
    expected_mask.delete();
    expected_optional.delete();
    early_frames.delete();
    received.delete();
    frames = 0;
    triggers = 0;
  endfunction

  function automatic int unsigned outstanding();
    int unsigned count;
    count = 0;
    foreach (expected_optional[index])
      if (!expected_optional[index])
        count++;
    return count;
  endfunction

  function automatic int unsigned unexpected();
    return early_frames.size();
  endfunction

  function automatic bit same(input logic [55:0] frame, input logic [55:0] reference,
                              input logic [55:0] mask);
    return ((frame ^ reference) & mask) == '0;
  endfunction

  // An optional expectation that does not match is an event that gave no frame, so it is passed over.
  function automatic void match(input logic [55:0] frame);
    while (expected_frame.size() != 0) begin
      logic [55:0] reference;
      logic [55:0] mask;
      bit optional;
      reference = expected_frame.pop_front();
      mask = expected_mask.pop_front();
      optional = expected_optional.pop_front();
      if (same(frame, reference, mask))
        return;
      if (!optional) begin
        report_mismatch($sformatf("frame %h received, expected %h under mask %h", frame,
                                  reference, mask));
        return;
      end
    end
    early_frames.push_back(frame);
  endfunction

  function automatic void expect_frame(input logic [55:0] reference, input logic [55:0] mask,
                                       input bit optional);
    if (early_frames.size() != 0 && expected_frame.size() == 0) begin
      if (same(early_frames[0], reference, mask)) begin
        void'(early_frames.pop_front());
        return;
      end
      if (optional)
        return;
      report_mismatch($sformatf("frame %h received, expected %h under mask %h", early_frames[0],
                                reference, mask));
      void'(early_frames.pop_front());
      return;
    end
    expected_frame.push_back(reference);
    expected_mask.push_back(mask);
    expected_optional.push_back(optional);
  endfunction

  // RESET

  always @(negedge rst_n) begin
    frame_cycles = 0;
    number = '0;
    request_high = 0;
  end

  // SAMPLING

  // The board samples on the next rising edge of trig_clk. Sampling on the falling edge sees the same
  // value and keeps the decoding free of races in a simulation without delays.
  always @(negedge trig_clk) begin
    if (armed && !paused && rst_n) begin
      if ($isunknown({trig_req, trig_data}))
        report_mismatch($sformatf("trig_req %b trig_data %b unknown after reset", trig_req, trig_data));

      if (trig_req === 1'b1) begin
        if (request_high)
          report_mismatch("trig_req high for more than one trig_clk cycle");
        else
          triggers++;
        if (verbose)
          $display("%0.1f ns: trig_req", $realtime);
      end
      request_high = trig_req === 1'b1;

      if (frame_cycles == 0) begin
        if (trig_data === 2'b11) begin
          shift = 56'(trig_data);
          frame_cycles = 1;
        end else if (trig_data !== 2'b00) begin
          report_mismatch($sformatf("trig_data %b between frames", trig_data));
        end
      end else begin
        shift = {shift[53:0], trig_data};
        frame_cycles++;
        if (frame_cycles == 28) begin
          frame_cycles = 0;
          frames++;
          if (verbose)
            $display("%0.1f ns: frame %h", $realtime, shift);
          if (shift[3:0] != number)
            report_mismatch($sformatf("frame %h has sequence number %0d, expected %0d", shift,
                                      shift[3:0], number));
          number = shift[3:0] + 4'd1;
          received.push_back(shift);
          if (frames > triggers)
            report_mismatch($sformatf("frame %h without a trig_req pulse", shift));
          match(shift);
        end
      end
    end
  end

  // Finding 10: trig_req and trig_data leave the same half-rate edge as trig_clk, behind a short delay,
  // so they may change only while trig_clk is high.
  always @(trig_req or trig_data) begin
    if (armed && !paused && rst_n && trig_clk !== 1'b1)
      report_mismatch($sformatf("trig_req %b trig_data %b changed while trig_clk is low", trig_req,
                                trig_data));
  end

endmodule
