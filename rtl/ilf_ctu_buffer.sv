// CTU buffer: working buffer, row memories and their engines
module ilf_ctu_buffer
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
#(
  parameter int LUMA_LINES = 4
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           rec_valid,
  output logic           rec_ready,
  input  logic [79:0]    rec_data,

  input  logic           attr_valid,
  output logic           attr_ready,
  input  logic [63:0]    attr_data,

  output logic           flt_valid,
  input  logic           flt_ready,
  output logic [79:0]    flt_data,

  input  unit_t          unit,
  input  logic           start_input,
  input  logic           start_copy,
  input  logic           copy_outward,
  input  logic           start_above,
  input  logic           above_store,
  input  logic           start_pass,
  input  logic           start_sao,
  input  logic           sao_ctu_end,
  input  logic           sao_picture_end,
  input  logic           sao_picture_first,
  output logic           input_busy,
  output logic           copy_busy,
  output logic           above_busy,
  output logic           pass_busy,
  output logic           sao_busy,
  output logic           ctu_done,
  output logic           picture_done,
  output logic           first_ctu_done,

  input  logic [255:0]   header,
  input  logic [255:0]   previous_header,
  input  logic [96:0]    above_params,
  input  logic [96:0]    above_left_params,

  input  logic           sao_above_ce,
  input  logic           sao_above_we,
  input  logic [5:0]     sao_above_addr,
  input  logic [255:0]   sao_above_wdata,
  output logic [255:0]   sao_above_rdata,

  input  logic [12:0]    pic_width,
  input  logic [12:0]    pic_height,
  input  logic [4:0]     cb_qp_offset,
  input  logic [4:0]     cr_qp_offset,
  input  logic [447:0]   cb_qp_table,
  input  logic [447:0]   cr_qp_table,
  input  logic [1:0]     vb_count_x,
  input  logic [1:0]     vb_count_y,
  input  logic [38:0]    vb_x,
  input  logic [38:0]    vb_y
);

  logic [383:0]  read_data_a;
  logic [383:0]  read_data_b;
  port_t         port_a;
  port_t         port_b;

  // engine requests
  logic          input_write_valid;
  logic          input_write_urgent;
  tile_place_t     input_write_tile;
  logic [383:0]  input_write_data;
  logic          copy_read_valid;
  tile_place_t     copy_read_tile;
  logic          copy_write_valid;
  tile_place_t     copy_write_tile;
  logic [383:0]  copy_write_data;
  logic          above_read_valid;
  tile_place_t     above_read_tile;
  logic          above_write_valid;
  tile_place_t     above_write_tile;
  logic [383:0]  above_write_data;
  port_t         pass_port_a;
  port_t         pass_port_b;
  port_t         sao_port_a;
  port_t         sao_port_b;
  logic          output_walking;
  logic [1:0]    output_plane;
  logic signed [7:0] output_row;

  // row memories
  logic          luma_row_ce;
  logic          luma_row_we;
  logic          chroma_row_ce;
  logic          chroma_row_we;
  logic [7:0]    row_addr;
  logic [1279:0] row_wdata;
  logic [1279:0] luma_row_rdata;
  logic [1279:0] chroma_row_rdata;

  ilf_buf_input staging (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start_input),
    .unit        (unit),
    .busy        (input_busy),
    .output_walking (output_walking),
    .output_plane   (output_plane),
    .output_row     (output_row),
    .write_free_a   (!sao_port_a.ce),
    .write_free_b   (!sao_port_b.ce),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .attr_valid  (attr_valid),
    .attr_ready  (attr_ready),
    .attr_data   (attr_data),
    .write_valid (input_write_valid),
    .write_urgent (input_write_urgent),
    .write_tile   (input_write_tile),
    .write_data  (input_write_data)
  );

  ilf_buf_copy margins (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start_copy),
    .outward     (copy_outward),
    .unit        (unit),
    .busy        (copy_busy),
    .read_valid  (copy_read_valid),
    .read_tile    (copy_read_tile),
    .read_data_a (read_data_a),
    .read_data_b (read_data_b),
    .write_valid (copy_write_valid),
    .write_tile   (copy_write_tile),
    .write_data  (copy_write_data)
  );

  ilf_buf_above rows (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start_above),
    .store        (above_store),
    .unit         (unit),
    .busy         (above_busy),
    .read_valid   (above_read_valid),
    .read_tile     (above_read_tile),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .write_valid  (above_write_valid),
    .write_tile    (above_write_tile),
    .write_data   (above_write_data),
    .luma_ce      (luma_row_ce),
    .luma_we      (luma_row_we),
    .chroma_ce    (chroma_row_ce),
    .chroma_we    (chroma_row_we),
    .row_addr     (row_addr),
    .row_wdata    (row_wdata),
    .luma_rdata   (luma_row_rdata),
    .chroma_rdata (chroma_row_rdata)
  );

  ilf_buf_pass #(
    .LUMA_LINES (LUMA_LINES)
  ) passes (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (start_pass),
    .unit            (unit),
    .busy            (pass_busy),
    .header          (header0_t'(header[127:0])),
    .previous_header (header0_t'(previous_header[127:0])),
    .cb_qp_offset    (cb_qp_offset),
    .cr_qp_offset    (cr_qp_offset),
    .cb_qp_table     (cb_qp_table),
    .cr_qp_table     (cr_qp_table),
    .port_a          (pass_port_a),
    .port_b          (pass_port_b),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b)
  );

  ilf_buf_sao output_stage (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (start_sao),
    .start_unit        (unit),
    .start_ctu_end     (sao_ctu_end),
    .start_picture_end (sao_picture_end),
    .start_picture_first (sao_picture_first),
    .hold              (input_write_urgent),
    .busy              (sao_busy),
    .walking           (output_walking),
    .plane             (output_plane),
    .row               (output_row),
    .ctu_done          (ctu_done),
    .picture_done      (picture_done),
    .first_ctu_done    (first_ctu_done),
    .start_header      (header),
    .start_left_header (previous_header),
    .start_above       (above_params),
    .start_above_left  (above_left_params),
    .pic_width   (pic_width),
    .pic_height  (pic_height),
    .vb_count_x  (vb_count_x),
    .vb_count_y  (vb_count_y),
    .vb_x        (vb_x),
    .vb_y        (vb_y),
    .port_a      (sao_port_a),
    .port_b      (sao_port_b),
    .read_data_a (read_data_a),
    .read_data_b (read_data_b),
    .out_valid   (flt_valid),
    .out_ready   (flt_ready),
    .out_data    (flt_data)
  );

  // Merge the requests; only the input and the output share a cycle, on different groups
  assign port_a = single_access(input_write_valid, 1'b1, input_write_tile, input_write_data, 1'b0)
                | single_access(copy_read_valid, 1'b0, copy_read_tile, '0, 1'b0)
                | single_access(copy_write_valid, 1'b1, copy_write_tile, copy_write_data, 1'b0)
                | single_access(above_read_valid, 1'b0, above_read_tile, '0, 1'b0)
                | single_access(above_write_valid, 1'b1, above_write_tile, above_write_data, 1'b0)
                | pass_port_a
                | sao_port_a;
  assign port_b = single_access(input_write_valid, 1'b1, input_write_tile, input_write_data, 1'b1)
                | single_access(copy_read_valid, 1'b0, copy_read_tile, '0, 1'b1)
                | single_access(copy_write_valid, 1'b1, copy_write_tile, copy_write_data, 1'b1)
                | single_access(above_read_valid, 1'b0, above_read_tile, '0, 1'b1)
                | single_access(above_write_valid, 1'b1, above_write_tile, above_write_data, 1'b1)
                | pass_port_b
                | sao_port_b;

  // Working buffer: group A and group B, a tile word across three macros
  ilf_sram_256x128 work_a_0 (
    .clk   (clk),
    .ce    (port_a.ce),
    .we    (port_a.we),
    .addr  (port_a.addr),
    .wdata (port_a.wdata[127:0]),
    .rdata (read_data_a[127:0])
  );

  ilf_sram_256x128 work_a_1 (
    .clk   (clk),
    .ce    (port_a.ce),
    .we    (port_a.we),
    .addr  (port_a.addr),
    .wdata (port_a.wdata[255:128]),
    .rdata (read_data_a[255:128])
  );

  ilf_sram_256x128 work_a_2 (
    .clk   (clk),
    .ce    (port_a.ce),
    .we    (port_a.we),
    .addr  (port_a.addr),
    .wdata (port_a.wdata[383:256]),
    .rdata (read_data_a[383:256])
  );

  ilf_sram_256x128 work_b_0 (
    .clk   (clk),
    .ce    (port_b.ce),
    .we    (port_b.we),
    .addr  (port_b.addr),
    .wdata (port_b.wdata[127:0]),
    .rdata (read_data_b[127:0])
  );

  ilf_sram_256x128 work_b_1 (
    .clk   (clk),
    .ce    (port_b.ce),
    .we    (port_b.we),
    .addr  (port_b.addr),
    .wdata (port_b.wdata[255:128]),
    .rdata (read_data_b[255:128])
  );

  ilf_sram_256x128 work_b_2 (
    .clk   (clk),
    .ce    (port_b.ce),
    .we    (port_b.we),
    .addr  (port_b.addr),
    .wdata (port_b.wdata[383:256]),
    .rdata (read_data_b[383:256])
  );

  // Row memories of the CTU row above, a word across five macros
  ilf_sram_256x256 luma_above_0 (
    .clk   (clk),
    .ce    (luma_row_ce),
    .we    (luma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[255:0]),
    .rdata (luma_row_rdata[255:0])
  );

  ilf_sram_256x256 luma_above_1 (
    .clk   (clk),
    .ce    (luma_row_ce),
    .we    (luma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[511:256]),
    .rdata (luma_row_rdata[511:256])
  );

  ilf_sram_256x256 luma_above_2 (
    .clk   (clk),
    .ce    (luma_row_ce),
    .we    (luma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[767:512]),
    .rdata (luma_row_rdata[767:512])
  );

  ilf_sram_256x256 luma_above_3 (
    .clk   (clk),
    .ce    (luma_row_ce),
    .we    (luma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[1023:768]),
    .rdata (luma_row_rdata[1023:768])
  );

  ilf_sram_256x256 luma_above_4 (
    .clk   (clk),
    .ce    (luma_row_ce),
    .we    (luma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[1279:1024]),
    .rdata (luma_row_rdata[1279:1024])
  );

  ilf_sram_256x256 chroma_above_0 (
    .clk   (clk),
    .ce    (chroma_row_ce),
    .we    (chroma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[255:0]),
    .rdata (chroma_row_rdata[255:0])
  );

  ilf_sram_256x256 chroma_above_1 (
    .clk   (clk),
    .ce    (chroma_row_ce),
    .we    (chroma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[511:256]),
    .rdata (chroma_row_rdata[511:256])
  );

  ilf_sram_256x256 chroma_above_2 (
    .clk   (clk),
    .ce    (chroma_row_ce),
    .we    (chroma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[767:512]),
    .rdata (chroma_row_rdata[767:512])
  );

  ilf_sram_256x256 chroma_above_3 (
    .clk   (clk),
    .ce    (chroma_row_ce),
    .we    (chroma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[1023:768]),
    .rdata (chroma_row_rdata[1023:768])
  );

  ilf_sram_256x256 chroma_above_4 (
    .clk   (clk),
    .ce    (chroma_row_ce),
    .we    (chroma_row_we),
    .addr  (row_addr),
    .wdata (row_wdata[1279:1024]),
    .rdata (chroma_row_rdata[1279:1024])
  );

  ilf_sram_64x256 sao_above (
    .clk   (clk),
    .ce    (sao_above_ce),
    .we    (sao_above_we),
    .addr  (sao_above_addr),
    .wdata (sao_above_wdata),
    .rdata (sao_above_rdata)
  );

  // At most one engine drives each group's port in a cycle
  logic [4:0] users_a;
  logic [4:0] users_b;

  assign users_a = {single_access(input_write_valid, 1'b1, input_write_tile, '0, 1'b0).ce,
                    single_access(copy_read_valid, 1'b0, copy_read_tile, '0, 1'b0).ce
                    | single_access(copy_write_valid, 1'b1, copy_write_tile, '0, 1'b0).ce,
                    single_access(above_read_valid, 1'b0, above_read_tile, '0, 1'b0).ce
                    | single_access(above_write_valid, 1'b1, above_write_tile, '0, 1'b0).ce,
                    pass_port_a.ce,
                    sao_port_a.ce};
  assign users_b = {single_access(input_write_valid, 1'b1, input_write_tile, '0, 1'b1).ce,
                    single_access(copy_read_valid, 1'b0, copy_read_tile, '0, 1'b1).ce
                    | single_access(copy_write_valid, 1'b1, copy_write_tile, '0, 1'b1).ce,
                    single_access(above_read_valid, 1'b0, above_read_tile, '0, 1'b1).ce
                    | single_access(above_write_valid, 1'b1, above_write_tile, '0, 1'b1).ce,
                    pass_port_b.ce,
                    sao_port_b.ce};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(users_a))
        else $error("engines meet on working-buffer port A: %b", users_a);
      assert ($onehot0(users_b))
        else $error("engines meet on working-buffer port B: %b", users_b);
      assert (!(copy_read_valid && copy_write_valid && copy_read_tile.group == copy_write_tile.group))
        else $error("margin move reads and writes one group in a cycle");
    end
  end

endmodule
