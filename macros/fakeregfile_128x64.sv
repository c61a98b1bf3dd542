// 128 x 64 register file model

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        wclk_last;
  logic        rclk_last;
  logic        write_edge;
  logic        read_edge;

  // Both ports share one process, so a rising edge seen on both clocks in one
  // wake-up is the same edge of the same clock and a colliding read gives X.
  always @(wclk or rclk) begin
    write_edge = wclk === 1'b1 && wclk_last === 1'b0;
    read_edge = rclk === 1'b1 && rclk_last === 1'b0;
    wclk_last = wclk;
    rclk_last = rclk;

    // write masked bits
    if (write_edge && wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // read or collide
    if (read_edge && ren_in) begin
      if (write_edge && wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
