// Keelson-ILF shared types and sizes
package ilf_pkg;

  localparam int SAMPLE_BITS = 10;
  localparam int BEAT_SAMPLES = 8;

  // filter pipeline depths
  localparam int LUMA_FILTER_LATENCY = 3;
  localparam int CHROMA_FILTER_LATENCY = 3;
  localparam int SAO_LATENCY = 2;

  // working-buffer word: one 8x4 tile and its edge attributes
  localparam int TILE_BITS = 320;
  localparam int ATTR_BITS = 64;
  localparam int WORD_BITS = TILE_BITS + ATTR_BITS;

  // 4x4 record of the coding stream
  typedef struct packed {
    logic [2:0] reserved;
    logic sb_tb4_top;
    logic sb_tb4_left;
    logic signed [17:0] mv_l1_y;
    logic signed [17:0] mv_l1_x;
    logic signed [17:0] mv_l0_y;
    logic signed [17:0] mv_l0_x;
    logic [3:0] ref_l1;
    logic [3:0] ref_l0;
    logic pred_l1;
    logic pred_l0;
    logic no_filter_top;
    logic no_filter_left;
    logic [2:0] ctb_h_log2;
    logic [2:0] ctb_w_log2;
    logic ctb_edge_top;
    logic ctb_edge_left;
    logic [2:0] tb_h_log2;
    logic [2:0] tb_w_log2;
    logic sb_near_top;
    logic sb_near_left;
    logic sb_cu;
    logic sb_edge_top;
    logic sb_edge_left;
    logic tb_edge_top;
    logic tb_edge_left;
    logic cbf_cr;
    logic cbf_cb;
    logic cbf_y;
    logic ciip;
    logic [1:0] pred_mode;
    logic [5:0] qp_c;
    logic [5:0] qp_y;
  } record_t;

  localparam logic [1:0] MODE_INTER = 2'd0;
  localparam logic [1:0] MODE_INTRA = 2'd1;
  localparam logic [1:0] MODE_IBC = 2'd2;

  // first header beat
  typedef struct packed {
    logic [74:0] reserved;
    logic sao_across_above_right;
    logic sao_across_above;
    logic sao_across_above_left;
    logic sao_across_left;
    logic signed [4:0] cr_tc_offset_div2;
    logic signed [4:0] cr_beta_offset_div2;
    logic signed [4:0] cb_tc_offset_div2;
    logic signed [4:0] cb_beta_offset_div2;
    logic signed [4:0] luma_tc_offset_div2;
    logic signed [4:0] luma_beta_offset_div2;
    logic deblock_disable;
    logic end_of_picture;
    logic end_of_row;
    logic [7:0] ctu_y;
    logic [7:0] ctu_x;
  } header0_t;

  // SAO parameters of one component
  typedef struct packed {
    logic signed [5:0] offset3;
    logic signed [5:0] offset2;
    logic signed [5:0] offset1;
    logic signed [5:0] offset0;
    logic [4:0] position;
    logic [1:0] sao_type;
  } sao_params_t;

  localparam logic [1:0] SAO_BAND = 2'd1;
  localparam logic [1:0] SAO_EDGE = 2'd2;

  // second header beat
  typedef struct packed {
    logic [34:0] reserved;
    sao_params_t cr;
    sao_params_t cb;
    sao_params_t luma;
  } header1_t;

  // edge segment attributes, four to a tile word
  typedef struct packed {
    logic [1:0] spare;
    logic [5:0] qp;
    logic [2:0] len_q;
    logic [2:0] len_p;
    logic [1:0] bs;
  } segment_t;

  // chroma attributes of two chroma lines, zero when not filtered
  typedef struct packed {
    logic signed [6:0] qp;
    logic large_blocks;
    logic [1:0] bs;
  } chroma_half_t;

  // chroma attributes of a four-sample segment, with the P length 1 on a horizontal CTU boundary
  typedef struct packed {
    logic boundary;
    chroma_half_t second;
    chroma_half_t first;
  } chroma_attr_t;

  localparam int CHROMA_ATTR_BITS = $bits(chroma_attr_t);

  // chroma segment pairs in a chroma tile's attribute field
  localparam int CHROMA_V = 0;
  localparam int CHROMA_H0 = 20;
  localparam int CHROMA_H1 = 40;
  localparam int CHROMA_BOUNDARY = 60;

  // segment slots in a tile's attribute field
  localparam int SEG_V0 = 0;
  localparam int SEG_V1 = 1;
  localparam int SEG_H0 = 2;
  localparam int SEG_H1 = 3;

endpackage
