// Unknown control outputs after reset
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam int CORE_SETTLE = 8;
  localparam int APB_SETTLE = 4;
  localparam int ACCESS_LIMIT = 1000;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic rec_valid = 0;
  logic rec_ready;
  logic [79:0] rec_data = 'x;
  logic cdat_valid = 0;
  logic cdat_ready;
  logic [127:0] cdat_data = 'x;
  logic flt_valid;
  logic flt_ready = 1;
  logic [79:0] flt_data;

  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = 'x;
  logic [31:0] pwdata = 'x;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  bit core_checked = 0;
  bit apb_checked = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknowns = 0;
  int accesses = 0;

  keelson_ilf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cdat_valid(cdat_valid),
    .cdat_ready(cdat_ready),
    .cdat_data(cdat_data),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(3.7);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Report one unknown output
  function automatic void unknown(string name, string value);
    if (unknowns < 20)
      $display("four-state: %0s is %0s at %0.1f ns", name, value, $realtime);
    unknowns++;
  endfunction

  // Sample the core outputs in mid-cycle
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(rec_ready))
        unknown("rec_ready", $sformatf("%b", rec_ready));
      if ($isunknown(cdat_ready))
        unknown("cdat_ready", $sformatf("%b", cdat_ready));
      if ($isunknown(flt_valid))
        unknown("flt_valid", $sformatf("%b", flt_valid));
    end
  end

  // Sample the APB outputs in mid-cycle, and the read data while pready is high
  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(pready))
        unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr))
        unknown("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq))
        unknown("irq", $sformatf("%b", irq));
      if (pready === 1'b1 && $isunknown(prdata))
        unknown("prdata", $sformatf("%h", prdata));
    end
  end

  // Start checking each domain once its reset has been low long enough to act
  initial begin
    repeat (CORE_SETTLE) @(posedge clk);
    core_checked = 1;
  end

  initial begin
    repeat (APB_SETTLE) @(posedge pclk);
    apb_checked = 1;
  end

  // Run one APB access, bounded in time
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    psel <= 1;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 'x;
    @(posedge pclk);
    penable <= 1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < ACCESS_LIMIT);
    if (pready !== 1'b1)
      unknown("pready", $sformatf("%b after %0d cycles of an access", pready, cycles));
    $display("four-state: %0s 0x%03h, prdata %h, pslverr %b", write ? "write" : "read", address, prdata, pslverr);
    accesses++;
    psel <= 0;
    penable <= 0;
    paddr <= 'x;
    pwdata <= 'x;
  endtask

  // Reset both domains from the unknown start, access the registers, then reset the core alone
  initial begin
    $display("four-state: both resets low from an unknown start");
    #(100.0);
    rst_n = 1;
    presetn = 1;
    $display("four-state: resets released at %0.1f ns", $realtime);
    repeat (4) @(posedge pclk);
    access(0, 12'h000, 'x);
    access(1, 12'h010, 32'h3);
    access(0, 12'h010, 'x);
    access(0, 12'h008, 'x);
    access(0, 12'h00C, 'x);
    access(0, 12'hFF0, 'x);
    access(1, 12'h004, 32'h1);

    $display("four-state: core reset alone at %0.1f ns", $realtime);
    @(negedge clk);
    rst_n = 0;
    repeat (12) @(posedge clk);
    rst_n = 1;
    access(0, 12'h004, 'x);
    access(0, 12'h000, 'x);
    repeat (200) @(posedge clk);

    $display("four-state: %0d core and %0d APB samples, %0d accesses, %0d unknown", core_samples, apb_samples,
             accesses, unknowns);
    if (unknowns != 0) begin
      $display("FAIL: %0d unknown control output samples after reset", unknowns);
      $error("unknown control outputs");
    end
    else
      $display("PASS: no control output unknown after reset");
    $finish;
  end

endmodule
