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
  logic               error_valid;
  logic signed [22:0] sx_imag;
  logic signed [22:0] sy_real;
  logic signed [22:0] sy_imag;
  logic signed [22:0] sx_real;
  logic signed [18:0] sx_real_scaled;
  logic signed [18:0] sx_imag_scaled;
  logic signed [18:0] sy_real_scaled;
  logic signed [18:0] sy_imag_scaled;
  logic signed [11:0] x_real;
  logic signed [11:0] x_imag;
  logic signed [11:0] y_real;
  logic signed [11:0] y_imag;
  logic signed [30:0] blend_real;
  logic signed [30:0] blend_imag;
  logic signed [24:0] dd_real;
  logic signed [24:0] dd_imag;
  logic        [24:0] magnitude_real;
  logic        [24:0] magnitude_imag;
  logic        [33:0] scaled_real_51;
  logic        [33:0] scaled_real_171;
  logic        [33:0] scaled_real_256;
  logic        [33:0] scaled_imag_51;
  logic        [33:0] scaled_imag_171;
  logic        [33:0] scaled_imag_256;
  logic        [2:0]  octant_step;
  logic        [3:0]  sector_next;
  logic signed [7:0]  rotate_cos;
  logic signed [7:0]  rotate_sin;
  logic signed [31:0] error_next;
  logic signed [31:0] error;
  logic signed [31:0] level_next;
  logic signed [31:0] level_sample;
  logic signed [31:0] level_step;
  logic signed [31:0] integ_step;
  logic signed [41:0] integ_sum;
  logic        [39:0] integ_lower;
  logic        [39:0] integ_upper;
  logic               integ_below;
  logic               integ_above;
  logic        [39:0] integ_next;
  logic        [39:0] integ;
  logic signed [31:0] prop;
  logic signed [33:0] w_sum;
  logic               w_below;
  logic               w_above;
  logic        [23:0] w_next;
  logic               bounds_crossed;

  assign update = sum_valid_x & sum_valid_y;

  assign sx_real = sum_x[22:0];
  assign sx_imag = sum_x[45:23];
  assign sy_real = sum_y[22:0];
  assign sy_imag = sum_y[45:23];

  // polarization alignment
  assign sx_real_scaled = 19'(sx_real >>> 4);
  assign sx_imag_scaled = 19'(sx_imag >>> 4);
  assign sy_real_scaled = 19'(sy_real >>> 4);
  assign sy_imag_scaled = 19'(sy_imag >>> 4);
  assign x_real = saturate_12(sx_real_scaled);
  assign x_imag = saturate_12(sx_imag_scaled);
  assign y_real = saturate_12(sy_real_scaled);
  assign y_imag = saturate_12(sy_imag_scaled);

  // dd + ((pp - dd) >>> 6) equals (pp + 63 dd) >>> 6, which needs one carry chain
  assign blend_real = x_real * y_real + x_imag * y_imag + (31'(dd_real) <<< 6) - 31'(dd_real);
  assign blend_imag = x_imag * y_real - x_real * y_imag + (31'(dd_imag) <<< 6) - 31'(dd_imag);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dd_real <= '0;
      dd_imag <= '0;
    end else if (update) begin
      dd_real <= 25'(blend_real >>> 6);
      dd_imag <= 25'(blend_imag >>> 6);
    end
  end

  // sector of dd
  assign magnitude_real = dd_real[24] ? 25'(-dd_real) : 25'(dd_real);
  assign magnitude_imag = dd_imag[24] ? 25'(-dd_imag) : 25'(dd_imag);
  assign scaled_real_51 = magnitude_real * 34'd51;
  assign scaled_real_171 = magnitude_real * 34'd171;
  assign scaled_real_256 = {1'b0, magnitude_real, 8'd0};
  assign scaled_imag_51 = magnitude_imag * 34'd51;
  assign scaled_imag_171 = magnitude_imag * 34'd171;
  assign scaled_imag_256 = {1'b0, magnitude_imag, 8'd0};

  assign octant_step = 3'(scaled_imag_256 > scaled_real_51)
                     + 3'(scaled_imag_256 > scaled_real_171)
                     + 3'(scaled_imag_171 > scaled_real_256)
                     + 3'(scaled_imag_51 > scaled_real_256);

  always_comb begin
    case ({dd_real[24], dd_imag[24]})
      2'b00:   sector_next = {1'b0, octant_step};
      2'b10:   sector_next = 4'd8 - {1'b0, octant_step};
      2'b11:   sector_next = 4'd8 + {1'b0, octant_step};
      default: sector_next = 4'd0 - {1'b0, octant_step};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector <= '0;
    end else begin
      sector <= sector_next;
    end
  end

  // derotation table at twice the sector
  always_comb begin
    case (sector)
      4'd0:    rotate_cos = 8'sd64;
      4'd1:    rotate_cos = 8'sd59;
      4'd2:    rotate_cos = 8'sd45;
      4'd3:    rotate_cos = 8'sd24;
      4'd4:    rotate_cos = 8'sd0;
      4'd5:    rotate_cos = -8'sd24;
      4'd6:    rotate_cos = -8'sd45;
      4'd7:    rotate_cos = -8'sd59;
      4'd8:    rotate_cos = -8'sd64;
      4'd9:    rotate_cos = -8'sd59;
      4'd10:   rotate_cos = -8'sd45;
      4'd11:   rotate_cos = -8'sd24;
      4'd12:   rotate_cos = 8'sd0;
      4'd13:   rotate_cos = 8'sd24;
      4'd14:   rotate_cos = 8'sd45;
      default: rotate_cos = 8'sd59;
    endcase
  end

  always_comb begin
    case (sector)
      4'd0:    rotate_sin = 8'sd0;
      4'd1:    rotate_sin = 8'sd24;
      4'd2:    rotate_sin = 8'sd45;
      4'd3:    rotate_sin = 8'sd59;
      4'd4:    rotate_sin = 8'sd64;
      4'd5:    rotate_sin = 8'sd59;
      4'd6:    rotate_sin = 8'sd45;
      4'd7:    rotate_sin = 8'sd24;
      4'd8:    rotate_sin = 8'sd0;
      4'd9:    rotate_sin = -8'sd24;
      4'd10:   rotate_sin = -8'sd45;
      4'd11:   rotate_sin = -8'sd59;
      4'd12:   rotate_sin = -8'sd64;
      4'd13:   rotate_sin = -8'sd59;
      4'd14:   rotate_sin = -8'sd45;
      default: rotate_sin = -8'sd24;
    endcase
  end

  // timing error
  assign error_next = (32'(sx_imag) <<< 6) + sy_imag * rotate_cos + sy_real * rotate_sin;

  // real part of the rotated sum for the lock level
  assign level_next = (32'(sx_real) <<< 6) + sy_real * rotate_cos - sy_imag * rotate_sin;

  always_ff @(posedge clk) begin
    if (update) begin
      error <= error_next;
      level_sample <= level_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= update;
    end
  end

  // loop filter
  assign bounds_crossed = w_minimum > w_maximum;
  assign integ_step = error >>> ki;
  assign integ_sum = signed'({2'b00, integ}) + 42'(integ_step);
  assign integ_lower = {w_minimum, 16'h0000};
  assign integ_upper = {w_maximum, 16'hFFFF};
  assign integ_below = integ_sum < signed'({2'b00, integ_lower});
  assign integ_above = integ_sum > signed'({2'b00, integ_upper});

  always_comb begin
    if (integ_below ? bounds_crossed : integ_above) begin
      integ_next = integ_upper;
    end else if (integ_below) begin
      integ_next = integ_lower;
    end else begin
      integ_next = integ_sum[39:0];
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

  assign w_sum = signed'({10'd0, integ[39:16]}) + 34'(prop);
  assign w_below = w_sum < signed'({10'd0, w_minimum});
  assign w_above = w_sum > signed'({10'd0, w_maximum});

  always_comb begin
    if (w_below ? bounds_crossed : w_above) begin
      w_next = w_maximum;
    end else if (w_below) begin
      w_next = w_minimum;
    end else begin
      w_next = w_sum[23:0];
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

  // lock indication
  assign level_step = (level_sample - signed'(lock_level)) >>> 8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock_level <= '0;
    end else if (error_valid) begin
      lock_level <= lock_level + level_step;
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

  function automatic logic signed [11:0] saturate_12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end else if (value < -19'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
