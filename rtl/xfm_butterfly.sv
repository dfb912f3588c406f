// Radix-2 decimation-in-frequency butterfly: x = u + l, y = (u - l) w.
// The complex product uses three real multipliers, k1 = w_re (d_re + d_im),
// k2 = d_re (w_im - w_re) and k3 = d_im (w_re + w_im), so that y = (k1 - k3, k1 + k2).
// Stage A forms the sums and differences, M1 the products in carry-save form, M2 adds
// them with the rounding half, and M3 shifts and saturates without a register.
module xfm_butterfly (
  input  logic            clk,
  input  logic [31:0]     upper,
  input  logic [31:0]     lower,
  input  logic            scale,
  input  logic [8:0][2:0] re_digits,
  input  logic [8:0][2:0] sum_digits,
  input  logic [8:0][2:0] difference_digits,
  output logic [31:0]     sum_out,
  output logic [31:0]     difference_out,
  output logic            overflow
);

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Stage A: sum and differences
  // Growth: x can double in magnitude, and a component of y can reach 2 sqrt(2) times
  // the largest input component (|u - l| <= 2 sqrt(2) max, rotated onto an axis).
  // A scaled pass halves both, so it can still saturate when its input components
  // come close to full scale on both axes.
  logic signed [15:0] u_re, u_im, l_re, l_im;

  assign u_re = upper[31:16];
  assign u_im = upper[15:0];
  assign l_re = lower[31:16];
  assign l_im = lower[15:0];

  logic signed [16:0] a_sum_re, a_sum_im, a_difference_re, a_difference_im;
  logic signed [17:0] a_difference_sum;
  logic               a_scale;

  always_ff @(posedge clk) begin
    a_sum_re         <= 17'(u_re) + 17'(l_re);
    a_sum_im         <= 17'(u_im) + 17'(l_im);
    a_difference_re  <= 17'(u_re) - 17'(l_re);
    a_difference_im  <= 17'(u_im) - 17'(l_im);
    a_difference_sum <= 18'(u_re) - 18'(l_re) + 18'(u_im) - 18'(l_im);
    a_scale          <= scale;
  end

  // Stage M1: products, and the sum halved or saturated
  // Rounding is to nearest with ties to even. Rounding ties upwards would bias every
  // output of a fully scaled transform by about half an LSB, because the late passes
  // see many exact ties (every twiddle of the last pass is 1).
  logic [33:0] k1_sum, k1_carry, k2_sum, k2_carry, k3_sum, k3_carry;

  xfm_multiplier #(.WIDTH(18)) u_k1 (
    .clk           (clk),
    .multiplicand  (a_difference_sum),
    .digits        (re_digits),
    .product_sum   (k1_sum),
    .product_carry (k1_carry)
  );

  xfm_multiplier #(.WIDTH(17)) u_k2 (
    .clk           (clk),
    .multiplicand  (a_difference_re),
    .digits        (difference_digits),
    .product_sum   (k2_sum),
    .product_carry (k2_carry)
  );

  xfm_multiplier #(.WIDTH(17)) u_k3 (
    .clk           (clk),
    .multiplicand  (a_difference_im),
    .digits        (sum_digits),
    .product_sum   (k3_sum),
    .product_carry (k3_carry)
  );

  // An odd sum is a tie: its half is rounded up only when that makes it even.
  function automatic logic [15:0] half_to_even(input logic signed [16:0] value);
    return value[16:1] + 16'(value[1] & value[0]);
  endfunction

  logic [15:0] m1_x_re, m1_x_im;
  logic        m1_x_overflow, m1_scale;

  always_ff @(posedge clk) begin
    m1_x_re       <= a_scale ? half_to_even(a_sum_re) : saturate(19'(a_sum_re));
    m1_x_im       <= a_scale ? half_to_even(a_sum_im) : saturate(19'(a_sum_im));
    m1_x_overflow <= !a_scale && (a_sum_re[16] != a_sum_re[15] || a_sum_im[16] != a_sum_im[15]);
    m1_scale      <= a_scale;
  end

  // Stage M2: products summed with the rounding half
  logic signed [33:0] half, m2_y_re, m2_y_im;
  logic [15:0]        m2_x_re, m2_x_im;
  logic               m2_x_overflow, m2_scale;

  assign half = m1_scale ? 34'sd32768 : 34'sd16384;

  always_ff @(posedge clk) begin
    m2_y_re       <= k1_sum + k1_carry - k3_sum - k3_carry + half;
    m2_y_im       <= k1_sum + k1_carry + k2_sum + k2_carry + half;
    m2_x_re       <= m1_x_re;
    m2_x_im       <= m1_x_im;
    m2_x_overflow <= m1_x_overflow;
    m2_scale      <= m1_scale;
  end

  // Stage M3: shift, tie to even and saturate
  // A tie leaves the bits below the shift all zero after adding the half.
  logic signed [18:0] shifted_re, shifted_im, y_re, y_im;
  logic               tie_re, tie_im;

  assign shifted_re = m2_scale ? 19'(m2_y_re >>> 16) : 19'(m2_y_re >>> 15);
  assign shifted_im = m2_scale ? 19'(m2_y_im >>> 16) : 19'(m2_y_im >>> 15);
  assign tie_re     = m2_y_re[14:0] == '0 && (!m2_scale || !m2_y_re[15]);
  assign tie_im     = m2_y_im[14:0] == '0 && (!m2_scale || !m2_y_im[15]);
  assign y_re       = {shifted_re[18:1], shifted_re[0] & !tie_re};
  assign y_im       = {shifted_im[18:1], shifted_im[0] & !tie_im};

  assign sum_out        = {m2_x_re, m2_x_im};
  assign difference_out = {saturate(y_re), saturate(y_im)};
  assign overflow       = m2_x_overflow
                       || y_re > 19'sd32767 || y_re < -19'sd32768
                       || y_im > 19'sd32767 || y_im < -19'sd32768;

endmodule
