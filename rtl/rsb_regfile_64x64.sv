// 64 x 64 register file wrapper
// Both ports take their clock from one gate, enabled by a write or a read,
// so that a write and a read in the same cycle reach the memory as one clock
// edge and a read of the slot being written gives unknown data, as the
// memory's rule says. The two ports must therefore run on one clock: rclk
// is the same clock as wclk, and the gate is clocked by wclk.

module rsb_regfile_64x64 (
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic memory_clk;

  // gate both ports' clock by a write or a read
  rsb_clock_gate u_clock_gate (
    .clk     (wclk),
    .enable  (wen | ren),
    .test_en (scan_en),
    .gclk    (memory_clk)
  );

  fakeregfile_64x64 u_mem (
    .wclk      (memory_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (memory_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

`ifndef SYNTHESIS
  // the read port has no clock of its own
  always @(wclk or rclk) begin
    assert (wclk === rclk)
      else $error("rsb_regfile_64x64: rclk differs from wclk");
  end
`endif

endmodule
