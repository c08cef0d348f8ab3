// Edge comparisons for boundary strength
module ilf_bs_compare #(
  parameter bit VERTICAL = 1'b1
) (
  input  ilf_bs_pkg::neighbour_t p,
  input  ilf_bs_pkg::neighbour_t q,
  input  ilf_bs_pkg::side_t      q_side,
  input  logic                   present,
  input  logic                   chroma_position,
  input  logic                   ctu_boundary,
  output ilf_bs_pkg::edge_t      result
);

  import ilf_bs_pkg::*;

  // Test whether x + y is zero modulo 2^16 without a carry chain. Bit i of the sum is zero exactly
  // when x[i] ^ y[i] equals its carry in, and that carry is then x[i-1] | y[i-1].
  function automatic logic sum_is_zero(input logic [15:0] x, input logic [15:0] y);
    logic [15:0] carry;
    carry = {x[14:0] | y[14:0], 1'b0};
    return ((x ^ y) ^ carry) == 16'h0000;
  endfunction

  // Test whether two vector components differ by 8 or more, half a luma sample. The difference is
  // under 8 only where the values divided by 8 are equal, or one apart with the remainders ordered
  // the other way, so no subtraction is needed.
  function automatic logic far_apart(input logic [17:0] a, input logic [17:0] b);
    logic [15:0] a_high;
    logic [15:0] b_high;
    logic same;
    logic a_above;
    logic b_above;
    a_high = {a[17], a[17:3]};
    b_high = {b[17], b[17:3]};
    same = a_high == b_high;
    a_above = sum_is_zero(a_high, ~b_high) && (a[2:0] < b[2:0]);
    b_above = sum_is_zero(b_high, ~a_high) && (b[2:0] < a[2:0]);
    return !(same || a_above || b_above);
  endfunction

  // Take the sizes across the edge
  function automatic block_t block_of(input neighbour_t n);
    block_t b;
    b.intra = n.intra;
    b.ibc = n.ibc;
    b.ciip = n.ciip;
    b.cbf_y = n.cbf_y;
    b.cbf_cb = n.cbf_cb;
    b.cbf_cr = n.cbf_cr;
    b.pred_l0 = n.pred_l0;
    b.pred_l1 = n.pred_l1;
    b.tb_short = VERTICAL ? n.tb_w_short : n.tb_h_short;
    b.tb_long = VERTICAL ? n.tb_w_long : n.tb_h_long;
    b.ctb_large = VERTICAL ? n.ctb_w_large : n.ctb_h_large;
    b.sb_cu = n.sb_cu;
    return b;
  endfunction

  logic [6:0] qp_y_sum;
  logic [7:0] qp_cb_sum;
  logic [7:0] qp_cr_sum;

  // presence of the segments
  assign result.luma_edge = (q_side.tb_edge || q_side.sb_edge) && !q_side.no_filter && present;
  assign result.chroma_edge = q_side.ctb_edge && !q_side.no_filter && present && chroma_position;
  assign result.transform = q_side.tb_edge;
  assign result.subblock = q_side.sb_edge;
  assign result.sb_near = q_side.sb_near;
  assign result.sb_tb4 = q_side.sb_tb4;
  assign result.ctu_boundary = ctu_boundary;

  // vector pairs, P list then Q list
  assign result.mv_far[0] = far_apart(p.mv_l0_x, q.mv_l0_x) || far_apart(p.mv_l0_y, q.mv_l0_y);
  assign result.mv_far[1] = far_apart(p.mv_l0_x, q.mv_l1_x) || far_apart(p.mv_l0_y, q.mv_l1_y);
  assign result.mv_far[2] = far_apart(p.mv_l1_x, q.mv_l0_x) || far_apart(p.mv_l1_y, q.mv_l0_y);
  assign result.mv_far[3] = far_apart(p.mv_l1_x, q.mv_l1_x) || far_apart(p.mv_l1_y, q.mv_l1_y);

  // reference pairs
  assign result.ref_same[0] = p.ref_l0 == q.ref_l0;
  assign result.ref_same[1] = p.ref_l0 == q.ref_l1;
  assign result.ref_same[2] = p.ref_l1 == q.ref_l0;
  assign result.ref_same[3] = p.ref_l1 == q.ref_l1;
  assign result.ref_same[4] = p.ref_l0 == p.ref_l1;

  assign result.p = block_of(p);
  assign result.q = block_of(q);

  // average the luma QPs and the mapped chroma QPs
  assign qp_y_sum = {1'b0, p.qp_y} + {1'b0, q.qp_y} + 7'd1;
  assign qp_cb_sum = {p.qp_cb[6], p.qp_cb} + {q.qp_cb[6], q.qp_cb} + 8'd1;
  assign qp_cr_sum = {p.qp_cr[6], p.qp_cr} + {q.qp_cr[6], q.qp_cr} + 8'd1;
  assign result.qp_y = qp_y_sum[6:1];
  assign result.qp_cb = qp_cb_sum[7:1];
  assign result.qp_cr = qp_cr_sum[7:1];

endmodule
