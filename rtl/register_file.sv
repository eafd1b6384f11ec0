// Control and status registers behind the SPI port, with the committed working set.
module register_file
  import bluff_tst_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_toggle,
  input  logic [6:0]    write_address,
  input  logic [15:0]   write_data,
  input  logic          address_toggle,
  input  logic [6:0]    read_address,
  output logic [15:0]   read_data,

  output group_config_t config_x_g1,
  output group_config_t config_x_g2,
  output group_config_t config_y_g1,
  output group_config_t config_y_g2,
  output logic [7:0]    threshold_x,
  output logic [7:0]    threshold_y,
  output logic [7:0]    link_enable,
  output logic [7:0]    link_reset,
  output logic [15:0]   timeout,
  output logic          commit_pending,
  input  logic          commit_done,

  input  logic          count_event,
  input  logic          count_drop,
  input  logic          count_error,
  input  logic          count_trigger,
  input  logic          count_frame_lost,

  output logic          mbist_start,
  input  logic          mbist_busy,
  input  logic          mbist_done,
  input  logic [9:0]    mbist_fail,

  input  logic [7:0]    revision
);

  localparam logic [15:0] Identification = 16'hB75E;

  localparam group_config_t GroupReset = '{
    r: 8'h80,
    k: 8'h40,
    q: 8'h00,
    win_base: 8'h08,
    win_scale: 4'h1,
    angle_offset: 8'sh10,
    angle_shift: 4'h8,
    vertex_offset: 8'sh00,
    vertex_shift: 4'h7,
    angle_min: 5'd0,
    angle_max: 5'd31,
    vertex_min: 5'd0,
    vertex_max: 5'd31
  };

  // HANDSHAKE FROM SPI
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen;
  logic       write_strobe;
  logic       read_strobe;

  synchronizer #(.WIDTH(2)) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({write_toggle, address_toggle}),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign write_strobe = toggle_sync[1] ^ toggle_seen[1];
  assign read_strobe = toggle_sync[0] ^ toggle_seen[0];

  // WRITE DECODE
  logic       group_write;
  logic [1:0] group_select;
  logic [3:0] group_index;

  assign group_write = write_strobe && (write_address[6:5] == 2'b01 || write_address[6:5] == 2'b10);
  assign group_select = write_address[5:4] - 2'd2;
  assign group_index = write_address[3:0];

  // PLAIN REGISTERS
  logic [7:0]  shadow_threshold_x;
  logic [7:0]  shadow_threshold_y;
  logic        commit_write;
  logic        commit_again;     // COMMIT written in the cycle of commit_done
  logic        commit_status;

  assign commit_write = write_strobe && write_address == 7'h01 && write_data[0];
  assign commit_status = commit_pending | commit_again;

  // The builder sees a new request only after commit_pending has been low for a cycle, so a COMMIT
  // written as a copy is made waits in commit_again and raises commit_pending one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_again <= 1'b0;
      mbist_start <= 1'b0;
      link_enable <= 8'hFF;
      link_reset <= 8'h00;
      shadow_threshold_x <= 8'h08;
      shadow_threshold_y <= 8'h08;
      timeout <= 16'h0100;
    end else begin
      mbist_start <= write_strobe && write_address == 7'h01 && write_data[1];
      commit_again <= commit_write && commit_done;
      if (commit_done) begin
        commit_pending <= 1'b0;
      end else if (commit_write || commit_again) begin
        commit_pending <= 1'b1;
      end
      if (write_strobe) begin
        case (write_address)
          7'h02: link_enable <= write_data[7:0];
          7'h03: link_reset <= write_data[7:0];
          7'h04: shadow_threshold_x <= write_data[7:0];
          7'h05: shadow_threshold_y <= write_data[7:0];
          7'h06: timeout <= write_data;
          default: ;
        endcase
      end
    end
  end

  // GROUP SET SHADOW REGISTERS
  group_config_t shadow_group [4];

  for (genvar set = 0; set < 4; set++) begin : g_shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_group[set] <= GroupReset;
      end else if (group_write && group_select == set) begin
        case (group_index)
          4'd0: shadow_group[set].r <= write_data[7:0];
          4'd1: shadow_group[set].k <= write_data[7:0];
          4'd2: shadow_group[set].q <= write_data[7:0];
          4'd3: shadow_group[set].win_base <= write_data[7:0];
          4'd4: shadow_group[set].win_scale <= write_data[3:0];
          4'd5: shadow_group[set].angle_offset <= write_data[7:0];
          4'd6: shadow_group[set].angle_shift <= write_data[3:0];
          4'd7: shadow_group[set].vertex_offset <= write_data[7:0];
          4'd8: shadow_group[set].vertex_shift <= write_data[3:0];
          4'd9: begin
            shadow_group[set].angle_min <= write_data[4:0];
            shadow_group[set].angle_max <= write_data[12:8];
          end
          4'd10: begin
            shadow_group[set].vertex_min <= write_data[4:0];
            shadow_group[set].vertex_max <= write_data[12:8];
          end
          default: ;
        endcase
      end
    end
  end

  // WORKING COPIES
  // One gated clock for the whole working bank saves a multiplexer on every bit.
  // The gate also opens during reset. The bank then takes its reset values in a simulation where rst_n starts low without an edge.
  logic working_clk;
  logic working_enable;

  assign working_enable = commit_done | ~rst_n;

  clock_gate u_working_gate (
    .clk(clk),
    .enable(working_enable),
    .test_enable(scan_en),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_x_g1 <= GroupReset;
      config_x_g2 <= GroupReset;
      config_y_g1 <= GroupReset;
      config_y_g2 <= GroupReset;
      threshold_x <= 8'h08;
      threshold_y <= 8'h08;
    end else begin
      config_x_g1 <= shadow_group[0];
      config_x_g2 <= shadow_group[1];
      config_y_g1 <= shadow_group[2];
      config_y_g2 <= shadow_group[3];
      threshold_x <= shadow_threshold_x;
      threshold_y <= shadow_threshold_y;
    end
  end

  // EVENT COUNTERS
  logic [4:0]  count_pulse;
  logic [15:0] counter [5];

  assign count_pulse = {count_frame_lost, count_trigger, count_error, count_drop, count_event};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (write_strobe && write_address == 7'h0A + 7'(index)) begin
        counter[index] <= {15'd0, count_pulse[index]};
      end else if (count_pulse[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // READ HOLDING REGISTER
  group_config_t read_group;
  logic [15:0]   read_value;
  logic [15:0]   group_value;

  assign read_group = shadow_group[read_address[5:4] - 2'd2];

  always_comb begin
    case (read_address[3:0])
      4'd0: group_value = {8'd0, read_group.r};
      4'd1: group_value = {8'd0, read_group.k};
      4'd2: group_value = {8'd0, read_group.q};
      4'd3: group_value = {8'd0, read_group.win_base};
      4'd4: group_value = {12'd0, read_group.win_scale};
      4'd5: group_value = {8'd0, read_group.angle_offset};
      4'd6: group_value = {12'd0, read_group.angle_shift};
      4'd7: group_value = {8'd0, read_group.vertex_offset};
      4'd8: group_value = {12'd0, read_group.vertex_shift};
      4'd9: group_value = {3'd0, read_group.angle_max, 3'd0, read_group.angle_min};
      4'd10: group_value = {3'd0, read_group.vertex_max, 3'd0, read_group.vertex_min};
      default: group_value = '0;
    endcase
  end

  always_comb begin
    case (read_address)
      7'h00: read_value = Identification;
      7'h01: read_value = {14'd0, mbist_start, commit_status};
      7'h02: read_value = {8'd0, link_enable};
      7'h03: read_value = {8'd0, link_reset};
      7'h04: read_value = {8'd0, shadow_threshold_x};
      7'h05: read_value = {8'd0, shadow_threshold_y};
      7'h06: read_value = timeout;
      7'h07: read_value = {8'd0, revision};
      7'h08: read_value = {12'd0, |mbist_fail, mbist_done, mbist_busy, commit_status};
      7'h09: read_value = {6'd0, mbist_fail};
      7'h0A: read_value = counter[0];
      7'h0B: read_value = counter[1];
      7'h0C: read_value = counter[2];
      7'h0D: read_value = counter[3];
      7'h0E: read_value = counter[4];
      default: read_value = (read_address[6:5] == 2'b01 || read_address[6:5] == 2'b10) ? group_value : 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_data <= read_value;
    end
  end

endmodule
