// Clock gate wrapper

module rsb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
