module tr_phase_adder (
  input  logic             clk,
  input  logic             enable,
  input  logic [23:0]      base,
  input  logic [23:0]      step,
  input  logic [2:0]       tile_index,
  output logic [3:0]       carry,
  output logic [3:0][11:0] distance,
  output logic [3:0][4:0]  angle
);

  logic [4:0]       wrap;
  logic [3:0][23:0] theta;
  logic [3:0]       carry_next;
  logic [3:0][11:0] distance_next;
  logic [3:0][4:0]  angle_next;

  // interval start phases
  for (genvar i = 0; i < 4; i++) begin : g_phase
    assign {wrap[i], theta[i]} = 25'(base) + 25'(step) * 25'({tile_index, 2'(i)});
  end

  // only bit 24 of the phase after the last interval is needed
  assign wrap[4] = 1'((25'(base) + 25'(step) * 25'({4'(tile_index) + 4'd1, 2'b00})) >> 24);

  for (genvar i = 0; i < 4; i++) begin : g_interval
    // bit 24 of the unreduced sums toggles exactly when theta + step passes a symbol
    assign carry_next[i] = wrap[i] ^ wrap[i + 1];

    // upper half of the negated phase, with the borrow of the lower half
    assign distance_next[i] = ~theta[i][23:12] + 12'(theta[i][11:0] == 12'd0);

    assign angle_next[i] = theta[i][23:19] + 5'(theta[i][18]);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      carry <= carry_next;
      distance <= distance_next;
      angle <= angle_next;
    end
  end

endmodule
