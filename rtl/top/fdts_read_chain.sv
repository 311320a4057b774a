// Read chain, west to east

module fdts_read_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [4:0]  issue_track,
  input  logic        issue_read,
  input  logic [4:0]  issue_word,
  input  logic [3:0]  issue_bytes,
  input  logic        issue_last,

  output logic [7:0]  sram_read_enable,
  output logic [6:0]  sram_read_address [8],
  input  logic [63:0] sram_read_data [8],

  output logic        group_read,
  output logic        beat_valid,
  output logic [63:0] beat_data
);

  // Slice k sits at SRAM pair k, slice 4 takes pair 3's data to the east edge
  localparam int SLICES = 5;

  logic        slice_valid [SLICES];
  logic [4:0]  slice_track [SLICES];
  logic        slice_read [SLICES];
  logic [4:0]  slice_word [SLICES];
  logic [3:0]  slice_bytes [SLICES];
  logic        slice_last [SLICES];
  logic [63:0] slice_data [SLICES];

  logic [63:0] merged [SLICES];
  logic [63:0] keep [SLICES];
  logic [63:0] pair_data [SLICES];
  logic        pair_hit [SLICES];

  // Read a track's SRAM as the request passes its pair
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      sram_read_enable[2*pair]      = slice_valid[pair] & slice_read[pair] & (slice_track[pair][4:3] == 2'(pair)) & ~slice_track[pair][2];
      sram_read_enable[2*pair+1]    = slice_valid[pair] & slice_read[pair] & (slice_track[pair][4:3] == 2'(pair)) & slice_track[pair][2];
      sram_read_address[2*pair]     = {slice_track[pair][1:0], slice_word[pair]};
      sram_read_address[2*pair+1]   = {slice_track[pair][1:0], slice_word[pair]};
    end
  end

  // Merge the data of the pair behind, keeping only the frame's bytes
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int lane = 0; lane < 8; lane++) begin
        keep[k][lane*8 +: 8] = (4'(lane) < slice_bytes[k]) ? 8'hFF : 8'h00;
      end
      if (k == 0) begin
        pair_hit[k]  = 1'b0;
        pair_data[k] = '0;
      end else begin
        pair_hit[k]  = slice_read[k] & (slice_track[k][4:3] == 2'(k - 1));
        pair_data[k] = slice_track[k][2] ? sram_read_data[2*(k-1)+1] : sram_read_data[2*(k-1)];
      end
      merged[k] = pair_hit[k] ? (pair_data[k] & keep[k]) : slice_data[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        slice_valid[k] <= 1'b0;
        slice_read[k]  <= 1'b0;
        slice_last[k]  <= 1'b0;
      end
    end else begin
      slice_valid[0] <= issue_valid;
      slice_read[0]  <= issue_valid & issue_read;
      slice_last[0]  <= issue_valid & issue_last;
      for (int k = 1; k < SLICES; k++) begin
        slice_valid[k] <= slice_valid[k-1];
        slice_read[k]  <= slice_read[k-1];
        slice_last[k]  <= slice_last[k-1];
      end
    end
  end

  // Move a slice's fields and data only with a request
  // A slice without a request keeps its old fields. Its slice_read is clear,
  // which blocks the SRAM read and the data merge, and the skid buffer takes
  // no beat without beat_valid.
  logic [SLICES-1:0] slice_load;
  logic [77:0]       slice_next [SLICES];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      if (k == 0) begin
        slice_load[k] = issue_valid;
        slice_next[k] = {issue_track, issue_word, issue_bytes, 64'd0};
      end else begin
        slice_load[k] = slice_valid[k-1];
        slice_next[k] = {slice_track[k-1], slice_word[k-1], slice_bytes[k-1], merged[k-1]};
      end
      if (!slice_load[k]) begin
        slice_next[k] = {slice_track[k], slice_word[k], slice_bytes[k], slice_data[k]};
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic        slice_clk;
    logic        slice_enable;
    logic [77:0] slice_state;

    assign slice_enable = !rst_n || slice_load[k];

    fdts_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        slice_state <= '0;
      end else begin
        slice_state <= slice_next[k];
      end
    end

    assign {slice_track[k], slice_word[k], slice_bytes[k], slice_data[k]} = slice_state;

    fdts_gate_check #(
      .WIDTH (78)
    ) u_slice_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (slice_enable),
      .next_state (slice_next[k]),
      .state      (slice_state)
    );
  end

  // The last beat was read from pair 3 at the end of the previous cycle
  assign group_read = slice_last[4];
  assign beat_valid = slice_valid[SLICES-1];
  assign beat_data  = merged[SLICES-1];

endmodule
