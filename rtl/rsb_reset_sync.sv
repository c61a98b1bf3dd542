// Reset synchronizer

module rsb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // sample the raw reset, so both edges take two clock edges
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst = !sync_stage2;

endmodule
