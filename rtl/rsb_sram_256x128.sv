// Sample bank wrapper
// The bank is clocked only in cycles in which it is selected: its clock gate
// is enabled by the select, and scan_en opens it in scan shift.

module rsb_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic bank_clk;

  // gate the bank clock by its select
  rsb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  fakeram_256x128 u_mem (
    .clk     (bank_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
