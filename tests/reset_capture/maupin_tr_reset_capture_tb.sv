`timescale 1ns/1ps

module maupin_tr_reset_capture_tb;

  localparam int CLK_PERIOD_PS = 941;
  localparam int COPIES = 19;
  localparam int TILES = 16;
  localparam int OFFSETS = 48;
  localparam int LEADS = 6;
  localparam int KINDS = 3;
  localparam int EVENTS = OFFSETS * LEADS * KINDS;
  localparam int SETTLE_CYCLES = 40;
  localparam int WATCHDOG_NS = 400000;

  localparam int KIND_COMMIT = 0;
  localparam int KIND_ROW = 1;
  localparam int KIND_TAP = 2;

  localparam int FELL_APART = 0;
  localparam int ROSE_APART = 1;
  localparam int SHADOW_ROWS_APART = 2;
  localparam int ACTIVE_ROWS_APART = 3;
  localparam int SHADOW_TAPS_APART = 4;
  localparam int ACTIVE_TAPS_APART = 5;
  localparam int INPUT_OFF_DELAY = 6;
  localparam int TOKEN_OFF_STAGE = 7;
  localparam int SETUP_REFUSED = 8;
  localparam int FAILURE_KINDS = 9;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h018;
  localparam logic [11:0] ADDRESS_COEF = 12'h100;
  localparam logic [11:0] ADDRESS_BE_TAP = 12'h200;

  typedef struct packed {
    int kind;
    int lead;
    int bin;
    int offset_ps;
  } plan_t;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          smp_valid = 1'b0;
  logic [767:0]  smp_data = '0;
  logic [63:0]   sym_valid;
  logic [1023:0] sym_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = HTRANS_IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = 3'd0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic          ahb_hmastlock = 1'b0;
  logic          ahb_hready;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [17:0]   scan_in = '0;
  logic [17:0]   scan_out;

  // clocks
  // 471 ps low and 470 ps high keep the period at 941 ps on the 1 ps grid
  always begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  always #1.25 hclk = ~hclk;

  assign ahb_hready = ahb_hreadyout;

  maupin_tr dut (.*);

  // copy 0 is the top's, 1 the input stage's, 2 the output stage's, 3 + j transport j's
  function automatic int delay_ps(input int copy);
    return 30 + 48 * ((7 * copy + 9) % COPIES);
  endfunction

  logic [COPIES-1:0] copy_value;
  logic [COPIES-1:0] copy_input;

  // delayed copies of the synchronizer output
  // a force in this simulator follows a variable that a process writes by blocking assignment, but not a
  // net behind a delayed assign nor a nonblocking write, so each copy is handed on through such a variable
  for (genvar c = 0; c < COPIES; c++) begin : g_delay
    localparam int DELAY_PS = delay_ps(c);
    logic late;
    logic held;

    assign #(DELAY_PS / 1000.0) late = dut.reset_sync_n;

    always @(late) begin
      held = late;
    end
  end

  // the top's copy reads the shared net, which takes no force of its own, so a bench flop on its own
  // delayed copy stands in for that register
  logic top_register = 1'b0;
  logic top_copy = 1'b0;

  always @(posedge clk) begin
    top_register <= g_delay[0].held;
  end

  always @(top_register) begin
    top_copy = top_register;
  end

  // each copy's input on its own delay
  initial begin
    force dut.compute_reset_n = top_copy;
    force dut.u_input_stage.reset_sync_n = g_delay[1].held;
    force dut.u_output_stage.reset_sync_n = g_delay[2].held;
  end

  assign copy_input[0] = g_delay[0].held;
  assign copy_input[1] = dut.u_input_stage.reset_sync_n;
  assign copy_input[2] = dut.u_output_stage.reset_sync_n;
  assign copy_value[0] = dut.compute_reset_n;
  assign copy_value[1] = dut.u_input_stage.reset_n;
  assign copy_value[2] = dut.u_output_stage.reset_n;

  for (genvar j = 0; j < TILES; j++) begin : g_transport
    initial force dut.u_input_stage.g_window[j].u_transport.reset_sync_n = g_delay[3 + j].held;

    assign copy_input[3 + j] = dut.u_input_stage.g_window[j].u_transport.reset_sync_n;
    assign copy_value[3 + j] = dut.u_input_stage.g_window[j].u_transport.reset_n;
  end

  // banks of every tile
  logic [tr_pkg::PHASES-1:0][31:0] shadow_rows [TILES];
  logic [tr_pkg::PHASES-1:0][31:0] active_rows [TILES];
  logic [3:0][15:0]                shadow_taps [TILES];
  logic [3:0][15:0]                active_taps [TILES];

  for (genvar j = 0; j < TILES; j++) begin : g_bank
    assign shadow_rows[j] = dut.g_tile[j].u_tile.u_coef_bank.shadow_rows;
    assign active_rows[j] = dut.g_tile[j].u_tile.u_coef_bank.active_rows;
    assign shadow_taps[j] = dut.g_tile[j].u_tile.u_band_edge_ted.shadow_taps;
    assign active_taps[j] = dut.g_tile[j].u_tile.u_band_edge_ted.active_taps;
  end

  // edge times of the shared net and of each copy's input
  // these processes also wake when their own signal has not changed, so each keeps the last value it saw
  realtime net_fell;
  realtime net_rose;
  realtime input_fell [COPIES];
  realtime input_rose [COPIES];
  logic    net_last = 1'b0;
  logic    input_last [COPIES];

  always @(dut.reset_sync_n) begin
    if (dut.reset_sync_n !== net_last) begin
      if (dut.reset_sync_n) net_rose = $realtime;
      else net_fell = $realtime;
      net_last = dut.reset_sync_n;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_input
    initial input_last[c] = 1'b0;

    always @(copy_input[c]) begin
      if (copy_input[c] !== input_last[c]) begin
        if (copy_input[c]) input_rose[c] = $realtime;
        else input_fell[c] = $realtime;
        input_last[c] = copy_input[c];
      end
    end
  end

  // copy edges, by the cycle they open
  int cycle = -1;
  int copy_fell [COPIES];
  int copy_rose [COPIES];
  logic [COPIES-1:0] copy_last = '0;

  always @(negedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (copy_value[c] !== copy_last[c]) begin
        if (copy_value[c]) copy_rose[c] = cycle;
        else copy_fell[c] = cycle;
      end
    end
    copy_last = copy_value;
  end

  // stimulus state of the running event
  plan_t planned;
  bit    armed = 1'b0;
  int    fall_cycle = -1;
  int    rise_cycle = -1;
  int    hold_cycles;
  int    rise_offset_ps;
  int    fall_stage;

  function automatic int token_stage();
    if (dut.u_reg_block.write) return 0;
    if (dut.bus_wr_en || dut.bus_commit) return 1;
    if (|dut.tile_cfg_wr_en || |dut.tile_cfg_commit) return 2;
    if (dut.g_tile[0].u_tile.write_t1 || dut.g_tile[0].u_tile.commit_request_t1) return 3;
    if (dut.g_tile[0].u_tile.write_t2 || dut.g_tile[0].u_tile.commit_t2) return 4;
    if (dut.g_tile[0].u_tile.write_t3 || dut.g_tile[0].u_tile.commit_t3) return 5;
    return -1;
  endfunction

  // the request synchronizer's first stage gives one cycle of notice before the access is performed, so
  // that a lead of zero can still drop rst_n early in the access cycle
  always @(negedge clk) begin
    if (armed && dut.u_reg_block.u_request_sync.stage_1 && !dut.u_reg_block.request_synced) begin
      armed = 1'b0;
      fall_cycle = cycle + 1 + planned.lead;
      rise_cycle = fall_cycle + hold_cycles;
    end
  end

  always @(posedge clk) begin
    int n;
    n = cycle + 1;
    cycle <= n;
    if (n == fall_cycle) begin
      fork
        begin
          #(real'(planned.offset_ps) / 1000.0);
          fall_stage = token_stage();
          rst_n = 1'b0;
        end
      join_none
    end
    if (n == rise_cycle) begin
      fork
        begin
          #(real'(rise_offset_ps) / 1000.0);
          rst_n = 1'b1;
        end
      join_none
    end
  end

  // one transfer at a time, address phase then data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge hclk);
    error = ahb_hresp;
    @(posedge hclk);
  endtask

  // failure counts, with the first event of each kind
  int    failures [FAILURE_KINDS];
  string first_failure [FAILURE_KINDS];
  int    failed_events = 0;
  int    bench_faults = 0;
  int    events_run = 0;
  int    stage_events [LEADS];
  int    kind_events [KINDS];
  int    bin_events [OFFSETS];
  int    offset_low = CLK_PERIOD_PS;
  int    offset_high = 0;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_COMMIT: return "commit";
      KIND_ROW: return "row write";
      default: return "tap write";
    endcase
  endfunction

  function automatic string failure_name(input int failure);
    case (failure)
      FELL_APART: return "copies fell at different edges";
      ROSE_APART: return "copies rose at different edges";
      SHADOW_ROWS_APART: return "tiles differ in shadow rows";
      ACTIVE_ROWS_APART: return "tiles differ in active rows";
      SHADOW_TAPS_APART: return "tiles differ in shadow taps";
      ACTIVE_TAPS_APART: return "tiles differ in active taps";
      INPUT_OFF_DELAY: return "copy inputs off their delays";
      TOKEN_OFF_STAGE: return "tokens off their planned stage";
      default: return "setup writes refused";
    endcase
  endfunction

  function automatic string stage_name(input int stage);
    case (stage)
      0: return "register";
      1: return "bus";
      2: return "spine";
      3: return "t1";
      4: return "t2";
      default: return "t3";
    endcase
  endfunction

  task automatic note(input int failure, input string detail);
    if (failures[failure] == 0) first_failure[failure] = detail;
    failures[failure]++;
  endtask

  // coefficient words
  logic [31:0] row_word [tr_pkg::PHASES];
  logic [15:0] tap_word [4];

  function automatic logic [31:0] fresh_row(input int row);
    row_word[row] = row_word[row] ^ 32'($urandom_range(32'hFFFF_FFFE) + 1);
    return row_word[row];
  endfunction

  function automatic logic [31:0] fresh_tap(input int tap);
    tap_word[tap] = tap_word[tap] ^ 16'($urandom_range(16'hFFFE) + 1);
    return {16'($urandom), tap_word[tap]};
  endfunction

  task automatic setup_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error) note(SETUP_REFUSED, $sformatf("write of %03h at %0.3f ns", address, $realtime));
  endtask

  task automatic load_banks();
    for (int r = 0; r < tr_pkg::PHASES; r++) setup_write(ADDRESS_COEF + 12'(4 * r), fresh_row(r));
    for (int q = 0; q < 4; q++) setup_write(ADDRESS_BE_TAP + 12'(4 * q), fresh_tap(q));
    setup_write(ADDRESS_COMMIT, 32'd1);
  endtask

  // events: every kind at every lead and every offset bin, in random order
  plan_t plans [EVENTS];

  function automatic bit on_edge(input int offset);
    for (int c = 0; c < COPIES; c++) begin
      if (offset + delay_ps(c) == CLK_PERIOD_PS) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic plan_events();
    int index;
    int low;
    int high;
    plan_t swap;
    index = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int lead = 0; lead < LEADS; lead++) begin
        for (int bin = 0; bin < OFFSETS; bin++) begin
          low = bin * CLK_PERIOD_PS / OFFSETS + 2;
          high = (bin + 1) * CLK_PERIOD_PS / OFFSETS - 2;
          plans[index].kind = kind;
          plans[index].lead = lead;
          plans[index].bin = bin;
          // an input that changes exactly at an edge would race the copy that samples it
          do plans[index].offset_ps = $urandom_range(high, low);
          while (on_edge(plans[index].offset_ps));
          index++;
        end
      end
    end
    for (int i = EVENTS - 1; i > 0; i--) begin
      index = $urandom_range(i);
      swap = plans[i];
      plans[i] = plans[index];
      plans[index] = swap;
    end
  endtask

  task automatic check_event(input plan_t plan);
    string where;
    int first;
    int last;
    bit failed;
    bit faulty;
    bit repair;
    int tile;
    where = $sformatf("%s, lead %0d, %0d ps", kind_name(plan.kind), plan.lead, plan.offset_ps);
    failed = 1'b0;
    faulty = 1'b0;
    repair = 1'b0;

    // copies
    first = copy_fell[0];
    last = copy_fell[0];
    foreach (copy_fell[c]) begin
      if (copy_fell[c] < first) first = copy_fell[c];
      if (copy_fell[c] > last) last = copy_fell[c];
    end
    if (first != last || first <= fall_cycle) begin
      note(FELL_APART, $sformatf("%s, edges %0d to %0d after the fall", where,
                                 first - fall_cycle, last - fall_cycle));
      failed = 1'b1;
    end
    first = copy_rose[0];
    last = copy_rose[0];
    foreach (copy_rose[c]) begin
      if (copy_rose[c] < first) first = copy_rose[c];
      if (copy_rose[c] > last) last = copy_rose[c];
    end
    if (first != last || first <= rise_cycle) begin
      note(ROSE_APART, $sformatf("%s, edges %0d to %0d after the rise", where,
                                 first - rise_cycle, last - rise_cycle));
      failed = 1'b1;
    end

    // banks, tile against tile
    tile = 0;
    for (int j = 1; j < TILES && tile == 0; j++) if (shadow_rows[j] !== shadow_rows[0]) tile = j;
    if (tile != 0) note(SHADOW_ROWS_APART, $sformatf("%s, tiles 0 and %0d", where, tile));
    repair |= tile != 0;
    tile = 0;
    for (int j = 1; j < TILES && tile == 0; j++) if (active_rows[j] !== active_rows[0]) tile = j;
    if (tile != 0) note(ACTIVE_ROWS_APART, $sformatf("%s, tiles 0 and %0d", where, tile));
    repair |= tile != 0;
    tile = 0;
    for (int j = 1; j < TILES && tile == 0; j++) if (shadow_taps[j] !== shadow_taps[0]) tile = j;
    if (tile != 0) note(SHADOW_TAPS_APART, $sformatf("%s, tiles 0 and %0d", where, tile));
    repair |= tile != 0;
    tile = 0;
    for (int j = 1; j < TILES && tile == 0; j++) if (active_taps[j] !== active_taps[0]) tile = j;
    if (tile != 0) note(ACTIVE_TAPS_APART, $sformatf("%s, tiles 0 and %0d", where, tile));
    repair |= tile != 0;
    failed |= repair;

    // the bench itself: delays in place, token where planned
    foreach (input_fell[c]) begin
      if (input_fell[c] - net_fell - delay_ps(c) / 1000.0 > 0.0005 ||
          input_fell[c] - net_fell - delay_ps(c) / 1000.0 < -0.0005 ||
          input_rose[c] - net_rose - delay_ps(c) / 1000.0 > 0.0005 ||
          input_rose[c] - net_rose - delay_ps(c) / 1000.0 < -0.0005) begin
        note(INPUT_OFF_DELAY, $sformatf("%s, copy %0d: %0.3f and %0.3f ns, %0d ps planned", where, c,
                                        input_fell[c] - net_fell, input_rose[c] - net_rose, delay_ps(c)));
        faulty = 1'b1;
        break;
      end
    end
    if (fall_stage != plan.lead) begin
      note(TOKEN_OFF_STAGE, $sformatf("%s, token in stage %0d", where, fall_stage));
      faulty = 1'b1;
    end

    events_run++;
    failed_events += int'(failed);
    bench_faults += int'(faulty);
    kind_events[plan.kind]++;
    bin_events[plan.bin]++;
    if (fall_stage >= 0) stage_events[fall_stage]++;
    if (plan.offset_ps < offset_low) offset_low = plan.offset_ps;
    if (plan.offset_ps > offset_high) offset_high = plan.offset_ps;

    // tiles that drifted apart start the next event from equal banks
    if (repair) load_banks();
  endtask

  task automatic run_event(input plan_t plan);
    bit error;
    logic [11:0] address;
    logic [31:0] data;
    int row;
    int tap;

    // fresh shadow words for the commit to carry
    if (plan.kind == KIND_COMMIT) begin
      row = $urandom_range(tr_pkg::PHASES - 1);
      setup_write(ADDRESS_COEF + 12'(4 * row), fresh_row(row));
      row = $urandom_range(tr_pkg::PHASES - 1);
      setup_write(ADDRESS_COEF + 12'(4 * row), fresh_row(row));
      tap = $urandom_range(3);
      setup_write(ADDRESS_BE_TAP + 12'(4 * tap), fresh_tap(tap));
    end

    case (plan.kind)
      KIND_COMMIT: begin
        address = ADDRESS_COMMIT;
        data = 32'd1;
      end
      KIND_ROW: begin
        row = $urandom_range(tr_pkg::PHASES - 1);
        address = ADDRESS_COEF + 12'(4 * row);
        data = fresh_row(row);
      end
      default: begin
        tap = $urandom_range(3);
        address = ADDRESS_BE_TAP + 12'(4 * tap);
        data = fresh_tap(tap);
      end
    endcase

    foreach (copy_fell[c]) begin
      copy_fell[c] = -1;
      copy_rose[c] = -1;
    end
    planned = plan;
    hold_cycles = $urandom_range(26, 18);
    rise_offset_ps = $urandom_range(CLK_PERIOD_PS - 250, 20);
    fall_stage = -1;
    fall_cycle = -1;
    rise_cycle = -1;
    armed = 1'b1;

    // trigger transfer, OKAY or ERROR
    ahb_write(address, data, error);
    do @(posedge clk);
    while (rise_cycle < 0 || cycle < rise_cycle + SETTLE_CYCLES);
    check_event(plan);
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("RESET CAPTURE FAIL: watchdog at %0d ns after %0d events", WATCHDOG_NS, events_run);
    $finish;
  end

  initial begin
    int seed;
    string verdict;
    string stages;
    int in_flight;
    int offsets_hit;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (row_word[r]) row_word[r] = '0;
    foreach (tap_word[q]) tap_word[q] = '0;
    plan_events();

    // both resets, then equal banks
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    load_banks();

    foreach (plans[i]) run_event(plans[i]);

    // report
    for (int failure = 0; failure < FAILURE_KINDS; failure++) begin
      if (failures[failure] > 0) begin
        $display("%s: %0d events, first %s", failure_name(failure), failures[failure], first_failure[failure]);
      end
    end
    offsets_hit = 0;
    foreach (bin_events[b]) offsets_hit += int'(bin_events[b] > 0);
    in_flight = 0;
    stages = "";
    foreach (stage_events[s]) begin
      in_flight += stage_events[s];
      stages = {stages, $sformatf(" %s %0d", stage_name(s), stage_events[s])};
    end
    $display("events %0d (commit %0d, row write %0d, tap write %0d), %0d offsets from %0d to %0d ps, %0d lead times (0 to %0d cycles)",
             events_run, kind_events[KIND_COMMIT], kind_events[KIND_ROW], kind_events[KIND_TAP], offsets_hit,
             offset_low, offset_high, LEADS, LEADS - 1);
    $display("token at the fall:%s; %0d events failed", stages, failed_events);

    // verdict
    verdict = "";
    foreach (stage_events[s]) if (stage_events[s] == 0) verdict = $sformatf("no token in %s at a fall", stage_name(s));
    if (in_flight == 0) verdict = "no event had a token in flight";
    if (events_run < EVENTS || offsets_hit < OFFSETS) verdict = "too few events";
    if (bench_faults > 0 || failures[SETUP_REFUSED] > 0) verdict = "the stimulus missed its plan";
    if (failed_events > 0) verdict = $sformatf("%0d of %0d events with copies or banks apart", failed_events, events_run);
    if (verdict == "") $display("RESET CAPTURE PASS");
    else $display("RESET CAPTURE FAIL: %s", verdict);
    $finish;
  end

endmodule
