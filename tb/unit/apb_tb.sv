// APB bridge and register unit testbench
module apb_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PIC_SIZE = 12'h014;
  localparam logic [11:0] CHROMA_QP_OFFSET = 12'h018;
  localparam logic [11:0] VB_COUNT = 12'h01C;
  localparam logic [11:0] VB_X0 = 12'h020;
  localparam logic [11:0] VB_Y0 = 12'h02C;
  localparam logic [11:0] CTU_COUNT = 12'h038;
  localparam logic [11:0] PICTURE_COUNT = 12'h03C;
  localparam logic [11:0] CB_QP_TABLE = 12'h100;
  localparam logic [11:0] CR_QP_TABLE = 12'h140;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  realtime clk_half = 0.5;
  realtime pclk_half = 5.0;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // core side
  logic         rst;
  logic         preset;
  logic         core_req_valid;
  logic         core_req_write;
  logic [11:0]  core_req_addr;
  logic [31:0]  core_req_wdata;
  logic [31:0]  core_rsp_rdata;
  logic         core_rsp_err;
  logic         core_irq;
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
  logic         busy = 1'b0;
  logic         picture_start = 1'b0;
  logic         picture_done = 1'b0;
  logic         ctu_done = 1'b0;
  logic         header_mismatch = 1'b0;

  // bookkeeping
  int errors = 0;
  int checks = 0;
  int accesses = 0;
  int writes_performed = 0;
  realtime core_reset_time = 0.0;
  realtime slowest_answered = 0.0;
  int core_reset_errors = 0;
  int abandoned_performed = 0;
  logic [11:0] last_write_addr;
  logic [31:0] last_write_data;
  logic [31:0] expected [logic [11:0]];

  always begin
    #(clk_half);
    clk = ~clk;
  end

  always begin
    #(pclk_half);
    pclk = ~pclk;
  end

  ilf_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (1'b0),
    .reset_out  (rst)
  );

  ilf_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (1'b0),
    .reset_out  (preset)
  );

  ilf_apb_bridge u_bridge (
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
    .scan_en        (1'b0),
    .core_req_valid (core_req_valid),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err),
    .core_irq       (core_irq)
  );

  ilf_registers u_registers (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .req_valid       (core_req_valid),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_wdata       (core_req_wdata),
    .rsp_rdata       (core_rsp_rdata),
    .rsp_err         (core_rsp_err),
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
    .picture_start   (picture_start),
    .picture_done    (picture_done),
    .ctu_done        (ctu_done),
    .header_mismatch (header_mismatch),
    .irq_level       (core_irq)
  );

  // Count the accesses that reach the registers
  always @(posedge clk) begin
    if (core_req_valid && core_req_write && !core_rsp_err && !rst) begin
      writes_performed <= writes_performed + 1;
      last_write_addr <= core_req_addr;
      last_write_data <= core_req_wdata;
    end
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("watchdog expired");
    $display("APB FAIL");
    $finish;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("  error at %0t: %s", $time, what);
    end
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  // Run one APB access; the master gives up after a long wait
  // Inputs change on the falling edge of pclk and outputs are read there,
  // because the simulator lets flops behind a clock gate see a bench's
  // nonblocking assignment made on the same rising edge.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready && waited < 1000) begin
      @(negedge pclk);
      waited++;
    end
    if (!pready) begin
      fail($sformatf("access to %03h never completed", addr));
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    accesses++;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] ignored;
    logic error;
    apb(1'b1, addr, data, ignored, error);
    check(error == expect_error, $sformatf("write %03h = %08h: pslverr %0b, expected %0b", addr, data, error, expect_error));
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] value, input bit expect_error);
    logic [31:0] data;
    logic error;
    apb(1'b0, addr, 32'd0, data, error);
    check(error == expect_error, $sformatf("read %03h: pslverr %0b, expected %0b", addr, error, expect_error));
    check(data === value, $sformatf("read %03h: %08h, expected %08h", addr, data, value));
  endtask

  // Keep the expected contents of every mapped register
  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    if (addr >= CB_QP_TABLE && addr < CR_QP_TABLE + 12'h40) begin
      return 32'h7F7F7F7F;
    end
    case (addr)
      CONTROL: return 32'h00000001;
      IRQ_ENABLE: return 32'h00000003;
      PIC_SIZE: return 32'h1FFF1FFF;
      CHROMA_QP_OFFSET: return 32'h00001F1F;
      VB_COUNT: return 32'h00000033;
      default: return (addr >= VB_X0 && addr <= VB_Y0 + 12'h8) ? 32'h00001FFF : 32'h0;
    endcase
  endfunction

  function automatic bit writable(input logic [11:0] addr);
    return field_mask(addr) != 32'h0;
  endfunction

  function automatic bit locked_when_busy(input logic [11:0] addr);
    return writable(addr) && addr != CONTROL && addr != IRQ_ENABLE;
  endfunction

  function automatic void reset_expected();
    expected.delete();
    expected[ID] = 32'h494C4601;
    expected[CONTROL] = 0;
    expected[STATUS] = 0;
    expected[IRQ_STATUS] = 0;
    expected[IRQ_ENABLE] = 0;
    expected[PIC_SIZE] = 32'h00400040;
    expected[CHROMA_QP_OFFSET] = 0;
    expected[VB_COUNT] = 0;
    for (int i = 0; i < 6; i++) begin
      expected[VB_X0 + 12'(4*i)] = 0;
    end
    expected[CTU_COUNT] = 0;
    expected[PICTURE_COUNT] = 0;
    for (int w = 0; w < 16; w++) begin
      logic [31:0] identity;
      identity = {8'(4*w+3), 8'(4*w+2), 8'(4*w+1), 8'(4*w)};
      expected[CB_QP_TABLE + 12'(4*w)] = identity;
      expected[CR_QP_TABLE + 12'(4*w)] = identity;
    end
  endfunction

  task automatic read_all(input string when);
    $display("  reading every register (%s)", when);
    foreach (expected[addr]) begin
      read_reg(addr, expected[addr], 1'b0);
    end
  endtask

  // Compare the core-side outputs with the expected registers
  task automatic check_outputs();
    check(enable == expected[CONTROL][0], "enable output");
    check(pic_width == expected[PIC_SIZE][12:0], "pic_width output");
    check(pic_height == expected[PIC_SIZE][28:16], "pic_height output");
    check(cb_qp_offset == expected[CHROMA_QP_OFFSET][4:0], "cb_qp_offset output");
    check(cr_qp_offset == expected[CHROMA_QP_OFFSET][12:8], "cr_qp_offset output");
    check(vb_count_x == expected[VB_COUNT][1:0], "vb_count_x output");
    check(vb_count_y == expected[VB_COUNT][5:4], "vb_count_y output");
    for (int i = 0; i < 3; i++) begin
      check(vb_x[13*i +: 13] == expected[VB_X0 + 12'(4*i)][12:0], $sformatf("vb_x[%0d] output", i));
      check(vb_y[13*i +: 13] == expected[VB_Y0 + 12'(4*i)][12:0], $sformatf("vb_y[%0d] output", i));
    end
    for (int i = 0; i < 64; i++) begin
      check(cb_qp_table[7*i +: 7] == expected[CB_QP_TABLE + 12'(4*(i/4))][8*(i%4) +: 7], $sformatf("cb_qp_table[%0d] output", i));
      check(cr_qp_table[7*i +: 7] == expected[CR_QP_TABLE + 12'(4*(i/4))][8*(i%4) +: 7], $sformatf("cr_qp_table[%0d] output", i));
    end
  endtask

  task automatic pulse(ref logic signal, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic reset_both();
    psel = 1'b0;
    penable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk);
    repeat (6) @(posedge pclk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (!rst && !preset);
    @(posedge pclk);
    reset_expected();
  endtask

  // Reset values, read/write fields and outputs
  task automatic test_registers();
    $display("test: reset values and read/write fields");
    read_all("after reset");
    check_outputs();
    foreach (expected[addr]) begin
      if (writable(addr)) begin
        logic [31:0] value;
        value = $urandom();
        write_reg(addr, value, 1'b0);
        expected[addr] = value & field_mask(addr);
      end
    end
    read_all("after random writes");
    check_outputs();
  endtask

  // Refused accesses
  task automatic test_errors();
    logic [11:0] unmapped [8] = '{12'h040, 12'h0FC, 12'h080, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    int writes_before;
    $display("test: read-only and unmapped offsets");
    writes_before = writes_performed;
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFFFFFF, 1'b1);
      read_reg(unmapped[i], 32'd0, 1'b1);
    end
    write_reg(ID, 32'h0, 1'b1);
    write_reg(STATUS, 32'h1, 1'b1);
    write_reg(CTU_COUNT, 32'h5, 1'b1);
    write_reg(PICTURE_COUNT, 32'h7, 1'b1);
    check(writes_performed == writes_before, "a refused write reached a register");
    read_reg(12'h003, 32'h494C4601, 1'b0);
    read_reg(12'h017, expected[PIC_SIZE], 1'b0);
    read_all("after refused writes");
    check_outputs();
  endtask

  // Configuration writes while BUSY
  task automatic test_busy();
    $display("test: writes while BUSY");
    busy = 1'b1;
    expected[STATUS] = 1;
    foreach (expected[addr]) begin
      if (writable(addr)) begin
        logic [31:0] value;
        value = $urandom();
        write_reg(addr, value, locked_when_busy(addr));
        if (!locked_when_busy(addr)) begin
          expected[addr] = value & field_mask(addr);
        end
      end
    end
    read_all("while BUSY");
    check_outputs();
    busy = 1'b0;
    expected[STATUS] = 0;
  endtask

  // Events, W1C and irq
  task automatic test_interrupts();
    logic [31:0] ignored;
    logic error;
    $display("test: interrupt status, enable and irq");
    write_reg(IRQ_ENABLE, 32'h0, 1'b0);
    expected[IRQ_ENABLE] = 0;
    pulse(picture_done, 1);
    pulse(header_mismatch, 1);
    expected[IRQ_STATUS] = 3;
    expected[PICTURE_COUNT] += 1;
    read_reg(IRQ_STATUS, 32'h3, 1'b0);
    repeat (6) @(posedge pclk);
    check(irq == 1'b0, "irq high with no enable");
    write_reg(IRQ_ENABLE, 32'h2, 1'b0);
    expected[IRQ_ENABLE] = 2;
    repeat (3) @(posedge clk);
    repeat (4) @(posedge pclk);
    check(irq == 1'b1, "irq low with HEADER_MISMATCH enabled");
    write_reg(IRQ_STATUS, 32'h2, 1'b0);
    expected[IRQ_STATUS] = 1;
    read_reg(IRQ_STATUS, 32'h1, 1'b0);
    repeat (3) @(posedge clk);
    repeat (4) @(posedge pclk);
    check(irq == 1'b0, "irq high after W1C");
    write_reg(IRQ_ENABLE, 32'h1, 1'b0);
    expected[IRQ_ENABLE] = 1;
    repeat (3) @(posedge clk);
    repeat (4) @(posedge pclk);
    check(irq == 1'b1, "irq low with PICTURE_DONE enabled");

    // Let an event meet a clearing write in the same cycle
    $display("test: event in the cycle of a W1C write");
    fork
      apb(1'b1, IRQ_STATUS, 32'h3, ignored, error);
      begin
        @(posedge core_req_valid);
        picture_done = 1'b1;
        @(posedge clk);
        #0.01;
        picture_done = 1'b0;
      end
    join
    check(error == 1'b0, "W1C write refused");
    expected[PICTURE_COUNT] += 1;
    expected[IRQ_STATUS] = 1;
    read_reg(IRQ_STATUS, 32'h1, 1'b0);
    write_reg(IRQ_STATUS, 32'h1, 1'b0);
    expected[IRQ_STATUS] = 0;
    read_reg(IRQ_STATUS, 32'h0, 1'b0);
    repeat (3) @(posedge clk);
    repeat (4) @(posedge pclk);
    check(irq == 1'b0, "irq high after clearing");
  endtask

  // Picture and CTU counters
  task automatic test_counters();
    $display("test: CTU and picture counters");
    pulse(picture_start, 1);
    expected[CTU_COUNT] = 0;
    pulse(ctu_done, 37);
    expected[CTU_COUNT] = 37;
    read_reg(CTU_COUNT, 37, 1'b0);
    pulse(picture_done, 3);
    expected[PICTURE_COUNT] += 3;
    expected[IRQ_STATUS] = 1;
    read_reg(PICTURE_COUNT, expected[PICTURE_COUNT], 1'b0);
    pulse(picture_start, 1);
    expected[CTU_COUNT] = 0;
    read_reg(CTU_COUNT, 0, 1'b0);
    pulse(ctu_done, 2);
    expected[CTU_COUNT] = 2;
    read_all("after counting");
    write_reg(IRQ_STATUS, 32'h3, 1'b0);
    expected[IRQ_STATUS] = 0;
  endtask

  // Hold the core reset for at least 10 clk and 3 pclk cycles
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (10) @(posedge clk);
    repeat (3) @(posedge pclk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // Check that no access completes in reset beyond the return of an earlier answer
  // An answer given just before the reset takes effect reaches pready through
  // the two synchronizer stages and the pready register, four pclk edges at most.
  always @(posedge pclk) begin
    if (pready && rst) begin
      check($realtime - core_reset_time <= 4.0 * pclk_half * 2.0 + 3.0 * clk_half * 2.0,
            "an access completed while the core was in reset");
    end
  end

  // Core reset at an offset into the access phase of a write, or from its setup phase
  // The access must complete normally if the core answered it before the reset took
  // effect, and otherwise end with pslverr and no write.
  task automatic core_reset_in_flight(input realtime offset, input bit at_setup);
    logic [31:0] data;
    logic error;
    realtime seen;
    realtime answer_time;
    realtime effect_time;
    int writes_before;
    bit answered;
    writes_before = writes_performed;
    fork
      begin
        apb(1'b1, VB_X0 + 12'h4, 32'h0000_0456, data, error);
        seen = $realtime;
      end
      begin
        if (at_setup) begin
          @(posedge psel);
        end else begin
          @(posedge pclk iff penable);
          #(offset);
        end
        core_reset_pulse();
      end
      begin
        @(posedge u_bridge.ack);
        answer_time = $realtime;
      end
      begin
        @(posedge rst);
        effect_time = $realtime;
      end
    join
    wait (!rst);
    repeat (4) @(posedge pclk);
    answered = answer_time <= effect_time;
    if (error) begin
      core_reset_errors++;
    end
    if (at_setup) begin
      check(!answered, "the core answered an access whose reset began in its setup phase");
    end
    if (answered) begin
      check(error == 1'b0, "access answered before the core reset ended with pslverr");
      check(writes_performed == writes_before + 1, "access answered before the core reset not written once");
      check(seen - effect_time <= 8.0 * pclk_half + 2.0 * pclk_half,
            $sformatf("answered access completed %0.1f ns into the core reset", seen - effect_time));
    end else begin
      check(error == 1'b1, "access not answered before the core reset ended without pslverr");
      check(writes_performed == writes_before, "access not answered before the core reset was written");
    end
    reset_expected();
  endtask

  // Core reset a given number of clk cycles after the core answers a read, then a write
  task automatic core_reset_after_answer(input int delay);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    realtime effect_time;
    realtime done_time;
    int writes_before;
    value = $urandom() & field_mask(PIC_SIZE);
    write_reg(PIC_SIZE, value, 1'b0);
    expected[PIC_SIZE] = value;

    // Read back the written value across the reset
    fork
      apb(1'b0, PIC_SIZE, 32'd0, data, error);
      begin
        @(posedge pready);
        done_time = $realtime;
      end
      begin
        @(posedge u_bridge.ack);
        repeat (delay) @(posedge clk);
        #(0.3 * clk_half);
        core_reset_pulse();
      end
      begin
        @(posedge rst);
        effect_time = $realtime;
      end
    join
    check(error == 1'b0, $sformatf("read answered %0d clk cycles before a core reset ended with pslverr", delay));
    check(data === value, $sformatf("read answered %0d clk cycles before a core reset: %08h, expected %08h", delay, data, value));
    check(done_time - effect_time <= 6.0 * pclk_half,
          $sformatf("read answered %0d clk cycles before a core reset: pready %0.1f ns into the reset", delay, done_time - effect_time));
    if (done_time - effect_time > slowest_answered) begin
      slowest_answered = done_time - effect_time;
    end
    wait (!rst);
    reset_expected();

    // Write across the reset
    writes_before = writes_performed;
    fork
      apb(1'b1, CHROMA_QP_OFFSET, 32'h0000_0A05, data, error);
      begin
        @(posedge u_bridge.ack);
        repeat (delay) @(posedge clk);
        #(0.3 * clk_half);
        core_reset_pulse();
      end
    join
    check(error == 1'b0, $sformatf("write answered %0d clk cycles before a core reset ended with pslverr", delay));
    check(writes_performed == writes_before + 1, $sformatf("write answered %0d clk cycles before a core reset not written once", delay));
    wait (!rst);
    repeat (4) @(posedge pclk);
    check(writes_performed == writes_before + 1, "a write was performed after the core reset");
    read_reg(PIC_SIZE, expected[PIC_SIZE], 1'b0);
    read_reg(CHROMA_QP_OFFSET, expected[CHROMA_QP_OFFSET], 1'b0);
  endtask

  // Core reset alone, with an access in flight and one right after
  task automatic test_core_reset();
    logic [31:0] data;
    logic error;
    int writes_before;
    $display("test: core reset with an access in flight");
    write_reg(VB_X0, 32'h0000_0123, 1'b0);
    core_reset_in_flight(0.0, 1'b1);
    read_all("after the core reset");
    check_outputs();

    $display("test: core reset at 16 random points of an access");
    core_reset_errors = 0;
    for (int i = 0; i < 16; i++) begin
      write_reg(VB_X0, 32'h0000_0123, 1'b0);
      core_reset_in_flight(real'($urandom_range(0, 1000)) * 0.001 * (8.0 * pclk_half + 16.0 * clk_half), 1'b0);
    end
    $display("  %0d of 16 ended with pslverr, the others were answered before the reset took effect", core_reset_errors);
    read_all("after the core resets");

    $display("test: core reset 0 to 30 clk cycles after the core answers");
    slowest_answered = -1.0e9;
    for (int delay = 0; delay <= 30; delay++) begin
      core_reset_after_answer(delay);
    end
    if (slowest_answered > 0.0) begin
      $display("  pready of the answered reads rose at most %0.1f ns after the reset took effect", slowest_answered);
    end else begin
      $display("  the answered reads all completed before the reset took effect");
    end
    read_all("after the answered accesses");
    check_outputs();

    $display("test: access starting during a core reset");
    writes_before = writes_performed;
    fork
      core_reset_pulse();
      begin
        wait (rst);
        apb(1'b1, PIC_SIZE, 32'h0100_0200, data, error);
      end
    join
    check(error == 1'b1, "access started during a core reset ended without pslverr");
    check(writes_performed == writes_before, "access started during a core reset was performed");
    read_reg(PIC_SIZE, expected[PIC_SIZE], 1'b0);

    $display("test: access in the first pclk cycle after a core reset");
    core_reset_pulse();
    wait (!rst);
    @(posedge pclk);
    writes_before = writes_performed;
    write_reg(VB_Y0, 32'h0000_0ABC, 1'b0);
    expected[VB_Y0] = 32'hABC;
    check(writes_performed == writes_before + 1, "first write after a core reset not performed exactly once");
    read_all("after the first access");
  endtask

  // APB reset alone, with an access in flight and one right after
  task automatic test_apb_reset(input int delay);
    logic [31:0] data;
    logic error;
    int writes_before;
    logic [31:0] abandoned;
    abandoned = 32'h0000_1000 | 32'(delay);
    writes_before = writes_performed;

    // Abandon a write after some pclk cycles
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = VB_X0 + 12'h8;
    pwdata = abandoned;
    @(negedge pclk);
    penable = 1'b1;
    for (int i = 0; i < delay && !pready; i++) begin
      @(negedge pclk);
    end
    if (pready) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
    #0.3;
    presetn = 1'b0;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = VB_X0 + 12'(4 * $urandom_range(0, 4));
    pwdata = $urandom();
    repeat (5) @(posedge pclk);
    check(irq == 1'b0, "irq high during the APB reset");
    #0.3;
    presetn = 1'b1;

    // Write in the first cycle after the reset
    if (delay % 2 == 0) begin
      @(posedge pclk);
    end else begin
      wait (!preset);
      @(posedge pclk);
    end
    apb(1'b1, VB_Y0 + 12'h8, 32'(delay), data, error);
    check(error == 1'b0, "first write after an APB reset refused");
    check(writes_performed - writes_before inside {1, 2}, $sformatf("%0d writes performed around an APB reset", writes_performed - writes_before));
    if (writes_performed - writes_before == 2) begin
      expected[VB_X0 + 12'h8] = abandoned;
      abandoned_performed++;
    end
    expected[VB_Y0 + 12'h8] = 32'(delay);
    check(last_write_addr == VB_Y0 + 12'h8 && last_write_data == 32'(delay), "last write performed is not the first after the APB reset");
    read_reg(VB_X0 + 12'h8, expected[VB_X0 + 12'h8], 1'b0);
    read_reg(VB_Y0 + 12'h8, expected[VB_Y0 + 12'h8], 1'b0);
    check(irq == 1'b1, "irq low after the APB reset");
  endtask

  // APB reset during a read of ID or a write of 1 to IRQ_ENABLE, then an access in the
  // first cycle after the reset that must not take the abandoned one's place
  // The access starts a given number of clk cycles late, to vary the phase of clk.
  task automatic apb_reset_then_access(input int delay, input int shift, input bit write);
    logic [31:0] data;
    logic error;
    int writes_before;
    if (write) begin
      write_reg(IRQ_ENABLE, 32'h0, 1'b0);
      expected[IRQ_ENABLE] = 0;
    end
    writes_before = writes_performed;

    // Abandon the access after some pclk cycles
    repeat (shift) @(posedge clk);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = write ? IRQ_ENABLE : ID;
    pwdata = 32'h1;
    @(negedge pclk);
    penable = 1'b1;
    for (int i = 0; i < delay && !pready; i++) begin
      @(negedge pclk);
    end
    #0.3;
    presetn = 1'b0;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    repeat (4) @(posedge pclk);
    #0.3;
    presetn = 1'b1;

    // Access in the first cycle after the reset and read it back
    wait (!preset);
    if (write) begin
      apb(1'b1, IRQ_ENABLE, 32'h3, data, error);
      check(error == 1'b0, $sformatf("write after an APB reset %0d cycles into a write refused", delay));
      check(writes_performed - writes_before inside {1, 2},
            $sformatf("%0d writes performed around an APB reset", writes_performed - writes_before));
      check(last_write_addr == IRQ_ENABLE && last_write_data == 32'h3,
            $sformatf("write after an APB reset %0d cycles into a write was not the last performed", delay));
      expected[IRQ_ENABLE] = 3;
      read_reg(IRQ_ENABLE, 32'h3, 1'b0);
    end else begin
      apb(1'b0, PIC_SIZE, 32'd0, data, error);
      check(error == 1'b0, $sformatf("read after an APB reset %0d cycles into a read refused", delay));
      check(data === expected[PIC_SIZE],
            $sformatf("read of PIC_SIZE after an APB reset %0d cycles into a read of ID: %08h, expected %08h",
                      delay, data, expected[PIC_SIZE]));
      read_reg(ID, expected[ID], 1'b0);
    end
  endtask

  task automatic run_suite(input realtime clk_period);
    int errors_before;
    int merge_errors;
    errors_before = errors;
    clk_half = clk_period / 2.0;
    $display("suite: clk %0.1f ns, pclk %0.1f ns", clk_period, 2.0 * pclk_half);
    reset_both();
    test_registers();
    test_errors();
    test_busy();
    test_interrupts();
    test_counters();
    read_all("after the functional tests");
    check_outputs();
    test_core_reset();
    $display("test: APB reset with an access in flight, 24 cases");
    write_reg(IRQ_ENABLE, 32'h1, 1'b0);
    expected[IRQ_ENABLE] = 1;
    pulse(picture_done, 1);
    expected[IRQ_STATUS] = 1;
    expected[PICTURE_COUNT] += 1;
    abandoned_performed = 0;
    for (int delay = 0; delay < 24; delay++) begin
      test_apb_reset(delay);
    end
    $display("  the abandoned write was performed in %0d of 24 cases", abandoned_performed);
    $display("test: APB reset during a read or a write, then an access at once, 120 cases");
    merge_errors = errors;
    for (int delay = 0; delay < 12; delay++) begin
      for (int shift = 0; shift < 5; shift++) begin
        apb_reset_then_access(delay, shift, 1'b0);
        apb_reset_then_access(delay, shift, 1'b1);
      end
    end
    $display("  %0d errors in these cases", errors - merge_errors);
    read_all("after the APB resets");
    check_outputs();
    $display("suite: clk %0.1f ns done, %0d errors", clk_period, errors - errors_before);
  endtask

  initial begin
    $display("apb_tb: start");
    run_suite(1.0);
    run_suite(0.7);
    run_suite(13.0);
    run_suite(23.0);
    run_suite(27.0);
    run_suite(30.0);
    run_suite(40.0);
    $display("apb_tb: %0d accesses, %0d checks, %0d errors", accesses, checks, errors);
    if (errors == 0) begin
      $display("APB PASS");
    end else begin
      $display("APB FAIL");
    end
    $finish;
  end

endmodule
