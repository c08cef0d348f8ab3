// Clock gate wrapper
module ilf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset so that gated flops see the reset edges
  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
