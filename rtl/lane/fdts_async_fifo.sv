// Asynchronous FIFO, 8 entries

module fdts_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_in_reset,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic [3:0]       occupancy,
  output logic             read_in_reset,

  input  logic             scan_en
);

  logic [7:0][WIDTH-1:0] memory;

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] write_binary_sync;
  logic       write_accept;
  logic       write_request;
  logic       write_acknowledge;
  logic       write_clear;

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       read_accept;
  logic       read_request;
  logic       read_acknowledge;
  logic       read_clear;

  // Reset round trip
  fdts_fifo_reset u_write_reset (
    .clk                (write_clk),
    .rst_n              (write_rst_n),
    .remote_request     (read_request),
    .remote_acknowledge (read_acknowledge),
    .request            (write_request),
    .acknowledge        (write_acknowledge),
    .in_reset           (write_in_reset),
    .clear              (write_clear)
  );

  fdts_fifo_reset u_read_reset (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .remote_request     (write_request),
    .remote_acknowledge (write_acknowledge),
    .request            (read_request),
    .acknowledge        (read_acknowledge),
    .in_reset           (read_in_reset),
    .clear              (read_clear)
  );

  // Pointer crossings
  fdts_sync2 #(.WIDTH(4)) u_sync_write_gray (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  fdts_sync2 #(.WIDTH(4)) u_sync_read_gray (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // Write side
  assign full = write_in_reset || (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_accept = write_enable && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Keep the storage out of reset. Until the read side has seen the write
  // side's request it can still pop words it saw before, and those must
  // come out as written.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic             selected;
    logic             load;
    logic             word_clk;
    logic [WIDTH-1:0] word_next;

    // Gate on the offered write and leave full out of the enable, which
    // keeps it short. A write refused at full reloads the word's own value.
    assign selected = write_pointer[2:0] == 3'(entry);
    assign load = write_enable && selected;
    assign word_next = (write_accept && selected) ? write_data : memory[entry];

    fdts_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    fdts_gate_check #(.WIDTH(WIDTH)) u_gate_check (
      .clk        (write_clk),
      .rst_n      (write_rst_n),
      .enable     (load),
      .next_state (word_next),
      .state      (memory[entry])
    );

    always_ff @(posedge word_clk) begin
      memory[entry] <= word_next;
    end
  end

  // Read side
  assign empty = read_in_reset || (read_gray == write_gray_sync);
  assign read_accept = read_enable && !empty;
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_data = memory[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Convert the synchronized write pointer for the fill level
  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
  assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
  assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];

  assign occupancy = read_in_reset ? 4'd0 : write_binary_sync - read_pointer;

`ifndef SYNTHESIS
  // Note that each side has been through a reset, since a gate-level run can clock it before
  logic write_reset_seen;
  logic read_reset_seen;
  initial write_reset_seen = 1'b0;
  initial read_reset_seen = 1'b0;
  always @(posedge write_clk) begin
    if (write_in_reset) write_reset_seen <= 1'b1;
  end
  always @(posedge read_clk) begin
    if (read_in_reset) read_reset_seen <= 1'b1;
  end

  // Check single-bit Gray steps into each synchronizer, except where the pointer was cleared with the other side held
  assert property (@(posedge write_clk) disable iff (!write_reset_seen)
                   $countones(write_gray ^ $past(write_gray)) <= 1 || $past(write_clear));
  assert property (@(posedge read_clk) disable iff (!read_reset_seen)
                   $countones(read_gray ^ $past(read_gray)) <= 1 || $past(read_clear));
`endif

endmodule
