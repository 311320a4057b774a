// Clock gate enable check

module fdts_gate_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] next_state,
  input  logic [WIDTH-1:0] state
);

  // A gate-level run starts every register at random, the reset stages too, so
  // the check waits for three edges of reset in a row
  logic [1:0] reset_cycles;
  logic       reset_seen;
  initial reset_cycles = 2'd0;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 2'd0;
    else if (reset_cycles != 2'd2)
      reset_cycles <= reset_cycles + 2'd1;
    else
      reset_seen <= 1'b1;
  end

  // Require an open gate at every edge that changes the bank
  assert property (@(posedge clk) disable iff (!reset_seen) enable || next_state == state);

endmodule
