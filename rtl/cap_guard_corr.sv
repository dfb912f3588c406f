// PRS guard correlator. It sums guard(n - 1544) * conj(useful(n)) over useful
// samples 1544 to 2047, taking the upper 12 bits of each component, and gives
// the sums divided by 4. A frequency offset of e carriers turns the result by
// -2 pi e. A serial radix-4 Booth multiplier forms the four real products of a
// sample in 24 cycles, well within the 40 root cycles between samples.

module cap_guard_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic               counted,
  input  logic               last,
  input  logic        [31:0] guard_word,
  input  logic signed [15:0] useful_re,
  input  logic signed [15:0] useful_im,
  output logic               guard_done,
  output logic        [31:0] guard_corr_re,
  output logic        [31:0] guard_corr_im
);

  // operands
  logic signed [11:0] guard_re, guard_im, sample_re, sample_im;

  assign guard_re  = guard_word[31:20];
  assign guard_im  = guard_word[15:4];
  assign sample_re = useful_re[15:4];
  assign sample_im = useful_im[15:4];

  logic unused_low_bits;

  assign unused_low_bits = ^{guard_word[19:16], guard_word[3:0], useful_re[3:0], useful_im[3:0]};

  // products in order, g guard and u useful: re += g.re u.re, re += g.im u.im,
  // im += g.im u.re, im -= g.re u.im
  logic [1:0]         product;
  logic [1:0]         next_product;
  logic [2:0]         digit;
  logic               busy, counting, finish;
  logic signed [11:0] next_multiplicand, next_multiplier;

  assign next_product = busy ? product + 2'd1 : 2'd0;

  always_comb begin
    case (next_product)
      2'd0:    begin next_multiplicand = guard_re; next_multiplier = sample_re; end
      2'd1:    begin next_multiplicand = guard_im; next_multiplier = sample_im; end
      2'd2:    begin next_multiplicand = guard_im; next_multiplier = sample_re; end
      default: begin next_multiplicand = guard_re; next_multiplier = sample_im; end
    endcase
  end

  // Booth digit from the three low bits of the multiplier register
  logic signed [23:0] multiplicand;
  logic        [12:0] multiplier;
  logic               zero, twice, negative;
  logic signed [23:0] partial;

  assign zero     = multiplier[2:0] == 3'b000 || multiplier[2:0] == 3'b111;
  assign twice    = multiplier[2:0] == 3'b011 || multiplier[2:0] == 3'b100;
  assign negative = multiplier[2] ^ (product == 2'd3);
  assign partial  = twice ? multiplicand <<< 1 : multiplicand;

  // sequencing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy     <= 1'b0;
      counting <= 1'b0;
      finish   <= 1'b0;
    end else if (start) begin
      busy     <= 1'b1;
      counting <= counted;
      finish   <= last;
    end else if (busy && digit == 3'd5 && product == 2'd3) begin
      busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start || (busy && digit == 3'd5)) begin
      product      <= next_product;
      digit        <= '0;
      multiplicand <= 24'(next_multiplicand);
      multiplier   <= {next_multiplier, 1'b0};
    end else if (busy) begin
      digit        <= digit + 3'd1;
      multiplicand <= multiplicand <<< 2;
      multiplier   <= 13'($signed(multiplier) >>> 2);
    end

  always @(posedge clk)
    assert (!(start && busy)) else $error("cap_guard_corr: sample arrived before the last one was summed");

  // The 34-bit sums are too long for one root cycle, so a term is registered
  // first and then added in three parts of 12, 12 and 10 bits, each one cycle
  // after the part below it and with its carry. A subtraction adds the
  // inverted term plus one.
  logic signed [24:0] term;
  logic               term_valid, term_to_im, term_carry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) term_valid <= 1'b0;
    else term_valid <= busy && counting && !zero;

  always_ff @(posedge clk) begin
    term       <= negative ? ~25'(partial) : 25'(partial);
    term_to_im <= product[1];
    term_carry <= negative;
  end

  // bits 11:0
  logic [11:0] low_re, low_im, low;
  logic [12:0] low_sum;
  logic [11:0] middle_term;
  logic        middle_sign, middle_valid, middle_to_im, middle_carry;

  assign low     = term_to_im ? low_im : low_re;
  assign low_sum = 13'(low) + 13'(term[11:0]) + 13'(term_carry);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      low_re       <= '0;
      low_im       <= '0;
      middle_valid <= 1'b0;
    end else if (clear) begin
      low_re       <= '0;
      low_im       <= '0;
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= term_valid;
      if (term_valid && term_to_im) low_im <= low_sum[11:0];
      if (term_valid && !term_to_im) low_re <= low_sum[11:0];
    end

  always_ff @(posedge clk) begin
    middle_term  <= term[23:12];
    middle_sign  <= term[24];
    middle_to_im <= term_to_im;
    middle_carry <= low_sum[12];
  end

  // bits 23:12
  logic [11:0] middle_re, middle_im, middle;
  logic [12:0] middle_sum;
  logic        high_sign, high_valid, high_to_im, high_carry;

  assign middle     = middle_to_im ? middle_im : middle_re;
  assign middle_sum = 13'(middle) + 13'(middle_term) + 13'(middle_carry);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      middle_re  <= '0;
      middle_im  <= '0;
      high_valid <= 1'b0;
    end else if (clear) begin
      middle_re  <= '0;
      middle_im  <= '0;
      high_valid <= 1'b0;
    end else begin
      high_valid <= middle_valid;
      if (middle_valid && middle_to_im) middle_im <= middle_sum[11:0];
      if (middle_valid && !middle_to_im) middle_re <= middle_sum[11:0];
    end

  always_ff @(posedge clk) begin
    high_sign  <= middle_sign;
    high_to_im <= middle_to_im;
    high_carry <= middle_sum[12];
  end

  // bits 33:24, the term contributes only its sign there
  logic [9:0] high_re, high_im, high, high_sum;

  assign high     = high_to_im ? high_im : high_re;
  assign high_sum = high + {10{high_sign}} + 10'(high_carry);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      high_re <= '0;
      high_im <= '0;
    end else if (clear) begin
      high_re <= '0;
      high_im <= '0;
    end else if (high_valid) begin
      if (high_to_im) high_im <= high_sum;
      else high_re <= high_sum;
    end

  // done once the last term has left the adders
  logic [3:0] done_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) done_delay <= '0;
    else done_delay <= {done_delay[2:0], busy && digit == 3'd5 && product == 2'd3 && finish};

  assign guard_done    = done_delay[3];
  assign guard_corr_re = {high_re, middle_re, low_re[11:2]};
  assign guard_corr_im = {high_im, middle_im, low_im[11:2]};

endmodule
