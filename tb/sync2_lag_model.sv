// Two-flop synchronizer with a late first stage

package sync2_lag_pkg;

  // Extra destination edges before the first stage takes a new value
  int request_lag = 0;
  int gray_lag = 0;

endpackage

module fdts_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] history [DEPTH];
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  bit               carries_request;
  bit               carries_gray;
  string            path;

  function automatic bit named(string name, string leaf);
    return name.len() >= leaf.len() && name.substr(name.len() - leaf.len(), name.len() - 1) == leaf;
  endfunction

  // Tell the crossings apart by instance name
  // A synchronizer of an unknown crossing stops the run, so that a renamed
  // instance cannot lose its lag without notice.
  initial begin
    path = $sformatf("%m");
    carries_request = named(path, "u_sync_request");
    carries_gray = named(path, "u_sync_write_gray") || named(path, "u_sync_read_gray");
    if (!carries_request && !carries_gray && !named(path, "u_sync_acknowledge"))
      $fatal(1, "sync2 lag model: unknown crossing %s", path);
  end

  // Take the input late by the crossing's lag
  always_ff @(posedge clk) begin
    int lag;
    lag = carries_request ? sync2_lag_pkg::request_lag : carries_gray ? sync2_lag_pkg::gray_lag : 0;
    history[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) history[i] <= history[i - 1];
    stage1 <= (lag <= 0) ? data_in : history[(lag > DEPTH ? DEPTH : lag) - 1];
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
