// Demodulator constants and helper functions
package dem_pkg;

  // Sweep passes
  typedef enum logic [2:0] {
    SWEEP_DEROTATE = 3'd0,
    SWEEP_SEARCH   = 3'd1,
    SWEEP_PRODUCT  = 3'd2,
    SWEEP_MEASURE  = 3'd3,
    SWEEP_PEAK     = 3'd4
  } sweep_mode_t;

  // Differential passes
  typedef enum logic [1:0] {
    PASS_STORE = 2'd0,
    PASS_REAL  = 2'd1,
    PASS_IMAG  = 2'd2
  } diff_pass_t;

  localparam int ACTIVE_CARRIERS = 1536;

  // Cycles from the operands of dem_cmul to its products
  localparam int MULTIPLY_LATENCY = 3;

  // Phase reference symbol for mode I, from Radio Broadcasting Systems; Digital Audio
  // Broadcasting (DAB) to mobile, portable and fixed receivers, section 14.3.2
  // h[i][j] is packed two bits per column j and each group holds {i, n}. Groups 0..23
  // start at k' = -768 + 32g and groups 32..55 at k' = 1 + 32(g - 32).
  localparam logic [63:0]  PRS_H0     = 64'h5a0250085a025008;
  localparam logic [63:0]  PRS_H1     = 64'h3ee634ec3ee634ec;
  localparam logic [63:0]  PRS_H2     = 64'hd28ad880d28ad880;
  localparam logic [63:0]  PRS_H3     = 64'hb66ebc64b66ebc64;
  localparam logic [255:0] PRS_GROUPS =
    256'h0000000059c34bf379e07be249e259d300000000e971da62fb61fa52fa63d861;

  function automatic logic carrier_active(input logic [10:0] carrier);
    logic signed [10:0] k;
    k = carrier;
    return k != 0 && k >= -11'sd768 && k <= 11'sd768;
  endfunction

  // Phase index (h + n) mod 4 of an active carrier, in quarter turns
  function automatic logic [1:0] prs_phase(input logic [10:0] carrier);
    logic [9:0] offset;
    logic [5:0] group;
    logic [3:0] entry;
    logic [1:0] h;
    offset = carrier[10] ? 10'(carrier + 11'd768) : 10'(carrier - 11'd1);
    group = {!carrier[10], offset[9:5]};
    entry = PRS_GROUPS[4*group +: 4];
    case (entry[3:2])
      2'd0:    h = PRS_H0[2*offset[4:0] +: 2];
      2'd1:    h = PRS_H1[2*offset[4:0] +: 2];
      2'd2:    h = PRS_H2[2*offset[4:0] +: 2];
      default: h = PRS_H3[2*offset[4:0] +: 2];
    endcase
    return h + entry[1:0];
  endfunction

  // FFT output order
  function automatic logic [10:0] bit_reverse(input logic [10:0] value);
    logic [10:0] reversed;
    for (int i = 0; i < 11; i++)
      reversed[i] = value[10-i];
    return reversed;
  endfunction

  // Multiplication by exp(-j pi/2 turns), turns = 0..3
  function automatic logic [31:0] rotate_back(input logic [31:0] word, input logic [1:0] turns);
    logic signed [15:0] re, im, re_negated, im_negated;
    re = word[31:16];
    im = word[15:0];
    re_negated = (re == -16'sd32768) ? 16'sd32767 : -re;
    im_negated = (im == -16'sd32768) ? 16'sd32767 : -im;
    case (turns)
      2'd0:    return {re, im};
      2'd1:    return {im, re_negated};
      2'd2:    return {re_negated, im_negated};
      default: return {im_negated, re};
    endcase
  endfunction

  // |z| approximated by max(|re|, |im|) + min(|re|, |im|) / 2
  function automatic logic [15:0] magnitude(input logic [31:0] word);
    logic signed [15:0] re, im;
    logic [15:0] re_abs, im_abs, larger, smaller;
    re = word[31:16];
    im = word[15:0];
    re_abs = re[15] ? 16'(-re) : 16'(re);
    im_abs = im[15] ? 16'(-im) : 16'(im);
    larger  = (re_abs > im_abs) ? re_abs : im_abs;
    smaller = (re_abs > im_abs) ? im_abs : re_abs;
    return larger + (smaller >> 1);
  endfunction

  // 127 sin(2 pi i / 256), i = 0..64
  function automatic logic [6:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:  return 7'd0;   7'd1:  return 7'd3;   7'd2:  return 7'd6;   7'd3:  return 7'd9;
      7'd4:  return 7'd12;  7'd5:  return 7'd16;  7'd6:  return 7'd19;  7'd7:  return 7'd22;
      7'd8:  return 7'd25;  7'd9:  return 7'd28;  7'd10: return 7'd31;  7'd11: return 7'd34;
      7'd12: return 7'd37;  7'd13: return 7'd40;  7'd14: return 7'd43;  7'd15: return 7'd46;
      7'd16: return 7'd49;  7'd17: return 7'd51;  7'd18: return 7'd54;  7'd19: return 7'd57;
      7'd20: return 7'd60;  7'd21: return 7'd63;  7'd22: return 7'd65;  7'd23: return 7'd68;
      7'd24: return 7'd71;  7'd25: return 7'd73;  7'd26: return 7'd76;  7'd27: return 7'd78;
      7'd28: return 7'd81;  7'd29: return 7'd83;  7'd30: return 7'd85;  7'd31: return 7'd88;
      7'd32: return 7'd90;  7'd33: return 7'd92;  7'd34: return 7'd94;  7'd35: return 7'd96;
      7'd36: return 7'd98;  7'd37: return 7'd100; 7'd38: return 7'd102; 7'd39: return 7'd104;
      7'd40: return 7'd106; 7'd41: return 7'd107; 7'd42: return 7'd109; 7'd43: return 7'd111;
      7'd44: return 7'd112; 7'd45: return 7'd113; 7'd46: return 7'd115; 7'd47: return 7'd116;
      7'd48: return 7'd117; 7'd49: return 7'd118; 7'd50: return 7'd120; 7'd51: return 7'd121;
      7'd52: return 7'd122; 7'd53: return 7'd122; 7'd54: return 7'd123; 7'd55: return 7'd124;
      7'd56: return 7'd125; 7'd57: return 7'd125; 7'd58: return 7'd126; 7'd59: return 7'd126;
      7'd60: return 7'd126; 7'd61: return 7'd127; 7'd62: return 7'd127; 7'd63: return 7'd127;
      default: return 7'd127;
    endcase
  endfunction

  // {cos, sin} of a phase in 1/256 turns, scaled by 127
  function automatic logic [15:0] cosine_sine(input logic [7:0] phase);
    logic [7:0] sine, cosine;
    sine   = {1'b0, quarter_sine({1'b0, phase[5:0]})};
    cosine = {1'b0, quarter_sine(7'd64 - {1'b0, phase[5:0]})};
    case (phase[7:6])
      2'd0:    return {cosine, sine};
      2'd1:    return {8'(-sine), cosine};
      2'd2:    return {8'(-cosine), 8'(-sine)};
      default: return {sine, 8'(-cosine)};
    endcase
  endfunction

  // Saturation to narrower two's complement words
  function automatic logic [11:0] saturate_12(input logic signed [16:0] value);
    if (value > 17'sd2047)
      return 12'h7ff;
    if (value < -17'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  function automatic logic [7:0] saturate_8(input logic signed [16:0] value);
    if (value > 17'sd127)
      return 8'h7f;
    if (value < -17'sd127)
      return 8'h81;
    return value[7:0];
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'h7fff;
    if (value < -21'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Position of the leading one, 0 for zero
  function automatic logic [4:0] leading_one(input logic [29:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 30; i++)
      if (value[i])
        position = 5'(i);
    return position;
  endfunction

endpackage
