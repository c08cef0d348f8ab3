// Configuration and status registers
module ilf_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  output logic         enable,
  output logic [12:0]  pic_width,
  output logic [12:0]  pic_height,
  output logic [4:0]   cb_qp_offset,
  output logic [4:0]   cr_qp_offset,
  output logic [447:0] cb_qp_table,
  output logic [447:0] cr_qp_table,
  output logic [1:0]   vb_count_x,
  output logic [1:0]   vb_count_y,
  output logic [38:0]  vb_x,
  output logic [38:0]  vb_y,

  input  logic         busy,
  input  logic         picture_start,
  input  logic         picture_done,
  input  logic         ctu_done,
  input  logic         header_mismatch,
  output logic         irq_level
);

  localparam logic [31:0] IDENTIFIER = 32'h494C4601;

  // word indices of the control block
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h3;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h4;
  localparam logic [3:0] REG_PIC_SIZE = 4'h5;
  localparam logic [3:0] REG_CHROMA_QP_OFFSET = 4'h6;
  localparam logic [3:0] REG_VB_COUNT = 4'h7;
  localparam logic [3:0] REG_VB_X0 = 4'h8;
  localparam logic [3:0] REG_VB_X1 = 4'h9;
  localparam logic [3:0] REG_VB_X2 = 4'hA;
  localparam logic [3:0] REG_VB_Y0 = 4'hB;
  localparam logic [3:0] REG_VB_Y1 = 4'hC;
  localparam logic [3:0] REG_VB_Y2 = 4'hD;
  localparam logic [3:0] REG_CTU_COUNT = 4'hE;
  localparam logic [3:0] REG_PICTURE_COUNT = 4'hF;

  // word blocks of the map
  localparam logic [5:0] BLOCK_CONTROL = 6'h00;
  localparam logic [5:0] BLOCK_CB_TABLE = 6'h04;
  localparam logic [5:0] BLOCK_CR_TABLE = 6'h05;

  logic [5:0]  block;
  logic [3:0]  word;
  logic        in_control;
  logic        in_cb_table;
  logic        in_cr_table;
  logic        read_only;
  logic        locked;
  logic        refused;
  logic        write;
  logic [15:0] control_write;
  logic [15:0] cb_table_write;
  logic [15:0] cr_table_write;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [10:0] ctu_count;
  logic [31:0] picture_count;

  logic        pic_size_clk;
  logic        chroma_qp_offset_clk;
  logic        vb_count_clk;
  logic [2:0]  vb_x_clk;
  logic [2:0]  vb_y_clk;
  logic        ctu_count_clk;
  logic        picture_count_clk;
  logic [15:0] cb_table_clk;
  logic [15:0] cr_table_clk;

  logic [31:0] control_rdata;
  logic [31:0] cb_table_rdata;
  logic [31:0] cr_table_rdata;
  logic [27:0] table_wdata;

  // Decode the address
  assign block = req_addr[11:6];
  assign word = req_addr[5:2];
  assign in_control = block == BLOCK_CONTROL;
  assign in_cb_table = block == BLOCK_CB_TABLE;
  assign in_cr_table = block == BLOCK_CR_TABLE;

  // Refuse unmapped offsets, read-only registers and locked writes
  assign read_only = word == REG_ID
                   || word == REG_STATUS
                   || word == REG_CTU_COUNT
                   || word == REG_PICTURE_COUNT;
  assign locked = busy & (in_cb_table | in_cr_table | (in_control & word >= REG_PIC_SIZE & word <= REG_VB_Y2));
  assign refused = ~(in_control | in_cb_table | in_cr_table)
                 | (req_write & in_control & read_only)
                 | (req_write & locked);
  assign rsp_err = refused;

  // Select the written word
  assign write = req_valid & req_write & ~refused;

  always_comb begin
    control_write = '0;
    cb_table_write = '0;
    cr_table_write = '0;
    control_write[word] = write & in_control;
    cb_table_write[word] = write & in_cb_table;
    cr_table_write[word] = write & in_cr_table;
  end

  // Control and interrupt enable
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (control_write[REG_CONTROL]) begin
      enable <= req_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 2'b00;
    end else if (control_write[REG_IRQ_ENABLE]) begin
      irq_enable <= req_wdata[1:0];
    end
  end

  // Set interrupt events, clear written ones; an event wins
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 2'b00;
    end else begin
      irq_status[0] <= picture_done | (irq_status[0] & ~(control_write[REG_IRQ_STATUS] & req_wdata[0]));
      irq_status[1] <= header_mismatch | (irq_status[1] & ~(control_write[REG_IRQ_STATUS] & req_wdata[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Picture size
  ilf_clock_gate u_gate_pic_size (
    .clk         (clk),
    .enable      (control_write[REG_PIC_SIZE]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pic_size_clk)
  );

  always_ff @(posedge pic_size_clk) begin
    if (rst) begin
      pic_width <= 13'd64;
      pic_height <= 13'd64;
    end else begin
      pic_width <= req_wdata[12:0];
      pic_height <= req_wdata[28:16];
    end
  end

  // Chroma QP offsets
  ilf_clock_gate u_gate_chroma_qp_offset (
    .clk         (clk),
    .enable      (control_write[REG_CHROMA_QP_OFFSET]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (chroma_qp_offset_clk)
  );

  always_ff @(posedge chroma_qp_offset_clk) begin
    if (rst) begin
      cb_qp_offset <= 5'd0;
      cr_qp_offset <= 5'd0;
    end else begin
      cb_qp_offset <= req_wdata[4:0];
      cr_qp_offset <= req_wdata[12:8];
    end
  end

  // Virtual boundaries
  ilf_clock_gate u_gate_vb_count (
    .clk         (clk),
    .enable      (control_write[REG_VB_COUNT]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (vb_count_clk)
  );

  always_ff @(posedge vb_count_clk) begin
    if (rst) begin
      vb_count_x <= 2'd0;
      vb_count_y <= 2'd0;
    end else begin
      vb_count_x <= req_wdata[1:0];
      vb_count_y <= req_wdata[5:4];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_vb
    logic [12:0] x;
    logic [12:0] y;

    ilf_clock_gate u_gate_vb_x (
      .clk         (clk),
      .enable      (control_write[REG_VB_X0 + i]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (vb_x_clk[i])
    );

    always_ff @(posedge vb_x_clk[i]) begin
      if (rst) begin
        x <= 13'd0;
      end else begin
        x <= req_wdata[12:0];
      end
    end

    ilf_clock_gate u_gate_vb_y (
      .clk         (clk),
      .enable      (control_write[REG_VB_Y0 + i]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (vb_y_clk[i])
    );

    always_ff @(posedge vb_y_clk[i]) begin
      if (rst) begin
        y <= 13'd0;
      end else begin
        y <= req_wdata[12:0];
      end
    end

    assign vb_x[13*i +: 13] = x;
    assign vb_y[13*i +: 13] = y;
  end

  // Chroma QP tables, reset to identity
  assign table_wdata = {req_wdata[30:24], req_wdata[22:16], req_wdata[14:8], req_wdata[6:0]};

  for (genvar w = 0; w < 16; w++) begin : g_table
    localparam logic [27:0] IDENTITY = {7'(4*w+3), 7'(4*w+2), 7'(4*w+1), 7'(4*w)};

    logic [27:0] cb_word;
    logic [27:0] cr_word;

    ilf_clock_gate u_gate_cb (
      .clk         (clk),
      .enable      (cb_table_write[w]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (cb_table_clk[w])
    );

    always_ff @(posedge cb_table_clk[w]) begin
      if (rst) begin
        cb_word <= IDENTITY;
      end else begin
        cb_word <= table_wdata;
      end
    end

    ilf_clock_gate u_gate_cr (
      .clk         (clk),
      .enable      (cr_table_write[w]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (cr_table_clk[w])
    );

    always_ff @(posedge cr_table_clk[w]) begin
      if (rst) begin
        cr_word <= IDENTITY;
      end else begin
        cr_word <= table_wdata;
      end
    end

    assign cb_qp_table[28*w +: 28] = cb_word;
    assign cr_qp_table[28*w +: 28] = cr_word;
  end

  // Count CTUs of the current picture
  ilf_clock_gate u_gate_ctu_count (
    .clk         (clk),
    .enable      (picture_start | ctu_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (ctu_count_clk)
  );

  always_ff @(posedge ctu_count_clk) begin
    if (rst) begin
      ctu_count <= '0;
    end else if (picture_start) begin
      ctu_count <= {10'd0, ctu_done};
    end else begin
      ctu_count <= ctu_count + 11'd1;
    end
  end

  // Count completed pictures
  ilf_clock_gate u_gate_picture_count (
    .clk         (clk),
    .enable      (picture_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (picture_count_clk)
  );

  always_ff @(posedge picture_count_clk) begin
    if (rst) begin
      picture_count <= '0;
    end else begin
      picture_count <= picture_count + 32'd1;
    end
  end

  // Read back
  always_comb begin
    control_rdata = '0;
    case (word)
      REG_ID: control_rdata = IDENTIFIER;
      REG_CONTROL: control_rdata[0] = enable;
      REG_STATUS: control_rdata[0] = busy;
      REG_IRQ_STATUS: control_rdata[1:0] = irq_status;
      REG_IRQ_ENABLE: control_rdata[1:0] = irq_enable;
      REG_PIC_SIZE: control_rdata = {3'd0, pic_height, 3'd0, pic_width};
      REG_CHROMA_QP_OFFSET: control_rdata = {19'd0, cr_qp_offset, 3'd0, cb_qp_offset};
      REG_VB_COUNT: control_rdata = {26'd0, vb_count_y, 2'd0, vb_count_x};
      REG_VB_X0: control_rdata[12:0] = vb_x[12:0];
      REG_VB_X1: control_rdata[12:0] = vb_x[25:13];
      REG_VB_X2: control_rdata[12:0] = vb_x[38:26];
      REG_VB_Y0: control_rdata[12:0] = vb_y[12:0];
      REG_VB_Y1: control_rdata[12:0] = vb_y[25:13];
      REG_VB_Y2: control_rdata[12:0] = vb_y[38:26];
      REG_CTU_COUNT: control_rdata[10:0] = ctu_count;
      REG_PICTURE_COUNT: control_rdata = picture_count;
      default: control_rdata = '0;
    endcase
  end

  always_comb begin
    cb_table_rdata = '0;
    cr_table_rdata = '0;
    for (int e = 0; e < 4; e++) begin
      cb_table_rdata[8*e +: 7] = cb_qp_table[7*(4*word+e) +: 7];
      cr_table_rdata[8*e +: 7] = cr_qp_table[7*(4*word+e) +: 7];
    end
  end

  assign rsp_rdata = in_control ? control_rdata
                   : in_cb_table ? cb_table_rdata
                   : in_cr_table ? cr_table_rdata
                   : 32'd0;

endmodule
