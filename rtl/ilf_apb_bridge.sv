// APB slave and crossing into the core clock
module ilf_apb_bridge (
  input  logic        pclk,
  input  logic        preset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [11:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic [31:0] core_rsp_rdata,
  input  logic        core_rsp_err,
  input  logic        core_irq
);

  // APB side
  logic        req;
  logic        ack_sync;
  logic        capture;
  logic        complete;
  logic        hold_clk;
  logic        read_clk;
  logic [9:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        irq_sync;

  // Core side
  logic        req_sync;
  logic        ack;
  logic        stale;
  logic        perform;
  logic        response_clk;
  logic [31:0] response_rdata;
  logic        response_err;

  // Receive the acknowledge and the interrupt
  ilf_sync #(.WIDTH(2)) u_sync_pclk (
    .clk (pclk),
    .d   ({ack, core_irq}),
    .q   ({ack_sync, irq_sync})
  );

  // Start an access once the previous handshake has closed
  assign capture = psel & ~preset & ~req & ~ack_sync & ~pready;
  assign complete = psel & penable & req & ack_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      req <= 1'b0;
    end else if (capture) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
    end
  end

  // Hold the request for the core
  // The gate ignores the APB reset: the core may still be reading these
  // registers when the APB side enters reset, so they must not move then.
  ilf_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (capture),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= paddr[11:2];
    hold_write <= pwrite;
    hold_wdata <= pwdata;
  end

  // Return the response
  always_ff @(posedge pclk) begin
    if (preset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= complete;
      pslverr <= complete & response_err;
    end
  end

  ilf_clock_gate u_gate_read (
    .clk         (pclk),
    .enable      (complete),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    prdata <= response_rdata;
  end

  assign irq = irq_sync & ~preset;

  // Receive the request
  ilf_sync u_sync_clk (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Answer each request once
  assign perform = req_sync & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // Refuse a request that was already raised during a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
    end else if (!req_sync) begin
      stale <= 1'b0;
    end
  end

  assign core_req_valid = perform & ~stale;
  assign core_req_write = hold_write;
  assign core_req_addr = {hold_addr, 2'b00};
  assign core_req_wdata = hold_wdata;

  // Capture the response
  // A core reset sets the response to an error, and a request refused after
  // the reset leaves it so.
  ilf_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (core_req_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_rdata <= 32'd0;
      response_err <= 1'b1;
    end else begin
      response_rdata <= core_rsp_rdata;
      response_err <= core_rsp_err;
    end
  end

endmodule
