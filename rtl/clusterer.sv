// Strip clustering of one layer into its list RAM.
module clusterer
  import bluff_tst_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LINK FIFO
  input  logic        word_valid,
  input  logic [12:0] word,
  output logic        word_ready,
  input  logic        word_lost,

  // EVENT BUILDER
  output logic        header_valid,
  output logic [7:0]  header_tag,
  input  logic        header_ack,
  input  logic        ack_join,
  input  logic        ack_half,
  output logic        trailer_valid,
  output logic [7:0]  trailer_tag,
  output logic [7:0]  trailer_count,
  output logic        trailer_overflow,
  input  logic        trailer_ack,
  input  logic        abort_event,
  output logic        link_error,

  // LIST RAM PORT A
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output cluster_t    ram_data
);

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    ACTIVE,
    TRAILER
  } state_t;

  localparam logic [1:0] TYPE_STRIP = 2'b00;
  localparam logic [1:0] TYPE_HEADER = 2'b01;
  localparam logic [1:0] TYPE_TRAILER = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  state_t      state;
  logic        half;
  logic [7:0]  tag;
  logic [7:0]  count;
  logic        overflow;
  logic        cluster_open;
  logic [10:0] first;
  logic [10:0] last;
  logic [11:0] after_last;

  logic [1:0]  word_type;
  logic [10:0] strip;
  logic        pop;
  logic        strip_extends;
  logic        close;
  logic [10:0] span;

  // WORD DECODE
  assign word_type = word[12:11];
  assign strip = word[10:0];
  assign word_ready = state == DISCARD || state == ACTIVE;
  assign pop = word_valid && word_ready;
  assign strip_extends = cluster_open && {1'b0, strip} == after_last;

  // A strip that does not extend the open cluster closes it, and so does the trailer.
  assign close = pop && state == ACTIVE && cluster_open && !abort_event
                 && ((word_type == TYPE_STRIP && !strip_extends) || word_type == TYPE_TRAILER);

  // EVENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      half <= 1'b0;
      count <= '0;
      overflow <= 1'b0;
      cluster_open <= 1'b0;
    end else begin
      case (state)
        DISCARD: begin
          if (pop && word_type == TYPE_HEADER) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (header_ack) begin
            state <= ack_join ? ACTIVE : DISCARD;
            half <= ack_half;
            count <= '0;
            overflow <= 1'b0;
            cluster_open <= 1'b0;
          end
        end

        ACTIVE: begin
          // A header here means the trailer was lost, so the open event is left to the builder's drop rule.
          if (pop && word_type == TYPE_HEADER) begin
            state <= HEADER;
          end else if (abort_event) begin
            state <= DISCARD;
          end else if (pop && word_type == TYPE_TRAILER) begin
            state <= TRAILER;
          end else if (pop && word_type == TYPE_STRIP) begin
            cluster_open <= 1'b1;
          end

          if (close) begin
            if (count[7]) begin
              overflow <= 1'b1;
            end else begin
              count <= count + 8'd1;
            end
          end
        end

        TRAILER: begin
          if (trailer_ack) begin
            state <= DISCARD;
          end
        end

        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  // TAG AND CLUSTER BOUNDS
  always_ff @(posedge clk) begin
    if (pop && (word_type == TYPE_HEADER || word_type == TYPE_TRAILER)) begin
      tag <= strip[7:0];
    end

    if (pop && state == ACTIVE && word_type == TYPE_STRIP) begin
      last <= strip;
      after_last <= {1'b0, strip} + 12'd1;
      if (!strip_extends) begin
        first <= strip;
      end
    end
  end

  // LIST RAM WRITE
  assign span = last - first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= 1'b0;
    end else begin
      ram_write <= close && !count[7];
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      ram_address <= {half, count[6:0]};
      ram_data.centroid <= {1'b0, first} + {1'b0, last};
      ram_data.width <= span > 11'd14 ? 4'd15 : span[3:0] + 4'd1;
    end
  end

  // REPORTS
  assign header_valid = state == HEADER;
  assign header_tag = tag;
  assign trailer_valid = state == TRAILER;
  assign trailer_tag = tag;
  assign trailer_count = count;
  assign trailer_overflow = overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_error <= 1'b0;
    end else begin
      link_error <= (pop && word_type == TYPE_RESERVED) || word_lost;
    end
  end

endmodule
