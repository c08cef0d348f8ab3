// Packed margin words
module ilf_buf_pack
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           wb_valid,
  input  unit_t          wb_unit,
  input  cell_tag_t      wb_tag,
  input  logic [639:0]   wb_samples,
  input  logic [319:0]   wb_extra,
  input  logic [127:0]   wb_attrs,

  output logic           write_valid,
  output logic           write_group,
  output logic [7:0]     write_addr,
  output logic [383:0]   write_data,
  input  logic           write_grant,

  output logic           slot_valid,
  output logic [1:0]     slot_index,
  output logic [4:0]     slot_position,
  output logic [319:0]   slot_data,
  input  logic           slot_ready,

  output logic           pack_busy
);

  // Row-store word numbers: R0 to R5, then D
  localparam logic [2:0] WORD_DEFERRED = 3'd6;

  logic              gated_clk;

  // cell decode
  logic              luma_horizontal;
  logic              chroma_vertical;
  logic              chroma_horizontal;
  logic signed [4:0] line;
  logic signed [5:0] index;
  logic              plane;
  logic              first_cell;
  logic [2:0]        last_luma_strip;
  logic [1:0]        last_chroma_strip;
  logic              tail_cell;

  // slot quarters in collection
  logic [319:0]      quarter [5];
  logic [4:0]        quarter_position [5];
  logic [4:0]        quarter_used;
  logic [4:0]        quarter_complete;
  logic [4:0]        quarter_load;
  logic [4:0]        quarter_done;
  logic [4:0]        quarter_place [5];
  logic              luma_sao;
  logic              chroma_sao;
  logic              margin;
  logic              records;

  // row-store words in collection: register 0 holds R0 then D, 1 holds R1, R3, R5, 2 holds R2, R4
  logic [319:0]      row_word [3];
  logic [2:0]        row_number [3];
  logic [2:0]        row_used;
  logic [2:0]        row_complete;
  logic [2:0]        row_load;
  logic [2:0]        row_done;
  logic [2:0]        row_place [3];
  logic              luma_row;
  logic              chroma_row;
  logic              corner;

  // senders
  logic              slot_active;
  logic              slot_taken;
  logic [2:0]        slot_select;
  logic [1:0]        slot_own;
  logic              row_store;
  logic              write_active;
  logic [1:0]        write_select;
  tile_place_t       write_place;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (wb_valid | pack_busy),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the cell
  assign luma_horizontal = wb_valid & (wb_tag.pass == PASS_LUMA_HORIZONTAL);
  assign chroma_vertical = wb_valid & (wb_tag.pass == PASS_CHROMA_VERTICAL);
  assign chroma_horizontal = wb_valid & (wb_tag.pass == PASS_CHROMA_HORIZONTAL);
  assign line = wb_tag.line;
  assign index = wb_tag.index;
  assign plane = wb_tag.plane;
  assign first_cell = (index == -6'sd1);
  assign last_luma_strip = wb_unit.right ? 3'd6 : 3'(wb_unit.luma_cols - 4'd1);
  assign last_chroma_strip = 2'(wb_unit.chroma_cols - 3'd1);
  assign tail_cell = wb_tag.last & wb_unit.chroma_rows[0];

  // Select the slot deposits
  assign luma_sao = luma_horizontal & wb_unit.right & (line == 5'sd6);
  assign chroma_sao = chroma_horizontal & wb_unit.right & ~wb_tag.deferred & (line == 5'sd3);
  assign margin = chroma_vertical & wb_unit.right & (index == 6'sd3);
  assign records = margin & ~line[0];

  // Select the row-store deposits
  assign luma_row = luma_horizontal & wb_unit.below & (index == 6'sd6);
  assign chroma_row = chroma_horizontal & wb_unit.below & (index == 6'sd3);
  assign corner = chroma_vertical & wb_unit.below & wb_unit.left & first_cell & (line == 5'sd7);

  // Place each deposit in a quarter register
  always_comb begin
    quarter_load = '0;
    quarter_done = '0;
    for (int n = 0; n < 5; n++) begin
      quarter_place[n] = quarter_position[n];
    end

    // luma SAO columns: position 8 from the first cell, 9 to 12 from two cells each
    if (luma_sao && first_cell) begin
      quarter_load[0] = 1'b1;
      quarter_done[0] = 1'b1;
      quarter_place[0] = 5'd8;
    end
    for (int n = 1; n < 5; n++) begin
      if (luma_sao && !first_cell && index[2:1] == 2'(n - 1)) begin
        quarter_load[n] = 1'b1;
        quarter_done[n] = index[0] | wb_tag.last;
        quarter_place[n] = 5'(8 + n);
      end
    end

    // chroma SAO columns: Cb half, then Cr half completes the word
    for (int n = 0; n < 5; n++) begin
      if (chroma_sao && (index == 6'(n - 1))) begin
        quarter_load[n] = 1'b1;
        quarter_done[n] = plane;
        quarter_place[n] = 5'(13 + n);
      end
    end

    // right chroma margin: two tile rows a word, alternating between registers 0 and 1
    for (int n = 0; n < 2; n++) begin
      if (margin && line[1] == 1'(n)) begin
        quarter_load[n] = 1'b1;
        quarter_done[n] = line[0] | (4'(line) == wb_unit.chroma_rows - 4'd1);
        quarter_place[n] = {2'b00, line[2], plane, line[1]};
      end
    end

    // edge records, complete with the last Cr record
    if (records) begin
      quarter_load[4] = 1'b1;
      quarter_done[4] = plane & (line[2:1] == 2'((wb_unit.chroma_rows - 4'd1) >> 1));
      quarter_place[4] = 5'(SLOT_RECORDS);
    end
  end

  // Place each deposit in a row register
  always_comb begin
    row_load = '0;
    row_done = '0;
    for (int n = 0; n < 3; n++) begin
      row_place[n] = row_number[n];
    end

    // luma row 55: strips -1 to 2 in R0, 2 to 6 in R1, 6 and 7 in R2
    if (luma_row && line <= 5'sd2) begin
      row_load[0] = 1'b1;
      row_done[0] = ~wb_unit.left & (3'(line) == ((last_luma_strip < 3'd2) ? last_luma_strip : 3'd2));
      row_place[0] = 3'd0;
    end
    if (luma_row && line >= 5'sd2) begin
      row_load[1] = 1'b1;
      row_done[1] = (3'(line) == ((last_luma_strip < 3'd6) ? last_luma_strip : 3'd6));
      row_place[1] = 3'd1;
    end
    if (luma_row && line >= 5'sd6) begin
      row_load[2] = 1'b1;
      row_done[2] = (3'(line) == last_luma_strip);
      row_place[2] = 3'd2;
    end

    // corner columns from the left neighbour's SAO columns
    if (corner && !plane) begin
      row_load[0] = 1'b1;
      row_done[0] = 1'b1;
      row_place[0] = 3'd0;
    end
    if (corner && plane) begin
      row_load[1] = 1'b1;
      row_place[1] = 3'd3;
      row_load[2] = 1'b1;
      row_place[2] = 3'd4;
    end

    // chroma row 27: Cb in R3 and R4, Cr in R4 and R5
    if (chroma_row && !plane && (wb_tag.deferred || line <= 5'sd3)) begin
      row_load[1] = 1'b1;
      row_done[1] = wb_unit.left ? wb_tag.deferred
                                 : (2'(line) == ((last_chroma_strip < 2'd3) ? last_chroma_strip : 2'd3));
      row_place[1] = 3'd3;
    end
    if (chroma_row && !plane && !wb_tag.deferred && line == 5'sd3) begin
      row_load[2] = 1'b1;
      row_place[2] = 3'd4;
    end
    if (chroma_row && plane && (wb_tag.deferred || line <= 5'sd2)) begin
      row_load[2] = 1'b1;
      row_done[2] = wb_unit.left ? wb_tag.deferred
                                 : (2'(line) == ((last_chroma_strip < 2'd2) ? last_chroma_strip : 2'd2));
      row_place[2] = 3'd4;
    end
    if (chroma_row && plane && !wb_tag.deferred && line >= 5'sd2) begin
      row_load[1] = 1'b1;
      row_done[1] = (2'(line) == last_chroma_strip);
      row_place[1] = 3'd5;
    end

    // deferred word D: rows 28 to 31 of the deferred strip, Cb then Cr
    if (chroma_row && wb_tag.deferred) begin
      row_load[0] = 1'b1;
      row_done[0] = plane;
      row_place[0] = WORD_DEFERRED;
    end
  end

  // Keep the target stores of the unit in its passes
  always_ff @(posedge gated_clk) begin
    if (wb_valid) begin
      slot_own <= wb_unit.slot_own;
      row_store <= wb_unit.row_store;
    end
  end

  // Collect the slot quarters
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 2; c++) begin
        // luma SAO rows -8 to -1 below a unit row, -4 to -1 and row -5 under a CTU row
        if (luma_sao && first_cell && (wb_unit.uy || r >= 4)) begin
          quarter[0][10 * (16 + 2 * r + c) +: 10] <= wb_samples[10 * (8 * r + 6 + c) +: 10];
        end
        if (luma_sao && first_cell && !wb_unit.uy && r == 0) begin
          quarter[0][10 * (22 + c) +: 10] <= wb_extra[10 * (6 + c) +: 10];
        end

        // luma SAO rows of a cell, the upper or lower half of a word
        for (int n = 1; n < 5; n++) begin
          for (int half = 0; half < 2; half++) begin
            if (luma_sao && !first_cell && index[2:1] == 2'(n - 1) && index[0] == 1'(half)) begin
              quarter[n][10 * (16 * half + 2 * r + c) +: 10] <= wb_samples[10 * (8 * r + 6 + c) +: 10];
            end
          end
        end

        // chroma SAO rows -4 to -1 (from -3 under a CTU row), then rows of a cell, in the plane's half
        for (int p = 0; p < 2; p++) begin
          if (chroma_sao && first_cell && plane == 1'(p) && r >= 4 && (wb_unit.uy || r > 4)) begin
            quarter[0][10 * (16 * p + 2 * r + c) +: 10] <= wb_samples[10 * (8 * r + 2 + c) +: 10];
          end
          for (int n = 1; n < 5; n++) begin
            if (chroma_sao && index == 6'(n - 1) && plane == 1'(p) && (r < 4 || !tail_cell)) begin
              quarter[n][10 * (16 * p + 2 * r + c) +: 10] <= wb_samples[10 * (8 * r + 2 + c) +: 10];
            end
          end
        end
      end
    end

    // right chroma margin, columns 28 to 31 of a tile row
    for (int n = 0; n < 2; n++) begin
      for (int half = 0; half < 2; half++) begin
        for (int r = 0; r < 4; r++) begin
          if (margin && line[1] == 1'(n) && line[0] == 1'(half)) begin
            quarter[n][10 * (16 * half + 4 * r) +: 40] <= wb_samples[10 * (8 * r + 4) +: 40];
          end
        end
      end
    end

    // edge records of the top edges in columns 28 to 31
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (records && plane == 1'(p) && line[2:1] == 2'(q)) begin
          quarter[4][24 * (4 * p + q) +: ilf_pkg::CHROMA_ATTR_BITS] <= {wb_attrs[ilf_pkg::CHROMA_BOUNDARY], wb_attrs[ilf_pkg::CHROMA_H1 +: 20]};
        end
      end
    end

    for (int n = 0; n < 5; n++) begin
      quarter_position[n] <= quarter_place[n];
    end
  end

  // Collect the row-store words, cleared when written so that missing columns stay zero
  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (rst || (write_active && write_grant && write_select == 2'(n))) begin
        row_word[n] <= '0;
      end
    end

    // luma row 55, column c at index c + 10, from row 7 of the cells of rows 48 to 55
    for (int i = 0; i < 96; i++) begin
      if (i >= 2 && i < 74 && luma_row && line == 5'((i - 10) >>> 3)) begin
        row_word[i / 32][10 * (i % 32) +: 10] <= wb_samples[10 * (56 + (i + 6) % 8) +: 10];
      end
    end

    // chroma row 27, column c of plane p at index 38p + c + 6, from row 3 of the cells of rows 24 to 31
    for (int i = 0; i < 76; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (i >= 38 * p + 6 && i < 38 * p + 38 && chroma_row && !wb_tag.deferred && plane == 1'(p)
            && line == 5'((i - 38 * p - 6) >>> 3) && (i - 38 * p < 34 || !wb_unit.right)) begin
          row_word[i < 32 ? 1 : (i < 64 ? 2 : 1)][10 * (i % 32) +: 10] <= wb_samples[10 * (24 + (i + 2 - 6 * p) % 8) +: 10];
        end
        if (i >= 38 * p + 2 && i < 38 * p + 6 && chroma_row && wb_tag.deferred && plane == 1'(p)) begin
          row_word[i < 32 ? 1 : 2][10 * (i % 32) +: 10] <= wb_samples[10 * (24 + i - 38 * p - 2) +: 10];
        end
      end
    end

    // corner columns -10, -9 of luma row 55 and -6, -5 of chroma row 27
    if (corner && !plane) begin
      row_word[0][19:0] <= wb_extra[10 * 14 +: 20];
    end
    if (corner && plane) begin
      row_word[1][19:0] <= wb_extra[10 * 6 +: 20];
      row_word[2][10 * 6 +: 20] <= wb_extra[10 * 22 +: 20];
    end

    // deferred word D, rows 28 to 31 of columns -4 to -1, Cb then Cr
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 4; r++) begin
        if (chroma_row && wb_tag.deferred && plane == 1'(p)) begin
          row_word[0][10 * (16 * p + 4 * r) +: 40] <= wb_samples[10 * (8 * (4 + r)) +: 40];
        end
      end
    end

    for (int n = 0; n < 3; n++) begin
      row_number[n] <= row_place[n];
    end
  end

  // Track which words are partly filled or complete
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      quarter_used <= '0;
      quarter_complete <= '0;
      row_used <= '0;
      row_complete <= '0;
    end else begin
      for (int n = 0; n < 5; n++) begin
        if (slot_taken && slot_select == 3'(n)) begin
          quarter_used[n] <= 1'b0;
          quarter_complete[n] <= 1'b0;
        end else if (quarter_load[n]) begin
          quarter_used[n] <= 1'b1;
          quarter_complete[n] <= quarter_complete[n] | quarter_done[n];
        end
      end
      for (int n = 0; n < 3; n++) begin
        if (write_active && write_grant && write_select == 2'(n)) begin
          row_used[n] <= 1'b0;
          row_complete[n] <= 1'b0;
        end else if (row_load[n]) begin
          row_used[n] <= 1'b1;
          row_complete[n] <= row_complete[n] | row_done[n];
        end
      end
    end
  end

  assign pack_busy = |quarter_used | |row_used;

  // Send one complete slot quarter at a time, kept for the merge in the cycle after it is taken
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_taken <= 1'b0;
      slot_select <= 3'd0;
    end else if (slot_taken) begin
      slot_active <= 1'b0;
      slot_taken <= 1'b0;
    end else if (slot_active) begin
      slot_taken <= slot_ready;
    end else begin
      for (int n = 4; n >= 0; n--) begin
        if (quarter_complete[n]) begin
          slot_active <= 1'b1;
          slot_select <= 3'(n);
        end
      end
    end
  end

  assign slot_valid = slot_active & ~slot_taken;
  assign slot_index = slot_own;
  assign slot_position = quarter_position[slot_select];
  assign slot_data = quarter[slot_select];

  // Send one complete row-store word at a time
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_select <= 2'd0;
    end else if (write_active) begin
      write_active <= ~write_grant;
    end else begin
      for (int n = 2; n >= 0; n--) begin
        if (row_complete[n]) begin
          write_active <= 1'b1;
          write_select <= 2'(n);
        end
      end
    end
  end

  // Address the row-store word
  always_comb begin
    if (row_number[write_select] == WORD_DEFERRED) begin
      write_place = row_deferred(row_store);
    end else begin
      write_place = row_packed(row_store, int'(row_number[write_select]));
    end
  end

  assign write_valid = write_active;
  assign write_group = write_place.group;
  assign write_addr = write_place.addr;
  assign write_data = {64'd0, row_word[write_select]};

  // Check that no cell fills a word that waits to be written
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((quarter_load & quarter_complete) == 5'd0 && (row_load & row_complete) == 3'd0)
        else $error("packing stage fills a complete word: quarters %b rows %b",
                    quarter_load & quarter_complete, row_load & row_complete);
    end
  end

endmodule
