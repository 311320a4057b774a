// Clock gate enable check

module fdts_gate_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] next_state,
  input  logic [WIDTH-1:0] state
);

  // Require an open gate at every edge that changes the bank
  assert property (@(posedge clk) enable || next_state == state);

endmodule
