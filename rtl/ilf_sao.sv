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

  import ilf_pkg::*;

  localparam int COLUMNS = 10;

  // CTU codes {above, left}
  localparam logic [1:0] CTU_CURRENT = 2'b00;
  localparam logic [1:0] CTU_LEFT = 2'b01;
  localparam logic [1:0] CTU_ABOVE = 2'b10;
  localparam logic [1:0] CTU_ABOVE_LEFT = 2'b11;

  // Join two CTUs by the flag that governs their boundary
  function automatic logic joined(input logic [1:0] own, input logic [1:0] other, input logic [5:0] flags);
    logic [3:0] pair;
    pair = (own < other) ? {own, other} : {other, own};
    case (pair)
      {CTU_CURRENT, CTU_LEFT}: return flags[0];
      {CTU_CURRENT, CTU_ABOVE}: return flags[1];
      {CTU_CURRENT, CTU_ABOVE_LEFT}: return flags[2];
      {CTU_LEFT, CTU_ABOVE}: return flags[3];
      {CTU_LEFT, CTU_ABOVE_LEFT}: return flags[4];
      {CTU_ABOVE, CTU_ABOVE_LEFT}: return flags[5];
      default: return 1'b1;
    endcase
  endfunction

  // Compare a sample with a neighbour: {greater, less}
  function automatic logic [1:0] compare(input logic [9:0] sample, input logic [9:0] neighbour);
    return {sample > neighbour, sample < neighbour};
  endfunction

  // Edge category as {apply, offset index}
  function automatic logic [2:0] category(input logic [1:0] side_a, input logic [1:0] side_b);
    logic equal_a;
    logic equal_b;
    equal_a = side_a == 2'b00;
    equal_b = side_b == 2'b00;
    if (side_a[0] && side_b[0]) begin
      return 3'b100;
    end else if ((side_a[0] && equal_b) || (equal_a && side_b[0])) begin
      return 3'b101;
    end else if ((side_a[1] && equal_b) || (equal_a && side_b[1])) begin
      return 3'b110;
    end else if (side_a[1] && side_b[1]) begin
      return 3'b111;
    end
    return 3'b000;
  endfunction

  // Stage 1 signals
  logic [9:0]         window [3][COLUMNS];
  logic               chroma;
  logic [12:0]        plane_width;
  logic [12:0]        plane_height;
  logic signed [13:0] ctu_dx;
  logic signed [13:0] ctu_dy;
  logic signed [13:0] room_x;
  logic signed [13:0] room_y;
  logic [COLUMNS-1:0] column_left;
  logic [2:0]         row_above;
  logic [COLUMNS-1:0] column_inside;
  logic               row_above_inside;
  logic               row_below_inside;
  logic [8:0]         column_split;
  logic [1:0]         row_split;
  logic [2:0][8:0]    column_split_by;
  logic [2:0][1:0]    row_split_by;
  logic [5:0]         flags;
  sao_params_t        near_params;
  sao_params_t        far_params;
  logic [8:0][1:0]    across_gap;
  logic [7:0][2:0]    result;

  // Stage 1 registers
  logic               stage_clk;
  logic               stage_valid;
  logic [7:0][9:0]    stage_sample;
  logic [7:0][2:0]    stage_result;
  logic [7:0]         stage_left;
  logic [23:0]        stage_near_offsets;
  logic [23:0]        stage_far_offsets;
  logic [TAG_WIDTH-1:0] stage_tag;

  // Stage 2 signals
  logic               out_clk;
  logic [7:0][9:0]    corrected;

  // Unpack the window
  for (genvar r = 0; r < 3; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign window[r][c] = in_window[(r * COLUMNS + c) * 10 +: 10];
    end
  end

  // Scale the picture to the plane
  assign chroma = in_comp != 2'd0;
  assign plane_width = chroma ? {1'b0, pic_width[12:1]} : pic_width;
  assign plane_height = chroma ? {1'b0, pic_height[12:1]} : pic_height;

  // Place the window against the CTU origin and the picture edges
  assign ctu_dx = $signed({1'b0, in_x}) - $signed({1'b0, in_ctu_x0});
  assign ctu_dy = $signed({1'b0, in_y}) - $signed({1'b0, in_ctu_y0});
  assign room_x = $signed({1'b0, plane_width}) - $signed({1'b0, in_x});
  assign room_y = $signed({1'b0, plane_height}) - $signed({1'b0, in_y});

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_place
    localparam logic signed [13:0] OFFSET = 14'(c);
    assign column_left[c] = ctu_dx <= -OFFSET;
    assign column_inside[c] = room_x >= OFFSET && (c != 0 || in_x != 13'd0);
  end

  for (genvar r = 0; r < 3; r++) begin : g_row_place
    localparam logic signed [13:0] OFFSET = 14'(r);
    assign row_above[r] = ctu_dy <= -OFFSET;
  end

  assign row_above_inside = in_y != 13'd0;
  assign row_below_inside = room_y >= 14'sd2;

  // Find the virtual boundaries between window columns and rows
  for (genvar i = 0; i < 3; i++) begin : g_boundary
    logic [12:0]        position_x;
    logic [12:0]        position_y;
    logic signed [13:0] distance_x;
    logic signed [13:0] distance_y;

    assign position_x = chroma ? {1'b0, vb_x[13*i+1 +: 12]} : vb_x[13*i +: 13];
    assign position_y = chroma ? {1'b0, vb_y[13*i+1 +: 12]} : vb_y[13*i +: 13];
    assign distance_x = $signed({1'b0, position_x}) - $signed({1'b0, in_x});
    assign distance_y = $signed({1'b0, position_y}) - $signed({1'b0, in_y});

    for (genvar g = 0; g < 9; g++) begin : g_column_gap
      assign column_split_by[i][g] = vb_count_x > 2'(i) && distance_x == 14'(g);
    end

    for (genvar g = 0; g < 2; g++) begin : g_row_gap
      assign row_split_by[i][g] = vb_count_y > 2'(i) && distance_y == 14'(g);
    end
  end

  assign column_split = column_split_by[0] | column_split_by[1] | column_split_by[2];
  assign row_split = row_split_by[0] | row_split_by[1] | row_split_by[2];

  // Gather the flags of the six CTU boundaries
  assign flags[0] = in_across[0];
  assign flags[1] = in_across[2];
  assign flags[2] = in_across[1];
  assign flags[3] = in_across[7];
  assign flags[4] = in_across[6];
  assign flags[5] = in_across[8];

  // Choose the parameters of the sample row
  assign near_params = row_above[1] ? in_params[62 +: 31] : in_params[0 +: 31];
  assign far_params = row_above[1] ? in_params[93 +: 31] : in_params[31 +: 31];

  // Compare horizontal neighbours once for both samples of a gap
  for (genvar g = 0; g < 9; g++) begin : g_gap
    assign across_gap[g] = compare(window[1][g + 1], window[1][g]);
  end

  // Classify each sample
  for (genvar k = 0; k < 8; k++) begin : g_sample
    localparam int C = k + 1;

    logic [1:0]  own;
    logic [1:0]  left_of;
    logic [1:0]  right_of;
    logic [1:0]  above_of;
    logic [1:0]  below_of;
    logic [1:0]  above_left_of;
    logic [1:0]  above_right_of;
    logic [1:0]  below_left_of;
    logic [1:0]  below_right_of;
    logic        sides_open;
    logic        rows_open;
    logic [3:0]  usable;
    logic [3:0][2:0] edge_result;
    sao_params_t params;
    logic [4:0]  near_band;
    logic [4:0]  far_band;
    logic [4:0]  band;

    // Locate the sample and its neighbours among the four CTUs
    assign own = {row_above[1], column_left[C]};
    assign left_of = {row_above[1], column_left[C-1]};
    assign right_of = {row_above[1], column_left[C+1]};
    assign above_of = {row_above[0], column_left[C]};
    assign below_of = {row_above[2], column_left[C]};
    assign above_left_of = {row_above[0], column_left[C-1]};
    assign above_right_of = {row_above[0], column_left[C+1]};
    assign below_left_of = {row_above[2], column_left[C-1]};
    assign below_right_of = {row_above[2], column_left[C+1]};

    // Decide which neighbours may be used
    assign sides_open = column_inside[C-1] && column_inside[C+1] && !column_split[C-1] && !column_split[C];
    assign rows_open = row_above_inside && row_below_inside && !row_split[0] && !row_split[1];

    assign usable[0] = sides_open
                    && joined(own, left_of, flags)
                    && joined(own, right_of, flags);
    assign usable[1] = rows_open
                    && joined(own, above_of, flags)
                    && joined(own, below_of, flags);
    assign usable[2] = sides_open && rows_open
                    && joined(own, above_left_of, flags)
                    && joined(own, below_right_of, flags);
    assign usable[3] = sides_open && rows_open
                    && joined(own, above_right_of, flags)
                    && joined(own, below_left_of, flags);

    // Classify against the neighbours of every class
    assign edge_result[0] = category(across_gap[C-1], {across_gap[C][0], across_gap[C][1]});
    assign edge_result[1] = category(compare(window[1][C], window[0][C]), compare(window[1][C], window[2][C]));
    assign edge_result[2] = category(compare(window[1][C], window[0][C-1]), compare(window[1][C], window[2][C+1]));
    assign edge_result[3] = category(compare(window[1][C], window[0][C+1]), compare(window[1][C], window[2][C-1]));

    // Find the band under either CTU of the row, then classify with the sample's own
    assign near_band = window[1][C][9:5] - near_params.position;
    assign far_band = window[1][C][9:5] - far_params.position;
    assign params = column_left[C] ? far_params : near_params;
    assign band = column_left[C] ? far_band : near_band;

    always_comb begin
      result[k] = 3'b000;
      if (params.sao_type == SAO_BAND) begin
        result[k] = {band[4:2] == 3'd0, band[1:0]};
      end else if (params.sao_type == SAO_EDGE && usable[params.position[1:0]]) begin
        result[k] = edge_result[params.position[1:0]];
      end
      if (!in_mask[k]) begin
        result[k] = 3'b000;
      end
    end
  end

  // Register stage 1
  ilf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage_sample[k] <= in_mask[k] ? window[1][k + 1] : 10'd0;
    end
    stage_result <= result;
    stage_left <= column_left[8:1];
    stage_near_offsets <= near_params[30:7];
    stage_far_offsets <= far_params[30:7];
    stage_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  // Add the offsets and clip
  for (genvar k = 0; k < 8; k++) begin : g_correct
    logic [23:0]        offsets;
    logic signed [5:0]  offset;
    logic signed [11:0] sum;

    assign offsets = stage_left[k] ? stage_far_offsets : stage_near_offsets;
    assign offset = offsets[6 * stage_result[k][1:0] +: 6];
    assign sum = $signed({2'b00, stage_sample[k]}) + $signed({{6{offset[5]}}, offset});

    always_comb begin
      if (!stage_result[k][2]) begin
        corrected[k] = stage_sample[k];
      end else if (sum < 12'sd0) begin
        corrected[k] = 10'd0;
      end else if (sum > 12'sd1023) begin
        corrected[k] = 10'd1023;
      end else begin
        corrected[k] = sum[9:0];
      end
    end
  end

  // Register the output
  ilf_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (stage_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= corrected;
    out_tag <= stage_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

endmodule
