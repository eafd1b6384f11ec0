// Batch loader and pair sequencer of one seeding view.
module pair_generator
  import bluff_tst_pkg::*;
#(
  parameter int LANES = 16,
  parameter int DEPTH = 8,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // event from the builder
  input  logic                 event_valid,
  input  logic                 event_half,
  input  logic [7:0]           event_count [4],
  output logic                 event_ready,

  // list RAM port B of the four layers
  output logic                 list_read [4],
  output logic [7:0]           list_address [4],
  input  cluster_t             list_data [4],

  // pair to the prediction unit
  output logic                 operand_group,
  output logic                 pair_valid,
  output logic                 pair_real,
  output logic                 pair_group,
  output logic                 pair_batch_start,
  output logic                 pair_end,
  output logic                 pair_parity,
  output logic [11:0]          pair_a,
  output logic signed [12:0]   pair_difference,

  // middle cluster on its way to a shadow register
  output logic                 loaded_valid,
  output logic [LANE_BITS-1:0] loaded_lane,
  output logic                 loaded_group,
  output cluster_t             loaded_cluster,

  input  logic [1:0]           credit_return,
  output logic                 generator_idle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // EVENT HELD BY THE LOADER

  logic       input_valid;
  logic       input_half;
  logic [7:0] input_count [4];
  logic       cursor_group;
  logic [6:0] cursor_base;
  logic       first_has_pairs;
  logic       second_has_pairs;
  logic       incoming_first;

  assign event_ready      = ~input_valid;
  assign first_has_pairs  = (input_count[0] != 8'd0) & (input_count[1] != 8'd0) & (input_count[2] != 8'd0);
  assign second_has_pairs = (input_count[1] != 8'd0) & (input_count[2] != 8'd0) & (input_count[3] != 8'd0);
  assign incoming_first   = (event_count[0] != 8'd0) & (event_count[1] != 8'd0) & (event_count[2] != 8'd0);

  // BATCH SETUP

  logic       shadow_ready;
  logic       loading;
  logic       setup;
  logic [7:0] middle_count;
  logic [7:0] remaining;
  logic       group_done;
  logic       event_null;
  logic       event_last;
  logic [7:0] batch_count;

  assign setup        = input_valid & ~loading & ~shadow_ready;
  assign middle_count = cursor_group ? input_count[2] : input_count[1];
  assign remaining    = middle_count - {1'b0, cursor_base};
  assign group_done   = remaining <= 8'(LANES);
  assign batch_count  = group_done ? remaining : 8'(LANES);
  assign event_null   = ~first_has_pairs & ~second_has_pairs;
  assign event_last   = event_null | (group_done & (cursor_group | ~second_has_pairs));

  // descriptor of the batch in the shadow registers
  logic       shadow_group;
  logic       shadow_half;
  logic [6:0] shadow_rows;
  logic [6:0] shadow_length;
  logic       shadow_end;
  logic       shadow_null;

  // group and half reset, so that every list address is known after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_group <= 1'b0;
      shadow_half  <= 1'b0;
    end else if (setup) begin
      shadow_group <= cursor_group;
      shadow_half  <= input_half;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      shadow_rows   <= 7'((cursor_group ? input_count[1] : input_count[2]) - 8'd1);
      shadow_length <= 7'((cursor_group ? input_count[3] : input_count[0]) - 8'd1);
      shadow_end    <= event_last;
      shadow_null   <= event_null;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      cursor_group <= 1'b0;
      cursor_base  <= 7'd0;
    end else if (event_valid & ~input_valid) begin
      input_valid  <= 1'b1;
      cursor_group <= ~incoming_first;
      cursor_base  <= 7'd0;
    end else if (setup) begin
      if (event_last) begin
        input_valid <= 1'b0;
      end else if (group_done) begin
        cursor_group <= 1'b1;
        cursor_base  <= 7'd0;
      end else begin
        cursor_base <= cursor_base + 7'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid & ~input_valid) begin
      input_half  <= event_half;
      input_count <= event_count;
    end
  end

  // LOAD JOB

  logic                 job_group;
  logic                 job_half;
  logic [6:0]           job_base;
  logic [LANE_BITS-1:0] job_index;
  logic [LANE_BITS-1:0] job_last;
  logic [1:0]           job_port;
  logic                 job_read;
  logic [7:0]           job_address;
  logic                 generator_read [4];

  assign job_port    = job_group ? 2'd2 : 2'd1;
  assign job_read    = loading & ~generator_read[job_port];
  assign job_address = {job_half, job_base + 7'(job_index)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_half <= 1'b0;
      job_base <= 7'd0;
    end else if (setup) begin
      job_half <= input_half;
      job_base <= cursor_base;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      job_group <= cursor_group;
      job_last  <= LANE_BITS'(batch_count - 8'd1);
    end
  end

  // GENERATOR STATE

  logic                  active_valid;
  logic                  active_group;
  logic                  active_half;
  logic [6:0]            active_rows;
  logic [6:0]            active_length;
  logic                  active_end;
  logic [6:0]            row;
  logic [6:0]            column;
  logic [COUNT_BITS-1:0] outstanding;

  logic       take;
  logic       issue;
  logic       issue_pair;
  logic       current_group;
  logic       current_half;
  logic [6:0] current_rows;
  logic [6:0] current_length;
  logic       current_end;
  logic       current_null;
  logic [6:0] current_row;
  logic [6:0] current_column;
  logic       row_done;
  logic       batch_done;

  assign take           = ~active_valid & shadow_ready;
  assign issue          = (active_valid | shadow_ready) & (outstanding < COUNT_BITS'(DEPTH));
  assign current_group  = active_valid ? active_group : shadow_group;
  assign current_half   = active_valid ? active_half : shadow_half;
  assign current_rows   = active_valid ? active_rows : shadow_rows;
  assign current_length = active_valid ? active_length : shadow_length;
  assign current_end    = active_valid ? active_end : shadow_end;
  assign current_null   = ~active_valid & shadow_null;
  assign current_row    = active_valid ? row : 7'd0;
  assign current_column = active_valid ? column : 7'd0;
  assign row_done       = current_column == current_length;
  assign batch_done     = row_done & (current_row == current_rows);
  assign issue_pair     = issue & ~current_null;

  // READ PORTS
  // G1 streams A from L0 and holds C from L2, G2 holds A from L1 and
  // streams C from L3. The loader takes the middle port when it is free.

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      generator_read[port] = 1'b0;
    end
    if (current_group) begin
      generator_read[3] = issue_pair;
      generator_read[1] = issue_pair & (current_column == 7'd0);
    end else begin
      generator_read[0] = issue_pair;
      generator_read[2] = issue_pair & (current_column == 7'd0);
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      list_address[port] = job_address;
      list_read[port]    = generator_read[port] | (job_read & (job_port == 2'(port)));
    end
    if (current_group) begin
      list_address[3] = {current_half, current_column};
      list_address[1] = {current_half, current_row};
    end else begin
      list_address[0] = {current_half, current_column};
      list_address[2] = {current_half, current_row};
    end
    if (job_read) begin
      list_address[job_port] = job_address;
    end
  end

  // SEQUENCER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      row          <= 7'd0;
      column       <= 7'd0;
      shadow_ready <= 1'b0;
      loading      <= 1'b0;
      job_index    <= '0;
      outstanding  <= '0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(issue) - COUNT_BITS'(credit_return);

      if (issue) begin
        active_valid <= ~current_null & ~batch_done;
        row          <= row_done ? current_row + 7'd1 : current_row;
        column       <= row_done ? 7'd0 : current_column + 7'd1;
      end

      if (issue & take) begin
        shadow_ready <= 1'b0;
      end else if (setup & event_null) begin
        shadow_ready <= 1'b1;
      end else if (job_read & (job_index == job_last)) begin
        shadow_ready <= 1'b1;
      end

      if (setup & ~event_null) begin
        loading   <= 1'b1;
        job_index <= '0;
      end else if (job_read) begin
        loading   <= job_index != job_last;
        job_index <= job_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & take) begin
      active_group  <= shadow_group;
      active_half   <= shadow_half;
      active_rows   <= shadow_rows;
      active_length <= shadow_length;
      active_end    <= shadow_end;
    end
  end

  // PAIR TOKEN AT THE READ EDGE AND AT CAPTURE

  logic read_valid;
  logic read_real;
  logic read_group;
  logic read_row_start;
  logic read_batch_start;
  logic read_end;
  logic read_parity;
  logic capture_valid;
  logic capture_real;
  logic capture_group;
  logic capture_row_start;
  logic capture_batch_start;
  logic capture_end;
  logic capture_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_real     <= 1'b0;
      capture_valid <= 1'b0;
      capture_real  <= 1'b0;
    end else begin
      read_valid    <= issue;
      read_real     <= issue_pair;
      capture_valid <= read_valid;
      capture_real  <= read_real;
    end
  end

  always_ff @(posedge clk) begin
    read_group          <= current_group;
    read_row_start      <= current_column == 7'd0;
    read_batch_start    <= issue_pair & take;
    read_end            <= current_end & (current_null | batch_done);
    read_parity         <= current_half;
    capture_group       <= read_group;
    capture_row_start   <= read_row_start;
    capture_batch_start <= read_batch_start;
    capture_end         <= read_end;
    capture_parity      <= read_parity;
  end

  // LIST CAPTURE
  // Macro DOUT settles late in the cycle, so it goes into these registers
  // with no logic in front.

  cluster_t list_capture [4];

  always_ff @(posedge clk) begin
    list_capture <= list_data;
  end

  // OPERANDS

  logic [11:0] held_centroid;
  logic [11:0] stream_value;
  logic [11:0] held_value;
  logic [11:0] operand_a;
  logic [11:0] operand_c;

  assign stream_value = capture_group ? list_capture[3].centroid : list_capture[0].centroid;
  assign held_value   = ~capture_row_start ? held_centroid
                      : capture_group ? list_capture[1].centroid : list_capture[2].centroid;
  assign operand_a    = capture_group ? held_value : stream_value;
  assign operand_group = capture_group;
  assign operand_c    = capture_group ? stream_value : held_value;

  always_ff @(posedge clk) begin
    if (capture_real) begin
      held_centroid <= held_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_real  <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
      pair_real  <= capture_real;
    end
  end

  always_ff @(posedge clk) begin
    pair_group       <= capture_group;
    pair_batch_start <= capture_batch_start;
    pair_end         <= capture_end;
    pair_parity      <= capture_parity;
    pair_a           <= operand_a;
    pair_difference  <= $signed({1'b0, operand_c}) - $signed({1'b0, operand_a});
  end

  // LOADED MIDDLE CLUSTER

  logic                 job_read_valid;
  logic [LANE_BITS-1:0] job_read_lane;
  logic                 job_read_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_read_valid <= 1'b0;
      loaded_valid   <= 1'b0;
    end else begin
      job_read_valid <= job_read;
      loaded_valid   <= job_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_read_lane  <= job_index;
    job_read_group <= job_group;
    loaded_lane    <= job_read_lane;
    loaded_group   <= job_read_group;
  end

  assign loaded_cluster = loaded_group ? list_capture[2] : list_capture[1];

  assign generator_idle = ~input_valid & ~loading & ~shadow_ready & ~active_valid
                        & (outstanding == '0);

endmodule
