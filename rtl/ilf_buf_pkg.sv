// Working-buffer map and unit geometry
package ilf_buf_pkg;

  // memories behind the buffer's ports
  localparam int MEM_A = 0;
  localparam int MEM_B = 1;
  localparam int MEM_LA = 2;
  localparam int MEM_CA = 3;

  // passes of the pass engine
  localparam logic [1:0] PASS_LUMA_VERTICAL = 2'd0;
  localparam logic [1:0] PASS_LUMA_HORIZONTAL = 2'd1;
  localparam logic [1:0] PASS_CHROMA_VERTICAL = 2'd2;
  localparam logic [1:0] PASS_CHROMA_HORIZONTAL = 2'd3;

  // store areas of each group
  localparam int WORK_WORDS = 96;
  localparam int WORK_CHROMA = 64;
  localparam int EDGE_BASE = 192;
  localparam int EDGE_WORDS = 8;
  localparam int ROW_BASE = 216;
  localparam int ROW_WORDS = 17;

  // margin slots in the spare words of the above-row sets
  localparam int SLOT_BASE = 241;
  localparam int SLOT_WORDS = 5;

  // packed-word positions inside a slot: right chroma margin, SAO columns, edge records
  localparam int SLOT_LUMA_SAO = 8;
  localparam int SLOT_CHROMA_SAO = 13;
  localparam int SLOT_RECORDS = 18;

  // place of a tile or packed word in the working buffer
  typedef struct packed {
    logic       group;
    logic [7:0] addr;
  } tile_place_t;

  // request on one group's port
  typedef struct packed {
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [383:0] wdata;
  } port_t;

  // request on one above-row set
  typedef struct packed {
    logic          ce;
    logic          we;
    logic [7:0]    addr;
    logic [1279:0] wdata;
  } row_port_t;

  // unit in one stage of the pipeline
  typedef struct packed {
    logic [5:0]  ctu_x;
    logic [5:0]  ctu_y;
    logic        ux;
    logic        uy;
    logic [12:0] x;
    logic [12:0] y;
    logic [3:0]  luma_cols;
    logic [4:0]  luma_rows;
    logic [2:0]  chroma_cols;
    logic [3:0]  chroma_rows;
    logic        ws;
    logic        left;
    logic        right;
    logic        top;
    logic        below;
    logic        ctu_below;
    logic        kept;
    logic [1:0]  edge_own;
    logic [1:0]  edge_left;
    logic [1:0]  edge_deferred;
    logic [1:0]  slot_own;
    logic [1:0]  slot_left;
    logic        row_store;
    logic        ctu_end;
    logic        picture_end;
    logic        picture_first;
  } unit_t;

  // cell handed from the pass engine's write-back to the packing stage and the gather registers
  typedef struct packed {
    logic [1:0]        pass;
    logic              plane;
    logic signed [4:0] line;
    logic signed [5:0] index;
    logic              last;
    logic              deferred;
  } cell_tag_t;

  // workspace s, luma tile (tx, ty), tx 0..7, ty 0..15
  function automatic tile_place_t work_luma(input logic s, input int tx, input int ty);
    tile_place_t place;
    place.group = 1'((tx + ty) & 1);
    place.addr = 8'(WORK_WORDS * s + ((8 * ty + tx) >> 1));
    return place;
  endfunction

  // workspace s, chroma tile of plane (0 Cb, 1 Cr), tx 0..3, ty 0..7
  function automatic tile_place_t work_chroma(input logic s, input logic plane, input int tx, input int ty);
    tile_place_t place;
    place.group = 1'((tx + ty) & 1);
    place.addr = 8'(WORK_WORDS * s + WORK_CHROMA + ((32 * plane + 4 * ty + tx) >> 1));
    return place;
  endfunction

  // edge store e, tile of tile column 7, ty 0..15
  function automatic tile_place_t edge_tile(input logic [1:0] e, input int ty);
    tile_place_t place;
    place.group = 1'((ty + 1) & 1);
    place.addr = 8'(EDGE_BASE + EDGE_WORDS * e + (ty >> 1));
    return place;
  endfunction

  // row store t, luma tile of rows 56..63, tx -1..7, ty 14 or 15
  function automatic tile_place_t row_luma(input logic t, input int tx, input int ty);
    tile_place_t place;
    place.group = 1'((tx + ty) & 1);
    place.addr = 8'(ROW_BASE + ROW_WORDS * t + tx + 1);
    return place;
  endfunction

  // row store t, chroma tile of rows 28..31, plane 0 Cb or 1 Cr, tx 0..3
  function automatic tile_place_t row_chroma(input logic t, input logic plane, input int tx);
    tile_place_t place;
    place.group = 1'((tx + 1) & 1);
    place.addr = 8'(ROW_BASE + ROW_WORDS * t + 9 + 2 * plane + (tx >> 1));
    return place;
  endfunction

  // row store t, packed columns -4..-1 of chroma rows 28..31, Cb in rows 0..3, Cr in rows 4..7
  function automatic tile_place_t row_deferred(input logic t);
    tile_place_t place;
    place.group = 1'b0;
    place.addr = 8'(ROW_BASE + ROW_WORDS * t + 13);
    return place;
  endfunction

  // row store t, packed row word r: luma row 55 from column -10 in 0..2, Cb then Cr row 27 from column -6 in 3..5
  function automatic tile_place_t row_packed(input logic t, input int r);
    tile_place_t place;
    place.group = 1'(r & 1);
    place.addr = 8'(ROW_BASE + ROW_WORDS * t + 14 + (r >> 1) - (r & 1));
    return place;
  endfunction

  // address of word w of margin slot m; slots 0 and 1 lie in luma_above, 2 and 3 in chroma_above
  function automatic logic [7:0] slot_addr(input logic [1:0] m, input int w);
    return 8'(SLOT_BASE + SLOT_WORDS * m[0] + w);
  endfunction

  // slot position of the right chroma margin of plane (0 Cb, 1 Cr), chroma row r 0..31
  function automatic int slot_margin_position(input logic plane, input int r);
    return 4 * (r / 16) + 2 * plane + (r % 16) / 8;
  endfunction

  // slot position of the SAO columns, luma row r -16..63 or chroma row r -8..31
  function automatic int slot_sao_position(input logic chroma, input int r);
    return chroma ? SLOT_CHROMA_SAO + (r + 8) / 8 : SLOT_LUMA_SAO + (r + 16) / 16;
  endfunction

endpackage
