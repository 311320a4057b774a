// Read side decisions

module fdts_read_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] track_enable,
  input  logic [5:0]  ring_high,

  input  logic        a_open,
  input  logic        a_window_running,
  input  logic [31:0] a_joined,
  input  logic [31:0] a_absent,
  input  logic [31:0] a_ended,
  input  logic [8:0]  a_avail [32],
  input  logic [4:0]  a_start [32],
  input  logic [31:0] present,
  input  logic [6:0]  unread [32],
  input  logic [3:0]  lane_changed,

  output logic        frame_complete,
  output logic        frame_complete_next,
  output logic        frame_start,
  output logic [31:0] drop_waiting,
  output logic        retire,
  output logic [31:0] retire_ready,
  output logic [31:0] absent_set,

  input  logic        credit_return,
  input  logic        group_read,
  output logic        issue_valid,
  output logic [4:0]  issue_track,
  output logic        issue_read,
  output logic [4:0]  issue_word,
  output logic [3:0]  issue_bytes,
  output logic        issue_last,

  output logic        headroom_valid,
  output logic [5:0]  headroom
);

  typedef enum logic [1:0] {
    DECIDE,
    ISSUE,
    DRAIN,
    SETTLE
  } state_t;

  // Cover the chain latency and the credit return
  localparam logic [3:0] SKID_DEPTH = 4'd8;

  state_t      state;
  logic [4:0]  group;
  logic [4:0]  beat;
  logic [1:0]  settle_count;
  logic [3:0]  outstanding;
  logic        credit_available;
  logic        complete_now;
  logic        start_now;
  logic        drop_now;
  logic        issue_now;

  // Track status, one cycle behind the frame state
  logic        status_open;
  logic [31:0] status_ready;
  logic [31:0] status_done;
  logic [31:0] status_zero_absent;
  logic [31:0] status_high;

  // Status over all tracks, two cycles behind the frame state
  logic        open;
  logic [31:0] ready;
  logic [31:0] done;
  logic [31:0] waiting;
  logic [31:0] zero_absent;
  logic        all_done;
  logic        none_waiting;
  logic        ring_full;

  logic [31:0] group_ready;
  logic [3:0]  group_bytes [32];

  // Judge every track against word group g of frame A
  // status_high follows RING_HIGH as well as the counts, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_open <= 1'b0;
      status_high <= '0;
    end else begin
      status_open <= a_open;
      for (int t = 0; t < 32; t++) begin
        status_high[t] <= unread[t] >= {1'b0, ring_high};
      end
    end
  end

  // Delay the frame state's change flags along the status and headroom stages
  // Set out of reset, so that the stages recompute their reset values.
  logic [3:0] status_loaded;
  logic [3:0] masked_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_loaded <= '1;
      masked_loaded <= '1;
    end else begin
      status_loaded <= lane_changed;
      masked_loaded <= status_loaded;
    end
  end

  // Judge a lane's tracks only after its frame state may have changed
  logic [23:0] status_next [4];

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      status_next[t/8][t%8]      = track_enable[t] & a_joined[t] & ~a_absent[t]
                                 & (a_avail[t] >= 9'd8 | (a_ended[t] & a_avail[t] != 9'd0));
      status_next[t/8][8 + t%8]  = ~a_open | ~track_enable[t] | a_absent[t]
                                 | (~a_joined[t] & ~a_window_running)
                                 | (a_joined[t] & a_ended[t] & a_avail[t] == 9'd0);
      status_next[t/8][16 + t%8] = ~track_enable[t] | a_absent[t] | ~a_joined[t];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    logic        status_clk;
    logic [23:0] status_state;

    fdts_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (lane_changed[lane]),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        status_state <= '0;
      end else begin
        status_state <= status_next[lane];
      end
    end

    assign status_ready[lane*8 +: 8]       = status_state[7:0];
    assign status_done[lane*8 +: 8]        = status_state[15:8];
    assign status_zero_absent[lane*8 +: 8] = status_state[23:16];

    fdts_gate_check #(
      .WIDTH (24)
    ) u_status_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (lane_changed[lane]),
      .next_state (status_next[lane]),
      .state      (status_state)
    );
  end

  // Reduce the status over the 32 tracks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open         <= 1'b0;
      all_done     <= 1'b0;
      none_waiting <= 1'b0;
      ring_full    <= 1'b0;
    end else begin
      open         <= status_open;
      all_done     <= &status_done;
      none_waiting <= (status_ready | status_done) == 32'hFFFF_FFFF;
      ring_full    <= |status_high;
    end
  end

  // Copy a lane's status one cycle behind its judgement
  for (genvar lane = 0; lane < 4; lane++) begin : g_reduce
    logic        reduce_clk;
    logic        reduce_load;
    logic [31:0] reduce_next;
    logic [31:0] reduce_state;

    assign reduce_load = !rst_n || status_loaded[lane];
    assign reduce_next = {status_ready[lane*8 +: 8], status_done[lane*8 +: 8],
                          ~status_ready[lane*8 +: 8] & ~status_done[lane*8 +: 8], status_zero_absent[lane*8 +: 8]};

    fdts_clock_gate u_reduce_gate (
      .clk         (clk),
      .enable      (reduce_load),
      .test_enable (scan_en),
      .gated_clk   (reduce_clk)
    );

    always_ff @(posedge reduce_clk) begin
      if (!rst_n) begin
        reduce_state <= '0;
      end else begin
        reduce_state <= reduce_next;
      end
    end

    assign {ready[lane*8 +: 8], done[lane*8 +: 8], waiting[lane*8 +: 8], zero_absent[lane*8 +: 8]} = reduce_state;

    fdts_gate_check #(
      .WIDTH (32)
    ) u_reduce_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (reduce_load),
      .next_state (reduce_next),
      .state      (reduce_state)
    );
  end

  // Act on the status only, so a frame opened in the last cycles is not seen as complete
  assign complete_now = state == DECIDE && open && all_done;

  // The frame state takes its slot decisions a cycle ahead from this
  assign frame_complete_next = complete_now;
  assign start_now    = state == DECIDE && open && !all_done && none_waiting;
  assign drop_now     = state == DECIDE && open && !all_done && !none_waiting && ring_full;

  // Decide, send a group of 32 beats, wait for its reads, then free its words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= DECIDE;
      group        <= '0;
      beat         <= '0;
      settle_count <= '0;
    end else begin
      case (state)
        DECIDE: begin
          settle_count <= '0;
          if (complete_now) begin
            group <= '0;
            state <= SETTLE;
          end else if (start_now) begin
            beat  <= '0;
            state <= ISSUE;
          end else if (drop_now) begin
            state <= SETTLE;
          end
        end
        ISSUE: begin
          if (credit_available) begin
            beat <= beat + 5'd1;
            if (beat == 5'd31) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          settle_count <= '0;
          if (group_read) begin
            group <= group + 5'd1;
            state <= SETTLE;
          end
        end
        default: begin
          // Wait for the command to reach the frame state and come back through both status stages
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= DECIDE;
          end
        end
      endcase
    end
  end

  // Take the group's tracks and byte counts as it starts, and clear the tracks once it retires
  // The frame state counts a track's words of frame A as unread while the track
  // is in the group, so the mask must not outlive the group's SRAM reads.
  logic        group_clk;
  logic        group_load;
  logic [31:0] group_ready_next;
  logic [3:0]  group_bytes_next [32];

  assign group_load = !rst_n || start_now || retire;

  always_comb begin
    group_ready_next = group_ready;
    group_bytes_next = group_bytes;
    if (start_now) begin
      group_ready_next = ready;
      for (int t = 0; t < 32; t++) begin
        group_bytes_next[t] = a_avail[t] >= 9'd8 ? 4'd8 : a_avail[t][3:0];
      end
    end else if (retire) begin
      group_ready_next = '0;
    end
  end

  fdts_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      group_ready <= '0;
      for (int t = 0; t < 32; t++) begin
        group_bytes[t] <= '0;
      end
    end else begin
      group_ready <= group_ready_next;
      group_bytes <= group_bytes_next;
    end
  end

  // Flatten the byte counts for the check
  logic [127:0] group_bytes_packed;
  logic [127:0] group_bytes_next_packed;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      group_bytes_packed[4*t +: 4]      = group_bytes[t];
      group_bytes_next_packed[4*t +: 4] = group_bytes_next[t];
    end
  end

  fdts_gate_check #(
    .WIDTH (160)
  ) u_group_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (group_load),
    .next_state ({group_ready_next, group_bytes_next_packed}),
    .state      ({group_ready, group_bytes_packed})
  );

  // Register the commands to the frame state, SETTLE covers the extra cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_complete <= 1'b0;
      frame_start    <= 1'b0;
      retire         <= 1'b0;
    end else begin
      frame_complete <= complete_now;
      frame_start    <= start_now;
      retire         <= state == DRAIN && group_read;
    end
  end

  // Pulse the drop and absent masks for one cycle
  // The gate also opens in the cycle after each decision to clear the masks.
  // That cycle shows as frame_start after a start and as the first SETTLE
  // cycle after a drop.
  logic        mask_clk;
  logic        mask_load;
  logic [31:0] drop_waiting_next;
  logic [31:0] absent_set_next;

  assign mask_load         = !rst_n || start_now || drop_now || frame_start || (state == SETTLE && settle_count == 2'd0);
  assign drop_waiting_next = drop_now ? waiting : 32'd0;
  assign absent_set_next   = start_now ? (done & zero_absent) : 32'd0;

  fdts_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      drop_waiting <= '0;
      absent_set   <= '0;
    end else begin
      drop_waiting <= drop_waiting_next;
      absent_set   <= absent_set_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (64)
  ) u_mask_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (mask_load),
    .next_state ({drop_waiting_next, absent_set_next}),
    .state      ({drop_waiting, absent_set})
  );

  assign retire_ready = group_ready;

  // Count beats between issue and transfer against the skid buffer's depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(issue_now) - 4'(credit_return);
    end
  end

  assign credit_available = outstanding < SKID_DEPTH;
  assign issue_now        = state == ISSUE && credit_available;

  // Issue one beat per credit, tracks in order, from a register at the west end of the chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
  end

  // Hold the beat's fields between issues, the chain reads them only with issue_valid
  logic        issue_clk;
  logic        issue_load;
  logic [15:0] issue_next;

  assign issue_load = !rst_n || issue_now;
  assign issue_next = issue_now ? {beat, group_ready[beat], a_start[beat] + group, group_bytes[beat], beat == 5'd31}
                                : {issue_track, issue_read, issue_word, issue_bytes, issue_last};

  fdts_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_track <= '0;
      issue_read  <= 1'b0;
      issue_word  <= '0;
      issue_bytes <= '0;
      issue_last  <= 1'b0;
    end else begin
      {issue_track, issue_read, issue_word, issue_bytes, issue_last} <= issue_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (16)
  ) u_issue_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (issue_load),
    .next_state (issue_next),
    .state      ({issue_track, issue_read, issue_word, issue_bytes, issue_last})
  );

  // Lowest free space of a present track's ring, from the highest unread count in a tree over three stages
  function automatic logic [6:0] larger(input logic [6:0] first, input logic [6:0] second);
    return first > second ? first : second;
  endfunction

  logic [6:0] masked_unread [32];
  logic [6:0] quarter_maximum [8];
  logic [6:0] half_maximum [2];
  logic [6:0] highest;
  logic [2:0] any_present;

  assign highest = larger(half_maximum[0], half_maximum[1]);

  // Mask and reduce a lane's counts only after they may have changed
  for (genvar lane = 0; lane < 4; lane++) begin : g_masked
    logic        masked_clk;
    logic        masked_load;
    logic [55:0] masked_next;
    logic [55:0] masked_state;
    logic        quarter_clk;
    logic        quarter_load;
    logic [13:0] quarter_next;
    logic [13:0] quarter_state;

    assign masked_load  = !rst_n || status_loaded[lane];
    assign quarter_load = !rst_n || masked_loaded[lane];

    always_comb begin
      for (int offset = 0; offset < 8; offset++) begin
        masked_next[7*offset +: 7] = present[lane*8+offset] ? unread[lane*8+offset] : 7'd0;
      end
      for (int part = 0; part < 2; part++) begin
        quarter_next[7*part +: 7] = larger(larger(masked_unread[8*lane+4*part], masked_unread[8*lane+4*part+1]),
                                           larger(masked_unread[8*lane+4*part+2], masked_unread[8*lane+4*part+3]));
      end
    end

    fdts_clock_gate u_masked_gate (
      .clk         (clk),
      .enable      (masked_load),
      .test_enable (scan_en),
      .gated_clk   (masked_clk)
    );

    always_ff @(posedge masked_clk) begin
      if (!rst_n) begin
        masked_state <= '0;
      end else begin
        masked_state <= masked_next;
      end
    end

    fdts_gate_check #(
      .WIDTH (56)
    ) u_masked_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (masked_load),
      .next_state (masked_next),
      .state      (masked_state)
    );

    fdts_clock_gate u_quarter_gate (
      .clk         (clk),
      .enable      (quarter_load),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      if (!rst_n) begin
        quarter_state <= '0;
      end else begin
        quarter_state <= quarter_next;
      end
    end

    fdts_gate_check #(
      .WIDTH (14)
    ) u_quarter_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (quarter_load),
      .next_state (quarter_next),
      .state      (quarter_state)
    );

    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      assign masked_unread[lane*8+offset] = masked_state[7*offset +: 7];
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign quarter_maximum[2*lane+part] = quarter_state[7*part +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_present    <= '0;
      headroom_valid <= 1'b0;
      headroom       <= 6'd32;
      for (int half = 0; half < 2; half++) begin
        half_maximum[half] <= '0;
      end
    end else begin
      any_present <= {any_present[1:0], |present};
      for (int half = 0; half < 2; half++) begin
        half_maximum[half] <= larger(larger(quarter_maximum[4*half], quarter_maximum[4*half+1]),
                                     larger(quarter_maximum[4*half+2], quarter_maximum[4*half+3]));
      end
      headroom_valid <= any_present[2];
      headroom       <= highest >= 7'd32 ? 6'd0 : 6'd32 - highest[5:0];
    end
  end

endmodule
