// Lane configuration bus pipeline

module fdts_cfg_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [3:0]  request_lanes,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic [3:0]  response_acks,
  output logic [31:0] response_rdata,

  output logic [3:0]  cfg_req,
  output logic        cfg_write [4],
  output logic [9:0]  cfg_addr [4],
  output logic [31:0] cfg_wdata [4],
  input  logic [3:0]  cfg_ack,
  input  logic [31:0] cfg_rdata [4]
);

  logic [3:0]  stage_valid;
  logic [3:0]  stage_lanes [4];
  logic [3:0]  ack_in;
  logic [31:0] rdata_in [4];
  logic [3:0]  return_acks [4];
  logic [31:0] return_rdata [4];

  // Carry the request east, one stage per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        stage_valid[lane] <= 1'b0;
        cfg_req[lane]     <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == 0) begin
          stage_valid[lane] <= request_valid;
          cfg_req[lane]     <= request_valid & request_lanes[lane];
        end else begin
          stage_valid[lane] <= stage_valid[lane-1];
          cfg_req[lane]     <= stage_valid[lane-1] & stage_lanes[lane-1][lane];
        end
      end
    end
  end

  // Copy the request fields only as a request passes
  // The fields ahead of a stage change only with that stage's valid, so the
  // copy that the gate skips would have loaded the same value.
  logic [46:0] stage_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 0) begin
        stage_next[lane] = {request_lanes, request_write, request_addr, request_wdata};
      end else begin
        stage_next[lane] = {stage_lanes[lane-1], cfg_write[lane-1], cfg_addr[lane-1], cfg_wdata[lane-1]};
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage
    logic        stage_clk;
    logic        stage_load;
    logic [46:0] stage_state;

    if (lane == 0) begin : g_first
      assign stage_load = !rst_n || request_valid;
    end else begin : g_next
      assign stage_load = !rst_n || stage_valid[lane-1];
    end

    fdts_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage_state <= '0;
      end else begin
        stage_state <= stage_next[lane];
      end
    end

    assign {stage_lanes[lane], cfg_write[lane], cfg_addr[lane], cfg_wdata[lane]} = stage_state;

    fdts_gate_check #(
      .WIDTH (47)
    ) u_stage_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (stage_load),
      .next_state (stage_next[lane]),
      .state      (stage_state)
    );
  end

  // Register each lane's response at the boundary
  // cfg_ack comes from the lane's pin, too late for a gate enable. Each
  // lane's data register opens instead from a request sent to that lane
  // until the cycle after its registered acknowledge, which clears the data.
  logic [3:0] expecting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in    <= '0;
      expecting <= '0;
    end else begin
      ack_in    <= cfg_ack;
      expecting <= cfg_req | (expecting & ~ack_in);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_response
    logic        response_clk;
    logic        response_load;
    logic [31:0] response_next;
    logic [31:0] response_state;

    assign response_load = !rst_n || expecting[lane] || ack_in[lane];
    assign response_next = cfg_ack[lane] ? cfg_rdata[lane] : 32'd0;

    fdts_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_load),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      if (!rst_n) begin
        response_state <= '0;
      end else begin
        response_state <= response_next;
      end
    end

    assign rdata_in[lane] = response_state;

    fdts_gate_check #(
      .WIDTH (32)
    ) u_response_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (response_load),
      .next_state (response_next),
      .state      (response_state)
    );
  end

  // Carry responses west, merging each lane's into the passing stage
  // A stage can change only while an acknowledge is on its way through it,
  // which the acknowledge bits entering and leaving it show.
  logic [3:0]  return_acks_next [4];
  logic [31:0] return_rdata_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 3) begin
        return_acks_next[lane]  = {ack_in[3], 3'b000};
        return_rdata_next[lane] = rdata_in[3];
      end else begin
        return_acks_next[lane]  = return_acks[lane+1] | (4'(ack_in[lane]) << lane);
        return_rdata_next[lane] = return_rdata[lane+1] | rdata_in[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    logic        return_clk;
    logic        return_load;
    logic [35:0] return_state;

    if (lane == 3) begin : g_last
      assign return_load = !rst_n || ack_in[lane] || (|return_acks[lane]);
    end else begin : g_merge
      assign return_load = !rst_n || ack_in[lane] || (|return_acks[lane+1]) || (|return_acks[lane]);
    end

    fdts_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_load),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      if (!rst_n) begin
        return_state <= '0;
      end else begin
        return_state <= {return_acks_next[lane], return_rdata_next[lane]};
      end
    end

    assign {return_acks[lane], return_rdata[lane]} = return_state;

    fdts_gate_check #(
      .WIDTH (36)
    ) u_return_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (return_load),
      .next_state ({return_acks_next[lane], return_rdata_next[lane]}),
      .state      (return_state)
    );
  end

  assign response_acks  = return_acks[0];
  assign response_rdata = return_rdata[0];

endmodule
