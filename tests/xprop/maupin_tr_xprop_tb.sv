`timescale 1ns/1ps

module maupin_tr_xprop_tb;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          smp_valid = 1'b0;
  logic [767:0]  smp_data = 'x;
  logic [63:0]   sym_valid;
  logic [1023:0] sym_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'bx;
  logic [2:0]    ahb_hsize = 'x;
  logic [2:0]    ahb_hburst = 'x;
  logic [3:0]    ahb_hprot = 'x;
  logic          ahb_hmastlock = 1'bx;
  logic          ahb_hready = 1'b1;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [17:0]   scan_in = 'x;
  logic [17:0]   scan_out;

  int errors = 0;

  always #0.4705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  maupin_tr dut (.*);

  // control outputs after reset
  task automatic check_controls(input string phase);
    if ($isunknown(sym_valid)) begin
      $display("XPROP FAIL %s: sym_valid = %h at %0t", phase, sym_valid, $time);
      errors++;
    end
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
      $display("XPROP FAIL %s: hreadyout %b hresp %b at %0t", phase, ahb_hreadyout, ahb_hresp, $time);
      errors++;
    end
  endtask

  initial begin
    // both resets at their minimum lengths, no traffic, inputs unknown
    fork
      begin
        #(4 * 2.5 + 0.3);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        #(16 * 0.941 + 0.3);
        rst_n = 1'b1;
      end
    join

    repeat (40) begin
      @(negedge clk);
      check_controls("after release");
    end

    // one valid block of unknown data must not make any valid unknown
    smp_valid = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (40) begin
      @(negedge clk);
      check_controls("after one block");
    end

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
