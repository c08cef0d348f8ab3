// Keelson-ILF reference model
package ilf_model_pkg;

  import ilf_pkg::*;

  // threshold tables at 8-bit scale
  localparam int BETA_TABLE[64] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24,
    26, 28, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56,
    58, 60, 62, 64, 66, 68, 70, 72, 74, 76, 78, 80, 82, 84, 86, 88
  };

  localparam int TC_TABLE[66] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9, 10,
    10, 11, 13, 14, 15, 17, 19, 21, 24, 25, 29, 33, 36, 41, 45, 51,
    57, 64, 71, 80, 89, 100, 112, 125, 141, 157, 177, 198, 222, 250, 280, 314,
    352, 395
  };

  localparam int MAX_SAMPLE = 1023;
  localparam int CTU_SIZE = 128;

  // arithmetic helpers
  function automatic int clip3(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int clip1(int value);
    return clip3(0, MAX_SAMPLE, value);
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int curvature(int s0, int s1, int s2);
    return absolute(s2 - 2 * s1 + s0);
  endfunction

  // tap masks: bit 8*line + i stands for sample i of that line
  function automatic logic [7:0] taps_through(int last);
    logic [7:0] taps;
    taps = '0;
    for (int i = 0; i <= last && i < 8; i++)
      taps[i] = 1'b1;
    return taps;
  endfunction

  function automatic logic [31:0] on_lines(int first, int last, logic [7:0] taps);
    logic [31:0] mask;
    mask = '0;
    for (int line = first; line <= last; line++)
      mask[8 * line +: 8] = taps;
    return mask;
  endfunction

  function automatic logic [31:0] on_decision_lines(logic [7:0] taps);
    return on_lines(0, 0, taps) | on_lines(3, 3, taps);
  endfunction

  // long filter weights and clipping factors, by length
  localparam int WEIGHT_7[7] = '{59, 50, 41, 32, 23, 14, 5};
  localparam int WEIGHT_5[5] = '{58, 45, 32, 19, 6};
  localparam int WEIGHT_3[3] = '{53, 32, 11};
  localparam int CLIP_7[7] = '{6, 5, 4, 3, 2, 1, 1};
  localparam int CLIP_5[5] = '{6, 5, 4, 3, 2};
  localparam int CLIP_3[3] = '{6, 4, 2};

  function automatic int long_weight(int length, int i);
    if (length == 7)
      return WEIGHT_7[i];
    if (length == 5)
      return WEIGHT_5[i];
    return WEIGHT_3[i];
  endfunction

  function automatic int long_clip(int length, int i);
    if (length == 7)
      return CLIP_7[i];
    if (length == 5)
      return CLIP_5[i];
    return CLIP_3[i];
  endfunction

  // motion difference of half a luma sample or more, list 1 where a list flag is set
  function automatic bit vectors_differ(record_t p, bit p_list, record_t q, bit q_list);
    int px;
    int py;
    int qx;
    int qy;

    px = p_list ? int'(p.mv_l1_x) : int'(p.mv_l0_x);
    py = p_list ? int'(p.mv_l1_y) : int'(p.mv_l0_y);
    qx = q_list ? int'(q.mv_l1_x) : int'(q.mv_l0_x);
    qy = q_list ? int'(q.mv_l1_y) : int'(q.mv_l0_y);
    return absolute(px - qx) >= 8 || absolute(py - qy) >= 8;
  endfunction

  function automatic bit is_intra(record_t r);
    return r.pred_mode == MODE_INTRA || r.pred_mode == 2'd3;
  endfunction

  // luma boundary strength from motion
  function automatic int motion_strength(record_t p, record_t q);
    int count_p;
    int count_q;
    int ref_p;
    int ref_q;
    bit straight;
    bit crossed;

    if (p.pred_mode == MODE_IBC)
      return int'(vectors_differ(p, 1'b0, q, 1'b0));

    count_p = int'(p.pred_l0) + int'(p.pred_l1);
    count_q = int'(q.pred_l0) + int'(q.pred_l1);
    if (count_p != count_q)
      return 1;

    // one list each
    if (count_p == 1) begin
      ref_p = p.pred_l0 ? int'(p.ref_l0) : int'(p.ref_l1);
      ref_q = q.pred_l0 ? int'(q.ref_l0) : int'(q.ref_l1);
      if (ref_p != ref_q)
        return 1;
      return int'(vectors_differ(p, !p.pred_l0, q, !q.pred_l0));
    end

    if (count_p != 2)
      return 0;

    // two lists each
    straight = vectors_differ(p, 1'b0, q, 1'b0) || vectors_differ(p, 1'b1, q, 1'b1);
    crossed = vectors_differ(p, 1'b0, q, 1'b1) || vectors_differ(p, 1'b1, q, 1'b0);
    if (p.ref_l0 == p.ref_l1 && q.ref_l0 == q.ref_l1 && p.ref_l0 == q.ref_l0)
      return int'(straight && crossed);
    if (p.ref_l0 == q.ref_l0 && p.ref_l1 == q.ref_l1)
      return int'(straight);
    if (p.ref_l0 == q.ref_l1 && p.ref_l1 == q.ref_l0)
      return int'(crossed);
    return 1;
  endfunction

  // luma edge attributes
  function automatic void luma_edge_attr(input logic [127:0] p_rec, input logic [127:0] q_rec,
      input bit vertical, input bit ctu_boundary, output int bs, output int len_p, output int len_q, output int qp);
    record_t p;
    record_t q;
    bit transform_edge;
    bit subblock_edge;
    bit no_filter;
    bit near;
    bit beside_transform;
    int size_p;
    int size_q;

    p = p_rec;
    q = q_rec;
    transform_edge = vertical ? q.tb_edge_left : q.tb_edge_top;
    subblock_edge = vertical ? q.sb_edge_left : q.sb_edge_top;
    no_filter = vertical ? q.no_filter_left : q.no_filter_top;
    near = vertical ? q.sb_near_left : q.sb_near_top;
    beside_transform = vertical ? q.sb_tb4_left : q.sb_tb4_top;
    qp = (int'(p.qp_y) + int'(q.qp_y) + 1) >>> 1;
    bs = 0;
    len_p = 0;
    len_q = 0;
    if (!(transform_edge || subblock_edge) || no_filter)
      return;

    // strength
    if (is_intra(p) || is_intra(q))
      bs = 2;
    else if (transform_edge && (p.ciip || q.ciip))
      bs = 2;
    else if (transform_edge && (p.cbf_y || q.cbf_y))
      bs = 1;
    else if (p.pred_mode != q.pred_mode)
      bs = 1;
    else
      bs = motion_strength(p, q);

    // lengths; a transform edge inside a subblock unit keeps its transform lengths, limited to 5
    if (transform_edge) begin
      size_p = vertical ? int'(p.tb_w_log2) : int'(p.tb_h_log2);
      size_q = vertical ? int'(q.tb_w_log2) : int'(q.tb_h_log2);
      if (size_p <= 2 || size_q <= 2) begin
        len_p = 1;
        len_q = 1;
      end else begin
        len_p = (size_p >= 5) ? 7 : 3;
        len_q = (size_q >= 5) ? 7 : 3;
      end
      if (p.sb_cu)
        len_p = minimum(len_p, 5);
      if (q.sb_cu)
        len_q = minimum(len_q, 5);
    end else begin
      len_p = beside_transform ? 1 : near ? 2 : 3;
      len_q = len_p;
    end
    if (!vertical && ctu_boundary)
      len_p = minimum(len_p, 3);

    if (bs == 0) begin
      len_p = 0;
      len_q = 0;
    end
  endfunction

  // chroma QP of one side: the plane's table, then its offset
  function automatic int side_chroma_qp(int qp_c, int qp_offset, input int qp_table[64]);
    return clip3(-12, 63, qp_table[clip3(0, 63, qp_c)] + qp_offset);
  endfunction

  // chroma attributes of one half segment, two chroma lines, from the records of its own luma blocks
  function automatic void chroma_edge_attr(input logic [127:0] p_rec, input logic [127:0] q_rec,
      input bit vertical, input bit ctu_boundary, input int comp, input int qp_offset, input int qp_table[64],
      output int bs, output int len_p, output int len_q, output int qp);
    record_t p;
    record_t q;
    bit chroma_edge;
    bit no_filter;
    bit coded;
    int size_p;
    int size_q;

    p = p_rec;
    q = q_rec;
    chroma_edge = vertical ? q.ctb_edge_left : q.ctb_edge_top;
    no_filter = vertical ? q.no_filter_left : q.no_filter_top;
    coded = (comp == 1) ? (p.cbf_cb || q.cbf_cb) : (p.cbf_cr || q.cbf_cr);
    qp = (side_chroma_qp(int'(p.qp_c), qp_offset, qp_table) + side_chroma_qp(int'(q.qp_c), qp_offset, qp_table) + 1)
        >>> 1;
    bs = 0;
    len_p = 0;
    len_q = 0;
    if (!chroma_edge || no_filter)
      return;

    // strength
    if (is_intra(p) || is_intra(q) || p.ciip || q.ciip)
      bs = 2;
    else if (coded)
      bs = 1;

    // lengths; small blocks are filtered only at strength 2
    size_p = vertical ? int'(p.ctb_w_log2) : int'(p.ctb_h_log2);
    size_q = vertical ? int'(q.ctb_w_log2) : int'(q.ctb_h_log2);
    if (size_p >= 3 && size_q >= 3) begin
      len_p = (!vertical && ctu_boundary) ? 1 : 3;
      len_q = 3;
    end else if (bs == 2) begin
      len_p = 1;
      len_q = 1;
    end

    if (bs == 0 || len_q == 0) begin
      bs = 0;
      len_p = 0;
      len_q = 0;
    end
  endfunction

  // luma sample decisions
  function automatic bit long_sample_decision(input int p[4][8], input int q[4][8], input int line, input int dpq,
      input int len_p, input int len_q, input int beta, input int tc);
    int sp;
    int sq;

    sp = absolute(p[line][3] - p[line][0]);
    sq = absolute(q[line][0] - q[line][3]);
    if (len_p == 7)
      sp = sp + absolute(p[line][4] - p[line][5] - p[line][6] + p[line][7]);
    if (len_q == 7)
      sq = sq + absolute(q[line][4] - q[line][5] - q[line][6] + q[line][7]);
    if (len_p > 3)
      sp = (sp + absolute(p[line][3] - p[line][len_p]) + 1) >>> 1;
    if (len_q > 3)
      sq = (sq + absolute(q[line][3] - q[line][len_q]) + 1) >>> 1;
    return dpq < (beta >>> 4) && sp + sq < ((3 * beta) >>> 5)
        && absolute(p[line][0] - q[line][0]) < ((5 * tc + 1) >>> 1);
  endfunction

  function automatic bit short_sample_decision(input int p[4][8], input int q[4][8], input int line, input int dpq,
      input int beta, input int tc);
    int sp;
    int sq;

    sp = absolute(p[line][3] - p[line][0]);
    sq = absolute(q[line][0] - q[line][3]);
    return dpq < (beta >>> 2) && sp + sq < (beta >>> 3)
        && absolute(p[line][0] - q[line][0]) < ((5 * tc + 1) >>> 1);
  endfunction

  // long filter middle value
  function automatic int long_middle(input int p[4][8], input int q[4][8], input int k, input int len_p, input int len_q);
    if (len_p == 5 && len_q == 5)
      return (p[k][4] + p[k][3] + 2 * (p[k][2] + p[k][1] + p[k][0] + q[k][0] + q[k][1] + q[k][2])
          + q[k][3] + q[k][4] + 8) >>> 4;
    if (len_p == len_q)
      return (p[k][6] + p[k][5] + p[k][4] + p[k][3] + p[k][2] + p[k][1] + 2 * (p[k][0] + q[k][0])
          + q[k][1] + q[k][2] + q[k][3] + q[k][4] + q[k][5] + q[k][6] + 8) >>> 4;
    if (len_p + len_q == 12)
      return (p[k][5] + p[k][4] + p[k][3] + p[k][2] + 2 * (p[k][1] + p[k][0] + q[k][0] + q[k][1])
          + q[k][2] + q[k][3] + q[k][4] + q[k][5] + 8) >>> 4;
    if (len_p + len_q == 8)
      return (p[k][3] + p[k][2] + p[k][1] + p[k][0] + q[k][0] + q[k][1] + q[k][2] + q[k][3] + 4) >>> 3;
    if (len_q == 7)
      return (2 * (p[k][2] + p[k][1] + p[k][0] + q[k][0]) + p[k][0] + p[k][1]
          + q[k][1] + q[k][2] + q[k][3] + q[k][4] + q[k][5] + q[k][6] + 8) >>> 4;
    return (p[k][6] + p[k][5] + p[k][4] + p[k][3] + p[k][2] + p[k][1]
        + 2 * (q[k][2] + q[k][1] + q[k][0] + p[k][0]) + q[k][0] + q[k][1] + 8) >>> 4;
  endfunction

  // one luma segment with the samples it reads and assigns
  function automatic void luma_segment_taps(input int p[4][8], input int q[4][8], input int bs, input int len_p,
      input int len_q, input int qp, input int beta_offset_div2, input int tc_offset_div2,
      output int po[4][8], output int qo[4][8], output logic [31:0] read_p, output logic [31:0] read_q,
      output logic [31:0] write_p, output logic [31:0] write_q);
    int beta;
    int tc;
    bit large_p;
    bit large_q;
    int long_p;
    int long_q;
    int short_p;
    int short_q;
    int dp0;
    int dp3;
    int dq0;
    int dq3;
    int dp0_long;
    int dp3_long;
    int dq0_long;
    int dq3_long;
    int side_threshold;
    bit extend_p;
    bit extend_q;
    int middle;
    int ref_p;
    int ref_q;
    int bound;
    int weight;
    int delta;
    int delta_p;
    int delta_q;

    po = p;
    qo = q;
    read_p = '0;
    read_q = '0;
    write_p = '0;
    write_q = '0;
    if (bs <= 0)
      return;

    // thresholds; a zero tc leaves every sample as it is
    beta = BETA_TABLE[clip3(0, 63, qp + 2 * beta_offset_div2)] * 4;
    tc = TC_TABLE[clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset_div2)];
    if (tc == 0)
      return;

    dp0 = curvature(p[0][0], p[0][1], p[0][2]);
    dp3 = curvature(p[3][0], p[3][1], p[3][2]);
    dq0 = curvature(q[0][0], q[0][1], q[0][2]);
    dq3 = curvature(q[3][0], q[3][1], q[3][2]);
    large_p = len_p > 3;
    large_q = len_q > 3;

    // long filter decision
    if (large_p || large_q) begin
      long_p = large_p ? len_p : 3;
      long_q = large_q ? len_q : 3;
      dp0_long = large_p ? (dp0 + curvature(p[0][3], p[0][4], p[0][5]) + 1) >>> 1 : dp0;
      dp3_long = large_p ? (dp3 + curvature(p[3][3], p[3][4], p[3][5]) + 1) >>> 1 : dp3;
      dq0_long = large_q ? (dq0 + curvature(q[0][3], q[0][4], q[0][5]) + 1) >>> 1 : dq0;
      dq3_long = large_q ? (dq3 + curvature(q[3][3], q[3][4], q[3][5]) + 1) >>> 1 : dq3;
      read_p |= on_decision_lines(taps_through(large_p ? long_p : 3));
      read_q |= on_decision_lines(taps_through(large_q ? long_q : 3));
      if (dp0_long + dq0_long + dp3_long + dq3_long < beta
          && long_sample_decision(p, q, 0, 2 * (dp0_long + dq0_long), long_p, long_q, beta, tc)
          && long_sample_decision(p, q, 3, 2 * (dp3_long + dq3_long), long_p, long_q, beta, tc)) begin
        for (int k = 0; k < 4; k++) begin
          middle = long_middle(p, q, k, long_p, long_q);
          ref_p = (p[k][long_p] + p[k][long_p - 1] + 1) >>> 1;
          ref_q = (q[k][long_q] + q[k][long_q - 1] + 1) >>> 1;
          for (int i = 0; i < long_p; i++) begin
            weight = long_weight(long_p, i);
            bound = (tc * long_clip(long_p, i)) >>> 1;
            po[k][i] = clip3(p[k][i] - bound, p[k][i] + bound, (middle * weight + ref_p * (64 - weight) + 32) >>> 6);
          end
          for (int i = 0; i < long_q; i++) begin
            weight = long_weight(long_q, i);
            bound = (tc * long_clip(long_q, i)) >>> 1;
            qo[k][i] = clip3(q[k][i] - bound, q[k][i] + bound, (middle * weight + ref_q * (64 - weight) + 32) >>> 6);
          end
        end
        read_p |= on_lines(0, 3, taps_through(long_p));
        read_q |= on_lines(0, 3, taps_through(long_q));
        write_p |= on_lines(0, 3, taps_through(long_p - 1));
        write_q |= on_lines(0, 3, taps_through(long_q - 1));
        return;
      end
    end

    // short filter decision
    short_p = minimum(len_p, 3);
    short_q = minimum(len_q, 3);
    read_p |= on_decision_lines(taps_through((short_p == 3 && short_q == 3) ? 3 : 2));
    read_q |= on_decision_lines(taps_through((short_p == 3 && short_q == 3) ? 3 : 2));
    if (dp0 + dq0 + dp3 + dq3 >= beta)
      return;

    // strong filter
    if (short_p == 3 && short_q == 3
        && short_sample_decision(p, q, 0, 2 * (dp0 + dq0), beta, tc)
        && short_sample_decision(p, q, 3, 2 * (dp3 + dq3), beta, tc)) begin
      for (int k = 0; k < 4; k++) begin
        po[k][0] = clip3(p[k][0] - 3 * tc, p[k][0] + 3 * tc,
            (p[k][2] + 2 * p[k][1] + 2 * p[k][0] + 2 * q[k][0] + q[k][1] + 4) >>> 3);
        po[k][1] = clip3(p[k][1] - 2 * tc, p[k][1] + 2 * tc,
            (p[k][2] + p[k][1] + p[k][0] + q[k][0] + 2) >>> 2);
        po[k][2] = clip3(p[k][2] - tc, p[k][2] + tc,
            (2 * p[k][3] + 3 * p[k][2] + p[k][1] + p[k][0] + q[k][0] + 4) >>> 3);
        qo[k][0] = clip3(q[k][0] - 3 * tc, q[k][0] + 3 * tc,
            (p[k][1] + 2 * p[k][0] + 2 * q[k][0] + 2 * q[k][1] + q[k][2] + 4) >>> 3);
        qo[k][1] = clip3(q[k][1] - 2 * tc, q[k][1] + 2 * tc,
            (p[k][0] + q[k][0] + q[k][1] + q[k][2] + 2) >>> 2);
        qo[k][2] = clip3(q[k][2] - tc, q[k][2] + tc,
            (p[k][0] + q[k][0] + q[k][1] + 3 * q[k][2] + 2 * q[k][3] + 4) >>> 3);
      end
      read_p |= on_lines(0, 3, taps_through(3));
      read_q |= on_lines(0, 3, taps_through(3));
      write_p |= on_lines(0, 3, taps_through(2));
      write_q |= on_lines(0, 3, taps_through(2));
      return;
    end

    // weak filter
    side_threshold = (beta + (beta >>> 1)) >>> 3;
    extend_p = short_p > 1 && short_q > 1 && dp0 + dp3 < side_threshold;
    extend_q = short_p > 1 && short_q > 1 && dq0 + dq3 < side_threshold;
    for (int k = 0; k < 4; k++) begin
      delta = (9 * (q[k][0] - p[k][0]) - 3 * (q[k][1] - p[k][1]) + 8) >>> 4;
      if (absolute(delta) < 10 * tc) begin
        delta = clip3(-tc, tc, delta);
        po[k][0] = clip1(p[k][0] + delta);
        qo[k][0] = clip1(q[k][0] - delta);
        if (extend_p) begin
          delta_p = clip3(-(tc >>> 1), tc >>> 1, (((p[k][2] + p[k][0] + 1) >>> 1) - p[k][1] + delta) >>> 1);
          po[k][1] = clip1(p[k][1] + delta_p);
        end
        if (extend_q) begin
          delta_q = clip3(-(tc >>> 1), tc >>> 1, (((q[k][2] + q[k][0] + 1) >>> 1) - q[k][1] - delta) >>> 1);
          qo[k][1] = clip1(q[k][1] + delta_q);
        end
      end
    end
    read_p |= on_lines(0, 3, taps_through(extend_p ? 2 : 1));
    read_q |= on_lines(0, 3, taps_through(extend_q ? 2 : 1));
    write_p |= on_lines(0, 3, taps_through(extend_p ? 1 : 0));
    write_q |= on_lines(0, 3, taps_through(extend_q ? 1 : 0));
  endfunction

  function automatic void luma_segment(input int p[4][8], input int q[4][8], input int bs, input int len_p,
      input int len_q, input int qp, input int beta_offset_div2, input int tc_offset_div2,
      output int po[4][8], output int qo[4][8]);
    logic [31:0] read_p;
    logic [31:0] read_q;
    logic [31:0] write_p;
    logic [31:0] write_q;

    luma_segment_taps(p, q, bs, len_p, len_q, qp, beta_offset_div2, tc_offset_div2, po, qo,
        read_p, read_q, write_p, write_q);
  endfunction

  // chroma line decision; a CTU-boundary P side reads p1 for p2 and p3
  function automatic int chroma_curvature(input int p[4][4], input int q[4][4], input int k, input int len_p);
    int p2;

    p2 = (len_p == 1) ? p[k][1] : p[k][2];
    return curvature(p[k][0], p[k][1], p2) + curvature(q[k][0], q[k][1], q[k][2]);
  endfunction

  function automatic bit chroma_sample_decision(input int p[4][4], input int q[4][4], input int k, input int dpq,
      input int len_p, input int beta, input int tc);
    int p3;

    p3 = (len_p == 1) ? p[k][1] : p[k][3];
    return 2 * dpq < (beta >>> 2)
        && absolute(p3 - p[k][0]) + absolute(q[k][0] - q[k][3]) < (beta >>> 3)
        && absolute(p[k][0] - q[k][0]) < ((5 * tc + 1) >>> 1);
  endfunction

  // one chroma segment with the samples it reads and assigns
  // In 4:2:0 each pair of lines is a half with its own strength, lengths and chroma QP (QpC, already mapped).
  function automatic void chroma_segment_taps(input int p[4][4], input int q[4][4], input int bs[2],
      input int len_p[2], input int len_q[2], input int qp[2], input int beta_offset_div2, input int tc_offset_div2,
      output int po[4][4], output int qo[4][4], output logic [31:0] read_p, output logic [31:0] read_q,
      output logic [31:0] write_p, output logic [31:0] write_q);
    int beta;
    int tc;
    int first;
    int last;
    int use_p;
    int use_q;
    int d_first;
    int d_last;
    int delta;

    po = p;
    qo = q;
    read_p = '0;
    read_q = '0;
    write_p = '0;
    write_q = '0;

    for (int half = 0; half < 2; half++) begin
      first = 2 * half;
      last = first + 1;
      use_p = len_p[half];
      use_q = len_q[half];
      if (bs[half] <= 0 || use_p <= 0 || use_q <= 0)
        continue;

      // thresholds; a zero tc leaves the half as it is
      beta = BETA_TABLE[clip3(0, 63, qp[half] + 2 * beta_offset_div2)] * 4;
      tc = TC_TABLE[clip3(0, 65, qp[half] + 2 * (bs[half] - 1) + 2 * tc_offset_div2)];
      if (tc == 0)
        continue;

      // large filter decision
      if (use_q == 3) begin
        read_p |= on_lines(first, last, taps_through((use_p == 1) ? 1 : 3));
        read_q |= on_lines(first, last, taps_through(3));
        d_first = chroma_curvature(p, q, first, use_p);
        d_last = chroma_curvature(p, q, last, use_p);
        if (!(d_first + d_last < beta
            && chroma_sample_decision(p, q, first, d_first, use_p, beta, tc)
            && chroma_sample_decision(p, q, last, d_last, use_p, beta, tc))) begin
          use_p = 1;
          use_q = 1;
        end
      end

      // filter the two lines
      for (int k = first; k <= last; k++) begin
        if (use_p == 3 && use_q == 3) begin
          po[k][0] = clip3(p[k][0] - tc, p[k][0] + tc,
              (p[k][3] + p[k][2] + p[k][1] + 2 * p[k][0] + q[k][0] + q[k][1] + q[k][2] + 4) >>> 3);
          po[k][1] = clip3(p[k][1] - tc, p[k][1] + tc,
              (2 * p[k][3] + p[k][2] + 2 * p[k][1] + p[k][0] + q[k][0] + q[k][1] + 4) >>> 3);
          po[k][2] = clip3(p[k][2] - tc, p[k][2] + tc,
              (3 * p[k][3] + 2 * p[k][2] + p[k][1] + p[k][0] + q[k][0] + 4) >>> 3);
          qo[k][0] = clip3(q[k][0] - tc, q[k][0] + tc,
              (p[k][2] + p[k][1] + p[k][0] + 2 * q[k][0] + q[k][1] + q[k][2] + q[k][3] + 4) >>> 3);
          qo[k][1] = clip3(q[k][1] - tc, q[k][1] + tc,
              (p[k][1] + p[k][0] + q[k][0] + 2 * q[k][1] + q[k][2] + 2 * q[k][3] + 4) >>> 3);
          qo[k][2] = clip3(q[k][2] - tc, q[k][2] + tc,
              (p[k][0] + q[k][0] + q[k][1] + 2 * q[k][2] + 3 * q[k][3] + 4) >>> 3);
        end else if (use_q == 3) begin
          po[k][0] = clip3(p[k][0] - tc, p[k][0] + tc,
              (3 * p[k][1] + 2 * p[k][0] + q[k][0] + q[k][1] + q[k][2] + 4) >>> 3);
          qo[k][0] = clip3(q[k][0] - tc, q[k][0] + tc,
              (2 * p[k][1] + p[k][0] + 2 * q[k][0] + q[k][1] + q[k][2] + q[k][3] + 4) >>> 3);
          qo[k][1] = clip3(q[k][1] - tc, q[k][1] + tc,
              (p[k][1] + p[k][0] + q[k][0] + 2 * q[k][1] + q[k][2] + 2 * q[k][3] + 4) >>> 3);
          qo[k][2] = clip3(q[k][2] - tc, q[k][2] + tc,
              (p[k][0] + q[k][0] + q[k][1] + 2 * q[k][2] + 3 * q[k][3] + 4) >>> 3);
        end else begin
          delta = clip3(-tc, tc, (((q[k][0] - p[k][0]) <<< 2) + p[k][1] - q[k][1] + 4) >>> 3);
          po[k][0] = clip1(p[k][0] + delta);
          qo[k][0] = clip1(q[k][0] - delta);
        end
      end

      // record taps
      if (use_p == 3 && use_q == 3) begin
        read_p |= on_lines(first, last, taps_through(3));
        read_q |= on_lines(first, last, taps_through(3));
        write_p |= on_lines(first, last, taps_through(2));
        write_q |= on_lines(first, last, taps_through(2));
      end else if (use_q == 3) begin
        read_p |= on_lines(first, last, taps_through(1));
        read_q |= on_lines(first, last, taps_through(3));
        write_p |= on_lines(first, last, taps_through(0));
        write_q |= on_lines(first, last, taps_through(2));
      end else begin
        read_p |= on_lines(first, last, taps_through(1));
        read_q |= on_lines(first, last, taps_through(1));
        write_p |= on_lines(first, last, taps_through(0));
        write_q |= on_lines(first, last, taps_through(0));
      end
    end
  endfunction

  function automatic void chroma_segment(input int p[4][4], input int q[4][4], input int bs[2], input int len_p[2],
      input int len_q[2], input int qp[2], input int beta_offset_div2, input int tc_offset_div2,
      output int po[4][4], output int qo[4][4]);
    logic [31:0] read_p;
    logic [31:0] read_q;
    logic [31:0] write_p;
    logic [31:0] write_q;

    chroma_segment_taps(p, q, bs, len_p, len_q, qp, beta_offset_div2, tc_offset_div2, po, qo, read_p, read_q,
        write_p, write_q);
  endfunction

  // SAO of one sample
  function automatic int sao_band(int sample, sao_params_t params);
    int band;

    band = ((sample >>> 5) - int'(params.position)) & 31;
    case (band)
      0: return clip1(sample + int'(params.offset0));
      1: return clip1(sample + int'(params.offset1));
      2: return clip1(sample + int'(params.offset2));
      3: return clip1(sample + int'(params.offset3));
      default: return sample;
    endcase
  endfunction

  function automatic int sao_edge(int sample, int a, int b, sao_params_t params);
    case (2 + sign_of(sample - a) + sign_of(sample - b))
      0: return clip1(sample + int'(params.offset0));
      1: return clip1(sample + int'(params.offset1));
      3: return clip1(sample + int'(params.offset2));
      4: return clip1(sample + int'(params.offset3));
      default: return sample;
    endcase
  endfunction

  class ilf_model;
    int width;
    int height;
    int cb_qp_offset;
    int cr_qp_offset;
    int cb_qp_table[64];
    int cr_qp_table[64];
    int vb_count_x;
    int vb_count_y;
    int vb_x[3];
    int vb_y[3];
    int y_in[];
    int cb_in[];
    int cr_in[];
    logic [127:0] records[];
    logic [127:0] header0[];
    logic [127:0] header1[];
    int y_dbk[];
    int cb_dbk[];
    int cr_dbk[];
    int y_out[];
    int cb_out[];
    int cr_out[];
    int overlap_count;

    // filter decisions, summed over all passes
    int long_segments;
    int strong_segments;
    int weak_segments;
    int chroma_large_segments;
    int chroma_normal_segments;

    // CTU columns and rows
    int ctus_x;
    int ctus_y;

    // working state of one pass
    local int plane_width;
    local int plane_height;
    local int source[];
    local int result[];
    local int reported;

    localparam int REPORT_LIMIT = 8;
    localparam int MAX_SPAN = 7680;

    // four lines of a pass, the segment that assigned each sample, and the reads of each segment
    local int window[4][MAX_SPAN];
    local int owner[4][MAX_SPAN];
    local bit clash[4][MAX_SPAN];
    local logic [31:0] group_reads_p[MAX_SPAN / 4];
    local logic [31:0] group_reads_q[MAX_SPAN / 4];
    local int group_segments[$];

    // three deblocked rows around the row that SAO works on
    local int rows[3][MAX_SPAN];

    function new(int w, int h);
      if (w < 64 || w > 7680 || h < 64 || h > 4320 || w % 8 != 0 || h % 8 != 0)
        $error("ilf_model: picture size %0dx%0d is outside 64..7680 by 64..4320 in multiples of 8", w, h);
      width = w;
      height = h;
      ctus_x = (w + CTU_SIZE - 1) / CTU_SIZE;
      ctus_y = (h + CTU_SIZE - 1) / CTU_SIZE;
      cb_qp_offset = 0;
      cr_qp_offset = 0;
      for (int i = 0; i < 64; i++) begin
        cb_qp_table[i] = i;
        cr_qp_table[i] = i;
      end
      vb_count_x = 0;
      vb_count_y = 0;
      for (int i = 0; i < 3; i++) begin
        vb_x[i] = 0;
        vb_y[i] = 0;
      end

      // planes
      y_in = new[w * h];
      cb_in = new[(w / 2) * (h / 2)];
      cr_in = new[(w / 2) * (h / 2)];
      y_dbk = new[w * h];
      cb_dbk = new[(w / 2) * (h / 2)];
      cr_dbk = new[(w / 2) * (h / 2)];
      y_out = new[w * h];
      cb_out = new[(w / 2) * (h / 2)];
      cr_out = new[(w / 2) * (h / 2)];

      // coding data
      records = new[(w / 4) * (h / 4)];
      foreach (records[i])
        records[i] = '0;
      header0 = new[ctus_x * ctus_y];
      header1 = new[ctus_x * ctus_y];
      foreach (header0[i]) begin
        header0[i] = '0;
        header1[i] = '0;
      end
      overlap_count = 0;
      long_segments = 0;
      strong_segments = 0;
      weak_segments = 0;
      chroma_large_segments = 0;
      chroma_normal_segments = 0;
      reported = 0;
    endfunction

    // report and count samples that one segment of the group assigns and another reads
    local function void check_group(int comp, bit vertical, int g, int span);
      int t;
      int position;
      int assigned_by;
      logic [31:0] reads;
      string plane;
      string direction;

      if (comp == 0)
        plane = "luma";
      else if (comp == 1)
        plane = "Cb";
      else
        plane = "Cr";
      if (vertical)
        direction = "vertical";
      else
        direction = "horizontal";
      foreach (group_segments[n]) begin
        t = group_segments[n];
        for (int side = 0; side < 2; side++) begin
          reads = (side == 1) ? group_reads_q[t / 4] : group_reads_p[t / 4];
          for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 8; i++) begin
              if (!reads[8 * l + i])
                continue;
              position = (side == 1) ? t + i : t - 1 - i;
              if (position < 0 || position >= span)
                continue;
              assigned_by = owner[l][position] - 1;
              if (assigned_by < 0 || assigned_by == t || clash[l][position])
                continue;
              clash[l][position] = 1'b1;
              overlap_count++;
              if (reported < REPORT_LIMIT) begin
                if (vertical)
                  $display("ilf_model: overlap in %s %s pass at (%0d, %0d): assigned by the segment at (%0d, %0d), read by the segment at (%0d, %0d)",
                      plane, direction, position, 4 * g + l, assigned_by, 4 * g, t, 4 * g);
                else
                  $display("ilf_model: overlap in %s %s pass at (%0d, %0d): assigned by the segment at (%0d, %0d), read by the segment at (%0d, %0d)",
                      plane, direction, 4 * g + l, position, 4 * g, assigned_by, 4 * g, t);
              end
              reported++;
            end
          end
        end
      end
    endfunction

    // one deblocking pass of a plane from source into result, four lines at a time
    local function void deblock_pass(int comp, bit vertical);
      int span;
      int groups;
      int spacing;
      int scale;
      int stride;
      int line_start[4];
      int blocks_x;
      int x;
      int y;
      int block;
      int position;
      int bs;
      int len_p;
      int len_q;
      int qp;
      int half_block;
      int half_bs[2];
      int half_len_p[2];
      int half_len_q[2];
      int half_qp[2];
      int beta_offset;
      int tc_offset;
      int p[4][8];
      int q[4][8];
      int po[4][8];
      int qo[4][8];
      int cp[4][4];
      int cq[4][4];
      int cpo[4][4];
      int cqo[4][4];
      logic [31:0] read_p;
      logic [31:0] read_q;
      logic [31:0] write_p;
      logic [31:0] write_q;
      logic [127:0] p_rec;
      header0_t header;

      scale = (comp == 0) ? 1 : 2;
      plane_width = width / scale;
      plane_height = height / scale;
      span = vertical ? plane_width : plane_height;
      groups = vertical ? plane_height / 4 : plane_width / 4;
      stride = vertical ? 1 : plane_width;
      spacing = (comp == 0) ? 4 : 8;
      blocks_x = width / 4;
      result = source;

      for (int g = 0; g < groups; g++) begin

        // load four lines
        for (int l = 0; l < 4; l++) begin
          line_start[l] = vertical ? (4 * g + l) * plane_width : 4 * g + l;
          for (int t = 0; t < span; t++) begin
            window[l][t] = source[line_start[l] + t * stride];
            owner[l][t] = 0;
            clash[l][t] = 1'b0;
          end
        end
        group_segments.delete();

        for (int t = spacing; t < span; t += spacing) begin
          x = vertical ? t : 4 * g;
          y = vertical ? 4 * g : t;

          // edge attributes in luma coordinates, offsets of the CTU that holds Q
          header = header0[(scale * y / CTU_SIZE) * ctus_x + scale * x / CTU_SIZE];
          if (header.deblock_disable)
            continue;
          block = (scale * y / 4) * blocks_x + scale * x / 4;
          p_rec = vertical ? records[block - 1] : records[block - blocks_x];
          if (comp == 0) begin
            luma_edge_attr(p_rec, records[block], vertical, !vertical && y % CTU_SIZE == 0, bs, len_p, len_q, qp);
          end else begin

            // take each half of a chroma segment from its own luma block, four luma lines apart
            for (int h = 0; h < 2; h++) begin
              half_block = vertical ? block + h * blocks_x : block + h;
              p_rec = vertical ? records[half_block - 1] : records[half_block - blocks_x];
              if (comp == 1)
                chroma_edge_attr(p_rec, records[half_block], vertical, !vertical && (2 * y) % CTU_SIZE == 0, comp,
                    cb_qp_offset, cb_qp_table, half_bs[h], half_len_p[h], half_len_q[h], half_qp[h]);
              else
                chroma_edge_attr(p_rec, records[half_block], vertical, !vertical && (2 * y) % CTU_SIZE == 0, comp,
                    cr_qp_offset, cr_qp_table, half_bs[h], half_len_p[h], half_len_q[h], half_qp[h]);
            end
            bs = (half_bs[0] > half_bs[1]) ? half_bs[0] : half_bs[1];
          end
          if (bs == 0)
            continue;

          // filter, repeating the picture edge for taps outside it
          if (comp == 0) begin
            for (int l = 0; l < 4; l++) begin
              for (int i = 0; i < 8; i++) begin
                p[l][i] = window[l][(t - 1 - i < 0) ? 0 : t - 1 - i];
                q[l][i] = window[l][(t + i >= span) ? span - 1 : t + i];
              end
            end
            luma_segment_taps(p, q, bs, len_p, len_q, qp, int'(header.luma_beta_offset_div2),
                int'(header.luma_tc_offset_div2), po, qo, read_p, read_q, write_p, write_q);
            if (write_p[3] || write_q[3])
              long_segments++;
            else if (write_q[2])
              strong_segments++;
            else if (write_q[0])
              weak_segments++;
          end else begin
            for (int l = 0; l < 4; l++) begin
              for (int i = 0; i < 4; i++) begin
                cp[l][i] = window[l][(t - 1 - i < 0) ? 0 : t - 1 - i];
                cq[l][i] = window[l][(t + i >= span) ? span - 1 : t + i];
              end
            end
            beta_offset = (comp == 1) ? int'(header.cb_beta_offset_div2) : int'(header.cr_beta_offset_div2);
            tc_offset = (comp == 1) ? int'(header.cb_tc_offset_div2) : int'(header.cr_tc_offset_div2);
            chroma_segment_taps(cp, cq, half_bs, half_len_p, half_len_q, half_qp, beta_offset, tc_offset, cpo, cqo,
                read_p, read_q, write_p, write_q);
            for (int l = 0; l < 4; l++) begin
              for (int i = 0; i < 4; i++) begin
                po[l][i] = cpo[l][i];
                qo[l][i] = cqo[l][i];
              end
            end
            if (write_q[2] || write_q[18])
              chroma_large_segments++;
            else if (write_q[0] || write_q[16])
              chroma_normal_segments++;
          end
          group_reads_p[t / 4] = read_p;
          group_reads_q[t / 4] = read_q;
          group_segments.push_back(t);

          // assign the filtered samples
          for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 8; i++) begin
              position = t - 1 - i;
              if (write_p[8 * l + i] && position >= 0) begin
                result[line_start[l] + position * stride] = po[l][i];
                owner[l][position] = t + 1;
              end
              position = t + i;
              if (write_q[8 * l + i] && position < span) begin
                result[line_start[l] + position * stride] = qo[l][i];
                owner[l][position] = t + 1;
              end
            end
          end
        end
        check_group(comp, vertical, g, span);
      end
    endfunction

    function void run_deblock();
      reported = 0;

      // luma
      source = y_in;
      deblock_pass(0, 1'b1);
      source = result;
      deblock_pass(0, 1'b0);
      y_dbk = result;

      // Cb
      source = cb_in;
      deblock_pass(1, 1'b1);
      source = result;
      deblock_pass(1, 1'b0);
      cb_dbk = result;

      // Cr
      source = cr_in;
      deblock_pass(2, 1'b1);
      source = result;
      deblock_pass(2, 1'b0);
      cr_dbk = result;

      if (reported > REPORT_LIMIT)
        $display("ilf_model: %0d overlapping samples in all, %0d shown", reported, REPORT_LIMIT);
      source.delete();
      result.delete();
    endfunction

    // whether SAO may use a neighbour in another CTU, by the flag that governs the pair
    local function bit sao_across(int own_index, int other_index, int dx, int dy);
      header0_t own;
      header0_t other;

      own = header0[own_index];
      other = header0[other_index];
      if (dy == 0)
        return (dx < 0) ? own.sao_across_left : other.sao_across_left;
      if (dx == 0)
        return (dy < 0) ? own.sao_across_above : other.sao_across_above;
      if (dx == dy)
        return (dy < 0) ? own.sao_across_above_left : other.sao_across_above_left;
      return (dy < 0) ? own.sao_across_above_right : other.sao_across_above_right;
    endfunction

    // SAO over one plane from source into result, row by row
    local function void sao_plane(int comp);
      int scale;
      int size;
      int cy;
      int x_end;
      int sample;
      int value;
      int dx_a;
      int dy_a;
      int ax;
      int ay;
      int bx;
      int by;
      bit usable;
      bit split_column[MAX_SPAN + 1];
      bit split_row[MAX_SPAN + 1];
      header1_t header;
      sao_params_t params;

      // mark the virtual boundaries; a boundary at b separates b - 1 from b
      scale = (comp == 0) ? 1 : 2;
      size = CTU_SIZE / scale;
      for (int i = 0; i <= MAX_SPAN; i++) begin
        split_column[i] = 1'b0;
        split_row[i] = 1'b0;
      end
      for (int i = 0; i < vb_count_x && i < 3; i++)
        if (vb_x[i] / scale <= MAX_SPAN)
          split_column[vb_x[i] / scale] = 1'b1;
      for (int i = 0; i < vb_count_y && i < 3; i++)
        if (vb_y[i] / scale <= MAX_SPAN)
          split_row[vb_y[i] / scale] = 1'b1;

      result = source;
      for (int x = 0; x < plane_width; x++)
        rows[0][x] = source[x];
      for (int y = 0; y < plane_height; y++) begin

        // load the row below
        if (y + 1 < plane_height)
          for (int x = 0; x < plane_width; x++)
            rows[(y + 1) % 3][x] = source[(y + 1) * plane_width + x];

        cy = y / size;
        for (int cx = 0; cx < ctus_x; cx++) begin
          header = header1[cy * ctus_x + cx];
          params = (comp == 0) ? header.luma : (comp == 1) ? header.cb : header.cr;
          if (params.sao_type != SAO_BAND && params.sao_type != SAO_EDGE)
            continue;
          x_end = minimum((cx + 1) * size, plane_width);

          // neighbour a at (x + dx_a, y + dy_a), b on the opposite side
          case (params.position[1:0])
            2'd0: begin dx_a = -1; dy_a = 0; end
            2'd1: begin dx_a = 0; dy_a = -1; end
            2'd2: begin dx_a = -1; dy_a = -1; end
            default: begin dx_a = 1; dy_a = -1; end
          endcase

          for (int x = cx * size; x < x_end; x++) begin
            sample = rows[y % 3][x];
            value = sample;
            if (params.sao_type == SAO_BAND) begin
              value = sao_band(sample, params);
            end else begin
              ax = x + dx_a;
              ay = y + dy_a;
              bx = x - dx_a;
              by = y - dy_a;

              // picture edges and virtual boundaries
              usable = ax >= 0 && ay >= 0 && bx >= 0 && by >= 0
                  && ax < plane_width && bx < plane_width && ay < plane_height && by < plane_height;
              if (usable && dx_a != 0)
                usable = !split_column[x] && !split_column[x + 1];
              if (usable && dy_a != 0)
                usable = !split_row[y] && !split_row[y + 1];

              // CTU boundaries
              if (usable && (ax / size != cx || ay / size != cy))
                usable = sao_across(cy * ctus_x + cx, (ay / size) * ctus_x + ax / size, ax / size - cx, ay / size - cy);
              if (usable && (bx / size != cx || by / size != cy))
                usable = sao_across(cy * ctus_x + cx, (by / size) * ctus_x + bx / size, bx / size - cx, by / size - cy);

              if (usable)
                value = sao_edge(sample, rows[ay % 3][ax], rows[by % 3][bx], params);
            end
            if (value != sample)
              result[y * plane_width + x] = value;
          end
        end
      end
    endfunction

    function void run_sao();
      plane_width = width;
      plane_height = height;
      source = y_dbk;
      sao_plane(0);
      y_out = result;

      plane_width = width / 2;
      plane_height = height / 2;
      source = cb_dbk;
      sao_plane(1);
      cb_out = result;
      source = cr_dbk;
      sao_plane(2);
      cr_out = result;

      source.delete();
      result.delete();
    endfunction

    function void run();
      run_deblock();
      run_sao();
    endfunction

  endclass

endpackage
