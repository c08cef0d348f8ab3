// SAO unit testbench
module sao_tb;

  import ilf_pkg::*;
  import ilf_model_pkg::*;

  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = SAO_LATENCY;

  typedef struct {
    logic [79:0]          data;
    logic [TAG_WIDTH-1:0] tag;
    int                   comp;
    int                   x;
    int                   y;
  } beat_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  // DUT inputs and outputs
  logic                 in_valid = 1'b0;
  logic [1:0]           in_comp = '0;
  logic [12:0]          in_x = '0;
  logic [12:0]          in_y = '0;
  logic [299:0]         in_window = '0;
  logic [7:0]           in_mask = '0;
  logic [12:0]          in_ctu_x0 = '0;
  logic [12:0]          in_ctu_y0 = '0;
  logic [123:0]         in_params = '0;
  logic [15:0]          in_across = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [12:0]          pic_width = '0;
  logic [12:0]          pic_height = '0;
  logic [1:0]           vb_count_x = '0;
  logic [1:0]           vb_count_y = '0;
  logic [38:0]          vb_x = '0;
  logic [38:0]          vb_y = '0;
  logic                 out_valid;
  logic [79:0]          out_data;
  logic [TAG_WIDTH-1:0] out_tag;

  // bookkeeping
  ilf_model model;
  beat_t    pending [$];
  bit       sent [LATENCY];
  int       errors = 0;
  int       beats = 0;
  int       samples = 0;
  int       changed = 0;
  int       masked = 0;
  int       covered [];
  int       tag_count = 0;

  always #0.5 clk = ~clk;

  ilf_sao #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_comp    (in_comp),
    .in_x       (in_x),
    .in_y       (in_y),
    .in_window  (in_window),
    .in_mask    (in_mask),
    .in_ctu_x0  (in_ctu_x0),
    .in_ctu_y0  (in_ctu_y0),
    .in_params  (in_params),
    .in_across  (in_across),
    .in_tag     (in_tag),
    .pic_width  (pic_width),
    .pic_height (pic_height),
    .vb_count_x (vb_count_x),
    .vb_count_y (vb_count_y),
    .vb_x       (vb_x),
    .vb_y       (vb_y),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_tag    (out_tag)
  );

  // Stop a hung run
  initial begin
    #20ms;
    $display("watchdog expired");
    $display("SAO FAIL");
    $finish;
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("  error at %0t: %s", $time, what);
    end
  endfunction

  // Check each output beat against the model, two cycles after its input
  // Inputs change and outputs are read on the falling edge, because the
  // simulator lets flops behind a clock gate see a bench's nonblocking
  // assignment made on the same rising edge.
  always @(negedge clk) begin
    beat_t expected;
    if (out_valid !== sent[LATENCY - 1]) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, sent[LATENCY - 1]));
    end
    if (out_valid === 1'b1 && pending.size() > 0) begin
      expected = pending.pop_front();
      if (out_tag !== expected.tag) begin
        fail($sformatf("tag %0d, expected %0d", out_tag, expected.tag));
      end
      for (int k = 0; k < 8; k++) begin
        if (out_data[10*k +: 10] !== expected.data[10*k +: 10]) begin
          fail($sformatf("plane %0d sample (%0d, %0d): %0d, expected %0d", expected.comp,
                         expected.x + k, expected.y, out_data[10*k +: 10], expected.data[10*k +: 10]));
        end
      end
    end
  end

  // Track which cycles carried a beat
  always @(posedge clk) begin
    for (int i = LATENCY - 1; i > 0; i--) begin
      sent[i] <= sent[i-1];
    end
    sent[0] <= in_valid;
  end

  function automatic int plane_width_of(int comp);
    return (comp == 0) ? model.width : model.width / 2;
  endfunction

  function automatic int plane_height_of(int comp);
    return (comp == 0) ? model.height : model.height / 2;
  endfunction

  function automatic int dbk_sample(int comp, int x, int y);
    int w;
    w = plane_width_of(comp);
    case (comp)
      0: return model.y_dbk[y * w + x];
      1: return model.cb_dbk[y * w + x];
      default: return model.cr_dbk[y * w + x];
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

  // Fill a plane with blocks of flat, smooth, noisy and clipped content
  function automatic void fill_plane(int comp);
    int w;
    int h;
    int style [];
    int base [];
    int blocks_x;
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

  // Set up a random picture of up to 2x2 CTUs and run the model
  function automatic void build_picture(int width, int height);
    header0_t header0;
    header1_t header1;
    model = new(width, height);
    for (int comp = 0; comp < 3; comp++) begin
      fill_plane(comp);
    end
    foreach (model.header0[i]) begin
      header0 = '0;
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

    pic_width = 13'(width);
    pic_height = 13'(height);
    vb_count_x = 2'(model.vb_count_x);
    vb_count_y = 2'(model.vb_count_y);
    for (int i = 0; i < 3; i++) begin
      vb_x[13*i +: 13] = 13'(model.vb_x[i]);
      vb_y[13*i +: 13] = 13'(model.vb_y[i]);
    end
  endfunction

  // Look up a CTU's SAO parameters and flags, or random values outside the picture
  function automatic logic [30:0] ctu_params(int comp, int cx, int cy);
    header1_t header1;
    if (cx < 0 || cy < 0 || cx >= model.ctus_x || cy >= model.ctus_y) begin
      return 31'($urandom());
    end
    header1 = model.header1[cy * model.ctus_x + cx];
    return (comp == 0) ? header1.luma : (comp == 1) ? header1.cb : header1.cr;
  endfunction

  function automatic logic [3:0] ctu_across(int cx, int cy);
    header0_t header0;
    if (cx < 0 || cy < 0 || cx >= model.ctus_x || cy >= model.ctus_y) begin
      return 4'($urandom());
    end
    header0 = model.header0[cy * model.ctus_x + cx];
    return {header0.sao_across_above_right, header0.sao_across_above, header0.sao_across_above_left, header0.sao_across_left};
  endfunction

  // Send one beat and queue its expected output
  task automatic send_beat(int comp, int cx, int cy, int x, int y, int x1);
    beat_t expected;
    int size;
    int w;
    int h;
    size = (comp == 0) ? 128 : 64;
    w = plane_width_of(comp);
    h = plane_height_of(comp);

    // Idle now and then, with junk on the inputs
    while ($urandom_range(0, 7) == 0) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_window = {10{30'($urandom())}};
      in_x = 13'($urandom());
    end

    @(negedge clk);
    in_valid = 1'b1;
    in_comp = 2'(comp);
    in_x = 13'(x);
    in_y = 13'(y);
    in_ctu_x0 = 13'(cx * size);
    in_ctu_y0 = 13'(cy * size);
    in_params = {ctu_params(comp, cx - 1, cy - 1), ctu_params(comp, cx, cy - 1), ctu_params(comp, cx - 1, cy), ctu_params(comp, cx, cy)};
    in_across = {ctu_across(cx - 1, cy - 1), ctu_across(cx, cy - 1), ctu_across(cx - 1, cy), ctu_across(cx, cy)};
    in_tag = TAG_WIDTH'(tag_count);
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 10; c++) begin
        int sx;
        int sy;
        sx = x + c - 1;
        sy = y + r - 1;
        if (sx >= 0 && sy >= 0 && sx < w && sy < h) begin
          in_window[(r * 10 + c) * 10 +: 10] = 10'(dbk_sample(comp, sx, sy));
        end else begin
          in_window[(r * 10 + c) * 10 +: 10] = 10'($urandom());
        end
      end
    end

    expected.tag = TAG_WIDTH'(tag_count);
    expected.comp = comp;
    expected.x = x;
    expected.y = y;
    for (int k = 0; k < 8; k++) begin
      in_mask[k] = x + k < x1;
      if (in_mask[k]) begin
        expected.data[10*k +: 10] = 10'(out_sample(comp, x + k, y));
        covered[comp * 65536 + y * w + x + k]++;
        samples++;
        if (out_sample(comp, x + k, y) != dbk_sample(comp, x + k, y)) begin
          changed++;
        end
      end else begin
        expected.data[10*k +: 10] = 10'd0;
        masked++;
      end
    end
    pending.push_back(expected);
    tag_count++;
    beats++;
  endtask

  // Send the output region of one unit, as the output order gives it
  task automatic send_region(int comp, int ux, int uy, int cx, int cy);
    int scale;
    int unit;
    int shift_x;
    int shift_y;
    int last_rows;
    int w;
    int h;
    int ox;
    int oy;
    int x0;
    int x1;
    int y0;
    int y1;
    scale = (comp == 0) ? 1 : 2;
    unit = 64 / scale;
    shift_x = (comp == 0) ? 9 : 5;
    shift_y = (comp == 0) ? 4 : 2;
    last_rows = (comp == 0) ? 8 : 4;
    w = plane_width_of(comp);
    h = plane_height_of(comp);
    ox = (2 * cx + ux) * unit;
    oy = (2 * cy + uy) * unit;
    x0 = (ox == 0) ? 0 : ox - shift_x;
    x1 = (ox + unit >= w) ? w : ox + unit - shift_x;
    y0 = (oy == 0) ? 0 : (uy == 0) ? oy - shift_y : oy - last_rows;
    y1 = (oy + unit >= h) ? h : (uy == 0) ? oy + unit - last_rows : oy + unit - shift_y;
    for (int y = y0; y < y1; y++) begin
      for (int x = x0; x < x1; x += 8) begin
        send_beat(comp, cx, cy, x, y, x1);
      end
    end
  endtask

  // Run every present unit of the picture
  task automatic run_picture(int width, int height);
    int holes;
    int twice;
    $display("picture %0dx%0d: building planes and running the model", width, height);
    build_picture(width, height);
    $display("  virtual boundaries: %0d vertical (%0d, %0d, %0d), %0d horizontal (%0d, %0d, %0d)",
             model.vb_count_x, model.vb_x[0], model.vb_x[1], model.vb_x[2],
             model.vb_count_y, model.vb_y[0], model.vb_y[1], model.vb_y[2]);
    covered = new[3 * 65536];
    for (int cy = 0; cy < model.ctus_y; cy++) begin
      for (int cx = 0; cx < model.ctus_x; cx++) begin
        for (int u = 0; u < 4; u++) begin
          int ux;
          int uy;
          ux = u % 2;
          uy = u / 2;
          if ((2 * cx + ux) * 64 >= width || (2 * cy + uy) * 64 >= height) begin
            continue;
          end
          for (int comp = 0; comp < 3; comp++) begin
            send_region(comp, ux, uy, cx, cy);
          end
        end
      end
    end

    // Check that the regions cover each plane once
    holes = 0;
    twice = 0;
    for (int comp = 0; comp < 3; comp++) begin
      for (int i = 0; i < plane_width_of(comp) * plane_height_of(comp); i++) begin
        if (covered[comp * 65536 + i] == 0) begin
          holes++;
        end else if (covered[comp * 65536 + i] > 1) begin
          twice++;
        end
      end
    end
    if (holes != 0 || twice != 0) begin
      fail($sformatf("regions leave %0d samples out and send %0d twice", holes, twice));
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0) begin
      fail($sformatf("%0d beats never came out", pending.size()));
      pending.delete();
    end
    $display("  %0d beats, %0d samples compared, %0d changed by SAO, %0d errors so far", beats, samples, changed, errors);
  endtask

  initial begin
    $display("sao_tb: start");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    run_picture(256, 256);
    run_picture(200, 136);
    run_picture(136, 200);
    run_picture(64, 64);
    run_picture(72, 248);
    for (int i = 0; i < 3; i++) begin
      run_picture(8 * $urandom_range(8, 32), 8 * $urandom_range(8, 32));
      run_picture(8 * $urandom_range(17, 32), 8 * $urandom_range(17, 32));
    end
    $display("sao_tb: %0d beats, %0d samples, %0d changed, %0d masked, %0d errors", beats, samples, changed, masked, errors);
    if (errors == 0) begin
      $display("SAO PASS");
    end else begin
      $display("SAO FAIL");
    end
    $finish;
  end

endmodule
