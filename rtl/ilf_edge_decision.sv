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
  output logic [2:0]        len_p,
  output logic [2:0]        len_q,
  output logic [8:0]        tc,
  output logic [12:0]       tc_times_ten,
  output logic              choose_long,
  output logic              choose_strong,
  output logic [6:0][10:0]  limit_p,
  output logic [6:0][10:0]  limit_q
);

  // Name the two decision lines
  logic [1:0][7:0][9:0] p;
  logic [1:0][7:0][9:0] q;

  assign p[0] = in_p_first;
  assign q[0] = in_q_first;
  assign p[1] = in_p_last;
  assign q[1] = in_q_last;

  // Classify the sides
  logic large_p;
  logic large_q;

  assign large_p = in_attr.len_p > 3'd3;
  assign large_q = in_attr.len_q > 3'd3;

  // Measure the activity of each decision line
  //
  // A long side averages its near and far terms. A side of 7 also adds |p4 - p5 - p6 + p7| to its
  // flatness before the average.
  logic [1:0][10:0] curve_p;
  logic [1:0][10:0] curve_q;
  logic [1:0][10:0] curve_long_p;
  logic [1:0][10:0] curve_long_q;
  logic [1:0][9:0]  flat_p;
  logic [1:0][9:0]  flat_q;
  logic [1:0][10:0] flat_long_p;
  logic [1:0][10:0] flat_long_q;
  logic [1:0][9:0]  edge_step;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [9:0]  far_p;
      logic [9:0]  far_q;
      logic [11:0] far_curve_p;
      logic [11:0] far_curve_q;
      far_p = (in_attr.len_p == 3'd7) ? p[k][7] : p[k][5];
      far_q = (in_attr.len_q == 3'd7) ? q[k][7] : q[k][5];
      far_curve_p = 12'(cross_difference(p[k][4], p[k][5], p[k][6], p[k][7]));
      far_curve_q = 12'(cross_difference(q[k][4], q[k][5], q[k][6], q[k][7]));
      if (in_attr.len_p != 3'd7) begin
        far_curve_p = 12'd0;
      end
      if (in_attr.len_q != 3'd7) begin
        far_curve_q = 12'd0;
      end
      curve_p[k] = curvature(p[k][2], p[k][1], p[k][0]);
      curve_q[k] = curvature(q[k][2], q[k][1], q[k][0]);
      curve_long_p[k] = curve_p[k];
      curve_long_q[k] = curve_q[k];
      if (large_p) begin
        curve_long_p[k] = 11'(half_sum(12'(curve_p[k]), 12'(curvature(p[k][5], p[k][4], p[k][3]))));
      end
      if (large_q) begin
        curve_long_q[k] = 11'(half_sum(12'(curve_q[k]), 12'(curvature(q[k][5], q[k][4], q[k][3]))));
      end
      flat_p[k] = distance(p[k][3], p[k][0]);
      flat_q[k] = distance(q[k][0], q[k][3]);
      flat_long_p[k] = 11'(flat_p[k]);
      flat_long_q[k] = 11'(flat_q[k]);
      if (large_p) begin
        flat_long_p[k] = 11'(half_sum(12'(flat_p[k]) + far_curve_p, 12'(distance(p[k][3], far_p))));
      end
      if (large_q) begin
        flat_long_q[k] = 11'(half_sum(12'(flat_q[k]) + far_curve_q, 12'(distance(q[k][3], far_q))));
      end
      edge_step[k] = distance(p[k][0], q[k][0]);
    end
  end

  // Look up beta and tc
  logic signed [8:0] beta_sum;
  logic signed [8:0] tc_sum;
  logic [6:0]        beta_entry;
  logic [8:0]        tc_entry;

  assign beta_sum = signed'({3'b000, in_attr.qp})
                  + signed'({{3{in_beta_offset_div2[4]}}, in_beta_offset_div2, 1'b0});
  assign tc_sum = signed'({3'b000, in_attr.qp}) + signed'({6'b000000, in_attr.bs, 1'b0})
                + signed'({{3{in_tc_offset_div2[4]}}, in_tc_offset_div2, 1'b0}) - 9'sd2;
  assign beta_entry = BETA_TABLE[clip_to_63(beta_sum)];
  assign tc_entry = TC_TABLE[clip_to_65(tc_sum)];

  // Register the first cycle
  logic [1:0][10:0] stage1_curve_p;
  logic [1:0][10:0] stage1_curve_q;
  logic [1:0][10:0] stage1_curve_long_p;
  logic [1:0][10:0] stage1_curve_long_q;
  logic [1:0][9:0]  stage1_flat_p;
  logic [1:0][9:0]  stage1_flat_q;
  logic [1:0][10:0] stage1_flat_long_p;
  logic [1:0][10:0] stage1_flat_long_q;
  logic [1:0][9:0]  stage1_edge_step;
  logic [6:0]       stage1_beta_entry;
  logic             stage1_large;
  logic             stage1_filter_on;

  always_ff @(posedge stage1_clk) begin
    stage1_curve_p <= curve_p;
    stage1_curve_q <= curve_q;
    stage1_curve_long_p <= curve_long_p;
    stage1_curve_long_q <= curve_long_q;
    stage1_flat_p <= flat_p;
    stage1_flat_q <= flat_q;
    stage1_flat_long_p <= flat_long_p;
    stage1_flat_long_q <= flat_long_q;
    stage1_edge_step <= edge_step;
    stage1_beta_entry <= beta_entry;
    stage1_large <= large_p | large_q;
    stage1_filter_on <= in_attr.bs != 2'd0;
    len_p <= in_attr.len_p;
    len_q <= in_attr.len_q;
    tc <= tc_entry;
  end

  // Derive the thresholds
  logic [8:0]  beta;
  logic [8:0]  beta_entry_triple;
  logic [6:0]  sample_limit;
  logic [4:0]  long_sample_limit;
  logic [6:0]  flat_limit;
  logic [5:0]  flat_long_limit;
  logic [6:0]  side_limit;
  logic [10:0] step_limit;

  assign beta = {stage1_beta_entry, 2'b00};
  assign beta_entry_triple = {2'b00, stage1_beta_entry} + {1'b0, stage1_beta_entry, 1'b0};
  assign sample_limit = stage1_beta_entry;
  assign long_sample_limit = stage1_beta_entry[6:2];
  assign flat_limit = {1'b0, stage1_beta_entry[6:1]};
  assign flat_long_limit = 6'(beta_entry_triple >> 3);
  assign side_limit = 7'(beta_entry_triple >> 2);
  assign step_limit = 11'(({2'b00, tc, 2'b00} + {4'b0000, tc} + 13'd1) >> 1);
  assign tc_times_ten = {1'b0, tc, 3'b000} + {3'b000, tc, 1'b0};

  // Sum the activities
  logic [12:0] activity;
  logic [12:0] activity_long;
  logic [11:0] activity_p;
  logic [11:0] activity_q;

  assign activity = 13'(stage1_curve_p[0]) + 13'(stage1_curve_q[0])
                  + 13'(stage1_curve_p[1]) + 13'(stage1_curve_q[1]);
  assign activity_long = 13'(stage1_curve_long_p[0]) + 13'(stage1_curve_long_q[0])
                       + 13'(stage1_curve_long_p[1]) + 13'(stage1_curve_long_q[1]);
  assign activity_p = 12'(stage1_curve_p[0]) + 12'(stage1_curve_p[1]);
  assign activity_q = 12'(stage1_curve_q[0]) + 12'(stage1_curve_q[1]);

  // Test each decision line
  logic [1:0] sample_short;
  logic [1:0] sample_long;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [11:0] pair;
      logic [11:0] pair_long;
      pair = 12'(stage1_curve_p[k]) + 12'(stage1_curve_q[k]);
      pair_long = 12'(stage1_curve_long_p[k]) + 12'(stage1_curve_long_q[k]);
      sample_short[k] = ({pair, 1'b0} < 13'(sample_limit))
                      && (11'(stage1_flat_p[k]) + 11'(stage1_flat_q[k]) < 11'(flat_limit))
                      && (11'(stage1_edge_step[k]) < step_limit);
      sample_long[k] = ({pair_long, 1'b0} < 13'(long_sample_limit))
                     && (12'(stage1_flat_long_p[k]) + 12'(stage1_flat_long_q[k]) < 12'(flat_long_limit))
                     && (11'(stage1_edge_step[k]) < step_limit);
    end
  end

  // Choose the filter
  logic long_allowed;
  logic short_allowed;
  logic strong_allowed;
  logic choose_weak;
  logic extend_p;
  logic extend_q;

  assign long_allowed = stage1_filter_on && stage1_large && (activity_long < 13'(beta)) && (&sample_long);
  assign short_allowed = stage1_filter_on && (activity < 13'(beta));
  assign strong_allowed = (len_p >= 3'd3) && (len_q >= 3'd3) && (&sample_short);
  assign choose_long = long_allowed;
  assign choose_strong = !long_allowed && short_allowed && strong_allowed;
  assign choose_weak = !long_allowed && short_allowed && !strong_allowed;
  assign extend_p = (len_p > 3'd1) && (len_q > 3'd1) && (activity_p < 12'(side_limit));
  assign extend_q = (len_p > 3'd1) && (len_q > 3'd1) && (activity_q < 12'(side_limit));

  // Scale tc for the long filter limits
  logic [10:0] tc_half_triple;
  logic [10:0] tc_half_five;
  logic [10:0] tc_triple;

  assign tc_triple = {1'b0, tc, 1'b0} + {2'b00, tc};
  assign tc_half_triple = {1'b0, tc_triple[10:1]};
  assign tc_half_five = 11'(({2'b00, tc, 2'b00} + {4'b0000, tc}) >> 1);

  // Register the second cycle
  logic        stage2_long;
  logic        stage2_strong;
  logic        stage2_weak;
  logic        stage2_extend_p;
  logic        stage2_extend_q;
  logic [2:0]  stage2_len_p;
  logic [2:0]  stage2_len_q;
  logic [8:0]  stage2_tc;
  logic [10:0] stage2_tc_half_triple;
  logic [10:0] stage2_tc_half_five;
  logic [10:0] stage2_tc_triple;

  always_ff @(posedge stage2_clk) begin
    stage2_long <= choose_long;
    stage2_strong <= choose_strong;
    stage2_weak <= choose_weak;
    stage2_extend_p <= extend_p;
    stage2_extend_q <= extend_q;
    stage2_len_p <= len_p;
    stage2_len_q <= len_q;
    stage2_tc <= tc;
    stage2_tc_half_triple <= tc_half_triple;
    stage2_tc_half_five <= tc_half_five;
    stage2_tc_triple <= tc_triple;
  end

  // Return the long filter clipping factor T of one position, 0 past the side's length
  function automatic logic [2:0] long_factor(input logic [2:0] length, input logic [2:0] position);
    logic [2:0] factors [3][7];
    factors = '{
      '{3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd1},
      '{3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd0, 3'd0},
      '{3'd6, 3'd4, 3'd2, 3'd0, 3'd0, 3'd0, 3'd0}
    };
    case (length)
      3'd7: return factors[0][position];
      3'd5: return factors[1][position];
      default: return factors[2][position];
    endcase
  endfunction

  // List (tc * T) >> 1 for T = 0 to 6
  logic [6:0][10:0] tc_half_multiple;

  assign tc_half_multiple[0] = 11'd0;
  assign tc_half_multiple[1] = 11'(stage2_tc[8:1]);
  assign tc_half_multiple[2] = 11'(stage2_tc);
  assign tc_half_multiple[3] = stage2_tc_half_triple;
  assign tc_half_multiple[4] = {1'b0, stage2_tc, 1'b0};
  assign tc_half_multiple[5] = stage2_tc_half_five;
  assign tc_half_multiple[6] = stage2_tc_triple;

  // Select the limit of each position
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      limit_p[i] = 11'd0;
      limit_q[i] = 11'd0;
      if (stage2_long) begin
        limit_p[i] = tc_half_multiple[long_factor(stage2_len_p, 3'(i))];
        limit_q[i] = tc_half_multiple[long_factor(stage2_len_q, 3'(i))];
      end
      if (stage2_strong && i == 0) begin
        limit_p[i] = stage2_tc_triple;
        limit_q[i] = stage2_tc_triple;
      end
      if (stage2_strong && i == 1) begin
        limit_p[i] = {1'b0, stage2_tc, 1'b0};
        limit_q[i] = {1'b0, stage2_tc, 1'b0};
      end
      if (stage2_strong && i == 2) begin
        limit_p[i] = {2'b00, stage2_tc};
        limit_q[i] = {2'b00, stage2_tc};
      end
      if (stage2_weak && i == 0) begin
        limit_p[i] = {2'b00, stage2_tc};
        limit_q[i] = {2'b00, stage2_tc};
      end
      if (stage2_weak && i == 1 && stage2_extend_p) begin
        limit_p[i] = {3'b000, stage2_tc[8:1]};
      end
      if (stage2_weak && i == 1 && stage2_extend_q) begin
        limit_q[i] = {3'b000, stage2_tc[8:1]};
      end
    end
  end

endmodule
