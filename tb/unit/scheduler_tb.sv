// Edge scheduler testbench
module scheduler_tb;
  import ilf_pkg::*;
  import ilf_buf_pkg::*;

  localparam int MAX_UNITS = 512;
  localparam int MAX_PICTURES = 16;
  localparam int MAX_CTUS = 256;
  localparam int LATE = 4;
  localparam int FIELDS = 35;

  // fields of one unit in the plan file
  localparam int F_CX = 0;
  localparam int F_CY = 1;
  localparam int F_UX = 2;
  localparam int F_UY = 3;
  localparam int F_X = 4;
  localparam int F_Y = 5;
  localparam int F_LUMA_COLS = 6;
  localparam int F_LUMA_ROWS = 7;
  localparam int F_CHROMA_COLS = 8;
  localparam int F_CHROMA_ROWS = 9;
  localparam int F_WS = 10;
  localparam int F_LEFT = 11;
  localparam int F_RIGHT = 12;
  localparam int F_TOP = 13;
  localparam int F_BELOW = 14;
  localparam int F_CTU_BELOW = 15;
  localparam int F_KEPT = 16;
  localparam int F_EDGE_OWN = 17;
  localparam int F_EDGE_LEFT = 18;
  localparam int F_EDGE_DEFERRED = 19;
  localparam int F_SLOT_OWN = 20;
  localparam int F_SLOT_LEFT = 21;
  localparam int F_ROW_STORE = 22;
  localparam int F_CTU_END = 23;
  localparam int F_PICTURE_END = 24;
  localparam int F_PICTURE_FIRST = 25;
  localparam int F_HAS_EDGE = 26;
  localparam int F_EDGE_RELEASE = 27;
  localparam int F_EDGE_AT_SAO = 28;
  localparam int F_HAS_SLOT = 29;
  localparam int F_SLOT_RELEASE = 30;
  localparam int F_HAS_ROW = 31;
  localparam int F_ROW_RELEASE = 32;
  localparam int F_LEFT_UNIT = 33;
  localparam int F_UP_UNIT = 34;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  // scheduler ports
  logic [12:0]  pic_width = 13'd64;
  logic [12:0]  pic_height = 13'd64;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [255:0] hdr_data = '0;
  logic         start_input;
  unit_t        input_unit;
  logic         input_busy = 1'b0;
  logic         start_pass;
  unit_t        pass_unit;
  header0_t     pass_header;
  header0_t     pass_left_header;
  logic         pass_busy = 1'b0;
  logic         pack_busy = 1'b0;
  logic         start_sao;
  unit_t        sao_unit;
  logic [255:0] sao_header;
  logic [255:0] sao_left_header;
  logic [96:0]  sao_above_params;
  logic [96:0]  sao_above_left_params;
  logic         sao_busy = 1'b0;
  logic         sao_above_ce;
  logic         sao_above_we;
  logic [5:0]   sao_above_addr;
  logic [255:0] sao_above_wdata;
  logic [255:0] sao_above_rdata;
  logic         busy;

  // plan of the run
  int plan [MAX_UNITS][FIELDS];
  int units;
  int pictures;
  int picture_size [MAX_PICTURES][3];
  int first_unit [MAX_PICTURES + 1];
  int first_ctu [MAX_PICTURES + 1];
  int picture_of [MAX_UNITS];
  int ctu_of [MAX_UNITS];
  logic [127:0] beat0 [MAX_CTUS];
  logic [127:0] beat1 [MAX_CTUS];

  // options
  int   seed = 1;
  bit   compare_plan = 1'b1;
  bit   stalls = 1'b0;
  bit   broken = 1'b0;
  string plan_file;

  // progress of each stage
  int inputs_started = 0;
  int passes_started = 0;
  int saos_started = 0;
  int headers_sent = 0;
  int input_done_at [MAX_UNITS];
  int pass_done_at [MAX_UNITS];
  int sao_done_at [MAX_UNITS];
  int input_end;
  int pass_end;
  int pack_end;
  int sao_end;
  int input_unit_index = -1;
  int pass_unit_index = -1;
  int sao_unit_index = -1;
  int late_since [3];
  int plan_differences = 0;
  int store_waits = 0;

  // stores as the contract's busy rules keep them
  int edge_holder [3];
  int slot_holder [4];
  int row_holder [2];
  int edge_holder_during [3];
  int slot_holder_during [4];
  int row_holder_during [2];
  int edge_taken [MAX_UNITS];
  int slot_taken [MAX_UNITS];
  int row_taken [MAX_UNITS];

  // stage outputs held since their start
  unit_t        held_pass_unit;
  unit_t        held_sao_unit;
  unit_t        held_input_unit;
  header0_t     held_pass_header;
  header0_t     held_pass_left;
  logic [255:0] held_sao_header;
  logic [255:0] held_sao_left;
  logic [96:0]  held_above;
  logic [96:0]  held_above_left;

  // sao_above memory
  logic [255:0] sao_memory [64];

  // random numbers of the run
  logic [31:0] random_state = 32'h1234_5678;

  ilf_edge_scheduler dut (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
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
    .picture_start         (1'b0),
    .picture_done          (1'b0),
    .busy                  (busy)
  );

  always #0.5 clk = !clk;

  // Step the random numbers
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Report a failed check
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // Read the plan file
  task automatic read_plan();
    int file;
    int count;
    int ctus;
    file = $fopen(plan_file, "r");
    if (file == 0) begin
      $display("FAIL cannot open plan file %s", plan_file);
      $finish;
    end
    count = $fscanf(file, "%d %d", pictures, units);
    if (count != 2 || pictures > MAX_PICTURES || units > MAX_UNITS) begin
      $display("FAIL plan file %s: bad counts", plan_file);
      $finish;
    end
    first_unit[0] = 0;
    first_ctu[0] = 0;
    for (int p = 0; p < pictures; p++) begin
      count = $fscanf(file, "%d %d %d", picture_size[p][0], picture_size[p][1], picture_size[p][2]);
      first_unit[p + 1] = first_unit[p] + picture_size[p][2];
      ctus = ((picture_size[p][0] + 127) / 128) * ((picture_size[p][1] + 127) / 128);
      first_ctu[p + 1] = first_ctu[p] + ctus;
    end
    if (first_ctu[pictures] > MAX_CTUS) begin
      $display("FAIL plan file %s: too many CTUs", plan_file);
      $finish;
    end
    for (int k = 0; k < units; k++) begin
      for (int f = 0; f < FIELDS; f++) begin
        count = $fscanf(file, "%d", plan[k][f]);
        if (count != 1) begin
          $display("FAIL plan file %s: unit %0d field %0d missing", plan_file, k, f);
          $finish;
        end
      end
    end
    $fclose(file);
    for (int p = 0; p < pictures; p++) begin
      for (int k = first_unit[p]; k < first_unit[p + 1]; k++) begin
        picture_of[k] = p;
        ctu_of[k] = first_ctu[p] + plan[k][F_CY] * ((picture_size[p][0] + 127) / 128) + plan[k][F_CX];
      end
    end
  endtask

  // Make the headers of every CTU
  task automatic make_headers();
    for (int p = 0; p < pictures; p++) begin
      int columns = (picture_size[p][0] + 127) / 128;
      int rows = (picture_size[p][1] + 127) / 128;
      for (int cy = 0; cy < rows; cy++) begin
        for (int cx = 0; cx < columns; cx++) begin
          int g = first_ctu[p] + cy * columns + cx;
          logic [127:0] fields0;
          logic [127:0] fields1;
          fields0 = {next_random(), next_random(), next_random(), next_random()};
          fields1 = {next_random(), next_random(), next_random(), next_random()};
          beat0[g] = {75'd0, fields0[52:18], 1'(cy == rows - 1 && cx == columns - 1), 1'(cx == columns - 1),
                      8'(cy), 8'(cx)};
          beat1[g] = {35'd0, fields1[92:0]};
        end
      end
    end
  endtask

  // Expected stage values of unit k
  function automatic int left_ctu(input int k);
    return (plan[k][F_UX] == 0 && plan[k][F_X] > 0) ? ctu_of[k] - 1 : ctu_of[k];
  endfunction

  function automatic header0_t pass_fields(input int g);
    return header0_t'({75'd0, beat0[g][52:18], 18'd0});
  endfunction

  function automatic logic [255:0] sao_fields(input int g);
    return {35'd0, beat1[g][92:0], 75'd0, beat0[g][52:18], 18'd0};
  endfunction

  function automatic logic [96:0] params_of(input int g);
    return {beat0[g][52:49], beat1[g][92:0]};
  endfunction

  function automatic int columns_of(input int k);
    return (picture_size[picture_of[k]][0] + 127) / 128;
  endfunction

  // Compare the placement fields of a unit
  task automatic check_place(input string stage, input unit_t unit, input int k);
    int e [FIELDS];
    e = plan[k];
    if (unit.ctu_x != 6'(e[F_CX]) || unit.ctu_y != 6'(e[F_CY]) || unit.ux != 1'(e[F_UX]) || unit.uy != 1'(e[F_UY])
        || unit.x != 13'(e[F_X]) || unit.y != 13'(e[F_Y])) begin
      fail($sformatf("%s unit %0d: order, CTU (%0d,%0d) unit (%0d,%0d) at (%0d,%0d), expected CTU (%0d,%0d) unit (%0d,%0d)",
                     stage, k, unit.ctu_x, unit.ctu_y, unit.ux, unit.uy, unit.x, unit.y,
                     e[F_CX], e[F_CY], e[F_UX], e[F_UY]));
    end
    if (unit.luma_cols != 4'(e[F_LUMA_COLS]) || unit.luma_rows != 5'(e[F_LUMA_ROWS])
        || unit.chroma_cols != 3'(e[F_CHROMA_COLS]) || unit.chroma_rows != 4'(e[F_CHROMA_ROWS])) begin
      fail($sformatf("%s unit %0d: size %0d x %0d, chroma %0d x %0d, expected %0d x %0d, %0d x %0d", stage, k,
                     unit.luma_cols, unit.luma_rows, unit.chroma_cols, unit.chroma_rows,
                     e[F_LUMA_COLS], e[F_LUMA_ROWS], e[F_CHROMA_COLS], e[F_CHROMA_ROWS]));
    end
    if (unit.ws != 1'(k % 2) || unit.ws != 1'(e[F_WS])) begin
      fail($sformatf("%s unit %0d: workspace %0d", stage, k, unit.ws));
    end
    if ({unit.left, unit.right, unit.top, unit.below, unit.ctu_below, unit.kept}
        != {1'(e[F_LEFT]), 1'(e[F_RIGHT]), 1'(e[F_TOP]), 1'(e[F_BELOW]), 1'(e[F_CTU_BELOW]), 1'(e[F_KEPT])}) begin
      fail($sformatf("%s unit %0d: neighbour flags left %0d right %0d top %0d below %0d ctu_below %0d kept %0d", stage,
                     k, unit.left, unit.right, unit.top, unit.below, unit.ctu_below, unit.kept));
    end
    if ({unit.ctu_end, unit.picture_end, unit.picture_first}
        != {1'(e[F_CTU_END]), 1'(e[F_PICTURE_END]), 1'(e[F_PICTURE_FIRST])}) begin
      fail($sformatf("%s unit %0d: completion flags %0d %0d %0d", stage, k, unit.ctu_end, unit.picture_end,
                     unit.picture_first));
    end
  endtask

  // Compare the store fields of a unit with the stores taken
  task automatic check_stores(input string stage, input unit_t unit, input int k);
    int e [FIELDS];
    int left;
    int expected_left_edge;
    int expected_left_slot;
    int expected_row;
    int expected_deferred;
    e = plan[k];
    left = e[F_LEFT_UNIT];
    expected_left_edge = (left >= 0) ? edge_taken[left] : 0;
    expected_left_slot = (left >= 0) ? slot_taken[left] : 0;
    expected_row = e[F_BELOW] ? row_taken[k] : (e[F_UY] ? row_taken[e[F_UP_UNIT]] : 0);
    expected_deferred = !e[F_KEPT] ? 0 : (e[F_UX] ? edge_taken[k] : expected_left_edge);
    if (unit.edge_own != 2'(e[F_HAS_EDGE] ? edge_taken[k] : 0) || unit.slot_own != 2'(e[F_HAS_SLOT] ? slot_taken[k] : 0)
        || unit.edge_left != 2'(expected_left_edge) || unit.slot_left != 2'(expected_left_slot)
        || unit.row_store != 1'(expected_row) || unit.edge_deferred != 2'(expected_deferred)) begin
      fail($sformatf("%s unit %0d: stores edge %0d/%0d/%0d slot %0d/%0d row %0d, expected %0d/%0d/%0d %0d/%0d %0d",
                     stage, k, unit.edge_own, unit.edge_left, unit.edge_deferred, unit.slot_own, unit.slot_left,
                     unit.row_store, e[F_HAS_EDGE] ? edge_taken[k] : 0, expected_left_edge, expected_deferred,
                     e[F_HAS_SLOT] ? slot_taken[k] : 0, expected_left_slot, expected_row));
    end
    if (unit.edge_own != 2'(e[F_EDGE_OWN]) || unit.slot_own != 2'(e[F_SLOT_OWN]) || unit.row_store != 1'(e[F_ROW_STORE])) begin
      plan_differences++;
    end
    if (compare_plan && (unit.edge_own != 2'(e[F_EDGE_OWN]) || unit.edge_left != 2'(e[F_EDGE_LEFT])
        || unit.edge_deferred != 2'(e[F_EDGE_DEFERRED]) || unit.slot_own != 2'(e[F_SLOT_OWN])
        || unit.slot_left != 2'(e[F_SLOT_LEFT]) || unit.row_store != 1'(e[F_ROW_STORE]))) begin
      fail($sformatf("%s unit %0d: stores differ from the planning model: edge %0d/%0d/%0d slot %0d/%0d row %0d, model %0d/%0d/%0d %0d/%0d %0d",
                     stage, k, unit.edge_own, unit.edge_left, unit.edge_deferred, unit.slot_own, unit.slot_left,
                     unit.row_store, e[F_EDGE_OWN], e[F_EDGE_LEFT], e[F_EDGE_DEFERRED], e[F_SLOT_OWN],
                     e[F_SLOT_LEFT], e[F_ROW_STORE]));
    end
  endtask

  // Free the stores whose last reader is unit m at the end of its passes (sao = 0) or SAO (sao = 1)
  task automatic free_stores(input int m, input bit sao);
    for (int s = 0; s < 3; s++) begin
      if (edge_holder[s] >= 0 && plan[edge_holder[s]][F_EDGE_RELEASE] == m
          && plan[edge_holder[s]][F_EDGE_AT_SAO] == int'(sao)) begin
        edge_holder[s] = -1;
      end
    end
    if (sao) begin
      for (int s = 0; s < 4; s++) begin
        if (slot_holder[s] >= 0 && plan[slot_holder[s]][F_SLOT_RELEASE] == m) begin
          slot_holder[s] = -1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (row_holder[s] >= 0 && plan[row_holder[s]][F_ROW_RELEASE] == m) begin
          row_holder[s] = -1;
        end
      end
    end
  endtask

  // Check and record the stores that the passes of unit k take
  task automatic take_stores(input int k);
    int first;
    if (plan[k][F_HAS_EDGE]) begin
      first = -1;
      for (int s = 2; s >= 0; s--) begin
        if (edge_holder_during[s] < 0) first = s;
      end
      if (edge_holder_during[pass_unit.edge_own] >= 0 || edge_holder[pass_unit.edge_own] >= 0) begin
        fail($sformatf("passes of unit %0d take edge store %0d, busy for unit %0d", k, pass_unit.edge_own,
                       edge_holder_during[pass_unit.edge_own]));
      end else if (int'(pass_unit.edge_own) != first) begin
        fail($sformatf("passes of unit %0d take edge store %0d, first free %0d", k, pass_unit.edge_own, first));
      end
      edge_taken[k] = pass_unit.edge_own;
      edge_holder[pass_unit.edge_own] = k;
    end
    if (plan[k][F_HAS_SLOT]) begin
      first = -1;
      for (int s = 3; s >= 0; s--) begin
        if (slot_holder_during[s] < 0) first = s;
      end
      if (slot_holder_during[pass_unit.slot_own] >= 0 || slot_holder[pass_unit.slot_own] >= 0) begin
        fail($sformatf("passes of unit %0d take margin slot %0d, busy for unit %0d", k, pass_unit.slot_own,
                       slot_holder_during[pass_unit.slot_own]));
      end else if (int'(pass_unit.slot_own) != first) begin
        fail($sformatf("passes of unit %0d take margin slot %0d, first free %0d", k, pass_unit.slot_own, first));
      end
      slot_taken[k] = pass_unit.slot_own;
      slot_holder[pass_unit.slot_own] = k;
    end
    if (plan[k][F_HAS_ROW]) begin
      first = -1;
      for (int s = 1; s >= 0; s--) begin
        if (row_holder_during[s] < 0) first = s;
      end
      if (row_holder_during[pass_unit.row_store] >= 0 || row_holder[pass_unit.row_store] >= 0) begin
        fail($sformatf("passes of unit %0d take row store %0d, busy for unit %0d", k, pass_unit.row_store,
                       row_holder_during[pass_unit.row_store]));
      end else if (int'(pass_unit.row_store) != first) begin
        fail($sformatf("passes of unit %0d take row store %0d, first free %0d", k, pass_unit.row_store, first));
      end
      row_taken[k] = pass_unit.row_store;
      row_holder[pass_unit.row_store] = k;
    end
  endtask

  // Length of a stage
  function automatic int stage_length(input int steady);
    if (stalls) begin
      return pick(10, 2500);
    end
    return steady + pick(0, 60);
  endfunction

  // sao_above: one access a cycle, read data in the next cycle
  always @(posedge clk) begin
    if (sao_above_ce) begin
      if (sao_above_we) begin
        sao_memory[sao_above_addr] <= sao_above_wdata;
      end else begin
        sao_above_rdata <= sao_memory[sao_above_addr];
      end
    end
  end

  // Check each start against the stage table, then step the engines and the header source
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      check_starts();
      check_prompt();
      edge_holder_during = edge_holder;
      slot_holder_during = slot_holder;
      row_holder_during = row_holder;
      step_engines();
      step_headers();
    end
  end

  // Headers as the boundary-strength unit hands them over; a new picture size is set once every
  // unit of the picture before has entered
  int header_wait = 0;
  int header_picture = 0;

  task automatic step_headers();
    if (hdr_valid && hdr_ready) begin
      headers_sent++;
      hdr_valid <= 1'b0;
      header_wait = pick(0, stalls ? 400 : 20);
    end else if (!hdr_valid && headers_sent < first_ctu[pictures]) begin
      if (headers_sent == first_ctu[header_picture]) begin
        // set the size of the next picture once its predecessor's units have all entered
        if (inputs_started >= first_unit[header_picture]) begin
          pic_width <= 13'(picture_size[header_picture][0]);
          pic_height <= 13'(picture_size[header_picture][1]);
          header_picture++;
        end
      end else if (header_wait > 0) begin
        header_wait--;
      end else begin
        hdr_valid <= 1'b1;
        hdr_data <= {beat1[headers_sent], beat0[headers_sent]};
      end
    end
  endtask

  // Engines: busy from the cycle after the start pulse for their stage's length
  int input_raise = -1;
  bit input_loose = 1'b0;

  task automatic step_engines();
    if (start_input) begin
      input_unit_index = inputs_started - 1;
      input_end = cycle + stage_length(780);
      input_loose = stalls && pick(0, 1) == 1;
      // the broken engine raises busy two cycles after the start pulse instead of one
      input_busy <= !broken;
      input_raise = cycle + 1;
    end else if (input_unit_index >= 0 && input_done_at[input_unit_index] < 0) begin
      if (broken && cycle == input_raise) begin
        input_busy <= 1'b1;
      end
      // The last tile waits for the SAO of the unit two before to read the word that it replaces;
      // with stalls the output stage may still read other words then
      if (cycle >= input_end && (input_unit_index < 2 || sao_done_at[input_unit_index - 2] >= 0 || input_loose)) begin
        input_busy <= 1'b0;
        input_done_at[input_unit_index] = cycle;
      end
    end
    if (start_pass) begin
      pass_unit_index = passes_started - 1;
      pass_end = cycle + stage_length(700);
      pack_end = pass_end + pick(0, stalls ? 60 : 12);
      pass_busy <= 1'b1;
      pack_busy <= 1'b1;
    end else if (pass_unit_index >= 0 && pass_done_at[pass_unit_index] < 0) begin
      if (cycle >= pass_end) begin
        pass_busy <= 1'b0;
      end
      if (cycle >= pack_end) begin
        pack_busy <= 1'b0;
        pass_done_at[pass_unit_index] = cycle;
        free_stores(pass_unit_index, 1'b0);
      end
    end
    if (start_sao) begin
      sao_unit_index = saos_started - 1;
      sao_end = cycle + stage_length(800);
      sao_busy <= 1'b1;
    end else if (sao_unit_index >= 0 && cycle >= sao_end && sao_done_at[sao_unit_index] < 0) begin
      sao_busy <= 1'b0;
      sao_done_at[sao_unit_index] = cycle;
      free_stores(sao_unit_index, 1'b1);
    end
  endtask

  // Check every start against the stage table, and each stage's unit and headers. Values read here
  // are those of the cycle that just ended; a start pulse seen now was decided the cycle before,
  // on the stores as they stood after the previous clock edge.
  task automatic check_starts();
    if (start_input) begin
      int k = inputs_started;
      if (k >= units) begin
        fail("input of a unit past the plan");
      end else begin
        check_place("input", input_unit, k);
        if (input_unit.edge_own != 2'd0 || input_unit.slot_own != 2'd0 || input_unit.row_store != 1'b0) begin
          fail($sformatf("input unit %0d: stores set before its passes", k));
        end
        if (k >= 2 && saos_started < k - 1) begin
          fail($sformatf("input of unit %0d starts before the SAO of unit %0d", k, k - 2));
        end
        if (k >= 1 && (input_done_at[k - 1] < 0 || input_done_at[k - 1] > cycle - 2)) begin
          fail($sformatf("input of unit %0d starts before the input of unit %0d is complete", k, k - 1));
        end
        if (headers_sent <= ctu_of[k]) begin
          fail($sformatf("input of unit %0d starts before its CTU's header", k));
        end
      end
      held_input_unit = input_unit;
      inputs_started++;
    end else if (inputs_started > 0 && input_done_at[inputs_started - 1] < 0 && input_unit != held_input_unit) begin
      fail("input unit changes during its stage");
    end

    if (start_pass) begin
      int k = passes_started;
      if (k >= inputs_started) begin
        fail($sformatf("passes of unit %0d start before its input", k));
      end else begin
        check_place("passes", pass_unit, k);
        if (input_done_at[k] < 0 || input_done_at[k] > cycle - 2) begin
          fail($sformatf("passes of unit %0d start before its input is complete", k));
        end
        if (k >= 1 && (pass_done_at[k - 1] < 0 || pass_done_at[k - 1] > cycle - 2)) begin
          fail($sformatf("passes of unit %0d start before the passes of unit %0d end", k, k - 1));
        end
        take_stores(k);
        check_stores("passes", pass_unit, k);
        if (pass_header != pass_fields(ctu_of[k]) || pass_left_header != pass_fields(left_ctu(k))) begin
          fail($sformatf("passes of unit %0d: headers differ", k));
        end
      end
      held_pass_unit = pass_unit;
      held_pass_header = pass_header;
      held_pass_left = pass_left_header;
      passes_started++;
    end else if (passes_started > 0 && (pass_unit != held_pass_unit || pass_header != held_pass_header
                                        || pass_left_header != held_pass_left)) begin
      fail("pass unit or headers change during the passes");
    end

    if (start_sao) begin
      int k = saos_started;
      if (k >= passes_started) begin
        fail($sformatf("SAO of unit %0d starts before its passes", k));
      end else begin
        int g = ctu_of[k];
        int columns = columns_of(k);
        check_place("SAO", sao_unit, k);
        check_stores("SAO", sao_unit, k);
        if (pass_done_at[k] < 0 || pass_done_at[k] > cycle - 2) begin
          fail($sformatf("SAO of unit %0d starts before its passes and packed words are done", k));
        end
        if (k >= 1 && (sao_done_at[k - 1] < 0 || sao_done_at[k - 1] > cycle - 2)) begin
          fail($sformatf("SAO of unit %0d starts before the SAO of unit %0d has read its last word", k, k - 1));
        end
        if (sao_header != sao_fields(g) || sao_left_header != sao_fields(left_ctu(k))) begin
          fail($sformatf("SAO of unit %0d: headers differ", k));
        end
        if (plan[k][F_CY] > 0) begin
          int above = g - columns;
          int above_left = left_ctu(k) - columns;
          if (sao_above_params != params_of(above)) begin
            fail($sformatf("SAO of unit %0d: parameters above %h, expected %h", k, sao_above_params,
                           params_of(above)));
          end
          if (sao_above_left_params != params_of(above_left)) begin
            fail($sformatf("SAO of unit %0d: parameters above left %h, expected %h", k, sao_above_left_params,
                           params_of(above_left)));
          end
        end
      end
      held_sao_unit = sao_unit;
      held_sao_header = sao_header;
      held_sao_left = sao_left_header;
      held_above = sao_above_params;
      held_above_left = sao_above_left_params;
      saos_started++;
    end else if (saos_started > 0 && (sao_unit != held_sao_unit || sao_header != held_sao_header
                                      || sao_left_header != held_sao_left || sao_above_params != held_above
                                      || sao_above_left_params != held_above_left)) begin
      fail("SAO unit or headers change during the SAO");
    end
  endtask

  // Check that each stage starts within a few cycles once the stage table allows it
  task automatic check_prompt();
    bit ready [3];
    int k;
    k = inputs_started;
    ready[0] = k < units && headers_sent > ctu_of[k] && (k < 2 || saos_started >= k - 1)
               && (k == 0 || input_done_at[k - 1] >= 0) && !start_input;
    k = passes_started;
    ready[1] = k < inputs_started && input_done_at[k] >= 0 && (k == 0 || pass_done_at[k - 1] >= 0) && !start_pass;
    if (ready[1]) begin
      bit edge_free = 1'b0;
      bit slot_free = 1'b0;
      bit row_free = 1'b0;
      for (int s = 0; s < 3; s++) edge_free |= edge_holder[s] < 0;
      for (int s = 0; s < 4; s++) slot_free |= slot_holder[s] < 0;
      for (int s = 0; s < 2; s++) row_free |= row_holder[s] < 0;
      ready[1] = (!plan[k][F_HAS_EDGE] || edge_free) && (!plan[k][F_HAS_SLOT] || slot_free)
                 && (!plan[k][F_HAS_ROW] || row_free);
      store_waits += int'(!ready[1]);
    end
    k = saos_started;
    ready[2] = k < passes_started && pass_done_at[k] >= 0 && (k == 0 || sao_done_at[k - 1] >= 0) && !start_sao;
    for (int s = 0; s < 3; s++) begin
      if (!ready[s]) begin
        late_since[s] = -1;
      end else if (late_since[s] < 0) begin
        late_since[s] = cycle;
      end else if (cycle - late_since[s] == LATE) begin
        fail($sformatf("%s of unit %0d allowed since cycle %0d but not started",
                       s == 0 ? "input" : (s == 1 ? "passes" : "SAO"),
                       s == 0 ? inputs_started : (s == 1 ? passes_started : saos_started), late_since[s]));
      end
    end
  endtask

  initial begin
    int limit;
    string mode;
    if (!$value$plusargs("plan=%s", plan_file)) begin
      $display("FAIL no +plan=FILE given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    stalls = $test$plusargs("stalls");
    broken = $test$plusargs("broken");
    compare_plan = !stalls;
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    void'(next_random());
    read_plan();
    make_headers();
    for (int k = 0; k < MAX_UNITS; k++) begin
      input_done_at[k] = -1;
      pass_done_at[k] = -1;
      sao_done_at[k] = -1;
      edge_taken[k] = 0;
      slot_taken[k] = 0;
      row_taken[k] = 0;
    end
    edge_holder = '{default: -1};
    slot_holder = '{default: -1};
    row_holder = '{default: -1};
    late_since = '{default: -1};
    if (stalls) begin
      mode = "long random stage times, stores checked against the busy flags";
    end else begin
      mode = "steady stage times, stores checked against the busy flags and the planning model";
    end
    if (broken) begin
      mode = {mode, ", broken input engine"};
    end
    $display("scheduler: %0d pictures, %0d units, plan %s, seed %0d, %s", pictures, units, plan_file, seed, mode);
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    limit = units * (stalls ? 8000 : 2000) + 1000;
    while (saos_started < units || sao_busy || pass_busy || pack_busy || input_busy) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("no progress: %0d inputs, %0d passes, %0d SAO started", inputs_started, passes_started,
                       saos_started));
        break;
      end
      if (cycle % 20000 == 0) begin
        $display("scheduler: cycle %0d, %0d of %0d units in SAO", cycle, saos_started, units);
      end
    end
    repeat (10) @(posedge clk);
    for (int s = 0; s < 3; s++) if (edge_holder[s] >= 0) fail($sformatf("edge store %0d still held", s));
    for (int s = 0; s < 4; s++) if (slot_holder[s] >= 0) fail($sformatf("margin slot %0d still held", s));
    for (int s = 0; s < 2; s++) if (row_holder[s] >= 0) fail($sformatf("row store %0d still held", s));
    if (dut.edge_busy != 3'd0 || dut.slot_busy != 4'd0 || dut.row_busy != 2'd0) begin
      fail($sformatf("scheduler flags left busy: edge %b slot %b row %b", dut.edge_busy, dut.slot_busy, dut.row_busy));
    end
    if (inputs_started != units || passes_started != units || saos_started != units) begin
      fail($sformatf("%0d inputs, %0d passes, %0d SAO started of %0d units", inputs_started, passes_started,
                     saos_started, units));
    end
    $display("scheduler: %0d units in %0d cycles, %0d per unit; passes held %0d cycles for a store; %0d stage units with stores other than the planning model's",
             units, cycle, cycle / units, store_waits, plan_differences);
    if (errors == 0) begin
      $display("PASS scheduler");
    end else begin
      $display("FAIL scheduler: %0d errors", errors);
    end
    $finish;
  end

endmodule
