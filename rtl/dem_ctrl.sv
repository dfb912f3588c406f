// Chain sequencer for the acquisition frame and the decode frame of a visit. It arms
// capture, hands the symbol buffer to capture, the transform engine or the demodulator
// in turn, starts each pass, and turns the pass results into the offsets, the timing,
// the FFT scaling and the 8-bit carrier scaling. It also times every symbol from
// capture's sym_done to the end of its processing.
module dem_ctrl
  import dem_pkg::*;
#(
  // Set when capture delivers sum(useful * conj(guard)) instead of sum(guard * conj(useful))
  parameter bit GUARD_CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,

  // Scan controller
  input  logic               chain_acquire,
  input  logic               chain_decode,
  input  logic               chain_abort,
  input  logic [7:0]         peak_ratio,
  output logic               chain_null_seen,
  output logic               chain_acq_done,
  output logic               chain_acq_ok,
  output logic [15:0]        chain_offset,
  output logic [11:0]        chain_timing,
  output logic               chain_dec_done,
  output logic [15:0]        chain_lq,
  output logic               chain_overrun,
  output logic [15:0]        sym_cycles,
  output logic               sym_cycles_valid,

  // Capture
  output logic [1:0]         cap_mode,
  output logic               cap_arm,
  output logic               cap_disarm,
  output logic [23:0]        nco_freq,
  output logic               nco_load,
  output logic [11:0]        timing_adjust,
  output logic               timing_load,
  input  logic               null_found,
  input  logic               sym_done,
  input  logic [2:0]         sym_index,
  input  logic               guard_done,
  input  logic               cap_overrun,

  // Symbol buffer and transform engine
  output logic [1:0]         buf_owner,
  output logic               xfm_start,
  output logic               xfm_inverse,
  output logic [10:0]        xfm_scale_mask,
  input  logic               xfm_busy,
  input  logic               xfm_done,

  // Datapath
  output logic               prev_grant,
  output logic               multiplier_diff,
  output logic               symbol_active,
  output logic               cordic_start,
  input  logic               cordic_busy,
  input  logic [15:0]        angle,
  output logic               sweep_start,
  output sweep_mode_t        sweep_mode,
  output logic [16:0]        offset_fine,
  output logic [3:0]         product_shift,
  input  logic               sweep_busy,
  input  logic [27:0]        magnitude_sum,
  input  logic [15:0]        peak_magnitude,
  input  logic [10:0]        peak_index,
  input  logic [3:0]         best_shift,
  output logic               diff_start,
  output logic               diff_fic,
  output logic [3:0]         carrier_shift,
  output logic               soft_shift_high,
  input  logic               diff_busy,
  input  logic [29:0]        phase_error_sum,
  input  logic [29:0]        amplitude_sum
);

  localparam logic [1:0] OWNER_CAPTURE = 2'd0;
  localparam logic [1:0] OWNER_ENGINE  = 2'd1;
  localparam logic [1:0] OWNER_DEMOD   = 2'd2;
  localparam logic [1:0] OWNER_NOBODY  = 2'd3;

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_DECODE  = 2'd2;

  // Later windows start this many samples into the guard. A null dated a few
  // samples late then still keeps the FFT clear of the next symbol, and the
  // cyclic shift it causes is the same in every symbol, so DQPSK ignores it.
  localparam int WINDOW_LEAD = 16;

  typedef enum logic [3:0] {
    IDLE,
    ACQ_CAPTURE,
    ACQ_DEROTATE,
    ACQ_FFT,
    ACQ_SEARCH,
    ACQ_PRODUCT,
    ACQ_IFFT,
    ACQ_PEAK,
    ACQ_TEST,
    DEC_CAPTURE,
    DEC_FFT,
    DEC_MEASURE,
    DEC_STORE,
    DEC_FIC,
    DEC_QUALITY
  } state_t;

  state_t      state;
  logic        guard_seen, prs_seen;
  logic [2:0]  symbol;

  // The decode frame keeps the FFT scaling found in the acquisition
  logic [10:0] decode_scale_mask;

  // Completion of the unit started on entry to the current state
  logic sweep_finished, diff_finished, engine_finished, frac_finished;
  logic frac_start, frac_busy;
  logic [15:0] quotient;
  logic [29:0] frac_numerator, frac_denominator;

  assign sweep_finished  = !sweep_start && !sweep_busy;
  assign diff_finished   = !diff_start && !diff_busy;
  assign engine_finished = !xfm_start && xfm_done;
  assign frac_finished   = !frac_start && !frac_busy;

  // Peak against the sum of magnitudes, or the phase error against the amplitude
  assign frac_numerator   = (state == DEC_QUALITY) ? phase_error_sum : 30'(peak_magnitude);
  assign frac_denominator = (state == DEC_QUALITY) ? amplitude_sum : 30'(magnitude_sum);

  dem_frac u_frac (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (frac_start),
    .numerator   (frac_numerator),
    .denominator (frac_denominator),
    .busy        (frac_busy),
    .quotient    (quotient)
  );

  assign cordic_start = guard_done && state == ACQ_CAPTURE && !guard_seen;

  // The first S passes of the FFT halve, with S = msb(sum of |x| over the 2048 samples)
  // - 16, which puts the spectrum's rms near 2^11
  logic [4:0] level_msb;
  logic [4:0] fft_halvings;
  logic [3:0] carrier_halvings;
  logic       carrier_upper;

  assign level_msb = leading_one({2'b00, magnitude_sum});
  assign fft_halvings = (level_msb <= 5'd16) ? 5'd0 : (level_msb >= 5'd27) ? 5'd11 : level_msb - 5'd16;

  // Stored carriers are Y / 2^shift with shift = msb(sum of |Y| over the 1536 PRS carriers)
  // - 15, which puts their mean magnitude in 21..43. Soft bits divide the products by 2^8
  // when the bit below that msb is set and by 2^7 otherwise.
  assign carrier_halvings = (level_msb <= 5'd15) ? 4'd0 : (level_msb >= 5'd23) ? 4'd8 : 4'(level_msb - 5'd15);
  assign carrier_upper = (level_msb != 5'd0) && magnitude_sum[level_msb - 5'd1];

  // Epsilon is in 2^-16 carrier (the guard angle is -2 pi epsilon), the NCO word in 2^-24
  // cycle per sample (one carrier is 8192) and chain_offset in 1/256 carrier
  logic [16:0] epsilon;
  logic [8:0]  epsilon_carrier_256;
  logic [23:0] offset_wide, nco_word;
  logic        prs_found;

  assign epsilon = GUARD_CONJUGATE ? 17'($signed(angle)) : -17'($signed(angle));
  assign epsilon_carrier_256 = 9'(($signed(offset_fine) + 17'sd128) >>> 8);
  assign offset_wide = 24'($signed(offset_fine));
  assign nco_word = {{7{product_shift[3]}}, product_shift, 13'd0}
                    + 24'(($signed(offset_wide) + 24'sd4) >>> 3);
  // Found when the peak is at least peak_ratio / 4 times the mean of the 2048 magnitudes,
  // that is 2^16 peak / sum >= 8 peak_ratio
  assign prs_found = (magnitude_sum != '0) && (quotient >= {5'd0, peak_ratio, 3'd0});

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      guard_seen        <= 1'b0;
      prs_seen          <= 1'b0;
      symbol            <= 3'd1;
      cap_mode          <= MODE_IDLE;
      cap_arm           <= 1'b0;
      cap_disarm        <= 1'b0;
      nco_freq          <= '0;
      nco_load          <= 1'b0;
      timing_adjust     <= '0;
      timing_load       <= 1'b0;
      xfm_start         <= 1'b0;
      xfm_inverse       <= 1'b0;
      xfm_scale_mask    <= 11'h7ff;
      decode_scale_mask <= 11'h7ff;
      sweep_start       <= 1'b0;
      sweep_mode        <= SWEEP_DEROTATE;
      offset_fine       <= '0;
      product_shift     <= '0;
      diff_start        <= 1'b0;
      diff_fic          <= 1'b0;
      carrier_shift     <= 4'd6;
      soft_shift_high   <= 1'b0;
      frac_start        <= 1'b0;
      chain_acq_done    <= 1'b0;
      chain_acq_ok      <= 1'b0;
      chain_offset      <= '0;
      chain_timing      <= '0;
      chain_dec_done    <= 1'b0;
      chain_lq          <= '0;
    end else begin
      cap_arm        <= 1'b0;
      cap_disarm     <= 1'b0;
      nco_load       <= 1'b0;
      timing_load    <= 1'b0;
      xfm_start      <= 1'b0;
      sweep_start    <= 1'b0;
      diff_start     <= 1'b0;
      frac_start     <= 1'b0;
      chain_acq_done <= 1'b0;
      chain_dec_done <= 1'b0;

      if (chain_abort) begin
        state      <= IDLE;
        cap_mode   <= MODE_IDLE;
        cap_disarm <= 1'b1;
      end else begin
        case (state)
          IDLE:
            if (chain_acquire) begin
              state         <= ACQ_CAPTURE;
              guard_seen    <= 1'b0;
              prs_seen      <= 1'b0;
              chain_acq_ok  <= 1'b0;
              cap_mode      <= MODE_ACQUIRE;
              cap_arm       <= 1'b1;
              nco_freq      <= '0;
              nco_load      <= 1'b1;
              timing_adjust <= '0;
              timing_load   <= 1'b1;
            end else if (chain_decode) begin
              state    <= DEC_CAPTURE;
              symbol   <= 3'd1;
              cap_mode <= MODE_DECODE;
              cap_arm  <= 1'b1;
            end

          // Acquisition frame
          ACQ_CAPTURE: begin
            if (guard_done)
              guard_seen <= 1'b1;
            if (sym_done && sym_index == 3'd1)
              prs_seen <= 1'b1;
            if (guard_seen && prs_seen && !cordic_busy) begin
              state       <= ACQ_DEROTATE;
              offset_fine <= epsilon;
              sweep_mode  <= SWEEP_DEROTATE;
              sweep_start <= 1'b1;
            end
          end
          ACQ_DEROTATE:
            if (sweep_finished) begin
              state             <= ACQ_FFT;
              xfm_inverse       <= 1'b0;
              xfm_scale_mask    <= 11'((12'd1 << fft_halvings) - 12'd1);
              decode_scale_mask <= 11'((12'd1 << fft_halvings) - 12'd1);
              xfm_start         <= 1'b1;
            end
          ACQ_FFT:
            if (engine_finished) begin
              state       <= ACQ_SEARCH;
              sweep_mode  <= SWEEP_SEARCH;
              sweep_start <= 1'b1;
            end
          ACQ_SEARCH:
            if (sweep_finished) begin
              state         <= ACQ_PRODUCT;
              product_shift <= best_shift;
              sweep_mode    <= SWEEP_PRODUCT;
              sweep_start   <= 1'b1;
            end
          ACQ_PRODUCT:
            if (sweep_finished) begin
              state          <= ACQ_IFFT;
              xfm_inverse    <= 1'b1;
              xfm_scale_mask <= 11'h7ff;
              xfm_start      <= 1'b1;
            end
          ACQ_IFFT:
            if (engine_finished) begin
              state       <= ACQ_PEAK;
              sweep_mode  <= SWEEP_PEAK;
              sweep_start <= 1'b1;
            end
          ACQ_PEAK:
            if (sweep_finished) begin
              state      <= ACQ_TEST;
              frac_start <= 1'b1;
            end
          ACQ_TEST:
            if (frac_finished) begin
              state          <= IDLE;
              cap_mode       <= MODE_IDLE;
              cap_disarm     <= 1'b1;
              chain_acq_done <= 1'b1;
              chain_acq_ok   <= prs_found;
              chain_offset   <= {{4{product_shift[3]}}, product_shift, 8'd0} + 16'($signed(epsilon_carrier_256));
              chain_timing   <= 12'($signed(peak_index));
              if (prs_found) begin
                nco_freq      <= nco_word;
                nco_load      <= 1'b1;
                timing_adjust <= 12'($signed(peak_index)) - 12'(WINDOW_LEAD);
                timing_load   <= 1'b1;
              end
            end

          // Decode frame
          DEC_CAPTURE:
            if (sym_done && sym_index == symbol) begin
              state          <= DEC_FFT;
              xfm_inverse    <= 1'b0;
              xfm_scale_mask <= decode_scale_mask;
              xfm_start      <= 1'b1;
            end
          DEC_FFT:
            if (engine_finished) begin
              if (symbol == 3'd1) begin
                state       <= DEC_MEASURE;
                sweep_mode  <= SWEEP_MEASURE;
                sweep_start <= 1'b1;
              end else begin
                state      <= DEC_FIC;
                diff_fic   <= 1'b1;
                diff_start <= 1'b1;
              end
            end
          DEC_MEASURE:
            if (sweep_finished) begin
              state           <= DEC_STORE;
              carrier_shift   <= carrier_halvings;
              soft_shift_high <= carrier_upper;
              diff_fic        <= 1'b0;
              diff_start      <= 1'b1;
            end
          DEC_STORE:
            if (diff_finished) begin
              state  <= DEC_CAPTURE;
              symbol <= 3'd2;
            end
          DEC_FIC:
            if (diff_finished) begin
              if (symbol == 3'd4) begin
                state      <= DEC_QUALITY;
                cap_mode   <= MODE_IDLE;
                cap_disarm <= 1'b1;
                frac_start <= 1'b1;
              end else begin
                state  <= DEC_CAPTURE;
                symbol <= symbol + 3'd1;
              end
            end
          DEC_QUALITY:
            if (frac_finished) begin
              state          <= IDLE;
              chain_lq       <= quotient;
              chain_dec_done <= 1'b1;
            end

          default:
            state <= IDLE;
        endcase
      end
    end
  end

  // Symbol timing, from sym_done to the end of the symbol's processing
  logic counting, symbol_end;

  assign symbol_end = !chain_abort
                      && ((state == ACQ_PEAK && sweep_finished)
                          || (state == DEC_STORE && diff_finished)
                          || (state == DEC_FIC && diff_finished));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting         <= 1'b0;
      sym_cycles       <= '0;
      sym_cycles_valid <= 1'b0;
    end else begin
      sym_cycles_valid <= symbol_end;
      if (chain_abort || symbol_end) begin
        counting <= 1'b0;
      end else if (sym_done && ((state == ACQ_CAPTURE && sym_index == 3'd1)
                                || (state == DEC_CAPTURE && sym_index == symbol))) begin
        counting   <= 1'b1;
        sym_cycles <= '0;
      end
      if (counting && sym_cycles != 16'hffff)
        sym_cycles <= sym_cycles + 16'd1;
    end
  end

  // Status pulses
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chain_null_seen <= 1'b0;
      chain_overrun   <= 1'b0;
    end else begin
      chain_null_seen <= null_found && (state == ACQ_CAPTURE || state == DEC_CAPTURE);
      chain_overrun   <= cap_overrun;
    end

  // Buffer owner. An engine still busy after an abort keeps the buffer until it is done,
  // because it cannot be stopped.
  always_comb begin
    case (state)
      ACQ_CAPTURE, DEC_CAPTURE:                                    buf_owner = OWNER_CAPTURE;
      ACQ_FFT, ACQ_IFFT, DEC_FFT:                                  buf_owner = OWNER_ENGINE;
      ACQ_DEROTATE, ACQ_SEARCH, ACQ_PRODUCT, ACQ_PEAK,
      DEC_MEASURE, DEC_STORE, DEC_FIC:                             buf_owner = OWNER_DEMOD;
      default:                                                     buf_owner = OWNER_NOBODY;
    endcase
    if (xfm_busy)
      buf_owner = OWNER_ENGINE;
  end

  assign prev_grant = (cap_mode == MODE_ACQUIRE);
  assign symbol_active = (state == DEC_FIC);

  // The differential passes reach the multipliers four cycles after their start
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      multiplier_diff <= 1'b0;
    else
      multiplier_diff <= (state == DEC_FIC);

endmodule
