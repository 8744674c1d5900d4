`timescale 1ns/1ps

module maupin_tr_clock_enable_tb;

  localparam int CYCLES = 40000;
  localparam int LAST = CYCLES + 80;
  localparam int REPORT_LIMIT = 12;
  localparam int CLK_PERIOD_PS = 941;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b1;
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

  // planned events in the cycle numbering of the tile clock table
  bit smp_block [LAST];
  int fall_cycle [$];
  int rise_cycle [$];
  int fall_offset_ps [$];
  int rise_offset_ps [$];
  bit falls [LAST];
  bit rises [LAST];
  int reset_index [LAST];

  // windows
  bit samples_dropped [LAST];
  bit taken [LAST];
  bit bus_event [LAST];
  bit block_window [LAST];
  bit bus_window [LAST];
  bit reset_window [LAST];
  bit expected [LAST];

  int cycle = -1;
  int first_checked;
  int errors = 0;
  int bus_events = 0;
  int bus_writes_okay = 0;
  int transfers_okay = 0;
  int transfers_refused = 0;

  // tile side of the sixteen clock gates
  logic [15:0] gate_enable;
  int          gated_edges [16];
  int          edges_before [16];

  always #0.4705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  assign ahb_hready = ahb_hreadyout;

  maupin_tr dut (.*);

  for (genvar j = 0; j < 16; j++) begin : g_probe
    int edges = 0;

    always @(posedge dut.g_tile[j].gated_clk) begin
      edges <= edges + 1;
    end

    assign gate_enable[j] = dut.g_tile[j].u_clock_gate.enable;
    assign gated_edges[j] = edges;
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
    fall = 1;
    while (fall < CYCLES - 100) begin
      rise = fall + $urandom_range(60, 17);
      fall_cycle.push_back(fall);
      rise_cycle.push_back(rise);
      fall_offset_ps.push_back($urandom_range(CLK_PERIOD_PS - 60, 20));
      // a rise needs a setup time before the closing edge
      rise_offset_ps.push_back($urandom_range(CLK_PERIOD_PS - 250, 20));
      falls[fall] = 1'b1;
      rises[rise] = 1'b1;
      reset_index[fall] = fall_cycle.size() - 1;
      reset_index[rise] = fall_cycle.size() - 1;
      for (int n = fall + 1; n <= rise + 3; n++) samples_dropped[n] = 1'b1;
      if ($urandom_range(4) == 0) begin
        fall = rise + $urandom_range(12, 1);
      end else begin
        fall = rise + $urandom_range(1500, 150);
      end
    end
  endtask

  task automatic plan_blocks();
    int segment_end;
    int mode;
    int next_block;
    segment_end = 0;
    mode = 0;
    next_block = 0;
    for (int n = 2; n < CYCLES; n++) begin
      if (n >= segment_end) begin
        mode = $urandom_range(3);
        segment_end = n + $urandom_range(400, 40);
      end

      // idle, gaps around the stop threshold, dense, or gaps then bursts
      case (mode)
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
      open_window(reset_window, fall_cycle[i] + 3, rise_cycle[i] + 4);
    end
    for (int n = 0; n < CYCLES; n++) begin
      taken[n] = smp_block[n] && !samples_dropped[n];
      if (taken[n]) open_window(block_window, n + 2, n + 9);
    end
    for (int n = 0; n < LAST; n++) begin
      expected[n] = block_window[n] | reset_window[n];
    end
  endtask

  // smp_* and rst_n for cycle n
  always @(posedge clk) begin
    int n;
    n = cycle + 1;
    cycle <= n;
    smp_valid <= smp_block[n];
    if (smp_block[n]) begin
      for (int word = 0; word < 24; word++) smp_data[32 * word +: 32] <= $urandom;
    end
    if (falls[n]) begin
      fork
        begin
          #(real'(fall_offset_ps[reset_index[n]]) / 1000.0);
          rst_n = 1'b0;
        end
      join_none
    end
    if (rises[n]) begin
      fork
        begin
          #(real'(rise_offset_ps[reset_index[n]]) / 1000.0);
          rst_n = 1'b1;
        end
      join_none
    end
  end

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

  task automatic report(input int n, input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s (%s)", n, message, context_of(n));
    end
  endtask

  task automatic check(input int n);
    logic [15:0] want;
    logic [15:0] rose;
    bit extra;
    string more;
    want = {16{expected[n]}};

    if (gate_enable !== want) begin
      report(n, $sformatf("gate enables %h, expected %h", gate_enable, want));
    end

    // the edge that closed the previous cycle
    if (n > first_checked) begin
      extra = 1'b0;
      for (int j = 0; j < 16; j++) begin
        rose[j] = gated_edges[j] != edges_before[j];
        extra |= gated_edges[j] - edges_before[j] > 1;
      end
      more = "";
      if (extra) more = " more than once";
      if (rose !== {16{expected[n - 1]}} || extra) begin
        report(n, $sformatf("tile clocks rose at the opening edge %h%s, expected %h",
                            rose, more, {16{expected[n - 1]}}));
      end
    end
    edges_before = gated_edges;

    if (dut.tile_reset_n !== {16{!reset_window[n]}}) begin
      report(n, $sformatf("tile resets %h, expected %h", dut.tile_reset_n, {16{!reset_window[n]}}));
    end

    if (!expected[n] && (dut.ted_valid !== '0 || dut.tile_sym_valid !== '0)) begin
      report(n, $sformatf("stopped tiles hold ted_valid %h, sym_valid %h", dut.ted_valid, dut.tile_sym_valid));
    end
  endtask

  // the input stage of the write bus has no port, so its writes and commits are read from the top's
  // registers, and every completed transfer below must account for them
  always @(negedge clk) begin
    if (cycle >= 0 && cycle < CYCLES) begin
      if (dut.bus_wr_en || dut.bus_commit) begin
        bus_event[cycle] = 1'b1;
        bus_events++;
        open_window(bus_window, cycle + 1, cycle + 4);
        open_window(expected, cycle + 1, cycle + 4);
      end
      if (cycle >= first_checked) check(cycle);
    end
  end

  // one transfer at a time, address phase then data phase
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge hclk);
    error = ahb_hresp;
    @(posedge hclk);
  endtask

  // coefficient rows, band-edge taps and commits use the write bus, the rest must not
  task automatic ahb_traffic();
    bit write;
    bit error;
    bit on_bus;
    logic [11:0] address;
    logic [31:0] data;
    int choice;
    int events_before;

    forever begin
      if ($urandom_range(19) == 0) begin
        repeat ($urandom_range(300, 40)) @(negedge hclk);
      end else begin
        repeat ($urandom_range(6)) @(negedge hclk);
      end

      choice = $urandom_range(99);
      data = $urandom;
      write = 1'b1;
      on_bus = 1'b1;
      if (choice < 40) begin
        address = 12'h100 + 12'(4 * $urandom_range(63));
      end else if (choice < 55) begin
        address = 12'h200 + 12'(4 * $urandom_range(3));
      end else if (choice < 70) begin
        address = 12'h018;
        data[0] = 1'b1;
      end else if (choice < 80) begin
        address = 12'h018;
        data[0] = 1'b0;
        on_bus = 1'b0;
      end else if (choice < 90) begin
        address = 12'h01C;
        on_bus = 1'b0;
      end else begin
        address = 12'h028;
        write = 1'b0;
        on_bus = 1'b0;
      end

      events_before = bus_events;
      ahb_transfer(write, address, data, error);
      if (error) begin
        transfers_refused++;
      end else begin
        transfers_okay++;
        if (on_bus) bus_writes_okay++;
        if (bus_events - events_before != int'(on_bus)) begin
          report(cycle, $sformatf("%s of %03h completed with %0d write bus events, expected %0d",
                                  write ? "write" : "read", address, bus_events - events_before, on_bus));
        end
      end
    end
  endtask

  initial begin
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    ahb_traffic();
  end

  // coverage of the stimulus
  int gap_short;
  int gap_eight;
  int gap_nine;
  int gap_long;
  int writes_alone;
  int writes_overlapped;
  int stops;
  int releases_dropped;
  int releases_taken;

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
      if (n > first_checked && expected[n - 1] && !expected[n]) stops++;
    end
    foreach (rise_cycle[i]) begin
      if (smp_block[rise_cycle[i] + 3]) releases_dropped++;
      if (taken[rise_cycle[i] + 4]) releases_taken++;
    end
  endtask

  initial begin
    int seed;
    int blocks;
    string verdict;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    plan_resets();
    plan_blocks();
    build_model();
    first_checked = fall_cycle[0] + 3;

    wait (cycle == CYCLES - 1);
    @(posedge clk);
    count_coverage();

    blocks = 0;
    for (int n = 0; n < CYCLES; n++) blocks += taken[n];
    $display("top: %0d cycles, %0d blocks, %0d write bus events (%0d alone, %0d over a block window), %0d resets",
             CYCLES, blocks, bus_events, writes_alone, writes_overlapped, fall_cycle.size());
    $display("top: block gaps %0d below 8, %0d of 8, %0d of 9, %0d above 9; %0d stops",
             gap_short, gap_eight, gap_nine, gap_long, stops);
    $display("top: %0d transfers OKAY (%0d on the write bus), %0d ERROR; blocks at release %0d dropped, %0d taken",
             transfers_okay, bus_writes_okay, transfers_refused, releases_dropped, releases_taken);

    verdict = "";
    if (gap_short < 20 || gap_eight < 20 || gap_nine < 20 || gap_long < 20) verdict = "too few gaps of some length";
    if (writes_alone < 20 || writes_overlapped < 20) verdict = "too few writes alone or over blocks";
    if (bus_writes_okay < 100 || transfers_refused < 5) verdict = "too few transfers";
    if (fall_cycle.size() < 10 || stops < 100) verdict = "too few resets or stops";
    if (releases_dropped < 5 || releases_taken < 5) verdict = "too few blocks at a release";
    if (errors > 0) verdict = $sformatf("%0d mismatches", errors);
    if (verdict == "") begin
      $display("CLOCK ENABLE PASS top");
    end else begin
      $display("CLOCK ENABLE FAIL top: %s", verdict);
    end
    $finish;
  end

endmodule
