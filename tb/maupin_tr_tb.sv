`timescale 1ns/1ps

module maupin_tr_tb;

  import tr_pkg::*;

  localparam logic [11:0] ADDR_INFO        = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_W_NOM       = 12'h008;
  localparam logic [11:0] ADDR_W_MIN       = 12'h00C;
  localparam logic [11:0] ADDR_W_MAX       = 12'h010;
  localparam logic [11:0] ADDR_PHS_SCALE   = 12'h014;
  localparam logic [11:0] ADDR_COMMIT      = 12'h018;
  localparam logic [11:0] ADDR_LOCK_THRESH = 12'h01C;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_W_CUR       = 12'h024;
  localparam logic [11:0] ADDR_BLOCKS      = 12'h028;
  localparam logic [11:0] ADDR_LOCK_LEVEL  = 12'h02C;
  localparam logic [11:0] ADDR_COEF        = 12'h100;
  localparam logic [11:0] ADDR_BE_TAP      = 12'h200;

  localparam logic [31:0] RESET_CTRL        = 32'h0000_0600;
  localparam logic [23:0] RESET_W_NOM       = 24'hDE_9BD3;
  localparam logic [23:0] RESET_W_MIN       = 24'hC0_0000;
  localparam logic [23:0] RESET_W_MAX       = 24'hFF_FFFF;
  localparam logic [15:0] RESET_PHS_SCALE   = 16'((PHASES * 5888 + 5) / 10);
  localparam logic [31:0] RESET_LOCK_THRESH = 32'h0002_0000;

  localparam int VECTOR_LINES = 16384;
  localparam int CONFIG_LINES = 1024;

  typedef struct packed {
    logic [2047:0] rows;
    logic [63:0]   taps;
  } coef_set_t;

  typedef enum int {AMBIGUITY_NONE, AMBIGUITY_BOUNDARY, AMBIGUITY_CHOICE} ambiguity_t;
  typedef enum int {CHOSE_NONE, CHOSE_OLD, CHOSE_NEW, CHOSE_EITHER} choice_t;

  // ports
  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          smp_valid;
  logic [767:0]  smp_data;
  logic [63:0]   sym_valid;
  logic [1023:0] sym_data;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic          ahb_hmastlock;
  logic          ahb_hready;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en;
  logic          scan_mode;
  logic [17:0]   scan_in;
  logic [17:0]   scan_out;

  logic hready_hold_low;

  assign ahb_hready = ahb_hreadyout & ~hready_hold_low;

  maupin_tr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string       test_name;
  string       case_name;
  int unsigned seed;
  real         clk_period;
  real         clk_high;
  real         clk_low;
  real         hclk_offset;
  int unsigned random_state;

  // failure reporting
  bit finished;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [767:0] random_block();
    logic [767:0] value;
    for (int word = 0; word < 24; word++) begin
      value[32*word +: 32] = random_next();
    end
    return value;
  endfunction

  // clocks
  realtime clk_rise_time;
  realtime hclk_rise_time;
  longint  hclk_edges;
  event    hclk_pre;
  event    step_done;

  task automatic run_clk();
    forever begin
      #(clk_low) clk = 1'b1;
      clk_rise_time = $realtime;
      #(clk_high) clk = 1'b0;
    end
  endtask

  // the monitor and the master sample 1 ps ahead of every hclk edge so that
  // combinational outputs are read before the edge and never race with it
  task automatic run_hclk();
    #(hclk_offset);
    forever begin
      #(1.249) -> hclk_pre;
      #(0.001) hclk = 1'b1;
      hclk_rise_time = $realtime;
      hclk_edges = hclk_edges + 1;
      #(1.25) hclk = 1'b0;
    end
  endtask

  // register model
  logic [31:0] reg_ctrl;
  logic [23:0] reg_w_nom;
  logic [23:0] reg_w_min;
  logic [23:0] reg_w_max;
  logic [15:0] reg_phs_scale;
  logic [31:0] reg_lock_thresh;

  task automatic reset_register_model();
    reg_ctrl = RESET_CTRL;
    reg_w_nom = RESET_W_NOM;
    reg_w_min = RESET_W_MIN;
    reg_w_max = RESET_W_MAX;
    reg_phs_scale = RESET_PHS_SCALE;
    reg_lock_thresh = RESET_LOCK_THRESH;
  endtask

  function automatic logic [23:0] phase_register(input logic [31:0] data);
    return {2'b11, data[21:0]};
  endfunction

  // coefficient model
  coef_set_t shadow_old;
  coef_set_t shadow_new;
  coef_set_t active_old;
  coef_set_t active_new;
  ambiguity_t ambiguity_kind;
  int         ambiguity_generation;
  bit         boundary_new_seen;
  choice_t    choice_made;
  ambiguity_t generation_kind;
  bit         commit_done;
  realtime    commit_address_time;
  realtime    commit_done_time;

  // reference state of the compute domain
  logic [23:0] ref_psi;
  logic [23:0] ref_w;
  longint      ref_integ;
  longint      ref_prop;
  int          ref_e;
  int          ref_er;
  int          ref_lock_level;
  int          ref_dd_r;
  int          ref_dd_i;
  int          ref_g;
  logic [31:0] ref_blocks;
  logic [71:0] ref_history;
  bit          history_loaded;
  longint      previous_block_cycle;
  bit          hub_input_valid;
  logic [127:0] hub_input_sums;
  bit          product_valid;
  int          product_e;
  int          product_er;
  int          product_pp_r;
  int          product_pp_i;
  int          sector_dd_r [2];
  int          sector_dd_i [2];
  bit          e_updated_q;
  bit          accepted_q;
  logic [767:0] last_block_data;
  logic [71:0] last_block_history;
  logic [23:0] last_block_psi;
  logic [23:0] last_block_w;
  logic [15:0] last_block_scale;
  int          edges_out_of_reset;
  bit          compute_in_reset;

  // expected outputs, indexed by output cycle
  logic [63:0]   expect_valid [16];
  logic [1023:0] expect_old [16];
  logic [1023:0] expect_new [16];
  logic [127:0]  expect_interval [16];
  bit            expect_ambiguous [16];
  int            expect_generation [16];
  longint        expect_block_cycle [16];
  longint        expect_previous_cycle [16];

  // detector sums on the spines, indexed by spine cycle
  bit            spine_valid [16];
  logic [127:0]  spine_old [16];
  logic [127:0]  spine_new [16];
  bit            spine_ambiguous [16];

  // output tracking
  logic [1023:0] held_data;
  logic [63:0]   held_known;
  logic [63:0]   expect_loadable [16];
  longint        cycle;
  int            latency_max;
  longint        symbols_x;
  longint        samples_x;
  bit            count_enable;
  bit            output_check_on;

  // stimulus control
  int          traffic_percent;
  int          traffic_period;
  int          traffic_on;
  int          traffic_phase;
  bit          traffic_garbage;
  bit          compute_reset_request;
  realtime     compute_reset_fall_time;
  realtime     compute_reset_rise_time;
  longint      compute_reset_fall_edges;
  longint      compute_reset_rise_edges;
  logic        driven_valid;
  logic [767:0] driven_data;

  // outcomes of the reset sweep's tap writes and commits
  int          sweep_taps_taken;
  int          sweep_taps_lost;
  int          sweep_commits_taken;
  int          sweep_commits_taps_only;
  int          sweep_commits_lost;

  // vector cases
  logic [1151:0] vector_out [VECTOR_LINES];
  logic [771:0]  vector_in [VECTOR_LINES];
  logic [47:0]   vector_cfg [CONFIG_LINES];
  int            vector_lines;
  bit            vector_active;
  bit            vector_compare;
  int            vector_index;

  // symbol arithmetic
  function automatic int wrap(input int value, input int bits);
    return (value <<< (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic logic [7:0] round_symbol(input int acc);
    int magnitude;
    int rounded;
    magnitude = (acc < 0) ? -acc : acc;
    rounded = (magnitude + 16) >>> 5;
    if (acc < 0) begin
      rounded = -rounded;
    end
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    return rounded[7:0];
  endfunction

  function automatic int cosine(input int index);
    int base_c;
    int base_s;
    int turn;
    case (index % 8)
      0: begin base_c = 64; base_s = 0; end
      1: begin base_c = 63; base_s = 12; end
      2: begin base_c = 59; base_s = 24; end
      3: begin base_c = 53; base_s = 36; end
      4: begin base_c = 45; base_s = 45; end
      5: begin base_c = 36; base_s = 53; end
      6: begin base_c = 24; base_s = 59; end
      default: begin base_c = 12; base_s = 63; end
    endcase
    turn = (index / 8) % 4;
    case (turn)
      0: return base_c;
      1: return -base_s;
      2: return -base_c;
      default: return base_s;
    endcase
  endfunction

  function automatic int sine(input int index);
    return cosine((index + 24) % 32);
  endfunction

  function automatic void compute_block(
    input  logic [767:0]  data,
    input  logic [71:0]   history,
    input  logic [23:0]   psi,
    input  logic [23:0]   step,
    input  logic [15:0]   scale,
    input  coef_set_t     coef,
    output logic [63:0]   valid,
    output logic [1023:0] symbols,
    output logic [127:0]  intervals,
    output logic [127:0]  sums
  );
    int x_i [7];
    int x_q [7];
    int carry [4];
    int row_index [4];
    int angle [4];
    int sum_r [2];
    int sum_i [2];
    logic [11:0] sample;
    logic [31:0] row;
    int local_n;
    int polarization;
    int tile;
    int slot;
    int interval;
    int missing;
    int acc_i;
    int acc_q;
    int ted_r;
    int ted_i;
    int u_r;
    int u_i;
    int l_r;
    int l_i;
    int p_r;
    int p_i;
    int b_r;
    int b_i;
    longint theta;
    longint distance;
    valid = '0;
    symbols = '0;
    intervals = '0;
    sum_r[0] = 0;
    sum_r[1] = 0;
    sum_i[0] = 0;
    sum_i[1] = 0;
    for (int j = 0; j < 16; j++) begin
      polarization = j / 8;
      tile = j % 8;

      for (int m = 0; m < 7; m++) begin
        local_n = 4 * tile - 3 + m;
        if (local_n >= 0) begin
          sample = data[12 * (32 * polarization + local_n) +: 12];
        end else begin
          sample = history[36 * polarization + 12 * (local_n + 3) +: 12];
        end
        x_i[m] = $signed(sample[5:0]);
        x_q[m] = $signed(sample[11:6]);
      end

      missing = 4;
      for (int i = 0; i < 4; i++) begin
        theta = (longint'(psi) + longint'(4 * tile + i) * longint'(step)) % 64'd16777216;
        carry[i] = (theta + longint'(step) >= 64'd16777216) ? 1 : 0;
        distance = (64'd16777216 - theta) % 64'd16777216;
        row_index[i] = int'(((distance >> 12) * longint'(scale)) >> 21);
        if (row_index[i] > PHASES - 1) begin
          row_index[i] = PHASES - 1;
        end
        angle[i] = int'(((theta >> 19) + ((theta >> 18) & 1)) % 32);
        if (carry[i] == 0 && missing == 4) begin
          missing = i;
        end
      end

      for (slot = 0; slot < 4; slot++) begin
        if (missing == 4) begin
          interval = slot;
        end else if (slot < missing) begin
          interval = slot;
        end else begin
          interval = slot + 1;
        end
        if (interval < 4) begin
          row = coef.rows[32 * row_index[interval] +: 32];
          acc_i = 0;
          acc_q = 0;
          for (int q = 0; q < 4; q++) begin
            acc_i = acc_i + $signed(row[8 * q +: 8]) * x_i[interval + q];
            acc_q = acc_q + $signed(row[8 * q +: 8]) * x_q[interval + q];
          end
          valid[4 * j + slot] = 1'b1;
          symbols[16 * (4 * j + slot) +: 16] = {round_symbol(wrap(acc_q, 16)), round_symbol(wrap(acc_i, 16))};
          intervals[2 * (4 * j + slot) +: 2] = interval[1:0];
        end
      end

      ted_r = 0;
      ted_i = 0;
      for (int i = 0; i < 4; i++) begin
        u_r = 0;
        u_i = 0;
        l_r = 0;
        l_i = 0;
        for (int q = 0; q < 4; q++) begin
          b_r = $signed(coef.taps[16 * q +: 8]);
          b_i = $signed(coef.taps[16 * q + 8 +: 8]);
          u_r = u_r + b_r * x_i[i + q] - b_i * x_q[i + q];
          u_i = u_i + b_r * x_q[i + q] + b_i * x_i[i + q];
          l_r = l_r + b_r * x_i[i + q] + b_i * x_q[i + q];
          l_i = l_i + b_r * x_q[i + q] - b_i * x_i[i + q];
        end
        u_r = wrap(u_r, 16) >>> 6;
        u_i = wrap(u_i, 16) >>> 6;
        l_r = wrap(l_r, 16) >>> 6;
        l_i = wrap(l_i, 16) >>> 6;
        p_r = wrap(u_r * l_r + u_i * l_i, 20) >>> 8;
        p_i = wrap(u_i * l_r - u_r * l_i, 20) >>> 8;
        ted_r = ted_r + p_r * cosine(angle[i]) + p_i * sine(angle[i]);
        ted_i = ted_i + p_i * cosine(angle[i]) - p_r * sine(angle[i]);
      end
      sum_r[polarization] = sum_r[polarization] + wrap(ted_r >>> 1, 20);
      sum_i[polarization] = sum_i[polarization] + wrap(ted_i >>> 1, 20);
    end
    sums = {32'(wrap(sum_i[1], 23)), 32'(wrap(sum_r[1], 23)), 32'(wrap(sum_i[0], 23)), 32'(wrap(sum_r[0], 23))};
  endfunction

  // loop hub arithmetic
  function automatic int sector(input int dd_r, input int dd_i);
    longint a;
    longint b;
    int h;
    a = (dd_r < 0) ? -longint'(dd_r) : longint'(dd_r);
    b = (dd_i < 0) ? -longint'(dd_i) : longint'(dd_i);
    h = int'(256 * b > 51 * a) + int'(256 * b > 171 * a) + int'(171 * b > 256 * a) + int'(51 * b > 256 * a);
    if (dd_r >= 0 && dd_i >= 0) begin
      return h;
    end
    if (dd_r < 0 && dd_i >= 0) begin
      return 8 - h;
    end
    if (dd_r < 0 && dd_i < 0) begin
      return 8 + h;
    end
    return (16 - h) % 16;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    longint result;
    result = (value < low) ? low : value;
    result = (result > high) ? high : result;
    return result;
  endfunction

  function automatic logic [31:0] status_word();
    logic [31:0] value;
    value = '0;
    value[0] = (ref_lock_level > $signed(reg_lock_thresh));
    value[1] = (ref_w == reg_w_min);
    value[2] = (ref_w == reg_w_max);
    value[19:16] = ref_g[3:0];
    return value;
  endfunction

  task automatic reset_compute_state();
    ref_psi = '0;
    ref_w = RESET_W_NOM;
    ref_integ = longint'(RESET_W_NOM) <<< 16;
    ref_prop = 0;
    ref_e = 0;
    ref_er = 0;
    ref_lock_level = 0;
    ref_dd_r = 0;
    ref_dd_i = 0;
    ref_g = 0;
    ref_blocks = '0;
    ref_history = '0;
    history_loaded = 1'b0;
    hub_input_valid = 1'b0;
    hub_input_sums = '0;
    product_valid = 1'b0;
    product_e = 0;
    product_er = 0;
    product_pp_r = 0;
    product_pp_i = 0;
    for (int stage = 0; stage < 2; stage++) begin
      sector_dd_r[stage] = 0;
      sector_dd_i[stage] = 0;
    end
    e_updated_q = 1'b0;
    accepted_q = 1'b0;
    for (int index = 0; index < 16; index++) begin
      spine_valid[index] = 1'b0;
    end
  endtask

  // register values of recent cycles
  realtime     history_time [64];
  logic [31:0] history_status [64];
  logic [23:0] history_w [64];
  logic [31:0] history_blocks [64];
  int          history_slot;

  // output check of the current cycle
  choice_t current_choice;

  task automatic check_outputs();
    int index;
    bit match_old;
    bit match_new;
    logic dut_valid;
    logic [15:0] dut_symbol;
    logic [15:0] expected;
    int tile;
    int interval;
    longint first_sample_cycle;
    index = int'(cycle % 16);
    match_old = 1'b1;
    match_new = 1'b1;
    current_choice = CHOSE_OLD;

    if ($isunknown(sym_valid)) begin
      fail("sym_valid is unknown");
    end

    for (int b = 0; b < 64; b++) begin
      dut_valid = sym_valid[b];
      dut_symbol = sym_data[16 * b +: 16];
      if (dut_valid !== expect_valid[index][b]) begin
        fail($sformatf("cycle %0d: tile %0d slot %0d sym_valid %0b, expected %0b", cycle, b / 4, b % 4,
                       dut_valid, expect_valid[index][b]));
      end
      if (dut_valid) begin
        if (dut_symbol !== expect_old[index][16 * b +: 16]) begin
          match_old = 1'b0;
        end
        if (dut_symbol !== expect_new[index][16 * b +: 16]) begin
          match_new = 1'b0;
        end
      end else if (held_known[b] && dut_symbol !== held_data[16 * b +: 16] &&
                   !(expect_loadable[index][b] && (dut_symbol === expect_old[index][16 * b +: 16] ||
                                                    dut_symbol === expect_new[index][16 * b +: 16]))) begin
        fail($sformatf("cycle %0d: tile %0d slot %0d sym_data changed to %04h without sym_valid, held %04h",
                       cycle, b / 4, b % 4, dut_symbol, held_data[16 * b +: 16]));
      end
    end

    if (!expect_ambiguous[index]) begin
      if (!match_old) begin
        for (int b = 0; b < 64; b++) begin
          expected = expect_old[index][16 * b +: 16];
          if (sym_valid[b] && sym_data[16 * b +: 16] !== expected) begin
            fail($sformatf("cycle %0d: block of cycle %0d, tile %0d slot %0d sym_data %04h, expected %04h",
                           cycle, expect_block_cycle[index], b / 4, b % 4, sym_data[16 * b +: 16], expected));
          end
        end
      end
    end else begin
      if (match_old && !match_new) begin
        current_choice = CHOSE_OLD;
      end else if (match_new && !match_old) begin
        current_choice = CHOSE_NEW;
      end else if (match_old && match_new) begin
        current_choice = CHOSE_EITHER;
      end else begin
        fail($sformatf("cycle %0d: block of cycle %0d matches neither the old nor the new coefficients in all tiles",
                       cycle, expect_block_cycle[index]));
      end
      if (expect_generation[index] == ambiguity_generation) begin
        if (generation_kind == AMBIGUITY_BOUNDARY) begin
          if (current_choice == CHOSE_OLD && boundary_new_seen) begin
            fail($sformatf("cycle %0d: block of cycle %0d uses the old coefficients after a block used the new",
                           cycle, expect_block_cycle[index]));
          end
          if (current_choice == CHOSE_NEW) begin
            boundary_new_seen = 1'b1;
          end
          if (current_choice == CHOSE_EITHER && boundary_new_seen) begin
            current_choice = CHOSE_NEW;
          end
        end else begin
          if (current_choice != CHOSE_EITHER) begin
            if (choice_made != CHOSE_NONE && choice_made != current_choice) begin
              fail($sformatf("cycle %0d: an interrupted row write is seen both taken and not taken", cycle));
            end
            choice_made = current_choice;
          end else if (choice_made != CHOSE_NONE) begin
            current_choice = choice_made;
          end
        end
      end
    end

    for (int b = 0; b < 64; b++) begin
      if (!sym_valid[b] && expect_loadable[index][b]) begin
        held_data[16 * b +: 16] = sym_data[16 * b +: 16];
      end
      if (sym_valid[b]) begin
        held_data[16 * b +: 16] = sym_data[16 * b +: 16];
        held_known[b] = 1'b1;
        if (count_enable && b < 32) begin
          symbols_x = symbols_x + 1;
        end
        tile = (b / 4) % 8;
        interval = int'(expect_interval[index][2 * b +: 2]);
        if (tile == 0 && interval < 3) begin
          first_sample_cycle = expect_previous_cycle[index];
        end else begin
          first_sample_cycle = expect_block_cycle[index];
        end
        if (expect_previous_cycle[index] == expect_block_cycle[index] - 1) begin
          if (cycle - first_sample_cycle > 15) begin
            fail($sformatf("cycle %0d: symbol latency %0d cycles", cycle, cycle - first_sample_cycle));
          end
          if (int'(cycle - first_sample_cycle) > latency_max) begin
            latency_max = int'(cycle - first_sample_cycle);
          end
        end
      end
    end
  endtask

  task automatic check_vector_outputs();
    logic [1151:0] line;
    line = vector_out[vector_index];
    for (int b = 0; b < 64; b++) begin
      if (sym_valid[b] !== line[1024 + b]) begin
        fail($sformatf("case %s line %0d: tile %0d slot %0d sym_valid %0b, vector %0b", case_name, vector_index,
                       b / 4, b % 4, sym_valid[b], line[1024 + b]));
      end
      if (line[1088 + b] && sym_data[16 * b +: 16] !== line[16 * b +: 16]) begin
        fail($sformatf("case %s line %0d: tile %0d slot %0d sym_data %04h, vector %04h", case_name, vector_index,
                       b / 4, b % 4, sym_data[16 * b +: 16], line[16 * b +: 16]));
      end
    end
  endtask

  // hub registers for the current cycle
  function automatic int align(input int value);
    int shifted;
    shifted = value >>> 4;
    return (shifted > 2047) ? 2047 : (shifted < -2048) ? -2048 : shifted;
  endfunction

  // the block whose symbols are on the port now has its spine sums in the next cycle
  task automatic resolve_spine_sums();
    int index;
    index = int'((cycle + 1) % 16);
    if (spine_valid[index] && spine_ambiguous[index]) begin
      if (current_choice == CHOSE_NEW) begin
        spine_old[index] = spine_new[index];
      end else if (current_choice == CHOSE_EITHER && spine_old[index] != spine_new[index]) begin
        fail("a block matches both coefficient sets in every symbol but not in its detector sums");
      end
      spine_ambiguous[index] = 1'b0;
    end
  endtask

  task automatic advance_hub();
    int index;
    int old_e;
    int old_er;
    int old_dd_r;
    int old_dd_i;
    int old_g;
    longint old_integ;
    longint old_prop;
    logic [23:0] old_w;
    int sx_r;
    int sx_i;
    int sy_r;
    int sy_i;
    int sx_short_r;
    int sx_short_i;
    int sy_short_r;
    int sy_short_i;
    int ki;
    int kp;
    index = int'((cycle + 15) % 16);
    old_e = ref_e;
    old_er = ref_er;
    old_dd_r = ref_dd_r;
    old_dd_i = ref_dd_i;
    old_g = ref_g;
    old_integ = ref_integ;
    old_prop = ref_prop;
    old_w = ref_w;
    ki = int'(reg_ctrl[20:16]);
    kp = int'(reg_ctrl[12:8]);

    if (accepted_q) begin
      ref_psi = ref_psi + 24'(32 * longint'(old_w));
    end

    ref_w = 24'(clamp((old_integ >>> 16) + old_prop, longint'(reg_w_min), longint'(reg_w_max)));

    // loop filter and lock level
    if (e_updated_q) begin
      ref_integ = clamp(old_integ + longint'(old_e >>> ki), longint'(reg_w_min) <<< 16,
                        (longint'(reg_w_max) <<< 16) + 65535);
      ref_prop = longint'(old_e >>> kp);
      ref_lock_level = int'(32'(longint'(ref_lock_level) + ((longint'(old_er) - longint'(ref_lock_level)) >>> 8)));
    end

    // error, rotated sum and phase difference
    if (product_valid) begin
      ref_e = product_e;
      ref_er = product_er;
      ref_dd_r = wrap(old_dd_r + ((product_pp_r - old_dd_r) >>> 6), 25);
      ref_dd_i = wrap(old_dd_i + ((product_pp_i - old_dd_i) >>> 6), 25);
    end
    e_updated_q = product_valid;

    // product registers
    if (hub_input_valid) begin
      sx_r = hub_input_sums[31:0];
      sx_i = hub_input_sums[63:32];
      sy_r = hub_input_sums[95:64];
      sy_i = hub_input_sums[127:96];
      product_e = 64 * sx_i + sy_i * cosine(2 * old_g) + sy_r * sine(2 * old_g);
      product_er = 64 * sx_r + sy_r * cosine(2 * old_g) - sy_i * sine(2 * old_g);
      sx_short_r = align(sx_r);
      sx_short_i = align(sx_i);
      sy_short_r = align(sy_r);
      sy_short_i = align(sy_i);
      product_pp_r = wrap(sx_short_r * sy_short_r + sx_short_i * sy_short_i, 25);
      product_pp_i = wrap(sx_short_i * sy_short_r - sx_short_r * sy_short_i, 25);
    end
    product_valid = hub_input_valid;

    // input registers
    if (spine_valid[index]) begin
      hub_input_sums = spine_old[index];
    end
    hub_input_valid = spine_valid[index];
    spine_valid[index] = 1'b0;

    // sector stages
    ref_g = sector(sector_dd_r[1], sector_dd_i[1]);
    sector_dd_r[1] = sector_dd_r[0];
    sector_dd_i[1] = sector_dd_i[0];
    sector_dd_r[0] = old_dd_r;
    sector_dd_i[0] = old_dd_i;

    if (!reg_ctrl[0]) begin
      ref_integ = longint'(reg_w_nom) <<< 16;
      ref_prop = 0;
      ref_w = reg_w_nom;
    end
  endtask

  // block sampled at the rising edge that opened this cycle
  task automatic accept_block();
    int out_index;
    int spine_index;
    bit accepted;
    bit ambiguous;
    logic [63:0] valid;
    logic [1023:0] symbols_old;
    logic [1023:0] symbols_new;
    logic [127:0] intervals;
    logic [127:0] sums_old;
    logic [127:0] sums_new;
    out_index = int'((cycle + 8) % 16);
    spine_index = int'((cycle + 9) % 16);
    accepted = driven_valid && (edges_out_of_reset >= 5);

    if (ambiguity_kind == AMBIGUITY_BOUNDARY) begin
      if (boundary_new_seen || (commit_done && clk_rise_time > commit_done_time)) begin
        active_old = active_new;
        ambiguity_kind = AMBIGUITY_NONE;
      end
    end
    if (ambiguity_kind == AMBIGUITY_CHOICE && choice_made != CHOSE_NONE) begin
      if (choice_made == CHOSE_NEW) begin
        active_old = active_new;
      end else begin
        active_new = active_old;
      end
      ambiguity_kind = AMBIGUITY_NONE;
    end
    ambiguous = (ambiguity_kind == AMBIGUITY_CHOICE) ||
                (ambiguity_kind == AMBIGUITY_BOUNDARY && clk_rise_time > commit_address_time);

    expect_valid[out_index] = '0;
    expect_loadable[out_index] = '0;
    expect_ambiguous[out_index] = 1'b0;
    expect_generation[out_index] = ambiguity_generation;
    spine_valid[spine_index] = 1'b0;
    spine_ambiguous[spine_index] = 1'b0;

    if (accepted) begin
      compute_block(driven_data, history_loaded ? ref_history : 72'd0, ref_psi, ref_w, reg_phs_scale,
                    active_old, valid, symbols_old, intervals, sums_old);
      symbols_new = symbols_old;
      sums_new = sums_old;
      if (ambiguous) begin
        compute_block(driven_data, history_loaded ? ref_history : 72'd0, ref_psi, ref_w, reg_phs_scale,
                      active_new, valid, symbols_new, intervals, sums_new);
      end
      expect_valid[out_index] = valid;
      expect_old[out_index] = symbols_old;
      expect_new[out_index] = symbols_new;
      expect_interval[out_index] = intervals;
      expect_ambiguous[out_index] = ambiguous;
      expect_block_cycle[out_index] = cycle - 1;
      expect_previous_cycle[out_index] = history_loaded ? previous_block_cycle : -100;
      spine_valid[spine_index] = 1'b1;
      spine_old[spine_index] = sums_old;
      spine_new[spine_index] = sums_new;
      spine_ambiguous[spine_index] = ambiguous;

      last_block_data = driven_data;
      last_block_history = history_loaded ? ref_history : 72'd0;
      last_block_psi = ref_psi;
      last_block_w = ref_w;
      last_block_scale = reg_phs_scale;
      ref_history = {driven_data[767 -: 36], driven_data[383 -: 36]};
      history_loaded = 1'b1;
      previous_block_cycle = cycle - 1;
      ref_blocks = ref_blocks + 1;
      if (count_enable) begin
        samples_x = samples_x + 32;
      end
    end
    accepted_q = accepted;
  endtask

  function automatic bit traffic_valid();
    if (traffic_period > 0) begin
      return ((cycle + longint'(traffic_phase)) % longint'(traffic_period)) < longint'(traffic_on);
    end
    if (traffic_percent >= 100) begin
      return 1'b1;
    end
    if (traffic_percent <= 0) begin
      return 1'b0;
    end
    return (random_next() % 100) < unsigned'(traffic_percent);
  endfunction

  function automatic bit near_hclk_edge();
    realtime next_edge;
    next_edge = hclk_rise_time + 2.5;
    return ($realtime - hclk_rise_time < 0.03) || (next_edge - $realtime < 0.03);
  endfunction

  // one step per clk cycle, at the falling edge
  always @(negedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;

      if (rst_n) begin
        if (edges_out_of_reset < 1000) begin
          edges_out_of_reset = edges_out_of_reset + 1;
        end
      end

      if (vector_active) begin
        vector_index = vector_index + 1;
        if (vector_index >= vector_lines) begin
          vector_active = 1'b0;
        end
      end

      if (output_check_on) begin
        check_outputs();
        if (vector_active && vector_compare) begin
          check_vector_outputs();
        end
      end

      if (compute_in_reset) begin
        reset_compute_state();
        current_choice = CHOSE_OLD;
      end else begin
        resolve_spine_sums();
        advance_hub();
      end
      accept_block();
      history_time[history_slot] = clk_rise_time;
      history_status[history_slot] = status_word();
      history_w[history_slot] = ref_w;
      history_blocks[history_slot] = ref_blocks;
      history_slot = (history_slot + 1) % 64;

      // inputs of the cycle
      if (vector_active) begin
        driven_valid = vector_in[vector_index][768];
        driven_data = vector_in[vector_index][767:0];
      end else begin
        driven_valid = traffic_valid();
        if (driven_valid || traffic_garbage) begin
          driven_data = random_block();
        end
      end
      smp_valid = driven_valid;
      smp_data = driven_data;

      // compute reset requests
      if (compute_reset_request && rst_n && !near_hclk_edge()) begin
        rst_n = 1'b0;
        reset_events = reset_events + 1;
        compute_reset_fall_time = $realtime;
        compute_reset_fall_edges = hclk_edges;
        compute_in_reset = 1'b1;
        edges_out_of_reset = 0;
        reset_register_model();

        // the synchronizer's capture register takes the assertion at the first
        // rising edge and its copies at the second, so sym_valid is zero from
        // the third on. The tiles see the reset one edge later, and their
        // symbols may still load sym_data at the third and fourth edges.
        for (longint later = cycle + 3; later <= cycle + 10; later++) begin
          expect_loadable[int'(later % 16)] = (later <= cycle + 4) ? expect_valid[int'(later % 16)] : '0;
          expect_valid[int'(later % 16)] = '0;
          expect_ambiguous[int'(later % 16)] = 1'b0;
        end
      end else if (!compute_reset_request && !rst_n && !near_hclk_edge()) begin
        rst_n = 1'b1;
        reset_events = reset_events + 1;
        compute_reset_rise_time = $realtime;
        compute_reset_rise_edges = hclk_edges;
        compute_in_reset = 1'b0;
        reset_register_model();
      end

      -> step_done;
    end
  end

  // ahb monitor
  bit          monitor_on;
  bit          monitor_data_phase;
  bit          monitor_error_first;
  bit          monitor_read;
  bit          monitor_reset_seen;
  bit          hrdata_known;
  logic [31:0] hrdata_hold;
  bit          hrdata_alternative_on;
  logic [31:0] hrdata_alternative;
  logic [31:0] hrdata_pending_alternative;

  always @(hclk_pre) begin
    bit completing_read;
    if (monitor_on && !finished) begin
      completing_read = 1'b0;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("HREADYOUT or HRESP unknown");
      end
      if (monitor_reset_seen) begin
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("HREADYOUT low or HRESP high during or just after hresetn");
        end
      end else if (monitor_data_phase) begin
        if (monitor_error_first) begin
          if (!ahb_hreadyout || !ahb_hresp) begin
            fail("ERROR response not held for its second cycle");
          end
          monitor_error_first = 1'b0;
          monitor_data_phase = 1'b0;
        end else if (ahb_hresp) begin
          if (ahb_hreadyout) begin
            fail("ERROR response without its first cycle");
          end
          monitor_error_first = 1'b1;
        end else if (ahb_hreadyout) begin
          monitor_data_phase = 1'b0;
          completing_read = monitor_read;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("HREADYOUT low or HRESP high with no transfer in its data phase");
      end

      if (completing_read) begin
        hrdata_hold = ahb_hrdata;
        hrdata_known = 1'b1;
        hrdata_alternative_on = 1'b0;
      end else if (hrdata_known && ahb_hrdata !== hrdata_hold &&
                   !(hrdata_alternative_on && ahb_hrdata === hrdata_alternative)) begin
        fail($sformatf("HRDATA changed to %08h outside a read completion, held %08h", ahb_hrdata, hrdata_hold));
      end

      if (!hresetn) begin
        if (monitor_data_phase && monitor_read) begin
          hrdata_alternative_on = 1'b1;
          hrdata_alternative = hrdata_pending_alternative;
        end
        monitor_data_phase = 1'b0;
        monitor_error_first = 1'b0;
      end else if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        monitor_data_phase = 1'b1;
        monitor_error_first = 1'b0;
        monitor_read = !ahb_hwrite;
      end
    end
    monitor_reset_seen = !hresetn;
  end

  // ahb master
  bit          ahb_error;
  bit          ahb_abandoned;
  logic [31:0] ahb_data;
  realtime     ahb_address_time;
  longint      ahb_address_edge;
  realtime     ahb_end_time;
  int          ahb_data_cycles;
  int          reset_events;

  task automatic ahb_park();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random_next());
    ahb_hwrite = random_next() % 2;
    ahb_hsize = 3'(random_next() % 3);
    ahb_hwdata = random_next();
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input bit drive_now);
    int waits;
    int events;
    if (!drive_now) begin
      @(negedge hclk);
    end
    ahb_abandoned = 1'b0;
    ahb_error = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    waits = 0;
    forever begin
      @(hclk_pre);
      if (!hresetn) begin
        ahb_abandoned = 1'b1;
        break;
      end
      if (ahb_hready) begin
        break;
      end
      waits = waits + 1;
      if (waits > 200) begin
        fail("address phase never accepted");
      end
    end
    ahb_address_time = $realtime + 0.001;
    ahb_address_edge = hclk_edges + 1;
    events = reset_events;
    if (!ahb_abandoned && write && address[11:2] == ADDR_COMMIT[11:2] && size == 3'd2 && wdata[0]) begin
      commit_address_time = ahb_address_time;
    end
    @(negedge hclk);
    ahb_park();
    if (write) begin
      ahb_hwdata = wdata;
    end
    waits = 0;
    while (!ahb_abandoned) begin
      @(hclk_pre);
      if (!hresetn) begin
        ahb_abandoned = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        break;
      end
      if (!hresetn || !rst_n) begin
        events = -1;
      end
      waits = waits + 1;
      if (waits > 400) begin
        fail("HREADYOUT held low for 400 hclk cycles");
      end
    end
    ahb_error = ahb_hresp;
    ahb_data = ahb_hrdata;
    ahb_end_time = $realtime + 0.001;
    ahb_data_cycles = waits + 1;
    if (!ahb_abandoned && !ahb_error && events == reset_events && ahb_data_cycles > 8) begin
      fail($sformatf("transfer to %03h took %0d hclk cycles", address, ahb_data_cycles));
    end
    @(negedge hclk);
    ahb_park();
  endtask

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_INFO:        return 32'(PHASES) | (32'(TILES) << 8);
      ADDR_CTRL:        return reg_ctrl;
      ADDR_W_NOM:       return {8'd0, reg_w_nom};
      ADDR_W_MIN:       return {8'd0, reg_w_min};
      ADDR_W_MAX:       return {8'd0, reg_w_max};
      ADDR_PHS_SCALE:   return {16'd0, reg_phs_scale};
      ADDR_LOCK_THRESH: return reg_lock_thresh;
      ADDR_STATUS:      return status_word();
      ADDR_W_CUR:       return {8'd0, ref_w};
      ADDR_BLOCKS:      return ref_blocks;
      ADDR_LOCK_LEVEL:  return ref_lock_level;
      default:          return 32'd0;
    endcase
  endfunction

  // effect of a write that completed with OKAY
  task automatic apply_write(input logic [11:0] address, input logic [31:0] data);
    int row;
    case ({address[11:2], 2'b00})
      ADDR_CTRL:        reg_ctrl = data & 32'h001F_1F01;
      ADDR_W_NOM:       reg_w_nom = phase_register(data);
      ADDR_W_MIN:       reg_w_min = phase_register(data);
      ADDR_W_MAX:       reg_w_max = phase_register(data);
      ADDR_PHS_SCALE:   reg_phs_scale = data[15:0];
      ADDR_LOCK_THRESH: reg_lock_thresh = data;
      ADDR_COMMIT: begin
        if (data[0]) begin
          active_old = shadow_old;
          active_new = shadow_old;
        end
      end
      default: begin
        if (address >= ADDR_COEF && address < ADDR_BE_TAP) begin
          row = int'(address[7:2]);
          shadow_old.rows[32 * row +: 32] = data;
          shadow_new.rows[32 * row +: 32] = data;
        end else if (address >= ADDR_BE_TAP && address < 12'h210) begin
          row = int'(address[3:2]);
          shadow_old.taps[16 * row +: 16] = data[15:0];
          shadow_new.taps[16 * row +: 16] = data[15:0];
        end
      end
    endcase
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, 3'd2, data, 1'b0);
    if (ahb_error) begin
      fail($sformatf("write of %08h to %03h got ERROR", data, address));
    end
    apply_write(address, data);
  endtask

  task automatic ahb_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [2:0] size);
    ahb_transfer(1'b0, address, size, 32'd0, 1'b0);
    if (ahb_error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
    if (ahb_data !== expected) begin
      fail($sformatf("read of %03h returned %08h, expected %08h", address, ahb_data, expected));
    end
  endtask

  task automatic ahb_check(input logic [11:0] address);
    ahb_read_expect(address, expected_read(address), 3'd2);
  endtask

  task automatic expect_decode_error(input string what);
    if (!ahb_error) begin
      fail({what, " got OKAY"});
    end
    if (ahb_data_cycles != 2) begin
      fail($sformatf("%s took %0d cycles for ERROR", what, ahb_data_cycles));
    end
  endtask

  // the registers that may be read during traffic are checked against every cycle of the transfer
  task automatic ahb_check_live(input logic [11:0] address);
    bit found;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, 1'b0);
    if (ahb_error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
    found = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      if (history_time[slot] >= ahb_address_time - 3.0 * clk_period && history_time[slot] <= ahb_end_time) begin
        if ((address == ADDR_STATUS && ahb_data === history_status[slot]) ||
            (address == ADDR_W_CUR && ahb_data === {8'd0, history_w[slot]}) ||
            (address == ADDR_BLOCKS && ahb_data === history_blocks[slot])) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("read of %03h during traffic returned %08h, not a value of any cycle of the transfer",
                     address, ahb_data));
    end
  endtask

  task automatic live_reads(input int cycles);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      case (random_range(0, 2))
        0: ahb_check_live(ADDR_STATUS);
        1: ahb_check_live(ADDR_W_CUR);
        default: ahb_check_live(ADDR_BLOCKS);
      endcase
    end
  endtask

  task automatic check_all_registers();
    ahb_check(ADDR_INFO);
    ahb_check(ADDR_CTRL);
    ahb_check(ADDR_W_NOM);
    ahb_check(ADDR_W_MIN);
    ahb_check(ADDR_W_MAX);
    ahb_check(ADDR_PHS_SCALE);
    ahb_check(ADDR_COMMIT);
    ahb_check(ADDR_LOCK_THRESH);
    ahb_check(ADDR_STATUS);
    ahb_check(ADDR_W_CUR);
    ahb_check(ADDR_BLOCKS);
    ahb_check(ADDR_LOCK_LEVEL);
  endtask

  task automatic check_rw_registers();
    ahb_check(ADDR_CTRL);
    ahb_check(ADDR_W_NOM);
    ahb_check(ADDR_W_MIN);
    ahb_check(ADDR_W_MAX);
    ahb_check(ADDR_PHS_SCALE);
    ahb_check(ADDR_LOCK_THRESH);
  endtask

  // commits
  task automatic wait_cycles(input int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic commit();
    wait_cycles(12);
    if (ambiguity_kind != AMBIGUITY_NONE) begin
      fail("commit issued while an earlier coefficient change is unresolved");
    end
    if (shadow_old != shadow_new) begin
      fail("commit issued over an unresolved row write");
    end
    active_new = shadow_old;
    boundary_new_seen = 1'b0;
    choice_made = CHOSE_NONE;
    commit_done = 1'b0;
    commit_address_time = 1.0e12;
    ambiguity_generation = ambiguity_generation + 1;
    ambiguity_kind = AMBIGUITY_BOUNDARY;
    generation_kind = AMBIGUITY_BOUNDARY;
    ahb_transfer(1'b1, ADDR_COMMIT, 3'd2, 32'h1 | (random_next() & 32'hFFFF_FFFE), 1'b0);
    if (ahb_error) begin
      fail("commit got ERROR");
    end
    commit_done_time = ahb_end_time;
    commit_done = 1'b1;
    wait_cycles(14);
  endtask

  // commit of a shadow bank that holds one interrupted row write, the traffic that follows decides it
  task automatic commit_choice();
    wait_cycles(12);
    if (ambiguity_kind != AMBIGUITY_NONE) begin
      fail("commit issued while an earlier coefficient change is unresolved");
    end
    ahb_transfer(1'b1, ADDR_COMMIT, 3'd2, 32'h1, 1'b0);
    if (ahb_error) begin
      fail("commit got ERROR");
    end
    wait_cycles(14);
    active_old = shadow_old;
    active_new = shadow_new;
    ambiguity_generation = ambiguity_generation + 1;
    choice_made = CHOSE_NONE;
    boundary_new_seen = 1'b0;
    ambiguity_kind = (shadow_old == shadow_new) ? AMBIGUITY_NONE : AMBIGUITY_CHOICE;
    generation_kind = ambiguity_kind;
    shadow_new = shadow_old;
  endtask

  // coefficient sets
  function automatic coef_set_t random_coefficients();
    coef_set_t value;
    int spread;
    for (int row = 0; row < 64; row++) begin
      spread = random_range(16, 128);
      for (int tap = 0; tap < 4; tap++) begin
        value.rows[32 * row + 8 * tap +: 8] = 8'(random_range(-spread, spread - 1));
      end
    end
    for (int tap = 0; tap < 4; tap++) begin
      value.taps[16 * tap +: 8] = 8'(random_range(-127, 127));
      value.taps[16 * tap + 8 +: 8] = 8'(random_range(-127, 127));
    end
    return value;
  endfunction

  task automatic write_coefficients(input coef_set_t value, input int rows);
    for (int row = 0; row < rows; row++) begin
      ahb_write(ADDR_COEF + 12'(4 * row), value.rows[32 * row +: 32]);
    end
    for (int tap = 0; tap < 4; tap++) begin
      ahb_write(ADDR_BE_TAP + 12'(4 * tap), {random_next() & 32'hFFFF_0000} | 32'(value.taps[16 * tap +: 16]));
    end
  endtask

  task automatic configure_loop(input bit enable, input int kp, input int ki, input logic [23:0] w_nom,
                                input logic [23:0] w_min, input logic [23:0] w_max, input logic [15:0] scale,
                                input logic [31:0] thresh);
    ahb_write(ADDR_W_NOM, {8'd0, w_nom});
    ahb_write(ADDR_W_MIN, {8'd0, w_min});
    ahb_write(ADDR_W_MAX, {8'd0, w_max});
    ahb_write(ADDR_PHS_SCALE, {16'd0, scale});
    ahb_write(ADDR_LOCK_THRESH, thresh);
    ahb_write(ADDR_CTRL, {11'd0, 5'(ki), 3'd0, 5'(kp), 7'd0, enable});
  endtask

  task automatic traffic(input int percent, input int cycles);
    traffic_period = 0;
    traffic_percent = percent;
    wait_cycles(cycles);
    traffic_percent = 0;
  endtask

  task automatic drain();
    traffic_percent = 0;
    traffic_period = 0;
    wait_cycles(16);
  endtask

  task automatic check_loop_status();
    drain();
    wait_cycles(4);
    ahb_check(ADDR_STATUS);
    ahb_check(ADDR_W_CUR);
    ahb_check(ADDR_BLOCKS);
    ahb_check(ADDR_LOCK_LEVEL);
  endtask

  // power-on reset and first checks
  task automatic start_up();
    hresetn = 1'b0;
    compute_reset_request = 1'b1;
    wait_hclk(6);
    wait_cycles(20);
    @(negedge hclk);
    hresetn = 1'b1;
    compute_reset_request = 1'b0;
    wait_cycles(2);
    wait_hclk(6);
    monitor_on = 1'b1;
    output_check_on = 1'b1;
    check_all_registers();
  endtask

  task automatic load_start_coefficients();
    coef_set_t value;
    value = random_coefficients();
    write_coefficients(value, PHASES);
    commit();
  endtask

  // compute reset of minimum length with an access right after it
  task automatic compute_reset_pulse(input bit access_after);
    longint edge_index;
    compute_reset_request = 1'b1;
    wait (!rst_n);
    wait_cycles(15);
    compute_reset_request = 1'b0;
    wait (rst_n);
    if (access_after) begin
      edge_index = 0;
      for (int access = 0; access < 6; access++) begin
        ahb_transfer(1'b0, ADDR_CTRL, 3'd2, 32'd0, access == 0);
        edge_index = ahb_address_edge - compute_reset_rise_edges;
        if (edge_index <= 2 && !ahb_error) begin
          fail($sformatf("read sampled at hclk edge %0d after rst_n rose got OKAY", edge_index));
        end
        if (edge_index >= 5 && ahb_error) begin
          fail($sformatf("read sampled at hclk edge %0d after rst_n rose got ERROR", edge_index));
        end
        if (!ahb_error && ahb_data !== RESET_CTRL) begin
          fail($sformatf("CTRL read %08h right after rst_n", ahb_data));
        end
      end
      if (edge_index < 5) begin
        fail("access sequence after rst_n too short");
      end
    end else begin
      wait_hclk(6);
    end
  endtask

  // the write goes to W_MIN far below w, so that its uncertain arrival leaves the loop alone
  task automatic fabric_reset_pulse(input bit access_after);
    logic [31:0] value;
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(4);
    hresetn = 1'b1;
    if (access_after) begin
      value = 32'h00C0_0000 | (random_next() & 32'h0003_FFFF);
      ahb_transfer(1'b1, ADDR_W_MIN, 3'd2, value, 1'b1);
      if (ahb_error || ahb_abandoned) begin
        fail("write in the first cycle after hresetn did not complete with OKAY");
      end
      apply_write(ADDR_W_MIN, value);
      ahb_check(ADDR_W_MIN);
    end
  endtask

  // tests
  // the stream of a model case, checked against the bench reference alone
  task automatic test_workload();
    vector_compare = 1'b0;
    run_case(case_name, 1'b1);
  endtask

  task automatic test_idle();
    configure_loop(1'b1, 7, 6, RESET_W_NOM, 24'hDC_0000, 24'hE1_0000, RESET_PHS_SCALE, 32'h0040_0000);
    load_start_coefficients();
    traffic(100, 60);
    traffic(50, 60);
    check_loop_status();
    traffic_garbage = 1'b0;
    smp_data = '0;
    driven_data = '0;
    wait_cycles(4);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(1100);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    traffic_garbage = 1'b1;
    check_loop_status();
  endtask

  task automatic test_gaps();
    int length;
    configure_loop(1'b1, 6, 4, RESET_W_NOM, 24'hDB_0000, 24'hE2_0000, RESET_PHS_SCALE, 32'h0030_0000);
    load_start_coefficients();
    traffic(100, 150);
    for (int pattern = 0; pattern < 6; pattern++) begin
      traffic_period = random_range(2, 7);
      traffic_on = traffic_period - 1;
      traffic_phase = random_range(0, 6);
      live_reads(random_range(60, 120));
      traffic_period = 0;
      traffic(random_range(30, 90), random_range(60, 120));
      length = random_range(1, 3) == 1 ? random_range(20, 200) : random_range(1, 12);
      wait_cycles(length);
      traffic(100, random_range(20, 60));
    end
    traffic(100, 40);
    check_loop_status();
    configure_loop(1'b1, 4, 2, RESET_W_NOM, 24'hDD_0000, 24'hE0_0000, RESET_PHS_SCALE, 32'h7FFF_FFFF);
    traffic(100, 300);
    traffic(85, 200);
    check_loop_status();
  endtask

  task automatic commit_during_traffic(input int period, input int on, input int phase, input int lead);
    coef_set_t value;
    value = random_coefficients();
    traffic_period = period;
    traffic_on = on;
    traffic_phase = phase;
    write_coefficients(value, PHASES);
    wait_cycles(lead);
    commit();
    wait_cycles(10);
  endtask

  task automatic test_coefficients();
    coef_set_t value;
    logic [31:0] row_word;
    configure_loop(1'b1, 6, 5, RESET_W_NOM, 24'hDB_0000, 24'hE2_0000, RESET_PHS_SCALE, 32'h0040_0000);
    load_start_coefficients();
    traffic(100, 40);

    // commits against every offset of sparse and dense traffic
    for (int offset = 0; offset < 3; offset++) begin
      commit_during_traffic(3, 1, offset, offset);
    end
    for (int offset = 0; offset < 2; offset++) begin
      commit_during_traffic(2, 1, offset, offset);
    end
    commit_during_traffic(1, 1, 0, 0);
    commit_during_traffic(4, 3, 1, 2);
    commit_during_traffic(5, 2, 3, 1);
    commit_during_traffic(7, 6, 0, 4);
    traffic(100, 40);
    check_loop_status();

    // commit with the stream stopped on both sides
    value = random_coefficients();
    write_coefficients(value, PHASES);
    commit();
    traffic(100, 60);

    // commit while idle, next set written before samples resume
    value = random_coefficients();
    write_coefficients(value, PHASES);
    commit();
    value = random_coefficients();
    write_coefficients(value, PHASES);
    traffic(100, 60);
    traffic(60, 60);

    // rows from PHASES up and narrow writes leave the bank as it is
    for (int row = PHASES; row < 64; row++) begin
      ahb_write(ADDR_COEF + 12'(4 * row), random_next());
    end
    for (int size = 0; size < 2; size++) begin
      for (int target = 0; target < 3; target++) begin
        row_word = random_next();
        ahb_transfer(1'b1, target == 2 ? ADDR_BE_TAP + 12'h004 : ADDR_COEF + 12'(4 * random_range(0, PHASES - 1)),
                     3'(size), row_word, 1'b0);
        if (!ahb_error) begin
          fail($sformatf("write of size %0d to a coefficient bank got OKAY", size));
        end
      end
    end
    ahb_transfer(1'b1, ADDR_COMMIT, 3'd2, 32'hFFFF_FFFE, 1'b0);
    if (ahb_error) begin
      fail("COMMIT write of 0 got ERROR");
    end
    traffic(100, 40);
    commit();
    traffic(100, 60);
    traffic(70, 60);
    check_loop_status();
  endtask

  // a tap that differs from the old one in both parts
  function automatic logic [15:0] changed_tap(input logic [15:0] old_tap);
    logic [15:0] tap;
    do begin
      tap = {8'(random_range(-127, 127)), 8'(random_range(-127, 127))};
    end while (tap[7:0] == old_tap[7:0] || tap[15:8] == old_tap[15:8]);
    return tap;
  endfunction

  // LOCK_LEVEL and STATUS after a single block from the compute reset state, with the loop open
  task automatic predict_single_update(input logic [127:0] sums, output logic [31:0] level,
                                       output logic [31:0] status);
    int sx_r;
    int sx_i;
    int sy_r;
    int sy_i;
    int er;
    int pp_r;
    int pp_i;
    sx_r = sums[31:0];
    sx_i = sums[63:32];
    sy_r = sums[95:64];
    sy_i = sums[127:96];
    er = 64 * sx_r + sy_r * cosine(0) - sy_i * sine(0);
    level = 32'(longint'(er) >>> 8);
    pp_r = wrap(align(sx_r) * align(sy_r) + align(sx_i) * align(sy_i), 25);
    pp_i = wrap(align(sx_i) * align(sy_r) - align(sx_r) * align(sy_i), 25);
    status = '0;
    status[0] = $signed(level) > $signed(reg_lock_thresh);
    status[1] = (reg_w_nom == reg_w_min);
    status[2] = (reg_w_nom == reg_w_max);
    status[19:16] = 4'(sector(wrap(pp_r >>> 6, 25), wrap(pp_i >>> 6, 25)));
  endtask

  // single blocks from the compute reset state until LOCK_LEVEL and STATUS fit exactly one of the
  // tap banks of active_old and active_new, whose rows are equal
  task automatic tell_taps(output bit new_taps);
    logic [63:0]   valid;
    logic [1023:0] symbols;
    logic [127:0]  intervals;
    logic [127:0]  sums_old;
    logic [127:0]  sums_new;
    logic [31:0]   level_old;
    logic [31:0]   level_new;
    logic [31:0]   status_old;
    logic [31:0]   status_new;
    logic [31:0]   level;
    logic [31:0]   status;
    bit            old_fits;
    bit            new_fits;
    bit            decided;
    decided = 1'b0;
    new_taps = 1'b0;
    for (int attempt = 0; attempt < 4 && !decided; attempt++) begin
      compute_reset_pulse(1'b0);
      traffic(100, 1);
      drain();
      wait_cycles(4);
      compute_block(last_block_data, last_block_history, last_block_psi, last_block_w, last_block_scale,
                    active_old, valid, symbols, intervals, sums_old);
      compute_block(last_block_data, last_block_history, last_block_psi, last_block_w, last_block_scale,
                    active_new, valid, symbols, intervals, sums_new);
      predict_single_update(sums_old, level_old, status_old);
      predict_single_update(sums_new, level_new, status_new);
      ahb_transfer(1'b0, ADDR_LOCK_LEVEL, 3'd2, 32'd0, 1'b0);
      level = ahb_data;
      if (ahb_error) begin
        fail("read of LOCK_LEVEL got ERROR");
      end
      ahb_transfer(1'b0, ADDR_STATUS, 3'd2, 32'd0, 1'b0);
      status = ahb_data;
      if (ahb_error) begin
        fail("read of STATUS got ERROR");
      end
      old_fits = (level === level_old && status === status_old);
      new_fits = (level === level_new && status === status_new);
      if (!old_fits && !new_fits) begin
        fail($sformatf("LOCK_LEVEL %08h and STATUS %08h fit neither tap bank (%08h %08h and %08h %08h)",
                       level, status, level_old, status_old, level_new, status_new));
      end
      if (old_fits != new_fits || active_old.taps == active_new.taps) begin
        decided = 1'b1;
        new_taps = new_fits;
      end
    end
    if (!decided) begin
      fail("four single blocks could not tell the tap banks apart");
    end

    // the bench's loop model followed active_old, so both start again from the reset state
    compute_reset_pulse(1'b0);
  endtask

  // commit after a tap write that a reset may have cut
  task automatic settle_tap_write();
    bit taken;
    wait_cycles(12);
    if (ambiguity_kind != AMBIGUITY_NONE) begin
      fail("commit issued while an earlier coefficient change is unresolved");
    end
    ahb_transfer(1'b1, ADDR_COMMIT, 3'd2, 32'h1, 1'b0);
    if (ahb_error) begin
      fail("commit got ERROR");
    end
    wait_cycles(14);
    active_old = shadow_old;
    active_new = shadow_new;
    tell_taps(taken);
    if (taken) begin
      shadow_old = shadow_new;
      active_old = active_new;
    end else begin
      shadow_new = shadow_old;
      active_new = active_old;
    end
  endtask

  // A commit that a reset may have cut switches each bank in every tile or in none. The blocks after it
  // tell the rows apart, and single blocks from the reset state the taps. The taps switch two cycles
  // ahead of the rows, so a reset between the two leaves the new taps with the old rows.
  task automatic settle_commit(input bit taken, input bit uncertain);
    coef_set_t previous;
    bit        taps_taken;
    previous = active_old;
    active_old = taken ? shadow_old : previous;
    active_new = uncertain ? shadow_old : active_old;
    if (uncertain) begin
      ambiguity_generation = ambiguity_generation + 1;
      choice_made = CHOSE_NONE;
      boundary_new_seen = 1'b0;
      ambiguity_kind = (active_old == active_new) ? AMBIGUITY_NONE : AMBIGUITY_CHOICE;
      generation_kind = ambiguity_kind;
    end
    traffic(100, 24);
    drain();
    if (uncertain) begin
      if (choice_made == CHOSE_NONE) begin
        fail("no block told whether a commit around a reset was taken");
      end
      taken = (choice_made == CHOSE_NEW);
    end
    ambiguity_kind = AMBIGUITY_NONE;

    // both tap banks on the rows in use
    active_old = taken ? shadow_old : previous;
    active_new = active_old;
    active_old.taps = previous.taps;
    active_new.taps = shadow_old.taps;
    tell_taps(taps_taken);
    if (taken && !taps_taken) begin
      fail("a commit around a reset switched the rows but not the taps");
    end
    if (!uncertain && !taken && taps_taken) begin
      fail("a commit that the compute side never took switched the taps");
    end
    if (taken) begin
      sweep_commits_taken = sweep_commits_taken + 1;
    end else if (taps_taken) begin
      sweep_commits_taps_only = sweep_commits_taps_only + 1;
    end else begin
      sweep_commits_lost = sweep_commits_lost + 1;
    end
    active_old = taken ? shadow_old : previous;
    active_old.taps = taps_taken ? shadow_old.taps : previous.taps;
    active_new = active_old;
    commit();
  endtask

  // outcomes of the reset sweep's tap writes and commits
  task automatic report_sweep();
    $display("reset sweep, tap writes: %0d taken, %0d lost", sweep_taps_taken, sweep_taps_lost);
    $display("reset sweep, commits: %0d taken, %0d lost, %0d with the new taps and the old rows", sweep_commits_taken,
             sweep_commits_lost, sweep_commits_taps_only);
  endtask

  // reset sweep over one transfer: kind 0 is a register write, 1 a row write, 2 a read, 3 a tap write
  // and 4 a commit of a new set
  task automatic reset_during_transfer(input bit fabric, input int kind, input real delay);
    logic [31:0] value;
    logic [31:0] previous_value;
    logic [11:0] address;
    int row;
    int tap;
    longint fall_index;
    bit write;
    bit taken;
    bit uncertain;
    row = random_range(0, PHASES - 1);
    value = random_next();
    previous_value = reg_lock_thresh;
    write = (kind != 2);
    address = (kind == 0) ? ADDR_LOCK_THRESH : (kind == 1) ? ADDR_COEF + 12'(4 * row) : ADDR_LOCK_THRESH;
    tap = 0;
    if (kind == 3) begin
      tap = random_range(0, 3);
      value = (value & 32'hFFFF_0000) | 32'(changed_tap(shadow_old.taps[16 * tap +: 16]));
      address = ADDR_BE_TAP + 12'(4 * tap);
    end
    if (kind == 4) begin
      write_coefficients(random_coefficients(), PHASES);
      value = value | 32'h1;
      address = ADDR_COMMIT;
    end
    hrdata_pending_alternative = reg_lock_thresh;
    taken = 1'b0;
    uncertain = 1'b0;
    fork
      begin
        ahb_transfer(write, address, 3'd2, value, 1'b0);
      end
      begin
        @(negedge hclk);
        #(delay);
        if (fabric) begin
          @(negedge hclk);
          hresetn = 1'b0;
          wait_hclk(4);
          hresetn = 1'b1;
        end else begin
          compute_reset_request = 1'b1;
          wait (!rst_n);
        end
      end
    join

    if (fabric) begin
      if (!ahb_abandoned) begin
        if (ahb_error) begin
          fail("transfer ended with ERROR around hresetn");
        end
        taken = write;
      end else if (write) begin
        if (kind == 0) begin
          wait_cycles(20);
          ahb_transfer(1'b0, ADDR_LOCK_THRESH, 3'd2, 32'd0, 1'b0);
          if (ahb_error || (ahb_data !== previous_value && ahb_data !== value)) begin
            fail($sformatf("LOCK_THRESH reads %08h after a write of %08h was cut by hresetn, old value %08h",
                           ahb_data, value, previous_value));
          end
          reg_lock_thresh = ahb_data;
        end else begin
          uncertain = 1'b1;
        end
      end
    end else begin
      if (!ahb_abandoned) begin
        wait_cycles(16);
        compute_reset_request = 1'b0;
        wait (rst_n);
        fall_index = ahb_address_edge - compute_reset_fall_edges;
        if (ahb_end_time > compute_reset_fall_time && fall_index >= 4 && !ahb_error) begin
          fail("transfer sampled during rst_n got OKAY");
        end
        if (kind == 1 || kind == 3 || kind == 4) begin
          if (!ahb_error && ahb_end_time < compute_reset_fall_time) begin
            taken = 1'b1;
          end else if (!ahb_error || ahb_address_time < compute_reset_fall_time) begin
            uncertain = 1'b1;
          end
        end
      end
    end

    // outcome in the reference
    if (taken && kind != 4) begin
      apply_write(address, value);
    end else if (uncertain) begin
      if (kind == 1) begin
        shadow_new.rows[32 * row +: 32] = value;
      end else if (kind == 3) begin
        shadow_new.taps[16 * tap +: 16] = value[15:0];
      end
    end
    if (!ahb_abandoned && !ahb_error && !write && ahb_data !== previous_value) begin
      fail($sformatf("read completed around a reset with %08h, expected %08h", ahb_data, previous_value));
    end
    wait_hclk(8);
    check_rw_registers();
    if (kind == 1) begin
      commit_choice();
      traffic(100, 24);
      drain();
      if (ambiguity_kind == AMBIGUITY_CHOICE && choice_made == CHOSE_NEW) begin
        active_old = active_new;
      end
      ambiguity_kind = AMBIGUITY_NONE;
      ahb_write(ADDR_COEF + 12'(4 * row), random_next());
      commit();
    end
    if (kind == 3) begin
      settle_tap_write();
      if (shadow_old.taps[16 * tap +: 16] == value[15:0]) begin
        sweep_taps_taken = sweep_taps_taken + 1;
      end else begin
        sweep_taps_lost = sweep_taps_lost + 1;
      end
    end
    if (kind == 4) begin
      settle_commit(taken, uncertain);
    end
  endtask

  task automatic test_compute_reset();
    configure_loop(1'b1, 6, 5, RESET_W_NOM, 24'hDB_0000, 24'hE2_0000, RESET_PHS_SCALE, 32'h0040_0000);
    load_start_coefficients();

    // mid traffic, with samples presented throughout
    traffic_percent = 100;
    wait_cycles(50);
    compute_reset_pulse(1'b1);
    wait_cycles(60);
    traffic_percent = 70;
    wait_cycles(37);
    compute_reset_pulse(1'b1);
    wait_cycles(60);
    check_loop_status();

    // while idle, then traffic from the reset state
    compute_reset_pulse(1'b1);
    check_all_registers();
    traffic(100, 80);
    check_loop_status();

    // sweep over a register write, a row write, a read, a tap write and a commit; a tap write is at
    // risk in one cycle only, so the last two kinds step by less than a clk period
    for (int kind = 0; kind < 5; kind++) begin
      for (real delay = 0.0; delay < 30.0; delay = delay + ((kind < 3) ? 1.7 : 0.6)) begin
        reset_during_transfer(1'b0, kind, delay);
      end
    end
    report_sweep();
    traffic(100, 40);
    check_loop_status();
  endtask

  task automatic test_fabric_reset();
    configure_loop(1'b1, 6, 5, RESET_W_NOM, 24'hC0_0000, 24'hFF_FFFF, RESET_PHS_SCALE, 32'h0040_0000);
    load_start_coefficients();

    // the compute domain runs through hresetn
    traffic_percent = 100;
    wait_cycles(30);
    fabric_reset_pulse(1'b1);
    wait_cycles(30);
    traffic_percent = 75;
    fabric_reset_pulse(1'b1);
    wait_cycles(40);
    check_loop_status();
    fabric_reset_pulse(1'b1);
    check_all_registers();

    // a transfer presented during hresetn is ignored
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = ADDR_LOCK_THRESH;
    @(negedge hclk);
    ahb_park();
    ahb_hwdata = 32'hDEAD_BEEF;
    wait_hclk(3);
    hresetn = 1'b1;
    wait_hclk(2);
    wait_cycles(10);
    check_all_registers();

    for (int kind = 0; kind < 5; kind++) begin
      for (real delay = 0.0; delay < 28.0; delay = delay + 2.5) begin
        reset_during_transfer(1'b1, kind, delay);
      end
    end
    report_sweep();
    traffic(100, 40);
    check_loop_status();
  endtask

  task automatic random_configuration();
    int kp;
    int ki;
    logic [23:0] center;
    kp = random_range(3, 9);
    ki = random_range(1, 8);
    center = 24'(random_range(24'hD8_0000, 24'hE4_0000));
    configure_loop(random_range(0, 3) != 0, kp, ki, center, center - 24'(random_range(24'h1_0000, 24'h4_0000)),
                   center + 24'(random_range(24'h1_0000, 24'h4_0000)), 16'(random_range(PHASES * 563, PHASES * 614)),
                   random_next() >> random_range(5, 12));
  endtask

  task automatic test_resets();
    coef_set_t value;
    configure_loop(1'b1, 6, 5, RESET_W_NOM, 24'hDB_0000, 24'hE2_0000, RESET_PHS_SCALE, 32'h0040_0000);
    load_start_coefficients();
    for (int round = 0; round < 4; round++) begin
      random_configuration();
      value = random_coefficients();
      write_coefficients(value, PHASES);
      commit();
      traffic(random_range(40, 100), random_range(60, 200));
      check_loop_status();
      if (round % 2 == 1) begin
        traffic_percent = 100;
        wait_cycles(random_range(10, 30));
      end

      // both resets together
      @(negedge hclk);
      hresetn = 1'b0;
      compute_reset_request = 1'b1;
      wait_cycles(18);
      @(negedge hclk);
      hresetn = 1'b1;
      compute_reset_request = 1'b0;
      wait (rst_n);
      traffic_percent = 0;
      wait_hclk(8);
      check_all_registers();
      traffic(100, 60);
      traffic(60, 60);
      check_loop_status();
    end

    // both resets during a transfer
    for (int kind = 0; kind < 2; kind++) begin
      fork
        begin
          ahb_transfer(kind == 0, ADDR_LOCK_THRESH, 3'd2, 32'h1234_5678, 1'b0);
        end
        begin
          wait_hclk(2);
          hresetn = 1'b0;
          compute_reset_request = 1'b1;
        end
      join
      wait_cycles(18);
      @(negedge hclk);
      hresetn = 1'b1;
      compute_reset_request = 1'b0;
      wait (rst_n);
      wait_hclk(8);
      check_all_registers();
    end
    traffic(100, 60);
    check_loop_status();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] address;

    // access during the compute reset
    compute_reset_request = 1'b1;
    wait (!rst_n);
    wait_hclk(5);
    ahb_transfer(1'b0, ADDR_CTRL, 3'd2, 32'd0, 1'b0);
    expect_decode_error("read during rst_n");
    ahb_transfer(1'b1, ADDR_LOCK_THRESH, 3'd2, 32'h0BAD_0BAD, 1'b0);
    expect_decode_error("write during rst_n");
    idle_and_busy_transfers();
    wait_cycles(4);
    compute_reset_request = 1'b0;
    wait (rst_n);
    wait_hclk(6);
    check_all_registers();

    // every register with patterns
    for (int pattern = 0; pattern < 4; pattern++) begin
      value = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h0000_0000 : random_next();
      ahb_write(ADDR_CTRL, value & 32'hFFFF_FFFE);
      ahb_write(ADDR_W_NOM, value);
      ahb_write(ADDR_W_MIN, ~value);
      ahb_write(ADDR_W_MAX, value ^ 32'h00A5_5A5A);
      ahb_write(ADDR_PHS_SCALE, ~value);
      ahb_write(ADDR_LOCK_THRESH, value);
      wait_cycles(10);
      check_all_registers();
    end

    // read-only and write-only registers
    ahb_write(ADDR_INFO, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_W_CUR, 32'h0012_3456);
    ahb_write(ADDR_BLOCKS, 32'h7777_7777);
    ahb_write(ADDR_LOCK_LEVEL, 32'h7777_7777);
    ahb_write(ADDR_COMMIT, 32'h0);
    check_all_registers();
    ahb_check(ADDR_COEF + 12'h010);
    ahb_check(ADDR_BE_TAP + 12'h00C);

    // narrow writes at any address and transfers wider than a word
    for (int size = 0; size < 2; size++) begin
      for (int target = 0; target < 14; target++) begin
        address = (target < 12) ? 12'(4 * target) : (target == 12) ? 12'h0C0 : 12'h400;
        ahb_transfer(1'b1, address + 12'(size == 0 ? random_range(0, 3) : 2 * random_range(0, 1)), 3'(size),
                     random_next(), 1'b0);
        expect_decode_error($sformatf("write of size %0d to %03h", size, address));
      end
    end
    for (int size = 3; size < 8; size++) begin
      ahb_transfer(1'b1, ADDR_LOCK_THRESH, 3'(size), random_next(), 1'b0);
      expect_decode_error($sformatf("write of HSIZE %0d", size));
      ahb_transfer(1'b0, ADDR_CTRL, 3'(size), 32'd0, 1'b0);
      expect_decode_error($sformatf("read of HSIZE %0d", size));
    end
    check_all_registers();

    // narrow reads return the whole word
    for (int target = 0; target < 12; target++) begin
      address = 12'(4 * target);
      ahb_read_expect(address + 12'(random_range(0, 3)), expected_read(address), 3'd0);
      ahb_read_expect(address + 12'(2 * random_range(0, 1)), expected_read(address), 3'd1);
    end

    // unmapped addresses
    for (int probe = 0; probe < 8; probe++) begin
      address = (probe < 2) ? 12'h030 + 12'(4 * probe) : (probe < 4) ? 12'h210 + 12'(4 * probe) :
                12'(random_range(12'h300, 12'hFFC)) & 12'hFFC;
      ahb_write(address, random_next());
      ahb_read_expect(address, 32'd0, 3'd2);
    end
    check_all_registers();

    idle_and_busy_transfers();
    wait_cycles(10);
    check_all_registers();

    // status flags at the bounds
    configure_loop(1'b1, 2, 1, RESET_W_NOM, 24'hDE_8000, 24'hDE_B000, RESET_PHS_SCALE, 32'hFFFF_0000);
    load_start_coefficients();
    traffic_percent = 100;
    live_reads(300);
    check_loop_status();
    configure_loop(1'b0, 2, 1, RESET_W_NOM, RESET_W_NOM, 24'hDE_B000, RESET_PHS_SCALE, 32'd0);
    traffic(100, 40);
    check_loop_status();
    ahb_write(ADDR_W_MAX, 32'h00D0_0000);
    ahb_write(ADDR_CTRL, 32'h0000_0201);
    wait_cycles(6);
    ahb_check(ADDR_W_CUR);
    ahb_check(ADDR_STATUS);
  endtask

  // idle and busy transfers, other slaves and a held bus, none of which may be taken
  task automatic idle_and_busy_transfers();
    for (int trial = 0; trial < 5; trial++) begin
      @(negedge hclk);
      ahb_hsel = (trial != 2);
      ahb_htrans = (trial == 0) ? 2'b00 : (trial == 1) ? 2'b01 : 2'b10;
      ahb_hwrite = (trial != 4);
      ahb_hsize = 3'd2;
      ahb_haddr = (trial == 4) ? ADDR_BLOCKS : ADDR_LOCK_THRESH;
      hready_hold_low = (trial >= 3);
      @(negedge hclk);
      ahb_park();
      ahb_hwdata = 32'hCAFE_0000 | 32'(trial);
      hready_hold_low = 1'b0;
      wait_hclk(3);
    end
  endtask

  task automatic run_case(input string name, input bit measure);
    int fd;
    string path;
    int line;
    for (int index = 0; index < VECTOR_LINES; index++) begin
      vector_in[index] = {1'b1, 771'd0};
      vector_out[index] = '0;
    end
    for (int index = 0; index < CONFIG_LINES; index++) begin
      vector_cfg[index] = 48'hFFFF_0000_0000;
    end
    case_name = name;
    path = {"tests/cases/top_", name, "_cfg.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
    end
    $fclose(fd);
    $readmemh(path, vector_cfg);
    path = {"tests/cases/top_", name, "_in.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
    end
    $fclose(fd);
    $readmemh(path, vector_in);
    path = {"tests/cases/top_", name, "_out.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
    end
    $fclose(fd);
    $readmemh(path, vector_out);
    vector_lines = 0;
    while (vector_lines < VECTOR_LINES && vector_in[vector_lines][771:769] == 3'b000) begin
      vector_lines = vector_lines + 1;
    end
    if (vector_lines == 0 || vector_lines == VECTOR_LINES) begin
      fail($sformatf("case %s has %0d input lines", name, vector_lines));
    end
    if (measure && vector_lines < 1300) begin
      fail($sformatf("case %s is too short for the workload window", name));
    end

    line = 0;
    while (vector_cfg[line][47:32] != 16'hFFFF) begin
      ahb_write(vector_cfg[line][43:32], vector_cfg[line][31:0]);
      line = line + 1;
      if (line >= CONFIG_LINES) begin
        fail("configuration list has no end marker");
      end
    end
    wait_cycles(64);

    vector_index = -1;
    vector_active = 1'b1;
    if (measure) begin
      wait (vector_index == vector_lines - 1100);
      @(step_done);
      symbols_x = 0;
      samples_x = 0;
      count_enable = 1'b1;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      wait_cycles(1000);
      count_enable = 1'b0;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      $display("FIGURE symbols_per_kcycle %0d", symbols_x);
      $display("FIGURE samples_per_kcycle %0d", samples_x);
    end else begin
      live_reads(vector_lines / 2);
    end
    wait (!vector_active);
    wait_cycles(12);
    $display("case %s: %0d cycles compared", name, vector_lines);
    check_loop_status();
  endtask

  // cases are separated by both resets, so that each starts from the reset state
  task automatic test_vectors();
    string names;
    string name;
    int start;
    names = case_name;
    start = 0;
    for (int position = 0; position <= names.len(); position++) begin
      if (position == names.len() || names[position] == ",") begin
        name = names.substr(start, position - 1);
        start = position + 1;
        if (start > 1 + name.len()) begin
          @(negedge hclk);
          hresetn = 1'b0;
          compute_reset_request = 1'b1;
          wait_cycles(18);
          @(negedge hclk);
          hresetn = 1'b1;
          compute_reset_request = 1'b0;
          wait (rst_n);
          wait_hclk(8);
        end
        run_case(name, 1'b0);
      end
    end
  endtask

  // watchdog
  initial begin
    #(200000.0);
    fail("watchdog expired");
  end

  initial begin
    finished = 1'b0;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    hready_hold_low = 1'b0;
    ahb_hmastlock = 1'b0;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    clk_rise_time = 0.0;
    hclk_rise_time = 0.0;
    hclk_edges = 0;
    reset_events = 0;
    ahb_data_cycles = 0;
    history_slot = 0;
    cycle = 0;
    latency_max = 0;
    symbols_x = 0;
    samples_x = 0;
    count_enable = 1'b0;
    output_check_on = 1'b0;
    monitor_on = 1'b0;
    monitor_data_phase = 1'b0;
    monitor_error_first = 1'b0;
    monitor_read = 1'b0;
    monitor_reset_seen = 1'b1;
    hrdata_known = 1'b0;
    hrdata_hold = '0;
    hrdata_alternative_on = 1'b0;
    hrdata_alternative = '0;
    hrdata_pending_alternative = '0;
    held_data = '0;
    held_known = '0;
    traffic_percent = 0;
    traffic_period = 0;
    traffic_on = 0;
    traffic_phase = 0;
    traffic_garbage = 1'b1;
    compute_reset_request = 1'b1;
    compute_in_reset = 1'b1;
    edges_out_of_reset = 0;
    driven_valid = 1'b0;
    driven_data = '0;
    vector_active = 1'b0;
    vector_compare = 1'b1;
    vector_index = -1;
    vector_lines = 0;
    ambiguity_kind = AMBIGUITY_NONE;
    ambiguity_generation = 0;
    boundary_new_seen = 1'b0;
    choice_made = CHOSE_NONE;
    generation_kind = AMBIGUITY_NONE;
    commit_done = 1'b0;
    commit_address_time = 0.0;
    commit_done_time = 0.0;
    current_choice = CHOSE_OLD;
    shadow_old = '0;
    shadow_new = '0;
    active_old = '0;
    active_new = '0;
    previous_block_cycle = -100;
    sweep_taps_taken = 0;
    sweep_taps_lost = 0;
    sweep_commits_taken = 0;
    sweep_commits_taps_only = 0;
    sweep_commits_lost = 0;
    reset_register_model();
    reset_compute_state();
    for (int index = 0; index < 16; index++) begin
      expect_valid[index] = '0;
      expect_loadable[index] = '0;
      expect_ambiguous[index] = 1'b0;
      expect_old[index] = '0;
      expect_new[index] = '0;
      expect_interval[index] = '0;
      expect_generation[index] = 0;
      expect_block_cycle[index] = 0;
      expect_previous_cycle[index] = -100;
      spine_old[index] = '0;
      spine_new[index] = '0;
      spine_ambiguous[index] = 1'b0;
    end
    for (int slot = 0; slot < 64; slot++) begin
      history_time[slot] = -1.0;
      history_status[slot] = '0;
      history_w[slot] = '0;
      history_blocks[slot] = '0;
    end

    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.941;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "lock_sps120";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    clk_high = real'(longint'(clk_period * 500.0)) / 1000.0;
    clk_low = clk_period - clk_high;
    hclk_offset = 0.1 + real'(random_next() % 2300) / 1000.0;
    $display("test %s, seed %0d, clk %.3f ns, hclk 2.500 ns offset %.3f ns", test_name, seed, clk_period, hclk_offset);

    fork
      run_clk();
      run_hclk();
    join_none
    ahb_park();
    start_up();

    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "gaps":          test_gaps();
      "coefficients":  test_coefficients();
      "compute_reset": test_compute_reset();
      "fabric_reset":  test_fabric_reset();
      "resets":        test_resets();
      "registers":     test_registers();
      "vectors":       test_vectors();
      default:         fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (latency_max > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
