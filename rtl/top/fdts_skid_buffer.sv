// C1 output buffer

module fdts_skid_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        credit_return,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  output logic        c1_valid,
  output logic [63:0] c1_data,
  input  logic        c1_ready
);

  // The read side holds the credit count for this depth
  localparam int DEPTH         = 8;
  localparam int POINTER_WIDTH = 3;

  logic [63:0]              entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     load;
  logic                     pop;

  // The output register loads when its beat moves or when it is empty, so c1_valid
  // and c1_data hold under back-pressure. c1_ready arrives late in the cycle and
  // reaches the enables of the output flops and the read pointer directly.
  assign load = c1_ready | ~c1_valid;
  assign pop  = load & (count != '0);

  // Store beats from the read chain, each entry on its own gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [63:0] entry_next;
    logic [63:0] stored;

    assign entry_load = !rst_n || (beat_valid && write_pointer == POINTER_WIDTH'(index));
    assign entry_next = (beat_valid && write_pointer == POINTER_WIDTH'(index)) ? beat_data : stored;

    fdts_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_next;
      end
    end

    assign entry[index] = stored;

    fdts_gate_check #(
      .WIDTH (64)
    ) u_entry_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (entry_load),
      .next_state (entry_next),
      .state      (stored)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count        <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH+1)'(beat_valid) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (load) begin
      c1_valid <= count != '0;
    end
  end

  // Open the data register's gate while the buffer holds a beat
  // pop depends on c1_ready, which arrives too late for a gate enable. The
  // registered count opens the gate instead.
  logic        output_clk;
  logic        output_load;
  logic [63:0] c1_data_next;

  assign output_load  = !rst_n || count != '0;
  assign c1_data_next = pop ? entry[read_pointer] : c1_data;

  fdts_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      c1_data <= '0;
    end else begin
      c1_data <= c1_data_next;
    end
  end

  fdts_gate_check #(
    .WIDTH (64)
  ) u_output_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (output_load),
    .next_state (c1_data_next),
    .state      (c1_data)
  );

  // Return the credit of a beat that left the buffer for the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
