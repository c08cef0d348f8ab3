// Chroma filter
module ilf_chroma_filter #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [159:0]         in_p,
  input  logic [159:0]         in_q,
  input  logic [15:0]          in_attr,
  input  logic [4:0]           in_beta_offset_div2,
  input  logic [4:0]           in_tc_offset_div2,
  input  logic [4:0]           in_qp_offset,
  input  logic [447:0]         in_qp_table,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [159:0]         out_p,
  output logic [159:0]         out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

endmodule
