// Deblocking passes of one unit
module ilf_buf_pass
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
#(
  parameter int LUMA_LINES = 8
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  unit_t          unit,
  input  header0_t       pass_header,
  input  header0_t       pass_left_header,
  output logic           busy,

  input  logic           input_waiting,
  input  logic           output_starving,

  output logic [3:0]     pass_next,

  output port_t          port_a,
  output port_t          port_b,
  input  logic [383:0]   read_data_a,
  input  logic [383:0]   read_data_b,

  output logic [1:0]     row_read_valid,
  output logic [15:0]    row_read_addr,
  output logic [1:0]     row_read_entry,
  output logic           row_write_valid,
  output logic           row_write_set,
  output logic [7:0]     row_write_addr,
  output logic           row_write_entry,
  output logic [1279:0]  row_write_data,
  output logic [127:0]   row_write_mask,
  input  logic [1279:0]  la_read_data,
  input  logic [1279:0]  ca_read_data,

  output logic           wb_valid,
  output unit_t          wb_unit,
  output cell_tag_t      wb_tag,
  output logic [639:0]   wb_samples,
  output logic [319:0]   wb_extra,
  output logic [127:0]   wb_attrs
);

  // Stop at elaboration on a luma line count other than the eight lines of a cell
  if (LUMA_LINES != 8) begin : g_luma_lines
    $fatal(1, "ilf_buf_pass: LUMA_LINES must be 8, not %0d", LUMA_LINES);
  end

  localparam int LUMA_TAG = 13;
  localparam int CHROMA_TAG = 6;

  // sources of a cell
  localparam logic [2:0] SOURCE_TILES = 3'd0;
  localparam logic [2:0] SOURCE_LUMA_ABOVE = 3'd1;
  localparam logic [2:0] SOURCE_CHROMA_ABOVE = 3'd2;
  localparam logic [2:0] SOURCE_SLOT_COLUMNS = 3'd3;
  localparam logic [2:0] SOURCE_SLOT_ROWS = 3'd4;
  localparam logic [2:0] SOURCE_DEFERRED = 3'd5;

  // reads in the cycle before a cell's read
  localparam logic [1:0] EARLY_CHUNK = 2'd0;
  localparam logic [1:0] EARLY_CORNER = 2'd1;
  localparam logic [1:0] EARLY_RECORDS = 2'd2;

  // one cell of a walk, from its issue to its write-back
  typedef struct packed {
    logic              valid;
    logic [1:0]        pass;
    logic              plane;
    logic signed [4:0] line;
    logic signed [5:0] index;
    logic              last;
    logic              deferred;
    logic              vertical;
    logic [2:0]        source;
    logic              has_top;
    logic              has_bottom;
    logic              top_group;
    logic [7:0]        read_top;
    logic [7:0]        read_bottom;
    logic [7:0]        write_top;
    logic [7:0]        write_bottom;
    logic              set;
    logic [7:0]        above_addr;
    logic              entry;
    logic              early;
    logic              early_set;
    logic [7:0]        early_addr;
    logic [1:0]        early_kind;
    logic              two_words;
    logic              odd_chunk;
    logic              row_extra;
    logic [1:0]        quarter;
    logic              half;
    logic              boundary;
    logic              inner;
    logic              second_off;
    logic              left_header;
  } cell_t;

  logic              gated_clk;
  logic              phase;
  logic              generating;
  logic [3:0]        drain;

  // walk position
  logic [1:0]        pass;
  logic              plane;
  logic signed [4:0] line;
  logic signed [5:0] index;
  logic              deferred;
  logic [1:0]        empties;
  logic [4:0]        empty_run;

  // line bounds
  logic              has_margin;
  logic signed [5:0] last_index;
  logic              short_line;
  logic [3:0]        bands;
  logic [2:0]        chroma_cells;
  logic signed [4:0] luma_last_strip;
  logic [1:0]        next_pass;
  logic              next_plane;
  logic signed [4:0] next_line;
  logic              next_deferred;
  logic              next_margin;
  logic              walk_done;

  // cell pipeline
  cell_t             cell_now;
  cell_t             issued;
  cell_t             reading;
  cell_t             window_cell;
  cell_t             filter_cell;
  cell_t             writing;
  logic              issue;
  logic              hold;

  // second word of a two-word chroma first cell
  logic              second_valid;
  logic [7:0]        second_addr;
  logic              second_plane;

  // memory use of the coming cycles
  logic [3:0]        usage [11];
  logic [3:0]        use_early;
  logic [3:0]        use_read;
  logic [3:0]        use_write;
  logic [3:0]        use_second;

  // windows of the last three cells
  logic [639:0]      captured;
  logic [127:0]      captured_attrs;
  logic [639:0]      window [3];
  logic [127:0]      attrs [3];
  logic [119:0]      chunk_hold;
  logic [319:0]      extra;
  logic [95:0]       records;

  // operation registers and filters
  logic [639:0]      next_p;
  logic [639:0]      next_q;
  logic [15:0]       next_segment [2];
  chroma_attr_t      next_chroma [2];
  logic              next_luma_valid;
  logic [1:0]        next_chroma_valid;
  logic              next_inner;
  logic [4:0]        next_beta;
  logic [4:0]        next_tc;
  logic              next_plane_operation;
  logic [639:0]      operation_p;
  logic [639:0]      operation_q;
  logic [15:0]       operation_segment [2];
  chroma_attr_t      operation_chroma [2];
  logic              operation_inner;
  logic [4:0]        operation_beta;
  logic [4:0]        operation_tc;
  logic              operation_plane;
  logic              luma_in_valid;
  logic [1:0]        chroma_in_valid;
  logic              luma_out_valid;
  logic [639:0]      luma_out_p;
  logic [639:0]      luma_out_q;
  logic [LUMA_TAG-1:0] luma_out_tag;
  logic [1:0]        chroma_out_valid;
  logic [159:0]      chroma_out_p [2];
  logic [159:0]      chroma_out_q [2];
  logic [CHROMA_TAG-1:0] chroma_out_tag [2];

  // merge and write-back
  logic [639:0]      merged_write;
  logic [639:0]      merged_middle;
  logic [639:0]      merged_inner;
  logic [319:0]      top_out;
  logic [319:0]      bottom_out;
  logic [319:0]      deferred_word;
  logic [239:0]      chunk_vector;
  logic [319:0]      packed_columns;
  logic [319:0]      packed_rows;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (busy | start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bound the lines of each pass
  assign bands = 4'(unit.luma_rows >> 1);
  assign chroma_cells = 3'((4'(unit.chroma_rows) + 4'd1) >> 1);
  assign luma_last_strip = unit.right ? 5'sd6 : 5'(unit.luma_cols) - 5'sd1;

  always_comb begin
    case (pass)
      PASS_LUMA_VERTICAL: begin
        has_margin = unit.left;
        last_index = 6'(unit.luma_cols) - 6'sd1;
      end
      PASS_LUMA_HORIZONTAL: begin
        has_margin = !unit.top;
        last_index = 6'(bands) - 6'sd1;
      end
      PASS_CHROMA_VERTICAL: begin
        has_margin = unit.left;
        last_index = 6'(unit.chroma_cols) - 6'sd1;
      end
      default: begin
        has_margin = !unit.top;
        last_index = 6'(chroma_cells) - 6'sd1;
      end
    endcase
    short_line = (last_index + 6'(has_margin)) < 6'sd2;
  end

  // Find the line after the current one
  always_comb begin
    next_pass = pass;
    next_plane = plane;
    next_line = line + 5'sd1;
    next_deferred = 1'b0;
    walk_done = 1'b0;
    case (pass)
      PASS_LUMA_VERTICAL: begin
        if (line == 5'(bands) - 5'sd1) begin
          next_pass = PASS_LUMA_HORIZONTAL;
          next_line = unit.left ? -5'sd1 : 5'sd0;
        end
      end
      PASS_LUMA_HORIZONTAL: begin
        if (line == luma_last_strip) begin
          next_pass = PASS_CHROMA_VERTICAL;
          next_line = 5'sd0;
        end
      end
      PASS_CHROMA_VERTICAL: begin
        if (line == 5'(unit.chroma_rows) - 5'sd1) begin
          next_line = 5'sd0;
          if (plane) begin
            next_pass = PASS_CHROMA_HORIZONTAL;
            next_plane = 1'b0;
          end else begin
            next_plane = 1'b1;
          end
        end
      end
      default: begin
        if (deferred || (line == 5'(unit.chroma_cols) - 5'sd1 && !unit.left)) begin
          next_line = 5'sd0;
          next_plane = 1'b1;
          walk_done = plane;
        end else if (line == 5'(unit.chroma_cols) - 5'sd1) begin
          next_line = -5'sd1;
          next_deferred = 1'b1;
        end
      end
    endcase
    next_margin = next_pass[0] ? !unit.top : unit.left;
  end

  // Describe the cell at the walk position
  always_comb begin
    logic [7:0]  workspace;
    logic [7:0]  row_base;
    logic [7:0]  left_slot;
    logic [12:0] luma_column;
    logic [11:0] chroma_column;
    logic [8:0]  chunk;
    logic [3:0]  band;
    logic [2:0]  row;
    logic [2:0]  column;
    workspace = unit.ws ? 8'd96 : 8'd0;
    row_base = unit.row_store ? 8'(ROW_BASE + ROW_WORDS) : 8'(ROW_BASE);
    left_slot = slot_addr(unit.slot_left, 0);
    luma_column = unit.x + 13'(signed'(line) * 8);
    chroma_column = 12'(unit.x >> 1) + 12'(signed'(line) * 8);
    chunk = 9'(chroma_column >> 3);
    band = 4'(index);
    row = 3'(line);
    column = 3'(line);

    cell_now = '0;
    cell_now.valid = 1'b1;
    cell_now.pass = pass;
    cell_now.plane = plane;
    cell_now.line = deferred ? -5'sd1 : line;
    cell_now.index = index;
    cell_now.last = index == last_index;
    cell_now.deferred = deferred;
    cell_now.vertical = !pass[0];
    cell_now.source = SOURCE_TILES;
    cell_now.boundary = index > 6'sd0 || (index == 6'sd0 && has_margin);
    cell_now.inner = !pass[1] && index >= 6'sd0;

    case (pass)
      PASS_LUMA_VERTICAL: begin
        cell_now.has_top = 1'b1;
        cell_now.has_bottom = 1'b1;
        if (index < 6'sd0) begin
          cell_now.top_group = 1'b1;
          cell_now.read_top = 8'(EDGE_BASE) + 8'(unit.edge_left) * 8'(EDGE_WORDS) + 8'(line);
          cell_now.read_bottom = cell_now.read_top;
          cell_now.write_top = cell_now.read_top;
          cell_now.write_bottom = cell_now.read_top;
        end else begin
          cell_now.top_group = index[0];
          cell_now.read_top = workspace + 8'(line) * 8'd8 + 8'(index >>> 1);
          cell_now.read_bottom = cell_now.read_top + 8'd4;
          if (index == 6'sd7 && unit.right) begin
            cell_now.write_top = 8'(EDGE_BASE) + 8'(unit.edge_own) * 8'(EDGE_WORDS) + 8'(line);
            cell_now.write_bottom = cell_now.write_top;
          end else begin
            cell_now.write_top = cell_now.read_top;
            cell_now.write_bottom = cell_now.read_bottom;
          end
        end
      end
      PASS_LUMA_HORIZONTAL: begin
        cell_now.left_header = line < 5'sd0;
        if (index < 6'sd0 && !unit.uy) begin
          cell_now.source = SOURCE_LUMA_ABOVE;
          cell_now.above_addr = 8'((luma_column + 13'd8) >> 5);
          cell_now.quarter = 2'((luma_column + 13'd8) >> 3);
          cell_now.row_extra = 1'b1;
        end else if (index < 6'sd0) begin
          cell_now.has_top = 1'b1;
          cell_now.has_bottom = 1'b1;
          cell_now.top_group = line[0];
          cell_now.read_top = row_base + 8'(signed'(line) + 1);
          cell_now.read_bottom = cell_now.read_top;
          cell_now.write_top = cell_now.read_top;
          cell_now.write_bottom = cell_now.read_top;
        end else begin
          cell_now.has_top = 1'b1;
          cell_now.has_bottom = 1'b1;
          if (line < 5'sd0) begin
            cell_now.top_group = 1'b1;
            cell_now.read_top = 8'(EDGE_BASE) + 8'(unit.edge_left) * 8'(EDGE_WORDS) + 8'(band);
            cell_now.read_bottom = cell_now.read_top;
          end else begin
            cell_now.top_group = line[0];
            cell_now.read_top = workspace + 8'(band) * 8'd8 + 8'(column >> 1);
            cell_now.read_bottom = cell_now.read_top + 8'd4;
          end
          if (cell_now.last && unit.below) begin
            cell_now.write_top = row_base + 8'(signed'(line) + 1);
            cell_now.write_bottom = cell_now.write_top;
          end else if (line < 5'sd0 && unit.kept) begin
            cell_now.write_top = 8'(EDGE_BASE) + 8'(unit.edge_deferred) * 8'(EDGE_WORDS) + 8'(band);
            cell_now.write_bottom = cell_now.write_top;
          end else if (line < 5'sd0) begin
            cell_now.write_top = workspace + 8'(band) * 8'd8 + 8'd3;
            cell_now.write_bottom = cell_now.write_top + 8'd4;
          end else begin
            cell_now.write_top = cell_now.read_top;
            cell_now.write_bottom = cell_now.read_bottom;
          end
        end
      end
      PASS_CHROMA_VERTICAL: begin
        cell_now.second_off = 1'b1;
        if (index < 6'sd0) begin
          cell_now.source = SOURCE_SLOT_COLUMNS;
          cell_now.set = unit.slot_left[1];
          cell_now.above_addr = left_slot + 8'(row >> 2);
          cell_now.quarter = {plane, row[1]};
          cell_now.half = row[0];
          if (unit.below && row == 3'd7) begin
            cell_now.early = 1'b1;
            cell_now.early_set = unit.slot_left[1];
            cell_now.early_addr = left_slot + (plane ? 8'd4 : 8'd3);
            cell_now.early_kind = EARLY_CORNER;
          end
        end else begin
          cell_now.has_top = 1'b1;
          cell_now.top_group = index[0] ^ row[0];
          cell_now.read_top = workspace + 8'(WORK_CHROMA) + {3'd0, plane, 4'd0} + {4'd0, row, 1'b0} + 8'(index >>> 1);
          cell_now.write_top = cell_now.read_top;
        end
      end
      default: begin
        cell_now.second_off = deferred || (line == 5'sd3 && unit.right);
        cell_now.left_header = deferred;
        if (index < 6'sd0 && !unit.uy) begin
          cell_now.source = SOURCE_CHROMA_ABOVE;
          cell_now.set = 1'b1;
          if (deferred) begin
            cell_now.above_addr = 8'(unit.x >> 5);
          end else begin
            cell_now.two_words = chunk[0];
            cell_now.odd_chunk = chunk[0];
            cell_now.entry = chunk[0];
            cell_now.above_addr = 8'((chunk + 9'd1) >> 1);
            cell_now.early = chunk[0];
            cell_now.early_set = 1'b1;
            cell_now.early_addr = 8'(chunk >> 1);
            cell_now.early_kind = EARLY_CHUNK;
          end
        end else if (index < 6'sd0 && deferred) begin
          cell_now.source = SOURCE_DEFERRED;
          cell_now.has_top = 1'b1;
          cell_now.read_top = row_base + 8'd13;
          cell_now.write_top = cell_now.read_top;
        end else if (index < 6'sd0) begin
          cell_now.has_bottom = 1'b1;
          cell_now.top_group = line[0];
          cell_now.read_bottom = row_base + 8'd9 + {6'd0, plane, 1'b0} + 8'(column >> 1);
          cell_now.write_bottom = cell_now.read_bottom;
        end else if (deferred) begin
          cell_now.source = SOURCE_SLOT_ROWS;
          cell_now.set = unit.slot_left[1];
          cell_now.above_addr = left_slot + 8'(index >>> 1);
          cell_now.quarter = {plane, index[0]};

          // Give rows 0-15 hold entry 1, because the first cell's word still holds entry 0 until its write-back
          cell_now.entry = !index[1];
          cell_now.half = cell_now.last && unit.chroma_rows[0];
          if (index == 6'sd0) begin
            cell_now.early = 1'b1;
            cell_now.early_set = unit.slot_left[1];
            cell_now.early_addr = left_slot + 8'd4;
            cell_now.early_kind = EARLY_RECORDS;
          end
        end else begin
          cell_now.has_top = 1'b1;
          cell_now.has_bottom = !(cell_now.last && unit.chroma_rows[0]);
          cell_now.top_group = line[0];
          cell_now.read_top = workspace + 8'(WORK_CHROMA) + {3'd0, plane, 4'd0} + 8'(band) * 8'd4 + 8'(column >> 1);
          cell_now.read_bottom = cell_now.read_top + 8'd2;
          cell_now.write_top = cell_now.read_top;
          if (cell_now.last && unit.below) begin
            cell_now.write_bottom = row_base + 8'd9 + {6'd0, plane, 1'b0} + 8'(column >> 1);
          end else begin
            cell_now.write_bottom = cell_now.read_bottom;
          end
        end
      end
    endcase
  end

  // Issue a cell or an empty cell every second cycle
  assign hold = input_waiting | output_starving;
  assign issue = generating && phase && empties == 2'd0 && !(index == (has_margin ? -6'sd1 : 6'sd0) && hold);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      generating <= 1'b0;
      phase <= 1'b0;
      drain <= 4'd0;
      pass <= PASS_LUMA_VERTICAL;
      plane <= 1'b0;
      line <= 5'sd0;
      index <= 6'sd0;
      deferred <= 1'b0;
      empties <= 2'd0;
      empty_run <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      generating <= 1'b1;
      phase <= 1'b1;
      drain <= 4'd0;
      pass <= PASS_LUMA_VERTICAL;
      plane <= 1'b0;
      line <= 5'sd0;
      index <= unit.left ? -6'sd1 : 6'sd0;
      deferred <= 1'b0;
      empties <= 2'd0;
      empty_run <= 5'd0;
    end else begin
      phase <= !phase;
      if (drain != 4'd0) begin
        drain <= drain - 4'd1;
        if (drain == 4'd1) begin
          busy <= 1'b0;
        end
      end
      if (generating && phase) begin
        if (!issue) begin
          empty_run <= empty_run + 5'd1;
          if (empties != 2'd0) begin
            empties <= empties - 2'd1;
          end
        end else begin
          empty_run <= 5'd0;
          if (index != last_index) begin
            index <= index + 6'sd1;
          end else begin
            pass <= next_pass;
            plane <= next_plane;
            line <= next_line;
            deferred <= next_deferred;
            index <= next_margin ? -6'sd1 : 6'sd0;

            // Add a third empty cell after a short line, whose above-row write-back would meet the next first read
            empties <= short_line ? 2'd3 : 2'd2;
            if (walk_done) begin
              generating <= 1'b0;
              drain <= 4'd10;
            end
          end
        end
      end
    end
  end

  // Move the cells along every second cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issued <= '0;
      reading <= '0;
      window_cell <= '0;
      filter_cell <= '0;
      writing <= '0;
    end else if (phase) begin
      issued <= issue ? cell_now : '0;
      reading <= issued;
      window_cell <= reading;
      filter_cell <= window_cell;
      writing <= filter_cell;
    end
  end

  // Mark the memories of each access of an issued cell
  always_comb begin
    use_early = '0;
    use_read = '0;
    use_write = '0;
    use_second = '0;
    if (issue) begin
      use_early[cell_now.early_set ? MEM_CA : MEM_LA] = cell_now.early;
      if (cell_now.source == SOURCE_TILES || cell_now.source == SOURCE_DEFERRED) begin
        use_read[MEM_A] = (cell_now.has_top && !cell_now.top_group) || (cell_now.has_bottom && cell_now.top_group);
        use_read[MEM_B] = (cell_now.has_top && cell_now.top_group) || (cell_now.has_bottom && !cell_now.top_group);
      end else begin
        use_read[cell_now.set ? MEM_CA : MEM_LA] = 1'b1;
      end
      use_read[MEM_CA] = use_read[MEM_CA] || cell_now.row_extra;
      use_write[MEM_A] = use_read[MEM_A];
      use_write[MEM_B] = use_read[MEM_B];
      use_write[MEM_LA] = use_read[MEM_LA];
      use_write[MEM_CA] = use_read[MEM_CA] && !cell_now.row_extra;
      use_second[MEM_CA] = cell_now.two_words;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 11; k++) begin
        usage[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 10; k++) begin
        usage[k] <= usage[k + 1];
      end
      usage[1] <= usage[2] | use_early;
      usage[2] <= usage[3] | use_read;
      usage[9] <= usage[10] | use_write;
      usage[10] <= use_second;
    end
  end

  assign pass_next = usage[1];

  // Keep the second write of a two-word cell for the cycle after the write-back
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= phase && writing.valid && writing.two_words;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase && writing.valid && writing.two_words) begin
      second_addr <= writing.above_addr;
      second_plane <= writing.plane;
    end
  end

  // Drive the working-buffer ports: reads on even cycles, write-back on odd ones
  always_comb begin
    port_a = '0;
    port_b = '0;
    if (!phase && reading.valid && (reading.source == SOURCE_TILES || reading.source == SOURCE_DEFERRED)) begin
      if (reading.has_top && !reading.top_group) begin
        port_a.ce = 1'b1;
        port_a.addr = reading.read_top;
      end
      if (reading.has_top && reading.top_group) begin
        port_b.ce = 1'b1;
        port_b.addr = reading.read_top;
      end
      if (reading.has_bottom && reading.top_group) begin
        port_a.ce = 1'b1;
        port_a.addr = reading.read_bottom;
      end
      if (reading.has_bottom && !reading.top_group) begin
        port_b.ce = 1'b1;
        port_b.addr = reading.read_bottom;
      end
    end
    if (phase && writing.valid && (writing.source == SOURCE_TILES || writing.source == SOURCE_DEFERRED)) begin
      if (writing.has_top && !writing.top_group) begin
        port_a.ce = 1'b1;
        port_a.we = 1'b1;
        port_a.addr = writing.write_top;
        port_a.wdata = (writing.source == SOURCE_DEFERRED) ? {64'd0, deferred_word} : {attrs[2][63:0], top_out};
      end
      if (writing.has_top && writing.top_group) begin
        port_b.ce = 1'b1;
        port_b.we = 1'b1;
        port_b.addr = writing.write_top;
        port_b.wdata = {attrs[2][63:0], top_out};
      end
      if (writing.has_bottom && writing.top_group) begin
        port_a.ce = 1'b1;
        port_a.we = 1'b1;
        port_a.addr = writing.write_bottom;
        port_a.wdata = {attrs[2][127:64], bottom_out};
      end
      if (writing.has_bottom && !writing.top_group) begin
        port_b.ce = 1'b1;
        port_b.we = 1'b1;
        port_b.addr = writing.write_bottom;
        port_b.wdata = {attrs[2][127:64], bottom_out};
      end
    end
  end

  // Drive the above-row reads: early reads on odd cycles, cell reads on even ones
  always_comb begin
    row_read_valid = '0;
    row_read_addr = '0;
    row_read_entry = '0;
    if (phase && issued.valid && issued.early) begin
      row_read_valid[issued.early_set] = 1'b1;
      row_read_entry[issued.early_set] = issued.early_kind != EARLY_CHUNK;
      if (issued.early_set) begin
        row_read_addr[15:8] = issued.early_addr;
      end else begin
        row_read_addr[7:0] = issued.early_addr;
      end
    end
    if (!phase && reading.valid && reading.source != SOURCE_TILES && reading.source != SOURCE_DEFERRED) begin
      row_read_valid[reading.set] = 1'b1;
      row_read_entry[reading.set] = reading.entry;
      if (reading.set) begin
        row_read_addr[15:8] = reading.above_addr;
      end else begin
        row_read_addr[7:0] = reading.above_addr;
      end
    end
    if (!phase && reading.valid && reading.row_extra) begin
      row_read_valid[1] = 1'b1;
      row_read_entry[1] = 1'b1;
      row_read_addr[15:8] = reading.above_addr;
    end
  end

  // Select the above-row quarter of a cell: a luma tile or a packed slot word
  logic [319:0] above_quarter;
  logic [319:0] early_quarter;
  logic [1279:0] early_data;

  always_comb begin
    logic [1279:0] data;
    data = reading.set ? ca_read_data : la_read_data;
    case (reading.quarter)
      2'd0: above_quarter = data[319:0];
      2'd1: above_quarter = data[639:320];
      2'd2: above_quarter = data[959:640];
      default: above_quarter = data[1279:960];
    endcase
    early_data = reading.early_set ? ca_read_data : la_read_data;
    early_quarter = reading.plane ? early_data[639:320] : early_data[319:0];
  end

  // Gather the chroma rows 61 to 63 of a first cell from one or two chunk pairs
  logic [319:0] above_chroma_tile;

  always_comb begin
    logic [239:0] chunk_even;
    logic [239:0] chunk_odd;
    chunk_even = reading.plane ? ca_read_data[719:480] : ca_read_data[239:0];
    chunk_odd = reading.plane ? ca_read_data[959:720] : ca_read_data[479:240];
    above_chroma_tile = '0;
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (reading.deferred) begin
          above_chroma_tile[10 * (8 * (r + 1) + c) +: 10] = chunk_even[10 * (8 * r + c) +: 10];
        end else if (reading.two_words) begin
          above_chroma_tile[10 * (8 * (r + 1) + c) +: 10] = chunk_hold[10 * (4 * r + c) +: 10];
        end else begin
          above_chroma_tile[10 * (8 * (r + 1) + c) +: 10] = chunk_even[10 * (8 * r + c + 4) +: 10];
        end
        if (reading.odd_chunk) begin
          above_chroma_tile[10 * (8 * (r + 1) + c + 4) +: 10] = chunk_even[10 * (8 * r + c) +: 10];
        end else begin
          above_chroma_tile[10 * (8 * (r + 1) + c + 4) +: 10] = chunk_odd[10 * (8 * r + c) +: 10];
        end
      end
    end
  end

  // Capture the read through the source select, group swap and transpose
  always_comb begin
    logic [383:0] top_data;
    logic [383:0] bottom_data;
    logic [319:0] top_tile;
    logic [319:0] bottom_tile;
    top_data = reading.top_group ? read_data_b : read_data_a;
    bottom_data = reading.top_group ? read_data_a : read_data_b;
    top_tile = top_data[319:0];
    bottom_tile = bottom_data[319:0];
    case (reading.source)
      SOURCE_LUMA_ABOVE: begin
        bottom_tile = above_quarter;
      end
      SOURCE_CHROMA_ABOVE: begin
        bottom_tile = above_chroma_tile;
      end
      SOURCE_SLOT_COLUMNS: begin
        top_tile = '0;
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            top_tile[10 * (8 * r + c + 4) +: 10] = reading.half ? above_quarter[10 * (4 * r + c + 16) +: 10]
                                                                : above_quarter[10 * (4 * r + c) +: 10];
          end
        end
      end
      SOURCE_SLOT_ROWS: begin
        top_tile = '0;
        bottom_tile = '0;
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            top_tile[10 * (8 * r + c) +: 10] = above_quarter[10 * (4 * r + c) +: 10];
            bottom_tile[10 * (8 * r + c) +: 10] = above_quarter[10 * (4 * r + c + 16) +: 10];
          end
        end
      end
      SOURCE_DEFERRED: begin
        top_tile = '0;
        bottom_tile = '0;
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            top_tile[10 * (8 * r + c) +: 10] = reading.plane ? read_data_a[10 * (4 * r + c) +: 10]
                                                             : read_data_a[10 * (4 * r + c + 16) +: 10];
            bottom_tile[10 * (8 * r + c) +: 10] = reading.plane ? read_data_a[10 * (4 * r + c + 16) +: 10]
                                                                : read_data_a[10 * (4 * r + c) +: 10];
          end
        end
      end
      default: begin
      end
    endcase
    captured_attrs = (reading.source == SOURCE_TILES) ? {bottom_data[383:320], top_data[383:320]} : '0;
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 8; k++) begin
        if (reading.vertical) begin
          captured[10 * (8 * l + k) +: 10] = (l < 4) ? top_tile[10 * (8 * l + k) +: 10]
                                                     : bottom_tile[10 * (8 * (l - 4) + k) +: 10];
        end else begin
          captured[10 * (8 * l + k) +: 10] = (k < 4) ? top_tile[10 * (8 * k + l) +: 10]
                                                     : bottom_tile[10 * (8 * (k - 4) + l) +: 10];
        end
      end
    end
  end

  // Keep the lower chunk, the extra read and the records of the deferred strip
  always_ff @(posedge gated_clk) begin
    if (!phase && reading.valid && reading.early && reading.early_kind == EARLY_CHUNK) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 4; c++) begin
          chunk_hold[10 * (4 * r + c) +: 10] <= reading.plane ? ca_read_data[720 + 10 * (8 * r + c + 4) +: 10]
                                                              : ca_read_data[240 + 10 * (8 * r + c + 4) +: 10];
        end
      end
    end else if (phase && writing.valid && writing.two_words) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 4; c++) begin
          chunk_hold[10 * (4 * r + c) +: 10] <= bottom_out[10 * (8 * (r + 1) + c + 4) +: 10];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!phase && reading.valid && reading.early && reading.early_kind == EARLY_CORNER) begin
      extra <= early_quarter;
    end else if (phase && reading.valid && reading.row_extra) begin
      case (reading.quarter)
        2'd0: extra <= {240'd0, ca_read_data[1039:960]};
        2'd1: extra <= {240'd0, ca_read_data[1119:1040]};
        2'd2: extra <= {240'd0, ca_read_data[1199:1120]};
        default: extra <= {240'd0, ca_read_data[1279:1200]};
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!phase && reading.valid && reading.early && reading.early_kind == EARLY_RECORDS) begin
      records <= reading.plane ? early_data[831:736] : early_data[735:640];
    end
  end

  // Build the boundary operation of the captured cell on odd cycles, the inner one on even cycles
  always_comb begin
    logic [63:0] top_attr;
    logic [63:0] bottom_attr;
    header0_t    offsets;
    cell_t       operated;
    operated = phase ? reading : window_cell;
    offsets = operated.left_header ? pass_left_header : pass_header;
    top_attr = phase ? captured_attrs[63:0] : attrs[0][63:0];
    bottom_attr = phase ? captured_attrs[127:64] : attrs[0][127:64];

    // chroma segments of the operation
    if (operated.deferred) begin
      case (operated.index[1:0])
        2'd0: next_chroma[0] = records[CHROMA_ATTR_BITS-1:0];
        2'd1: next_chroma[0] = records[24 +: CHROMA_ATTR_BITS];
        2'd2: next_chroma[0] = records[48 +: CHROMA_ATTR_BITS];
        default: next_chroma[0] = records[72 +: CHROMA_ATTR_BITS];
      endcase
      next_chroma[1] = '0;
    end else if (operated.vertical) begin
      next_chroma[0] = {1'b0, top_attr[CHROMA_V +: 20]};
      next_chroma[1] = {1'b0, bottom_attr[CHROMA_V +: 20]};
    end else begin
      next_chroma[0] = {top_attr[CHROMA_BOUNDARY], top_attr[CHROMA_H0 +: 20]};
      next_chroma[1] = {top_attr[CHROMA_BOUNDARY], top_attr[CHROMA_H1 +: 20]};
    end

    // luma segments of the operation
    if (!phase) begin
      if (operated.vertical) begin
        next_segment[0] = top_attr[16 * SEG_V1 +: 16];
        next_segment[1] = bottom_attr[16 * SEG_V1 +: 16];
      end else begin
        next_segment[0] = bottom_attr[16 * SEG_H0 +: 16];
        next_segment[1] = bottom_attr[16 * SEG_H1 +: 16];
      end
    end else if (operated.deferred) begin
      case (operated.index[1:0])
        2'd0: next_segment[0] = records[15:0];
        2'd1: next_segment[0] = records[31:16];
        2'd2: next_segment[0] = records[47:32];
        default: next_segment[0] = records[63:48];
      endcase
      next_segment[1] = '0;
    end else if (operated.vertical) begin
      next_segment[0] = top_attr[16 * SEG_V0 +: 16];
      next_segment[1] = bottom_attr[16 * SEG_V0 +: 16];
    end else begin
      next_segment[0] = top_attr[16 * SEG_H0 +: 16];
      next_segment[1] = top_attr[16 * SEG_H1 +: 16];
    end

    // samples of both sides, line by line
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 8; i++) begin
        if (phase) begin
          next_p[10 * (8 * l + i) +: 10] = window[0][10 * (8 * l + 7 - i) +: 10];
          next_q[10 * (8 * l + i) +: 10] = captured[10 * (8 * l + i) +: 10];
        end else if (i < 4) begin
          next_p[10 * (8 * l + i) +: 10] = window[0][10 * (8 * l + 3 - i) +: 10];
          next_q[10 * (8 * l + i) +: 10] = window[0][10 * (8 * l + 4 + i) +: 10];
        end else begin
          next_p[10 * (8 * l + i) +: 10] = window[1][10 * (8 * l + 11 - i) +: 10];
          next_q[10 * (8 * l + i) +: 10] = 10'd0;
        end
      end
    end

    next_inner = !phase;
    next_luma_valid = operated.valid && !operated.pass[1] && (phase ? operated.boundary : operated.inner);
    next_chroma_valid[0] = phase && operated.valid && operated.pass[1] && operated.boundary;
    next_chroma_valid[1] = next_chroma_valid[0] && !operated.second_off;
    next_plane_operation = operated.plane;
    if (!operated.pass[1]) begin
      next_beta = offsets.luma_beta_offset_div2;
      next_tc = offsets.luma_tc_offset_div2;
    end else if (operated.plane) begin
      next_beta = offsets.cr_beta_offset_div2;
      next_tc = offsets.cr_tc_offset_div2;
    end else begin
      next_beta = offsets.cb_beta_offset_div2;
      next_tc = offsets.cb_tc_offset_div2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      luma_in_valid <= 1'b0;
      chroma_in_valid <= '0;
    end else begin
      luma_in_valid <= next_luma_valid;
      chroma_in_valid <= next_chroma_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (next_luma_valid || next_chroma_valid[0]) begin
      operation_p <= next_p;
      operation_q <= next_q;
      operation_segment[0] <= next_segment[0];
      operation_segment[1] <= next_segment[1];
      operation_chroma[0] <= next_chroma[0];
      operation_chroma[1] <= next_chroma[1];
      operation_inner <= next_inner;
      operation_beta <= next_beta;
      operation_tc <= next_tc;
      operation_plane <= next_plane_operation;
    end
  end

  // Bound the samples that an operation may change, none at bS 0
  function automatic logic [5:0] lengths(input logic [15:0] attribute);
    segment_t seg;
    seg = segment_t'(attribute);
    return (seg.bs == 2'd0) ? 6'd0 : {seg.len_q, seg.len_p};
  endfunction

  // Bound the chroma samples likewise, over both halves of a segment
  function automatic logic [5:0] chroma_lengths(input chroma_attr_t attribute);
    logic filtered;
    logic long_filter;
    filtered = (attribute.first.bs != 2'd0) || (attribute.second.bs != 2'd0);
    long_filter = attribute.first.large_blocks || attribute.second.large_blocks;
    if (!filtered) begin
      return 6'd0;
    end else if (!long_filter) begin
      return {3'd1, 3'd1};
    end else if (attribute.boundary) begin
      return {3'd3, 3'd1};
    end
    return {3'd3, 3'd3};
  endfunction

  ilf_luma_filter #(
    .LUMA_LINES (LUMA_LINES),
    .TAG_WIDTH  (LUMA_TAG)
  ) luma_filter (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_valid            (luma_in_valid),
    .in_p                (operation_p[LUMA_LINES*80-1:0]),
    .in_q                (operation_q[LUMA_LINES*80-1:0]),
    .in_attr             ({operation_segment[1], operation_segment[0]}),
    .in_beta_offset_div2 (operation_beta),
    .in_tc_offset_div2   (operation_tc),
    .in_tag              ({operation_inner, lengths(operation_segment[1]), lengths(operation_segment[0])}),
    .out_valid           (luma_out_valid),
    .out_p               (luma_out_p),
    .out_q               (luma_out_q),
    .out_tag             (luma_out_tag)
  );

  // Filter two chroma segments an operation, lines 0 to 3 and 4 to 7
  for (genvar f = 0; f < 2; f++) begin : chroma
    logic [159:0] in_p;
    logic [159:0] in_q;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 4; i++) begin
          in_p[10 * (4 * l + i) +: 10] = operation_p[10 * (8 * (4 * f + l) + i) +: 10];
          in_q[10 * (4 * l + i) +: 10] = operation_q[10 * (8 * (4 * f + l) + i) +: 10];
        end
      end
    end

    ilf_chroma_filter #(
      .TAG_WIDTH (CHROMA_TAG)
    ) filter (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .in_valid            (chroma_in_valid[f]),
      .in_p                (in_p),
      .in_q                (in_q),
      .in_attr             (operation_chroma[f]),
      .in_beta_offset_div2 (operation_beta),
      .in_tc_offset_div2   (operation_tc),
      .in_tag              (chroma_lengths(operation_chroma[f])),
      .out_valid           (chroma_out_valid[f]),
      .out_p               (chroma_out_p[f]),
      .out_q               (chroma_out_q[f]),
      .out_tag             (chroma_out_tag[f])
    );
  end

  // Merge the results: sample i of a side changes only when i is below that side's length
  always_comb begin
    logic [2:0] length_p;
    logic [2:0] length_q;
    merged_write = window[2];
    merged_middle = window[1];
    merged_inner = window[2];
    for (int l = 0; l < 8; l++) begin
      length_p = luma_out_tag[6 * (l / 4) +: 3];
      length_q = luma_out_tag[6 * (l / 4) + 3 +: 3];
      for (int i = 0; i < 8; i++) begin
        if (luma_out_valid && !luma_out_tag[12] && i < int'(length_p)) begin
          merged_write[10 * (8 * l + 7 - i) +: 10] = luma_out_p[10 * (8 * l + i) +: 10];
        end
        if (luma_out_valid && !luma_out_tag[12] && i < int'(length_q)) begin
          merged_middle[10 * (8 * l + i) +: 10] = luma_out_q[10 * (8 * l + i) +: 10];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (luma_out_valid && luma_out_tag[12] && i < int'(length_p)) begin
          merged_inner[10 * (8 * l + 3 - i) +: 10] = luma_out_p[10 * (8 * l + i) +: 10];
        end
        if (luma_out_valid && luma_out_tag[12] && i < int'(length_q)) begin
          merged_inner[10 * (8 * l + 4 + i) +: 10] = luma_out_q[10 * (8 * l + i) +: 10];
        end
      end
    end
    for (int f = 0; f < 2; f++) begin
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 4; i++) begin
          if (chroma_out_valid[f] && i < int'(chroma_out_tag[f][2:0])) begin
            merged_write[10 * (8 * (4 * f + l) + 7 - i) +: 10] = chroma_out_p[f][10 * (4 * l + i) +: 10];
          end
          if (chroma_out_valid[f] && i < int'(chroma_out_tag[f][5:3])) begin
            merged_middle[10 * (8 * (4 * f + l) + i) +: 10] = chroma_out_q[f][10 * (4 * l + i) +: 10];
          end
        end
      end
    end
  end

  // Shift the windows on odd cycles, take the inner results on even ones
  always_ff @(posedge gated_clk) begin
    if (phase) begin
      window[0] <= captured;
      attrs[0] <= captured_attrs;
      window[1] <= window[0];
      attrs[1] <= attrs[0];
      window[2] <= merged_middle;
      attrs[2] <= attrs[1];
    end else begin
      window[2] <= merged_inner;
    end
  end

  // Turn the written cell back into tiles and packed words
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (writing.vertical) begin
          top_out[10 * (8 * r + c) +: 10] = merged_write[10 * (8 * r + c) +: 10];
          bottom_out[10 * (8 * r + c) +: 10] = merged_write[10 * (8 * (r + 4) + c) +: 10];
        end else begin
          top_out[10 * (8 * r + c) +: 10] = merged_write[10 * (8 * c + r) +: 10];
          bottom_out[10 * (8 * r + c) +: 10] = merged_write[10 * (8 * c + r + 4) +: 10];
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        deferred_word[10 * (4 * r + c) +: 10] = writing.plane ? top_out[10 * (8 * r + c) +: 10]
                                                              : bottom_out[10 * (8 * r + c) +: 10];
        deferred_word[10 * (4 * r + c + 16) +: 10] = writing.plane ? bottom_out[10 * (8 * r + c) +: 10]
                                                                   : top_out[10 * (8 * r + c) +: 10];
        packed_columns[10 * (4 * r + c) +: 10] = top_out[10 * (8 * r + c + 4) +: 10];
        packed_columns[10 * (4 * r + c + 16) +: 10] = top_out[10 * (8 * r + c + 4) +: 10];
        packed_rows[10 * (4 * r + c) +: 10] = top_out[10 * (8 * r + c) +: 10];
        packed_rows[10 * (4 * r + c + 16) +: 10] = bottom_out[10 * (8 * r + c) +: 10];
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (!phase) begin
          chunk_vector[10 * (8 * r + c) +: 10] = chunk_hold[10 * (4 * r + c) +: 10];
        end else if (writing.deferred) begin
          chunk_vector[10 * (8 * r + c) +: 10] = bottom_out[10 * (8 * (r + 1) + c) +: 10];
        end else begin
          chunk_vector[10 * (8 * r + c) +: 10] = bottom_out[10 * (8 * (r + 1) + c + 4) +: 10];
        end
        chunk_vector[10 * (8 * r + c + 4) +: 10] = bottom_out[10 * (8 * (r + 1) + c) +: 10];
      end
    end
  end

  // Write the above-row words through their hold registers
  always_comb begin
    logic [31:0]  quarter_mask;
    logic [319:0] quarter_data;
    row_write_valid = 1'b0;
    row_write_set = 1'b0;
    row_write_addr = '0;
    row_write_entry = 1'b0;
    row_write_mask = '0;
    quarter_mask = '1;

    // Repeat one quarter or one chunk across the word, so that only the mask places it
    case (writing.source)
      SOURCE_LUMA_ABOVE: quarter_data = bottom_out;
      SOURCE_SLOT_COLUMNS: quarter_data = packed_columns;
      default: quarter_data = packed_rows;
    endcase
    if (!phase || writing.source == SOURCE_CHROMA_ABOVE) begin
      row_write_data = {320'd0, chunk_vector, chunk_vector, chunk_vector, chunk_vector};
    end else begin
      row_write_data = {4{quarter_data}};
    end
    if (phase && writing.valid && writing.source != SOURCE_TILES && writing.source != SOURCE_DEFERRED) begin
      row_write_valid = 1'b1;
      row_write_set = writing.set;
      row_write_addr = writing.two_words ? writing.early_addr : writing.above_addr;
      row_write_entry = writing.entry && !writing.two_words;
      if (writing.source == SOURCE_SLOT_COLUMNS) begin
        quarter_mask = writing.half ? 32'hffff0000 : 32'h0000ffff;
      end else if (writing.source == SOURCE_SLOT_ROWS) begin
        quarter_mask = writing.half ? 32'h0000ffff : 32'hffffffff;
      end
      if (writing.source == SOURCE_CHROMA_ABOVE) begin
        for (int plane_index = 0; plane_index < 2; plane_index++) begin
          for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 4; c++) begin
              if (writing.plane == 1'(plane_index)) begin
                row_write_mask[48 * plane_index + 8 * r + c] = writing.deferred;
                row_write_mask[48 * plane_index + 8 * r + c + 4] = !writing.deferred && !writing.odd_chunk;
                row_write_mask[48 * plane_index + 24 + 8 * r + c + 4] = !writing.deferred && writing.odd_chunk;
                row_write_mask[48 * plane_index + 24 + 8 * r + c] = !writing.deferred && !writing.odd_chunk;
              end
            end
          end
        end
      end else begin
        for (int q = 0; q < 4; q++) begin
          row_write_mask[32 * q +: 32] = (writing.quarter == 2'(q)) ? quarter_mask : 32'd0;
        end
      end
    end else if (!phase && second_valid) begin
      row_write_valid = 1'b1;
      row_write_set = 1'b1;
      row_write_addr = second_addr;
      row_write_entry = 1'b1;
      for (int plane_index = 0; plane_index < 2; plane_index++) begin
        for (int r = 0; r < 3; r++) begin
          for (int c = 0; c < 4; c++) begin
            row_write_mask[48 * plane_index + 8 * r + c] = second_plane == 1'(plane_index);
          end
        end
      end
    end
  end

  // Hand every written cell to the packing stage and the gather registers
  assign wb_valid = phase && writing.valid;
  assign wb_unit = unit;
  assign wb_tag.pass = writing.pass;
  assign wb_tag.plane = writing.plane;
  assign wb_tag.line = writing.line;
  assign wb_tag.index = writing.index;
  assign wb_tag.last = writing.last;
  assign wb_tag.deferred = writing.deferred;
  assign wb_samples = {bottom_out, top_out};
  assign wb_extra = extra;
  assign wb_attrs = attrs[2];

  // Check that every word a pass reads is written back to its target seven or eight cycles later
  typedef struct packed {
    logic       valid;
    logic       eight;
    logic [7:0] addr;
    logic       moved;
  } expect_t;

  expect_t expect_line [4][9];
  expect_t expect_now [4];
  logic    access_now [4];
  logic    write_now [4];
  logic [7:0] write_addr_now [4];

  always_comb begin
    logic moved;
    for (int m = 0; m < 4; m++) begin
      expect_now[m] = '0;
    end
    // Accept a new address only for the cells that the table of first and last cells moves
    moved = (reading.pass == PASS_LUMA_VERTICAL && reading.index == 6'sd7)
          || (reading.pass == PASS_LUMA_HORIZONTAL && (reading.line < 5'sd0 || reading.last))
          || (reading.pass == PASS_CHROMA_HORIZONTAL && reading.last);
    if (!phase && reading.valid && (reading.source == SOURCE_TILES || reading.source == SOURCE_DEFERRED)) begin
      expect_now[MEM_A] = '{valid: port_a.ce, eight: 1'b0, addr: port_a.addr, moved: moved};
      expect_now[MEM_B] = '{valid: port_b.ce, eight: 1'b0, addr: port_b.addr, moved: moved};
    end else if (!phase && reading.valid) begin
      expect_now[reading.set ? MEM_CA : MEM_LA] = '{valid: 1'b1, eight: reading.two_words,
                                                     addr: reading.above_addr, moved: 1'b0};
    end
    if (phase && issued.valid && issued.early && issued.early_kind == EARLY_CHUNK) begin
      expect_now[MEM_CA] = '{valid: 1'b1, eight: 1'b1, addr: issued.early_addr, moved: 1'b0};
    end
    access_now[MEM_A] = port_a.ce;
    access_now[MEM_B] = port_b.ce;
    access_now[MEM_LA] = row_read_valid[0] || (row_write_valid && !row_write_set);
    access_now[MEM_CA] = row_read_valid[1] || (row_write_valid && row_write_set);
    write_now[MEM_A] = port_a.ce && port_a.we;
    write_now[MEM_B] = port_b.ce && port_b.we;
    write_now[MEM_LA] = row_write_valid && !row_write_set;
    write_now[MEM_CA] = row_write_valid && row_write_set;
    write_addr_now[MEM_A] = port_a.addr;
    write_addr_now[MEM_B] = port_b.addr;
    write_addr_now[MEM_LA] = row_write_addr;
    write_addr_now[MEM_CA] = row_write_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 9; k++) begin
          expect_line[m][k] <= '0;
        end
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        expect_line[m][0] <= expect_now[m];
        for (int k = 1; k < 9; k++) begin
          expect_line[m][k] <= expect_line[m][k - 1];
        end
      end
    end
  end

  // Check only out of reset; an unknown reset before the synchronizer settles skips the checks too
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        if (expect_line[m][6].valid && !expect_line[m][6].eight) begin
          assert (write_now[m] && (write_addr_now[m] == expect_line[m][6].addr || expect_line[m][6].moved))
            else $error("pass: memory %0d word %0d not written back seven cycles after its read", m, expect_line[m][6].addr);
        end
        if (expect_line[m][7].valid && expect_line[m][7].eight) begin
          assert (write_now[m] && write_addr_now[m] == expect_line[m][7].addr)
            else $error("pass: memory %0d word %0d not written back eight cycles after its read", m, expect_line[m][7].addr);
        end
        assert (access_now[m] == usage[0][m])
          else $error("pass: memory %0d access differs from the one announced on pass_next", m);
      end
      if (busy && generating && phase && !issue) begin
        assert (empty_run < 5'd16)
          else $error("pass: more than 16 empty cells in a row");
      end
    end
  end

endmodule
