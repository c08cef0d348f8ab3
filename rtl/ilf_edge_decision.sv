// Luma edge decision
module ilf_edge_decision
  import ilf_filter_pkg::*;
(
  input  logic              stage1_clk,
  input  logic              stage2_clk,
  input  logic [7:0][9:0]   in_p_first,
  input  logic [7:0][9:0]   in_q_first,
  input  logic [7:0][9:0]   in_p_last,
  input  logic [7:0][9:0]   in_q_last,
  input  ilf_pkg::segment_t in_attr,
  input  logic [4:0]        in_beta_offset_div2,
  input  logic [4:0]        in_tc_offset_div2,
  output logic [4:0]        middle_form_p,
  output logic [4:0]        middle_form_q,
  output logic [2:0]        long_length_p,
  output logic [2:0]        long_length_q,
  output logic [8:0]        tc,
  output logic              strong_shape,
  output logic              long_chosen,
  output logic [6:0][10:0]  limit_p,
  output logic [6:0][10:0]  limit_q
);

  // Decode the lengths of the long filter, a short side counting as 3
  logic long_p7;
  logic long_p5;
  logic long_p3;
  logic long_q7;
  logic long_q5;
  logic long_q3;

  assign long_p7 = in_attr.len_p == 3'd7;
  assign long_p5 = in_attr.len_p == 3'd5;
  assign long_p3 = !long_p7 && !long_p5;
  assign long_q7 = in_attr.len_q == 3'd7;
  assign long_q5 = in_attr.len_q == 3'd5;
  assign long_q3 = !long_q7 && !long_q5;

  // Pick the form of each side's share of the long filter's middle value
  //
  // The forms are, from p0 up: A 2 1 1 1 1 1 1, B 2 2 1 1 1 1, C 2 2 2 1 1, D 2 2 2 2, E 3 3 2.
  // The lines add them up from the samples in the first cycle.
  assign middle_form_p[0] = long_p7 && !long_q5;
  assign middle_form_p[1] = (long_p7 && long_q5) || (long_p5 && long_q7);
  assign middle_form_p[2] = long_p5 && long_q5;
  assign middle_form_p[3] = (long_p5 && long_q3) || (long_p3 && long_q5);
  assign middle_form_p[4] = long_p3 && long_q7;
  assign middle_form_q[0] = long_q7 && !long_p5;
  assign middle_form_q[1] = middle_form_p[1];
  assign middle_form_q[2] = middle_form_p[2];
  assign middle_form_q[3] = middle_form_p[3];
  assign middle_form_q[4] = long_q3 && long_p7;
  assign long_length_p = {long_p7, long_p5, long_p3};
  assign long_length_q = {long_q7, long_q5, long_q3};

  // Name the two decision lines
  logic [1:0][7:0][9:0] p;
  logic [1:0][7:0][9:0] q;

  assign p[0] = in_p_first;
  assign q[0] = in_q_first;
  assign p[1] = in_p_last;
  assign q[1] = in_q_last;

  // Measure the activity terms of each decision line
  //
  // A long side's decision halves sums rounded up. Twice such a half, 2 * ((a + b + 1) >> 1), equals
  // a + b + (a ^ b) in the lowest bit, so each side is given here as words whose plain sum is twice its
  // term: near and second for the curvature, flat, second and third for the flatness, and a rounding
  // bit for each. The side's length picks these words now, while the samples are still on their way.
  logic [1:0][10:0] near_curve_p;
  logic [1:0][10:0] near_curve_q;
  logic [1:0][10:0] second_curve_p;
  logic [1:0][10:0] second_curve_q;
  logic [1:0]       round_curve_p;
  logic [1:0]       round_curve_q;
  logic [1:0][9:0]  flat_p;
  logic [1:0][9:0]  flat_q;
  logic [1:0][10:0] second_flat_p;
  logic [1:0][10:0] second_flat_q;
  logic [1:0][9:0]  third_flat_p;
  logic [1:0][9:0]  third_flat_q;
  logic [1:0]       round_flat_p;
  logic [1:0]       round_flat_q;
  logic [1:0][9:0]  edge_step;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [10:0] far_curve_p;
      logic [10:0] far_curve_q;
      logic [10:0] tail_p;
      logic [10:0] tail_q;
      logic [9:0]  reach_p;
      logic [9:0]  reach_q;
      near_curve_p[k] = curvature(p[k][2], p[k][1], p[k][0]);
      near_curve_q[k] = curvature(q[k][2], q[k][1], q[k][0]);
      far_curve_p = curvature(p[k][5], p[k][4], p[k][3]);
      far_curve_q = curvature(q[k][5], q[k][4], q[k][3]);
      flat_p[k] = distance(p[k][3], p[k][0]);
      flat_q[k] = distance(q[k][0], q[k][3]);
      tail_p = long_p7 ? cross_difference(p[k][4], p[k][5], p[k][6], p[k][7]) : 11'd0;
      tail_q = long_q7 ? cross_difference(q[k][4], q[k][5], q[k][6], q[k][7]) : 11'd0;
      reach_p = long_p7 ? distance(p[k][3], p[k][7]) : distance(p[k][3], p[k][5]);
      reach_q = long_q7 ? distance(q[k][3], q[k][7]) : distance(q[k][3], q[k][5]);
      second_curve_p[k] = long_p3 ? near_curve_p[k] : far_curve_p;
      second_curve_q[k] = long_q3 ? near_curve_q[k] : far_curve_q;
      round_curve_p[k] = !long_p3 && (near_curve_p[k][0] ^ far_curve_p[0]);
      round_curve_q[k] = !long_q3 && (near_curve_q[k][0] ^ far_curve_q[0]);
      second_flat_p[k] = long_p3 ? 11'(flat_p[k]) : tail_p;
      second_flat_q[k] = long_q3 ? 11'(flat_q[k]) : tail_q;
      third_flat_p[k] = long_p3 ? 10'd0 : reach_p;
      third_flat_q[k] = long_q3 ? 10'd0 : reach_q;
      round_flat_p[k] = !long_p3 && (flat_p[k][0] ^ tail_p[0] ^ reach_p[0]);
      round_flat_q[k] = !long_q3 && (flat_q[k][0] ^ tail_q[0] ^ reach_q[0]);
      edge_step[k] = distance(p[k][0], q[k][0]);
    end
  end

  // Look up beta and tc
  logic signed [8:0] beta_sum;
  logic signed [8:0] tc_sum;
  logic [6:0]        beta_entry;
  logic [8:0]        tc_entry;
  logic [9:0]        step_entry;

  assign beta_sum = signed'({3'b000, in_attr.qp})
                  + signed'({{3{in_beta_offset_div2[4]}}, in_beta_offset_div2, 1'b0});
  assign tc_sum = signed'({3'b000, in_attr.qp}) + signed'({6'b000000, in_attr.bs, 1'b0})
                + signed'({{3{in_tc_offset_div2[4]}}, in_tc_offset_div2, 1'b0}) - 9'sd2;
  assign beta_entry = BETA_TABLE[clip_to_63(beta_sum)];
  assign tc_entry = TC_TABLE[clip_to_65(tc_sum)];
  assign step_entry = TC_STEP_TABLE[clip_to_65(tc_sum)];

  // Register the first cycle
  logic [1:0][10:0] stage1_near_curve_p;
  logic [1:0][10:0] stage1_near_curve_q;
  logic [1:0][10:0] stage1_second_curve_p;
  logic [1:0][10:0] stage1_second_curve_q;
  logic [1:0]       stage1_round_curve_p;
  logic [1:0]       stage1_round_curve_q;
  logic [1:0][9:0]  stage1_flat_p;
  logic [1:0][9:0]  stage1_flat_q;
  logic [1:0][10:0] stage1_second_flat_p;
  logic [1:0][10:0] stage1_second_flat_q;
  logic [1:0][9:0]  stage1_third_flat_p;
  logic [1:0][9:0]  stage1_third_flat_q;
  logic [1:0]       stage1_round_flat_p;
  logic [1:0]       stage1_round_flat_q;
  logic [1:0][9:0]  stage1_edge_step;
  logic [6:0]       stage1_beta_entry;
  logic [9:0]       stage1_step_limit;
  logic             stage1_filter_on;
  logic             stage1_large;
  logic             stage1_short_lengths;
  logic             stage1_extend_lengths;
  logic             stage1_long_p7;
  logic             stage1_long_p5;
  logic             stage1_long_q7;
  logic             stage1_long_q5;

  always_ff @(posedge stage1_clk) begin
    stage1_near_curve_p <= near_curve_p;
    stage1_near_curve_q <= near_curve_q;
    stage1_second_curve_p <= second_curve_p;
    stage1_second_curve_q <= second_curve_q;
    stage1_round_curve_p <= round_curve_p;
    stage1_round_curve_q <= round_curve_q;
    stage1_flat_p <= flat_p;
    stage1_flat_q <= flat_q;
    stage1_second_flat_p <= second_flat_p;
    stage1_second_flat_q <= second_flat_q;
    stage1_third_flat_p <= third_flat_p;
    stage1_third_flat_q <= third_flat_q;
    stage1_round_flat_p <= round_flat_p;
    stage1_round_flat_q <= round_flat_q;
    stage1_edge_step <= edge_step;
    stage1_beta_entry <= beta_entry;
    stage1_step_limit <= step_entry;
    stage1_filter_on <= in_attr.bs != 2'd0;
    stage1_large <= !long_p3 || !long_q3;
    stage1_short_lengths <= (in_attr.len_p >= 3'd3) && (in_attr.len_q >= 3'd3);
    stage1_extend_lengths <= (in_attr.len_p > 3'd1) && (in_attr.len_q > 3'd1);
    stage1_long_p7 <= long_p7;
    stage1_long_p5 <= long_p5;
    stage1_long_q7 <= long_q7;
    stage1_long_q5 <= long_q5;
    tc <= tc_entry;
  end

  // Derive the thresholds from the beta entry, where beta is four times the entry
  logic [6:0] entry;
  logic [8:0] entry_triple;
  logic [4:0] long_pair_limit;
  logic [6:0] long_side_limit;
  logic [6:0] extend_limit;

  assign entry = stage1_beta_entry;
  assign entry_triple = {2'b00, entry} + {1'b0, entry, 1'b0};
  assign long_pair_limit = entry[6:2];
  assign long_side_limit = {entry_triple[8:3], 1'b0};
  assign extend_limit = entry_triple[8:2];

  // Test the long filter
  logic [1:0][13:0] double_curve;
  logic [1:0][13:0] double_flat;
  logic [1:0]       long_line;
  logic             long_activity;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      double_curve[k] = 14'(stage1_near_curve_p[k]) + 14'(stage1_second_curve_p[k]) + 14'(stage1_round_curve_p[k])
                      + 14'(stage1_near_curve_q[k]) + 14'(stage1_second_curve_q[k]) + 14'(stage1_round_curve_q[k]);
      double_flat[k] = 14'(stage1_flat_p[k]) + 14'(stage1_second_flat_p[k]) + 14'(stage1_third_flat_p[k])
                     + 14'(stage1_round_flat_p[k]) + 14'(stage1_flat_q[k]) + 14'(stage1_second_flat_q[k])
                     + 14'(stage1_third_flat_q[k]) + 14'(stage1_round_flat_q[k]);
      long_line[k] = (double_curve[k] < 14'(long_pair_limit)) && (double_flat[k] < 14'(long_side_limit))
                   && (stage1_edge_step[k] < stage1_step_limit);
    end
  end

  assign long_activity = 15'(stage1_near_curve_p[0]) + 15'(stage1_second_curve_p[0]) + 15'(stage1_round_curve_p[0])
                       + 15'(stage1_near_curve_q[0]) + 15'(stage1_second_curve_q[0]) + 15'(stage1_round_curve_q[0])
                       + 15'(stage1_near_curve_p[1]) + 15'(stage1_second_curve_p[1]) + 15'(stage1_round_curve_p[1])
                       + 15'(stage1_near_curve_q[1]) + 15'(stage1_second_curve_q[1]) + 15'(stage1_round_curve_q[1])
                       < {5'b00000, entry, 3'b000};
  assign long_chosen = stage1_filter_on && stage1_large && long_activity && (&long_line);

  // Test the short filters
  logic [1:0] strong_line;
  logic       short_activity;
  logic       extend_p;
  logic       extend_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      strong_line[k] = ({12'(stage1_near_curve_p[k]) + 12'(stage1_near_curve_q[k]), 1'b0} < 13'(entry))
                     && (11'(stage1_flat_p[k]) + 11'(stage1_flat_q[k]) < 11'(entry[6:1]))
                     && (stage1_edge_step[k] < stage1_step_limit);
    end
  end

  assign short_activity = 13'(stage1_near_curve_p[0]) + 13'(stage1_near_curve_q[0]) + 13'(stage1_near_curve_p[1])
                        + 13'(stage1_near_curve_q[1]) < {4'b0000, entry, 2'b00};
  assign strong_shape = stage1_short_lengths && (&strong_line);
  assign extend_p = stage1_extend_lengths
                 && (12'(stage1_near_curve_p[0]) + 12'(stage1_near_curve_p[1]) < 12'(extend_limit));
  assign extend_q = stage1_extend_lengths
                 && (12'(stage1_near_curve_q[0]) + 12'(stage1_near_curve_q[1]) < 12'(extend_limit));

  // Scale tc for the limits
  logic [10:0] tc_triple;
  logic [10:0] tc_half_five;

  assign tc_triple = {1'b0, tc, 1'b0} + {2'b00, tc};
  assign tc_half_five = 11'(({2'b00, tc, 2'b00} + {4'b0000, tc}) >> 1);

  // Register the second cycle
  logic        stage2_long;
  logic        stage2_strong;
  logic        stage2_weak;
  logic        stage2_extend_p;
  logic        stage2_extend_q;
  logic        stage2_long_p7;
  logic        stage2_long_p5;
  logic        stage2_long_q7;
  logic        stage2_long_q5;
  logic [8:0]  stage2_tc;
  logic [10:0] stage2_tc_triple;
  logic [10:0] stage2_tc_half_five;

  always_ff @(posedge stage2_clk) begin
    stage2_long <= long_chosen;
    stage2_strong <= stage1_filter_on && !long_chosen && short_activity && strong_shape;
    stage2_weak <= stage1_filter_on && !long_chosen && short_activity && !strong_shape;
    stage2_extend_p <= extend_p;
    stage2_extend_q <= extend_q;
    stage2_long_p7 <= stage1_long_p7;
    stage2_long_p5 <= stage1_long_p5;
    stage2_long_q7 <= stage1_long_q7;
    stage2_long_q5 <= stage1_long_q5;
    stage2_tc <= tc;
    stage2_tc_triple <= tc_triple;
    stage2_tc_half_five <= tc_half_five;
  end

  // List (tc * T) >> 1 for the clipping factors T of the filters
  logic [10:0] tc_one;
  logic [10:0] tc_half;
  logic [10:0] tc_double;
  logic [10:0] tc_half_triple;

  assign tc_one = {2'b00, stage2_tc};
  assign tc_half = {3'b000, stage2_tc[8:1]};
  assign tc_double = {1'b0, stage2_tc, 1'b0};
  assign tc_half_triple = {1'b0, stage2_tc_triple[10:1]};

  // Select the limit of each position from the registered choice
  always_comb begin
    limit_p = '0;
    limit_q = '0;
    if (stage2_long) begin
      limit_p[0] = stage2_tc_triple;
      limit_p[1] = (stage2_long_p7 || stage2_long_p5) ? stage2_tc_half_five : tc_double;
      limit_p[2] = (stage2_long_p7 || stage2_long_p5) ? tc_double : tc_one;
      limit_p[3] = (stage2_long_p7 || stage2_long_p5) ? tc_half_triple : 11'd0;
      limit_p[4] = (stage2_long_p7 || stage2_long_p5) ? tc_one : 11'd0;
      limit_p[5] = stage2_long_p7 ? tc_half : 11'd0;
      limit_p[6] = stage2_long_p7 ? tc_half : 11'd0;
      limit_q[0] = stage2_tc_triple;
      limit_q[1] = (stage2_long_q7 || stage2_long_q5) ? stage2_tc_half_five : tc_double;
      limit_q[2] = (stage2_long_q7 || stage2_long_q5) ? tc_double : tc_one;
      limit_q[3] = (stage2_long_q7 || stage2_long_q5) ? tc_half_triple : 11'd0;
      limit_q[4] = (stage2_long_q7 || stage2_long_q5) ? tc_one : 11'd0;
      limit_q[5] = stage2_long_q7 ? tc_half : 11'd0;
      limit_q[6] = stage2_long_q7 ? tc_half : 11'd0;
    end
    if (stage2_strong) begin
      limit_p[0] = stage2_tc_triple;
      limit_p[1] = tc_double;
      limit_p[2] = tc_one;
      limit_q[0] = stage2_tc_triple;
      limit_q[1] = tc_double;
      limit_q[2] = tc_one;
    end
    if (stage2_weak) begin
      limit_p[0] = tc_one;
      limit_p[1] = stage2_extend_p ? tc_half : 11'd0;
      limit_q[0] = tc_one;
      limit_q[1] = stage2_extend_q ? tc_half : 11'd0;
    end
  end

endmodule
