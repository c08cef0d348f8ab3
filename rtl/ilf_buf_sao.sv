// SAO reading and output queue
module ilf_buf_sao
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  unit_t          start_unit,
  input  logic [255:0]   sao_header,
  input  logic [255:0]   sao_left_header,
  input  logic [96:0]    sao_above_params,
  input  logic [96:0]    sao_above_left_params,
  output logic           busy,

  input  logic [12:0]    pic_width,
  input  logic [12:0]    pic_height,
  input  logic [1:0]     vb_count_x,
  input  logic [1:0]     vb_count_y,
  input  logic [38:0]    vb_x,
  input  logic [38:0]    vb_y,

  output logic           read_valid,
  output logic [1:0]     read_mem,
  output logic [7:0]     read_addr,
  input  logic           read_grant,
  input  logic [383:0]   read_data_a,
  input  logic [383:0]   read_data_b,
  input  logic [1279:0]  read_data_la,
  input  logic [1279:0]  read_data_ca,

  output logic           release_active,
  output logic           release_ws,
  output logic [1:0]     release_plane,
  output logic [4:0]     release_rows,
  output logic           output_starving,
  output logic [1:0]     above_read,

  output logic           flt_valid,
  input  logic           flt_ready,
  output logic [79:0]    flt_data,
  output logic           ctu_done,
  output logic           picture_done,
  output logic           first_ctu_done
);

  localparam int WIDTH = 74;
  localparam int DEPTH = 8;

  // Sources of a placed block
  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_TILE = 4'd1;
  localparam logic [3:0] KIND_LUMA_ROWS = 4'd2;
  localparam logic [3:0] KIND_SEGMENT = 4'd3;
  localparam logic [3:0] KIND_CHUNK = 4'd4;
  localparam logic [3:0] KIND_ROW = 4'd5;
  localparam logic [3:0] KIND_DEFERRED = 4'd6;
  localparam logic [3:0] KIND_COLUMNS = 4'd7;
  localparam logic [3:0] KIND_MARGIN = 4'd8;
  localparam logic [3:0] KIND_LOAD_COLUMNS = 4'd9;
  localparam logic [3:0] KIND_LOAD_MARGIN = 4'd10;

  // States of the next tile row
  localparam logic [1:0] NEXT_FREE = 2'd0;
  localparam logic [1:0] NEXT_FILLING = 2'd1;
  localparam logic [1:0] NEXT_PLACING = 2'd2;
  localparam logic [1:0] NEXT_COMPLETE = 2'd3;

  // One read or register step of a tile row, with the blocks it places
  typedef struct packed {
    logic              read;
    logic [1:0]        mem;
    logic [7:0]        addr;
    logic [3:0]        kind;
    logic [2:0]        pieces;
    logic [1:0]        first;
    logic signed [7:0] column;
    logic [3:0]        index;
  } item_t;

  // Item with its place in the walk
  typedef struct packed {
    item_t             item;
    logic [1:0]        plane;
    logic signed [5:0] group;
    logic              group_first;
    logic              group_last;
    logic              region_first;
    logic              unit_last;
    logic              plane_released;
  } step_t;

  // Output region of one plane, relative to the unit
  typedef struct packed {
    logic signed [7:0] x0;
    logic signed [7:0] x1;
    logic signed [7:0] y0;
    logic signed [7:0] y1;
    logic              below;
    logic [3:0]        beats;
    logic [12:0]       plane_x;
    logic [12:0]       plane_y;
    logic [12:0]       ctu_x0;
    logic [12:0]       ctu_y0;
  } region_t;

  function automatic item_t word_item(input logic [3:0] kind, input logic [1:0] mem, input int addr,
                                      input int pieces, input int first, input int column);
    item_t item;
    item = '0;
    item.read = 1'b1;
    item.mem = mem;
    item.addr = 8'(addr);
    item.kind = kind;
    item.pieces = 3'(pieces);
    item.first = 2'(first);
    item.column = 8'(column);
    return item;
  endfunction

  function automatic item_t tile_item(input tile_place_t place, input int column);
    return word_item(KIND_TILE, {1'b0, place.group}, int'(place.addr), 1, 0, column);
  endfunction

  function automatic item_t register_item(input logic [3:0] kind, input int index, input int column);
    item_t item;
    item = '0;
    item.kind = kind;
    item.pieces = 3'd1;
    item.index = 4'(index);
    item.column = 8'(column);
    return item;
  endfunction

  logic              stage_clk;
  logic              active;
  unit_t             unit;

  // walk of the items
  logic              walking;
  logic [1:0]        walk_plane;
  logic signed [5:0] walk_group;
  logic [3:0]        walk_step;
  item_t             walk_item;
  int                walk_count;
  logic              walk_luma;
  logic              walk_chroma_plane;
  logic signed [5:0] walk_first;
  logic signed [5:0] walk_last;
  logic signed [5:0] walk_workspace_last;
  int                walk_tiles_last;
  logic              walk_settled;
  logic [2:0]        luma_tiles_last;
  logic [1:0]        chroma_tiles_last;
  logic [1:0]        luma_reach;
  logic [3:0]        chroma_reach;
  logic              walk_end_of_group;
  step_t             walk_next;
  logic              walk_take;

  // item waiting for its read
  logic              pending_valid;
  step_t             pending;
  logic              issue_ready;
  logic              issue;
  logic [1:0]        issue_wait;
  logic              group_granted;

  // capture and placement
  logic              capture_valid;
  item_t             capture_item;
  logic              capture_end;
  logic [1279:0]     capture;
  logic [1279:0]     columns;
  logic [639:0]      margin;
  logic              capture_load;
  logic              columns_load;
  logic              margin_load;
  logic              capture_clk;
  logic              columns_clk;
  logic              margin_clk;
  logic              line_clk;
  logic              window_clk;
  logic              place_valid;
  item_t             place_item;
  logic [1:0]        place_piece;
  logic [1:0]        place_index;
  logic [9:0]        block [4][8];
  logic [3:0]        line_mask;
  logic [7:0]        column_mask;
  logic signed [8:0] place_position;
  logic [2:0]        place_shift;
  logic signed [5:0] place_slot;
  logic [9:0]        spread [4][16];
  logic [15:0]       spread_valid;
  logic              place_luma;
  logic              place_end;
  logic signed [8:0] place_reach;
  logic signed [8:0] next_reach;

  // lines
  logic [1:0]        next_state;
  logic [1:0]        next_plane;
  logic signed [5:0] next_group;
  logic              next_first;
  logic [9:0]        next_line [4][WIDTH];
  logic [9:0]        current_line [4][WIDTH];
  logic [9:0]        above_line [WIDTH];

  // output walk
  logic              out_valid;
  logic [2:0]        out_lines;
  logic signed [7:0] out_row;
  logic [3:0]        out_beat;
  logic [1:0]        out_plane;
  region_t           out_region;
  region_t           next_region;
  logic [123:0]      out_params;
  logic [15:0]       out_across;
  logic [2:0]        out_marks;
  logic              out_take;
  logic              out_last_row;
  logic              out_below_ready;
  logic              out_room;
  logic              out_issue;
  logic              out_advance;
  logic              out_wait;
  logic              next_drop;

  // SAO input and output
  logic              sao_valid;
  logic [1:0]        sao_comp;
  logic [12:0]       sao_x;
  logic [12:0]       sao_y;
  logic [299:0]      sao_window;
  logic [7:0]        sao_mask;
  logic [12:0]       sao_ctu_x0;
  logic [12:0]       sao_ctu_y0;
  logic [123:0]      sao_params;
  logic [15:0]       sao_across;
  logic [2:0]        sao_mark;
  logic              result_valid;
  logic [79:0]       result_data;
  logic [2:0]        result_mark;

  // output queue
  logic [82:0]       queue [DEPTH];
  logic [3:0]        count;
  logic [3:0]        in_flight;
  logic              push;
  logic              pop;
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [82:0]       head;

  assign active = start | walking | pending_valid | capture_valid | place_valid | (next_state != NEXT_FREE)
                | out_valid | sao_valid | (in_flight != 4'd0) | (count != 4'd0)
                | ctu_done | picture_done | first_ctu_done;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (active),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Bound the output region of a plane
  function automatic region_t region_of(input unit_t of, input logic [1:0] plane, input logic [12:0] picture_width);
    region_t region;
    logic chroma;
    logic [12:0] width;
    chroma = plane != 2'd0;
    width = chroma ? 13'(picture_width[12:1] - of.x[12:1]) : 13'(picture_width - of.x);
    region.x0 = !of.left ? 8'sd0 : chroma ? -8'sd5 : -8'sd9;
    region.x1 = of.right ? (chroma ? 8'sd27 : 8'sd55) : 8'(width);
    region.y0 = of.top ? 8'sd0 : chroma ? (of.uy ? -8'sd4 : -8'sd2) : (of.uy ? -8'sd8 : -8'sd4);
    region.below = of.below | of.ctu_below;
    if (region.below) begin
      region.y1 = chroma ? (of.uy ? 8'sd30 : 8'sd28) : (of.uy ? 8'sd60 : 8'sd56);
    end else begin
      region.y1 = chroma ? 8'({of.chroma_rows, 2'b00}) : 8'({of.luma_rows, 2'b00});
    end
    region.beats = 4'((region.x1 - region.x0 + 8'sd7) >>> 3);
    region.plane_x = chroma ? {1'b0, of.x[12:1]} : of.x;
    region.plane_y = chroma ? {1'b0, of.y[12:1]} : of.y;
    region.ctu_x0 = chroma ? {1'b0, of.ctu_x, 6'd0} : {of.ctu_x, 7'd0};
    region.ctu_y0 = chroma ? {1'b0, of.ctu_y, 6'd0} : {of.ctu_y, 7'd0};
    return region;
  endfunction

  // First tile row of a plane: the one that holds the row above the region
  function automatic logic signed [5:0] first_group(input unit_t of, input logic [1:0] plane);
    if (of.top) begin
      return -6'sd1;
    end
    if (plane == 2'd0) begin
      return of.uy ? -6'sd3 : -6'sd2;
    end
    return of.uy ? -6'sd2 : -6'sd1;
  endfunction

  // Keep the unit; the scheduler moves on
  always_ff @(posedge stage_clk) begin
    if (start) begin
      unit <= start_unit;
    end
  end

  // Bound the walk of the current plane
  assign walk_luma = walk_plane == 2'd0;
  assign walk_chroma_plane = walk_plane == 2'd2;
  assign walk_first = first_group(unit, walk_plane);

  always_comb begin
    logic signed [5:0] rows;
    rows = walk_luma ? 6'({1'b0, unit.luma_rows}) : 6'({2'b00, unit.chroma_rows});
    if (unit.below | unit.ctu_below) begin
      walk_last = walk_luma ? (unit.uy ? 6'sd15 : 6'sd14) : 6'sd7;
    end else begin
      walk_last = rows - 6'sd1;
    end
    walk_workspace_last = (unit.below && walk_luma) ? 6'sd13 : unit.below ? 6'sd6 : walk_last;
    if (walk_luma) begin
      walk_tiles_last = int'(luma_tiles_last);
    end else begin
      walk_tiles_last = int'(chroma_tiles_last);
    end
  end

  // Register the unit's last tile column and reach of each plane; the walk waits a cycle for them
  always_ff @(posedge stage_clk) begin
    int columns_last;
    luma_tiles_last <= unit.right ? 3'd6 : 3'(unit.luma_cols - 4'd1);
    chroma_tiles_last <= unit.right ? 2'd3 : 2'(unit.chroma_cols - 3'd1);
    columns_last = unit.right ? 55 : 8 * int'(unit.luma_cols) - 1;
    luma_reach <= {columns_last >= 54, columns_last >= 22};
    columns_last = unit.right ? 27 : int'(pic_width[12:1]) - int'(unit.x[12:1]) - 1;
    chroma_reach <= {columns_last >= 28, columns_last >= 26, columns_last >= 20, columns_last >= 12};
  end

  // List the items of a tile row and pick the one at walk_step
  always_comb begin
    int group;
    int listed;
    int slot_mem;
    int store;
    int base;
    int low;
    int high;
    logic source_rows;
    logic below_rows;
    logic workspace_rows;
    tile_place_t row_word [6];
    tile_place_t deferred;

    group = int'(walk_group);
    for (int r = 0; r < 6; r++) begin
      row_word[r] = row_packed(unit.row_store, r);
    end
    deferred = row_deferred(unit.row_store);
    listed = 0;
    walk_item = '0;
    slot_mem = unit.slot_left[1] ? MEM_CA : MEM_LA;
    store = int'(unit.row_store);
    base = 4 * int'(unit.ctu_x) + 2 * int'(unit.ux);
    low = 0;
    high = 0;
    below_rows = unit.below && walk_group == walk_last;
    workspace_rows = walk_group >= 6'sd0 && walk_group <= walk_workspace_last;

    if (walk_luma) begin
      source_rows = unit.uy && walk_group < 6'sd0 && walk_group > -6'sd3;

      // Load the left SAO columns at the start and at row 48
      if (unit.left && (walk_group == walk_first || group == 12)) begin
        if (listed == int'(walk_step)) walk_item = word_item(KIND_LOAD_COLUMNS, 2'(slot_mem), int'(slot_addr(unit.slot_left, group == 12 ? 3 : 2)), 1, 0, 0);
        listed++;
      end

      // Read row 55 of the unit above from column -10
      if (walk_group == -6'sd3) begin
        if (listed == int'(walk_step)) walk_item = word_item(KIND_ROW, {1'b0, row_word[0].group}, int'(row_word[0].addr), 4, 0, -10);
        listed++;
        if (luma_reach[0]) begin
          if (listed == int'(walk_step)) walk_item = word_item(KIND_ROW, {1'b0, row_word[1].group}, int'(row_word[1].addr), 4, 0, 22);
          listed++;
        end
        if (luma_reach[1]) begin
          if (listed == int'(walk_step)) walk_item = word_item(KIND_ROW, {1'b0, row_word[2].group}, int'(row_word[2].addr), 2, 0, 54);
          listed++;
        end
      end

      // Take columns -10 and -9 from the left SAO columns
      if (unit.left && walk_group >= -6'sd2 && !(unit.top && walk_group < 6'sd0)) begin
        if (listed == int'(walk_step)) walk_item = register_item(KIND_COLUMNS, 4 * ((1 + (group >>> 2)) & 3) + (group & 3), -16);
        listed++;
      end

      // Read rows 123 to 127 of the CTU row above in the words of this unit column
      if (!unit.uy && !unit.top && walk_group < 6'sd0) begin
        for (int w = 0; w < 3; w++) begin
          low = (w == 0 && !unit.left) ? 1 : 0;
          high = (walk_tiles_last + 1 - 4 * w > 3) ? 3 : walk_tiles_last + 1 - 4 * w;
          if (high >= low) begin
            if (listed == int'(walk_step)) begin
              walk_item = word_item(walk_group == -6'sd2 ? KIND_SEGMENT : KIND_LUMA_ROWS,
                                    walk_group == -6'sd2 ? 2'(MEM_CA) : 2'(MEM_LA), base + w,
                                    high - low + 1, low, 8 * (4 * w + low - 1));
            end
            listed++;
          end
        end
      end

      // Read columns -8 to -1
      if (unit.left && (source_rows || below_rows || workspace_rows)) begin
        if (listed == int'(walk_step)) begin
          if (source_rows) begin
            walk_item = tile_item(row_luma(unit.row_store, -1, 16 + group), -8);
          end else if (below_rows) begin
            walk_item = tile_item(row_luma(unit.row_store, -1, 14), -8);
          end else if (unit.kept) begin
            walk_item = tile_item(edge_tile(unit.edge_deferred, group), -8);
          end else begin
            walk_item = tile_item(work_luma(unit.ws, 7, group), -8);
          end
        end
        listed++;
      end

      // Read columns 0 onwards
      if (source_rows || below_rows || workspace_rows) begin
        for (int t = 0; t < 8; t++) begin
          if (t <= walk_tiles_last) begin
            if (listed == int'(walk_step)) begin
              if (source_rows) begin
                walk_item = tile_item(row_luma(unit.row_store, t, 16 + group), 8 * t);
              end else if (below_rows) begin
                walk_item = tile_item(row_luma(unit.row_store, t, 14), 8 * t);
              end else begin
                walk_item = tile_item(work_luma(unit.ws, t, group), 8 * t);
              end
            end
            listed++;
          end
        end
      end
    end else begin
      source_rows = unit.uy && walk_group == -6'sd1;

      // Load the left SAO columns and right margin at the start and at row 16
      if (unit.left && (walk_group == walk_first || group == 4)) begin
        if (listed == int'(walk_step)) walk_item = word_item(KIND_LOAD_COLUMNS, 2'(slot_mem), int'(slot_addr(unit.slot_left, group == 4 ? 4 : 3)), 1, 0, 0);
        listed++;
        if (listed == int'(walk_step)) walk_item = word_item(KIND_LOAD_MARGIN, 2'(slot_mem), int'(slot_addr(unit.slot_left, group == 4 ? 1 : 0)), 1, 0, 0);
        listed++;
      end

      // Read row 27 of the unit above from column -6
      if (walk_group == -6'sd2) begin
        if (listed == int'(walk_step)) begin
          walk_item = word_item(KIND_ROW, {1'b0, row_word[walk_chroma_plane ? 4 : 3].group},
                                int'(row_word[walk_chroma_plane ? 4 : 3].addr), 4, 0, walk_chroma_plane ? -12 : -6);
        end
        listed++;
        if (walk_chroma_plane ? chroma_reach[1] : chroma_reach[2]) begin
          if (listed == int'(walk_step)) begin
            walk_item = word_item(KIND_ROW, {1'b0, row_word[walk_chroma_plane ? 5 : 4].group},
                                  int'(row_word[walk_chroma_plane ? 5 : 4].addr),
                                  walk_chroma_plane ? 2 : 1, 0, walk_chroma_plane ? 20 : 26);
          end
          listed++;
        end
      end

      // Take columns -6 and -5 from the left SAO columns
      if (unit.left && walk_group >= -6'sd1 && !(unit.top && walk_group < 6'sd0)) begin
        if (listed == int'(walk_step)) walk_item = register_item(KIND_COLUMNS, 4 * ((2 + (group >>> 1)) & 3) + 2 * int'(walk_chroma_plane) + (group & 1), -8);
        listed++;
      end

      // Read rows 61 to 63 of the CTU row above
      if (!unit.uy && !unit.top && walk_group < 6'sd0) begin
        for (int w = 0; w < 3; w++) begin
          if (w == 0 || (w == 1 && chroma_reach[0]) || (w == 2 && chroma_reach[3])) begin
            if (listed == int'(walk_step)) walk_item = word_item(KIND_CHUNK, 2'(MEM_CA), base + w, w == 2 ? 1 : 2, 0, 16 * w - 4);
            listed++;
          end
        end
      end

      // Read columns -4 to -1 from the row store
      if (unit.left && (source_rows || below_rows)) begin
        if (listed == int'(walk_step)) walk_item = word_item(KIND_DEFERRED, {1'b0, deferred.group}, int'(deferred.addr), 1, 0, -8);
        listed++;
      end

      // Take columns -4 to -1 from the left neighbour's right margin
      if (unit.left && workspace_rows) begin
        if (listed == int'(walk_step)) walk_item = register_item(KIND_MARGIN, group & 3, -8);
        listed++;
      end

      // Read columns 0 onwards
      if (source_rows || below_rows || workspace_rows) begin
        for (int t = 0; t < 4; t++) begin
          if (t <= walk_tiles_last) begin
            if (listed == int'(walk_step)) begin
              if (source_rows || below_rows) begin
                walk_item = tile_item(row_chroma(unit.row_store, walk_chroma_plane, t), 8 * t);
              end else begin
                walk_item = tile_item(work_chroma(unit.ws, walk_chroma_plane, t, group), 8 * t);
              end
            end
            listed++;
          end
        end
      end
    end

    // Give an empty tile row one step
    if (listed == 0) begin
      walk_item = register_item(KIND_NONE, 0, 0);
      listed = 1;
    end
    walk_count = listed;
  end

  // Mark the item's place in the walk
  assign walk_end_of_group = int'(walk_step) == walk_count - 1;

  always_comb begin
    walk_next.item = walk_item;
    walk_next.plane = walk_plane;
    walk_next.group = walk_group;
    walk_next.group_first = walk_step == 4'd0;
    walk_next.group_last = walk_end_of_group;
    walk_next.region_first = walk_group == walk_first;
    walk_next.unit_last = walk_end_of_group && walk_group == walk_last && walk_plane == 2'd2;
    walk_next.plane_released = walk_group >= walk_workspace_last;
  end

  // Walk the items, one ahead of the read
  assign walk_take = walking && walk_settled && (!pending_valid || issue);

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      walking <= 1'b0;
      walk_settled <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      walk_settled <= 1'b0;
      walk_plane <= 2'd0;
      walk_group <= first_group(start_unit, 2'd0);
      walk_step <= 4'd0;
    end else if (!walk_settled) begin
      walk_settled <= walking;
    end else if (walk_take) begin
      if (!walk_end_of_group) begin
        walk_step <= walk_step + 4'd1;
      end else begin
        walk_step <= 4'd0;
        if (walk_group != walk_last) begin
          walk_group <= walk_group + 6'sd1;
        end else if (walk_plane != 2'd2) begin
          walk_plane <= walk_plane + 2'd1;
          walk_group <= first_group(unit, walk_plane + 2'd1);
        end else begin
          walking <= 1'b0;
        end
      end
    end
  end

  // Issue the pending item once the next tile row may take it
  assign issue_ready = pending_valid && issue_wait == 2'd0
                     && (next_state == NEXT_FILLING || (next_state == NEXT_FREE && pending.group_first));
  assign read_valid = issue_ready && pending.item.read;
  assign read_mem = pending.item.mem;
  assign read_addr = pending.item.addr;
  assign issue = issue_ready && (!pending.item.read || read_grant);

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      issue_wait <= 2'd0;
      group_granted <= 1'b0;
    end else begin
      if (walk_take) begin
        pending_valid <= 1'b1;
      end else if (issue) begin
        pending_valid <= 1'b0;
      end

      // Space the items by their pieces, so that the capture register is free again
      if (issue) begin
        issue_wait <= 2'(pending.item.pieces - 3'd1);
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end

      if (issue && pending.group_last) begin
        group_granted <= 1'b0;
      end else if (issue && pending.item.read) begin
        group_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (walk_take) begin
      pending <= walk_next;
    end
  end

  // Release the workspace tile rows that are read
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      release_active <= 1'b0;
      release_ws <= 1'b0;
      release_plane <= 2'd0;
      release_rows <= 5'd0;
    end else if (start) begin
      release_active <= 1'b1;
      release_ws <= start_unit.ws;
      release_plane <= 2'd0;
      release_rows <= 5'd0;
    end else if (issue && pending.group_last) begin
      if (pending.unit_last) begin
        release_active <= 1'b0;
      end else if (pending.plane_released) begin
        release_plane <= pending.plane + 2'd1;
        release_rows <= 5'd0;
      end else if (pending.group >= 6'sd0) begin
        release_rows <= 5'(pending.group + 6'sd1);
      end
    end
  end

  // Mark the rows of the CTU row above as read: luma after its first two tile rows, chroma after Cr's first
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      above_read <= 2'b11;
    end else if (start) begin
      above_read <= {2{start_unit.uy | start_unit.top}};
    end else if (issue && pending.group_last && pending.group == -6'sd1) begin
      if (pending.plane == 2'd0) begin
        above_read[0] <= 1'b1;
      end
      if (pending.plane == 2'd2) begin
        above_read[1] <= 1'b1;
      end
    end
  end

  // Track the item through capture and placement
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      place_valid <= 1'b0;
      place_end <= 1'b0;
    end else begin
      capture_valid <= issue;
      if (capture_valid) begin
        place_valid <= 1'b1;
        place_piece <= 2'd0;
      end else if (place_valid && 3'(place_piece) + 3'd1 < place_item.pieces) begin
        place_piece <= place_piece + 2'd1;
      end else begin
        place_valid <= 1'b0;
      end
      if (capture_valid) begin
        place_end <= capture_end;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (issue) begin
      capture_item <= pending.item;
      capture_end <= pending.group_last;
    end
    if (capture_valid) begin
      place_item <= capture_item;
    end
  end

  // Capture the word through a select of its memory
  // Each wide register has its own clock gate in place of a hold select on every bit.
  assign capture_load = capture_valid && capture_item.read && capture_item.kind != KIND_LOAD_COLUMNS
                      && capture_item.kind != KIND_LOAD_MARGIN;
  assign columns_load = capture_valid && capture_item.kind == KIND_LOAD_COLUMNS;
  assign margin_load = capture_valid && capture_item.kind == KIND_LOAD_MARGIN;

  ilf_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  ilf_clock_gate columns_gate (
    .clk         (clk),
    .enable      (columns_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (columns_clk)
  );

  ilf_clock_gate margin_gate (
    .clk         (clk),
    .enable      (margin_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge capture_clk) begin
    case (capture_item.mem)
      2'd0: capture[319:0] <= read_data_a[319:0];
      2'd1: capture[319:0] <= read_data_b[319:0];
      2'd2: capture[319:0] <= read_data_la[319:0];
      default: capture[319:0] <= read_data_ca[319:0];
    endcase
    capture[1279:320] <= capture_item.mem[0] ? read_data_ca[1279:320] : read_data_la[1279:320];
  end

  always_ff @(posedge columns_clk) begin
    columns <= capture_item.mem[0] ? read_data_ca : read_data_la;
  end

  always_ff @(posedge margin_clk) begin
    if (next_plane == 2'd2) begin
      margin <= capture_item.mem[0] ? read_data_ca[1279:640] : read_data_la[1279:640];
    end else begin
      margin <= capture_item.mem[0] ? read_data_ca[639:0] : read_data_la[639:0];
    end
  end

  // Take one block of the captured word or of a kept register
  assign place_index = place_item.first + place_piece;
  assign place_luma = next_plane == 2'd0;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 8; c++) begin
        block[l][c] = capture[10 * (8 * l + c) +: 10];
      end
    end
    line_mask = 4'b1111;
    column_mask = 8'hff;
    case (place_item.kind)
      KIND_TILE: begin
      end
      KIND_LUMA_ROWS: begin
        for (int k = 1; k < 4; k++) begin
          if (int'(place_index) == k) begin
            for (int l = 0; l < 4; l++) begin
              for (int c = 0; c < 8; c++) begin
                block[l][c] = capture[320 * k + 10 * (8 * l + c) +: 10];
              end
            end
          end
        end
      end
      KIND_SEGMENT: begin
        line_mask = 4'b1000;
        for (int k = 0; k < 4; k++) begin
          if (int'(place_index) == k) begin
            for (int c = 0; c < 8; c++) begin
              block[3][c] = capture[960 + 80 * k + 10 * c +: 10];
            end
          end
        end
      end
      KIND_CHUNK: begin
        line_mask = 4'b1110;
        for (int k = 0; k < 4; k++) begin
          if ({next_plane == 2'd2, place_index[0]} == 2'(k)) begin
            for (int l = 1; l < 4; l++) begin
              for (int c = 0; c < 8; c++) begin
                block[l][c] = capture[240 * k + 10 * (8 * (l - 1) + c) +: 10];
              end
            end
          end
        end
      end
      KIND_ROW: begin
        line_mask = 4'b1000;
        for (int k = 0; k < 4; k++) begin
          if (int'(place_index) == k) begin
            for (int c = 0; c < 8; c++) begin
              block[3][c] = capture[80 * k + 10 * c +: 10];
            end
          end
        end
      end
      KIND_DEFERRED: begin
        column_mask = 8'hf0;
        for (int l = 0; l < 4; l++) begin
          for (int c = 0; c < 4; c++) begin
            block[l][c + 4] = (next_plane == 2'd2) ? capture[160 + 40 * l + 10 * c +: 10] : capture[40 * l + 10 * c +: 10];
          end
        end
      end
      KIND_COLUMNS: begin
        column_mask = place_luma ? 8'hc0 : 8'h0c;
        for (int u = 0; u < 16; u++) begin
          if (int'(place_item.index) == u) begin
            for (int l = 0; l < 4; l++) begin
              for (int c = 0; c < 2; c++) begin
                block[l][c + 6] = columns[80 * u + 20 * l + 10 * c +: 10];
                block[l][c + 2] = columns[80 * u + 20 * l + 10 * c +: 10];
              end
            end
          end
        end
      end
      KIND_MARGIN: begin
        column_mask = 8'hf0;
        for (int v = 0; v < 4; v++) begin
          if (int'(place_item.index) == v) begin
            for (int l = 0; l < 4; l++) begin
              for (int c = 0; c < 4; c++) begin
                block[l][c + 4] = margin[160 * v + 40 * l + 10 * c +: 10];
              end
            end
          end
        end
      end
      default: begin
        line_mask = 4'b0000;
      end
    endcase
  end

  // Shift the block onto the beat grid of the region
  always_comb begin
    logic signed [8:0] origin;
    if (!unit.left) begin
      origin = 9'sd1;
    end else begin
      origin = place_luma ? 9'sd10 : 9'sd6;
    end
    place_position = 9'(place_item.column) + 9'({place_piece, 3'b000}) + origin;
    place_shift = place_position[2:0];
    place_slot = 6'(place_position >>> 3);
    place_reach = place_position + (column_mask[7] ? 9'sd8 : 9'sd4);
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      spread_valid[j] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        spread[l][j] = '0;
      end
      for (int s = 0; s < 8; s++) begin
        if (int'(place_shift) == s && j - s >= 0 && j - s < 8) begin
          spread_valid[j] = column_mask[j - s];
          for (int l = 0; l < 4; l++) begin
            spread[l][j] = block[l][j - s];
          end
        end
      end
    end
  end

  // Place the block into the next tile row
  always_ff @(posedge stage_clk) begin
    if (place_valid) begin
      for (int q = 0; q < WIDTH; q++) begin
        for (int l = 0; l < 4; l++) begin
          if (line_mask[l]) begin
            if (place_slot == 6'(q / 8) && spread_valid[q % 8]) begin
              next_line[l][q] <= spread[l][q % 8];
            end else if (place_slot == 6'(q / 8 - 1) && spread_valid[q % 8 + 8]) begin
              next_line[l][q] <= spread[l][q % 8 + 8];
            end
          end
        end
      end
    end
  end

  // Track how far the next tile row is placed; its blocks come in column order
  always_ff @(posedge stage_clk) begin
    if (next_state == NEXT_FREE) begin
      next_reach <= -9'sd16;
    end else if (place_valid && line_mask != 4'b0000 && place_reach > next_reach) begin
      next_reach <= place_reach;
    end
  end

  // Follow the next tile row from its first item to its hand-over
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      next_state <= NEXT_FREE;
    end else begin
      if (issue && next_state == NEXT_FREE) begin
        next_plane <= pending.plane;
        next_group <= pending.group;
        next_first <= pending.region_first;
      end
      case (next_state)
        NEXT_FREE: begin
          if (issue) begin
            next_state <= pending.group_last ? NEXT_PLACING : NEXT_FILLING;
          end
        end
        NEXT_FILLING: begin
          if (issue && pending.group_last) begin
            next_state <= NEXT_PLACING;
          end
        end
        NEXT_PLACING: begin
          if (place_valid && place_end && 3'(place_piece) + 3'd1 == place_item.pieces) begin
            next_state <= NEXT_COMPLETE;
          end
        end
        default: begin
          if (out_take || next_drop) begin
            next_state <= NEXT_FREE;
          end
        end
      endcase
    end
  end

  // Report the unit's reads done once its last word is captured and placed, so that the next unit's walk
  // starts while the last tile row is still sent; a region of one tile row still needs the unit
  assign busy = walking | pending_valid | capture_valid | place_valid | ((next_state != NEXT_FREE) & next_first);

  // Take a tile row and move it up a line at a time
  assign next_region = region_of(unit, next_plane, pic_width);
  assign out_last_row = out_row + 8'sd1 >= out_region.y1;
  assign out_room = int'(count) + int'(in_flight) < DEPTH;

  // Let a beat of the last line go once the next tile row is placed past its right neighbour
  assign out_below_ready = (out_lines >= 3'd2) || (out_last_row && !out_region.below) || (next_state == NEXT_COMPLETE)
                         || (next_reach >= $signed({2'b00, out_beat, 3'b000}) + 9'sd10);
  assign out_issue = out_valid && out_row >= out_region.y0 && out_row < out_region.y1 && out_below_ready && out_room;
  assign out_advance = out_valid && (out_row < out_region.y0 || (out_issue && out_beat == out_region.beats - 4'd1));

  // Drop a tile row that holds only the row below the region at the region's end
  assign next_drop = out_advance && out_lines == 3'd1 && out_last_row && out_region.below;
  assign out_take = (!out_valid && next_state == NEXT_COMPLETE)
                  || (out_advance && out_lines == 3'd1 && !out_last_row && next_state == NEXT_COMPLETE);
  assign out_wait = (!out_valid && next_state != NEXT_COMPLETE)
                  || (out_valid && !out_below_ready)
                  || (out_valid && out_row < out_region.y0 && out_lines == 3'd1 && next_state != NEXT_COMPLETE);
  assign output_starving = read_valid && (!group_granted || out_wait);

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_take) begin
      out_valid <= 1'b1;
    end else if (out_advance && out_last_row) begin
      out_valid <= 1'b0;
    end
  end

  ilf_clock_gate line_gate (
    .clk         (clk),
    .enable      (out_take | (out_advance & out_lines >= 3'd2)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // Move the lines up by one, or take the next tile row below the last one
  always_ff @(posedge line_clk) begin
    above_line <= current_line[0];
    for (int l = 0; l < 3; l++) begin
      current_line[l] <= out_take ? next_line[l] : current_line[l + 1];
    end
    current_line[3] <= next_line[3];
  end

  always_ff @(posedge stage_clk) begin
    if (out_take) begin
      out_lines <= 3'd4;
      out_row <= {next_group, 2'b00};
      out_beat <= 4'd0;
      if (next_first) begin
        out_plane <= next_plane;
        out_region <= next_region;
        for (int p = 0; p < 3; p++) begin
          if (int'(next_plane) == p) begin
            out_params <= {sao_above_left_params[31 * p +: 31], sao_above_params[31 * p +: 31],
                           sao_left_header[128 + 31 * p +: 31], sao_header[128 + 31 * p +: 31]};
          end
        end
        out_across <= {sao_above_left_params[96:93], sao_above_params[96:93], sao_left_header[52:49], sao_header[52:49]};
        out_marks <= {unit.picture_first & unit.ctu_end, unit.ctu_end, unit.picture_end};
      end
    end else if (out_advance && out_lines >= 3'd2) begin
      out_lines <= out_lines - 3'd1;
      out_row <= out_row + 8'sd1;
      out_beat <= 4'd0;
    end else if (out_issue) begin
      out_beat <= out_beat + 4'd1;
    end
  end

  // Form the SAO window of a beat from three lines
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      sao_valid <= 1'b0;
    end else begin
      sao_valid <= out_issue;
    end
  end

  ilf_clock_gate window_gate (
    .clk         (clk),
    .enable      (out_issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    logic signed [8:0] beat_x;
    for (int b = 0; b < 10; b++) begin
      if (int'(out_beat) == b) begin
        for (int j = 0; j < 10; j++) begin
          if (8 * b + j < WIDTH) begin
            sao_window[j * 10 +: 10] <= above_line[8 * b + j];
            sao_window[(10 + j) * 10 +: 10] <= current_line[0][8 * b + j];
            sao_window[(20 + j) * 10 +: 10] <= (out_lines >= 3'd2) ? current_line[1][8 * b + j] : next_line[0][8 * b + j];
          end else begin
            sao_window[j * 10 +: 10] <= '0;
            sao_window[(10 + j) * 10 +: 10] <= '0;
            sao_window[(20 + j) * 10 +: 10] <= '0;
          end
        end
      end
    end
    beat_x = 9'(out_region.x0) + $signed({2'b00, out_beat, 3'b000});
    for (int i = 0; i < 8; i++) begin
      sao_mask[i] <= beat_x + $signed(9'(i)) < 9'(out_region.x1);
    end
    sao_x <= out_region.plane_x + 13'(beat_x);
    sao_y <= out_region.plane_y + 13'(out_row);
    sao_comp <= out_plane;
    sao_ctu_x0 <= out_region.ctu_x0;
    sao_ctu_y0 <= out_region.ctu_y0;
    sao_params <= out_params;
    sao_across <= out_across;
    sao_mark <= (out_plane == 2'd2 && out_last_row && out_beat == out_region.beats - 4'd1) ? out_marks : 3'b000;
  end

  ilf_sao #(
    .TAG_WIDTH (3)
  ) sao (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (sao_valid),
    .in_comp    (sao_comp),
    .in_x       (sao_x),
    .in_y       (sao_y),
    .in_window  (sao_window),
    .in_mask    (sao_mask),
    .in_ctu_x0  (sao_ctu_x0),
    .in_ctu_y0  (sao_ctu_y0),
    .in_params  (sao_params),
    .in_across  (sao_across),
    .in_tag     (sao_mark),
    .pic_width  (pic_width),
    .pic_height (pic_height),
    .vb_count_x (vb_count_x),
    .vb_count_y (vb_count_y),
    .vb_x       (vb_x),
    .vb_y       (vb_y),
    .out_valid  (result_valid),
    .out_data   (result_data),
    .out_tag    (result_mark)
  );

  // Queue the beats with their end marks in a ring; the head drives the output
  assign push = result_valid;
  assign pop = flt_valid & flt_ready;
  assign head = queue[read_pointer];

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      count <= 4'd0;
      flt_valid <= 1'b0;
      in_flight <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      ctu_done <= 1'b0;
      picture_done <= 1'b0;
      first_ctu_done <= 1'b0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
      flt_valid <= (count + 4'(push) - 4'(pop) != 4'd0);
      in_flight <= in_flight + 4'(out_issue) - 4'(push);
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      ctu_done <= pop & head[81];
      picture_done <= pop & head[80];
      first_ctu_done <= pop & head[82];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ilf_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(i))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [82:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {result_mark, result_data};
    end

    assign queue[i] = entry;
  end

  assign flt_data = head[79:0];

endmodule
