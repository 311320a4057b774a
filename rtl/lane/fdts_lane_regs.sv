// Lane registers

module fdts_lane_regs #(
  parameter int FFE_TAPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [23:0] cfg_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic [23:0] sync_pattern,
  output logic [7:0]  target_t1,
  output logic [7:0]  disc_weight,
  output logic [47:0] track_config,

  output logic        field_write_request,
  output logic [3:0]  field_write_track,
  output logic [4:0]  field_write_index,
  output logic [15:0] field_write_data,
  input  logic        field_write_done,
  output logic        field_read_request,
  output logic [2:0]  field_read_track,
  output logic [4:0]  field_read_index,
  input  logic [31:0] field_read_data,
  output logic        read_pending,

  input  logic        word_boundary,
  input  logic        word_take,
  input  logic        word_lost,
  input  logic        word_taken,
  input  logic [3:0]  occupancy,
  input  logic        buffer_in_reset,
  input  logic [7:0]  locked_tracks,
  input  logic        lock_loss
);

  localparam logic [9:0] LANE_STATUS     = 10'h000;
  localparam logic [9:0] SYNC_PATTERN    = 10'h001;
  localparam logic [9:0] DETECTOR        = 10'h002;
  localparam logic [9:0] FRAME_COUNT     = 10'h003;
  localparam logic [9:0] DROP_COUNT      = 10'h004;
  localparam logic [9:0] EB_MIN_HEADROOM = 10'h005;
  localparam logic [4:0] TRACK_CONFIG    = 5'd20;
  localparam logic [4:0] TRACK_STATUS    = 5'd21;
  localparam logic [4:0] FFE_FIELDS      = 5'(FFE_TAPS);

  logic [31:0] frame_count;
  logic [15:0] drop_count;
  logic [3:0]  min_headroom;
  logic [3:0]  headroom;
  logic        lock_lost;
  logic [5:0]  config_field [8];

  logic        track_space;
  logic [3:0]  track;
  logic [4:0]  field;
  logic        coefficient_field;
  logic        forward_write;
  logic        forward_read;
  logic        lane_write;
  logic        config_write;
  logic [31:0] immediate_rdata;

  // Decode
  assign track_space = cfg_addr[9];
  assign track = cfg_addr[8:5];
  assign field = cfg_addr[4:0];
  assign coefficient_field = (field < FFE_FIELDS) || (field >= 5'd16 && field <= 5'd18);
  assign forward_write = cfg_req && cfg_write && track_space && coefficient_field;
  assign forward_read = cfg_req && !cfg_write && track_space && !track[3]
                        && (coefficient_field || field == TRACK_STATUS);
  assign lane_write = cfg_req && cfg_write && cfg_addr[9:8] == 2'b00;
  assign config_write = cfg_req && cfg_write && track_space && field == TRACK_CONFIG;

  // Lane configuration
  logic        sync_pattern_load;
  logic        sync_pattern_clk;
  logic [23:0] sync_pattern_next;

  assign sync_pattern_load = !rst_n || (lane_write && cfg_addr == SYNC_PATTERN);

  always_comb begin
    if (!rst_n) begin
      sync_pattern_next = 24'h80_2004;
    end else if (lane_write && cfg_addr == SYNC_PATTERN) begin
      sync_pattern_next = cfg_wdata[23:0];
    end else begin
      sync_pattern_next = sync_pattern;
    end
  end

  fdts_clock_gate u_sync_pattern_gate (
    .clk         (clk),
    .enable      (sync_pattern_load),
    .test_enable (scan_en),
    .gated_clk   (sync_pattern_clk)
  );

  fdts_gate_check #(.WIDTH(24)) u_sync_pattern_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sync_pattern_load),
    .next_state (sync_pattern_next),
    .state      (sync_pattern)
  );

  always_ff @(posedge sync_pattern_clk) begin
    sync_pattern <= sync_pattern_next;
  end

  logic        detector_load;
  logic        detector_clk;
  logic [15:0] detector_next;

  assign detector_load = !rst_n || (lane_write && cfg_addr == DETECTOR);

  always_comb begin
    if (!rst_n) begin
      detector_next = 16'h30_20;
    end else if (lane_write && cfg_addr == DETECTOR) begin
      detector_next = cfg_wdata[15:0];
    end else begin
      detector_next = {disc_weight, target_t1};
    end
  end

  fdts_clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (detector_load),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  fdts_gate_check #(.WIDTH(16)) u_detector_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (detector_load),
    .next_state (detector_next),
    .state      ({disc_weight, target_t1})
  );

  always_ff @(posedge detector_clk) begin
    target_t1 <= detector_next[7:0];
    disc_weight <= detector_next[15:8];
  end

  // Track configuration, tracks 8 to 15 write all eight
  logic       config_load;
  logic       config_clk;
  logic [5:0] config_next [8];

  assign config_load = !rst_n || config_write;

  fdts_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  for (genvar t = 0; t < 8; t++) begin : g_track
    always_comb begin
      if (!rst_n) begin
        config_next[t] = 6'h24;
      end else if (config_write && (track[3] || track[2:0] == 3'(t))) begin
        config_next[t] = cfg_wdata[5:0];
      end else begin
        config_next[t] = config_field[t];
      end
    end

    fdts_gate_check #(.WIDTH(6)) u_config_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (config_load),
      .next_state (config_next[t]),
      .state      (config_field[t])
    );

    always_ff @(posedge config_clk) begin
      config_field[t] <= config_next[t];
    end

    assign track_config[6*t +: 6] = config_field[t];
  end

  // Count words taken
  logic        frame_count_load;
  logic        frame_count_clk;
  logic [31:0] frame_count_next;

  assign frame_count_load = !rst_n || word_taken;

  always_comb begin
    if (!rst_n) begin
      frame_count_next = 32'd0;
    end else if (word_taken) begin
      frame_count_next = frame_count + 32'd1;
    end else begin
      frame_count_next = frame_count;
    end
  end

  fdts_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_count_load),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  fdts_gate_check #(.WIDTH(32)) u_frame_count_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (frame_count_load),
    .next_state (frame_count_next),
    .state      (frame_count)
  );

  always_ff @(posedge frame_count_clk) begin
    frame_count <= frame_count_next;
  end

  // Word statistics. Word takes are only known late in the cycle, so the
  // gate opens on every slot that could take a word, and on lane writes.
  logic        statistics_load;
  logic        statistics_clk;
  logic [15:0] drop_count_next;
  logic [3:0]  min_headroom_next;

  assign statistics_load = !rst_n || lane_write || word_boundary;

  // Count lost-marked words, saturating
  always_comb begin
    if (!rst_n || (lane_write && cfg_addr == DROP_COUNT)) begin
      drop_count_next = 16'd0;
    end else if (word_take && word_lost && drop_count != 16'hFFFF) begin
      drop_count_next = drop_count + 16'd1;
    end else begin
      drop_count_next = drop_count;
    end
  end

  // Track the lowest headroom seen at a word read
  assign headroom = 4'd8 - occupancy;

  always_comb begin
    if (!rst_n || (lane_write && cfg_addr == EB_MIN_HEADROOM)) begin
      min_headroom_next = 4'd8;
    end else if (word_take && headroom < min_headroom) begin
      min_headroom_next = headroom;
    end else begin
      min_headroom_next = min_headroom;
    end
  end

  fdts_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (statistics_load),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  fdts_gate_check #(.WIDTH(20)) u_statistics_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (statistics_load),
    .next_state ({drop_count_next, min_headroom_next}),
    .state      ({drop_count, min_headroom})
  );

  always_ff @(posedge statistics_clk) begin
    drop_count <= drop_count_next;
    min_headroom <= min_headroom_next;
  end

  // Lock-loss flag. A loss in the cycle of a clearing write wins, so that
  // no loss goes unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else if (lock_loss) begin
      lock_lost <= 1'b1;
    end else if (lane_write && cfg_addr == LANE_STATUS && cfg_wdata[1]) begin
      lock_lost <= 1'b0;
    end
  end

  // Forward field writes until the datapath applies them
  logic        forward_load;
  logic        forward_clk;
  logic        field_write_request_next;
  logic [3:0]  field_write_track_next;
  logic [4:0]  field_write_index_next;
  logic [15:0] field_write_data_next;

  assign forward_load = !rst_n || forward_write || field_write_done;

  always_comb begin
    field_write_request_next = field_write_request;
    field_write_track_next = field_write_track;
    field_write_index_next = field_write_index;
    field_write_data_next = field_write_data;
    if (!rst_n) begin
      field_write_request_next = 1'b0;
      field_write_track_next = 4'd0;
      field_write_index_next = 5'd0;
      field_write_data_next = 16'd0;
    end else if (forward_write) begin
      field_write_request_next = 1'b1;
      field_write_track_next = track;
      field_write_index_next = field;
      field_write_data_next = cfg_wdata[15:0];
    end else if (field_write_done) begin
      field_write_request_next = 1'b0;
    end
  end

  fdts_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  fdts_gate_check #(.WIDTH(26)) u_forward_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (forward_load),
    .next_state ({field_write_request_next, field_write_track_next,
                  field_write_index_next, field_write_data_next}),
    .state      ({field_write_request, field_write_track,
                  field_write_index, field_write_data})
  );

  always_ff @(posedge forward_clk) begin
    field_write_request <= field_write_request_next;
    field_write_track <= field_write_track_next;
    field_write_index <= field_write_index_next;
    field_write_data <= field_write_data_next;
  end

  // Forward field reads, data returns one cycle later
  assign field_read_request = forward_read;
  assign field_read_track = track[2:0];
  assign field_read_index = field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= forward_read;
    end
  end

  // Read mux for registers answered at once
  always_comb begin
    immediate_rdata = 32'd0;
    if (track_space) begin
      if (field == TRACK_CONFIG && !track[3]) begin
        immediate_rdata = {26'd0, config_field[track[2:0]]};
      end
    end else begin
      case (cfg_addr)
        LANE_STATUS:     immediate_rdata = {16'd0, locked_tracks, 6'd0, lock_lost, buffer_in_reset};
        SYNC_PATTERN:    immediate_rdata = {8'd0, sync_pattern};
        DETECTOR:        immediate_rdata = {16'd0, disc_weight, target_t1};
        FRAME_COUNT:     immediate_rdata = frame_count;
        DROP_COUNT:      immediate_rdata = {16'd0, drop_count};
        EB_MIN_HEADROOM: immediate_rdata = {28'd0, min_headroom};
        default:         immediate_rdata = 32'd0;
      endcase
    end
  end

  // Complete the access
  always_comb begin
    access_done = 1'b0;
    access_rdata = 32'd0;
    if (read_pending) begin
      access_done = 1'b1;
      access_rdata = field_read_data;
    end else if (field_write_request) begin
      access_done = field_write_done;
    end else if (cfg_req && !forward_write && !forward_read) begin
      access_done = 1'b1;
      access_rdata = cfg_write ? 32'd0 : immediate_rdata;
    end
  end

endmodule
