// SAO, eight samples a cycle
module ilf_sao #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [1:0]           in_comp,
  input  logic [12:0]          in_x,
  input  logic [12:0]          in_y,
  input  logic [299:0]         in_window,
  input  logic [7:0]           in_mask,
  input  logic [12:0]          in_ctu_x0,
  input  logic [12:0]          in_ctu_y0,
  input  logic [123:0]         in_params,
  input  logic [15:0]          in_across,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [12:0]          pic_width,
  input  logic [12:0]          pic_height,
  input  logic [1:0]           vb_count_x,
  input  logic [1:0]           vb_count_y,
  input  logic [38:0]          vb_x,
  input  logic [38:0]          vb_y,
  output logic                 out_valid,
  output logic [79:0]          out_data,
  output logic [TAG_WIDTH-1:0] out_tag
);

endmodule
