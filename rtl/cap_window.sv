// Symbol windowing and buffer writer on the root clock. Once capture is armed,
// it listens for a null, and the flagged end of a null starts a frame. A
// position counter then runs through its symbols. The useful samples of each
// requested symbol are written into the symbol buffer in natural order. In
// acquisition the PRS guard is also stored in prev_bank0 and read back against
// useful samples 1544 to 2047.

module cap_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_locked,

  // quarter-rate hand-over
  input  logic signed [15:0] front_re,
  input  logic signed [15:0] front_im,
  input  logic               front_null_end,
  input  logic               front_toggle,
  output logic               listen,

  // control
  input  logic        [1:0]  cap_mode,
  input  logic               cap_arm,
  input  logic               cap_disarm,
  input  logic signed [11:0] adjust,

  // symbol buffer
  input  logic               buf_owned,
  output logic               cap_wr_en,
  output logic        [10:0] cap_wr_addr,
  output logic        [31:0] cap_wr_data,

  // guard store
  output logic               guard_p0_en,
  output logic               guard_p0_we,
  output logic        [8:0]  guard_p0_addr,
  output logic        [31:0] guard_p0_wdata,
  output logic               guard_p1_en,
  output logic        [8:0]  guard_p1_addr,

  // guard correlator
  output logic               corr_clear,
  output logic               corr_start,
  output logic               corr_counted,
  output logic               corr_last,
  output logic signed [15:0] useful_re,
  output logic signed [15:0] useful_im,

  // status
  output logic               null_found,
  output logic               sym_done,
  output logic        [2:0]  sym_index,
  output logic               cap_overrun
);

  localparam int GUARD_LENGTH  = 504;
  localparam int SYMBOL_LENGTH = 2552;
  localparam int CORR_FIRST    = GUARD_LENGTH + 1544;

  // The flagged sample lies on average 4 samples after the true end of the
  // null (from 4 before to 9 after in simulation), so it becomes frame sample
  // 4 and the next one sample 5.
  localparam logic signed [12:0] DETECT_DELAY = 13'sd4;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    FRAME
  } state_t;

  // sample pick-up
  logic               toggle_seen, sample_valid, sample_null;
  logic signed [15:0] sample_re, sample_im;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_seen  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      toggle_seen  <= front_toggle;
      sample_valid <= (front_toggle != toggle_seen) & phase_locked;
    end

  // The quarter-rate sample registers are loaded four quarter cycles before the
  // toggle changes and hold for at least five more, so a root register that
  // takes them while the toggle differs is correct at one root period.
  always_ff @(posedge clk)
    if (front_toggle != toggle_seen) begin
      sample_re   <= front_re;
      sample_im   <= front_im;
      sample_null <= front_null_end;
    end

  assign useful_re = sample_re;
  assign useful_im = sample_im;

  // frame position
  state_t             state;
  logic               decode;
  logic signed [12:0] position, start_position;
  logic        [2:0]  symbol;
  logic        [8:0]  guard_first;
  logic               symbol_ok;

  logic in_guard, in_useful, useful_first, symbol_last, frame_last;
  logic store_guard, want_write, correlate;

  // An adjustment that would put the PRS useful part before the sample after
  // the flagged one is limited to the earliest window that can be captured.
  always_comb begin
    start_position = DETECT_DELAY + 13'sd1 - 13'(adjust);
    if (start_position > 13'(GUARD_LENGTH)) start_position = 13'(GUARD_LENGTH);
  end

  assign in_guard     = (position >= 0) && (position < 13'(GUARD_LENGTH));
  assign in_useful    = position >= 13'(GUARD_LENGTH);
  assign useful_first = position == 13'(GUARD_LENGTH);
  assign symbol_last  = position == 13'(SYMBOL_LENGTH - 1);
  assign frame_last   = decode ? symbol == 3'd4 : symbol == 3'd1;

  assign store_guard = !decode && symbol == 3'd1 && in_guard;
  assign want_write  = in_useful && (useful_first || symbol_ok);
  assign correlate   = !decode && symbol == 3'd1 && position >= 13'(CORR_FIRST);

  // a sample that the frame logic acts on
  logic take, null_take;

  assign take = sample_valid & phase_locked & ~cap_arm & ~cap_disarm;

  // Listening for a null. listen is low for four root cycles from cap_arm or
  // cap_disarm, so that at least one quarter-rate edge sees it low and clears the
  // null detector's quiet run, and then follows the SEARCH state. A null flag that
  // arrives while listen is low comes from samples of before the arming and is
  // ignored.
  logic [1:0] listen_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      listen_wait <= 2'd0;
      listen      <= 1'b0;
    end else begin
      if (cap_arm || cap_disarm) listen_wait <= 2'd3;
      else if (listen_wait != 2'd0) listen_wait <= listen_wait - 2'd1;
      listen <= state == SEARCH && listen_wait == 2'd0 && !cap_arm && !cap_disarm;
    end

  assign null_take = take && state == SEARCH && sample_null && listen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state    <= IDLE;
      decode   <= 1'b0;
      position <= '0;
      symbol   <= 3'd1;
    end else if (cap_disarm) begin
      state <= IDLE;
    end else if (cap_arm) begin
      if (cap_mode == 2'd1 || cap_mode == 2'd2) state <= SEARCH;
      else state <= IDLE;
      decode <= cap_mode == 2'd2;
    end else if (!phase_locked) begin
      // sample count lost, wait for the next null
      if (state == FRAME) state <= SEARCH;
    end else if (sample_valid) begin
      case (state)
        SEARCH:
          if (sample_null && listen) begin
            state    <= FRAME;
            position <= start_position;
            symbol   <= 3'd1;
          end
        FRAME:
          if (!symbol_last) begin
            position <= position + 13'sd1;
          end else if (frame_last) begin
            state <= IDLE;
          end else begin
            position <= '0;
            symbol   <= symbol + 3'd1;
          end
        default: ;
      endcase
    end

  // first guard row actually stored
  always_ff @(posedge clk)
    if (null_take)
      guard_first <= start_position > 0 ? 9'(start_position) : 9'd0;

  // Buffer writes. Ownership is checked in the cycle the request goes out, so
  // a write is never issued to a buffer that capture does not own. A write
  // that is dropped while capture is armed ends the symbol with cap_overrun
  // and no sym_done.
  logic       write_pending, write_last, issued;
  logic [2:0] write_symbol;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_pending <= 1'b0;
    else write_pending <= take && state == FRAME && want_write;

  always_ff @(posedge clk) begin
    cap_wr_addr  <= 11'(position - 13'(GUARD_LENGTH));
    cap_wr_data  <= {sample_re, sample_im};
    write_last   <= symbol_last;
    write_symbol <= symbol;
  end

  assign issued    = write_pending && buf_owned;
  assign cap_wr_en = issued;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) symbol_ok <= 1'b0;
    else if (write_pending) symbol_ok <= buf_owned;

  // guard store and read-back requests
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      guard_p0_en <= 1'b0;
      guard_p1_en <= 1'b0;
    end else begin
      guard_p0_en <= take && state == FRAME && store_guard;
      guard_p1_en <= take && state == FRAME && correlate;
    end

  always_ff @(posedge clk) begin
    guard_p0_addr <= position[8:0];
    guard_p1_addr <= position[8:0];
  end

  assign guard_p0_we    = 1'b1;
  assign guard_p0_wdata = cap_wr_data;

  // The correlator starts when the guard word is on guard_p1_rdata, which is
  // the prev_bank0 read latency after the request cycle. A frame that is
  // abandoned drops the reads still in flight.
  localparam int GUARD_READ_LATENCY = 2;
  localparam int CORR_DELAY         = GUARD_READ_LATENCY + 1;

  logic [CORR_DELAY-1:0] corr_pending, corr_row_ok, corr_row_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      corr_pending  <= '0;
      corr_row_ok   <= '0;
      corr_row_last <= '0;
    end else begin
      corr_pending  <= {corr_pending[CORR_DELAY-2:0], take && state == FRAME && correlate};
      corr_row_ok   <= {corr_row_ok[CORR_DELAY-2:0], position[8:0] >= guard_first};
      corr_row_last <= {corr_row_last[CORR_DELAY-2:0], symbol_last};
      if (cap_arm || cap_disarm || !phase_locked) corr_pending <= '0;
    end

  assign corr_start   = corr_pending[CORR_DELAY-1];
  assign corr_counted = corr_row_ok[CORR_DELAY-1];
  assign corr_last    = corr_row_last[CORR_DELAY-1];
  assign corr_clear   = null_found;

  // status, sym_done once the arbiter has performed the last write
  logic done_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      null_found  <= 1'b0;
      cap_overrun <= 1'b0;
      done_delay  <= 1'b0;
      sym_done    <= 1'b0;
      sym_index   <= 3'd1;
    end else begin
      null_found  <= null_take;
      // A write that the chain drops by taking the buffer back at cap_disarm is no overrun
      cap_overrun <= write_pending && !buf_owned && !cap_disarm;
      done_delay  <= issued && write_last;
      sym_done    <= done_delay;
      if (issued && write_last) sym_index <= write_symbol;
    end

endmodule
