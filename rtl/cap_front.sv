// Quarter-rate front end with the input registers, the half-band decimator, the
// NCO derotator and the sample power. Every even input sample starts a sequence
// of nine steps on two multipliers, one for I and one for Q. Steps 1 to 6 run
// the filter MAC over the symmetric tap pairs, steps 7 and 8 rotate the filter
// output by the NCO phase, and step 9 squares the filter output, whose power
// the rotation leaves unchanged.

module cap_front (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [11:0] dfe_i,
  input  logic        [11:0] dfe_q,
  input  logic               dfe_valid,
  input  logic               phase_locked,
  input  logic        [23:0] nco_freq,
  output logic signed [15:0] sample_re,
  output logic signed [15:0] sample_im,
  output logic        [17:0] sample_power,
  output logic               sample_valid
);

  localparam logic [3:0] STEP_LAST_TAP = 4'd6;
  localparam logic [3:0] STEP_COSINE   = 4'd7;
  localparam logic [3:0] STEP_SINE     = 4'd8;
  localparam logic [3:0] STEP_POWER    = 4'd9;

  // Half-band filter of 23 taps, scale 2^12, centre tap 2048. Minimax design
  // (Lawson-weighted least squares) for a 0 to 768 kHz passband at 4.096 Msps,
  // rounded to 12 bits, 52 dB down from 1.28 to 2.048 MHz. Step 1 takes the
  // innermost pair h[10] = h[12], step 6 the outermost h[0] = h[22].
  function automatic logic signed [11:0] tap_weight(input logic [3:0] step_number);
    case (step_number)
      4'd1:    return 12'sd1286;
      4'd2:    return -12'sd384;
      4'd3:    return 12'sd183;
      4'd4:    return -12'sd90;
      4'd5:    return 12'sd41;
      default: return -12'sd16;
    endcase
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) return 16'sd32767;
    if (value < -17'sd32767) return -16'sd32767;
    return 16'(value);
  endfunction

  // input registers
  logic signed [11:0] in_i, in_q;
  logic               in_valid, locked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid <= 1'b0;
      locked   <= 1'b0;
    end else begin
      in_valid <= dfe_valid;
      locked   <= phase_locked;
    end

  always_ff @(posedge clk) begin
    in_i <= dfe_i;
    in_q <= dfe_q;
  end

  // input phase
  logic accept, odd, start;

  assign accept = in_valid & locked;
  assign start  = accept & ~odd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) odd <= 1'b0;
    else if (accept) odd <= ~odd;

  // step sequencer
  logic [3:0] step;
  logic       rotate;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) step <= '0;
    else if (start) step <= 4'd1;
    else if (step == STEP_POWER) step <= '0;
    else if (step != '0) step <= step + 4'd1;

  assign rotate = step != '0 && step <= STEP_LAST_TAP;

  // The DFE delivers at most one sample every 5 cycles, so the next even
  // sample cannot arrive before the last step of the sequence.
  always @(posedge clk)
    assert (!start || step == '0 || step == STEP_POWER)
      else $error("cap_front: even sample during the decimator sequence");

  // Even samples feed the tap pairs. During the MAC the two halves of their
  // line turn in opposite directions, so positions 5 and 6 always hold the
  // next symmetric pair, and after six steps the line is back in order.
  logic signed [11:0] even_i [12], even_q [12];

  always_ff @(posedge clk)
    if (start) begin
      even_i[0] <= in_i;
      even_q[0] <= in_q;
      for (int k = 1; k < 12; k++) begin
        even_i[k] <= even_i[k-1];
        even_q[k] <= even_q[k-1];
      end
    end else if (rotate) begin
      even_i[0]  <= even_i[5];
      even_q[0]  <= even_q[5];
      even_i[11] <= even_i[6];
      even_q[11] <= even_q[6];
      for (int k = 1; k < 6; k++) begin
        even_i[k] <= even_i[k-1];
        even_q[k] <= even_q[k-1];
      end
      for (int k = 6; k < 11; k++) begin
        even_i[k] <= even_i[k+1];
        even_q[k] <= even_q[k+1];
      end
    end

  // odd samples, the oldest is the centre tap
  logic signed [11:0] odd_i [6], odd_q [6];

  always_ff @(posedge clk)
    if (accept && odd) begin
      odd_i[0] <= in_i;
      odd_q[0] <= in_q;
      for (int k = 1; k < 6; k++) begin
        odd_i[k] <= odd_i[k-1];
        odd_q[k] <= odd_q[k-1];
      end
    end

  // Outputs are held back until the delay lines have been filled once, so
  // the history left over from reset never reaches the null detector.
  logic [3:0] fill;
  logic       filled;

  assign filled = fill == 4'd12;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fill <= '0;
    else if (start && !filled) fill <= fill + 4'd1;

  // NCO phase and table. The frequency is copied from its root register first
  // so the phase adder does not sit on a one-root-period crossing path.
  logic [23:0]        frequency, phase;
  logic signed [11:0] table_value;

  always_ff @(posedge clk)
    if (step == 4'd1) frequency <= nco_freq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) phase <= '0;
    else if (step == STEP_SINE) phase <= phase + frequency;

  cap_sincos u_sincos (
    .phase  (phase[23:15]),
    .cosine (step == STEP_COSINE),
    .value  (table_value)
  );

  // Gain from the 12-bit input to the 16-bit output is 8, so an input at 1/8
  // of full scale rms comes out at 2048 rms, 24 dB below full scale. Only an
  // input near full scale on both rails can reach the saturation.
  logic signed [15:0] filtered_re, filtered_im, rotated_re, rotated_im;
  logic signed [15:0] operand_i, operand_q;
  logic signed [11:0] weight_i, weight_q;
  logic signed [27:0] product_i, product_q;
  logic signed [27:0] acc_i, acc_q;

  assign rotated_re = saturate(17'(acc_i >>> 11));
  assign rotated_im = saturate(17'(acc_q >>> 11));

  // multiplier operands
  always_comb begin
    operand_i = 16'(13'(even_i[5]) + 13'(even_i[6]));
    operand_q = 16'(13'(even_q[5]) + 13'(even_q[6]));
    weight_i  = tap_weight(step);
    weight_q  = tap_weight(step);
    case (step)
      STEP_COSINE: begin
        operand_i = filtered_re;
        operand_q = filtered_im;
        weight_i  = table_value;
        weight_q  = table_value;
      end
      STEP_SINE: begin
        operand_i = filtered_im;
        operand_q = filtered_re;
        weight_i  = table_value;
        weight_q  = table_value;
      end
      STEP_POWER: begin
        operand_i = filtered_re;
        operand_q = filtered_im;
        weight_i  = 12'(filtered_re >>> 4);
        weight_q  = 12'(filtered_im >>> 4);
      end
      default: ;
    endcase
  end

  assign product_i = operand_i * weight_i;
  assign product_q = operand_q * weight_q;

  // The accumulators first sum the filter taps and then form the rotated
  // sample, re = filtered_re cos + filtered_im sin and im = filtered_im cos -
  // filtered_re sin. Each sum starts from a rounding constant, and the filter
  // sum also from the centre tap.
  logic signed [27:0] base_i, base_q, next_i, next_q;
  logic signed [11:0] centre_i, centre_q;

  assign centre_i = odd_i[5];
  assign centre_q = odd_q[5];

  always_comb begin
    base_i = acc_i;
    base_q = acc_q;
    if (step == 4'd1) begin
      base_i = (28'(centre_i) <<< 11) | 28'sd256;
      base_q = (28'(centre_q) <<< 11) | 28'sd256;
    end else if (step == STEP_COSINE) begin
      base_i = 28'sd1024;
      base_q = 28'sd1024;
    end
  end

  assign next_i = base_i + product_i;
  assign next_q = step == STEP_SINE ? base_q - product_q : base_q + product_q;

  always_ff @(posedge clk)
    if (step != '0 && step != STEP_POWER) begin
      acc_i <= next_i;
      acc_q <= next_q;
    end

  // filter output, rounded by the constant at step 1
  always_ff @(posedge clk)
    if (step == STEP_LAST_TAP) begin
      filtered_re <= 16'(next_i >>> 9);
      filtered_im <= 16'(next_q >>> 9);
    end

  // output sample and power
  always_ff @(posedge clk)
    if (step == STEP_POWER) begin
      sample_re    <= rotated_re;
      sample_im    <= rotated_im;
      sample_power <= 18'(product_i >>> 10) + 18'(product_q >>> 10);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sample_valid <= 1'b0;
    else sample_valid <= step == STEP_POWER && filled;

endmodule
