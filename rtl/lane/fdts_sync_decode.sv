// Sync search and (1,7) decoder step

module fdts_sync_decode (
  input  logic        code_bit,
  input  logic        frame,
  input  logic        lost,
  input  logic [23:0] sync_pattern,

  input  logic [22:0] sync_shift,
  input  logic [1:0]  mode,
  input  logic [1:0]  phase,
  input  logic        have_word,
  input  logic [5:0]  byte_bits,
  input  logic [1:0]  pairs,
  input  logic        first,

  output logic [22:0] sync_shift_next,
  output logic [1:0]  mode_next,
  output logic [1:0]  phase_next,
  output logic        have_word_next,
  output logic [5:0]  byte_bits_next,
  output logic [1:0]  pairs_next,
  output logic        first_next,

  output logic        event_valid,
  output logic        event_sync,
  output logic        event_end,
  output logic [7:0]  event_byte
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HUNTING = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic [23:0] shifted;
  logic [2:0]  word;
  logic        predecessor_last;
  logic [2:0]  successor;
  logic [1:0]  pair;

  // The oldest code bit is needed only in this comparison, so the state
  // keeps 23 of the 24
  assign shifted = {sync_shift, code_bit};
  assign successor = shifted[2:0];
  assign word = shifted[5:3];
  assign predecessor_last = shifted[6];

  // Decode the code word between its neighbours
  always_comb begin
    if (word == 3'b000) begin
      pair = predecessor_last ? 2'b00 : 2'b01;
    end else if (successor == 3'b000) begin
      pair = word[2] ? 2'b00 : 2'b10;
    end else begin
      case (word)
        3'b101:  pair = 2'b00;
        3'b100:  pair = 2'b01;
        3'b001:  pair = 2'b10;
        3'b010:  pair = 2'b11;
        default: pair = 2'b00;
      endcase
    end
  end

  always_comb begin
    sync_shift_next = shifted[22:0];
    mode_next = mode;
    phase_next = phase;
    have_word_next = have_word;
    byte_bits_next = byte_bits;
    pairs_next = pairs;
    first_next = first;
    event_valid = 1'b0;
    event_sync = 1'b0;
    event_end = 1'b0;
    event_byte = '0;

    // Drop the code bits taken before the gap, since the delay line still holds
    // old samples and could complete a cut mark at a wrong bit position
    if (lost) begin
      sync_shift_next = '0;
      mode_next = frame ? HUNTING : IDLE;
    end else if (!frame) begin
      event_valid = mode == LOCKED;
      event_end = mode == LOCKED;
      mode_next = IDLE;
    end else if (mode != LOCKED) begin
      if (shifted == sync_pattern) begin
        mode_next = LOCKED;
        phase_next = '0;
        have_word_next = 1'b0;
        pairs_next = '0;
        byte_bits_next = '0;
        first_next = 1'b1;
      end else begin
        mode_next = HUNTING;
      end
    end else if (shifted[8:0] == '0) begin
      event_valid = 1'b1;
      event_end = 1'b1;
      mode_next = HUNTING;
    end else if (phase == 2'd2) begin
      phase_next = '0;
      if (!have_word) begin
        have_word_next = 1'b1;
      end else if (pairs == 2'd3) begin
        event_valid = 1'b1;
        event_sync = first;
        event_byte = {byte_bits, pair};
        first_next = 1'b0;
        pairs_next = '0;
      end else begin
        byte_bits_next = {byte_bits[3:0], pair};
        pairs_next = pairs + 2'd1;
      end
    end else begin
      phase_next = phase + 2'd1;
    end
  end

endmodule
