// Unit order, headers and engine sequence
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

  output unit_t          unit,
  output logic           start_input,
  output logic           start_copy,
  output logic           copy_outward,
  output logic           start_above,
  output logic           above_store,
  output logic           start_pass,
  output logic           start_sao,
  output logic           sao_ctu_end,
  output logic           sao_picture_end,
  output logic           sao_picture_first,
  input  logic           input_busy,
  input  logic           copy_busy,
  input  logic           above_busy,
  input  logic           pass_busy,
  input  logic           sao_busy,

  output logic [255:0]   header,
  output logic [255:0]   previous_header,
  output logic [96:0]    above_params,
  output logic [96:0]    above_left_params,

  output logic           sao_above_ce,
  output logic           sao_above_we,
  output logic [5:0]     sao_above_addr,
  output logic [255:0]   sao_above_wdata,
  input  logic [255:0]   sao_above_rdata,

  input  logic           picture_start,
  input  logic           picture_done,
  output logic           busy
);

  typedef enum logic [4:0] {
    IDLE,
    PARAMS_READ,
    PARAMS_WRITE,
    UNIT_PLACE,
    INPUT_START,
    INPUT_WAIT,
    COPY_IN_START,
    COPY_IN_WAIT,
    LOAD_START,
    LOAD_WAIT,
    PASS_START,
    PASS_WAIT,
    SAO_START,
    SAO_WAIT,
    COPY_OUT_START,
    COPY_OUT_WAIT,
    STORE_START,
    STORE_WAIT,
    UNIT_NEXT
  } state_t;

  state_t        state;
  logic [127:0]  header_fields;
  logic [127:0]  previous_fields;
  logic          gated_clk;
  logic [5:0]    ctu_x;
  logic [5:0]    ctu_y;
  logic [5:0]    previous_ctu_x;
  logic          first_ctu;
  logic [1:0]    unit_index;
  logic [5:0]    ctus_wide;
  logic [5:0]    ctus_high;
  logic          last_ctu;
  logic [2:0]    pictures;
  logic [12:0]   unit_x;
  logic [12:0]   unit_y;
  logic          present;
  logic          later_present;
  unit_t         placed;

  ilf_clock_gate gate (
    .clk         (clk),
    .enable      ((state != IDLE) | hdr_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Keep only the header fields in use: deblocking offsets, disable, SAO flags and parameters
  assign header = {35'd0, header_fields[127:35], 75'd0, header_fields[34:0], 18'd0};
  assign previous_header = {35'd0, previous_fields[127:35], 75'd0, previous_fields[34:0], 18'd0};

  // Size the picture in CTUs
  assign ctus_wide = 6'((pic_width + 13'd127) >> 7);
  assign ctus_high = 6'((pic_height + 13'd127) >> 7);
  assign last_ctu = (ctu_x == ctus_wide - 6'd1) && (ctu_y == ctus_high - 6'd1);

  // Place the next unit of the CTU
  always_comb begin
    logic [12:0] width_left;
    logic [12:0] height_left;
    logic [12:0] luma_width;
    logic [12:0] luma_height;
    unit_x = {ctu_x, 7'd0} + {6'd0, unit_index[0], 6'd0};
    unit_y = {ctu_y, 7'd0} + {6'd0, unit_index[1], 6'd0};
    present = (unit_x < pic_width) && (unit_y < pic_height);
    case (unit_index)
      2'd0: later_present = ({ctu_x, 7'd0} + 13'd64 < pic_width) || ({ctu_y, 7'd0} + 13'd64 < pic_height);
      2'd1: later_present = ({ctu_y, 7'd0} + 13'd64 < pic_height);
      2'd2: later_present = ({ctu_x, 7'd0} + 13'd64 < pic_width);
      default: later_present = 1'b0;
    endcase
    width_left = pic_width - unit_x;
    height_left = pic_height - unit_y;
    luma_width = (width_left > 13'd64) ? 13'd64 : width_left;
    luma_height = (height_left > 13'd64) ? 13'd64 : height_left;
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
    placed.chroma_halves = 6'(luma_width >> 3);
    placed.left = (unit_x != 13'd0);
    placed.top = (unit_y != 13'd0);
    placed.right_edge = (unit_x + 13'd64 >= pic_width);
    placed.bottom_edge = (unit_y + 13'd64 >= pic_height);
    placed.last_ctu_row = ({ctu_y, 7'd0} + 13'd128 >= pic_height);
  end

  assign hdr_ready = (state == IDLE);

  // Step each unit through input, margins, passes, output and the row memories
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      ctu_x <= 6'd0;
      ctu_y <= 6'd0;
      previous_ctu_x <= 6'd0;
      first_ctu <= 1'b1;
      unit_index <= 2'd0;
      start_input <= 1'b0;
      start_copy <= 1'b0;
      copy_outward <= 1'b0;
      start_above <= 1'b0;
      above_store <= 1'b0;
      start_pass <= 1'b0;
      start_sao <= 1'b0;
      sao_ctu_end <= 1'b0;
      sao_picture_end <= 1'b0;
      sao_picture_first <= 1'b0;
      sao_above_ce <= 1'b0;
      sao_above_we <= 1'b0;
      unit <= '0;
    end else begin
      start_input <= 1'b0;
      start_copy <= 1'b0;
      start_above <= 1'b0;
      start_pass <= 1'b0;
      start_sao <= 1'b0;
      sao_above_ce <= 1'b0;
      sao_above_we <= 1'b0;
      case (state)
        IDLE: begin
          if (hdr_valid) begin
            header_fields <= {hdr_data[220:128], hdr_data[52:18]};
            previous_fields <= header_fields;
            sao_above_ce <= 1'b1;
            sao_above_addr <= ctu_x;
            state <= PARAMS_READ;
          end
        end
        PARAMS_READ: begin
          // write the previous CTU's parameters now that the above-left ones are read
          sao_above_ce <= !first_ctu;
          sao_above_we <= 1'b1;
          sao_above_addr <= previous_ctu_x;
          sao_above_wdata <= {159'd0, previous_header[52:49], previous_header[220:128]};
          state <= PARAMS_WRITE;
        end
        PARAMS_WRITE: begin
          // In a picture one CTU wide the CTU above is the previous one, whose parameters
          // are written only now
          above_left_params <= above_params;
          above_params <= (ctus_wide == 6'd1) ? {previous_header[52:49], previous_header[220:128]}
                                              : sao_above_rdata[96:0];
          unit_index <= 2'd0;
          state <= UNIT_PLACE;
        end
        UNIT_PLACE: begin
          unit <= placed;
          sao_ctu_end <= !later_present;
          sao_picture_end <= !later_present && last_ctu;
          sao_picture_first <= first_ctu;
          if (present) begin
            start_input <= 1'b1;
            state <= INPUT_WAIT;
          end else begin
            state <= UNIT_NEXT;
          end
        end
        INPUT_WAIT: begin
          if (!input_busy && !start_input && !sao_busy) begin
            start_copy <= 1'b1;
            copy_outward <= 1'b0;
            state <= COPY_IN_WAIT;
          end
        end
        COPY_IN_WAIT: begin
          if (!copy_busy && !start_copy) begin
            if (!unit.uy && unit.top) begin
              start_above <= 1'b1;
              above_store <= 1'b0;
              state <= LOAD_WAIT;
            end else begin
              start_pass <= 1'b1;
              state <= PASS_WAIT;
            end
          end
        end
        LOAD_WAIT: begin
          if (!above_busy && !start_above) begin
            start_pass <= 1'b1;
            state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (!pass_busy && !start_pass) begin
            start_copy <= 1'b1;
            copy_outward <= 1'b1;
            state <= COPY_OUT_WAIT;
          end
        end
        COPY_OUT_WAIT: begin
          if (!copy_busy && !start_copy) begin
            if (unit.uy && !unit.last_ctu_row) begin
              start_above <= 1'b1;
              above_store <= 1'b1;
              state <= STORE_WAIT;
            end else begin
              start_sao <= 1'b1;
              state <= SAO_WAIT;
            end
          end
        end
        STORE_WAIT: begin
          if (!above_busy && !start_above) begin
            start_sao <= 1'b1;
            state <= SAO_WAIT;
          end
        end
        SAO_WAIT: begin
          state <= UNIT_NEXT;
        end
        UNIT_NEXT: begin
          unit_index <= unit_index + 2'd1;
          if (unit_index != 2'd3) begin
            state <= UNIT_PLACE;
          end else begin
            previous_ctu_x <= ctu_x;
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
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Count pictures between their first header and their last output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pictures <= 3'd0;
    end else begin
      pictures <= pictures + 3'(picture_start) - 3'(picture_done);
    end
  end

  assign busy = (pictures != 3'd0) | picture_start;

endmodule
