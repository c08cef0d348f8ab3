// Above-row transfers between the row SRAMs and the workspace
module ilf_buf_above
  import ilf_buf_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            start,
  input  logic            store,
  input  unit_t           unit,
  output logic            busy,

  output logic            read_valid,
  output tile_place_t       read_tile,
  input  logic [383:0]    read_data_a,
  input  logic [383:0]    read_data_b,

  output logic            write_valid,
  output tile_place_t       write_tile,
  output logic [383:0]    write_data,

  output logic            luma_ce,
  output logic            luma_we,
  output logic            chroma_ce,
  output logic            chroma_we,
  output logic [7:0]      row_addr,
  output logic [1279:0]   row_wdata,
  input  logic [1279:0]   luma_rdata,
  input  logic [1279:0]   chroma_rdata
);

  // Steps of one row word
  localparam logic [4:0] LAST_STEP = 5'd19;

  // Deposit kinds, two cycles after a read
  localparam logic [2:0] DEPOSIT_NONE = 3'd0;
  localparam logic [2:0] DEPOSIT_LUMA_ROW = 3'd1;
  localparam logic [2:0] DEPOSIT_CHROMA_ROW = 3'd2;
  localparam logic [2:0] DEPOSIT_TILE = 3'd3;
  localparam logic [2:0] DEPOSIT_LINE = 3'd4;
  localparam logic [2:0] DEPOSIT_CB = 3'd5;
  localparam logic [2:0] DEPOSIT_CR = 3'd6;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] slot;
    logic signed [3:0] chunk_tile;
  } deposit_t;

  logic            gated_clk;
  logic            storing;
  logic            walking;
  logic [4:0]      step;
  logic [1:0]      word;
  logic [2:0]      word_index;
  logic [1279:0]   gearbox;
  logic [119:0]    carry_cb;
  logic [119:0]    carry_cr;
  deposit_t        deposit_now;
  deposit_t        deposit_1;
  deposit_t        deposit_2;
  logic [319:0]    tile_in;
  logic            deposit_group;
  logic            last_word;

  // step decode
  logic            do_read;
  logic            do_write;
  logic            do_luma_row;
  logic            do_chroma_row;
  int              tile_index;
  int              luma_tx;
  int              chroma_tile;
  int              chroma_tx;
  logic            luma_tile_used;
  logic            chroma_tile_used;
  tile_place_t       tile_now;
  logic [383:0]    data_now;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (busy | start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Words 2ux..2ux+1 of the CTU, and the third one on a load or at the right edge
  assign word_index = {1'b0, unit.ux, 1'b0} + {1'b0, word};
  assign last_word = storing ? (word == (unit.right_edge ? 2'd2 : 2'd1)) : (word == 2'd2);

  // Decode the step of a word
  always_comb begin
    do_read = 1'b0;
    do_write = 1'b0;
    do_luma_row = 1'b0;
    do_chroma_row = 1'b0;
    tile_index = 0;
    chroma_tile = 0;
    tile_now = '0;
    data_now = '0;
    deposit_now = '0;
    luma_tx = 0;
    chroma_tx = 0;
    luma_tile_used = 1'b0;
    chroma_tile_used = 1'b0;
    if (!storing) begin
      // load: luma word, its four tiles, chroma word, row 123 and chroma tiles
      if (step == 5'd0) begin
        do_luma_row = 1'b1;
        deposit_now.kind = DEPOSIT_LUMA_ROW;
      end else if (step >= 5'd3 && step <= 5'd6) begin
        tile_index = int'(word_index) * 4 + int'(step) - 3;
        luma_tx = tile_index - 1 - 8 * int'(unit.ux);
        luma_tile_used = (luma_tx >= 0) && (luma_tx <= 7);
        do_write = luma_tile_used;
        tile_now = work_luma(luma_tx, -1);
        data_now = {64'd0, gearbox[(int'(step) - 3) * 320 +: 320]};
      end else if (step == 5'd7) begin
        do_chroma_row = 1'b1;
        deposit_now.kind = DEPOSIT_CHROMA_ROW;
      end else if (step >= 5'd10 && step <= 5'd13) begin
        tile_index = int'(word_index) * 4 + int'(step) - 10;
        luma_tx = tile_index - 1 - 8 * int'(unit.ux);
        luma_tile_used = (luma_tx >= 0) && (luma_tx <= 7);
        do_write = luma_tile_used;
        tile_now = work_luma(luma_tx, -2);
        data_now = {64'd0, gearbox[960 + (int'(step) - 10) * 80 +: 80], 240'd0};
      end else if (step >= 5'd14 && step <= 5'd17) begin
        chroma_tile = int'(word_index) * 2 - 1 + int'(step[0]);
        chroma_tx = chroma_tile - 4 * int'(unit.ux);
        chroma_tile_used = (chroma_tx >= 0) && (chroma_tx <= 3);
        do_write = chroma_tile_used;
        tile_now = work_chroma(int'(step >= 5'd16), chroma_tx, -1);
        data_now = {64'd0, chroma_tile_word(step >= 5'd16, step[0])};
      end
    end else begin
      // store: four rows 124..127 tiles, luma word, row 123, Cb and Cr tiles, chroma word
      if (step <= 5'd3) begin
        tile_index = int'(word_index) * 4 + int'(step);
        luma_tx = tile_index - 1 - 8 * int'(unit.ux);
        luma_tile_used = (luma_tx <= 7);
        do_read = luma_tile_used;
        tile_now = work_luma(luma_tx, 15);
        deposit_now.kind = luma_tile_used ? DEPOSIT_TILE : DEPOSIT_NONE;
        deposit_now.slot = step[1:0];
      end else if (step == 5'd6) begin
        do_luma_row = 1'b1;
      end else if (step >= 5'd7 && step <= 5'd10) begin
        tile_index = int'(word_index) * 4 + int'(step) - 7;
        luma_tx = tile_index - 1 - 8 * int'(unit.ux);
        luma_tile_used = (luma_tx <= 7);
        do_read = luma_tile_used;
        tile_now = work_luma(luma_tx, 14);
        deposit_now.kind = luma_tile_used ? DEPOSIT_LINE : DEPOSIT_NONE;
        deposit_now.slot = 2'(int'(step) - 7);
      end else if (step >= 5'd11 && step <= 5'd16) begin
        chroma_tile = int'(word_index) * 2 - 1 + (int'(step) - 11) % 3;
        chroma_tx = chroma_tile - 4 * int'(unit.ux);
        chroma_tile_used = (chroma_tx <= 3);
        do_read = chroma_tile_used;
        tile_now = work_chroma(int'(step >= 5'd14), chroma_tx, 7);
        deposit_now.kind = !chroma_tile_used ? DEPOSIT_NONE : (step >= 5'd14) ? DEPOSIT_CR : DEPOSIT_CB;
        deposit_now.chunk_tile = 4'((int'(step) - 11) % 3 - 1);
      end else if (step == 5'd19) begin
        do_chroma_row = 1'b1;
      end
    end
  end

  // Build a chroma tile from two chunks of the word, or the carried half and a chunk
  function automatic logic [319:0] chroma_tile_word(input logic plane, input logic second);
    logic [319:0] tile;
    logic [239:0] low_chunk;
    logic [239:0] high_chunk;
    logic [119:0] carried;
    tile = '0;
    low_chunk = gearbox[480 * int'(plane) + 240 * int'(second) +: 240];
    high_chunk = gearbox[480 * int'(plane) +: 240];
    carried = plane ? carry_cr : carry_cb;
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (second) begin
          tile[((r + 1) * 8 + c) * 10 +: 10] = high_chunk[(r * 8 + c + 4) * 10 +: 10];
          tile[((r + 1) * 8 + c + 4) * 10 +: 10] = low_chunk[(r * 8 + c) * 10 +: 10];
        end else begin
          tile[((r + 1) * 8 + c) * 10 +: 10] = carried[(r * 4 + c) * 10 +: 10];
          tile[((r + 1) * 8 + c + 4) * 10 +: 10] = high_chunk[(r * 8 + c) * 10 +: 10];
        end
      end
    end
    return tile;
  endfunction

  // Step through the words
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      walking <= 1'b0;
      storing <= 1'b0;
      step <= 5'd0;
      word <= 2'd0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      luma_ce <= 1'b0;
      chroma_ce <= 1'b0;
      luma_we <= 1'b0;
      chroma_we <= 1'b0;
      deposit_1 <= '0;
      deposit_2 <= '0;
    end else begin
      read_valid <= walking & do_read;
      write_valid <= walking & do_write;
      luma_ce <= walking & do_luma_row;
      chroma_ce <= walking & do_chroma_row;
      luma_we <= walking & do_luma_row & storing;
      chroma_we <= walking & do_chroma_row & storing;
      deposit_1 <= walking ? deposit_now : '0;
      deposit_2 <= deposit_1;
      if (start) begin
        busy <= 1'b1;
        walking <= 1'b1;
        storing <= store;
        step <= 5'd0;
        word <= 2'd0;
      end else if (walking) begin
        if (step != LAST_STEP) begin
          step <= step + 5'd1;
        end else begin
          step <= 5'd0;
          word <= word + 2'd1;
          walking <= ~last_word;
        end
      end else if (deposit_1.kind == DEPOSIT_NONE && deposit_2.kind == DEPOSIT_NONE
                   && !luma_ce && !chroma_ce && !write_valid) begin
        busy <= 1'b0;
      end
    end
  end

  // Register the requests
  always_ff @(posedge gated_clk) begin
    read_tile <= tile_now;
    write_tile <= tile_now;
    write_data <= data_now;
    row_addr <= 8'({unit.ctu_x, 2'b00} + {5'd0, word_index});
  end

  assign row_wdata = gearbox;

  // Deposit read data into the gearbox
  always_ff @(posedge gated_clk) begin
    deposit_group <= read_tile.group;
  end

  assign tile_in = deposit_group ? read_data_b[319:0] : read_data_a[319:0];

  always_ff @(posedge gated_clk) begin
    case (deposit_2.kind)
      DEPOSIT_LUMA_ROW: gearbox <= luma_rdata;
      DEPOSIT_CHROMA_ROW: gearbox <= chroma_rdata;
      // Select the slot with a compare per slot rather than a variable base. Yosys turns a variable
      // base into a shift wider than its source, which Verilator then reads out of range.
      DEPOSIT_TILE: begin
        for (int slot = 0; slot < 4; slot++) begin
          if (deposit_2.slot == 2'(slot)) begin
            gearbox[320 * slot +: 320] <= tile_in;
          end
        end
      end
      DEPOSIT_LINE: begin
        for (int slot = 0; slot < 4; slot++) begin
          if (deposit_2.slot == 2'(slot)) begin
            gearbox[960 + 80 * slot +: 80] <= tile_in[240 +: 80];
          end
        end
      end
      DEPOSIT_CB, DEPOSIT_CR: begin
        // a tile's low half ends chunk t, its high half starts chunk t + 1
        for (int plane = 0; plane < 2; plane++) begin
          if ((deposit_2.kind == DEPOSIT_CR) == (plane == 1)) begin
            for (int r = 0; r < 3; r++) begin
              for (int c = 0; c < 4; c++) begin
                case (deposit_2.chunk_tile)
                  -4'sd1: begin
                    gearbox[480 * plane + (r * 8 + c) * 10 +: 10] <= tile_in[((r + 1) * 8 + c + 4) * 10 +: 10];
                  end
                  4'sd0: begin
                    gearbox[480 * plane + (r * 8 + c + 4) * 10 +: 10] <= tile_in[((r + 1) * 8 + c) * 10 +: 10];
                    gearbox[480 * plane + 240 + (r * 8 + c) * 10 +: 10] <= tile_in[((r + 1) * 8 + c + 4) * 10 +: 10];
                  end
                  default: begin
                    gearbox[480 * plane + 240 + (r * 8 + c + 4) * 10 +: 10] <= tile_in[((r + 1) * 8 + c) * 10 +: 10];
                  end
                endcase
              end
            end
          end
        end
      end
      default: gearbox <= gearbox;
    endcase
  end

  // Carry the upper halves of the second chunks into the next word
  always_ff @(posedge gated_clk) begin
    if (walking && !storing && step == 5'd17) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 4; c++) begin
          carry_cb[(r * 4 + c) * 10 +: 10] <= gearbox[240 + (r * 8 + c + 4) * 10 +: 10];
          carry_cr[(r * 4 + c) * 10 +: 10] <= gearbox[720 + (r * 8 + c + 4) * 10 +: 10];
        end
      end
    end
  end

endmodule
