module tr_loop_hub (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        block_valid,
  input  logic        sum_valid_x,
  input  logic [45:0] sum_x,
  input  logic        sum_valid_y,
  input  logic [45:0] sum_y,
  input  logic        loop_enable,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic [23:0] w_nominal,
  input  logic [23:0] w_minimum,
  input  logic [23:0] w_maximum,
  input  logic [31:0] lock_threshold,
  output logic [23:0] psi,
  output logic [23:0] w,
  output logic        locked,
  output logic [31:0] lock_level,
  output logic [3:0]  sector,
  output logic [31:0] blocks
);

  logic               update;
  logic               input_valid;
  logic               product_valid;
  logic               error_valid;
  logic signed [22:0] sx_real;
  logic signed [22:0] sx_imag;
  logic signed [22:0] sy_real;
  logic signed [22:0] sy_imag;
  logic signed [11:0] x_real;
  logic signed [11:0] x_imag;
  logic signed [11:0] y_real;
  logic signed [11:0] y_imag;
  logic signed [22:0] sx_real_product;
  logic signed [22:0] sx_imag_product;
  logic signed [30:0] imag_cosine;
  logic signed [30:0] real_sine;
  logic signed [30:0] real_cosine;
  logic signed [30:0] imag_sine;
  logic signed [23:0] align_real_real;
  logic signed [23:0] align_imag_imag;
  logic signed [23:0] align_imag_real;
  logic signed [23:0] align_real_imag;
  logic signed [30:0] blend_real;
  logic signed [30:0] blend_imag;
  logic signed [24:0] dd_real;
  logic signed [24:0] dd_imag;
  logic        [24:0] magnitude_real;
  logic        [24:0] magnitude_imag;
  logic               negative_real;
  logic               negative_imag;
  logic signed [35:0] boundary_margin [4];
  logic               sign_real;
  logic               sign_imag;
  logic        [3:0]  octant_compare;
  logic        [1:0]  octant_sign;
  logic        [2:0]  octant_step;
  logic        [3:0]  sector_next;
  logic        [3:0]  cosine_factor;
  logic        [3:0]  sine_factor;
  logic signed [31:0] error;
  logic signed [31:0] level_sample;
  logic signed [31:0] integ_step;
  logic        [39:0] integ_sum;
  logic signed [41:0] integ_below_lower;
  logic signed [41:0] integ_above_upper;
  logic               integ_below;
  logic               integ_above;
  logic        [39:0] integ_lower;
  logic        [39:0] integ_upper;
  logic        [39:0] integ_next;
  logic        [39:0] integ;
  logic signed [31:0] prop;
  logic        [23:0] w_sum;
  logic signed [33:0] w_below_minimum;
  logic signed [33:0] w_above_maximum;
  logic               w_below;
  logic               w_above;
  logic        [23:0] w_next;
  logic               bounds_crossed;
  logic signed [40:0] level_blend;

  function automatic logic signed [11:0] saturate_12(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 12'sd2047;
    end else if (value < -23'sd32768) begin
      return -12'sd2048;
    end else begin
      return value[15:4];
    end
  endfunction

  // The rotation pair at twice the sector takes only the factors 0, 24, 45, 59 and 64 with a sign, so each
  // product is a selected sum of shifts rather than a multiplier, which missed setup in the layout.
  // factor: sign, then 0 to 4 for 64, 59, 45, 24 and 0
  function automatic logic [3:0] rotation_factor(input logic [3:0] index, input logic sine);
    logic [2:0] cosine_step;
    logic [2:0] sine_step;
    logic [1:0] quadrant;
    cosine_step = {1'b0, index[1:0]};
    sine_step = 3'd4 - {1'b0, index[1:0]};
    quadrant = index[3:2];
    if (sine) begin
      return {quadrant[1], quadrant[0] ? cosine_step : sine_step};
    end
    return {quadrant == 2'd1 || quadrant == 2'd2, quadrant[0] ? sine_step : cosine_step};
  endfunction

  function automatic logic signed [30:0] rotate_term(input logic signed [22:0] value, input logic [3:0] factor);
    logic signed [30:0] wide;
    logic signed [30:0] term;
    wide = 31'(value);
    case (factor[2:0])
      3'd0: term = wide <<< 6;
      3'd1: term = (wide <<< 6) - (wide <<< 2) - wide;
      3'd2: term = (wide <<< 5) + (wide <<< 3) + (wide <<< 2) + wide;
      3'd3: term = (wide <<< 4) + (wide <<< 3);
      default: term = '0;
    endcase
    return factor[3] ? -term : term;
  endfunction

  assign update = sum_valid_x & sum_valid_y;

  // input registers and polarization alignment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      input_valid <= update;
      product_valid <= input_valid;
      error_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      sx_real <= sum_x[22:0];
      sx_imag <= sum_x[45:23];
      sy_real <= sum_y[22:0];
      sy_imag <= sum_y[45:23];
      x_real <= saturate_12(sum_x[22:0]);
      x_imag <= saturate_12(sum_x[45:23]);
      y_real <= saturate_12(sum_y[22:0]);
      y_imag <= saturate_12(sum_y[45:23]);
    end
  end

  // product registers
  always_ff @(posedge clk) begin
    if (input_valid) begin
      sx_real_product <= sx_real;
      sx_imag_product <= sx_imag;
      imag_cosine <= rotate_term(sy_imag, cosine_factor);
      real_sine <= rotate_term(sy_real, sine_factor);
      real_cosine <= rotate_term(sy_real, cosine_factor);
      imag_sine <= rotate_term(sy_imag, sine_factor);
      align_real_real <= x_real * y_real;
      align_imag_imag <= x_imag * y_imag;
      align_imag_real <= x_imag * y_real;
      align_real_imag <= x_real * y_imag;
    end
  end

  // timing error and real part of the rotated sum
  always_ff @(posedge clk) begin
    if (product_valid) begin
      error <= (32'(sx_imag_product) <<< 6) + imag_cosine + real_sine;
      level_sample <= (32'(sx_real_product) <<< 6) + real_cosine - imag_sine;
    end
  end

  // dd + ((pp - dd) >>> 6) equals (pp + 63 dd) >>> 6, which needs one carry chain
  assign blend_real = 31'(align_real_real) + 31'(align_imag_imag) + (31'(dd_real) <<< 6) - 31'(dd_real);
  assign blend_imag = 31'(align_imag_real) - 31'(align_real_imag) + (31'(dd_imag) <<< 6) - 31'(dd_imag);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dd_real <= '0;
      dd_imag <= '0;
    end else if (product_valid) begin
      dd_real <= 25'(blend_real >>> 6);
      dd_imag <= 25'(blend_imag >>> 6);
    end
  end

  // sector of dd over three stages
  assign negative_real = dd_real[24];
  assign negative_imag = dd_imag[24];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_real <= '0;
      magnitude_imag <= '0;
      sign_real <= 1'b0;
      sign_imag <= 1'b0;
    end else begin
      magnitude_real <= negative_real ? 25'(-dd_real) : 25'(dd_real);
      magnitude_imag <= negative_imag ? 25'(-dd_imag) : 25'(dd_imag);
      sign_real <= negative_real;
      sign_imag <= negative_imag;
    end
  end

  // a margin is negative when dd lies beyond its boundary at 11.25, 33.75, 56.25 or 78.75 degrees,
  // and the factors 51 and 171 are written as sums of shifts
  assign boundary_margin[0] = (36'(magnitude_real) << 5) + (36'(magnitude_real) << 4) + (36'(magnitude_real) << 1)
                            + 36'(magnitude_real) - (36'(magnitude_imag) << 8);
  assign boundary_margin[1] = (36'(magnitude_real) << 7) + (36'(magnitude_real) << 5) + (36'(magnitude_real) << 3)
                            + (36'(magnitude_real) << 1) + 36'(magnitude_real) - (36'(magnitude_imag) << 8);
  assign boundary_margin[2] = (36'(magnitude_real) << 8) - (36'(magnitude_imag) << 7) - (36'(magnitude_imag) << 5)
                            - (36'(magnitude_imag) << 3) - (36'(magnitude_imag) << 1) - 36'(magnitude_imag);
  assign boundary_margin[3] = (36'(magnitude_real) << 8) - (36'(magnitude_imag) << 5) - (36'(magnitude_imag) << 4)
                            - (36'(magnitude_imag) << 1) - 36'(magnitude_imag);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      octant_compare <= '0;
      octant_sign <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        octant_compare[k] <= boundary_margin[k] < 36'sd0;
      end
      octant_sign <= {sign_real, sign_imag};
    end
  end

  assign octant_step = 3'(octant_compare[0]) + 3'(octant_compare[1]) + 3'(octant_compare[2]) + 3'(octant_compare[3]);

  always_comb begin
    case (octant_sign)
      2'b00:   sector_next = {1'b0, octant_step};
      2'b10:   sector_next = 4'd8 - {1'b0, octant_step};
      2'b11:   sector_next = 4'd8 + {1'b0, octant_step};
      default: sector_next = 4'd0 - {1'b0, octant_step};
    endcase
  end

  // the rotation pair resets to that of sector 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector <= '0;
      cosine_factor <= 4'd0;
      sine_factor <= 4'd4;
    end else begin
      sector <= sector_next;
      cosine_factor <= rotation_factor(sector_next, 1'b0);
      sine_factor <= rotation_factor(sector_next, 1'b1);
    end
  end

  // loop filter, the bound comparisons as sums beside the update
  assign bounds_crossed = w_minimum > w_maximum;
  assign integ_step = error >>> ki;
  assign integ_lower = {w_minimum, 16'h0000};
  assign integ_upper = {w_maximum, 16'hFFFF};
  assign integ_sum = integ + 40'(integ_step);
  assign integ_below_lower = signed'({2'b00, integ}) + 42'(integ_step) - signed'({2'b00, integ_lower});
  assign integ_above_upper = signed'({2'b00, integ_upper}) - signed'({2'b00, integ}) - 42'(integ_step);

  assign integ_below = integ_below_lower < 42'sd0;
  assign integ_above = integ_above_upper < 42'sd0;

  always_comb begin
    if (integ_below ? bounds_crossed : integ_above) begin
      integ_next = integ_upper;
    end else if (integ_below) begin
      integ_next = integ_lower;
    end else begin
      integ_next = integ_sum;
    end
  end

  // reset and an open loop both hold the filter at W_NOM
  always_ff @(posedge clk) begin
    if (!reset_n || !loop_enable) begin
      integ <= {w_nominal, 16'h0000};
      prop <= '0;
    end else if (error_valid) begin
      integ <= integ_next;
      prop <= error >>> kp;
    end
  end

  assign w_sum = integ[39:16] + 24'(prop);
  assign w_below_minimum = signed'({10'd0, integ[39:16]}) + 34'(prop) - signed'({10'd0, w_minimum});
  assign w_above_maximum = signed'({10'd0, w_maximum}) - signed'({10'd0, integ[39:16]}) - 34'(prop);

  assign w_below = w_below_minimum < 34'sd0;
  assign w_above = w_above_maximum < 34'sd0;

  always_comb begin
    if (w_below ? bounds_crossed : w_above) begin
      w_next = w_maximum;
    end else if (w_below) begin
      w_next = w_minimum;
    end else begin
      w_next = w_sum;
    end
  end

  // recomputed in every cycle so that a change of W_MIN or W_MAX applies at once
  always_ff @(posedge clk) begin
    if (!reset_n || !loop_enable) begin
      w <= w_nominal;
    end else begin
      w <= w_next;
    end
  end

  // lock indication, lock_level + ((er - lock_level) >>> 8) as one sum
  assign level_blend = 41'(level_sample) + (41'(signed'(lock_level)) <<< 8) - 41'(signed'(lock_level));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock_level <= '0;
    end else if (error_valid) begin
      lock_level <= 32'(level_blend >>> 8);
    end
  end

  assign locked = signed'(lock_level) > signed'(lock_threshold);

  // phase accumulator and block count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      psi <= '0;
      blocks <= '0;
    end else if (block_valid) begin
      psi <= psi + {w[18:0], 5'd0};
      blocks <= blocks + 32'd1;
    end
  end

endmodule
