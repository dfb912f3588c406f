`timescale 1ns/1ps

// Top-level testbench of updraft_bgs, one scenario a run (+test=NAME)
module updraft_bgs_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h00C;
  localparam logic [11:0] ADDR_PEAK_RATIO  = 12'h010;
  localparam logic [11:0] ADDR_RING        = 12'h014;
  localparam logic [11:0] ADDR_PERF_SYMBOL = 12'h018;
  localparam logic [11:0] ADDR_PERF_BUSY   = 12'h01C;
  localparam logic [11:0] ADDR_PERF_BITS   = 12'h020;
  localparam logic [11:0] ADDR_PERF_STARVE = 12'h024;
  localparam logic [11:0] ADDR_PERF_EVENTS = 12'h028;
  localparam logic [11:0] ADDR_TABLE       = 12'h400;
  localparam logic [11:0] ADDR_FIB         = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4247_5301;
  localparam int TIMEOUT_RESET    = 8480;
  localparam int PEAK_RATIO_RESET = 32;

  localparam int WORD_FREQ = 0, WORD_RESULT = 1, WORD_QUALITY = 2, WORD_VISITS = 3;
  localparam logic [31:0] ENABLE      = 32'h8000_0000;
  localparam logic [31:0] INTERRUPTED = 32'h0000_1000;

  localparam int STATUS_OK = 1, STATUS_NO_SIGNAL = 2, STATUS_NO_DAB = 3;
  localparam int STEP_IDLE = 0, STEP_REQUEST = 1, STEP_ACQUIRE = 2, STEP_DECODE = 3, STEP_FINISH = 4;

  // Test signals
  localparam int CASES = 10;
  localparam int WORKLOAD = 0, OFFSET_NEG455 = 1, OFFSET_PLUS2 = 2, OFFSET_NEAR_HALF = 3;
  localparam int NOISE_ONLY = 4, NO_DAB = 5, TWO_PATHS = 6, STRONG_CARRIER = 7, FIC_NOISE = 8;
  localparam int SEARCH_TIE = 9;
  localparam int SAMPLE_SPACE = 65536;
  localparam int EXPECT_SPACE = 128;
  localparam int FIB_WORDS = 8;

  // Tuner model
  localparam int TUNE_DELAY    = 200;
  localparam int RELEASE_DELAY = 3;
  localparam int LEAD_IN       = 2048;

  // Result records
  localparam int RECORD_SLOTS = 64;
  localparam int RECORD_WORDS = 128;

  localparam int MAX_ERRORS = 20;
  localparam int APB_MAX_WAITS = 4000;

  // Ports
  logic        clk_root;
  logic        rst_n;
  logic [11:0] dfe_i;
  logic [11:0] dfe_q;
  logic        dfe_valid;
  logic        dfe_sync;
  logic        gap_window;
  wire         gap_ack;
  logic        gap_retune;
  logic [15:0] gap_freq;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        res_phase;
  logic        pclk;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  updraft_bgs dut (
    .clk_root   (clk_root),
    .rst_n      (rst_n),
    .dfe_i      (dfe_i),
    .dfe_q      (dfe_q),
    .dfe_valid  (dfe_valid),
    .dfe_sync   (dfe_sync),
    .gap_window (gap_window),
    .gap_ack    (gap_ack),
    .gap_retune (gap_retune),
    .gap_freq   (gap_freq),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_phase  (res_phase),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping

  string test_name;
  int    errors = 0;
  int    checks = 0;
  bit    finished = '0;
  bit    monitors_on = '0;

  bit    stop_requested = '0;

  // Tasks are copied into every caller, so the run's summary lives here alone
  initial begin
    wait (stop_requested);
    finished = 1;
    report_monitors();
    $display("run %s: %0d checks, %0d failed, %0d clk_root cycles, %.1f us",
             test_name, checks, errors, cycle, $realtime / 1000.0);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  end

  task automatic fail(string what);
    errors++;
    checks++;
    $display("BENCH FAIL %s (cycle %0d, %.3f ns)", what, cycle, $realtime);
    if (errors >= MAX_ERRORS) stop_requested = 1;
  endtask

  task automatic check(bit condition, string what);
    if (condition) begin
      checks++;
      $display("ok    %s", what);
    end else begin
      fail(what);
    end
  endtask

  // Continuous checks
  localparam int M_RESET = 0, M_PHASE_SPACING = 1, M_PHASE_ALIGN = 2, M_STREAM_EDGE = 3;
  localparam int M_STALL = 4, M_FREQ_STABLE = 5, M_REQUEST_GAP = 6, M_REQUEST_WINDOW = 7;
  localparam int M_SCAN_OUT = 8, M_APB_PHASE = 9, M_RECORD_TAG = 10;
  localparam int MONITORS = 11;

  int monitor_events [MONITORS] = '{default: 0};
  int monitor_errors [MONITORS] = '{default: 0};

  function automatic string monitor_name(int index);
    case (index)
      M_RESET:          return "outputs low while the core is in reset";
      M_PHASE_SPACING:  return "res_phase pulses at least two cycles apart";
      M_PHASE_ALIGN:    return "res_phase follows the dfe_sync phase";
      M_STREAM_EDGE:    return "res_valid and res_data change only at clk_half edges";
      M_STALL:          return "res_data held while res_valid and not res_ready";
      M_FREQ_STABLE:    return "gap_freq stable while gap_retune high";
      M_REQUEST_GAP:    return "new request only after gap_ack low for 4 cycles";
      M_REQUEST_WINDOW: return "request only while gap_window high";
      M_SCAN_OUT:       return "scan_out low in functional mode";
      M_APB_PHASE:      return "pready and pslverr only in the access phase";
      M_RECORD_TAG:     return "every record starts with tag 0xB5";
      default:          return "unknown";
    endcase
  endfunction

  function automatic bit watch(int index, bit condition);
    monitor_events[index]++;
    if (!condition) monitor_errors[index]++;
    return condition || monitor_errors[index] > 3;
  endfunction

  task automatic monitor_fail(int index, string detail);
    fail({monitor_name(index), ": ", detail});
  endtask

  task automatic report_monitors();
    for (int index = 0; index < MONITORS; index++) begin
      if (monitor_errors[index] == 0) begin
        checks++;
        $display("ok    %s (%0d events)", monitor_name(index), monitor_events[index]);
      end else begin
        $display("BENCH FAIL %s: %0d of %0d events", monitor_name(index),
                 monitor_errors[index], monitor_events[index]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test signals from the reference model

  logic [24:0] sample_memory [SAMPLE_SPACE * CASES];
  logic [31:0] expect_memory [EXPECT_SPACE * CASES];
  int          sample_length [CASES] = '{default: 0};
  bit          case_loaded [CASES] = '{default: 0};

  function automatic string case_name(int index);
    case (index)
      WORKLOAD:         return "workload";
      OFFSET_NEG455:    return "offset_neg455";
      OFFSET_PLUS2:     return "offset_plus2";
      OFFSET_NEAR_HALF: return "offset_near_half";
      NOISE_ONLY:       return "noise_only";
      NO_DAB:           return "no_dab";
      TWO_PATHS:        return "two_paths";
      STRONG_CARRIER:   return "strong_carrier";
      FIC_NOISE:        return "fic_noise";
      SEARCH_TIE:       return "search_tie";
      default:          return "none";
    endcase
  endfunction

  function automatic logic [15:0] case_code(int index);
    return 16'h0100 + 16'(index);
  endfunction

  function automatic int case_of_code(logic [15:0] code);
    return int'(code) - 16'h0100;
  endfunction

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // +cases=DIR reads the cases from another folder, such as a bad copy in tests/cases
  string case_root = "tests/cases/";

  task automatic load_case(int index);
    string directory;
    int    base;
    directory = {case_root, case_name(index), "/"};
    base = index * SAMPLE_SPACE;
    if (!file_exists({directory, "samples.hex"}) || !file_exists({directory, "expect.hex"})) return;
    for (int offset = 0; offset < SAMPLE_SPACE; offset++) sample_memory[base + offset] = '1;
    for (int offset = 0; offset < EXPECT_SPACE; offset++)
      expect_memory[index * EXPECT_SPACE + offset] = '0;
    $readmemh({directory, "samples.hex"}, sample_memory, base);
    $readmemh({directory, "expect.hex"}, expect_memory, index * EXPECT_SPACE);
    sample_length[index] = 0;
    while (sample_length[index] < SAMPLE_SPACE && !sample_memory[base + sample_length[index]][24])
      sample_length[index]++;
    case_loaded[index] = sample_length[index] >= 1024 && sample_length[index] < SAMPLE_SPACE;
  endtask

  // A run that needs a missing case fails, and its other parts still run
  task automatic require_case(int index);
    if (case_loaded[index])
      $display("case  %s: %0d samples, EId %h, status %0d, %0d FIBs, offset %0d Hz",
               case_name(index), sample_length[index], expected_word(index, 0) & 32'hFFFF,
               expected_word(index, 1), expected_word(index, 2), $signed(expected_word(index, 3)));
    else
      fail({"case ", case_name(index), ": no usable samples.hex and expect.hex under tests/cases, skipped"});
  endtask

  function automatic logic [31:0] expected_word(int index, int word);
    return expect_memory[index * EXPECT_SPACE + word];
  endfunction

  function automatic int expected_status(int index);
    return int'(expected_word(index, 1));
  endfunction

  function automatic logic [15:0] expected_eid(int index);
    return expected_status(index) == STATUS_OK ? expected_word(index, 0)[15:0] : 16'h0;
  endfunction

  function automatic int expected_fibs(int index);
    return expected_status(index) == STATUS_OK ? int'(expected_word(index, 2)) : 0;
  endfunction

  // Tuner offset of the case in 1/256 carrier (1 kHz spacing)
  function automatic real expected_offset(int index);
    return real'($signed(expected_word(index, 3))) * 0.256;
  endfunction

  // QUALITY fields from the fixed-point model, for a visit that starts with the NCO at
  // phase 0 (the first after a core reset, or one that follows visits at zero offset).
  // Which of the two decimator phases the first file sample meets depends on how many
  // samples capture took before, so either pair of values is right.
  localparam int WORD_EXACT = 101, WORD_EXACT_OFFSET = 102, WORD_EXACT_QUALITY = 104;

  function automatic bit exact_offset_known(int index);
    return expected_word(index, WORD_EXACT)[0];
  endfunction

  function automatic bit exact_quality_known(int index);
    return expected_word(index, WORD_EXACT)[1];
  endfunction

  function automatic logic [15:0] exact_offset(int index, int phase);
    return expected_word(index, WORD_EXACT_OFFSET + phase)[15:0];
  endfunction

  function automatic logic [15:0] exact_quality(int index, int phase);
    return expected_word(index, WORD_EXACT_QUALITY + phase)[15:0];
  endfunction

  // Mean squared phase error of the reference model's FIC products, in rad^2.
  // Against two paths the model and the block place their windows differently,
  // so that case has no figure.
  function automatic real model_phase_error(int index);
    case (index)
      WORKLOAD:         return 0.0095;
      OFFSET_NEG455:    return 0.0097;
      OFFSET_PLUS2:     return 0.0101;
      OFFSET_NEAR_HALF: return 0.0643;
      default:          return 0.0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns;

  initial begin
    clk_root = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.20703125;
      $display("note  no +period_ns, clk_root at %.8f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk_root = ~clk_root;
  end

  // pclk drifts against clk_root
  localparam real PCLK_PERIOD = 20.0;

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Edge times, to place a transfer against clk_root
  realtime root_rise = 0, root_period = 0, pclk_rise = 0;

  always @(posedge clk_root) begin
    root_period = $realtime - root_rise;
    root_rise = $realtime;
  end

  always @(posedge pclk) pclk_rise = $realtime;

  // ---------------------------------------------------------------------------
  // clk_root edge: sampling, models and continuous checks

  longint cycle = 0;
  event   tick;
  event   change;
  longint progress = 0;

  logic        s_rst_n = '0, s_res_phase = '0, s_res_valid = '0, s_gap_retune = '0;
  logic        s_ready = '0, s_sync = '0, s_ack = '0, s_window = '0;
  logic [31:0] s_res_data = '0;
  logic [15:0] s_gap_freq = '0;
  logic        p_res_phase = '0, p_res_valid = '0, p_gap_retune = '0, p_window = '0, pp_window = '0;
  logic [31:0] p_res_data = '0;
  logic [15:0] p_gap_freq = '0;
  bit          history_valid = '0;

  // DFE model
  int          qtr_mod = 0;
  bit          phase_known = '0;
  bit          old_phase_known = '0;
  int          old_qtr_mod = 0;
  bit          phase_changed = '0;
  longint      sync_edge = 0;
  int          sample_wait = 0;
  int          source_case = 0;
  int          source_index = 0;
  logic [11:0] next_i = '0, next_q = '0;
  logic        next_valid = '0;

  // Tuner model
  localparam int TUNER_IDLE = 0, TUNER_TUNING = 1, TUNER_ON = 2, TUNER_RELEASE = 3;
  int          tuner_state = 0;
  int          tuner_count = 0;
  int          tune_delay = 0;
  logic [15:0] tuner_freq = '0;
  bit          tuner_last_retune = '0;
  logic        tuner_ack = '0;
  logic        late_ack = '0;
  int          tuner_acks = 0;
  int          tuner_cancels = 0;
  logic [15:0] request_log [256] = '{default: 0};
  int          request_count = 0;
  int          retune_rises = 0;
  int          retune_falls = 0;
  longint      retune_rise_cycle = 0;
  longint      retune_fall_cycle = 0;
  int          quiet_edges = 0;
  int          tune_spread = 0;
  bit          noise_codes = '0;
  logic [15:0] barred_code = '0;
  bit          barred_on = '0;
  int          barred_requests = 0;

  // Last sample put on dfe_i and dfe_q, taken by the block at the next clk_qtr edge
  longint      samples_loaded = 0;
  longint      sync_samples = 0;
  longint      sample_load_edge = 0;
  int          sample_load_index = -1;

  assign gap_ack = tuner_ack | late_ack;

  logic [31:0] random_state = 32'h2545_F491;

  function automatic int random_below(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  // Result stream
  localparam int READY_ALWAYS = 0, READY_RANDOM = 1, READY_LOW = 2;
  int          ready_mode = 0;
  logic [15:0] ready_lfsr = '0;
  logic        next_ready = '0;
  bit          stall_pending = '0;
  logic [31:0] stall_data = '0;
  int          phase_pulses = 0;
  int          stalls = 0;
  longint      valid_edges = 0;
  logic [31:0] record_store [RECORD_SLOTS][RECORD_WORDS];
  int          record_length [RECORD_SLOTS] = '{default: 0};
  int          record_count = 0;
  int          current_words = 0;
  int          current_expected = 0;
  longint      words_taken = 0;

  // Deadlines
  longint      watchdog_limit = 0;
  longint      deadline = 0;
  string       deadline_what;

  task automatic take_word(logic [31:0] word);
    words_taken++;
    if (current_words == 0) begin
      if (!watch(M_RECORD_TAG, word[31:24] == 8'hB5)) monitor_fail(M_RECORD_TAG, $sformatf("word %h", word));
      if (word[31:24] != 8'hB5) return;
      current_expected = 3 + FIB_WORDS * int'(word[11:8]);
    end
    if (record_count < RECORD_SLOTS) record_store[record_count][current_words] = word;
    current_words++;
    if (current_words == current_expected) begin
      if (record_count < RECORD_SLOTS) record_length[record_count] = current_words;
      else fail("more records than the bench stores");
      record_count++;
      current_words = 0;
    end
  endtask

  // Each tune plays the case from LEAD_IN samples before its null, so that a visit
  // takes two frames and not up to three. Word 4 of expect.hex places the file
  // in the frame, in samples at 2.048 Msps.
  task automatic select_source(logic [15:0] code);
    int index;
    int null_start;
    index = case_of_code(code);
    source_index = 0;
    if (index >= 0 && index < CASES && case_loaded[index]) begin
      source_case = index;
      null_start = sample_length[index] - 2 * int'(expected_word(index, 4));
      source_index = (null_start - LEAD_IN + sample_length[index]) % sample_length[index];
    end else if (noise_codes && case_loaded[NOISE_ONLY]) begin
      source_case = NOISE_ONLY;
    end else begin
      source_case = -1;
    end
  endtask

  // File index of the sample that lies a number of samples (2.048 Msps) into the null
  function automatic int null_sample(int index, int into_null);
    int position;
    position = sample_length[index] - 2 * int'(expected_word(index, 4)) + 2 * into_null;
    return ((position % sample_length[index]) + sample_length[index]) % sample_length[index];
  endfunction

  // The tuner plays a case with no request, from lead samples before its null
  task automatic play_case(int index, int lead);
    source_case = index;
    source_index = (null_sample(index, 0) - lead + sample_length[index]) % sample_length[index];
  endtask

  always @(posedge clk_root) begin
    bit     qtr_edge;
    longint distance;
    bit     expected_phase;
    bit     judge_phase;

    cycle++;
    s_rst_n      = rst_n;
    s_res_phase  = res_phase;
    s_res_valid  = res_valid;
    s_res_data   = res_data;
    s_gap_retune = gap_retune;
    s_gap_freq   = gap_freq;
    s_ready      = res_ready;
    s_sync       = dfe_sync;
    s_ack        = gap_ack;
    s_window     = gap_window;
    if (s_res_valid === 1'b1) valid_edges++;

    if (!finished && watchdog_limit != 0 && cycle > watchdog_limit) begin
      fail("watchdog: run too long");
      stop_requested = 1;
    end
    if (!finished && deadline != 0 && cycle > deadline) begin
      fail({"timed out waiting for ", deadline_what});
      stop_requested = 1;
    end

    if (monitors_on) if (!watch(M_SCAN_OUT, scan_out === 8'h00))
        monitor_fail(M_SCAN_OUT, $sformatf("scan_out %h", scan_out));

    // Core reset
    if (s_rst_n !== 1'b1) begin
      if (monitors_on)
        if (!watch(M_RESET, s_gap_retune === 1'b0 && s_res_valid === 1'b0 && s_res_phase === 1'b0))
          monitor_fail(M_RESET, $sformatf("gap_retune %b res_valid %b res_phase %b",
                                          s_gap_retune, s_res_valid, s_res_phase));
      history_valid = 0;
      phase_known = 0;
      stall_pending = 0;
      current_words = 0;
    end else if (monitors_on) begin
      // res_phase
      if (s_res_phase === 1'b1) phase_pulses++;
      if (history_valid && s_res_phase === 1'b1)
        if (!watch(M_PHASE_SPACING, p_res_phase !== 1'b1))
          monitor_fail(M_PHASE_SPACING, "high in two cycles in a row");
      if (phase_known) begin
        distance = cycle - sync_edge;
        judge_phase = 1;
        if (distance == 1 && old_phase_known) expected_phase = (cycle % 2) == (old_qtr_mod % 2);
        else if (distance == 2 || distance == 4) expected_phase = 0;
        else if (distance == 3 && old_phase_known) expected_phase = !phase_changed;
        else if (distance >= 5) expected_phase = (distance % 2) == 1;
        else judge_phase = 0;
        if (judge_phase)
          if (!watch(M_PHASE_ALIGN, s_res_phase === expected_phase))
            monitor_fail(M_PHASE_ALIGN, $sformatf("res_phase %b at E%0d after dfe_sync", s_res_phase, distance));
      end

      // Result stream outputs move only at clk_half edges
      if (history_valid && p_res_phase !== 1'b1)
        if (!watch(M_STREAM_EDGE, s_res_valid === p_res_valid && (s_res_valid !== 1'b1 || s_res_data === p_res_data)))
          monitor_fail(M_STREAM_EDGE, $sformatf("res_valid %b->%b res_data %h->%h",
                                                p_res_valid, s_res_valid, p_res_data, s_res_data));

      // Gap handshake
      if (history_valid && p_gap_retune === 1'b1 && s_gap_retune === 1'b1)
        if (!watch(M_FREQ_STABLE, s_gap_freq === p_gap_freq))
          monitor_fail(M_FREQ_STABLE, $sformatf("%h -> %h", p_gap_freq, s_gap_freq));
      if (history_valid && s_gap_retune === 1'b1 && p_gap_retune !== 1'b1) begin
        retune_rises++;
        retune_rise_cycle = cycle;
        if (barred_on && s_gap_freq === barred_code) barred_requests++;
        if (!watch(M_REQUEST_GAP, quiet_edges >= 4))
          monitor_fail(M_REQUEST_GAP, $sformatf("%0d quiet cycles", quiet_edges));
        if (!watch(M_REQUEST_WINDOW, p_window === 1'b1 || pp_window === 1'b1))
          monitor_fail(M_REQUEST_WINDOW, "gap_window was low");
      end
      if (history_valid && s_gap_retune !== 1'b1 && p_gap_retune === 1'b1) begin
        retune_falls++;
        retune_fall_cycle = cycle;
      end

      // Result stream at clk_half edges
      if (s_res_phase === 1'b1) begin
        if (stall_pending)
          if (!watch(M_STALL, s_res_valid === 1'b1 && s_res_data === stall_data))
            monitor_fail(M_STALL, $sformatf("res_valid %b res_data %h, held %h", s_res_valid, s_res_data, stall_data));
        if (s_res_valid === 1'b1 && s_ready === 1'b1) take_word(s_res_data);
        stall_pending = s_res_valid === 1'b1 && s_ready !== 1'b1;
        if (stall_pending) stalls++;
        stall_data = s_res_data;
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        case (ready_mode)
          READY_RANDOM: next_ready = ready_lfsr[1:0] != 2'b00;
          READY_LOW:    next_ready = 1'b0;
          default:      next_ready = 1'b1;
        endcase
      end
      history_valid = 1;
    end

    if (s_gap_retune === 1'b1 || s_ack === 1'b1) quiet_edges = 0;
    else quiet_edges++;

    // DFE: one sample every five clk_qtr edges of the bench's phase
    qtr_edge = (cycle % 4) == longint'(qtr_mod);
    if (s_sync === 1'b1) begin
      old_phase_known = phase_known;
      old_qtr_mod = qtr_mod;
      qtr_mod = int'((cycle + 1) % 4);
      phase_changed = !phase_known || qtr_mod != old_qtr_mod;
      sync_edge = cycle;
      sync_samples = samples_loaded;
      phase_known = s_rst_n === 1'b1;
    end
    if (qtr_edge) begin
      sample_wait--;
      next_valid = 1'b0;
      if (sample_wait <= 0) begin
        sample_wait = 5;
        next_valid = 1'b1;
        samples_loaded++;
        sample_load_edge = cycle;
        sample_load_index = source_case >= 0 ? source_index : -1;
        if (source_case >= 0) begin
          {next_i, next_q} = sample_memory[source_case * SAMPLE_SPACE + source_index][23:0];
          source_index = source_index + 1 >= sample_length[source_case] ? 0 : source_index + 1;
        end else begin
          {next_i, next_q} = 24'h0;
        end
      end
    end

    // Tuner
    case (tuner_state)
      TUNER_IDLE:
        if (s_gap_retune === 1'b1 && !tuner_last_retune) begin
          tuner_freq = s_gap_freq;
          if (request_count < 256) request_log[request_count] = s_gap_freq;
          request_count++;
          tuner_count = tune_delay + (tune_spread > 0 ? random_below(tune_spread) : 0);
          tuner_state = TUNER_TUNING;
        end
      TUNER_TUNING:
        if (s_gap_retune !== 1'b1) begin
          tuner_cancels++;
          tuner_state = TUNER_IDLE;
        end else if (--tuner_count <= 0) begin
          select_source(tuner_freq);
          tuner_acks++;
          tuner_state = TUNER_ON;
        end
      TUNER_ON:
        if (s_gap_retune !== 1'b1) begin
          tuner_count = RELEASE_DELAY;
          tuner_state = TUNER_RELEASE;
        end
      default:
        if (--tuner_count <= 0) tuner_state = TUNER_IDLE;
    endcase
    tuner_last_retune = s_gap_retune === 1'b1;

    pp_window = p_window;
    p_window = s_window;
    p_res_phase = s_res_phase;
    p_res_valid = s_res_valid;
    p_res_data = s_res_data;
    p_gap_retune = s_gap_retune;
    p_gap_freq = s_gap_freq;

    // Nonblocking, so that the gated clocks of this edge still see the old values
    dfe_valid <= next_valid;
    dfe_i <= next_i;
    dfe_q <= next_q;
    res_ready <= next_ready;
    tuner_ack <= tuner_state == TUNER_ON || tuner_state == TUNER_RELEASE;

    -> tick;
    if (progress != words_taken + record_count + tuner_acks + tuner_cancels + retune_rises + retune_falls) begin
      progress = words_taken + record_count + tuner_acks + tuner_cancels + retune_rises + retune_falls;
      -> change;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // Long waits sleep instead of waking at every edge
  task automatic pause(int count);
    #(real'(count) * period_ns);
  endtask

  task automatic arm(longint count, string what);
    deadline = cycle + count;
    deadline_what = what;
  endtask

  task automatic disarm();
    deadline = 0;
  endtask

  // dfe_sync sampled at E0 puts the common edges on E1 + 4m, E1 = qtr_mod + shift
  task automatic send_dfe_sync(int shift);
    int target;
    @(tick);
    target = (qtr_mod + shift) % 4;
    while (((cycle + 2) % 4) != longint'(target)) @(tick);
    #1 dfe_sync = 1'b1;
    @(tick);
    #1 dfe_sync = 1'b0;
  endtask

  task automatic set_window(logic value);
    @(tick);
    #1 gap_window = value;
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  bit apb_burst = '0;
  bit apb_reset_seen = '0;
  int apb_last_waits = 0;

  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
    apb_reset_seen = 1;
  end

  always @(posedge pclk)
    if (monitors_on && presetn === 1'b1 && !(psel === 1'b1 && penable === 1'b1))
      if (!watch(M_APB_PHASE, pready !== 1'b1 && pslverr !== 1'b1))
        monitor_fail(M_APB_PHASE, $sformatf("pready %b pslverr %b with psel %b penable %b",
                                            pready, pslverr, psel, penable));

  // One transfer at a time, requested by apb_transfer. In a burst, transfers
  // follow each other with no idle cycle.
  bit          apb_busy = '0;
  bit          apb_write = '0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_write_data = '0;
  logic [31:0] apb_read_data = '0;
  bit          apb_error = '0;
  bit          apb_dropped = '0;

  initial forever begin
    int waits;
    wait (apb_busy);
    apb_read_data = '0;
    apb_error = 0;
    apb_dropped = 0;
    waits = 0;
    if (!(apb_burst && psel === 1'b1)) @(posedge pclk);
    apb_reset_seen = 0;
    #1;
    if (presetn !== 1'b1) begin
      apb_dropped = 1;
    end else begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_write;
      paddr = apb_address;
      pwdata = apb_write ? apb_write_data : 32'h0;
      @(posedge pclk);
      if (apb_reset_seen) apb_dropped = 1;
      else #1 penable = 1'b1;
      while (!apb_dropped) begin
        @(posedge pclk);
        if (apb_reset_seen) apb_dropped = 1;
        else if (pready === 1'b1) break;
        else if (++waits > APB_MAX_WAITS) begin
          fail($sformatf("APB access to %h: no pready after %0d cycles", apb_address, waits));
          break;
        end
      end
      if (!apb_dropped) begin
        apb_read_data = prdata;
        apb_error = pslverr === 1'b1;
        if (!apb_error && waits == 0) fail($sformatf("APB access to %h completed with no wait state", apb_address));
      end
      if (!apb_burst || apb_dropped) begin
        #1;
        psel = 1'b0;
        penable = 1'b0;
      end
    end
    apb_last_waits = waits;
    apb_busy = 0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error, output bit dropped);
    apb_write = write;
    apb_address = address;
    apb_write_data = data_in;
    apb_busy = 1;
    wait (!apb_busy);
    data_out = apb_read_data;
    error = apb_error;
    dropped = apb_dropped;
  endtask

  task automatic apb_idle();
    apb_burst = 0;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit error, dropped;
    apb_transfer(1, address, value, data, error, dropped);
    if (error || dropped) fail($sformatf("write %h: pslverr %b dropped %b", address, error, dropped));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error, dropped;
    apb_transfer(0, address, 32'h0, value, error, dropped);
    if (error || dropped) fail($sformatf("read %h: pslverr %b dropped %b", address, error, dropped));
  endtask

  function automatic logic [11:0] table_address(int entry, int word);
    return ADDR_TABLE + 12'(16 * entry + 4 * word);
  endfunction

  task automatic read_step(output int step, output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    step = int'(status[19:16]);
  endtask

  // Poll STATUS until the visit step reaches at least the given one
  task automatic wait_step(int step, longint limit, string what);
    logic [31:0] status;
    int now;
    longint start;
    start = cycle;
    forever begin
      read_step(now, status);
      if (now >= step && now <= 4) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, cycle - start));
        return;
      end
      pause(2000);
    end
    check(1, $sformatf("%s: STATUS step %0d after %0d cycles", what, now, cycle - start));
  endtask

  task automatic wait_records(int count, longint limit, string what);
    arm(limit, what);
    while (record_count < count) @(change);
    disarm();
  endtask

  // Long waits log every change of the visit step
  task automatic follow_visits(int count, longint limit, string what);
    logic [31:0] status;
    int step;
    int last;
    longint start;
    start = cycle;
    last = -1;
    while (record_count < count) begin
      read_step(step, status);
      if (step != last) $display("step  %0d at cycle %0d (STATUS %h, %0d records)", step, cycle, status, record_count);
      last = step;
      if (cycle - start > limit) begin
        fail($sformatf("timed out waiting for %s (STATUS %h)", what, status));
        return;
      end
      pause(5000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset and start-up

  task automatic drive_idle();
    rst_n = 1'b0;
    presetn = 1'b0;
    dfe_i = '0;
    dfe_q = '0;
    dfe_valid = 1'b0;
    dfe_sync = 1'b0;
    gap_window = 1'b0;
    res_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tuner_ack = 1'b0;
    late_ack = 1'b0;
    next_i = '0;
    next_q = '0;
    next_valid = 1'b0;
    next_ready = 1'b1;
  endtask

  task automatic wait_core_running(string what);
    int pulses;
    pulses = phase_pulses;
    arm(400, {what, ": res_phase after rst_n release"});
    while (phase_pulses < pulses + 4) @(tick);
    disarm();
  endtask

  // Poll STATUS until the core answers and the table clear is over
  task automatic wait_table_clear(output bit clear_seen, output int errors_seen);
    logic [31:0] status;
    bit error, dropped;
    clear_seen = 0;
    errors_seen = 0;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      apb_transfer(0, ADDR_STATUS, 32'h0, status, error, dropped);
      if (error) errors_seen++;
      else if (status[1]) clear_seen = 1;
      else return;
    end
    fail("core not ready after 1000 STATUS reads");
  endtask

  task automatic start_up(bit send_sync);
    bit clear_seen;
    int errors_seen;
    cycles(2);
    monitors_on = 1;
    cycles(20);
    #3.7 rst_n = 1'b1;
    @(posedge pclk);
    #7 presetn = 1'b1;
    wait_core_running("start-up");
    if (send_sync) send_dfe_sync(0);
    wait_table_clear(clear_seen, errors_seen);
  endtask

  task automatic program_entry(int entry, int index);
    write_register(table_address(entry, WORD_FREQ), ENABLE | 32'(case_code(index)));
  endtask

  task automatic start_scanning();
    set_window(1'b1);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Record checks

  function automatic int find_fib(int record, int fib, int index);
    for (int candidate = 0; candidate < FIB_WORDS * 2; candidate++) begin
      bit same;
      same = 1;
      for (int word = 0; word < FIB_WORDS; word++)
        if (record_store[record][3 + FIB_WORDS * fib + word] !== expected_word(index, 5 + FIB_WORDS * candidate + word))
          same = 0;
      if (same) return candidate;
    end
    return -1;
  endfunction

  task automatic check_header(int record, int words, int entry, int status, int fibs, logic [15:0] eid,
                              logic [15:0] code, string label);
    logic [31:0] header;
    logic [31:0] identity;
    header = record_store[record][0];
    identity = record_store[record][1];
    check(header[31:24] == 8'hB5 && int'(header[21:16]) == entry,
          $sformatf("%s: record tag %h, entry %0d (expected %0d)", label, header[31:24], header[21:16], entry));
    check(int'(header[2:0]) == status, $sformatf("%s: status %0d (expected %0d)", label, header[2:0], status));
    check(int'(header[11:8]) == fibs, $sformatf("%s: %0d FIBs (expected %0d)", label, header[11:8], fibs));
    if (words >= 2)
      check(identity == {eid, code}, $sformatf("%s: EId %h code %h (expected %h %h)", label, identity[31:16],
                                               identity[15:0], eid, code));
  endtask

  // Header and FIBs of one record of a case; words is how many have arrived
  task automatic check_record_words(int record, int words, int entry, int index, string label);
    int fibs;
    int bad_fib;
    int bad_word;
    fibs = expected_fibs(index);
    check_header(record, words, entry, expected_status(index), fibs, expected_eid(index), case_code(index), label);
    if (words >= 3 && expected_status(index) == STATUS_OK) check_quality(record_store[record][2], index, label);
    if (words >= 3 && expected_status(index) != STATUS_OK)
      check(record_store[record][2][15:0] == 16'h0,
            $sformatf("%s: link quality %h is 0 without a decoded FIC", label, record_store[record][2][15:0]));
    if (int'(record_store[record][0][11:8]) != fibs) return;
    bad_fib = -1;
    bad_word = -1;
    for (int word = 0; word < FIB_WORDS * fibs && 3 + word < words; word++)
      if (bad_fib < 0 && record_store[record][3 + word] !== expected_word(index, 5 + word)) begin
        bad_fib = word / FIB_WORDS;
        bad_word = word % FIB_WORDS;
      end
    if (bad_fib < 0) begin
      if (fibs > 0)
        check(1, $sformatf("%s: FIB words match the model (%0d of %0d words)", label,
                           words - 3 < FIB_WORDS * fibs ? words - 3 : FIB_WORDS * fibs, FIB_WORDS * fibs));
    end else begin
      fail($sformatf("%s: FIB %0d word %0d is %h, expected %h (the FIB equals model FIB %0d)", label,
                     bad_fib, bad_word, record_store[record][3 + FIB_WORDS * bad_fib + bad_word],
                     expected_word(index, 5 + FIB_WORDS * bad_fib + bad_word), find_fib(record, bad_fib, index)));
    end
  endtask

  task automatic check_record(int record, int entry, int index, string label);
    if (record >= record_count || record >= RECORD_SLOTS) begin
      fail($sformatf("%s: record %0d missing", label, record));
      return;
    end
    check_record_words(record, record_length[record], entry, index, label);
  endtask

  // Set around the checks of a visit that the fixed-point model follows bit for bit
  bit exact_visit = 0;

  // QUALITY of a decoded visit. In the model the guard correlation finds the
  // offset within 1.5 Hz at 12 dB, and the field rounds to 1/256 carrier
  // (3.9 Hz), so it stays within one unit of the tuner's offset.
  //
  // For a small phase error e the plan's | |Re| - |Im| | / (|Re| + |Im|) is about
  // |e|, whose mean is sqrt(2 q / pi) for a Gaussian error of power q. The model
  // starts its windows 32 samples inside the guard and the block at the measured
  // timing. A window a few samples late reads higher (6 % at 2 samples and 10 %
  // at 4 in the model), so we accept 95 % to 120 % of that figure. An exact visit
  // is held to the model's words instead.
  task automatic check_quality(logic [31:0] quality, int index, string label);
    real offset, target, expected;
    int lowest, highest;
    if (exact_visit && exact_offset_known(index)) begin
      check_exact_quality(quality, index, label);
      if (exact_quality_known(index)) return;
    end else begin
      offset = real'($signed(quality[31:16]));
      target = expected_offset(index);
      check(offset - target <= 1.0 && target - offset <= 1.0,
            $sformatf("%s: carrier offset %0d/256 carrier, tuner %0d Hz = %.2f/256", label,
                      $signed(quality[31:16]), $signed(expected_word(index, 3)), target));
    end
    if (model_phase_error(index) == 0.0) return;
    expected = 65536.0 * $sqrt(2.0 * model_phase_error(index) / 3.14159265);
    lowest = int'(0.95 * expected);
    highest = int'(1.20 * expected);
    check(int'(quality[15:0]) >= lowest && int'(quality[15:0]) <= highest,
          $sformatf("%s: link quality %0d within %0d to %0d", label, quality[15:0], lowest, highest));
  endtask

  task automatic check_exact_quality(logic [31:0] quality, int index, string label);
    bit offset_match [2];
    bit both_match [2];
    for (int phase = 0; phase < 2; phase++) begin
      offset_match[phase] = quality[31:16] == exact_offset(index, phase);
      both_match[phase] = offset_match[phase] && quality[15:0] == exact_quality(index, phase);
    end
    check(offset_match[0] || offset_match[1],
          $sformatf("%s: carrier offset %0d/256 carrier, model %0d or %0d", label, $signed(quality[31:16]),
                    $signed(exact_offset(index, 0)), $signed(exact_offset(index, 1))));
    if (exact_quality_known(index))
      check(both_match[0] || both_match[1],
            $sformatf("%s: link quality %0d, model %0d or %0d (offset %0d or %0d)", label, quality[15:0],
                      exact_quality(index, 0), exact_quality(index, 1), $signed(exact_offset(index, 0)),
                      $signed(exact_offset(index, 1))));
  endtask

  // Table words after a completed visit
  task automatic check_table(int record, int entry, int index, int visits, string label);
    logic [31:0] result, quality, count, expected;
    read_register(table_address(entry, WORD_RESULT), result);
    read_register(table_address(entry, WORD_QUALITY), quality);
    read_register(table_address(entry, WORD_VISITS), count);
    expected = {expected_eid(index), 16'h0} | (32'(expected_fibs(index)) << 8) | 32'(expected_status(index));
    check(result == expected, $sformatf("%s: RESULT %h (expected %h)", label, result, expected));
    if (record >= 0 && record < record_count && record < RECORD_SLOTS)
      check(quality == record_store[record][2],
            $sformatf("%s: QUALITY %h equals record word 2 %h", label, quality, record_store[record][2]));
    if (expected_status(index) == STATUS_OK) check_quality(quality, index, label);
    check(count[15:0] == 16'(visits), $sformatf("%s: VISITS %0d (expected %0d)", label, count[15:0], visits));
  endtask

  task automatic check_events(int ended, int abandoned, string label);
    logic [31:0] events;
    read_register(ADDR_PERF_EVENTS, events);
    check(int'(events[7:0]) == ended && int'(events[15:8]) == abandoned && events[31:16] == 16'h0,
          $sformatf("%s: PERF_EVENTS %h (%0d ended, %0d abandoned, %0d dropped, %0d missed; expected %0d, %0d, 0, 0)",
                    label, events, events[7:0], events[15:8], events[23:16], events[31:24], ended, abandoned));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Each byte of a word read from the write slot is its old or its new value
  function automatic bit bytes_old_or_new(logic [31:0] data, logic [31:0] old_word, logic [31:0] new_word);
    for (int lane = 0; lane < 4; lane++)
      if (data[8 * lane +: 8] !== old_word[8 * lane +: 8] && data[8 * lane +: 8] !== new_word[8 * lane +: 8])
        return 0;
    return 1;
  endfunction

  task automatic read_fib_word(int slot, int word, output logic [31:0] data);
    read_register(ADDR_FIB + 12'(32 * slot + 4 * word), data);
  endtask

  // FIB window against a case's FIBs, slot by slot
  task automatic check_fib_slots(int first_slot, int fibs, int index, string label);
    logic [31:0] data;
    int bad;
    if (index < 0 || index >= CASES) begin
      fail($sformatf("%s: no case for the slots from %0d", label, first_slot));
      return;
    end
    bad = 0;
    for (int fib = 0; fib < fibs; fib++)
      for (int word = 0; word < FIB_WORDS; word++) begin
        read_fib_word((first_slot + fib) % 32, word, data);
        if (data !== expected_word(index, 5 + FIB_WORDS * fib + word)) begin
          if (bad < 3) $display("note  %s: slot %0d word %0d reads %h, expected %h", label, (first_slot + fib) % 32,
                                word, data, expected_word(index, 5 + FIB_WORDS * fib + word));
          bad++;
        end
      end
    check(bad == 0 && fibs > 0, $sformatf("%s: FIB window slots %0d to %0d hold the %0d FIBs (%0d words wrong)",
                                          label, first_slot, (first_slot + fibs - 1) % 32, fibs, bad));
  endtask

  // Trellis steps of one frame: four blocks of 768 bits and 6 tail bits
  localparam int FRAME_STEPS = 4 * (768 + 6);

  // The acquisition PRS needs at least its six passes (derotation, FFT of 11
  // passes of 512 cycles, search, product, IFFT, peak), and a FIC symbol its FFT
  // and two demodulation passes of 768 cycles. Both must end within the guard.
  localparam int ACQUISITION_PASSES = 4 * 1024 + 2 * 11 * 512;
  localparam int FIC_PASSES = 11 * 512 + 2 * 768;
  localparam int GUARD_CYCLES = 504 * 40;

  task automatic run_workload();
    logic [31:0] symbol, acquisition, busy, bits, starve, value, status, ring;
    logic [31:0] old_words [12][FIB_WORDS];
    int step, slot, word, reads, wrong;
    require_case(WORKLOAD);
    start_up(1);
    program_entry(9, WORKLOAD);
    start_scanning();

    // Visit steps as they happen
    arm(2000, "the first request");
    while (retune_rises < 1) @(change);
    disarm();
    read_step(step, status);
    check(step == STEP_REQUEST && status[0] && status[13:8] == 6'd9,
          $sformatf("request step while gap_ack is pending (STATUS %h)", status));
    arm(2000, "the first gap_ack");
    while (tuner_acks < 1) @(change);
    disarm();
    read_step(step, status);
    check(step == STEP_ACQUIRE && status[0], $sformatf("acquire step after gap_ack (STATUS %h)", status));
    wait_step(STEP_DECODE, 1_200_000, "workload acquisition");

    // The acquisition PRS is the only symbol so far
    read_register(ADDR_PERF_SYMBOL, acquisition);
    check(acquisition[15:0] >= ACQUISITION_PASSES && acquisition[15:0] <= GUARD_CYCLES,
          $sformatf("acquisition PRS took %0d cycles, within %0d to %0d", acquisition[15:0], ACQUISITION_PASSES,
                    GUARD_CYCLES));
    write_register(ADDR_PERF_SYMBOL, 32'h0);

    // The decoder fills slots 0 to 11 of the empty ring. Words of the write slot
    // are read while it fills, so some reads meet the decoder's writes. The poll
    // stops at the last FIB, to leave the APB free for the finish step.
    for (int fib = 0; fib < 12; fib++)
      for (int index = 0; index < FIB_WORDS; index++) read_fib_word(fib, index, old_words[fib][index]);
    reads = 0;
    wrong = 0;
    word = 0;
    arm(1_300_000, "the FIBs of the workload visit");
    forever begin
      read_register(ADDR_RING, ring);
      if (ring[21:16] >= 11 || retune_falls > 0) break;
      if (ring[21:16] == 0) begin
        pause(2000);
        continue;
      end
      slot = int'(ring[4:0]);
      if (slot < 12) begin
        read_fib_word(slot, word, value);
        reads++;
        if (!bytes_old_or_new(value, old_words[slot][word],
                              expected_word(WORKLOAD, 5 + FIB_WORDS * slot + word))) begin
          if (wrong < 3) $display("note  write slot %0d word %0d reads %h, old %h, new %h", slot, word, value,
                                  old_words[slot][word], expected_word(WORKLOAD, 5 + FIB_WORDS * slot + word));
          wrong++;
        end
        word = (word + 1) % FIB_WORDS;
      end
    end
    check(wrong == 0 && reads > 0,
          $sformatf("%0d reads of the write slot while the decoder fills it, %0d with bytes neither old nor new",
                    reads, wrong));

    // The finish step lasts about ten cycles, so only a read at once after
    // gap_retune falls can find it. A later read must find the block idle.
    while (retune_falls < 1) @(change);
    disarm();
    read_step(step, status);
    check(status[0] ? step == STEP_FINISH : step == STEP_IDLE,
          $sformatf("finish step or idle when gap_retune falls (STATUS %h)", status));
    wait_records(1, 20000, "the workload record");
    check(request_log[0] == case_code(WORKLOAD), $sformatf("gap_freq %h on the first request", request_log[0]));
    exact_visit = 1;
    check_record(0, 9, WORKLOAD, "workload");
    check_table(0, 9, WORKLOAD, 1, "workload");
    exact_visit = 0;
    read_register(ADDR_STATUS, value);
    check(value[13:8] == 6'd9, $sformatf("STATUS entry field %0d", value[13:8]));
    check_fib_slots(0, int'(record_store[0][0][11:8]), WORKLOAD, "workload");

    read_register(ADDR_PERF_SYMBOL, symbol);
    read_register(ADDR_PERF_BUSY, busy);
    read_register(ADDR_PERF_BITS, bits);
    read_register(ADDR_PERF_STARVE, starve);
    check(symbol[15:0] >= FIC_PASSES && symbol[15:0] <= GUARD_CYCLES,
          $sformatf("longest decode-frame symbol took %0d cycles, within %0d to %0d", symbol[15:0], FIC_PASSES,
                    GUARD_CYCLES));

    // The figure covers the acquisition PRS too
    value = symbol[15:0] > acquisition[15:0] ? symbol : acquisition;
    $display("perf  symbol %0d cycles (acquisition %0d, decode %0d), decoder busy %0d, bits %0d, starve %0d",
             value[15:0], acquisition[15:0], symbol[15:0], busy, bits, starve);
    $display("FIGURE symbol_cycles %0d", value[15:0]);
    if (bits != 0) $display("FIGURE viterbi_cycles_per_bit %.3f", real'(busy) / real'(bits));
    check(bits == 32'(FIB_WORDS * 32 * expected_fibs(WORKLOAD)),
          $sformatf("PERF_BITS %0d, the %0d bits of the frame's FIBs", bits, 256 * expected_fibs(WORKLOAD)));

    // 64/ACS_UNITS clk_half cycles per trellis step, ACS_UNITS being 16, 32 or 64
    check(busy == FRAME_STEPS || busy == 2 * FRAME_STEPS || busy == 4 * FRAME_STEPS,
          $sformatf("PERF_BUSY %0d is 1, 2 or 4 cycles for each of the %0d trellis steps", busy, FRAME_STEPS));
    check(starve == 0, $sformatf("PERF_STARVE %0d", starve));
    check_events(1, 0, "workload");

    // Read-only counters ignore writes
    write_register(ADDR_PERF_BITS, 32'h0);
    write_register(ADDR_PERF_STARVE, 32'hFFFF_FFFF);
    write_register(ADDR_PERF_EVENTS, 32'h0);
    read_register(ADDR_PERF_BITS, value);
    check(value == bits, $sformatf("PERF_BITS read-only (%0d)", value));
    read_register(ADDR_PERF_EVENTS, value);
    check(value == 32'h0000_0001, $sformatf("PERF_EVENTS read-only (%h)", value));

    // Clearing writes
    write_register(ADDR_PERF_BUSY, 32'hFFFF_FFFF);
    read_register(ADDR_PERF_BUSY, busy);
    read_register(ADDR_PERF_BITS, bits);
    read_register(ADDR_PERF_STARVE, starve);
    check(busy == 0 && bits == 0 && starve == 0, "a PERF_BUSY write clears PERF_BUSY, PERF_BITS and PERF_STARVE");
    write_register(ADDR_PERF_SYMBOL, 32'hFFFF_FFFF);
    read_register(ADDR_PERF_SYMBOL, value);
    check(value[15:0] == 0, $sformatf("a PERF_SYMBOL write clears it (%0d)", value[15:0]));
  endtask

  // The offset cases also carry the stream checks: the records stall until the
  // ring is full, then stream with res_ready toggling while dfe_sync moves the
  // phase four times, and the visit after that must still decode. The two-path
  // case comes second, and its large timing offset must not carry over into the
  // visits after it.
  task automatic run_offsets();
    logic [31:0] status, ring;
    int entries [4];
    int indices [4];
    int shifts [4];
    int step, which, phase_requests, records;
    int visits [4];
    int last [4];
    longint start;
    entries = '{3, 10, 17, 40};
    indices = '{OFFSET_NEG455, TWO_PATHS, OFFSET_PLUS2, OFFSET_NEAR_HALF};
    foreach (indices[slot]) require_case(indices[slot]);
    foreach (indices[slot]) if (!case_loaded[indices[slot]]) return;
    ready_mode = READY_LOW;
    start_up(1);
    foreach (entries[slot]) program_entry(entries[slot], indices[slot]);
    start_scanning();

    // Stalled stream: the ring fills and the scanner waits
    start = cycle;
    forever begin
      read_step(step, status);
      if (status[2]) break;
      if (cycle - start > 5_000_000) begin
        fail($sformatf("no STATUS.RING_WAIT (STATUS %h)", status));
        return;
      end
      pause(20000);
    end
    read_register(ADDR_RING, ring);
    check(1, $sformatf("STATUS.RING_WAIT after %0d cycles (STATUS %h, RING %h)", cycle - start, status, ring));
    check(ring[21:16] == 24, $sformatf("two frames of FIBs held (%0d)", ring[21:16]));
    check(words_taken == 0 && res_valid === 1'b1 && gap_retune === 1'b0,
          "stream stalled on its first word and no request while the ring is full");
    check(request_count == 2, $sformatf("%0d visits before the ring filled", request_count));
    check_fib_slots(0, 12, case_of_code(request_log[0]), "full ring, first visit");
    check_fib_slots(12, 12, case_of_code(request_log[1]), "full ring, second visit");

    // Release with res_ready toggling, and move the phase four times in the first record
    ready_mode = READY_RANDOM;
    arm(2000, "the first words");
    while (words_taken < 3) @(change);
    disarm();
    phase_requests = request_count - (gap_retune === 1'b1 ? 1 : 0);
    shifts = '{1, 2, 3, 0};
    foreach (shifts[index]) begin
      send_dfe_sync(shifts[index]);
      cycles(24);
    end
    check(record_count == 0,
          $sformatf("four dfe_sync phases sent inside the first record (%0d words in)", current_words));
    check_fib_slots(12, 12, case_of_code(request_log[1]), "second visit while the records stream");
    check(record_count < 2, $sformatf("FIB window read while the records streamed (%0d words in)", words_taken));
    wait_records(2, 20000, "the stalled records");
    check(stalls > 0, $sformatf("res_ready toggled (%0d stalled clk_half edges)", stalls));

    // At most three visits were asked for before the phase changes, so the fourth
    // record comes from a visit that listened across or after them
    follow_visits($size(entries), 3_500_000, "a record from every entry");
    read_step(step, status);
    check(!status[2], $sformatf("RING_WAIT clear after the drain (STATUS %h)", status));
    records = record_count > RECORD_SLOTS ? RECORD_SLOTS : record_count;
    visits = '{0, 0, 0, 0};
    for (int record = 0; record < records; record++) begin
      which = 0;
      foreach (indices[slot]) if (case_of_code(request_log[record]) == indices[slot]) which = slot;
      visits[which]++;
      last[which] = record;
      check_record(record, entries[which], indices[which],
                   $sformatf("%s, record %0d", case_name(indices[which]), record));
    end
    foreach (entries[slot])
      if (visits[slot] == 0) fail({case_name(indices[slot]), ": no record"});
      else check_table(last[slot], entries[slot], indices[slot], visits[slot], case_name(indices[slot]));
    check_events(records, 0, "offsets");
  endtask

  // APB reads of ID in a loop, judged against the core reset
  bit  traffic_stop = '0;
  int  traffic_total = 0;
  int  traffic_errors_in_reset = 0;
  int  traffic_good_outside = 0;

  realtime reset_fall_time = 0;

  always @(negedge rst_n) reset_fall_time = $realtime;

  // Transfers that start at least four pclk cycles into the reset are judged
  task automatic apb_traffic();
    logic [31:0] data;
    bit error, dropped;
    bit reset_at_start;
    bit reset_at_end;
    int waits;
    while (!traffic_stop) begin
      reset_at_start = rst_n === 1'b0 && $realtime - reset_fall_time > 80.0;
      apb_transfer(0, ADDR_ID, 32'h0, data, error, dropped);
      reset_at_end = rst_n === 1'b0;
      traffic_total++;
      waits = apb_last_waits;
      if (reset_at_start && reset_at_end) begin
        if (error) traffic_errors_in_reset++;
        else fail($sformatf("read during core reset completed without pslverr (data %h)", data));
        if (waits > 4) fail($sformatf("read during core reset took %0d wait states", waits));
      end else if (!error) begin
        if (data != ID_VALUE) fail($sformatf("ID read %h around the core reset", data));
        else traffic_good_outside++;
      end
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data, status;
    bit error, dropped, clear_seen;
    int errors_seen;
    int step;
    int nonzero;
    int records;
    int partial;
    longint words;
    longint start;
    bit decode_seen;
    require_case(WORKLOAD);
    start_up(1);
    program_entry(2, WORKLOAD);
    start_scanning();
    arm(2000, "the first gap_ack");
    while (tuner_acks < 1) @(change);
    disarm();
    pause(20000);
    read_step(step, status);
    check(status[0] && step >= STEP_ACQUIRE, $sformatf("visit under way before the reset (STATUS %h)", status));

    // rst_n pulse during APB traffic
    traffic_stop = 0;
    fork
      apb_traffic();
      begin
        cycles(300);
        #4.3 rst_n = 1'b0;
        #0.5;
        check(gap_retune === 1'b0 && res_valid === 1'b0 && res_phase === 1'b0,
              $sformatf("at once in reset: gap_retune %b res_valid %b res_phase %b", gap_retune, res_valid, res_phase));
        cycles(100);
        traffic_stop = 1;
      end
    join
    check(traffic_errors_in_reset >= 3,
          $sformatf("APB reads in core reset end with pslverr (%0d of %0d reads, %0d good outside)",
                    traffic_errors_in_reset, traffic_total, traffic_good_outside));

    // A table read and a CTRL read in the first pclk cycle after release
    @(posedge pclk);
    #3 rst_n = 1'b1;
    apb_transfer(0, table_address(2, WORD_FREQ), 32'h0, data, error, dropped);
    check(!dropped && (error || data == 32'h0),
          $sformatf("table read in the first cycle after release: pslverr %b data %h", error, data));
    apb_transfer(0, ADDR_CTRL, 32'h0, data, error, dropped);
    check(!dropped && (error || data[0] == 1'b0),
          $sformatf("CTRL read right after release: pslverr %b data %h", error, data));

    wait_table_clear(clear_seen, errors_seen);
    check(clear_seen, $sformatf("STATUS.TABLE_CLEAR seen during the clear (%0d early pslverr)", errors_seen));
    nonzero = 0;
    for (int address = 0; address < 256; address++) begin
      read_register(ADDR_TABLE + 12'(4 * address), data);
      if (data != 0) nonzero++;
    end
    check(nonzero == 0, $sformatf("all 256 table words read 0 after the clear (%0d not)", nonzero));
    read_register(ADDR_CTRL, data);
    check(data[0] == 1'b0, "CTRL.SCAN_ENABLE 0 after the core reset");
    read_register(ADDR_RING, data);
    check(data[21:16] == 0, $sformatf("FIB ring empty after the core reset (RING %h)", data));

    // No dfe_sync yet: the null passes by within the time-out, but capture must ignore it
    records = record_count;
    ready_mode = READY_LOW;
    write_register(ADDR_TIMEOUT, 32'd200);
    program_entry(2, WORKLOAD);
    write_register(ADDR_CTRL, 32'h1);
    decode_seen = 0;
    start = cycle;
    while (res_valid !== 1'b1 && cycle - start < 400_000) begin
      read_step(step, status);
      if (step == STEP_DECODE) decode_seen = 1;
      pause(4000);
    end
    check(res_valid === 1'b1, $sformatf("visit without dfe_sync ended after %0d cycles", cycle - start));
    check(!decode_seen, "no decode step without dfe_sync");

    // Let part of its record out, then reset the core
    words = words_taken;
    ready_mode = READY_ALWAYS;
    while (words_taken == words) @(change);
    ready_mode = READY_LOW;
    cycles(8);
    partial = current_words;
    check_header(records, partial, 2, STATUS_NO_SIGNAL, 0, 16'h0, case_code(WORKLOAD), "visit without dfe_sync");
    #4.3 rst_n = 1'b0;
    #0.5;
    check(res_valid === 1'b0 && gap_retune === 1'b0, "res_valid and gap_retune low at once in mid-record reset");
    cycles(40);
    #2.1 rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_core_running("core_reset");
    words = words_taken;
    wait_table_clear(clear_seen, errors_seen);
    pause(2000);
    check(words_taken == words && record_count == records && res_valid === 1'b0,
          $sformatf("the record in progress is lost (%0d of 3 words sent, %0d after the reset)", partial,
                    words_taken - words));
    read_register(ADDR_RING, data);
    check(data[21:16] == 0, $sformatf("FIB ring empty after the reset (RING %h)", data));

    // With dfe_sync the next visit acquires
    program_entry(2, WORKLOAD);
    write_register(ADDR_CTRL, 32'h1);
    send_dfe_sync(1);
    wait_step(STEP_DECODE, 1_000_000, "visit after dfe_sync");
  endtask

  task automatic pulse_apb_reset(bit long_pulse, int delay);
    @(posedge pclk);
    while (!(psel === 1'b1 && penable === 1'b1)) @(posedge pclk);
    repeat (delay) @(posedge pclk);
    #18 presetn = 1'b0;
    if (long_pulse) #105;
    else #7;
    presetn = 1'b1;
  endtask

  // Each trial cuts one transfer with presetn: a short or a long pulse, one to
  // four cycles into the access phase, of a write to TIMEOUT or a table word,
  // or of a read of the FIB window or a table word.
  task automatic run_apb_reset();
    logic [31:0] data, result, stored, status, value;
    logic [31:0] old_quality, old_timeout;
    logic [11:0] target;
    bit error, dropped, hit, good, long_pulse, write;
    int step, falls, delay;
    require_case(WORKLOAD);
    start_up(1);
    program_entry(0, WORKLOAD);
    old_quality = 32'h5A5A_0000;
    old_timeout = 32'(TIMEOUT_RESET);
    write_register(table_address(5, WORD_QUALITY), old_quality);
    start_scanning();
    arm(2000, "the first gap_ack");
    while (tuner_acks < 1) @(change);
    disarm();
    falls = retune_falls;

    for (int trial = 0; trial < 16; trial++) begin
      long_pulse = trial[0];
      write = !trial[1];
      delay = 1 + trial / 4;
      if (write) begin
        target = trial[2] ? ADDR_TIMEOUT : table_address(5, WORD_QUALITY);
        value = trial[2] ? 32'h0002_0000 + 32'(trial) : 32'hC0DE_0000 + 32'(trial);
      end else begin
        target = trial[2] ? ADDR_FIB + 12'(4 * trial) : table_address(5, WORD_QUALITY);
        value = 32'h0;
      end
      fork
        apb_transfer(write, target, value, data, error, dropped);
        pulse_apb_reset(long_pulse, delay);
      join

      // First pclk cycle after release
      apb_transfer(1, table_address(6, WORD_QUALITY), 32'h6000_0000 + 32'(trial), data, error, hit);
      good = !error && !hit;
      apb_transfer(0, table_address(6, WORD_QUALITY), 32'h0, data, error, hit);
      good &= !error && !hit && data == 32'h6000_0000 + 32'(trial);
      read_register(ADDR_ID, data);
      good &= data == ID_VALUE;
      read_register(table_address(5, WORD_QUALITY), stored);
      good &= stored == old_quality || (write && target != ADDR_TIMEOUT && stored == value);
      old_quality = stored;
      read_register(ADDR_TIMEOUT, stored);
      good &= stored[19:0] == old_timeout[19:0] || (write && target == ADDR_TIMEOUT && stored[19:0] == value[19:0]);
      old_timeout = stored;
      check(good, $sformatf("%0s presetn pulse %0d cycles into a %0s of %h (%0s): next transfers right",
                            long_pulse ? "long" : "short", delay, write ? "write" : "read", target,
                            dropped ? "cut" : "done first"));
    end

    read_register(table_address(0, WORD_FREQ), data);
    check(data == (ENABLE | 32'(case_code(WORKLOAD))), $sformatf("entry 0 FREQ intact (%h)", data));
    read_register(table_address(0, WORD_RESULT), result);
    check(result == 0, $sformatf("entry 0 RESULT untouched (%h)", result));
    read_register(ADDR_CTRL, data);
    check(data[0] == 1'b1, "CTRL.SCAN_ENABLE kept");
    check(retune_falls == falls && gap_retune === 1'b1, "gap_retune held through the APB resets");
    read_step(step, status);
    check(status[0] && step >= STEP_ACQUIRE, $sformatf("visit still under way (STATUS %h)", status));
    check_events(0, 0, "apb_reset");
  endtask


  task automatic run_gap_abort();
    logic [31:0] status, result, data;
    longint edges, fall, release_cycle;
    int step, falls, rises, records, cancels, bad;
    localparam logic [31:0] OLD_RESULT = 32'hC0E0_0C01;
    require_case(WORKLOAD);
    start_up(1);
    program_entry(6, WORKLOAD);
    write_register(table_address(6, WORD_RESULT), OLD_RESULT);
    write_register(table_address(7, WORD_FREQ), 32'(case_code(NOISE_ONLY)));
    for (int entry = 5; entry <= 8; entry++)
      for (int word = WORD_RESULT; word <= WORD_VISITS; word++)
        if (entry != 6) write_register(table_address(entry, word), table_pattern(entry, word) & field_mask(word));
    start_scanning();
    arm(2000, "the first gap_ack");
    while (tuner_acks < 1) @(change);
    disarm();
    pause(5000);
    read_step(step, status);
    check(status[0] && step == STEP_ACQUIRE, $sformatf("visit acquiring (STATUS %h)", status));

    // gap_window falls in mid-visit
    falls = retune_falls;
    records = record_count;
    edges = valid_edges;
    set_window(1'b0);
    fall = cycle;
    arm(64, "gap_retune to fall after gap_window");
    while (retune_falls <= falls) @(change);
    disarm();
    check(1, $sformatf("gap_retune falls %0d cycles after gap_window", retune_fall_cycle - fall));
    pause(4000);
    check(record_count == records && valid_edges == edges, "no record from the abandoned visit");

    // The first table access after the abandon is a FREQ write to the next entry,
    // which clears that entry's whole RESULT word and nothing else
    write_register(table_address(7, WORD_FREQ), 32'(case_code(NOISE_ONLY)) | 32'h0000_0100);
    read_register(table_address(7, WORD_RESULT), result);
    check(result == 0, $sformatf("RESULT %h after a FREQ write that follows the abandon", result));
    bad = 0;
    for (int entry = 5; entry <= 8; entry++)
      for (int word = WORD_RESULT; word <= WORD_VISITS; word++)
        if (entry != 6 && !(entry == 7 && word == WORD_RESULT)) begin
          read_register(table_address(entry, word), data);
          if ((data & field_mask(word)) != (table_pattern(entry, word) & field_mask(word))) bad++;
        end
    check(bad == 0, $sformatf("the FREQ write leaves the other words of entries 5 to 8 (%0d changed)", bad));
    read_register(table_address(6, WORD_RESULT), result);
    check(result == (OLD_RESULT | INTERRUPTED),
          $sformatf("RESULT %h keeps %h with the interrupted flag", result, OLD_RESULT));
    read_register(table_address(6, WORD_VISITS), data);
    check(data[15:0] == 0, $sformatf("VISITS %0d after the abandoned visit", data[15:0]));
    check_events(0, 1, "window fall");
    read_step(step, status);
    check(!status[0] && step == STEP_IDLE, $sformatf("sequencer idle with gap_window low (STATUS %h)", status));

    // Request cancelled before gap_ack
    tune_delay = 5000;
    rises = retune_rises;
    cancels = tuner_cancels;
    set_window(1'b1);
    arm(500, "the next request");
    while (retune_rises <= rises) @(change);
    disarm();
    check(gap_freq == case_code(WORKLOAD), $sformatf("request for code %h", gap_freq));
    cycles(50);
    falls = retune_falls;
    set_window(1'b0);
    arm(64, "the request to be cancelled");
    while (retune_falls <= falls) @(change);
    disarm();
    cycles(2);
    check(tuner_cancels == cancels + 1 && gap_ack === 1'b0, "request cancelled before gap_ack");

    // A late gap_ack for the cancelled request, against the rules
    rises = retune_rises;
    cycles(3);
    #1 late_ack = 1'b1;
    cycles(5);
    set_window(1'b1);
    cycles(100);
    check(retune_rises == rises && gap_retune === 1'b0, "no new request while the stale gap_ack is high");
    tune_delay = TUNE_DELAY;
    @(tick);
    #1 late_ack = 1'b0;
    release_cycle = cycle + 1;
    arm(500, "the request after the stale gap_ack");
    while (retune_rises <= rises) @(change);
    disarm();
    check(retune_rise_cycle - release_cycle >= 4,
          $sformatf("new request %0d cycles after gap_ack fell", retune_rise_cycle - release_cycle));
    arm(2000, "gap_ack for the new request");
    while (tuner_acks < 2) @(change);
    disarm();
    wait_step(STEP_ACQUIRE, 20000, "visit after the stale gap_ack");
    read_register(table_address(6, WORD_RESULT), result);
    check(result == (OLD_RESULT | INTERRUPTED), $sformatf("RESULT %h after the cancelled request", result));
    check_events(0, 2, "after the cancelled request");
  endtask

  task automatic run_noise();
    require_case(NOISE_ONLY);
    require_case(NO_DAB);
    if (!case_loaded[NOISE_ONLY] || !case_loaded[NO_DAB]) return;
    start_up(1);

    // 900 units (11.25 ms) let the noise run past a whole test frame (10.02 ms)
    write_register(ADDR_TIMEOUT, 32'd900);
    program_entry(11, NOISE_ONLY);
    program_entry(12, NO_DAB);
    start_scanning();
    follow_visits(2, 1_800_000, "the noise and no-DAB records");
    check(record_store[0][0][21:16] != record_store[1][0][21:16], "one record from each entry");
    for (int record = 0; record < 2; record++) begin
      int entry, index;
      entry = int'(record_store[record][0][21:16]);
      index = entry == 11 ? NOISE_ONLY : NO_DAB;
      check_record(record, entry == 11 ? 11 : 12, index, case_name(index));
      check_table(record, entry == 11 ? 11 : 12, index, 1, case_name(index));
    end
    check(expected_status(NOISE_ONLY) == STATUS_NO_SIGNAL && expected_status(NO_DAB) == STATUS_NO_DAB,
          "model statuses are NO_SIGNAL and NO_DAB");
    check_events(2, 0, "noise");
  endtask

  // The interface document gives TIMEOUT as the wait for a null (APB registers,
  // A visit) and has no rule for a time-out that runs out after the decode
  // frame's null was found. We read it as a host would. Every step of a visit
  // has the whole time-out, counted from the start of the step, so a decode step
  // still running at its end ends the visit with a result and a record. The
  // status rules then apply as written. The FIBs that passed their CRC by then
  // are streamed in order and counted in RESULT, and the first of them carries
  // FIG 0/0, so the visit is OK with the ensemble's EId.
  task automatic run_timeout();
    // The decode step starts about 265,000 cycles after gap_ack, and the middle
    // FIC symbol of the decode frame is decoded from about 1,014,800 to
    // 1,018,900 cycles into it. 993 units (1,016,832 cycles) end the step there.
    localparam int CUT_UNITS = 993;
    localparam int NULL_SAMPLES = 2 * 2656;
    localparam int SYMBOL_SAMPLES = 2 * 2552;
    logic [31:0] result, quality, count, status, ring;
    logic [31:0] busy, bits, starve, later_busy, later_bits;
    longint ack_cycle, symbol_end, cut;
    int fibs, bad;
    real offset, target;
    require_case(WORKLOAD);
    require_case(OFFSET_NEG455);
    if (!case_loaded[WORKLOAD] || !case_loaded[OFFSET_NEG455]) return;
    start_up(1);
    write_register(ADDR_TIMEOUT, 32'(CUT_UNITS));
    program_entry(20, WORKLOAD);
    program_entry(21, OFFSET_NEG455);
    start_scanning();

    // Visit cut by the time-out
    arm(2000, "the first gap_ack");
    while (tuner_acks < 1) @(change);
    disarm();
    ack_cycle = cycle;

    // The next request waits 1,000 cycles for gap_ack, which leaves time to
    // restore TIMEOUT before the next visit starts listening
    tune_delay = 1000;
    arm(1_400_000, "the time-out in the decode frame");
    while (retune_falls < 1) @(change);
    disarm();
    read_register(ADDR_PERF_BUSY, busy);
    read_register(ADDR_PERF_BITS, bits);
    write_register(ADDR_TIMEOUT, 32'(TIMEOUT_RESET));
    check(tuner_acks == 1, "TIMEOUT restored before the next gap_ack");
    cut = retune_fall_cycle;
    symbol_end = ack_cycle + 20 * (LEAD_IN + sample_length[WORKLOAD] + NULL_SAMPLES + 3 * SYMBOL_SAMPLES);
    check(cut > symbol_end && cut - symbol_end <= GUARD_CYCLES,
          $sformatf("time-out ends the visit %0d cycles after the last useful sample of the middle FIC symbol",
                    cut - symbol_end));

    // Record and table words of the cut visit
    wait_records(1, 20000, "the record of the cut visit");
    fibs = int'(record_store[0][0][11:8]);
    check(fibs >= 3 && fibs < 12,
          $sformatf("cut visit: %0d FIBs, at least the 3 of the first FIC symbol and fewer than 12", fibs));
    check_header(0, record_length[0], 20, STATUS_OK, fibs, expected_eid(WORKLOAD), case_code(WORKLOAD),
                 "cut visit");
    bad = 0;
    for (int word = 0; word < FIB_WORDS * fibs; word++)
      if (record_store[0][3 + word] !== expected_word(WORKLOAD, 5 + word)) bad++;
    check(bad == 0, $sformatf("cut visit: the FIBs are the first %0d of the frame, in order (%0d words wrong)",
                              fibs, bad));
    // The first visit after the reset, so the offset is exact
    quality = record_store[0][2];
    offset = real'($signed(quality[31:16]));
    target = expected_offset(WORKLOAD);
    if (exact_offset_known(WORKLOAD))
      check(quality[31:16] == exact_offset(WORKLOAD, 0) || quality[31:16] == exact_offset(WORKLOAD, 1),
            $sformatf("cut visit: carrier offset %0d/256 carrier, model %0d or %0d", $signed(quality[31:16]),
                      $signed(exact_offset(WORKLOAD, 0)), $signed(exact_offset(WORKLOAD, 1))));
    else
      check(offset - target <= 1.0 && target - offset <= 1.0,
            $sformatf("cut visit: carrier offset %0d/256 carrier, tuner %.2f/256", $signed(quality[31:16]), target));
    read_register(table_address(20, WORD_RESULT), result);
    read_register(table_address(20, WORD_QUALITY), quality);
    read_register(table_address(20, WORD_VISITS), count);
    check(result == ({expected_eid(WORKLOAD), 16'h0} | (32'(fibs) << 8) | 32'(STATUS_OK)),
          $sformatf("cut visit: RESULT %h, EId %h, %0d FIBs, OK, not interrupted", result, expected_eid(WORKLOAD),
                    fibs));
    check(quality == record_store[0][2], $sformatf("cut visit: QUALITY %h equals record word 2", quality));
    check(count[15:0] == 16'd1, $sformatf("cut visit: VISITS %0d", count[15:0]));
    check_fib_slots(0, fibs, WORKLOAD, "cut visit");
    check_events(1, 0, "cut visit");

    // The next entry follows, and the decoder stays idle up to its decode frame
    wait_step(STEP_DECODE, 400_000, "visit after the time-out");
    read_register(ADDR_STATUS, status);
    check(request_count == 2 && request_log[1] == case_code(OFFSET_NEG455) && status[13:8] == 6'd21,
          $sformatf("entry %0d (code %h) visited next, expected 21", status[13:8], request_log[1]));
    read_register(ADDR_PERF_BUSY, later_busy);
    read_register(ADDR_PERF_BITS, later_bits);
    check(later_busy == busy && later_bits == bits,
          $sformatf("decoder stopped at the time-out: PERF_BUSY %0d then %0d, PERF_BITS %0d then %0d",
                    busy, later_busy, bits, later_bits));
    check(bits >= 32'(FIB_WORDS * 32 * fibs), $sformatf("PERF_BITS %0d covers the %0d FIBs streamed", bits, fibs));
    write_register(ADDR_PERF_BUSY, 32'h0);

    // A whole decode after the cut one
    wait_records(2, 1_300_000, "the record of the visit after the time-out");
    check_record(1, 21, OFFSET_NEG455, "visit after the time-out");
    check_table(1, 21, OFFSET_NEG455, 1, "visit after the time-out");
    check_fib_slots(fibs, 12, OFFSET_NEG455, "visit after the time-out");
    read_register(ADDR_PERF_BUSY, busy);
    read_register(ADDR_PERF_BITS, bits);
    read_register(ADDR_PERF_STARVE, starve);
    check(bits == 32'(FIB_WORDS * 32 * expected_fibs(OFFSET_NEG455)) && starve == 0 &&
          (busy == FRAME_STEPS || busy == 2 * FRAME_STEPS || busy == 4 * FRAME_STEPS),
          $sformatf("visit after the time-out: PERF_BITS %0d, PERF_BUSY %0d, PERF_STARVE %0d", bits, busy, starve));
    read_register(ADDR_RING, ring);
    check(ring[21:16] == 0 && ring[4:0] == ring[12:8] && int'(ring[4:0]) == (fibs + 12) % 32,
          $sformatf("RING %h: both records sent, the slots of both visits used once", ring));
    check_events(2, 0, "after the time-out");
  endtask


  // Visits that the fixed-point model follows bit for bit. The strong carrier comes
  // first, with the NCO at phase 0 since the reset, and its offset is 0, so the NCO is
  // still at phase 0 for the FIC noise visit. The strong carrier's samples are what the
  // null detector saw before the FIC noise case, as the model assumes.
  //
  // The search tie case needs the null detector to start from zero input, because one
  // sample's shift of its null moves the products it was built on. The tuner therefore
  // goes quiet and the core is reset before that visit.
  task automatic run_fixed_point();
    int indices [3];
    int entries [3];
    bit clear_seen;
    int errors_seen;
    int requests;
    indices = '{STRONG_CARRIER, FIC_NOISE, SEARCH_TIE};
    entries = '{44, 45, 46};
    foreach (indices[slot]) require_case(indices[slot]);
    foreach (indices[slot]) if (!case_loaded[indices[slot]]) return;
    foreach (indices[slot])
      check(exact_quality_known(indices[slot]),
            $sformatf("%s: the model gives the exact link quality", case_name(indices[slot])));
    start_up(1);
    for (int slot = 0; slot < 2; slot++) program_entry(entries[slot], indices[slot]);
    start_scanning();
    follow_visits(2, 3_000_000, "the two fixed-point records");
    exact_visit = 1;
    for (int slot = 0; slot < 2; slot++) begin
      check(request_log[slot] == case_code(indices[slot]),
            $sformatf("visit %0d to code %h, expected %h", slot, request_log[slot], case_code(indices[slot])));
      check_record(slot, entries[slot], indices[slot], case_name(indices[slot]));
      check_table(slot, entries[slot], indices[slot], 1, case_name(indices[slot]));
    end
    exact_visit = 0;
    check_events(2, 0, "fixed_point");

    // Core reset with the tuner quiet, then the search tie visit
    set_window(1'b0);
    source_case = -1;
    pause(3000);
    #4.3 rst_n = 1'b0;
    cycles(40);
    #2.1 rst_n = 1'b1;
    wait_core_running("fixed_point");
    send_dfe_sync(0);
    wait_table_clear(clear_seen, errors_seen);
    program_entry(entries[2], indices[2]);
    requests = request_count;
    start_scanning();
    follow_visits(3, 1_600_000, "the search tie record");
    exact_visit = 1;
    check(request_log[requests] == case_code(indices[2]),
          $sformatf("visit after the reset to code %h, expected %h", request_log[requests], case_code(indices[2])));
    check_record(2, entries[2], indices[2], case_name(indices[2]));
    check_table(2, entries[2], indices[2], 1, case_name(indices[2]));
    exact_visit = 0;
    check_events(1, 0, "search tie");
  endtask

  // Host traffic on the table while visits end
  bit host_stop = '0;
  int host_rounds = 0;

  task automatic host_table_traffic();
    logic [31:0] value, data;
    int entry;
    while (!host_stop) begin
      entry = 40 + host_rounds % 8;
      value = 32'h3C00_0000 ^ (32'(host_rounds) * 32'h0001_0203);
      write_register(table_address(entry, WORD_QUALITY), value);
      read_register(table_address(31, WORD_RESULT), data);
      if (data != 0 && data != 32'h0000_0002) fail($sformatf("entry 31 RESULT read %h during visits", data));
      read_register(table_address(entry, WORD_QUALITY), data);
      if (data != value) fail($sformatf("entry %0d QUALITY %h, written %h", entry, data, value));
      host_rounds++;
    end
  endtask

  task automatic run_apb();
    logic [31:0] data, status, result, visits;
    logic [31:0] masks [4];
    bit error, dropped;
    int bad, falls, rises, records;
    logic [11:0] unmapped [6];
    require_case(WORKLOAD);
    require_case(NOISE_ONLY);
    start_up(1);

    // Reset values and access types
    read_register(ADDR_ID, data);
    check(data == ID_VALUE, $sformatf("ID %h", data));
    write_register(ADDR_ID, 32'h0);
    read_register(ADDR_ID, data);
    check(data == ID_VALUE, "ID is read-only");
    read_register(ADDR_CTRL, data);
    check(data[0] == 1'b0, $sformatf("CTRL reset %h", data));
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    read_register(ADDR_CTRL, data);
    check(data[0] == 1'b1, "CTRL.SCAN_ENABLE writable");
    write_register(ADDR_CTRL, 32'h0);
    read_register(ADDR_STATUS, status);
    check(status[2:0] == 3'b000 && status[19:16] == 4'(STEP_IDLE), $sformatf("STATUS idle %h", status));
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS, data);
    check(data == status, "STATUS is read-only");
    read_register(ADDR_TIMEOUT, data);
    check(data[19:0] == 20'(TIMEOUT_RESET), $sformatf("TIMEOUT reset %0d", data[19:0]));
    write_register(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    read_register(ADDR_TIMEOUT, data);
    check(data[19:0] == 20'hFFFFF, $sformatf("TIMEOUT[19:0] writable (%h)", data));
    write_register(ADDR_TIMEOUT, 32'(TIMEOUT_RESET));
    read_register(ADDR_PEAK_RATIO, data);
    check(data[7:0] == 8'(PEAK_RATIO_RESET), $sformatf("PEAK_RATIO reset %0d", data[7:0]));
    write_register(ADDR_PEAK_RATIO, 32'hFFFF_FFA5);
    read_register(ADDR_PEAK_RATIO, data);
    check(data[7:0] == 8'hA5, $sformatf("PEAK_RATIO writable (%h)", data));
    write_register(ADDR_PEAK_RATIO, 32'(PEAK_RATIO_RESET));
    read_register(ADDR_RING, data);
    check(data[21:16] == 0 && data[4:0] == data[12:8], $sformatf("RING empty %h", data));
    write_register(ADDR_RING, 32'hFFFF_FFFF);
    read_register(ADDR_RING, status);
    check(status == data, "RING is read-only");
    for (int index = 0; index < 5; index++) begin
      read_register(ADDR_PERF_SYMBOL + 12'(4 * index), data);
      check(index == 0 ? data[15:0] == 0 : data == 0,
            $sformatf("PERF register %h reset %h", ADDR_PERF_SYMBOL + 12'(4 * index), data));
    end
    for (int index = 0; index < 5; index++) write_register(ADDR_PERF_SYMBOL + 12'(4 * index), 32'hFFFF_FFFF);
    bad = 0;
    for (int index = 0; index < 5; index++) begin
      read_register(ADDR_PERF_SYMBOL + 12'(4 * index), data);
      if (index == 0 ? data[15:0] != 0 : data != 0) bad++;
    end
    check(bad == 0, "PERF writes clear or are ignored, never set");

    // Unmapped addresses and the FIB window
    unmapped = '{12'h02C, 12'h030, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
    bad = 0;
    foreach (unmapped[index]) begin
      apb_transfer(1, unmapped[index], 32'hFFFF_FFFF, data, error, dropped);
      if (error || dropped) bad++;
      apb_transfer(0, unmapped[index], 32'h0, data, error, dropped);
      if (error || dropped || data != 0) bad++;
    end
    check(bad == 0, "unmapped addresses read 0 and take writes without error");
    apb_transfer(1, ADDR_FIB, 32'h1234_5678, data, error, dropped);
    check(error && !dropped, "write to the FIB window ends with pslverr");
    apb_transfer(1, ADDR_FIB + 12'h3FC, 32'h1234_5678, data, error, dropped);
    check(error && !dropped, "write to the last FIB word ends with pslverr");
    apb_transfer(0, ADDR_FIB + 12'h010, 32'h0, data, error, dropped);
    check(!error && !dropped, "read of the FIB window without error");

    // Whole table
    masks = '{32'h8000_FFFF, 32'hFFFF_0F07, 32'hFFFF_FFFF, 32'h0000_FFFF};
    for (int entry = 0; entry < 64; entry++) begin
      for (int word = 0; word < 4; word++)
        write_register(table_address(entry, word), table_pattern(entry, word) & masks[word]);
    end
    bad = 0;
    for (int entry = 0; entry < 64; entry++)
      for (int word = 0; word < 4; word++) begin
        read_register(table_address(entry, word), data);
        if ((data & masks[word]) != (table_pattern(entry, word) & masks[word])) begin
          if (bad < 3) $display("note  entry %0d word %0d: %h, wrote %h", entry, word, data,
                                table_pattern(entry, word) & masks[word]);
          bad++;
        end
      end
    check(bad == 0, $sformatf("table write and read back, 256 words (%0d wrong)", bad));
    for (int entry = 0; entry < 64; entry += 2) write_register(table_address(entry, WORD_FREQ), 32'h0);
    bad = 0;
    for (int entry = 0; entry < 64; entry++) begin
      read_register(table_address(entry, WORD_RESULT), data);
      if ((entry % 2 == 0) ? data != 0 : (data & masks[1]) != (table_pattern(entry, 1) & masks[1])) bad++;
      read_register(table_address(entry, WORD_QUALITY), data);
      if (data != table_pattern(entry, 2)) bad++;
    end
    check(bad == 0, "a FREQ write clears only its own entry's RESULT");
    for (int entry = 1; entry < 64; entry += 2) write_register(table_address(entry, WORD_FREQ), 32'h0);

    // Back-to-back transfers
    bad = 0;
    @(posedge pclk);
    apb_burst = 1;
    for (int index = 0; index < 8; index++) begin
      apb_transfer(1, table_address(50 + index, WORD_QUALITY), 32'hB2B0_0000 + 32'(index), data, error, dropped);
      if (error || dropped) bad++;
      apb_transfer(0, ADDR_ID, 32'h0, data, error, dropped);
      if (error || dropped || data != ID_VALUE) bad++;
      apb_transfer(1, ADDR_PEAK_RATIO, 32'(index + 1), data, error, dropped);
      if (error || dropped) bad++;
      apb_transfer(0, table_address(50 + index, WORD_QUALITY), 32'h0, data, error, dropped);
      if (error || dropped || data != 32'hB2B0_0000 + 32'(index)) bad++;
      apb_transfer(0, ADDR_PEAK_RATIO, 32'h0, data, error, dropped);
      if (error || dropped || data[7:0] != 8'(index + 1)) bad++;
    end
    apb_idle();
    check(bad == 0, $sformatf("40 back-to-back transfers (%0d wrong)", bad));
    write_register(ADDR_PEAK_RATIO, 32'(PEAK_RATIO_RESET));

    // A FREQ write abandons the visit of its entry
    program_entry(30, WORKLOAD);
    start_scanning();
    arm(2000, "the first gap_ack");
    while (tuner_acks < 1) @(change);
    disarm();
    pause(3000);
    falls = retune_falls;
    records = record_count;
    program_entry(30, WORKLOAD);
    arm(200, "gap_retune to fall after the FREQ write");
    while (retune_falls <= falls) @(change);
    disarm();
    check(1, "FREQ write of the entry under visit drops gap_retune");
    read_register(table_address(30, WORD_RESULT), result);
    check(result == INTERRUPTED, $sformatf("RESULT %h: cleared with the interrupted flag", result));
    check_events(0, 1, "FREQ write");

    // Disabling the scanner abandons too
    arm(2000, "the next gap_ack");
    while (tuner_acks < 2) @(change);
    disarm();
    cycles(500);
    falls = retune_falls;
    write_register(ADDR_CTRL, 32'h0);
    arm(200, "gap_retune to fall after CTRL cleared");
    while (retune_falls <= falls) @(change);
    disarm();
    pause(2000);
    check(record_count == records, "no record from the abandoned visits");
    read_register(table_address(30, WORD_RESULT), result);
    check(result == INTERRUPTED, $sformatf("RESULT %h after disabling", result));
    check_events(0, 2, "CTRL cleared");

    // Table traffic while short visits end
    if (!case_loaded[NOISE_ONLY]) return;
    write_register(table_address(30, WORD_FREQ), 32'h0);
    write_register(ADDR_TIMEOUT, 32'd8);
    program_entry(31, NOISE_ONLY);
    read_register(table_address(31, WORD_VISITS), visits);
    records = record_count;
    host_stop = 0;
    write_register(ADDR_CTRL, 32'h1);
    fork
      host_table_traffic();
      begin
        wait_records(records + 3, 200_000, "three no-signal visits");
        host_stop = 1;
      end
    join
    check(1, $sformatf("%0d host table rounds while the sequencer wrote results", host_rounds));
    read_register(table_address(31, WORD_RESULT), result);
    check(result == 32'h0000_0002, $sformatf("entry 31 RESULT %h", result));
    read_register(table_address(31, WORD_VISITS), data);
    check(data[15:0] - visits[15:0] >= 3 && data[15:0] - visits[15:0] <= 4,
          $sformatf("entry 31 VISITS %0d, %0d before the visits", data[15:0], visits[15:0]));

    // With no entry enabled the search wraps and the block idles. The next visit
    // still goes to the first enabled entry after the last one visited (31).
    write_register(table_address(31, WORD_FREQ), 32'(case_code(NOISE_ONLY)));
    pause(30000);
    check(gap_retune === 1'b0, "no request with every entry disabled");
    set_window(1'b0);
    program_entry(31, NOISE_ONLY);
    program_entry(33, WORKLOAD);
    rises = retune_rises;
    set_window(1'b1);
    arm(2000, "the request after the idle search");
    while (retune_rises <= rises) @(change);
    disarm();
    read_register(ADDR_STATUS, status);
    check(gap_freq == case_code(WORKLOAD) && status[13:8] == 6'd33,
          $sformatf("after idling, entry %0d (code %h) is visited first, expected 33", status[13:8], gap_freq));
    set_window(1'b0);
    write_register(ADDR_CTRL, 32'h0);
    for (int record = records; record < records + 3; record++)
      check_header(record, record_length[record], 31, STATUS_NO_SIGNAL, 0, 16'h0, case_code(NOISE_ONLY),
                   $sformatf("short visit %0d", record - records));
  endtask

  // ---------------------------------------------------------------------------
  // Port faults: listening, overrun count and late enables

  task automatic wait_sample(int index);
    while (!(sample_load_edge == cycle && sample_load_index == index)) @(tick);
  endtask

  task automatic wait_sample_load();
    @(tick);
    while (sample_load_edge != cycle) @(tick);
  endtask

  // The block first sees the new gap_window at the given clk_root edge
  task automatic window_seen(logic value, longint seen_at);
    while (cycle < seen_at - 1) @(tick);
    #1 gap_window = value;
  endtask

  task automatic wait_ack(int count, string what);
    arm(2000, what);
    while (tuner_acks < count) @(change);
    disarm();
  endtask

  // The window closes two edges after gap_retune falls, before the block may ask again
  task automatic close_at_visit_end(longint limit, string what);
    int falls;
    falls = retune_falls;
    arm(limit, what);
    while (retune_falls <= falls) @(change);
    disarm();
    set_window(1'b0);
  endtask

  // Reset released at the same point of the sample grid every time, and dfe_sync too
  task automatic restart_core();
    bit clear_seen;
    int errors_seen;
    wait_sample_load();
    #4.3 rst_n = 1'b0;
    cycles(40);
    #2.1 rst_n = 1'b1;
    wait_core_running("restart");
    wait_sample_load();
    send_dfe_sync(0);
    wait_table_clear(clear_seen, errors_seen);
  endtask

  localparam int LISTEN_TIMEOUT = 150;

  task automatic check_time_out(longint ack_cycle, int units, string label);
    longint span;
    span = retune_fall_cycle - ack_cycle;
    check(span >= longint'(1024 * (units - 1)) && span <= longint'(1024 * (units + 1)),
          $sformatf("%s: visit ends %0d cycles after gap_ack, at the time-out of %0d", label, span, 1024 * units));
  endtask

  // Before each visit the tuner plays the ensemble of the main path, and the window
  // opens late in its null. Counted from before gap_ack, those quiet samples would
  // already make a null.
  task automatic run_null_listen();
    logic [31:0] result, symbol;
    longint ack_cycle;
    int requests, records, acks, falls;
    require_case(WORKLOAD);
    require_case(NOISE_ONLY);
    require_case(OFFSET_NEG455);
    if (!case_loaded[WORKLOAD] || !case_loaded[NOISE_ONLY] || !case_loaded[OFFSET_NEG455]) return;
    start_up(1);
    tune_delay = 1;
    write_register(ADDR_TIMEOUT, 32'(LISTEN_TIMEOUT));
    program_entry(4, NOISE_ONLY);
    write_register(ADDR_CTRL, 32'h1);

    // Noise after 2,300 quiet samples
    play_case(WORKLOAD, LEAD_IN);
    wait_sample(null_sample(WORKLOAD, 2300));
    set_window(1'b1);
    wait_ack(1, "gap_ack in the old null");
    ack_cycle = cycle;
    check(request_log[0] == case_code(NOISE_ONLY) && ack_cycle - retune_rise_cycle <= 4,
          $sformatf("request for code %h 2,300 samples into the null, gap_ack after %0d cycles",
                    request_log[0], ack_cycle - retune_rise_cycle));
    close_at_visit_end(longint'(1024 * LISTEN_TIMEOUT) + 20000, "the end of the noise visit");
    wait_records(1, 2000, "the noise record");
    check_record(0, 4, NOISE_ONLY, "noise after the old null");
    check_time_out(ack_cycle, LISTEN_TIMEOUT, "noise after the old null");
    check_table(0, 4, NOISE_ONLY, 1, "noise after the old null");
    check_events(1, 0, "noise after the old null");

    // A DAB visit abandoned 2,400 samples into its null, then noise
    write_register(table_address(4, WORD_FREQ), 32'(case_code(NOISE_ONLY)));
    program_entry(5, WORKLOAD);
    program_entry(6, NOISE_ONLY);
    requests = request_count;
    records = record_count;
    set_window(1'b1);
    wait_ack(2, "gap_ack of the DAB visit");
    check(request_log[requests] == case_code(WORKLOAD),
          $sformatf("entry 5 visited first (code %h)", request_log[requests]));
    wait_sample(null_sample(WORKLOAD, 2400));
    falls = retune_falls;
    set_window(1'b0);
    cycles(19);
    set_window(1'b1);
    arm(200, "gap_retune to fall at the abandon");
    while (retune_falls <= falls) @(change);
    disarm();
    wait_ack(3, "gap_ack of the visit after the abandon");
    ack_cycle = cycle;
    check(request_log[requests + 1] == case_code(NOISE_ONLY),
          $sformatf("entry 6 follows the abandoned visit (code %h)", request_log[requests + 1]));
    close_at_visit_end(longint'(1024 * LISTEN_TIMEOUT) + 20000, "the end of the visit after the abandon");
    wait_records(records + 1, 2000, "the record after the abandon");
    check_record(records, 6, NOISE_ONLY, "noise after an abandoned null");
    check_time_out(ack_cycle, LISTEN_TIMEOUT, "noise after an abandoned null");
    check_table(records, 6, NOISE_ONLY, 1, "noise after an abandoned null");
    read_register(table_address(5, WORD_RESULT), result);
    check(result == INTERRUPTED, $sformatf("abandoned entry 5: RESULT %h", result));
    check_events(2, 1, "noise after an abandoned null");

    // A clean ensemble after 2,200 quiet samples. Its OK record would come two frames
    // after gap_ack, so the run stops at the decode step.
    write_register(table_address(5, WORD_FREQ), 32'(case_code(WORKLOAD)));
    write_register(table_address(6, WORD_FREQ), 32'(case_code(NOISE_ONLY)));
    write_register(ADDR_TIMEOUT, 32'(TIMEOUT_RESET));
    write_register(ADDR_PERF_SYMBOL, 32'h0);
    program_entry(7, OFFSET_NEG455);
    requests = request_count;
    records = record_count;
    play_case(WORKLOAD, LEAD_IN);
    wait_sample(null_sample(WORKLOAD, 2200));
    set_window(1'b1);
    wait_ack(4, "gap_ack of the clean ensemble");
    acks = tuner_acks;
    check(request_log[requests] == case_code(OFFSET_NEG455),
          $sformatf("entry 7 visited (code %h)", request_log[requests]));
    wait_step(STEP_DECODE, 400_000, "clean ensemble after the old null");
    check(record_count == records && tuner_acks == acks,
          $sformatf("clean ensemble: decode step of the first visit, %0d records and %0d visits on the way",
                    record_count - records, tuner_acks - acks));
    if (record_count > records) $display("note  record %0d header %h", records, record_store[records][0]);
    read_register(ADDR_PERF_SYMBOL, symbol);
    check(symbol[15:0] >= ACQUISITION_PASSES && symbol[15:0] <= GUARD_CYCLES,
          $sformatf("clean ensemble: acquisition PRS took %0d cycles", symbol[15:0]));
    falls = retune_falls;
    set_window(1'b0);
    arm(200, "gap_retune to fall");
    while (retune_falls <= falls) @(change);
    disarm();
    check_events(2, 2, "clean ensemble, abandoned in its decode step");
  endtask

  // A visit abandoned while capture writes the PRS, with gap_window seen low 15, 16, 35
  // or 36 cycles after the clk_qtr edge that takes a PRS sample. The decimator keeps
  // every other sample, so two of them follow a kept sample. Each trial starts from a
  // core reset at the same point of the sample grid, so all four meet the same
  // decimator phase. +abort_sweep tries every offset from 0 to 39 instead.
  localparam int PRS_ABORT_SAMPLE = 2656 + 504 + 200;
  localparam int ABORT_LOW_CYCLES = 20;

  task automatic abort_trial(int offset, bit follow);
    logic [31:0] result, symbol;
    longint taken;
    int falls;
    string label;
    label = $sformatf("window low %0d cycles after a PRS sample", offset);
    set_window(1'b0);
    restart_core();
    program_entry(1, WORKLOAD);
    write_register(ADDR_CTRL, 32'h1);
    check(samples_loaded < sync_samples + 200, $sformatf("%s: programmed before sample 200 after dfe_sync", label));
    while (samples_loaded < sync_samples + 200) @(tick);
    set_window(1'b1);
    wait_ack(tuner_acks + 1, "gap_ack of the trial");
    wait_sample(null_sample(WORKLOAD, PRS_ABORT_SAMPLE));
    taken = sample_load_edge + 4;
    falls = retune_falls;
    window_seen(1'b0, taken + offset);
    window_seen(1'b1, taken + offset + ABORT_LOW_CYCLES);
    arm(200, "gap_retune to fall at the abandon");
    while (retune_falls <= falls) @(change);
    disarm();
    wait_ack(tuner_acks + 1, "gap_ack after the abandon");
    check_events(0, 1, label);
    read_register(table_address(1, WORD_RESULT), result);
    check(result == INTERRUPTED, $sformatf("%s: RESULT %h", label, result));
    if (!follow) return;

    // The next visit acquires, and still nothing was overrun
    wait_step(STEP_DECODE, 400_000, "visit after the abandon");
    read_register(ADDR_PERF_SYMBOL, symbol);
    check(symbol[15:0] >= ACQUISITION_PASSES && symbol[15:0] <= GUARD_CYCLES,
          $sformatf("visit after the abandon: acquisition PRS took %0d cycles", symbol[15:0]));
    check_events(0, 1, "visit after the abandon, decode step");
  endtask

  task automatic run_abort_overrun();
    int offsets [$];
    require_case(WORKLOAD);
    if (!case_loaded[WORKLOAD]) return;
    if ($test$plusargs("abort_sweep")) begin
      for (int offset = 0; offset < 40; offset++) offsets.push_back(offset);
      watchdog_limit = 10_000_000;
    end else begin
      offsets = '{15, 16, 35, 36};
    end
    start_up(1);
    foreach (offsets[trial]) abort_trial(offsets[trial], trial == offsets.size() - 1);
  endtask

  localparam int REQUEST_LIMIT = 5000;

  function automatic logic [15:0] entry_code(int entry);
    return 16'h2000 + 16'(entry);
  endfunction

  // The second write starts delay cycles after the first completes, or at once for 0.
  // Requests for the barred entry count from the first write's completion.
  task automatic write_two(logic [11:0] first_address, logic [31:0] first_value, logic [11:0] second_address,
                           logic [31:0] second_value, int delay, int barred);
    if (delay == 0) begin
      @(posedge pclk);
      apb_burst = 1;
    end
    write_register(first_address, first_value);
    if (barred >= 0) begin
      barred_code = entry_code(barred);
      barred_on = 1;
    end
    cycles(delay);
    write_register(second_address, second_value);
    if (delay == 0) apb_idle();
  endtask

  task automatic wait_request(int entry, int limit, output bit seen);
    longint start;
    seen = 0;
    start = cycle;
    while (!seen && cycle - start < limit) begin
      @(tick);
      seen = s_gap_retune === 1'b1 && s_gap_freq === entry_code(entry);
    end
  endtask

  // A miss is noted, and a CTRL write then restarts the search for the next trial
  task automatic expect_request(int entry, int delay, string what, inout int misses);
    logic [31:0] status, control;
    bit seen;
    wait_request(entry, REQUEST_LIMIT, seen);
    if (seen) return;
    misses++;
    read_register(ADDR_STATUS, status);
    read_register(ADDR_CTRL, control);
    $display("note  %s with a %0d-cycle gap: no request for entry %0d in %0d cycles (STATUS %h, CTRL %h, %s %b)",
             what, delay, entry, REQUEST_LIMIT, status, control, "gap_window", gap_window);
    write_register(ADDR_CTRL, 32'h1);
    wait_request(entry, REQUEST_LIMIT, seen);
    if (!seen) $display("note  still no request for entry %0d after a CTRL write", entry);
  endtask

  // The first sweep after a core reset starts at entry 0. A trial enables that entry with a
  // write that starts offset cycles after the edge at which the block first sees gap_window
  // high, or before it for a negative offset, and gives the cycles from that edge to the
  // request, or -1 with none.
  localparam int RISE_SPAN = 40;

  task automatic rise_trial(int offset, output longint delay);
    realtime start, launch;
    real ahead, fraction;
    longint rise;
    bit seen;
    set_window(1'b0);
    restart_core();
    write_register(ADDR_CTRL, 32'h1);

    // The write's pclk edge is placed in the middle of a clk_root cycle. Every trial then
    // meets the bridge's synchronizers at the same phase, so the offsets step the write's
    // arrival by exactly one cycle and none is skipped.
    @(tick);
    start = $realtime;
    launch = pclk_rise;
    forever begin
      launch += PCLK_PERIOD;
      ahead = (launch - start) / root_period;
      fraction = ahead - $floor(ahead);
      if (ahead >= real'((offset > 0 ? offset : 0) + 2) && fraction >= 0.3 && fraction < 0.7) break;
    end
    rise = cycle + longint'($floor(ahead)) - longint'(offset);

    fork
      window_seen(1'b1, rise);
      begin
        #(launch - PCLK_PERIOD / 2.0 - $realtime);
        write_register(table_address(0, WORD_FREQ), ENABLE | 32'(entry_code(0)));
      end
    join
    wait_request(0, REQUEST_LIMIT, seen);
    delay = seen ? cycle - rise : -1;
  endtask

  // Entries switched in two host writes, 0 to 200 cycles apart, and entry 0 enabled around
  // the gap_window rise that starts the first sweep after a core reset
  task automatic run_late_enable();
    int delays_any [14];
    int delays_visit [14];
    int delays_scan [16];
    logic [31:0] result, count;
    int entry, next, misses_any, misses_visit, misses_scan, misses_rise, rises, barred;
    longint delay, early_delay;
    string missed;
    bit seen;
    delays_any = '{0, 2, 5, 9, 14, 20, 28, 40, 55, 75, 100, 130, 165, 200};
    delays_visit = '{0, 1, 2, 3, 5, 7, 10, 14, 19, 25, 32, 40, 50, 60};
    delays_scan = '{0, 1, 3, 6, 10, 15, 21, 28, 36, 45, 60, 80, 105, 135, 170, 200};
    require_case(NOISE_ONLY);
    if (!case_loaded[NOISE_ONLY]) return;
    noise_codes = 1;
    tune_delay = 1;
    tune_spread = 40;
    start_up(1);
    write_register(ADDR_TIMEOUT, 32'h1);
    write_register(table_address(0, WORD_FREQ), ENABLE | 32'(entry_code(0)));
    start_scanning();
    wait_request(0, REQUEST_LIMIT, seen);
    check(seen, "entry 0 visited");

    // Short visits are many, so only the records of the current trial are kept
    entry = 0;
    misses_any = 0;
    misses_visit = 0;
    for (int trial = 0; trial < 28; trial++) begin
      record_count = 0;
      next = entry + 1 + trial % 3;
      if (trial % 2 == 0) begin
        cycles(random_below(1300));
        write_two(table_address(entry, WORD_FREQ), 32'(entry_code(entry)), table_address(next, WORD_FREQ),
                  ENABLE | 32'(entry_code(next)), delays_any[trial / 2], entry);
        expect_request(next, delays_any[trial / 2], $sformatf("entry %0d disabled, then %0d enabled", entry, next),
                       misses_any);
      end else begin
        rises = retune_rises;
        arm(REQUEST_LIMIT, "a visit to the entry");
        while (retune_rises == rises) @(change);
        disarm();
        cycles(random_below(900));
        if (gap_retune !== 1'b1) fail($sformatf("entry %0d no longer under visit before its disable", entry));
        write_two(table_address(entry, WORD_FREQ), 32'(entry_code(entry)), table_address(next, WORD_FREQ),
                  ENABLE | 32'(entry_code(next)), delays_visit[trial / 2], entry);
        expect_request(next, delays_visit[trial / 2],
                       $sformatf("entry %0d disabled under visit, then %0d enabled", entry, next), misses_visit);
      end
      entry = next;
    end
    check(misses_any == 0,
          $sformatf("an entry enabled 0 to 200 cycles after the last one was disabled is visited (%0d of 14 missed)",
                    misses_any));
    check(misses_visit == 0,
          $sformatf("an entry enabled 0 to 60 cycles after the entry under visit was disabled is visited (%0d of 14 missed)",
                    misses_visit));
    barred = barred_requests;
    check(barred == 0, $sformatf("no request for an entry after its disable (%0d)", barred));

    // SCAN_ENABLE set with no entry enabled, after a core reset in every second trial
    misses_scan = 0;
    for (int trial = 0; trial < 16; trial++) begin
      record_count = 0;
      next = (entry + 23) % 64;
      if (trial % 2 == 0) begin
        restart_core();
      end else begin
        write_register(ADDR_CTRL, 32'h0);
        write_register(table_address(entry, WORD_FREQ), 32'(entry_code(entry)));
      end
      barred_code = entry_code(entry);
      barred_on = 1;
      write_register(ADDR_TIMEOUT, 32'h1);
      cycles(random_below(300));
      write_two(ADDR_CTRL, 32'h1, table_address(next, WORD_FREQ), ENABLE | 32'(entry_code(next)),
                delays_scan[trial], -1);
      expect_request(next, delays_scan[trial],
                     $sformatf("SCAN_ENABLE set with no entry enabled, then entry %0d enabled", next), misses_scan);
      entry = next;
    end
    check(misses_scan == 0,
          $sformatf("an entry enabled 0 to 200 cycles after SCAN_ENABLE is visited (%0d of 16 missed)", misses_scan));
    check(barred_requests == barred, $sformatf("no request for the entry disabled before SCAN_ENABLE (%0d)",
                                               barred_requests - barred));

    // The last entry's visits end at the time-out as usual
    wait_records(1, 20000, "a record of the last entry");
    check_header(0, record_length[0], entry, STATUS_NO_SIGNAL, 0, 16'h0, entry_code(entry), "last entry");
    read_register(table_address(entry, WORD_RESULT), result);
    read_register(table_address(entry, WORD_VISITS), count);
    check(result == 32'(STATUS_NO_SIGNAL) && count[15:0] >= 1,
          $sformatf("last entry %0d: RESULT %h, VISITS %0d", entry, result, count[15:0]));

    // Entry 0 enabled around the gap_window rise that starts the first sweep
    barred_on = 0;
    misses_rise = 0;
    missed = "";
    early_delay = -1;
    for (int offset = -RISE_SPAN; offset <= RISE_SPAN; offset++) begin
      rise_trial(offset, delay);
      if (offset == -RISE_SPAN) early_delay = delay;
      if (delay < 0) begin
        misses_rise++;
        missed = misses_rise == 1 ? $sformatf(", offsets %0d", offset) : $sformatf("%s, %0d", missed, offset);
        read_register(ADDR_STATUS, result);
        $display("note  write %0d cycles from the gap_window rise: no request for entry 0 in %0d cycles (STATUS %h)",
                 offset, REQUEST_LIMIT, result);
      end
    end

    // Entry 0 is read again only 64 reads after the sweep's first read. A request this soon
    // therefore means that the earliest write landed before that read, and the latest write
    // starts after the request.
    check(early_delay >= 0 && early_delay < RISE_SPAN,
          $sformatf("write %0d cycles ahead of the gap_window rise: request %0d cycles after the rise",
                    RISE_SPAN, early_delay));
    check(misses_rise == 0,
          $sformatf("entry 0 enabled by a write from %0d to %0d cycles around the gap_window rise is visited (%0d of %0d missed%s)",
                    -RISE_SPAN, RISE_SPAN, misses_rise, 2 * RISE_SPAN + 1, missed));
  endtask

  // Defined fields of the four table words
  function automatic logic [31:0] field_mask(int word);
    case (word)
      WORD_FREQ:    return 32'h8000_FFFF;
      WORD_RESULT:  return 32'hFFFF_1F07;
      WORD_QUALITY: return 32'hFFFF_FFFF;
      default:      return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] table_pattern(int entry, int word);
    logic [31:0] seed;
    seed = 32'(entry) * 32'h9E37_79B9 ^ 32'(word) * 32'h85EB_CA6B;
    case (word)
      WORD_FREQ: return (entry % 2 == 1 ? ENABLE : 32'h0) | (seed & 32'h0000_FFFF);
      default:   return seed ^ 32'h2545_F491;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    logic [CASES-1:0] needed;
    drive_idle();
    cycle = 0;
    qtr_mod = 0;
    sample_wait = 1;
    source_case = -1;
    tune_delay = TUNE_DELAY;
    ready_mode = READY_ALWAYS;
    ready_lfsr = 16'hACE1;
    tuner_state = TUNER_IDLE;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("cases=%s", case_root)) $display("note  cases from %s", case_root);
    case (test_name)
      "workload", "core_reset", "apb_reset", "gap_abort": needed = 10'b0000000001;
      "offsets":     needed = 10'b0001001110;
      "noise":       needed = 10'b0000110000;
      "apb":         needed = 10'b0000010001;
      "timeout":     needed = 10'b0000000011;
      "fixed_point": needed = 10'b1110000000;
      "null_listen": needed = 10'b0000010011;
      "abort_overrun": needed = 10'b0000000001;
      "late_enable": needed = 10'b0000010000;
      default:       needed = 10'b0000000000;
    endcase
    for (int index = 0; index < CASES; index++) if (needed[index]) load_case(index);
    case (test_name)
      "workload":     watchdog_limit = 2_000_000;
      "offsets":      watchdog_limit = 7_000_000;
      "core_reset":   watchdog_limit = 1_500_000;
      "apb_reset":    watchdog_limit = 300_000;
      "gap_abort":    watchdog_limit = 100_000;
      "noise":        watchdog_limit = 2_000_000;
      "apb":          watchdog_limit = 300_000;
      "timeout":      watchdog_limit = 2_900_000;
      "fixed_point":  watchdog_limit = 4_800_000;
      "null_listen":  watchdog_limit = 1_400_000;
      "abort_overrun": watchdog_limit = 1_400_000;
      "late_enable":  watchdog_limit = 400_000;
      default:        watchdog_limit = 1000;
    endcase
    #1 $display("run %s, clk_root %.8f ns", test_name, period_ns);
    case (test_name)
      "workload":     run_workload();
      "offsets":      run_offsets();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "gap_abort":    run_gap_abort();
      "noise":        run_noise();
      "apb":          run_apb();
      "timeout":      run_timeout();
      "fixed_point":  run_fixed_point();
      "null_listen":  run_null_listen();
      "abort_overrun": run_abort_overrun();
      "late_enable":  run_late_enable();
      default:        fail({"unknown test ", test_name});
    endcase
    stop_requested = 1;
  end

endmodule
