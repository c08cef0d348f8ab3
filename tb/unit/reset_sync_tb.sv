// Reset synchronizer unit testbench
module reset_sync_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset;
  int   errors = 0;

  ilf_reset_sync dut (
    .clk        (clk),
    .reset_n_in (reset_n),
    .test_mode  (test_mode),
    .reset_out  (reset)
  );

  always #0.5 clk = ~clk;

  task automatic expect_reset(logic value, string what);
    if (reset !== value) begin
      $display("reset sync: %s: reset_out is %b, expected %b at %0.2f ns", what, reset, value, $realtime);
      errors++;
    end
  endtask

  // Count the rising edges until the output reaches a value
  task automatic expect_edges(logic value, int edges, string what);
    int count = 0;
    while (reset !== value && count < 10) begin
      @(posedge clk);
      #0.1;
      count++;
    end
    if (count != edges) begin
      $display("reset sync: %s: reset_out reached %b after %0d edges, expected %0d", what, value, count, edges);
      errors++;
    end
    else begin
      $display("reset sync: %s after %0d edges", what, count);
    end
  endtask

  initial begin
    // Start in reset with the clock running
    repeat (4) @(posedge clk);
    #0.3;
    expect_reset(1'b1, "functional mode, reset held");

    // Release and assert in functional mode: two edges each way
    reset_n = 1'b1;
    #0.01;
    expect_reset(1'b1, "functional mode, just after release");
    expect_edges(1'b0, 2, "functional mode release");
    #0.3;
    reset_n = 1'b0;
    #0.01;
    expect_reset(1'b0, "functional mode, just after assertion");
    expect_edges(1'b1, 2, "functional mode assertion");

    // Test mode passes the port at once, both ways, with the synchronizer still in reset
    @(posedge clk);
    #0.3;
    test_mode = 1'b1;
    #0.01;
    expect_reset(1'b1, "test mode, port low");
    reset_n = 1'b1;
    #0.01;
    expect_reset(1'b0, "test mode, just after release");
    repeat (3) @(posedge clk);
    #0.3;
    reset_n = 1'b0;
    #0.01;
    expect_reset(1'b1, "test mode, just after assertion");
    #0.1;
    reset_n = 1'b1;
    #0.01;
    expect_reset(1'b0, "test mode, short pulse released");

    // Back to functional mode: the synchronized value takes over again
    repeat (3) @(posedge clk);
    #0.3;
    test_mode = 1'b0;
    #0.01;
    expect_reset(1'b0, "functional mode again, port high");

    if (errors == 0) begin
      $display("RESET SYNC PASS");
    end
    else begin
      $display("RESET SYNC FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
