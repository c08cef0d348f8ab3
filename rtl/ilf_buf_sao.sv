// SAO windows and output regions
module ilf_buf_sao
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  unit_t          start_unit,
  input  logic           start_ctu_end,
  input  logic           start_picture_end,
  input  logic           start_picture_first,
  input  logic           hold,
  output logic           busy,
  output logic           walking,
  output logic [1:0]     plane,
  output logic signed [7:0] row,
  output logic           ctu_done,
  output logic           picture_done,
  output logic           first_ctu_done,

  input  logic [255:0]   start_header,
  input  logic [255:0]   start_left_header,
  input  logic [96:0]    start_above,
  input  logic [96:0]    start_above_left,
  input  logic [12:0]    pic_width,
  input  logic [12:0]    pic_height,
  input  logic [1:0]     vb_count_x,
  input  logic [1:0]     vb_count_y,
  input  logic [38:0]    vb_x,
  input  logic [38:0]    vb_y,

  output port_t          port_a,
  output port_t          port_b,
  input  logic [383:0]   read_data_a,
  input  logic [383:0]   read_data_b,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [79:0]    out_data
);

  localparam int DEPTH = 8;

  logic              gated_clk;
  logic [3:0]        step;
  unit_t             unit;
  logic [123:0]      params [3];
  logic [15:0]       across;
  logic              ctu_end;
  logic              picture_end;
  logic              picture_first;
  logic              last_beat;

  logic signed [4:0] tile_col;
  logic signed [5:0] tile_row;
  tile_place_t         top_tile;
  tile_place_t         bottom_tile;
  logic              issue;
  logic              pair;
  logic              room;
  logic              row_done;

  // read pipeline
  logic              read_issued;
  logic              read_beat;
  logic [2:0]        read_mark;
  logic [2:0]        span_mark;
  logic [2:0]        sao_mark;
  logic [2:0]        result_mark;
  logic [1:0]        read_row_offset;
  logic              read_swap;
  logic [3:0]        read_index;
  logic [1:0]        read_plane;
  logic signed [7:0] read_row;
  logic              span_beat;
  logic [3:0]        span_index;
  logic [1:0]        span_plane;
  logic signed [7:0] span_row;
  logic [239:0]      span [3];
  logic [239:0]      selected;
  logic [319:0]      read_top;
  logic [319:0]      read_bottom;

  // SAO input and output
  logic              sao_valid;
  logic [1:0]        sao_comp;
  logic [12:0]       sao_x;
  logic [12:0]       sao_y;
  logic [299:0]      sao_window;
  logic [7:0]        sao_mask;
  logic [12:0]       sao_ctu_x0;
  logic [12:0]       sao_ctu_y0;
  logic [123:0]      sao_params;
  logic [15:0]       sao_across;
  logic              result_valid;
  logic [79:0]       result_data;

  // output queue
  logic [82:0]       queue [DEPTH];
  logic              queue_clk;
  logic [3:0]        count;
  logic [3:0]        in_flight;
  logic              push;
  logic              pop;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (busy | start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bound the region of a plane, relative to the unit origin
  typedef struct packed {
    logic signed [7:0] x0;
    logic signed [7:0] x1;
    logic signed [7:0] y0;
    logic signed [7:0] y1;
    logic [3:0]        beats;
    logic signed [4:0] first_tile;
    logic [3:0]        lead;
    logic [2:0]        offset;
    logic [12:0]       plane_x;
    logic [12:0]       plane_y;
  } region_t;

  function automatic region_t region_of(input logic [1:0] which);
    region_t region;
    if (which == 2'd0) begin
      region.x0 = unit.left ? -8'sd9 : 8'sd0;
      region.x1 = unit.right_edge ? 8'(pic_width - unit.x) : 8'sd55;
      region.y0 = unit.top ? (unit.uy ? -8'sd8 : -8'sd4) : 8'sd0;
      region.y1 = unit.bottom_edge ? 8'(pic_height - unit.y) : (unit.uy ? 8'sd60 : 8'sd56);
      region.plane_x = unit.x;
      region.plane_y = unit.y;
    end else begin
      region.x0 = unit.left ? -8'sd5 : 8'sd0;
      region.x1 = unit.right_edge ? 8'((pic_width - unit.x) >> 1) : 8'sd27;
      region.y0 = unit.top ? (unit.uy ? -8'sd4 : -8'sd2) : 8'sd0;
      region.y1 = unit.bottom_edge ? 8'((pic_height - unit.y) >> 1) : (unit.uy ? 8'sd30 : 8'sd28);
      region.plane_x = {1'b0, unit.x[12:1]};
      region.plane_y = {1'b0, unit.y[12:1]};
    end
    region.beats = 4'((region.x1 - region.x0 + 8'sd7) >>> 3);
    region.first_tile = 5'((region.x0 - 8'sd1) >>> 3);
    region.offset = 3'(region.x0 - 8'sd1);
    // a window that starts at the last column of a tile spans three tiles
    region.lead = (region.offset == 3'd7) ? 4'd2 : 4'd1;
    return region;
  endfunction

  region_t walk_region;
  region_t beat_region;

  assign walk_region = region_of(plane);
  assign beat_region = region_of(span_plane);

  // Read the tile that holds rows row-1..row+1 of the next tile column, or the pair when
  // they cross into the tile below
  assign tile_col = walk_region.first_tile + 5'(step);
  assign tile_row = 6'((row - 8'sd1) >>> 2);
  assign top_tile = (plane == 2'd0) ? work_luma(int'(tile_col), int'(tile_row))
                                   : work_chroma(int'(plane) - 1, int'(tile_col), int'(tile_row));
  assign bottom_tile = (plane == 2'd0) ? work_luma(int'(tile_col), int'(tile_row) + 1)
                                      : work_chroma(int'(plane) - 1, int'(tile_col), int'(tile_row) + 1);
  assign room = (int'(count) + int'(in_flight) < DEPTH - 1);
  assign issue = walking && !hold && (step < walk_region.lead || room);
  assign pair = (2'(row - 8'sd1) >= 2'd2);
  assign last_beat = row_done && (row + 8'sd1 == walk_region.y1) && (plane == 2'd2);
  assign row_done = (step == walk_region.beats + walk_region.lead - 4'd1);

  always_comb begin
    port_a = '0;
    port_b = '0;
    if (issue) begin
      // an idle port must stay all zero for the request merge
      port_a.ce = !top_tile.group || pair;
      port_b.ce = top_tile.group || pair;
      port_a.addr = !port_a.ce ? 8'd0 : top_tile.group ? bottom_tile.addr : top_tile.addr;
      port_b.addr = !port_b.ce ? 8'd0 : top_tile.group ? top_tile.addr : bottom_tile.addr;
    end
  end

  // Keep the unit and its SAO context; the scheduler moves on to the next unit
  always_ff @(posedge gated_clk) begin
    if (start) begin
      unit <= start_unit;
      ctu_end <= start_ctu_end;
      picture_end <= start_picture_end;
      picture_first <= start_picture_first;
      across <= {start_above_left[96:93], start_above[96:93], start_left_header[52:49], start_header[52:49]};
      for (int k = 0; k < 3; k++) begin
        params[k] <= {start_above_left[31 * k +: 31], start_above[31 * k +: 31],
                      start_left_header[128 + 31 * k +: 31], start_header[128 + 31 * k +: 31]};
      end
    end
  end

  // Walk rows of the luma, Cb and Cr regions
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      walking <= 1'b0;
      plane <= 2'd0;
      row <= 8'sd0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      walking <= 1'b1;
      plane <= 2'd0;
      row <= start_unit.top ? (start_unit.uy ? -8'sd8 : -8'sd4) : 8'sd0;
      step <= 4'd0;
    end else if (issue) begin
      if (!row_done) begin
        step <= step + 4'd1;
      end else begin
        step <= 4'd0;
        if (row + 8'sd1 != walk_region.y1) begin
          row <= row + 8'sd1;
        end else if (plane != 2'd2) begin
          plane <= plane + 2'd1;
          row <= unit.top ? (unit.uy ? -8'sd4 : -8'sd2) : 8'sd0;
        end else begin
          walking <= 1'b0;
        end
      end
    end else if (!walking && !read_issued && !span_beat && !sao_valid) begin
      busy <= 1'b0;
    end
  end

  // Pick three rows of the pair before the capture register
  assign read_top = read_swap ? read_data_b[319:0] : read_data_a[319:0];
  assign read_bottom = read_swap ? read_data_a[319:0] : read_data_b[319:0];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (int'(read_row_offset) + r)
          0: selected[(r * 8 + c) * 10 +: 10] = read_top[(0 * 8 + c) * 10 +: 10];
          1: selected[(r * 8 + c) * 10 +: 10] = read_top[(1 * 8 + c) * 10 +: 10];
          2: selected[(r * 8 + c) * 10 +: 10] = read_top[(2 * 8 + c) * 10 +: 10];
          3: selected[(r * 8 + c) * 10 +: 10] = read_top[(3 * 8 + c) * 10 +: 10];
          4: selected[(r * 8 + c) * 10 +: 10] = read_bottom[(0 * 8 + c) * 10 +: 10];
          default: selected[(r * 8 + c) * 10 +: 10] = read_bottom[(1 * 8 + c) * 10 +: 10];
        endcase
      end
    end
  end

  // Track each read to its window
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      span_beat <= 1'b0;
    end else begin
      read_issued <= issue;
      span_beat <= read_issued && read_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_beat <= (step >= walk_region.lead);
      read_row_offset <= 2'(row - 8'sd1);
      read_swap <= top_tile.group;
      read_index <= step - walk_region.lead;
      read_plane <= plane;
      read_row <= row;
      read_mark <= last_beat ? {picture_first & ctu_end, ctu_end, picture_end} : 3'b000;
    end
    if (read_issued) begin
      span[0] <= span[1];
      span[1] <= span[2];
      span[2] <= selected;
      span_index <= read_index;
      span_plane <= read_plane;
      span_row <= read_row;
      span_mark <= read_mark;
    end
  end

  // Form the SAO window of a beat from the last three tile columns
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sao_valid <= 1'b0;
    end else begin
      sao_valid <= span_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [719:0] joined;
    logic signed [7:0] beat_x;
    int plane_index;
    if (span_beat) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 8; c++) begin
          joined[(r * 24 + c) * 10 +: 10] = span[0][(r * 8 + c) * 10 +: 10];
          joined[(r * 24 + c + 8) * 10 +: 10] = span[1][(r * 8 + c) * 10 +: 10];
          joined[(r * 24 + c + 16) * 10 +: 10] = span[2][(r * 8 + c) * 10 +: 10];
        end
        for (int c = 0; c < 10; c++) begin
          sao_window[(r * 10 + c) * 10 +: 10] <= joined[(r * 24 + 8 * (2 - int'(beat_region.lead)) + int'(beat_region.offset) + c) * 10 +: 10];
        end
      end
      beat_x = beat_region.x0 + 8'(span_index) * 8'sd8;
      for (int i = 0; i < 8; i++) begin
        sao_mask[i] <= (beat_x + 8'(i) < beat_region.x1);
      end
      sao_x <= beat_region.plane_x + 13'(beat_x);
      sao_y <= beat_region.plane_y + 13'(span_row);
      sao_comp <= span_plane;
      sao_mark <= span_mark;
      plane_index = int'(span_plane);
      sao_ctu_x0 <= (span_plane == 2'd0) ? {unit.ctu_x, 7'd0} : {1'b0, unit.ctu_x, 6'd0};
      sao_ctu_y0 <= (span_plane == 2'd0) ? {unit.ctu_y, 7'd0} : {1'b0, unit.ctu_y, 6'd0};
      sao_params <= params[plane_index];
      sao_across <= across;
    end
  end

  ilf_sao #(
    .TAG_WIDTH (3)
  ) sao (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (sao_valid),
    .in_comp    (sao_comp),
    .in_x       (sao_x),
    .in_y       (sao_y),
    .in_window  (sao_window),
    .in_mask    (sao_mask),
    .in_ctu_x0  (sao_ctu_x0),
    .in_ctu_y0  (sao_ctu_y0),
    .in_params  (sao_params),
    .in_across  (sao_across),
    .in_tag     (sao_mark),
    .pic_width  (pic_width),
    .pic_height (pic_height),
    .vb_count_x (vb_count_x),
    .vb_count_y (vb_count_y),
    .vb_x       (vb_x),
    .vb_y       (vb_y),
    .out_valid  (result_valid),
    .out_data   (result_data),
    .out_tag    (result_mark)
  );

  // Queue the beats with their end marks; the head drives the output
  assign push = result_valid;
  assign pop = out_valid & out_ready;

  ilf_clock_gate queue_gate (
    .clk         (clk),
    .enable      (push | pop | issue | (in_flight != 4'd0) | ctu_done | picture_done | first_ctu_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      count <= 4'd0;
      out_valid <= 1'b0;
      in_flight <= 4'd0;
      ctu_done <= 1'b0;
      picture_done <= 1'b0;
      first_ctu_done <= 1'b0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
      out_valid <= (count + 4'(push) - 4'(pop) != 4'd0);
      in_flight <= in_flight + 4'(issue && step >= walk_region.lead) - 4'(push);
      ctu_done <= pop & queue[0][81];
      picture_done <= pop & queue[0][80];
      first_ctu_done <= pop & queue[0][82];
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (int'(count) - int'(pop) == i)) begin
        queue[i] <= {result_mark, result_data};
      end else if (pop && i < DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  assign out_data = queue[0][79:0];

endmodule
