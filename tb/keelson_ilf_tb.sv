// Keelson-ILF top-level testbench
module keelson_ilf_tb;
  import ilf_pkg::*;
  import ilf_model_pkg::*;
  import ilf_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PIC_SIZE = 12'h014;
  localparam logic [11:0] REG_CHROMA_QP_OFFSET = 12'h018;
  localparam logic [11:0] REG_VB_COUNT = 12'h01C;
  localparam logic [11:0] REG_VB_X0 = 12'h020;
  localparam logic [11:0] REG_VB_Y0 = 12'h02C;
  localparam logic [11:0] REG_CTU_COUNT = 12'h038;
  localparam logic [11:0] REG_PICTURE_COUNT = 12'h03C;
  localparam logic [11:0] REG_CB_QP_TABLE = 12'h100;
  localparam logic [11:0] REG_CR_QP_TABLE = 12'h140;
  localparam logic [31:0] ID_VALUE = 32'h494C4601;
  localparam int REGISTER_COUNT = 48;

  // limits of the watchdogs, in clk cycles
  localparam longint RUN_LIMIT = 1500000;
  localparam longint SILENCE_LIMIT = 100000;

  // longest period between the completions of two CTUs in the workload run, in clk cycles
  localparam longint CTU_PERIOD_LIMIT = 4000;

  // APB clock, the core reset sweep and the latest completion of an answered access, in pclk cycles into the reset
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int SWEEP_LAST_DELAY = 30;
  localparam int ANSWERED_PCLK_CYCLES = 4;

  // core resets in flight: count and spacing of their points, in clk cycles from the start of a picture
  localparam int FLIGHT_RESETS = 12;
  localparam int FLIGHT_SPACING = 700;

  // clocks, resets and ports
  real period_ns = 1.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic rec_valid = 0;
  logic rec_ready;
  logic [79:0] rec_data = '0;
  logic cdat_valid = 0;
  logic cdat_ready;
  logic [127:0] cdat_data = '0;
  logic flt_valid;
  logic flt_ready = 0;
  logic [79:0] flt_data;

  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  keelson_ilf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cdat_valid(cdat_valid),
    .cdat_ready(cdat_ready),
    .cdat_data(cdat_data),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_data(flt_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int messages = 0;
  bit finished = 0;
  longint cycle = 0;
  longint last_progress = 0;
  tb_random rate_random;
  tb_random rec_random;
  tb_random cdat_random;
  tb_random flt_random;
  tb_random apb_random;
  tb_stall_pattern rec_pattern;
  tb_stall_pattern cdat_pattern;
  tb_stall_pattern flt_pattern;

  // stream state
  logic [79:0] rec_queue[$];
  logic [127:0] cdat_queue[$];
  output_beat_t expect_queue[$];
  longint rec_accepted = 0;
  longint cdat_accepted = 0;
  longint flt_received = 0;
  longint rec_waits = 0;
  longint cdat_waits = 0;
  longint flt_waits = 0;
  longint flt_refusals = 0;
  longint ctu_done_cycle[$];
  bit random_stalls = 0;
  int rec_gap_percent = 0;
  int cdat_gap_percent = 0;
  int flt_stall_percent = 0;
  bit stall_patterns = 0;
  longint stalled_together = 0;
  bit output_hold = 1;
  bit sources_quiet = 0;
  bit flt_was_valid = 0;
  bit flt_was_ready = 0;
  logic [79:0] flt_was_data = '0;
  int reset_edges = 0;
  int apb_reset_edges = 0;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  realtime last_beat_time = 0;

  // APB and interrupt timing
  realtime last_reset_edge_time = 0;
  realtime last_pclk_rise = 0;
  realtime apb_setup_time = 0;
  realtime apb_previous_setup_time = -1.0e9;
  realtime apb_previous_done_time = -1.0e9;
  int apb_access_cycles = 0;
  bit apb_in_access = 0;
  int apb_timed = 0;
  int apb_fewest_cycles = 0;
  int apb_most_cycles = 0;
  realtime irq_change_time = -1.0e9;
  realtime picture_done_time = -1.0e9;
  realtime done_irq_earliest = 0;
  bit done_irq_armed = 0;
  int done_irq_timed = 0;
  int write_irq_timed = 0;

  // outcomes of an APB access that a core reset meets
  typedef enum int {
    ACCESS_BEFORE_RESET,
    ACCESS_IN_RESET,
    ACCESS_REFUSED,
    ACCESS_WRONG
  } reset_outcome_t;

  // register shadow: expected contents of the configuration registers
  logic [31:0] shadow[REGISTER_COUNT];

  // Report a failure; the first lines carry the detail
  function automatic void fail(string text);
    errors++;
    if (messages < 40)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    messages++;
  endfunction

  // Print the verdict as the last line and stop
  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    report_timing();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Report the timing checks, and fail a run that judged no access
  function automatic void report_timing();
    $display("timing: %0d APB accesses judged, %0d to %0d pclk cycles in the access phase with at least %0d allowed, irq timed after %0d writes and %0d pictures",
             apb_timed, apb_fewest_cycles, apb_most_cycles, apb_fewest_allowed(), write_irq_timed, done_irq_timed);
    if (apb_timed == 0)
      fail("timing: no APB access was judged");
  endfunction

  // Register map tables
  function automatic logic [11:0] register_offset(int index);
    if (index < 16)
      return 12'(4 * index);
    if (index < 32)
      return REG_CB_QP_TABLE + 12'(4 * (index - 16));
    return REG_CR_QP_TABLE + 12'(4 * (index - 32));
  endfunction

  function automatic logic [31:0] register_reset(int index);
    int base;
    if (index == 0)
      return ID_VALUE;
    if (index == 5)
      return 32'h00400040;
    if (index < 16)
      return 32'h0;
    base = 4 * ((index - 16) % 16);
    return {8'(base + 3), 8'(base + 2), 8'(base + 1), 8'(base)};
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      1: return 32'h1;
      4: return 32'h3;
      5: return 32'h1FFF1FFF;
      6: return 32'h1F1F;
      7: return 32'h33;
      8, 9, 10, 11, 12, 13: return 32'h1FFF;
      default: ;
    endcase
    if (index >= 16)
      return 32'h7F7F7F7F;
    return 32'h0;
  endfunction

  // Registers whose contents only the bench changes
  function automatic bit register_static(int index);
    return index == 0 || index == 1 || (index >= 4 && index <= 13) || index >= 16;
  endfunction

  function automatic int register_index(logic [11:0] address);
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (register_offset(i) == {address[11:2], 2'b00})
        return i;
    return -1;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < REGISTER_COUNT; i++)
      shadow[i] = register_reset(i);
  endfunction

  // Generate clk and pclk with an unrelated phase
  // A run that names +core_period_ns keeps that clk period, because sign-off appends +period_ns to every run.
  initial begin
    if (!$value$plusargs("core_period_ns=%f", period_ns))
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.7);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Count cycles and guard the run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > RUN_LIMIT && !finished) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", RUN_LIMIT));
      finish_bench();
    end
    if (expect_queue.size() == 0 || output_hold || !rst_n)
      last_progress <= cycle;
    else if (cycle - last_progress > SILENCE_LIMIT && !finished) begin
      fail($sformatf("watchdog: no output beat for %0d cycles, %0d beats outstanding, %0d sample and %0d coding beats not accepted",
                     SILENCE_LIMIT, expect_queue.size(), rec_queue.size(), cdat_queue.size()));
      finish_bench();
    end
  end

  // Redraw the stall rates now and then, so that long and short stalls both occur
  always @(posedge clk) begin
    if (random_stalls && cycle % 256 == 0) begin
      rec_gap_percent <= rate_random.chance(30) ? 0 : rate_random.range(5, 70);
      cdat_gap_percent <= rate_random.chance(30) ? 0 : rate_random.range(5, 90);
      flt_stall_percent <= rate_random.chance(30) ? 0 : rate_random.range(5, 95);
    end
  end

  // Count stalls on the three streams
  always @(posedge clk) begin
    if (rst_n && rec_valid && !rec_ready)
      rec_waits <= rec_waits + 1;
    if (rst_n && cdat_valid && !cdat_ready)
      cdat_waits <= cdat_waits + 1;
    if (rst_n && flt_valid === 1'b1 && !flt_ready)
      flt_refusals <= flt_refusals + 1;
    if (rst_n && flt_valid !== 1'b1 && expect_queue.size() > 0)
      flt_waits <= flt_waits + 1;
  end

  // Measure the stall patterns at the ports
  always @(posedge clk) begin
    bit rec_held;
    bit cdat_held;
    bit flt_held;
    if (stall_patterns) begin
      rec_held = rec_valid !== 1'b1 && rec_queue.size() > 0;
      cdat_held = cdat_valid !== 1'b1 && cdat_queue.size() > 0;
      flt_held = flt_ready !== 1'b1;
      rec_pattern.observe(rec_held);
      cdat_pattern.observe(cdat_held);
      flt_pattern.observe(flt_held);
      if (rec_held && cdat_held && flt_held)
        stalled_together <= stalled_together + 1;
    end
  end

  // Draw whether a source holds back its next beat
  function automatic bit source_gap(tb_stall_pattern pattern, tb_random rng, int percent);
    if (stall_patterns)
      return pattern.stall();
    return rng.chance(percent);
  endfunction

  // Drive the sample stream
  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      if (rec_queue.size() > 0)
        void'(rec_queue.pop_front());
      rec_accepted <= rec_accepted + 1;
    end
    if (sources_quiet) begin
      rec_valid <= 0;
    end
    else if (!(rec_valid && !rec_ready)) begin
      if (rec_queue.size() > 0 && !source_gap(rec_pattern, rec_random, rec_gap_percent)) begin
        rec_valid <= 1;
        rec_data <= rec_queue[0];
      end
      else begin
        rec_valid <= 0;
        rec_data <= {rec_random.next(), 16'(rec_random.next())};
      end
    end
  end

  // Drive the coding stream
  always @(posedge clk) begin
    if (cdat_valid && cdat_ready) begin
      if (cdat_queue.size() > 0)
        void'(cdat_queue.pop_front());
      cdat_accepted <= cdat_accepted + 1;
    end
    if (sources_quiet) begin
      cdat_valid <= 0;
    end
    else if (!(cdat_valid && !cdat_ready)) begin
      if (cdat_queue.size() > 0 && !source_gap(cdat_pattern, cdat_random, cdat_gap_percent)) begin
        cdat_valid <= 1;
        cdat_data <= cdat_queue[0];
      end
      else begin
        cdat_valid <= 0;
        cdat_data <= {cdat_random.next(), cdat_random.next()};
      end
    end
  end

  // Compare one output beat with the next expected one
  function automatic void check_beat(logic [79:0] data);
    output_beat_t expected;
    string place;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output beat %020h after the last expected one", data));
      return;
    end
    expected = expect_queue.pop_front();
    if (data !== expected.data) begin
      for (int i = 0; i < 8; i++) begin
        if (data[10 * i +: 10] !== expected.data[10 * i +: 10]) begin
          place = $sformatf("%s (%0d, %0d)", plane_name(expected.plane), expected.x + i, expected.y);
          if (i >= expected.samples)
            place = {place, ", padding"};
          fail($sformatf("output beat %0d mismatch: %s expected %0d received %0d (beat expected %020h received %020h)",
                         flt_received, place, expected.data[10 * i +: 10], data[10 * i +: 10], expected.data, data));
          break;
        end
      end
    end
    if (expected.picture_last) begin
      picture_done_time = $realtime;
      done_irq_earliest = last_pclk_rise + 2.0 * PCLK_PERIOD_NS;
      done_irq_armed = shadow[4][0] && irq === 1'b0 && presetn === 1'b1;
    end
    if (expected.ctu_last) begin
      ctu_done_cycle.push_back(cycle);
      $display("output of CTU %0d complete at cycle %0d, %0d beats", expected.ctu, cycle, flt_received + 1);
    end
  endfunction

  // Collect the output stream and check its handshake rules
  always @(posedge clk) begin
    if (rst_n && flt_was_valid && !flt_was_ready) begin
      if (flt_valid !== 1'b1)
        fail("flt_valid fell before its beat transferred");
      else if (flt_data !== flt_was_data)
        fail($sformatf("flt_data changed from %020h to %020h while stalled", flt_was_data, flt_data));
    end
    if (flt_valid === 1'b1 && flt_ready === 1'b1 && !(rst_n == 0 && reset_edges >= 3)) begin
      check_beat(flt_data);
      flt_received <= flt_received + 1;
      last_progress <= cycle;
      last_beat_time = $realtime;
    end
    flt_was_valid <= rst_n && flt_valid === 1'b1;
    flt_was_ready <= flt_ready;
    flt_was_data <= flt_data;
    flt_ready <= !output_hold && !source_gap(flt_pattern, flt_random, flt_stall_percent);
  end

  // Check that no stream transfer completes while the core is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3) begin
        if (rec_ready !== 1'b0)
          fail("rec_ready is not 0 while the core is in reset");
        if (cdat_ready !== 1'b0)
          fail("cdat_ready is not 0 while the core is in reset");
        if (flt_valid !== 1'b0)
          fail("flt_valid is not 0 while the core is in reset");
      end
    end
    else begin
      reset_edges <= 0;
    end
  end

  // Latest completion of an answered access, counted from the fall of rst_n, which takes effect within three clk cycles
  function automatic real answered_limit_ns();
    return 3.0 * period_ns + real'(ANSWERED_PCLK_CYCLES) * PCLK_PERIOD_NS;
  endfunction

  // Check that no APB access completes in either reset, and irq in an APB reset
  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_edges <= apb_reset_edges + 1;
    else
      apb_reset_edges <= 0;
    if (!rst_n && psel && penable && pready === 1'b1 && $realtime > core_assert_time + answered_limit_ns())
      fail($sformatf("an APB access completed %0.1f ns after rst_n fell, while the core is in reset",
                     $realtime - core_assert_time));
    if (!presetn && apb_reset_edges >= 3) begin
      if (pready !== 1'b0)
        fail("pready is not 0 during the APB reset");
      if (irq !== 1'b0)
        fail("irq is not 0 during the APB reset");
    end
  end

  // Bounds of the APB handshake, in pclk cycles
  // The request and the acknowledge each cross a two-stage synchronizer, which can take a third cycle in silicon, so
  // an access completes at least 4 + floor(2 Tclk / Tpclk) cycles into its access phase. Its request is taken once
  // the previous handshake has closed, at most 3 + floor(4 Tclk / Tpclk) cycles after that access completed, and it
  // then completes within 5 + floor(4 Tclk / Tpclk) cycles.
  function automatic int clk_in_pclk(real multiple);
    return int'($floor(multiple * period_ns / PCLK_PERIOD_NS));
  endfunction

  function automatic int apb_fewest_allowed();
    return 4 + clk_in_pclk(2.0);
  endfunction

  function automatic int apb_most_allowed();
    realtime taken = apb_previous_done_time + PCLK_PERIOD_NS * real'(3 + clk_in_pclk(4.0));
    int waiting = 0;
    if (taken > apb_setup_time)
      waiting = int'($ceil((taken - apb_setup_time) / PCLK_PERIOD_NS - 0.01));
    return waiting + 5 + clk_in_pclk(4.0);
  endfunction

  // Earliest irq change after a write, from the end of its setup phase
  function automatic realtime irq_write_earliest();
    return apb_setup_time + PCLK_PERIOD_NS * real'(2 + clk_in_pclk(2.0));
  endfunction

  // Note every edge of the resets and of test_mode, and every change of irq outside the APB reset
  always @(posedge rst_n or negedge rst_n or posedge presetn or negedge presetn or posedge test_mode or negedge test_mode)
    last_reset_edge_time = $realtime;

  always @(posedge irq or negedge irq)
    if (presetn === 1'b1)
      irq_change_time = $realtime;

  // Judge the length of an access that meets no reset, and an interrupt change that a write causes
  // Only an access whose previous access also met no reset is judged, since a reset may hold a handshake open.
  function automatic void judge_access_time();
    realtime guard = 3.0 * period_ns + 4.0 * PCLK_PERIOD_NS;
    int fewest = apb_fewest_allowed();
    int most = apb_most_allowed();
    if (last_reset_edge_time > apb_previous_setup_time - guard || !presetn || !rst_n)
      return;
    apb_timed++;
    if (apb_timed == 1 || apb_access_cycles < apb_fewest_cycles)
      apb_fewest_cycles = apb_access_cycles;
    if (apb_access_cycles > apb_most_cycles)
      apb_most_cycles = apb_access_cycles;
    if (apb_access_cycles < fewest || apb_access_cycles > most)
      fail($sformatf("APB access to %03h took %0d pclk cycles in its access phase, expected %0d to %0d",
                     paddr, apb_access_cycles, fewest, most));
    if (pwrite === 1'b1 && (paddr[11:2] == REG_IRQ_STATUS[11:2] || paddr[11:2] == REG_IRQ_ENABLE[11:2])
        && picture_done_time < apb_setup_time - 2.0 * period_ns - 4.0 * PCLK_PERIOD_NS) begin
      write_irq_timed++;
      if (irq_change_time > apb_setup_time && irq_change_time < irq_write_earliest() - 0.5 * PCLK_PERIOD_NS)
        fail($sformatf("irq changed %0.1f ns after the setup phase of a write to %03h, earlier than %0.1f ns",
                       irq_change_time - apb_setup_time, paddr, irq_write_earliest() - apb_setup_time));
    end
  endfunction

  // Follow each access in the middle of its pclk cycles
  always @(negedge pclk) begin
    if (psel !== 1'b1 || !presetn) begin
      apb_in_access = 0;
    end
    else if (penable !== 1'b1) begin
      apb_setup_time = $realtime + PCLK_PERIOD_NS / 2.0;
      apb_access_cycles = 0;
      apb_in_access = 1;
    end
    else if (apb_in_access) begin
      apb_access_cycles++;
      if (pready === 1'b1) begin
        judge_access_time();
        apb_in_access = 0;
        apb_previous_setup_time = apb_setup_time;
        apb_previous_done_time = $realtime + PCLK_PERIOD_NS / 2.0;
      end
    end
  end

  // Check that irq rises after PICTURE_DONE no sooner than the second pclk edge and within two clk and four pclk cycles
  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
    if (done_irq_armed && (!rst_n || !presetn))
      done_irq_armed = 0;
    if (done_irq_armed && irq === 1'b1) begin
      done_irq_armed = 0;
      done_irq_timed++;
      if (irq_change_time < done_irq_earliest - 0.5 * PCLK_PERIOD_NS)
        fail($sformatf("irq rose %0.1f ns after the last output beat of a picture, before the second pclk edge at %0.1f ns",
                       irq_change_time - picture_done_time, done_irq_earliest - picture_done_time));
    end
    else if (done_irq_armed && $realtime > picture_done_time + 2.0 * period_ns + 4.0 * PCLK_PERIOD_NS) begin
      done_irq_armed = 0;
      fail("irq did not rise within two clk and four pclk cycles of the last output beat of a picture, with PICTURE_DONE enabled");
    end
  end

  // Perform one APB access: setup phase at the next pclk edge, then the access phase until pready
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waited = 0;
    completed = 0;
    read_data = '0;
    error = 0;
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'(apb_random.next());
    @(posedge pclk);
    penable <= 1;
    forever begin
      @(posedge pclk);
      if (!presetn)
        break;
      if (pready === 1'b1) begin
        completed = 1;
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
  endtask

  // Write a register and check pslverr; keep the shadow
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    bit completed;
    int index;
    apb_transfer(1, address, data, read_data, error, completed);
    if (!completed)
      return;
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h gave pslverr %0d, expected %0d", data, address, error, expect_error));
    index = register_index(address);
    if (!error && index >= 0 && register_static(index))
      shadow[index] = data & register_mask(index);
  endtask

  // Read a register and check pslverr
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_transfer(0, address, 32'h0, data, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("read of %03h gave pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  // Read a register and compare it
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", label, address, data, expected));
  endtask

  // Compare every register that only the bench changes with the shadow
  task automatic check_static_registers(input string label);
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (register_static(i))
        apb_expect(register_offset(i), shadow[i], label);
  endtask

  // Program the picture size, chroma mapping and virtual boundaries, then enable
  task automatic configure(tb_picture picture);
    ilf_model model = picture.model;
    logic [31:0] word;
    $display("configuring %s: %0dx%0d", picture.name, picture.width, picture.height);
    apb_write(REG_PIC_SIZE, {3'b0, 13'(picture.height), 3'b0, 13'(picture.width)});
    apb_write(REG_CHROMA_QP_OFFSET, {19'b0, 5'(model.cr_qp_offset), 3'b0, 5'(model.cb_qp_offset)});
    apb_write(REG_VB_COUNT, {26'b0, 2'(model.vb_count_y), 2'b0, 2'(model.vb_count_x)});
    for (int i = 0; i < 3; i++) begin
      if (shadow[8 + i] != 32'(model.vb_x[i]))
        apb_write(REG_VB_X0 + 12'(4 * i), 32'(model.vb_x[i]));
      if (shadow[11 + i] != 32'(model.vb_y[i]))
        apb_write(REG_VB_Y0 + 12'(4 * i), 32'(model.vb_y[i]));
    end
    for (int k = 0; k < 16; k++) begin
      for (int j = 0; j < 4; j++)
        word[8 * j +: 8] = {1'b0, 7'(model.cb_qp_table[4 * k + j])};
      if (shadow[16 + k] != word)
        apb_write(REG_CB_QP_TABLE + 12'(4 * k), word);
      for (int j = 0; j < 4; j++)
        word[8 * j +: 8] = {1'b0, 7'(model.cr_qp_table[4 * k + j])};
      if (shadow[32 + k] != word)
        apb_write(REG_CR_QP_TABLE + 12'(4 * k), word);
    end
    apb_write(REG_CONTROL, 32'h1);
  endtask

  // Queue both input streams of a picture and its expected output
  task automatic start_picture(tb_picture picture);
    $display("streaming %s: %0d CTUs", picture.name, picture.ctu_count);
    foreach (picture.sample_beats[i])
      rec_queue.push_back(picture.sample_beats[i]);
    foreach (picture.coding_beats[i])
      cdat_queue.push_back(picture.coding_beats[i]);
    foreach (picture.output_beats[i])
      expect_queue.push_back(picture.output_beats[i]);
  endtask

  // Wait for every expected beat, then check that nothing more arrives and all input was taken
  task automatic finish_pictures(input string label);
    while (expect_queue.size() > 0 && !finished)
      @(posedge clk);
    repeat (300) @(posedge clk);
    if (rec_queue.size() > 0 || cdat_queue.size() > 0)
      fail($sformatf("%s: %0d sample and %0d coding beats left unaccepted after the last output beat", label,
                     rec_queue.size(), cdat_queue.size()));
    $display("%s: all output beats received, %0d in total", label, flt_received);
    $display("%s: cycles with a beat held back since the start: samples %0d, coding %0d, output refused by the sink %0d, output not valid %0d",
             label, rec_waits, cdat_waits, flt_refusals, flt_waits);
  endtask

  // Build a picture or stop the run
  task automatic build_or_fail(tb_picture picture);
    if (!picture.build()) begin
      fail($sformatf("%s: picture build failed", picture.name));
      finish_bench();
    end
  endtask

  // Wait a few clk cycles and then a fraction of a cycle, to land between edges
  task automatic between_edges(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.37);
  endtask

  // Empty every queue between clk edges
  task automatic flush_streams();
    #(period_ns * 0.25);
    rec_queue.delete();
    cdat_queue.delete();
    expect_queue.delete();
  endtask

  // Core reset of at least 8 clk cycles, asserted and released between edges; the sources hold junk meanwhile
  task automatic core_reset(input int hold_cycles, input bit verbose = 1);
    between_edges(1);
    if (verbose)
      $display("core reset asserted at %0.1f ns, cycle %0d", $realtime, cycle);
    rst_n = 0;
    core_assert_time = $realtime;
    repeat (3) @(posedge clk);
    flush_streams();
    for (int i = 0; i < 4; i++) begin
      rec_queue.push_back({rec_random.next(), 16'(rec_random.next())});
      cdat_queue.push_back({cdat_random.next(), cdat_random.next()});
    end
    repeat (hold_cycles - 4) @(posedge clk);
    #(period_ns * 0.2);
    sources_quiet = 1;
    @(posedge clk);
    flush_streams();
    #(period_ns * 0.2);
    rst_n = 1;
    core_release_time = $realtime;
    if (verbose)
      $display("core reset released at %0.1f ns, cycle %0d", $realtime, cycle);
    @(posedge clk);
    sources_quiet = 0;
    shadow_reset();
  endtask

  // Judge an APB access that a core reset met
  // Two outcomes are allowed. An access that the core had answered completes normally, at the latest two pclk
  // cycles after the reset takes effect. Any other ends with pslverr = 1 after the release.
  function automatic reset_outcome_t judge_reset_access(input string label, input bit completed, input bit error,
                                                        input realtime done_time, input bit read,
                                                        input logic [31:0] read_data, input logic [31:0] expected);
    realtime after_fall = done_time - core_assert_time;
    if (!completed) begin
      fail({label, ": the APB access did not complete"});
      return ACCESS_WRONG;
    end
    if (done_time >= core_release_time && error === 1'b1)
      return ACCESS_REFUSED;
    if (after_fall <= answered_limit_ns() && error === 1'b0 && (!read || read_data === expected))
      return after_fall < 0 ? ACCESS_BEFORE_RESET : ACCESS_IN_RESET;
    if (done_time < core_release_time && after_fall > answered_limit_ns())
      fail($sformatf("%s: the APB access completed in the reset %0.1f ns after rst_n fell, later than %0.1f ns, with pslverr %0d",
                     label, after_fall, answered_limit_ns(), error));
    else if (done_time < core_release_time && error !== 1'b0)
      fail($sformatf("%s: the APB access completed %0.1f ns after rst_n fell, before the release, with pslverr 1",
                     label, after_fall));
    else if (error !== 1'b1 && after_fall > answered_limit_ns())
      fail($sformatf("%s: the APB access completed %0.1f ns after the release with pslverr %0d, expected 1",
                     label, done_time - core_release_time, error));
    else
      fail($sformatf("%s: the APB access read %08h with pslverr %0d, expected %08h", label, read_data, error, expected));
    return ACCESS_WRONG;
  endfunction

  function automatic string outcome_name(reset_outcome_t outcome);
    case (outcome)
      ACCESS_BEFORE_RESET: return "completed before the reset";
      ACCESS_IN_RESET: return "completed normally in the reset";
      ACCESS_REFUSED: return "refused after the release";
      default: return "WRONG";
    endcase
  endfunction

  // Wait until a number of sample beats has been accepted
  task automatic wait_accepted(longint beats);
    while (rec_accepted < beats && !finished)
      @(posedge clk);
  endtask

  // Read the status registers after pictures that ended normally
  task automatic check_after_pictures(input string label, input int pictures, input int ctus);
    apb_expect(REG_STATUS, 32'h0, {label, ": STATUS after the last picture"});
    apb_expect(REG_IRQ_STATUS, 32'h1, {label, ": IRQ_STATUS after the last picture"});
    apb_expect(REG_PICTURE_COUNT, 32'(pictures), {label, ": PICTURE_COUNT"});
    apb_expect(REG_CTU_COUNT, 32'(ctus), {label, ": CTU_COUNT of the last picture"});
  endtask

  // Power-on reset: both resets low for more than 8 clk and 4 pclk cycles, released between edges
  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    repeat (45) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1;
    @(posedge pclk);
    #(2.9);
    presetn = 1;
    repeat (4) @(posedge pclk);
    shadow_reset();
    output_hold = 0;
  endtask

  // Workload: worst-case coding, no stalls; measures clk cycles per CTU
  task automatic test_workload();
    tb_picture picture = test_picture("workload", 0, seed);
    longint total;
    longint intervals;
    longint period;
    longint longest = 0;
    int longest_ctu = 0;
    build_or_fail(picture);
    configure(picture);
    start_picture(picture);
    finish_pictures("workload");
    if (ctu_done_cycle.size() != picture.ctu_count) begin
      fail($sformatf("workload: %0d of %0d CTUs completed", ctu_done_cycle.size(), picture.ctu_count));
      return;
    end
    for (int i = 1; i < ctu_done_cycle.size(); i++) begin
      period = ctu_done_cycle[i] - ctu_done_cycle[i - 1];
      $display("CTU %0d took %0d cycles", i, period);
      if (period > longest) begin
        longest = period;
        longest_ctu = i;
      end

      // Check each period against the target, not only the mean
      if (period > CTU_PERIOD_LIMIT)
        fail($sformatf("workload: CTU %0d took %0d cycles after the CTU before it, more than the %0d of the target", i,
                       period, CTU_PERIOD_LIMIT));
    end
    intervals = longint'(ctu_done_cycle.size()) - 1;
    total = ctu_done_cycle[intervals] - ctu_done_cycle[0];
    $display("FIGURE ctu_cycles %0d", (total + intervals / 2) / intervals);
    $display("workload: longest CTU period %0d cycles, CTU %0d", longest, longest_ctu);
    check_after_pictures("workload", 1, picture.ctu_count);
  endtask

  // Random coding and stalls, two pictures back to back
  task automatic test_random();
    tb_picture first = test_picture("random", 0, seed);
    tb_picture second = test_picture("random", 1, seed);
    build_or_fail(first);
    build_or_fail(second);
    random_stalls = 1;
    configure(first);
    start_picture(first);
    start_picture(second);
    finish_pictures("random");
    random_stalls = 0;
    check_after_pictures("random", 2, second.ctu_count);
  endtask

  // Print the stalls of one stream and check that the pattern reached both extremes
  function automatic void report_stalls(string stream, tb_stall_pattern pattern);
    $display("stalls: %s: %0d single-cycle gaps, %0d stalls of 10 cycles or more, longest %0d cycles", stream,
             pattern.single_gaps, pattern.long_stalls, pattern.longest);
    if (pattern.single_gaps == 0 || pattern.long_stalls == 0)
      fail($sformatf("stalls: %s saw no single-cycle gap or no stall of 10 cycles or more", stream));
  endfunction

  // The random test's two pictures under independent stall patterns on both inputs and the output
  task automatic test_stalls();
    tb_picture first = test_picture("random", 0, seed);
    tb_picture second = test_picture("random", 1, seed);
    build_or_fail(first);
    build_or_fail(second);
    stall_patterns = 1;
    configure(first);
    start_picture(first);
    start_picture(second);
    finish_pictures("stalls");
    stall_patterns = 0;
    report_stalls("rec_valid", rec_pattern);
    report_stalls("cdat_valid", cdat_pattern);
    report_stalls("flt_ready", flt_pattern);
    $display("stalls: all three streams stalled together in %0d cycles", stalled_together);
    if (stalled_together == 0)
      fail("stalls: the three streams never stalled together");
    check_after_pictures("stalls", 2, second.ctu_count);
  endtask

  // Picture edges that cut units, chroma tiles and CTU rows, a picture one unit wide that steps through every QP,
  // then the chroma QP, chroma half and subblock length rules of the edge attributes
  task automatic test_edges();
    int done = 3;
    tb_picture first = test_picture("edges", 0, seed);
    tb_picture second = test_picture("edges", 1, seed);
    tb_picture third = test_picture("edges", 2, seed);
    build_or_fail(first);
    build_or_fail(second);
    build_or_fail(third);
    random_stalls = 1;
    configure(first);
    start_picture(first);
    finish_pictures("edges_a");
    check_after_pictures("edges_a", 1, first.ctu_count);
    configure(second);
    start_picture(second);
    finish_pictures("edges_b");
    check_after_pictures("edges_b", 2, second.ctu_count);
    configure(third);
    start_picture(third);
    finish_pictures("edges_c");
    check_after_pictures("edges_c", 3, third.ctu_count);
    random_stalls = 0;
    test_chroma_qp(done);
    test_chroma_halves(done);
    test_subblock(done);
  endtask

  // A slice in every CTU, with its own offsets, flags and SAO parameters, and virtual boundaries
  task automatic test_slices();
    tb_picture picture = test_picture("slices", 0, seed);
    build_or_fail(picture);
    random_stalls = 1;
    configure(picture);
    start_picture(picture);
    finish_pictures("slices");
    check_after_pictures("slices", 1, picture.ctu_count);
  endtask

  // Every SAO class and band offsets in every plane, with the flags across CTU edges drawn per CTU, and three virtual
  // boundaries in each direction
  task automatic test_sao();
    tb_picture first = test_picture("sao", 0, seed);
    tb_picture second = test_picture("sao", 1, seed);
    build_or_fail(first);
    build_or_fail(second);
    random_stalls = 1;
    configure(first);
    start_picture(first);
    finish_pictures("sao_a");
    check_after_pictures("sao_a", 1, first.ctu_count);
    configure(second);
    start_picture(second);
    finish_pictures("sao_b");
    check_after_pictures("sao_b", 2, second.ctu_count);
  endtask

  // Nineteen CTUs wide and two tall, SAO in every CTU, long filters on the CTU row edge
  // Keep the picture wider than 2,048 samples, so that the row stores and the SAO column positions use their upper bits.
  task automatic test_wide();
    tb_picture picture = test_picture("wide", 0, seed);
    build_or_fail(picture);
    random_stalls = 1;
    configure(picture);
    start_picture(picture);
    finish_pictures("wide");
    check_after_pictures("wide", 1, picture.ctu_count);
  endtask

  // Run pictures one after another, each with its own configuration, counting on from the pictures before
  task automatic run_pictures(input string test, input int count, inout int done);
    tb_picture pictures[$];
    for (int i = 0; i < count; i++) begin
      pictures.push_back(test_picture(test, i, seed));
      build_or_fail(pictures[i]);
    end
    foreach (pictures[i]) begin
      configure(pictures[i]);
      start_picture(pictures[i]);
      finish_pictures(pictures[i].name);
      done++;
      check_after_pictures(pictures[i].name, done, pictures[i].ctu_count);
    end
  endtask

  // Chroma QP mapped on each side of an edge and then averaged, with a curved table and QPs from 10 to 63
  task automatic test_chroma_qp(inout int done);
    run_pictures("chroma_qp", 1, done);
  endtask

  // Chroma segments whose two halves see different blocks, strengths and QPs
  task automatic test_chroma_halves(inout int done);
    run_pictures("chroma_halves", 3, done);
  endtask

  // Inner subblock edges four samples from a subblock transform edge, filtered with lengths 1
  task automatic test_subblock(inout int done);
    run_pictures("subblock", 1, done);
  endtask

  // Core resets at each delay after a read of ID starts its access phase, each judged at the ports
  task automatic core_reset_sweep();
    logic [31:0] read_data;
    bit error;
    bit completed;
    realtime done_time;
    reset_outcome_t outcome;
    int count[4] = '{0, 0, 0, 0};
    string label;
    $display("core reset sweep: a read of ID, and rst_n falling 1 to %0d clk cycles into its access phase", SWEEP_LAST_DELAY + 1);
    for (int delay = 0; delay <= SWEEP_LAST_DELAY; delay++) begin
      fork
        begin
          apb_transfer(0, REG_ID, 32'h0, read_data, error, completed);
          done_time = $realtime;
        end
        begin
          wait (penable === 1'b1);
          repeat (delay) @(posedge clk);
          core_reset(40, 0);
        end
      join
      label = $sformatf("core reset sweep, delay %0d", delay);
      outcome = judge_reset_access(label, completed, error, done_time, 1, read_data, ID_VALUE);
      count[int'(outcome)]++;
      $display("%s: %s, %0.1f ns after rst_n fell, pslverr %0d, prdata %08h", label, outcome_name(outcome),
               done_time - core_assert_time, error, read_data);

      // Check that the next access is served normally
      apb_expect(REG_ID, ID_VALUE, {label, ", next access"});
    end
    $display("core reset sweep: %0d completed before the reset, %0d in the reset, %0d refused after the release, %0d wrong",
             count[int'(ACCESS_BEFORE_RESET)], count[int'(ACCESS_IN_RESET)], count[int'(ACCESS_REFUSED)],
             count[int'(ACCESS_WRONG)]);
    check_static_registers("core reset sweep, reset values");

    // Start a write once the reset has taken effect: it must be refused after the release and change nothing
    fork
      core_reset(40, 0);
      begin
        wait (rst_n === 1'b0);
        repeat (3) @(posedge clk);
        apb_transfer(1, REG_PIC_SIZE, 32'h00800100, read_data, error, completed);
        done_time = $realtime;
      end
    join
    outcome = judge_reset_access("core reset sweep, write in the reset", completed, error, done_time, 0, read_data, 32'h0);
    $display("core reset sweep: write started in the reset %s, %0.1f ns after the release", outcome_name(outcome),
             done_time - core_release_time);
    if (outcome != ACCESS_REFUSED && outcome != ACCESS_WRONG)
      fail("core reset sweep: a write started in the reset completed without pslverr");
    apb_expect(REG_PIC_SIZE, shadow[5], "core reset sweep: PIC_SIZE after a write started in the reset");
  endtask

  // Core reset in mid-CTU with an APB access in flight, then an access in the first cycle after a reset
  task automatic test_core_reset();
    tb_picture first = test_picture("core_reset", 0, seed);
    tb_picture second = test_picture("core_reset", 1, seed);
    logic [31:0] read_data;
    bit error;
    bit completed;
    realtime done_time = 0;
    reset_outcome_t outcome;
    build_or_fail(first);
    build_or_fail(second);
    random_stalls = 1;
    configure(first);
    start_picture(first);
    wait_accepted(1500);
    $display("core reset 1: mid-CTU after %0d sample beats and %0d output beats, with a write to IRQ_ENABLE in flight",
             rec_accepted, flt_received);
    fork
      begin
        apb_transfer(1, REG_IRQ_ENABLE, 32'h3, read_data, error, completed);
        done_time = $realtime;
      end
      begin
        wait (penable === 1'b1);
        repeat (3) @(posedge clk);
        core_reset(60);
      end
    join
    outcome = judge_reset_access("core reset 1", completed, error, done_time, 0, read_data, 32'h0);
    $display("core reset 1: access in flight %s with pslverr %0d, %0.1f ns after rst_n fell",
             outcome_name(outcome), error, done_time - core_assert_time);

    // Expect reset values in both outcomes: the reset clears a write performed before it, and a refused one has no effect
    check_static_registers("core reset 1, reset values");
    apb_expect(REG_STATUS, 32'h0, "core reset 1: STATUS");
    apb_expect(REG_IRQ_STATUS, 32'h0, "core reset 1: IRQ_STATUS");
    apb_expect(REG_CTU_COUNT, 32'h0, "core reset 1: CTU_COUNT");
    apb_expect(REG_PICTURE_COUNT, 32'h0, "core reset 1: PICTURE_COUNT");
    if (irq !== 1'b0)
      fail("core reset 1: irq is set after the reset");
    core_reset_sweep();

    // interrupt the second picture, then write in the first pclk cycle after the release takes effect
    configure(second);
    start_picture(second);
    wait_accepted(rec_accepted + 2000);
    $display("core reset 2: mid-CTU after %0d sample beats and %0d output beats", rec_accepted, flt_received);
    core_reset(12);
    repeat (3) @(posedge clk);
    apb_write(REG_PIC_SIZE, {3'b0, 13'(second.height), 3'b0, 13'(second.width)});
    apb_expect(REG_PIC_SIZE, {3'b0, 13'(second.height), 3'b0, 13'(second.width)}, "core reset 2: write in the first cycle");
    $display("core reset 2: write in the first pclk cycle after the release done");
    check_static_registers("core reset 2, registers after the first write");

    // reset the second picture at points spread over its processing, so that resets meet every stage with work in it
    for (int k = 0; k < FLIGHT_RESETS; k++) begin
      int delay = FLIGHT_SPACING * (k + 1) + apb_random.range(0, FLIGHT_SPACING - 1);
      longint samples_before = rec_accepted;
      longint outputs_before = flt_received;
      configure(second);
      start_picture(second);
      repeat (delay) @(posedge clk);
      $display("core reset 3.%0d: %0d cycles into the picture, after %0d sample beats and %0d output beats", k, delay,
               rec_accepted - samples_before, flt_received - outputs_before);
      core_reset(8 + k % 5, 0);
    end

    // run the second picture whole
    $display("core reset 2: re-programming and running a whole picture");
    configure(second);
    start_picture(second);
    finish_pictures("core_reset_b");
    check_after_pictures("core_reset_b", 1, second.ctu_count);
  endtask

  // APB reset in mid-traffic with an access in flight and an access in the first cycle after it, then a core reset in test mode
  task automatic test_apb_reset();
    tb_picture picture = test_picture("apb_reset", 0, seed);
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit completed;
    build_or_fail(picture);
    random_stalls = 1;
    configure(picture);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    start_picture(picture);
    wait_accepted(1500);

    // reset with a write in flight, then a write in the first pclk cycle after the release
    $display("APB reset 1: after %0d sample beats, with a write to IRQ_ENABLE in flight", rec_accepted);
    fork
      apb_transfer(1, REG_IRQ_ENABLE, 32'h1, read_data, error, completed);
      begin
        wait (penable === 1'b1);
        @(posedge pclk);
        #(3.3);
        presetn = 0;
        psel = 0;
        penable = 0;
        repeat (5) @(posedge pclk);
        #(4.1);
        presetn = 1;
      end
    join
    apb_write(REG_IRQ_ENABLE, 32'h3);
    apb_read(REG_IRQ_ENABLE, value);
    $display("APB reset 1: access in flight %s, IRQ_ENABLE reads %08h after the write in the first cycle",
             completed ? "completed" : "abandoned", value);
    if (value !== 32'h3)
      fail($sformatf("APB reset 1: IRQ_ENABLE reads %08h after the write in the first cycle, expected 3", value));
    shadow[4] = 32'h3;
    check_static_registers("APB reset 1");

    // reset with a read in flight, then a read in the first pclk cycle after the release
    wait_accepted(rec_accepted + 1000);
    $display("APB reset 2: after %0d sample beats, with a read of ID in flight", rec_accepted);
    fork
      apb_transfer(0, REG_ID, 32'h0, read_data, error, completed);
      begin
        wait (penable === 1'b1);
        #(7.1);
        presetn = 0;
        psel = 0;
        penable = 0;
        repeat (4) @(posedge pclk);
        #(1.7);
        presetn = 1;
      end
    join
    apb_expect(REG_PIC_SIZE, shadow[5], "APB reset 2: read in the first cycle");
    $display("APB reset 2: access in flight %s, read in the first cycle done", completed ? "completed" : "abandoned");
    apb_expect(REG_ID, ID_VALUE, "APB reset 2: ID");
    apb_expect(REG_STATUS, 32'h1, "APB reset 2: STATUS while the picture runs");
    check_static_registers("APB reset 2");
    finish_pictures("apb_reset");
    check_after_pictures("apb_reset", 1, picture.ctu_count);
    repeat (5) @(posedge pclk);
    if (irq !== 1'b1)
      fail("APB reset: irq is not set after PICTURE_DONE with IRQ_ENABLE = 3");
    test_mode_core_reset();
  endtask

  // Core reset in test mode, and a write in the first pclk cycle after it
  // rst_n rises just after a clk edge. With a clk slower than pclk, the write's request then reaches the core within
  // the two cycles that the bypassed synchronizer would have added, so only a working bypass performs the write.
  task automatic test_mode_core_reset();
    logic [31:0] read_data;
    bit error;
    bit completed;
    $display("test-mode core reset: rst_n low for 12 clk cycles, then a write to IRQ_ENABLE in the first pclk cycle after it rises");
    between_edges(1);
    test_mode = 1;
    rst_n = 0;
    core_assert_time = $realtime;
    repeat (12) @(posedge clk);
    #(period_ns * 0.05);
    rst_n = 1;
    core_release_time = $realtime;
    shadow_reset();
    apb_transfer(1, REG_IRQ_ENABLE, 32'h1, read_data, error, completed);
    if (completed)
      $display("test-mode core reset: write completed with pslverr %0d, %0.1f ns after rst_n rose", error,
               $realtime - core_release_time);
    if (!completed || error !== 1'b0)
      fail("test-mode core reset: the write that started after rst_n rose was refused");
    else
      shadow[4] = 32'h1;

    // Check the reset values and the write, then return to functional mode
    check_static_registers("test-mode core reset");
    apb_expect(REG_STATUS, 32'h0, "test-mode core reset: STATUS");
    apb_expect(REG_IRQ_STATUS, 32'h0, "test-mode core reset: IRQ_STATUS");
    apb_expect(REG_PICTURE_COUNT, 32'h0, "test-mode core reset: PICTURE_COUNT");
    between_edges(1);
    test_mode = 0;
    apb_expect(REG_ID, ID_VALUE, "test-mode core reset: ID in functional mode");
  endtask

  // Wait for irq to reach a level within two clk and four pclk cycles of the IRQ_STATUS or IRQ_ENABLE change
  // The change lies somewhere in the access or at the last output beat, so the bench counts from the end of either.
  task automatic expect_irq(input logic level, input string label, input realtime change_time);
    realtime deadline = change_time + 2.0 * period_ns + 4.0 * PCLK_PERIOD_NS;
    while (irq !== level && $realtime < deadline)
      @(irq or posedge pclk);
    if (irq !== level)
      fail($sformatf("%s: irq is not %0d within two clk and four pclk cycles (%0.1f ns)", label, level,
                     deadline - change_time));
  endtask

  // Register map, access errors, writes while busy and the interrupt
  task automatic test_registers();
    tb_picture first = test_picture("registers", 0, seed);
    tb_picture second = test_picture("registers", 1, seed);
    tb_picture third = test_picture("registers", 2, seed);
    logic [11:0] unmapped[8] = '{12'h040, 12'h044, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    logic [31:0] data;
    logic [31:0] pattern;
    longint accepted;
    build_or_fail(first);
    build_or_fail(second);
    build_or_fail(third);

    // reset values
    $display("registers: reset values");
    for (int i = 0; i < REGISTER_COUNT; i++)
      apb_expect(register_offset(i), register_reset(i), "reset value");

    // read and write every RW field with two patterns
    $display("registers: read and write");
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        if (register_mask(i) == 0 || i == 3)
          continue;
        pattern = p == 0 ? 32'hFFFFFFFF : p == 1 ? 32'h0 : 32'(apb_random.next());
        if (i >= 16)
          pattern = pattern & 32'h3F3F3F3F;
        apb_write(register_offset(i), pattern);
      end
      check_static_registers($sformatf("read back, pattern %0d", p));
    end

    // paddr[1:0] is ignored
    apb_write(REG_VB_X0 + 12'h3, 32'h0123);
    apb_expect(REG_VB_X0 + 12'h1, 32'h0123, "byte address bits ignored");
    shadow[8] = 32'h0123;

    // writes to read-only registers and unmapped offsets fail and change nothing
    $display("registers: errors");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data !== 32'h0)
        fail($sformatf("unmapped offset %03h reads %08h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFFFFFF, 1);
    end
    apb_write(REG_ID, 32'h0, 1);
    apb_write(REG_STATUS, 32'hFFFFFFFF, 1);
    apb_write(REG_CTU_COUNT, 32'hFFFFFFFF, 1);
    apb_write(REG_PICTURE_COUNT, 32'hFFFFFFFF, 1);
    check_static_registers("after error accesses");
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_STATUS, 32'h0, "STATUS after a write");
    apb_expect(REG_CTU_COUNT, 32'h0, "CTU_COUNT after a write");
    apb_expect(REG_PICTURE_COUNT, 32'h0, "PICTURE_COUNT after a write");
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before any picture");
    apb_write(REG_CONTROL, 32'h0);
    if (irq !== 1'b0)
      fail("irq is set before any picture");

    // writes while BUSY, with the output held so that the picture stays in flight
    $display("registers: writes while busy");
    configure(first);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    output_hold = 1;
    start_picture(first);
    while (cdat_accepted == 0)
      @(posedge clk);
    apb_expect(REG_STATUS, 32'h1, "STATUS once the first coding beat is accepted");
    apb_write(REG_PIC_SIZE, 32'h00800080, 1);
    apb_write(REG_CHROMA_QP_OFFSET, 32'h0303, 1);
    apb_write(REG_VB_COUNT, 32'h11, 1);
    apb_write(REG_VB_X0, 32'h40, 1);
    apb_write(REG_VB_Y0 + 12'h8, 32'h40, 1);
    apb_write(REG_CB_QP_TABLE + 12'h8, 32'h01010101, 1);
    apb_write(REG_CR_QP_TABLE + 12'h3C, 32'h01010101, 1);
    apb_write(REG_CONTROL, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    check_static_registers("after writes while busy");
    apb_expect(REG_CTU_COUNT, 32'h0, "CTU_COUNT while the output is held");
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS while the output is held");
    if (irq !== 1'b0)
      fail("irq is set while the picture is in flight");

    // release the output; PICTURE_DONE and irq follow the last beat
    output_hold = 0;
    while (expect_queue.size() > 0 && !finished)
      @(posedge clk);
    expect_irq(1'b1, "PICTURE_DONE with its enable set", last_beat_time);
    finish_pictures("registers_a");
    check_after_pictures("registers_a", 1, first.ctu_count);

    // W1C: a zero changes nothing, a one clears and irq falls
    $display("registers: W1C and irq");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    if (irq !== 1'b1)
      fail("irq fell after writing 0 to IRQ_STATUS");
    apb_write(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "irq after clearing PICTURE_DONE", $realtime);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1");

    // a picture with the enable clear: no irq until the enable is set; clear ENABLE mid-picture
    apb_write(REG_IRQ_ENABLE, 32'h0);
    start_picture(second);
    wait_accepted(rec_accepted + 600);
    apb_write(REG_CONTROL, 32'h0);
    @(posedge pclk);
    accepted = rec_accepted + cdat_accepted;
    repeat (400) @(posedge clk);
    if (rec_accepted + cdat_accepted != accepted)
      fail($sformatf("%0d input beats accepted after ENABLE was cleared", rec_accepted + cdat_accepted - accepted));
    apb_expect(REG_STATUS, 32'h1, "STATUS with ENABLE clear in mid-picture");
    apb_write(REG_CONTROL, 32'h1);
    finish_pictures("registers_b");
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq is set with IRQ_ENABLE = 0");
    check_after_pictures("registers_b", 2, second.ctu_count);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "irq after setting IRQ_ENABLE", $realtime);
    apb_write(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "irq after clearing PICTURE_DONE", $realtime);

    // a header with a wrong position: HEADER_MISMATCH, and the output follows the computed position
    $display("registers: header mismatch");
    third.corrupt_position(0);
    configure(third);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    start_picture(third);
    finish_pictures("registers_c");
    apb_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a wrong header");
    expect_irq(1'b1, "HEADER_MISMATCH with its enable set", $realtime);
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing HEADER_MISMATCH");
    expect_irq(1'b0, "irq after clearing HEADER_MISMATCH", $realtime);
    apb_expect(REG_PICTURE_COUNT, 32'h3, "PICTURE_COUNT after three pictures");
    apb_expect(REG_CTU_COUNT, 32'h1, "CTU_COUNT of the one-CTU picture");
  endtask

  // Idle: configured, a short picture, then a window with no CTU in flight
  task automatic test_idle();
    tb_picture picture = test_picture("idle", 0, seed);
    longint beats;
    build_or_fail(picture);
    configure(picture);
    start_picture(picture);
    finish_pictures("idle");
    check_after_pictures("idle", 1, picture.ctu_count);
    beats = flt_received;

    // Hold the stream inputs still, as an idle reconstruction stage and parser do
    sources_quiet = 1;
    repeat (20) @(posedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (2500) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (flt_received != beats || rec_accepted != longint'(picture.sample_beats.size()))
      fail("stream traffic during the idle window");
  endtask

  // Run the test named by +test
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rate_random = new(longint'(seed) * 31 + 7);
    rec_random = new(longint'(seed) * 37 + 11);
    cdat_random = new(longint'(seed) * 41 + 13);
    flt_random = new(longint'(seed) * 43 + 19);
    apb_random = new(longint'(seed) * 17 + 3);
    rec_pattern = new(longint'(seed) * 47 + 23);
    cdat_pattern = new(longint'(seed) * 53 + 29);
    flt_pattern = new(longint'(seed) * 59 + 31);
    shadow_reset();
    #(0.001);
    $display("keelson_ilf_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stalls": test_stalls();
      "edges": test_edges();
      "slices": test_slices();
      "sao": test_sao();
      "wide": test_wide();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "idle": test_idle();
      "chroma_qp": begin
        int done = 0;
        test_chroma_qp(done);
      end
      "chroma_halves": begin
        int done = 0;
        test_chroma_halves(done);
      end
      "subblock": begin
        int done = 0;
        test_subblock(done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
