// Reset synchronizer
module ilf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic meta;
  logic held;

  // Synchronize both edges
  always_ff @(posedge clk) begin
    meta <= reset_n_in;
    held <= meta;
  end

  // Bypass in test mode
  assign reset_out = test_mode ? ~reset_n_in : ~held;

endmodule
