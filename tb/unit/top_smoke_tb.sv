// Top-level smoke bench against the reference model
module top_smoke_tb #(
  parameter int LUMA_LINES = 4
);

  import ilf_pkg::*;
  import ilf_model_pkg::*;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [79:0]  rec_data = '0;
  logic         cdat_valid = 1'b0;
  logic         cdat_ready;
  logic [127:0] cdat_data = '0;
  logic         flt_valid;
  logic         flt_ready = 1'b0;
  logic [79:0]  flt_data;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  int           width;
  int           height;
  int           seed;
  int           stalls;
  int           chroma_min;
  int           planted;
  int           errors;
  int           beats_seen;
  longint       cycle;
  ilf_model     model;
  logic [79:0]  expected[$];
  int           expected_at[$];
  longint       ctu_end_cycle[$];
  int           ctu_last_beat[$];

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  always @(posedge clk) cycle <= cycle + 1;

  keelson_ilf #(
    .LUMA_LINES (LUMA_LINES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .cdat_valid (cdat_valid),
    .cdat_ready (cdat_ready),
    .cdat_data  (cdat_data),
    .flt_valid  (flt_valid),
    .flt_ready  (flt_ready),
    .flt_data   (flt_data),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // APB write
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b1;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (!pready);
    if (pslverr) begin
      $display("apb write to %03h refused", address);
      errors++;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Build a consistent partition: square blocks of one size per 32x32 area
  function automatic void build_picture();
    int ctus_x;
    int ctus_y;
    int size_of[];
    int areas_x;
    areas_x = (width + 31) / 32;
    size_of = new[areas_x * ((height + 31) / 32)];
    foreach (size_of[i]) begin
      int pick;
      pick = $urandom_range(0, 3);
      size_of[i] = 4 << pick;
    end
    for (int by = 0; by < height / 4; by++) begin
      for (int bx = 0; bx < width / 4; bx++) begin
        record_t r;
        int size;
        int x;
        int y;
        int block_x;
        int block_y;
        int chroma_size;
        x = bx * 4;
        y = by * 4;
        size = size_of[(y / 32) * areas_x + x / 32];
        block_x = x - x % size;
        block_y = y - y % size;
        r = '0;
        void'($urandom(seed * 7919 + (block_y / size) * 1000 + block_x / size + 17));
        r.qp_y = 6'($urandom_range(22, 45));
        r.qp_c = r.qp_y;
        r.pred_mode = ($urandom_range(0, 2) == 0) ? MODE_INTER : MODE_INTRA;
        r.cbf_y = 1'($urandom_range(0, 1));
        r.pred_l0 = (r.pred_mode == MODE_INTER);
        r.ref_l0 = 4'($urandom_range(0, 1));
        r.mv_l0_x = 18'($signed($urandom_range(0, 40)) - 20);
        r.mv_l0_y = 18'($signed($urandom_range(0, 40)) - 20);
        r.tb_edge_left = (x % size == 0);
        r.tb_edge_top = (y % size == 0);
        r.tb_w_log2 = 3'($clog2(size));
        r.tb_h_log2 = 3'($clog2(size));
        // chroma blocks cover at least chroma_min luma samples
        chroma_size = (size < chroma_min) ? chroma_min : size;
        r.ctb_edge_left = (x % chroma_size == 0);
        r.ctb_edge_top = (y % chroma_size == 0);
        r.ctb_w_log2 = 3'($clog2(chroma_size) - 1);
        r.ctb_h_log2 = 3'($clog2(chroma_size) - 1);
        void'($urandom(seed * 104729 + (y / chroma_size) * 1000 + x / chroma_size + 5));
        r.cbf_cb = 1'($urandom_range(0, 1));
        r.cbf_cr = 1'($urandom_range(0, 1));
        model.records[by * (width / 4) + bx] = r;
      end
    end
    void'($urandom(seed));

    // samples: smooth ramps, block steps and noise
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int value;
        value = 300 + (x * 3 + y * 2) % 400 + ((x / 8 + y / 8) % 3) * 12 + $urandom_range(0, 4);
        if ((x / 64 + y / 64) % 5 == 4) value = (x % 16 < 8) ? $urandom_range(0, 6) : 1023 - $urandom_range(0, 6);
        model.y_in[y * width + x] = value;
      end
    end
    for (int y = 0; y < height / 2; y++) begin
      for (int x = 0; x < width / 2; x++) begin
        model.cb_in[y * (width / 2) + x] = 500 + (x * 5) % 200 + ((x / 4) % 2) * 20 + $urandom_range(0, 3);
        model.cr_in[y * (width / 2) + x] = 450 + (y * 4) % 180 + ((y / 4) % 2) * 16 + $urandom_range(0, 3);
      end
    end

    // headers with changing offsets and SAO
    ctus_x = (width + 127) / 128;
    ctus_y = (height + 127) / 128;
    for (int c = 0; c < ctus_x * ctus_y; c++) begin
      header0_t h0;
      header1_t h1;
      sao_params_t p[3];
      h0 = '0;
      h1 = '0;
      h0.ctu_x = 8'(c % ctus_x);
      h0.ctu_y = 8'(c / ctus_x);
      h0.end_of_row = (c % ctus_x == ctus_x - 1);
      h0.end_of_picture = (c == ctus_x * ctus_y - 1);
      h0.deblock_disable = ($urandom_range(0, 9) == 0);
      h0.luma_beta_offset_div2 = 5'($signed($urandom_range(0, 6)) - 3);
      h0.luma_tc_offset_div2 = 5'($signed($urandom_range(0, 6)) - 3);
      h0.cb_beta_offset_div2 = 5'($signed($urandom_range(0, 4)) - 2);
      h0.cb_tc_offset_div2 = 5'($signed($urandom_range(0, 4)) - 2);
      h0.cr_beta_offset_div2 = 5'($signed($urandom_range(0, 4)) - 2);
      h0.cr_tc_offset_div2 = 5'($signed($urandom_range(0, 4)) - 2);
      h0.sao_across_left = 1'($urandom_range(0, 3) != 0);
      h0.sao_across_above_left = 1'($urandom_range(0, 3) != 0);
      h0.sao_across_above = 1'($urandom_range(0, 3) != 0);
      h0.sao_across_above_right = 1'($urandom_range(0, 3) != 0);
      for (int k = 0; k < 3; k++) begin
        p[k] = '0;
        p[k].sao_type = 2'($urandom_range(0, 2));
        p[k].position = 5'($urandom_range(0, 31));
        p[k].offset0 = 6'($signed($urandom_range(0, 14)) - 7);
        p[k].offset1 = 6'($signed($urandom_range(0, 14)) - 7);
        p[k].offset2 = 6'($signed($urandom_range(0, 14)) - 7);
        p[k].offset3 = 6'($signed($urandom_range(0, 14)) - 7);
      end
      h1.luma = p[0];
      h1.cb = p[1];
      h1.cr = p[2];
      model.header0[c] = h0;
      model.header1[c] = h1;
    end
  endfunction

  // Expected output: regions of each unit in order, luma then Cb then Cr
  function automatic void build_expected();
    int ctus_x;
    int ctus_y;
    ctus_x = (width + 127) / 128;
    ctus_y = (height + 127) / 128;
    for (int c = 0; c < ctus_x * ctus_y; c++) begin
      for (int u = 0; u < 4; u++) begin
        int ux;
        int uy;
        int ox;
        int oy;
        ux = u % 2;
        uy = u / 2;
        ox = (c % ctus_x) * 128 + ux * 64;
        oy = (c / ctus_x) * 128 + uy * 64;
        if (ox >= width || oy >= height) continue;
        for (int plane = 0; plane < 3; plane++) begin
          int s;
          int pw;
          int ph;
          int px;
          int py;
          int x0;
          int x1;
          int y0;
          int y1;
          s = (plane == 0) ? 1 : 2;
          pw = width / s;
          ph = height / s;
          px = ox / s;
          py = oy / s;
          x0 = (px == 0) ? 0 : px - 9 / s - ((s == 2) ? 1 : 0);
          x1 = (px + 64 / s >= pw) ? pw : px + 55 / s;
          y0 = (py == 0) ? 0 : (uy == 0 ? py - 4 / s : py - 8 / s);
          y1 = (py + 64 / s >= ph) ? ph : (uy == 0 ? py + 56 / s : py + 60 / s);
          for (int y = y0; y < y1; y++) begin
            for (int x = x0; x < x1; x += 8) begin
              logic [79:0] beat;
              beat = '0;
              for (int i = 0; i < 8; i++) begin
                if (x + i < x1) begin
                  if (plane == 0) beat[10 * i +: 10] = 10'(model.y_out[y * pw + x + i]);
                  else if (plane == 1) beat[10 * i +: 10] = 10'(model.cb_out[y * pw + x + i]);
                  else beat[10 * i +: 10] = 10'(model.cr_out[y * pw + x + i]);
                end
              end
              expected.push_back(beat);
              expected_at.push_back(plane * 16777216 + y * 8192 + x);
            end
          end
        end
      end
      ctu_last_beat.push_back(expected.size());
    end
  endfunction

  // Coding stream: two header beats, then records unit by unit
  task automatic drive_coding();
    int ctus_x;
    int ctus_y;
    ctus_x = (width + 127) / 128;
    ctus_y = (height + 127) / 128;
    for (int c = 0; c < ctus_x * ctus_y; c++) begin
      send_coding(model.header0[c]);
      send_coding(model.header1[c]);
      for (int u = 0; u < 4; u++) begin
        int ox;
        int oy;
        ox = (c % ctus_x) * 128 + (u % 2) * 64;
        oy = (c / ctus_x) * 128 + (u / 2) * 64;
        for (int y = oy; y < oy + 64 && y < height; y += 4) begin
          for (int x = ox; x < ox + 64 && x < width; x += 4) begin
            send_coding(model.records[(y / 4) * (width / 4) + x / 4]);
          end
        end
      end
    end
    @(negedge clk);
    cdat_valid = 1'b0;
  endtask

  // Drive on the falling edge; the beat moves on the next rising edge with ready high
  task automatic send_coding(input logic [127:0] beat);
    @(negedge clk);
    while (stalls != 0 && $urandom_range(0, 3) == 0) begin
      cdat_valid = 1'b0;
      @(negedge clk);
    end
    cdat_valid = 1'b1;
    cdat_data = beat;
    #0.1;
    while (!cdat_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
  endtask

  // Sample stream: tiles of each unit, luma, Cb, Cr
  task automatic drive_samples();
    int ctus_x;
    int ctus_y;
    ctus_x = (width + 127) / 128;
    ctus_y = (height + 127) / 128;
    for (int c = 0; c < ctus_x * ctus_y; c++) begin
      for (int u = 0; u < 4; u++) begin
        int ox;
        int oy;
        ox = (c % ctus_x) * 128 + (u % 2) * 64;
        oy = (c / ctus_x) * 128 + (u / 2) * 64;
        if (ox >= width || oy >= height) continue;
        for (int plane = 0; plane < 3; plane++) begin
          int s;
          int pw;
          int ph;
          s = (plane == 0) ? 1 : 2;
          pw = width / s;
          ph = height / s;
          for (int ty = oy / s; ty < (oy + 64) / s && ty < ph; ty += 4) begin
            for (int tx = ox / s; tx < (ox + 64) / s && tx < pw; tx += 8) begin
              for (int r = 0; r < 4; r++) begin
                logic [79:0] beat;
                beat = '0;
                for (int i = 0; i < 8; i++) begin
                  if (tx + i < pw) begin
                    if (plane == 0) beat[10 * i +: 10] = 10'(model.y_in[(ty + r) * pw + tx + i]);
                    else if (plane == 1) beat[10 * i +: 10] = 10'(model.cb_in[(ty + r) * pw + tx + i]);
                    else beat[10 * i +: 10] = 10'(model.cr_in[(ty + r) * pw + tx + i]);
                  end
                end
                send_sample(beat);
              end
            end
          end
        end
      end
    end
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  task automatic send_sample(input logic [79:0] beat);
    @(negedge clk);
    while (stalls != 0 && $urandom_range(0, 3) == 0) begin
      rec_valid = 1'b0;
      @(negedge clk);
    end
    rec_valid = 1'b1;
    rec_data = beat;
    #0.1;
    while (!rec_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
  endtask

  // Show the samples of a failing luma beat at each stage
  function automatic void show_samples(input int plane, input int x, input int y, input logic [79:0] got);
    int pw;
    int at;
    pw = (plane == 0) ? width : width / 2;
    for (int i = 0; i < 8; i++) begin
      if (x + i < pw) begin
        at = y * pw + x + i;
        if (plane == 0) begin
          $display("  x %0d: in %0d dbk %0d out %0d got %0d", x + i, model.y_in[at], model.y_dbk[at],
                   model.y_out[at], got[10 * i +: 10]);
        end else if (plane == 1) begin
          $display("  x %0d: in %0d dbk %0d out %0d got %0d", x + i, model.cb_in[at], model.cb_dbk[at],
                   model.cb_out[at], got[10 * i +: 10]);
        end else begin
          $display("  x %0d: in %0d dbk %0d out %0d got %0d", x + i, model.cr_in[at], model.cr_dbk[at],
                   model.cr_out[at], got[10 * i +: 10]);
        end
      end
    end
  endfunction

  // Compare every output beat in order
  always @(negedge clk) begin
    if (rst_n) begin
      flt_ready = (stalls == 0) || ($urandom_range(0, 3) != 0);
    end
    #0.1;
    if (flt_valid && flt_ready) begin
      if (expected.size() == 0) begin
        $display("extra output beat %h", flt_data);
        errors++;
      end else begin
        logic [79:0] want;
        int at;
        want = expected.pop_front();
        at = expected_at.pop_front();
        if (want !== flt_data) begin
          errors++;
          if (errors <= 8) begin
            $display("beat %0d plane %0d (%0d, %0d): expected %h, received %h", beats_seen,
                     at / 16777216, at % 8192, (at / 8192) % 2048, want, flt_data);
            show_samples(at / 16777216, at % 8192, (at / 8192) % 2048, flt_data);
          end
        end
      end
      beats_seen++;
      if (ctu_last_beat.size() != 0 && beats_seen == ctu_last_beat[0]) begin
        void'(ctu_last_beat.pop_front());
        ctu_end_cycle.push_back(cycle);
        $display("CTU %0d out at cycle %0d, %0d errors so far", ctu_end_cycle.size() - 1, cycle, errors);
      end
    end
  end

  initial begin
    longint start_cycle;
    if (!$value$plusargs("width=%d", width)) width = 256;
    if (!$value$plusargs("height=%d", height)) height = 192;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 0;
    if (!$value$plusargs("chroma_min=%d", chroma_min)) chroma_min = 16;
    if (!$value$plusargs("plant=%d", planted)) planted = -1;
    void'($urandom(seed));
    errors = 0;
    beats_seen = 0;
    cycle = 0;
    $display("smoke: picture %0dx%0d, seed %0d, stalls %0d, %0d luma lines", width, height, seed, stalls, LUMA_LINES);
    model = new(width, height);
    build_picture();
    model.run();
    $display("model done, overlap count %0d", model.overlap_count);
    if (model.overlap_count != 0) begin
      $display("partition is not consistent");
      errors++;
    end
    build_expected();
    $display("%0d output beats expected", expected.size());

    // Flip one expected sample on request, to see the comparison fail
    if (planted >= 0 && planted < expected.size()) begin
      expected[planted][0] = ~expected[planted][0];
      $display("planted an error in expected beat %0d", planted);
    end

    // reset and configure
    repeat (10) @(posedge clk);
    #0.3 rst_n = 1'b1;
    #3.1 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(12'h014, {3'd0, 13'(height), 3'd0, 13'(width)});
    apb_write(12'h004, 32'd1);
    $display("configured");

    start_cycle = cycle;
    fork
      drive_coding();
      drive_samples();
    join_none
    begin
      longint limit;
      limit = cycle + 64'(width) * height * 4 + 200000;
      while (expected.size() != 0 && cycle < limit && errors < 100) @(posedge clk);
      if (expected.size() != 0) begin
        $display("stopped with %0d beats missing", expected.size());
        errors++;
      end
    end
    repeat (50) @(posedge clk);
    if (ctu_end_cycle.size() > 1) begin
      $display("cycles per CTU after the first: %0d",
               (ctu_end_cycle[ctu_end_cycle.size() - 1] - ctu_end_cycle[0]) / (ctu_end_cycle.size() - 1));
    end
    $display("total %0d cycles, %0d beats, %0d errors", cycle - start_cycle, beats_seen, errors);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL");
    $finish;
  end

endmodule
