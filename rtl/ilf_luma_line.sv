// Luma filter line
module ilf_luma_line
  import ilf_filter_pkg::*;
(
  input  logic             stage1_clk,
  input  logic             stage2_clk,
  input  logic             stage3_clk,
  input  logic [7:0][9:0]  in_p,
  input  logic [7:0][9:0]  in_q,
  input  logic [4:0]       middle_form_p,
  input  logic [4:0]       middle_form_q,
  input  logic [2:0]       long_length_p,
  input  logic [2:0]       long_length_q,
  input  logic [8:0]       tc,
  input  logic             strong_shape,
  input  logic             long_chosen,
  input  logic [6:0][10:0] limit_p,
  input  logic [6:0][10:0] limit_q,
  output logic [7:0][9:0]  out_p,
  output logic [7:0][9:0]  out_q
);

  // Return one side's share of the long filter's middle value beyond 2 * x0 + x1 + x2, as four rows
  //
  // Every form adds four samples, so each row takes one of two or three samples. The rows are chosen
  // from the samples themselves, which keeps the load on the form selects low.
  function automatic logic [3:0][9:0] middle_share(input logic [7:0][9:0] x, input logic [4:0] form);
    logic [3:0][9:0] row;
    row[0] = ({10{form[0]}} & x[6]) | ({10{form[1] | form[2] | form[3]}} & x[1]) | ({10{form[4]}} & x[0]);
    row[1] = ({10{form[0] | form[1]}} & x[5]) | ({10{form[2] | form[3] | form[4]}} & x[2]);
    row[2] = ({10{form[0] | form[1] | form[2]}} & x[4]) | ({10{form[3]}} & x[3]) | ({10{form[4]}} & x[1]);
    row[3] = ({10{form[0] | form[1] | form[2] | form[3]}} & x[3]) | ({10{form[4]}} & x[1]);
    return row;
  endfunction

  // Pick the two outermost samples of each long side
  logic [9:0] outer_p;
  logic [9:0] inner_p;
  logic [9:0] outer_q;
  logic [9:0] inner_q;

  assign outer_p = ({10{long_length_p[2]}} & in_p[7]) | ({10{long_length_p[1]}} & in_p[5])
                 | ({10{long_length_p[0]}} & in_p[3]);
  assign inner_p = ({10{long_length_p[2]}} & in_p[6]) | ({10{long_length_p[1]}} & in_p[4])
                 | ({10{long_length_p[0]}} & in_p[2]);
  assign outer_q = ({10{long_length_q[2]}} & in_q[7]) | ({10{long_length_q[1]}} & in_q[5])
                 | ({10{long_length_q[0]}} & in_q[3]);
  assign inner_q = ({10{long_length_q[2]}} & in_q[6]) | ({10{long_length_q[1]}} & in_q[4])
                 | ({10{long_length_q[0]}} & in_q[2]);

  // Sum the distance from each side's reference to the long filter's middle value
  //
  // The middle value is (S + 8) >> 4 and the reference (outer + inner + 1) >> 1, so their difference
  // is (S + 8 - 8 * (outer + inner + (outer ^ inner in the lowest bit))) >> 4, one sum for each side
  // without a carry between them. The next cycle then weighs one word instead of two.
  logic [3:0][9:0]    share_p;
  logic [3:0][9:0]    share_q;
  logic signed [15:0] distance_sum_p;
  logic signed [15:0] distance_sum_q;

  assign share_p = middle_share(in_p, middle_form_p);
  assign share_q = middle_share(in_q, middle_form_q);
  assign distance_sum_p = signed'({5'b00000, in_p[0], 1'b0}) + signed'(16'(in_p[1])) + signed'(16'(in_p[2]))
                        + signed'({5'b00000, in_q[0], 1'b0}) + signed'(16'(in_q[1])) + signed'(16'(in_q[2]))
                        + signed'(16'(share_p[0])) + signed'(16'(share_p[1])) + signed'(16'(share_p[2]))
                        + signed'(16'(share_p[3])) + signed'(16'(share_q[0])) + signed'(16'(share_q[1]))
                        + signed'(16'(share_q[2])) + signed'(16'(share_q[3])) + 16'sd8
                        - signed'({3'b000, outer_p, 3'b000}) - signed'({3'b000, inner_p, 3'b000})
                        - signed'({12'd0, outer_p[0] ^ inner_p[0], 3'b000});
  assign distance_sum_q = signed'({5'b00000, in_p[0], 1'b0}) + signed'(16'(in_p[1])) + signed'(16'(in_p[2]))
                        + signed'({5'b00000, in_q[0], 1'b0}) + signed'(16'(in_q[1])) + signed'(16'(in_q[2]))
                        + signed'(16'(share_p[0])) + signed'(16'(share_p[1])) + signed'(16'(share_p[2]))
                        + signed'(16'(share_p[3])) + signed'(16'(share_q[0])) + signed'(16'(share_q[1]))
                        + signed'(16'(share_q[2])) + signed'(16'(share_q[3])) + 16'sd8
                        - signed'({3'b000, outer_q, 3'b000}) - signed'({3'b000, inner_q, 3'b000})
                        - signed'({12'd0, outer_q[0] ^ inner_q[0], 3'b000});

  // Compute the weak filter step before clipping
  logic signed [14:0] weak_sum;
  logic signed [10:0] weak_delta;

  assign weak_sum = 15'sd9 * (signed'({5'b00000, in_q[0]}) - signed'({5'b00000, in_p[0]}))
                  - 15'sd3 * (signed'({5'b00000, in_q[1]}) - signed'({5'b00000, in_p[1]})) + 15'sd8;
  assign weak_delta = 11'(weak_sum >>> 4);

  // Register the first cycle
  //
  // Each line keeps its own copy of the one-hot lengths, which steer the weights of the next cycle,
  // and two copies of each distance, one for positions 0 to 2 and one for 3 to 6, which feed many
  // rows of adders.
  logic [7:0][9:0]    stage1_p;
  logic [7:0][9:0]    stage1_q;
  logic [1:0][10:0]   stage1_distance_p;
  logic [1:0][10:0]   stage1_distance_q;
  logic [9:0]         stage1_reference_p;
  logic [9:0]         stage1_reference_q;
  logic signed [10:0] stage1_weak_delta;
  logic [2:0]         stage1_length_p;
  logic [2:0]         stage1_length_q;

  always_ff @(posedge stage1_clk) begin
    stage1_p <= in_p;
    stage1_q <= in_q;
    stage1_distance_p <= {2{11'(distance_sum_p >>> 4)}};
    stage1_distance_q <= {2{11'(distance_sum_q >>> 4)}};
    stage1_reference_p <= half_sum(outer_p, inner_p);
    stage1_reference_q <= half_sum(outer_q, inner_q);
    stage1_weak_delta <= weak_delta;
    stage1_length_p <= long_length_p;
    stage1_length_q <= long_length_q;
  end

  // Return the long filter weight F of one position for a one-hot length of 7, 5 or 3
  //
  // Positions past a side's length get a weight too, but their limit is 0.
  function automatic logic [5:0] long_weight(input logic [2:0] length, input int position);
    logic [5:0] weights [3][7];
    weights = '{
      '{6'd59, 6'd50, 6'd41, 6'd32, 6'd23, 6'd14, 6'd5},
      '{6'd58, 6'd45, 6'd32, 6'd19, 6'd6, 6'd14, 6'd5},
      '{6'd53, 6'd32, 6'd11, 6'd19, 6'd6, 6'd14, 6'd5}
    };
    return ({6{length[2]}} & weights[0][position]) | ({6{length[1]}} & weights[1][position])
         | ({6{length[0]}} & weights[2][position]);
  endfunction

  // Return the step of the long filter, (middle * F + reference * (64 - F) + 32) >> 6 less the sample
  //
  // That is reference + ((difference * F + 32) >> 6) less the sample, where the difference is the
  // middle value less the reference. The weighted term and the sample enter one sum, so the step
  // needs a single carry network.
  function automatic logic signed [11:0] long_step(input logic signed [10:0] difference,
                                                   input logic [9:0] reference, input logic [5:0] weight,
                                                   input logic [9:0] sample);
    logic signed [18:0] sum;
    sum = 19'(difference) * signed'(19'(weight)) + signed'({3'b000, reference, 6'b000000})
        - signed'({3'b000, sample, 6'b000000}) + 19'sd32;
    return 12'(sum >>> 6);
  endfunction

  // Compute the long filter steps
  logic [6:0][11:0] long_step_p;
  logic [6:0][11:0] long_step_q;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      long_step_p[i] = long_step(signed'(stage1_distance_p[(i < 3) ? 0 : 1]), stage1_reference_p,
                                 long_weight(stage1_length_p, i), stage1_p[i]);
      long_step_q[i] = long_step(signed'(stage1_distance_q[(i < 3) ? 0 : 1]), stage1_reference_q,
                                 long_weight(stage1_length_q, i), stage1_q[i]);
    end
  end

  // Compute the strong filter steps
  logic [2:0][11:0] strong_step_p;
  logic [2:0][11:0] strong_step_q;

  always_comb begin
    logic signed [14:0] p0;
    logic signed [14:0] p1;
    logic signed [14:0] p2;
    logic signed [14:0] p3;
    logic signed [14:0] q0;
    logic signed [14:0] q1;
    logic signed [14:0] q2;
    logic signed [14:0] q3;
    p0 = signed'(15'(stage1_p[0]));
    p1 = signed'(15'(stage1_p[1]));
    p2 = signed'(15'(stage1_p[2]));
    p3 = signed'(15'(stage1_p[3]));
    q0 = signed'(15'(stage1_q[0]));
    q1 = signed'(15'(stage1_q[1]));
    q2 = signed'(15'(stage1_q[2]));
    q3 = signed'(15'(stage1_q[3]));
    strong_step_p[0] = 12'((p2 + 15'sd2 * p1 - 15'sd6 * p0 + 15'sd2 * q0 + q1 + 15'sd4) >>> 3);
    strong_step_p[1] = 12'((p2 - 15'sd3 * p1 + p0 + q0 + 15'sd2) >>> 2);
    strong_step_p[2] = 12'((15'sd2 * p3 - 15'sd5 * p2 + p1 + p0 + q0 + 15'sd4) >>> 3);
    strong_step_q[0] = 12'((p1 + 15'sd2 * p0 - 15'sd6 * q0 + 15'sd2 * q1 + q2 + 15'sd4) >>> 3);
    strong_step_q[1] = 12'((p0 + q0 - 15'sd3 * q1 + q2 + 15'sd2) >>> 2);
    strong_step_q[2] = 12'((p0 + q0 + q1 - 15'sd5 * q2 + 15'sd2 * q3 + 15'sd4) >>> 3);
  end

  // Compute the weak filter steps, zero where the line is left as it is
  //
  // The p1 and q1 steps take delta clipped to tc. The three clipped cases are summed beside the
  // compares that choose among them.
  logic signed [11:0] weak_step_p0;
  logic signed [11:0] weak_step_q0;
  logic signed [11:0] weak_step_p1;
  logic signed [11:0] weak_step_q1;

  always_comb begin
    logic signed [13:0] delta;
    logic signed [13:0] limit;
    logic signed [13:0] bound;
    logic               keep;
    logic               above;
    logic               below;
    logic signed [13:0] side_p;
    logic signed [13:0] side_q;
    logic signed [13:0] step_p [3];
    logic signed [13:0] step_q [3];
    delta = 14'(stage1_weak_delta);
    limit = signed'({5'b00000, tc});
    bound = signed'({1'b0, tc, 3'b000}) + signed'({3'b000, tc, 1'b0});
    keep = (delta < bound) && (delta > -bound);
    above = delta > limit;
    below = delta < -limit;
    side_p = signed'(14'(stage1_p[2])) + signed'(14'(stage1_p[0])) - signed'({3'b000, stage1_p[1], 1'b0})
           + signed'(14'({stage1_p[2][0] ^ stage1_p[0][0]}));
    side_q = signed'(14'(stage1_q[2])) + signed'(14'(stage1_q[0])) - signed'({3'b000, stage1_q[1], 1'b0})
           + signed'(14'({stage1_q[2][0] ^ stage1_q[0][0]}));
    step_p[0] = (side_p + 14'sd2 * delta) >>> 2;
    step_p[1] = (side_p + 14'sd2 * limit) >>> 2;
    step_p[2] = (side_p - 14'sd2 * limit) >>> 2;
    step_q[0] = (side_q - 14'sd2 * delta) >>> 2;
    step_q[1] = (side_q - 14'sd2 * limit) >>> 2;
    step_q[2] = (side_q + 14'sd2 * limit) >>> 2;
    weak_step_p0 = '0;
    weak_step_q0 = '0;
    weak_step_p1 = '0;
    weak_step_q1 = '0;
    if (keep) begin
      weak_step_p0 = 12'(delta);
      weak_step_q0 = 12'(-delta);
      weak_step_p1 = above ? 12'(step_p[1]) : below ? 12'(step_p[2]) : 12'(step_p[0]);
      weak_step_q1 = above ? 12'(step_q[1]) : below ? 12'(step_q[2]) : 12'(step_q[0]);
    end
  end

  // Choose between the strong and weak steps by the decision's shape test
  logic [2:0][11:0] short_step_p;
  logic [2:0][11:0] short_step_q;

  always_comb begin
    short_step_p = strong_step_p;
    short_step_q = strong_step_q;
    if (!strong_shape) begin
      short_step_p[0] = weak_step_p0;
      short_step_p[1] = weak_step_p1;
      short_step_q[0] = weak_step_q0;
      short_step_q[1] = weak_step_q1;
    end
  end

  // Register the second cycle, with a copy of the long filter choice for this line
  logic [7:0][9:0]  stage2_p;
  logic [7:0][9:0]  stage2_q;
  logic [6:0][11:0] stage2_long_step_p;
  logic [6:0][11:0] stage2_long_step_q;
  logic [2:0][11:0] stage2_short_step_p;
  logic [2:0][11:0] stage2_short_step_q;
  logic             stage2_long;

  always_ff @(posedge stage2_clk) begin
    stage2_long <= long_chosen;
    stage2_p <= stage1_p;
    stage2_q <= stage1_q;
    stage2_long_step_p <= long_step_p;
    stage2_long_step_q <= long_step_q;
    stage2_short_step_p <= short_step_p;
    stage2_short_step_q <= short_step_q;
  end

  // Clip each position's step to its limit and apply it
  //
  // Only the weak filter can leave 0 to 1023, at positions 0 and 1.
  always_ff @(posedge stage3_clk) begin
    for (int i = 0; i < 3; i++) begin
      out_p[i] <= apply_step(stage2_p[i], limit_p[i], stage2_long ? stage2_long_step_p[i] : stage2_short_step_p[i],
                             i < 2);
      out_q[i] <= apply_step(stage2_q[i], limit_q[i], stage2_long ? stage2_long_step_q[i] : stage2_short_step_q[i],
                             i < 2);
    end
    for (int i = 3; i < 7; i++) begin
      out_p[i] <= apply_step(stage2_p[i], limit_p[i], stage2_long_step_p[i], 1'b0);
      out_q[i] <= apply_step(stage2_q[i], limit_q[i], stage2_long_step_q[i], 1'b0);
    end
    out_p[7] <= stage2_p[7];
    out_q[7] <= stage2_q[7];
  end

endmodule
