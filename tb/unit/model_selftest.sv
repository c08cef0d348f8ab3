// Reference model self-test
module model_selftest #(
  parameter bit BREAK_EXPECTED = 1'b0
);

  import ilf_pkg::*;
  import ilf_model_pkg::*;

  int checks = 0;
  int failures = 0;

  function automatic void expect_equal(string name, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("  FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  // plain records
  function automatic record_t block(int qp, logic [1:0] mode, int tb_w_log2, int tb_h_log2);
    record_t r;

    r = '0;
    r.qp_y = 6'(qp);
    r.qp_c = 6'(qp);
    r.pred_mode = mode;
    r.tb_w_log2 = 3'(tb_w_log2);
    r.tb_h_log2 = 3'(tb_h_log2);
    r.ctb_w_log2 = 3'(tb_w_log2 - 1);
    r.ctb_h_log2 = 3'(tb_h_log2 - 1);
    return r;
  endfunction

  function automatic void fill_records(ilf_model m, record_t r);
    foreach (m.records[i])
      m.records[i] = r;
  endfunction

  function automatic void fill_plane(ref int plane[], input int value);
    foreach (plane[i])
      plane[i] = value;
  endfunction

  // xorshift generator, so that the pictures do not depend on the simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // strong filter across a vertical transform edge
  task automatic test_strong();
    ilf_model m;
    record_t r;
    int row;

    $display("strong luma filter on a picture");
    m = new(64, 64);
    fill_records(m, block(37, MODE_INTRA, 3, 3));
    for (int by = 0; by < 16; by++) begin
      r = m.records[by * 16 + 2];
      r.tb_edge_left = 1'b1;
      m.records[by * 16 + 2] = r;
    end
    foreach (m.y_in[i])
      m.y_in[i] = (i % 64 < 8) ? 100 : 120;
    fill_plane(m.cb_in, 512);
    fill_plane(m.cr_in, 512);
    m.run();
    for (int k = 0; k < 2; k++) begin
      row = (k == 0) ? 0 : 63;
      expect_equal($sformatf("strong p3 row %0d", row), m.y_out[row * 64 + 4], 100);
      expect_equal($sformatf("strong p2 row %0d", row), m.y_out[row * 64 + 5], 103);
      expect_equal($sformatf("strong p1 row %0d", row), m.y_out[row * 64 + 6], 105);
      expect_equal($sformatf("strong p0 row %0d", row), m.y_out[row * 64 + 7], BREAK_EXPECTED ? 109 : 108);
      expect_equal($sformatf("strong q0 row %0d", row), m.y_out[row * 64 + 8], 113);
      expect_equal($sformatf("strong q1 row %0d", row), m.y_out[row * 64 + 9], 115);
      expect_equal($sformatf("strong q2 row %0d", row), m.y_out[row * 64 + 10], 118);
      expect_equal($sformatf("strong q3 row %0d", row), m.y_out[row * 64 + 11], 120);
    end
    expect_equal("strong overlap", m.overlap_count, 0);
  endtask

  // weak filter with both side extensions
  task automatic test_weak();
    int p[4][8];
    int q[4][8];
    int po[4][8];
    int qo[4][8];

    $display("weak luma filter on one segment");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        p[k][i] = (i == 3) ? 140 : 100;
        q[k][i] = 110;
      end
    end
    luma_segment(p, q, 2, 3, 3, 37, 0, 0, po, qo);
    for (int k = 0; k < 4; k += 3) begin
      expect_equal($sformatf("weak p2 line %0d", k), po[k][2], 100);
      expect_equal($sformatf("weak p1 line %0d", k), po[k][1], 102);
      expect_equal($sformatf("weak p0 line %0d", k), po[k][0], 104);
      expect_equal($sformatf("weak q0 line %0d", k), qo[k][0], 106);
      expect_equal($sformatf("weak q1 line %0d", k), qo[k][1], 108);
      expect_equal($sformatf("weak q2 line %0d", k), qo[k][2], 110);
    end

    // the same edge with a high beta offset but no strength
    luma_segment(p, q, 0, 3, 3, 37, 6, 6, po, qo);
    expect_equal("no strength p0", po[0][0], 100);
    expect_equal("no strength q0", qo[0][0], 110);
  endtask

  // long filters, symmetric and asymmetric
  task automatic test_long();
    int p[4][8];
    int q[4][8];
    int po[4][8];
    int qo[4][8];
    int bs;
    int len_p;
    int len_q;
    int qp;
    int expected_p7[7] = '{105, 104, 103, 103, 102, 101, 100};
    int expected_q[7] = '{105, 106, 107, 108, 108, 109, 110};
    int expected_p3[3] = '{104, 103, 101};
    record_t rp;
    record_t rq;

    $display("long luma filters on one segment");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        p[k][i] = 100;
        q[k][i] = 110;
      end
    end

    // lengths from transform sizes 8 and 64
    rp = block(36, MODE_INTRA, 3, 3);
    rq = block(37, MODE_INTRA, 6, 6);
    rq.tb_edge_left = 1'b1;
    luma_edge_attr(rp, rq, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("attr 8|64 bs", bs, 2);
    expect_equal("attr 8|64 len_p", len_p, 3);
    expect_equal("attr 8|64 len_q", len_q, 7);
    expect_equal("attr 8|64 qp", qp, 37);

    luma_segment(p, q, 2, 7, 7, 37, 0, 0, po, qo);
    for (int i = 0; i < 7; i++) begin
      expect_equal($sformatf("long 7|7 p%0d", i), po[1][i], expected_p7[i]);
      expect_equal($sformatf("long 7|7 q%0d", i), qo[2][i], expected_q[i]);
    end
    expect_equal("long 7|7 p7", po[1][7], 100);

    luma_segment(p, q, 2, len_p, len_q, qp, 0, 0, po, qo);
    for (int i = 0; i < 3; i++)
      expect_equal($sformatf("long 3|7 p%0d", i), po[0][i], expected_p3[i]);
    expect_equal("long 3|7 p3", po[0][3], 100);
    for (int i = 0; i < 7; i++)
      expect_equal($sformatf("long 3|7 q%0d", i), qo[3][i], expected_q[i]);
  endtask

  // P length limit on a horizontal CTU boundary
  task automatic test_ctu_boundary();
    ilf_model m;
    record_t r;
    int bs;
    int len_p;
    int len_q;
    int qp;
    int expected[10] = '{101, 103, 104, 105, 106, 107, 108, 108, 109, 110};

    $display("P length limit on a CTU boundary");
    r = block(37, MODE_INTRA, 6, 6);
    r.tb_edge_top = 1'b1;
    luma_edge_attr(block(37, MODE_INTRA, 6, 6), r, 1'b0, 1'b1, bs, len_p, len_q, qp);
    expect_equal("CTU boundary len_p", len_p, 3);
    expect_equal("CTU boundary len_q", len_q, 7);
    luma_edge_attr(block(37, MODE_INTRA, 6, 6), r, 1'b0, 1'b0, bs, len_p, len_q, qp);
    expect_equal("inner boundary len_p", len_p, 7);
    expect_equal("inner boundary len_q", len_q, 7);

    m = new(64, 256);
    fill_records(m, block(37, MODE_INTRA, 6, 6));
    for (int bx = 0; bx < 16; bx++) begin
      r = m.records[32 * 16 + bx];
      r.tb_edge_top = 1'b1;
      m.records[32 * 16 + bx] = r;
    end
    foreach (m.y_in[i])
      m.y_in[i] = (i / 64 < 128) ? 100 : 110;
    fill_plane(m.cb_in, 512);
    fill_plane(m.cr_in, 512);
    m.run();
    for (int y = 124; y < 136; y++)
      expect_equal($sformatf("CTU boundary row %0d", y), m.y_out[y * 64 + 17],
          (y < 125) ? 100 : (y > 134) ? 110 : expected[y - 125]);
    expect_equal("CTU boundary overlap", m.overlap_count, 0);
  endtask

  // chroma large, CTU-boundary and normal filters
  task automatic test_chroma();
    ilf_model m;
    record_t r;
    int p[4][4];
    int q[4][4];
    int po[4][4];
    int qo[4][4];
    int table_identity[64];
    int bs;
    int len_p;
    int len_q;
    int qp;
    int expected_large[6] = '{101, 103, 104, 106, 108, 109};

    $display("chroma filters");
    for (int i = 0; i < 64; i++)
      table_identity[i] = i;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        p[k][i] = 100;
        q[k][i] = 110;
      end
    end

    chroma_segment(p, q, '{2, 2}, '{3, 3}, '{3, 3}, '{37, 37}, 0, 0, po, qo);
    for (int i = 0; i < 3; i++) begin
      expect_equal($sformatf("chroma large p%0d", i), po[0][i], expected_large[2 - i]);
      expect_equal($sformatf("chroma large q%0d", i), qo[3][i], expected_large[3 + i]);
    end

    // lines 2 and 3 fail the large decision on their own
    p[2][3] = 140;
    p[3][3] = 140;
    chroma_segment(p, q, '{2, 2}, '{3, 3}, '{3, 3}, '{37, 37}, 0, 0, po, qo);
    expect_equal("chroma pair 0 p1", po[1][1], 103);
    expect_equal("chroma pair 0 q2", qo[0][2], 109);
    expect_equal("chroma pair 1 p1", po[2][1], 100);
    expect_equal("chroma pair 1 p0", po[3][0], 104);
    expect_equal("chroma pair 1 q0", qo[2][0], 106);
    expect_equal("chroma pair 1 q1", qo[3][1], 110);
    p[2][3] = 100;
    p[3][3] = 100;

    chroma_segment(p, q, '{2, 2}, '{1, 1}, '{3, 3}, '{37, 37}, 0, 0, po, qo);
    expect_equal("chroma one side p1", po[2][1], 100);
    expect_equal("chroma one side p0", po[2][0], 104);
    expect_equal("chroma one side q0", qo[2][0], 106);
    expect_equal("chroma one side q1", qo[2][1], 108);
    expect_equal("chroma one side q2", qo[2][2], 109);

    chroma_segment(p, q, '{2, 2}, '{1, 1}, '{1, 1}, '{37, 37}, 0, 0, po, qo);
    expect_equal("chroma normal p1", po[1][1], 100);
    expect_equal("chroma normal p0", po[1][0], 104);
    expect_equal("chroma normal q0", qo[1][0], 106);
    expect_equal("chroma normal q1", qo[1][1], 110);

    // blocks under 8 chroma samples across the edge take strength 2 only
    r = block(30, MODE_INTER, 3, 3);
    r.cbf_cb = 1'b1;
    r.ctb_edge_left = 1'b1;
    chroma_edge_attr(r, r, 1'b1, 1'b0, 1, 0, table_identity, bs, len_p, len_q, qp);
    expect_equal("small coded chroma bs", bs, 0);
    r.pred_mode = MODE_INTRA;
    chroma_edge_attr(r, r, 1'b1, 1'b0, 1, 0, table_identity, bs, len_p, len_q, qp);
    expect_equal("small intra chroma bs", bs, 2);
    expect_equal("small intra chroma len_p", len_p, 1);
    r = block(30, MODE_INTER, 4, 4);
    r.cbf_cr = 1'b1;
    r.ctb_edge_top = 1'b1;
    chroma_edge_attr(r, r, 1'b0, 1'b1, 2, 0, table_identity, bs, len_p, len_q, qp);
    expect_equal("large coded chroma bs", bs, 1);
    expect_equal("large chroma on a CTU boundary len_p", len_p, 1);
    expect_equal("large chroma on a CTU boundary len_q", len_q, 3);

    // on a picture, at chroma x = 8
    m = new(64, 64);
    fill_records(m, block(37, MODE_INTRA, 4, 4));
    for (int by = 0; by < 16; by++) begin
      r = m.records[by * 16 + 4];
      r.ctb_edge_left = 1'b1;
      m.records[by * 16 + 4] = r;
    end
    fill_plane(m.y_in, 300);
    foreach (m.cb_in[i])
      m.cb_in[i] = (i % 32 < 8) ? 100 : 110;
    fill_plane(m.cr_in, 512);
    m.run();
    for (int i = 0; i < 6; i++)
      expect_equal($sformatf("chroma picture x %0d", 5 + i), m.cb_out[17 * 32 + 5 + i], expected_large[i]);
    expect_equal("chroma picture x 4", m.cb_out[17 * 32 + 4], 100);
    expect_equal("chroma picture Cr", m.cr_out[17 * 32 + 8], 512);
    expect_equal("chroma picture overlap", m.overlap_count, 0);
  endtask

  // chroma QP mapped on each side, then averaged
  task automatic test_chroma_qp();
    record_t p;
    record_t q;
    int mapped[64];
    int lowered[64];
    int steps[14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};
    int bs;
    int len_p;
    int len_q;
    int qp;

    $display("chroma QP of each side");
    for (int i = 0; i < 64; i++) begin
      mapped[i] = (i < 30) ? i : (i < 44) ? steps[i - 30] : i - 6;
      lowered[i] = i - 12;
    end
    p = block(20, MODE_INTRA, 4, 4);
    q = block(50, MODE_INTRA, 4, 4);
    q.ctb_edge_left = 1'b1;
    chroma_edge_attr(p, q, 1'b1, 1'b0, 1, 0, mapped, bs, len_p, len_q, qp);
    expect_equal("QpC of 20 and 50", qp, 32);
    expect_equal("QpC of 20 and 50, bs", bs, 2);
    chroma_edge_attr(p, q, 1'b1, 1'b0, 1, 3, mapped, bs, len_p, len_q, qp);
    expect_equal("QpC of 20 and 50, offset 3", qp, 35);
    p.qp_c = 6'd63;
    q.qp_c = 6'd40;
    chroma_edge_attr(p, q, 1'b1, 1'b0, 2, 12, mapped, bs, len_p, len_q, qp);
    expect_equal("QpC clipped to 63 on one side", qp, 56);

    // negative values: the sum is odd, and the shift rounds toward minus infinity
    p.qp_c = 6'd0;
    q.qp_c = 6'd7;
    chroma_edge_attr(p, q, 1'b1, 1'b0, 1, -5, lowered, bs, len_p, len_q, qp);
    expect_equal("QpC clipped to -12 on one side", qp, -11);
    q.qp_c = 6'd0;
    chroma_edge_attr(p, q, 1'b1, 1'b0, 1, -5, lowered, bs, len_p, len_q, qp);
    expect_equal("QpC clipped to -12 on both sides", qp, -12);
  endtask

  // each half of a chroma segment takes its own records
  task automatic test_chroma_halves();
    ilf_model m;
    record_t r;
    int expected_large[6] = '{101, 103, 104, 106, 108, 109};
    int expected;

    $display("chroma segment halves with their own strength");
    for (int variant = 0; variant < 2; variant++) begin
      m = new(64, 64);
      r = block(37, MODE_INTER, 5, 5);
      r.ctb_w_log2 = 3'd3;
      r.ctb_h_log2 = 3'd3;
      r.pred_l0 = 1'b1;
      fill_records(m, r);

      // vertical edge at chroma x = 8, horizontal edge at chroma y = 8; only the second half of each segment is intra
      for (int by = 0; by < 16; by++) begin
        for (int bx = 0; bx < 16; bx++) begin
          r = m.records[by * 16 + bx];
          if (variant == 0 && bx == 4) begin
            r.ctb_edge_left = 1'b1;
            if (by % 2 == 1)
              r.pred_mode = MODE_INTRA;
          end
          if (variant == 1 && by == 4) begin
            r.ctb_edge_top = 1'b1;
            if (bx % 2 == 1)
              r.pred_mode = MODE_INTRA;
          end
          m.records[by * 16 + bx] = r;
        end
      end
      fill_plane(m.y_in, 300);
      fill_plane(m.cr_in, 512);
      foreach (m.cb_in[i])
        m.cb_in[i] = (((variant == 0) ? i % 32 : i / 32) < 8) ? 100 : 110;
      m.run();
      for (int line = 0; line < 4; line++) begin
        for (int i = 0; i < 6; i++) begin
          expected = (line < 2) ? ((i < 3) ? 100 : 110) : expected_large[i];
          if (variant == 0)
            expect_equal($sformatf("vertical halves, line %0d, x %0d", line, 5 + i), m.cb_out[(20 + line) * 32 + 5 + i],
                expected);
          else
            expect_equal($sformatf("horizontal halves, column %0d, y %0d", line, 5 + i),
                m.cb_out[(5 + i) * 32 + 12 + line], expected);
        end
      end
      expect_equal($sformatf("halves overlap %0d", variant), m.overlap_count, 0);
    end
  endtask

  // subblock edge four samples from a transform edge
  task automatic test_subblock_length();
    record_t p;
    record_t q;
    int bs;
    int len_p;
    int len_q;
    int qp;
    int sp[4][8];
    int sq[4][8];
    int po[4][8];
    int qo[4][8];

    $display("subblock edge four samples from a transform edge");
    p = block(37, MODE_INTER, 4, 4);
    p.pred_l0 = 1'b1;
    p.sb_cu = 1'b1;
    q = p;
    q.mv_l0_x = 18'sd16;
    q.sb_edge_left = 1'b1;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("far subblock edge, length", len_p, 3);
    q.sb_near_left = 1'b1;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("near subblock edge, length", len_q, 2);
    q.sb_tb4_left = 1'b1;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("subblock edge beside a transform edge, bs", bs, 1);
    expect_equal("subblock edge beside a transform edge, len_p", len_p, 1);
    expect_equal("subblock edge beside a transform edge, len_q", len_q, 1);
    q.sb_near_left = 1'b0;
    q.sb_tb4_top = 1'b1;
    q.sb_tb4_left = 1'b0;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("top flag on a vertical edge, length", len_p, 3);
    q.sb_tb4_left = 1'b1;
    q.tb_edge_left = 1'b1;
    q.tb_w_log2 = 3'd3;
    p.tb_w_log2 = 3'd3;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("transform edge keeps its length", len_q, 3);

    // the weak filter changes p1 and q1 at length 2 and only p0 and q0 at length 1
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        sp[k][i] = (i == 3) ? 140 : 100;
        sq[k][i] = 110;
      end
    end
    luma_segment(sp, sq, 1, 2, 2, 37, 0, 0, po, qo);
    expect_equal("length 2 p1", po[0][1], 102);
    expect_equal("length 2 q1", qo[0][1], 108);
    luma_segment(sp, sq, 1, 1, 1, 37, 0, 0, po, qo);
    expect_equal("length 1 p1", po[0][1], 100);
    expect_equal("length 1 p0", po[0][0], 104);
    expect_equal("length 1 q0", qo[0][0], 106);
    expect_equal("length 1 q1", qo[0][1], 110);
  endtask

  // boundary strength from motion
  task automatic test_strength();
    record_t p;
    record_t q;
    int bs;
    int len_p;
    int len_q;
    int qp;

    $display("boundary strength from motion");
    p = block(30, MODE_INTER, 3, 3);
    p.pred_l0 = 1'b1;
    p.ref_l0 = 4'd2;
    p.mv_l0_x = 18'sd40;
    q = p;
    q.tb_edge_left = 1'b1;
    q.mv_l0_x = 18'sd47;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("uni, 7/16 apart", bs, 0);
    q.mv_l0_x = 18'sd32;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("uni, 8/16 apart", bs, 1);
    q.mv_l0_x = 18'sd40;
    q.pred_l0 = 1'b0;
    q.pred_l1 = 1'b1;
    q.ref_l1 = 4'd2;
    q.mv_l1_x = 18'sd40;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("uni, other list, same picture", bs, 0);
    q.ref_l1 = 4'd3;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("uni, other picture", bs, 1);

    // one picture on both lists: both pairings must differ
    p.pred_l1 = 1'b1;
    p.ref_l1 = 4'd2;
    p.mv_l1_x = -18'sd40;
    q.pred_l0 = 1'b1;
    q.pred_l1 = 1'b1;
    q.ref_l0 = 4'd2;
    q.ref_l1 = 4'd2;
    q.mv_l0_x = -18'sd40;
    q.mv_l1_x = 18'sd40;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("bi, one picture, crossed vectors", bs, 0);
    q.mv_l1_x = 18'sd30;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("bi, one picture, both pairings differ", bs, 1);

    // a transform edge with coefficients
    q = p;
    q.tb_edge_left = 1'b1;
    q.cbf_y = 1'b1;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("coded transform edge", bs, 1);
    q.tb_edge_left = 1'b0;
    q.sb_edge_left = 1'b1;
    q.sb_near_left = 1'b1;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("subblock edge ignores cbf", bs, 0);
    q.mv_l0_x = 18'sd48;
    luma_edge_attr(p, q, 1'b1, 1'b0, bs, len_p, len_q, qp);
    expect_equal("subblock edge, moved", bs, 1);
    expect_equal("subblock edge near, length", len_p, 2);
  endtask

  // no_filter and deblock_disable
  task automatic test_no_filter();
    ilf_model m;
    record_t r;
    header0_t header;

    $display("edges that are not filtered");
    for (int variant = 0; variant < 2; variant++) begin
      m = new(64, 64);
      fill_records(m, block(37, MODE_INTRA, 3, 3));
      for (int by = 0; by < 16; by++) begin
        r = m.records[by * 16 + 2];
        r.tb_edge_left = 1'b1;
        r.no_filter_left = (variant == 0);
        m.records[by * 16 + 2] = r;
      end
      if (variant == 1) begin
        header = '0;
        header.deblock_disable = 1'b1;
        m.header0[0] = header;
      end
      foreach (m.y_in[i])
        m.y_in[i] = (i % 64 < 8) ? 100 : 120;
      m.run();
      expect_equal($sformatf("not filtered %0d p0", variant), m.y_out[5 * 64 + 7], 100);
      expect_equal($sformatf("not filtered %0d q0", variant), m.y_out[5 * 64 + 8], 120);
    end
  endtask

  // SAO band and edge offsets, virtual boundaries and CTU flags
  task automatic test_sao();
    ilf_model m;
    header0_t h0;
    header1_t h1;

    $display("SAO band and edge offsets");
    m = new(64, 64);
    fill_plane(m.y_in, 300);
    fill_plane(m.cb_in, 300);
    fill_plane(m.cr_in, 300);
    m.y_in[0] = 100;
    m.y_in[1] = 170;
    m.y_in[2] = 50;
    m.y_in[3] = 10;
    h1 = '0;
    h1.luma.sao_type = SAO_BAND;
    h1.luma.position = 5'd3;
    h1.luma.offset0 = 6'sd5;
    h1.luma.offset1 = -6'sd3;
    h1.luma.offset2 = 6'sd2;
    h1.luma.offset3 = 6'sd7;
    h1.cb.sao_type = SAO_EDGE;
    h1.cb.position = 5'd0;
    h1.cb.offset0 = 6'sd4;
    h1.cb.offset1 = 6'sd2;
    h1.cb.offset2 = -6'sd2;
    h1.cb.offset3 = -6'sd4;
    h1.cr.sao_type = SAO_BAND;
    h1.cr.position = 5'd30;
    h1.cr.offset2 = -6'sd31;
    h1.cr.offset3 = 6'sd9;
    m.header1[0] = h1;
    m.cb_in[5 * 32 + 10] = 200;
    m.cb_in[5 * 32 + 11] = 190;
    m.cb_in[5 * 32 + 12] = 200;
    m.cb_in[6 * 32 + 20] = 190;
    m.cb_in[6 * 32 + 21] = 190;
    m.cb_in[6 * 32 + 22] = 200;
    m.cb_in[7 * 32 + 11] = 310;
    m.cr_in[0] = 31;
    m.cr_in[1] = 40;
    m.run();
    expect_equal("band 3 first", m.y_out[0], 105);
    expect_equal("band 5", m.y_out[1], 172);
    expect_equal("band outside", m.y_out[2], 50);
    expect_equal("band below position", m.y_out[3], 10);
    expect_equal("band wrap 0", m.cr_out[0], 0);
    expect_equal("band wrap 1", m.cr_out[1], 49);
    expect_equal("edge local minimum", m.cb_out[5 * 32 + 11], 194);
    expect_equal("edge half minimum", m.cb_out[6 * 32 + 21], 192);
    expect_equal("edge local maximum", m.cb_out[7 * 32 + 11], 306);
    expect_equal("edge flat", m.cb_out[7 * 32 + 20], 300);

    $display("SAO at virtual boundaries");
    m = new(64, 64);
    fill_plane(m.y_in, 300);
    fill_plane(m.cb_in, 300);
    fill_plane(m.cr_in, 300);
    m.vb_count_x = 1;
    m.vb_x[0] = 32;
    h1 = '0;
    h1.luma.sao_type = SAO_EDGE;
    h1.luma.offset0 = 6'sd4;
    h1.cb = h1.luma;
    m.header1[0] = h1;
    m.y_in[3 * 64 + 20] = 200;
    m.y_in[3 * 64 + 21] = 190;
    m.y_in[3 * 64 + 22] = 200;
    m.y_in[3 * 64 + 30] = 200;
    m.y_in[3 * 64 + 31] = 190;
    m.y_in[3 * 64 + 32] = 200;
    m.cb_in[2 * 32 + 14] = 200;
    m.cb_in[2 * 32 + 15] = 190;
    m.cb_in[2 * 32 + 16] = 200;
    m.run();
    expect_equal("inside the boundary", m.y_out[3 * 64 + 21], 194);
    expect_equal("luma next to the boundary", m.y_out[3 * 64 + 31], 190);
    expect_equal("chroma next to the boundary", m.cb_out[2 * 32 + 15], 190);

    $display("SAO across CTU boundaries");
    for (int across = 0; across < 2; across++) begin
      m = new(256, 64);
      fill_plane(m.y_in, 300);
      fill_plane(m.cb_in, 300);
      fill_plane(m.cr_in, 300);
      h1 = '0;
      h1.luma.sao_type = SAO_EDGE;
      h1.luma.offset0 = 6'sd4;
      h1.luma.offset3 = -6'sd4;
      m.header1[0] = h1;
      m.header1[1] = h1;
      h0 = '0;
      h0.sao_across_left = 1'(across);
      m.header0[1] = h0;
      m.y_in[126] = 200;
      m.y_in[127] = 190;
      m.y_in[128] = 200;
      m.y_in[129] = 190;
      m.run();
      expect_equal($sformatf("left of the CTU edge, flag %0d", across), m.y_out[127], (across == 1) ? 194 : 190);
      expect_equal($sformatf("right of the CTU edge, flag %0d", across), m.y_out[128], (across == 1) ? 196 : 200);
    end
  endtask

  // change an unread sample at random, slightly, or to a neighbour's value
  function automatic int perturb(int value, int neighbour, int mode);
    if (mode == 0)
      return random_range(0, 1023);
    if (mode == 1)
      return clip1(value + random_range(-4, 4));
    return neighbour;
  endfunction

  // tap masks must hold every sample that changes a result
  task automatic test_taps();
    int p[4][8];
    int q[4][8];
    int po[4][8];
    int qo[4][8];
    int po_again[4][8];
    int qo_again[4][8];
    int cp[4][4];
    int cq[4][4];
    int cpo[4][4];
    int cqo[4][4];
    int cpo_again[4][4];
    int cqo_again[4][4];
    int half_bs[2];
    int half_len_p[2];
    int half_len_q[2];
    int half_qp[2];
    logic [31:0] read_p;
    logic [31:0] read_q;
    logic [31:0] write_p;
    logic [31:0] write_q;
    logic [31:0] unused_p;
    logic [31:0] unused_q;
    logic [31:0] unused_write_p;
    logic [31:0] unused_write_q;
    int lengths_p[11] = '{1, 2, 3, 3, 5, 5, 3, 7, 7, 5, 7};
    int lengths_q[11] = '{1, 2, 3, 5, 3, 5, 7, 3, 7, 7, 5};
    int pick;
    int bs;
    int qp;
    int beta_offset;
    int tc_offset;
    int base;
    int step;
    int slope_p;
    int slope_q;
    int bump_p;
    int bump_q;
    int mode;
    int leaks;
    int strays;
    int filtered;

    $display("tap masks of random segments");
    leaks = 0;
    strays = 0;
    filtered = 0;
    for (int trial = 0; trial < 4000; trial++) begin
      pick = random_range(0, 10);
      bs = random_range(1, 2);
      qp = random_range(20, 51);
      beta_offset = random_range(-2, 2);
      tc_offset = random_range(-2, 2);
      base = random_range(100, 900);
      step = random_range(-24, 24);
      slope_p = random_range(-2, 2);
      slope_q = random_range(-2, 2);
      bump_p = (random_range(0, 1) == 1) ? random_range(-20, 20) : 0;
      bump_q = (random_range(0, 1) == 1) ? random_range(-20, 20) : 0;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8; i++) begin
          p[k][i] = base + slope_p * i + random_range(0, 1) + ((i >= 4) ? bump_p : 0);
          q[k][i] = base + step + slope_q * i + random_range(0, 1) + ((i >= 4) ? bump_q : 0);
        end
      end
      mode = random_range(0, 2);

      // luma: unassigned samples keep their value, and unread samples change nothing
      luma_segment_taps(p, q, bs, lengths_p[pick], lengths_q[pick], qp, beta_offset, tc_offset, po, qo,
          read_p, read_q, write_p, write_q);
      if (write_q != '0)
        filtered++;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (!write_p[8 * k + i] && po[k][i] != p[k][i])
            strays++;
          if (!write_q[8 * k + i] && qo[k][i] != q[k][i])
            strays++;
          if (!read_p[8 * k + i])
            p[k][i] = perturb(p[k][i], p[k][3], mode);
          if (!read_q[8 * k + i])
            q[k][i] = perturb(q[k][i], q[k][3], mode);
        end
      end
      luma_segment_taps(p, q, bs, lengths_p[pick], lengths_q[pick], qp, beta_offset, tc_offset, po_again, qo_again,
          unused_p, unused_q, unused_write_p, unused_write_q);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (write_p[8 * k + i] && po_again[k][i] != po[k][i])
            leaks++;
          if (write_q[8 * k + i] && qo_again[k][i] != qo[k][i])
            leaks++;
        end
      end
      if (unused_write_p != write_p || unused_write_q != write_q)
        leaks++;

      // chroma alike, each half with attributes of its own
      for (int h = 0; h < 2; h++) begin
        pick = random_range(0, 2);
        half_bs[h] = random_range(0, 2);
        half_len_p[h] = (pick == 2) ? 3 : 1;
        half_len_q[h] = (pick == 0) ? 1 : 3;
        half_qp[h] = qp + random_range(-6, 6);
      end
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          cp[k][i] = p[k][i];
          cq[k][i] = q[k][i];
        end
      end
      chroma_segment_taps(cp, cq, half_bs, half_len_p, half_len_q, half_qp, beta_offset, tc_offset, cpo, cqo,
          read_p, read_q, write_p, write_q);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          if (!write_p[8 * k + i] && cpo[k][i] != cp[k][i])
            strays++;
          if (!write_q[8 * k + i] && cqo[k][i] != cq[k][i])
            strays++;
          if (!read_p[8 * k + i])
            cp[k][i] = perturb(cp[k][i], cp[k][1], mode);
          if (!read_q[8 * k + i])
            cq[k][i] = perturb(cq[k][i], cq[k][1], mode);
        end
      end
      chroma_segment_taps(cp, cq, half_bs, half_len_p, half_len_q, half_qp, beta_offset, tc_offset, cpo_again,
          cqo_again, unused_p, unused_q, unused_write_p, unused_write_q);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          if (write_p[8 * k + i] && cpo_again[k][i] != cpo[k][i])
            leaks++;
          if (write_q[8 * k + i] && cqo_again[k][i] != cqo[k][i])
            leaks++;
        end
      end
      if (unused_write_p != write_p || unused_write_q != write_q)
        leaks++;
    end
    $display("  %0d of 4000 luma segments filtered", filtered);
    expect_equal("samples changed outside the assigned taps", strays, 0);
    expect_equal("results that depend on unread samples", leaks, 0);
  endtask

  // a random picture built from a consistent partition
  typedef struct {
    int x;
    int y;
    int w;
    int h;
  } area_t;

  function automatic int log2_of(int value);
    int result;

    result = 0;
    while ((1 << (result + 1)) <= value)
      result++;
    return result;
  endfunction

  // fill the records of one coding unit
  function automatic void code_unit(ilf_model m, area_t cu, bit force_subblocks);
    record_t r;
    record_t base;
    bit subblocks;
    int tb_w;
    int tb_h;
    int rx;
    int ry;
    int offset;
    int mvx;
    int mvy;
    int base_value;
    int choice;

    base = '0;
    base.qp_y = 6'(random_range(22, 45));
    base.qp_c = base.qp_y;
    choice = random_range(0, 99);
    base.pred_mode = (choice < 25) ? MODE_INTRA : (choice < 32) ? MODE_IBC : MODE_INTER;
    base.cbf_y = 1'(random_range(0, 1));
    base.cbf_cb = 1'(random_range(0, 2) == 0);
    base.cbf_cr = 1'(random_range(0, 2) == 0);
    if (force_subblocks)
      base.pred_mode = MODE_INTER;
    if (base.pred_mode == MODE_INTER) begin
      base.pred_l0 = 1'(random_range(0, 1));
      base.pred_l1 = !base.pred_l0 || random_range(0, 1) == 1;
      base.ref_l0 = 4'(random_range(0, 2));
      base.ref_l1 = 4'(random_range(0, 2));
      base.ciip = !force_subblocks && cu.w >= 8 && cu.h >= 8 && random_range(0, 9) == 0;
    end else if (base.pred_mode == MODE_IBC) begin
      base.pred_l0 = 1'b1;
    end
    subblocks = force_subblocks
        || base.pred_mode == MODE_INTER && !base.ciip && cu.w >= 16 && cu.h >= 16 && random_range(0, 2) == 0;
    base.sb_cu = subblocks;
    tb_w = (cu.w > 64) ? 64 : cu.w;
    tb_h = (cu.h > 64) ? 64 : cu.h;
    base.tb_w_log2 = 3'(log2_of(tb_w));
    base.tb_h_log2 = 3'(log2_of(tb_h));
    base.ctb_w_log2 = 3'(log2_of(tb_w / 2));
    base.ctb_h_log2 = 3'(log2_of(tb_h / 2));
    mvx = random_range(-40, 40);
    mvy = random_range(-40, 40);

    for (int y = cu.y; y < cu.y + cu.h; y += 4) begin
      for (int x = cu.x; x < cu.x + cu.w; x += 4) begin
        r = base;
        rx = x - cu.x;
        ry = y - cu.y;

        // transform and coding block edges; chroma edges share them
        r.tb_edge_left = rx % 64 == 0;
        r.tb_edge_top = ry % 64 == 0;
        r.ctb_edge_left = r.tb_edge_left;
        r.ctb_edge_top = r.tb_edge_top;

        // subblock edges, shortened 8 samples from a transform edge
        if (subblocks) begin
          r.sb_edge_left = rx > 0 && rx % 8 == 0;
          r.sb_edge_top = ry > 0 && ry % 8 == 0;
          offset = rx % tb_w;
          r.sb_near_left = r.sb_edge_left && (offset == 8 || offset == tb_w - 8);
          offset = ry % tb_h;
          r.sb_near_top = r.sb_edge_top && (offset == 8 || offset == tb_h - 8);
          r.mv_l0_x = 18'(mvx + 3 * ((rx / 8) % 4) * random_range(0, 4));
          r.mv_l0_y = 18'(mvy + 3 * ((ry / 8) % 4) * random_range(0, 4));
          r.mv_l1_x = 18'(mvx - 5 * ((ry / 8) % 3));
          r.mv_l1_y = 18'(mvy);
        end else begin
          r.mv_l0_x = 18'(mvx);
          r.mv_l0_y = 18'(mvy);
          r.mv_l1_x = 18'(-mvy);
          r.mv_l1_y = 18'(mvx);
        end
        m.records[(y / 4) * (m.width / 4) + x / 4] = r;
      end
    end

    // smooth samples with a small step at the unit edge, so that most edges pass the decisions
    base_value = 500 + random_range(-14, 14);
    for (int y = cu.y; y < cu.y + cu.h; y++)
      for (int x = cu.x; x < cu.x + cu.w; x++)
        m.y_in[y * m.width + x] = base_value + random_range(0, 1) + ((x - cu.x) % 7) / 3;
    base_value = 400 + random_range(-10, 10);
    for (int y = cu.y / 2; y < (cu.y + cu.h) / 2; y++) begin
      for (int x = cu.x / 2; x < (cu.x + cu.w) / 2; x++) begin
        m.cb_in[y * (m.width / 2) + x] = base_value + random_range(0, 1);
        m.cr_in[y * (m.width / 2) + x] = 1023 - base_value + random_range(-1, 1);
      end
    end
  endfunction

  // split every CTU at random into coding units inside the picture
  function automatic void random_picture(ilf_model m);
    area_t pending[$];
    area_t cu;
    area_t part;
    int choice;
    bit outside;
    header0_t h0;
    header1_t h1;

    for (int cy = 0; cy < m.height; cy += 128)
      for (int cx = 0; cx < m.width; cx += 128)
        pending.push_back('{cx, cy, 128, 128});
    while (pending.size() > 0) begin
      cu = pending.pop_front();

      // keep the first CTU whole, as one subblock unit with a transform edge inside
      if (cu.x == 0 && cu.y == 0 && cu.w == 128 && m.width >= 128 && m.height >= 128) begin
        code_unit(m, cu, 1'b1);
        continue;
      end

      outside = cu.x + cu.w > m.width || cu.y + cu.h > m.height;
      choice = random_range(0, 99);
      if (outside || cu.w > 64 && choice < 70 || cu.w >= 16 && cu.h >= 16 && choice < 40) begin
        if (cu.w >= 8 && cu.h >= 8) begin
          for (int j = 0; j < 4; j++) begin
            part = '{cu.x + (j % 2) * cu.w / 2, cu.y + (j / 2) * cu.h / 2, cu.w / 2, cu.h / 2};
            if (part.x < m.width && part.y < m.height)
              pending.push_back(part);
          end
          continue;
        end
      end
      if (!outside && choice >= 40 && choice < 55 && cu.w >= 8) begin
        pending.push_back('{cu.x, cu.y, cu.w / 2, cu.h});
        pending.push_back('{cu.x + cu.w / 2, cu.y, cu.w / 2, cu.h});
        continue;
      end
      if (!outside && choice >= 55 && choice < 70 && cu.h >= 8) begin
        pending.push_back('{cu.x, cu.y, cu.w, cu.h / 2});
        pending.push_back('{cu.x, cu.y + cu.h / 2, cu.w, cu.h / 2});
        continue;
      end
      code_unit(m, cu, 1'b0);
    end

    // per-CTU slice and SAO parameters
    foreach (m.header0[i]) begin
      h0 = '0;
      h0.deblock_disable = random_range(0, 9) == 0;
      h0.luma_beta_offset_div2 = 5'(random_range(-3, 3));
      h0.luma_tc_offset_div2 = 5'(random_range(-3, 3));
      h0.cb_beta_offset_div2 = 5'(random_range(-3, 3));
      h0.cb_tc_offset_div2 = 5'(random_range(-3, 3));
      h0.cr_beta_offset_div2 = 5'(random_range(-3, 3));
      h0.cr_tc_offset_div2 = 5'(random_range(-3, 3));
      h0.sao_across_left = 1'(random_range(0, 1));
      h0.sao_across_above_left = 1'(random_range(0, 1));
      h0.sao_across_above = 1'(random_range(0, 1));
      h0.sao_across_above_right = 1'(random_range(0, 1));
      m.header0[i] = h0;
      h1 = '0;
      h1.luma.sao_type = 2'(random_range(0, 2));
      h1.luma.position = 5'(random_range(0, 31));
      h1.luma.offset0 = 6'(random_range(-31, 31));
      h1.luma.offset3 = 6'(random_range(-31, 31));
      h1.cb = h1.luma;
      h1.cr.sao_type = 2'(random_range(1, 2));
      h1.cr.position = 5'(random_range(0, 31));
      h1.cr.offset1 = 6'(random_range(-31, 31));
      m.header1[i] = h1;
    end
  endfunction

  task automatic test_random();
    ilf_model m;
    int changed;
    int range_errors;

    $display("random picture of 512x256 from a consistent partition");
    m = new(512, 256);
    random_picture(m);
    m.vb_count_y = 1;
    m.vb_y[0] = 96;
    m.run();
    expect_equal("consistent overlap", m.overlap_count, 0);
    changed = 0;
    range_errors = 0;
    foreach (m.y_dbk[i]) begin
      if (m.y_dbk[i] != m.y_in[i])
        changed++;
      if (m.y_out[i] < 0 || m.y_out[i] > 1023)
        range_errors++;
    end
    $display("  %0d of %0d luma samples changed by deblocking", changed, m.y_in.size());
    $display("  segments: %0d long, %0d strong, %0d weak, %0d chroma large, %0d chroma normal",
        m.long_segments, m.strong_segments, m.weak_segments, m.chroma_large_segments, m.chroma_normal_segments);
    expect_equal("long filters chosen", int'(m.long_segments > 0), 1);
    expect_equal("chroma large filters chosen", int'(m.chroma_large_segments > 0), 1);
    expect_equal("deblocking changed samples", int'(changed > 1000), 1);
    expect_equal("output range", range_errors, 0);

    $display("random picture of 200x136 from a consistent partition");
    m = new(200, 136);
    random_picture(m);
    m.run();
    expect_equal("consistent overlap, partial CTUs", m.overlap_count, 0);
  endtask

  // long filters on every 4x4 edge overlap
  task automatic test_inconsistent();
    ilf_model m;
    record_t r;

    $display("inconsistent records");
    m = new(64, 64);
    r = block(40, MODE_INTRA, 6, 6);
    r.tb_edge_left = 1'b1;
    fill_records(m, r);
    foreach (m.y_in[i])
      m.y_in[i] = 500 + 2 * ((i % 64) / 4);
    m.run_deblock();
    $display("  overlap_count %0d", m.overlap_count);
    expect_equal("inconsistent records overlap", int'(m.overlap_count > 0), 1);
  endtask

  initial begin
    test_strong();
    test_weak();
    test_long();
    test_ctu_boundary();
    test_chroma();
    test_chroma_qp();
    test_chroma_halves();
    test_subblock_length();
    test_strength();
    test_no_filter();
    test_sao();
    test_taps();
    test_random();
    test_inconsistent();
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "SELFTEST FAIL");
    $display("SELFTEST PASS");
    $finish;
  end

endmodule
