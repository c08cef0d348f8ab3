// Reset synchronizer
module ilf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic meta;
  logic held;
  logic held_reset;
  logic raw_reset;
  logic normal_mode;

  // Synchronize both edges
  always_ff @(posedge clk) begin
    meta <= reset_n_in;
    held <= meta;
  end

  assign held_reset = ~held;

  // Bypass in test mode. The select is built from library cells, because synthesis otherwise adds a
  // consensus term that keeps the raw reset on the output while test_mode is 0.
  INVx1_ASAP7_75t_R reset_invert (
    .A (reset_n_in),
    .Y (raw_reset)
  );

  INVx1_ASAP7_75t_R mode_invert (
    .A (test_mode),
    .Y (normal_mode)
  );

  AO22x1_ASAP7_75t_R bypass (
    .A1 (test_mode),
    .A2 (raw_reset),
    .B1 (normal_mode),
    .B2 (held_reset),
    .Y  (reset_out)
  );

endmodule
