// Deblocking passes over the workspace
module ilf_buf_pass
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
#(
  parameter int LUMA_LINES = 4
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  unit_t          unit,
  output logic           busy,

  input  header0_t       header,
  input  header0_t       previous_header,
  input  logic [4:0]     cb_qp_offset,
  input  logic [4:0]     cr_qp_offset,
  input  logic [447:0]   cb_qp_table,
  input  logic [447:0]   cr_qp_table,

  output port_t          port_a,
  output port_t          port_b,
  input  logic [383:0]   read_data_a,
  input  logic [383:0]   read_data_b
);

  localparam int SEGMENTS = LUMA_LINES / 4;
  localparam int LUMA_HALVES = (LUMA_LINES == 4) ? 2 : 1;
  localparam int TAG_WIDTH = 15;

  // passes
  localparam logic [1:0] PASS_LUMA_VERTICAL = 2'd0;
  localparam logic [1:0] PASS_LUMA_HORIZONTAL = 2'd1;
  localparam logic [1:0] PASS_CHROMA_VERTICAL = 2'd2;
  localparam logic [1:0] PASS_CHROMA_HORIZONTAL = 2'd3;

  // one cell of a walk: 8 samples along the walk on up to 8 lines
  typedef struct packed {
    logic      real_cell;
    logic      two;
    logic      vertical;
    logic      chroma;
    logic      plane;
    logic      half;
    logic      boundary_ok;
    logic      inner_ok;
    logic      previous;
    tile_place_t top;
    tile_place_t bottom;
  } cell_t;

  logic              gated_clk;
  logic              running;
  logic              generating;
  logic              phase;
  logic [3:0]        flush;

  // walk position
  logic [1:0]        pass;
  logic              plane;
  logic signed [5:0] line;
  logic signed [3:0] position;
  logic signed [5:0] line_first;
  logic signed [5:0] line_last;
  logic signed [5:0] line_step;
  logic signed [3:0] position_last;
  logic signed [4:0] strip;
  logic              half;
  cell_t             cell_now;
  cell_t             cell_read;
  cell_t             window_cell [3];

  // windows of the last three cells
  logic [639:0]      window [3];
  logic [127:0]      attrs [3];
  logic [639:0]      captured;
  logic [319:0]      read_top;
  logic [319:0]      read_bottom;
  logic [127:0]      read_attrs;

  // filter ports
  logic                         luma_in_valid;
  logic [LUMA_LINES*80-1:0]     luma_in_p;
  logic [LUMA_LINES*80-1:0]     luma_in_q;
  logic [SEGMENTS*16-1:0]       luma_in_attr;
  logic [4:0]                   luma_beta;
  logic [4:0]                   luma_tc;
  logic [TAG_WIDTH-1:0]         luma_in_tag;
  logic                         luma_out_valid;
  logic [LUMA_LINES*80-1:0]     luma_out_p;
  logic [LUMA_LINES*80-1:0]     luma_out_q;
  logic [TAG_WIDTH-1:0]         luma_out_tag;
  logic                         chroma_in_valid;
  logic [159:0]                 chroma_in_p;
  logic [159:0]                 chroma_in_q;
  logic [15:0]                  chroma_in_attr;
  logic [4:0]                   chroma_beta;
  logic [4:0]                   chroma_tc;
  logic [4:0]                   chroma_qp_offset;
  logic [447:0]                 chroma_qp_table;
  logic [TAG_WIDTH-1:0]         chroma_in_tag;
  logic                         chroma_out_valid;
  logic [159:0]                 chroma_out_p;
  logic [159:0]                 chroma_out_q;
  logic [TAG_WIDTH-1:0]         chroma_out_tag;

  // operation registers
  logic [LUMA_LINES*80-1:0]     next_p;
  logic [LUMA_LINES*80-1:0]     next_q;
  logic [SEGMENTS*16-1:0]       next_attr;
  logic [TAG_WIDTH-1:0]         next_tag;
  logic [4:0]                   next_beta;
  logic [4:0]                   next_tc;
  logic                         next_plane;
  logic                         next_luma_valid;
  logic                         next_chroma_valid;
  logic [LUMA_LINES*80-1:0]     operation_p;
  logic [LUMA_LINES*80-1:0]     operation_q;
  logic [SEGMENTS*16-1:0]       operation_attr;
  logic [TAG_WIDTH-1:0]         operation_tag;
  logic [4:0]                   operation_beta;
  logic [4:0]                   operation_tc;
  logic                         operation_plane;

  // merge
  logic [639:0]      merged_oldest;
  logic [639:0]      merged_middle;
  logic [319:0]      write_top;
  logic [319:0]      write_bottom;
  logic [7:0]        mask_p [2];
  logic [7:0]        mask_q [2];
  logic              out_half;
  logic              out_chroma;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (busy | start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bound the walks of each pass
  always_comb begin
    line_step = 6'sd1;
    position_last = 4'sd7;
    case (pass)
      PASS_LUMA_VERTICAL: begin
        line_first = 6'sd0;
        line_step = 6'(LUMA_LINES / 4);
        line_last = 6'(unit.luma_rows) - line_step;
      end
      PASS_LUMA_HORIZONTAL: begin
        if (LUMA_LINES == 8) begin
          line_first = unit.left ? -6'sd1 : 6'sd0;
          line_last = unit.right_edge ? 6'(unit.luma_cols) - 6'sd1 : 6'sd6;
        end else begin
          line_first = unit.left ? -6'sd2 : 6'sd0;
          line_last = unit.right_edge ? 6'(unit.luma_cols) * 6'sd2 - 6'sd1 : 6'sd13;
        end
      end
      PASS_CHROMA_VERTICAL: begin
        line_first = 6'sd0;
        line_last = 6'(unit.chroma_rows) - 6'sd1;
        position_last = 4'sd3;
      end
      default: begin
        line_first = unit.left ? -6'sd1 : 6'sd0;
        line_last = unit.right_edge ? 6'(unit.chroma_halves) - 6'sd1 : 6'sd6;
        position_last = 4'sd3;
      end
    endcase
  end

  // Describe the cell at the walk position
  always_comb begin
    cell_now = '0;
    cell_now.real_cell = generating;
    strip = 5'(line);
    half = 1'b0;
    case (pass)
      PASS_LUMA_VERTICAL: begin
        cell_now.two = (LUMA_LINES == 8);
        cell_now.vertical = 1'b1;
        cell_now.boundary_ok = (position >= 0) && (int'(position) < int'(unit.luma_cols));
        cell_now.inner_ok = cell_now.boundary_ok;
        cell_now.top = work_luma(int'(position), int'(line));
        cell_now.bottom = work_luma(int'(position), int'(line) + 1);
      end
      PASS_LUMA_HORIZONTAL: begin
        if (LUMA_LINES == 4) begin
          strip = 5'(line >>> 1);
          half = line[0];
        end
        cell_now.two = 1'b1;
        cell_now.half = half;
        cell_now.boundary_ok = (position >= 0) && (int'(position) * 2 < int'(unit.luma_rows));
        cell_now.inner_ok = cell_now.boundary_ok;
        cell_now.previous = (strip < 0) && !unit.ux;
        cell_now.top = work_luma(int'(strip), int'(position) * 2);
        cell_now.bottom = work_luma(int'(strip), int'(position) * 2 + 1);
      end
      PASS_CHROMA_VERTICAL: begin
        cell_now.vertical = 1'b1;
        cell_now.chroma = 1'b1;
        cell_now.plane = plane;
        cell_now.boundary_ok = (position >= 0) && (int'(position) < int'(unit.chroma_cols));
        cell_now.top = work_chroma(int'(plane), int'(position), int'(line));
      end
      default: begin
        strip = 5'(line >>> 1);
        half = line[0];
        cell_now.two = 1'b1;
        cell_now.chroma = 1'b1;
        cell_now.plane = plane;
        cell_now.half = half;
        cell_now.boundary_ok = (position >= 0) && (int'(position) * 2 < int'(unit.chroma_rows));
        cell_now.previous = (strip < 0) && !unit.ux;
        cell_now.top = work_chroma(int'(plane), int'(strip), int'(position) * 2);
        cell_now.bottom = work_chroma(int'(plane), int'(strip), int'(position) * 2 + 1);
      end
    endcase
  end

  // Walk cell by cell, one every second cycle, then flush the pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      running <= 1'b0;
      generating <= 1'b0;
      phase <= 1'b0;
      flush <= 4'd0;
      pass <= PASS_LUMA_VERTICAL;
      plane <= 1'b0;
      line <= 6'sd0;
      position <= -4'sd1;
      cell_read <= '0;
      window_cell[0] <= '0;
      window_cell[1] <= '0;
      window_cell[2] <= '0;
    end else begin
      phase <= running ? ~phase : 1'b0;
      if (start) begin
        busy <= 1'b1;
        running <= 1'b1;
        generating <= 1'b1;
        phase <= 1'b0;
        flush <= 4'd0;
        pass <= PASS_LUMA_VERTICAL;
        plane <= 1'b0;
        line <= 6'sd0;
        position <= -4'sd1;
      end else if (running && !phase) begin
        cell_read <= cell_now;
        if (!generating) begin
          flush <= flush + 4'd1;
          if (flush == 4'd4) begin
            running <= 1'b0;
            busy <= 1'b0;
          end
        end else if (position != position_last) begin
          position <= position + 4'sd1;
        end else begin
          position <= -4'sd1;
          if (line + line_step <= line_last) begin
            line <= line + line_step;
          end else if (pass >= PASS_CHROMA_VERTICAL && !plane) begin
            plane <= 1'b1;
            line <= line_first;
          end else if (pass != PASS_CHROMA_HORIZONTAL) begin
            pass <= pass + 2'd1;
            plane <= 1'b0;
            case (pass + 2'd1)
              PASS_LUMA_HORIZONTAL: line <= unit.left ? ((LUMA_LINES == 8) ? -6'sd1 : -6'sd2) : 6'sd0;
              PASS_CHROMA_VERTICAL: line <= 6'sd0;
              default: line <= unit.left ? -6'sd1 : 6'sd0;
            endcase
          end else begin
            generating <= 1'b0;
          end
        end
      end else if (running && phase) begin
        window_cell[0] <= cell_read;
        window_cell[1] <= window_cell[0];
        window_cell[2] <= window_cell[1];
      end
    end
  end

  // Read a cell on even cycles, write the oldest on odd ones
  always_comb begin
    port_a = '0;
    port_b = '0;
    if (running && !phase && cell_now.real_cell) begin
      if (cell_now.top.group) begin
        port_b.ce = 1'b1;
        port_b.addr = cell_now.top.addr;
        port_a.ce = cell_now.two;
        port_a.addr = cell_now.bottom.addr;
      end else begin
        port_a.ce = 1'b1;
        port_a.addr = cell_now.top.addr;
        port_b.ce = cell_now.two;
        port_b.addr = cell_now.bottom.addr;
      end
    end else if (running && phase && window_cell[2].real_cell) begin
      if (window_cell[2].top.group) begin
        port_b.ce = 1'b1;
        port_b.we = 1'b1;
        port_b.addr = window_cell[2].top.addr;
        port_b.wdata = {attrs[2][63:0], write_top};
        port_a.ce = window_cell[2].two;
        port_a.we = 1'b1;
        port_a.addr = window_cell[2].bottom.addr;
        port_a.wdata = {attrs[2][127:64], write_bottom};
      end else begin
        port_a.ce = 1'b1;
        port_a.we = 1'b1;
        port_a.addr = window_cell[2].top.addr;
        port_a.wdata = {attrs[2][63:0], write_top};
        port_b.ce = window_cell[2].two;
        port_b.we = 1'b1;
        port_b.addr = window_cell[2].bottom.addr;
        port_b.wdata = {attrs[2][127:64], write_bottom};
      end
    end

    // an idle port must stay all zero for the request merge
    if (!port_a.ce) begin
      port_a = '0;
    end
    if (!port_b.ce) begin
      port_b = '0;
    end
  end

  // Transpose into the window before the capture register
  assign read_top = cell_read.top.group ? read_data_b[319:0] : read_data_a[319:0];
  assign read_bottom = cell_read.top.group ? read_data_a[319:0] : read_data_b[319:0];
  assign read_attrs = cell_read.top.group ? {read_data_a[383:320], read_data_b[383:320]}
                                          : {read_data_b[383:320], read_data_a[383:320]};

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 8; k++) begin
        if (cell_read.vertical) begin
          captured[(l * 8 + k) * 10 +: 10] = (l < 4) ? read_top[((l % 4) * 8 + k) * 10 +: 10]
                                                      : read_bottom[((l % 4) * 8 + k) * 10 +: 10];
        end else begin
          captured[(l * 8 + k) * 10 +: 10] = (k < 4) ? read_top[((k % 4) * 8 + l) * 10 +: 10]
                                                      : read_bottom[((k % 4) * 8 + l) * 10 +: 10];
        end
      end
    end
  end

  // Build each operation a cycle ahead so that the filters start from registers:
  // the boundary operation of a cell from its capture, the inner one from the window
  always_comb begin
    logic [15:0]  segment [2];
    logic [639:0] earlier;
    logic [639:0] later;
    logic [63:0]  top_attr;
    logic [63:0]  bottom_attr;
    cell_t        operated;
    logic         inner;
    int           line_base;
    header0_t     offsets;
    inner = !phase;
    earlier = phase ? window[0] : window[1];
    later = phase ? captured : window[0];
    top_attr = phase ? read_attrs[63:0] : attrs[0][63:0];
    bottom_attr = phase ? read_attrs[127:64] : attrs[0][127:64];
    operated = phase ? cell_read : window_cell[0];
    offsets = operated.previous ? previous_header : header;
    line_base = (LUMA_LINES == 4 || operated.chroma) ? 4 * int'(operated.half) : 0;

    // segment attributes of the operation
    if (operated.vertical) begin
      segment[0] = top_attr[16 * (inner ? SEG_V1 : SEG_V0) +: 16];
      segment[1] = bottom_attr[16 * (inner ? SEG_V1 : SEG_V0) +: 16];
    end else if (LUMA_LINES == 8 && !operated.chroma) begin
      segment[0] = inner ? bottom_attr[16 * SEG_H0 +: 16] : top_attr[16 * SEG_H0 +: 16];
      segment[1] = inner ? bottom_attr[16 * SEG_H1 +: 16] : top_attr[16 * SEG_H1 +: 16];
    end else begin
      segment[0] = inner ? bottom_attr[16 * (operated.half ? SEG_H1 : SEG_H0) +: 16]
                         : top_attr[16 * (operated.half ? SEG_H1 : SEG_H0) +: 16];
      segment[1] = segment[0];
    end

    // lines of the window, luma and chroma alike
    for (int l = 0; l < LUMA_LINES; l++) begin
      for (int i = 0; i < 8; i++) begin
        if (!inner) begin
          next_p[(l * 8 + i) * 10 +: 10] = earlier[((line_base + l) * 8 + 7 - i) * 10 +: 10];
          next_q[(l * 8 + i) * 10 +: 10] = later[((line_base + l) * 8 + i) * 10 +: 10];
        end else if (i < 4) begin
          next_p[(l * 8 + i) * 10 +: 10] = later[((line_base + l) * 8 + 3 - i) * 10 +: 10];
          next_q[(l * 8 + i) * 10 +: 10] = later[((line_base + l) * 8 + 4 + i) * 10 +: 10];
        end else begin
          next_p[(l * 8 + i) * 10 +: 10] = earlier[((line_base + l) * 8 + 11 - i) * 10 +: 10];
          next_q[(l * 8 + i) * 10 +: 10] = 10'd0;
        end
      end
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      next_attr[k * 16 +: 16] = segment[k];
    end
    next_luma_valid = running && operated.real_cell && !operated.chroma
                      && (inner ? operated.inner_ok : operated.boundary_ok);
    next_chroma_valid = running && operated.real_cell && operated.chroma && !inner && operated.boundary_ok;
    next_plane = operated.plane;
    next_tag = {inner, operated.chroma, operated.half, lengths(segment[1]), lengths(segment[0])};
    if (operated.chroma) begin
      next_beta = operated.plane ? offsets.cr_beta_offset_div2 : offsets.cb_beta_offset_div2;
      next_tc = operated.plane ? offsets.cr_tc_offset_div2 : offsets.cb_tc_offset_div2;
    end else begin
      next_beta = offsets.luma_beta_offset_div2;
      next_tc = offsets.luma_tc_offset_div2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      luma_in_valid <= 1'b0;
      chroma_in_valid <= 1'b0;
    end else begin
      luma_in_valid <= next_luma_valid;
      chroma_in_valid <= next_chroma_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    operation_p <= next_p;
    operation_q <= next_q;
    operation_attr <= next_attr;
    operation_tag <= next_tag;
    operation_beta <= next_beta;
    operation_tc <= next_tc;
    operation_plane <= next_plane;
  end

  // Feed both filters from the operation registers; chroma takes four lines of four
  assign luma_in_p = operation_p;
  assign luma_in_q = operation_q;
  assign luma_in_attr = operation_attr;
  assign luma_in_tag = operation_tag;
  assign luma_beta = operation_beta;
  assign luma_tc = operation_tc;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) begin
        chroma_in_p[(l * 4 + i) * 10 +: 10] = operation_p[(l * 8 + i) * 10 +: 10];
        chroma_in_q[(l * 4 + i) * 10 +: 10] = operation_q[(l * 8 + i) * 10 +: 10];
      end
    end
  end

  assign chroma_in_attr = operation_attr[15:0];
  assign chroma_in_tag = operation_tag;
  assign chroma_beta = operation_beta;
  assign chroma_tc = operation_tc;
  assign chroma_qp_offset = operation_plane ? cr_qp_offset : cb_qp_offset;
  assign chroma_qp_table = operation_plane ? cr_qp_table : cb_qp_table;

  // Lengths that bound the samples an operation may change, none at bS 0
  function automatic logic [5:0] lengths(input logic [15:0] attribute);
    segment_t seg;
    seg = segment_t'(attribute);
    return (seg.bs == 2'd0) ? 6'd0 : {seg.len_q, seg.len_p};
  endfunction

  ilf_luma_filter #(
    .LUMA_LINES (LUMA_LINES),
    .TAG_WIDTH  (TAG_WIDTH)
  ) luma_filter (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_valid            (luma_in_valid),
    .in_p                (luma_in_p),
    .in_q                (luma_in_q),
    .in_attr             (luma_in_attr),
    .in_beta_offset_div2 (luma_beta),
    .in_tc_offset_div2   (luma_tc),
    .in_tag              (luma_in_tag),
    .out_valid           (luma_out_valid),
    .out_p               (luma_out_p),
    .out_q               (luma_out_q),
    .out_tag             (luma_out_tag)
  );

  ilf_chroma_filter #(
    .TAG_WIDTH (TAG_WIDTH)
  ) chroma_filter (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_valid            (chroma_in_valid),
    .in_p                (chroma_in_p),
    .in_q                (chroma_in_q),
    .in_attr             (chroma_in_attr),
    .in_beta_offset_div2 (chroma_beta),
    .in_tc_offset_div2   (chroma_tc),
    .in_qp_offset        (chroma_qp_offset),
    .in_qp_table         (chroma_qp_table),
    .in_tag              (chroma_in_tag),
    .out_valid           (chroma_out_valid),
    .out_p               (chroma_out_p),
    .out_q               (chroma_out_q),
    .out_tag             (chroma_out_tag)
  );

  // Merge filter results: a sample at distance i changes only when i is below its side's length
  always_comb begin
    logic [TAG_WIDTH-1:0] tag;
    logic                 inner_out;
    logic                 valid_out;
    tag = chroma_out_valid ? chroma_out_tag : luma_out_tag;
    valid_out = luma_out_valid | chroma_out_valid;
    inner_out = tag[14];
    out_chroma = tag[13];
    out_half = tag[12];
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 8; i++) begin
        mask_p[s][i] = valid_out && (i < int'(tag[s * 6 +: 3]));
        mask_q[s][i] = valid_out && (i < int'(tag[s * 6 + 3 +: 3]));
      end
    end
    merged_oldest = window[2];
    merged_middle = window[1];
    // Select the half with a compare per half rather than a variable base. Yosys turns a variable
    // base into a shift wider than its source, which Verilator then reads out of range.
    if (out_chroma) begin
      for (int h = 0; h < 2; h++) begin
        for (int l = 0; l < 4; l++) begin
          for (int i = 0; i < 4; i++) begin
            if (out_half == 1'(h) && mask_p[0][i]) begin
              merged_oldest[((4 * h + l) * 8 + 7 - i) * 10 +: 10] = chroma_out_p[(l * 4 + i) * 10 +: 10];
            end
            if (out_half == 1'(h) && mask_q[0][i]) begin
              merged_middle[((4 * h + l) * 8 + i) * 10 +: 10] = chroma_out_q[(l * 4 + i) * 10 +: 10];
            end
          end
        end
      end
    end else begin
      for (int h = 0; h < LUMA_HALVES; h++) begin
        for (int l = 0; l < LUMA_LINES; l++) begin
          for (int i = 0; i < 8; i++) begin
            if (LUMA_HALVES == 1 || out_half == 1'(h)) begin
              if (!inner_out) begin
                if (mask_p[l / 4][i]) begin
                  merged_oldest[((4 * h + l) * 8 + 7 - i) * 10 +: 10] = luma_out_p[(l * 8 + i) * 10 +: 10];
                end
                if (mask_q[l / 4][i]) begin
                  merged_middle[((4 * h + l) * 8 + i) * 10 +: 10] = luma_out_q[(l * 8 + i) * 10 +: 10];
                end
              end else if (i < 4) begin
                if (mask_p[l / 4][i]) begin
                  merged_oldest[((4 * h + l) * 8 + 3 - i) * 10 +: 10] = luma_out_p[(l * 8 + i) * 10 +: 10];
                end
                if (mask_q[l / 4][i]) begin
                  merged_oldest[((4 * h + l) * 8 + 4 + i) * 10 +: 10] = luma_out_q[(l * 8 + i) * 10 +: 10];
                end
              end
            end
          end
        end
      end
    end
  end

  // Turn the oldest window back into tiles
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (window_cell[2].vertical) begin
          write_top[(r * 8 + c) * 10 +: 10] = merged_oldest[(r * 8 + c) * 10 +: 10];
          write_bottom[(r * 8 + c) * 10 +: 10] = merged_oldest[((r + 4) * 8 + c) * 10 +: 10];
        end else begin
          write_top[(r * 8 + c) * 10 +: 10] = merged_oldest[(c * 8 + r) * 10 +: 10];
          write_bottom[(r * 8 + c) * 10 +: 10] = merged_oldest[(c * 8 + r + 4) * 10 +: 10];
        end
      end
    end
  end

  // Shift the windows on odd cycles, merge inner results on even ones
  always_ff @(posedge gated_clk) begin
    if (running && phase) begin
      window[0] <= captured;
      attrs[0] <= read_attrs;
      window[1] <= window[0];
      attrs[1] <= attrs[0];
      window[2] <= merged_middle;
      attrs[2] <= attrs[1];
    end else if (running) begin
      window[2] <= merged_oldest;
    end
  end

  // Every tile a pass reads is written back to the same word seven cycles later
  logic [8:0] read_a [7];
  logic [8:0] read_b [7];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 7; k++) begin
        read_a[k] <= '0;
        read_b[k] <= '0;
      end
    end else begin
      read_a[0] <= {port_a.ce & ~port_a.we, port_a.addr};
      read_b[0] <= {port_b.ce & ~port_b.we, port_b.addr};
      for (int k = 1; k < 7; k++) begin
        read_a[k] <= read_a[k - 1];
        read_b[k] <= read_b[k - 1];
      end
      if (read_a[6][8]) begin
        assert (port_a.ce && port_a.we && port_a.addr == read_a[6][7:0])
          else $error("working-buffer tile A%0d not written back seven cycles after its read", read_a[6][7:0]);
      end
      if (read_b[6][8]) begin
        assert (port_b.ce && port_b.we && port_b.addr == read_b[6][7:0])
          else $error("working-buffer tile B%0d not written back seven cycles after its read", read_b[6][7:0]);
      end
    end
  end

endmodule
