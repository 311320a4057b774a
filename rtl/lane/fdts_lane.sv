// Lane partition

module fdts_lane #(
  parameter int FFE_TAPS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        dsk_valid,
  output logic [2:0]  dsk_track,
  output logic [7:0]  dsk_byte,
  output logic        dsk_sync,
  output logic        dsk_end,
  output logic        dsk_lost,

  input  logic        lane_clk,
  input  logic        rst_lane_n,
  input  logic [63:0] sample,
  input  logic        sample_valid,
  input  logic        sample_frame,
  output logic [31:0] error,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic        rst_n;
  logic        rst_lane_sync_n;

  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [23:0] cfg_wdata_q;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        eb_write_enable;
  logic [65:0] eb_write_data;
  logic        eb_full;
  logic        eb_write_in_reset;
  logic [65:0] eb_read_data;
  logic        eb_empty;
  logic [3:0]  eb_occupancy;
  logic        eb_read_in_reset;

  logic        word_take;
  logic        word_boundary;
  logic        word_taken;
  logic [7:0]  locked_tracks;
  logic        lock_loss;

  logic [23:0] sync_pattern;
  logic [7:0]  target_t1;
  logic [7:0]  disc_weight;
  logic [47:0] track_config;
  logic        field_write_request;
  logic [3:0]  field_write_track;
  logic [4:0]  field_write_index;
  logic [15:0] field_write_data;
  logic        field_write_done;
  logic        field_read_request;
  logic [2:0]  field_read_track;
  logic [4:0]  field_read_index;
  logic [31:0] field_read_data;
  logic        read_pending;

  logic        event_valid;
  logic        event_sync;
  logic        event_end;
  logic        event_lost;
  logic [2:0]  event_track;
  logic [7:0]  event_byte;

  logic        error_write;
  logic [31:0] error_word;
  logic [31:0] error_read_data;
  logic        error_empty;
  logic [3:0]  error_occupancy;
  logic        error_full;
  logic        error_write_in_reset;
  logic        error_read_in_reset;

  logic        unused_inputs;

  // Core reset, one stage from the top's pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // Lane clock reset
  fdts_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_pin_n (rst_lane_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_lane_sync_n)
  );

  // Boundary input registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= 10'd0;
      cfg_wdata_q <= 24'd0;
    end else begin
      cfg_req_q <= cfg_req;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[23:0];
    end
  end

  // Sample capture and elastic buffer
  fdts_capture u_capture (
    .clk          (lane_clk),
    .rst_n        (rst_lane_sync_n),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .full         (eb_full),
    .in_reset     (eb_write_in_reset),
    .write_enable (eb_write_enable),
    .write_data   (eb_write_data)
  );

  fdts_async_fifo #(.WIDTH(66)) u_eb (
    .write_clk      (lane_clk),
    .write_rst_n    (rst_lane_sync_n),
    .write_enable   (eb_write_enable),
    .write_data     (eb_write_data),
    .full           (eb_full),
    .write_in_reset (eb_write_in_reset),
    .read_clk       (clk_core),
    .read_rst_n     (rst_n),
    .read_enable    (word_take),
    .read_data      (eb_read_data),
    .empty          (eb_empty),
    .occupancy      (eb_occupancy),
    .read_in_reset  (eb_read_in_reset),
    .scan_en        (scan_en)
  );

  // Datapath
  fdts_datapath #(.FFE_TAPS(FFE_TAPS)) u_datapath (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .word_available      (!eb_empty),
    .word_sample         (eb_read_data[63:0]),
    .word_frame          (eb_read_data[64]),
    .word_lost           (eb_read_data[65]),
    .word_take           (word_take),
    .word_boundary       (word_boundary),
    .sync_pattern        (sync_pattern),
    .target_t1           (target_t1),
    .disc_weight         (disc_weight),
    .track_config        (track_config),
    .field_write_request (field_write_request),
    .field_write_track   (field_write_track),
    .field_write_index   (field_write_index),
    .field_write_data    (field_write_data),
    .field_write_done    (field_write_done),
    .field_read_request  (field_read_request),
    .field_read_track    (field_read_track),
    .field_read_index    (field_read_index),
    .field_read_data     (field_read_data),
    .dsk_valid           (event_valid),
    .dsk_sync            (event_sync),
    .dsk_end             (event_end),
    .dsk_lost            (event_lost),
    .dsk_track           (event_track),
    .dsk_byte            (event_byte),
    .error_write         (error_write),
    .error_word          (error_word),
    .word_taken          (word_taken),
    .locked_tracks       (locked_tracks),
    .lock_loss           (lock_loss)
  );

  // Lane registers
  fdts_lane_regs #(.FFE_TAPS(FFE_TAPS)) u_regs (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req_q),
    .cfg_write           (cfg_write_q),
    .cfg_addr            (cfg_addr_q),
    .cfg_wdata           (cfg_wdata_q),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .sync_pattern        (sync_pattern),
    .target_t1           (target_t1),
    .disc_weight         (disc_weight),
    .track_config        (track_config),
    .field_write_request (field_write_request),
    .field_write_track   (field_write_track),
    .field_write_index   (field_write_index),
    .field_write_data    (field_write_data),
    .field_write_done    (field_write_done),
    .field_read_request  (field_read_request),
    .field_read_track    (field_read_track),
    .field_read_index    (field_read_index),
    .field_read_data     (field_read_data),
    .read_pending        (read_pending),
    .word_boundary       (word_boundary),
    .word_take           (word_take),
    .word_lost           (eb_read_data[65]),
    .word_taken          (word_taken),
    .occupancy           (eb_occupancy),
    .buffer_in_reset     (eb_read_in_reset),
    .locked_tracks       (locked_tracks),
    .lock_loss           (lock_loss)
  );

  // Boundary output registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      dsk_valid <= 1'b0;
      dsk_track <= 3'd0;
      dsk_byte <= 8'd0;
      dsk_sync <= 1'b0;
      dsk_end <= 1'b0;
      dsk_lost <= 1'b0;
    end else begin
      cfg_ack <= access_done;
      dsk_valid <= event_valid;
      dsk_track <= event_track;
      dsk_byte <= event_byte;
      dsk_sync <= event_sync;
      dsk_end <= event_end;
      dsk_lost <= event_lost;
    end
  end

  // Read data out. Access data is zero outside an access, so the gate opens
  // for a request, a pending field read and the cycle after an answer.
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] cfg_rdata_next;

  assign rdata_load = !rst_n || cfg_req_q || read_pending || cfg_ack;
  assign cfg_rdata_next = rst_n ? access_rdata : 32'd0;

  fdts_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  fdts_gate_check #(.WIDTH(32)) u_rdata_check (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .enable     (rdata_load),
    .next_state (cfg_rdata_next),
    .state      (cfg_rdata)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= cfg_rdata_next;
  end

  // Error return, one word per lane clock cycle
  fdts_async_fifo #(.WIDTH(32)) u_error_fifo (
    .write_clk      (clk_core),
    .write_rst_n    (rst_n),
    .write_enable   (error_write),
    .write_data     (error_word),
    .full           (error_full),
    .write_in_reset (error_write_in_reset),
    .read_clk       (lane_clk),
    .read_rst_n     (rst_lane_sync_n),
    .read_enable    (!error_empty),
    .read_data      (error_read_data),
    .empty          (error_empty),
    .occupancy      (error_occupancy),
    .read_in_reset  (error_read_in_reset),
    .scan_en        (scan_en)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_lane_sync_n || error_empty) begin
      error <= 32'd0;
    end else begin
      error <= error_read_data;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 5'd0;

  assign unused_inputs = ^{scan_in, cfg_wdata[31:24], error_occupancy, error_full,
                           error_write_in_reset, error_read_in_reset};

endmodule
