// Astilbe-FDTS top level

module fdts_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_clk,
  input  logic        rst_reg_n,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        lane_clk0,
  input  logic        rst_lane0_n,
  input  logic [63:0] lane0_sample,
  input  logic        lane0_valid,
  input  logic        lane0_frame,
  output logic [31:0] lane0_error,

  input  logic        lane_clk1,
  input  logic        rst_lane1_n,
  input  logic [63:0] lane1_sample,
  input  logic        lane1_valid,
  input  logic        lane1_frame,
  output logic [31:0] lane1_error,

  input  logic        lane_clk2,
  input  logic        rst_lane2_n,
  input  logic [63:0] lane2_sample,
  input  logic        lane2_valid,
  input  logic        lane2_frame,
  output logic [31:0] lane2_error,

  input  logic        lane_clk3,
  input  logic        rst_lane3_n,
  input  logic [63:0] lane3_sample,
  input  logic        lane3_valid,
  input  logic        lane3_frame,
  output logic [31:0] lane3_error,

  output logic [63:0] c1_data,
  output logic        c1_valid,
  input  logic        c1_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  // Resets
  logic [3:0]  rst_lane_core_n;
  logic        rst_n;
  logic        rst_reg_sync_n;

  // Register access
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        request_valid;
  logic [3:0]  request_lanes;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  response_acks;
  logic [31:0] response_rdata;
  logic [3:0]  cfg_req;
  logic        cfg_write [4];
  logic [9:0]  cfg_addr [4];
  logic [31:0] cfg_wdata [4];
  logic [3:0]  cfg_ack;
  logic [31:0] cfg_rdata [4];
  logic [31:0] track_enable;
  logic [15:0] sync_window;
  logic [5:0]  ring_high;

  // Deskew events and writes
  logic [3:0]  dsk_valid;
  logic [2:0]  dsk_track [4];
  logic [7:0]  dsk_byte [4];
  logic [3:0]  dsk_sync;
  logic [3:0]  dsk_end;
  logic [3:0]  dsk_lost;
  logic [3:0]  event_valid;
  logic [2:0]  event_track [4];
  logic [3:0]  event_sync;
  logic [3:0]  event_end;
  logic [3:0]  event_lost;
  logic [3:0]  event_new_word;
  logic [4:0]  event_word [4];
  logic [3:0]  write_accept;
  logic [7:0]  sram_write_enable;
  logic [6:0]  sram_write_address [4];
  logic [63:0] sram_write_data [4];
  logic [63:0] sram_write_mask [4];

  // Frames and read side
  logic        frame_complete;
  logic        frame_complete_next;
  logic        frame_start;
  logic [31:0] drop_waiting;
  logic        retire;
  logic [31:0] retire_ready;
  logic        a_open;
  logic        a_window_running;
  logic [31:0] a_joined;
  logic [31:0] a_absent;
  logic [31:0] a_ended;
  logic [8:0]  a_avail [32];
  logic [4:0]  a_start [32];
  logic [31:0] present;
  logic [6:0]  unread [32];
  logic [31:0] write_absent_set;
  logic [31:0] read_absent_set;
  logic [31:0] overflow_set;
  logic        headroom_valid;
  logic [5:0]  headroom;
  logic [3:0]  lane_changed;

  // Read chain and output
  logic        credit_return;
  logic        group_read;
  logic        issue_valid;
  logic [4:0]  issue_track;
  logic        issue_read;
  logic [4:0]  issue_word;
  logic [3:0]  issue_bytes;
  logic        issue_last;
  logic [7:0]  sram_read_enable;
  logic [6:0]  sram_read_address [8];
  logic [63:0] sram_read_data [8];
  logic        beat_valid;
  logic [63:0] beat_data;

  fdts_reset_dist u_reset_dist (
    .clk_core        (clk_core),
    .reg_clk         (reg_clk),
    .rst_core_pin_n  (rst_core_n),
    .rst_reg_pin_n   (rst_reg_n),
    .scan_mode       (scan_mode),
    .rst_lane_core_n (rst_lane_core_n),
    .rst_top_n       (rst_n),
    .rst_reg_n       (rst_reg_sync_n)
  );

  fdts_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_lane_core_n[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .dsk_valid    (dsk_valid[0]),
    .dsk_track    (dsk_track[0]),
    .dsk_byte     (dsk_byte[0]),
    .dsk_sync     (dsk_sync[0]),
    .dsk_end      (dsk_end[0]),
    .dsk_lost     (dsk_lost[0]),
    .lane_clk     (lane_clk0),
    .rst_lane_n   (rst_lane0_n),
    .sample       (lane0_sample),
    .sample_valid (lane0_valid),
    .sample_frame (lane0_frame),
    .error        (lane0_error),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0])
  );

  fdts_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_lane_core_n[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .dsk_valid    (dsk_valid[1]),
    .dsk_track    (dsk_track[1]),
    .dsk_byte     (dsk_byte[1]),
    .dsk_sync     (dsk_sync[1]),
    .dsk_end      (dsk_end[1]),
    .dsk_lost     (dsk_lost[1]),
    .lane_clk     (lane_clk1),
    .rst_lane_n   (rst_lane1_n),
    .sample       (lane1_sample),
    .sample_valid (lane1_valid),
    .sample_frame (lane1_frame),
    .error        (lane1_error),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5])
  );

  fdts_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_lane_core_n[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .dsk_valid    (dsk_valid[2]),
    .dsk_track    (dsk_track[2]),
    .dsk_byte     (dsk_byte[2]),
    .dsk_sync     (dsk_sync[2]),
    .dsk_end      (dsk_end[2]),
    .dsk_lost     (dsk_lost[2]),
    .lane_clk     (lane_clk2),
    .rst_lane_n   (rst_lane2_n),
    .sample       (lane2_sample),
    .sample_valid (lane2_valid),
    .sample_frame (lane2_frame),
    .error        (lane2_error),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10])
  );

  fdts_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_lane_core_n[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .dsk_valid    (dsk_valid[3]),
    .dsk_track    (dsk_track[3]),
    .dsk_byte     (dsk_byte[3]),
    .dsk_sync     (dsk_sync[3]),
    .dsk_end      (dsk_end[3]),
    .dsk_lost     (dsk_lost[3]),
    .lane_clk     (lane_clk3),
    .rst_lane_n   (rst_lane3_n),
    .sample       (lane3_sample),
    .sample_valid (lane3_valid),
    .sample_frame (lane3_frame),
    .error        (lane3_error),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15])
  );

  // Tie the top's own chains until scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_top_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_top_in     = scan_in[22:20];
  assign scan_out[22:20] = 3'b000;

  fdts_reg_handshake u_reg_handshake (
    .reg_clk      (reg_clk),
    .rst_reg_n    (rst_reg_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (rst_n),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  fdts_reg_block u_reg_block (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .request_valid  (request_valid),
    .request_lanes  (request_lanes),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_acks  (response_acks),
    .response_rdata (response_rdata),
    .track_enable   (track_enable),
    .sync_window    (sync_window),
    .ring_high      (ring_high),
    .absent_set     (write_absent_set | read_absent_set),
    .overflow_set   (overflow_set),
    .frame_complete (frame_complete),
    .present        (present),
    .headroom_valid (headroom_valid),
    .headroom       (headroom)
  );

  fdts_cfg_pipe u_cfg_pipe (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_lanes  (request_lanes),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_acks  (response_acks),
    .response_rdata (response_rdata),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  fdts_deskew_write u_deskew_write0 (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dsk_valid          (dsk_valid[0]),
    .dsk_track          (dsk_track[0]),
    .dsk_byte           (dsk_byte[0]),
    .dsk_sync           (dsk_sync[0]),
    .dsk_end            (dsk_end[0]),
    .dsk_lost           (dsk_lost[0]),
    .event_valid        (event_valid[0]),
    .event_track        (event_track[0]),
    .event_sync         (event_sync[0]),
    .event_end          (event_end[0]),
    .event_lost         (event_lost[0]),
    .event_new_word     (event_new_word[0]),
    .event_word         (event_word[0]),
    .write_accept       (write_accept[0]),
    .sram_write_enable  (sram_write_enable[1:0]),
    .sram_write_address (sram_write_address[0]),
    .sram_write_data    (sram_write_data[0]),
    .sram_write_mask    (sram_write_mask[0])
  );

  fdts_deskew_write u_deskew_write1 (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dsk_valid          (dsk_valid[1]),
    .dsk_track          (dsk_track[1]),
    .dsk_byte           (dsk_byte[1]),
    .dsk_sync           (dsk_sync[1]),
    .dsk_end            (dsk_end[1]),
    .dsk_lost           (dsk_lost[1]),
    .event_valid        (event_valid[1]),
    .event_track        (event_track[1]),
    .event_sync         (event_sync[1]),
    .event_end          (event_end[1]),
    .event_lost         (event_lost[1]),
    .event_new_word     (event_new_word[1]),
    .event_word         (event_word[1]),
    .write_accept       (write_accept[1]),
    .sram_write_enable  (sram_write_enable[3:2]),
    .sram_write_address (sram_write_address[1]),
    .sram_write_data    (sram_write_data[1]),
    .sram_write_mask    (sram_write_mask[1])
  );

  fdts_deskew_write u_deskew_write2 (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dsk_valid          (dsk_valid[2]),
    .dsk_track          (dsk_track[2]),
    .dsk_byte           (dsk_byte[2]),
    .dsk_sync           (dsk_sync[2]),
    .dsk_end            (dsk_end[2]),
    .dsk_lost           (dsk_lost[2]),
    .event_valid        (event_valid[2]),
    .event_track        (event_track[2]),
    .event_sync         (event_sync[2]),
    .event_end          (event_end[2]),
    .event_lost         (event_lost[2]),
    .event_new_word     (event_new_word[2]),
    .event_word         (event_word[2]),
    .write_accept       (write_accept[2]),
    .sram_write_enable  (sram_write_enable[5:4]),
    .sram_write_address (sram_write_address[2]),
    .sram_write_data    (sram_write_data[2]),
    .sram_write_mask    (sram_write_mask[2])
  );

  fdts_deskew_write u_deskew_write3 (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dsk_valid          (dsk_valid[3]),
    .dsk_track          (dsk_track[3]),
    .dsk_byte           (dsk_byte[3]),
    .dsk_sync           (dsk_sync[3]),
    .dsk_end            (dsk_end[3]),
    .dsk_lost           (dsk_lost[3]),
    .event_valid        (event_valid[3]),
    .event_track        (event_track[3]),
    .event_sync         (event_sync[3]),
    .event_end          (event_end[3]),
    .event_lost         (event_lost[3]),
    .event_new_word     (event_new_word[3]),
    .event_word         (event_word[3]),
    .write_accept       (write_accept[3]),
    .sram_write_enable  (sram_write_enable[7:6]),
    .sram_write_address (sram_write_address[3]),
    .sram_write_data    (sram_write_data[3]),
    .sram_write_mask    (sram_write_mask[3])
  );

  fdts_sram_128x64 u_sram0 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[0]),
    .write_address (sram_write_address[0]),
    .write_data    (sram_write_data[0]),
    .write_mask    (sram_write_mask[0]),
    .read_enable   (sram_read_enable[0]),
    .read_address  (sram_read_address[0]),
    .read_data     (sram_read_data[0])
  );

  fdts_sram_128x64 u_sram1 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[1]),
    .write_address (sram_write_address[0]),
    .write_data    (sram_write_data[0]),
    .write_mask    (sram_write_mask[0]),
    .read_enable   (sram_read_enable[1]),
    .read_address  (sram_read_address[1]),
    .read_data     (sram_read_data[1])
  );

  fdts_sram_128x64 u_sram2 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[2]),
    .write_address (sram_write_address[1]),
    .write_data    (sram_write_data[1]),
    .write_mask    (sram_write_mask[1]),
    .read_enable   (sram_read_enable[2]),
    .read_address  (sram_read_address[2]),
    .read_data     (sram_read_data[2])
  );

  fdts_sram_128x64 u_sram3 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[3]),
    .write_address (sram_write_address[1]),
    .write_data    (sram_write_data[1]),
    .write_mask    (sram_write_mask[1]),
    .read_enable   (sram_read_enable[3]),
    .read_address  (sram_read_address[3]),
    .read_data     (sram_read_data[3])
  );

  fdts_sram_128x64 u_sram4 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[4]),
    .write_address (sram_write_address[2]),
    .write_data    (sram_write_data[2]),
    .write_mask    (sram_write_mask[2]),
    .read_enable   (sram_read_enable[4]),
    .read_address  (sram_read_address[4]),
    .read_data     (sram_read_data[4])
  );

  fdts_sram_128x64 u_sram5 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[5]),
    .write_address (sram_write_address[2]),
    .write_data    (sram_write_data[2]),
    .write_mask    (sram_write_mask[2]),
    .read_enable   (sram_read_enable[5]),
    .read_address  (sram_read_address[5]),
    .read_data     (sram_read_data[5])
  );

  fdts_sram_128x64 u_sram6 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[6]),
    .write_address (sram_write_address[3]),
    .write_data    (sram_write_data[3]),
    .write_mask    (sram_write_mask[3]),
    .read_enable   (sram_read_enable[6]),
    .read_address  (sram_read_address[6]),
    .read_data     (sram_read_data[6])
  );

  fdts_sram_128x64 u_sram7 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[7]),
    .write_address (sram_write_address[3]),
    .write_data    (sram_write_data[3]),
    .write_mask    (sram_write_mask[3]),
    .read_enable   (sram_read_enable[7]),
    .read_address  (sram_read_address[7]),
    .read_data     (sram_read_data[7])
  );

  fdts_frame_control u_frame_control (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .track_enable     (track_enable),
    .sync_window      (sync_window),
    .event_valid      (event_valid),
    .event_track      (event_track),
    .event_sync       (event_sync),
    .event_end        (event_end),
    .event_lost       (event_lost),
    .event_new_word   (event_new_word),
    .event_word       (event_word),
    .write_accept     (write_accept),
    .frame_complete   (frame_complete),
    .frame_complete_next (frame_complete_next),
    .frame_start      (frame_start),
    .drop_waiting     (drop_waiting),
    .retire           (retire),
    .retire_ready     (retire_ready),
    .a_open           (a_open),
    .a_window_running (a_window_running),
    .a_joined         (a_joined),
    .a_absent         (a_absent),
    .a_ended          (a_ended),
    .a_avail          (a_avail),
    .a_start          (a_start),
    .present          (present),
    .unread           (unread),
    .absent_set       (write_absent_set),
    .overflow_set     (overflow_set),
    .lane_changed     (lane_changed)
  );

  fdts_read_control u_read_control (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .track_enable     (track_enable),
    .ring_high        (ring_high),
    .a_open           (a_open),
    .a_window_running (a_window_running),
    .a_joined         (a_joined),
    .a_absent         (a_absent),
    .a_ended          (a_ended),
    .a_avail          (a_avail),
    .a_start          (a_start),
    .present          (present),
    .unread           (unread),
    .lane_changed     (lane_changed),
    .frame_complete   (frame_complete),
    .frame_complete_next (frame_complete_next),
    .frame_start      (frame_start),
    .drop_waiting     (drop_waiting),
    .retire           (retire),
    .retire_ready     (retire_ready),
    .absent_set       (read_absent_set),
    .credit_return    (credit_return),
    .group_read       (group_read),
    .issue_valid      (issue_valid),
    .issue_track      (issue_track),
    .issue_read       (issue_read),
    .issue_word       (issue_word),
    .issue_bytes      (issue_bytes),
    .issue_last       (issue_last),
    .headroom_valid   (headroom_valid),
    .headroom         (headroom)
  );

  fdts_read_chain u_read_chain (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_track       (issue_track),
    .issue_read        (issue_read),
    .issue_word        (issue_word),
    .issue_bytes       (issue_bytes),
    .issue_last        (issue_last),
    .sram_read_enable  (sram_read_enable),
    .sram_read_address (sram_read_address),
    .sram_read_data    (sram_read_data),
    .group_read        (group_read),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data)
  );

  fdts_skid_buffer u_skid_buffer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .credit_return    (credit_return),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .c1_valid         (c1_valid),
    .c1_data          (c1_data),
    .c1_ready         (c1_ready)
  );

endmodule
