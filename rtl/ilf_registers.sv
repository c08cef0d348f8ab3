// Configuration and status registers
module ilf_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  output logic         enable,
  output logic [12:0]  pic_width,
  output logic [12:0]  pic_height,
  output logic [4:0]   cb_qp_offset,
  output logic [4:0]   cr_qp_offset,
  output logic [447:0] cb_qp_table,
  output logic [447:0] cr_qp_table,
  output logic [1:0]   vb_count_x,
  output logic [1:0]   vb_count_y,
  output logic [38:0]  vb_x,
  output logic [38:0]  vb_y,

  input  logic         busy,
  input  logic         picture_start,
  input  logic         picture_done,
  input  logic         ctu_done,
  input  logic         header_mismatch,
  output logic         irq_level
);

endmodule
