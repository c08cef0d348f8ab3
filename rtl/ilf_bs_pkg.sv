// Boundary strength types
package ilf_bs_pkg;

  // fields of a 4x4 record that the P side of an edge needs
  typedef struct packed {
    logic [17:0] mv_l1_y;
    logic [17:0] mv_l1_x;
    logic [17:0] mv_l0_y;
    logic [17:0] mv_l0_x;
    logic [3:0] ref_l1;
    logic [3:0] ref_l0;
    logic pred_l1;
    logic pred_l0;
    logic sb_cu;
    logic ctb_h_large;
    logic ctb_w_large;
    logic tb_h_long;
    logic tb_h_short;
    logic tb_w_long;
    logic tb_w_short;
    logic cbf_cr;
    logic cbf_cb;
    logic cbf_y;
    logic ciip;
    logic ibc;
    logic intra;
    logic signed [6:0] qp_cr;
    logic signed [6:0] qp_cb;
    logic [5:0] qp_y;
  } neighbour_t;

  localparam int NEIGHBOUR_BITS = $bits(neighbour_t);

  // edge flags of one side of a Q block
  typedef struct packed {
    logic no_filter;
    logic ctb_edge;
    logic sb_tb4;
    logic sb_near;
    logic sb_edge;
    logic tb_edge;
  } side_t;

  // block properties that one edge direction needs
  typedef struct packed {
    logic intra;
    logic ibc;
    logic ciip;
    logic cbf_y;
    logic cbf_cb;
    logic cbf_cr;
    logic pred_l0;
    logic pred_l1;
    logic tb_short;
    logic tb_long;
    logic ctb_large;
    logic sb_cu;
  } block_t;

  // comparison results of one edge, registered between the two rule stages
  typedef struct packed {
    logic luma_edge;
    logic chroma_edge;
    logic transform;
    logic subblock;
    logic sb_near;
    logic sb_tb4;
    logic ctu_boundary;
    logic [3:0] mv_far;
    logic [4:0] ref_same;
    block_t p;
    block_t q;
    logic [5:0] qp_y;
    logic signed [6:0] qp_cr;
    logic signed [6:0] qp_cb;
  } edge_t;

  // chroma attributes of two chroma lines for both planes
  typedef struct packed {
    logic signed [6:0] qp_cr;
    logic signed [6:0] qp_cb;
    logic large_blocks;
    logic [1:0] bs_cr;
    logic [1:0] bs_cb;
  } chroma_segment_t;

  // chroma attributes of one chroma tile: the halves of V0, H0 and H1
  typedef struct packed {
    logic boundary;
    chroma_segment_t h1_second;
    chroma_segment_t h1_first;
    chroma_segment_t h0_second;
    chroma_segment_t h0_first;
    chroma_segment_t v_second;
    chroma_segment_t v_first;
  } chroma_tile_t;

  localparam int CHROMA_TILE_BITS = $bits(chroma_tile_t);

endpackage
