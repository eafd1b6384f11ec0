// March C- sequencer for the memory test of all ten SRAM macros.
module mbist_sequencer (
    input  logic       clk,
    input  logic       rst_n,

    // register file
    input  logic       mbist_start,
    output logic       mbist_busy,
    output logic       mbist_done,
    output logic [9:0] mbist_fail,

    // event builder, views and vote pipelines
    output logic       mbist_hold,
    input  logic       halves_free,
    output logic       clear_records,
    input  logic       view_idle_x,
    input  logic       view_idle_y,
    input  logic       rmw_idle_x,
    input  logic       rmw_idle_y,
    output logic       clear_maps,

    // broadcast to the collars
    output logic       march_active,
    output logic       march_enable,
    output logic       march_men,
    output logic       march_write,
    output logic       march_read,
    output logic [7:0] march_address,
    output logic       march_background,
    output logic       march_expect,
    input  logic [9:0] collar_fail
);

  // STATE

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,        // wait for free halves and empty pipelines
    LEAD,         // collars clear, BIST_EN low
    ENABLE_ON,    // BIST_EN high, MEN low
    MARCH,
    ENABLE_HOLD,  // BIST_EN high, MEN low, last reads drain
    ENABLE_OFF,   // BIST_EN low, MEN low
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] quiet_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       step;

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic element_down;
  logic element_pair;
  logic element_end;
  logic address_end;
  logic op_read;
  logic op_write;
  logic data_one;
  logic expect_one;
  logic all_idle;
  logic quiet_end;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_pair = (element != 3'd0) & (element != 3'd5);
  assign address_end  = element_down ? (address == 8'd0) : (address == 8'd255);
  assign element_end  = address_end & (~element_pair | step);
  assign op_read      = element_pair ? ~step : (element == 3'd5);
  assign op_write     = element_pair ? step : (element == 3'd0);
  assign data_one     = (element == 3'd1) | (element == 3'd3);
  assign expect_one   = (element == 3'd2) | (element == 3'd4);
  assign all_idle     = halves_free & view_idle_x & view_idle_y & rmw_idle_x & rmw_idle_y;
  // Every quiet state lasts four cycles. That keeps MEN low around each
  // BIST_EN edge at the macros and lets the collars finish the last compare.
  assign quiet_end    = (quiet_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      quiet_count <= '0;
      element     <= '0;
      address     <= '0;
      step        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (all_idle) begin
            state <= LEAD;
          end
        end
        LEAD, ENABLE_ON, ENABLE_HOLD, ENABLE_OFF: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_end) begin
            case (state)
              LEAD:        state <= ENABLE_ON;
              ENABLE_ON:   state <= MARCH;
              ENABLE_HOLD: state <= ENABLE_OFF;
              default:     state <= FINISH;
            endcase
          end
          element <= '0;
          address <= '0;
          step    <= 1'b0;
        end
        MARCH: begin
          if (element_end) begin
            step <= 1'b0;
            if (element == 3'd5) begin
              state <= ENABLE_HOLD;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (element_pair && !step) begin
            step <= 1'b1;
          end else begin
            step    <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BROADCAST

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_active     <= 1'b0;
      march_enable     <= 1'b0;
      march_men        <= 1'b0;
      march_write      <= 1'b0;
      march_read       <= 1'b0;
      march_address    <= '0;
      march_background <= 1'b0;
      march_expect     <= 1'b0;
    end else begin
      march_active     <= (state != IDLE) & (state != DRAIN);
      march_enable     <= (state == ENABLE_ON) | (state == MARCH) | (state == ENABLE_HOLD);
      march_men        <= (state == MARCH);
      march_write      <= (state == MARCH) & op_write;
      march_read       <= (state == MARCH) & op_read;
      march_address    <= address;
      march_background <= data_one;
      march_expect     <= expect_one;
    end
  end

  // HANDSHAKE AND RESULT

  assign mbist_busy    = (state != IDLE);
  assign mbist_hold    = (state != IDLE);
  assign clear_records = (state == FINISH);
  assign clear_maps    = (state == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (state == IDLE && mbist_start) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (state == FINISH) begin
      mbist_done <= 1'b1;
      mbist_fail <= collar_fail;
    end
  end

endmodule
