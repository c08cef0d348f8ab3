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
  input  ilf_pkg::chroma_attr_t in_attr,
  input  logic [4:0]           in_beta_offset_div2,
  input  logic [4:0]           in_tc_offset_div2,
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
  logic [3:0][3:0][9:0]        p;
  logic [3:0][3:0][9:0]        q;
  ilf_pkg::chroma_half_t [1:0] half;
  logic                        boundary;

  assign p = in_p;
  assign q = in_q;
  assign half[0] = in_attr.first;
  assign half[1] = in_attr.second;
  assign boundary = in_attr.boundary;

  // Stand p1 in for p2 and p3 on a CTU boundary, in the decisions and the large filter alike
  logic [3:0][3:0][9:0] decision_p;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      decision_p[l] = p[l];
      if (boundary) begin
        decision_p[l][2] = p[l][1];
        decision_p[l][3] = p[l][1];
      end
    end
  end

  // Measure the activity terms of each line
  logic [3:0][10:0] curve_p;
  logic [3:0][10:0] curve_q;
  logic [3:0][9:0]  flat_p;
  logic [3:0][9:0]  flat_q;
  logic [3:0][9:0]  edge_step;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      curve_p[l] = curvature(decision_p[l][2], decision_p[l][1], decision_p[l][0]);
      curve_q[l] = curvature(q[l][2], q[l][1], q[l][0]);
      flat_p[l] = distance(decision_p[l][3], decision_p[l][0]);
      flat_q[l] = distance(q[l][0], q[l][3]);
      edge_step[l] = distance(p[l][0], q[l][0]);
    end
  end

  // Register the first cycle
  logic [3:0][3:0][9:0] stage1_p;
  logic [3:0][9:0]      stage1_p2_used;
  logic [3:0][9:0]      stage1_p3_used;
  logic [3:0][3:0][9:0] stage1_q;
  logic [1:0][6:0]      stage1_qp_chroma;
  logic [4:0]           stage1_beta_offset_div2;
  logic [4:0]           stage1_tc_offset_div2;
  logic [1:0][1:0]      stage1_bs;
  logic                 stage1_boundary;
  logic [1:0]           stage1_large_q;
  logic [3:0][10:0]     stage1_curve_p;
  logic [3:0][10:0]     stage1_curve_q;
  logic [3:0][9:0]      stage1_flat_p;
  logic [3:0][9:0]      stage1_flat_q;
  logic [3:0][9:0]      stage1_edge_step;

  always_ff @(posedge stage1_clk) begin
    stage1_p <= p;
    for (int l = 0; l < 4; l++) begin
      stage1_p2_used[l] <= decision_p[l][2];
      stage1_p3_used[l] <= decision_p[l][3];
    end
    stage1_q <= q;
    for (int h = 0; h < 2; h++) begin
      stage1_qp_chroma[h] <= half[h].qp;
      stage1_bs[h] <= half[h].bs;
      stage1_large_q[h] <= half[h].large_blocks;
    end
    stage1_beta_offset_div2 <= in_beta_offset_div2;
    stage1_tc_offset_div2 <= in_tc_offset_div2;
    stage1_boundary <= boundary;
    stage1_curve_p <= curve_p;
    stage1_curve_q <= curve_q;
    stage1_flat_p <= flat_p;
    stage1_flat_q <= flat_q;
    stage1_edge_step <= edge_step;
  end

  // Look up beta and tc of each half
  logic [1:0][8:0] beta_sum;
  logic [1:0][8:0] tc_sum;
  logic [1:0][6:0] beta_entry;
  logic [1:0][9:0] step_limit;
  logic [1:0][8:0] tc;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      beta_sum[h] = {{2{stage1_qp_chroma[h][6]}}, stage1_qp_chroma[h]}
                  + {{3{stage1_beta_offset_div2[4]}}, stage1_beta_offset_div2, 1'b0};
      tc_sum[h] = {{2{stage1_qp_chroma[h][6]}}, stage1_qp_chroma[h]}
                + {6'b000000, stage1_bs[h], 1'b0}
                + {{3{stage1_tc_offset_div2[4]}}, stage1_tc_offset_div2, 1'b0} - 9'd2;
      beta_entry[h] = BETA_TABLE[clip_to_63(signed'(beta_sum[h]))];
      step_limit[h] = TC_STEP_TABLE[clip_to_65(signed'(tc_sum[h]))];
      tc[h] = TC_TABLE[clip_to_65(signed'(tc_sum[h]))];
    end
  end

  // Choose the large filter for each pair of lines
  //
  // Each pair of chroma lines lies beside one 4x4 luma block, so lines 0 and 1 decide for
  // themselves and lines 2 and 3 for themselves.
  logic [3:0] sample_ok;
  logic [1:0] choose_large;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sample_ok[l] = ({12'(stage1_curve_p[l]) + 12'(stage1_curve_q[l]), 1'b0} < 13'(beta_entry[l / 2]))
                   && (11'(stage1_flat_p[l]) + 11'(stage1_flat_q[l]) < 11'(beta_entry[l / 2][6:1]))
                   && (stage1_edge_step[l] < step_limit[l / 2]);
    end
    for (int h = 0; h < 2; h++) begin
      choose_large[h] = stage1_large_q[h]
                      && (14'(stage1_curve_p[2 * h]) + 14'(stage1_curve_q[2 * h]) + 14'(stage1_curve_p[2 * h + 1])
                          + 14'(stage1_curve_q[2 * h + 1]) < {5'b00000, beta_entry[h], 2'b00})
                      && sample_ok[2 * h]
                      && sample_ok[2 * h + 1];
    end
  end

  // Compute the steps of the large and normal filters of each line
  logic [3:0][2:0][11:0] large_step_p;
  logic [3:0][2:0][11:0] large_step_q;
  logic [3:0][11:0]      normal_step;
  logic [3:0][11:0]      normal_step_negated;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [13:0] p0;
      logic signed [13:0] p1;
      logic signed [13:0] p2;
      logic signed [13:0] p2_used;
      logic signed [13:0] p3_used;
      logic signed [13:0] q0;
      logic signed [13:0] q1;
      logic signed [13:0] q2;
      logic signed [13:0] q3;
      logic signed [13:0] normal;
      p0 = signed'(14'(stage1_p[l][0]));
      p1 = signed'(14'(stage1_p[l][1]));
      p2 = signed'(14'(stage1_p[l][2]));
      p2_used = signed'(14'(stage1_p2_used[l]));
      p3_used = signed'(14'(stage1_p3_used[l]));
      q0 = signed'(14'(stage1_q[l][0]));
      q1 = signed'(14'(stage1_q[l][1]));
      q2 = signed'(14'(stage1_q[l][2]));
      q3 = signed'(14'(stage1_q[l][3]));
      large_step_p[l][0] = 12'((p3_used + p2_used + p1 - 14'sd6 * p0 + q0 + q1 + q2 + 14'sd4) >>> 3);
      large_step_p[l][1] = 12'((14'sd2 * p3_used + p2_used - 14'sd6 * p1 + p0 + q0 + q1 + 14'sd4) >>> 3);
      large_step_p[l][2] = 12'((14'sd3 * p3_used + 14'sd2 * p2_used - 14'sd8 * p2 + p1 + p0 + q0 + 14'sd4) >>> 3);
      large_step_q[l][0] = 12'((p2_used + p1 + p0 - 14'sd6 * q0 + q1 + q2 + q3 + 14'sd4) >>> 3);
      large_step_q[l][1] = 12'((p1 + p0 + q0 - 14'sd6 * q1 + q2 + 14'sd2 * q3 + 14'sd4) >>> 3);
      large_step_q[l][2] = 12'((p0 + q0 + q1 - 14'sd6 * q2 + 14'sd3 * q3 + 14'sd4) >>> 3);
      normal = (14'sd4 * (q0 - p0) + p1 - q1 + 14'sd4) >>> 3;
      normal_step[l] = 12'(normal);
      normal_step_negated[l] = 12'(-normal);
    end
  end

  // Register the second cycle
  logic [3:0][3:0][9:0]  stage2_p;
  logic [3:0][3:0][9:0]  stage2_q;
  logic [3:0][2:0][11:0] stage2_large_step_p;
  logic [3:0][2:0][11:0] stage2_large_step_q;
  logic [3:0][11:0]      stage2_normal_step;
  logic [3:0][11:0]      stage2_normal_step_negated;
  logic [1:0]            stage2_large;
  logic [1:0]            stage2_filter_on;
  logic                  stage2_boundary;
  logic [1:0][8:0]       stage2_tc;

  always_ff @(posedge stage2_clk) begin
    stage2_p <= stage1_p;
    stage2_q <= stage1_q;
    stage2_large_step_p <= large_step_p;
    stage2_large_step_q <= large_step_q;
    stage2_normal_step <= normal_step;
    stage2_normal_step_negated <= normal_step_negated;
    stage2_large <= choose_large;
    for (int h = 0; h < 2; h++) begin
      stage2_filter_on[h] <= stage1_bs[h] != 2'd0;
    end
    stage2_boundary <= stage1_boundary;
    stage2_tc <= tc;
  end

  // Limit the positions that the chosen filter changes
  logic [1:0][10:0] tc_limit;
  logic [1:0][10:0] inner_limit_p;
  logic [1:0][10:0] inner_limit_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      tc_limit[h] = stage2_filter_on[h] ? {2'b00, stage2_tc[h]} : 11'd0;
      inner_limit_p[h] = (stage2_large[h] && !stage2_boundary) ? tc_limit[h] : 11'd0;
      inner_limit_q[h] = stage2_large[h] ? tc_limit[h] : 11'd0;
    end
  end

  // Clip each position's step to its limit and apply it
  //
  // Only the normal filter can leave 0 to 1023, at position 0.
  always_ff @(posedge stage3_clk) begin
    for (int l = 0; l < 4; l++) begin
      out_p[(l * 4) * 10 +: 10] <= apply_step(stage2_p[l][0], tc_limit[l / 2],
                                              stage2_large[l / 2] ? stage2_large_step_p[l][0] : stage2_normal_step[l],
                                              1'b1);
      out_q[(l * 4) * 10 +: 10] <= apply_step(stage2_q[l][0], tc_limit[l / 2],
                                              stage2_large[l / 2] ? stage2_large_step_q[l][0]
                                                                  : stage2_normal_step_negated[l],
                                              1'b1);
      for (int i = 1; i < 3; i++) begin
        out_p[(l * 4 + i) * 10 +: 10] <= apply_step(stage2_p[l][i], inner_limit_p[l / 2], stage2_large_step_p[l][i],
                                                    1'b0);
        out_q[(l * 4 + i) * 10 +: 10] <= apply_step(stage2_q[l][i], inner_limit_q[l / 2], stage2_large_step_q[l][i],
                                                    1'b0);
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
