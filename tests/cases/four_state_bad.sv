// APB ready from a flop without reset, which stays unknown after reset
module keelson_ilf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [79:0]  rec_data,
  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic [127:0] cdat_data,
  output logic         flt_valid,
  input  logic         flt_ready,
  output logic [79:0]  flt_data,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready_toggle;

  // Toggle ready in each access phase, with no reset
  always_ff @(posedge pclk) begin
    if (psel && penable) begin
      ready_toggle <= ~ready_toggle;
    end
  end

  assign pready = ready_toggle;
  assign pslverr = 1'b0;
  assign prdata = '0;
  assign irq = 1'b0;
  assign rec_ready = 1'b0;
  assign cdat_ready = 1'b0;
  assign flt_valid = 1'b0;
  assign flt_data = '0;
  assign scan_out = '0;

endmodule
