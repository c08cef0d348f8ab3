// Packing stage testbench
module pack_tb;

  import ilf_buf_pkg::*;

  typedef struct {
    string          kind;
    int             first;
    int             second;
    logic [1279:0]  data;
    logic [1279:0]  mask;
    int             writes;
  } expected_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // write-back stream
  logic           wb_valid = 1'b0;
  unit_t          wb_unit = '0;
  cell_tag_t      wb_tag = '0;
  logic [639:0]   wb_samples = '0;
  logic [319:0]   wb_extra = '0;
  logic [127:0]   wb_attrs = '0;

  // packing stage outputs
  logic           write_valid;
  logic           write_group;
  logic [7:0]     write_addr;
  logic [383:0]   write_data;
  logic           write_grant;
  logic           slot_valid;
  logic [1:0]     slot_index;
  logic [4:0]     slot_position;
  logic [319:0]   slot_data;
  logic           slot_ready;
  logic           pack_busy;

  // above-row ports and the requests that meet the packing stage there
  logic [1:0]     row_read_valid = '0;
  logic [15:0]    row_read_addr = '0;
  logic [3:0]     pass_next = '0;
  logic           sao_read_valid = 1'b0;
  logic           sao_read_set = 1'b0;
  logic [7:0]     sao_read_addr = '0;
  logic           sao_read_grant;
  logic           above_busy;
  row_port_t      luma_port;
  row_port_t      chroma_port;
  logic [1279:0]  luma_rdata;
  logic [1279:0]  chroma_rdata;
  logic [1279:0]  luma_memory [256];
  logic [1279:0]  chroma_memory [256];

  // bookkeeping
  expected_t      expected [$];
  int             errors = 0;
  int             checked_rows = 0;
  int             checked_slots = 0;
  int             checked_above = 0;
  int             cells = 0;
  int             units = 0;
  int             grant_share = 60;
  int             seed = 1;
  int             broken = 0;
  logic           grant_roll = 1'b0;
  logic           sao_taken = 1'b0;
  logic           merge_due = 1'b0;
  logic           merge_set;
  logic [7:0]     merge_addr;
  logic [1279:0]  merge_word;
  int             above_writes [2][256];

  ilf_buf_pack dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .wb_valid      (wb_valid),
    .wb_unit       (wb_unit),
    .wb_tag        (wb_tag),
    .wb_samples    (wb_samples),
    .wb_extra      (wb_extra),
    .wb_attrs      (wb_attrs),
    .write_valid   (write_valid),
    .write_group   (write_group),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_position (slot_position),
    .slot_data     (slot_data),
    .slot_ready    (slot_ready),
    .pack_busy     (pack_busy)
  );

  ilf_buf_above above (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .row_read_valid  (row_read_valid),
    .row_read_addr   (row_read_addr),
    .row_read_entry  (2'b00),
    .row_write_valid (1'b0),
    .row_write_set   (1'b0),
    .row_write_addr  (8'd0),
    .row_write_entry (1'b0),
    .row_write_data  ('0),
    .row_write_mask  ('0),
    .pass_next       (pass_next),
    .rows_hold       (1'b0),
    .sao_read_valid  (sao_read_valid),
    .sao_read_set    (sao_read_set),
    .sao_read_addr   (sao_read_addr),
    .sao_read_grant  (sao_read_grant),
    .wb_valid        (wb_valid),
    .wb_unit         (wb_unit),
    .wb_tag          (wb_tag),
    .wb_samples      (wb_samples),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_position   (slot_position),
    .slot_data       (slot_data),
    .slot_ready      (slot_ready),
    .busy            (above_busy),
    .luma_port       (luma_port),
    .chroma_port     (chroma_port),
    .luma_rdata      (luma_rdata),
    .chroma_rdata    (chroma_rdata)
  );

  // Grant the lowest-priority working-buffer requester on a random share of cycles
  assign write_grant = write_valid & grant_roll;

  // Model the above-row SRAMs
  always_ff @(posedge clk) begin
    if (luma_port.ce && luma_port.we) begin
      luma_memory[luma_port.addr] <= luma_port.wdata;
    end else if (luma_port.ce) begin
      luma_rdata <= luma_memory[luma_port.addr];
    end
    if (chroma_port.ce && chroma_port.we) begin
      chroma_memory[chroma_port.addr] <= chroma_port.wdata;
    end else if (chroma_port.ce) begin
      chroma_rdata <= chroma_memory[chroma_port.addr];
    end
  end

  // Find an expected word of the unit by kind and place
  function automatic int find(string kind, int first, int second);
    for (int n = 0; n < expected.size(); n++) begin
      if (expected[n].kind == kind && expected[n].first == first && expected[n].second == second) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Check each row-store word and slot quarter as it leaves the packing stage
  always @(posedge clk) begin
    int n;
    if (!rst && write_valid && write_grant) begin
      n = find("W", int'(write_group), int'(write_addr));
      if (n < 0) begin
        $display("FAIL row-store write to group %0d word %0d that no unit packs", write_group, write_addr);
        errors++;
      end else begin
        if (expected[n].writes != 0) begin
          $display("FAIL row-store word %0d/%0d written twice", write_group, write_addr);
          errors++;
        end
        if (((write_data[319:0] ^ expected[n].data[319:0]) & expected[n].mask[319:0]) != '0
            || write_data[383:320] != '0) begin
          $display("FAIL row-store word %0d/%0d: wrote %h expected %h mask %h", write_group, write_addr,
                   write_data[319:0], expected[n].data[319:0], expected[n].mask[319:0]);
          errors++;
        end
        expected[n].writes++;
        checked_rows++;
      end
    end
    if (!rst && slot_valid && slot_ready) begin
      n = find("S", int'(slot_index), int'(slot_position));
      if (n < 0) begin
        $display("FAIL slot quarter %0d/%0d that the unit does not pack", slot_index, slot_position);
        errors++;
      end else begin
        if (expected[n].writes != 0) begin
          $display("FAIL slot quarter %0d/%0d sent twice", slot_index, slot_position);
          errors++;
        end
        if (((slot_data ^ expected[n].data[319:0]) & expected[n].mask[319:0]) != '0) begin
          $display("FAIL slot quarter %0d/%0d: sent %h expected %h mask %h", slot_index, slot_position,
                   slot_data, expected[n].data[319:0], expected[n].mask[319:0]);
          errors++;
        end
        expected[n].writes++;
        checked_slots++;
      end

      // the slot word must come back with only this quarter changed
      merge_due <= 1'b1;
      merge_set <= slot_index[1];
      merge_addr <= slot_addr(slot_index, int'(slot_position[4:2]));
      merge_word <= slot_index[1] ? chroma_memory[slot_addr(slot_index, int'(slot_position[4:2]))]
                                  : luma_memory[slot_addr(slot_index, int'(slot_position[4:2]))];
      for (int q = 0; q < 4; q++) begin
        if (slot_position[1:0] == 2'(q)) begin
          merge_word[320 * q +: 320] <= slot_data;
        end
      end
    end else begin
      merge_due <= 1'b0;
    end
    if (!rst && merge_due) begin
      if (merge_set ? !(chroma_port.ce && chroma_port.we && chroma_port.addr == merge_addr && chroma_port.wdata == merge_word)
                    : !(luma_port.ce && luma_port.we && luma_port.addr == merge_addr && luma_port.wdata == merge_word)) begin
        $display("FAIL slot word %0d of set %0d not written back merged in the cycle after its read", merge_addr, merge_set);
        errors++;
      end
    end

    // count the above-row word writes outside the slots
    if (!rst && luma_port.ce && luma_port.we && luma_port.addr < SLOT_BASE) begin
      above_writes[0][luma_port.addr]++;
    end
    if (!rst && chroma_port.ce && chroma_port.we && chroma_port.addr < SLOT_BASE) begin
      above_writes[1][chroma_port.addr]++;
    end
  end

  // Note the output stage's read taken at each clock edge
  always @(posedge clk) begin
    sao_taken <= sao_read_valid & sao_read_grant;
  end

  // Roll the working buffer's grant for the next cycle
  always @(negedge clk) begin
    grant_roll = ($urandom_range(99) < grant_share);
  end

  // Load the output stage and the pass on the above-row sets at random
  always @(negedge clk) begin
    if (!rst) begin
      if (!sao_read_valid || sao_taken) begin
        sao_read_valid = ($urandom_range(99) < 20);
        sao_read_set = 1'($urandom_range(1));
        sao_read_addr = 8'($urandom_range(255));
      end
      row_read_valid = {pass_next[MEM_CA], pass_next[MEM_LA]};
      row_read_addr = 16'($urandom_range(65535));
      pass_next = '0;
      if ($urandom_range(99) < 25) begin
        pass_next[$urandom_range(1) ? MEM_CA : MEM_LA] = 1'b1;
      end
    end
  end

  // Check the unit's above-row words in the SRAMs once its work is written
  task automatic check_unit(unit_t unit);
    for (int n = 0; n < expected.size(); n++) begin
      if (expected[n].writes != 1 && expected[n].kind != "R") begin
        $display("FAIL unit %0d: %s word %0d/%0d written %0d times by the end of the unit", units,
                 expected[n].kind, expected[n].first, expected[n].second, expected[n].writes);
        errors++;
      end
      if (expected[n].kind == "R") begin
        logic [1279:0] word;
        int count;
        word = expected[n].first == 0 ? luma_memory[expected[n].second] : chroma_memory[expected[n].second];
        count = above_writes[expected[n].first][expected[n].second];
        if (((word ^ expected[n].data) & expected[n].mask) != '0) begin
          $display("FAIL unit %0d: above-row word %0d of set %0d holds %h expected %h mask %h", units,
                   expected[n].second, expected[n].first, word, expected[n].data, expected[n].mask);
          errors++;
        end
        if (count != 1 && !(expected[n].first == 1 && !unit.right
                            && expected[n].second == 4 * int'(unit.ctu_x) + 2 * int'(unit.ux) + 2 && count == 3)) begin
          $display("FAIL unit %0d: above-row word %0d of set %0d written %0d times", units, expected[n].second,
                   expected[n].first, count);
          errors++;
        end
        above_writes[expected[n].first][expected[n].second] = 0;
        checked_above++;
      end
    end
    for (int set = 0; set < 2; set++) begin
      for (int addr = 0; addr < SLOT_BASE; addr++) begin
        if (above_writes[set][addr] != 0) begin
          $display("FAIL unit %0d: above-row word %0d of set %0d written with nothing due", units, addr, set);
          errors++;
          above_writes[set][addr] = 0;
        end
      end
    end
  endtask

  // Check that every packed word of the unit has left once pack_busy falls
  task automatic check_packed();
    for (int n = 0; n < expected.size(); n++) begin
      if (expected[n].kind != "R" && expected[n].writes != 1) begin
        $display("FAIL unit %0d: pack_busy low with %s word %0d/%0d written %0d times", units, expected[n].kind,
                 expected[n].first, expected[n].second, expected[n].writes);
        errors++;
      end
    end
  endtask

  // Drive one case file
  task automatic run_case(string path);
    int file;
    int code;
    string kind;
    int fields [27];
    int count;
    int tag [6];
    logic [639:0] samples;
    logic [319:0] extra;
    logic [127:0] attributes;
    expected_t word;
    unit_t unit;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      errors++;
      return;
    end
    $display("pack_tb: %s", path);
    forever begin
      code = $fscanf(file, "%s", kind);
      if (code != 1 || kind == "Z") begin
        break;
      end
      if (kind == "U") begin
        for (int i = 0; i < 27; i++) begin
          code = $fscanf(file, "%d", fields[i]);
        end
        unit = '0;
        unit.ctu_x = 6'(fields[1]);
        unit.ctu_y = 6'(fields[2]);
        unit.ux = 1'(fields[3]);
        unit.uy = 1'(fields[4]);
        unit.x = 13'(fields[5]);
        unit.y = 13'(fields[6]);
        unit.luma_cols = 4'(fields[7]);
        unit.luma_rows = 5'(fields[8]);
        unit.chroma_cols = 3'(fields[9]);
        unit.chroma_rows = 4'(fields[10]);
        unit.ws = 1'(fields[11]);
        unit.left = 1'(fields[12]);
        unit.right = 1'(fields[13]);
        unit.top = 1'(fields[14]);
        unit.below = 1'(fields[15]);
        unit.ctu_below = 1'(fields[16]);
        unit.kept = 1'(fields[17]);
        unit.edge_own = 2'(fields[18]);
        unit.edge_left = 2'(fields[19]);
        unit.edge_deferred = 2'(fields[20]);
        unit.slot_own = 2'(fields[21]);
        unit.slot_left = 2'(fields[22]);
        unit.row_store = 1'(fields[23]);
        unit.ctu_end = 1'(fields[24]);
        unit.picture_end = 1'(fields[25]);
        unit.picture_first = 1'(fields[26]);
        expected.delete();
      end else if (kind == "E") begin
        code = $fscanf(file, "%s %d %d %h %h", word.kind, word.first, word.second, word.data, word.mask);
        word.writes = 0;
        expected.push_back(word);
      end else if (kind == "L") begin
        code = $fscanf(file, "%d", count);
        for (int c = 0; c < count; c++) begin
          code = $fscanf(file, "%s %d %d %d %d %d %d %h %h %h", kind, tag[0], tag[1], tag[2], tag[3], tag[4],
                         tag[5], samples, extra, attributes);
          if (broken != 0 && tag[0] == 1 && tag[3] == 6) begin
            samples[630] = ~samples[630];
          end
          @(negedge clk);
          wb_valid = 1'b1;
          wb_unit = unit;
          wb_tag.pass = 2'(tag[0]);
          wb_tag.plane = 1'(tag[1]);
          wb_tag.line = 5'(tag[2]);
          wb_tag.index = 6'(tag[3]);
          wb_tag.last = 1'(tag[4]);
          wb_tag.deferred = 1'(tag[5]);
          wb_samples = samples;
          wb_extra = extra;
          wb_attrs = attributes;
          @(negedge clk);
          wb_valid = 1'b0;
          cells++;
        end

        // two empty cells after a line, and now and then a few more
        repeat (4 + 2 * $urandom_range(2)) @(negedge clk);
      end else if (kind == "N") begin
        // wait for every word of the unit, then check them
        do @(negedge clk); while (pack_busy);
        check_packed();
        do @(negedge clk); while (above_busy);
        @(negedge clk);
        check_unit(unit);
        units++;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    string paths [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant=%d", grant_share));
    void'($value$plusargs("break=%d", broken));
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) begin
      if ($value$plusargs($sformatf("case%0d=%%s", i), path)) begin
        paths.push_back(path);
      end
    end
    if (paths.size() == 0) begin
      $display("FAIL no case file given (+case0=FILE)");
      $finish;
    end
    for (int set = 0; set < 2; set++) begin
      for (int addr = 0; addr < 256; addr++) begin
        above_writes[set][addr] = 0;
      end
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    foreach (paths[i]) begin
      run_case(paths[i]);
    end
    $display("pack_tb: %0d units, %0d cells, %0d row-store words, %0d slot quarters, %0d above-row words checked",
             units, cells, checked_rows, checked_slots, checked_above);
    if (errors == 0 && checked_rows > 0 && checked_slots > 0 && checked_above > 0) begin
      $display("PASS pack_tb");
    end else begin
      $display("FAIL pack_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
