// Keelson-ILF deblocking and SAO pipeline
module keelson_ilf #(
  parameter int LUMA_LINES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [79:0]  rec_data,

  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic [127:0] cdat_data,

  output logic         flt_valid,
  input  logic         flt_ready,
  output logic [79:0]  flt_data,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Stop at elaboration on a luma line count that the CTU buffer cannot use
  if (LUMA_LINES != 8) begin : g_luma_lines
    $fatal(1, "keelson_ilf: LUMA_LINES must be 8, not %0d", LUMA_LINES);
  end

  logic         rst;
  logic         preset;

  // registers
  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [31:0]  rsp_rdata;
  logic         rsp_err;
  logic         irq_level;
  logic         enable;
  logic [12:0]  pic_width;
  logic [12:0]  pic_height;
  logic [4:0]   cb_qp_offset;
  logic [4:0]   cr_qp_offset;
  logic [447:0] cb_qp_table;
  logic [447:0] cr_qp_table;
  logic [1:0]   vb_count_x;
  logic [1:0]   vb_count_y;
  logic [38:0]  vb_x;
  logic [38:0]  vb_y;

  // status
  logic         busy;
  logic         picture_start;
  logic         first_ctu_done;
  logic         picture_done;
  logic         ctu_done;
  logic         header_mismatch;

  // streams inside the core
  logic         rec_open;
  logic         cdat_open;
  logic         core_rec_ready;
  logic         core_cdat_ready;
  logic         core_flt_valid;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic         attr_valid;
  logic         attr_ready;
  logic [63:0]  attr_data;

  // scheduler to buffer
  logic         start_input;
  ilf_buf_pkg::unit_t input_unit;
  logic         input_busy;
  logic         start_pass;
  ilf_buf_pkg::unit_t pass_unit;
  ilf_pkg::header0_t pass_header;
  ilf_pkg::header0_t pass_left_header;
  logic         pass_busy;
  logic         pack_busy;
  logic         start_sao;
  ilf_buf_pkg::unit_t sao_unit;
  logic [255:0] sao_header;
  logic [255:0] sao_left_header;
  logic [96:0]  sao_above_params;
  logic [96:0]  sao_above_left_params;
  logic         sao_busy;
  logic         sao_above_ce;
  logic         sao_above_we;
  logic [5:0]   sao_above_addr;
  logic [255:0] sao_above_wdata;
  logic [255:0] sao_above_rdata;

  // Synchronize the resets
  ilf_reset_sync core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (rst)
  );

  ilf_reset_sync apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset_out  (preset)
  );

  ilf_apb_bridge bridge (
    .pclk           (pclk),
    .preset         (preset),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_req_valid (req_valid),
    .core_req_write (req_write),
    .core_req_addr  (req_addr),
    .core_req_wdata (req_wdata),
    .core_rsp_rdata (rsp_rdata),
    .core_rsp_err   (rsp_err),
    .core_irq       (irq_level)
  );

  ilf_registers registers (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err),
    .enable          (enable),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .cb_qp_offset    (cb_qp_offset),
    .cr_qp_offset    (cr_qp_offset),
    .cb_qp_table     (cb_qp_table),
    .cr_qp_table     (cr_qp_table),
    .vb_count_x      (vb_count_x),
    .vb_count_y      (vb_count_y),
    .vb_x            (vb_x),
    .vb_y            (vb_y),
    .busy            (busy),
    .picture_start   (first_ctu_done),
    .picture_done    (picture_done),
    .ctu_done        (ctu_done),
    .header_mismatch (header_mismatch),
    .irq_level       (irq_level)
  );

  // Accept no beat while disabled or in reset
  assign rec_open = enable & ~rst;
  assign cdat_open = enable & ~rst;
  assign rec_ready = core_rec_ready & rec_open;
  assign cdat_ready = core_cdat_ready & cdat_open;
  assign flt_valid = core_flt_valid & ~rst;

  ilf_boundary_strength boundary_strength (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cdat_valid      (cdat_valid & cdat_open),
    .cdat_ready      (core_cdat_ready),
    .cdat_data       (cdat_data),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .cb_qp_offset    (cb_qp_offset),
    .cr_qp_offset    (cr_qp_offset),
    .cb_qp_table     (cb_qp_table),
    .cr_qp_table     (cr_qp_table),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .attr_valid      (attr_valid),
    .attr_ready      (attr_ready),
    .attr_data       (attr_data),
    .picture_start   (picture_start),
    .header_mismatch (header_mismatch)
  );

  ilf_edge_scheduler scheduler (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .pic_width             (pic_width),
    .pic_height            (pic_height),
    .hdr_valid             (hdr_valid),
    .hdr_ready             (hdr_ready),
    .hdr_data              (hdr_data),
    .start_input           (start_input),
    .input_unit            (input_unit),
    .input_busy            (input_busy),
    .start_pass            (start_pass),
    .pass_unit             (pass_unit),
    .pass_header           (pass_header),
    .pass_left_header      (pass_left_header),
    .pass_busy             (pass_busy),
    .pack_busy             (pack_busy),
    .start_sao             (start_sao),
    .sao_unit              (sao_unit),
    .sao_header            (sao_header),
    .sao_left_header       (sao_left_header),
    .sao_above_params      (sao_above_params),
    .sao_above_left_params (sao_above_left_params),
    .sao_busy              (sao_busy),
    .sao_above_ce          (sao_above_ce),
    .sao_above_we          (sao_above_we),
    .sao_above_addr        (sao_above_addr),
    .sao_above_wdata       (sao_above_wdata),
    .sao_above_rdata       (sao_above_rdata),
    .picture_start         (picture_start),
    .picture_done          (picture_done),
    .busy                  (busy)
  );

  ilf_ctu_buffer #(
    .LUMA_LINES (LUMA_LINES)
  ) buffer (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .rec_valid             (rec_valid & rec_open),
    .rec_ready             (core_rec_ready),
    .rec_data              (rec_data),
    .attr_valid            (attr_valid),
    .attr_ready            (attr_ready),
    .attr_data             (attr_data),
    .flt_valid             (core_flt_valid),
    .flt_ready             (flt_ready),
    .flt_data              (flt_data),
    .start_input           (start_input),
    .input_unit            (input_unit),
    .input_busy            (input_busy),
    .start_pass            (start_pass),
    .pass_unit             (pass_unit),
    .pass_header           (pass_header),
    .pass_left_header      (pass_left_header),
    .pass_busy             (pass_busy),
    .pack_busy             (pack_busy),
    .start_sao             (start_sao),
    .sao_unit              (sao_unit),
    .sao_header            (sao_header),
    .sao_left_header       (sao_left_header),
    .sao_above_params      (sao_above_params),
    .sao_above_left_params (sao_above_left_params),
    .sao_busy              (sao_busy),
    .ctu_done              (ctu_done),
    .picture_done          (picture_done),
    .first_ctu_done        (first_ctu_done),
    .sao_above_ce          (sao_above_ce),
    .sao_above_we          (sao_above_we),
    .sao_above_addr        (sao_above_addr),
    .sao_above_wdata       (sao_above_wdata),
    .sao_above_rdata       (sao_above_rdata),
    .pic_width             (pic_width),
    .pic_height            (pic_height),
    .vb_count_x            (vb_count_x),
    .vb_count_y            (vb_count_y),
    .vb_x                  (vb_x),
    .vb_y                  (vb_y)
  );

  // Scan chains are joined during layout
  assign scan_out = 16'd0;

endmodule
