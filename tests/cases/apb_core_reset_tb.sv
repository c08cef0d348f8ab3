// APB access answered just before a core reset
module apb_core_reset_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h494C4601;
  localparam int LAST_DELAY = 30;
  localparam real LATEST_NS = 43.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic rec_ready;
  logic cdat_ready;
  logic flt_valid;
  logic [79:0] flt_data;

  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  int errors = 0;
  int during_reset = 0;
  int after_release = 0;
  int before_reset = 0;
  realtime fall_time;
  realtime release_time;

  keelson_ilf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rec_valid(1'b0),
    .rec_ready(rec_ready),
    .rec_data(80'd0),
    .cdat_valid(1'b0),
    .cdat_ready(cdat_ready),
    .cdat_data(128'd0),
    .flt_valid(flt_valid),
    .flt_ready(1'b0),
    .flt_data(flt_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Run clk at 1 ns and pclk at 10 ns with an unrelated phase
  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // Read ID, and assert the core reset a given number of clk cycles after the core answers
  task automatic read_with_reset(input int delay);
    bit completed = 0;
    bit error = 0;
    logic [31:0] data = '0;
    realtime done_time = 0;
    string outcome;
    fork
      begin
        @(posedge pclk);
        psel <= 1;
        penable <= 0;
        pwrite <= 0;
        paddr <= REG_ID;
        @(posedge pclk);
        penable <= 1;
        for (int i = 0; i < 200 && !completed; i++) begin
          @(posedge pclk);
          if (pready === 1'b1) begin
            completed = 1;
            data = prdata;
            error = pslverr;
            done_time = $realtime;
          end
        end
        psel <= 0;
        penable <= 0;
      end
      begin
        wait (dut.bridge.ack === 1'b1);
        repeat (delay) @(posedge clk);
        #0.37;
        rst_n = 0;
        fall_time = $realtime;
        repeat (40) @(posedge clk);
        #0.2;
        rst_n = 1;
        release_time = $realtime;
      end
    join

    // Judge the outcome at the ports: the core answered before the reset took effect, so the access
    // must complete normally, at the latest two pclk cycles after the reset takes effect
    if (!completed) begin
      outcome = "never completed";
      errors++;
    end else if (done_time < fall_time) begin
      outcome = "completed before the reset";
      before_reset++;
    end else if (done_time < release_time) begin
      outcome = "completed during the reset";
      during_reset++;
    end else begin
      outcome = "completed after the release";
      after_release++;
    end
    if (completed && (error !== 1'b0 || data !== ID_VALUE || done_time > fall_time + LATEST_NS)) begin
      errors++;
      outcome = {outcome, ", WRONG"};
    end
    $display("delay %2d clk: %0.1f ns after rst_n fell, pslverr %0d, prdata %08h: %s",
             delay, done_time - fall_time, error, data, outcome);
    repeat (8) @(posedge pclk);
  endtask

  initial begin
    $display("apb_core_reset_tb: core reset 0 to %0d clk cycles after the core answers a read of ID", LAST_DELAY);
    repeat (45) @(posedge clk);
    #0.43;
    rst_n = 1;
    @(posedge pclk);
    #2.9;
    presetn = 1;
    repeat (4) @(posedge pclk);
    for (int delay = 0; delay <= LAST_DELAY; delay++)
      read_with_reset(delay);
    $display("%0d completed before the reset, %0d during it, %0d after the release",
             before_reset, during_reset, after_release);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d wrong outcomes", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
