// Pass engine walk testbench
module pass_walk_tb;

  import ilf_pkg::*;
  import ilf_buf_pkg::*;

  typedef struct {
    int             offset;
    int             memory;
    int             addr;
    bit             write;
    logic [127:0]   mask;
    logic [1279:0]  data;
  } access_t;

  typedef struct {
    int             first;
    int             count;
    int             cells;
    bit             deferred;
  } line_t;

  typedef struct {
    int             pass;
    int             index;
    bit             last;
    bit             deferred;
    int             due;
    logic [63:0]    mask;
    logic [639:0]   samples;
    logic [31:0]    extra_mask;
    logic [319:0]   extra;
  } walk_cell_t;

  typedef struct {
    int             memory;
    int             addr;
    logic [127:0]   mask;
    logic [1279:0]  data;
  } preload_t;

  typedef struct {
    int             addr;
    bit             write;
    logic [127:0]   mask;
    logic [1279:0]  data;
  } expect_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // pass engine ports
  logic           start = 1'b0;
  unit_t          unit = '0;
  header0_t       pass_header = '0;
  header0_t       pass_left_header = '0;
  logic           busy;
  logic           input_waiting = 1'b0;
  logic           output_starving = 1'b0;
  logic [3:0]     pass_next;
  port_t          port_a;
  port_t          port_b;
  logic [383:0]   read_data_a;
  logic [383:0]   read_data_b;
  logic [1:0]     row_read_valid;
  logic [15:0]    row_read_addr;
  logic [1:0]     row_read_entry;
  logic           row_write_valid;
  logic           row_write_set;
  logic [7:0]     row_write_addr;
  logic           row_write_entry;
  logic [1279:0]  row_write_data;
  logic [127:0]   row_write_mask;
  logic [1279:0]  la_read_data;
  logic [1279:0]  ca_read_data;
  logic           wb_valid;
  unit_t          wb_unit;
  cell_tag_t      wb_tag;
  logic [639:0]   wb_samples;
  logic [319:0]   wb_extra;
  logic [127:0]   wb_attrs;

  // behavioural memories and the hold registers of the above-row ports
  logic [383:0]   memory_a [256];
  logic [383:0]   memory_b [256];
  logic [1279:0]  memory_la [256];
  logic [1279:0]  memory_ca [256];
  logic [1279:0]  hold [2];
  logic [1:0]     hold_due;
  logic           hold_entry [2];

  // cases and bookkeeping
  string          path;
  string          mode;
  int             hold_share = 0;
  int             broken = 0;
  int             seed = 1;
  int             units = 0;
  int             errors = 0;
  int             checked_accesses = 0;
  int             checked_data = 0;
  int             checked_cells = 0;
  int             cycle = 0;
  logic [127:0]   unit_bits [$];
  preload_t       preloads [$][$];
  line_t          lines [$][$];
  access_t        accesses [$][$];
  walk_cell_t     cells [$][$];
  int             current = -1;
  int             next_line = 0;
  int             last_anchor = 0;
  int             last_cells = 0;
  int             cell_base = 0;
  walk_cell_t     pending_cells [$];
  expect_t        expected [longint];
  bit             check_data = 1'b0;
  int             broken_reads = 0;

  ilf_buf_pass #(
    .LUMA_LINES (8)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .unit             (unit),
    .pass_header      (pass_header),
    .pass_left_header (pass_left_header),
    .busy             (busy),
    .input_waiting    (input_waiting),
    .output_starving  (output_starving),
    .pass_next        (pass_next),
    .port_a           (port_a),
    .port_b           (port_b),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .row_read_valid   (row_read_valid),
    .row_read_addr    (row_read_addr),
    .row_read_entry   (row_read_entry),
    .row_write_valid  (row_write_valid),
    .row_write_set    (row_write_set),
    .row_write_addr   (row_write_addr),
    .row_write_entry  (row_write_entry),
    .row_write_data   (row_write_data),
    .row_write_mask   (row_write_mask),
    .la_read_data     (la_read_data),
    .ca_read_data     (ca_read_data),
    .wb_valid         (wb_valid),
    .wb_unit          (wb_unit),
    .wb_tag           (wb_tag),
    .wb_samples       (wb_samples),
    .wb_extra         (wb_extra),
    .wb_attrs         (wb_attrs)
  );

  // Widen a sample mask to bits; bit 32 of a group mask stands for the attribute bits
  function automatic logic [1279:0] bit_mask(input logic [127:0] mask, input int memory);
    logic [1279:0] bits;
    bits = '0;
    for (int i = 0; i < 128; i++) begin
      bits[10 * i +: 10] = {10{mask[i]}};
    end
    if (memory < 2) begin
      bits[383:320] = {64{mask[32]}};
      bits[1279:384] = '0;
    end
    return bits;
  endfunction

  // Serve the memories: reads give data in the next cycle, a row write merges with its hold entry
  always @(posedge clk) begin
    logic [1279:0] merged;
    if (port_a.ce && !port_a.we) begin
      read_data_a <= memory_a[port_a.addr];
    end
    if (port_a.ce && port_a.we) begin
      memory_a[port_a.addr] <= port_a.wdata;
    end
    if (port_b.ce && !port_b.we) begin
      read_data_b <= memory_b[port_b.addr];
    end
    if (port_b.ce && port_b.we) begin
      memory_b[port_b.addr] <= port_b.wdata;
    end
    if (row_read_valid[0]) begin
      la_read_data <= memory_la[row_read_addr[7:0]];
    end
    if (row_read_valid[1]) begin
      ca_read_data <= memory_ca[row_read_addr[15:8]];
    end
    if (row_write_valid) begin
      merged = (hold[row_write_entry] & ~bit_mask(row_write_mask, 2)) | (row_write_data & bit_mask(row_write_mask, 2));
      if (row_write_set) begin
        memory_ca[row_write_addr] <= merged;
      end else begin
        memory_la[row_write_addr] <= merged;
      end
      hold[row_write_entry] <= merged;
    end

    // load the hold entries a cycle after the read; a load wins over a merge at the same edge
    for (int s = 0; s < 2; s++) begin
      if (hold_due[s]) begin
        hold[hold_entry[s]] <= s ? ca_read_data : la_read_data;
      end
    end
    hold_due <= row_read_valid;
    hold_entry[0] <= row_read_entry[0];
    hold_entry[1] <= row_read_entry[1];

    // corrupt one read of the broken case
    if (port_a.ce && !port_a.we) begin
      broken_reads <= broken_reads + 1;
      if (broken != 0 && broken_reads == broken) begin
        read_data_a <= memory_a[port_a.addr] ^ 384'd1;
      end
    end
  end

  // Read the case file
  task automatic read_cases();
    int     file;
    string  text;
    string  kind;
    int     count;
    int     k;
    int     line_count;
    int     preload_count;
    access_t access;
    line_t  line;
    walk_cell_t  item;
    preload_t preload;
    logic [255:0] bits;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL pass_walk: cannot open %s", path);
      $finish;
    end
    void'($fgets(text, file));
    $display("pass_walk: %s", text.substr(2, text.len() - 2));
    void'($fgets(text, file));
    void'($sscanf(text, "N %d", count));
    for (int u = 0; u < count; u++) begin
      preload_t unit_preloads [$];
      line_t    unit_lines [$];
      access_t  unit_accesses [$];
      walk_cell_t    unit_cells [$];
      void'($fgets(text, file));
      void'($sscanf(text, "U %d %h %d %d", k, bits, line_count, preload_count));
      unit_bits.push_back(128'(bits));
      for (int p = 0; p < preload_count; p++) begin
        void'($fgets(text, file));
        void'($sscanf(text, "P %d %d %h %h", preload.memory, preload.addr, preload.mask, preload.data));
        unit_preloads.push_back(preload);
      end
      for (int l = 0; l < line_count; l++) begin
        int events;
        int deferred;
        void'($fgets(text, file));
        void'($sscanf(text, "L %d %d %d", events, line.cells, deferred));
        line.first = unit_accesses.size();
        line.count = events;
        line.deferred = deferred != 0;
        for (int e = 0; e < events; e++) begin
          int write;
          void'($fgets(text, file));
          void'($sscanf(text, "A %d %d %d %d %h %h", access.offset, access.memory, access.addr, write,
                        access.mask, access.data));
          access.write = write != 0;
          unit_accesses.push_back(access);
        end
        for (int c = 0; c < line.cells; c++) begin
          int last;
          void'($fgets(text, file));
          void'($sscanf(text, "C %d %d %d %h %h %h %h", item.pass, item.index, last, item.mask, item.samples,
                        item.extra_mask, item.extra));
          item.last = last != 0;
          item.deferred = line.deferred;
          unit_cells.push_back(item);
        end
        unit_lines.push_back(line);
      end
      preloads.push_back(unit_preloads);
      lines.push_back(unit_lines);
      accesses.push_back(unit_accesses);
      cells.push_back(unit_cells);
    end
    $fclose(file);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d unit %0d: %s", cycle, current, text);
    end
  endtask

  // Start the next line of the unit at an access that no started line expects
  task automatic anchor(input int memory, input int addr, input bit write);
    line_t line;
    access_t first;
    int base;
    int gap;
    int shortest;
    if (next_line >= lines[current].size()) begin
      fail($sformatf("access to memory %0d word %0d after the last line", memory, addr));
      return;
    end
    line = lines[current][next_line];
    first = accesses[current][line.first];
    base = cycle - first.offset;
    if (next_line > 0) begin
      gap = base - last_anchor - 2 * last_cells;
      shortest = (last_cells < 3) ? 6 : 4;
      if (gap < shortest || (hold_share == 0 && gap != shortest) || gap > 2 * 16) begin
        fail($sformatf("line %0d starts %0d cycles after the last item of the line before", next_line, gap));
      end
    end
    for (int e = line.first; e < line.first + line.count; e++) begin
      access_t a;
      longint key;
      a = accesses[current][e];
      key = longint'(base + a.offset) * 4 + a.memory;
      if (expected.exists(key)) begin
        fail($sformatf("line %0d access at offset %0d meets an access of the line before", next_line, a.offset));
      end
      expected[key] = '{addr: a.addr, write: a.write, mask: a.mask, data: a.data};
    end
    for (int c = 0; c < line.cells; c++) begin
      walk_cell_t item;
      item = cells[current][cell_base + c];
      item.due = base + 2 * c + 7;
      pending_cells.push_back(item);
    end
    cell_base += line.cells;
    last_anchor = base;
    last_cells = line.cells;
    next_line++;
  endtask

  // Compare one observed access with the walk
  task automatic observe(input int memory, input int addr, input bit write, input logic [1279:0] data,
                         input logic [127:0] mask);
    longint key;
    expect_t e;
    key = longint'(cycle) * 4 + memory;
    if (!expected.exists(key)) begin
      anchor(memory, addr, write);
    end
    if (!expected.exists(key)) begin
      fail($sformatf("unexpected %s of memory %0d word %0d", write ? "write" : "read", memory, addr));
      return;
    end
    e = expected[key];
    expected.delete(key);
    checked_accesses++;
    if (e.addr != addr || e.write != write) begin
      fail($sformatf("memory %0d: %s of word %0d, the walk has a %s of word %0d", memory, write ? "write" : "read",
                     addr, e.write ? "write" : "read", e.addr));
      return;
    end
    if (write && memory >= 2 && mask != e.mask) begin
      fail($sformatf("memory %0d word %0d: write mask %h, the walk writes %h", memory, addr, mask, e.mask));
    end
    if (write && check_data) begin
      logic [1279:0] bits;
      bits = bit_mask(e.mask, memory);
      checked_data++;
      if ((data & bits) != (e.data & bits)) begin
        fail($sformatf("memory %0d word %0d: written data differs from the data read", memory, addr));
        if (errors <= 4) begin
          for (int i = 0; i < 128; i++) begin
            if (bits[10 * i] && data[10 * i +: 10] != e.data[10 * i +: 10]) begin
              $display("  sample %0d: written %0d, read %0d", i, data[10 * i +: 10], e.data[10 * i +: 10]);
            end
          end
        end
      end
    end
  endtask

  // Check every access of the cycle
  always @(negedge clk) begin
    if (!rst && current >= 0) begin
      if (port_a.ce) begin
        observe(MEM_A, int'(port_a.addr), port_a.we, {896'd0, port_a.wdata}, '0);
      end
      if (port_b.ce) begin
        observe(MEM_B, int'(port_b.addr), port_b.we, {896'd0, port_b.wdata}, '0);
      end
      if (row_write_valid && row_read_valid[row_write_set]) begin
        fail("above-row read and write of one set in a cycle");
      end
      for (int s = 0; s < 2; s++) begin
        if (row_read_valid[s]) begin
          observe(MEM_LA + s, int'(row_read_addr[8 * s +: 8]), 1'b0, '0, '0);
        end
      end
      if (row_write_valid) begin
        observe(MEM_LA + int'(row_write_set), int'(row_write_addr), 1'b1, row_write_data, row_write_mask);
      end
      for (int m = 0; m < 4; m++) begin
        if (expected.exists(longint'(cycle) * 4 + m)) begin
          fail($sformatf("memory %0d: the walk's access to word %0d is missing", m,
                         expected[longint'(cycle) * 4 + m].addr));
          expected.delete(longint'(cycle) * 4 + m);
        end
      end

      // check the write-back stream
      if (wb_valid) begin
        if (pending_cells.size() == 0) begin
          fail("write-back of a item that the walk does not have");
        end else begin
          walk_cell_t item;
          item = pending_cells.pop_front();
          checked_cells++;
          if (item.due != cycle || int'(wb_tag.pass) != item.pass || int'(wb_tag.index) != item.index
              || wb_tag.last != item.last || wb_tag.deferred != item.deferred || wb_unit != unit) begin
            fail($sformatf("write-back tag pass %0d index %0d last %0d in cycle %0d, the walk has pass %0d index %0d last %0d due %0d",
                           wb_tag.pass, wb_tag.index, wb_tag.last, cycle, item.pass, item.index, item.last, item.due));
          end
          if (check_data) begin
            for (int i = 0; i < 64; i++) begin
              if (item.mask[i] && wb_samples[10 * i +: 10] != item.samples[10 * i +: 10]) begin
                fail($sformatf("write-back of pass %0d index %0d: sample (%0d, %0d) is %0d, the cell holds %0d", item.pass,
                               item.index, i % 8, i / 8, wb_samples[10 * i +: 10], item.samples[10 * i +: 10]));
                break;
              end
            end
          end
          if (check_data) begin
            for (int i = 0; i < 32; i++) begin
              if (item.extra_mask[i] && wb_extra[10 * i +: 10] != item.extra[10 * i +: 10]) begin
                fail($sformatf("write-back of pass %0d index %0d: extra sample %0d is %0d, the extra read holds %0d",
                               item.pass, item.index, i, wb_extra[10 * i +: 10], item.extra[10 * i +: 10]));
                break;
              end
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Hold the line starts now and then
  always @(posedge clk) begin
    input_waiting <= ($urandom_range(99) < hold_share);
    output_starving <= ($urandom_range(99) < hold_share / 2);
  end

  // Place the words that the unit reads before its passes start
  task automatic preload_unit(input int u);
    for (int p = 0; p < preloads[u].size(); p++) begin
      preload_t w;
      logic [1279:0] bits;
      w = preloads[u][p];
      bits = bit_mask(w.mask, w.memory);
      case (w.memory)
        0: memory_a[w.addr] = (memory_a[w.addr] & ~bits[383:0]) | (w.data[383:0] & bits[383:0]);
        1: memory_b[w.addr] = (memory_b[w.addr] & ~bits[383:0]) | (w.data[383:0] & bits[383:0]);
        2: memory_la[w.addr] = (memory_la[w.addr] & ~bits) | (w.data & bits);
        default: memory_ca[w.addr] = (memory_ca[w.addr] & ~bits) | (w.data & bits);
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL pass_walk: no +cases file");
      $finish;
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "data";
    end
    void'($value$plusargs("hold=%d", hold_share));
    void'($value$plusargs("broken=%d", broken));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_data = mode == "data";
    read_cases();
    $display("pass_walk: %0d units, %0s check, holds %0d%%", unit_bits.size(), mode, hold_share);
    if (broken != 0) begin
      $display("pass_walk: read %0d of group A returns a wrong bit, so the run must fail", broken);
    end

    // fill the memories with noise
    for (int a = 0; a < 256; a++) begin
      memory_a[a] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                     $urandom(), $urandom(), $urandom(), $urandom()};
      memory_b[a] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                     $urandom(), $urandom(), $urandom(), $urandom()};
      memory_la[a] = {40{$urandom()}};
      memory_ca[a] = {40{$urandom()}};
    end
    hold[0] = '0;
    hold[1] = '0;
    hold_due = '0;

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    foreach (unit_bits[u]) begin
      int begun;
      preload_unit(u);
      current = u;
      next_line = 0;
      cell_base = 0;
      @(negedge clk);
      unit = unit_t'(unit_bits[u][$bits(unit_t)-1:0]);
      pass_header = '0;
      pass_left_header = '0;
      pass_header.luma_beta_offset_div2 = 5'($urandom_range(31));
      pass_header.luma_tc_offset_div2 = 5'($urandom_range(31));
      pass_left_header.cb_beta_offset_div2 = 5'($urandom_range(31));
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      begun = cycle;
      while (busy && cycle - begun < 20000) begin
        @(negedge clk);
      end
      if (busy) begin
        fail("the passes never end");
      end
      if (next_line != lines[u].size() || expected.size() != 0 || pending_cells.size() != 0) begin
        fail($sformatf("unit ends after %0d of %0d lines, %0d accesses and %0d write-backs outstanding", next_line,
                       lines[u].size(), expected.size(), pending_cells.size()));
        expected.delete();
        pending_cells.delete();
      end
      units++;
      if (units % 8 == 0) begin
        $display("pass_walk: %0d units, %0d accesses, %0d cells checked", units, checked_accesses, checked_cells);
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end

    $display("pass_walk: %0d units, %0d accesses, %0d written words compared, %0d write-backs", units,
             checked_accesses, checked_data, checked_cells);
    if (errors == 0 && checked_accesses > 0) begin
      $display("PASS pass_walk");
    end else begin
      $display("FAIL pass_walk: %0d errors", errors);
    end
    $finish;
  end

endmodule
