// CTU buffer: working buffer, above-row sets and their engines
module ilf_ctu_buffer
  import ilf_pkg::*;
  import ilf_buf_pkg::*;
#(
  parameter int LUMA_LINES = 8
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

  input  logic           start_input,
  input  unit_t          input_unit,
  output logic           input_busy,

  input  logic           start_pass,
  input  unit_t          pass_unit,
  input  header0_t       pass_header,
  input  header0_t       pass_left_header,
  output logic           pass_busy,
  output logic           pack_busy,

  input  logic           start_sao,
  input  unit_t          sao_unit,
  input  logic [255:0]   sao_header,
  input  logic [255:0]   sao_left_header,
  input  logic [96:0]    sao_above_params,
  input  logic [96:0]    sao_above_left_params,
  output logic           sao_busy,

  output logic           ctu_done,
  output logic           picture_done,
  output logic           first_ctu_done,

  input  logic           sao_above_ce,
  input  logic           sao_above_we,
  input  logic [5:0]     sao_above_addr,
  input  logic [255:0]   sao_above_wdata,
  output logic [255:0]   sao_above_rdata,

  input  logic [12:0]    pic_width,
  input  logic [12:0]    pic_height,
  input  logic [1:0]     vb_count_x,
  input  logic [1:0]     vb_count_y,
  input  logic [38:0]    vb_x,
  input  logic [38:0]    vb_y
);

  // working buffer
  port_t         port_a;
  port_t         port_b;
  logic [383:0]  read_data_a;
  logic [383:0]  read_data_b;
  port_t         pass_port_a;
  port_t         pass_port_b;
  logic [3:0]    pass_next;

  // input requests
  logic          input_write_valid;
  logic          input_write_group;
  logic [7:0]    input_write_addr;
  logic [383:0]  input_write_data;
  logic          input_grant;
  logic          input_urgent;
  logic          input_waiting;

  // output stage requests and release
  logic          sao_read_valid;
  logic [1:0]    sao_read_mem;
  logic [7:0]    sao_read_addr;
  logic          sao_grant;
  logic          above_grant;
  logic          release_active;
  logic          release_ws;
  logic [1:0]    release_plane;
  logic [4:0]    release_rows;
  logic          output_starving;
  logic [1:0]    above_read;

  // passes beside the output stage of the unit above
  logic          passes_start;
  logic          passes_busy;
  logic          start_held;
  logic          rows_writer;
  logic          above_in_output;
  logic [1:0]    rows_read;
  logic          rows_hold;
  logic          packing_busy;
  logic          rows_busy;

  // packing stage requests
  logic          pack_write_valid;
  logic          pack_write_group;
  logic [7:0]    pack_write_addr;
  logic [383:0]  pack_write_data;
  logic          pack_grant;
  logic          slot_valid;
  logic [1:0]    slot_index;
  logic [4:0]    slot_position;
  logic [319:0]  slot_data;
  logic          slot_ready;

  // pass write-back and above-row requests
  logic          wb_valid;
  unit_t         wb_unit;
  cell_tag_t     wb_tag;
  logic [639:0]  wb_samples;
  logic [319:0]  wb_extra;
  logic [127:0]  wb_attrs;
  logic [1:0]    row_read_valid;
  logic [15:0]   row_read_addr;
  logic [1:0]    row_read_entry;
  logic          row_write_valid;
  logic          row_write_set;
  logic [7:0]    row_write_addr;
  logic          row_write_entry;
  logic [1279:0] row_write_data;
  logic [127:0]  row_write_mask;

  // above-row sets
  row_port_t     luma_port;
  row_port_t     chroma_port;
  logic [1279:0] luma_rdata;
  logic [1279:0] chroma_rdata;

  // grants of the shared requesters on each group
  logic          free_a;
  logic          free_b;
  logic          urgent_a;
  logic          urgent_b;
  logic          output_a;
  logic          output_b;
  logic          input_a;
  logic          input_b;
  logic          pack_a;
  logic          pack_b;

  ilf_buf_input staging (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start_input),
    .unit           (input_unit),
    .busy           (input_busy),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .attr_valid     (attr_valid),
    .attr_ready     (attr_ready),
    .attr_data      (attr_data),
    .release_active (release_active),
    .release_ws     (release_ws),
    .release_plane  (release_plane),
    .release_rows   (release_rows),
    .write_valid    (input_write_valid),
    .write_group    (input_write_group),
    .write_addr     (input_write_addr),
    .write_data     (input_write_data),
    .write_grant    (input_grant),
    .input_urgent   (input_urgent),
    .input_waiting  (input_waiting)
  );

  ilf_buf_pass #(
    .LUMA_LINES (LUMA_LINES)
  ) passes (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (passes_start),
    .unit             (pass_unit),
    .pass_header      (pass_header),
    .pass_left_header (pass_left_header),
    .busy             (passes_busy),
    .input_waiting    (input_waiting),
    .output_starving  (output_starving),
    .pass_next        (pass_next),
    .port_a           (pass_port_a),
    .port_b           (pass_port_b),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .row_read_valid   (row_read_valid),
    .row_read_addr    (row_read_addr),
    .row_read_entry   (row_read_entry),
    .row_write_valid  (row_write_valid),
    .row_write_set    (row_write_set),
    .row_write_addr   (row_write_addr),
    .row_write_entry  (row_write_entry),
    .row_write_data   (row_write_data),
    .row_write_mask   (row_write_mask),
    .la_read_data     (luma_rdata),
    .ca_read_data     (chroma_rdata),
    .wb_valid         (wb_valid),
    .wb_unit          (wb_unit),
    .wb_tag           (wb_tag),
    .wb_samples       (wb_samples),
    .wb_extra         (wb_extra),
    .wb_attrs         (wb_attrs)
  );

  ilf_buf_pack packing (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid),
    .wb_unit       (wb_unit),
    .wb_tag        (wb_tag),
    .wb_samples    (wb_samples),
    .wb_extra      (wb_extra),
    .wb_attrs      (wb_attrs),
    .write_valid   (pack_write_valid),
    .write_group   (pack_write_group),
    .write_addr    (pack_write_addr),
    .write_data    (pack_write_data),
    .write_grant   (pack_grant),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_position (slot_position),
    .slot_data     (slot_data),
    .slot_ready    (slot_ready),
    .pack_busy     (packing_busy)
  );

  ilf_buf_above rows (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .row_read_valid  (row_read_valid),
    .row_read_addr   (row_read_addr),
    .row_read_entry  (row_read_entry),
    .row_write_valid (row_write_valid),
    .row_write_set   (row_write_set),
    .row_write_addr  (row_write_addr),
    .row_write_entry (row_write_entry),
    .row_write_data  (row_write_data),
    .row_write_mask  (row_write_mask),
    .pass_next       (pass_next),
    .rows_hold       (rows_hold),
    .sao_read_valid  (sao_read_valid & sao_read_mem[1]),
    .sao_read_set    (sao_read_mem[0]),
    .sao_read_addr   (sao_read_addr),
    .sao_read_grant  (above_grant),
    .wb_valid        (wb_valid),
    .wb_unit         (wb_unit),
    .wb_tag          (wb_tag),
    .wb_samples      (wb_samples),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_position   (slot_position),
    .slot_data       (slot_data),
    .slot_ready      (slot_ready),
    .busy            (rows_busy),
    .luma_port       (luma_port),
    .chroma_port     (chroma_port),
    .luma_rdata      (luma_rdata),
    .chroma_rdata    (chroma_rdata)
  );

  ilf_buf_sao output_stage (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .start                 (start_sao),
    .start_unit            (sao_unit),
    .sao_header            (sao_header),
    .sao_left_header       (sao_left_header),
    .sao_above_params      (sao_above_params),
    .sao_above_left_params (sao_above_left_params),
    .busy                  (sao_busy),
    .pic_width             (pic_width),
    .pic_height            (pic_height),
    .vb_count_x            (vb_count_x),
    .vb_count_y            (vb_count_y),
    .vb_x                  (vb_x),
    .vb_y                  (vb_y),
    .read_valid            (sao_read_valid),
    .read_mem              (sao_read_mem),
    .read_addr             (sao_read_addr),
    .read_grant            (sao_grant),
    .read_data_a           (read_data_a),
    .read_data_b           (read_data_b),
    .read_data_la          (luma_rdata),
    .read_data_ca          (chroma_rdata),
    .release_active        (release_active),
    .release_ws            (release_ws),
    .release_plane         (release_plane),
    .release_rows          (release_rows),
    .output_starving       (output_starving),
    .above_read            (above_read),
    .flt_valid             (flt_valid),
    .flt_ready             (flt_ready),
    .flt_data              (flt_data),
    .ctu_done              (ctu_done),
    .picture_done          (picture_done),
    .first_ctu_done        (first_ctu_done)
  );

  // Find a bottom unit of a CTU one unit wide below the first CTU row. It rewrites the words of the rows
  // above that the output stage of the unit above it reads beside its passes.
  assign rows_writer = pass_unit.ctu_below & !pass_unit.ux & !pass_unit.right & (pass_unit.ctu_y != 6'd0);
  assign above_in_output = !start_sao & !sao_unit.uy & (sao_unit.ctu_x == pass_unit.ctu_x)
                         & (sao_unit.ctu_y == pass_unit.ctu_y);

  // Hold its passes until that output stage has read the luma rows, and its chroma words until the
  // chroma rows are read. The flags are registered, so a held start waits at least one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_held <= 1'b0;
      rows_read <= 2'b00;
    end else begin
      start_held <= (start_pass & rows_writer) | (start_held & !rows_read[0]);
      rows_read <= {2{above_in_output}} & above_read;
    end
  end

  assign passes_start = (start_pass & !rows_writer) | (start_held & rows_read[0]);
  assign rows_hold = rows_writer & !rows_read[1];

  // Report the passes busy while held, and the packed words and the rows below until written
  assign pass_busy = passes_busy | start_held;
  assign pack_busy = packing_busy | rows_busy;

  // Grant each group to the pass, the packing stage, the urgent input, the output stage and the input
  assign free_a = !pass_port_a.ce;
  assign free_b = !pass_port_b.ce;
  assign pack_a = free_a & pack_write_valid & !pack_write_group;
  assign pack_b = free_b & pack_write_valid & pack_write_group;
  assign urgent_a = free_a & !pack_a & input_write_valid & input_urgent & !input_write_group;
  assign urgent_b = free_b & !pack_b & input_write_valid & input_urgent & input_write_group;
  assign output_a = free_a & !pack_a & !urgent_a & sao_read_valid & (sao_read_mem == 2'(MEM_A));
  assign output_b = free_b & !pack_b & !urgent_b & sao_read_valid & (sao_read_mem == 2'(MEM_B));
  assign input_a = free_a & !pack_a & !output_a & input_write_valid & !input_write_group;
  assign input_b = free_b & !pack_b & !output_b & input_write_valid & input_write_group;

  assign input_grant = input_a | input_b;
  assign pack_grant = pack_a | pack_b;
  assign sao_grant = sao_read_mem[1] ? above_grant : (output_a | output_b);

  // Merge the granted requests on each group's port; the pass's own fields pass through when it
  // holds the group, and the others' data needs no select of its own since the output stage only reads
  assign port_a.ce = pass_port_a.ce | input_a | output_a | pack_a;
  assign port_a.we = free_a ? (input_a | pack_a) : pass_port_a.we;
  assign port_a.addr = !free_a ? pass_port_a.addr : (output_a ? sao_read_addr : (input_a ? input_write_addr : pack_write_addr));
  assign port_a.wdata = !free_a ? pass_port_a.wdata : (input_a ? input_write_data : pack_write_data);
  assign port_b.ce = pass_port_b.ce | input_b | output_b | pack_b;
  assign port_b.we = free_b ? (input_b | pack_b) : pass_port_b.we;
  assign port_b.addr = !free_b ? pass_port_b.addr : (output_b ? sao_read_addr : (input_b ? input_write_addr : pack_write_addr));
  assign port_b.wdata = !free_b ? pass_port_b.wdata : (input_b ? input_write_data : pack_write_data);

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

  // Above-row sets, a word across five macros
  ilf_sram_256x256 luma_above_0 (
    .clk   (clk),
    .ce    (luma_port.ce),
    .we    (luma_port.we),
    .addr  (luma_port.addr),
    .wdata (luma_port.wdata[255:0]),
    .rdata (luma_rdata[255:0])
  );

  ilf_sram_256x256 luma_above_1 (
    .clk   (clk),
    .ce    (luma_port.ce),
    .we    (luma_port.we),
    .addr  (luma_port.addr),
    .wdata (luma_port.wdata[511:256]),
    .rdata (luma_rdata[511:256])
  );

  ilf_sram_256x256 luma_above_2 (
    .clk   (clk),
    .ce    (luma_port.ce),
    .we    (luma_port.we),
    .addr  (luma_port.addr),
    .wdata (luma_port.wdata[767:512]),
    .rdata (luma_rdata[767:512])
  );

  ilf_sram_256x256 luma_above_3 (
    .clk   (clk),
    .ce    (luma_port.ce),
    .we    (luma_port.we),
    .addr  (luma_port.addr),
    .wdata (luma_port.wdata[1023:768]),
    .rdata (luma_rdata[1023:768])
  );

  ilf_sram_256x256 luma_above_4 (
    .clk   (clk),
    .ce    (luma_port.ce),
    .we    (luma_port.we),
    .addr  (luma_port.addr),
    .wdata (luma_port.wdata[1279:1024]),
    .rdata (luma_rdata[1279:1024])
  );

  ilf_sram_256x256 chroma_above_0 (
    .clk   (clk),
    .ce    (chroma_port.ce),
    .we    (chroma_port.we),
    .addr  (chroma_port.addr),
    .wdata (chroma_port.wdata[255:0]),
    .rdata (chroma_rdata[255:0])
  );

  ilf_sram_256x256 chroma_above_1 (
    .clk   (clk),
    .ce    (chroma_port.ce),
    .we    (chroma_port.we),
    .addr  (chroma_port.addr),
    .wdata (chroma_port.wdata[511:256]),
    .rdata (chroma_rdata[511:256])
  );

  ilf_sram_256x256 chroma_above_2 (
    .clk   (clk),
    .ce    (chroma_port.ce),
    .we    (chroma_port.we),
    .addr  (chroma_port.addr),
    .wdata (chroma_port.wdata[767:512]),
    .rdata (chroma_rdata[767:512])
  );

  ilf_sram_256x256 chroma_above_3 (
    .clk   (clk),
    .ce    (chroma_port.ce),
    .we    (chroma_port.we),
    .addr  (chroma_port.addr),
    .wdata (chroma_port.wdata[1023:768]),
    .rdata (chroma_rdata[1023:768])
  );

  ilf_sram_256x256 chroma_above_4 (
    .clk   (clk),
    .ce    (chroma_port.ce),
    .we    (chroma_port.we),
    .addr  (chroma_port.addr),
    .wdata (chroma_port.wdata[1279:1024]),
    .rdata (chroma_rdata[1279:1024])
  );

  ilf_sram_64x256 sao_above (
    .clk   (clk),
    .ce    (sao_above_ce),
    .we    (sao_above_we),
    .addr  (sao_above_addr),
    .wdata (sao_above_wdata),
    .rdata (sao_above_rdata)
  );

  // At most one engine drives each port in a cycle
  logic [3:0] users_a;
  logic [3:0] users_b;
  logic [1:0] users_luma;
  logic [1:0] users_chroma;

  assign users_a = {pass_port_a.ce, input_a, output_a, pack_a};
  assign users_b = {pass_port_b.ce, input_b, output_b, pack_b};
  assign users_luma = {row_read_valid[0] | (row_write_valid & !row_write_set),
                       above_grant & !sao_read_mem[0]};
  assign users_chroma = {row_read_valid[1] | (row_write_valid & row_write_set),
                         above_grant & sao_read_mem[0]};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((users_a & (users_a - 1'b1)) == '0)
        else $error("engines meet on working-buffer group A: pass, input, output, packing %b", users_a);
      assert ((users_b & (users_b - 1'b1)) == '0)
        else $error("engines meet on working-buffer group B: pass, input, output, packing %b", users_b);
      assert ((users_luma & (users_luma - 1'b1)) == '0)
        else $error("pass and output stage meet on luma_above");
      assert ((users_chroma & (users_chroma - 1'b1)) == '0)
        else $error("pass and output stage meet on chroma_above");
    end
  end

endmodule
