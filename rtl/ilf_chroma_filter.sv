// Chroma filter
module ilf_chroma_filter
  import ilf_filter_pkg::*;
#(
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

  // Split the inputs
  logic [3:0][3:0][9:0] p;
  logic [3:0][3:0][9:0] q;
  logic [63:0][6:0]     qp_table;
  ilf_pkg::segment_t    attr;

  assign p = in_p;
  assign q = in_q;
  assign qp_table = in_qp_table;
  assign attr = in_attr;

  // Map the averaged QP through the plane's table
  logic signed [8:0] qp_sum;
  logic [6:0]        qp_chroma;

  assign qp_sum = signed'({3'b000, attr.qp}) + signed'({{4{in_qp_offset[4]}}, in_qp_offset});
  assign qp_chroma = qp_table[clip_to_63(qp_sum)];

  // Stand p1 in for p2 and p3 on a CTU boundary
  logic                 boundary;
  logic [3:0][3:0][9:0] decision_p;

  assign boundary = attr.len_p != 3'd3;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      decision_p[l] = p[l];
      if (boundary) begin
        decision_p[l][2] = p[l][1];
        decision_p[l][3] = p[l][1];
      end
    end
  end

  // Measure the activity of each line
  logic [3:0][11:0] activity;
  logic [3:0][10:0] flatness;
  logic [3:0][9:0]  edge_step;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      activity[l] = 12'(curvature(decision_p[l][2], decision_p[l][1], decision_p[l][0]))
                  + 12'(curvature(q[l][2], q[l][1], q[l][0]));
      flatness[l] = 11'(distance(decision_p[l][3], decision_p[l][0])) + 11'(distance(q[l][0], q[l][3]));
      edge_step[l] = distance(p[l][0], q[l][0]);
    end
  end

  // Register the first cycle
  logic [3:0][3:0][9:0] stage1_p;
  logic [3:0][3:0][9:0] stage1_q;
  logic [6:0]           stage1_qp_chroma;
  logic [4:0]           stage1_beta_offset_div2;
  logic [4:0]           stage1_tc_offset_div2;
  logic [1:0]           stage1_bs;
  logic                 stage1_boundary;
  logic                 stage1_large_q;
  logic [3:0][11:0]     stage1_activity;
  logic [3:0][10:0]     stage1_flatness;
  logic [3:0][9:0]      stage1_edge_step;

  always_ff @(posedge stage1_clk) begin
    stage1_p <= p;
    stage1_q <= q;
    stage1_qp_chroma <= qp_chroma;
    stage1_beta_offset_div2 <= in_beta_offset_div2;
    stage1_tc_offset_div2 <= in_tc_offset_div2;
    stage1_bs <= attr.bs;
    stage1_boundary <= boundary;
    stage1_large_q <= attr.len_q == 3'd3;
    stage1_activity <= activity;
    stage1_flatness <= flatness;
    stage1_edge_step <= edge_step;
  end

  // Look up beta and tc
  logic signed [8:0] beta_sum;
  logic signed [8:0] tc_sum;
  logic [6:0]        beta_entry;
  logic [9:0]        step_limit;
  logic [8:0]        tc;

  assign beta_sum = signed'({{2{stage1_qp_chroma[6]}}, stage1_qp_chroma})
                  + signed'({{3{stage1_beta_offset_div2[4]}}, stage1_beta_offset_div2, 1'b0});
  assign tc_sum = signed'({{2{stage1_qp_chroma[6]}}, stage1_qp_chroma})
                + signed'({6'b000000, stage1_bs, 1'b0})
                + signed'({{3{stage1_tc_offset_div2[4]}}, stage1_tc_offset_div2, 1'b0}) - 9'sd2;
  assign beta_entry = BETA_TABLE[clip_to_63(beta_sum)];
  assign step_limit = TC_STEP_TABLE[clip_to_65(tc_sum)];
  assign tc = TC_TABLE[clip_to_65(tc_sum)];

  // Choose the large filter for each pair of lines
  //
  // Each pair of chroma lines lies beside one 4x4 luma block, so lines 0 and 1 decide for
  // themselves and lines 2 and 3 for themselves.
  logic [3:0] sample_ok;
  logic [1:0] choose_large;
  logic       filter_on;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sample_ok[l] = ({stage1_activity[l], 1'b0} < 13'(beta_entry))
                   && (stage1_flatness[l] < 11'(beta_entry[6:1]))
                   && (stage1_edge_step[l] < step_limit);
    end
    for (int h = 0; h < 2; h++) begin
      choose_large[h] = stage1_large_q
                      && (13'(stage1_activity[2 * h]) + 13'(stage1_activity[2 * h + 1])
                          < 13'({beta_entry, 2'b00}))
                      && sample_ok[2 * h]
                      && sample_ok[2 * h + 1];
    end
  end

  assign filter_on = stage1_bs != 2'd0;

  // Compute the large and normal filters of each line
  logic [3:0][2:0][9:0]  large_p;
  logic [3:0][2:0][9:0]  large_q;
  logic [3:0][11:0]      normal_p0;
  logic [3:0][11:0]      normal_q0;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [12:0] p0;
      logic [12:0] p1;
      logic [12:0] p2;
      logic [12:0] p3;
      logic [12:0] q0;
      logic [12:0] q1;
      logic [12:0] q2;
      logic [12:0] q3;
      logic signed [13:0] normal_sum;
      logic signed [10:0] normal_delta;
      p0 = 13'(stage1_p[l][0]);
      p1 = 13'(stage1_p[l][1]);
      p2 = stage1_boundary ? p1 : 13'(stage1_p[l][2]);
      p3 = stage1_boundary ? p1 : 13'(stage1_p[l][3]);
      q0 = 13'(stage1_q[l][0]);
      q1 = 13'(stage1_q[l][1]);
      q2 = 13'(stage1_q[l][2]);
      q3 = 13'(stage1_q[l][3]);
      large_p[l][0] = 10'((p3 + p2 + p1 + 13'd2 * p0 + q0 + q1 + q2 + 13'd4) >> 3);
      large_p[l][1] = 10'((13'd2 * p3 + p2 + 13'd2 * p1 + p0 + q0 + q1 + 13'd4) >> 3);
      large_p[l][2] = 10'((13'd3 * p3 + 13'd2 * p2 + p1 + p0 + q0 + 13'd4) >> 3);
      large_q[l][0] = 10'((p2 + p1 + p0 + 13'd2 * q0 + q1 + q2 + q3 + 13'd4) >> 3);
      large_q[l][1] = 10'((p1 + p0 + q0 + 13'd2 * q1 + q2 + 13'd2 * q3 + 13'd4) >> 3);
      large_q[l][2] = 10'((p0 + q0 + q1 + 13'd2 * q2 + 13'd3 * q3 + 13'd4) >> 3);
      normal_sum = signed'({1'b0, q0} - {1'b0, p0}) * 14'sd4 + signed'({1'b0, p1}) - signed'({1'b0, q1}) + 14'sd4;
      normal_delta = 11'(normal_sum >>> 3);
      normal_p0[l] = 12'(signed'({2'b00, stage1_p[l][0]}) + 12'(normal_delta));
      normal_q0[l] = 12'(signed'({2'b00, stage1_q[l][0]}) - 12'(normal_delta));
    end
  end

  // Select the filter of each position
  logic [3:0][2:0][11:0] value_p;
  logic [3:0][2:0][11:0] value_q;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 3; i++) begin
        value_p[l][i] = 12'(large_p[l][i]);
        value_q[l][i] = 12'(large_q[l][i]);
      end
      if (!choose_large[l / 2]) begin
        value_p[l][0] = normal_p0[l];
        value_q[l][0] = normal_q0[l];
      end
    end
  end

  // Register the second cycle
  logic [3:0][3:0][9:0]  stage2_p;
  logic [3:0][3:0][9:0]  stage2_q;
  logic [3:0][2:0][11:0] stage2_value_p;
  logic [3:0][2:0][11:0] stage2_value_q;
  logic [1:0]            stage2_large;
  logic                  stage2_filter_on;
  logic                  stage2_boundary;
  logic [8:0]            stage2_tc;

  always_ff @(posedge stage2_clk) begin
    stage2_p <= stage1_p;
    stage2_q <= stage1_q;
    stage2_value_p <= value_p;
    stage2_value_q <= value_q;
    stage2_large <= choose_large;
    stage2_filter_on <= filter_on;
    stage2_boundary <= stage1_boundary;
    stage2_tc <= tc;
  end

  // Limit the positions that the chosen filter changes
  logic [1:0][2:0][10:0] limit_p;
  logic [1:0][2:0][10:0] limit_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 3; i++) begin
        limit_p[h][i] = 11'd0;
        limit_q[h][i] = 11'd0;
        if (stage2_filter_on && (i == 0 || stage2_large[h])) begin
          limit_q[h][i] = 11'(stage2_tc);
        end
        if (stage2_filter_on && (i == 0 || (stage2_large[h] && !stage2_boundary))) begin
          limit_p[h][i] = 11'(stage2_tc);
        end
      end
    end
  end

  // Clip each position to its limit
  always_ff @(posedge stage3_clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 3; i++) begin
        out_p[(l * 4 + i) * 10 +: 10] <= clip_to_window(stage2_p[l][i], limit_p[l / 2][i],
                                                        13'(signed'(stage2_value_p[l][i])));
        out_q[(l * 4 + i) * 10 +: 10] <= clip_to_window(stage2_q[l][i], limit_q[l / 2][i],
                                                        13'(signed'(stage2_value_q[l][i])));
      end
      out_p[(l * 4 + 3) * 10 +: 10] <= stage2_p[l][3];
      out_q[(l * 4 + 3) * 10 +: 10] <= stage2_q[l][3];
    end
  end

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

endmodule
