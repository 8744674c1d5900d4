`timescale 1ns/1ps

module tr_tile_tb;

  import tr_tile_ref::*;

  localparam int MAX_REPORTS = 10;
  localparam int WATCHDOG_CYCLES = 400000;

  logic        clk;
  logic        rst_n;
  logic        win_valid;
  logic [83:0] win_data;
  logic [23:0] phs_base;
  logic [23:0] phs_step;
  logic [15:0] phs_scale;
  logic [2:0]  tile_index;
  logic        cfg_wr_en;
  logic [6:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic        cfg_commit;
  logic [3:0]  sym_valid;
  logic [63:0] sym_data;
  logic        ted_valid;
  logic [39:0] ted_sum;
  logic        scan_en;
  logic        scan_in;
  logic        scan_out;

  tr_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .phs_base    (phs_base),
    .phs_step    (phs_step),
    .phs_scale   (phs_scale),
    .tile_index  (tile_index),
    .cfg_wr_en   (cfg_wr_en),
    .cfg_wr_addr (cfg_wr_addr),
    .cfg_wr_data (cfg_wr_data),
    .cfg_commit  (cfg_commit),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .ted_valid   (ted_valid),
    .ted_sum     (ted_sum),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [195:0] drive_line [DEPTH];
  logic [115:0] expect_line [DEPTH];
  logic [115:0] alternate_line [DEPTH];

  real    period_ns;
  real    high_ns;
  string  test;
  int     errors;
  int     checked_cycles;
  int     checked_symbols;
  int     checked_sums;

  // driving and checking

  function automatic void apply(drive_t line);
    rst_n = line.rst_n;
    win_valid = line.win_valid;
    win_data = line.win_data;
    phs_base = line.phs_base;
    phs_step = line.phs_step;
    phs_scale = line.phs_scale;
    tile_index = line.tile_index;
    cfg_wr_en = line.cfg_wr_en;
    cfg_wr_addr = line.cfg_wr_addr;
    cfg_wr_data = line.cfg_wr_data;
    cfg_commit = line.cfg_commit;
    scan_en = 1'b0;
    scan_in = 1'b0;
  endfunction

  function automatic void mismatch(string name, int n, string what, logic [63:0] want, logic [63:0] got);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("tr_tile_tb: %s cycle %0d %s expected %0h got %0h", name, n, what, want, got);
  endfunction

  function automatic void check(string name, int n);
    result_t want;
    result_t other;
    want = result_t'(expect_line[n]);
    other = result_t'(alternate_line[n]);
    checked_cycles++;
    if (sym_valid !== want.sym_valid)
      mismatch(name, n, "sym_valid", 64'(want.sym_valid), 64'(sym_valid));
    for (int s = 0; s < 4; s++) begin
      logic [15:0] got;
      got = sym_data[16 * s +: 16];
      if (!want.sym_known[s])
        continue;
      checked_symbols++;
      if (got !== want.sym_data[16 * s +: 16] && !(other.sym_known[s] && got === other.sym_data[16 * s +: 16]))
        mismatch(name, n, $sformatf("sym_data slot %0d", s), 64'(want.sym_data[16 * s +: 16]), 64'(got));
    end
    if (ted_valid !== want.ted_valid)
      mismatch(name, n, "ted_valid", 64'(want.ted_valid), 64'(ted_valid));
    if (want.ted_known) begin
      checked_sums++;
      if (ted_sum !== want.ted_sum && !(other.ted_known && ted_sum === other.ted_sum))
        mismatch(name, n, "ted_sum", 64'(want.ted_sum), 64'(ted_sum));
    end
  endfunction

  // two reset cycles ahead of every case, so cycle 0 starts from cleared valids
  task automatic play(string name, int lines);
    drive_t reset_line;
    reset_line = '0;
    for (int n = -2; n < lines && errors < MAX_REPORTS; n++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      apply(n < 0 ? reset_line : drive_t'(drive_line[n]));
      #(period_ns / 2.0);
      if (n >= 0)
        check(name, n);
    end
  endtask

  function automatic int count_lines(bit inputs);
    for (int n = 0; n < DEPTH; n++)
      if ((inputs ? drive_line[n][195:194] : expect_line[n][115:114]) != 2'b00)
        return n;
    return DEPTH;
  endfunction

  task automatic play_case(string name);
    string in_file;
    string out_file;
    int in_lines;
    int out_lines;
    drive_t first;
    in_file = {"tests/cases/tile_", name, "_in.hex"};
    out_file = {"tests/cases/tile_", name, "_out.hex"};
    for (int n = 0; n < DEPTH; n++) begin
      drive_line[n] = '1;
      expect_line[n] = '1;
      alternate_line[n] = '0;
    end
    $readmemh(in_file, drive_line);
    $readmemh(out_file, expect_line);
    in_lines = count_lines(1'b1);
    out_lines = count_lines(1'b0);
    if (in_lines == 0 || in_lines == DEPTH || in_lines != out_lines) begin
      $display("tr_tile_tb: case %s unreadable (%0d input lines, %0d output lines)", name, in_lines, out_lines);
      errors++;
      return;
    end
    first = drive_t'(drive_line[0]);
    if (first.rst_n !== 1'b0) begin
      $display("tr_tile_tb: case %s does not start in reset", name);
      errors++;
      return;
    end
    play(name, in_lines);
    $display("tr_tile_tb: case %s, %0d cycles", name, in_lines);
  endtask

  task automatic play_vectors();
    string list;
    string name;
    int cases;
    if (!$value$plusargs("cases=%s", list) || list.len() == 0) begin
      $display("tr_tile_tb: no +cases given");
      errors++;
      return;
    end
    cases = 0;
    name = "";
    for (int c = 0; c <= list.len(); c++) begin
      if (c == list.len() || list[c] == ",") begin
        if (name.len() > 0 && errors < MAX_REPORTS) begin
          play_case(name);
          cases++;
        end
        name = "";
      end else begin
        name = {name, list.substr(c, c)};
      end
    end
    if (cases == 0) begin
      $display("tr_tile_tb: +cases names no case");
      errors++;
    end
  endtask

  task automatic play_generated();
    tile_case scenario;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scenario = new();
    if (!scenario.generate_run(test)) begin
      $display("tr_tile_tb: unknown test '%s'", test);
      errors++;
      return;
    end
    if (scenario.overflow) begin
      $display("tr_tile_tb: stimulus longer than %0d cycles", DEPTH);
      errors++;
      return;
    end
    scenario.build_expected();
    $display("tr_tile_tb: %s seed %0d, %0d cycles, %0d blocks with four symbols, %0d with three",
             test, seed, scenario.length, scenario.four_carry_blocks, scenario.three_carry_blocks);
    $display("tr_tile_tb: %0d ties, %0d high and %0d low saturations, %0d clamped and %0d top rows",
             scenario.ties, scenario.saturated_high, scenario.saturated_low, scenario.clamped_rows, scenario.top_rows);
    $display("tr_tile_tb: %0d carries and %0d misses at the carry point, %0d bank entries uncertain after resets",
             scenario.edge_carries, scenario.edge_misses, scenario.uncertain_loads);
    if (test == "corners" && !scenario.corners_reached()) begin
      $display("tr_tile_tb: corner stimulus missed a corner");
      errors++;
    end
    for (int n = 0; n < scenario.length; n++) begin
      drive_line[n] = scenario.drive_line[n];
      expect_line[n] = scenario.expect_line[n];
      alternate_line[n] = scenario.alternate_line[n];
    end
    if (errors == 0)
      play(test, scenario.length);
  endtask

  initial begin
    clk = 1'b0;
    errors = 0;
    checked_cycles = 0;
    checked_symbols = 0;
    checked_sums = 0;
    apply('0);
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    test = "stream";
    void'($value$plusargs("test=%s", test));

    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;

    fork
      forever begin
        #(period_ns - high_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
      begin
        #(period_ns * WATCHDOG_CYCLES);
        $display("tr_tile_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test == "vectors")
      play_vectors();
    else
      play_generated();

    $display("tr_tile_tb: %s, %0d cycles, %0d symbols and %0d sums compared, %0d mismatches",
             test, checked_cycles, checked_symbols, checked_sums, errors);
    if (errors == 0 && checked_cycles > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
