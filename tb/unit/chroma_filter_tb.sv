// Chroma filter unit testbench
`timescale 1ns / 1ps

module chroma_filter_tb;

  import ilf_pkg::*;
  import ilf_model_pkg::*;

  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = ilf_pkg::CHROMA_FILTER_LATENCY;

  // sample profiles that steer the decisions
  typedef enum int {
    PROFILE_SMOOTH,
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
    BIN_LARGE,
    BIN_LARGE_BOUNDARY,
    BIN_NORMAL_AFTER_DECISION,
    BIN_NORMAL_BOUNDARY,
    BIN_NORMAL_SHORT,
    BIN_HALVES_DIFFER,
    BIN_ONE_HALF_OFF,
    BIN_HALF_QPS_DIFFER,
    BIN_BS_ZERO,
    BIN_BS_ONE,
    BIN_TC_ZERO,
    BIN_CLIP_LOW,
    BIN_CLIP_HIGH,
    BIN_QP_NEGATIVE,
    BIN_INDEX_CLIPPED,
    BIN_COUNT
  } bin_t;

  typedef struct {
    logic [159:0]         p;
    logic [159:0]         q;
    logic [TAG_WIDTH-1:0] tag;
    longint               due;
    int                   index;
  } expected_t;

  // Clock, reset and the unit
  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 in_valid = 1'b0;
  logic [159:0]         in_p = '0;
  logic [159:0]         in_q = '0;
  chroma_attr_t         in_attr = '0;
  logic [4:0]           in_beta_offset_div2 = '0;
  logic [4:0]           in_tc_offset_div2 = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [159:0]         out_p;
  logic [159:0]         out_q;
  logic [TAG_WIDTH-1:0] out_tag;

  always #0.5 clk = ~clk;

  ilf_chroma_filter #(
    .TAG_WIDTH (TAG_WIDTH)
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

  // Build two lines of a segment from a profile
  function automatic void build_lines(input profile_t profile, input int tc_guess, input int first,
                                      inout int p[4][4], inout int q[4][4]);
    int base;
    int step;
    int slope_p;
    int slope_q;
    int noise;
    base = $urandom_range(1023);
    step = 0;
    slope_p = 0;
    slope_q = 0;
    noise = 0;
    case (profile)
      PROFILE_SMOOTH: begin
        step = $urandom_range(2 * tc_guess + 1) - tc_guess;
        slope_p = $urandom_range(2) - 1;
        slope_q = $urandom_range(2) - 1;
        noise = $urandom_range(1);
      end
      PROFILE_STEP: begin
        step = $urandom_range(8 * tc_guess + 4) - 4 * tc_guess - 2;
        slope_p = $urandom_range(6) - 3;
        slope_q = $urandom_range(6) - 3;
        noise = $urandom_range(3);
      end
      PROFILE_BIG_STEP: begin
        step = (8 * tc_guess + 20 + $urandom_range(300)) * (($urandom_range(1) == 0) ? -1 : 1);
        noise = $urandom_range(2);
      end
      PROFILE_TEXTURE: begin
        step = $urandom_range(4 * tc_guess + 2) - 2 * tc_guess - 1;
        slope_p = $urandom_range(10) - 5;
        slope_q = $urandom_range(10) - 5;
        noise = $urandom_range(10);
      end
      PROFILE_DARK: begin
        base = $urandom_range(24);
        step = $urandom_range(30) - 15;
        noise = $urandom_range(40);
      end
      PROFILE_BRIGHT: begin
        base = 1023 - $urandom_range(24);
        step = $urandom_range(30) - 15;
        noise = $urandom_range(40);
      end
      default: begin
      end
    endcase
    for (int k = first; k < first + 2; k++) begin
      for (int i = 0; i < 4; i++) begin
        int value_p;
        int value_q;
        value_p = base - step / 2 - slope_p * i;
        value_q = base + (step - step / 2) + slope_q * i;
        if (noise > 0) begin
          value_p = value_p + $urandom_range(2 * noise) - noise;
          value_q = value_q + $urandom_range(2 * noise) - noise;
        end
        if (profile == PROFILE_NOISE) begin
          value_p = $urandom_range(1023);
          value_q = $urandom_range(1023);
        end
        p[k][i] = clip_sample(value_p);
        q[k][i] = clip_sample(value_q);
      end
    end
  endfunction

  // Classify what the model did with the two halves of a segment
  function automatic void count_branches(input int p[4][4], input int q[4][4], input int po[4][4],
                                         input int qo[4][4], input int bs[2], input int len_p[2], input int len_q[2],
                                         input int qp[2], input int beta_offset, input int tc_offset);
    int          scratch_p[4][4];
    int          scratch_q[4][4];
    logic [31:0] read_p;
    logic [31:0] read_q;
    logic [31:0] write_p;
    logic [31:0] write_q;
    int          tc;
    bit          chose_large[2];
    bit          filtered[2];
    if ((bs[0] == 0) != (bs[1] == 0)) begin
      reached[BIN_ONE_HALF_OFF]++;
    end
    if (bs[0] != 0 && bs[1] != 0 && qp[0] != qp[1]) begin
      reached[BIN_HALF_QPS_DIFFER]++;
    end
    chroma_segment_taps(p, q, bs, len_p, len_q, qp, beta_offset, tc_offset, scratch_p, scratch_q, read_p, read_q,
                        write_p, write_q);
    for (int h = 0; h < 2; h++) begin
      chose_large[h] = 1'b0;
      filtered[h] = 1'b0;
      if (qp[h] + 2 * beta_offset < 0 || qp[h] + 2 * beta_offset > 63) begin
        reached[BIN_INDEX_CLIPPED]++;
      end
      if (bs[h] == 0) begin
        reached[BIN_BS_ZERO]++;
        continue;
      end
      if (qp[h] < 0) begin
        reached[BIN_QP_NEGATIVE]++;
      end
      if (bs[h] == 1) begin
        reached[BIN_BS_ONE]++;
      end
      tc = ilf_model_pkg::TC_TABLE[clip3(0, 65, qp[h] + 2 * (bs[h] - 1) + 2 * tc_offset)];
      if (tc == 0) begin
        reached[BIN_TC_ZERO]++;
        continue;
      end
      filtered[h] = 1'b1;
      chose_large[h] = write_q[16 * h + 2];
      if (chose_large[h] && write_p[16 * h + 2]) begin
        reached[BIN_LARGE]++;
      end else if (chose_large[h]) begin
        reached[BIN_LARGE_BOUNDARY]++;
      end else if (len_q[h] == 3 && len_p[h] == 3) begin
        reached[BIN_NORMAL_AFTER_DECISION]++;
      end else if (len_q[h] == 3) begin
        reached[BIN_NORMAL_BOUNDARY]++;
      end else begin
        reached[BIN_NORMAL_SHORT]++;
      end
    end
    if (filtered[0] && filtered[1] && chose_large[0] != chose_large[1]) begin
      reached[BIN_HALVES_DIFFER]++;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if ((po[k][i] == 0 && p[k][i] != 0) || (qo[k][i] == 0 && q[k][i] != 0)) begin
          reached[BIN_CLIP_LOW]++;
        end
        if ((po[k][i] == 1023 && p[k][i] != 1023) || (qo[k][i] == 1023 && q[k][i] != 1023)) begin
          reached[BIN_CLIP_HIGH]++;
        end
      end
    end
  endfunction

  // Draw the attributes of one half as the boundary-strength unit gives them: bS 1 only on large blocks
  // A half is {qp, large blocks, bs}, all zero at bS 0
  function automatic chroma_half_t draw_half();
    logic [1:0] bs;
    logic       large_blocks;
    logic [6:0] qp;
    bs = ($urandom_range(9) == 0) ? 2'd0 : 2'(1 + $urandom_range(1));
    if (bs == 2'd0) begin
      return '0;
    end
    large_blocks = (bs == 2'd1) || ($urandom_range(5) != 0);
    qp = 7'(($urandom_range(7) == 0) ? $urandom_range(75) - 12 : 25 + $urandom_range(38));
    return {qp, large_blocks, bs};
  endfunction

  // Drive one random operation and queue what the model expects
  task automatic drive_operation();
    expected_t    item;
    int           p[4][4];
    int           q[4][4];
    int           po[4][4];
    int           qo[4][4];
    int           beta_offset;
    int           tc_offset;
    int           bs[2];
    int           len_p[2];
    int           len_q[2];
    int           qp[2];
    int           tc_guess;
    profile_t     profile;
    chroma_attr_t attr;
    chroma_half_t half[2];
    beta_offset = $urandom_range(24) - 12;
    tc_offset = $urandom_range(24) - 12;

    // halves alike half of the time, else each its own
    attr = '0;
    attr.boundary = $urandom_range(2) == 0;
    half[0] = draw_half();
    half[1] = ($urandom_range(1) == 0) ? half[0] : draw_half();
    attr.first = half[0];
    attr.second = half[1];
    for (int h = 0; h < 2; h++) begin
      bs[h] = int'(half[h].bs);
      qp[h] = int'(half[h].qp);
      len_q[h] = half[h][2] ? 3 : 1;
      len_p[h] = (half[h][2] && !attr.boundary) ? 3 : 1;
    end

    // two lines of each half, shaped around that half's tc
    for (int h = 0; h < 2; h++) begin
      tc_guess = ilf_model_pkg::TC_TABLE[clip3(0, 65, qp[h] + 2 * ((bs[h] == 0) ? 1 : bs[h]) - 2 + 2 * tc_offset)];
      if (h == 0 || $urandom_range(2) == 0) begin
        profile = profile_t'($urandom_range(PROFILE_COUNT - 1));
      end
      build_lines(profile, tc_guess, 2 * h, p, q);
    end
    chroma_segment(p, q, bs, len_p, len_q, qp, beta_offset, tc_offset, po, qo);
    count_branches(p, q, po, qo, bs, len_p, len_q, qp, beta_offset, tc_offset);
    in_attr <= attr;
    in_beta_offset_div2 <= 5'(beta_offset);
    in_tc_offset_div2 <= 5'(tc_offset);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        in_p[(k * 4 + i) * 10 +: 10] <= 10'(p[k][i]);
        in_q[(k * 4 + i) * 10 +: 10] <= 10'(q[k][i]);
        item.p[(k * 4 + i) * 10 +: 10] = 10'(po[k][i]);
        item.q[(k * 4 + i) * 10 +: 10] = 10'(qo[k][i]);
      end
    end
    if (operations == plant_at) begin
      item.p[0 +: 10] = item.p[0 +: 10] ^ 10'd1;
      $display("[%0t] planting a wrong expected p0 in operation %0d", $time, operations);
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
        for (int l = 0; l < 4; l++) begin
          for (int i = 0; i < 4; i++) begin
            if (out_p[(l * 4 + i) * 10 +: 10] !== item.p[(l * 4 + i) * 10 +: 10]
                || out_q[(l * 4 + i) * 10 +: 10] !== item.q[(l * 4 + i) * 10 +: 10]) begin
              if (errors < 20) begin
                $display("[%0t] ERROR: operation %0d line %0d i %0d: p %0d q %0d, expected p %0d q %0d", $time,
                         item.index, l, i, out_p[(l * 4 + i) * 10 +: 10], out_q[(l * 4 + i) * 10 +: 10],
                         item.p[(l * 4 + i) * 10 +: 10], item.q[(l * 4 + i) * 10 +: 10]);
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
    $display("chroma_filter_tb: %0d operations, seed %0d", total, seed);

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
      $display("  %-26s %0d", bin.name(), reached[b]);
      if (reached[b] == 0) begin
        missing++;
      end
    end
    $display("chroma_filter_tb: %0d operations compared, %0d errors, %0d branches not reached", compared, errors,
             missing);
    if (errors == 0 && missing == 0 && compared > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
