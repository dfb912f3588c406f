// Unit bench for the transform engine with the bank arbiter and four symbol-buffer banks
`timescale 1ns/1ps

module xfm_tb;
  import xfm_pkg::*;

  localparam real PERIOD = 12.207;
  localparam int N = XFM_POINTS;
  localparam int CYCLE_BUDGET = 5800;
  localparam real PI = 3.14159265358979323846;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2) clk = !clk;

  // Gated engine clock, enable latched while the clock is low as in the kit's clock gate
  logic xfm_clk_en, gate_open;
  logic clk_xfm;

  always_latch
    if (!clk)
      gate_open = xfm_clk_en;

  assign clk_xfm = clk & gate_open;

  // Engine, arbiter and banks
  logic [1:0]       owner = 2'd3;
  logic             start = 1'b0;
  logic             inverse = 1'b0;
  logic [10:0]      scale_mask = '0;
  logic             busy, done, overflow;

  logic             cap_wr_en = 1'b0;
  logic [10:0]      cap_wr_addr = '0;
  logic [31:0]      cap_wr_data = '0;
  logic [1:0]       dem_rd_en = '0;
  logic [1:0][10:0] dem_rd_addr = '0;
  logic [1:0][31:0] dem_rd_data;
  logic [1:0]       dem_wr_en = '0;
  logic [1:0][10:0] dem_wr_addr = '0;
  logic [1:0][31:0] dem_wr_data = '0;

  logic [3:0]       eng_rd_en, eng_wr_en;
  logic [3:0][8:0]  eng_rd_row, eng_wr_row;
  logic [3:0][31:0] eng_rd_data, eng_wr_data;

  logic [3:0]       bank_p0_en, bank_p0_we, bank_p1_en;
  logic [3:0][8:0]  bank_p0_addr, bank_p1_addr;
  logic [3:0][31:0] bank_p0_wdata, bank_p1_rdata;

  xfm_engine u_engine (
    .clk         (clk_xfm),
    .rst_n       (rst_n),
    .start       (start),
    .inverse     (inverse),
    .scale_mask  (scale_mask),
    .busy        (busy),
    .done        (done),
    .overflow    (overflow),
    .clk_en      (xfm_clk_en),
    .eng_rd_en   (eng_rd_en),
    .eng_rd_row  (eng_rd_row),
    .eng_rd_data (eng_rd_data),
    .eng_wr_en   (eng_wr_en),
    .eng_wr_row  (eng_wr_row),
    .eng_wr_data (eng_wr_data)
  );

  xfm_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .owner         (owner),
    .cap_wr_en     (cap_wr_en),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_row    (eng_rd_row),
    .eng_rd_data   (eng_rd_data),
    .eng_wr_en     (eng_wr_en),
    .eng_wr_row    (eng_wr_row),
    .eng_wr_data   (eng_wr_data),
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

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [31:0] unused_rdata;

    sram_512x32 sym_bank (
      .clk_macro (clk),
      .clk       (clk),
      .p0_en     (bank_p0_en[bank]),
      .p0_we     (bank_p0_we[bank]),
      .p0_mask   (4'hf),
      .p0_addr   (bank_p0_addr[bank]),
      .p0_wdata  (bank_p0_wdata[bank]),
      .p0_rdata  (unused_rdata),
      .p1_en     (bank_p1_en[bank]),
      .p1_addr   (bank_p1_addr[bank]),
      .p1_rdata  (bank_p1_rdata[bank])
    );
  end

  // Stimulus and results
  int   input_re [N], input_im [N];
  int   output_re [N], output_im [N];
  real  reference_re [N], reference_im [N];
  real  cosine [N], sine [N];
  int   passed = 0, failed = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_int(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic int bit_reverse(input int index);
    int reversed = 0;
    for (int i = 0; i < XFM_PASSES; i++)
      reversed |= ((index >> i) & 1) << (XFM_PASSES - 1 - i);
    return reversed;
  endfunction

  function automatic logic [31:0] pack(input int re, input int im);
    return {re[15:0], im[15:0]};
  endfunction

  // The bench drives and samples at the falling edge, clear of the register updates.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Buffer load through capture (one word a cycle) or the demodulator (two a cycle)
  task automatic load_by_capture();
    @(negedge clk);
    owner <= 2'd0;
    for (int n = 0; n < N; n++) begin
      @(negedge clk);
      cap_wr_en   <= 1'b1;
      cap_wr_addr <= 11'(n);
      cap_wr_data <= pack(input_re[n], input_im[n]);
    end
    @(negedge clk);
    cap_wr_en <= 1'b0;
  endtask

  task automatic load_by_demodulator();
    @(negedge clk);
    owner <= 2'd2;
    for (int n = 0; n < N; n += 2) begin
      @(negedge clk);
      dem_wr_en      <= 2'b11;
      dem_wr_addr[0] <= 11'(n);
      dem_wr_addr[1] <= 11'(n + 1);
      dem_wr_data[0] <= pack(input_re[n], input_im[n]);
      dem_wr_data[1] <= pack(input_re[n+1], input_im[n+1]);
    end
    @(negedge clk);
    dem_wr_en <= 2'b00;
  endtask

  // Readback requests start in the cycle after done, as a demodulator reacting to done would.
  // A word with unknown bits (from a macro read outside its valid window) fails the case.
  int unknown_words;

  function automatic void store_word(input int index, input logic [31:0] word);
    output_re[index] = int'($signed(word[31:16]));
    output_im[index] = int'($signed(word[15:0]));
    if ($isunknown(word))
      unknown_words++;
  endfunction

  task automatic read_back();
    unknown_words = 0;
    @(negedge clk);
    owner <= 2'd2;
    fork
      begin
        for (int n = 0; n < N; n += 2) begin
          dem_rd_en      <= 2'b11;
          dem_rd_addr[0] <= 11'(n);
          dem_rd_addr[1] <= 11'(n + 1);
          @(negedge clk);
        end
        dem_rd_en <= 2'b00;
      end
      begin
        repeat (BUF_READ_LATENCY) @(negedge clk);
        for (int n = 0; n < N; n += 2) begin
          store_word(n, dem_rd_data[0]);
          store_word(n + 1, dem_rd_data[1]);
          @(negedge clk);
        end
      end
    join
    owner <= 2'd3;
  endtask

  // Run one transform and return the cycles from the start cycle to the done cycle.
  // busy and clk_en must stay high until done, and done, busy and clk_en must be low after it.
  bit protocol_error;

  task automatic run_engine(input logic inverse_value, input logic [10:0] mask, output int cycles);
    int start_cycle;
    protocol_error = 1'b0;
    @(negedge clk);
    owner      <= 2'd1;
    inverse    <= inverse_value;
    scale_mask <= mask;
    @(negedge clk);
    start <= 1'b1;
    start_cycle = cycle;
    #1;
    if (!xfm_clk_en) protocol_error = 1'b1;
    @(negedge clk);
    start <= 1'b0;
    while (!done && cycle - start_cycle <= 2 * CYCLE_BUDGET) begin
      if (!busy || !xfm_clk_en) protocol_error = 1'b1;
      @(negedge clk);
    end
    cycles = cycle - start_cycle;
    if (!done) protocol_error = 1'b1;
    fork
      begin
        @(negedge clk);
        if (done || busy || xfm_clk_en) protocol_error = 1'b1;
      end
    join_none
  endtask

  // Reference transform in real arithmetic, divided by two for every scaled pass
  task automatic compute_reference(input logic inverse_value, input logic [10:0] mask);
    real divisor = 1.0;
    for (int pass = 0; pass < XFM_PASSES; pass++)
      if (mask[pass]) divisor *= 2.0;
    for (int k = 0; k < N; k++) begin
      real sum_re = 0.0, sum_im = 0.0;
      for (int n = 0; n < N; n++) begin
        int angle = (n * k) % N;
        real s = inverse_value ? sine[angle] : -sine[angle];
        sum_re += input_re[n] * cosine[angle] - input_im[n] * s;
        sum_im += input_im[n] * cosine[angle] + input_re[n] * s;
      end
      reference_re[k] = sum_re / divisor;
      reference_im[k] = sum_im / divisor;
    end
  endtask

  // Largest and rms error over all bins, in LSB
  task automatic measure_error(output real max_error, output real rms_error);
    real total = 0.0;
    max_error = 0.0;
    for (int k = 0; k < N; k++) begin
      int index = bit_reverse(k);
      real error_re = output_re[index] - reference_re[k];
      real error_im = output_im[index] - reference_im[k];
      if (error_re < 0.0) error_re = -error_re;
      if (error_im < 0.0) error_im = -error_im;
      if (error_re > max_error) max_error = error_re;
      if (error_im > max_error) max_error = error_im;
      total += error_re * error_re + error_im * error_im;
    end
    rms_error = $sqrt(total / (2.0 * N));
  endtask

  // Inputs
  task automatic make_random(input int amplitude);
    for (int n = 0; n < N; n++) begin
      input_re[n] = random_int(-amplitude, amplitude - 1);
      input_im[n] = random_int(-amplitude, amplitude - 1);
    end
  endtask

  task automatic make_tone(input real amplitude, input int bin);
    for (int n = 0; n < N; n++) begin
      int angle = (n * bin) % N;
      input_re[n] = int'(amplitude * cosine[angle]);
      input_im[n] = int'(amplitude * sine[angle]);
    end
  endtask

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Buffer path alone: capture writes, demodulator reads
  task automatic buffer_case();
    bit same = 1'b1;
    load_by_capture();
    read_back();
    for (int n = 0; n < N; n++)
      if (output_re[n] != input_re[n] || output_im[n] != input_im[n])
        same = 1'b0;
    check("buffer load and readback", same && unknown_words == 0);
  endtask

  // One transform case: load, run, read back, compare
  task automatic transform_case(input string name, input logic inverse_value, input logic [10:0] mask,
                                input bit by_demodulator, input real limit, input bit expect_overflow);
    int  cycles;
    real max_error, rms_error;
    if (by_demodulator)
      load_by_demodulator();
    else
      load_by_capture();
    run_engine(inverse_value, mask, cycles);
    read_back();
    compute_reference(inverse_value, mask);
    measure_error(max_error, rms_error);
    if (expect_overflow)
      $display("%s: %s, scale_mask %03h, %0d cycles, overflow %0d",
               name, inverse_value ? "IFFT" : "FFT", mask, cycles, overflow);
    else
      $display("%s: %s, scale_mask %03h, %0d cycles, max error %.2f LSB, rms %.3f LSB, overflow %0d",
               name, inverse_value ? "IFFT" : "FFT", mask, cycles, max_error, rms_error, overflow);
    check(name, !protocol_error && unknown_words == 0 && cycles <= CYCLE_BUDGET && overflow == expect_overflow
                && (expect_overflow || max_error <= limit));
  endtask

  initial begin
    for (int n = 0; n < N; n++) begin
      cosine[n] = $cos(2.0 * PI * n / N);
      sine[n]   = $sin(2.0 * PI * n / N);
    end

    // The engine clock is stopped, so its reset must come from an edge of rst_n
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    make_random(32768);
    buffer_case();

    // Error limits are 2 LSB with every pass scaled and 4 LSB otherwise, because an
    // unscaled pass amplifies the rounding errors of the passes before it.
    // Random components stay inside the full-scale circle: with every pass scaled the
    // magnitude cannot grow, but a component can, and a corner of the square would saturate.
    make_random(23000);
    transform_case("fft random, every pass scaled", 1'b0, 11'h7ff, 1'b0, 2.0, 1'b0);
    make_tone(32000.0, 137);
    transform_case("fft tone, every pass scaled", 1'b0, 11'h7ff, 1'b1, 2.0, 1'b0);
    make_random(23000);
    transform_case("ifft random, every pass scaled", 1'b1, 11'h7ff, 1'b1, 2.0, 1'b0);
    make_tone(32000.0, 1900);
    transform_case("ifft tone, every pass scaled", 1'b1, 11'h7ff, 1'b0, 2.0, 1'b0);
    make_tone(20000.0, 5);
    transform_case("fft tone, no scaling, saturates", 1'b0, 11'h000, 1'b0, 0.0, 1'b1);
    make_random(256);
    transform_case("fft random, passes 5 to 10 scaled", 1'b0, 11'h7e0, 1'b0, 4.0, 1'b0);
    make_tone(600.0, 3);
    transform_case("ifft tone, passes 0 and 6 to 10 scaled", 1'b1, 11'h7c1, 1'b0, 4.0, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
