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

  input  logic           attr_valid,
  output logic           attr_ready,
  input  logic [63:0]    attr_data,

  input  logic           release_active,
  input  logic           release_ws,
  input  logic [1:0]     release_plane,
  input  logic [4:0]     release_rows,

  output logic           write_valid,
  output logic           write_group,
  output logic [7:0]     write_addr,
  output logic [383:0]   write_data,
  input  logic           write_grant,

  output logic           input_urgent,
  output logic           input_waiting
);

  localparam int ENTRIES = 4;

  logic          gated_clk;
  logic          active;
  logic [1:0]    plane;
  logic [2:0]    col;
  logic [3:0]    row;
  logic [1:0]    beat;
  logic          last_col;
  logic          last_row;
  logic          beat_taken;
  logic          tile_taken;
  logic          written;
  tile_place_t   tile_place;

  // staged tiles, the newest one filled beat by beat in place
  logic [383:0]  tiles [ENTRIES];
  tile_place_t   places [ENTRIES];
  logic [1:0]    planes [ENTRIES];
  logic [3:0]    rows [ENTRIES];
  logic [1:0]    head;
  logic [1:0]    tail;
  logic [2:0]    count;
  logic [2:0]    complete;
  logic          released;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (active | start | (count != 3'd0)),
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

  // Place the tile in the unit's workspace
  always_comb begin
    if (plane == 2'd0) begin
      tile_place = work_luma(unit.ws, int'(col), int'(row));
    end else begin
      tile_place = work_chroma(unit.ws, plane[1], int'(col), int'(row));
    end
  end

  // Release of the oldest tile's word by the output stage
  assign released = !release_active
                    || (release_ws != unit.ws)
                    || (release_plane > planes[head])
                    || ((release_plane == planes[head]) && ({1'b0, rows[head]} < release_rows));

  // Count the staged tiles; the one being filled is not complete
  assign complete = count - {2'd0, beat != 2'd0};
  assign input_urgent = (complete == 3'd4);
  assign input_waiting = input_urgent & released;

  // Write the oldest complete tile once its word is released
  assign write_valid = (complete != 3'd0) & released;
  assign write_group = places[head].group;
  assign write_addr = places[head].addr;
  assign write_data = tiles[head];
  assign written = write_valid & write_grant;

  // Take a new tile only into a free entry, and its last beat only with its attributes
  assign rec_ready = active & ((beat == 2'd0) ? (count != 3'd4) : ((beat != 2'd3) | attr_valid));
  assign attr_ready = active & (beat == 2'd3) & rec_valid;
  assign beat_taken = rec_valid & rec_ready;
  assign tile_taken = beat_taken & (beat == 2'd3);
  assign busy = active | (count != 3'd0);

  // Walk the tiles of the unit
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      plane <= 2'd0;
      col <= 3'd0;
      row <= 4'd0;
      beat <= 2'd0;
    end else if (start) begin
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

  // Keep the staging queue
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      count <= count + 3'(beat_taken && beat == 2'd0) - 3'(written);
      if (tile_taken) begin
        tail <= tail + 2'd1;
      end
      if (written) begin
        head <= head + 2'd1;
      end
    end
  end

  // Fill the newest entry at fixed beat positions
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (beat_taken && tail == 2'(e)) begin
        case (beat)
          2'd0: begin
            tiles[e][79:0] <= rec_data;
            places[e] <= tile_place;
            planes[e] <= plane;
            rows[e] <= row;
          end
          2'd1: tiles[e][159:80] <= rec_data;
          2'd2: tiles[e][239:160] <= rec_data;
          default: tiles[e][383:240] <= {attr_data, rec_data};
        endcase
      end
    end
  end

endmodule
