// Scan shift test of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  logic rec_valid = 0;
  logic rec_ready;
  logic [79:0] rec_data = '0;
  logic cdat_valid = 0;
  logic cdat_ready;
  logic [127:0] cdat_data = '0;
  logic flt_valid;
  logic flt_ready = 0;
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

  logic scan_en = 1;
  logic test_mode = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int longest = 0;
  int done = 0;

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

  // Shift both clocks at 100 MHz, pclk out of phase
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(3.7);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Shift the chains of one clock: drive scan_in on the falling edge, and compare scan_out with the bit
  // driven a chain length earlier, inverted where the chain inverts
  task automatic shift(input int first, input int last, input bit on_pclk);
    logic expected;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      if (on_pclk)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan: chain %0d, bit %0d: scan_out %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end
  endtask

  // Read the chains, shift a pattern through each, and judge
  initial begin
    int chains;
    int failed;
    logic [31:0] state;
    failed = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL: the netlist's chain count is missing or not %0d", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      state = 32'h9E3779B9 ^ (chain * 32'h01000193);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        state = state[0] ? (state >> 1) ^ 32'hEDB88320 : state >> 1;
        pattern[chain][i] = state[0];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan: shifting %0d bits through %0d chains, the longest %0d flops", PATTERN_BITS, CHAINS, longest);

    fork
      shift(0, 14, 1'b0);
      shift(15, 15, 1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS)
        failed++;
    end
    if (failed)
      $display("FAIL: %0d of %0d chains shift wrongly", failed, CHAINS);
    else
      $display("PASS: every chain shifts %0d bits from scan_in to scan_out", PATTERN_BITS);
    $finish;
  end

endmodule
