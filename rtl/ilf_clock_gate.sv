// Clock gate wrapper
module ilf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

endmodule
