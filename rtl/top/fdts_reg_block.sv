// Register block

module fdts_reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        request_valid,
  output logic [3:0]  request_lanes,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic [3:0]  response_acks,
  input  logic [31:0] response_rdata,

  output logic [31:0] track_enable,
  output logic [15:0] sync_window,
  output logic [5:0]  ring_high,
  input  logic [31:0] absent_set,
  input  logic [31:0] overflow_set,
  input  logic        frame_complete,
  input  logic [31:0] present,
  input  logic        headroom_valid,
  input  logic [5:0]  headroom
);

  localparam logic [31:0] DESIGN_ID = 32'hFD75_0001;

  logic [31:0] absent;
  logic [31:0] overflow;
  logic [15:0] frame_count;
  logic [5:0]  ring_min_headroom;

  logic [3:0]  block;
  logic        top_access;
  logic        lane_access;
  logic [3:0]  lane_select;
  logic        waiting;
  logic [3:0]  acks_expected;
  logic [3:0]  acks_seen;
  logic [31:0] top_rdata;
  logic        top_write;

  assign block       = access_addr[15:12];
  assign top_access  = block == 4'd0;
  assign lane_select = (block >= 4'd1 && block <= 4'd4) ? 4'(1 << (block - 4'd1))
                     : (block == 4'd5 && access_write) ? 4'b1111
                     : 4'b0000;
  assign lane_access = lane_select != 4'b0000;
  assign top_write   = access_start & access_write & top_access;

  // Read the top registers
  always_comb begin
    top_rdata = 32'd0;
    case (access_addr[11:0])
      12'h000: top_rdata = DESIGN_ID;
      12'h002: top_rdata = track_enable;
      12'h003: top_rdata = {16'd0, sync_window};
      12'h004: top_rdata = {26'd0, ring_high};
      12'h005: top_rdata = absent;
      12'h006: top_rdata = overflow;
      12'h007: top_rdata = {16'd0, frame_count};
      12'h008: top_rdata = present;
      12'h009: top_rdata = {26'd0, ring_min_headroom};
      default: top_rdata = 32'd0;
    endcase
  end

  // Writable registers
  logic        config_clk;
  logic        config_load;
  logic [31:0] track_enable_next;
  logic [15:0] sync_window_next;
  logic [5:0]  ring_high_next;

  assign config_load = !rst_n || top_write;

  always_comb begin
    track_enable_next = track_enable;
    sync_window_next  = sync_window;
    ring_high_next    = ring_high;
    if (top_write) begin
      case (access_addr[11:0])
        12'h002: track_enable_next = access_wdata;
        12'h003: sync_window_next  = access_wdata[15:0];
        12'h004: ring_high_next    = access_wdata[5:0];
        default: ;
      endcase
    end
  end

  fdts_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      track_enable <= 32'hFFFF_FFFF;
      sync_window  <= 16'd400;
      ring_high    <= 6'd28;
    end else begin
      track_enable <= track_enable_next;
      sync_window  <= sync_window_next;
      ring_high    <= ring_high_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (54)
  ) u_config_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (config_load),
    .next_state ({track_enable_next, sync_window_next, ring_high_next}),
    .state      ({track_enable, sync_window, ring_high})
  );

  // Sticky status, a set in the same cycle wins over the clear
  logic        sticky_clk;
  logic        sticky_load;
  logic [31:0] absent_next;
  logic [31:0] overflow_next;

  assign sticky_load   = !rst_n || top_write || (|absent_set) || (|overflow_set);
  assign absent_next   = (absent & ~((top_write && access_addr[11:0] == 12'h005) ? access_wdata : 32'd0)) | absent_set;
  assign overflow_next = (overflow & ~((top_write && access_addr[11:0] == 12'h006) ? access_wdata : 32'd0)) | overflow_set;

  fdts_clock_gate u_sticky_gate (
    .clk         (clk),
    .enable      (sticky_load),
    .test_enable (scan_en),
    .gated_clk   (sticky_clk)
  );

  always_ff @(posedge sticky_clk) begin
    if (!rst_n) begin
      absent   <= '0;
      overflow <= '0;
    end else begin
      absent   <= absent_next;
      overflow <= overflow_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (64)
  ) u_sticky_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sticky_load),
    .next_state ({absent_next, overflow_next}),
    .state      ({absent, overflow})
  );

  // Count completed frames
  logic        frame_count_clk;
  logic        frame_count_load;
  logic [15:0] frame_count_next;

  assign frame_count_load = !rst_n || frame_complete;
  assign frame_count_next = frame_complete ? frame_count + 16'd1 : frame_count;

  fdts_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_count_load),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (16)
  ) u_frame_count_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (frame_count_load),
    .next_state (frame_count_next),
    .state      (frame_count)
  );

  // Track the lowest ring headroom, a write restarts it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_min_headroom <= 6'd32;
    end else if (top_write && access_addr[11:0] == 12'h009) begin
      ring_min_headroom <= 6'd32;
    end else if (headroom_valid && headroom < ring_min_headroom) begin
      ring_min_headroom <= headroom;
    end
  end

  // Send lane accesses and wait for every addressed lane
  logic        request_valid_next;
  logic [3:0]  request_lanes_next;
  logic        request_write_next;
  logic [9:0]  request_addr_next;
  logic [31:0] request_wdata_next;
  logic        waiting_next;
  logic [3:0]  acks_expected_next;
  logic [3:0]  acks_seen_next;
  logic        access_done_next;
  logic [31:0] access_rdata_next;

  always_comb begin
    request_valid_next = 1'b0;
    request_lanes_next = request_lanes;
    request_write_next = request_write;
    request_addr_next  = request_addr;
    request_wdata_next = request_wdata;
    waiting_next       = waiting;
    acks_expected_next = acks_expected;
    acks_seen_next     = acks_seen;
    access_done_next   = 1'b0;
    access_rdata_next  = access_rdata;
    if (access_start) begin
      if (lane_access) begin
        request_valid_next = 1'b1;
        request_lanes_next = lane_select;
        request_write_next = access_write;
        request_addr_next  = access_addr[9:0];
        request_wdata_next = access_wdata;
        waiting_next       = 1'b1;
        acks_expected_next = lane_select;
        acks_seen_next     = '0;
        access_rdata_next  = '0;
      end else begin
        access_done_next  = 1'b1;
        access_rdata_next = top_access ? top_rdata : 32'd0;
      end
    end else if (waiting) begin
      acks_seen_next = acks_seen | response_acks;
      if (!request_write) begin
        access_rdata_next = access_rdata | response_rdata;
      end
      if ((acks_seen | response_acks) == acks_expected) begin
        waiting_next     = 1'b0;
        access_done_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      waiting       <= 1'b0;
      access_done   <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      waiting       <= waiting_next;
      access_done   <= access_done_next;
    end
  end

  // Hold the request for the lanes, it changes only as an access starts
  logic request_clk;
  logic request_load;

  assign request_load = !rst_n || access_start;

  fdts_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_lanes <= '0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      acks_expected <= '0;
    end else begin
      request_lanes <= request_lanes_next;
      request_write <= request_write_next;
      request_addr  <= request_addr_next;
      request_wdata <= request_wdata_next;
      acks_expected <= acks_expected_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (51)
  ) u_request_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (request_load),
    .next_state ({request_lanes_next, request_write_next, request_addr_next, request_wdata_next, acks_expected_next}),
    .state      ({request_lanes, request_write, request_addr, request_wdata, acks_expected})
  );

  // Collect the answers while an access is open
  logic response_clk;
  logic response_load;

  assign response_load = !rst_n || access_start || waiting;

  fdts_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      acks_seen    <= '0;
      access_rdata <= '0;
    end else begin
      acks_seen    <= acks_seen_next;
      access_rdata <= access_rdata_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (36)
  ) u_response_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (response_load),
    .next_state ({acks_seen_next, access_rdata_next}),
    .state      ({acks_seen, access_rdata})
  );

endmodule
