// Deskew SRAM wrapper
// Each port's clock pin takes an edge only in a cycle that uses the port. The
// macro acts on an edge only with that port's enable, so the gates leave its
// function as it was and save the clock-pin energy of idle edges. In scan shift
// test_enable opens both gates.

module fdts_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  fdts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fdts_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
