// Register access to track fields

module fdts_field_access #(
  parameter int TAPS = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Write request, held until done
  input  logic                        write_request,
  input  logic [3:0]                  write_track,
  input  logic [4:0]                  write_index,
  output logic                        write_done,

  // Samples in stages 0 to 6 and in stage 7
  input  logic [6:0]                  stage_valid,
  input  logic [6:0][2:0]             stage_track,
  input  logic                        stage7_valid,
  input  logic [2:0]                  stage7_track,

  // Field write into the stage 7 write-back, or alone into the entry that
  // stage 7 selects
  input  logic [2:0]                  write_select,
  output logic [2:0]                  target_track,
  output logic [2:0]                  next_track,
  output logic                        apply,

  // Read port
  input  logic                        read_request,
  input  logic [2:0]                  read_track,
  input  logic [4:0]                  read_index,
  input  logic [7:0][TAPS-1:0][15:0]  coeffs,
  input  logic [7:0][2:0][13:0]       feedback,
  input  logic [7:0]                  last_decision,
  input  logic [7:0][1:0]             mode,
  output logic [31:0]                 read_data
);

  logic       served;
  logic       held;
  logic [2:0] broadcast_track;
  logic       broadcast;
  logic       field_exists;
  logic       active;
  logic       in_flight;
  logic       finish;

  assign broadcast = write_track[3];
  assign target_track = broadcast ? broadcast_track : write_track[2:0];
  assign field_exists = 32'(write_index) < TAPS || (write_index >= 5'd16 && write_index <= 5'd18);
  assign active = write_request && held && !served;

  // Count the sample that stage 0 reads in this cycle as in flight
  always_comb begin
    in_flight = 1'b0;
    for (int stage = 0; stage < 7; stage++) begin
      if (stage_valid[stage] && stage_track[stage] == target_track) begin
        in_flight = 1'b1;
      end
    end
  end

  // Apply with the track's own write-back, or alone while no sample of the
  // track is in the pipeline and stage 7 is empty. The stage 7 select is a
  // register loaded from next_track. The write therefore starts one cycle
  // after the request rises, when the select already holds its track, and
  // the equality below then holds whenever stage 7 is empty.
  assign apply = active && field_exists
              && (stage7_valid ? stage7_track == target_track
                               : !in_flight && write_select == target_track);
  assign finish = active && (!field_exists || (apply && (!broadcast || broadcast_track == 3'd7)));
  assign next_track = (broadcast && apply && !finish) ? broadcast_track + 3'd1 : target_track;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      held <= 1'b0;
      broadcast_track <= '0;
      write_done <= 1'b0;
    end else begin
      held <= write_request;
      write_done <= finish;

      if (!write_request) begin
        served <= 1'b0;
      end else if (finish) begin
        served <= 1'b1;
      end

      if (!active || finish) begin
        broadcast_track <= '0;
      end else if (apply) begin
        broadcast_track <= broadcast_track + 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Note that a reset has reached this block, since a gate-level run can clock it before
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The stage 7 select never holds back a write alone
  select_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    active && field_exists && !stage7_valid && !in_flight |-> write_select == target_track);
`endif

  // Read the stored value, sign-extended
  localparam int TAP_BITS = $clog2(TAPS);

  logic [TAPS-1:0][15:0] track_coeffs;
  logic [2:0][13:0]      track_feedback;
  logic [1:0]            track_mode;
  logic [TAP_BITS-1:0]   read_tap;

  assign track_coeffs = coeffs[read_track];
  assign track_feedback = feedback[read_track];
  assign track_mode = mode[read_track];
  assign read_tap = read_index[TAP_BITS-1:0];

  // Load the read data only for a read. Otherwise it would follow the
  // adapting coefficients of the last track addressed on every sample. The
  // lane registers forward reads of coefficients, feedback taps and the
  // status alone, so every other index is a feedback tap.
  logic        read_load;
  logic        read_clk;
  logic [31:0] read_data_next;

  assign read_load = !rst_n || read_request;

  always_comb begin
    if (!rst_n) begin
      read_data_next = '0;
    end else if (!read_request) begin
      read_data_next = read_data;
    end else if (32'(read_index) < TAPS) begin
      read_data_next = 32'($signed(track_coeffs[read_tap]));
    end else if (read_index == 5'd21) begin
      read_data_next = {23'd0, last_decision[read_track], 6'd0, track_mode};
    end else begin
      read_data_next = 32'($signed(track_feedback[read_index[1:0]]));
    end
  end

  fdts_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fdts_gate_check #(.WIDTH(32)) u_read_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_load),
    .next_state (read_data_next),
    .state      (read_data)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_data_next;
  end

endmodule
