// Unit bench for cap_top
`timescale 1ns / 1ps

module cap_tb;

  localparam int  GUARD          = 504;
  localparam int  USEFUL         = 2048;
  localparam int  SYMBOL         = 2552;
  localparam int  NULL_OUTPUTS   = 2656;
  localparam int  DETECT_DELAY   = 4;
  localparam int  NULL_TOLERANCE = 9;
  localparam int  WARMUP         = 11;
  localparam int  PREROLL        = 16384;
  localparam int  FRAME_SYMBOLS  = 6;
  localparam int  FRAME_INPUTS   = 2 * (NULL_OUTPUTS + FRAME_SYMBOLS * SYMBOL);
  localparam int  STREAM_DEPTH   = 1 << 18;
  localparam int  CASE_INPUTS    = 41040;
  localparam int  CASE_LOOPS     = 2;
  localparam real PI             = 3.14159265358979;
  localparam real INPUT_RATE     = 4.096e6;
  localparam real OUTPUT_RATE    = 2.048e6;
  localparam real OFFSET_HZ      = 300.0;
  localparam real SIGNAL_RMS     = 300.0;
  localparam real NULL_RMS       = 9.5;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // clocks: root 12 ns, quarter rate rising on every fourth root edge
  logic clk_root = 1'b0;
  logic clk_qtr  = 1'b0;
  int   root_edge = 0;
  longint root_cycle = 0;

  initial forever begin
    #6;
    clk_root = 1'b1;
    if (root_edge % 4 == 0) clk_qtr = 1'b1;
    if (root_edge % 4 == 2) clk_qtr = 1'b0;
    root_edge++;
    #6;
    clk_root = 1'b0;
  end

  always @(posedge clk_root) root_cycle <= root_cycle + 1;

  // DUT
  logic        rst_qtr_n = 1'b0, rst_root_n = 1'b0;
  logic [11:0] dfe_i = '0, dfe_q = '0;
  logic        dfe_valid = 1'b0;
  logic        phase_locked = 1'b0;
  logic [1:0]  cap_mode = '0;
  logic        cap_arm = 1'b0, cap_disarm = 1'b0;
  logic [23:0] nco_freq = '0;
  logic        nco_load = 1'b0;
  logic [11:0] timing_adjust = '0;
  logic        timing_load = 1'b0;
  logic        buf_owned = 1'b1;
  logic        cap_wr_en;
  logic [10:0] cap_wr_addr;
  logic [31:0] cap_wr_data;
  logic        guard_p0_en, guard_p0_we, guard_p1_en;
  logic [8:0]  guard_p0_addr, guard_p1_addr;
  logic [31:0] guard_p0_wdata, guard_p1_rdata;
  logic        null_found, sym_done, guard_done, cap_overrun;
  logic [2:0]  sym_index;
  logic [31:0] guard_corr_re, guard_corr_im;

  cap_top dut (
    .clk_qtr_g      (clk_qtr),
    .rst_qtr_n      (rst_qtr_n),
    .clk_root_g     (clk_root),
    .rst_root_n     (rst_root_n),
    .dfe_i          (dfe_i),
    .dfe_q          (dfe_q),
    .dfe_valid      (dfe_valid),
    .phase_locked   (phase_locked),
    .cap_mode       (cap_mode),
    .cap_arm        (cap_arm),
    .cap_disarm     (cap_disarm),
    .nco_freq       (nco_freq),
    .nco_load       (nco_load),
    .timing_adjust  (timing_adjust),
    .timing_load    (timing_load),
    .buf_owned      (buf_owned),
    .cap_wr_en      (cap_wr_en),
    .cap_wr_addr    (cap_wr_addr),
    .cap_wr_data    (cap_wr_data),
    .guard_p0_en    (guard_p0_en),
    .guard_p0_we    (guard_p0_we),
    .guard_p0_addr  (guard_p0_addr),
    .guard_p0_wdata (guard_p0_wdata),
    .guard_p1_en    (guard_p1_en),
    .guard_p1_addr  (guard_p1_addr),
    .guard_p1_rdata (guard_p1_rdata),
    .null_found     (null_found),
    .sym_done       (sym_done),
    .sym_index      (sym_index),
    .guard_done     (guard_done),
    .guard_corr_re  (guard_corr_re),
    .guard_corr_im  (guard_corr_im),
    .cap_overrun    (cap_overrun)
  );

  // prev_bank0 port behaviour: read data in the second cycle after the request
  logic [31:0] guard_mem [512];
  logic        read_pending = 1'b0;
  logic [8:0]  read_row;

  always @(posedge clk_root) begin
    if (guard_p0_en && guard_p0_we) guard_mem[guard_p0_addr] <= guard_p0_wdata;
    read_pending <= guard_p1_en;
    read_row     <= guard_p1_addr;
    if (read_pending) guard_p1_rdata <= guard_mem[read_row];
    if (guard_p0_en && guard_p1_en && guard_p0_addr == guard_p1_addr) begin
      $display("FAIL prev_bank0 read and write of row %0d in one cycle", guard_p0_addr);
      failed++;
    end
  end

  // random numbers
  int unsigned seed = 32'h1234_5678;

  function automatic real uniform();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return real'(seed) / 4294967296.0 * 2.0 - 1.0;
  endfunction

  function automatic real gaussian();
    return (uniform() + uniform() + uniform() + uniform()) * 0.8660254;
  endfunction

  function automatic logic [11:0] to_input(input real value);
    int level;
    level = int'(value);
    if (level > 2047) level = 2047;
    if (level < -2048) level = -2048;
    return 12'(level);
  endfunction

  // sample sources
  typedef enum int {
    SOURCE_TONE,
    SOURCE_FRAMES,
    SOURCE_FILE
  } source_t;

  source_t source = SOURCE_TONE;
  real     tone_hz = 0.0;
  real     tone_amplitude = 600.0;
  longint  inputs = 0;
  longint  frames_begin = 0;
  real     offset_phase = 0.0;
  real     useful_re [4096];
  real     useful_im [4096];
  int      case_file = 0;
  int      case_loops = 0;
  bit      case_file_done = 1'b0;
  logic [31:0] case_expect [101];

  task automatic frame_sample(input longint index, output real re, output real im);
    longint position;
    int     offset, symbol_input;
    if (index < PREROLL) begin
      re = gaussian() * SIGNAL_RMS;
      im = gaussian() * SIGNAL_RMS;
      return;
    end
    position = (index - PREROLL) % FRAME_INPUTS;
    if (position < 2 * NULL_OUTPUTS) begin
      re = gaussian() * NULL_RMS;
      im = gaussian() * NULL_RMS;
      return;
    end
    offset = int'((position - 2 * NULL_OUTPUTS) % (2 * SYMBOL));
    if (offset == 0)
      for (int k = 0; k < 4096; k++) begin
        useful_re[k] = gaussian() * SIGNAL_RMS;
        useful_im[k] = gaussian() * SIGNAL_RMS;
      end
    symbol_input = offset < 2 * GUARD ? 4096 - 2 * GUARD + offset : offset - 2 * GUARD;
    re = useful_re[symbol_input];
    im = useful_im[symbol_input];
  endtask

  int gap = 0;

  always @(posedge clk_qtr) begin
    real    re, im, cosine, sine;
    int     code;
    logic [23:0] word;
    if (!rst_qtr_n || gap != 4) begin
      dfe_valid <= 1'b0;
      if (rst_qtr_n) gap <= gap + 1;
    end else begin
      gap <= 0;
      case (source)
        SOURCE_TONE: begin
          re = tone_amplitude * $cos(2.0 * PI * tone_hz * real'(inputs) / INPUT_RATE);
          im = tone_amplitude * $sin(2.0 * PI * tone_hz * real'(inputs) / INPUT_RATE);
          dfe_i     <= to_input(re);
          dfe_q     <= to_input(im);
          dfe_valid <= 1'b1;
          inputs    <= inputs + 1;
        end
        SOURCE_FRAMES: begin
          frame_sample(inputs - frames_begin, re, im);
          cosine = $cos(offset_phase);
          sine   = $sin(offset_phase);
          offset_phase = offset_phase + 2.0 * PI * OFFSET_HZ / INPUT_RATE;
          dfe_i     <= to_input(re * cosine - im * sine);
          dfe_q     <= to_input(re * sine + im * cosine);
          dfe_valid <= 1'b1;
          inputs    <= inputs + 1;
        end
        default: begin
          code = case_file_done ? 0 : $fscanf(case_file, "%h", word);
          if (code != 1 && !case_file_done) begin
            case_loops++;
            if (case_loops < CASE_LOOPS) begin
              void'($fseek(case_file, 0, 0));
              code = $fscanf(case_file, "%h", word);
            end else begin
              case_file_done = 1'b1;
            end
          end
          if (code == 1) begin
            dfe_i     <= word[23:12];
            dfe_q     <= word[11:0];
            dfe_valid <= 1'b1;
            inputs    <= inputs + 1;
          end else begin
            dfe_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // output stream, indexed like the decimator output (first output is number WARMUP)
  logic signed [15:0] stream_re [STREAM_DEPTH];
  logic signed [15:0] stream_im [STREAM_DEPTH];
  int   outputs = WARMUP;
  event sample_seen;

  // event logs
  int          write_addr  [$];
  logic [31:0] write_data  [$];
  int          write_sample [$];
  longint      write_cycle [$];
  int          guard_rows  [$];
  logic [31:0] guard_data  [$];
  int          done_index  [$];
  longint      done_cycle  [$];
  int          null_sample [$];
  int          done_count = 0;
  int          overruns = 0;
  int          guard_dones = 0;
  logic [31:0] buffer [2048];

  always @(negedge clk_root) begin
    if (rst_root_n) begin
      if (dut.u_window.sample_valid) begin
        stream_re[outputs % STREAM_DEPTH] = dut.u_window.sample_re;
        stream_im[outputs % STREAM_DEPTH] = dut.u_window.sample_im;
        outputs++;
        -> sample_seen;
      end
      if (null_found) null_sample.push_back(outputs - 1);
      if (cap_wr_en) begin
        write_addr.push_back(cap_wr_addr);
        write_data.push_back(cap_wr_data);
        write_sample.push_back(outputs - 1);
        write_cycle.push_back(root_cycle);
        buffer[cap_wr_addr] = cap_wr_data;
      end
      if (guard_p0_en) begin
        guard_rows.push_back(guard_p0_addr);
        guard_data.push_back(guard_p0_wdata);
      end
      if (sym_done) begin
        done_count++;
        done_index.push_back(sym_index);
        done_cycle.push_back(root_cycle);
      end
      if (cap_overrun) overruns++;
      if (guard_done) guard_dones++;
    end
  end

  // control pulses
  task automatic arm(input logic [1:0] mode);
    @(negedge clk_root);
    cap_mode = mode;
    cap_arm  = 1'b1;
    @(negedge clk_root);
    cap_arm  = 1'b0;
  endtask

  task automatic disarm();
    @(negedge clk_root);
    cap_disarm = 1'b1;
    @(negedge clk_root);
    cap_disarm = 1'b0;
  endtask

  task automatic load_nco(input int frequency);
    @(negedge clk_root);
    nco_freq = 24'(frequency);
    nco_load = 1'b1;
    @(negedge clk_root);
    nco_load = 1'b0;
  endtask

  task automatic load_timing(input int adjust);
    @(negedge clk_root);
    timing_adjust = 12'(adjust);
    timing_load   = 1'b1;
    @(negedge clk_root);
    timing_load   = 1'b0;
  endtask

  task automatic wait_outputs(input int count);
    int target;
    target = outputs + count;
    while (outputs < target) @(sample_seen);
  endtask

  task automatic clear_logs();
    write_addr.delete();
    write_data.delete();
    write_sample.delete();
    write_cycle.delete();
    guard_rows.delete();
    guard_data.delete();
    done_index.delete();
    done_cycle.delete();
    null_sample.delete();
    done_count  = 0;
    overruns    = 0;
    guard_dones = 0;
  endtask

  // tone measurements
  function automatic real tap_response_db(input real hz);
    int  taps [6] = '{-16, 41, -90, 183, -384, 1286};
    real re, im;
    re = 2048.0;
    im = 0.0;
    for (int j = 0; j < 6; j++) begin
      re += real'(taps[j]) * 2.0 * $cos(2.0 * PI * hz / INPUT_RATE * real'(11 - 2 * j));
    end
    return 20.0 * $log10(($sqrt(re * re + im * im) / 4096.0) * 2047.0 / 2048.0);
  endfunction

  function automatic real stream_gain_db(input int first, input int count);
    real power = 0.0;
    for (int n = first; n < first + count; n++)
      power += real'(stream_re[n % STREAM_DEPTH]) ** 2 + real'(stream_im[n % STREAM_DEPTH]) ** 2;
    return 10.0 * $log10(power / real'(count) / (tone_amplitude * 8.0) ** 2);
  endfunction

  function automatic real stream_angle(input int n);
    return $atan2(real'(stream_im[n % STREAM_DEPTH]), real'(stream_re[n % STREAM_DEPTH]));
  endfunction

  function automatic real wrap(input real angle);
    while (angle > PI) angle -= 2.0 * PI;
    while (angle < -PI) angle += 2.0 * PI;
    return angle;
  endfunction

  task automatic measure_tone(input real hz, output real gain_db);
    int first;
    tone_hz = hz;
    wait_outputs(64);
    first = outputs;
    wait_outputs(1024);
    gain_db = stream_gain_db(first, 1024);
  endtask

  task automatic test_decimator();
    real gain, expected;
    real passband [4] = '{300.0e3, -600.0e3, 740.0e3, 0.0};
    real image [4] = '{1.30e6, -1.30e6, 1.60e6, 2.00e6};
    foreach (passband[k]) begin
      measure_tone(passband[k], gain);
      expected = tap_response_db(passband[k]);
      check(gain > -0.1 && gain < 0.1 && gain - expected < 0.02 && expected - gain < 0.02,
            $sformatf("decimator passband %0.0f kHz: gain %0.3f dB (taps give %0.3f dB)",
                      passband[k] / 1.0e3, gain, expected));
    end
    foreach (image[k]) begin
      measure_tone(image[k], gain);
      check(gain < -40.0, $sformatf("decimator image %0.0f kHz: %0.1f dB", image[k] / 1.0e3, gain));
    end
  endtask

  task automatic test_nco();
    real hz = 123.456e3;
    int  frequency;
    int  first;
    real reference, deviation, worst, step, expected;
    frequency = int'(hz / OUTPUT_RATE * 16777216.0);

    // tone at +hz with the NCO on +hz: the output stands still
    tone_hz = hz;
    load_nco(frequency);
    wait_outputs(64);
    first = outputs;
    wait_outputs(2000);
    reference = stream_angle(first);
    worst = 0.0;
    for (int n = first; n < first + 2000; n++) begin
      deviation = wrap(stream_angle(n) - reference);
      if (deviation < 0.0) deviation = -deviation;
      if (deviation > worst) worst = deviation;
    end
    check(worst < 1.0 * PI / 180.0,
          $sformatf("NCO removes +%0.3f kHz: phase within %0.3f deg over 2000 samples",
                    hz / 1.0e3, worst * 180.0 / PI));

    // NCO on -hz: the output turns at twice the tone
    load_nco(-frequency);
    wait_outputs(64);
    first = outputs;
    wait_outputs(1001);
    step = wrap(stream_angle(first + 1000) - stream_angle(first));
    expected = wrap(1000.0 * 2.0 * 2.0 * PI * hz / OUTPUT_RATE);
    deviation = wrap(step - expected);
    if (deviation < 0.0) deviation = -deviation;
    check(deviation < 1.0 * PI / 180.0,
          $sformatf("NCO at -%0.3f kHz turns the tone by exp(-j phase): error %0.3f deg after 1000 samples",
                    hz / 1.0e3, deviation * 180.0 / PI));
    load_nco(0);
  endtask

  // frame checks
  function automatic longint prs_input(input int frame);
    return frames_begin + PREROLL + longint'(frame) * FRAME_INPUTS + 2 * NULL_OUTPUTS;
  endfunction

  task automatic check_null(input int frame, output int estimate);
    real expected, error;
    expected = (real'(prs_input(frame)) + 11.0) / 2.0;
    check(null_sample.size() == 1, $sformatf("frame %0d: one null found (%0d)", frame, null_sample.size()));
    estimate = null_sample.size() > 0 ? null_sample[0] - DETECT_DELAY : 0;
    error = real'(estimate) - expected;
    check(error <= NULL_TOLERANCE && error >= -NULL_TOLERANCE,
          $sformatf("frame %0d: null end estimated at %0d, true end %0.1f, error %0.1f samples (limit %0d)",
                    frame, estimate, expected, error, NULL_TOLERANCE));
  endtask

  task automatic check_symbols(input int frame, input int estimate, input int adjust, input logic [3:0] requested);
    int write = 0, count = 0, bad_order = 0, bad_data = 0, late = 0;
    int sample;
    for (int symbol = 1; symbol <= 4; symbol++) begin
      if (!requested[symbol-1]) continue;
      for (int a = 0; a < USEFUL && write < write_addr.size(); a++) begin
        sample = estimate + adjust + (symbol - 1) * SYMBOL + GUARD + a;
        if (write_addr[write] != a) bad_order++;
        if (write_data[write] != {stream_re[sample % STREAM_DEPTH], stream_im[sample % STREAM_DEPTH]}
            || write_sample[write] != sample)
          bad_data++;
        write++;
      end
      if (count < done_index.size()) begin
        if (done_index[count] != symbol) late++;
        if (USEFUL * (count + 1) - 1 < write_cycle.size()
            && done_cycle[count] != write_cycle[USEFUL * (count + 1) - 1] + 2)
          late++;
      end
      count++;
    end
    check(write_addr.size() == USEFUL * count,
          $sformatf("frame %0d: %0d buffer writes for %0d symbols", frame, write_addr.size(), count));
    check(bad_order == 0, $sformatf("frame %0d: writes in natural order 0..2047 per symbol (%0d out of order)",
                                    frame, bad_order));
    check(bad_data == 0, $sformatf("frame %0d: each write holds the expected sample (%0d wrong)", frame, bad_data));
    check(done_index.size() == count, $sformatf("frame %0d: %0d sym_done pulses", frame, done_index.size()));
    check(late == 0, $sformatf("frame %0d: sym_done indices and timing (two cycles after the last write request)",
                               frame));
  endtask

  task automatic check_guard(input int estimate);
    int     first_row, bad = 0;
    int     sample;
    longint sum_re = 0, sum_im = 0;
    longint guard_i, guard_q, useful_i, useful_q;
    real    angle, expected_angle;
    first_row = DETECT_DELAY + 1;
    check(guard_rows.size() == GUARD - first_row,
          $sformatf("guard store: %0d rows written", guard_rows.size()));
    for (int k = 0; k < guard_rows.size(); k++) begin
      sample = estimate + first_row + k;
      if (guard_rows[k] != first_row + k) bad++;
      if (guard_data[k] != {stream_re[sample % STREAM_DEPTH], stream_im[sample % STREAM_DEPTH]}) bad++;
    end
    check(bad == 0, $sformatf("guard store: rows %0d..503 in order with the guard samples", first_row));
    for (int row = first_row; row < GUARD; row++) begin
      guard_i  = longint'($signed(guard_mem[row][31:20]));
      guard_q  = longint'($signed(guard_mem[row][15:4]));
      useful_i = longint'($signed(buffer[1544 + row][31:20]));
      useful_q = longint'($signed(buffer[1544 + row][15:4]));
      sum_re += guard_i * useful_i + guard_q * useful_q;
      sum_im += guard_q * useful_i - guard_i * useful_q;
    end
    check(guard_dones == 1, $sformatf("guard_done pulses: %0d", guard_dones));
    check($signed(guard_corr_re) == 32'(sum_re >>> 2) && $signed(guard_corr_im) == 32'(sum_im >>> 2),
          $sformatf("guard correlation %0d %0d, bench %0d %0d", $signed(guard_corr_re), $signed(guard_corr_im),
                    sum_re >>> 2, sum_im >>> 2));
    angle = $atan2(real'($signed(guard_corr_im)), real'($signed(guard_corr_re))) * 180.0 / PI;
    expected_angle = -360.0 * OFFSET_HZ / 1000.0;
    check(angle - expected_angle < 5.0 && expected_angle - angle < 5.0,
          $sformatf("guard correlation angle %0.1f deg for a %0.0f Hz offset (expected %0.1f)",
                    angle, OFFSET_HZ, expected_angle));
  endtask

  task automatic wait_sym_done(input int count, input int limit);
    int start = outputs;
    while (done_count < count && outputs <= start + limit) @(sample_seen);
  endtask

  task automatic test_frames();
    int estimate;
    int frame_end;

    clear_logs();
    frames_begin = inputs;
    source = SOURCE_FRAMES;

    // frame 0, acquisition
    arm(2'd1);
    wait_sym_done(1, PREROLL + FRAME_INPUTS);
    while (guard_dones == 0 && outputs <= (PREROLL + FRAME_INPUTS) / 2 + 2 * SYMBOL) @(sample_seen);
    wait_outputs(8);
    check_null(0, estimate);
    check_symbols(0, estimate, 0, 4'b0001);
    check_guard(estimate);

    // frame 1, decode with a later window
    clear_logs();
    load_timing(6);
    arm(2'd2);
    wait_sym_done(4, FRAME_INPUTS);
    wait_outputs(8);
    check_null(1, estimate);
    check_symbols(1, estimate, 6, 4'b1111);
    check(guard_rows.size() == 0, "frame 1: no guard store in decode");

    // frame 2, decode with the buffer taken away over symbol 2
    clear_logs();
    load_timing(-3);
    arm(2'd2);
    frame_end = int'((prs_input(2) + 11) / 2);
    while (outputs < frame_end + SYMBOL + 200) @(sample_seen);
    buf_owned = 1'b0;
    while (outputs < frame_end + 2 * SYMBOL + 200) @(sample_seen);
    buf_owned = 1'b1;
    wait_sym_done(3, FRAME_INPUTS);
    wait_outputs(8);
    check_null(2, estimate);
    check_symbols(2, estimate, -3, 4'b1101);
    check(overruns == 1, $sformatf("frame 2: one cap_overrun for the skipped symbol 2 (%0d)", overruns));

    // frame 3, armed then disarmed: nothing happens
    clear_logs();
    arm(2'd1);
    wait_outputs(16);
    disarm();
    while (outputs < int'((prs_input(3) + 11) / 2) + SYMBOL) @(sample_seen);
    check(null_sample.size() == 0 && write_addr.size() == 0 && guard_rows.size() == 0,
          "frame 3: no null, writes or guard store after cap_disarm");
  endtask

  // reference-model case file, played CASE_LOOPS times from the first input
  task automatic check_case_capture(input int start, input int offset_hz);
    int  estimate, loop;
    real expected, error, angle, expected_angle, angle_error;
    estimate = null_sample[0] - DETECT_DELAY;
    loop = (2 * estimate - 2 * (NULL_OUTPUTS - start) + CASE_INPUTS / 2) / CASE_INPUTS;
    expected = (real'(loop * CASE_INPUTS + 2 * (NULL_OUTPUTS - start)) + 11.0) / 2.0;
    error = real'(estimate) - expected;
    check(error <= NULL_TOLERANCE && error >= -NULL_TOLERANCE,
          $sformatf("case file: null end estimated at %0d, true end %0.1f, error %0.1f samples (limit %0d)",
                    estimate, expected, error, NULL_TOLERANCE));
    check(write_addr.size() == USEFUL && guard_dones == 1,
          $sformatf("case file: PRS captured (%0d writes, %0d guard_done)", write_addr.size(), guard_dones));
    angle = $atan2(real'($signed(guard_corr_im)), real'($signed(guard_corr_re))) * 180.0 / PI;
    expected_angle = wrap(-2.0 * PI * real'(offset_hz) / 1000.0) * 180.0 / PI;
    angle_error = wrap((angle - expected_angle) * PI / 180.0) * 180.0 / PI;
    check(angle_error < 10.0 && angle_error > -10.0,
          $sformatf("case file: guard correlation angle %0.1f deg for %0d Hz (expected %0.1f)",
                    angle, offset_hz, expected_angle));
  endtask

  task automatic test_case_file();
    int status, offset_hz, start, nulls = 0, captures = 0;
    status    = int'(case_expect[1]);
    offset_hz = int'($signed(case_expect[3]));
    start     = int'($signed(case_expect[4]));
    clear_logs();
    arm(2'd1);
    while (!case_file_done) begin
      while (done_count == 0 && !case_file_done) @(sample_seen);
      if (done_count > 0) begin
        wait_outputs(64);
        nulls++;
        captures++;
        check_case_capture(start, offset_hz);
        clear_logs();
        arm(2'd1);
      end
    end
    nulls += null_sample.size();
    $fclose(case_file);
    if (status == 2) begin
      check(nulls == 0, $sformatf("case file without signal: %0d nulls found", nulls));
    end else begin
      check(captures > 0, $sformatf("case file: %0d PRS captures in %0d loops", captures, CASE_LOOPS));
    end
  endtask

  // sequence
  initial begin
    string samples, expected;
    bit    from_file;
    from_file = $value$plusargs("samples=%s", samples) != 0;
    if (from_file) begin
      if ($value$plusargs("expect=%s", expected) == 0) expected = "";
      case_file = $fopen(samples, "r");
      if (expected != "") $readmemh(expected, case_expect);
      source = SOURCE_FILE;
    end

    repeat (8) @(negedge clk_root);
    rst_root_n   = 1'b1;
    phase_locked = 1'b1;
    repeat (8) @(negedge clk_root);
    rst_qtr_n = 1'b1;

    if (from_file) begin
      check(case_file != 0 && expected != "", $sformatf("case files %s and %s open", samples, expected));
      if (case_file != 0 && expected != "") test_case_file();
    end else begin
      test_decimator();
      test_nco();
      check(write_addr.size() == 0 && null_sample.size() == 0, "no writes or nulls while idle");
      test_frames();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1s;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
