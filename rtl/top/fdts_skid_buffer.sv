// C1 output buffer

module fdts_skid_buffer (
  input  logic        clk,
  input  logic        rst_n,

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

  // Store beats from the read chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else if (beat_valid) begin
      entry[write_pointer] <= beat_data;
      write_pointer        <= write_pointer + 1'b1;
    end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_data <= '0;
    end else if (pop) begin
      c1_data <= entry[read_pointer];
    end
  end

  // Return the credit of a beat that left the buffer for the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
