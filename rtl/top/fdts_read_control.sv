// Read side decisions

module fdts_read_control (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        frame_complete,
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_open        <= 1'b0;
      status_ready       <= '0;
      status_done        <= '0;
      status_zero_absent <= '0;
      status_high        <= '0;
    end else begin
      status_open <= a_open;
      for (int t = 0; t < 32; t++) begin
        status_ready[t] <= track_enable[t] & a_joined[t] & ~a_absent[t]
                         & (a_avail[t] >= 9'd8 | (a_ended[t] & a_avail[t] != 9'd0));
        status_done[t] <= ~a_open | ~track_enable[t] | a_absent[t]
                        | (~a_joined[t] & ~a_window_running)
                        | (a_joined[t] & a_ended[t] & a_avail[t] == 9'd0);
        status_zero_absent[t] <= ~track_enable[t] | a_absent[t] | ~a_joined[t];
        status_high[t]        <= unread[t] >= {1'b0, ring_high};
      end
    end
  end

  // Reduce the status over the 32 tracks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open         <= 1'b0;
      ready        <= '0;
      done         <= '0;
      waiting      <= '0;
      zero_absent  <= '0;
      all_done     <= 1'b0;
      none_waiting <= 1'b0;
      ring_full    <= 1'b0;
    end else begin
      open         <= status_open;
      ready        <= status_ready;
      done         <= status_done;
      waiting      <= ~status_ready & ~status_done;
      zero_absent  <= status_zero_absent;
      all_done     <= &status_done;
      none_waiting <= (status_ready | status_done) == 32'hFFFF_FFFF;
      ring_full    <= |status_high;
    end
  end

  // Act on the status only, so a frame opened in the last cycles is not seen as complete
  assign complete_now = state == DECIDE && open && all_done;
  assign start_now    = state == DECIDE && open && !all_done && none_waiting;
  assign drop_now     = state == DECIDE && open && !all_done && !none_waiting && ring_full;

  // Decide, send a group of 32 beats, wait for its reads, then free its words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= DECIDE;
      group        <= '0;
      beat         <= '0;
      settle_count <= '0;
      group_ready  <= '0;
      for (int t = 0; t < 32; t++) begin
        group_bytes[t] <= '0;
      end
    end else begin
      case (state)
        DECIDE: begin
          settle_count <= '0;
          if (complete_now) begin
            group <= '0;
            state <= SETTLE;
          end else if (start_now) begin
            group_ready <= ready;
            for (int t = 0; t < 32; t++) begin
              group_bytes[t] <= a_avail[t] >= 9'd8 ? 4'd8 : a_avail[t][3:0];
            end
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

  // Register the commands to the frame state, SETTLE covers the extra cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_complete <= 1'b0;
      frame_start    <= 1'b0;
      drop_waiting   <= '0;
      absent_set     <= '0;
      retire         <= 1'b0;
    end else begin
      frame_complete <= complete_now;
      frame_start    <= start_now;
      drop_waiting   <= drop_now ? waiting : 32'd0;
      absent_set     <= start_now ? (done & zero_absent) : 32'd0;
      retire         <= state == DRAIN && group_read;
    end
  end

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
      issue_track <= '0;
      issue_read  <= 1'b0;
      issue_word  <= '0;
      issue_bytes <= '0;
      issue_last  <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      issue_track <= beat;
      issue_read  <= group_ready[beat];
      issue_word  <= a_start[beat] + group;
      issue_bytes <= group_bytes[beat];
      issue_last  <= beat == 5'd31;
    end
  end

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_present    <= '0;
      headroom_valid <= 1'b0;
      headroom       <= 6'd32;
      for (int t = 0; t < 32; t++) begin
        masked_unread[t] <= '0;
      end
      for (int part = 0; part < 8; part++) begin
        quarter_maximum[part] <= '0;
      end
      for (int half = 0; half < 2; half++) begin
        half_maximum[half] <= '0;
      end
    end else begin
      any_present <= {any_present[1:0], |present};
      for (int t = 0; t < 32; t++) begin
        masked_unread[t] <= present[t] ? unread[t] : 7'd0;
      end
      for (int part = 0; part < 8; part++) begin
        quarter_maximum[part] <= larger(larger(masked_unread[4*part], masked_unread[4*part+1]),
                                        larger(masked_unread[4*part+2], masked_unread[4*part+3]));
      end
      for (int half = 0; half < 2; half++) begin
        half_maximum[half] <= larger(larger(quarter_maximum[4*half], quarter_maximum[4*half+1]),
                                     larger(quarter_maximum[4*half+2], quarter_maximum[4*half+3]));
      end
      headroom_valid <= any_present[2];
      headroom       <= highest >= 7'd32 ? 6'd0 : 6'd32 - highest[5:0];
    end
  end

endmodule
