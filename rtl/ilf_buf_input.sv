// Input staging into working-buffer tiles
module ilf_buf_input
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  unit_t          unit,
  output logic           busy,

  input  logic           rec_valid,
  output logic           rec_ready,
  input  logic [79:0]    rec_data,

  input  logic           output_walking,
  input  logic [1:0]     output_plane,
  input  logic signed [7:0] output_row,

  input  logic           attr_valid,
  output logic           attr_ready,
  input  logic [63:0]    attr_data,

  input  logic           write_free_a,
  input  logic           write_free_b,
  output logic           write_valid,
  output logic           write_urgent,
  output tile_place_t      write_tile,
  output logic [383:0]   write_data
);

  logic         gated_clk;
  logic [1:0]   plane;
  logic [2:0]   col;
  logic [3:0]   row;
  logic [1:0]   beat;
  logic [239:0] staged;
  logic         last_col;
  logic         last_row;
  logic         beat_taken;
  logic         row_free;
  logic         tile_taken;
  logic         write_pending;
  logic [1:0]   wait_count;
  logic         active;
  tile_place_t  tile_place;

  // Gate the staging flops while idle
  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (active | start | write_pending | write_urgent),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bound the tile walk by the plane's size
  always_comb begin
    if (plane == 2'd0) begin
      last_col = ({1'b0, col} == unit.luma_cols - 4'd1);
      last_row = ({1'b0, row} == unit.luma_rows - 5'd1);
    end else begin
      last_col = (col == unit.chroma_cols - 3'd1);
      last_row = (row == unit.chroma_rows - 4'd1);
    end
  end

  // Place the tile
  always_comb begin
    if (plane == 2'd0) begin
      tile_place = work_luma(int'(col), int'(row));
    end else begin
      tile_place = work_chroma(int'(plane) - 1, int'(col), int'(row));
    end
  end

  // Write a tile row only after the previous unit's output has read past it (output row
  // y reads rows y-1..y+1). The flag is a cycle old when a tile's last beat asks for it,
  // which is safe because the output only moves on.
  always_ff @(posedge gated_clk) begin
    row_free <= !output_walking || (output_plane > plane)
                || (output_plane == plane && output_row >= $signed({2'b00, row, 2'b00}) + 8'sd5);
  end

  // Take the last beat of a tile only with its attributes
  assign busy = active | write_pending;

  // A tile waits for a port that the output leaves free, and after three cycles of
  // waiting the output holds for it; the next tile waits for it
  assign write_valid = write_pending & (write_tile.group ? write_free_b : write_free_a);
  assign rec_ready = active & ((beat != 2'd3) | (attr_valid & row_free & ~write_pending));
  assign attr_ready = active & (beat == 2'd3) & rec_valid & row_free & ~write_pending;
  assign beat_taken = rec_valid & rec_ready;
  assign tile_taken = beat_taken & (beat == 2'd3);

  // Walk the tiles of the unit
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      plane <= 2'd0;
      col <= 3'd0;
      row <= 4'd0;
      beat <= 2'd0;
      write_pending <= 1'b0;
      write_urgent <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      wait_count <= (write_pending & ~write_valid) ? wait_count + 2'd1 : 2'd0;
      write_urgent <= write_pending & ~write_valid & (wait_count == 2'd2);
      write_pending <= tile_taken | (write_pending & ~write_valid);
      if (start) begin
        active <= 1'b1;
        plane <= 2'd0;
        col <= 3'd0;
        row <= 4'd0;
        beat <= 2'd0;
      end else if (beat_taken) begin
        beat <= beat + 2'd1;
        if (tile_taken) begin
          if (!last_col) begin
            col <= col + 3'd1;
          end else begin
            col <= 3'd0;
            if (!last_row) begin
              row <= row + 4'd1;
            end else begin
              row <= 4'd0;
              if (plane == 2'd2) begin
                active <= 1'b0;
              end
              plane <= plane + 2'd1;
            end
          end
        end
      end
    end
  end

  // Assemble the tile word
  always_ff @(posedge gated_clk) begin
    if (beat_taken) begin
      case (beat)
        2'd0: staged[79:0] <= rec_data;
        2'd1: staged[159:80] <= rec_data;
        2'd2: staged[239:160] <= rec_data;
        default: staged <= staged;
      endcase
    end
    if (tile_taken) begin
      write_data <= {attr_data, rec_data, staged};
      write_tile <= tile_place;
    end
  end

endmodule
