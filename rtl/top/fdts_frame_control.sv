// Frame assignment and ring accounting

module fdts_frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] track_enable,
  input  logic [15:0] sync_window,

  input  logic [3:0]  event_valid,
  input  logic [2:0]  event_track [4],
  input  logic [3:0]  event_sync,
  input  logic [3:0]  event_end,
  input  logic [3:0]  event_lost,
  input  logic [3:0]  event_new_word,
  input  logic [4:0]  event_word [4],
  output logic [3:0]  write_accept,

  input  logic        frame_complete,
  input  logic        frame_complete_next,
  input  logic        frame_start,
  input  logic [31:0] drop_waiting,
  input  logic        retire,
  input  logic [31:0] retire_ready,

  output logic        a_open,
  output logic        a_window_running,
  output logic [31:0] a_joined,
  output logic [31:0] a_absent,
  output logic [31:0] a_ended,
  output logic [8:0]  a_avail [32],
  output logic [4:0]  a_start [32],
  output logic [31:0] present,
  output logic [6:0]  unread [32],
  output logic [31:0] absent_set,
  output logic [31:0] overflow_set,
  output logic [3:0]  lane_changed
);

  localparam logic [21:0] ELAPSED_MAX = '1;

  // Frame slots, head is the one being read (A)
  logic [1:0]  frame_open;
  logic        head;
  logic [21:0] elapsed [2];
  logic [1:0]  within_window;
  logic [31:0] joined [2];
  logic [31:0] absent [2];
  logic [31:0] ended [2];
  logic [4:0]  start [2][32];
  logic [8:0]  avail [2][32];

  // Per track writing state
  logic [31:0] in_frame;
  logic [31:0] current_slot;
  logic [31:0] ring_full;

  logic [1:0]  frame_open_next;
  logic        head_next;
  logic [21:0] elapsed_next [2];
  logic [1:0]  within_window_aged;
  logic [1:0]  within_window_next;
  logic [31:0] joined_next [2];
  logic [31:0] absent_next [2];
  logic [31:0] ended_next [2];
  logic [4:0]  start_next [2][32];
  logic [8:0]  avail_next [2][32];
  logic [31:0] in_frame_next;
  logic [31:0] current_slot_next;
  logic [31:0] absent_set_next;
  logic [31:0] overflow_set_next;

  logic [21:0] window_cycles;
  logic [1:0]  window_running;
  logic [1:0]  open_after;
  logic        head_after;
  logic        newest_exists;
  logic        newest;
  logic        newest_running;
  logic        free_exists;
  logic        fresh;
  logic        opened;
  logic [1:0]  cleared;

  // Each lane's event, decoded against its own eight tracks
  logic [7:0]  event_hit [4];
  logic [3:0]  is_byte;
  logic [3:0]  is_sync;
  logic [3:0]  is_end;
  logic [3:0]  lane_enable;
  logic [3:0]  lane_joined_newest;
  logic [3:0]  lane_absent_newest;
  logic [1:0]  lane_joined_slot [4];
  logic [1:0]  lane_absent_slot [4];
  logic [3:0]  lane_in_frame;
  logic [3:0]  lane_current_head;
  logic [3:0]  lane_ring_full;
  logic [3:0]  lane_dropped;
  logic [31:0] retiring;
  logic [8:0]  count [32];
  logic [3:0]  joins_newest;
  logic [3:0]  wants_open;
  logic [3:0]  opens_before;
  logic [3:0]  joins;
  logic [3:0]  joins_fresh;
  logic [3:0]  target;
  logic [3:0]  join_counts;
  logic [31:0] in_frame_kept;
  logic [31:0] counted;
  logic [8:0]  retired_avail [32];

  assign window_cycles = {sync_window, 6'd0};

  // Age the join windows, and compare against the window one cycle ahead
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      elapsed_next[s] = elapsed[s];
      if (frame_open[s] && elapsed[s] != ELAPSED_MAX) begin
        elapsed_next[s] = elapsed[s] + 22'd1;
      end
      within_window_aged[s] = elapsed_next[s] < window_cycles;
      window_running[s]     = frame_open[s] & within_window[s];
    end
  end

  // Retire frame A first, B takes its place
  // The slot decisions that follow the retirement are taken one cycle ahead, from
  // the next state of the slot registers and the read side's next frame_complete,
  // and registered. Each register then holds exactly the value that the same
  // decode of the present state gives, while the event paths that join, open and
  // count start from a register instead of from head's decode (setup at SS).
  // Every register involved runs on the free clock, so each value is renewed at
  // every edge, and the reset values are the decode of the reset state.
  logic [1:0]  ahead_open;
  logic        ahead_head;
  logic [1:0]  ahead_running;
  logic        ahead_newest_exists;
  logic        ahead_newest;

  always_comb begin
    ahead_open = frame_open_next;
    ahead_head = head_next;
    if (frame_complete_next) begin
      ahead_open[head_next] = 1'b0;
      if (frame_open_next[~head_next]) begin
        ahead_head = ~head_next;
      end
    end
    for (int s = 0; s < 2; s++) begin
      ahead_running[s] = frame_open_next[s] & within_window_next[s];
    end
    ahead_newest_exists = ahead_open[0] | ahead_open[1];
    ahead_newest        = ahead_open[~ahead_head] ? ~ahead_head : ahead_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_after     <= '0;
      head_after     <= 1'b0;
      newest_exists  <= 1'b0;
      newest         <= 1'b0;
      newest_running <= 1'b0;
      free_exists    <= 1'b1;
      fresh          <= 1'b0;
    end else begin
      open_after     <= ahead_open;
      head_after     <= ahead_head;
      newest_exists  <= ahead_newest_exists;
      newest         <= ahead_newest;
      newest_running <= ahead_newest_exists & ahead_running[ahead_newest];
      free_exists    <= ~(ahead_open[0] & ahead_open[1]);
      fresh          <= ahead_newest_exists ? ~ahead_head : ahead_head;
    end
  end

  // Look up each lane's track with a one-hot select
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 0; offset < 8; offset++) begin
        event_hit[lane][offset] = event_valid[lane] & (event_track[lane] == 3'(offset));
      end
      lane_enable[lane]        = |(event_hit[lane] & track_enable[lane*8 +: 8]);
      lane_joined_slot[lane]   = {|(event_hit[lane] & joined[1][lane*8 +: 8]), |(event_hit[lane] & joined[0][lane*8 +: 8])};
      lane_absent_slot[lane]   = {|(event_hit[lane] & absent[1][lane*8 +: 8]), |(event_hit[lane] & absent[0][lane*8 +: 8])};
      lane_joined_newest[lane] = lane_joined_slot[lane][newest];
      lane_absent_newest[lane] = lane_absent_slot[lane][newest];
      lane_in_frame[lane]      = |(event_hit[lane] & in_frame_kept[lane*8 +: 8]);
      lane_current_head[lane]  = |(event_hit[lane] & ~(current_slot[lane*8 +: 8] ^ {8{head}}));
      lane_ring_full[lane]     = event_new_word[lane] & |(event_hit[lane] & ring_full[lane*8 +: 8]);
      lane_dropped[lane]       = |(event_hit[lane] & drop_waiting[lane*8 +: 8]);
    end
  end

  // A track still in a frame, less one that frame A's completion ends
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      in_frame_kept[t] = in_frame[t] & ~(frame_complete & (current_slot[t] == head));
    end
  end

  // Sync bytes in lane order: the first that cannot join the newest frame opens one, and the later ones join it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      is_byte[lane]      = event_valid[lane] & ~event_end[lane] & ~event_sync[lane];
      is_sync[lane]      = event_valid[lane] & ~event_end[lane] & event_sync[lane] & lane_enable[lane];
      is_end[lane]       = event_valid[lane] & event_end[lane];
      joins_newest[lane] = newest_running & ~lane_joined_newest[lane];
      wants_open[lane]   = is_sync[lane] & ~joins_newest[lane];
    end
    opens_before = {wants_open[2] | wants_open[1] | wants_open[0], wants_open[1] | wants_open[0], wants_open[0], 1'b0};
    opened       = free_exists & (|wants_open);

    // Use free_exists in place of opened. The two agree whenever this or an earlier lane wants a frame, and free_exists is much earlier.
    for (int lane = 0; lane < 4; lane++) begin
      joins[lane]       = is_sync[lane] & (joins_newest[lane] | free_exists);
      joins_fresh[lane] = free_exists & (wants_open[lane] | opens_before[lane]);
      target[lane]      = joins_fresh[lane] ? fresh : newest;
      // A joining track starts counting unless its ring is full or it is already absent
      join_counts[lane] = ~lane_ring_full[lane] & (joins_fresh[lane] | ~lane_absent_newest[lane]);
    end
  end

  // Accept a byte for writing
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_accept[lane] = ~event_lost[lane] & lane_enable[lane] & ~lane_ring_full[lane]
                         & ((joins[lane] & join_counts[lane] & ~(lane_dropped[lane] & (target[lane] == head)))
                          | (is_byte[lane] & lane_in_frame[lane] & ~(lane_dropped[lane] & lane_current_head[lane])));
    end
  end

  // Count a byte, less a word if the track's group retires in the same cycle
  // Use an adder per track rather than per lane. This keeps the adder off the event lookup path.
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      retiring[t] = retire & retire_ready[t] & (current_slot[t] == head);
      count[t]    = avail[current_slot[t]][t] + (retiring[t] ? 9'h1F9 : 9'd1);
    end
  end

  // Take a word off, or the last partial word of an ended frame
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      retired_avail[t] = avail[head][t] >= 9'd8 ? {avail[head][t][8:3] - 6'd1, avail[head][t][2:0]} : 9'd0;
    end
  end

  // Next state of every track in both slots
  always_comb begin
    frame_open_next   = open_after;
    head_next         = head_after;
    in_frame_next     = in_frame_kept;
    current_slot_next = current_slot;
    absent_set_next   = '0;
    overflow_set_next = '0;
    counted           = '0;

    // Open the new frame
    if (opened) begin
      frame_open_next[fresh] = 1'b1;
      head_next              = newest_exists ? head_after : fresh;
    end
    // Keep every closed slot clear. A fresh frame then starts empty without waiting on the open decision.
    cleared = ~open_after;
    for (int s = 0; s < 2; s++) begin
      joined_next[s] = cleared[s] ? 32'd0 : joined[s];
      absent_next[s] = cleared[s] ? 32'd0 : absent[s];
      ended_next[s]  = cleared[s] ? 32'd0 : ended[s];
      start_next[s]  = start[s];
      for (int t = 0; t < 32; t++) begin
        avail_next[s][t] = cleared[s] ? 9'd0 : avail[s][t];
      end
    end

    for (int t = 0; t < 32; t++) begin
      if (event_hit[t/8][t%8]) begin
        if (is_sync[t/8]) begin
          // End the previous frame, then join the target unless the ring is full
          if (in_frame_kept[t]) begin
            ended_next[current_slot[t]][t] = 1'b1;
            in_frame_next[t] = 1'b0;
          end
          if (joins[t/8]) begin
            joined_next[target[t/8]][t] = 1'b1;
            ended_next[target[t/8]][t]  = 1'b0;
            start_next[target[t/8]][t]  = event_word[t/8];
            current_slot_next[t]        = target[t/8];
            if (lane_ring_full[t/8]) begin
              absent_next[target[t/8]][t] = 1'b1;
              overflow_set_next[t]        = 1'b1;
              absent_set_next[t]          = 1'b1;
            end else if (join_counts[t/8]) begin
              avail_next[target[t/8]][t] = 9'd1;
              in_frame_next[t]           = 1'b1;
            end
          end else begin
            absent_set_next[t] = 1'b1;
          end
        end else if (is_byte[t/8] && in_frame_kept[t] && track_enable[t]) begin
          // Count the byte, or drop the track out of a full ring
          if (lane_ring_full[t/8]) begin
            absent_next[current_slot[t]][t] = 1'b1;
            in_frame_next[t]                = 1'b0;
            overflow_set_next[t]            = 1'b1;
            absent_set_next[t]              = 1'b1;
          end else begin
            avail_next[current_slot[t]][t] = count[t];
            counted[t]                     = 1'b1;
          end
        end else if (is_end[t/8] && in_frame_kept[t]) begin
          ended_next[current_slot[t]][t] = 1'b1;
          in_frame_next[t]               = 1'b0;
        end
      end
    end

    // Drop a lane that lost samples out of every frame its tracks joined
    // Closed slots are held clear and joins only go to a slot that is open next cycle, so joined_next needs no open check here or below.
    for (int t = 0; t < 32; t++) begin
      if (event_lost[t/8]) begin
        in_frame_next[t] = 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (joined_next[s][t]) begin
            absent_next[s][t]  = 1'b1;
            absent_set_next[t] = 1'b1;
          end
        end
      end
    end

    // Drop disabled tracks
    for (int t = 0; t < 32; t++) begin
      if (!track_enable[t]) begin
        in_frame_next[t] = 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (joined_next[s][t]) begin
            absent_next[s][t] = 1'b1;
          end
        end
      end
    end

    // Drop late tracks out of frame A
    for (int t = 0; t < 32; t++) begin
      if (drop_waiting[t]) begin
        absent_next[head][t] = 1'b1;
        absent_set_next[t]   = 1'b1;
        if (current_slot_next[t] == head) begin
          in_frame_next[t] = 1'b0;
        end
      end
    end

    // Free the words of a group read from the SRAMs
    if (retire) begin
      for (int t = 0; t < 32; t++) begin
        if (retire_ready[t] && !(counted[t] && current_slot[t] == head)) begin
          avail_next[head][t] = retired_avail[t];
        end
      end
    end
  end

  // Reload a closed slot's window flag
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      within_window_next[s] = cleared[s] ? (sync_window != 16'd0) : within_window_aged[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open    <= '0;
      head          <= 1'b0;
      within_window <= '0;
    end else begin
      frame_open    <= frame_open_next;
      head          <= head_next;
      within_window <= within_window_next;
    end
  end

  // Clock each slot's window age only while the slot is open
  // A closed slot's age stays at the zero it takes at the closing edge.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        age_clk;
    logic        age_load;
    logic [21:0] age_next;
    logic [21:0] age;

    assign age_load = !rst_n || frame_open[s];
    assign age_next = cleared[s] ? 22'd0 : elapsed_next[s];

    fdts_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (age_load),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (!rst_n) begin
        age <= '0;
      end else begin
        age <= age_next;
      end
    end

    assign elapsed[s] = age;

    fdts_gate_check #(
      .WIDTH (22)
    ) u_age_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (age_load),
      .next_state (age_next),
      .state      (age)
    );
  end

  // Open a track's gate on anything that can change its frame state
  // Every term is a register output, so the enable settles early in the cycle.
  logic [31:0] track_load;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      track_load[t] = !rst_n || event_hit[t/8][t%8] || event_lost[t/8] || !track_enable[t]
                   || drop_waiting[t] || (retire && retire_ready[t]) || frame_complete
                   || absent_set[t] || overflow_set[t];
    end
  end

  for (genvar t = 0; t < 32; t++) begin : g_track
    logic        track_clk;
    logic [37:0] track_next;
    logic [37:0] track_state;

    assign track_next = {joined_next[1][t], joined_next[0][t], absent_next[1][t], absent_next[0][t],
                         ended_next[1][t], ended_next[0][t], start_next[1][t], start_next[0][t],
                         avail_next[1][t], avail_next[0][t], in_frame_next[t], current_slot_next[t],
                         absent_set_next[t], overflow_set_next[t]};

    fdts_clock_gate u_track_gate (
      .clk         (clk),
      .enable      (track_load[t]),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (!rst_n) begin
        track_state <= '0;
      end else begin
        track_state <= track_next;
      end
    end

    assign {joined[1][t], joined[0][t], absent[1][t], absent[0][t],
            ended[1][t], ended[0][t], start[1][t], start[0][t],
            avail[1][t], avail[0][t], in_frame[t], current_slot[t],
            absent_set[t], overflow_set[t]} = track_state;

    fdts_gate_check #(
      .WIDTH (38)
    ) u_track_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (track_load[t]),
      .next_state (track_next),
      .state      (track_state)
    );
  end

  // Copy head for each group of eight tracks
  // The copies differ only while both slots are closed, when the read side looks at a_open alone.
  // Keep them different to stop synthesis merging them back into one register with a die-wide fanout.
  logic [3:0] a_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_head <= '0;
    end else begin
      a_head[0] <= head_next;
      a_head[1] <= (|frame_open_next) & head_next;
      a_head[2] <= ~(|frame_open_next) | head_next;
      a_head[3] <= (|frame_open_next) ? head_next : ~head_next;
    end
  end

  // Frame A towards the read side
  assign a_open           = frame_open[head];
  assign a_window_running = window_running[head];

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      a_joined[t] = joined[a_head[t/8]][t];
      a_absent[t] = absent[a_head[t/8]][t];
      a_ended[t]  = ended[a_head[t/8]][t];
      a_start[t]  = start[a_head[t/8]][t];
      a_avail[t]  = avail[a_head[t/8]][t];
    end
  end

  // Count each track's unread ring words in both frames, a partial word counts as one
  // A slot's word count is taken from its own state first and masked after, so
  // that the slot flags enter late (setup at SS). The sum is the same, modulo 128.
  // A track that leaves frame A while the SRAM reads of its group are still to
  // come keeps its words of A counted until the group retires, so that the next
  // frame's bytes cannot land on the word being read. retire_ready holds the
  // group's tracks from its start to its retirement.
  logic [6:0] words [2][32];
  logic [6:0] unread_next [32];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 32; t++) begin
        words[s][t] = (frame_open[s] & joined[s][t]
                       & ((~absent[s][t] & track_enable[t]) | (retire_ready[t] & (head == 1'(s)))))
                    ? {1'b0, avail[s][t][8:3]} + 7'(|avail[s][t][2:0]) : 7'd0;
      end
    end
    for (int t = 0; t < 32; t++) begin
      unread_next[t] = words[0][t] + words[1][t];
    end
  end

  // Note which lanes' frame state moved, and any change of the slot flags
  // Both come up set out of reset, so that every stage that follows the
  // frame state recomputes its reset value in the first cycles after it.
  logic [3:0] lane_loaded;
  logic       slots_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_loaded   <= '1;
      slots_changed <= 1'b1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_loaded[lane] <= |track_load[lane*8 +: 8];
      end
      slots_changed <= frame_open_next != frame_open || head_next != head
                    || within_window_next != within_window;
    end
  end

  // Flag each lane whose frame state may have changed at the last edge
  // A disabled track keeps its lane flagged, which covers the edge at which it is disabled.
  // frame_start follows the edge at which a group's tracks were taken.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_changed[lane] = !rst_n || lane_loaded[lane] || slots_changed || frame_start
                        || !(&track_enable[lane*8 +: 8]);
    end
  end

  // Register the counts with the full flag and the present tracks, a lane at a time
  logic [31:0] present_next;

  assign present_next = {32{frame_open[head]}} & joined[head] & ~absent[head] & track_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    logic        count_clk;
    logic        count_load;
    logic [71:0] count_next;
    logic [71:0] count_state;

    assign count_load = lane_changed[lane];

    always_comb begin
      count_next[71:64] = present_next[lane*8 +: 8];
      for (int offset = 0; offset < 8; offset++) begin
        count_next[8*offset +: 8] = {unread_next[lane*8+offset] >= 7'd32, unread_next[lane*8+offset]};
      end
    end

    fdts_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_state <= '0;
      end else begin
        count_state <= count_next;
      end
    end

    assign present[lane*8 +: 8] = count_state[71:64];

    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      assign {ring_full[lane*8+offset], unread[lane*8+offset]} = count_state[8*offset +: 8];
    end

    fdts_gate_check #(
      .WIDTH (72)
    ) u_count_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (count_load),
      .next_state (count_next),
      .state      (count_state)
    );
  end

endmodule
