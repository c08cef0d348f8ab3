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
  logic        abandoned;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        release_req;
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

  // Receive the acknowledge, the core reset and the interrupt
  ilf_sync #(.WIDTH(3)) u_sync_pclk (
    .clk (pclk),
    .d   ({ack, rst, core_irq}),
    .q   ({ack_sync, core_reset_sync, irq_sync})
  );

  // Start an access once the previous handshake has closed
  assign capture = psel & ~preset & ~abandoned & ~req & ~ack_sync & ~pready;
  assign complete = psel & penable & req & ack_sync & ~abandoned;

  // Keep a request raised through the APB reset until the core acknowledges it
  // The next request then starts only after this one has closed, or the core
  // could take both as one. While the core is in reset the request falls at
  // once, because the core refuses every request it sees across its reset.
  // This also settles the unknown request of power-up.
  assign release_req = ack_sync | core_reset_sync;

  always_ff @(posedge pclk) begin
    if (preset || abandoned) begin
      req <= req & ~release_req;
    end else if (capture) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!req) begin
      abandoned <= 1'b0;
    end else if (preset) begin
      abandoned <= 1'b1;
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
  // The core reset clears the acknowledge only once the request has fallen,
  // so that a request answered just before the reset still closes and its
  // response stays put while the APB side samples it.
  assign perform = req_sync & ~ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= ack & req_sync;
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
  // These registers take no reset, so that a core reset does not change a
  // response that the APB side has yet to sample. A refused stale request
  // loads the error instead.
  ilf_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (perform),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (stale) begin
      response_rdata <= 32'd0;
      response_err <= 1'b1;
    end else begin
      response_rdata <= core_rsp_rdata;
      response_err <= core_rsp_err;
    end
  end

endmodule
