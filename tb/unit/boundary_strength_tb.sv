// Boundary strength unit testbench
module boundary_strength_tb;

  import ilf_pkg::*;
  import ilf_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cdat_valid = 1'b0;
  logic cdat_ready;
  logic [127:0] cdat_data = '0;
  logic [12:0] pic_width = 13'd64;
  logic [12:0] pic_height = 13'd64;
  logic [4:0] cb_qp_offset = '0;
  logic [4:0] cr_qp_offset = '0;
  logic [447:0] cb_qp_table = '0;
  logic [447:0] cr_qp_table = '0;
  logic hdr_valid;
  logic hdr_ready = 1'b0;
  logic [255:0] hdr_data;
  logic attr_valid;
  logic attr_ready = 1'b0;
  logic [63:0] attr_data;
  logic picture_start;
  logic header_mismatch;

  ilf_boundary_strength dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cdat_valid(cdat_valid),
    .cdat_ready(cdat_ready),
    .cdat_data(cdat_data),
    .pic_width(pic_width),
    .pic_height(pic_height),
    .cb_qp_offset(cb_qp_offset),
    .cr_qp_offset(cr_qp_offset),
    .cb_qp_table(cb_qp_table),
    .cr_qp_table(cr_qp_table),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .attr_valid(attr_valid),
    .attr_ready(attr_ready),
    .attr_data(attr_data),
    .picture_start(picture_start),
    .header_mismatch(header_mismatch)
  );

  always #0.5 clk = !clk;

  // xorshift generator seeded from the command line
  int unsigned random_state = 32'h1f2e_3d4c;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Draw an offset that puts vector differences near the threshold of 8
  function automatic int near_offset();
    int choices[9] = '{-9, -8, -7, -1, 0, 1, 7, 8, 9};

    return choices[random_range(0, 8)];
  endfunction

  function automatic int log2_of(int value);
    int result;
    result = 0;
    while ((1 << (result + 1)) <= value) begin
      result++;
    end
    return result;
  endfunction

  // chroma QP mapping of the run, indexed by plane
  int qp_offsets[3];
  int qp_tables[3][64];

  // Draw monotonic tables that reach below zero, and offsets, for both planes
  function automatic void draw_chroma_mapping();
    int value;
    for (int comp = 1; comp <= 2; comp++) begin
      qp_offsets[comp] = random_range(-12, 12);
      value = random_range(-12, 6);
      for (int i = 0; i < 64; i++) begin
        qp_tables[comp][i] = value;
        value = value + random_range(0, 2);
        if (value > 63) begin
          value = 63;
        end
      end
    end
    cb_qp_offset = 5'(qp_offsets[1]);
    cr_qp_offset = 5'(qp_offsets[2]);
    for (int i = 0; i < 64; i++) begin
      cb_qp_table[7 * i +: 7] = 7'(qp_tables[1][i]);
      cr_qp_table[7 * i +: 7] = 7'(qp_tables[2][i]);
    end
  endfunction

  // current picture
  int width;
  int height;
  int blocks_across;
  logic [127:0] records[];
  bit deblock_disable[];
  int ctu_columns;
  int ctu_rows;

  // stream and expectations of the whole run
  logic [127:0] beats[$];
  logic [255:0] expected_headers[$];
  int header_first_word[$];
  logic [63:0] expected_words[$];
  string word_names[$];
  int picture_first_header[$];
  int mismatch_header[$];
  int picture_sizes[$];
  int picture_first_beat[$];
  int picture_first_word[$];
  int header_beat_index[$];
  bit beat_is_header0[];

  // geometry of the pictures, applied when each picture's first header is sent
  int picture_width[$];
  int picture_height[$];

  function automatic logic [127:0] record_at(int x, int y);
    return records[(y / 4) * blocks_across + x / 4];
  endfunction

  // Fill the records of one coding unit
  function automatic void fill_coding_unit(int x0, int y0, int w, int h, int mv_base_x, int mv_base_y);
    record_t r;
    logic [1:0] mode;
    int qp_y;
    int qp_c;
    bit pred_l0;
    bit pred_l1;
    int ref_l0;
    int ref_l1;
    int mv[4];
    bit ciip;
    bit sb_cu;
    int tb_w;
    int tb_h;
    int split;
    bit cbf[3][4];
    int sub_offset[4];

    // prediction
    case (random_range(0, 19))
      0, 1, 2, 3, 4, 5: mode = MODE_INTRA;
      6, 7, 8: mode = MODE_IBC;
      9: mode = 2'd3;
      default: mode = MODE_INTER;
    endcase
    qp_y = chance(10) ? random_range(0, 63) : random_range(22, 42);
    qp_c = chance(25) ? random_range(0, 63) : qp_y;
    pred_l0 = 1'b0;
    pred_l1 = 1'b0;
    ref_l0 = random_range(0, 3);
    ref_l1 = random_range(0, 3);
    foreach (mv[i]) begin
      mv[i] = (i % 2 == 0) ? mv_base_x + near_offset() : mv_base_y + near_offset();
      if (chance(4)) begin
        mv[i] = random_range(-131072, 131071);
      end
    end
    ciip = 1'b0;
    sb_cu = 1'b0;
    if (mode == MODE_INTER) begin
      case (random_range(0, 2))
        0: pred_l0 = 1'b1;
        1: pred_l1 = 1'b1;
        default: begin
          pred_l0 = 1'b1;
          pred_l1 = 1'b1;
        end
      endcase
      ciip = chance(15);
      sb_cu = !ciip && (w >= 8) && (h >= 8) && chance(30);
    end else if (mode == MODE_IBC) begin
      pred_l0 = 1'b1;
    end

    // transform blocks
    tb_w = (w > 64) ? 64 : w;
    tb_h = (h > 64) ? 64 : h;
    split = random_range(0, 5);
    if (split == 0 && tb_w >= 8) begin
      tb_w = tb_w / 2;
    end else if (split == 1 && tb_h >= 8) begin
      tb_h = tb_h / 2;
    end else if (split == 2 && tb_w >= 8 && tb_h >= 8) begin
      tb_w = tb_w / 2;
      tb_h = tb_h / 2;
    end
    foreach (cbf[c, t]) begin
      cbf[c][t] = chance(40);
    end
    foreach (sub_offset[i]) begin
      sub_offset[i] = near_offset();
    end

    // blocks
    for (int by = y0; by < y0 + h && by < height; by += 4) begin
      for (int bx = x0; bx < x0 + w && bx < width; bx += 4) begin
        int dx;
        int dy;
        int tb_index;

        dx = bx - x0;
        dy = by - y0;
        tb_index = ((dy / tb_h) % 2) * 2 + (dx / tb_w) % 2;
        r = '0;
        r.qp_y = 6'(qp_y);
        r.qp_c = 6'(qp_c);
        r.pred_mode = mode;
        r.ciip = ciip;
        r.cbf_y = cbf[0][tb_index];
        r.cbf_cb = cbf[1][tb_index];
        r.cbf_cr = cbf[2][tb_index];
        r.tb_edge_left = (dx % tb_w) == 0;
        r.tb_edge_top = (dy % tb_h) == 0;
        r.tb_w_log2 = 3'(log2_of(tb_w));
        r.tb_h_log2 = 3'(log2_of(tb_h));
        r.ctb_edge_left = r.tb_edge_left;
        r.ctb_edge_top = r.tb_edge_top;
        r.ctb_w_log2 = 3'((tb_w >= 8) ? log2_of(tb_w) - 1 : 1);
        r.ctb_h_log2 = 3'((tb_h >= 8) ? log2_of(tb_h) - 1 : 1);
        r.sb_cu = sb_cu;
        if (sb_cu) begin
          r.sb_edge_left = (dx % 8 == 0) && (dx != 0);
          r.sb_edge_top = (dy % 8 == 0) && (dy != 0);
          r.sb_near_left = r.sb_edge_left && ((dx == 8) || (w - dx == 8));
          r.sb_near_top = r.sb_edge_top && ((dy == 8) || (h - dy == 8));

          // The flags of an edge 4 samples from a transform edge, drawn since the transform split here never makes one
          r.sb_tb4_left = r.sb_edge_left && !r.tb_edge_left && chance(25);
          r.sb_tb4_top = r.sb_edge_top && !r.tb_edge_top && chance(25);
        end
        r.pred_l0 = pred_l0;
        r.pred_l1 = pred_l1;
        r.ref_l0 = 4'(ref_l0);
        r.ref_l1 = 4'(ref_l1);
        if (mode == MODE_INTER || mode == MODE_IBC) begin
          int offset;

          offset = sb_cu ? sub_offset[((dy / 8) % 2) * 2 + (dx / 8) % 2] : 0;
          r.mv_l0_x = 18'(mv[0] + offset);
          r.mv_l0_y = 18'(mv[1] - offset);
          r.mv_l1_x = 18'(mv[2] + offset);
          r.mv_l1_y = 18'(mv[3]);
        end
        records[(by / 4) * blocks_across + bx / 4] = r;
      end
    end
  endfunction

  // Split one CTU into coding units
  function automatic void partition_ctu(int ctu_x, int ctu_y);
    int stack[$];
    int mv_base_x;
    int mv_base_y;

    mv_base_x = random_range(-200, 200);
    mv_base_y = random_range(-200, 200);
    stack.push_back(ctu_x * 128);
    stack.push_back(ctu_y * 128);
    stack.push_back(128);
    stack.push_back(128);
    while (stack.size() > 0) begin
      int x;
      int y;
      int w;
      int h;
      int choice;
      int leaf_percent;

      h = stack.pop_back();
      w = stack.pop_back();
      y = stack.pop_back();
      x = stack.pop_back();
      if (x >= width || y >= height) begin
        continue;
      end

      // split blocks that cross the picture edge
      if (x + w > width || y + h > height) begin
        if (x + w > width && (y + h <= height || chance(50))) begin
          stack.push_back(x);
          stack.push_back(y);
          stack.push_back(w / 2);
          stack.push_back(h);
          stack.push_back(x + w / 2);
          stack.push_back(y);
          stack.push_back(w / 2);
          stack.push_back(h);
        end else begin
          stack.push_back(x);
          stack.push_back(y);
          stack.push_back(w);
          stack.push_back(h / 2);
          stack.push_back(x);
          stack.push_back(y + h / 2);
          stack.push_back(w);
          stack.push_back(h / 2);
        end
        continue;
      end

      // leaf or split
      leaf_percent = (w * h >= 4096) ? 8 : (w * h >= 256) ? 35 : 60;
      if ((w == 4 && h == 4) || chance(leaf_percent)) begin
        fill_coding_unit(x, y, w, h, mv_base_x, mv_base_y);
        continue;
      end
      choice = random_range(0, 4);
      if (choice == 0 && w >= 8 && h >= 8) begin
        for (int i = 0; i < 4; i++) begin
          stack.push_back(x + (i % 2) * w / 2);
          stack.push_back(y + (i / 2) * h / 2);
          stack.push_back(w / 2);
          stack.push_back(h / 2);
        end
      end else if (choice == 3 && w >= 16) begin
        stack.push_back(x);
        stack.push_back(y);
        stack.push_back(w / 4);
        stack.push_back(h);
        stack.push_back(x + w / 4);
        stack.push_back(y);
        stack.push_back(w / 2);
        stack.push_back(h);
        stack.push_back(x + 3 * w / 4);
        stack.push_back(y);
        stack.push_back(w / 4);
        stack.push_back(h);
      end else if (choice == 4 && h >= 16) begin
        stack.push_back(x);
        stack.push_back(y);
        stack.push_back(w);
        stack.push_back(h / 4);
        stack.push_back(x);
        stack.push_back(y + h / 4);
        stack.push_back(w);
        stack.push_back(h / 2);
        stack.push_back(x);
        stack.push_back(y + 3 * h / 4);
        stack.push_back(w);
        stack.push_back(h / 4);
      end else if ((choice == 1 || h < 8) && w >= 8) begin
        stack.push_back(x);
        stack.push_back(y);
        stack.push_back(w / 2);
        stack.push_back(h);
        stack.push_back(x + w / 2);
        stack.push_back(y);
        stack.push_back(w / 2);
        stack.push_back(h);
      end else if (h >= 8) begin
        stack.push_back(x);
        stack.push_back(y);
        stack.push_back(w);
        stack.push_back(h / 2);
        stack.push_back(x);
        stack.push_back(y + h / 2);
        stack.push_back(w);
        stack.push_back(h / 2);
      end else begin
        fill_coding_unit(x, y, w, h, mv_base_x, mv_base_y);
      end
    end
  endfunction

  // Mark a slice edge and scattered blocks as not to be filtered
  function automatic void mark_no_filter();
    int edge_x;
    int edge_y;

    edge_x = 8 * random_range(1, width / 8 - 1);
    edge_y = 8 * random_range(1, height / 8 - 1);
    for (int y = 0; y < height; y += 4) begin
      for (int x = 0; x < width; x += 4) begin
        record_t r;

        r = records[(y / 4) * blocks_across + x / 4];
        if ((x == edge_x && y < height / 2) || chance(2)) begin
          r.no_filter_left = 1'b1;
        end
        if ((y == edge_y && x >= width / 2) || chance(2)) begin
          r.no_filter_top = 1'b1;
        end
        records[(y / 4) * blocks_across + x / 4] = r;
      end
    end
  endfunction

  // cases seen in the expected words
  int luma_bs_count[3];
  int luma_len_count[8];
  int chroma_bs_count[3];
  int chroma_len_count[4];
  int chroma_halves_differ_count;
  int chroma_qp_negative_count;
  int both_edges_count;
  int ctu_boundary_count;

  // Build one slot from the model's attributes
  function automatic logic [15:0] slot_of(int bs, int len_p, int len_q, int qp);
    segment_t s;

    s = '0;
    if (bs != 0) begin
      s.bs = 2'(bs);
      s.len_p = 3'(len_p);
      s.len_q = 3'(len_q);
      s.qp = 6'(qp);
    end
    return s;
  endfunction

  function automatic logic [15:0] luma_slot(int px, int py, int qx, int qy, bit vertical);
    int bs;
    int len_p;
    int len_q;
    int qp;

    if (px < 0 || py < 0 || qx >= width) begin
      return '0;
    end
    if (deblock_disable[(qy / 128) * ctu_columns + qx / 128]) begin
      return '0;
    end
    luma_edge_attr(record_at(px, py), record_at(qx, qy), vertical, !vertical && (qy % 128 == 0), bs, len_p, len_q, qp);
    if (bs > 0) begin
      record_t q;

      q = record_at(qx, qy);
      luma_bs_count[bs]++;
      luma_len_count[len_p]++;
      luma_len_count[len_q]++;
      if (vertical ? (q.tb_edge_left && q.sb_edge_left) : (q.tb_edge_top && q.sb_edge_top)) begin
        both_edges_count++;
      end
      if (!vertical && (qy % 128 == 0)) begin
        ctu_boundary_count++;
      end
    end
    return slot_of(bs, len_p, len_q, qp);
  endfunction

  // Attributes of one half of a chroma segment, at its own luma blocks
  function automatic logic [9:0] chroma_half(int px, int py, int qx, int qy, bit vertical, int comp);
    chroma_half_t half;
    int bs;
    int len_p;
    int len_q;
    int qp;

    half = '0;
    if (px < 0 || py < 0 || qx >= width) begin
      return half;
    end
    if (deblock_disable[(qy / 128) * ctu_columns + qx / 128]) begin
      return half;
    end
    chroma_edge_attr(record_at(px, py), record_at(qx, qy), vertical, !vertical && (qy % 128 == 0), comp,
        qp_offsets[comp], qp_tables[comp], bs, len_p, len_q, qp);
    if (bs > 0) begin
      chroma_bs_count[bs]++;
      chroma_len_count[len_p]++;
      chroma_len_count[len_q]++;
      if (qp < 0) begin
        chroma_qp_negative_count++;
      end
      if (!vertical && (qy % 128 == 0)) begin
        ctu_boundary_count++;
      end
      half = {7'(qp), len_q == 3, 2'(bs)};
    end
    return half;
  endfunction

  // Attributes of a chroma segment pair, the second half four luma samples along the edge from the first
  function automatic logic [19:0] chroma_pair(int px, int py, int qx, int qy, bit vertical, int comp);
    logic [9:0] first;
    logic [9:0] second;

    first = chroma_half(px, py, qx, qy, vertical, comp);
    if (vertical) begin
      second = chroma_half(px, py + 4, qx, qy + 4, vertical, comp);
    end else begin
      second = chroma_half(px + 4, py, qx + 4, qy, vertical, comp);
    end
    if (first != second) begin
      chroma_halves_differ_count++;
    end
    return {second, first};
  endfunction

  // Expect the attribute words of one unit in the order of the sample stream
  function automatic void expect_unit(int unit_x0, int unit_y0);
    int unit_w;
    int unit_h;
    int chroma_w;
    int chroma_h;

    unit_w = (width - unit_x0 < 64) ? width - unit_x0 : 64;
    unit_h = (height - unit_y0 < 64) ? height - unit_y0 : 64;

    // luma tiles
    for (int y = unit_y0; y < unit_y0 + unit_h; y += 4) begin
      for (int x = unit_x0; x < unit_x0 + unit_w; x += 8) begin
        logic [63:0] word;

        word[16*SEG_V0 +: 16] = luma_slot(x - 4, y, x, y, 1'b1);
        word[16*SEG_V1 +: 16] = luma_slot(x, y, x + 4, y, 1'b1);
        word[16*SEG_H0 +: 16] = luma_slot(x, y - 4, x, y, 1'b0);
        word[16*SEG_H1 +: 16] = luma_slot(x + 4, y - 4, x + 4, y, 1'b0);
        expected_words.push_back(word);
        word_names.push_back($sformatf("luma tile (%0d, %0d)", x, y));
      end
    end

    // chroma tiles in chroma samples, Cb then Cr
    chroma_w = unit_w / 2;
    chroma_h = unit_h / 2;
    for (int comp = 1; comp <= 2; comp++) begin
      for (int y = unit_y0 / 2; y < unit_y0 / 2 + chroma_h; y += 4) begin
        for (int x = unit_x0 / 2; x < unit_x0 / 2 + chroma_w; x += 8) begin
          logic [63:0] word;

          word = '0;
          word[CHROMA_V +: 20] = chroma_pair(2 * x - 4, 2 * y, 2 * x, 2 * y, 1'b1, comp);
          if (y % 8 == 0) begin
            word[CHROMA_H0 +: 20] = chroma_pair(2 * x, 2 * y - 4, 2 * x, 2 * y, 1'b0, comp);
            word[CHROMA_H1 +: 20] = chroma_pair(2 * x + 8, 2 * y - 4, 2 * x + 8, 2 * y, 1'b0, comp);
          end
          word[CHROMA_BOUNDARY] = (2 * y) % 128 == 0;
          expected_words.push_back(word);
          word_names.push_back($sformatf("%s tile (%0d, %0d)", (comp == 1) ? "Cb" : "Cr", x, y));
        end
      end
    end
  endfunction

  // Generate a picture and append its stream and expectations
  function automatic void add_picture(int w, int h, int mismatch_ctu);
    width = w;
    height = h;
    blocks_across = w / 4;
    ctu_columns = (w + 127) / 128;
    ctu_rows = (h + 127) / 128;
    records = new[(w / 4) * (h / 4)];
    deblock_disable = new[ctu_columns * ctu_rows];
    foreach (records[i]) begin
      records[i] = '0;
    end
    for (int cy = 0; cy < ctu_rows; cy++) begin
      for (int cx = 0; cx < ctu_columns; cx++) begin
        partition_ctu(cx, cy);
      end
    end
    mark_no_filter();

    picture_first_header.push_back(expected_headers.size());
    picture_first_beat.push_back(beats.size());
    picture_first_word.push_back(expected_words.size());
    picture_width.push_back(w);
    picture_height.push_back(h);
    for (int cy = 0; cy < ctu_rows; cy++) begin
      for (int cx = 0; cx < ctu_columns; cx++) begin
        header0_t h0;
        header1_t h1;
        int ctu_index;

        ctu_index = cy * ctu_columns + cx;
        deblock_disable[ctu_index] = chance(12);
        h0 = '0;
        h0.ctu_x = 8'(cx);
        h0.ctu_y = 8'(cy);
        h0.end_of_row = cx == ctu_columns - 1;
        h0.end_of_picture = (cx == ctu_columns - 1) && (cy == ctu_rows - 1);
        h0.deblock_disable = deblock_disable[ctu_index];
        h0.luma_beta_offset_div2 = 5'(random_range(-12, 12));
        h0.luma_tc_offset_div2 = 5'(random_range(-12, 12));
        h0.cb_beta_offset_div2 = 5'(random_range(-12, 12));
        h0.cb_tc_offset_div2 = 5'(random_range(-12, 12));
        h0.cr_beta_offset_div2 = 5'(random_range(-12, 12));
        h0.cr_tc_offset_div2 = 5'(random_range(-12, 12));
        h0.sao_across_left = chance(50);
        h0.sao_across_above_left = chance(50);
        h0.sao_across_above = chance(50);
        h0.sao_across_above_right = chance(50);
        if (ctu_index == mismatch_ctu) begin
          h0.ctu_x = h0.ctu_x + 8'd1;
          mismatch_header.push_back(expected_headers.size());
        end
        h1 = '0;
        h1.luma = 31'({next_random(), next_random()});
        h1.cb = 31'({next_random(), next_random()});
        h1.cr = 31'({next_random(), next_random()});
        header_beat_index.push_back(beats.size());
        beats.push_back(h0);
        beats.push_back(h1);
        expected_headers.push_back({h1, h0});
        header_first_word.push_back(expected_words.size());

        // units in processing order, records in raster order within each
        for (int unit = 0; unit < 4; unit++) begin
          int unit_x0;
          int unit_y0;

          unit_x0 = cx * 128 + (unit % 2) * 64;
          unit_y0 = cy * 128 + (unit / 2) * 64;
          if (unit_x0 >= w || unit_y0 >= h) begin
            continue;
          end
          for (int y = unit_y0; y < unit_y0 + 64 && y < h; y += 4) begin
            for (int x = unit_x0; x < unit_x0 + 64 && x < w; x += 4) begin
              beats.push_back(record_at(x, y));
            end
          end
          expect_unit(unit_x0, unit_y0);
        end
      end
    end
    picture_sizes.push_back(ctu_columns * ctu_rows);
    $display("picture %0d: %0dx%0d, %0d CTUs, %0d beats and %0d attribute words so far", picture_sizes.size() - 1, w, h, ctu_columns * ctu_rows, beats.size(), expected_words.size());
  endfunction

  // run state
  int stall_percent = 30;
  int gap_percent = 20;
  int beats_sent = 0;
  int words_seen = 0;
  int headers_seen = 0;
  int headers0_accepted = 0;
  int pictures_started = 0;
  int mismatches_seen = 0;
  int pictures_sent = 0;
  int errors = 0;
  int idle_cycles = 0;
  int cycle = 0;
  int first_ctu_cycle = 0;
  int last_ctu_cycle = 0;
  bit attr_held = 1'b0;
  logic [63:0] attr_last;
  bit hdr_held = 1'b0;
  logic [255:0] hdr_last;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic string half_text(logic [9:0] value);
    chroma_half_t h;

    h = value;
    return $sformatf("bs %0d large %0d qp %0d", h.bs, h[2], h.qp);
  endfunction

  function automatic string slot_text(logic [15:0] value);
    segment_t s;

    s = value;
    return $sformatf("bs %0d len_p %0d len_q %0d qp %0d", s.bs, s.len_p, s.len_q, s.qp);
  endfunction

  // Hold the first beat of a picture of another size until the unit is idle, then change the size
  function automatic bit may_send(int beat);
    if (pictures_sent < picture_first_beat.size() && beat == picture_first_beat[pictures_sent]) begin
      if (pictures_sent > 0 && (picture_width[pictures_sent] != int'(pic_width) || picture_height[pictures_sent] != int'(pic_height))) begin
        return (words_seen == picture_first_word[pictures_sent]) && (headers_seen == picture_first_header[pictures_sent]) && (idle_cycles > 8);
      end
    end
    return 1'b1;
  endfunction

  // drive the coding stream and the ready inputs, and check every transfer
  always @(posedge clk) begin
    if (!rst) begin
      int next_beat;

      cycle <= cycle + 1;
      idle_cycles <= idle_cycles + 1;

      // coding stream
      next_beat = beats_sent;
      if (cdat_valid && cdat_ready) begin
        next_beat = beats_sent + 1;
        beats_sent <= next_beat;
        idle_cycles <= 0;
        if (beat_is_header0[beats_sent]) begin
          headers0_accepted <= headers0_accepted + 1;
        end
      end
      if (!cdat_valid || cdat_ready) begin
        if (next_beat < beats.size() && may_send(next_beat) && !chance(gap_percent)) begin
          if (pictures_sent < picture_first_beat.size() && next_beat == picture_first_beat[pictures_sent]) begin
            pic_width <= 13'(picture_width[pictures_sent]);
            pic_height <= 13'(picture_height[pictures_sent]);
            pictures_sent <= pictures_sent + 1;
          end
          cdat_valid <= 1'b1;
          cdat_data <= beats[next_beat];
        end else begin
          cdat_valid <= 1'b0;
          cdat_data <= {4{next_random()}};
        end
      end

      // control outputs known after reset
      if ($isunknown({cdat_ready, attr_valid, hdr_valid, picture_start, header_mismatch})) begin
        report_error("a handshake or pulse output is unknown");
      end

      attr_ready <= !chance(stall_percent);
      hdr_ready <= !chance(stall_percent);

      // attribute words
      if (attr_held && (!attr_valid || attr_data != attr_last)) begin
        report_error("attribute word changed or dropped before it was accepted");
      end
      attr_held <= attr_valid && !attr_ready;
      attr_last <= attr_data;
      if (attr_valid && attr_ready) begin
        idle_cycles <= 0;
        if (words_seen >= expected_words.size()) begin
          report_error("attribute word beyond the expected stream");
        end else if (attr_data !== expected_words[words_seen]) begin
          report_error($sformatf("word %0d, %s: got %h expected %h", words_seen, word_names[words_seen], attr_data, expected_words[words_seen]));
          if (word_names[words_seen].substr(0, 3) == "luma") begin
            for (int s = 0; s < 4; s++) begin
              if (errors <= 20 && attr_data[16*s +: 16] !== expected_words[words_seen][16*s +: 16]) begin
                $display("    slot %0d: got %s, expected %s", s, slot_text(attr_data[16*s +: 16]), slot_text(expected_words[words_seen][16*s +: 16]));
              end
            end
          end else begin
            for (int s = 0; s < 6; s++) begin
              if (errors <= 20 && attr_data[10*s +: 10] !== expected_words[words_seen][10*s +: 10]) begin
                $display("    half %0d: got %s, expected %s", s, half_text(attr_data[10*s +: 10]), half_text(expected_words[words_seen][10*s +: 10]));
              end
            end
            if (errors <= 20 && attr_data[63:60] !== expected_words[words_seen][63:60]) begin
              $display("    bits 63:60: got %h, expected %h", attr_data[63:60], expected_words[words_seen][63:60]);
            end
          end
        end
        words_seen <= words_seen + 1;
        if (words_seen % 5000 == 4999) begin
          $display("cycle %0d: %0d of %0d attribute words checked", cycle, words_seen + 1, expected_words.size());
        end
      end

      // headers
      if (hdr_held && (!hdr_valid || hdr_data != hdr_last)) begin
        report_error("header changed or dropped before it was accepted");
      end
      hdr_held <= hdr_valid && !hdr_ready;
      hdr_last <= hdr_data;
      if (hdr_valid && hdr_ready) begin
        idle_cycles <= 0;
        if (headers_seen >= expected_headers.size()) begin
          report_error("header beyond the expected stream");
        end else begin
          if (hdr_data !== expected_headers[headers_seen]) begin
            report_error($sformatf("header %0d: got %h expected %h", headers_seen, hdr_data, expected_headers[headers_seen]));
          end
          if (words_seen > header_first_word[headers_seen]) begin
            report_error($sformatf("header %0d handed out after an attribute word of its CTU", headers_seen));
          end
        end
        if (headers_seen == 1) begin
          first_ctu_cycle <= cycle;
        end
        last_ctu_cycle <= cycle;
        headers_seen <= headers_seen + 1;
      end

      // pulses
      if (picture_start) begin
        if (pictures_started >= picture_first_header.size() || headers0_accepted - 1 != picture_first_header[pictures_started]) begin
          report_error($sformatf("picture_start after header %0d", headers0_accepted - 1));
        end
        pictures_started <= pictures_started + 1;
      end
      if (header_mismatch) begin
        if (mismatches_seen >= mismatch_header.size() || headers0_accepted - 1 != mismatch_header[mismatches_seen]) begin
          report_error($sformatf("header_mismatch after header %0d", headers0_accepted - 1));
        end
        mismatches_seen <= mismatches_seen + 1;
      end
    end
  end

  initial begin
    int seed;
    string test;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "mixed";
    end
    random_state = 32'h1f2e_3d4c ^ (32'(seed) * 32'h9e37_79b9);
    void'(next_random());
    $display("boundary strength testbench: test %s, seed %0d", test, seed);
    draw_chroma_mapping();

    // pictures
    if (test == "wide") begin
      add_picture(7680, 136, -1);
    end else if (test == "rate") begin
      stall_percent = 0;
      gap_percent = 0;
      add_picture(512, 256, -1);
      add_picture(512, 256, -1);
    end else begin
      add_picture(264, 200, -1);
      add_picture(264, 200, 4);
      add_picture(384, 392, -1);
      add_picture(72, 64, -1);
    end
    $display("expected luma slots: bS 1 %0d, bS 2 %0d; lengths 1/2/3/5/7: %0d/%0d/%0d/%0d/%0d; transform and subblock edge %0d", luma_bs_count[1], luma_bs_count[2], luma_len_count[1], luma_len_count[2], luma_len_count[3], luma_len_count[5], luma_len_count[7], both_edges_count);
    $display("expected chroma halves: bS 1 %0d, bS 2 %0d; lengths 1/3: %0d/%0d; negative QpC %0d; pairs whose halves differ %0d; slots on a CTU boundary %0d", chroma_bs_count[1], chroma_bs_count[2], chroma_len_count[1], chroma_len_count[3], chroma_qp_negative_count, chroma_halves_differ_count, ctu_boundary_count);
    beat_is_header0 = new[beats.size()];
    foreach (header_beat_index[i]) begin
      beat_is_header0[header_beat_index[i]] = 1'b1;
    end

    // reset, then run until every word is back or the unit stalls
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    while ((words_seen < expected_words.size() || headers_seen < expected_headers.size()) && idle_cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // totals
    if (idle_cycles >= WATCHDOG_CYCLES) begin
      report_error($sformatf("no progress for %0d cycles: %0d of %0d beats sent, %0d of %0d words, %0d of %0d headers", WATCHDOG_CYCLES, beats_sent, beats.size(), words_seen, expected_words.size(), headers_seen, expected_headers.size()));
    end
    if (pictures_started != picture_first_header.size()) begin
      report_error($sformatf("%0d picture_start pulses, expected %0d", pictures_started, picture_first_header.size()));
    end
    if (mismatches_seen != mismatch_header.size()) begin
      report_error($sformatf("%0d header_mismatch pulses, expected %0d", mismatches_seen, mismatch_header.size()));
    end
    if (test == "rate" && headers_seen > 1) begin
      $display("FIGURE bs_cycles_per_ctu %0d", (last_ctu_cycle - first_ctu_cycle) / (headers_seen - 1));
    end
    $display("%0d attribute words, %0d headers, %0d pictures checked in %0d cycles, %0d errors", words_seen, headers_seen, pictures_started, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
