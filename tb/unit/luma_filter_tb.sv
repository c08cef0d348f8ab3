// Luma filter array unit testbench
`timescale 1ns / 1ps

module luma_filter_tb #(
  parameter int LUMA_LINES = 4
);

  import ilf_pkg::*;
  import ilf_model_pkg::*;

  localparam int SEGMENTS = LUMA_LINES / 4;
  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = ilf_pkg::LUMA_FILTER_LATENCY;

  // sample profiles that steer the decisions
  typedef enum int {
    PROFILE_SMOOTH,
    PROFILE_RAMP,
    PROFILE_STEP,
    PROFILE_BIG_STEP,
    PROFILE_TEXTURE,
    PROFILE_NOISE,
    PROFILE_DARK,
    PROFILE_BRIGHT,
    PROFILE_COUNT
  } profile_t;

  // coverage bins
  typedef enum int {
    BIN_LONG_77,
    BIN_LONG_75,
    BIN_LONG_57,
    BIN_LONG_73,
    BIN_LONG_37,
    BIN_LONG_55,
    BIN_LONG_53,
    BIN_LONG_35,
    BIN_STRONG,
    BIN_WEAK_PLAIN,
    BIN_WEAK_EXTEND_P,
    BIN_WEAK_EXTEND_Q,
    BIN_WEAK_EXTEND_BOTH,
    BIN_WEAK_LINE_LEFT,
    BIN_NO_FILTER,
    BIN_BS_ZERO,
    BIN_TC_ZERO,
    BIN_CLIP_LOW,
    BIN_CLIP_HIGH,
    BIN_LENGTHS_1_1,
    BIN_LENGTHS_2_2,
    BIN_LENGTHS_3_3,
    BIN_LENGTHS_3_5,
    BIN_LENGTHS_3_7,
    BIN_LENGTHS_5_3,
    BIN_LENGTHS_5_5,
    BIN_LENGTHS_5_7,
    BIN_LENGTHS_7_3,
    BIN_LENGTHS_7_5,
    BIN_LENGTHS_7_7,
    BIN_COUNT
  } bin_t;

  typedef struct {
    logic [LUMA_LINES*80-1:0] p;
    logic [LUMA_LINES*80-1:0] q;
    logic [TAG_WIDTH-1:0]     tag;
    longint                   due;
    int                       index;
  } expected_t;

  // Clock, reset and the unit
  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        in_valid = 1'b0;
  logic [LUMA_LINES*80-1:0]    in_p = '0;
  logic [LUMA_LINES*80-1:0]    in_q = '0;
  logic [LUMA_LINES/4*16-1:0]  in_attr = '0;
  logic [4:0]                  in_beta_offset_div2 = '0;
  logic [4:0]                  in_tc_offset_div2 = '0;
  logic [TAG_WIDTH-1:0]        in_tag = '0;
  logic                        out_valid;
  logic [LUMA_LINES*80-1:0]    out_p;
  logic [LUMA_LINES*80-1:0]    out_q;
  logic [TAG_WIDTH-1:0]        out_tag;

  always #0.5 clk = ~clk;

  ilf_luma_filter #(
    .LUMA_LINES (LUMA_LINES),
    .TAG_WIDTH  (TAG_WIDTH)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_p                (in_p),
    .in_q                (in_q),
    .in_attr             (in_attr),
    .in_beta_offset_div2 (in_beta_offset_div2),
    .in_tc_offset_div2   (in_tc_offset_div2),
    .in_tag              (in_tag),
    .out_valid           (out_valid),
    .out_p               (out_p),
    .out_q               (out_q),
    .out_tag             (out_tag)
  );

  expected_t expected[$];
  longint    cycle = 0;
  int        operations = 0;
  int        compared = 0;
  int        errors = 0;
  int        reached[BIN_COUNT];
  int        plant_at = -1;

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int clip_sample(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // Build one side of a segment line from a profile
  function automatic void build_side(input profile_t profile, input int base, input int slope, input int curve,
                                     input int noise, output int side[8]);
    for (int i = 0; i < 8; i++) begin
      int value;
      value = base + slope * i + (curve * i * i) / 4;
      if (noise > 0) begin
        value = value + $urandom_range(2 * noise) - noise;
      end
      if (profile == PROFILE_NOISE) begin
        value = $urandom_range(1023);
      end
      side[i] = clip_sample(value);
    end
  endfunction

  // Build the samples of one segment
  function automatic void build_segment(input profile_t profile, input int tc_guess, output int p[4][8],
                                        output int q[4][8]);
    int base;
    int step;
    int slope_p;
    int slope_q;
    int curve;
    int noise;
    base = $urandom_range(1023);
    step = 0;
    slope_p = 0;
    slope_q = 0;
    curve = 0;
    noise = 0;
    case (profile)
      PROFILE_SMOOTH: begin
        step = $urandom_range(2 * tc_guess + 1) - tc_guess;
        slope_p = $urandom_range(2) - 1;
        slope_q = $urandom_range(2) - 1;
        noise = $urandom_range(1);
      end
      PROFILE_RAMP: begin
        step = $urandom_range(4 * tc_guess + 2) - 2 * tc_guess - 1;
        slope_p = $urandom_range(8) - 4;
        slope_q = $urandom_range(8) - 4;
        curve = $urandom_range(2) - 1;
        noise = $urandom_range(2);
      end
      PROFILE_STEP: begin
        step = $urandom_range(12 * tc_guess + 4) - 6 * tc_guess - 2;
        slope_p = $urandom_range(6) - 3;
        slope_q = $urandom_range(6) - 3;
        noise = $urandom_range(3);
      end
      PROFILE_BIG_STEP: begin
        step = (20 * tc_guess + 40 + $urandom_range(200)) * (($urandom_range(1) == 0) ? -1 : 1);
        noise = $urandom_range(1);
      end
      PROFILE_TEXTURE: begin
        step = $urandom_range(6 * tc_guess + 2) - 3 * tc_guess - 1;
        slope_p = $urandom_range(10) - 5;
        slope_q = $urandom_range(10) - 5;
        curve = $urandom_range(6) - 3;
        noise = $urandom_range(8);
      end
      PROFILE_DARK: begin
        base = $urandom_range(24);
        step = $urandom_range(30) - 15;
        noise = $urandom_range(30);
      end
      PROFILE_BRIGHT: begin
        base = 1023 - $urandom_range(24);
        step = $urandom_range(30) - 15;
        noise = $urandom_range(30);
      end
      default: begin
      end
    endcase
    for (int k = 0; k < 4; k++) begin
      build_side(profile, base - step / 2, -slope_p, curve, noise, p[k]);
      build_side(profile, base + (step - step / 2), slope_q, curve, noise, q[k]);
    end
  endfunction

  // Pick valid lengths: both 1, both 2, or each 3, 5 or 7
  function automatic void pick_lengths(output int len_p, output int len_q);
    int choice;
    int lengths[3] = '{3, 5, 7};
    choice = $urandom_range(10);
    if (choice == 0) begin
      len_p = 1;
      len_q = 1;
    end else if (choice == 1) begin
      len_p = 2;
      len_q = 2;
    end else begin
      len_p = lengths[$urandom_range(2)];
      len_q = lengths[$urandom_range(2)];
    end
  endfunction

  function automatic bin_t length_bin(int len_p, int len_q);
    case ({len_p[3:0], len_q[3:0]})
      8'h11: return BIN_LENGTHS_1_1;
      8'h22: return BIN_LENGTHS_2_2;
      8'h33: return BIN_LENGTHS_3_3;
      8'h35: return BIN_LENGTHS_3_5;
      8'h37: return BIN_LENGTHS_3_7;
      8'h53: return BIN_LENGTHS_5_3;
      8'h55: return BIN_LENGTHS_5_5;
      8'h57: return BIN_LENGTHS_5_7;
      8'h73: return BIN_LENGTHS_7_3;
      8'h75: return BIN_LENGTHS_7_5;
      default: return BIN_LENGTHS_7_7;
    endcase
  endfunction

  function automatic bin_t long_bin(int len_p, int len_q);
    case ({len_p[3:0], len_q[3:0]})
      8'h77: return BIN_LONG_77;
      8'h75: return BIN_LONG_75;
      8'h57: return BIN_LONG_57;
      8'h73: return BIN_LONG_73;
      8'h37: return BIN_LONG_37;
      8'h55: return BIN_LONG_55;
      8'h53: return BIN_LONG_53;
      default: return BIN_LONG_35;
    endcase
  endfunction

  // Classify what the model did with one segment
  function automatic void count_branches(input int p[4][8], input int q[4][8], input int po[4][8],
                                         input int qo[4][8], input int bs, input int len_p, input int len_q,
                                         input int qp, input int beta_offset, input int tc_offset);
    int          scratch_p[4][8];
    int          scratch_q[4][8];
    logic [31:0] read_p;
    logic [31:0] read_q;
    logic [31:0] write_p;
    logic [31:0] write_q;
    int          tc;
    reached[length_bin(len_p, len_q)]++;
    if (bs == 0) begin
      reached[BIN_BS_ZERO]++;
      return;
    end
    tc = ilf_model_pkg::TC_TABLE[clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset)];
    if (tc == 0) begin
      reached[BIN_TC_ZERO]++;
    end
    luma_segment_taps(p, q, bs, len_p, len_q, qp, beta_offset, tc_offset, scratch_p, scratch_q,
                      read_p, read_q, write_p, write_q);
    if (write_p == 0 && write_q == 0) begin
      if (tc != 0) begin
        reached[BIN_NO_FILTER]++;
      end
    end else if (write_p[3] || write_q[3]) begin
      reached[long_bin(len_p, len_q)]++;
    end else if (write_p[2]) begin
      reached[BIN_STRONG]++;
    end else begin
      case ({write_p[1], write_q[1]})
        2'b00: reached[BIN_WEAK_PLAIN]++;
        2'b10: reached[BIN_WEAK_EXTEND_P]++;
        2'b01: reached[BIN_WEAK_EXTEND_Q]++;
        default: reached[BIN_WEAK_EXTEND_BOTH]++;
      endcase
      for (int k = 0; k < 4; k++) begin
        int delta;
        delta = (9 * (q[k][0] - p[k][0]) - 3 * (q[k][1] - p[k][1]) + 8) >>> 4;
        if (delta >= 10 * tc || -delta >= 10 * tc) begin
          reached[BIN_WEAK_LINE_LEFT]++;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        if ((po[k][i] == 0 && p[k][i] != 0) || (qo[k][i] == 0 && q[k][i] != 0)) begin
          reached[BIN_CLIP_LOW]++;
        end
        if ((po[k][i] == 1023 && p[k][i] != 1023) || (qo[k][i] == 1023 && q[k][i] != 1023)) begin
          reached[BIN_CLIP_HIGH]++;
        end
      end
    end
  endfunction

  // Drive one random operation and queue what the model expects
  task automatic drive_operation();
    expected_t item;
    int        beta_offset;
    int        tc_offset;
    beta_offset = $urandom_range(24) - 12;
    tc_offset = $urandom_range(24) - 12;
    in_beta_offset_div2 <= 5'(beta_offset);
    in_tc_offset_div2 <= 5'(tc_offset);
    for (int s = 0; s < SEGMENTS; s++) begin
      int       p[4][8];
      int       q[4][8];
      int       po[4][8];
      int       qo[4][8];
      int       bs;
      int       len_p;
      int       len_q;
      int       qp;
      int       tc_guess;
      profile_t profile;
      segment_t attr;
      bs = ($urandom_range(9) == 0) ? 0 : 1 + $urandom_range(1);
      pick_lengths(len_p, len_q);
      qp = ($urandom_range(7) == 0) ? $urandom_range(63) : 20 + $urandom_range(43);
      tc_guess = ilf_model_pkg::TC_TABLE[clip3(0, 65, qp + 2 * ((bs == 0) ? 1 : bs) - 2 + 2 * tc_offset)];
      profile = profile_t'($urandom_range(PROFILE_COUNT - 1));
      build_segment(profile, tc_guess, p, q);
      luma_segment(p, q, bs, len_p, len_q, qp, beta_offset, tc_offset, po, qo);
      count_branches(p, q, po, qo, bs, len_p, len_q, qp, beta_offset, tc_offset);
      attr = '0;
      attr.bs = 2'(bs);
      attr.len_p = 3'(len_p);
      attr.len_q = 3'(len_q);
      attr.qp = 6'(qp);
      in_attr[s * 16 +: 16] <= attr;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8; i++) begin
          in_p[((4 * s + k) * 8 + i) * 10 +: 10] <= 10'(p[k][i]);
          in_q[((4 * s + k) * 8 + i) * 10 +: 10] <= 10'(q[k][i]);
          item.p[((4 * s + k) * 8 + i) * 10 +: 10] = 10'(po[k][i]);
          item.q[((4 * s + k) * 8 + i) * 10 +: 10] = 10'(qo[k][i]);
        end
      end
    end
    if (operations == plant_at) begin
      item.q[0 +: 10] = item.q[0 +: 10] ^ 10'd1;
      $display("[%0t] planting a wrong expected q0 in operation %0d", $time, operations);
    end
    item.tag = TAG_WIDTH'(operations);
    item.index = operations;
    item.due = cycle + LATENCY;
    in_tag <= item.tag;
    in_valid <= 1'b1;
    expected.push_back(item);
    operations++;
  endtask

  // Check every output against the queue, half a cycle after the edge
  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $display("[%0t] ERROR: output with no operation in flight", $time);
        errors++;
      end else begin
        expected_t item;
        item = expected.pop_front();
        compared++;
        if (item.due != cycle) begin
          $display("[%0t] ERROR: operation %0d left in cycle %0d, expected %0d", $time, item.index, cycle, item.due);
          errors++;
        end
        if (out_tag !== item.tag) begin
          $display("[%0t] ERROR: operation %0d tag %0h, expected %0h", $time, item.index, out_tag, item.tag);
          errors++;
        end
        for (int l = 0; l < LUMA_LINES; l++) begin
          for (int i = 0; i < 8; i++) begin
            if (out_p[(l * 8 + i) * 10 +: 10] !== item.p[(l * 8 + i) * 10 +: 10]
                || out_q[(l * 8 + i) * 10 +: 10] !== item.q[(l * 8 + i) * 10 +: 10]) begin
              if (errors < 20) begin
                $display("[%0t] ERROR: operation %0d line %0d i %0d: p %0d q %0d, expected p %0d q %0d", $time,
                         item.index, l, i, out_p[(l * 8 + i) * 10 +: 10], out_q[(l * 8 + i) * 10 +: 10],
                         item.p[(l * 8 + i) * 10 +: 10], item.q[(l * 8 + i) * 10 +: 10]);
              end
              errors++;
            end
          end
        end
      end
    end
  end

  // Stop a hung run
  initial begin
    #10ms;
    $display("FAIL: watchdog expired");
    $finish;
  end

  // Run the operations
  initial begin
    int total;
    int seed;
    int missing;
    total = 20000;
    seed = 1;
    void'($value$plusargs("operations=%d", total));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%d", plant_at));
    void'($urandom(seed));
    $display("luma_filter_tb: LUMA_LINES %0d, %0d operations, seed %0d", LUMA_LINES, total, seed);

    // Reset, then drive and check half a cycle away from the clock edge
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // Stream operations, mostly back to back
    while (operations < total) begin
      if (operations == total / 2) begin
        $display("[%0t] reset with %0d operations in flight", $time, expected.size());
        in_valid <= 1'b0;
        rst <= 1'b1;
        @(negedge clk);
        expected.delete();
        @(negedge clk);
        rst <= 1'b0;
        drive_operation();
      end else if ($urandom_range(7) == 0) begin
        in_valid <= 1'b0;
      end else begin
        drive_operation();
      end
      @(negedge clk);
      if (operations % 5000 == 0 && in_valid) begin
        $display("[%0t] %0d operations driven, %0d compared, %0d errors", $time, operations, compared, errors);
      end
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d operations never left", expected.size());
      errors++;
    end

    // Report the branches reached
    missing = 0;
    for (int b = 0; b < BIN_COUNT; b++) begin
      bin_t bin;
      bin = bin_t'(b);
      $display("  %-22s %0d", bin.name(), reached[b]);
      if (reached[b] == 0) begin
        missing++;
      end
    end
    $display("luma_filter_tb: %0d operations compared, %0d errors, %0d branches not reached", compared, errors,
             missing);
    if (errors == 0 && missing == 0 && compared > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
