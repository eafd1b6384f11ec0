// Pair result queue and vote arbiter, one vote a cycle, lowest lane first.
module vote_fifo #(
  parameter int LANES = 16,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pair result
  input  logic             result_valid,
  input  logic             result_vote,
  input  logic             result_end,
  input  logic             result_parity,
  input  logic [4:0]       result_angle,
  input  logic [LANES-1:0] lane_accept,
  input  logic [4:0]       lane_vertex [LANES],

  // vote stream
  output logic             vote_valid,
  output logic             vote_count,
  output logic [9:0]       vote_cell,
  output logic             vote_parity,
  output logic             vote_end,

  output logic [1:0]       credit_return
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int WIDTH        = 6 * LANES + 7;

  // INCOMING PAIR

  logic [LANES-1:0]   incoming_mask;
  logic [5*LANES-1:0] incoming_vertex;
  logic               incoming_keep;
  logic [WIDTH-1:0]   incoming_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming_vertex[5*lane +: 5] = lane_vertex[lane];
    end
  end

  assign incoming_mask = lane_accept & {LANES{result_vote}};
  assign incoming_keep = result_valid & ((|incoming_mask) | result_end);
  assign incoming_word = {result_parity, result_end, result_angle, incoming_vertex, incoming_mask};

  // STORAGE

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic                    write;
  logic [WIDTH-1:0]        entry_word [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (tail == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming_word;
    end

    assign entry_word[entry] = stored;
  end

  // ARBITER
  // An empty queue hands the incoming pair straight to the arbiter, and the
  // pair is stored only if votes are left after this cycle.

  logic               empty;
  logic [WIDTH-1:0]   source_word;
  logic               source_valid;
  logic [LANES-1:0]   source_mask;
  logic [5*LANES-1:0] source_vertex;
  logic [4:0]         source_angle;
  logic               source_end;
  logic               source_parity;
  logic [LANES-1:0]   served;
  logic [LANES-1:0]   remaining;
  logic [LANES-1:0]   lowest;
  logic [4:0]         selected_vertex;
  logic               last;
  logic               slot_end;
  logic [1:0]         spacing;
  logic               hold;
  logic               fire;
  logic               finish;
  logic               pop;

  assign empty        = count == '0;
  assign source_word  = empty ? incoming_word : entry_word[head];
  assign source_valid = ~empty | incoming_keep;
  assign {source_parity, source_end, source_angle, source_vertex, source_mask} = source_word;

  assign remaining = source_mask & ~served;
  assign lowest    = remaining & (~remaining + 1'b1);
  assign last      = (remaining & ~lowest) == '0;
  assign slot_end  = source_end & last;
  assign hold      = slot_end & (spacing != 2'd0);
  assign fire      = source_valid & ~hold;
  assign finish    = fire & last;
  assign pop       = ~empty & finish;
  assign write     = incoming_keep & ~(empty & finish);

  always_comb begin
    selected_vertex = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_vertex |= source_vertex[5*lane +: 5] & {5{lowest[lane]}};
    end
  end

  // Credits go back one cycle late, to keep the pop decision off the generator's counter path.
  // That cycle costs one queue entry (DEPTH in seed_view).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
    end else begin
      credit_return <= {1'b0, result_valid & ~write} + {1'b0, pop};
    end
  end

  // QUEUE STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      served  <= '0;
      spacing <= 2'd0;
    end else begin
      if (write) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);

      // the generator holds credits, so a stored pair always finds a free entry
      assert (!write || pop || count < COUNT_BITS'(DEPTH));

      if (finish) begin
        served <= '0;
      end else if (fire) begin
        served <= served | lowest;
      end

      // end-flagged slots at least four cycles apart
      if (fire & slot_end) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // VOTE OUTPUT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid  <= 1'b0;
      vote_count  <= 1'b0;
      vote_end    <= 1'b0;
      vote_parity <= 1'b0;
      vote_cell   <= 10'd0;
    end else begin
      vote_valid  <= fire;
      vote_count  <= fire & (remaining != '0);
      vote_end    <= fire & slot_end;
      vote_parity <= source_parity;
      vote_cell   <= (remaining != '0) ? {source_angle, selected_vertex} : 10'd0;
    end
  end

endmodule
