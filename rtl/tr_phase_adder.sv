module tr_phase_adder (
  input  logic             clk,
  input  logic             enable,
  input  logic [23:0]      base,
  input  logic [23:0]      step,
  input  logic [2:0]       tile_index,
  output logic [3:0]       carry,
  output logic [3:0][11:0] distance,
  output logic [3:0][5:0]  phase
);

  logic [4:0][5:0][24:0] addends;
  logic [4:0][1:0][24:0] phase_pair;
  logic [3:0][1:0][24:0] negated_pair;
  logic [4:0]            wrap;
  logic [3:0][23:0]      theta;
  logic [3:0][23:0]      negated;
  logic [3:0]            carry_next;
  logic [3:0][11:0]      distance_next;
  logic [3:0][5:0]       phase_next;

  // three full adders per bit, sum and carry vectors
  function automatic logic [1:0][24:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // six operands to two in three levels
  function automatic logic [1:0][24:0] reduce(input logic [5:0][24:0] operands);
    logic [1:0][24:0] first;
    logic [1:0][24:0] second;
    logic [1:0][24:0] third;
    first = compress(operands[0], operands[1], operands[2]);
    second = compress(operands[3], operands[4], operands[5]);
    third = compress(first[0], first[1], second[0]);
    return compress(third[0], third[1], second[1]);
  endfunction

  // interval n starts at base + (4 * tile_index + n) * step, the multiply as selected addends
  for (genvar n = 0; n < 5; n++) begin : g_addend
    assign addends[n][0] = 25'(base);
    for (genvar b = 0; b < 3; b++) begin : g_stride
      assign addends[n][b + 1] = tile_index[b] ? 25'(step) << (b + 2) : 25'd0;
    end
    assign addends[n][4] = n % 2 == 1 ? 25'(step) : 25'd0;
    assign addends[n][5] = n / 2 == 1 ? 25'(step) << 1 : n == 4 ? 25'(step) << 2 : 25'd0;
    assign phase_pair[n] = reduce(addends[n]);
  end

  // sums with one prefix adder each, the negation as inverted addends plus six
  for (genvar i = 0; i < 4; i++) begin : g_phase
    logic [1:0][24:0] inverted_pair;

    assign {wrap[i], theta[i]} = phase_pair[i][0] + phase_pair[i][1];

    assign inverted_pair = reduce(~addends[i]);
    assign negated_pair[i] = compress(inverted_pair[0], inverted_pair[1], 25'd6);
    assign negated[i] = 24'(negated_pair[i][0] + negated_pair[i][1]);
  end

  // only bit 24 of the phase after the last interval is needed
  assign wrap[4] = 1'((phase_pair[4][0] + phase_pair[4][1]) >> 24);

  for (genvar i = 0; i < 4; i++) begin : g_interval
    // bit 24 of the unreduced sums toggles exactly when theta + step passes a symbol
    assign carry_next[i] = wrap[i] ^ wrap[i + 1];
    assign distance_next[i] = negated[i][23:12];

    // the detector rounds the top six bits to its table index
    assign phase_next[i] = theta[i][23:18];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      carry <= carry_next;
      distance <= distance_next;
      phase <= phase_next;
    end
  end

endmodule
