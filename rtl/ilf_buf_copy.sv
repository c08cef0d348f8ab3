// Margin moves between the workspace and the stores
module ilf_buf_copy
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  logic           outward,
  input  unit_t          unit,
  output logic           busy,

  output logic           read_valid,
  output tile_place_t      read_tile,
  input  logic [383:0]   read_data_a,
  input  logic [383:0]   read_data_b,

  output logic           write_valid,
  output tile_place_t      write_tile,
  output logic [383:0]   write_data
);

  // segments of a move list
  localparam logic [1:0] SEG_COLUMN_LUMA = 2'd0;
  localparam logic [1:0] SEG_COLUMN_CHROMA = 2'd1;
  localparam logic [1:0] SEG_ROW_LUMA = 2'd2;
  localparam logic [1:0] SEG_ROW_CHROMA = 2'd3;

  // what a read's data becomes
  localparam logic [1:0] TAKE_NONE = 2'd0;
  localparam logic [1:0] TAKE_MOVE = 2'd1;
  localparam logic [1:0] TAKE_HOLD = 2'd2;
  localparam logic [1:0] TAKE_MERGE = 2'd3;

  typedef struct packed {
    logic [1:0] take;
    tile_place_t  source;
    tile_place_t  target;
  } slot_t;

  logic              gated_clk;
  logic              direction;
  logic              walking;
  logic              clear;
  logic              second;
  logic [1:0]        segment;
  logic              plane;
  logic signed [5:0] ty;
  logic signed [4:0] tx;
  logic              segment_used;
  logic signed [5:0] ty_first;
  logic signed [5:0] ty_last;
  logic signed [4:0] tx_first;
  logic signed [4:0] tx_last;
  logic              planes;
  logic              merge;
  tile_place_t         store_tile;
  tile_place_t         work_tile;
  logic              last_tx;
  logic              last_ty;
  logic              last_plane;
  logic              advance;
  slot_t             issued;
  slot_t             slot [3];
  logic [383:0]      data_in;
  logic [383:0]      held;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (busy | start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bound each segment; a bottom unit takes the left 8 columns of its above-left
  // margin from the left unit and the rest from the unit above
  always_comb begin
    segment_used = 1'b0;
    ty_first = 6'sd0;
    ty_last = 6'sd0;
    tx_first = 5'sd0;
    tx_last = 5'sd0;
    planes = 1'b0;
    case (segment)
      SEG_COLUMN_LUMA: begin
        segment_used = direction | unit.left;
        ty_first = (direction | unit.uy) ? -6'sd3 : -6'sd2;
        ty_last = 6'sd15;
        tx_first = 5'sd6;
        tx_last = 5'sd7;
      end
      SEG_COLUMN_CHROMA: begin
        segment_used = direction | unit.left;
        ty_first = (direction | unit.uy) ? -6'sd2 : -6'sd1;
        ty_last = 6'sd7;
        tx_first = 5'sd3;
        tx_last = 5'sd3;
        planes = 1'b1;
      end
      SEG_ROW_LUMA: begin
        segment_used = direction ? ~unit.uy : unit.uy;
        ty_first = 6'sd13;
        ty_last = 6'sd15;
        tx_first = -5'sd1;
        tx_last = 5'sd7;
      end
      default: begin
        segment_used = direction ? ~unit.uy : unit.uy;
        ty_first = 6'sd6;
        ty_last = 6'sd7;
        tx_first = -5'sd1;
        tx_last = 5'sd3;
        planes = 1'b1;
      end
    endcase
  end

  // Place both ends of a move; the stores keep the workspace coordinates
  always_comb begin
    case (segment)
      SEG_COLUMN_LUMA: begin
        store_tile = column_luma(int'(unit.uy), int'(tx), int'(ty));
        work_tile = direction ? work_luma(int'(tx), int'(ty)) : work_luma(int'(tx) - 8, int'(ty));
      end
      SEG_COLUMN_CHROMA: begin
        store_tile = column_chroma(int'(unit.uy), int'(plane), int'(ty));
        work_tile = direction ? work_chroma(int'(plane), 3, int'(ty)) : work_chroma(int'(plane), -1, int'(ty));
      end
      SEG_ROW_LUMA: begin
        store_tile = row_luma(int'(unit.ux), int'(tx), int'(ty));
        work_tile = direction ? work_luma(int'(tx), int'(ty)) : work_luma(int'(tx), int'(ty) - 16);
      end
      default: begin
        store_tile = row_chroma(int'(unit.ux), int'(plane), int'(tx), int'(ty));
        work_tile = direction ? work_chroma(int'(plane), int'(tx), int'(ty)) : work_chroma(int'(plane), int'(tx), int'(ty) - 8);
      end
    endcase
  end

  // The left half of the above-left chroma tile is already in place from the column store
  assign merge = !direction && segment == SEG_ROW_CHROMA && tx == -5'sd1 && unit.left;
  assign last_tx = (tx == tx_last);
  assign last_ty = (ty == ty_last);
  assign last_plane = ~planes | plane;
  // A read must not meet the write of the move two ahead of it on the same group
  assign clear = !((slot[1].take == TAKE_MOVE || slot[1].take == TAKE_MERGE) && slot[1].target.group == work_tile.group);
  assign advance = walking && clear && (!segment_used || !merge || second);

  // Issue one read a cycle
  always_comb begin
    issued = '0;
    if (walking && clear && segment_used) begin
      issued.take = !merge ? TAKE_MOVE : second ? TAKE_MERGE : TAKE_HOLD;
      issued.source = (merge && second) ? work_tile : (direction ? work_tile : store_tile);
      issued.target = direction ? store_tile : work_tile;
    end
  end

  // Walk the segments
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      walking <= 1'b0;
      direction <= 1'b0;
      segment <= SEG_COLUMN_LUMA;
      plane <= 1'b0;
      ty <= 6'sd0;
      tx <= 5'sd0;
      second <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        walking <= 1'b1;
        direction <= outward;
        segment <= SEG_COLUMN_LUMA;
        plane <= 1'b0;
        ty <= (outward | unit.uy) ? -6'sd3 : -6'sd2;
        tx <= 5'sd6;
        second <= 1'b0;
      end else if (walking && clear && segment_used && merge && !second) begin
        second <= 1'b1;
      end else if (advance) begin
        second <= 1'b0;
        if (segment_used && !last_tx) begin
          tx <= tx + 5'sd1;
        end else if (segment_used && !last_ty) begin
          tx <= tx_first;
          ty <= ty + 6'sd1;
        end else if (segment_used && !last_plane) begin
          tx <= tx_first;
          ty <= ty_first;
          plane <= 1'b1;
        end else begin
          segment <= segment + 2'd1;
          walking <= (segment != SEG_ROW_CHROMA);
          plane <= 1'b0;
          case (segment)
            SEG_COLUMN_LUMA: begin
              ty <= (direction | unit.uy) ? -6'sd2 : -6'sd1;
              tx <= 5'sd3;
            end
            SEG_COLUMN_CHROMA: begin
              ty <= 6'sd13;
              tx <= -5'sd1;
            end
            default: begin
              ty <= 6'sd6;
              tx <= -5'sd1;
            end
          endcase
        end
      end else if (!walking && slot[0].take == TAKE_NONE && slot[1].take == TAKE_NONE
                   && slot[2].take == TAKE_NONE) begin
        busy <= 1'b0;
      end
    end
  end

  // Follow each read: data one cycle after it, the write two cycles after it
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot[0] <= '0;
      slot[1] <= '0;
      slot[2] <= '0;
    end else begin
      slot[0] <= issued;
      slot[1] <= slot[0];
      slot[2] <= slot[1];
    end
  end

  assign read_valid = slot[0].take != TAKE_NONE;
  assign read_tile = slot[0].source;
  assign data_in = slot[1].source.group ? read_data_b : read_data_a;

  always_ff @(posedge gated_clk) begin
    case (slot[1].take)
      TAKE_MOVE: write_data <= data_in;
      TAKE_HOLD: held <= data_in;
      TAKE_MERGE: begin
        write_data <= held;
        for (int r = 0; r < 4; r++) begin
          write_data[(r * 8) * 10 +: 40] <= data_in[(r * 8) * 10 +: 40];
        end
      end
      default: write_data <= write_data;
    endcase
  end

  assign write_valid = (slot[2].take == TAKE_MOVE) || (slot[2].take == TAKE_MERGE);
  assign write_tile = slot[2].target;

endmodule
