// Passes over the symbol buffer, two words a cycle. Derotate removes the fractional
// frequency offset from the PRS samples in place, search correlates the differential
// phases of adjacent bins with those of the PRS for shifts -4..+4, and product writes
// Y[k] conj(PRS[k-s]) to sample index k, so the IFFT gets its bins in natural order.
// Measure and peak add up magnitudes, and peak also keeps the largest one.
module dem_sweep
  import xfm_pkg::*;
  import dem_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,

  input  logic             start,
  input  sweep_mode_t      mode,
  input  logic [16:0]      offset_fine,
  input  logic [3:0]       shift,
  output logic             busy,

  // Symbol buffer
  output logic [1:0]       rd_en,
  output logic [1:0][10:0] rd_addr,
  input  logic [1:0][31:0] rd_data,
  output logic [1:0]       wr_en,
  output logic [1:0][10:0] wr_addr,
  output logic [1:0][31:0] wr_data,

  // Shared multipliers
  output logic [1:0][11:0] mul_a_re,
  output logic [1:0][11:0] mul_a_im,
  output logic [1:0][7:0]  mul_b_re,
  output logic [1:0][7:0]  mul_b_im,
  input  logic [1:0][20:0] mul_re,
  input  logic [1:0][20:0] mul_im,

  // Results
  output logic [27:0]      magnitude_sum,
  output logic [15:0]      peak_magnitude,
  output logic [10:0]      peak_index,
  output logic [3:0]       best_shift
);

  localparam int DATA_STAGE    = BUF_READ_LATENCY;
  localparam int PRODUCT_STAGE = DATA_STAGE + 1 + MULTIPLY_LATENCY;
  localparam int LAST_STAGE    = PRODUCT_STAGE;

  // Search starts three pairs below carrier -772 so the PRS window fills with inactive carriers
  localparam logic [10:0] SEARCH_FIRST = -11'sd778;

  // Quarter-turn decision on a differential product
  function automatic logic [1:0] quadrant(input logic [20:0] re, input logic [20:0] im);
    logic [20:0] re_abs, im_abs;
    re_abs = re[20] ? -re : re;
    im_abs = im[20] ? -im : im;
    if (re_abs >= im_abs)
      return re[20] ? 2'd2 : 2'd0;
    return im[20] ? 2'd3 : 2'd1;
  endfunction

  function automatic logic [12:0] magnitude_12(input logic [11:0] re, input logic [11:0] im);
    logic [11:0] re_abs, im_abs;
    re_abs = re[11] ? -re : re;
    im_abs = im[11] ? -im : im;
    return (re_abs > im_abs) ? 13'(re_abs) + 13'(im_abs >> 1) : 13'(im_abs) + 13'(re_abs >> 1);
  endfunction

  // Unit vector of a quarter turn, as re and im in -1..1
  function automatic logic [1:0] unit_re(input logic [1:0] turns);
    return (turns == 2'd0) ? 2'b01 : (turns == 2'd2) ? 2'b11 : 2'b00;
  endfunction

  function automatic logic [1:0] unit_im(input logic [1:0] turns);
    return (turns == 2'd1) ? 2'b01 : (turns == 2'd3) ? 2'b11 : 2'b00;
  endfunction

  // Search operands: the FFT scaling puts the spectrum rms near 2^11, so Y / 16 and
  // Y / 128 keep about 7 and 4 bits below their limits
  function automatic logic [11:0] slice_wide(input logic [15:0] value);
    return saturate_12(17'($signed(value) >>> 4));
  endfunction

  function automatic logic [7:0] slice_narrow(input logic [15:0] value);
    return saturate_8(17'($signed(value) >>> 7));
  endfunction

  function automatic logic [11:0] round_wide(input logic [15:0] value);
    return saturate_12(($signed({value[15], value}) + 17'sd8) >>> 4);
  endfunction

  // Issue
  logic        active;
  logic [10:0] count, total, lead, first;

  always_comb begin
    case (mode)
      SWEEP_SEARCH: begin
        total = 11'd776;
        first = SEARCH_FIRST;
      end
      SWEEP_PRODUCT: begin
        total = 11'd1024;
        first = '0;
      end
      SWEEP_MEASURE: begin
        total = 11'd769;
        first = -11'sd768;
      end
      default: begin
        total = 11'd1024;
        first = 11'd0;
      end
    endcase
  end

  logic natural_order;
  assign natural_order = (mode == SWEEP_DEROTATE) || (mode == SWEEP_PEAK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
      lead   <= '0;
    end else if (abort) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      count  <= '0;
      lead   <= first;
    end else if (active) begin
      count <= count + 11'd1;
      lead  <= lead + 11'd2;
      if (count == total - 11'd1)
        active <= 1'b0;
    end
  end

  // Product reads. The FFT leaves bin k at index bitrev(k) and the IFFT needs it at k,
  // so each index takes the product of the bin read from its bit-reversed partner. With
  // index {a, m, b} and r the reverse of m, cross reads the partners {0, m, 1} and
  // {1, r, 0} together. Low reads {0, m, 0} and {1, m, 1}, and high then reads their
  // partners {0, r, 0} and {1, r, 1}, only while m <= r. Every index is read once and
  // before its new value is written, and the pass takes 1024 cycles.
  typedef enum logic [1:0] {
    EXCHANGE_CROSS,
    EXCHANGE_LOW,
    EXCHANGE_HIGH
  } exchange_t;

  exchange_t        exchange;
  logic [8:0]       middle, middle_reversed;
  logic [1:0][10:0] exchange_addr;

  always_comb
    for (int i = 0; i < 9; i++)
      middle_reversed[i] = middle[8-i];

  always_comb
    case (exchange)
      EXCHANGE_CROSS: exchange_addr = {{1'b1, middle_reversed, 1'b0}, {1'b0, middle, 1'b1}};
      EXCHANGE_LOW:   exchange_addr = {{1'b1, middle, 1'b1}, {1'b0, middle, 1'b0}};
      default:        exchange_addr = {{1'b1, middle_reversed, 1'b1}, {1'b0, middle_reversed, 1'b0}};
    endcase

  always_ff @(posedge clk)
    if (start) begin
      exchange <= EXCHANGE_CROSS;
      middle   <= '0;
    end else if (active) begin
      case (exchange)
        EXCHANGE_CROSS:
          if (middle <= middle_reversed)
            exchange <= EXCHANGE_LOW;
          else
            middle <= middle + 9'd1;
        EXCHANGE_LOW:
          if (middle < middle_reversed) begin
            exchange <= EXCHANGE_HIGH;
          end else begin
            exchange <= EXCHANGE_CROSS;
            middle   <= middle + 9'd1;
          end
        default: begin
          exchange <= EXCHANGE_CROSS;
          middle   <= middle + 9'd1;
        end
      endcase
    end

  assign rd_en = {active, active};

  always_comb
    if (mode == SWEEP_PRODUCT)
      rd_addr = exchange_addr;
    else if (natural_order)
      rd_addr = {lead | 11'd1, lead};
    else
      rd_addr = {bit_reverse(lead | 11'd1), bit_reverse(lead)};

  logic [LAST_STAGE:1] pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pipe <= '0;
    else if (abort)
      pipe <= '0;
    else
      pipe <= {pipe[LAST_STAGE-1:1], active};

  logic data_valid;
  assign data_valid = pipe[DATA_STAGE];

  // Position of the data stage and the pair read before it
  logic [10:0]      back;
  logic [31:0]      previous_upper;

  always_ff @(posedge clk) begin
    if (start)
      back <= first;
    else if (data_valid)
      back <= back + 11'd2;
    if (data_valid)
      previous_upper <= rd_data[1];
  end

  // Product destinations and their PRS carriers k - s, carried to the data stage
  logic [1:0][10:0] product_index [1:DATA_STAGE];
  logic [1:0][10:0] product_carrier [1:DATA_STAGE];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product_index[1][lane]   <= bit_reverse(exchange_addr[lane]);
      product_carrier[1][lane] <= bit_reverse(exchange_addr[lane]) - 11'($signed(shift));
    end
    for (int stage = 2; stage <= DATA_STAGE; stage++) begin
      product_index[stage]   <= product_index[stage-1];
      product_carrier[stage] <= product_carrier[stage-1];
    end
  end

  // PRS of the two carriers of the data stage
  logic [10:0]      search_carrier, lookup_carrier;
  logic [1:0][10:0] lane_carrier;
  logic [1:0]       prs_active;
  logic [1:0][1:0]  prs_turns;

  assign lookup_carrier = (mode == SWEEP_SEARCH) ? search_carrier + 11'd6 : back;

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      lane_carrier[lane] = (mode == SWEEP_PRODUCT) ? product_carrier[DATA_STAGE][lane]
                                                   : lookup_carrier + 11'(lane);
      prs_active[lane]   = carrier_active(lane_carrier[lane]);
      prs_turns[lane]    = prs_phase(lane_carrier[lane]);
    end

  // Derotation phase, 2^-27 turn, started half a table step up so truncation rounds
  logic [26:0] phase_even, phase_odd, phase_step;
  assign phase_step = 27'($signed(offset_fine));

  always_ff @(posedge clk)
    if (start) begin
      phase_even <= 27'h0040000;
      phase_odd  <= 27'h0040000 + phase_step;
    end else if (data_valid && mode == SWEEP_DEROTATE) begin
      phase_even <= phase_even + (phase_step << 1);
      phase_odd  <= phase_odd + (phase_step << 1);
    end

  logic [1:0][15:0] coefficient;
  assign coefficient[0] = cosine_sine(phase_even[26:19]);
  assign coefficient[1] = cosine_sine(phase_odd[26:19]);

  // Multiplier operands
  always_ff @(posedge clk)
    if (data_valid)
      case (mode)
        SWEEP_DEROTATE: begin
          mul_a_re[0] <= round_wide(rd_data[0][31:16]);
          mul_a_im[0] <= round_wide(rd_data[0][15:0]);
          mul_b_re[0] <= coefficient[0][15:8];
          mul_b_im[0] <= coefficient[0][7:0];
          mul_a_re[1] <= round_wide(rd_data[1][31:16]);
          mul_a_im[1] <= round_wide(rd_data[1][15:0]);
          mul_b_re[1] <= coefficient[1][15:8];
          mul_b_im[1] <= coefficient[1][7:0];
        end
        SWEEP_SEARCH: begin
          mul_a_re[0] <= slice_wide(rd_data[0][31:16]);
          mul_a_im[0] <= slice_wide(rd_data[0][15:0]);
          mul_b_re[0] <= slice_narrow(previous_upper[31:16]);
          mul_b_im[0] <= slice_narrow(previous_upper[15:0]);
          mul_a_re[1] <= slice_wide(rd_data[1][31:16]);
          mul_a_im[1] <= slice_wide(rd_data[1][15:0]);
          mul_b_re[1] <= slice_narrow(rd_data[0][31:16]);
          mul_b_im[1] <= slice_narrow(rd_data[0][15:0]);
        end
        default: ;
      endcase

  // Buffer writes: derotated samples, or the product with the conjugate PRS. Taking the
  // PRS at k - s instead of the bin at k + s shifts the product by s bins, which only
  // turns the phase of the impulse response. A product write trails the read of its
  // index by at least three cycles.
  logic        write_valid;
  logic [9:0]  derotate_pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_valid <= 1'b0;
    else if (abort)
      write_valid <= 1'b0;
    else
      write_valid <= (mode == SWEEP_DEROTATE && pipe[PRODUCT_STAGE])
                     || (mode == SWEEP_PRODUCT && data_valid);

  always_ff @(posedge clk) begin
    if (start)
      derotate_pair <= '0;
    if (mode == SWEEP_DEROTATE && pipe[PRODUCT_STAGE]) begin
      derotate_pair <= derotate_pair + 10'd1;
      wr_addr[0] <= {derotate_pair, 1'b0};
      wr_addr[1] <= {derotate_pair, 1'b1};
      for (int lane = 0; lane < 2; lane++)
        wr_data[lane] <= {saturate_16(($signed(mul_re[lane]) + 21'sd4) >>> 3),
                          saturate_16(($signed(mul_im[lane]) + 21'sd4) >>> 3)};
    end else if (mode == SWEEP_PRODUCT && data_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        wr_addr[lane] <= product_index[DATA_STAGE][lane];
        wr_data[lane] <= prs_active[lane] ? rotate_back(rd_data[lane], prs_turns[lane]) : 32'd0;
      end
    end
  end

  assign wr_en = {write_valid, write_valid};

  // Search: quarter-turn decisions, then nine correlation accumulators
  logic            decision_valid;
  logic [1:0][1:0] decision;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      decision_valid <= 1'b0;
    else if (abort)
      decision_valid <= 1'b0;
    else
      decision_valid <= (mode == SWEEP_SEARCH) && pipe[PRODUCT_STAGE];

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++)
      decision[lane] <= quadrant(mul_re[lane], mul_im[lane]);

  // window[j] holds carrier search_carrier - 5 + j
  logic [1:0]  window_turns  [11];
  logic        window_active [11];
  logic        step_valid;
  logic [2:0]  step_re [9];
  logic [2:0]  step_im [9];
  logic [11:0] correlation_re [9];
  logic [11:0] correlation_im [9];

  always_ff @(posedge clk) begin
    if (start) begin
      search_carrier <= SEARCH_FIRST;
      for (int j = 0; j < 11; j++)
        window_active[j] <= 1'b0;
    end else if (decision_valid) begin
      search_carrier <= search_carrier + 11'd2;
      for (int j = 0; j < 9; j++) begin
        window_turns[j]  <= window_turns[j+2];
        window_active[j] <= window_active[j+2];
      end
      window_turns[9]   <= prs_turns[0];
      window_active[9]  <= prs_active[0];
      window_turns[10]  <= prs_turns[1];
      window_active[10] <= prs_active[1];
    end
  end

  // Correlation steps, index = s + 4; lane 0 serves k = m - s and lane 1 k = m + 1 - s
  always_ff @(posedge clk)
    for (int index = 0; index < 9; index++) begin
      logic [1:0] turns_even, turns_odd;
      logic [2:0] sum_re, sum_im;
      turns_even = decision[0] - (window_turns[9-index] - window_turns[8-index]);
      turns_odd  = decision[1] - (window_turns[10-index] - window_turns[9-index]);
      sum_re = '0;
      sum_im = '0;
      if (window_active[9-index] && window_active[8-index]) begin
        sum_re = sum_re + 3'($signed(unit_re(turns_even)));
        sum_im = sum_im + 3'($signed(unit_im(turns_even)));
      end
      if (window_active[10-index] && window_active[9-index]) begin
        sum_re = sum_re + 3'($signed(unit_re(turns_odd)));
        sum_im = sum_im + 3'($signed(unit_im(turns_odd)));
      end
      step_re[index] <= sum_re;
      step_im[index] <= sum_im;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_valid <= 1'b0;
    else if (abort)
      step_valid <= 1'b0;
    else
      step_valid <= decision_valid;

  always_ff @(posedge clk)
    for (int index = 0; index < 9; index++)
      if (start) begin
        correlation_re[index] <= '0;
        correlation_im[index] <= '0;
      end else if (step_valid) begin
        correlation_re[index] <= correlation_re[index] + 12'($signed(step_re[index]));
        correlation_im[index] <= correlation_im[index] + 12'($signed(step_im[index]));
      end

  // Largest |C(s)|, one shift a cycle once the accumulators have settled
  logic        select_pending, selecting;
  logic [3:0]  select_index;
  logic [12:0] best_magnitude;
  logic [12:0] candidate;

  assign candidate = magnitude_12(correlation_re[select_index], correlation_im[select_index]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pending <= 1'b0;
      selecting      <= 1'b0;
      select_index   <= '0;
      best_magnitude <= '0;
      best_shift     <= '0;
    end else if (abort) begin
      select_pending <= 1'b0;
      selecting      <= 1'b0;
    end else if (start) begin
      select_pending <= (mode == SWEEP_SEARCH);
      selecting      <= 1'b0;
      select_index   <= '0;
      best_magnitude <= '0;
      best_shift     <= '0;
    end else if (select_pending && !selecting && !active && pipe == '0 && !decision_valid && !step_valid) begin
      selecting <= 1'b1;
    end else if (selecting) begin
      if (candidate > best_magnitude) begin
        best_magnitude <= candidate;
        best_shift     <= 4'(select_index) - 4'd4;
      end
      select_index <= select_index + 4'd1;
      if (select_index == 4'd8) begin
        selecting      <= 1'b0;
        select_pending <= 1'b0;
      end
    end
  end

  // Magnitudes: level of the input samples, mean of the PRS carriers, impulse-response peak
  logic [1:0]       magnitude_use;
  logic [1:0][15:0] magnitude_lane;
  logic [10:0]      magnitude_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      magnitude_use <= '0;
    else if (abort || !data_valid)
      magnitude_use <= '0;
    else
      case (mode)
        SWEEP_DEROTATE, SWEEP_PEAK: magnitude_use <= 2'b11;
        SWEEP_MEASURE:              magnitude_use <= prs_active;
        default:                    magnitude_use <= 2'b00;
      endcase

  always_ff @(posedge clk) begin
    magnitude_lane[0] <= magnitude(rd_data[0]);
    magnitude_lane[1] <= magnitude(rd_data[1]);
    magnitude_address <= back;
  end

  logic [15:0] pair_larger;
  logic [10:0] pair_address;
  assign pair_larger  = (magnitude_lane[1] > magnitude_lane[0]) ? magnitude_lane[1] : magnitude_lane[0];
  assign pair_address = (magnitude_lane[1] > magnitude_lane[0]) ? (magnitude_address | 11'd1) : magnitude_address;

  logic [10:0] peak_address;

  always_ff @(posedge clk) begin
    if (start) begin
      magnitude_sum  <= '0;
      peak_magnitude <= '0;
      peak_address   <= '0;
    end else if (magnitude_use != 2'b00) begin
      magnitude_sum <= magnitude_sum + (magnitude_use[0] ? 28'(magnitude_lane[0]) : 28'd0)
                                     + (magnitude_use[1] ? 28'(magnitude_lane[1]) : 28'd0);
      if (mode == SWEEP_PEAK && pair_larger > peak_magnitude) begin
        peak_magnitude <= pair_larger;
        peak_address   <= pair_address;
      end
    end
  end

  assign peak_index = bit_reverse(peak_address);

  assign busy = active || (pipe != '0) || write_valid || decision_valid || step_valid
                || (magnitude_use != 2'b00) || select_pending;

endmodule
