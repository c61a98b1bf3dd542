// 128 x 64 register file wrapper
// The write port runs on wclk and the read port on rclk, which may be
// different clocks. Each port is clocked only in cycles in which it is used:
// its clock gate is enabled by the write or the read, and scan_en opens both
// gates in scan shift.

module rsb_regfile_128x64 (
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // gate the write clock by a write
  rsb_clock_gate u_write_gate (
    .clk     (wclk),
    .enable  (wen),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // gate the read clock by a read
  rsb_clock_gate u_read_gate (
    .clk     (rclk),
    .enable  (ren),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_mem (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
