// Loop error accumulators

module fdts_loop_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stage 5
  input  logic [13:0] v_last,
  input  logic [17:0] timing_acc,
  input  logic [17:0] gain_acc,
  input  logic [17:0] offset_acc,

  // Stage 6
  input  logic        decision,
  input  logic        previous_decision,
  input  logic [13:0] v,
  input  logic [14:0] error,

  // Stage 7
  input  logic        send,
  input  logic [2:0]  track,
  output logic [17:0] timing_next,
  output logic [17:0] gain_next,
  output logic [17:0] offset_next,
  output logic        error_write,
  output logic [31:0] error_word
);

  function automatic logic [17:0] clamp18(logic [18:0] value);
    if (value[18] == value[17]) begin
      return value[17:0];
    end
    return {value[18], {17{~value[18]}}};
  endfunction

  // Read the accumulators and v(k-2) a stage early
  logic [13:0] v_last_stage6;
  logic [17:0] timing_stage6;
  logic [17:0] gain_stage6;
  logic [17:0] offset_stage6;

  always_ff @(posedge clk) begin
    v_last_stage6 <= v_last;
    timing_stage6 <= timing_acc;
    gain_stage6 <= gain_acc;
    offset_stage6 <= offset_acc;
  end

  // Timing: a(k-2) v(k-1) - a(k-1) v(k-2), negations as ~x + 1. The sums
  // for both values of a(k-1) are formed and the decision, which arrives
  // with a wide fan-out, only selects between them.
  logic [1:0][18:0] timing_totals;

  for (genvar sign = 0; sign < 2; sign++) begin : g_timing
    logic [3:0][18:0] rows;
    logic [1:0][18:0] sum;

    assign rows[0] = {timing_stage6[17], timing_stage6};
    assign rows[1] = {{5{v[13]}}, v} ^ {19{~previous_decision}};
    assign rows[2] = {{5{v_last_stage6[13]}}, v_last_stage6} ^ {19{sign == 1}};
    assign rows[3] = {17'd0, ~previous_decision && sign == 1, ~previous_decision ^ (sign == 1)};

    fdts_carry_save #(
      .ROWS     (4),
      .OUT_ROWS (2),
      .WIDTH    (19)
    ) u_timing (
      .rows_in  (rows),
      .rows_out (sum)
    );

    assign timing_totals[sign] = sum[0] + sum[1];
  end

  // Gain: a(k-1) e(k-1), again for both decisions
  logic [1:0][18:0] gain_totals;

  assign gain_totals[0] = {gain_stage6[17], gain_stage6} - {{4{error[14]}}, error};
  assign gain_totals[1] = {gain_stage6[17], gain_stage6} + {{4{error[14]}}, error};

  // Offset: e(k-1)
  logic [18:0] offset_total;

  assign offset_total = {offset_stage6[17], offset_stage6} + {{4{error[14]}}, error};

  logic [17:0] timing_stage7;
  logic [17:0] gain_stage7;
  logic [17:0] offset_stage7;

  always_ff @(posedge clk) begin
    timing_stage7 <= decision ? clamp18(timing_totals[1]) : clamp18(timing_totals[0]);
    gain_stage7 <= decision ? clamp18(gain_totals[1]) : clamp18(gain_totals[0]);
    offset_stage7 <= clamp18(offset_total);
  end

  // Stage 7: clear the accumulators of the track whose word goes out
  assign timing_next = send ? '0 : timing_stage7;
  assign gain_next = send ? '0 : gain_stage7;
  assign offset_next = send ? '0 : offset_stage7;

  logic [9:0] timing_field;
  logic [8:0] gain_field;
  logic [8:0] offset_field;

  // Scale and clamp to the word's fields
  assign timing_field = (timing_stage7[17:14] == '0 || timing_stage7[17:14] == '1)
                      ? timing_stage7[14:5]
                      : {timing_stage7[17], {9{~timing_stage7[17]}}};
  assign gain_field = (gain_stage7[17:14] == '0 || gain_stage7[17:14] == '1)
                    ? gain_stage7[14:6]
                    : {gain_stage7[17], {8{~gain_stage7[17]}}};
  assign offset_field = (offset_stage7[17:14] == '0 || offset_stage7[17:14] == '1)
                      ? offset_stage7[14:6]
                      : {offset_stage7[17], {8{~offset_stage7[17]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write <= 1'b0;
    end else begin
      error_write <= send;
    end
  end

  // Error word, loaded once a frame
  logic        word_load;
  logic        word_clk;
  logic [31:0] error_word_next;

  assign word_load = !rst_n || send;

  always_comb begin
    if (!rst_n) begin
      error_word_next = '0;
    end else if (send) begin
      error_word_next = {1'b1, track, timing_field, gain_field, offset_field};
    end else begin
      error_word_next = error_word;
    end
  end

  fdts_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  fdts_gate_check #(.WIDTH(32)) u_word_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (word_load),
    .next_state (error_word_next),
    .state      (error_word)
  );

  always_ff @(posedge word_clk) begin
    error_word <= error_word_next;
  end

endmodule
