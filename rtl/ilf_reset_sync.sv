// Reset synchronizer
module ilf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

endmodule
