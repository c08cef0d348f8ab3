// Unit order, headers and the three-stage pipeline
module ilf_edge_scheduler
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic [12:0]    pic_width,
  input  logic [12:0]    pic_height,

  input  logic           hdr_valid,
  output logic           hdr_ready,
  input  logic [255:0]   hdr_data,

  output logic           start_input,
  output unit_t          input_unit,
  input  logic           input_busy,

  output logic           start_pass,
  output unit_t          pass_unit,
  output header0_t       pass_header,
  output header0_t       pass_left_header,
  input  logic           pass_busy,
  input  logic           pack_busy,

  output logic           start_sao,
  output unit_t          sao_unit,
  output logic [255:0]   sao_header,
  output logic [255:0]   sao_left_header,
  output logic [96:0]    sao_above_params,
  output logic [96:0]    sao_above_left_params,
  input  logic           sao_busy,

  output logic           sao_above_ce,
  output logic           sao_above_we,
  output logic [5:0]     sao_above_addr,
  output logic [255:0]   sao_above_wdata,
  input  logic [255:0]   sao_above_rdata,

  input  logic           picture_start,
  input  logic           picture_done,
  output logic           busy
);

  logic          gated_clk;
  logic          clock_enable;

  // headers of the last three CTUs: beat 1 bits 92:0 over beat 0 bits 52:18, and the parameters above
  logic [127:0]  header_fields [3];
  logic [96:0]   above_fields [3];
  logic [1:0]    header_slot;
  logic [1:0]    header_before;
  logic [1:0]    header_after;
  logic          header_taken;
  logic          header_free;
  logic [1:0]    params_step;
  logic [5:0]    params_x;
  logic [5:0]    previous_x;
  logic          write_previous;

  // placement of the next unit to enter
  logic [5:0]    ctu_x;
  logic [5:0]    ctu_y;
  logic [1:0]    unit_index;
  logic          place_valid;
  logic          first_ctu;
  logic [5:0]    ctus_wide;
  logic [5:0]    ctus_high;
  logic          last_ctu;
  logic          right_column;
  logic          bottom_row;
  logic [2:0]    next_index;
  logic [12:0]   unit_x;
  logic [12:0]   unit_y;
  unit_t         placed;

  // units in flight, slot k mod 3 for unit k
  unit_t         units [3];
  logic [1:0]    own_header [3];
  logic [1:0]    left_header [3];
  logic [2:0]    live;
  logic          parity;
  logic [1:0]    input_slot;
  logic [1:0]    pass_slot;
  logic [1:0]    sao_slot;
  logic [1:0]    next_input_slot;
  logic [1:0]    next_pass_slot;
  logic [1:0]    next_sao_slot;
  logic [1:0]    waiting_pass;
  logic [1:0]    waiting_sao;
  logic          input_running;
  logic          pass_running;
  logic          sao_running;
  logic          input_go;
  logic          pass_go;
  logic          sao_go;
  logic          input_end;
  logic          pass_end;
  logic          sao_end;

  // stores: edge stores, margin slots, row stores
  logic [2:0]    edge_busy;
  logic [3:0]    slot_busy;
  logic [1:0]    row_busy;
  logic [2:0]    edge_clear;
  logic [3:0]    slot_clear;
  logic [1:0]    row_clear;
  logic [2:0]    edge_open;
  logic [3:0]    slot_open;
  logic [1:0]    row_open;
  logic [1:0]    edge_pick;
  logic [1:0]    slot_pick;
  logic          row_pick;
  logic [1:0]    edge_row [2];
  logic [1:0]    slot_row [2];
  logic          row_column [2];
  unit_t         candidate;
  unit_t         ended_pass;
  unit_t         ended_sao;
  unit_t         allocated;
  logic          needs_edge;
  logic          needs_slot;
  logic          needs_row;
  logic          stores_ready;
  logic [2:0]    edge_take;
  logic [3:0]    slot_take;
  logic [1:0]    row_take;
  logic [2:0]    pictures;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Size the picture in CTUs
  assign ctus_wide = 6'((pic_width + 13'd127) >> 7);
  assign ctus_high = 6'((pic_height + 13'd127) >> 7);
  assign last_ctu = (ctu_x == ctus_wide - 6'd1) && (ctu_y == ctus_high - 6'd1);

  // Find the units present in this CTU and the one after the current unit
  assign right_column = ({ctu_x, 7'd0} + 13'd64 < pic_width);
  assign bottom_row = ({ctu_y, 7'd0} + 13'd64 < pic_height);

  always_comb begin
    case (unit_index)
      2'd0: next_index = right_column ? 3'd1 : (bottom_row ? 3'd2 : 3'd4);
      2'd1: next_index = bottom_row ? 3'd2 : 3'd4;
      2'd2: next_index = right_column ? 3'd3 : 3'd4;
      default: next_index = 3'd4;
    endcase
  end

  // Describe the unit to place
  always_comb begin
    logic [12:0] width_left;
    logic [12:0] height_left;
    logic [12:0] luma_width;
    logic [12:0] luma_height;
    unit_x = {ctu_x, 7'd0} + {6'd0, unit_index[0], 6'd0};
    unit_y = {ctu_y, 7'd0} + {6'd0, unit_index[1], 6'd0};
    width_left = pic_width - unit_x;
    height_left = pic_height - unit_y;
    luma_width = (width_left > 13'd64) ? 13'd64 : width_left;
    luma_height = (height_left > 13'd64) ? 13'd64 : height_left;
    placed = '0;
    placed.ctu_x = ctu_x;
    placed.ctu_y = ctu_y;
    placed.ux = unit_index[0];
    placed.uy = unit_index[1];
    placed.x = unit_x;
    placed.y = unit_y;
    placed.luma_cols = 4'((luma_width + 13'd7) >> 3);
    placed.luma_rows = 5'(luma_height >> 2);
    placed.chroma_cols = 3'((luma_width + 13'd15) >> 4);
    placed.chroma_rows = 4'(luma_height >> 3);
    placed.ws = parity;
    placed.left = (unit_x != 13'd0);
    placed.right = (unit_x + 13'd64 < pic_width);
    placed.top = (unit_y == 13'd0);
    placed.below = !unit_index[1] && (unit_y + 13'd64 < pic_height);
    placed.ctu_below = unit_index[1] && (unit_y + 13'd64 < pic_height);
    placed.kept = (unit_x != 13'd0) && !(unit_x + 13'd64 < pic_width) && (luma_width == 13'd64);
    placed.ctu_end = next_index[2];
    placed.picture_end = next_index[2] && last_ctu;
    placed.picture_first = first_ctu;
  end

  // Take a header into the slot of the CTU three before, once no unit in flight uses that slot
  assign header_after = (header_slot == 2'd2) ? 2'd0 : header_slot + 2'd1;
  assign header_before = (header_slot == 2'd0) ? 2'd2 : header_slot - 2'd1;

  always_comb begin
    header_free = 1'b1;
    for (int s = 0; s < 3; s++) begin
      if (live[s] && (own_header[s] == header_after || left_header[s] == header_after)) begin
        header_free = 1'b0;
      end
    end
  end

  assign hdr_ready = !place_valid && header_free && (params_step == 2'd0) && !rst;
  assign header_taken = hdr_valid && hdr_ready;

  // Pass the three stages' units and headers
  assign input_unit = units[input_slot];
  assign pass_unit = units[pass_slot];
  assign sao_unit = units[sao_slot];
  assign pass_header = header0_t'({75'd0, header_fields[own_header[pass_slot]][34:0], 18'd0});
  assign pass_left_header = header0_t'({75'd0, header_fields[left_header[pass_slot]][34:0], 18'd0});
  assign sao_header = {35'd0, header_fields[own_header[sao_slot]][127:35], 75'd0,
                       header_fields[own_header[sao_slot]][34:0], 18'd0};
  assign sao_left_header = {35'd0, header_fields[left_header[sao_slot]][127:35], 75'd0,
                            header_fields[left_header[sao_slot]][34:0], 18'd0};
  assign sao_above_params = above_fields[own_header[sao_slot]];
  assign sao_above_left_params = above_fields[left_header[sao_slot]];

  // Start each stage under the rules of the stage table
  assign candidate = units[next_pass_slot];
  assign needs_edge = candidate.right | (candidate.kept & candidate.ux);
  assign needs_slot = candidate.right;
  assign needs_row = candidate.below;
  assign stores_ready = (!needs_edge || (edge_open != 3'd0))
                      && (!needs_slot || (slot_open != 4'd0))
                      && (!needs_row || (row_open != 2'd0));

  // Start a stage in the cycle that its previous unit ends
  assign input_go = place_valid && (!input_running || input_end) && ({1'b0, waiting_pass} + {1'b0, waiting_sao} <= 3'd1);
  assign pass_go = (waiting_pass != 2'd0) && ((waiting_pass == 2'd2) || !input_running || input_end)
                   && (!pass_running || pass_end) && stores_ready;
  assign sao_go = (waiting_sao != 2'd0) && ((waiting_sao == 2'd2) || !pass_running || pass_end)
                  && (!sao_running || sao_end);

  // An engine raises busy in the cycle after its start pulse; passes end with the packed words written
  assign input_end = input_running && !start_input && !input_busy;
  assign pass_end = pass_running && !start_pass && !pass_busy && !pack_busy;
  assign sao_end = sao_running && !start_sao && !sao_busy;

  // Free the stores whose last reader is done
  assign ended_pass = units[pass_slot];
  assign ended_sao = units[sao_slot];

  always_comb begin
    edge_clear = '0;
    slot_clear = '0;
    row_clear = '0;
    if (pass_end && ended_pass.left && !(ended_pass.kept && !ended_pass.ux)) begin
      edge_clear[ended_pass.edge_left] = 1'b1;
    end
    if (sao_end) begin
      if (ended_sao.kept) begin
        edge_clear[ended_sao.edge_deferred] = 1'b1;
      end
      if (ended_sao.left) begin
        slot_clear[ended_sao.slot_left] = 1'b1;
      end
      if (ended_sao.uy) begin
        row_clear[ended_sao.row_store] = 1'b1;
      end
    end
  end

  assign edge_open = ~edge_busy | edge_clear;
  assign slot_open = ~slot_busy | slot_clear;
  assign row_open = ~row_busy | row_clear;

  // Take the first free store of each kind
  always_comb begin
    edge_pick = edge_open[0] ? 2'd0 : (edge_open[1] ? 2'd1 : 2'd2);
    slot_pick = slot_open[0] ? 2'd0 : (slot_open[1] ? 2'd1 : (slot_open[2] ? 2'd2 : 2'd3));
    row_pick = !row_open[0];
  end

  always_comb begin
    allocated = candidate;
    allocated.edge_own = needs_edge ? edge_pick : 2'd0;
    allocated.edge_left = candidate.left ? edge_row[candidate.uy] : 2'd0;
    allocated.edge_deferred = !candidate.kept ? 2'd0 : (candidate.ux ? edge_pick : edge_row[candidate.uy]);
    allocated.slot_own = needs_slot ? slot_pick : 2'd0;
    allocated.slot_left = candidate.left ? slot_row[candidate.uy] : 2'd0;
    allocated.row_store = needs_row ? row_pick : (candidate.uy && row_column[candidate.ux]);
  end

  assign edge_take = (pass_go && needs_edge) ? 3'(1 << edge_pick) : 3'd0;
  assign slot_take = (pass_go && needs_slot) ? 4'(1 << slot_pick) : 4'd0;
  assign row_take = (pass_go && needs_row) ? 2'(1 << row_pick) : 2'd0;

  // Keep the stores' busy flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      edge_busy <= '0;
      slot_busy <= '0;
      row_busy <= '0;
      edge_row <= '{default: '0};
      slot_row <= '{default: '0};
      row_column <= '{default: '0};
    end else begin
      edge_busy <= (edge_busy & ~edge_clear) | edge_take;
      slot_busy <= (slot_busy & ~slot_clear) | slot_take;
      row_busy <= (row_busy & ~row_clear) | row_take;
      if (pass_go && candidate.right) begin
        edge_row[candidate.uy] <= edge_pick;
        slot_row[candidate.uy] <= slot_pick;
      end
      if (pass_go && needs_row) begin
        row_column[candidate.ux] <= row_pick;
      end
    end
  end

  // Step the stages
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      start_input <= 1'b0;
      start_pass <= 1'b0;
      start_sao <= 1'b0;
      input_running <= 1'b0;
      pass_running <= 1'b0;
      sao_running <= 1'b0;
      waiting_pass <= 2'd0;
      waiting_sao <= 2'd0;
      input_slot <= 2'd0;
      pass_slot <= 2'd0;
      sao_slot <= 2'd2;
      next_input_slot <= 2'd0;
      next_pass_slot <= 2'd0;
      next_sao_slot <= 2'd0;
      live <= 3'd0;
      parity <= 1'b0;
      units <= '{default: '0};
      own_header <= '{default: '0};
      left_header <= '{default: '0};
    end else begin
      start_input <= input_go;
      start_pass <= pass_go;
      start_sao <= sao_go;
      input_running <= input_go | (input_running & (start_input | input_busy));
      pass_running <= pass_go | (pass_running & !pass_end);
      sao_running <= sao_go | (sao_running & !sao_end);
      waiting_pass <= waiting_pass + 2'(input_go) - 2'(pass_go);
      waiting_sao <= waiting_sao + 2'(pass_go) - 2'(sao_go);
      if (input_go) begin
        units[next_input_slot] <= placed;
        own_header[next_input_slot] <= header_slot;
        left_header[next_input_slot] <= (unit_index[0] || ctu_x == 6'd0) ? header_slot : header_before;
        live[next_input_slot] <= 1'b1;
        input_slot <= next_input_slot;
        next_input_slot <= (next_input_slot == 2'd2) ? 2'd0 : next_input_slot + 2'd1;
        parity <= !parity;
      end
      if (pass_go) begin
        units[next_pass_slot] <= allocated;
        pass_slot <= next_pass_slot;
        next_pass_slot <= (next_pass_slot == 2'd2) ? 2'd0 : next_pass_slot + 2'd1;
      end
      if (sao_go) begin
        // Retire the unit before, whose SAO has read its last word
        live[sao_slot] <= 1'b0;
        sao_slot <= next_sao_slot;
        next_sao_slot <= (next_sao_slot == 2'd2) ? 2'd0 : next_sao_slot + 2'd1;
      end
    end
  end

  // Walk the units of each CTU and the CTUs of the picture
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ctu_x <= 6'd0;
      ctu_y <= 6'd0;
      unit_index <= 2'd0;
      place_valid <= 1'b0;
      first_ctu <= 1'b1;
      header_slot <= 2'd2;
    end else begin
      if (header_taken) begin
        place_valid <= 1'b1;
        header_slot <= header_after;
      end
      if (input_go) begin
        if (!next_index[2]) begin
          unit_index <= next_index[1:0];
        end else begin
          unit_index <= 2'd0;
          place_valid <= 1'b0;
          first_ctu <= last_ctu;
          if (last_ctu) begin
            ctu_x <= 6'd0;
            ctu_y <= 6'd0;
          end else if (ctu_x == ctus_wide - 6'd1) begin
            ctu_x <= 6'd0;
            ctu_y <= ctu_y + 6'd1;
          end else begin
            ctu_x <= ctu_x + 6'd1;
          end
        end
      end
    end
  end

  // Read the parameters above and write the previous CTU's entry, one cycle each
  assign write_previous = !first_ctu;
  assign sao_above_wdata = {159'd0, header_fields[header_before][34:31], header_fields[header_before][127:35]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      params_step <= 2'd0;
      sao_above_ce <= 1'b0;
      sao_above_we <= 1'b0;
      sao_above_addr <= 6'd0;
      params_x <= 6'd0;
      previous_x <= 6'd0;
    end else begin
      sao_above_ce <= 1'b0;
      sao_above_we <= 1'b0;
      case (params_step)
        2'd0: begin
          if (header_taken) begin
            header_fields[header_after] <= {hdr_data[220:128], hdr_data[52:18]};
            sao_above_ce <= 1'b1;
            sao_above_addr <= ctu_x;
            params_x <= ctu_x;
            params_step <= 2'd1;
          end
        end
        2'd1: begin
          sao_above_ce <= write_previous;
          sao_above_we <= 1'b1;
          sao_above_addr <= previous_x;
          params_step <= 2'd2;
        end
        default: begin
          // In a picture one CTU wide the CTU above is the previous one, whose entry is written
          // only in this cycle
          above_fields[header_slot] <= (ctus_wide == 6'd1)
                                     ? {header_fields[header_before][34:31], header_fields[header_before][127:35]}
                                     : sao_above_rdata[96:0];
          previous_x <= params_x;
          params_step <= 2'd0;
        end
      endcase
    end
  end

  // Run the clock while a header, a unit or a parameter access is pending
  assign clock_enable = hdr_valid | place_valid | input_running | pass_running | sao_running
                      | (waiting_pass != 2'd0) | (waiting_sao != 2'd0) | (params_step != 2'd0);

  // Count pictures between their first header and their last output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pictures <= 3'd0;
    end else begin
      pictures <= pictures + 3'(picture_start) - 3'(picture_done);
    end
  end

  assign busy = (pictures != 3'd0) | picture_start;

  // A store is taken only when free and released only while taken, so no margin word is
  // overwritten while a read of its old contents is due
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((edge_take & edge_busy & ~edge_clear) == 3'd0 && (slot_take & slot_busy & ~slot_clear) == 4'd0
              && (row_take & row_busy & ~row_clear) == 2'd0)
        else $error("store taken while busy: edge %b slot %b row %b", edge_busy, slot_busy, row_busy);
      assert (!pass_go || ((!needs_edge || (edge_busy & ~edge_clear) != 3'b111)
                           && (!needs_slot || (slot_busy & ~slot_clear) != 4'b1111)
                           && (!needs_row || (row_busy & ~row_clear) != 2'b11)))
        else $error("passes start without a free store of each kind they write");
      assert ((edge_clear & ~edge_busy) == 3'd0 && (slot_clear & ~slot_busy) == 4'd0 && (row_clear & ~row_busy) == 2'd0)
        else $error("store released while free: edge %b slot %b row %b", edge_clear, slot_clear, row_clear);
    end
  end

endmodule
