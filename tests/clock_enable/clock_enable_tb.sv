`timescale 1ns/1ps

module clock_enable_tb;

  localparam int CYCLES = 40000;
  localparam int LAST = CYCLES + 80;
  localparam int REPORT_LIMIT = 12;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        block_valid = 1'b0;
  logic        bus_active = 1'b0;
  logic [15:0] tile_enable;

  // events in the cycle numbering of the tile clock table
  bit smp_block [LAST];
  bit bus_event [LAST];
  int fall_cycle [$];
  int rise_cycle [$];

  // windows
  bit samples_dropped [LAST];
  bit bus_blocked [LAST];
  bit taken [LAST];
  bit block_window [LAST];
  bit bus_window [LAST];
  bit reset_window [LAST];
  bit expected [LAST];

  // unit inputs
  bit unit_reset [LAST];
  bit block_valid_at [LAST];
  bit bus_active_at [LAST];
  bit reset_n_at [LAST];

  int cycle = -1;
  int errors = 0;

  always #0.4705 clk = ~clk;

  tr_clock_enable dut (.*);

  // cycle n begins at the edge that loads its inputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    block_valid <= block_valid_at[cycle + 1];
    bus_active <= bus_active_at[cycle + 1];
    reset_n <= reset_n_at[cycle + 1];
  end

  function automatic int pick_gap();
    int choice;
    choice = $urandom_range(9);
    if (choice < 5) return $urandom_range(10, 7);
    if (choice < 8) return $urandom_range(6, 1);
    return $urandom_range(30, 11);
  endfunction

  task automatic plan_resets();
    int fall;
    int rise;
    fall = 0;
    while (fall < CYCLES - 100) begin
      rise = fall + $urandom_range(60, 17);
      fall_cycle.push_back(fall);
      rise_cycle.push_back(rise);
      for (int n = fall; n <= rise + 2; n++) samples_dropped[n] = 1'b1;
      // the write bus input stage stays cleared until its first load after the release
      for (int n = fall + 2; n <= rise + 3; n++) bus_blocked[n] = 1'b1;
      if ($urandom_range(4) == 0) begin
        fall = rise + $urandom_range(12, 1);
      end else begin
        fall = rise + $urandom_range(1500, 150);
      end
    end
  endtask

  task automatic plan_traffic();
    int segment_end;
    int block_mode;
    int bus_mode;
    int next_block;
    segment_end = 0;
    block_mode = 0;
    bus_mode = 0;
    next_block = 0;
    for (int n = 0; n < CYCLES; n++) begin
      if (n == segment_end) begin
        block_mode = $urandom_range(3);
        bus_mode = $urandom_range(3);
        segment_end = n + $urandom_range(400, 40);
      end

      // idle, gaps around the stop threshold, dense, or gaps then bursts
      case (block_mode)
        1: if (n >= next_block) begin
          smp_block[n] = 1'b1;
          next_block = n + pick_gap();
        end
        2: smp_block[n] = $urandom_range(99) < 85;
        3: if (n >= next_block) begin
          smp_block[n] = 1'b1;
          next_block = n + (($urandom_range(3) == 0) ? pick_gap() : 1);
        end
        default: ;
      endcase

      // idle, sparse, or dense writes and commits
      if (!bus_blocked[n]) begin
        case (bus_mode)
          1: bus_event[n] = $urandom_range(99) < 4;
          2: bus_event[n] = $urandom_range(99) < 35;
          default: ;
        endcase
      end
    end

    // blocks straight after some releases
    foreach (rise_cycle[i]) begin
      if ($urandom_range(1) == 0) begin
        for (int n = rise_cycle[i] - 2; n <= rise_cycle[i] + 6 && n < CYCLES; n++) smp_block[n] = 1'b1;
      end
    end
  endtask

  task automatic open_window(ref bit window [LAST], input int first, input int last);
    for (int n = first; n <= last && n < LAST; n++) window[n] = 1'b1;
  endtask

  task automatic build_model();
    foreach (fall_cycle[i]) begin
      open_window(reset_window, fall_cycle[i] + 2, rise_cycle[i] + 3);
    end
    for (int n = 0; n < CYCLES; n++) begin
      taken[n] = smp_block[n] && !samples_dropped[n];
      if (taken[n]) open_window(block_window, n + 2, n + 9);
      if (bus_event[n]) open_window(bus_window, n + 1, n + 4);
    end
    for (int n = 0; n < LAST; n++) begin
      expected[n] = block_window[n] | bus_window[n] | reset_window[n];
    end
  endtask

  // the top's compute reset register and the input stage's copy of it are low from the cycle after
  // the fall to the second after the rise, so a block in the cycle of the fall still enters the
  // input register; its window lies inside the reset window either way
  task automatic map_inputs();
    unit_reset[0] = 1'b1;
    foreach (fall_cycle[i]) begin
      for (int n = fall_cycle[i] + 1; n <= rise_cycle[i] + 2; n++) unit_reset[n] = 1'b1;
    end
    for (int n = 0; n < CYCLES; n++) begin
      reset_n_at[n] = !unit_reset[n];
      block_valid_at[n + 1] = smp_block[n] && !unit_reset[n];
      bus_active_at[n] = bus_event[n];
    end
  endtask

  function automatic string context_of(input int n);
    int last_block;
    int last_write;
    string reset_text;
    last_block = -1;
    last_write = -1;
    for (int m = n; m >= 0 && m > n - 40; m--) begin
      if (last_block < 0 && taken[m]) last_block = m;
      if (last_write < 0 && bus_event[m]) last_write = m;
    end
    reset_text = "none near";
    foreach (fall_cycle[i]) begin
      if (fall_cycle[i] <= n && n <= rise_cycle[i] + 40) begin
        reset_text = $sformatf("fall %0d rise %0d", fall_cycle[i], rise_cycle[i]);
      end
    end
    return $sformatf("last block %0d, last write %0d, reset %s", last_block, last_write, reset_text);
  endfunction

  task automatic check(input int n);
    logic [15:0] want;
    want = {16{expected[n]}};
    if (tile_enable !== want) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("cycle %0d: tile_enable %h, expected %h (%s)", n, tile_enable, want, context_of(n));
      end
    end
  endtask

  // coverage of the stimulus
  int gap_short;
  int gap_eight;
  int gap_nine;
  int gap_long;
  int writes_alone;
  int writes_overlapped;
  int stops;
  int restarts;

  task automatic count_coverage();
    int previous;
    bit alone;
    previous = -1;
    for (int n = 0; n < CYCLES; n++) begin
      if (samples_dropped[n]) previous = -1;
      if (taken[n]) begin
        if (previous >= 0) begin
          case (n - previous)
            8: gap_eight++;
            9: gap_nine++;
            default: if (n - previous < 8) gap_short++; else gap_long++;
          endcase
        end
        previous = n;
      end
      if (bus_event[n]) begin
        alone = !expected[n + 5];
        for (int m = n + 1; m <= n + 4; m++) alone &= !block_window[m] && !reset_window[m];
        if (alone) writes_alone++;
        if (block_window[n + 1] || block_window[n + 4]) writes_overlapped++;
      end
      if (n > 2 && expected[n - 1] && !expected[n]) stops++;
      if (n > 2 && !expected[n - 1] && expected[n]) restarts++;
    end
  endtask

  initial begin
    int seed;
    int blocks;
    int writes;
    string verdict;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    plan_resets();
    plan_traffic();
    build_model();
    map_inputs();
    count_coverage();

    while (cycle < CYCLES - 1) begin
      @(negedge clk);
      if (cycle >= 2) check(cycle);
    end

    blocks = 0;
    writes = 0;
    for (int n = 0; n < CYCLES; n++) begin
      blocks += taken[n];
      writes += bus_event[n];
    end
    $display("unit: %0d cycles, %0d blocks, %0d writes or commits (%0d alone, %0d over a block window), %0d resets",
             CYCLES, blocks, writes, writes_alone, writes_overlapped, fall_cycle.size());
    $display("unit: block gaps %0d below 8, %0d of 8, %0d of 9, %0d above 9; %0d stops, %0d restarts",
             gap_short, gap_eight, gap_nine, gap_long, stops, restarts);

    verdict = "";
    if (gap_short < 20 || gap_eight < 20 || gap_nine < 20 || gap_long < 20) verdict = "too few gaps of some length";
    if (writes_alone < 20 || writes_overlapped < 20) verdict = "too few writes alone or over blocks";
    if (fall_cycle.size() < 10 || stops < 100) verdict = "too few resets or stops";
    if (errors > 0) verdict = $sformatf("%0d cycles with a wrong enable", errors);
    if (verdict == "") begin
      $display("CLOCK ENABLE PASS unit");
    end else begin
      $display("CLOCK ENABLE FAIL unit: %s", verdict);
    end
    $finish;
  end

endmodule
