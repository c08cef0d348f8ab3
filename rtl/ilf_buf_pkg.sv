// Working-buffer map and unit geometry
package ilf_buf_pkg;

  // place of a tile in the working buffer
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

  // unit in processing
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
    logic [5:0]  chroma_halves;
    logic        left;
    logic        top;
    logic        right_edge;
    logic        bottom_edge;
    logic        last_ctu_row;
  } unit_t;

  // workspace, column store and row store bases
  localparam int WORK_CHROMA_BASE = 95;
  localparam int COLUMN_BASE = 145;
  localparam int COLUMN_WORDS = 29;
  localparam int COLUMN_CHROMA = 19;
  localparam int ROW_BASE = 203;
  localparam int ROW_WORDS = 25;
  localparam int ROW_CHROMA = 15;

  // Pair consecutive indices on one word: neighbours in a row, or across a
  // row end of odd length, always lie in different groups.
  function automatic tile_place_t place(input int base, input int index, input int tx, input int ty);
    tile_place_t place_of_tile;
    place_of_tile.group = 1'((tx + ty) & 1);
    place_of_tile.addr = 8'(base + (index >> 1));
    return place_of_tile;
  endfunction

  // workspace luma, tx -2..7, ty -3..15
  function automatic tile_place_t work_luma(input int tx, input int ty);
    return place(0, (ty + 3) * 10 + tx + 2, tx, ty);
  endfunction

  // workspace chroma, plane 0 Cb or 1 Cr, tx -1..3, ty -2..7
  function automatic tile_place_t work_chroma(input int plane, input int tx, input int ty);
    return place(WORK_CHROMA_BASE, (plane * 10 + ty + 2) * 5 + tx + 1, tx, ty);
  endfunction

  // column store of unit row uy, luma tx 6..7, ty -3..15
  function automatic tile_place_t column_luma(input int uy, input int tx, input int ty);
    return place(COLUMN_BASE + uy * COLUMN_WORDS, (ty + 3) * 2 + tx - 6, tx, ty);
  endfunction

  // column store chroma, tx 3, ty -2..7
  function automatic tile_place_t column_chroma(input int uy, input int plane, input int ty);
    return place(COLUMN_BASE + uy * COLUMN_WORDS + COLUMN_CHROMA, plane * 10 + ty + 2, 3, ty);
  endfunction

  // row store of unit column ux, luma tx -2..7, ty 13..15
  function automatic tile_place_t row_luma(input int ux, input int tx, input int ty);
    return place(ROW_BASE + ux * ROW_WORDS, (ty - 13) * 10 + tx + 2, tx, ty);
  endfunction

  // row store chroma, tx -1..3, ty 6..7
  function automatic tile_place_t row_chroma(input int ux, input int plane, input int tx, input int ty);
    return place(ROW_BASE + ux * ROW_WORDS + ROW_CHROMA, (plane * 2 + ty - 6) * 5 + tx + 1, tx, ty);
  endfunction

  // Turn a one-tile access into the request of one group
  function automatic port_t single_access(input logic valid, input logic write, input tile_place_t place_of_tile,
                                          input logic [383:0] data, input logic group);
    port_t request;
    request = '0;
    if (valid && place_of_tile.group == group) begin
      request.ce = 1'b1;
      request.we = write;
      request.addr = place_of_tile.addr;
      request.wdata = data;
    end
    return request;
  endfunction

endpackage
