// APB slave and crossing into the core clock
module ilf_apb_bridge (
  input  logic        pclk,
  input  logic        preset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [11:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic [31:0] core_rsp_rdata,
  input  logic        core_rsp_err,
  input  logic        core_irq
);

endmodule
