// Lane datapath

module fdts_datapath #(
  parameter int FFE_TAPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Elastic buffer head
  input  logic        word_available,
  input  logic [63:0] word_sample,
  input  logic        word_frame,
  input  logic        word_lost,
  output logic        word_take,
  output logic        word_boundary,

  // Lane configuration
  input  logic [23:0] sync_pattern,
  input  logic [7:0]  target_t1,
  input  logic [7:0]  disc_weight,
  input  logic [47:0] track_config,

  // Track field access
  input  logic        field_write_request,
  input  logic [3:0]  field_write_track,
  input  logic [4:0]  field_write_index,
  input  logic [15:0] field_write_data,
  output logic        field_write_done,
  input  logic        field_read_request,
  input  logic [2:0]  field_read_track,
  input  logic [4:0]  field_read_index,
  output logic [31:0] field_read_data,

  // Deskew events
  output logic        dsk_valid,
  output logic        dsk_sync,
  output logic        dsk_end,
  output logic        dsk_lost,
  output logic [2:0]  dsk_track,
  output logic [7:0]  dsk_byte,

  // Error word
  output logic        error_write,
  output logic [31:0] error_word,

  // Statistics
  output logic        word_taken,
  output logic [7:0]  locked_tracks,
  output logic        lock_loss
);

  localparam int TAPS = FFE_TAPS;
  localparam logic [1:0] LOCKED = 2'd2;

  // State file
  logic [7:0][TAPS-1:0][7:0]  state_delay;
  logic [7:0][TAPS-1:0][15:0] state_coeffs;
  logic [7:0][2:0][13:0]      state_feedback;
  logic [7:0][3:0]            state_history;
  logic [7:0][12:0]           state_u_last;
  logic [7:0][13:0]           state_v_last;
  logic [7:0][17:0]           state_timing_acc;
  logic [7:0][17:0]           state_gain_acc;
  logic [7:0][17:0]           state_offset_acc;
  logic [7:0][22:0]           state_sync_shift;
  logic [7:0][1:0]            state_mode;
  logic [7:0][1:0]            state_phase;
  logic [7:0]                 state_have_word;
  logic [7:0][5:0]            state_byte_bits;
  logic [7:0][1:0]            state_pairs;
  logic [7:0]                 state_first;

  // Frame control
  logic        frame_active;
  logic [2:0]  slot;
  logic [63:0] word;
  logic        frame_bit;
  logic        lost_bit;
  logic [2:0]  frame_index;
  logic [2:0]  words_taken;

  // Take a word on a slot boundary, so frames run back to back
  assign word_boundary = !frame_active || slot == 3'd7;
  assign word_take = word_available && word_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      slot <= '0;
      word_taken <= 1'b0;
    end else begin
      word_taken <= word_take;
      if (word_take) begin
        frame_active <= 1'b1;
        slot <= '0;
      end else if (frame_active) begin
        slot <= slot + 3'd1;
        frame_active <= slot != 3'd7;
      end
    end
  end

  // Word and its frame fields. The buffer's empty flag comes late, so the
  // gate opens on every slot boundary and the take selects the load.
  logic        word_load;
  logic        word_clk;
  logic [63:0] word_next;
  logic        frame_bit_next;
  logic        lost_bit_next;
  logic [2:0]  frame_index_next;
  logic [2:0]  words_taken_next;

  assign word_load = !rst_n || word_boundary;

  always_comb begin
    word_next = word;
    frame_bit_next = frame_bit;
    lost_bit_next = lost_bit;
    frame_index_next = frame_index;
    words_taken_next = words_taken;
    if (word_take) begin
      word_next = word_sample;
    end
    if (!rst_n) begin
      frame_bit_next = 1'b0;
      lost_bit_next = 1'b0;
      frame_index_next = '0;
      words_taken_next = '0;
    end else if (word_take) begin
      frame_bit_next = word_frame;
      lost_bit_next = word_lost;
      frame_index_next = words_taken;
      words_taken_next = words_taken + 3'd1;
    end
  end

  fdts_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  fdts_gate_check #(.WIDTH(72)) u_word_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (word_load),
    .next_state ({word_next, frame_bit_next, lost_bit_next, frame_index_next, words_taken_next}),
    .state      ({word, frame_bit, lost_bit, frame_index, words_taken})
  );

  always_ff @(posedge word_clk) begin
    word <= word_next;
    frame_bit <= frame_bit_next;
    lost_bit <= lost_bit_next;
    frame_index <= frame_index_next;
    words_taken <= words_taken_next;
  end

  // Sample control down the pipeline, index = stage
  logic [7:0]      pipe_valid;
  logic [7:0][2:0] pipe_track;
  logic [6:0]      pipe_frame;
  logic [7:0]      pipe_lost;
  logic [7:0]      pipe_send;

  assign pipe_valid[0] = frame_active;
  assign pipe_track[0] = slot;
  assign pipe_frame[0] = frame_bit;
  assign pipe_lost[0] = lost_bit;
  assign pipe_send[0] = slot == frame_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid[7:1] <= '0;
      pipe_track[7:1] <= '0;
      pipe_frame[6:1] <= '0;
      pipe_lost[7:1] <= '0;
      pipe_send[7:1] <= '0;
    end else begin
      pipe_valid[7:1] <= pipe_valid[6:0];
      pipe_track[7:1] <= pipe_track[6:0];
      pipe_frame[6:1] <= pipe_frame[5:0];
      pipe_lost[7:1] <= pipe_lost[6:0];
      pipe_send[7:1] <= pipe_send[6:0];
    end
  end

  // Stage 0: select the byte and read the delay line and forward taps
  logic [7:0]                 sample;
  logic [TAPS-1:0][7:0]       stage1_samples;
  logic [TAPS-1:0][9:0]       stage1_coeffs;

  assign sample = word[8 * slot +: 8];

  always_ff @(posedge clk) begin
    stage1_samples[0] <= sample;
    for (int tap = 1; tap < TAPS; tap++) begin
      stage1_samples[tap] <= state_delay[slot][tap - 1];
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      stage1_coeffs[tap] <= state_coeffs[slot][tap][15:6];
    end
  end

  // Carry x(k) to the write-back
  logic [7:2][7:0] pipe_sample;

  always_ff @(posedge clk) begin
    pipe_sample[2] <= stage1_samples[0];
    pipe_sample[7:3] <= pipe_sample[6:2];
  end

  // Stages 1 and 2: equalizer
  logic [11:0] y;

  fdts_ffe #(
    .TAPS (TAPS)
  ) u_ffe (
    .clk     (clk),
    .samples (stage1_samples),
    .coeffs  (stage1_coeffs),
    .y       (y)
  );

  // Stages 2 to 5: feedback filter and decision. The history bits fan out
  // widely, so they are read a stage early.
  logic [2:0] history2;

  always_ff @(posedge clk) begin
    history2 <= state_history[pipe_track[1]][2:0];
  end

  logic [2:0][9:0] feedback_taps;
  logic            decision;
  logic [14:0]     error;
  logic [12:0]     u;
  logic [13:0]     v;

  for (genvar tap = 0; tap < 3; tap++) begin : g_feedback_read
    assign feedback_taps[tap] = state_feedback[pipe_track[2]][tap][13:4];
  end

  fdts_detector u_detector (
    .clk         (clk),
    .y           (y),
    .feedback    (feedback_taps),
    .history     (history2),
    .u_last      (state_u_last[pipe_track[2]]),
    .target_t1   (target_t1),
    .disc_weight (disc_weight),
    .decision    (decision),
    .error       (error),
    .u           (u),
    .v           (v)
  );

  // Stage 6: loop errors, code bit, decoder step and LMS steps
  logic        previous_decision;
  logic        send7;
  logic [17:0] timing_acc_next;
  logic [17:0] gain_acc_next;
  logic [17:0] offset_acc_next;

  logic [3:0]  history6;

  always_ff @(posedge clk) begin
    history6 <= state_history[pipe_track[5]];
  end

  // Decode the stage-6 track a cycle early into two one-hot selects, one for
  // the decoder state and track configuration and one for the delay line,
  // which keeps the select trees short on the stage-6 paths. The delay line
  // copy is active low so that synthesis cannot merge the two registers.
  logic [7:0] decode_select;
  logic [7:0] delay_select_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_select <= 8'd1;
      delay_select_n <= ~8'd1;
    end else begin
      decode_select <= 8'd1 << pipe_track[5];
      delay_select_n <= ~(8'd1 << pipe_track[5]);
    end
  end

  // Read the stage-6 fields
  logic [5:0]           config6;
  logic [22:0]          sync_shift6;
  logic [1:0]           mode6;
  logic [1:0]           phase6;
  logic                 have_word6;
  logic [5:0]           byte_bits6;
  logic [1:0]           pairs6;
  logic                 first6;
  logic [TAPS-1:0][7:0] delay6;

  always_comb begin
    config6 = '0;
    sync_shift6 = '0;
    mode6 = '0;
    phase6 = '0;
    have_word6 = 1'b0;
    byte_bits6 = '0;
    pairs6 = '0;
    first6 = 1'b0;
    delay6 = '1;
    for (int entry = 0; entry < 8; entry++) begin
      config6 |= track_config[6 * entry +: 6] & {6{decode_select[entry]}};
      sync_shift6 |= state_sync_shift[entry] & {23{decode_select[entry]}};
      mode6 |= state_mode[entry] & {2{decode_select[entry]}};
      phase6 |= state_phase[entry] & {2{decode_select[entry]}};
      have_word6 |= state_have_word[entry] & decode_select[entry];
      byte_bits6 |= state_byte_bits[entry] & {6{decode_select[entry]}};
      pairs6 |= state_pairs[entry] & {2{decode_select[entry]}};
      first6 |= state_first[entry] & decode_select[entry];
      delay6 &= state_delay[entry] | {(8 * TAPS){delay_select_n[entry]}};
    end
  end

  assign previous_decision = history6[0];
  assign send7 = pipe_valid[7] && pipe_send[7];

  fdts_loop_error u_loop_error (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .decision          (decision),
    .previous_decision (previous_decision),
    .v_last            (state_v_last[pipe_track[5]]),
    .v                 (v),
    .error             (error),
    .timing_acc        (state_timing_acc[pipe_track[5]]),
    .gain_acc          (state_gain_acc[pipe_track[5]]),
    .offset_acc        (state_offset_acc[pipe_track[5]]),
    .send              (send7),
    .track             (pipe_track[7]),
    .timing_next       (timing_acc_next),
    .gain_next         (gain_acc_next),
    .offset_next       (offset_acc_next),
    .error_write       (error_write),
    .error_word        (error_word)
  );

  logic [22:0] sync_shift_next;
  logic [1:0]  mode_next;
  logic [1:0]  phase_next;
  logic        have_word_next;
  logic [5:0]  byte_bits_next;
  logic [1:0]  pairs_next;
  logic        first_next;
  logic        event_valid;
  logic        event_sync;
  logic        event_end;
  logic [7:0]  event_byte;

  fdts_sync_decode u_sync_decode (
    .code_bit        (decision ^ previous_decision),
    .frame           (pipe_frame[6]),
    .lost            (pipe_lost[6]),
    .sync_pattern    (sync_pattern),
    .sync_shift      (sync_shift6),
    .mode            (mode6),
    .phase           (phase6),
    .have_word       (have_word6),
    .byte_bits       (byte_bits6),
    .pairs           (pairs6),
    .first           (first6),
    .sync_shift_next (sync_shift_next),
    .mode_next       (mode_next),
    .phase_next      (phase_next),
    .have_word_next  (have_word_next),
    .byte_bits_next  (byte_bits_next),
    .pairs_next      (pairs_next),
    .first_next      (first_next),
    .event_valid     (event_valid),
    .event_sync      (event_sync),
    .event_end       (event_end),
    .event_byte      (event_byte)
  );

  logic        decision7;
  logic [12:0] u7;
  logic [13:0] v7;
  logic [22:0] sync_shift7;
  logic [1:0]  mode7;
  logic [1:0]  phase7;
  logic        have_word7;
  logic [5:0]  byte_bits7;
  logic [1:0]  pairs7;
  logic        first7;
  logic        event_valid7;
  logic        event_sync7;
  logic        event_end7;
  logic [7:0]  event_byte7;

  always_ff @(posedge clk) begin
    decision7 <= decision;
    u7 <= u;
    v7 <= v;
    sync_shift7 <= sync_shift_next;
    mode7 <= mode_next;
    phase7 <= phase_next;
    have_word7 <= have_word_next;
    byte_bits7 <= byte_bits_next;
    pairs7 <= pairs_next;
    first7 <= first_next;
    event_sync7 <= event_sync;
    event_end7 <= event_end;
    event_byte7 <= event_byte;
  end

  // Flag a locked track that loses its frame before the end-of-data mark
  always_ff @(posedge clk) begin
    lock_loss <= pipe_valid[6] && mode6 == LOCKED && (pipe_lost[6] || !pipe_frame[6]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid7 <= 1'b0;
    end else begin
      event_valid7 <= pipe_valid[6] && event_valid;
    end
  end

  // Register writes wait for a safe write-back
  logic [2:0] field_track;
  logic [2:0] field_next_track;
  logic [2:0] write_track;
  logic [7:0] write_select;
  logic       field_apply;
  logic [7:0] last_decisions;

  for (genvar track = 0; track < 8; track++) begin : g_last_decision
    assign last_decisions[track] = state_history[track][0];
  end

  fdts_field_access #(
    .TAPS (TAPS)
  ) u_field_access (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (field_write_request),
    .write_track   (field_write_track),
    .write_index   (field_write_index),
    .write_done    (field_write_done),
    .stage_valid   (pipe_valid[6:0]),
    .stage_track   (pipe_track[6:0]),
    .stage7_valid  (pipe_valid[7]),
    .stage7_track  (pipe_track[7]),
    .write_select  (write_track),
    .target_track  (field_track),
    .next_track    (field_next_track),
    .apply         (field_apply),
    .read_request  (field_read_request),
    .read_track    (field_read_track),
    .read_index    (field_read_index),
    .coeffs        (state_coeffs),
    .feedback      (state_feedback),
    .last_decision (last_decisions),
    .mode          (state_mode),
    .read_data     (field_read_data)
  );

  // Select the coefficients for stage 7 a cycle ahead: the next sample's
  // track, or the register write's target when stage 7 will be empty. A
  // one-hot copy drives the read multiplexer.
  logic [2:0] write_track_next;

  assign write_track_next = pipe_valid[6] ? pipe_track[6] : field_next_track;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_track <= '0;
      write_select <= '0;
    end else begin
      write_track <= write_track_next;
      write_select <= 8'b1 << write_track_next;
    end
  end

  // Stage 7: adapt and write back. Coefficients, delay line and history are
  // read again here rather than carried, since an entry does not change
  // while its sample is in flight. With stage 7 empty the coefficient path
  // writes a register field alone.
  logic                 valid7;
  logic [2:0]           track7;
  logic [2:0]           history7;
  logic [TAPS-1:0][15:0] coeffs7;
  logic [2:0][13:0]     feedback7;
  logic [TAPS-1:0][15:0] coeffs_adapted;
  logic [2:0][13:0]     feedback_adapted;
  logic [TAPS-1:0][15:0] coeffs_in;
  logic [2:0][13:0]     feedback_in;
  logic [TAPS-1:0][7:0] delay_in;

  assign valid7 = pipe_valid[7];
  assign track7 = pipe_track[7];
  assign history7 = state_history[track7][2:0];

  always_comb begin
    coeffs7 = '0;
    feedback7 = '0;
    for (int entry = 0; entry < 8; entry++) begin
      coeffs7 |= state_coeffs[entry] & {(16 * TAPS){write_select[entry]}};
      feedback7 |= state_feedback[entry] & {42{write_select[entry]}};
    end
  end

  fdts_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk            (clk),
    .adapt          (pipe_valid[6] && config6[5]),
    .error_negative (error[14]),
    .mu             (config6[2:0]),
    .dstep          (config6[4:3]),
    .delay          (delay6),
    .history        (history6[3:1]),
    .coeffs         (coeffs7),
    .feedback       (feedback7),
    .coeffs_next    (coeffs_adapted),
    .feedback_next  (feedback_adapted)
  );

  // Let a register write replace its field, so that the field's update is lost
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      coeffs_in[tap] = (field_apply && 32'(field_write_index) == tap)
                     ? field_write_data
                     : coeffs_adapted[tap];
    end
    for (int tap = 0; tap < 3; tap++) begin
      feedback_in[tap] = (field_apply && 32'(field_write_index) == 16 + tap)
                       ? field_write_data[13:0]
                       : feedback_adapted[tap];
    end
  end

  assign delay_in = {state_delay[track7][TAPS-2:0], pipe_sample[7]};

  fdts_state_file #(
    .TAPS (TAPS)
  ) u_state_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_write  (valid7),
    .sample_track  (track7),
    .coeff_write   (valid7 || field_apply),
    .coeff_track   (write_track),
    .delay_in      (delay_in),
    .coeffs_in     (coeffs_in),
    .feedback_in   (feedback_in),
    .history_in    ({history7[2:0], decision7}),
    .u_last_in     (u7),
    .v_last_in     (v7),
    .timing_acc_in (timing_acc_next),
    .gain_acc_in   (gain_acc_next),
    .offset_acc_in (offset_acc_next),
    .sync_shift_in (sync_shift7),
    .mode_in       (mode7),
    .phase_in      (phase7),
    .have_word_in  (have_word7),
    .byte_bits_in  (byte_bits7),
    .pairs_in      (pairs7),
    .first_in      (first7),
    .delay         (state_delay),
    .coeffs        (state_coeffs),
    .feedback      (state_feedback),
    .history       (state_history),
    .u_last        (state_u_last),
    .v_last        (state_v_last),
    .timing_acc    (state_timing_acc),
    .gain_acc      (state_gain_acc),
    .offset_acc    (state_offset_acc),
    .sync_shift    (state_sync_shift),
    .mode          (state_mode),
    .phase         (state_phase),
    .have_word     (state_have_word),
    .byte_bits     (state_byte_bits),
    .pairs         (state_pairs),
    .first         (state_first)
  );

  // Deskew event out. The lost pulse goes with the frame's first slot, so
  // that every event before it comes from samples of earlier words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_valid <= 1'b0;
      dsk_sync <= 1'b0;
      dsk_end <= 1'b0;
      dsk_lost <= 1'b0;
      dsk_track <= '0;
      dsk_byte <= '0;
    end else begin
      dsk_valid <= valid7 && event_valid7;
      dsk_sync <= valid7 && event_valid7 && event_sync7;
      dsk_end <= valid7 && event_valid7 && event_end7;
      dsk_lost <= valid7 && track7 == 3'd0 && pipe_lost[7];
      dsk_track <= track7;
      dsk_byte <= (valid7 && event_valid7) ? event_byte7 : '0;
    end
  end

  for (genvar track = 0; track < 8; track++) begin : g_locked
    assign locked_tracks[track] = state_mode[track] == LOCKED;
  end

  // Invariants
`ifndef SYNTHESIS

  // Note that a reset has reached the datapath
  // A gate-level run starts every register at random, the reset synchronizer's too, so
  // the first edges can come before any reset. The invariants hold from the first reset.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // A track is in at most one stage, so an entry is never read in the cycle
  // it is written and the later stages may read it again
  for (genvar stage = 1; stage < 8; stage++) begin : g_single_track
    single_track: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(pipe_valid[0] && pipe_valid[stage] && pipe_track[stage] == pipe_track[0]));
  end

  // Slots of a frame follow each other
  slot_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pipe_valid[0] && slot != 3'd0 |-> pipe_valid[1] && pipe_track[1] == slot - 3'd1);

  // A field written alone has no sample of its track in flight
  alone_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    field_apply && !valid7 |-> !(|(pipe_valid[6:0] & {
      pipe_track[6] == field_track, pipe_track[5] == field_track,
      pipe_track[4] == field_track, pipe_track[3] == field_track,
      pipe_track[2] == field_track, pipe_track[1] == field_track,
      pipe_track[0] == field_track})));

  // Stage 7 reads the coefficients of its own sample
  stage7_select: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    valid7 |-> write_track == track7);

  // The stage-6 selects follow the stage-6 track
  stage6_select: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decode_select == 8'd1 << pipe_track[6] && delay_select_n == ~decode_select);

  // A field written with a sample belongs to that sample's track
  sample_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    field_apply && valid7 |-> field_track == track7);

`endif

endmodule
