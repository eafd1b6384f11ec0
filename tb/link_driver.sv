`timescale 1ns / 1ps

module link_driver (
  input  logic       clk,
  output logic [1:0] data
);

  logic [32:0] queue [$];            // {idle, cycles} or {0, word}
  logic [15:0] word = '0;
  int          word_cycles = 0;      // cycles of the current word still to send
  int          idle_cycles = 0;
  int          gap = 0;              // zero cycles since the last word cycle
  bit          holding = 0;          // a receiver is leaving reset
  realtime     release_time = 0.0;
  int          release_edges = 0;    // rising edges since the release
  bit          pending = 0;          // a word waits behind its gap
  int          extra_idle_max = 0;   // random idle added before a header
  int unsigned words_sent = 0;
  logic [15:0] last_word = '0;
  event        word_start;

  initial
    data = 2'b00;

  // QUEUE ACCESS

  function automatic void send_word(input logic [15:0] value);
    queue.push_back({17'h0, value});
  endfunction

  function automatic void send_idle(input int unsigned cycles);
    if (cycles != 0)
      queue.push_back({1'b1, 32'(cycles)});
  endfunction

  function automatic bit busy();
    return queue.size() != 0 || word_cycles != 0 || idle_cycles != 0 || pending;
  endfunction

  // Drops queued traffic but lets a word on the wire finish, so the line never breaks mid-word.
  function automatic void flush();
    queue.delete();
    idle_cycles = 0;
    pending = 0;
  endfunction

  // A receiver leaves reset on the second rising edge and then needs its 8-cycle gap, so the next
  // header is held to the 11th rising edge from now. An edge at the very time of the release is not
  // counted, because the order of the two in one time step is not defined.
  function automatic void hold_for_release();
    holding = 1;
    release_time = $realtime;
    release_edges = 0;
  endfunction

  always @(posedge clk) begin
    if (holding && $realtime > release_time) begin
      release_edges++;
      if (release_edges >= 10)
        holding = 0;
    end
  end

  // LINE

  always @(negedge clk) begin
    if (word_cycles == 0 && idle_cycles == 0) begin
      if (pending) begin
        pending = 0;
        word_cycles = 8;
      end else if (queue.size() != 0) begin
        logic [32:0] entry;
        entry = queue.pop_front();
        if (entry[32]) begin
          idle_cycles = int'(entry[31:0]);
        end else begin
          word = entry[15:0];
          if (word[15:13] == 3'b101) begin
            idle_cycles = (gap < 8) ? 8 - gap : 0;
            if (holding && 10 - release_edges > idle_cycles)
              idle_cycles = 10 - release_edges;
            if (extra_idle_max > 0)
              idle_cycles += $urandom_range(0, extra_idle_max);
          end
          if (idle_cycles == 0)
            word_cycles = 8;
          else
            pending = 1;
        end
      end
    end

    if (word_cycles != 0) begin
      if (word_cycles == 8) begin
        last_word = word;
        -> word_start;
      end
      data = word[2*word_cycles-1 -: 2];
      word_cycles--;
      gap = 0;
      if (word_cycles == 0)
        words_sent++;
    end else begin
      data = 2'b00;
      if (idle_cycles != 0)
        idle_cycles--;
      if (gap < 1000)
        gap++;
    end

  end

endmodule
