module tr_sample_select (
  input  logic             clk,
  input  logic             valid_t1,
  input  logic             valid_t2,
  input  logic [83:0]      window,
  input  logic [3:0]       slot_valid,
  input  logic [2:0]       shift,
  output logic [3:0][47:0] operands
);

  logic [83:0]      window_t2;
  logic [83:0]      window_t3;
  logic [3:0][47:0] operands_next;

  // window delay to the slot map
  always_ff @(posedge clk) begin
    if (valid_t1) window_t2 <= window;
  end

  always_ff @(posedge clk) begin
    if (valid_t2) window_t3 <= window_t2;
  end

  // four samples from the first sample of the slot interval
  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign operands_next[s] = shift[s] ? window_t3[12 * s + 12 +: 48] : window_t3[12 * s +: 48];
  end

  assign operands_next[3] = window_t3[36 +: 48];

  for (genvar s = 0; s < 4; s++) begin : g_operand
    always_ff @(posedge clk) begin
      if (slot_valid[s]) operands[s] <= operands_next[s];
    end
  end

endmodule
