// Above-row ports testbench
module above_gather_tb;

  import ilf_buf_pkg::*;

  typedef struct {
    string          kind;
    int             first;
    int             second;
    logic [1279:0]  data;
    logic [1279:0]  mask;
    int             writes;
  } expected_t;

  // Planned pass accesses of one cycle: a read of either set or both, or a write
  typedef struct {
    logic [1:0]     read;
    logic [15:0]    read_addr;
    logic [1:0]     read_entry;
    logic           write;
    logic           set;
    logic [7:0]     addr;
    logic           entry;
    logic [1279:0]  data;
    logic [127:0]   mask;
  } pass_access_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // write-back stream
  logic           wb_valid = 1'b0;
  unit_t          wb_unit = '0;
  cell_tag_t      wb_tag = '0;
  logic [639:0]   wb_samples = '0;

  // pass engine requests
  logic [1:0]     row_read_valid;
  logic [15:0]    row_read_addr;
  logic [1:0]     row_read_entry;
  logic           row_write_valid;
  logic           row_write_set;
  logic [7:0]     row_write_addr;
  logic           row_write_entry;
  logic [1279:0]  row_write_data;
  logic [127:0]   row_write_mask;
  logic [3:0]     pass_next;

  // output stage and packing stage requests
  logic           sao_read_valid = 1'b0;
  logic           sao_read_set = 1'b0;
  logic [7:0]     sao_read_addr = '0;
  logic           sao_read_grant;
  logic           slot_valid = 1'b0;
  logic [1:0]     slot_index = '0;
  logic [4:0]     slot_position = '0;
  logic [319:0]   slot_data = '0;
  logic           slot_ready;
  logic           busy;

  // SRAMs
  row_port_t      luma_port;
  row_port_t      chroma_port;
  logic [1279:0]  luma_rdata;
  logic [1279:0]  chroma_rdata;
  logic [1279:0]  memory [2][256];

  // bookkeeping
  expected_t      expected [$];
  pass_access_t   plan [int];
  int             errors = 0;
  int             checked_above = 0;
  int             checked_pass = 0;
  int             checked_slots = 0;
  int             checked_reads = 0;
  int             cells = 0;
  int             units = 0;
  int             seed = 1;
  int             broken = 0;
  int             misuse = 0;
  int             cycle = 0;
  int             pass_free_from = 0;
  logic           pass_entry_one = 1'b0;
  int             above_writes [2][256];
  logic           merge_due = 1'b0;
  logic           merge_set;
  logic [7:0]     merge_addr;
  logic [1279:0]  merge_word;
  logic [1279:0]  pass_word [2][256];
  logic           slot_taken = 1'b0;
  logic           slot_accepted = 1'b0;
  logic           sao_taken = 1'b0;

  ilf_buf_above dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .row_read_valid  (row_read_valid),
    .row_read_addr   (row_read_addr),
    .row_read_entry  (row_read_entry),
    .row_write_valid (row_write_valid),
    .row_write_set   (row_write_set),
    .row_write_addr  (row_write_addr),
    .row_write_entry (row_write_entry),
    .row_write_data  (row_write_data),
    .row_write_mask  (row_write_mask),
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
    .busy            (busy),
    .luma_port       (luma_port),
    .chroma_port     (chroma_port),
    .luma_rdata      (luma_rdata),
    .chroma_rdata    (chroma_rdata)
  );

  // Model the above-row SRAMs
  always_ff @(posedge clk) begin
    if (luma_port.ce && luma_port.we) begin
      memory[0][luma_port.addr] <= luma_port.wdata;
    end else if (luma_port.ce) begin
      luma_rdata <= memory[0][luma_port.addr];
    end
    if (chroma_port.ce && chroma_port.we) begin
      memory[1][chroma_port.addr] <= chroma_port.wdata;
    end else if (chroma_port.ce) begin
      chroma_rdata <= memory[1][chroma_port.addr];
    end
  end

  // Present the pass engine's planned accesses, with pass_next a cycle ahead
  always_comb begin
    pass_access_t now;
    pass_access_t next;
    now = '{default: '0};
    next = '{default: '0};
    if (plan.exists(cycle)) begin
      now = plan[cycle];
    end
    if (plan.exists(cycle + 1)) begin
      next = plan[cycle + 1];
    end
    row_read_valid = now.read;
    row_read_addr = now.read_addr;
    row_read_entry = now.read_entry;
    row_write_valid = now.write;
    row_write_set = now.set;
    row_write_addr = now.addr;
    row_write_entry = now.entry;
    row_write_data = now.data;
    row_write_mask = now.mask;
    pass_next = '0;
    pass_next[MEM_LA] = next.read[0] | (next.write & ~next.set);
    pass_next[MEM_CA] = next.read[1] | (next.write & next.set);
  end

  // Check every port access at the clock edge that takes it
  always @(posedge clk) begin
    row_port_t port;
    if (!rst) begin
      // the pass is never refused
      for (int set = 0; set < 2; set++) begin
        port = set ? chroma_port : luma_port;
        if (row_read_valid[set]) begin
          if (!(port.ce && !port.we && port.addr == row_read_addr[8 * set +: 8])) begin
            $display("FAIL cycle %0d: pass read of set %0d word %0d not on the port", cycle, set,
                     row_read_addr[8 * set +: 8]);
            errors++;
          end
          pass_word[set][row_read_addr[8 * set +: 8]] <= memory[set][row_read_addr[8 * set +: 8]];
        end
      end
      if (row_write_valid) begin
        logic [1279:0] want;
        port = row_write_set ? chroma_port : luma_port;
        if (!(port.ce && port.we && port.addr == row_write_addr)) begin
          $display("FAIL cycle %0d: pass write of set %0d word %0d not on the port", cycle, row_write_set,
                   row_write_addr);
          errors++;
        end
        want = pass_word[row_write_set][row_write_addr];
        for (int i = 0; i < 128; i++) begin
          if (row_write_mask[i]) begin
            want[10 * i +: 10] = row_write_data[10 * i +: 10];
          end
        end
        port = row_write_set ? chroma_port : luma_port;
        if (port.wdata != want) begin
          $display("FAIL cycle %0d: pass write of set %0d word %0d does not merge into the word it read", cycle,
                   row_write_set, row_write_addr);
          errors++;
        end
        checked_pass++;
      end

      // the output stage reads where it was granted
      if (sao_read_valid && sao_read_grant) begin
        port = sao_read_set ? chroma_port : luma_port;
        if (!(port.ce && !port.we && port.addr == sao_read_addr)) begin
          $display("FAIL cycle %0d: output stage granted set %0d word %0d without the read", cycle, sao_read_set,
                   sao_read_addr);
          errors++;
        end
        checked_reads++;
      end

      // a slot quarter comes back merged in the next cycle, the rest of the word unchanged
      merge_due <= slot_valid & slot_ready;
      if (slot_valid && slot_ready) begin
        merge_set <= slot_index[1];
        merge_addr <= slot_addr(slot_index, int'(slot_position[4:2]));
        merge_word <= memory[slot_index[1]][slot_addr(slot_index, int'(slot_position[4:2]))];
        for (int q = 0; q < 4; q++) begin
          if (slot_position[1:0] == 2'(q)) begin
            merge_word[320 * q +: 320] <= slot_data;
          end
        end
      end
      if (merge_due) begin
        port = merge_set ? chroma_port : luma_port;
        if (!(port.ce && port.we && port.addr == merge_addr && port.wdata == merge_word)) begin
          $display("FAIL cycle %0d: slot word %0d of set %0d not written back merged", cycle, merge_addr, merge_set);
          errors++;
        end
        checked_slots++;
      end

      // count the writes of row words
      if (luma_port.ce && luma_port.we && luma_port.addr < SLOT_BASE) begin
        above_writes[0][luma_port.addr]++;
      end
      if (chroma_port.ce && chroma_port.we && chroma_port.addr < SLOT_BASE) begin
        above_writes[1][chroma_port.addr]++;
      end
    end
    cycle <= cycle + 1;
  end

  // Plan pass reads of spare words and their masked write-backs seven cycles later. Where hold register 1 is
  // free, one cycle reads both sets, as a top unit's first luma cell does, and both words are written back.
  always @(negedge clk) begin
    if (!rst && cycle >= pass_free_from && $urandom_range(99) < 30) begin
      pass_access_t reads;
      pass_access_t access;
      int at;
      int words;
      at = cycle + 2 + $urandom_range(3);
      words = (pass_entry_one && $urandom_range(1)) ? 2 : 1;
      reads = '{default: '0};
      for (int w = 0; w < words; w++) begin
        access = '{default: '0};
        access.write = 1'b1;
        access.set = (words == 2) ? 1'(w) : 1'($urandom_range(1));
        access.addr = 8'(251 + $urandom_range(4));
        access.entry = (words == 2) ? 1'(w) : (pass_entry_one & 1'($urandom_range(1)));
        for (int i = 0; i < 40; i++) begin
          access.data[32 * i +: 32] = $urandom;
        end
        for (int i = 0; i < 4; i++) begin
          access.mask[32 * i +: 32] = $urandom;
        end
        reads.read[access.set] = 1'b1;
        reads.read_addr[8 * access.set +: 8] = access.addr;
        reads.read_entry[access.set] = access.entry;
        plan[at + 7 + w] = access;
      end
      plan[at] = reads;
      pass_free_from = at + 9;
    end
  end

  // Note the requests taken at each clock edge
  always @(posedge clk) begin
    sao_taken <= sao_read_valid & sao_read_grant;
    slot_accepted <= slot_valid & slot_ready;
  end

  // Load the output stage and the packing stage's slot port at random
  always @(negedge clk) begin
    if (!rst) begin
      if (!sao_read_valid || sao_taken) begin
        sao_read_valid = ($urandom_range(99) < 25);
        sao_read_set = 1'($urandom_range(1));
        sao_read_addr = 8'($urandom_range(255));
      end

      // keep the quarter unchanged through the cycle after it is taken
      if (slot_taken) begin
        slot_taken = 1'b0;
      end else if (slot_accepted) begin
        slot_valid = 1'b0;
        slot_taken = 1'b1;
      end else if (!slot_valid && $urandom_range(99) < 10) begin
        slot_valid = 1'b1;
        slot_index = 2'($urandom_range(3));
        slot_position = 5'($urandom_range(19));
        for (int i = 0; i < 10; i++) begin
          slot_data[32 * i +: 32] = $urandom;
        end
      end
    end
  end

  // Check the unit's above-row words once they are written
  task automatic check_unit(unit_t unit);
    for (int n = 0; n < expected.size(); n++) begin
      if (expected[n].kind == "R") begin
        logic [1279:0] word;
        int count;
        word = memory[expected[n].first][expected[n].second];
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
    $display("above_gather_tb: %s", path);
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
        unit.slot_own = 2'(fields[21]);
        unit.slot_left = 2'(fields[22]);
        unit.row_store = 1'(fields[23]);
        expected.delete();

        // hold register 1 is the luma gather register below a CTU row, so the pass takes it only elsewhere
        pass_entry_one = ~unit.ctu_below | (misuse != 0);
      end else if (kind == "E") begin
        code = $fscanf(file, "%s %d %d %h %h", word.kind, word.first, word.second, word.data, word.mask);
        word.writes = 0;
        expected.push_back(word);
      end else if (kind == "L") begin
        code = $fscanf(file, "%d", count);
        for (int c = 0; c < count; c++) begin
          code = $fscanf(file, "%s %d %d %d %d %d %d %h %h %h", kind, tag[0], tag[1], tag[2], tag[3], tag[4],
                         tag[5], samples, extra, attributes);
          if (broken != 0 && tag[0] == 1 && tag[4] == 1) begin
            samples[320] = ~samples[320];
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
          @(negedge clk);
          wb_valid = 1'b0;
          cells++;
        end
        repeat (4 + 2 * $urandom_range(2)) @(negedge clk);
      end else if (kind == "N") begin
        do @(negedge clk); while (busy);
        repeat (2) @(negedge clk);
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
    void'($value$plusargs("break=%d", broken));
    void'($value$plusargs("misuse=%d", misuse));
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
        memory[set][addr] = '0;
      end
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    foreach (paths[i]) begin
      run_case(paths[i]);
    end
    $display("above_gather_tb: %0d units, %0d cells, %0d above-row words, %0d pass merges, %0d slot merges, %0d output reads checked",
             units, cells, checked_above, checked_pass, checked_slots, checked_reads);
    if (errors == 0 && checked_above > 0 && checked_pass > 0 && checked_slots > 0 && checked_reads > 0) begin
      $display("PASS above_gather_tb");
    end else begin
      $display("FAIL above_gather_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
