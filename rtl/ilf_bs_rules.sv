// Boundary strength rules and filter lengths
module ilf_bs_rules (
  input  ilf_bs_pkg::edge_t           edge_flags,
  output ilf_pkg::segment_t           luma,
  output ilf_bs_pkg::chroma_segment_t chroma
);

  import ilf_pkg::*;
  import ilf_bs_pkg::*;

  block_t p;
  block_t q;
  logic intra;
  logic ciip;
  logic lists_differ;
  logic one_list;
  logic two_lists;
  logic [1:0] list_pair;
  logic pairs_same;
  logic straight_far;
  logic crossed_far;
  logic motion;
  logic [1:0] luma_bs;
  logic [2:0] transform_len_p;
  logic [2:0] transform_len_q;
  logic [2:0] subblock_len;
  logic [2:0] len_p;
  logic [2:0] len_q;
  logic chroma_intra;
  logic [1:0] bs_cb;
  logic [1:0] bs_cr;
  logic chroma_large;

  assign p = edge_flags.p;
  assign q = edge_flags.q;

  // motion rule of two inter blocks
  assign lists_differ = ((p.pred_l0 && p.pred_l1) != (q.pred_l0 && q.pred_l1)) || ((p.pred_l0 || p.pred_l1) != (q.pred_l0 || q.pred_l1));
  assign one_list = p.pred_l0 != p.pred_l1;
  assign two_lists = p.pred_l0 && p.pred_l1;
  assign list_pair = {!p.pred_l0, !q.pred_l0};
  assign pairs_same = (edge_flags.ref_same[0] && edge_flags.ref_same[3]) || (edge_flags.ref_same[1] && edge_flags.ref_same[2]);
  assign straight_far = edge_flags.mv_far[0] || edge_flags.mv_far[3];
  assign crossed_far = edge_flags.mv_far[1] || edge_flags.mv_far[2];

  always_comb begin
    motion = 1'b0;
    if (lists_differ) begin
      motion = 1'b1;
    end else if (one_list) begin
      motion = !edge_flags.ref_same[{1'b0, list_pair}] || edge_flags.mv_far[list_pair];
    end else if (two_lists) begin
      if (!pairs_same) begin
        motion = 1'b1;
      end else if (!edge_flags.ref_same[4]) begin
        motion = edge_flags.ref_same[0] ? straight_far : crossed_far;
      end else begin
        motion = straight_far && crossed_far;
      end
    end
  end

  // luma boundary strength
  assign intra = p.intra || q.intra;
  assign ciip = p.ciip || q.ciip;

  always_comb begin
    if (!edge_flags.luma_edge) begin
      luma_bs = 2'd0;
    end else if (intra) begin
      luma_bs = 2'd2;
    end else if (edge_flags.transform && ciip) begin
      luma_bs = 2'd2;
    end else if (edge_flags.transform && (p.cbf_y || q.cbf_y)) begin
      luma_bs = 2'd1;
    end else if (p.ibc != q.ibc) begin
      luma_bs = 2'd1;
    end else if (p.ibc) begin
      luma_bs = {1'b0, edge_flags.mv_far[0]};
    end else begin
      luma_bs = {1'b0, motion};
    end
  end

  // luma lengths on a transform edge
  always_comb begin
    if (p.tb_short || q.tb_short) begin
      transform_len_p = 3'd1;
      transform_len_q = 3'd1;
    end else begin
      transform_len_p = p.tb_long ? (p.sb_cu ? 3'd5 : 3'd7) : 3'd3;
      transform_len_q = q.tb_long ? (q.sb_cu ? 3'd5 : 3'd7) : 3'd3;
    end
  end

  // luma lengths after subblock and CTU limits
  always_comb begin
    if (edge_flags.sb_tb4) begin
      subblock_len = 3'd1;
    end else if (edge_flags.sb_near) begin
      subblock_len = 3'd2;
    end else begin
      subblock_len = 3'd3;
    end
  end

  always_comb begin
    len_p = transform_len_p;
    len_q = transform_len_q;
    if (edge_flags.subblock && !edge_flags.transform) begin
      len_p = subblock_len;
      len_q = subblock_len;
    end
    if (edge_flags.ctu_boundary && (len_p > 3'd3)) begin
      len_p = 3'd3;
    end
  end

  // luma slot, all zero without filtering
  always_comb begin
    luma = '0;
    if (luma_bs != 2'd0) begin
      luma.bs = luma_bs;
      luma.len_p = len_p;
      luma.len_q = len_q;
      luma.qp = edge_flags.qp_y;
    end
  end

  // chroma boundary strength per plane
  // Small chroma blocks are filtered only at strength 2, so strength 1 drops there.
  assign chroma_intra = intra || ciip;
  assign chroma_large = p.ctb_large && q.ctb_large;
  assign bs_cb = !edge_flags.chroma_edge ? 2'd0 : chroma_intra ? 2'd2 : {1'b0, (p.cbf_cb || q.cbf_cb) && chroma_large};
  assign bs_cr = !edge_flags.chroma_edge ? 2'd0 : chroma_intra ? 2'd2 : {1'b0, (p.cbf_cr || q.cbf_cr) && chroma_large};

  // chroma lengths and QPs
  assign chroma.bs_cb = bs_cb;
  assign chroma.bs_cr = bs_cr;
  assign chroma.large_blocks = chroma_large;
  assign chroma.qp_cb = edge_flags.qp_cb;
  assign chroma.qp_cr = edge_flags.qp_cr;

endmodule
