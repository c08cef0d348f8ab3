// Boundary strength and filter lengths
module ilf_boundary_strength (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic [127:0] cdat_data,

  input  logic [12:0]  pic_width,
  input  logic [12:0]  pic_height,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [255:0] hdr_data,

  output logic         attr_valid,
  input  logic         attr_ready,
  output logic [63:0]  attr_data,

  output logic         picture_start,
  output logic         header_mismatch
);

endmodule
