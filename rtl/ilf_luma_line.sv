// Luma filter line
module ilf_luma_line
  import ilf_filter_pkg::*;
(
  input  logic             stage1_clk,
  input  logic             stage2_clk,
  input  logic             stage3_clk,
  input  logic [7:0][9:0]  in_p,
  input  logic [7:0][9:0]  in_q,
  input  logic [2:0]       in_len_p,
  input  logic [2:0]       in_len_q,
  input  logic [2:0]       len_p,
  input  logic [2:0]       len_q,
  input  logic [8:0]       tc,
  input  logic [12:0]      tc_times_ten,
  input  logic             choose_long,
  input  logic             choose_strong,
  input  logic [6:0][10:0] limit_p,
  input  logic [6:0][10:0] limit_q,
  output logic [7:0][9:0]  out_p,
  output logic [7:0][9:0]  out_q
);

  // Treat a short side of the long filter as length 3
  logic [2:0] long_len_p;
  logic [2:0] long_len_q;

  assign long_len_p = (in_len_p > 3'd3) ? in_len_p : 3'd3;
  assign long_len_q = (in_len_q > 3'd3) ? in_len_q : 3'd3;

  // Add the samples across the edge in pairs
  logic [6:0][10:0] pair;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      pair[i] = {1'b0, in_p[i]} + {1'b0, in_q[i]};
    end
  end

  // Select the terms of the middle reference beyond 2 * pair 0 + pair 1 + pair 2
  logic [6:0][11:0] extra;

  always_comb begin
    extra = '0;
    case ({long_len_p, long_len_q})
      {3'd5, 3'd5}: begin
        extra[0] = 12'(pair[1]);
        extra[1] = 12'(pair[2]);
        extra[2] = 12'(pair[3]);
        extra[3] = 12'(pair[4]);
      end
      {3'd3, 3'd5}, {3'd5, 3'd3}: begin
        extra[0] = 12'(pair[1]);
        extra[1] = 12'(pair[2]);
        extra[2] = {pair[3], 1'b0};
      end
      {3'd5, 3'd7}, {3'd7, 3'd5}: begin
        extra[0] = 12'(pair[1]);
        extra[2] = 12'(pair[3]);
        extra[3] = 12'(pair[4]);
        extra[4] = 12'(pair[5]);
      end
      {3'd3, 3'd7}: begin
        extra[0] = 12'(in_p[0]);
        extra[1] = {1'b0, in_p[1], 1'b0};
        extra[2] = 12'(in_q[3]);
        extra[3] = 12'(in_q[4]);
        extra[4] = 12'(in_q[5]);
        extra[5] = 12'(in_q[6]);
        extra[6] = 12'(in_p[2]);
      end
      {3'd7, 3'd3}: begin
        extra[0] = 12'(in_q[0]);
        extra[1] = {1'b0, in_q[1], 1'b0};
        extra[2] = 12'(in_p[3]);
        extra[3] = 12'(in_p[4]);
        extra[4] = 12'(in_p[5]);
        extra[5] = 12'(in_p[6]);
        extra[6] = 12'(in_q[2]);
      end
      default: begin
        extra[2] = 12'(pair[3]);
        extra[3] = 12'(pair[4]);
        extra[4] = 12'(pair[5]);
        extra[5] = 12'(pair[6]);
      end
    endcase
  end

  // Sum the middle reference
  logic [13:0] middle_sum;
  logic [9:0]  middle;

  always_comb begin
    middle_sum = {2'b00, pair[0], 1'b0} + 14'(pair[1]) + 14'(pair[2]) + 14'd8;
    for (int i = 0; i < 7; i++) begin
      middle_sum = middle_sum + 14'(extra[i]);
    end
  end

  assign middle = middle_sum[13:4];

  // Average the two outermost samples of each long side
  logic [9:0] reference_p;
  logic [9:0] reference_q;

  always_comb begin
    case (in_len_p)
      3'd7: reference_p = 10'(half_sum(12'(in_p[7]), 12'(in_p[6])));
      3'd5: reference_p = 10'(half_sum(12'(in_p[5]), 12'(in_p[4])));
      default: reference_p = 10'(half_sum(12'(in_p[3]), 12'(in_p[2])));
    endcase
    case (in_len_q)
      3'd7: reference_q = 10'(half_sum(12'(in_q[7]), 12'(in_q[6])));
      3'd5: reference_q = 10'(half_sum(12'(in_q[5]), 12'(in_q[4])));
      default: reference_q = 10'(half_sum(12'(in_q[3]), 12'(in_q[2])));
    endcase
  end

  // Compute the weak filter step before clipping
  logic signed [14:0] weak_sum;
  logic signed [10:0] weak_delta;

  assign weak_sum = 15'sd9 * (signed'({5'b00000, in_q[0]}) - signed'({5'b00000, in_p[0]}))
                  - 15'sd3 * (signed'({5'b00000, in_q[1]}) - signed'({5'b00000, in_p[1]})) + 15'sd8;
  assign weak_delta = 11'(weak_sum >>> 4);

  // Register the first cycle
  logic [7:0][9:0]   stage1_p;
  logic [7:0][9:0]   stage1_q;
  logic [9:0]        stage1_middle;
  logic [9:0]        stage1_reference_p;
  logic [9:0]        stage1_reference_q;
  logic signed [10:0] stage1_weak_delta;

  always_ff @(posedge stage1_clk) begin
    stage1_p <= in_p;
    stage1_q <= in_q;
    stage1_middle <= middle;
    stage1_reference_p <= reference_p;
    stage1_reference_q <= reference_q;
    stage1_weak_delta <= weak_delta;
  end

  // Return the long filter weight F of one position
  function automatic logic [5:0] long_weight(input logic [2:0] length, input logic [2:0] position);
    logic [5:0] weights [3][7];
    weights = '{
      '{6'd59, 6'd50, 6'd41, 6'd32, 6'd23, 6'd14, 6'd5},
      '{6'd58, 6'd45, 6'd32, 6'd19, 6'd6, 6'd14, 6'd5},
      '{6'd53, 6'd32, 6'd11, 6'd32, 6'd23, 6'd14, 6'd5}
    };
    case (length)
      3'd7: return weights[0][position];
      3'd5: return weights[1][position];
      default: return weights[2][position];
    endcase
  endfunction

  // Blend the references for the long filter
  logic [6:0][9:0] long_p;
  logic [6:0][9:0] long_q;

  always_comb begin
    logic signed [10:0] difference_p;
    logic signed [10:0] difference_q;
    difference_p = signed'({1'b0, stage1_middle}) - signed'({1'b0, stage1_reference_p});
    difference_q = signed'({1'b0, stage1_middle}) - signed'({1'b0, stage1_reference_q});
    for (int i = 0; i < 7; i++) begin
      logic signed [17:0] product_p;
      logic signed [17:0] product_q;
      product_p = 18'(difference_p) * signed'({12'd0, long_weight(len_p, 3'(i))}) + 18'sd32;
      product_q = 18'(difference_q) * signed'({12'd0, long_weight(len_q, 3'(i))}) + 18'sd32;
      long_p[i] = 10'(signed'({1'b0, stage1_reference_p}) + 11'(product_p >>> 6));
      long_q[i] = 10'(signed'({1'b0, stage1_reference_q}) + 11'(product_q >>> 6));
    end
  end

  // Compute the strong filter
  logic [2:0][9:0] strong_p;
  logic [2:0][9:0] strong_q;

  always_comb begin
    logic [13:0] p0;
    logic [13:0] p1;
    logic [13:0] p2;
    logic [13:0] p3;
    logic [13:0] q0;
    logic [13:0] q1;
    logic [13:0] q2;
    logic [13:0] q3;
    p0 = 14'(stage1_p[0]);
    p1 = 14'(stage1_p[1]);
    p2 = 14'(stage1_p[2]);
    p3 = 14'(stage1_p[3]);
    q0 = 14'(stage1_q[0]);
    q1 = 14'(stage1_q[1]);
    q2 = 14'(stage1_q[2]);
    q3 = 14'(stage1_q[3]);
    strong_p[0] = 10'((p2 + 14'd2 * p1 + 14'd2 * p0 + 14'd2 * q0 + q1 + 14'd4) >> 3);
    strong_p[1] = 10'((p2 + p1 + p0 + q0 + 14'd2) >> 2);
    strong_p[2] = 10'((14'd2 * p3 + 14'd3 * p2 + p1 + p0 + q0 + 14'd4) >> 3);
    strong_q[0] = 10'((p1 + 14'd2 * p0 + 14'd2 * q0 + 14'd2 * q1 + q2 + 14'd4) >> 3);
    strong_q[1] = 10'((p0 + q0 + q1 + q2 + 14'd2) >> 2);
    strong_q[2] = 10'((p0 + q0 + q1 + 14'd3 * q2 + 14'd2 * q3 + 14'd4) >> 3);
  end

  // Compute the weak filter, leaving the line when the step is too large
  //
  // The p1 value is (p1 + ((p2 + p0 + 1) >> 1) + delta) >> 1, which equals p1 plus the unclipped
  // p1 step, and the third cycle clips it to p1 +- tc / 2.
  logic signed [10:0] weak_step;
  logic               weak_keep;
  logic signed [11:0] weak_p0;
  logic signed [11:0] weak_q0;
  logic signed [11:0] weak_p1;
  logic signed [11:0] weak_q1;

  always_comb begin
    logic [10:0] magnitude;
    logic signed [12:0] side_p;
    logic signed [12:0] side_q;
    weak_step = stage1_weak_delta;
    if (stage1_weak_delta > signed'({2'b00, tc})) begin
      weak_step = signed'({2'b00, tc});
    end
    if (stage1_weak_delta < -signed'({2'b00, tc})) begin
      weak_step = -signed'({2'b00, tc});
    end
    magnitude = stage1_weak_delta[10] ? 11'(-stage1_weak_delta) : stage1_weak_delta;
    weak_keep = 13'(magnitude) < tc_times_ten;
    side_p = signed'(13'(stage1_p[1])) + signed'(13'(half_sum(12'(stage1_p[2]), 12'(stage1_p[0]))))
           + 13'(weak_step);
    side_q = signed'(13'(stage1_q[1])) + signed'(13'(half_sum(12'(stage1_q[2]), 12'(stage1_q[0]))))
           - 13'(weak_step);
    weak_p0 = signed'(12'(stage1_p[0]));
    weak_q0 = signed'(12'(stage1_q[0]));
    weak_p1 = signed'(12'(stage1_p[1]));
    weak_q1 = signed'(12'(stage1_q[1]));
    if (weak_keep) begin
      weak_p0 = signed'(12'(stage1_p[0])) + 12'(weak_step);
      weak_q0 = signed'(12'(stage1_q[0])) - 12'(weak_step);
      weak_p1 = 12'(side_p >>> 1);
      weak_q1 = 12'(side_q >>> 1);
    end
  end

  // Select the filter of each position
  logic [6:0][11:0] value_p;
  logic [6:0][11:0] value_q;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      value_p[i] = 12'(long_p[i]);
      value_q[i] = 12'(long_q[i]);
    end
    if (!choose_long) begin
      value_p[2] = 12'(strong_p[2]);
      value_q[2] = 12'(strong_q[2]);
      value_p[1] = choose_strong ? 12'(strong_p[1]) : weak_p1;
      value_q[1] = choose_strong ? 12'(strong_q[1]) : weak_q1;
      value_p[0] = choose_strong ? 12'(strong_p[0]) : weak_p0;
      value_q[0] = choose_strong ? 12'(strong_q[0]) : weak_q0;
    end
  end

  // Register the second cycle
  logic [7:0][9:0]  stage2_p;
  logic [7:0][9:0]  stage2_q;
  logic [6:0][11:0] stage2_value_p;
  logic [6:0][11:0] stage2_value_q;

  always_ff @(posedge stage2_clk) begin
    stage2_p <= stage1_p;
    stage2_q <= stage1_q;
    stage2_value_p <= value_p;
    stage2_value_q <= value_q;
  end

  // Clip each position to its limit, where only the weak filter can leave 0 to 1023
  always_ff @(posedge stage3_clk) begin
    for (int i = 0; i < 2; i++) begin
      out_p[i] <= clip_to_window(stage2_p[i], limit_p[i], 13'(signed'(stage2_value_p[i])));
      out_q[i] <= clip_to_window(stage2_q[i], limit_q[i], 13'(signed'(stage2_value_q[i])));
    end
    for (int i = 2; i < 7; i++) begin
      out_p[i] <= clip_to_limit(stage2_p[i], limit_p[i], 10'(stage2_value_p[i]));
      out_q[i] <= clip_to_limit(stage2_q[i], limit_q[i], 10'(stage2_value_q[i]));
    end
    out_p[7] <= stage2_p[7];
    out_q[7] <= stage2_q[7];
  end

endmodule
