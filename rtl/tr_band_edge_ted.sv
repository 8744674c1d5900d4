module tr_band_edge_ted (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_enable,
  input  logic [6:0]      write_addr,
  input  logic [15:0]     write_data,
  input  logic            commit,
  input  logic            valid_t1,
  input  logic            valid_t2,
  input  logic            valid_t3,
  input  logic            valid_t4,
  input  logic [83:0]     window,
  input  logic [3:0][5:0] phase,
  output logic            ted_valid,
  output logic [39:0]     ted_sum
);

  logic [3:0][15:0] shadow_taps;
  logic [3:0][15:0] active_taps;
  logic [3:0][7:0]  tap_real;
  logic [3:0][7:0]  tap_imag;
  logic [6:0][5:0]  sample_real;
  logic [6:0][5:0]  sample_imag;
  logic [3:0][18:0] rotated_real;
  logic [3:0][18:0] rotated_imag;

  function automatic logic signed [15:0] dot(input logic [3:0][7:0] taps, input logic [3:0][5:0] samples);
    logic signed [15:0] total;
    total = 16'sd0;
    for (int q = 0; q < 4; q++) begin
      total = total + 16'(signed'(taps[q])) * 16'(signed'(samples[q]));
    end
    return total;
  endfunction

  // entries 8 to 31 follow from the first octant by quarter turns
  function automatic logic [15:0] rotation(input logic [4:0] index);
    logic signed [7:0] cosine;
    logic signed [7:0] sine;
    case (index[2:0])
      3'd0: {cosine, sine} = {8'sd64, 8'sd0};
      3'd1: {cosine, sine} = {8'sd63, 8'sd12};
      3'd2: {cosine, sine} = {8'sd59, 8'sd24};
      3'd3: {cosine, sine} = {8'sd53, 8'sd36};
      3'd4: {cosine, sine} = {8'sd45, 8'sd45};
      3'd5: {cosine, sine} = {8'sd36, 8'sd53};
      3'd6: {cosine, sine} = {8'sd24, 8'sd59};
      default: {cosine, sine} = {8'sd12, 8'sd63};
    endcase
    case (index[4:3])
      2'd0: return {cosine, sine};
      2'd1: return {-sine, cosine};
      2'd2: return {-cosine, -sine};
      default: return {sine, -cosine};
    endcase
  endfunction

  function automatic logic [19:0] half_sum(input logic [3:0][18:0] parts);
    logic signed [20:0] total;
    total = 21'sd0;
    for (int i = 0; i < 4; i++) begin
      total = total + 21'(signed'(parts[i]));
    end
    return 20'(total >>> 1);
  endfunction

  // tap banks
  for (genvar q = 0; q < 4; q++) begin : g_tap
    always_ff @(posedge clk) begin
      if (write_enable && write_addr == 7'(64 + q)) shadow_taps[q] <= write_data;
    end

    assign tap_real[q] = active_taps[q][7:0];
    assign tap_imag[q] = active_taps[q][15:8];
  end

  always_ff @(posedge clk) begin
    if (commit) active_taps <= shadow_taps;
  end

  for (genvar m = 0; m < 7; m++) begin : g_sample
    assign sample_real[m] = window[12 * m +: 6];
    assign sample_imag[m] = window[12 * m + 6 +: 6];
  end

  for (genvar i = 0; i < 4; i++) begin : g_interval
    logic signed [15:0] real_real;
    logic signed [15:0] imag_imag;
    logic signed [15:0] real_imag;
    logic signed [15:0] imag_real;
    logic signed [9:0]  upper_real;
    logic signed [9:0]  upper_imag;
    logic signed [9:0]  lower_real;
    logic signed [9:0]  lower_imag;
    logic signed [11:0] error_real;
    logic signed [11:0] error_imag;
    logic [15:0]        rotation_next;
    logic signed [7:0]  cosine;
    logic signed [7:0]  sine;
    logic [4:0]         angle;

    // four real products per tap and sample, shared by both filters
    assign real_real = dot(tap_real, sample_real[i +: 4]);
    assign imag_imag = dot(tap_imag, sample_imag[i +: 4]);
    assign real_imag = dot(tap_real, sample_imag[i +: 4]);
    assign imag_real = dot(tap_imag, sample_real[i +: 4]);

    always_ff @(posedge clk) begin
      if (valid_t1) begin
        upper_real <= 10'((real_real - imag_imag) >>> 6);
        upper_imag <= 10'((real_imag + imag_real) >>> 6);
        lower_real <= 10'((real_real + imag_imag) >>> 6);
        lower_imag <= 10'((real_imag - imag_real) >>> 6);
      end
    end

    // table index, theta rounded to 32 steps
    assign angle = phase[i][5:1] + 5'(phase[i][0]);
    assign rotation_next = rotation(angle);

    // upper times conjugated lower, and the rotation for the interval
    always_ff @(posedge clk) begin
      if (valid_t2) begin
        error_real <= 12'((20'(upper_real) * 20'(lower_real) + 20'(upper_imag) * 20'(lower_imag)) >>> 8);
        error_imag <= 12'((20'(upper_imag) * 20'(lower_real) - 20'(upper_real) * 20'(lower_imag)) >>> 8);
        cosine <= rotation_next[15:8];
        sine <= rotation_next[7:0];
      end
    end

    // derotation by the interval start phase
    always_ff @(posedge clk) begin
      if (valid_t3) begin
        rotated_real[i] <= 19'(20'(error_real) * 20'(cosine) + 20'(error_imag) * 20'(sine));
        rotated_imag[i] <= 19'(20'(error_imag) * 20'(cosine) - 20'(error_real) * 20'(sine));
      end
    end
  end

  // partial sum of the four intervals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= valid_t4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_t4) ted_sum <= {half_sum(rotated_imag), half_sum(rotated_real)};
  end

endmodule
