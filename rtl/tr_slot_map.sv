module tr_slot_map
  import tr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       valid,
  input  logic [3:0]                 carry,
  input  logic [3:0][11:0]           distance,
  input  logic [15:0]                scale,
  output logic [3:0]                 slot_valid,
  output logic [3:0][PHASE_BITS-1:0] row,
  output logic [2:0]                 shift
);

  logic [3:0][6:0]            scaled;
  logic [3:0][PHASE_BITS-1:0] interval_row;
  logic [2:0]                 shift_next;
  logic [3:0][PHASE_BITS-1:0] row_next;
  logic [3:0]                 slot_valid_next;

  // row index per interval
  for (genvar i = 0; i < 4; i++) begin : g_interval
    assign scaled[i] = 7'((28'(distance[i]) * 28'(scale)) >> 21);
    assign interval_row[i] = scaled[i] > 7'(PHASES - 1) ? PHASE_BITS'(PHASES - 1) : PHASE_BITS'(scaled[i]);
  end

  // slot s moves to interval s + 1 once an interval up to s has no symbol
  assign shift_next[0] = ~carry[0];
  assign shift_next[1] = ~(&carry[1:0]);
  assign shift_next[2] = ~(&carry[2:0]);

  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign row_next[s] = shift_next[s] ? interval_row[s + 1] : interval_row[s];
  end

  assign row_next[3] = interval_row[3];

  assign slot_valid_next = {valid & (&carry), {3{valid}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'b0000;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_row
    always_ff @(posedge clk) begin
      if (slot_valid_next[s]) row[s] <= row_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) shift <= shift_next;
  end

endmodule
