// Deskew writes of one lane

module fdts_deskew_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dsk_valid,
  input  logic [2:0]  dsk_track,
  input  logic [7:0]  dsk_byte,
  input  logic        dsk_sync,
  input  logic        dsk_end,
  input  logic        dsk_lost,

  output logic        event_valid,
  output logic [2:0]  event_track,
  output logic        event_sync,
  output logic        event_end,
  output logic        event_lost,
  output logic        event_new_word,
  output logic [4:0]  event_word,
  input  logic        write_accept,

  output logic [1:0]  sram_write_enable,
  output logic [6:0]  sram_write_address,
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_write_mask
);

  logic [7:0] write_byte;
  logic [2:0] write_offset;

  logic       in_valid;
  logic [2:0] in_track;
  logic [7:0] in_byte;
  logic       in_sync;
  logic       in_end;
  logic       in_lost;

  logic [7:0] write_pointer [8];
  logic [7:0] pointer;
  logic [7:0] event_byte;
  logic [7:0] event_pointer;

  logic       accept_valid;
  logic [2:0] accept_track;
  logic [7:0] accept_byte;
  logic [7:0] accept_pointer;

  // Register the lane's events at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_track <= '0;
      in_byte  <= '0;
      in_sync  <= 1'b0;
      in_end   <= 1'b0;
      in_lost  <= 1'b0;
    end else begin
      in_valid <= dsk_valid;
      in_track <= dsk_track;
      in_byte  <= dsk_byte;
      in_sync  <= dsk_sync;
      in_end   <= dsk_end;
      in_lost  <= dsk_lost;
    end
  end

  // Move a sync byte to the next word boundary
  always_comb begin
    pointer = write_pointer[in_track];
    // Forward a pointer that the accept stage is still writing back
    if (accept_valid && accept_track == in_track) begin
      pointer = accept_pointer + 8'd1;
    end
    if (in_sync && pointer[2:0] != 3'd0) begin
      pointer = {pointer[7:3] + 5'd1, 3'd0};
    end
  end

  // Present the event with its byte position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_lost  <= 1'b0;
    end else begin
      event_valid <= in_valid;
      event_lost  <= in_lost;
    end
  end

  // Hold the event fields between events
  // The frame state reads them only with event_valid. event_lost acts
  // without it and stays on the free clock.
  logic        event_clk;
  logic        event_load;
  logic [20:0] event_next;

  assign event_load = !rst_n || in_valid;
  assign event_next = in_valid ? {in_track, in_sync & ~in_end, in_end, in_byte, pointer}
                               : {event_track, event_sync, event_end, event_byte, event_pointer};

  fdts_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      event_track   <= '0;
      event_sync    <= 1'b0;
      event_end     <= 1'b0;
      event_byte    <= '0;
      event_pointer <= '0;
    end else begin
      {event_track, event_sync, event_end, event_byte, event_pointer} <= event_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (21)
  ) u_event_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (event_load),
    .next_state (event_next),
    .state      ({event_track, event_sync, event_end, event_byte, event_pointer})
  );

  assign event_new_word = event_pointer[2:0] == 3'd0;
  assign event_word     = event_pointer[7:3];

  // Register the frame state's accept before it fans out to the pointers and the SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= write_accept;
    end
  end

  // Load the accepted byte's fields with every event
  // write_accept arrives late from the frame state, and the registered
  // event_valid opens the gate instead. A rejected event's fields are
  // loaded but never used.
  logic        accept_clk;
  logic        accept_load;
  logic [18:0] accept_next;

  assign accept_load = !rst_n || event_valid;
  assign accept_next = event_valid ? {event_track, event_byte, event_pointer}
                                   : {accept_track, accept_byte, accept_pointer};

  fdts_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept_load),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (!rst_n) begin
      accept_track   <= '0;
      accept_byte    <= '0;
      accept_pointer <= '0;
    end else begin
      {accept_track, accept_byte, accept_pointer} <= accept_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (19)
  ) u_accept_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (accept_load),
    .next_state (accept_next),
    .state      ({accept_track, accept_byte, accept_pointer})
  );

  // Drive the SRAM pair's write enables on every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write_enable <= '0;
    end else begin
      sram_write_enable <= {accept_valid & accept_track[2], accept_valid & ~accept_track[2]};
    end
  end

  // Advance the track's pointer and register the byte write on an accepted byte
  logic       write_clk;
  logic       write_load;
  logic [7:0] write_pointer_next [8];
  logic [6:0] write_address_next;
  logic [7:0] write_byte_next;
  logic [2:0] write_offset_next;

  assign write_load = !rst_n || accept_valid;

  always_comb begin
    write_pointer_next = write_pointer;
    write_address_next = sram_write_address;
    write_byte_next    = write_byte;
    write_offset_next  = write_offset;
    if (accept_valid) begin
      write_pointer_next[accept_track] = accept_pointer + 8'd1;
      write_address_next               = {accept_track[1:0], accept_pointer[7:3]};
      write_byte_next                  = accept_byte;
      write_offset_next                = accept_pointer[2:0];
    end
  end

  fdts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      for (int track = 0; track < 8; track++) begin
        write_pointer[track] <= '0;
      end
      sram_write_address <= '0;
      write_byte         <= '0;
      write_offset       <= '0;
    end else begin
      write_pointer      <= write_pointer_next;
      sram_write_address <= write_address_next;
      write_byte         <= write_byte_next;
      write_offset       <= write_offset_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (82)
  ) u_write_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (write_load),
    .next_state ({write_pointer_next[0], write_pointer_next[1], write_pointer_next[2], write_pointer_next[3],
                  write_pointer_next[4], write_pointer_next[5], write_pointer_next[6], write_pointer_next[7],
                  write_address_next, write_byte_next, write_offset_next}),
    .state      ({write_pointer[0], write_pointer[1], write_pointer[2], write_pointer[3],
                  write_pointer[4], write_pointer[5], write_pointer[6], write_pointer[7],
                  sram_write_address, write_byte, write_offset})
  );

  // Spread the byte over the word, the mask picks its lane
  assign sram_write_data = {8{write_byte}};
  assign sram_write_mask = 64'hFF << {write_offset, 3'b000};

endmodule
