// ICG_CELL is defined by the synthesis script (for example ICGx2_ASAP7_75t_R)
module tr_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  `ICG_CELL _TECHMAP_REPLACE_ (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
