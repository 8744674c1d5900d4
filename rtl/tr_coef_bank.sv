module tr_coef_bank
  import tr_pkg::*;
(
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [6:0]                 write_addr,
  input  logic [31:0]                write_data,
  input  logic                       commit,
  input  logic [3:0]                 read_enable,
  input  logic [3:0][PHASE_BITS-1:0] read_row,
  output logic [3:0][31:0]           read_data
);

  logic [PHASES-1:0][31:0] shadow_rows;
  logic [PHASES-1:0][31:0] active_rows;

  // shadow write and commit copy
  for (genvar r = 0; r < PHASES; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (write_enable && write_addr == 7'(r)) shadow_rows[r] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (commit) active_rows[r] <= shadow_rows[r];
    end
  end

  // one-cycle read from the row index register
  for (genvar s = 0; s < 4; s++) begin : g_port
    always_ff @(posedge clk) begin
      if (read_enable[s]) read_data[s] <= active_rows[read_row[s]];
    end
  end

endmodule
