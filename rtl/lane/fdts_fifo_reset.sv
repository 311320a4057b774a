// FIFO reset handshake, one side

module fdts_fifo_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic in_reset,
  output logic clear
);

  logic remote_request_sync;
  logic remote_acknowledge_sync;
  logic request_seen;
  logic cleared;

  fdts_sync2 #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .data_in  (remote_request),
    .data_out (remote_request_sync)
  );

  fdts_sync2 #(.WIDTH(1)) u_sync_acknowledge (
    .clk      (clk),
    .data_in  (remote_acknowledge),
    .data_out (remote_acknowledge_sync)
  );

  // Note that the pointers were cleared at the last edge
  // The pointers stay put until the remote acknowledge shows that the other side
  // is held in reset, because a Gray bus may change by one bit per edge only.
  // The flag follows its inputs at every edge, so no power-up value survives
  // into the edge that lowers the request.
  always_ff @(posedge clk) begin
    cleared <= request && remote_acknowledge_sync;
  end

  // Raise the request in reset, drop it after the pointers were cleared
  // The request never falls in the edge that clears the pointers, so the other
  // side sees the Gray change ahead of the request's fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (cleared && remote_acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Clear the pointers while the other side is known to be held in reset
  assign clear = (request && remote_acknowledge_sync) || remote_request_sync;

  // Acknowledge one cycle after the pointers were cleared, so the remote
  // side can never see the acknowledge ahead of the zeroed Gray pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= remote_request_sync;
      acknowledge <= request_seen && remote_request_sync;
    end
  end

  assign in_reset = !rst_n || request || remote_request_sync || request_seen || acknowledge;

endmodule
