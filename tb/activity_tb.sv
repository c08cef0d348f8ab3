// Busy window of the top-level testbench
module activity_tb;

  keelson_ilf_tb bench ();

  realtime first_offer = -1.0;
  realtime last_beat = -1.0;

  // Note the first sample beat offered and the last output beat taken
  always @(posedge bench.clk) begin
    if (bench.rec_valid && first_offer < 0.0)
      first_offer = $realtime;
    if (bench.flt_valid && bench.flt_ready)
      last_beat = $realtime;
  end

  final begin
    $display("FIGURE busy_start_ns %0.3f", first_offer);
    $display("FIGURE busy_end_ns %0.3f", last_beat);
    $display("FIGURE run_end_ns %0.3f", $realtime);
  end

endmodule
