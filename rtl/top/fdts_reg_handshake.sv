// Register port handshake

module fdts_reg_handshake (
  input  logic        reg_clk,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Register side
  logic        armed;
  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_sync;

  // Core side
  logic        request_sync;
  logic        busy;
  logic        acknowledge;
  logic [31:0] rdata_hold;

  fdts_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Arm once the core acknowledge is seen low, so an acknowledge from before the reset never shows
  always_ff @(posedge reg_clk) begin
    if (!rst_reg_n) begin
      armed <= 1'b0;
    end else if (!acknowledge_sync) begin
      armed <= 1'b1;
    end
  end

  // Forward the request
  always_ff @(posedge reg_clk) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req & armed;
    end
  end

  // Hold address and data while the forwarded request is high
  always_ff @(posedge reg_clk) begin
    if (!rst_reg_n) begin
      hold_write <= 1'b0;
      hold_addr  <= '0;
      hold_wdata <= '0;
    end else if (!request) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Return acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (!rst_reg_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge_sync & armed;
      if (acknowledge_sync & armed & !reg_ack) begin
        reg_rdata <= rdata_hold;
      end
    end
  end

  fdts_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Take one access per request, hold the acknowledge until the request falls
  logic take;
  logic finish;

  assign take   = !busy & !acknowledge & request_sync;
  assign finish = busy & access_done;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_start <= 1'b0;
      busy         <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (take) begin
        access_start <= 1'b1;
        busy         <= 1'b1;
      end
      if (finish) begin
        busy        <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (acknowledge & !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held access as it is taken
  logic        access_clk;
  logic        access_load;
  logic [48:0] access_next;

  assign access_load = !rst_core_n || take;
  assign access_next = take ? {hold_write, hold_addr, hold_wdata} : {access_write, access_addr, access_wdata};

  fdts_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_core_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      {access_write, access_addr, access_wdata} <= access_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (49)
  ) u_access_check (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .enable     (access_load),
    .next_state (access_next),
    .state      ({access_write, access_addr, access_wdata})
  );

  // Keep the read data for the register side
  logic        rdata_clk;
  logic        rdata_load;
  logic [31:0] rdata_next;

  assign rdata_load = !rst_core_n || finish;
  assign rdata_next = finish ? access_rdata : rdata_hold;

  fdts_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_core_n) begin
      rdata_hold <= '0;
    end else begin
      rdata_hold <= rdata_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (32)
  ) u_rdata_check (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .enable     (rdata_load),
    .next_state (rdata_next),
    .state      (rdata_hold)
  );

endmodule
