// Unit bench for dem_top with the symbol-buffer arbiter, behavioral banks and stubs
`timescale 1ns/1ps
module dem_tb;

  // Transform time of xfm_engine, 11 passes of 519 cycles
  localparam int ENGINE_CYCLES = 5709;
  localparam int TIMEOUT_CYCLES = 60000;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Clocks: clk_dem through a latch-based gate like the kit's clock-gating cell
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  logic dem_clk_en;
  logic dem_enable = 1'b0;
  always_latch
    if (!clk)
      dem_enable = dem_clk_en;
  wire clk_dem = clk && dem_enable;

  // DUT
  logic             chain_acquire = 0, chain_decode = 0, chain_abort = 0;
  logic [7:0]       peak_ratio = 8'd24;
  logic             chain_null_seen, chain_acq_done, chain_acq_ok, chain_dec_done, chain_overrun;
  logic [15:0]      chain_offset, chain_lq, sym_cycles;
  logic [11:0]      chain_timing;
  logic             sym_cycles_valid;
  logic [1:0]       cap_mode;
  logic             cap_arm, cap_disarm, nco_load, timing_load;
  logic [23:0]      nco_freq;
  logic [11:0]      timing_adjust;
  logic             null_found = 0, sym_done = 0, guard_done = 0, cap_overrun = 0;
  logic [2:0]       sym_index = 0;
  logic [31:0]      guard_corr_re = 0, guard_corr_im = 0;
  logic             guard_p0_en = 0, guard_p0_we = 0, guard_p1_en = 0;
  logic [8:0]       guard_p0_addr = 0, guard_p1_addr = 0;
  logic [31:0]      guard_p0_wdata = 0, guard_p1_rdata;
  logic             xfm_start, xfm_inverse, xfm_clk_en;
  logic [10:0]      xfm_scale_mask;
  logic             xfm_busy = 0, xfm_done = 0;
  logic [1:0]       buf_owner;
  logic [1:0]       dem_rd_en, dem_wr_en;
  logic [1:0][10:0] dem_rd_addr, dem_wr_addr;
  logic [1:0][31:0] dem_rd_data, dem_wr_data;
  logic [1:0]       prev_p0_en, prev_p0_we, prev_p1_en;
  logic [1:0][3:0]  prev_p0_mask;
  logic [1:0][8:0]  prev_p0_addr, prev_p1_addr;
  logic [1:0][31:0] prev_p0_wdata, prev_p1_rdata;
  logic             soft_valid, soft_ready = 1'b1, symbol_active;
  logic [7:0]       soft_data;

  dem_top dut (
    .clk_root_g       (clk),
    .clk_dem          (clk_dem),
    .rst_root_n       (rst_n),
    .chain_acquire    (chain_acquire),
    .chain_decode     (chain_decode),
    .chain_abort      (chain_abort),
    .peak_ratio       (peak_ratio),
    .chain_null_seen  (chain_null_seen),
    .chain_acq_done   (chain_acq_done),
    .chain_acq_ok     (chain_acq_ok),
    .chain_offset     (chain_offset),
    .chain_timing     (chain_timing),
    .chain_dec_done   (chain_dec_done),
    .chain_lq         (chain_lq),
    .chain_overrun    (chain_overrun),
    .sym_cycles       (sym_cycles),
    .sym_cycles_valid (sym_cycles_valid),
    .cap_mode         (cap_mode),
    .cap_arm          (cap_arm),
    .cap_disarm       (cap_disarm),
    .nco_freq         (nco_freq),
    .nco_load         (nco_load),
    .timing_adjust    (timing_adjust),
    .timing_load      (timing_load),
    .null_found       (null_found),
    .sym_done         (sym_done),
    .sym_index        (sym_index),
    .guard_done       (guard_done),
    .guard_corr_re    (guard_corr_re),
    .guard_corr_im    (guard_corr_im),
    .cap_overrun      (cap_overrun),
    .guard_p0_en      (guard_p0_en),
    .guard_p0_we      (guard_p0_we),
    .guard_p0_addr    (guard_p0_addr),
    .guard_p0_wdata   (guard_p0_wdata),
    .guard_p1_en      (guard_p1_en),
    .guard_p1_addr    (guard_p1_addr),
    .guard_p1_rdata   (guard_p1_rdata),
    .xfm_start        (xfm_start),
    .xfm_inverse      (xfm_inverse),
    .xfm_scale_mask   (xfm_scale_mask),
    .xfm_busy         (xfm_busy),
    .xfm_done         (xfm_done),
    .xfm_clk_en       (xfm_clk_en),
    .dem_clk_en       (dem_clk_en),
    .buf_owner        (buf_owner),
    .dem_rd_en        (dem_rd_en),
    .dem_rd_addr      (dem_rd_addr),
    .dem_rd_data      (dem_rd_data),
    .dem_wr_en        (dem_wr_en),
    .dem_wr_addr      (dem_wr_addr),
    .dem_wr_data      (dem_wr_data),
    .prev0_p0_en      (prev_p0_en[0]),
    .prev0_p0_we      (prev_p0_we[0]),
    .prev0_p0_mask    (prev_p0_mask[0]),
    .prev0_p0_addr    (prev_p0_addr[0]),
    .prev0_p0_wdata   (prev_p0_wdata[0]),
    .prev0_p1_en      (prev_p1_en[0]),
    .prev0_p1_addr    (prev_p1_addr[0]),
    .prev0_p1_rdata   (prev_p1_rdata[0]),
    .prev1_p0_en      (prev_p0_en[1]),
    .prev1_p0_we      (prev_p0_we[1]),
    .prev1_p0_mask    (prev_p0_mask[1]),
    .prev1_p0_addr    (prev_p0_addr[1]),
    .prev1_p0_wdata   (prev_p0_wdata[1]),
    .prev1_p1_en      (prev_p1_en[1]),
    .prev1_p1_addr    (prev_p1_addr[1]),
    .prev1_p1_rdata   (prev_p1_rdata[1]),
    .soft_valid       (soft_valid),
    .soft_data        (soft_data),
    .soft_ready       (soft_ready),
    .symbol_active    (symbol_active)
  );

  // Symbol buffer: the project's arbiter in front of four behavioral banks
  logic [3:0]       bank_p0_en, bank_p0_we, bank_p1_en;
  logic [3:0][8:0]  bank_p0_addr, bank_p1_addr;
  logic [3:0][31:0] bank_p0_wdata, bank_p1_rdata;
  logic [3:0][31:0] eng_rd_data;

  xfm_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .owner         (buf_owner),
    .cap_wr_en     (1'b0),
    .cap_wr_addr   (11'd0),
    .cap_wr_data   (32'd0),
    .eng_rd_en     (4'd0),
    .eng_rd_row    ('0),
    .eng_rd_data   (eng_rd_data),
    .eng_wr_en     (4'd0),
    .eng_wr_row    ('0),
    .eng_wr_data   ('0),
    .dem_rd_en     (dem_rd_en),
    .dem_rd_addr   (dem_rd_addr),
    .dem_rd_data   (dem_rd_data),
    .dem_wr_en     (dem_wr_en),
    .dem_wr_addr   (dem_wr_addr),
    .dem_wr_data   (dem_wr_data),
    .bank_p0_en    (bank_p0_en),
    .bank_p0_we    (bank_p0_we),
    .bank_p0_addr  (bank_p0_addr),
    .bank_p0_wdata (bank_p0_wdata),
    .bank_p1_en    (bank_p1_en),
    .bank_p1_addr  (bank_p1_addr),
    .bank_p1_rdata (bank_p1_rdata)
  );

  // Bank timing as in the SRAM wrappers: request in cycle n, read data in cycle n+2
  logic [31:0]      buffer_mem [4][512];
  logic [3:0][31:0] buffer_sample;
  logic [3:0]       buffer_pending = '0;
  int               same_row_errors = 0;

  always @(posedge clk)
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_p1_en[bank])
        buffer_sample[bank] <= buffer_mem[bank][bank_p1_addr[bank]];
      buffer_pending[bank] <= bank_p1_en[bank];
      if (buffer_pending[bank])
        bank_p1_rdata[bank] <= buffer_sample[bank];
      if (bank_p0_en[bank] && bank_p0_we[bank])
        buffer_mem[bank][bank_p0_addr[bank]] <= bank_p0_wdata[bank];
      if (bank_p0_en[bank] && bank_p0_we[bank] && bank_p1_en[bank] && bank_p0_addr[bank] == bank_p1_addr[bank])
        same_row_errors++;
    end

  logic [31:0]      prev_mem [2][512];
  logic [1:0][31:0] prev_sample;
  logic [1:0]       prev_pending = '0;

  always @(posedge clk)
    for (int bank = 0; bank < 2; bank++) begin
      if (prev_p1_en[bank])
        prev_sample[bank] <= prev_mem[bank][prev_p1_addr[bank]];
      prev_pending[bank] <= prev_p1_en[bank];
      if (prev_pending[bank])
        prev_p1_rdata[bank] <= prev_sample[bank];
      if (prev_p0_en[bank] && prev_p0_we[bank]) begin
        logic [3:0]  mask;
        logic [31:0] data, merged;
        mask = prev_p0_mask[bank];
        data = prev_p0_wdata[bank];
        merged = prev_mem[bank][prev_p0_addr[bank]];
        for (int lane = 0; lane < 4; lane++)
          if (mask[lane])
            merged[8*lane +: 8] = data[8*lane +: 8];
        prev_mem[bank][prev_p0_addr[bank]] <= merged;
      end
      if (prev_p0_en[bank] && prev_p0_we[bank] && prev_p1_en[bank] && prev_p0_addr[bank] == prev_p1_addr[bank])
        same_row_errors++;
    end

  // Reference helpers, written from the DAB standard (Radio Broadcasting Systems; Digital
  // Audio Broadcasting (DAB) to mobile, portable and fixed receivers, sections 14.3.2 and
  // 14.6) independently of the RTL package
  int group_first [48] = '{
    -768, -736, -704, -672, -640, -608, -576, -544, -512, -480, -448, -416,
    -384, -352, -320, -288, -256, -224, -192, -160, -128,  -96,  -64,  -32,
       1,   33,   65,   97,  129,  161,  193,  225,  257,  289,  321,  353,
     385,  417,  449,  481,  513,  545,  577,  609,  641,  673,  705,  737};
  int group_row [48] = '{
    0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1};
  int group_n [48] = '{
    1, 2, 0, 1, 3, 2, 2, 3, 2, 1, 2, 3, 1, 2, 3, 3, 2, 2, 2, 1, 1, 3, 1, 2,
    3, 1, 1, 1, 2, 2, 1, 0, 2, 2, 3, 3, 0, 2, 1, 3, 3, 3, 3, 0, 3, 0, 1, 1};
  int h_table [4][32] = '{
    '{0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1, 0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1},
    '{0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0, 0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0},
    '{0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3, 0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3},
    '{0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2, 0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2}};

  function automatic bit active(input int k);
    return k != 0 && k >= -768 && k <= 768;
  endfunction

  function automatic int prs_turns(input int k);
    for (int group = 0; group < 48; group++)
      if (k >= group_first[group] && k <= group_first[group] + 31)
        return (h_table[group_row[group]][k - group_first[group]] + group_n[group]) % 4;
    return 0;
  endfunction

  int carrier_order [1536];

  task automatic build_order();
    int value = 0;
    int kept = 0;
    for (int i = 0; i < 2048; i++) begin
      if (i > 0)
        value = (13 * value + 511) % 2048;
      if (value >= 256 && value <= 1792 && value != 1024) begin
        carrier_order[kept] = value - 1024;
        kept++;
      end
    end
  endtask

  function automatic int bit_reversed(input int value);
    int result = 0;
    for (int i = 0; i < 11; i++)
      if ((value >> i) & 1)
        result |= 1 << (10 - i);
    return result;
  endfunction

  function automatic int bin_of(input int k);
    return (k + 2048) % 2048;
  endfunction

  function automatic int word_re(input logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_im(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic logic [31:0] make_word(input int re, input int im);
    logic [15:0] re16, im16;
    re16 = 16'(clamp(re, -32768, 32767));
    im16 = 16'(clamp(im, -32768, 32767));
    return {re16, im16};
  endfunction

  function automatic int magnitude_approx(input int re, input int im);
    int a = re < 0 ? -re : re;
    int b = im < 0 ? -im : im;
    return a > b ? a + b / 2 : b + a / 2;
  endfunction

  function automatic int msb_of(input longint value);
    int position = 0;
    for (int i = 0; i < 40; i++)
      if ((value >> i) & 1)
        position = i;
    return position;
  endfunction

  function automatic int eight_bit(input int value, input int shift);
    return clamp(((value * 2) >>> shift) + 1 >>> 1, -127, 127);
  endfunction

  function automatic int soft_of(input int value, input bit high);
    return clamp(((value >>> (high ? 7 : 6)) + 1) >>> 1, -7, 7);
  endfunction

  // Buffer access by sample index, bank = {parity, a[0]} and row = a[9:1]
  function automatic int bank_of_index(input int index);
    return ($countones(index & 2047) % 2) * 2 + (index & 1);
  endfunction

  function automatic logic [31:0] buffer_word(input int index);
    return buffer_mem[bank_of_index(index)][(index >> 1) & 511];
  endfunction

  task automatic set_buffer(input int index, input logic [31:0] word);
    buffer_mem[bank_of_index(index)][(index >> 1) & 511] = word;
  endtask

  // Stored carrier d: word d/2 in bank (d/2) mod 2, row d/4, upper half for odd d
  function automatic logic [15:0] stored_carrier(input int d);
    logic [31:0] word;
    word = prev_mem[(d >> 1) & 1][d >> 2];
    return (d & 1) ? word[31:16] : word[15:0];
  endfunction

  function automatic real gaussian();
    real u1, u2;
    u1 = (real'($urandom_range(1, 1000000))) / 1000000.0;
    u2 = (real'($urandom_range(0, 999999))) / 1000000.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // Observers: soft bits, holds, pass lengths
  // Decoder pacing 0 follows the FIC FIFO (room while 14 or fewer bits wait, three bits
  // leave every second cycle); pacing 1 adds random stalls to provoke holds.
  int  soft_log [$];
  int  hold_cycles = 0;
  int  stall_left = 0;
  int  fifo_level = 0;
  bit  half_cycle = 0;
  int  pacing = 0;
  bit  decode_done_seen = 0;

  always @(negedge clk) begin
    if (pacing == 0) begin
      soft_ready = (fifo_level <= 14);
    end else if (stall_left > 0) begin
      stall_left--;
      soft_ready = 1'b0;
    end else if ($urandom_range(0, 99) < 6) begin
      stall_left = $urandom_range(2, 6);
      soft_ready = 1'b0;
    end else begin
      soft_ready = ($urandom_range(0, 99) < 80);
    end
    if (soft_valid && soft_ready) begin
      soft_log.push_back(int'($signed(soft_data[3:0])));
      soft_log.push_back(int'($signed(soft_data[7:4])));
      fifo_level += 2;
    end
    half_cycle = !half_cycle;
    if (half_cycle)
      fifo_level -= (fifo_level < 3) ? fifo_level : 3;
    if (dut.u_diff.hold)
      hold_cycles++;
    if (chain_dec_done)
      decode_done_seen = 1'b1;
  end

  int    sweep_length [5];
  int    sweep_run = 0, diff_run = 0, cordic_run = 0;
  int    store_length = 0, fic_length = 0, cordic_length = 0;

  always @(negedge clk) begin
    if (dut.u_sweep.busy)
      sweep_run++;
    else if (sweep_run != 0) begin
      sweep_length[int'(dut.u_ctrl.sweep_mode)] = sweep_run;
      sweep_run = 0;
    end
    if (dut.u_diff.busy)
      diff_run++;
    else if (diff_run != 0) begin
      if (dut.u_ctrl.diff_fic)
        fic_length = diff_run;
      else
        store_length = diff_run;
      diff_run = 0;
    end
    if (dut.u_cordic.busy)
      cordic_run++;
    else if (cordic_run != 0) begin
      cordic_length = cordic_run;
      cordic_run = 0;
    end
  end

  // Stubs for capture and the engine
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_null();
    null_found = 1'b1;
    cycles(1);
    null_found = 1'b0;
    check(chain_null_seen, "null seen reported");
  endtask

  task automatic pulse_symbol(input int index);
    sym_index = 3'(index);
    sym_done = 1'b1;
    cycles(1);
    sym_done = 1'b0;
  endtask

  logic [10:0] engine_mask;
  logic        engine_inverse;

  task automatic wait_engine_start(output bit started);
    int waited = 0;
    started = 1'b0;
    while (!xfm_start && waited < TIMEOUT_CYCLES) begin
      cycles(1);
      waited++;
    end
    if (!xfm_start)
      return;
    started = 1'b1;
    engine_mask = xfm_scale_mask;
    engine_inverse = xfm_inverse;
    check(buf_owner == 2'd1 && xfm_clk_en, "engine owns the buffer and its clock runs at start");
    xfm_busy = 1'b1;
    cycles(1);
  endtask

  task automatic finish_engine();
    cycles(ENGINE_CYCLES - 2);
    xfm_done = 1'b1;
    cycles(1);
    xfm_done = 1'b0;
    xfm_busy = 1'b0;
  endtask

  // Acquisition: time samples with offset epsilon, a spectrum shifted by `shift` bins
  // and an impulse response with its peak at `peak_time`
  int spectrum_re [2048], spectrum_im [2048];

  task automatic acquisition(input int shift, input real epsilon, input int peak_time, input bit dab);
    int x_re [2048], x_im [2048];
    longint level;
    int errors, expected_halvings, found_shift, derotate_errors, cycles_reported;
    bit started, nco_seen, timing_seen;
    real angle_turns;
    string tag;
    tag = $sformatf("acquisition s=%0d eps=%0.2f: ", shift, epsilon);

    // PRS samples with the frequency offset
    level = 0;
    for (int n = 0; n < 2048; n++) begin
      real phase, r_re, r_im;
      r_re = 3000.0 * gaussian();
      r_im = 3000.0 * gaussian();
      phase = 6.283185307179586 * epsilon * n / 2048.0;
      x_re[n] = int'(r_re * $cos(phase) - r_im * $sin(phase));
      x_im[n] = int'(r_re * $sin(phase) + r_im * $cos(phase));
      x_re[n] = clamp(x_re[n], -32768, 32767);
      x_im[n] = clamp(x_im[n], -32768, 32767);
      set_buffer(n, make_word(x_re[n], x_im[n]));
      level += magnitude_approx(x_re[n], x_im[n]);
    end

    chain_acquire = 1'b1;
    cycles(1);
    chain_acquire = 1'b0;
    check(cap_arm && cap_mode == 2'd1 && nco_load && nco_freq == 24'd0 && timing_load && timing_adjust == 12'd0,
          {tag, "capture armed with NCO and timing cleared"});
    check(buf_owner == 2'd0, {tag, "capture owns the buffer"});
    cycles(20);
    pulse_null();
    cycles(50);

    // Capture's guard store reaches prev_bank0 through the demodulator
    errors = 0;
    for (int row = 0; row < 4; row++) begin
      guard_p0_en = 1'b1;
      guard_p0_we = 1'b1;
      guard_p0_addr = 9'(row);
      guard_p0_wdata = 32'h5a00_0000 + 32'(row * 77 + shift);
      cycles(1);
    end
    guard_p0_en = 1'b0;
    guard_p0_we = 1'b0;
    for (int row = 0; row < 4; row++) begin
      guard_p1_en = 1'b1;
      guard_p1_addr = 9'(row);
      cycles(1);
      guard_p1_en = 1'b0;
      cycles(1);
      if (guard_p1_rdata !== 32'h5a00_0000 + 32'(row * 77 + shift))
        errors++;
    end
    check(errors == 0, {tag, "guard store routed to prev_bank0"});

    // Guard correlation sum(guard * conj(useful)) = |x|^2 exp(-j 2 pi epsilon)
    angle_turns = -epsilon;
    guard_corr_re = 32'(int'(6.0e8 * $cos(6.283185307179586 * angle_turns)));
    guard_corr_im = 32'(int'(6.0e8 * $sin(6.283185307179586 * angle_turns)));
    guard_done = 1'b1;
    cycles(1);
    guard_done = 1'b0;
    cycles(3);
    pulse_symbol(1);

    // Derotation, then the FFT stub loads the spectrum
    wait_engine_start(started);
    check(started, {tag, "FFT started"});
    if (!started)
      return;
    derotate_errors = 0;
    for (int n = 0; n < 2048; n++) begin
      real phase, expect_re, expect_im, error, allowed;
      logic [31:0] word;
      phase = -6.283185307179586 * epsilon * n / 2048.0;
      expect_re = (x_re[n] * $cos(phase) - x_im[n] * $sin(phase)) * 127.0 / 128.0;
      expect_im = (x_re[n] * $sin(phase) + x_im[n] * $cos(phase)) * 127.0 / 128.0;
      word = buffer_word(n);
      error = $sqrt((word_re(word) - expect_re) ** 2 + (word_im(word) - expect_im) ** 2);
      allowed = 0.03 * $sqrt(expect_re ** 2 + expect_im ** 2) + 40.0;
      if (error > allowed)
        derotate_errors++;
    end
    check(derotate_errors == 0, {tag, $sformatf("derotated samples within tolerance (%0d off)", derotate_errors)});
    expected_halvings = clamp(msb_of(level) - 16, 0, 11);
    check(!engine_inverse && engine_mask == 11'((1 << expected_halvings) - 1),
          {tag, $sformatf("FFT scaling from the time-domain level (mask %03x)", engine_mask)});

    for (int bin = 0; bin < 2048; bin++) begin
      spectrum_re[bin] = int'(300.0 * gaussian());
      spectrum_im[bin] = int'(300.0 * gaussian());
    end
    if (dab)
      for (int k = -768; k <= 768; k++)
        if (active(k)) begin
          real channel_re, channel_im, prs_re, prs_im, angle1, angle2;
          int turns = prs_turns(k);
          angle1 = -6.283185307179586 * k * 7.0 / 2048.0;
          angle2 = -6.283185307179586 * k * 25.0 / 2048.0;
          channel_re = $cos(angle1) + 0.4 * $cos(angle2 + 1.0);
          channel_im = $sin(angle1) + 0.4 * $sin(angle2 + 1.0);
          prs_re = (turns == 0) ? 1.0 : (turns == 2) ? -1.0 : 0.0;
          prs_im = (turns == 1) ? 1.0 : (turns == 3) ? -1.0 : 0.0;
          spectrum_re[bin_of(k + shift)] += int'(2000.0 * (channel_re * prs_re - channel_im * prs_im));
          spectrum_im[bin_of(k + shift)] += int'(2000.0 * (channel_re * prs_im + channel_im * prs_re));
        end
    for (int bin = 0; bin < 2048; bin++)
      set_buffer(bit_reversed(bin), make_word(spectrum_re[bin], spectrum_im[bin]));
    finish_engine();

    // Product written back, checked when the IFFT starts
    wait_engine_start(started);
    check(started, {tag, "IFFT started"});
    if (!started)
      return;
    found_shift = int'($signed(dut.u_ctrl.product_shift));
    if (dab)
      check(found_shift == shift, {tag, $sformatf("integer search found %0d", found_shift)});
    check(engine_inverse && engine_mask == 11'h7ff, {tag, "IFFT with every pass scaled"});
    errors = 0;
    for (int c = -1024; c < 1024; c++) begin
      logic [31:0] expect_word, word;
      if (active(c - found_shift)) begin
        int y_re = spectrum_re[bin_of(c)];
        int y_im = spectrum_im[bin_of(c)];
        int y_re_sat = clamp(y_re, -32768, 32767);
        int y_im_sat = clamp(y_im, -32768, 32767);
        case (prs_turns(c - found_shift))
          0: expect_word = make_word(y_re_sat, y_im_sat);
          1: expect_word = make_word(y_im_sat, -y_re_sat);
          2: expect_word = make_word(-y_re_sat, -y_im_sat);
          default: expect_word = make_word(-y_im_sat, y_re_sat);
        endcase
      end else begin
        expect_word = 32'd0;
      end
      word = buffer_word(bin_of(c));
      if (word !== expect_word)
        errors++;
    end
    check(errors == 0, {tag, $sformatf("product Y[k] conj(P[k-s]) at natural index k (%0d wrong)", errors)});

    // Impulse response
    begin
      longint magnitude_total = 0;
      int peak_value = 0;
      bit expect_ok;
      for (int n = 0; n < 2048; n++) begin
        int h_re = int'(30.0 * gaussian());
        int h_im = int'(30.0 * gaussian());
        if (dab && n == peak_time) begin
          h_re += 1500;
          h_im += 800;
        end
        if (dab && n == (peak_time + 20) % 2048) begin
          h_re += 500;
          h_im -= 300;
        end
        set_buffer(bit_reversed(n), make_word(h_re, h_im));
        magnitude_total += magnitude_approx(h_re, h_im);
        if (magnitude_approx(h_re, h_im) > peak_value)
          peak_value = magnitude_approx(h_re, h_im);
      end
      expect_ok = (longint'(peak_value) * 8192 >= longint'(peak_ratio) * magnitude_total);
      finish_engine();

      nco_seen = 1'b0;
      timing_seen = 1'b0;
      cycles_reported = -1;
      for (int waited = 0; waited < TIMEOUT_CYCLES && !chain_acq_done; waited++) begin
        cycles(1);
        if (nco_load)
          nco_seen = 1'b1;
        if (timing_load)
          timing_seen = 1'b1;
        if (sym_cycles_valid)
          cycles_reported = int'(sym_cycles);
      end
      check(chain_acq_done, {tag, "acquisition done"});
      check(chain_acq_ok == expect_ok, {tag, $sformatf("PRS found = %0d by peak against mean", chain_acq_ok)});
      check(cycles_reported > 0 && cycles_reported < 20160,
            {tag, $sformatf("symbol cycles %0d within the guard interval", cycles_reported)});
      if (dab) begin
        int expect_offset = shift * 256 + int'($floor(epsilon * 256.0 + 0.5));
        int expect_timing = peak_time >= 1024 ? peak_time - 2048 : peak_time;
        int expect_nco = int'((shift + epsilon) * 8192.0);
        check(int'($signed(chain_timing)) == expect_timing && int'($signed(timing_adjust)) == expect_timing - 16 && timing_seen,
              {tag, $sformatf("timing %0d measured, %0d loaded, 16 samples into the guard", int'($signed(chain_timing)), int'($signed(timing_adjust)))});
        check(int'($signed(chain_offset)) - expect_offset >= -1 && int'($signed(chain_offset)) - expect_offset <= 1,
              {tag, $sformatf("offset %0d/256 carrier", int'($signed(chain_offset)))});
        check(int'($signed(nco_freq)) - expect_nco >= -8 && int'($signed(nco_freq)) - expect_nco <= 8 && nco_seen,
              {tag, $sformatf("NCO word %0d loaded", int'($signed(nco_freq)))});
      end else begin
        check(!nco_seen && !timing_seen, {tag, "no NCO or timing load without a PRS"});
      end
      cycles(2);
      check(buf_owner == 2'd3 && cap_mode == 2'd0 && !dem_clk_en, {tag, "chain idle afterwards"});
    end
  endtask

  // Decode frame: PRS, then three FIC symbols differentially modulated on it
  task automatic decode_frame(input int decoder_pacing);
    real carrier_re [2048], carrier_im [2048];
    int  y8_re [1536], y8_im [1536], stored_re [1536], stored_im [1536];
    longint carrier_total;
    longint error_total, amplitude_total;
    int shift, errors, cycles_reported;
    bit high, started;
    int symbols_timed [5];

    pacing = decoder_pacing;
    decode_done_seen = 1'b0;
    chain_decode = 1'b1;
    cycles(1);
    chain_decode = 1'b0;
    check(cap_arm && cap_mode == 2'd2, "decode: capture armed in decode mode");
    cycles(10);
    pulse_null();
    cycles(30);

    // PRS
    for (int k = -768; k <= 768; k++)
      if (active(k)) begin
        int turns = prs_turns(k);
        real angle1, channel_re, channel_im;
        angle1 = -6.283185307179586 * k * 11.0 / 2048.0;
        channel_re = $cos(angle1) + 0.3 * $cos(-6.283185307179586 * k * 40.0 / 2048.0);
        channel_im = $sin(angle1) + 0.3 * $sin(-6.283185307179586 * k * 40.0 / 2048.0);
        carrier_re[bin_of(k)] = (turns == 0) ? channel_re : (turns == 1) ? -channel_im : (turns == 2) ? -channel_re : channel_im;
        carrier_im[bin_of(k)] = (turns == 0) ? channel_im : (turns == 1) ? channel_re : (turns == 2) ? -channel_im : -channel_re;
      end
    error_total = 0;
    amplitude_total = 0;

    for (int symbol = 1; symbol <= 4; symbol++) begin
      int bits [3072];
      int y_re [2048], y_im [2048];
      string tag = $sformatf("decode symbol %0d: ", symbol);

      if (symbol > 1)
        for (int d = 0; d < 1536; d++) begin
          int k = carrier_order[d];
          real sent_re, sent_im, re, im;
          bits[d] = $urandom_range(0, 1);
          bits[d + 1536] = $urandom_range(0, 1);
          sent_re = (1.0 - 2.0 * bits[d]) / $sqrt(2.0);
          sent_im = (1.0 - 2.0 * bits[d + 1536]) / $sqrt(2.0);
          re = carrier_re[bin_of(k)];
          im = carrier_im[bin_of(k)];
          carrier_re[bin_of(k)] = re * sent_re - im * sent_im;
          carrier_im[bin_of(k)] = re * sent_im + im * sent_re;
        end
      for (int bin = 0; bin < 2048; bin++) begin
        y_re[bin] = int'(60.0 * gaussian());
        y_im[bin] = int'(60.0 * gaussian());
        if (active(bin >= 1024 ? bin - 2048 : bin)) begin
          y_re[bin] += int'(2000.0 * carrier_re[bin]);
          y_im[bin] += int'(2000.0 * carrier_im[bin]);
        end
      end

      pulse_symbol(symbol);
      wait_engine_start(started);
      check(started, {tag, "FFT started"});
      if (!started)
        return;
      check(!engine_inverse && engine_mask == dut.u_ctrl.decode_scale_mask, {tag, "FFT with the acquisition's scaling"});
      for (int bin = 0; bin < 2048; bin++)
        set_buffer(bit_reversed(bin), make_word(y_re[bin], y_im[bin]));
      if (symbol == 1) begin
        carrier_total = 0;
        for (int k = -768; k <= 768; k++)
          if (active(k))
            carrier_total += magnitude_approx(y_re[bin_of(k)], y_im[bin_of(k)]);
        shift = clamp(msb_of(carrier_total) - 15, 0, 8);
        high = msb_of(carrier_total) > 0 && ((carrier_total >> (msb_of(carrier_total) - 1)) & 1);
      end
      for (int d = 0; d < 1536; d++) begin
        int k = carrier_order[d];
        y8_re[d] = eight_bit(clamp(y_re[bin_of(k)], -32768, 32767), shift);
        y8_im[d] = eight_bit(clamp(y_im[bin_of(k)], -32768, 32767), shift);
      end
      soft_log.delete();
      finish_engine();

      cycles_reported = -1;
      for (int waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
        cycles(1);
        if (sym_cycles_valid) begin
          cycles_reported = int'(sym_cycles);
          break;
        end
      end
      symbols_timed[symbol] = cycles_reported;
      check(cycles_reported > 0 && cycles_reported < 20160,
            {tag, $sformatf("symbol cycles %0d within the guard interval", cycles_reported)});
      cycles(30);

      if (symbol == 1) begin
        check(dut.u_ctrl.carrier_shift == 4'(shift) && dut.u_ctrl.soft_shift_high == high,
              {tag, $sformatf("carrier scaling shift %0d, soft-bit divisor 2^%0d", shift, high ? 8 : 7)});
      end else begin
        int soft_errors = 0;
        int sign_errors = 0;
        check(soft_log.size() == 3072, {tag, $sformatf("3072 soft bits delivered (%0d)", soft_log.size())});
        for (int d = 0; d < 1536 && soft_log.size() == 3072; d++) begin
          int product_re = y8_re[d] * stored_re[d] + y8_im[d] * stored_im[d];
          int product_im = y8_im[d] * stored_re[d] - y8_re[d] * stored_im[d];
          int magnitude_re = product_re < 0 ? -product_re : product_re;
          int magnitude_im = product_im < 0 ? -product_im : product_im;
          if (soft_log[d] != soft_of(product_re, high))
            soft_errors++;
          if (soft_log[d + 1536] != soft_of(product_im, high))
            soft_errors++;
          if ((soft_log[d] < 0) != bits[d] || (soft_log[d + 1536] < 0) != bits[d + 1536])
            sign_errors++;
          error_total += magnitude_re > magnitude_im ? magnitude_re - magnitude_im : magnitude_im - magnitude_re;
          amplitude_total += magnitude_re + magnitude_im;
        end
        check(soft_errors == 0, {tag, $sformatf("DQPSK soft bits in de-interleaved order (%0d differ)", soft_errors)});
        check(sign_errors == 0, {tag, $sformatf("hard decisions match the sent bits (%0d differ)", sign_errors)});
      end

      // Stored carriers now hold this symbol, in de-interleaved pairs
      errors = 0;
      for (int d = 0; d < 1536; d++) begin
        logic [15:0] half = stored_carrier(d);
        if (int'($signed(half[15:8])) != y8_re[d] || int'($signed(half[7:0])) != y8_im[d])
          errors++;
        stored_re[d] = y8_re[d];
        stored_im[d] = y8_im[d];
      end
      check(errors == 0, {tag, $sformatf("previous carriers overwritten byte by byte (%0d wrong)", errors)});
    end

    for (int waited = 0; waited < TIMEOUT_CYCLES && !decode_done_seen; waited++)
      cycles(1);
    check(decode_done_seen, "decode: chain_dec_done");
    begin
      longint expect_lq = amplitude_total == 0 ? 65535 : (error_total * 65536) / amplitude_total;
      if (expect_lq > 65535)
        expect_lq = 65535;
      check(longint'(chain_lq) == expect_lq, $sformatf("decode: link quality %0d (expected %0d)", chain_lq, expect_lq));
    end
    cycles(3);
    check(buf_owner == 2'd3 && cap_mode == 2'd0 && !dem_clk_en && !symbol_active, "decode: chain idle afterwards");
    $display("FIGURE dem_symbol_cycles pacing=%0d prs=%0d fic2=%0d fic3=%0d fic4=%0d fic_job=%0d", decoder_pacing,
             symbols_timed[1], symbols_timed[2], symbols_timed[3], symbols_timed[4], fic_length);
  endtask

  // Abort in the middle of the derotation pass
  task automatic abort_test();
    chain_acquire = 1'b1;
    cycles(1);
    chain_acquire = 1'b0;
    cycles(5);
    pulse_null();
    guard_corr_re = 32'd100000;
    guard_corr_im = 32'd0;
    guard_done = 1'b1;
    cycles(1);
    guard_done = 1'b0;
    pulse_symbol(1);
    for (int waited = 0; waited < 1000 && !(dut.u_sweep.busy && dem_rd_en != 0); waited++)
      cycles(1);
    cycles(200);
    chain_abort = 1'b1;
    cycles(1);
    chain_abort = 1'b0;
    check(cap_disarm, "abort: capture disarmed");
    cycles(2);
    check(buf_owner == 2'd3 && !dem_clk_en && dem_rd_en == 0 && dem_wr_en == 0 && cap_mode == 2'd0,
          "abort: buffer released and clock stopped");
    cycles(20);
  endtask

  // Sequence
  initial begin
    build_order();
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 512; row++)
        buffer_mem[bank][row] = '0;
    cycles(3);
    rst_n = 1'b1;
    cycles(5);

    acquisition(3, 0.30, 37, 1'b1);
    acquisition(-4, -0.45, 2000, 1'b1);
    abort_test();
    acquisition(-1, 0.12, 600, 1'b1);
    acquisition(0, 0.0, 0, 1'b0);
    decode_frame(0);
    decode_frame(1);

    check(same_row_errors == 0, $sformatf("no read of a row written in the same cycle (%0d seen)", same_row_errors));
    check(hold_cycles > 0, $sformatf("same-row hold exercised (%0d cycles)", hold_cycles));
    $display("FIGURE dem_pass_cycles cordic=%0d derotate=%0d search=%0d product=%0d measure=%0d peak=%0d store=%0d fic=%0d",
             cordic_length, sweep_length[0], sweep_length[1], sweep_length[2], sweep_length[3], sweep_length[4],
             store_length, fic_length);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("FAIL bench timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
