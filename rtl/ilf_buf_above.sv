// Above-row ports and registers
module ilf_buf_above
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic [1:0]     row_read_valid,
  input  logic [15:0]    row_read_addr,
  input  logic [1:0]     row_read_entry,
  input  logic           row_write_valid,
  input  logic           row_write_set,
  input  logic [7:0]     row_write_addr,
  input  logic           row_write_entry,
  input  logic [1279:0]  row_write_data,
  input  logic [127:0]   row_write_mask,
  input  logic [3:0]     pass_next,
  input  logic           rows_hold,

  input  logic           sao_read_valid,
  input  logic           sao_read_set,
  input  logic [7:0]     sao_read_addr,
  output logic           sao_read_grant,

  input  logic           wb_valid,
  input  unit_t          wb_unit,
  input  cell_tag_t      wb_tag,
  input  logic [639:0]   wb_samples,

  input  logic           slot_valid,
  input  logic [1:0]     slot_index,
  input  logic [4:0]     slot_position,
  input  logic [319:0]   slot_data,
  output logic           slot_ready,

  output logic           busy,

  output row_port_t      luma_port,
  output row_port_t      chroma_port,
  input  logic [1279:0]  luma_rdata,
  input  logic [1279:0]  chroma_rdata
);

  // Parts of the right-edge word written by read, merge and write
  localparam logic [1:0] PIECE_LUMA = 2'd0;
  localparam logic [1:0] PIECE_CB = 2'd1;
  localparam logic [1:0] PIECE_CR = 2'd2;

  logic              gated_clk;

  // hold registers; hold 1 is also the luma gather register
  logic [1279:0]     hold [2];
  logic [1:0]        capture;
  logic [1:0]        capture_entry;
  logic [15:0]       capture_addr;
  logic [1:0]        load;
  logic [1:0]        load_set;
  logic [1:0]        write_load;
  logic [1:0]        same_word;
  logic [1279:0]     pass_base;
  logic [1279:0]     pass_merged;

  // gather registers of chroma_above and the right-edge parts
  logic [1279:0]     gather [2];
  logic [119:0]      piece;
  logic [1:0]        piece_kind;
  logic [7:0]        piece_addr;
  logic              piece_pending;
  logic [119:0]      cr_piece;
  logic              cr_pending;
  logic [7:0]        luma_addr;
  logic              luma_pending;
  logic [7:0]        gather_addr [2];
  logic [1:0]        gather_pending;

  // write-back decode
  logic              luma_cell;
  logic              chroma_cell;
  logic [3:0]        strip;
  logic [2:0]        last_luma_strip;
  logic [1:0]        last_chroma_strip;
  logic [7:0]        word_base;
  logic              edge_chroma;
  logic              luma_done;
  logic [1:0]        gather_done;

  // port use in this cycle
  logic              pass_luma;
  logic              pass_chroma;
  logic              merge_luma;
  logic              merge_chroma;
  logic              sao_luma;
  logic              sao_chroma;
  logic              luma_free;
  logic              chroma_free;
  logic              write_luma;
  logic [1:0]        write_gather;
  logic [1:0]        gather_ready;
  logic              piece_ready;
  logic              cr_ready;
  logic              start_piece;
  logic              start_cr;
  logic              start_slot;

  // read, merge and write in flight
  logic              merge_active;
  logic              merge_set;
  logic              merge_slot;
  logic [7:0]        merge_addr;
  logic [1:0]        merge_quarter;
  logic [1:0]        merge_kind;
  logic [1279:0]     merge_data;
  logic [1279:0]     merge_mask;
  logic [1279:0]     merged;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (wb_valid | (|row_read_valid) | row_write_valid | (|capture) | busy | slot_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the write-back of a last cell of a strip below a CTU row
  assign luma_cell = wb_valid & wb_unit.ctu_below & wb_tag.last & (wb_tag.pass == PASS_LUMA_HORIZONTAL);
  assign chroma_cell = wb_valid & wb_unit.ctu_below & wb_tag.last & (wb_tag.pass == PASS_CHROMA_HORIZONTAL);
  assign strip = 4'(wb_tag.line + 5'sd1);
  assign last_luma_strip = wb_unit.right ? 3'd6 : 3'(wb_unit.luma_cols - 4'd1);
  assign last_chroma_strip = 2'(wb_unit.chroma_cols - 3'd1);
  assign word_base = {wb_unit.ctu_x, wb_unit.ux, 1'b0};
  assign edge_chroma = chroma_cell & ~wb_tag.deferred & ~wb_unit.right & (wb_tag.line == 5'sd3);

  // Complete a luma word at its fourth tile or the last strip, a chroma word with its last Cr part
  assign luma_done = luma_cell & ((strip[1:0] == 2'd3) | (strip == {1'b0, last_luma_strip} + 4'd1));
  assign gather_done[0] = chroma_cell & wb_tag.plane
                          & (wb_unit.left ? wb_tag.deferred
                                          : (~wb_tag.deferred & (2'(wb_tag.line) == ((last_chroma_strip < 2'd1) ? last_chroma_strip : 2'd1))));
  assign gather_done[1] = chroma_cell & wb_tag.plane & ~wb_tag.deferred & (wb_tag.line >= 5'sd1)
                          & (2'(wb_tag.line) == last_chroma_strip);

  // Find the hold loads of this edge, from a read of either set
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      load[e] = (capture[0] && capture_entry[0] == 1'(e)) || (capture[1] && capture_entry[1] == 1'(e));
      load_set[e] = capture[1] && capture_entry[1] == 1'(e);
      write_load[e] = row_write_valid && row_write_entry == 1'(e);
      same_word[e] = (row_write_set == load_set[e])
                     && (row_write_addr == (load_set[e] ? capture_addr[15:8] : capture_addr[7:0]));
    end
  end

  // Merge a pass write into the word of its hold register
  assign pass_base = hold[row_write_entry];
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      pass_merged[10 * i +: 10] = row_write_mask[i] ? row_write_data[10 * i +: 10] : pass_base[10 * i +: 10];
    end
  end

  // Load the hold registers from pass reads and writes. A read's load of another word wins over a
  // write on the same edge; a load of the written word takes the write's samples too.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture <= 2'b00;
    end else begin
      capture <= row_read_valid;
    end
    capture_entry <= row_read_entry;
    capture_addr <= row_read_addr;

    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 128; i++) begin
        if (write_load[e] && row_write_mask[i] && (!load[e] || same_word[e])) begin
          hold[e][10 * i +: 10] <= row_write_data[10 * i +: 10];
        end else if (load[e] && load_set[e]) begin
          hold[e][10 * i +: 10] <= chroma_rdata[10 * i +: 10];
        end else if (load[e]) begin
          hold[e][10 * i +: 10] <= luma_rdata[10 * i +: 10];
        end
      end
    end

    // rows 60 to 63 of the last luma cell, a tile of the luma word
    for (int i = 0; i < 4; i++) begin
      if (luma_cell && strip[1:0] == 2'(i)) begin
        hold[1][320 * i +: 320] <= wb_samples[639:320];
      end
    end
  end

  // Collect row 123 and the chroma chunks of rows 61 to 63
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (luma_cell && strip[3:2] == 2'(j) && strip[1:0] == 2'(i)) begin
          gather[j][960 + 80 * i +: 80] <= wb_samples[240 +: 80];
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int h = 0; h < 2; h++) begin
          for (int r = 0; r < 3; r++) begin
            // columns 4 to 7 of chunk 2j + h from columns 0 to 3 of strip 2j + h
            if (chroma_cell && !wb_tag.deferred && wb_tag.plane == 1'(p) && wb_tag.line == 5'(2 * j + h)) begin
              gather[j][480 * p + 240 * h + 10 * (8 * r + 4) +: 40] <= wb_samples[10 * (8 * (5 + r)) +: 40];
            end
            // columns 0 to 3 of chunk 2j + h from columns 4 to 7 of the strip before, or of the deferred strip
            if (chroma_cell && !wb_tag.deferred && wb_tag.plane == 1'(p) && wb_tag.line == 5'(2 * j + h - 1)) begin
              gather[j][480 * p + 240 * h + 10 * (8 * r) +: 40] <= wb_samples[10 * (8 * (5 + r) + 4) +: 40];
            end
            if (chroma_cell && wb_tag.deferred && wb_tag.plane == 1'(p) && j == 0 && h == 0) begin
              gather[j][480 * p + 10 * (8 * r) +: 40] <= wb_samples[10 * (8 * (5 + r)) +: 40];
            end
          end
        end
      end
    end

    // right-edge word: row 123 of strip 7, columns 60 to 63 of chroma strip 3, Cr apart
    if (luma_cell && strip[3]) begin
      piece[79:0] <= wb_samples[240 +: 80];
      piece_kind <= PIECE_LUMA;
      piece_addr <= word_base + 8'd2;
    end
    for (int r = 0; r < 3; r++) begin
      if (edge_chroma && !wb_tag.plane) begin
        piece[40 * r +: 40] <= wb_samples[10 * (8 * (5 + r) + 4) +: 40];
      end
      if (edge_chroma && wb_tag.plane) begin
        cr_piece[40 * r +: 40] <= wb_samples[10 * (8 * (5 + r) + 4) +: 40];
      end
    end
    if (edge_chroma && !wb_tag.plane) begin
      piece_kind <= PIECE_CB;
    end
    if (edge_chroma) begin
      piece_addr <= word_base + 8'd2;
    end

    // word addresses, 4 cx + 2 ux + j
    if (luma_done) begin
      luma_addr <= word_base + {6'd0, strip[3:2]};
    end
    for (int j = 0; j < 2; j++) begin
      if (gather_done[j]) begin
        gather_addr[j] <= word_base + 8'(j);
      end
    end
  end

  // Share out the ports: pass, then the merge write, the output stage, and the queue
  assign pass_luma = row_read_valid[0] | (row_write_valid & ~row_write_set);
  assign pass_chroma = row_read_valid[1] | (row_write_valid & row_write_set);
  assign merge_luma = merge_active & ~merge_set;
  assign merge_chroma = merge_active & merge_set;
  assign sao_luma = sao_read_valid & ~sao_read_set & ~pass_luma & ~merge_luma;
  assign sao_chroma = sao_read_valid & sao_read_set & ~pass_chroma & ~merge_chroma;
  assign sao_read_grant = sao_luma | sao_chroma;
  assign luma_free = ~pass_luma & ~merge_luma & ~sao_luma;
  assign chroma_free = ~pass_chroma & ~merge_chroma & ~sao_chroma;

  // Hold the chroma words and chroma parts while the output stage beside the passes still reads
  // their old contents, which happens in a CTU one unit wide
  assign gather_ready = gather_pending & {2{~rows_hold}};
  assign piece_ready = piece_pending & (~rows_hold | (piece_kind == PIECE_LUMA));
  assign cr_ready = cr_pending & ~rows_hold;

  // Queue: gather words, then the right-edge parts, then slot quarters; a merge read starts only
  // when the pass leaves the set free in the next cycle
  assign write_luma = luma_free & luma_pending;
  assign write_gather[1] = chroma_free & gather_ready[1];
  assign write_gather[0] = chroma_free & gather_ready[0] & ~gather_ready[1];
  assign start_piece = chroma_free & piece_ready & ~(|gather_ready) & ~pass_next[MEM_CA];
  assign start_cr = chroma_free & cr_ready & ~piece_ready & ~(|gather_ready) & ~pass_next[MEM_CA];
  assign start_slot = slot_valid & ~start_piece & ~start_cr
                      & (slot_index[1] ? (chroma_free & ~(|gather_ready) & ~pass_next[MEM_CA])
                                       : (luma_free & ~luma_pending & ~pass_next[MEM_LA]));
  assign slot_ready = start_slot;

  // Track the queue
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      luma_pending <= 1'b0;
      gather_pending <= 2'b00;
      piece_pending <= 1'b0;
      cr_pending <= 1'b0;
      merge_active <= 1'b0;
    end else begin
      luma_pending <= luma_done | (luma_pending & ~write_luma);
      for (int j = 0; j < 2; j++) begin
        gather_pending[j] <= gather_done[j] | (gather_pending[j] & ~write_gather[j]);
      end
      piece_pending <= (luma_cell & strip[3]) | (edge_chroma & ~wb_tag.plane) | (piece_pending & ~start_piece);
      cr_pending <= (edge_chroma & wb_tag.plane) | (cr_pending & ~start_cr);
      merge_active <= start_piece | start_cr | start_slot;
    end
    if (start_piece | start_cr | start_slot) begin
      merge_set <= start_slot ? slot_index[1] : 1'b1;
      merge_slot <= start_slot;
      merge_addr <= start_slot ? slot_addr(slot_index, int'(slot_position[4:2])) : piece_addr;
      merge_quarter <= slot_position[1:0];
      merge_kind <= start_cr ? PIECE_CR : piece_kind;
    end
  end

  // Merge the word read in the cycle before: a slot quarter, or a part of the right-edge word
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      merge_data[320 * q +: 320] = slot_data;
      merge_mask[320 * q +: 320] = {320{merge_slot && merge_quarter == 2'(q)}};
    end
    if (!merge_slot) begin
      for (int r = 0; r < 3; r++) begin
        merge_data[10 * (8 * r) +: 40] = piece[40 * r +: 40];
        merge_mask[10 * (8 * r) +: 40] = {40{merge_kind == PIECE_CB}};
        merge_data[480 + 10 * (8 * r) +: 40] = cr_piece[40 * r +: 40];
        merge_mask[480 + 10 * (8 * r) +: 40] = {40{merge_kind == PIECE_CR}};
      end
      merge_data[960 +: 80] = piece[79:0];
      merge_mask[960 +: 80] = {80{merge_kind == PIECE_LUMA}};
    end
  end
  assign merged = (merge_mask & merge_data) | (~merge_mask & (merge_set ? chroma_rdata : luma_rdata));

  // Drive luma_above
  always_comb begin
    luma_port.ce = pass_luma | merge_luma | sao_luma | write_luma | (start_slot & ~slot_index[1]);
    luma_port.we = (row_write_valid & ~row_write_set) | merge_luma | write_luma;
    if (row_read_valid[0]) begin
      luma_port.addr = row_read_addr[7:0];
    end else if (row_write_valid && !row_write_set) begin
      luma_port.addr = row_write_addr;
    end else if (merge_luma) begin
      luma_port.addr = merge_addr;
    end else if (sao_luma) begin
      luma_port.addr = sao_read_addr;
    end else if (write_luma) begin
      luma_port.addr = luma_addr;
    end else begin
      luma_port.addr = slot_addr(slot_index, int'(slot_position[4:2]));
    end
    if (pass_luma) begin
      luma_port.wdata = pass_merged;
    end else if (merge_luma) begin
      luma_port.wdata = merged;
    end else begin
      luma_port.wdata = hold[1];
    end
  end

  // Drive chroma_above
  always_comb begin
    chroma_port.ce = pass_chroma | merge_chroma | sao_chroma | (|write_gather) | start_piece | start_cr
                     | (start_slot & slot_index[1]);
    chroma_port.we = (row_write_valid & row_write_set) | merge_chroma | (|write_gather);
    if (row_read_valid[1]) begin
      chroma_port.addr = row_read_addr[15:8];
    end else if (row_write_valid && row_write_set) begin
      chroma_port.addr = row_write_addr;
    end else if (merge_chroma) begin
      chroma_port.addr = merge_addr;
    end else if (sao_chroma) begin
      chroma_port.addr = sao_read_addr;
    end else if (write_gather[1]) begin
      chroma_port.addr = gather_addr[1];
    end else if (write_gather[0]) begin
      chroma_port.addr = gather_addr[0];
    end else if (start_piece || start_cr) begin
      chroma_port.addr = piece_addr;
    end else begin
      chroma_port.addr = slot_addr(slot_index, int'(slot_position[4:2]));
    end
    if (pass_chroma) begin
      chroma_port.wdata = pass_merged;
    end else if (merge_chroma) begin
      chroma_port.wdata = merged;
    end else if (write_gather[1]) begin
      chroma_port.wdata = gather[1];
    end else begin
      chroma_port.wdata = gather[0];
    end
  end

  assign busy = luma_pending | (|gather_pending) | piece_pending | cr_pending | merge_active;

  // Check that the pass never meets itself on a set and no register is refilled before its word is written
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(row_write_valid && row_read_valid[row_write_set]))
        else $error("pass reads and writes above-row set %0d in one cycle", row_write_set);
      assert (!(row_read_valid == 2'b11 && row_read_entry[0] == row_read_entry[1]))
        else $error("pass loads hold register %0d from both sets at once", row_read_entry[0]);
      assert (!(luma_cell && luma_pending))
        else $error("luma gather register refilled before its word is written");
      assert (!((luma_cell || luma_pending) && (load[1] || write_load[1])))
        else $error("pass uses hold register 1 while it gathers a luma word");
      assert ((gather_done & gather_pending) == 2'b00)
        else $error("chroma gather word %b completed again before it is written", gather_done & gather_pending);
      assert (!(piece_pending && ((luma_cell && strip[3]) || (edge_chroma && !wb_tag.plane))))
        else $error("right-edge part taken before the last one is written");
      assert (!(cr_pending && edge_chroma && wb_tag.plane))
        else $error("right-edge Cr part taken before the last one is written");
    end
  end

endmodule
