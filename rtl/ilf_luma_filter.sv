// Luma filter array
module ilf_luma_filter #(
  parameter int LUMA_LINES = 4,
  parameter int TAG_WIDTH = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [LUMA_LINES*80-1:0]     in_p,
  input  logic [LUMA_LINES*80-1:0]     in_q,
  input  logic [LUMA_LINES/4*16-1:0]   in_attr,
  input  logic [4:0]                   in_beta_offset_div2,
  input  logic [4:0]                   in_tc_offset_div2,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  output logic                         out_valid,
  output logic [LUMA_LINES*80-1:0]     out_p,
  output logic [LUMA_LINES*80-1:0]     out_q,
  output logic [TAG_WIDTH-1:0]         out_tag
);

endmodule
