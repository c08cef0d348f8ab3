// Deblocking tables and sample helpers
package ilf_filter_pkg;

  // beta before scaling to 10 bits, by index 0 to 63
  localparam logic [6:0] BETA_TABLE [64] = '{
    7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0,
    7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0,
    7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11, 7'd12, 7'd13,
    7'd14, 7'd15, 7'd16, 7'd17, 7'd18, 7'd20, 7'd22, 7'd24,
    7'd26, 7'd28, 7'd30, 7'd32, 7'd34, 7'd36, 7'd38, 7'd40,
    7'd42, 7'd44, 7'd46, 7'd48, 7'd50, 7'd52, 7'd54, 7'd56,
    7'd58, 7'd60, 7'd62, 7'd64, 7'd66, 7'd68, 7'd70, 7'd72,
    7'd74, 7'd76, 7'd78, 7'd80, 7'd82, 7'd84, 7'd86, 7'd88
  };

  // tc for 10-bit samples, by index 0 to 65
  localparam logic [8:0] TC_TABLE [66] = '{
    9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0,
    9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0,
    9'd0, 9'd0, 9'd3, 9'd4, 9'd4, 9'd4, 9'd4, 9'd5,
    9'd5, 9'd5, 9'd5, 9'd7, 9'd7, 9'd8, 9'd9, 9'd10,
    9'd10, 9'd11, 9'd13, 9'd14, 9'd15, 9'd17, 9'd19, 9'd21,
    9'd24, 9'd25, 9'd29, 9'd33, 9'd36, 9'd41, 9'd45, 9'd51,
    9'd57, 9'd64, 9'd71, 9'd80, 9'd89, 9'd100, 9'd112, 9'd125,
    9'd141, 9'd157, 9'd177, 9'd198, 9'd222, 9'd250, 9'd280, 9'd314,
    9'd352, 9'd395
  };

  // (5 * tc + 1) >> 1, the edge step limit, by the same index
  localparam logic [9:0] TC_STEP_TABLE [66] = '{
    10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0,
    10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0,
    10'd0, 10'd0, 10'd8, 10'd10, 10'd10, 10'd10, 10'd10, 10'd13,
    10'd13, 10'd13, 10'd13, 10'd18, 10'd18, 10'd20, 10'd23, 10'd25,
    10'd25, 10'd28, 10'd33, 10'd35, 10'd38, 10'd43, 10'd48, 10'd53,
    10'd60, 10'd63, 10'd73, 10'd83, 10'd90, 10'd103, 10'd113, 10'd128,
    10'd143, 10'd160, 10'd178, 10'd200, 10'd223, 10'd250, 10'd280, 10'd313,
    10'd353, 10'd393, 10'd443, 10'd495, 10'd555, 10'd625, 10'd700, 10'd785,
    10'd880, 10'd988
  };

  // Clip a signed index sum to 0 to 63
  function automatic logic [5:0] clip_to_63(input logic signed [8:0] sum);
    if (sum < 0) begin
      return 6'd0;
    end
    if (sum > 63) begin
      return 6'd63;
    end
    return sum[5:0];
  endfunction

  // Clip a signed index sum to 0 to 65
  function automatic logic [6:0] clip_to_65(input logic signed [8:0] sum);
    if (sum < 0) begin
      return 7'd0;
    end
    if (sum > 65) begin
      return 7'd65;
    end
    return sum[6:0];
  endfunction

  // Return |outer - 2 * middle + inner|
  function automatic logic [10:0] curvature(input logic [9:0] outer, input logic [9:0] middle,
                                            input logic [9:0] inner);
    logic signed [11:0] sum;
    sum = signed'({2'b00, outer}) + signed'({2'b00, inner}) - signed'({1'b0, middle, 1'b0});
    return sum[11] ? 11'(-sum) : sum[10:0];
  endfunction

  // Return |a - b|
  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Return |a - b - c + d|
  function automatic logic [10:0] cross_difference(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                                   input logic [9:0] d);
    logic signed [11:0] sum;
    sum = signed'({2'b00, a}) - signed'({2'b00, b}) - signed'({2'b00, c}) + signed'({2'b00, d});
    return sum[11] ? 11'(-sum) : sum[10:0];
  endfunction

  // Return (a + b + 1) >> 1
  function automatic logic [9:0] half_sum(input logic [9:0] a, input logic [9:0] b);
    return 10'(({1'b0, a} + {1'b0, b} + 11'd1) >> 1);
  endfunction

  // Clip a step to plus or minus the limit and add it to the sample
  //
  // The three sums are formed beside the two compares so that no carry waits for another. A step
  // that may leave 0 to 1023 is saturated afterwards.
  function automatic logic [9:0] apply_step(input logic [9:0] sample, input logic [10:0] limit,
                                            input logic signed [11:0] step, input logic saturate);
    logic signed [12:0] high;
    logic signed [12:0] low;
    logic signed [12:0] middle;
    logic signed [12:0] value;
    high = signed'({3'b000, sample}) + signed'({2'b00, limit});
    low = signed'({3'b000, sample}) - signed'({2'b00, limit});
    middle = signed'({3'b000, sample}) + 13'(step);
    value = middle;
    if (13'(step) > signed'({2'b00, limit})) begin
      value = high;
    end
    if (13'(step) < -signed'({2'b00, limit})) begin
      value = low;
    end
    if (saturate && value < 0) begin
      return 10'd0;
    end
    if (saturate && value > 13'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

endpackage
