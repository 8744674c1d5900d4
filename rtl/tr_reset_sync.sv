module tr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;
  logic capture;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // one register takes the asynchronous assertion on one clk edge; every copy of the compute reset samples this
  // register, so that all copies assert, and release, in the same cycle
  always_ff @(posedge clk) begin
    capture <= stage_2;
  end

  // scan bypass so that test controls the reset directly
  assign rst_sync_n = scan_mode ? rst_n : capture;

endmodule
