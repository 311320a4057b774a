// Asynchronous FIFO reset crossing testbench

`timescale 1ns/1ps

module async_fifo_crossing #(
  parameter string NAME = "fifo",
  parameter int    WIDTH = 32,
  parameter int    WRITE_PERIOD_PS = 1000,
  parameter int    WRITE_START_PS = 500,
  parameter int    READ_PERIOD_PS = 1000,
  parameter int    READ_START_PS = 500
) (
  input  logic start,
  output logic done,
  output int   failures,
  output int   cases,
  output int   failed_cases
);

  localparam int DEPTH = 8;
  localparam int PHASES = 8;
  localparam int TRAFFIC_WORDS = 29;
  localparam int POINTER_AT_RESET = TRAFFIC_WORDS % 16;
  localparam int SLOW_PERIOD_PS = WRITE_PERIOD_PS > READ_PERIOD_PS ? WRITE_PERIOD_PS : READ_PERIOD_PS;
  localparam int FAST_PERIOD_PS = WRITE_PERIOD_PS < READ_PERIOD_PS ? WRITE_PERIOD_PS : READ_PERIOD_PS;

  logic             write_clk;
  logic             write_rst_n;
  logic             write_enable;
  logic [WIDTH-1:0] write_data;
  logic             full;
  logic             write_in_reset;
  logic             read_clk;
  logic             read_rst_n;
  logic             read_enable;
  logic [WIDTH-1:0] read_data;
  logic             empty;
  logic [3:0]       occupancy;
  logic             read_in_reset;

  fdts_async_fifo #(.WIDTH(WIDTH)) dut (
    .write_clk      (write_clk),
    .write_rst_n    (write_rst_n),
    .write_enable   (write_enable),
    .write_data     (write_data),
    .full           (full),
    .write_in_reset (write_in_reset),
    .read_clk       (read_clk),
    .read_rst_n     (read_rst_n),
    .read_enable    (read_enable),
    .read_data      (read_data),
    .empty          (empty),
    .occupancy      (occupancy),
    .read_in_reset  (read_in_reset),
    .scan_en        (1'b0)
  );

  // Clocks
  // The start offsets differ by 8 ps modulo 10 ps, so no edge of one clock
  // ever meets an edge of the other and no result depends on event order.
  initial begin
    write_clk = 1'b0;
    #(WRITE_START_PS / 1000.0);
    forever begin
      write_clk = 1'b1;
      #(WRITE_PERIOD_PS / 2000.0);
      write_clk = 1'b0;
      #(WRITE_PERIOD_PS / 2000.0);
    end
  end

  initial begin
    read_clk = 1'b0;
    #(READ_START_PS / 1000.0);
    forever begin
      read_clk = 1'b1;
      #(READ_PERIOD_PS / 2000.0);
      read_clk = 1'b0;
      #(READ_PERIOD_PS / 2000.0);
    end
  end

  // Case state
  string            case_name;
  int               case_failures;
  int               case_first_word;
  int               case_offset_ps;
  logic [WIDTH-1:0] expected [$];
  int               written;
  int               write_limit;
  bit               writing;
  bit               reading;
  bit               stalls;
  bit               read_watch;
  bit               read_held;
  bit               occupancy_wrong;
  bit               write_watch;
  bit               write_held;

  initial begin
    done = 1'b0;
    failures = 0;
    cases = 0;
    failed_cases = 0;
    written = 0;
    write_limit = -1;
    writing = 1'b0;
    reading = 1'b0;
    stalls = 1'b0;
    read_watch = 1'b0;
    write_watch = 1'b0;
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    write_enable = 1'b0;
    read_enable = 1'b0;
    write_data = '0;
  end

  function automatic void fail(string message);
    failures++;
    case_failures++;
    if (case_failures <= 4)
      $display("FIFO BENCH FAIL at %0.3f ns: %s, %s: %s", $realtime, NAME, case_name, message);
  endfunction

  // Number every word, so a stale entry names the word it was
  function automatic logic [WIDTH-1:0] make_word(int index);
    logic [95:0] wide;
    wide = {16'h5a3c ^ 16'(index >> 8), ~32'(index), 16'h0f96, 32'(index)};
    return wide[WIDTH-1:0];
  endfunction

  function automatic int word_number(logic [WIDTH-1:0] word);
    return int'(word[31:0]) - case_first_word;
  endfunction

  // Copy the time into a real first, since a cast of an expression in
  // $realtime takes whole nanoseconds in this Verilator
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  function automatic int phase_of(longint time_ps, int period_ps, int start_ps);
    return int'(((time_ps - start_ps) % period_ps + period_ps) % period_ps);
  endfunction

  // Drivers
  always @(negedge write_clk) begin
    write_enable = writing && (write_limit < 0 || written < write_limit);
    write_data = make_word(written);
  end

  always @(negedge read_clk) begin
    read_enable = reading && !(stalls && $urandom_range(3) == 0);
  end

  // Write monitor
  always @(posedge write_clk) begin
    if (write_watch) begin
      if (write_in_reset) begin
        write_held = 1'b1;
      end else if (write_held) begin
        write_watch = 1'b0;
        if (dut.write_pointer != 4'd0 || dut.write_gray != 4'd0)
          fail($sformatf("write pointer %0d (Gray %b) after the round trip", dut.write_pointer, dut.write_gray));
      end
    end

    if (write_in_reset) begin
      expected.delete();
    end else if (write_enable && !full) begin
      expected.push_back(write_data);
      written++;
      if (expected.size() > DEPTH)
        fail($sformatf("%0d unread words accepted", expected.size()));
    end
  end

  // Read monitor
  // The watch ends at the first edge out of reset, ahead of that edge's read.
  always @(posedge read_clk) begin
    if (read_watch) begin
      if (read_in_reset) begin
        read_held = 1'b1;
      end else if (read_held) begin
        read_watch = 1'b0;
        if (dut.read_pointer != 4'd0 || dut.read_gray != 4'd0)
          fail($sformatf("read pointer %0d (Gray %b) after the round trip", dut.read_pointer, dut.read_gray));
      end
    end
    if (read_watch && occupancy != 4'd0 && !occupancy_wrong) begin
      occupancy_wrong = 1'b1;
      fail($sformatf("occupancy %0d with nothing to read", occupancy));
    end

    if (read_enable && !empty) begin
      if (expected.size() == 0 && read_watch) begin
        fail($sformatf("stale word %0d taken before the read side was released", word_number(read_data)));
      end else if (expected.size() == 0) begin
        fail($sformatf("stale word %0d taken", word_number(read_data)));
      end else begin
        if (read_data !== expected[0])
          fail($sformatf("word %0d taken where word %0d was due", word_number(read_data), word_number(expected[0])));
        else if (read_watch)
          fail($sformatf("word %0d taken before the read side was released", word_number(read_data)));
        void'(expected.pop_front());
      end
    end
  end

  task automatic wait_slow(int periods);
    #(periods * SLOW_PERIOD_PS / 1000.0);
  endtask

  // Drive a reset input just after an edge of its own clock
  task automatic set_reset(bit write_side, logic value);
    if (write_side) begin
      @(posedge write_clk);
      #0.1;
      write_rst_n = value;
    end else begin
      @(posedge read_clk);
      #0.1;
      read_rst_n = value;
    end
  endtask

  task automatic drain(string step);
    reading = 1'b1;
    stalls = 1'b0;
    for (int i = 0; i < 64 * DEPTH && (expected.size() != 0 || !empty); i++) @(posedge read_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d words still unread %s", expected.size(), step));
    wait_slow(6);
    if (!empty || occupancy != 4'd0)
      fail($sformatf("empty %b, occupancy %0d once drained %s", empty, occupancy, step));
  endtask

  task automatic run_case(bit write_side, int request_lag, int gray_lag, int phase);
    int own_period;
    int other_period;
    int other_start;
    int hold;
    int tries;
    int first;
    longint next_edge;

    case_failures = 0;
    cases++;

    // Set the lags while every crossing is still
    writing = 1'b0;
    reading = 1'b0;
    stalls = 1'b0;
    wait_slow(4);
    sync2_lag_pkg::request_lag = request_lag;
    sync2_lag_pkg::gray_lag = gray_lag;

    // Reset both sides
    fork
      set_reset(1'b1, 1'b0);
      set_reset(1'b0, 1'b0);
    join
    wait_slow(8);
    fork
      set_reset(1'b1, 1'b1);
      set_reset(1'b0, 1'b1);
    join
    for (int i = 0; i < 64 && (write_in_reset || read_in_reset); i++) wait_slow(1);
    if (write_in_reset || read_in_reset)
      fail("the first reset never ended");
    wait_slow(4);
    case_first_word = written;

    // Run traffic until both pointers reach 13
    write_limit = written + TRAFFIC_WORDS;
    writing = 1'b1;
    reading = 1'b1;
    stalls = 1'b1;
    for (int i = 0; i < 64 * TRAFFIC_WORDS && written < write_limit; i++) wait_slow(1);
    writing = 1'b0;
    drain("after traffic");
    if (dut.write_pointer != 4'(POINTER_AT_RESET) || dut.read_pointer != 4'(POINTER_AT_RESET))
      fail($sformatf("pointers at %0d and %0d before the reset", dut.write_pointer, dut.read_pointer));

    // Find an own edge whose phase to the other clock lies in the bin
    own_period = write_side ? WRITE_PERIOD_PS : READ_PERIOD_PS;
    other_period = write_side ? READ_PERIOD_PS : WRITE_PERIOD_PS;
    other_start = write_side ? READ_START_PS : WRITE_START_PS;
    tries = 0;
    do begin
      if (write_side) @(posedge write_clk);
      else @(posedge read_clk);
      next_edge = now_ps() + own_period;
      tries++;
    end while (phase_of(next_edge, other_period, other_start) * PHASES / other_period != phase && tries < 1000);
    if (tries == 1000)
      fail("no edge found in the phase bin");
    case_offset_ps = phase_of(next_edge, other_period, other_start);
    #0.1;

    // Assert the side's reset with words offered and the reader running
    read_watch = 1'b1;
    read_held = 1'b0;
    occupancy_wrong = 1'b0;
    write_watch = 1'b1;
    write_held = 1'b0;
    write_limit = -1;
    writing = 1'b1;
    reading = 1'b1;
    if (write_side) write_rst_n = 1'b0;
    else read_rst_n = 1'b0;
    hold = 2 + 2 * (phase % 4);
    repeat (hold) begin
      if (write_side) @(posedge write_clk);
      else @(posedge read_clk);
    end
    #0.1;
    if (write_side) write_rst_n = 1'b1;
    else read_rst_n = 1'b1;

    // Wait for the round trip on both sides
    for (int i = 0; i < 64 * SLOW_PERIOD_PS / FAST_PERIOD_PS && (read_watch || write_watch); i++)
      #(FAST_PERIOD_PS / 1000.0);
    if (read_watch && read_held)
      fail("the read side never left reset");
    else if (read_watch)
      fail("the read side was never held in reset");
    if (write_watch && write_held)
      fail("the write side never left reset");
    else if (write_watch)
      fail("the write side was never held in reset");
    read_watch = 1'b0;
    write_watch = 1'b0;

    // Pass a few words after the round trip
    write_limit = written + 6;
    for (int i = 0; i < 64 && written < write_limit; i++) wait_slow(1);
    writing = 1'b0;
    drain("after the round trip");

    // Fill the buffer with the reader stopped, then empty it
    reading = 1'b0;
    wait_slow(2);
    first = written;
    write_limit = -1;
    writing = 1'b1;
    #(3 * DEPTH * WRITE_PERIOD_PS / 1000.0);
    writing = 1'b0;
    wait_slow(2);
    if (written - first != DEPTH)
      fail($sformatf("%0d words accepted with the reader stopped", written - first));
    if (!full)
      fail("full low with eight words in the buffer");
    if (occupancy != 4'(DEPTH))
      fail($sformatf("occupancy %0d with eight words in the buffer", occupancy));
    drain("after filling the buffer");

    if (case_failures != 0) failed_cases++;
  endtask

  task automatic run_group(bit write_side, int request_lag, int gray_lag, string lag_name);
    int group_failed;
    string side;
    string other;
    string failed_phases;
    string offsets;

    side = "read";
    other = "write";
    if (write_side) begin
      side = "write";
      other = "read";
    end
    group_failed = 0;
    failed_phases = "";
    offsets = "";
    for (int phase = 0; phase < PHASES; phase++) begin
      case_name = $sformatf("%s side reset, %s, phase %0d", side, lag_name, phase);
      run_case(write_side, request_lag, gray_lag, phase);
      offsets = {offsets, $sformatf(" %0d", case_offset_ps)};
      if (case_failures != 0) begin
        group_failed++;
        failed_phases = {failed_phases, $sformatf(" %0d", phase)};
      end
    end
    if (group_failed == 0)
      $display("fifo: %s, %s side reset, %s: %0d phases pass", NAME, side, lag_name, PHASES);
    else
      $display("fifo: %s, %s side reset, %s: %0d of %0d phases fail (phases%s)", NAME, side, lag_name,
               group_failed, PHASES, failed_phases);
    $display("fifo:   reset taken%s ps after a %s clock edge", offsets, other);
  endtask

  // Sweep the reset side, the crossing lags and the clock phase
  initial begin
    int source_cycle;

    wait (start);
    $display("fifo: %s, %0d bits, write clock %0.2f ns, read clock %0.2f ns", NAME, WIDTH,
             WRITE_PERIOD_PS / 1000.0, READ_PERIOD_PS / 1000.0);
    for (int side = 1; side >= 0; side--) begin
      source_cycle = side ? (WRITE_PERIOD_PS + READ_PERIOD_PS - 1) / READ_PERIOD_PS
                          : (READ_PERIOD_PS + WRITE_PERIOD_PS - 1) / WRITE_PERIOD_PS;
      run_group(side[0], 0, 0, "no lag");
      run_group(side[0], 1, 0, "request 1 edge late");
      if (source_cycle > 1)
        run_group(side[0], source_cycle, 0, $sformatf("request %0d edges late", source_cycle));
      run_group(side[0], 0, 1, "Gray bus 1 edge late");
    end
    sync2_lag_pkg::request_lag = 0;
    sync2_lag_pkg::gray_lag = 0;
    done = 1'b1;
  end

endmodule

module fdts_async_fifo_tb;

  logic elastic_start;
  logic elastic_done;
  int   elastic_failures;
  int   elastic_cases;
  int   elastic_failed;
  logic error_start;
  logic error_done;
  int   error_failures;
  int   error_cases;
  int   error_failed;

  async_fifo_crossing #(
    .NAME            ("elastic buffer"),
    .WIDTH           (66),
    .WRITE_PERIOD_PS (8290),
    .WRITE_START_PS  (4148),
    .READ_PERIOD_PS  (1000),
    .READ_START_PS   (500)
  ) u_elastic (
    .start        (elastic_start),
    .done         (elastic_done),
    .failures     (elastic_failures),
    .cases        (elastic_cases),
    .failed_cases (elastic_failed)
  );

  async_fifo_crossing #(
    .NAME            ("error FIFO"),
    .WIDTH           (32),
    .WRITE_PERIOD_PS (1000),
    .WRITE_START_PS  (500),
    .READ_PERIOD_PS  (8290),
    .READ_START_PS   (4148)
  ) u_error (
    .start        (error_start),
    .done         (error_done),
    .failures     (error_failures),
    .cases        (error_cases),
    .failed_cases (error_failed)
  );

  // Run the two FIFOs in turn, since the lags are shared
  initial begin
    int failures;

    elastic_start = 1'b0;
    error_start = 1'b0;
    #1;
    elastic_start = 1'b1;
    wait (elastic_done);
    error_start = 1'b1;
    wait (error_done);
    failures = elastic_failures + error_failures;
    $display("fifo: %0d cases, %0d failed, %0.1f us simulated", elastic_cases + error_cases,
             elastic_failed + error_failed, $realtime / 1000.0);
    if (failures == 0)
      $display("FIFO BENCH PASS");
    else
      $display("FIFO BENCH FAIL %0d", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FIFO BENCH FAIL watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
