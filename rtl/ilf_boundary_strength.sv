// Boundary strength and filter lengths
module ilf_boundary_strength (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic [127:0] cdat_data,

  input  logic [12:0]  pic_width,
  input  logic [12:0]  pic_height,
  input  logic [4:0]   cb_qp_offset,
  input  logic [4:0]   cr_qp_offset,
  input  logic [447:0] cb_qp_table,
  input  logic [447:0] cr_qp_table,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [255:0] hdr_data,

  output logic         attr_valid,
  input  logic         attr_ready,
  output logic [63:0]  attr_data,

  output logic         picture_start,
  output logic         header_mismatch
);

  import ilf_pkg::*;
  import ilf_bs_pkg::*;

  localparam int FIFO_DEPTH = 4;
  localparam int SRAM_BITS = 117;
  localparam int HEADER0_BITS = 53;
  localparam int HEADER1_BITS = 93;

  // spare areas after the 1,920 row entries, 32 entries each
  localparam logic [5:0] AREA_LEFT = 6'b111100;
  localparam logic [5:0] AREA_INNER = 6'b111101;
  localparam logic [5:0] AREA_BOTTOM = 6'b111110;
  localparam logic [5:0] AREA_CHROMA = 6'b111111;

  typedef enum logic [3:0] {
    HEAD0,
    HEAD1,
    GEOMETRY,
    FILL,
    LEFT,
    RECORDS,
    DRAIN,
    CHROMA,
    NEXT
  } state_t;

  state_t state;

  // position
  logic [5:0] ctu_x;
  logic [5:0] ctu_y;
  logic unit_x;
  logic unit_y;
  logic [12:0] ctu_left_width;
  logic [12:0] ctu_left_height;
  logic end_of_row;
  logic end_of_picture;
  logic last_column_q;
  logic last_ctu_q;
  logic [12:0] unit_origin_x;
  logic [12:0] unit_origin_y;
  logic [12:0] unit_left_width;
  logic [12:0] unit_left_height;

  // unit geometry, in pairs of records
  logic [2:0] width_code;
  logic [2:0] height_code;
  logic has_left;
  logic has_above;
  logic right_present;
  logic bottom_present;
  logic ctu_deblock_disable;
  logic [4:0] width_records;

  // input register and the skid entry behind it
  logic in_valid;
  logic in_full;
  logic [124:0] in_data;
  logic [124:0] skid_data;
  logic input_clk;
  logic skid_clk;
  logic in_load;
  logic skid_load;
  logic accept;
  logic in_take;
  logic take_record;
  logic take_head0;
  logic take_head1;
  logic record_credit;
  logic last_record;
  logic [3:0] column;
  logic [3:0] row;
  record_t incoming;

  // headers
  logic [HEADER0_BITS-1:0] header0;
  logic [HEADER1_BITS-1:0] header1;
  logic header0_clk;
  logic header1_clk;
  header0_t incoming_header;
  header0_t held_header;
  logic header_check;
  logic position_mismatch;

  // shift register of records; entry 0 is the Q block in the compare stage, with its neighbours beside it
  neighbour_t q_block;
  neighbour_t left_block;
  neighbour_t above_block;
  side_t q_left;
  side_t q_top;
  logic [3:0] s2_column;
  logic [3:0] s2_row;
  logic s2_first_column;
  logic s2_valid;
  neighbour_t shift_reg [1:15];
  logic shift;
  logic shift_clk;
  logic drain_shift;
  logic fill_shift;
  neighbour_t above_next;
  logic left_wait;
  edge_t edge_v_next;
  edge_t edge_h_next;

  // rule stage
  edge_t edge_v;
  edge_t edge_h;
  logic [3:0] s3_column;
  logic s3_odd_row;
  logic s3_valid;
  logic stage_clk;
  segment_t luma_v;
  segment_t luma_h;
  chroma_segment_t chroma_v;
  chroma_segment_t chroma_h;
  segment_t hold_v;
  segment_t hold_h;
  logic hold_clk;

  // chroma attributes of the current tile row, all but the lower vertical half
  typedef struct packed {
    logic boundary;
    chroma_segment_t h1_second;
    chroma_segment_t h1_first;
    chroma_segment_t h0_second;
    chroma_segment_t h0_first;
    chroma_segment_t v_first;
  } staging_t;

  staging_t staging [0:3];
  staging_t written;
  chroma_tile_t written_tile;
  logic staging_clk;
  logic staging_write;
  logic [1:0] staging_index;

  // output queue
  logic [63:0] fifo [0:FIFO_DEPTH-1];
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] write_next;
  logic [2:0] read_next;
  logic [2:0] reserved;
  logic reserve;
  logic push;
  logic pop;
  logic luma_push;
  logic [63:0] push_data;
  logic [63:0] chroma_word;
  chroma_tile_t captured_tile;

  // sequencing of the phases between units
  logic [4:0] step;
  logic chroma_plane;
  logic [2:0] chroma_row;
  logic [1:0] chroma_column;
  logic fill_issued;

  // SRAM port
  logic prefetch_left;
  logic write_right;
  logic write_chroma;
  logic drain_write;
  logic fill_read;
  logic left_read;
  logic chroma_read;
  logic read_issue;
  logic sram_ce;
  logic sram_we;
  logic [10:0] sram_addr;
  logic [SRAM_BITS-1:0] sram_wdata;
  logic [SRAM_BITS-1:0] sram_rdata;
  logic read_pending;
  logic fill_pending;
  logic chroma_pending;
  logic plane_pending;
  logic fill_captured;
  logic chroma_captured;
  logic plane_captured;
  neighbour_t captured;
  logic capture_clk;

  // Map a coding unit's QP through a chroma QP table and add the plane's offset
  function automatic logic [6:0] chroma_qp(input logic [447:0] qp_table, input logic [4:0] offset, input logic [5:0] qp);
    logic [6:0] entry;
    logic [7:0] sum;
    entry = qp_table[7 * qp +: 7];
    sum = {entry[6], entry} + {{3{offset[4]}}, offset};
    if (signed'(sum) < -8'sd12) begin
      return -7'sd12;
    end else if (signed'(sum) > 8'sd63) begin
      return 7'd63;
    end
    return sum[6:0];
  endfunction

  // Convert a record into the fields a neighbour needs
  function automatic neighbour_t neighbour_of(input record_t r);
    neighbour_t n;
    n.mv_l1_y = r.mv_l1_y;
    n.mv_l1_x = r.mv_l1_x;
    n.mv_l0_y = r.mv_l0_y;
    n.mv_l0_x = r.mv_l0_x;
    n.ref_l1 = r.ref_l1;
    n.ref_l0 = r.ref_l0;
    n.pred_l1 = r.pred_l1;
    n.pred_l0 = r.pred_l0;
    n.sb_cu = r.sb_cu;
    n.ctb_h_large = r.ctb_h_log2 >= 3'd3;
    n.ctb_w_large = r.ctb_w_log2 >= 3'd3;
    n.tb_h_long = r.tb_h_log2 >= 3'd5;
    n.tb_h_short = r.tb_h_log2 == 3'd2;
    n.tb_w_long = r.tb_w_log2 >= 3'd5;
    n.tb_w_short = r.tb_w_log2 == 3'd2;
    n.cbf_cr = r.cbf_cr;
    n.cbf_cb = r.cbf_cb;
    n.cbf_y = r.cbf_y;
    n.ciip = r.ciip;
    n.ibc = r.pred_mode == MODE_IBC;
    n.intra = r.pred_mode[0];
    n.qp_cr = chroma_qp(cr_qp_table, cr_qp_offset, r.qp_c);
    n.qp_cb = chroma_qp(cb_qp_table, cb_qp_offset, r.qp_c);
    n.qp_y = r.qp_y;
    return n;
  endfunction

  // Take the chroma attributes of one plane, zero without filtering
  function automatic chroma_half_t chroma_half(input chroma_segment_t c, input logic plane);
    chroma_half_t h;
    h = '0;
    h.bs = plane ? c.bs_cr : c.bs_cb;
    if (h.bs != 2'd0) begin
      h.large_blocks = c.large_blocks;
      h.qp = plane ? c.qp_cr : c.qp_cb;
    end
    return h;
  endfunction

  // picture position
  assign ctu_left_width = pic_width - {ctu_x, 7'd0};
  assign ctu_left_height = pic_height - {ctu_y, 7'd0};
  assign end_of_row = ctu_left_width <= 13'd128;
  assign end_of_picture = end_of_row && (ctu_left_height <= 13'd128);
  assign unit_origin_x = {ctu_x, unit_x, 6'd0};
  assign unit_origin_y = {ctu_y, unit_y, 6'd0};
  assign unit_left_width = pic_width - unit_origin_x;
  assign unit_left_height = pic_height - unit_origin_y;
  assign width_records = {1'b0, width_code, 1'b1} + 5'd1;

  // input handshake
  assign incoming = record_t'({3'd0, in_data});
  assign incoming_header = header0_t'({75'd0, in_data[HEADER0_BITS-1:0]});
  assign record_credit = !column[0] || (reserved != 3'(FIFO_DEPTH));
  assign take_record = (state == RECORDS) && in_valid && !hdr_valid && record_credit && !left_wait;
  assign take_head0 = (state == HEAD0) && in_valid;
  assign take_head1 = (state == HEAD1) && in_valid;
  assign in_take = take_record || take_head0 || take_head1;
  assign cdat_ready = !in_full;
  assign accept = cdat_valid && !in_full;
  assign in_load = (accept && (!in_valid || in_take)) || (in_full && in_take);
  assign skid_load = accept && in_valid && !in_take;
  assign last_record = (column == width_records[3:0] - 4'd1) && (row == {height_code, 1'b1});

  // Drive cdat_ready straight from a register. A beat that arrives while the input register waits goes to the skid entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_full <= 1'b0;
    end else begin
      in_valid <= in_load || (in_valid && !in_take);
      in_full <= skid_load || (in_full && !in_take);
    end
  end

  ilf_clock_gate input_gate (
    .clk(clk),
    .enable(in_load),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  ilf_clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= in_full ? skid_data : cdat_data[124:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= cdat_data[124:0];
  end

  // Compare the header position a cycle after the header, against the registered picture-end flags
  assign held_header = header0_t'({75'd0, header0});
  assign position_mismatch = (held_header.ctu_x != {2'd0, ctu_x}) || (held_header.ctu_y != {2'd0, ctu_y}) || (held_header.end_of_row != last_column_q) || (held_header.end_of_picture != last_ctu_q);

  ilf_clock_gate header0_gate (
    .clk(clk),
    .enable(take_head0),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(header0_clk)
  );

  ilf_clock_gate header1_gate (
    .clk(clk),
    .enable(take_head1),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(header1_clk)
  );

  always_ff @(posedge header0_clk) begin
    header0 <= in_data[HEADER0_BITS-1:0];
  end

  always_ff @(posedge header1_clk) begin
    header1 <= in_data[HEADER1_BITS-1:0];
  end

  assign hdr_data = {35'd0, header1, 75'd0, header0};

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
      picture_start <= 1'b0;
      header_check <= 1'b0;
      header_mismatch <= 1'b0;
      ctu_deblock_disable <= 1'b0;
    end else begin
      picture_start <= take_head0 && (ctu_x == 6'd0) && (ctu_y == 6'd0);
      header_check <= take_head0;
      header_mismatch <= header_check && position_mismatch;
      if (take_head0) begin
        ctu_deblock_disable <= incoming_header.deblock_disable;
      end
      if (take_head1) begin
        hdr_valid <= 1'b1;
      end else if (hdr_ready) begin
        hdr_valid <= 1'b0;
      end
    end
  end

  // sequence the units
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEAD0;
      ctu_x <= 6'd0;
      ctu_y <= 6'd0;
      unit_x <= 1'b0;
      unit_y <= 1'b0;
      column <= 4'd0;
      row <= 4'd0;
      step <= 5'd0;
      chroma_plane <= 1'b0;
      chroma_row <= 3'd0;
      chroma_column <= 2'd0;
    end else begin
      case (state)
        HEAD0: begin
          if (take_head0) begin
            state <= HEAD1;
          end
        end
        HEAD1: begin
          if (take_head1) begin
            state <= GEOMETRY;
          end
        end
        GEOMETRY: begin
          column <= 4'd0;
          row <= 4'd0;
          step <= 5'd0;
          state <= FILL;
        end
        FILL: begin
          if (fill_read) begin
            step <= step + 5'd1;
          end
          if ((!has_above || fill_issued) && !fill_pending && !fill_captured) begin
            state <= LEFT;
          end
        end
        LEFT: begin
          state <= RECORDS;
        end
        RECORDS: begin
          if (take_record) begin
            if (last_record) begin
              step <= 5'd0;
              state <= DRAIN;
            end else if (column == width_records[3:0] - 4'd1) begin
              column <= 4'd0;
              row <= row + 4'd1;
            end else begin
              column <= column + 4'd1;
            end
          end
        end
        DRAIN: begin
          step <= step + 5'd1;
          if (step == width_records) begin
            state <= CHROMA;
          end
        end
        CHROMA: begin
          if (chroma_read) begin
            if (chroma_column != width_code[2:1]) begin
              chroma_column <= chroma_column + 2'd1;
            end else begin
              chroma_column <= 2'd0;
              if (chroma_row != height_code) begin
                chroma_row <= chroma_row + 3'd1;
              end else begin
                chroma_row <= 3'd0;
                chroma_plane <= !chroma_plane;
                if (chroma_plane) begin
                  state <= NEXT;
                end
              end
            end
          end
        end
        NEXT: begin
          if (!unit_y && !unit_x && right_present) begin
            unit_x <= 1'b1;
            state <= GEOMETRY;
          end else if (!unit_y && bottom_present) begin
            unit_x <= 1'b0;
            unit_y <= 1'b1;
            state <= GEOMETRY;
          end else if (unit_y && !unit_x && right_present) begin
            unit_x <= 1'b1;
            state <= GEOMETRY;
          end else begin
            unit_x <= 1'b0;
            unit_y <= 1'b0;
            state <= HEAD0;
            if (!last_column_q) begin
              ctu_x <= ctu_x + 6'd1;
            end else begin
              ctu_x <= 6'd0;
              ctu_y <= last_ctu_q ? 6'd0 : ctu_y + 6'd1;
            end
          end
        end
        default: begin
          state <= HEAD0;
        end
      endcase
    end
  end

  // Register the picture-end flags. They lag the CTU counters by a cycle, and every use of them comes later.
  always_ff @(posedge clk) begin
    last_column_q <= end_of_row;
    last_ctu_q <= end_of_picture;
  end

  // unit geometry
  always_ff @(posedge clk) begin
    if (state == GEOMETRY) begin
      width_code <= (unit_left_width >= 13'd64) ? 3'd7 : unit_left_width[5:3] - 3'd1;
      height_code <= (unit_left_height >= 13'd64) ? 3'd7 : unit_left_height[5:3] - 3'd1;
      has_left <= unit_origin_x != 13'd0;
      has_above <= unit_origin_y != 13'd0;
      right_present <= unit_left_width > 13'd64;
      bottom_present <= unit_left_height > 13'd64;
    end
  end

  assign fill_issued = step == width_records;

  // shift register of records
  assign drain_shift = state == DRAIN;
  assign fill_shift = fill_captured;
  assign shift = take_record || drain_shift || fill_shift;

  ilf_clock_gate shift_gate (
    .clk(clk),
    .enable(shift),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  // Take the block above one entry short of the unit width, because the shift moves it on by one
  always_comb begin
    case (width_code)
      3'd0: above_next = shift_reg[1];
      3'd1: above_next = shift_reg[3];
      3'd2: above_next = shift_reg[5];
      3'd3: above_next = shift_reg[7];
      3'd4: above_next = shift_reg[9];
      3'd5: above_next = shift_reg[11];
      3'd6: above_next = shift_reg[13];
      default: above_next = shift_reg[15];
    endcase
  end

  always_ff @(posedge shift_clk) begin
    q_block <= take_record ? neighbour_of(incoming) : captured;
    left_block <= (column == 4'd0) ? captured : q_block;
    above_block <= above_next;
    q_left <= {incoming.no_filter_left, incoming.ctb_edge_left, incoming.sb_tb4_left, incoming.sb_near_left, incoming.sb_edge_left, incoming.tb_edge_left};
    q_top <= {incoming.no_filter_top, incoming.ctb_edge_top, incoming.sb_tb4_top, incoming.sb_near_top, incoming.sb_edge_top, incoming.tb_edge_top};
    s2_column <= column;
    s2_row <= row;
    s2_first_column <= column == 4'd0;
    shift_reg[1] <= q_block;
    for (int i = 2; i <= 15; i++) begin
      shift_reg[i] <= shift_reg[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= take_record;
      s3_valid <= s2_valid;
    end
  end

  // compare stage
  ilf_bs_compare #(
    .VERTICAL(1'b1)
  ) compare_v (
    .p(left_block),
    .q(q_block),
    .q_side(q_left),
    .present(!ctu_deblock_disable && (!s2_first_column || has_left)),
    .chroma_position(s2_column[1:0] == 2'd0),
    .ctu_boundary(1'b0),
    .result(edge_v_next)
  );

  ilf_bs_compare #(
    .VERTICAL(1'b0)
  ) compare_h (
    .p(above_block),
    .q(q_block),
    .q_side(q_top),
    .present(!ctu_deblock_disable && ((s2_row != 4'd0) || has_above)),
    .chroma_position(s2_row[1:0] == 2'd0),
    .ctu_boundary((s2_row == 4'd0) && !unit_y),
    .result(edge_h_next)
  );

  ilf_clock_gate stage_gate (
    .clk(clk),
    .enable(s2_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    edge_v <= edge_v_next;
    edge_h <= edge_h_next;
    s3_column <= s2_column;
    s3_odd_row <= s2_row[0];
  end

  // rule stage
  ilf_bs_rules rules_v (
    .edge_flags(edge_v),
    .luma(luma_v),
    .chroma(chroma_v)
  );

  ilf_bs_rules rules_h (
    .edge_flags(edge_h),
    .luma(luma_h),
    .chroma(chroma_h)
  );

  // hold the left half of a tile word
  ilf_clock_gate hold_gate (
    .clk(clk),
    .enable(s3_valid && !s3_column[0]),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_v <= luma_v;
    hold_h <= luma_h;
  end

  // collect the chroma attributes of an even record row
  assign staging_write = s3_valid && !s3_odd_row;
  assign staging_index = s3_column[3:2];

  ilf_clock_gate staging_gate (
    .clk(clk),
    .enable(staging_write),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (staging_index == 2'(i)) begin
        case (s3_column[1:0])
          2'd0: begin
            staging[i].boundary <= edge_h.ctu_boundary;
            staging[i].v_first <= chroma_v;
            staging[i].h0_first <= chroma_h;
            staging[i].h0_second <= '0;
            staging[i].h1_first <= '0;
            staging[i].h1_second <= '0;
          end
          2'd1: begin
            staging[i].h0_second <= chroma_h;
          end
          2'd2: begin
            staging[i].h1_first <= chroma_h;
          end
          default: begin
            staging[i].h1_second <= chroma_h;
          end
        endcase
      end
    end
  end

  // output queue
  assign luma_push = s3_valid && s3_column[0];
  assign push = luma_push || chroma_captured;
  assign pop = attr_valid && attr_ready;
  assign reserve = (take_record && column[0]) || chroma_read;
  assign captured_tile = captured[CHROMA_TILE_BITS-1:0];
  assign chroma_word = {3'd0, captured_tile.boundary, chroma_half(captured_tile.h1_second, plane_captured), chroma_half(captured_tile.h1_first, plane_captured), chroma_half(captured_tile.h0_second, plane_captured), chroma_half(captured_tile.h0_first, plane_captured), chroma_half(captured_tile.v_second, plane_captured), chroma_half(captured_tile.v_first, plane_captured)};
  assign push_data = luma_push ? {luma_h, hold_h, luma_v, hold_v} : chroma_word;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic [63:0] word;

    ilf_clock_gate entry_gate (
      .clk(clk),
      .enable(push && (write_pointer[1:0] == 2'(i))),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      word <= push_data;
    end

    assign fifo[i] = word;
  end

  assign write_next = write_pointer + {2'd0, push};
  assign read_next = read_pointer + {2'd0, pop};

  // Register the queue's valid flag, since the sample input's ready reads it on its way to the port
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      reserved <= 3'd0;
      attr_valid <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      reserved <= reserved + {2'd0, reserve} - {2'd0, pop};
      attr_valid <= write_next != read_next;
    end
  end

  assign attr_data = fifo[read_pointer[1:0]];

  // SRAM accesses, at most one a cycle by position
  assign prefetch_left = take_record && (column == 4'd1) && (row != {height_code, 1'b1}) && has_left;
  assign write_right = s2_valid && (s2_column == 4'd15) && right_present;
  assign write_chroma = s2_valid && s2_row[0] && (s2_column[1:0] == 2'd1);
  assign drain_write = (state == DRAIN) && (step != 5'd0) && bottom_present;
  assign fill_read = (state == FILL) && has_above && !fill_issued;
  assign left_read = (state == LEFT) && has_left;
  assign chroma_read = (state == CHROMA) && (reserved != 3'(FIFO_DEPTH));
  assign read_issue = prefetch_left || fill_read || left_read || chroma_read;
  assign sram_ce = read_issue || write_right || write_chroma || drain_write;
  assign sram_we = write_right || write_chroma || drain_write;

  // Complete a tile with the lower vertical half, whose rule stage runs as the tile is written
  assign written = staging[s2_column[3:2]];
  assign written_tile = {written.boundary, written.h1_second, written.h1_first, written.h0_second, written.h0_first, chroma_v, written.v_first};

  always_comb begin
    sram_addr = {AREA_LEFT, unit_y, 4'd0};
    sram_wdata = '0;
    if (prefetch_left) begin
      sram_addr = unit_x ? {AREA_INNER, 1'b0, row + 4'd1} : {AREA_LEFT, unit_y, row + 4'd1};
    end else if (write_right) begin
      sram_addr = unit_x ? {AREA_LEFT, unit_y, s2_row} : {AREA_INNER, 1'b0, s2_row};
      sram_wdata = SRAM_BITS'(q_block);
    end else if (write_chroma) begin
      sram_addr = {AREA_CHROMA, s2_row[3:1], s2_column[3:2]};
      sram_wdata = SRAM_BITS'(written_tile);
    end else if (drain_write) begin
      sram_addr = unit_y ? {ctu_x, unit_x, step[3:0] - 4'd1} : {AREA_BOTTOM, unit_x, step[3:0] - 4'd1};
      sram_wdata = SRAM_BITS'(above_block);
    end else if (fill_read) begin
      sram_addr = unit_y ? {AREA_BOTTOM, unit_x, step[3:0]} : {ctu_x, unit_x, step[3:0]};
    end else if (left_read) begin
      sram_addr = unit_x ? {AREA_INNER, 5'd0} : {AREA_LEFT, unit_y, 4'd0};
    end else if (chroma_read) begin
      sram_addr = {AREA_CHROMA, chroma_row, chroma_column};
    end
  end

  ilf_sram_2048x39 coding_above_0 (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata[38:0]),
    .rdata(sram_rdata[38:0])
  );

  ilf_sram_2048x39 coding_above_1 (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata[77:39]),
    .rdata(sram_rdata[77:39])
  );

  ilf_sram_2048x39 coding_above_2 (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata[116:78]),
    .rdata(sram_rdata[116:78])
  );

  // Hold the next first-column record for a cycle after a left read, so that the read data is captured before the record takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      left_wait <= 1'b0;
    end else begin
      left_wait <= left_read || (prefetch_left && (width_code == 3'd0));
    end
  end

  // capture read data at once
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      fill_pending <= 1'b0;
      chroma_pending <= 1'b0;
      fill_captured <= 1'b0;
      chroma_captured <= 1'b0;
    end else begin
      read_pending <= read_issue;
      fill_pending <= fill_read;
      chroma_pending <= chroma_read;
      fill_captured <= fill_pending;
      chroma_captured <= chroma_pending;
    end
  end

  always_ff @(posedge clk) begin
    plane_pending <= chroma_plane;
    plane_captured <= plane_pending;
  end

  ilf_clock_gate capture_gate (
    .clk(clk),
    .enable(read_pending),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= sram_rdata[NEIGHBOUR_BITS-1:0];
  end

endmodule
