// Single-port SRAM wrapper, 2048x39
module ilf_sram_2048x39 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

endmodule
