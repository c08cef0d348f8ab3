// Activity windows of the top-level testbench
module activity_tb;

  keelson_ilf_tb bench ();

  realtime first_offer = -1.0;
  realtime last_beat = -1.0;
  string idle_inputs = "held";

  // Take the idle inputs' setting, held by default
  initial begin
    void'($value$plusargs("idle_inputs=%s", idle_inputs));
    if (idle_inputs != "held" && idle_inputs != "random")
      $fatal(1, "activity_tb: +idle_inputs=%s, expected held or random", idle_inputs);
    $display("activity_tb: idle inputs %s", idle_inputs);
  end

  // Let the sources draw random data with valid low through the idle window, as an active upstream stage may.
  // The idle test quiets the sources with the core out of reset, a core reset only while rst_n is low.
  always @(posedge bench.sources_quiet)
    if (idle_inputs == "random" && bench.rst_n === 1'b1)
      bench.sources_quiet = 0;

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
