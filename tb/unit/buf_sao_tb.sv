// Output stage unit testbench
module buf_sao_tb;

  import ilf_pkg::*;
  import ilf_buf_pkg::*;
  import ilf_model_pkg::*;

  typedef struct {
    logic [79:0] data;
    logic [2:0]  marks;
    int          unit;
    int          comp;
    int          x;
    int          y;
  } beat_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  // DUT inputs and outputs
  logic           start = 1'b0;
  unit_t          start_unit = '0;
  logic [255:0]   sao_header = '0;
  logic [255:0]   sao_left_header = '0;
  logic [96:0]    sao_above_params = '0;
  logic [96:0]    sao_above_left_params = '0;
  logic           busy;
  logic [12:0]    pic_width = '0;
  logic [12:0]    pic_height = '0;
  logic [1:0]     vb_count_x = '0;
  logic [1:0]     vb_count_y = '0;
  logic [38:0]    vb_x = '0;
  logic [38:0]    vb_y = '0;
  logic           read_valid;
  logic [1:0]     read_mem;
  logic [7:0]     read_addr;
  logic           read_grant = 1'b0;
  logic [383:0]   read_data_a = '0;
  logic [383:0]   read_data_b = '0;
  logic [1279:0]  read_data_la = '0;
  logic [1279:0]  read_data_ca = '0;
  logic           release_active;
  logic           release_ws;
  logic [1:0]     release_plane;
  logic [4:0]     release_rows;
  logic           output_starving;
  logic           flt_valid;
  logic           flt_ready = 1'b0;
  logic [79:0]    flt_data;
  logic           ctu_done;
  logic           picture_done;
  logic           first_ctu_done;

  // behavioural memories
  logic [383:0]   memory_a [256];
  logic [383:0]   memory_b [256];
  logic [1279:0]  memory_la [256];
  logic [1279:0]  memory_ca [256];

  // bookkeeping
  ilf_model model;
  beat_t    expected [$];
  unit_t    units [$];
  int       errors = 0;
  int       beats = 0;
  int       changed = 0;
  int       unit_count = 0;
  int       broken = 0;
  int       grant_percent = 60;
  int       ready_percent = 70;
  int       reads_done = 0;
  int       unit_reads [4];
  int       unit_reads_above [4];
  bit       poisoned [2][256];
  logic [2:0] done_due = 3'b000;
  int       starving_cycles = 0;

  // reads in flight
  bit           held_valid = 1'b0;
  logic [1:0]   held_mem;
  logic [7:0]   held_addr;
  bit           data_due = 1'b0;
  logic [1:0]   data_mem;
  logic [1279:0] data_word;

  always #0.5 clk = ~clk;

  ilf_buf_sao dut (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .start                 (start),
    .start_unit            (start_unit),
    .sao_header            (sao_header),
    .sao_left_header       (sao_left_header),
    .sao_above_params      (sao_above_params),
    .sao_above_left_params (sao_above_left_params),
    .busy                  (busy),
    .pic_width             (pic_width),
    .pic_height            (pic_height),
    .vb_count_x            (vb_count_x),
    .vb_count_y            (vb_count_y),
    .vb_x                  (vb_x),
    .vb_y                  (vb_y),
    .read_valid            (read_valid),
    .read_mem              (read_mem),
    .read_addr             (read_addr),
    .read_grant            (read_grant),
    .read_data_a           (read_data_a),
    .read_data_b           (read_data_b),
    .read_data_la          (read_data_la),
    .read_data_ca          (read_data_ca),
    .release_active        (release_active),
    .release_ws            (release_ws),
    .release_plane         (release_plane),
    .release_rows          (release_rows),
    .output_starving       (output_starving),
    .flt_valid             (flt_valid),
    .flt_ready             (flt_ready),
    .flt_data              (flt_data),
    .ctu_done              (ctu_done),
    .picture_done          (picture_done),
    .first_ctu_done        (first_ctu_done)
  );

  // Stop a hung run
  initial begin
    #5ms;
    $display("watchdog expired with %0d beats left", expected.size());
    $display("BUF_SAO FAIL");
    $finish;
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("  error at %0t: %s", $time, what);
    end
  endfunction

  function automatic int plane_width_of(int comp);
    return (comp == 0) ? model.width : model.width / 2;
  endfunction

  function automatic int plane_height_of(int comp);
    return (comp == 0) ? model.height : model.height / 2;
  endfunction

  // Look up a deblocked sample, or junk outside the picture
  function automatic logic [9:0] sample(int comp, int x, int y);
    int w;
    w = plane_width_of(comp);
    if (x < 0 || y < 0 || x >= w || y >= plane_height_of(comp)) begin
      return 10'($urandom());
    end
    case (comp)
      0: return 10'(model.y_dbk[y * w + x]);
      1: return 10'(model.cb_dbk[y * w + x]);
      default: return 10'(model.cr_dbk[y * w + x]);
    endcase
  endfunction

  function automatic int out_sample(int comp, int x, int y);
    int w;
    w = plane_width_of(comp);
    case (comp)
      0: return model.y_out[y * w + x];
      1: return model.cb_out[y * w + x];
      default: return model.cr_out[y * w + x];
    endcase
  endfunction

  // Pack 8x4 samples in the layout of a working-buffer word
  function automatic logic [383:0] tile(int comp, int x, int y);
    logic [383:0] word;
    word = {12{32'($urandom())}};
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        word[10 * (8 * r + c) +: 10] = sample(comp, x + c, y + r);
      end
    end
    return word;
  endfunction

  function automatic logic [383:0] junk_tile();
    return {12{32'($urandom())}} ^ {$urandom(), $urandom(), $urandom(), 288'd0};
  endfunction

  function automatic logic [1279:0] junk_word();
    logic [1279:0] word;
    for (int i = 0; i < 40; i++) begin
      word[32 * i +: 32] = $urandom();
    end
    return word;
  endfunction

  task automatic put_tile(tile_place_t place, logic [383:0] word);
    if (place.group) begin
      memory_b[place.addr] = word;
    end else begin
      memory_a[place.addr] = word;
    end
  endtask

  // Fill a plane with blocks of flat, smooth, noisy and clipped content
  function automatic void fill_plane(int comp);
    int w;
    int h;
    int blocks_x;
    int style [];
    int base [];
    int value;
    w = plane_width_of(comp);
    h = plane_height_of(comp);
    blocks_x = (w + 7) / 8;
    style = new[blocks_x * ((h + 7) / 8)];
    base = new[style.size()];
    foreach (style[i]) begin
      style[i] = $urandom_range(0, 4);
      base[i] = $urandom_range(0, 1023);
    end
    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w; x++) begin
        int b;
        b = (y / 8) * blocks_x + x / 8;
        case (style[b])
          0: value = base[b] + $urandom_range(0, 1);
          1: value = base[b] + (x % 8) * 3 - (y % 8) * 2 + $urandom_range(0, 2);
          2: value = $urandom_range(0, 1023);
          3: value = $urandom_range(0, 20);
          default: value = 1023 - $urandom_range(0, 20);
        endcase
        value = clip1(value);
        case (comp)
          0: model.y_dbk[y * w + x] = value;
          1: model.cb_dbk[y * w + x] = value;
          default: model.cr_dbk[y * w + x] = value;
        endcase
      end
    end
  endfunction

  function automatic sao_params_t random_params();
    sao_params_t params;
    params.sao_type = 2'($urandom_range(0, 9) < 6 ? SAO_EDGE : $urandom_range(0, 3));
    params.position = 5'($urandom());
    params.offset0 = 6'($signed($urandom_range(0, 62)) - 31);
    params.offset1 = 6'($signed($urandom_range(0, 62)) - 31);
    params.offset2 = 6'($signed($urandom_range(0, 62)) - 31);
    params.offset3 = 6'($signed($urandom_range(0, 62)) - 31);
    return params;
  endfunction

  // Set up a random deblocked picture and run the model's SAO over it
  function automatic void build_picture(int width, int height);
    header0_t header0;
    header1_t header1;
    model = new(width, height);
    for (int comp = 0; comp < 3; comp++) begin
      fill_plane(comp);
    end
    foreach (model.header0[i]) begin
      header0 = '0;
      header0.ctu_x = 8'(i % model.ctus_x);
      header0.ctu_y = 8'(i / model.ctus_x);
      header0.sao_across_left = $urandom_range(0, 3) != 0;
      header0.sao_across_above_left = $urandom_range(0, 3) != 0;
      header0.sao_across_above = $urandom_range(0, 3) != 0;
      header0.sao_across_above_right = $urandom_range(0, 3) != 0;
      header1 = '0;
      header1.luma = random_params();
      header1.cb = random_params();
      header1.cr = random_params();
      model.header0[i] = header0;
      model.header1[i] = header1;
    end
    model.vb_count_x = $urandom_range(0, 3);
    model.vb_count_y = $urandom_range(0, 3);
    for (int i = 0; i < 3; i++) begin
      model.vb_x[i] = 8 * $urandom_range(0, width / 8);
      model.vb_y[i] = 8 * $urandom_range(0, height / 8);
    end
    model.run_sao();
  endfunction

  // Describe every unit of the picture in the order of processing
  function automatic void list_units();
    int w;
    int h;
    units.delete();
    for (int cy = 0; cy < model.ctus_y; cy++) begin
      for (int cx = 0; cx < model.ctus_x; cx++) begin
        for (int i = 0; i < 4; i++) begin
          unit_t u;
          int x;
          int y;
          x = 128 * cx + 64 * (i % 2);
          y = 128 * cy + 64 * (i / 2);
          if (x >= model.width || y >= model.height) begin
            continue;
          end
          w = (model.width - x < 64) ? model.width - x : 64;
          h = (model.height - y < 64) ? model.height - y : 64;
          u = '0;
          u.ctu_x = 6'(cx);
          u.ctu_y = 6'(cy);
          u.ux = 1'(i % 2);
          u.uy = 1'(i / 2);
          u.x = 13'(x);
          u.y = 13'(y);
          u.luma_cols = 4'((w + 7) / 8);
          u.luma_rows = 5'(h / 4);
          u.chroma_cols = 3'((w / 2 + 7) / 8);
          u.chroma_rows = 4'(h / 8);
          u.ws = 1'(unit_count % 2);
          u.left = x > 0;
          u.right = x + 64 < model.width;
          u.top = y == 0;
          u.below = u.uy == 1'b0 && y + 64 < model.height;
          u.ctu_below = u.uy == 1'b1 && y + 64 < model.height;
          u.kept = u.left && !u.right && w == 64;
          u.edge_own = 2'($urandom_range(0, 2));
          u.edge_left = 2'($urandom_range(0, 2));
          u.edge_deferred = u.ux ? u.edge_own : u.edge_left;
          u.slot_own = 2'($urandom_range(0, 3));
          u.slot_left = 2'($urandom_range(0, 3));
          u.row_store = 1'($urandom_range(0, 1));
          u.picture_first = cx == 0 && cy == 0;
          units.push_back(u);
          unit_count++;
        end
        units[units.size() - 1].ctu_end = 1'b1;
      end
    end
    units[units.size() - 1].picture_end = 1'b1;
  endfunction

  // Fill the memories as they stand when the unit's SAO starts
  task automatic fill_memories(unit_t u);
    int X;
    int Y;
    int Xc;
    int Yc;
    int top;
    int topc;
    int first;
    int first_chroma;
    logic [383:0] word;
    logic [1279:0] slot_word [5];
    logic [1279:0] wide;

    X = int'(u.x);
    Y = int'(u.y);
    Xc = X / 2;
    Yc = Y / 2;
    for (int a = 0; a < 256; a++) begin
      memory_a[a] = junk_tile();
      memory_b[a] = junk_tile();
      memory_la[a] = junk_word();
      memory_ca[a] = junk_word();
      poisoned[0][a] = 1'b0;
      poisoned[1][a] = 1'b0;
    end

    // Fill the luma workspace; tile column 7 holds the left neighbour's last columns
    for (int ty = 0; ty < 16; ty++) begin
      if (ty >= int'(u.luma_rows) || (u.below && ty >= 14)) begin
        continue;
      end
      for (int tx = 0; tx < 7; tx++) begin
        if (tx < int'(u.luma_cols)) begin
          put_tile(work_luma(u.ws, tx, ty), tile(0, X + 8 * tx, Y + 4 * ty));
        end
      end
      if (u.left && !u.kept) begin
        put_tile(work_luma(u.ws, 7, ty), tile(0, X - 8, Y + 4 * ty));
      end else if (!u.right && u.luma_cols == 4'd8) begin
        put_tile(work_luma(u.ws, 7, ty), tile(0, X + 56, Y + 4 * ty));
      end
      if (u.kept) begin
        put_tile(edge_tile(u.edge_deferred, ty), tile(0, X - 8, Y + 4 * ty));
      end
    end

    // Fill the chroma workspace with junk in columns 28 to 31 where a unit follows
    for (int p = 0; p < 2; p++) begin
      for (int ty = 0; ty < 8; ty++) begin
        if (ty >= int'(u.chroma_rows) || (u.below && ty == 7)) begin
          continue;
        end
        for (int tx = 0; tx < int'(u.chroma_cols); tx++) begin
          word = tile(p + 1, Xc + 8 * tx, Yc + 4 * ty);
          if (tx == 3 && u.right) begin
            for (int r = 0; r < 4; r++) begin
              for (int c = 4; c < 8; c++) begin
                word[10 * (8 * r + c) +: 10] = 10'($urandom());
              end
            end
          end
          put_tile(work_chroma(u.ws, 1'(p), tx, ty), word);
        end
      end
    end

    // Fill the row store with the bottom margin of the top unit of this unit column
    if (u.uy || u.below) begin
      top = u.uy ? Y - 64 : Y;
      topc = top / 2;
      for (int tx = -1; tx < 8; tx++) begin
        for (int ty = 14; ty < 16; ty++) begin
          put_tile(row_luma(u.row_store, tx, ty), tile(0, X + 8 * tx, top + 4 * ty));
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int tx = 0; tx < 4; tx++) begin
          put_tile(row_chroma(u.row_store, 1'(p), tx), tile(p + 1, Xc + 8 * tx, topc + 28));
        end
      end
      word = '0;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 4; c++) begin
          word[10 * (4 * r + c) +: 10] = sample(1 + r / 4, Xc - 4 + c, topc + 28 + r % 4);
        end
      end
      put_tile(row_deferred(u.row_store), word);
      for (int k = 0; k < 3; k++) begin
        word = '0;
        for (int i = 0; i < 32; i++) begin
          if (32 * k + i < 74) begin
            word[10 * i +: 10] = sample(0, X - 10 + 32 * k + i, top + 55);
          end
        end
        put_tile(row_packed(u.row_store, k), word);
        word = '0;
        for (int i = 0; i < 32; i++) begin
          int n;
          n = 32 * k + i;
          if (n < 76) begin
            word[10 * i +: 10] = sample(1 + n / 38, Xc + n % 38 - 6, topc + 27);
          end
        end
        put_tile(row_packed(u.row_store, 3 + k), word);
      end
    end

    // Fill the left neighbour's slot with its right chroma margin and SAO columns
    if (u.left) begin
      first = u.top ? 0 : u.uy ? -8 : -5;
      first_chroma = u.top ? 0 : u.uy ? -4 : -3;
      for (int w = 0; w < 5; w++) begin
        slot_word[w] = junk_word();
      end
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 32; r++) begin
          for (int c = 0; c < 4; c++) begin
            int position;
            position = slot_margin_position(1'(p), r);
            slot_word[position / 4][320 * (position % 4) + 10 * (4 * (r % 8) + c) +: 10] = sample(p + 1, Xc - 4 + c, Yc + r);
          end
        end
      end
      for (int r = first; r < 64; r++) begin
        for (int c = 0; c < 2; c++) begin
          int position;
          position = slot_sao_position(1'b0, r);
          slot_word[position / 4][320 * (position % 4) + 10 * (2 * ((r + 16) % 16) + c) +: 10] = sample(0, X - 10 + c, Y + r);
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int r = first_chroma; r < 32; r++) begin
          for (int c = 0; c < 2; c++) begin
            int position;
            position = slot_sao_position(1'b1, r);
            slot_word[position / 4][320 * (position % 4) + 10 * (16 * p + 2 * ((r + 8) % 8) + c) +: 10] = sample(p + 1, Xc - 6 + c, Yc + r);
          end
        end
      end
      for (int w = 0; w < 5; w++) begin
        if (u.slot_left[1]) begin
          memory_ca[slot_addr(u.slot_left, w)] = slot_word[w];
        end else begin
          memory_la[slot_addr(u.slot_left, w)] = slot_word[w];
        end
      end
    end

    // Fill the rows of the CTU row above in the words of this unit column
    if (!u.uy && !u.top) begin
      for (int k = 2 * int'(u.ux); k < 2 * int'(u.ux) + (u.right ? 2 : 3); k++) begin
        int address;
        int origin;
        int origin_chroma;
        address = 4 * int'(u.ctu_x) + k;
        origin = 128 * int'(u.ctu_x);
        origin_chroma = origin / 2;
        for (int i = 0; i < 4; i++) begin
          word = tile(0, origin - 8 + 8 * (4 * k + i), Y - 4);
          wide[320 * i +: 320] = word[319:0];
        end
        memory_la[address] = wide;
        wide = junk_word();
        for (int p = 0; p < 2; p++) begin
          for (int h = 0; h < 2; h++) begin
            for (int r = 0; r < 3; r++) begin
              for (int c = 0; c < 8; c++) begin
                wide[480 * p + 240 * h + 10 * (8 * r + c) +: 10] = sample(p + 1, origin_chroma - 4 + 8 * (2 * k + h) + c, Yc - 3 + r);
              end
            end
          end
        end
        for (int i = 0; i < 4; i++) begin
          for (int c = 0; c < 8; c++) begin
            wide[960 + 80 * i + 10 * c +: 10] = sample(0, origin - 8 + 8 * (4 * k + i) + c, Y - 5);
          end
        end
        memory_ca[address] = wide;
      end
    end
  endtask

  // Queue the output regions of a unit: luma, Cb, Cr, rows top to bottom, beats from the left edge
  function automatic void expect_unit(unit_t u, int index);
    for (int comp = 0; comp < 3; comp++) begin
      int X;
      int Y;
      int full;
      int dx;
      int w;
      int h;
      int x0;
      int x1;
      int y0;
      int y1;
      full = (comp == 0) ? 64 : 32;
      dx = (comp == 0) ? 9 : 5;
      X = (comp == 0) ? int'(u.x) : int'(u.x) / 2;
      Y = (comp == 0) ? int'(u.y) : int'(u.y) / 2;
      w = plane_width_of(comp);
      h = plane_height_of(comp);
      x0 = (X == 0) ? 0 : X - dx;
      x1 = (X + full >= w) ? w : X + full - dx;
      y0 = (Y == 0) ? 0 : (u.uy == 1'b0) ? Y - full / 16 : Y - full / 8;
      y1 = (Y + full >= h) ? h : (u.uy == 1'b0) ? Y + full - full / 8 : Y + full - full / 16;
      for (int y = y0; y < y1; y++) begin
        for (int x = x0; x < x1; x += 8) begin
          beat_t beat;
          beat.data = '0;
          beat.unit = index;
          beat.comp = comp;
          beat.x = x;
          beat.y = y;
          beat.marks = 3'b000;
          for (int k = 0; k < 8; k++) begin
            if (x + k < x1) begin
              beat.data[10 * k +: 10] = 10'(out_sample(comp, x + k, y));
              if (out_sample(comp, x + k, y) != int'(sample(comp, x + k, y))) begin
                changed++;
              end
            end
          end
          if (comp == 2 && y == y1 - 1 && x + 8 >= x1) begin
            beat.marks = {u.picture_first & u.ctu_end, u.ctu_end, u.picture_end};
          end
          expected.push_back(beat);
        end
      end
    end
  endfunction

  // Look up the headers of a CTU, or junk outside the picture
  function automatic logic [255:0] header_of(int cx, int cy);
    if (cx < 0 || cy < 0 || cx >= model.ctus_x || cy >= model.ctus_y) begin
      return {8{32'($urandom())}};
    end
    return {model.header1[cy * model.ctus_x + cx], model.header0[cy * model.ctus_x + cx]};
  endfunction

  function automatic logic [96:0] above_of(int cx, int cy);
    logic [255:0] header;
    header = header_of(cx, cy);
    return {header[52:49], header[220:128]};
  endfunction

  // Overwrite with junk every workspace word that the input may now refill
  task automatic poison_released(unit_t u);
    int extra;
    extra = (broken == 2) ? 1 : 0;
    for (int p = 0; p < 3; p++) begin
      for (int ty = 0; ty < ((p == 0) ? 16 : 8); ty++) begin
        bit free;
        free = !release_active || release_ws != u.ws || int'(release_plane) > p
            || (int'(release_plane) == p && ty < int'(release_rows) + extra);
        if (!free) begin
          continue;
        end
        for (int tx = 0; tx < ((p == 0) ? 8 : 4); tx++) begin
          tile_place_t place;
          place = (p == 0) ? work_luma(u.ws, tx, ty) : work_chroma(u.ws, 1'(p - 1), tx, ty);
          if (!poisoned[place.group][place.addr]) begin
            poisoned[place.group][place.addr] = 1'b1;
            put_tile(place, junk_tile());
          end
        end
      end
    end
  endtask

  // Serve the reads: grant at random, data in the cycle after the grant
  unit_t reading_unit;
  bit    reading = 1'b0;
  bit    release_seen = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      read_grant = 1'b0;
    end else begin
      // Present the word read in the last cycle, junk on the other memories
      read_data_a = junk_tile();
      read_data_b = junk_tile();
      read_data_la = junk_word();
      read_data_ca = junk_word();
      if (data_due) begin
        case (data_mem)
          2'd0: read_data_a = data_word[383:0];
          2'd1: read_data_b = data_word[383:0];
          2'd2: read_data_la = data_word;
          default: read_data_ca = data_word;
        endcase
      end
      data_due = 1'b0;

      // Hold a refused request unchanged
      if (held_valid && !(read_valid === 1'b1 && read_mem === held_mem && read_addr === held_addr)) begin
        fail($sformatf("read request %0d:%0d dropped or changed before its grant", held_mem, held_addr));
      end
      // Poison only once the stage shows this unit's release
      if (reading && release_active === 1'b1) begin
        release_seen = 1'b1;
      end
      if (reading && release_seen) begin
        poison_released(reading_unit);
      end
      read_grant = read_valid === 1'b1 && $urandom_range(0, 99) < grant_percent;
      held_valid = read_valid === 1'b1 && !read_grant;
      held_mem = read_mem;
      held_addr = read_addr;
      if (output_starving === 1'b1) begin
        starving_cycles++;
      end
      if (read_grant) begin
        data_due = 1'b1;
        data_mem = read_mem;
        case (read_mem)
          2'd0: data_word = {896'd0, memory_a[read_addr]};
          2'd1: data_word = {896'd0, memory_b[read_addr]};
          2'd2: data_word = memory_la[read_addr];
          default: data_word = memory_ca[read_addr];
        endcase
        reads_done++;
        if (read_mem < 2'd2) begin
          unit_reads[0]++;
        end else begin
          unit_reads_above[0]++;
        end
        if (broken == 1 && reads_done == 150) begin
          data_word[10 +: 10] = ~data_word[10 +: 10];
        end
      end
    end
  end

  // Take the output beats at random and check each one and its order
  always @(negedge clk) begin
    beat_t beat;
    if (!rst) begin
      if ({first_ctu_done, ctu_done, picture_done} !== done_due) begin
        fail($sformatf("completion flags %b%b%b, expected %b", first_ctu_done, ctu_done, picture_done, done_due));
      end
      done_due = 3'b000;
      flt_ready = $urandom_range(0, 99) < ready_percent;
      if (flt_valid === 1'b1 && flt_ready) begin
        if (expected.size() == 0) begin
          fail("output beat with none expected");
        end else begin
          beat = expected.pop_front();
          done_due = beat.marks;
          for (int k = 0; k < 8; k++) begin
            if (flt_data[10 * k +: 10] !== beat.data[10 * k +: 10]) begin
              fail($sformatf("unit %0d plane %0d sample (%0d, %0d): %0d, expected %0d", beat.unit, beat.comp,
                             beat.x + k, beat.y, flt_data[10 * k +: 10], beat.data[10 * k +: 10]));
            end
          end
          beats++;
        end
      end
    end
  end

  // Run every unit of one picture
  task automatic run_picture(int width, int height);
    int first_unit;

    // Change the configuration only once the previous picture has left
    while (expected.size() > 0 || busy !== 1'b0) begin
      @(negedge clk);
    end
    build_picture(width, height);
    pic_width = 13'(width);
    pic_height = 13'(height);
    vb_count_x = 2'(model.vb_count_x);
    vb_count_y = 2'(model.vb_count_y);
    for (int i = 0; i < 3; i++) begin
      vb_x[13 * i +: 13] = 13'(model.vb_x[i]);
      vb_y[13 * i +: 13] = 13'(model.vb_y[i]);
    end
    first_unit = unit_count;
    list_units();
    $display("picture %0dx%0d: %0d units, vb %0d/%0d", width, height, units.size(), model.vb_count_x, model.vb_count_y);
    foreach (units[i]) begin
      unit_t u;
      u = units[i];

      // Wait for the stage to take a unit, then a random pause
      @(negedge clk);
      while (busy !== 1'b0) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
      if (reading && (unit_reads[0] > 0 || unit_reads_above[0] > 0)) begin
        report_reads();
      end
      fill_memories(u);
      expect_unit(u, first_unit + i);
      start_unit = u;
      sao_header = header_of(u.ctu_x, u.ctu_y);
      sao_left_header = (u.ux == 1'b0 && u.left) ? header_of(int'(u.ctu_x) - 1, u.ctu_y) : header_of(u.ctu_x, u.ctu_y);
      sao_above_params = above_of(u.ctu_x, int'(u.ctu_y) - 1);
      sao_above_left_params = (u.ux == 1'b0 && u.left) ? above_of(int'(u.ctu_x) - 1, int'(u.ctu_y) - 1)
                                                       : above_of(u.ctu_x, int'(u.ctu_y) - 1);
      reading_unit = u;
      reading = 1'b1;
      release_seen = 1'b0;
      unit_reads[0] = 0;
      unit_reads_above[0] = 0;
      unit_reads[1] = int'(u.ux);
      unit_reads[2] = int'(u.uy);
      unit_reads[3] = int'(u.ctu_x) + 16 * int'(u.ctu_y) + 256 * width;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      if (busy !== 1'b1) begin
        fail("busy low in the cycle after start");
      end
    end
  endtask

  // Print the reads of the unit that just finished reading, for the 384x384 picture
  function automatic void report_reads();
    if (unit_reads[3] / 256 == 384) begin
      $display("  reads of unit (%0d,%0d) of CTU (%0d,%0d): %0d working buffer, %0d above-row sets",
               unit_reads[1], unit_reads[2], unit_reads[3] % 16, (unit_reads[3] % 256) / 16,
               unit_reads[0], unit_reads_above[0]);
    end
  endfunction

  initial begin
    int seed;
    int sizes [2][2];
    sizes = '{'{384, 384}, '{320, 224}};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("broken=%d", broken));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    $display("buf_sao_tb: seed %0d, grant %0d%%, ready %0d%%, broken %0d", seed, grant_percent, ready_percent, broken);

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (busy !== 1'b0 || flt_valid !== 1'b0 || read_valid !== 1'b0 || release_active !== 1'b0) begin
      fail("control outputs not idle after reset");
    end

    for (int i = 0; i < 2; i++) begin
      run_picture(sizes[i][0], sizes[i][1]);
    end

    // Drain the last unit
    while ((expected.size() > 0 || busy !== 1'b0) && errors == 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never came", expected.size()));
    end
    $display("buf_sao_tb: %0d units, %0d beats, %0d samples changed by SAO, starving in %0d cycles, %0d errors",
             unit_count, beats, changed, starving_cycles, errors);
    if (errors == 0) begin
      $display("BUF_SAO PASS");
    end else begin
      $display("BUF_SAO FAIL");
    end
    $finish;
  end

endmodule
