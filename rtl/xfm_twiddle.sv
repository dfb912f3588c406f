// Twiddle W^index = exp(-j 2 pi index / 2048), conjugated for the inverse transform,
// as Booth digits of w_re, w_re + w_im and w_im - w_re, three cycles after the index.
// The table gives the magnitudes a = |w_re| and b = |w_im|.
module xfm_twiddle (
  input  logic            clk,
  input  logic [9:0]      index,
  input  logic            inverse,
  output logic [8:0][2:0] re_digits,
  output logic [8:0][2:0] sum_digits,
  output logic [8:0][2:0] difference_digits
);

  // Radix-4 Booth digits {negate, two, one}
  function automatic logic [8:0][2:0] recode(input logic signed [16:0] value);
    logic [18:0]     bits;
    logic [8:0][2:0] digits;
    bits = {value[16], value, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      logic low, middle, high;
      {high, middle, low} = bits[2*digit +: 3];
      digits[digit] = {high, (high ^ middle) & !(middle ^ low), middle ^ low};
    end
    return digits;
  endfunction

  // Octant folding
  logic [7:0] fold_index;
  logic       fold_diagonal;
  logic       fold_swap;
  logic       fold_negate;

  always_ff @(posedge clk) begin
    fold_index    <= index[8] ? 8'd0 - index[7:0] : index[7:0];
    fold_diagonal <= index[8] && index[7:0] == 8'd0;
    fold_swap     <= index[8] ^ index[9];
    fold_negate   <= index[9];
  end

  // Table lookup
  logic [15:0] rom_cosine;
  logic [14:0] rom_sine;

  xfm_twiddle_rom u_rom (
    .index  (fold_index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  // The angle pi/4 folds onto table entry 256, which the table leaves out.
  localparam logic [15:0] DIAGONAL = 16'd23170;

  logic [15:0] cosine, sine;

  always_comb begin
    if (fold_diagonal) begin
      cosine = DIAGONAL;
      sine   = DIAGONAL;
    end else if (fold_swap) begin
      cosine = {1'b0, rom_sine};
      sine   = rom_cosine;
    end else begin
      cosine = rom_cosine;
      sine   = {1'b0, rom_sine};
    end
  end

  logic [15:0] magnitude_re, magnitude_im;
  logic        negate_re;

  always_ff @(posedge clk) begin
    magnitude_re <= cosine;
    magnitude_im <= sine;
    negate_re    <= fold_negate;
  end

  // Signs and sums for the three-multiplier product
  // Negating every Booth digit negates the value, so the signs are applied to the
  // digits of the magnitude terms a + b and a - b rather than by two's complement.
  logic               negate_im;
  logic signed [16:0] magnitude_sum, magnitude_difference;

  assign negate_im            = !inverse;
  assign magnitude_sum        = $signed({1'b0, magnitude_re}) + $signed({1'b0, magnitude_im});
  assign magnitude_difference = $signed({1'b0, magnitude_re}) - $signed({1'b0, magnitude_im});

  function automatic logic [8:0][2:0] negated(input logic [8:0][2:0] digits, input logic negate);
    return digits ^ {9{negate, 2'b00}};
  endfunction

  always_ff @(posedge clk) begin
    re_digits         <= negated(recode($signed({1'b0, magnitude_re})), negate_re);
    sum_digits        <= negated(recode(negate_re == negate_im ? magnitude_sum : magnitude_difference), negate_re);
    difference_digits <= negated(recode(negate_re == negate_im ? magnitude_difference : magnitude_sum), !negate_re);
  end

endmodule
