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

  localparam int SEGMENTS = LUMA_LINES / 4;

  // Track the operations in flight
  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  // Clock each register stage only for a valid operation
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  ilf_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  ilf_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  ilf_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // Carry the tag along
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [TAG_WIDTH-1:0] stage2_tag;

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= in_tag;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_tag <= stage1_tag;
  end

  always_ff @(posedge stage3_clk) begin
    out_tag <= stage2_tag;
  end

  // Split the lines
  logic [LUMA_LINES-1:0][7:0][9:0] line_p;
  logic [LUMA_LINES-1:0][7:0][9:0] line_q;
  logic [LUMA_LINES-1:0][7:0][9:0] filtered_p;
  logic [LUMA_LINES-1:0][7:0][9:0] filtered_q;
  ilf_pkg::segment_t [SEGMENTS-1:0] attr;

  assign line_p = in_p;
  assign line_q = in_q;
  assign attr = in_attr;
  assign out_p = filtered_p;
  assign out_q = filtered_q;

  // Decide and filter each segment
  for (genvar s = 0; s < SEGMENTS; s++) begin : segment
    logic [4:0]       middle_form_p;
    logic [4:0]       middle_form_q;
    logic [2:0]       long_length_p;
    logic [2:0]       long_length_q;
    logic [8:0]       tc;
    logic             strong_shape;
    logic             long_chosen;
    logic [6:0][10:0] limit_p;
    logic [6:0][10:0] limit_q;

    ilf_edge_decision decision (
      .stage1_clk          (stage1_clk),
      .stage2_clk          (stage2_clk),
      .in_p_first          (line_p[4*s]),
      .in_q_first          (line_q[4*s]),
      .in_p_last           (line_p[4*s+3]),
      .in_q_last           (line_q[4*s+3]),
      .in_attr             (attr[s]),
      .in_beta_offset_div2 (in_beta_offset_div2),
      .in_tc_offset_div2   (in_tc_offset_div2),
      .middle_form_p       (middle_form_p),
      .middle_form_q       (middle_form_q),
      .long_length_p         (long_length_p),
      .long_length_q         (long_length_q),
      .tc                  (tc),
      .strong_shape        (strong_shape),
      .long_chosen         (long_chosen),
      .limit_p             (limit_p),
      .limit_q             (limit_q)
    );

    for (genvar l = 4 * s; l < 4 * s + 4; l++) begin : line
      ilf_luma_line filter (
        .stage1_clk    (stage1_clk),
        .stage2_clk    (stage2_clk),
        .stage3_clk    (stage3_clk),
        .in_p          (line_p[l]),
        .in_q          (line_q[l]),
        .middle_form_p (middle_form_p),
        .middle_form_q (middle_form_q),
        .long_length_p   (long_length_p),
        .long_length_q   (long_length_q),
        .tc            (tc),
        .strong_shape  (strong_shape),
        .long_chosen   (long_chosen),
        .limit_p       (limit_p),
        .limit_q       (limit_q),
        .out_p         (filtered_p[l]),
        .out_q         (filtered_q[l])
      );
    end
  end

endmodule
