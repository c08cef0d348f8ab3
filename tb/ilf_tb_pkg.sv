// Keelson-ILF testbench pictures
package ilf_tb_pkg;
  import ilf_pkg::*;
  import ilf_model_pkg::*;

  localparam int CTU_SPAN = 128;
  localparam int UNIT_SPAN = 64;

  localparam int PLANE_LUMA = 0;
  localparam int PLANE_CB = 1;
  localparam int PLANE_CR = 2;

  // coding styles of a CTU
  typedef enum int {
    STYLE_RANDOM,
    STYLE_SMALL,
    STYLE_LARGE,
    STYLE_LARGE_TOP,
    STYLE_GRID,
    STYLE_STRIPES,
    STYLE_TINY,
    STYLE_SUBBLOCK
  } style_t;

  // partition splits
  typedef enum int {
    SPLIT_NONE,
    SPLIT_QUAD,
    SPLIT_BINARY_V,
    SPLIT_BINARY_H,
    SPLIT_TERNARY_V,
    SPLIT_TERNARY_H
  } split_t;

  typedef struct {
    int x;
    int y;
    int w;
    int h;
  } rect_t;

  typedef struct {
    rect_t area;
    logic [1:0] mode;
    bit ciip;
    bit sb_cu;
    int qp;
    int qp_c;
    bit chroma_uncoded;
    bit pred_l0;
    bit pred_l1;
    int ref_l0;
    int ref_l1;
    int mv_l0_x;
    int mv_l0_y;
    int mv_l1_x;
    int mv_l1_y;
  } coding_unit_t;

  typedef struct {
    rect_t area;
    bit cbf;
  } transform_t;

  // chroma transform block, in chroma samples
  typedef struct {
    rect_t area;
    bit cbf_cb;
    bit cbf_cr;
    int qp;
  } chroma_transform_t;

  typedef struct {
    logic [79:0] data;
    int plane;
    int x;
    int y;
    int samples;
    int ctu;
    bit ctu_last;
    bit picture_last;
  } output_beat_t;

  function automatic string plane_name(int plane);
    if (plane == PLANE_LUMA)
      return "Y";
    if (plane == PLANE_CB)
      return "Cb";
    return "Cr";
  endfunction

  function automatic int log2_of(int value);
    int result = 0;
    while ((1 << result) < value)
      result++;
    return result;
  endfunction

  function automatic int count_set(bit flags[]);
    int count = 0;
    foreach (flags[i])
      count += flags[i];
    return count;
  endfunction

  function automatic int clip_sample(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  // Pseudo-random source of its own, so that a run depends on +seed alone
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      void'(next());
    endfunction

    // step a splitmix64 generator
    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      int width = high - low + 1;
      longint unsigned span = 64'(width);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int sign();
      return chance(50) ? -1 : 1;
    endfunction
  endclass

  // Stall pattern of one stream, with stalls from one cycle to hundreds
  class tb_stall_pattern;
    tb_random rng;
    bit stalled;
    int remaining;
    int observed;
    int single_gaps;
    int long_stalls;
    int longest;

    function new(longint unsigned seed);
      rng = new(seed);
      stalled = 1;
      remaining = 0;
      observed = 0;
      single_gaps = 0;
      long_stalls = 0;
      longest = 0;
    endfunction

    // Tell whether the stream stalls in this cycle
    function bit stall();
      if (remaining == 0) begin
        stalled = !stalled;
        remaining = stalled ? stall_cycles() : run_cycles();
      end
      remaining--;
      return stalled;
    endfunction

    function int stall_cycles();
      int draw = rng.range(0, 99);
      if (draw < 35)
        return 1;
      if (draw < 60)
        return rng.range(2, 6);
      if (draw < 85)
        return rng.range(10, 40);
      if (draw < 95)
        return rng.range(41, 120);
      return rng.range(150, 400);
    endfunction

    function int run_cycles();
      int draw = rng.range(0, 99);
      if (draw < 25)
        return 1;
      if (draw < 55)
        return rng.range(2, 8);
      if (draw < 90)
        return rng.range(9, 64);
      return rng.range(65, 300);
    endfunction

    // Measure the stalls seen at the port, one call a cycle
    function void observe(bit stalled_now);
      if (stalled_now) begin
        observed++;
        return;
      end
      if (observed == 1)
        single_gaps++;
      if (observed >= 10)
        long_stalls++;
      if (observed > longest)
        longest = observed;
      observed = 0;
    endfunction
  endclass

  // One picture: coding, samples, both input streams and the expected output beats
  class tb_picture;
    string name;
    ilf_model model;
    tb_random rng;
    int width;
    int height;
    int chroma_width;
    int chroma_height;
    int ctu_columns;
    int ctu_rows;
    int ctu_count;
    int blocks_wide;
    int blocks_high;

    // coding knobs
    style_t ctu_style[];
    int intra_percent;
    int ibc_percent;
    int ciip_percent;
    int subblock_percent;
    int dual_tree_percent;
    int transform_split_percent;
    int cbf_percent;
    int qp_low;
    int qp_high;
    bit random_qp;
    bit random_chroma_qp;
    bit pin_chroma_qp;
    int clip_percent;
    int texture_percent;
    int level_spread;
    bit smooth_ctu_rows;

    // header knobs
    bit random_deblock_offsets;
    int deblock_disable_percent;
    int new_slice_percent;
    int slice_cut_percent;
    bit random_sao_across;
    int sao_style;
    bit threshold_rows;
    bit sao_always_on;

    // partition
    coding_unit_t coding_units[$];
    transform_t transforms[$];
    chroma_transform_t chroma_transforms[$];
    int block_cu[];
    int block_transform[];
    int block_chroma[];
    int block_mv_l0_x[];
    int block_mv_l0_y[];
    int block_mv_l1_x[];
    int block_mv_l1_y[];
    bit ctu_dual_tree[];
    int ctu_slice[];
    bit slice_cut[];
    int slice_beta[];
    int slice_tc[];
    bit slice_disable[];
    int ctu_level[];
    int previous_qp;
    int pinned_x;
    int pinned_y;
    int picture_level[3];
    coding_unit_t previous_motion;

    // streams
    logic [79:0] sample_beats[$];
    logic [127:0] coding_beats[$];
    int ctu_coding_start[];
    output_beat_t output_beats[$];

    // tallies
    int cu_modes[4];
    int cu_ciip;
    int cu_subblock;
    int transform_sizes[7];
    int changed_luma;
    int changed_chroma;
    int sao_changed;

    function new(string picture_name, int picture_width, int picture_height, longint unsigned seed);
      name = picture_name;
      width = picture_width;
      height = picture_height;
      chroma_width = width / 2;
      chroma_height = height / 2;
      ctu_columns = (width + CTU_SPAN - 1) / CTU_SPAN;
      ctu_rows = (height + CTU_SPAN - 1) / CTU_SPAN;
      ctu_count = ctu_columns * ctu_rows;
      blocks_wide = width / 4;
      blocks_high = height / 4;
      model = new(width, height);
      rng = new(seed);
      ctu_style = new[ctu_count];
      foreach (ctu_style[i])
        ctu_style[i] = STYLE_RANDOM;
      intra_percent = 30;
      ibc_percent = 10;
      ciip_percent = 15;
      subblock_percent = 20;
      dual_tree_percent = 70;
      transform_split_percent = 35;
      cbf_percent = 60;
      qp_low = 24;
      qp_high = 42;
      random_qp = 0;
      random_chroma_qp = 0;
      pin_chroma_qp = 0;
      pinned_x = -1;
      pinned_y = -1;
      clip_percent = 4;
      texture_percent = 15;
      level_spread = 24;
      smooth_ctu_rows = 0;
      random_deblock_offsets = 0;
      deblock_disable_percent = 0;
      new_slice_percent = 0;
      slice_cut_percent = 50;
      random_sao_across = 0;
      sao_style = 0;
      threshold_rows = 0;
      sao_always_on = 0;
      previous_qp = 32;
      foreach (picture_level[c])
        picture_level[c] = rng.range(250, 770);
      previous_motion = '{default: 0};
      foreach (cu_modes[i])
        cu_modes[i] = 0;
      foreach (transform_sizes[i])
        transform_sizes[i] = 0;
      cu_ciip = 0;
      cu_subblock = 0;
      changed_luma = 0;
      changed_chroma = 0;
      sao_changed = 0;
    endfunction

    // Set virtual boundaries in the model; the records learn of them in build()
    function void set_virtual_boundaries(int count_x, int x0, int x1, int x2, int count_y, int y0, int y1, int y2);
      model.vb_count_x = count_x;
      model.vb_x[0] = x0;
      model.vb_x[1] = x1;
      model.vb_x[2] = x2;
      model.vb_count_y = count_y;
      model.vb_y[0] = y0;
      model.vb_y[1] = y1;
      model.vb_y[2] = y2;
    endfunction

    // Draw monotonic chroma QP tables and offsets
    function void random_chroma_mapping();
      int value;
      model.cb_qp_offset = rng.range(-12, 12);
      model.cr_qp_offset = rng.range(-12, 12);
      value = rng.range(-12, 8);
      for (int i = 0; i < 64; i++) begin
        model.cb_qp_table[i] = value;
        value = value + rng.range(0, 2);
        if (value > 63)
          value = 63;
      end
      value = rng.range(-12, 8);
      for (int i = 0; i < 64; i++) begin
        model.cr_qp_table[i] = value;
        value = value + rng.range(0, 2);
        if (value > 63)
          value = 63;
      end
    endfunction

    // Set both chroma QP tables to a VVC-like curve that flattens from 30 to 43, with no offset
    function void curved_chroma_mapping();
      int flat[14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};
      model.cb_qp_offset = 0;
      model.cr_qp_offset = 0;
      for (int i = 0; i < 64; i++) begin
        model.cb_qp_table[i] = i < 30 ? i : i < 44 ? flat[i - 30] : i - 6;
        model.cr_qp_table[i] = model.cb_qp_table[i];
      end
    endfunction

    function void copy_configuration(tb_picture other);
      model.cb_qp_offset = other.model.cb_qp_offset;
      model.cr_qp_offset = other.model.cr_qp_offset;
      model.cb_qp_table = other.model.cb_qp_table;
      model.cr_qp_table = other.model.cr_qp_table;
      model.vb_count_x = other.model.vb_count_x;
      model.vb_count_y = other.model.vb_count_y;
      model.vb_x = other.model.vb_x;
      model.vb_y = other.model.vb_y;
    endfunction

    function int ctu_at(int x, int y);
      return (y / CTU_SPAN) * ctu_columns + x / CTU_SPAN;
    endfunction

    function bit unit_present(int ctu, int unit);
      int x = (ctu % ctu_columns) * CTU_SPAN + (unit % 2) * UNIT_SPAN;
      int y = (ctu / ctu_columns) * CTU_SPAN + (unit / 2) * UNIT_SPAN;
      return x < width && y < height;
    endfunction

    // Build everything, run the model and check its overlap count
    function bit build();
      $display("[%s] building %0dx%0d, %0d CTUs", name, width, height, ctu_count);
      make_slices();
      if (threshold_rows)
        threshold_offsets();
      block_cu = new[blocks_wide * blocks_high];
      block_transform = new[blocks_wide * blocks_high];
      block_chroma = new[blocks_wide * blocks_high];
      block_mv_l0_x = new[blocks_wide * blocks_high];
      block_mv_l0_y = new[blocks_wide * blocks_high];
      block_mv_l1_x = new[blocks_wide * blocks_high];
      block_mv_l1_y = new[blocks_wide * blocks_high];
      ctu_dual_tree = new[ctu_count];
      ctu_level = new[3 * ctu_count];
      foreach (block_cu[i]) begin
        block_cu[i] = -1;
        block_transform[i] = -1;
        block_chroma[i] = -1;
      end
      for (int ctu = 0; ctu < ctu_count; ctu++)
        partition_ctu(ctu);
      foreach (block_cu[i]) begin
        if (block_cu[i] < 0 || block_transform[i] < 0 || block_chroma[i] < 0) begin
          $display("[%s] partition leaves 4x4 block %0d uncovered", name, i);
          return 0;
        end
      end
      if (pin_chroma_qp && !pin_chroma_edge())
        return 0;
      make_records();
      make_samples();
      if (threshold_rows && !threshold_samples())
        return 0;
      if (pin_chroma_qp)
        step_chroma_edge();
      for (int ctu = 0; ctu < ctu_count; ctu++)
        if (ctu_style[ctu] == STYLE_SUBBLOCK)
          subblock_samples(ctu);
      make_headers();
      model.run();
      if (model.overlap_count != 0) begin
        $display("[%s] model overlap count %0d on consistent records", name, model.overlap_count);
        return 0;
      end
      tally();
      make_sample_beats();
      make_coding_beats();
      if (!make_output_beats())
        return 0;
      $display("[%s] %0d CUs (inter %0d, intra %0d, IBC %0d, CIIP %0d, subblock %0d), %0d sample beats, %0d coding beats, %0d output beats",
               name, coding_units.size(), cu_modes[0], cu_modes[1] + cu_modes[3], cu_modes[2], cu_ciip, cu_subblock,
               sample_beats.size(), coding_beats.size(), output_beats.size());
      $display("[%s] deblocking changed %0d luma and %0d chroma samples, SAO changed %0d samples, model overlap count 0",
               name, changed_luma, changed_chroma, sao_changed);
      $display("[%s] %0d slices, %0d of them not filtered across their edges, %0d with deblocking disabled; %0d dual-tree CTUs",
               name, slice_cut.size(), count_set(slice_cut), count_set(slice_disable), count_set(ctu_dual_tree));
      return 1;
    endfunction

    // Give each coding-unit row of a threshold picture its own QP, 0 to 63 from the top
    function int threshold_qp(int y);
      return (y / 8) % 64;
    endfunction

    // Raise tc in the CTU row of QP 0 to 15, so that a wrong zero entry of the beta table would filter there
    function void threshold_offsets();
      for (int ctu = 0; ctu < ctu_count; ctu++)
        slice_tc[3 * ctu_slice[ctu]] = ctu < ctu_columns ? 8 : 0;
    endfunction

    // Write the eight samples of one line across a vertical edge
    function void edge_line(int x, int y, int p_level, int p_bend, int q_level, int q_bend);
      for (int i = 1; i <= 4; i++) begin
        model.y_in[y * width + x - i] = clip_sample(i == 1 ? p_level + p_bend : p_level);
        model.y_in[y * width + x + i - 1] = clip_sample(i == 1 ? q_level + q_bend : q_level);
      end
    endfunction

    // Shape every vertical edge segment of a threshold picture around its beta and tc
    // Lines 1 and 2 step by 10 between flat sides, which any filter changes, and lines 0 and 3 bend p0 and q0 so that
    // the decision sum d takes an exact value. The first segment of each row sits at d = beta - 1 and is filtered, and
    // the second at d = beta and is not, so a beta off by any amount changes the output. The third is flat with a step
    // that the weak filter clips to exactly tc, and the others draw d near beta.
    function bit threshold_samples();
      int exact_segments = 0;
      for (int y0 = 0; y0 < height; y0 += 4) begin
        int qp = threshold_qp(y0);
        int tc_offset = y0 < CTU_SPAN ? 8 : 0;
        int beta = BETA_TABLE[qp] * 4;
        int tc = TC_TABLE[qp + 2 + 2 * tc_offset > 65 ? 65 : qp + 2 + 2 * tc_offset];
        for (int x = 8; x < width; x += 8) begin
          int segment = 2 * (x / 8 - 1) + (y0 / 4) % 2;
          int sum = segment == 0 ? beta - 1 : segment == 1 ? beta : segment == 2 ? 0 : beta + rng.range(-6, 6);
          int level = rng.range(120, 600);
          int step = 10;
          int bend[4];
          if (sum < 0)
            sum = 0;
          if (segment == 2) begin
            level = 40;
            step = 3 * tc + 2 > 900 ? 900 : 3 * tc + 2;
          end
          for (int k = 0; k < 4; k++)
            bend[k] = sum / 4 + (k < sum % 4 ? 1 : 0);
          edge_line(x, y0 + 0, level, bend[0], level + step, bend[1]);
          edge_line(x, y0 + 1, level, 0, level + step, 0);
          edge_line(x, y0 + 2, level, 0, level + step, 0);
          edge_line(x, y0 + 3, level, bend[2], level + step, bend[3]);
          if (segment < 2 && beta > 0 && segment_filtered(x, y0, qp, tc_offset) != (segment == 0)) begin
            $display("[%s] segment at (%0d, %0d) with d = %0d and beta = %0d is %0sfiltered", name, x, y0, sum, beta,
                     segment == 0 ? "not " : "");
            return 0;
          end
          if (segment < 2 && beta > 0)
            exact_segments++;
        end
      end
      $display("[%s] %0d segments sit at d = beta - 1 or d = beta, and filter exactly as expected", name, exact_segments);
      return 1;
    endfunction

    // Tell whether the reference filter changes a vertical segment of the input, with the lengths of 8x8 blocks
    function bit segment_filtered(int x, int y0, int qp, int tc_offset);
      int p[4][8];
      int q[4][8];
      int po[4][8];
      int qo[4][8];
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8; i++) begin
          p[k][i] = model.y_in[(y0 + k) * width + x - 1 - i];
          q[k][i] = model.y_in[(y0 + k) * width + x + i];
        end
      end
      luma_segment(p, q, 2, 3, 3, qp, 0, tc_offset, po, qo);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 8; i++)
          if (po[k][i] != p[k][i] || qo[k][i] != q[k][i])
            return 1;
      return 0;
    endfunction

    // Place slices, their deblocking offsets and whether filtering crosses into them
    function void make_slices();
      int slices = 1;
      ctu_slice = new[ctu_count];
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        if (ctu > 0 && rng.chance(new_slice_percent))
          slices++;
        ctu_slice[ctu] = slices - 1;
      end
      slice_cut = new[slices];
      slice_beta = new[3 * slices];
      slice_tc = new[3 * slices];
      slice_disable = new[slices];
      for (int s = 0; s < slices; s++) begin
        slice_cut[s] = s > 0 && rng.chance(slice_cut_percent);
        slice_disable[s] = s > 0 && rng.chance(deblock_disable_percent);
        for (int c = 0; c < 3; c++) begin
          slice_beta[3 * s + c] = random_deblock_offsets ? rng.range(-12, 12) : 0;
          slice_tc[3 * s + c] = random_deblock_offsets ? rng.range(-12, 12) : 0;
        end
      end
    endfunction

    // Choose a split for a partition node; forced where it crosses the picture edge
    function split_t choose_split(rect_t node, int limit_w, int limit_h, int smallest, int split_percent);
      split_t allowed[$];
      if (node.x + node.w > limit_w && node.w > smallest)
        return SPLIT_BINARY_V;
      if (node.y + node.h > limit_h && node.h > smallest)
        return SPLIT_BINARY_H;
      if (!rng.chance(split_percent))
        return SPLIT_NONE;
      if (node.w == node.h && node.w >= 2 * smallest)
        allowed.push_back(SPLIT_QUAD);
      if (node.w >= 2 * smallest)
        allowed.push_back(SPLIT_BINARY_V);
      if (node.h >= 2 * smallest)
        allowed.push_back(SPLIT_BINARY_H);
      if (node.w >= 4 * smallest)
        allowed.push_back(SPLIT_TERNARY_V);
      if (node.h >= 4 * smallest)
        allowed.push_back(SPLIT_TERNARY_H);
      if (allowed.size() == 0)
        return SPLIT_NONE;
      return allowed[rng.range(0, allowed.size() - 1)];
    endfunction

    // Cut a node into its children
    function void split_node(rect_t node, split_t split, ref rect_t children[$]);
      rect_t child;
      int quarter_w = node.w / 4;
      int quarter_h = node.h / 4;
      case (split)
        SPLIT_QUAD: begin
          for (int i = 0; i < 4; i++) begin
            child.x = node.x + (i % 2) * node.w / 2;
            child.y = node.y + (i / 2) * node.h / 2;
            child.w = node.w / 2;
            child.h = node.h / 2;
            children.push_back(child);
          end
        end
        SPLIT_BINARY_V: begin
          for (int i = 0; i < 2; i++) begin
            child.x = node.x + i * node.w / 2;
            child.y = node.y;
            child.w = node.w / 2;
            child.h = node.h;
            children.push_back(child);
          end
        end
        SPLIT_BINARY_H: begin
          for (int i = 0; i < 2; i++) begin
            child.x = node.x;
            child.y = node.y + i * node.h / 2;
            child.w = node.w;
            child.h = node.h / 2;
            children.push_back(child);
          end
        end
        SPLIT_TERNARY_V: begin
          child = '{x: node.x, y: node.y, w: quarter_w, h: node.h};
          children.push_back(child);
          child = '{x: node.x + quarter_w, y: node.y, w: 2 * quarter_w, h: node.h};
          children.push_back(child);
          child = '{x: node.x + 3 * quarter_w, y: node.y, w: quarter_w, h: node.h};
          children.push_back(child);
        end
        SPLIT_TERNARY_H: begin
          child = '{x: node.x, y: node.y, w: node.w, h: quarter_h};
          children.push_back(child);
          child = '{x: node.x, y: node.y + quarter_h, w: node.w, h: 2 * quarter_h};
          children.push_back(child);
          child = '{x: node.x, y: node.y + 3 * quarter_h, w: node.w, h: quarter_h};
          children.push_back(child);
        end
        default: ;
      endcase
    endfunction

    // Split probability of a luma node by style and size
    function int luma_split_percent(style_t style, rect_t node, int unit);
      int size = node.w > node.h ? node.w : node.h;
      case (style)
        STYLE_SMALL, STYLE_TINY:
          return 100;
        STYLE_LARGE:
          return size > 32 ? 50 : 0;
        STYLE_LARGE_TOP:
          if (unit < 2)
            return size > 32 ? 50 : 0;
        default: ;
      endcase
      if (size >= 64)
        return 90;
      if (size >= 32)
        return 65;
      if (size >= 16)
        return 45;
      if (size >= 8)
        return 30;
      return 0;
    endfunction

    // Partition one CTU into coding units, transform blocks and chroma transform blocks
    function void partition_ctu(int ctu);
      rect_t work[$];
      rect_t children[$];
      rect_t node;
      int unit_of[$];
      int unit;
      style_t style = ctu_style[ctu];
      int origin_x = (ctu % ctu_columns) * CTU_SPAN;
      int origin_y = (ctu / ctu_columns) * CTU_SPAN;
      int level;
      bit dual = style == STYLE_RANDOM && ctu % 3 == 1 && rng.chance(dual_tree_percent);
      ctu_dual_tree[ctu] = dual;

      // pick the CTU's brightness: near the picture's, sometimes near the clipping limits
      for (int c = 0; c < 3; c++) begin
        level = picture_level[c] + rng.range(-level_spread, level_spread);
        if (style == STYLE_RANDOM && rng.chance(clip_percent * 3))
          level = rng.chance(50) ? rng.range(3, 12) : rng.range(1010, 1019);
        ctu_level[3 * ctu + c] = level;
      end

      // split the luma tree
      for (int u = 0; u < 4; u++) begin
        if (unit_present(ctu, u)) begin
          node = '{x: origin_x + (u % 2) * UNIT_SPAN, y: origin_y + (u / 2) * UNIT_SPAN, w: UNIT_SPAN, h: UNIT_SPAN};
          work.push_back(node);
          unit_of.push_back(u);
        end
      end
      while (work.size() > 0) begin
        split_t split;
        node = work.pop_back();
        unit = unit_of.pop_back();
        if (node.x >= width || node.y >= height)
          continue;
        if (style == STYLE_GRID)
          split = node.w > 8 ? SPLIT_QUAD : SPLIT_NONE;
        else if (style == STYLE_STRIPES)
          split = node.h <= 4 ? SPLIT_NONE : node.w > 16 ? SPLIT_QUAD : SPLIT_BINARY_H;
        else if (style == STYLE_SUBBLOCK)
          split = node.w > 16 ? SPLIT_QUAD : SPLIT_NONE;
        else
          split = choose_split(node, width, height, 4, luma_split_percent(style, node, unit));
        if (split == SPLIT_NONE) begin
          make_coding_unit(node, style, dual, unit);
          continue;
        end
        children.delete();
        split_node(node, split, children);
        foreach (children[i]) begin
          work.push_back(children[i]);
          unit_of.push_back(unit);
        end
      end

      // split the chroma tree of a dual-tree CTU, in chroma samples
      if (!dual)
        return;
      for (int u = 0; u < 4; u++) begin
        if (unit_present(ctu, u)) begin
          node = '{x: origin_x / 2 + (u % 2) * UNIT_SPAN / 2, y: origin_y / 2 + (u / 2) * UNIT_SPAN / 2, w: UNIT_SPAN / 2, h: UNIT_SPAN / 2};
          work.push_back(node);
        end
      end
      while (work.size() > 0) begin
        split_t split;
        int size;
        node = work.pop_back();
        if (node.x >= chroma_width || node.y >= chroma_height)
          continue;
        size = node.w > node.h ? node.w : node.h;
        split = choose_split(node, chroma_width, chroma_height, 4, size >= 32 ? 80 : size >= 16 ? 55 : 35);
        if (split == SPLIT_NONE) begin
          make_chroma_unit(node);
          continue;
        end
        children.delete();
        split_node(node, split, children);
        foreach (children[i])
          work.push_back(children[i]);
      end
    endfunction

    // Draw the motion of an inter or IBC coding unit, often shared with the previous one
    function void draw_motion(ref coding_unit_t cu);
      bit reuse = rng.chance(40) && previous_motion.mode == cu.mode;
      if (cu.mode == MODE_IBC) begin
        cu.pred_l0 = 1;
        cu.pred_l1 = 0;
        cu.ref_l0 = 0;
        cu.ref_l1 = 0;
        cu.mv_l0_x = reuse ? previous_motion.mv_l0_x : 16 * rng.range(-24, 0);
        cu.mv_l0_y = reuse ? previous_motion.mv_l0_y : 16 * rng.range(-24, 4);
        if (rng.chance(20))
          cu.mv_l0_x = cu.mv_l0_x + rng.sign() * rng.range(0, 12);
        cu.mv_l1_x = 0;
        cu.mv_l1_y = 0;
        previous_motion = cu;
        return;
      end
      if (reuse) begin
        cu.pred_l0 = previous_motion.pred_l0;
        cu.pred_l1 = previous_motion.pred_l1;
        cu.ref_l0 = previous_motion.ref_l0;
        cu.ref_l1 = previous_motion.ref_l1;
        cu.mv_l0_x = previous_motion.mv_l0_x;
        cu.mv_l0_y = previous_motion.mv_l0_y;
        cu.mv_l1_x = previous_motion.mv_l1_x;
        cu.mv_l1_y = previous_motion.mv_l1_y;
        // nudge one vector below or above the half-sample threshold
        if (rng.chance(50))
          cu.mv_l0_x = cu.mv_l0_x + rng.sign() * rng.range(0, 12);
        if (rng.chance(30))
          cu.mv_l1_y = cu.mv_l1_y + rng.sign() * rng.range(0, 12);
        if (rng.chance(15))
          cu.ref_l1 = rng.range(0, 3);
      end
      else begin
        int lists = rng.range(0, 99);
        cu.pred_l0 = lists < 80;
        cu.pred_l1 = lists >= 45;
        cu.ref_l0 = rng.range(0, 3);
        cu.ref_l1 = rng.chance(30) ? cu.ref_l0 : rng.range(0, 3);
        cu.mv_l0_x = rng.range(-200, 200);
        cu.mv_l0_y = rng.range(-200, 200);
        cu.mv_l1_x = rng.chance(25) ? cu.mv_l0_x : rng.range(-200, 200);
        cu.mv_l1_y = rng.chance(25) ? cu.mv_l0_y : rng.range(-200, 200);
        // far vectors exercise the wide fields
        if (rng.chance(5))
          cu.mv_l0_x = rng.sign() * rng.range(60000, 131071);
        if (rng.chance(5))
          cu.mv_l1_y = rng.sign() * rng.range(60000, 131071);
      end
      previous_motion = cu;
    endfunction

    // Create a coding unit with its transform tree and, without a dual tree, its chroma blocks
    function void make_coding_unit(rect_t area, style_t style, bit dual, int unit);
      coding_unit_t cu;
      rect_t work[$];
      rect_t children[$];
      rect_t node;
      int draw;
      int cu_index = coding_units.size();
      bit small_style = style == STYLE_SMALL;
      bit large_style = style == STYLE_LARGE || style == STYLE_GRID || (style == STYLE_LARGE_TOP && unit < 2);

      cu = '{default: 0};
      cu.area = area;
      draw = rng.range(0, 99);
      if (dual || small_style || large_style || draw < intra_percent)
        cu.mode = rng.chance(8) ? 2'd3 : MODE_INTRA;
      else if (draw < intra_percent + ibc_percent)
        cu.mode = MODE_IBC;
      else
        cu.mode = MODE_INTER;
      if (cu.mode == MODE_INTER || cu.mode == MODE_IBC)
        draw_motion(cu);
      if (cu.mode == MODE_INTER && area.w >= 8 && area.h >= 8 && area.w * area.h >= 64 && rng.chance(ciip_percent))
        cu.ciip = 1;
      if (cu.mode == MODE_INTER && !cu.ciip && area.w >= 8 && area.h >= 8 && rng.chance(subblock_percent))
        cu.sb_cu = 1;

      // stripes: inter without chroma coefficients, but intra in odd rows of odd columns
      if (style == STYLE_STRIPES) begin
        cu.mode = ((area.y / 4) % 2 == 1 && (area.x / 16) % 2 == 1) ? MODE_INTRA : MODE_INTER;
        if (cu.mode == MODE_INTER)
          draw_motion(cu);
        cu.ciip = 0;
        cu.sb_cu = 0;
        cu.chroma_uncoded = cu.mode == MODE_INTER;
      end

      // affine coding units with one list, whose subblock columns move 16 apart
      if (style == STYLE_SUBBLOCK) begin
        cu.mode = MODE_INTER;
        draw_motion(cu);
        cu.pred_l0 = 1;
        cu.pred_l1 = 0;
        cu.ciip = 0;
        cu.sb_cu = 1;
      end

      // qp follows the previous coding unit with small steps
      if (rng.chance(30))
        previous_qp = rng.range(qp_low, qp_high);
      else
        previous_qp = previous_qp + rng.range(-2, 2);
      if (previous_qp < qp_low)
        previous_qp = qp_low;
      if (previous_qp > qp_high)
        previous_qp = qp_high;
      cu.qp = style == STYLE_GRID ? threshold_qp(area.y) : previous_qp;
      if (random_qp)
        cu.qp = rng.range(qp_low, qp_high);
      cu.qp_c = random_chroma_qp ? rng.range(qp_low, qp_high) : cu.qp;
      coding_units.push_back(cu);
      cu_modes[cu.mode] = cu_modes[cu.mode] + 1;
      cu_ciip = cu_ciip + cu.ciip;
      cu_subblock = cu_subblock + cu.sb_cu;

      // fill the motion of every 4x4 block, per 8x8 subblock in a subblock coding unit
      for (int y = area.y; y < area.y + area.h; y += 8) begin
        for (int x = area.x; x < area.x + area.w; x += 8) begin
          int delta_x = 0;
          int delta_y = 0;
          if (style == STYLE_SUBBLOCK) begin
            delta_x = 16 * (((x - area.x) / 8) % 2);
          end
          else if (cu.sb_cu && rng.chance(60)) begin
            delta_x = rng.sign() * rng.range(0, 14);
            delta_y = rng.sign() * rng.range(0, 14);
          end
          for (int by = y; by < y + 8 && by < area.y + area.h; by += 4) begin
            for (int bx = x; bx < x + 8 && bx < area.x + area.w; bx += 4) begin
              int index = (by / 4) * blocks_wide + bx / 4;
              block_cu[index] = cu_index;
              block_mv_l0_x[index] = cu.mv_l0_x + delta_x;
              block_mv_l0_y[index] = cu.mv_l0_y + delta_y;
              block_mv_l1_x[index] = cu.mv_l1_x - delta_y;
              block_mv_l1_y[index] = cu.mv_l1_y + delta_x;
            end
          end
        end
      end

      // split the transform tree; subblock coding units keep one transform block, except for a subblock transform
      if (style == STYLE_SUBBLOCK) begin
        make_transform('{x: area.x, y: area.y, w: 4, h: area.h}, cu, dual);
        make_transform('{x: area.x + 4, y: area.y, w: area.w - 4, h: area.h}, cu, dual);
        return;
      end
      work.push_back(area);
      while (work.size() > 0) begin
        split_t split = SPLIT_NONE;
        split_t allowed[$];
        node = work.pop_back();
        allowed.delete();
        if (node.w == node.h && node.w >= 8)
          allowed.push_back(SPLIT_QUAD);
        if (node.w >= 8)
          allowed.push_back(SPLIT_BINARY_V);
        if (node.h >= 8)
          allowed.push_back(SPLIT_BINARY_H);
        if (small_style) begin
          if (node.w > 4 || node.h > 4)
            split = node.w > 4 ? SPLIT_BINARY_V : SPLIT_BINARY_H;
        end
        else if (!large_style && style != STYLE_STRIPES && !cu.sb_cu && allowed.size() > 0) begin
          if (rng.chance(node.w == area.w && node.h == area.h ? transform_split_percent : transform_split_percent / 3))
            split = allowed[rng.range(0, allowed.size() - 1)];
        end
        if (split == SPLIT_NONE) begin
          make_transform(node, cu, dual);
          continue;
        end
        children.delete();
        split_node(node, split, children);
        foreach (children[i])
          work.push_back(children[i]);
      end
    endfunction

    // Create a luma transform block and, without a dual tree, the chroma block under it
    function void make_transform(rect_t area, coding_unit_t cu, bit dual);
      transform_t tb;
      chroma_transform_t chroma;
      int tb_index = transforms.size();
      int chroma_index = chroma_transforms.size();
      tb.area = area;
      tb.cbf = rng.chance(cbf_percent);
      transforms.push_back(tb);
      transform_sizes[log2_of(area.w)] = transform_sizes[log2_of(area.w)] + 1;
      for (int y = area.y; y < area.y + area.h; y += 4)
        for (int x = area.x; x < area.x + area.w; x += 4)
          block_transform[(y / 4) * blocks_wide + x / 4] = tb_index;
      if (dual)
        return;
      chroma.area = '{x: area.x / 2, y: area.y / 2, w: area.w / 2, h: area.h / 2};
      chroma.cbf_cb = rng.chance(cbf_percent) && !cu.chroma_uncoded;
      chroma.cbf_cr = rng.chance(cbf_percent) && !cu.chroma_uncoded;
      chroma.qp = cu.qp_c;
      chroma_transforms.push_back(chroma);
      for (int y = area.y; y < area.y + area.h; y += 4)
        for (int x = area.x; x < area.x + area.w; x += 4)
          block_chroma[(y / 4) * blocks_wide + x / 4] = chroma_index;
    endfunction

    // Create a chroma coding unit of a dual tree with its transform blocks
    function void make_chroma_unit(rect_t area);
      rect_t parts[$];
      chroma_transform_t chroma;
      int qp = rng.range(qp_low, qp_high);
      if (area.w >= 8 && area.h >= 8 && rng.chance(transform_split_percent))
        split_node(area, SPLIT_QUAD, parts);
      else if (area.w >= 8 && rng.chance(transform_split_percent / 2))
        split_node(area, SPLIT_BINARY_V, parts);
      else
        parts.push_back(area);
      foreach (parts[p]) begin
        int chroma_index = chroma_transforms.size();
        chroma.area = parts[p];
        chroma.cbf_cb = rng.chance(cbf_percent);
        chroma.cbf_cr = rng.chance(cbf_percent);
        chroma.qp = qp;
        chroma_transforms.push_back(chroma);
        for (int y = 2 * parts[p].y; y < 2 * (parts[p].y + parts[p].h); y += 4)
          for (int x = 2 * parts[p].x; x < 2 * (parts[p].x + parts[p].w); x += 4)
            block_chroma[(y / 4) * blocks_wide + x / 4] = chroma_index;
      end
    endfunction

    // Decide whether deblocking stops at a CTU or virtual boundary left of or above (x, y)
    function bit no_filter_at(int x, int y, bit vertical);
      int here = ctu_at(x, y);
      int there;
      if (vertical) begin
        for (int i = 0; i < model.vb_count_x; i++)
          if (x == model.vb_x[i])
            return 1;
        if (x == 0 || x % CTU_SPAN != 0)
          return 0;
        there = ctu_at(x - 1, y);
      end
      else begin
        for (int i = 0; i < model.vb_count_y; i++)
          if (y == model.vb_y[i])
            return 1;
        if (y == 0 || y % CTU_SPAN != 0)
          return 0;
        there = ctu_at(x, y - 1);
      end
      return ctu_slice[here] != ctu_slice[there] && slice_cut[ctu_slice[here]];
    endfunction

    // Tell whether a luma transform block starts at column x (vertical) or row y of the block at (x, y)
    function bit transform_edge_at(int x, int y, bit vertical);
      transform_t tb;
      if (x < 0 || y < 0 || x >= width || y >= height)
        return 0;
      tb = transforms[block_transform[(y / 4) * blocks_wide + x / 4]];
      return vertical ? x == tb.area.x : y == tb.area.y;
    endfunction

    // Give one vertical chroma segment P qp_c 20 and Q qp_c 50, from the chroma blocks on its two sides
    function bit pin_chroma_edge();
      for (int by = 0; by + 1 < blocks_high; by += 2) begin
        for (int bx = 4; bx < blocks_wide; bx += 4) begin
          int q_upper = block_chroma[by * blocks_wide + bx];
          int q_lower = block_chroma[(by + 1) * blocks_wide + bx];
          int p_upper = block_chroma[by * blocks_wide + bx - 1];
          int p_lower = block_chroma[(by + 1) * blocks_wide + bx - 1];
          if (q_upper != q_lower || p_upper != p_lower || chroma_transforms[q_upper].area.x != 2 * bx)
            continue;
          chroma_transforms[p_upper].qp = 20;
          chroma_transforms[q_upper].qp = 50;
          pinned_x = 4 * bx;
          pinned_y = 4 * by;
          $display("[%s] chroma edge at luma (%0d, %0d) has P qp_c 20 and Q qp_c 50", name, pinned_x, pinned_y);
          return 1;
        end
      end
      $display("[%s] no chroma edge for QP 20 against 50", name);
      return 0;
    endfunction

    // Put a step of 100 across the pinned chroma segment, so that the normal filter moves p0 and q0 by exactly tc
    function void step_chroma_edge();
      int bs;
      int len_p;
      int len_q;
      int qp;
      int block = (pinned_y / 4) * blocks_wide + pinned_x / 4;
      for (int line = pinned_y / 2; line < pinned_y / 2 + 4; line++) begin
        for (int i = 0; i < 4; i++) begin
          model.cb_in[line * chroma_width + pinned_x / 2 - 1 - i] = 300;
          model.cb_in[line * chroma_width + pinned_x / 2 + i] = 400;
          model.cr_in[line * chroma_width + pinned_x / 2 - 1 - i] = 700;
          model.cr_in[line * chroma_width + pinned_x / 2 + i] = 600;
        end
      end
      chroma_edge_attr(model.records[block - 1], model.records[block], 1, 0, 1, model.cb_qp_offset, model.cb_qp_table,
                       bs, len_p, len_q, qp);
      $display("[%s] chroma edge at luma (%0d, %0d): Cb bS %0d, lengths %0d and %0d, QpC %0d", name, pinned_x, pinned_y,
               bs, len_p, len_q, qp);
    endfunction

    // Shape every row of a subblock coding unit: a bump at the transform edge and a step of 10 at the subblock edge
    // The weak filter with dEp and dEq moves p1 and q1 at the subblock edge unless its lengths are 1.
    function void subblock_samples(int ctu);
      foreach (coding_units[c]) begin
        rect_t area = coding_units[c].area;
        int level;
        int step;
        if (ctu_at(area.x, area.y) != ctu)
          continue;
        level = ctu_level[3 * ctu] + rng.range(-40, 40);
        step = rng.sign() * 10;
        for (int y = area.y; y < area.y + area.h; y++) begin
          for (int x = area.x; x < area.x + area.w; x++) begin
            int column = x - area.x;
            model.y_in[y * width + x] = clip_sample(column == 4 ? level + 40 : column < 8 ? level : level + step);
          end
        end
      end
    endfunction

    // Derive every 4x4 record from the partition
    function void make_records();
      for (int by = 0; by < blocks_high; by++) begin
        for (int bx = 0; bx < blocks_wide; bx++) begin
          int index = by * blocks_wide + bx;
          int x = 4 * bx;
          int y = 4 * by;
          record_t record;
          coding_unit_t cu = coding_units[block_cu[index]];
          transform_t tb = transforms[block_transform[index]];
          chroma_transform_t chroma = chroma_transforms[block_chroma[index]];
          int from_left = x - cu.area.x;
          int from_top = y - cu.area.y;
          record = '0;
          record.qp_y = 6'(cu.qp);
          record.qp_c = 6'(chroma.qp);
          record.pred_mode = cu.mode;
          record.ciip = cu.ciip;
          record.cbf_y = tb.cbf;
          record.cbf_cb = chroma.cbf_cb;
          record.cbf_cr = chroma.cbf_cr;
          record.tb_edge_left = x == tb.area.x;
          record.tb_edge_top = y == tb.area.y;
          record.sb_cu = cu.sb_cu;
          record.sb_edge_left = cu.sb_cu && from_left > 0 && from_left % 8 == 0;
          record.sb_edge_top = cu.sb_cu && from_top > 0 && from_top % 8 == 0;
          record.sb_near_left = record.sb_edge_left && (from_left == 8 || cu.area.w - from_left == 8);
          record.sb_near_top = record.sb_edge_top && (from_top == 8 || cu.area.h - from_top == 8);
          record.sb_tb4_left = record.sb_edge_left && (transform_edge_at(x - 4, y, 1) || transform_edge_at(x + 4, y, 1));
          record.sb_tb4_top = record.sb_edge_top && (transform_edge_at(x, y - 4, 0) || transform_edge_at(x, y + 4, 0));
          record.tb_w_log2 = 3'(log2_of(tb.area.w));
          record.tb_h_log2 = 3'(log2_of(tb.area.h));
          record.ctb_edge_left = x / 2 == chroma.area.x;
          record.ctb_edge_top = y / 2 == chroma.area.y;
          record.ctb_w_log2 = 3'(log2_of(chroma.area.w));
          record.ctb_h_log2 = 3'(log2_of(chroma.area.h));
          record.no_filter_left = no_filter_at(x, y, 1);
          record.no_filter_top = no_filter_at(x, y, 0);
          record.pred_l0 = cu.pred_l0;
          record.pred_l1 = cu.pred_l1;
          record.ref_l0 = 4'(cu.ref_l0);
          record.ref_l1 = 4'(cu.ref_l1);
          record.mv_l0_x = 18'(block_mv_l0_x[index]);
          record.mv_l0_y = 18'(block_mv_l0_y[index]);
          record.mv_l1_x = 18'(block_mv_l1_x[index]);
          record.mv_l1_y = 18'(block_mv_l1_y[index]);
          model.records[index] = record;
        end
      end
    endfunction

    // Draw a step against the smooth field for one block
    function int draw_step(bit smooth);
      int draw = rng.range(0, 99);
      if (smooth) begin
        if (draw < 35)
          return 0;
        if (draw < 85)
          return rng.sign() * rng.range(1, 4);
        return rng.sign() * rng.range(5, 14);
      end
      if (draw < 25)
        return 0;
      if (draw < 50)
        return rng.sign() * rng.range(1, 4);
      if (draw < 72)
        return rng.sign() * rng.range(5, 14);
      if (draw < 90)
        return rng.sign() * rng.range(15, 45);
      return rng.sign() * rng.range(46, 220);
    endfunction

    // Draw the noise amplitude of one block
    function int draw_noise(bit smooth);
      int draw = rng.range(0, 99);
      if (smooth)
        return draw < 50 ? 0 : 1;
      if (draw < 35)
        return 0;
      if (draw < 65)
        return 1;
      if (draw < 85)
        return 2;
      if (draw < 100 - texture_percent / 2)
        return 5;
      return 24;
    endfunction

    // Fill one block of a plane: a level, a gentle slope and noise
    function void fill_block(ref int plane_samples[], int stride, rect_t area, int level, bit smooth);
      int noise = draw_noise(smooth);
      int slope_x = rng.range(-2, 2);
      int slope_y = rng.range(-2, 2);
      if (rng.chance(clip_percent)) begin
        level = rng.chance(50) ? rng.range(0, 6) : rng.range(1017, 1023);
        noise = rng.range(0, 3);
      end
      for (int y = area.y; y < area.y + area.h; y++) begin
        for (int x = area.x; x < area.x + area.w; x++) begin
          int value = level + (slope_x * (x - area.x) + slope_y * (y - area.y)) / 4;
          if (noise > 0)
            value = value + rng.range(-noise, noise);
          plane_samples[y * stride + x] = clip_sample(value);
        end
      end
    endfunction

    // Fill the input planes block by block
    function void make_samples();
      int slope_x = rng.range(-3, 3);
      int slope_y = rng.range(-3, 3);
      foreach (transforms[t]) begin
        rect_t area = transforms[t].area;
        int ctu = ctu_at(area.x, area.y);
        bit smooth = ctu_style[ctu] != STYLE_RANDOM || coding_units[block_cu[(area.y / 4) * blocks_wide + area.x / 4]].sb_cu
                     || (smooth_ctu_rows && (area.y + area.h) % CTU_SPAN == 0);
        int level = ctu_level[3 * ctu + 0] + (slope_x * (area.x % CTU_SPAN) + slope_y * (area.y % CTU_SPAN)) / 16 + draw_step(smooth);
        fill_block(model.y_in, width, area, level, smooth);
      end
      foreach (chroma_transforms[t]) begin
        rect_t area = chroma_transforms[t].area;
        int ctu = ctu_at(2 * area.x, 2 * area.y);
        bit smooth = ctu_style[ctu] != STYLE_RANDOM;
        int level = ctu_level[3 * ctu + 1] + (slope_y * (area.x % UNIT_SPAN)) / 16 + draw_step(smooth);
        fill_block(model.cb_in, chroma_width, area, level, smooth);
        level = ctu_level[3 * ctu + 2] + (slope_x * (area.y % UNIT_SPAN)) / 16 + draw_step(smooth);
        fill_block(model.cr_in, chroma_width, area, level, smooth);
      end
    endfunction

    // Mean input level of one plane of a CTU, for band positions that hit
    function int mean_level(int ctu, int plane);
      longint sum = 0;
      int count = 0;
      int scale = plane == PLANE_LUMA ? 1 : 2;
      int stride = width / scale;
      int x0 = (ctu % ctu_columns) * CTU_SPAN / scale;
      int y0 = (ctu / ctu_columns) * CTU_SPAN / scale;
      for (int y = y0; y < y0 + CTU_SPAN / scale && y < height / scale; y += 2) begin
        for (int x = x0; x < x0 + CTU_SPAN / scale && x < width / scale; x += 2) begin
          if (plane == PLANE_LUMA)
            sum = sum + longint'(model.y_in[y * stride + x]);
          else if (plane == PLANE_CB)
            sum = sum + longint'(model.cb_in[y * stride + x]);
          else
            sum = sum + longint'(model.cr_in[y * stride + x]);
          count++;
        end
      end
      return int'(sum / longint'(count));
    endfunction

    // Draw the SAO parameters of one component of one CTU
    function sao_params_t draw_sao(int ctu, int plane);
      sao_params_t params = '0;
      int kind;
      int draw = rng.range(0, 99);
      if (sao_style == 1)
        kind = (ctu + 2 * plane) % 6;
      else if (sao_style == 2)
        kind = 6;
      else if (sao_always_on)
        kind = draw < 65 ? rng.range(0, 3) : 4;
      else if (draw < 45)
        kind = rng.range(0, 3);
      else if (draw < 75)
        kind = 4;
      else if (draw < 90)
        kind = 6;
      else
        kind = 7;
      if (kind < 4) begin
        params.sao_type = SAO_EDGE;
        params.position = 5'(kind);
        params.offset0 = 6'(rng.chance(80) ? rng.range(0, 31) : rng.range(-31, 31));
        params.offset1 = 6'(rng.chance(80) ? rng.range(0, 15) : rng.range(-31, 31));
        params.offset2 = 6'(rng.chance(80) ? -rng.range(0, 15) : rng.range(-31, 31));
        params.offset3 = 6'(rng.chance(80) ? -rng.range(0, 31) : rng.range(-31, 31));
      end
      else if (kind == 4 || kind == 5) begin
        int band = mean_level(ctu, plane) >> 5;
        params.sao_type = SAO_BAND;
        if (kind == 5 || rng.chance(70))
          params.position = 5'((band - rng.range(0, 3) + 32) % 32);
        else
          params.position = 5'(rng.range(0, 31));
        params.offset0 = 6'(rng.range(-31, 31));
        params.offset1 = 6'(rng.range(-31, 31));
        params.offset2 = 6'(rng.range(-31, 31));
        params.offset3 = 6'(rng.range(-31, 31));
      end
      else begin
        params.sao_type = kind == 6 ? 2'd0 : 2'd3;
        params.position = 5'(rng.range(0, 31));
        params.offset0 = 6'(rng.range(-31, 31));
        params.offset1 = 6'(rng.range(-31, 31));
      end
      return params;
    endfunction

    // Decide whether SAO may use samples of an earlier CTU
    function bit across(int ctu, int neighbour_column, int neighbour_row);
      int neighbour;
      if (neighbour_column < 0 || neighbour_column >= ctu_columns || neighbour_row < 0)
        return rng.chance(50);
      if (random_sao_across)
        return rng.chance(60);
      neighbour = neighbour_row * ctu_columns + neighbour_column;
      return ctu_slice[ctu] == ctu_slice[neighbour] || !slice_cut[ctu_slice[ctu]];
    endfunction

    // Write both header beats of every CTU
    function void make_headers();
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        header0_t first = '0;
        header1_t second = '0;
        int column = ctu % ctu_columns;
        int row = ctu / ctu_columns;
        int slice = ctu_slice[ctu];
        first.ctu_x = 8'(column);
        first.ctu_y = 8'(row);
        first.end_of_row = column == ctu_columns - 1;
        first.end_of_picture = ctu == ctu_count - 1;
        first.deblock_disable = slice_disable[slice];
        first.luma_beta_offset_div2 = 5'(slice_beta[3 * slice + 0]);
        first.luma_tc_offset_div2 = 5'(slice_tc[3 * slice + 0]);
        first.cb_beta_offset_div2 = 5'(slice_beta[3 * slice + 1]);
        first.cb_tc_offset_div2 = 5'(slice_tc[3 * slice + 1]);
        first.cr_beta_offset_div2 = 5'(slice_beta[3 * slice + 2]);
        first.cr_tc_offset_div2 = 5'(slice_tc[3 * slice + 2]);
        first.sao_across_left = across(ctu, column - 1, row);
        first.sao_across_above_left = across(ctu, column - 1, row - 1);
        first.sao_across_above = across(ctu, column, row - 1);
        first.sao_across_above_right = across(ctu, column + 1, row - 1);
        second.luma = draw_sao(ctu, PLANE_LUMA);
        second.cb = draw_sao(ctu, PLANE_CB);
        second.cr = draw_sao(ctu, PLANE_CR);
        model.header0[ctu] = first;
        model.header1[ctu] = second;
      end
    endfunction

    // Count what deblocking and SAO changed
    function void tally();
      foreach (model.y_in[i]) begin
        if (model.y_dbk[i] != model.y_in[i])
          changed_luma++;
        if (model.y_out[i] != model.y_dbk[i])
          sao_changed++;
      end
      foreach (model.cb_in[i]) begin
        if (model.cb_dbk[i] != model.cb_in[i])
          changed_chroma++;
        if (model.cr_dbk[i] != model.cr_in[i])
          changed_chroma++;
        if (model.cb_out[i] != model.cb_dbk[i])
          sao_changed++;
        if (model.cr_out[i] != model.cr_dbk[i])
          sao_changed++;
      end
    endfunction

    // Read an input sample; chroma outside the picture is junk that must be ignored
    function int input_sample(int plane, int x, int y);
      if (plane == PLANE_LUMA)
        return model.y_in[y * width + x];
      if (x >= chroma_width)
        return rng.range(0, 1023);
      if (plane == PLANE_CB)
        return model.cb_in[y * chroma_width + x];
      return model.cr_in[y * chroma_width + x];
    endfunction

    function int output_sample(int plane, int x, int y);
      if (plane == PLANE_LUMA)
        return model.y_out[y * width + x];
      if (plane == PLANE_CB)
        return model.cb_out[y * chroma_width + x];
      return model.cr_out[y * chroma_width + x];
    endfunction

    // Queue the tiles of one plane of one unit
    function void push_tiles(int plane, int unit_x, int unit_y, int unit_size, int plane_width, int plane_height);
      int columns = ((plane_width - unit_x < unit_size ? plane_width - unit_x : unit_size) + 7) / 8;
      int rows = (plane_height - unit_y < unit_size ? plane_height - unit_y : unit_size) / 4;
      for (int ty = 0; ty < rows; ty++) begin
        for (int tx = 0; tx < columns; tx++) begin
          for (int line = 0; line < 4; line++) begin
            logic [79:0] beat;
            for (int i = 0; i < 8; i++)
              beat[10 * i +: 10] = 10'(input_sample(plane, unit_x + 8 * tx + i, unit_y + 4 * ty + line));
            sample_beats.push_back(beat);
          end
        end
      end
    endfunction

    // Build the sample stream in unit order
    function void make_sample_beats();
      sample_beats.delete();
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        for (int u = 0; u < 4; u++) begin
          int x = (ctu % ctu_columns) * CTU_SPAN + (u % 2) * UNIT_SPAN;
          int y = (ctu / ctu_columns) * CTU_SPAN + (u / 2) * UNIT_SPAN;
          if (!unit_present(ctu, u))
            continue;
          push_tiles(PLANE_LUMA, x, y, UNIT_SPAN, width, height);
          push_tiles(PLANE_CB, x / 2, y / 2, UNIT_SPAN / 2, chroma_width, chroma_height);
          push_tiles(PLANE_CR, x / 2, y / 2, UNIT_SPAN / 2, chroma_width, chroma_height);
        end
      end
    endfunction

    // Build the coding stream: two header beats, then the records unit by unit
    function void make_coding_beats();
      coding_beats.delete();
      ctu_coding_start = new[ctu_count];
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        ctu_coding_start[ctu] = coding_beats.size();
        coding_beats.push_back(model.header0[ctu]);
        coding_beats.push_back(model.header1[ctu]);
        for (int u = 0; u < 4; u++) begin
          int x0 = (ctu % ctu_columns) * CTU_SPAN + (u % 2) * UNIT_SPAN;
          int y0 = (ctu / ctu_columns) * CTU_SPAN + (u / 2) * UNIT_SPAN;
          if (!unit_present(ctu, u))
            continue;
          for (int y = y0; y < y0 + UNIT_SPAN && y < height; y += 4)
            for (int x = x0; x < x0 + UNIT_SPAN && x < width; x += 4)
              coding_beats.push_back(model.records[(y / 4) * blocks_wide + x / 4]);
        end
      end
    endfunction

    // Output region of one plane of a unit, from the bounds tables of the interface
    function rect_t region(int plane, int unit_x, int unit_y, int unit_row);
      rect_t bounds;
      int size = plane == PLANE_LUMA ? UNIT_SPAN : UNIT_SPAN / 2;
      int plane_width = plane == PLANE_LUMA ? width : chroma_width;
      int plane_height = plane == PLANE_LUMA ? height : chroma_height;
      int column_shift = plane == PLANE_LUMA ? 9 : 5;
      int row_shift = plane == PLANE_LUMA ? 4 : 2;
      int x0 = unit_x == 0 ? 0 : unit_x - column_shift;
      int x1 = unit_x + size >= plane_width ? plane_width : unit_x + size - column_shift;
      int y0 = unit_y == 0 ? 0 : unit_row == 0 ? unit_y - row_shift : unit_y - 2 * row_shift;
      int y1 = unit_y + size >= plane_height ? plane_height : unit_row == 0 ? unit_y + size - 2 * row_shift : unit_y + size - row_shift;
      bounds = '{x: x0, y: y0, w: x1 - x0, h: y1 - y0};
      return bounds;
    endfunction

    // Expect the output beats region by region, and check that the regions cover each plane once
    function bit make_output_beats();
      int covered_luma[];
      int covered_chroma[];
      bit good = 1;
      covered_luma = new[width * height];
      covered_chroma = new[2 * chroma_width * chroma_height];
      foreach (covered_luma[i])
        covered_luma[i] = 0;
      foreach (covered_chroma[i])
        covered_chroma[i] = 0;
      output_beats.delete();
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        int last_unit = -1;
        for (int u = 0; u < 4; u++)
          if (unit_present(ctu, u))
            last_unit = u;
        for (int u = 0; u < 4; u++) begin
          int x = (ctu % ctu_columns) * CTU_SPAN + (u % 2) * UNIT_SPAN;
          int y = (ctu / ctu_columns) * CTU_SPAN + (u / 2) * UNIT_SPAN;
          if (!unit_present(ctu, u))
            continue;
          for (int plane = 0; plane < 3; plane++) begin
            int scale = plane == PLANE_LUMA ? 1 : 2;
            rect_t bounds = region(plane, x / scale, y / scale, u / 2);
            for (int row = bounds.y; row < bounds.y + bounds.h; row++) begin
              for (int column = bounds.x; column < bounds.x + bounds.w; column += 8) begin
                output_beat_t beat;
                beat.data = '0;
                beat.plane = plane;
                beat.x = column;
                beat.y = row;
                beat.samples = bounds.x + bounds.w - column < 8 ? bounds.x + bounds.w - column : 8;
                beat.ctu = ctu;
                beat.ctu_last = 0;
                beat.picture_last = 0;
                for (int i = 0; i < beat.samples; i++) begin
                  beat.data[10 * i +: 10] = 10'(output_sample(plane, column + i, row));
                  if (plane == PLANE_LUMA)
                    covered_luma[row * width + column + i]++;
                  else
                    covered_chroma[2 * (row * chroma_width + column + i) + plane - 1]++;
                end
                output_beats.push_back(beat);
              end
            end
          end
        end
        output_beats[output_beats.size() - 1].ctu_last = 1;
      end
      output_beats[output_beats.size() - 1].picture_last = 1;
      foreach (covered_luma[i]) begin
        if (covered_luma[i] != 1 && good) begin
          $display("[%s] output regions cover luma (%0d, %0d) %0d times", name, i % width, i / width, covered_luma[i]);
          good = 0;
        end
      end
      foreach (covered_chroma[i]) begin
        if (covered_chroma[i] != 1 && good) begin
          $display("[%s] output regions cover %s (%0d, %0d) %0d times", name, plane_name(i % 2 + 1), (i / 2) % chroma_width,
                   i / 2 / chroma_width, covered_chroma[i]);
          good = 0;
        end
      end
      return good;
    endfunction

    // Give one header a wrong CTU position in the stream only
    function void corrupt_position(int ctu);
      logic [127:0] beat = coding_beats[ctu_coding_start[ctu]];
      beat[15:8] = beat[15:8] + 8'd5;
      coding_beats[ctu_coding_start[ctu]] = beat;
    endfunction
  endclass

  // Create one picture of a run, with its coding knobs set
  function automatic tb_picture create_picture(string test, int index, int seed);
    tb_picture picture;
    tb_random sizes;
    int width;
    int height;
    longint unsigned picture_seed = longint'(seed) * 1000 + longint'(index);
    case (test)
      "workload": begin
        // Three CTU rows and columns, so that the middle row both loads and stores the rows kept across CTU rows
        picture = new("workload", 384, 384, picture_seed);
        foreach (picture.ctu_style[i])
          picture.ctu_style[i] = (i == 2 || i == 5) ? STYLE_LARGE : STYLE_SMALL;
        picture.sao_always_on = 1;
        picture.qp_low = 30;
        picture.qp_high = 38;
        picture.clip_percent = 1;
      end
      "random": begin
        sizes = new(longint'(seed) * 7919);
        width = 8 * sizes.range(16, 40);
        height = 8 * sizes.range(8, 24);
        picture = new($sformatf("random_%0d", index), width, height, picture_seed);
        if (index == 0) begin
          picture.random_chroma_mapping();
          if (sizes.chance(60))
            picture.set_virtual_boundaries(1, 8 * sizes.range(1, width / 8 - 1), 0, 0, sizes.range(0, 1),
                                           8 * sizes.range(1, height / 8 - 1), 0, 0);
          picture.new_slice_percent = 30;
          picture.deblock_disable_percent = 20;
        end
        else begin
          picture.random_sao_across = 1;
          picture.intra_percent = 20;
          picture.subblock_percent = 35;
        end
        picture.random_deblock_offsets = 1;
      end
      "edges": begin
        if (index == 0) begin
          picture = new("edges_0", 200, 224, picture_seed);
          picture.random_deblock_offsets = 1;
        end
        else if (index == 1) begin
          picture = new("edges_1", 136, 72, picture_seed);
          picture.random_chroma_mapping();
        end
        else begin
          // One unit wide, with a CTU row for every sixteen QP values and no SAO, for the beta and tc tables
          picture = new("edges_2", 64, 512, picture_seed);
          foreach (picture.ctu_style[i])
            picture.ctu_style[i] = STYLE_GRID;
          picture.threshold_rows = 1;
          picture.new_slice_percent = 100;
          picture.slice_cut_percent = 0;
          picture.sao_style = 2;
        end
      end
      "slices": begin
        picture = new("slices", 256, 256, picture_seed);
        picture.new_slice_percent = 100;
        picture.slice_cut_percent = 50;
        picture.deblock_disable_percent = 35;
        picture.random_deblock_offsets = 1;
        picture.set_virtual_boundaries(2, 72, 192, 0, 2, 96, 200, 0);
        picture.random_chroma_mapping();
      end
      "sao": begin
        // Over the two pictures, each of the three boundaries of a direction meets every distance from a beat's first
        // sample that a legal position gives (luma 0, 1 and 8, chroma 0, 1, 4, 5 and 8)
        picture = new($sformatf("sao_%0d", index), 320, index == 0 ? 256 : 128, picture_seed);
        picture.sao_style = 1;
        picture.random_sao_across = 1;
        picture.texture_percent = 40;
        picture.clip_percent = 8;
        if (index == 0)
          picture.set_virtual_boundaries(3, 24, 96, 40, 3, 56, 136, 200);
        else
          picture.set_virtual_boundaries(3, 288, 8, 64, 3, 24, 104, 64);
      end
      "wide": begin
        picture = new("wide", 2368, 192, picture_seed);
        for (int i = picture.ctu_columns; i < picture.ctu_count; i++)
          picture.ctu_style[i] = STYLE_LARGE_TOP;
        picture.sao_always_on = 1;
        picture.smooth_ctu_rows = 1;
        picture.level_spread = 4;
        picture.qp_low = 30;
        picture.qp_high = 44;
        picture.new_slice_percent = 40;
        picture.slice_cut_percent = 0;
        picture.set_virtual_boundaries(2, 1096, 2168, 0, 0, 0, 0, 0);
      end
      "chroma_qp": begin
        // Intra coding units with unrelated luma and chroma QPs, mapped through a curved table on each side
        picture = new("chroma_qp", 256, 256, picture_seed);
        picture.intra_percent = 100;
        picture.qp_low = 10;
        picture.qp_high = 63;
        picture.random_qp = 1;
        picture.random_chroma_qp = 1;
        picture.pin_chroma_qp = 1;
        picture.curved_chroma_mapping();
      end
      "chroma_halves": begin
        // 16x4 coding units whose chroma segments are filtered in the lower half only, then 4x4 coding units
        if (index == 0) begin
          picture = new("chroma_halves_0", 128, 64, picture_seed);
          foreach (picture.ctu_style[i])
            picture.ctu_style[i] = STYLE_STRIPES;
        end
        else begin
          picture = new($sformatf("chroma_halves_%0d", index), index == 1 ? 128 : 64, index == 1 ? 64 : 128, picture_seed);
          foreach (picture.ctu_style[i])
            picture.ctu_style[i] = STYLE_TINY;
          picture.intra_percent = 40;
          picture.ibc_percent = 10;
          if (index == 2)
            picture.curved_chroma_mapping();
        end
        picture.qp_low = 30;
        picture.qp_high = 55;
        picture.random_qp = 1;
      end
      "subblock": begin
        // 16x16 affine coding units, each with a subblock transform that puts a transform edge at x = 4
        picture = new("subblock", 128, 64, picture_seed);
        foreach (picture.ctu_style[i])
          picture.ctu_style[i] = STYLE_SUBBLOCK;
        picture.qp_low = 30;
        picture.qp_high = 40;
      end
      "core_reset": begin
        picture = new($sformatf("core_reset_%0d", index), 256, 128, picture_seed);
        if (index == 0) begin
          picture.random_chroma_mapping();
          picture.set_virtual_boundaries(1, 64, 0, 0, 1, 32, 0, 0);
        end
      end
      "apb_reset": begin
        picture = new("apb_reset", 256, 128, picture_seed);
      end
      "registers": begin
        picture = new($sformatf("registers_%0d", index), index == 2 ? 64 : 128, 64, picture_seed);
        if (index == 0)
          picture.random_chroma_mapping();
      end
      default: begin
        picture = new($sformatf("%s_%0d", test, index), 128, 64, picture_seed);
      end
    endcase
    return picture;
  endfunction

  // Create a picture of a run; a second picture that follows the first directly keeps its configuration
  function automatic tb_picture test_picture(string test, int index, int seed);
    tb_picture picture = create_picture(test, index, seed);
    if (index == 1 && (test == "random" || test == "registers"))
      picture.copy_configuration(create_picture(test, 0, seed));
    return picture;
  endfunction

endpackage
