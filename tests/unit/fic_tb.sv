// fic_top unit bench, encoding FIC frames and checking the FIBs in the ring
`timescale 1ns/1ps

module fic_tb #(
  parameter int ACS_UNITS = 64,
  parameter bit STRETCH = 1'b0
);

  localparam real ROOT_HALF_PERIOD = 6.104;
  localparam int FIBS = 12;
  localparam int BLOCK_BITS = 2304;
  localparam int FRAME_BITS = 4 * BLOCK_BITS;
  localparam int TIMEOUT_CYCLES = 200000;

  // clocks
  logic clk_root = 1'b0;
  logic clk_half = 1'b0;
  logic clk_acs = 1'b0;
  logic acs_gate = 1'b0;
  logic acs_clk_en;
  int   root_cycles = 0;
  int   half_cycles = 0;

  // The gate enable is latched while clk_half is low, as in the kit's clock
  // gate. With STRETCH set a half edge is skipped now and then, as clk_gen
  // does when it moves the phase.
  initial forever begin
    #(ROOT_HALF_PERIOD);
    clk_root = 1'b0;
    #(ROOT_HALF_PERIOD);
    root_cycles++;
    if (clk_half) begin
      clk_half = 1'b0;
      clk_acs = 1'b0;
    end else if (!(STRETCH && root_cycles % 611 == 0)) begin
      acs_gate = acs_clk_en;
      clk_half = 1'b1;
      clk_acs = acs_gate;
      half_cycles++;
    end
    clk_root = 1'b1;
  end

  // DUT
  logic rst_root_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic       soft_valid = 1'b0;
  logic [7:0] soft_data = '0;
  logic       soft_ready;
  logic       symbol_active = 1'b0;
  logic       fic_start = 1'b0;
  logic       fic_abort = 1'b0;
  logic       fic_busy;
  logic       fic_done;
  logic [3:0] fib_ok_count;
  logic       eid_valid;
  logic [15:0] eid;
  logic       ring_p0_en, ring_p0_we;
  logic [9:0] ring_p0_addr;
  logic [7:0] ring_p0_wdata;
  logic [4:0] ring_slot = '0;
  logic       ring_room;
  logic       fib_commit, fib_dropped;
  logic        surv0_p0_en, surv0_p0_we, surv0_p1_en;
  logic [3:0]  surv0_p0_mask;
  logic [7:0]  surv0_p0_addr, surv0_p1_addr;
  logic [31:0] surv0_p0_wdata, surv0_p0_rdata, surv0_p1_rdata;
  logic        surv1_p0_en, surv1_p0_we, surv1_p1_en;
  logic [3:0]  surv1_p0_mask;
  logic [7:0]  surv1_p0_addr, surv1_p1_addr;
  logic [31:0] surv1_p0_wdata, surv1_p0_rdata, surv1_p1_rdata;
  logic        perf_clear = 1'b0;
  logic [31:0] viterbi_busy, viterbi_bits, viterbi_starve;

  fic_top #(.ACS_UNITS(ACS_UNITS)) dut (
    .clk_root_g     (clk_root),
    .clk_half_g     (clk_half),
    .clk_acs        (clk_acs),
    .rst_root_n     (rst_root_n),
    .rst_half_n     (rst_half_n),
    .soft_valid     (soft_valid),
    .soft_data      (soft_data),
    .soft_ready     (soft_ready),
    .symbol_active  (symbol_active),
    .fic_start      (fic_start),
    .fic_abort      (fic_abort),
    .fic_busy       (fic_busy),
    .fic_done       (fic_done),
    .fib_ok_count   (fib_ok_count),
    .eid_valid      (eid_valid),
    .eid            (eid),
    .ring_p0_en     (ring_p0_en),
    .ring_p0_we     (ring_p0_we),
    .ring_p0_addr   (ring_p0_addr),
    .ring_p0_wdata  (ring_p0_wdata),
    .ring_slot      (ring_slot),
    .ring_room      (ring_room),
    .fib_commit     (fib_commit),
    .fib_dropped    (fib_dropped),
    .surv0_p0_en    (surv0_p0_en),
    .surv0_p0_we    (surv0_p0_we),
    .surv0_p0_mask  (surv0_p0_mask),
    .surv0_p0_addr  (surv0_p0_addr),
    .surv0_p0_wdata (surv0_p0_wdata),
    .surv0_p0_rdata (surv0_p0_rdata),
    .surv0_p1_en    (surv0_p1_en),
    .surv0_p1_addr  (surv0_p1_addr),
    .surv0_p1_rdata (surv0_p1_rdata),
    .surv1_p0_en    (surv1_p0_en),
    .surv1_p0_we    (surv1_p0_we),
    .surv1_p0_mask  (surv1_p0_mask),
    .surv1_p0_addr  (surv1_p0_addr),
    .surv1_p0_wdata (surv1_p0_wdata),
    .surv1_p0_rdata (surv1_p0_rdata),
    .surv1_p1_en    (surv1_p1_en),
    .surv1_p1_addr  (surv1_p1_addr),
    .surv1_p1_rdata (surv1_p1_rdata),
    .acs_clk_en     (acs_clk_en),
    .perf_clear     (perf_clear),
    .viterbi_busy   (viterbi_busy),
    .viterbi_bits   (viterbi_bits),
    .viterbi_starve (viterbi_starve)
  );

  // memories
  logic [7:0]  ring_p0_rdata, ring_p1_rdata;

  sram_256x32 surv_bank0 (
    .clk_macro (clk_root), .clk (clk_root),
    .p0_en (surv0_p0_en), .p0_we (surv0_p0_we), .p0_mask (surv0_p0_mask),
    .p0_addr (surv0_p0_addr), .p0_wdata (surv0_p0_wdata), .p0_rdata (surv0_p0_rdata),
    .p1_en (surv0_p1_en), .p1_addr (surv0_p1_addr), .p1_rdata (surv0_p1_rdata)
  );

  sram_256x32 surv_bank1 (
    .clk_macro (clk_root), .clk (clk_root),
    .p0_en (surv1_p0_en), .p0_we (surv1_p0_we), .p0_mask (surv1_p0_mask),
    .p0_addr (surv1_p0_addr), .p0_wdata (surv1_p0_wdata), .p0_rdata (surv1_p0_rdata),
    .p1_en (surv1_p1_en), .p1_addr (surv1_p1_addr), .p1_rdata (surv1_p1_rdata)
  );

  // The ring is read back through port 1 only by the scan controller, so
  // the bench checks the macro model's array directly.
  sram_1024x8 fib_ring (
    .clk_macro (clk_half), .clk (clk_half),
    .p0_en (ring_p0_en), .p0_we (ring_p0_we), .p0_mask (1'b1),
    .p0_addr (ring_p0_addr), .p0_wdata (ring_p0_wdata), .p0_rdata (ring_p0_rdata),
    .p1_en (1'b0), .p1_addr ('0), .p1_rdata (ring_p1_rdata)
  );

  // result bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // frame content
  logic [7:0] fib_byte [FIBS][32];
  bit         fib_good [FIBS];
  logic [3:0] soft_bit [FRAME_BITS];

  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned random_next();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 8;
  endfunction

  function automatic logic [15:0] crc16(input int fib);
    logic [15:0] crc = 16'hFFFF;
    for (int position = 0; position < 240; position++) begin
      logic data_bit = fib_byte[fib][position / 8][7 - position % 8];
      logic feedback = crc[15] ^ data_bit;
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return ~crc;
  endfunction

  // FIG 0/0 when asked for, FIG 0/1 and FIG 1 filler, then the end marker
  task automatic build_fib(input int fib, input bit with_eid, input logic [15:0] ensemble,
                           input bit eid_late, input bit corrupt);
    int position = 0;
    for (int index = 0; index < 32; index++)
      fib_byte[fib][index] = 8'h00;

    if (with_eid && !eid_late) begin
      fib_byte[fib][0] = 8'h05;
      fib_byte[fib][1] = 8'h00;
      fib_byte[fib][2] = ensemble[15:8];
      fib_byte[fib][3] = ensemble[7:0];
      fib_byte[fib][4] = 8'(random_next() & 8'h1F);
      fib_byte[fib][5] = 8'(random_next());
      position = 6;
    end

    // FIG 0/1 whose body looks like an EId must not be taken
    fib_byte[fib][position] = 8'h04;
    fib_byte[fib][position + 1] = 8'h01;
    fib_byte[fib][position + 2] = 8'h00;
    fib_byte[fib][position + 3] = 8'hEE;
    fib_byte[fib][position + 4] = 8'hEE;
    position += 5;

    // FIG 1 of random length
    begin
      int length = 3 + int'(random_next() % 8);
      fib_byte[fib][position] = 8'(8'h20 | length);
      for (int index = 1; index <= length; index++)
        fib_byte[fib][position + index] = 8'(random_next());
      position += length + 1;
    end

    if (with_eid && eid_late) begin
      fib_byte[fib][position] = 8'h05;
      fib_byte[fib][position + 1] = 8'h80;
      fib_byte[fib][position + 2] = ensemble[15:8];
      fib_byte[fib][position + 3] = ensemble[7:0];
      fib_byte[fib][position + 4] = 8'h00;
      fib_byte[fib][position + 5] = 8'h01;
      position += 6;
    end

    if (position < 30)
      fib_byte[fib][position] = 8'hFF;

    begin
      logic [15:0] check_field = crc16(fib);
      if (corrupt)
        check_field[3] = !check_field[3];
      fib_byte[fib][30] = check_field[15:8];
      fib_byte[fib][31] = check_field[7:0];
    end
    fib_good[fib] = !corrupt;
  endtask

  // Energy dispersal, convolutional code, puncturing and soft mapping
  task automatic encode_frame(input int amplitude, input int noise, input int erase_per_mille,
                              input int flip_per_mille);
    localparam logic [31:0] PI16 = 32'b1110_1110_1110_1110_1110_1110_1110_1110;
    localparam logic [31:0] PI15 = 32'b1110_1110_1110_1110_1110_1110_1110_1100;
    localparam logic [23:0] VT = 24'b1100_1100_1100_1100_1100_1100;
    localparam logic [6:0] G0 = 7'o133, G1 = 7'o171, G2 = 7'o145;
    int output_bit = 0;

    for (int block = 0; block < 4; block++) begin
      logic [8:0] prbs = '1;
      logic [5:0] state = '0;
      logic coded [3096];

      for (int step = 0; step < 774; step++) begin
        logic data = 1'b0;
        logic [6:0] register;
        if (step < 768) begin
          int fib = 3 * block + step / 256;
          int position = step % 256;
          logic prbs_bit = prbs[8] ^ prbs[4];
          prbs = {prbs[7:0], prbs_bit};
          data = fib_byte[fib][position / 8][7 - position % 8] ^ prbs_bit;
        end
        register = {data, state};
        coded[4*step] = ^(register & G0);
        coded[4*step + 1] = ^(register & G1);
        coded[4*step + 2] = ^(register & G2);
        coded[4*step + 3] = ^(register & G0);
        state = register[6:1];
      end

      for (int index = 0; index < 3096; index++) begin
        bit keep;
        if (index < 3072)
          keep = (index / 128 < 21) ? PI16[31 - index % 32] : PI15[31 - index % 32];
        else
          keep = VT[23 - (index - 3072)];
        if (keep) begin
          int value = coded[index] ? -amplitude : amplitude;
          value += int'(random_next() % (2 * noise + 1)) - noise;
          if (int'(random_next() % 1000) < flip_per_mille)
            value = -value;
          if (value > 7) value = 7;
          if (value < -7) value = -7;
          if (int'(random_next() % 1000) < erase_per_mille)
            value = 0;
          soft_bit[output_bit] = 4'(value);
          output_bit++;
        end
      end
    end

    if (output_bit != FRAME_BITS)
      $display("FAIL bench: %0d coded bits after puncturing", output_bit);
  endtask

  // ring model with ring_capacity free slots
  int ring_capacity = 32;
  int ring_used = 0;
  int commits = 0;
  int drops = 0;
  int expected_fib = 0;
  int content_errors = 0;
  int order_errors = 0;

  assign ring_room = (ring_used < ring_capacity);

  function automatic int next_good_fib(input int from);
    int fib = from;
    while (fib < FIBS && !fib_good[fib])
      fib++;
    return fib;
  endfunction

  // Every bench process works at the falling edge of clk_root, half a cycle
  // away from any DUT edge. The ring outputs are looked at once per clk_half
  // cycle, in its last root cycle, and the slot moves on after the next
  // clk_half edge, as it would from a register in the scan controller.
  int ring_seen_half = 0;
  bit ring_advance = 1'b0;

  always @(negedge clk_root) begin
    if (clk_half && ring_advance) begin
      ring_advance = 1'b0;
      ring_used++;
      ring_slot = ring_slot + 5'd1;
    end
    if (!clk_half && ring_seen_half != half_cycles) begin
      ring_seen_half = half_cycles;
      if (fib_commit) begin
        expected_fib = next_good_fib(expected_fib);
        for (int index = 0; index < 32; index++)
          if (expected_fib >= FIBS
              || fib_ring.u_macro.mem[{ring_slot, 5'(index)}] !== fib_byte[expected_fib][index])
            content_errors++;
        expected_fib++;
        commits++;
        ring_advance = 1'b1;
      end
      if (fib_dropped) begin
        expected_fib = next_good_fib(expected_fib);
        if (ring_used < ring_capacity)
          order_errors++;
        expected_fib++;
        drops++;
      end
      if (fib_commit && fib_dropped) begin
        failed++;
        $display("FAIL fib_commit and fib_dropped together");
      end
    end
  end

  // Survivor writes of the first six steps of a block carry forced decisions
  localparam int CHUNKS = 64 / ACS_UNITS;
  int survivor_writes = 0;
  int forced_errors = 0;

  always @(negedge clk_root)
    if (surv0_p0_en) begin
      if ((survivor_writes / CHUNKS) % 774 < 6)
        for (int lane = 0; lane < 4; lane++)
          if (surv0_p0_mask[lane] && (surv0_p0_wdata[8*lane +: 8] != 8'h00 || surv1_p0_wdata[8*lane +: 8] != 8'h00))
            forced_errors++;
      survivor_writes++;
    end

  // stimulus

  // Writes seen up to the falling edge after fic_start belong to the old frame
  task automatic pulse_start();
    @(negedge clk_root);
    fic_start = 1'b1;
    @(negedge clk_root);
    fic_start = 1'b0;
    #0.001;
    survivor_writes = 0;
    forced_errors = 0;
  endtask

  task automatic pulse_abort();
    @(negedge clk_root);
    fic_abort = 1'b1;
    @(negedge clk_root);
    fic_abort = 1'b0;
  endtask

  task automatic pulse_perf_clear();
    @(negedge clk_root);
    perf_clear = 1'b1;
    @(negedge clk_root);
    perf_clear = 1'b0;
  endtask

  // Feeds the frame, a pair offered with the given chance per root cycle,
  // and stops early after stop_after bits when that is positive.
  task automatic feed(input int offer_percent, input int stop_after);
    int sent = 0;
    int limit = (stop_after > 0) ? stop_after : FRAME_BITS;
    symbol_active = 1'b1;
    while (sent < limit) begin
      @(negedge clk_root);
      soft_valid = (int'(random_next() % 100) < offer_percent);
      soft_data = {soft_bit[sent + 1], soft_bit[sent]};
      if (soft_valid && soft_ready)
        sent += 2;
    end
    @(negedge clk_root);
    soft_valid = 1'b0;
    symbol_active = 1'b0;
  endtask

  task automatic wait_done(output bit seen, output int cycles);
    seen = 1'b0;
    cycles = 0;
    while (!seen && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_root);
      cycles++;
      seen = fic_done;
    end
  endtask

  // A FIB of the previous frame may still be committed just after the
  // restart, so the bookkeeping is cleared a few cycles later.
  task automatic start_frame(input int capacity);
    pulse_start();
    pulse_perf_clear();
    repeat (8) @(negedge clk_root);
    ring_capacity = capacity;
    ring_used = 0;
    commits = 0;
    drops = 0;
    expected_fib = 0;
    content_errors = 0;
    order_errors = 0;
  endtask

  task automatic check_frame(input string name, input int good, input bit eid_expected,
                             input logic [15:0] ensemble, input int capacity);
    bit seen;
    int cycles;
    int committed = (good < capacity) ? good : capacity;
    wait_done(seen, cycles);
    check(seen, $sformatf("%s: fic_done", name));
    check(!fic_busy, $sformatf("%s: fic_busy low after fic_done", name));
    repeat (4) @(negedge clk_root);
    check(fib_ok_count == 4'(good), $sformatf("%s: fib_ok_count %0d, expected %0d", name, fib_ok_count, good));
    check(eid_valid == eid_expected, $sformatf("%s: eid_valid %0b", name, eid_valid));
    if (eid_expected)
      check(eid == ensemble, $sformatf("%s: eid %04h, expected %04h", name, eid, ensemble));
    check(commits == committed && content_errors == 0,
          $sformatf("%s: %0d FIBs committed, %0d byte mismatches", name, commits, content_errors));
    check(drops == good - committed && order_errors == 0,
          $sformatf("%s: %0d FIBs dropped for lack of room", name, drops));
    check(viterbi_bits == 32'd3072, $sformatf("%s: viterbi_bits %0d", name, viterbi_bits));
    check(survivor_writes == 3096 * CHUNKS && forced_errors == 0,
          $sformatf("%s: %0d survivor writes, %0d unforced at block starts", name, survivor_writes, forced_errors));
  endtask

  // watchdog
  initial begin
    #(2.0e7);
    failed++;
    $display("FAIL watchdog: bench still running after 20 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    bit seen;
    int start_half;

    repeat (4) @(negedge clk_root);
    rst_root_n = 1'b1;
    repeat (4) @(negedge clk_root);
    rst_half_n = 1'b1;
    repeat (8) @(negedge clk_root);

    // clean frame, full rate
    for (int fib = 0; fib < FIBS; fib++)
      build_fib(fib, fib == 0, 16'hC1A5, 1'b0, 1'b0);
    encode_frame(5, 1, 0, 0);
    start_half = half_cycles;
    start_frame(32);
    fork
      feed(100, 0);
      check_frame("clean frame", 12, 1'b1, 16'hC1A5, 32);
    join
    $display("INFO ACS_UNITS %0d: %0d half cycles from fic_start to fic_done, %0.3f per decoded bit",
             ACS_UNITS, half_cycles - start_half, real'(half_cycles - start_half) / 3072.0);
    $display("INFO ACS_UNITS %0d: viterbi_busy %0d, viterbi_bits %0d, viterbi_starve %0d, %0.3f busy cycles per bit",
             ACS_UNITS, viterbi_busy, viterbi_bits, viterbi_starve, real'(viterbi_busy) / real'(viterbi_bits));
    check(viterbi_busy >= 32'(3096 * 64 / ACS_UNITS), "clean frame: viterbi_busy covers every trellis step");

    // noisy frame, bad CRC ahead of the first good FIG 0/0, ring fills up
    for (int fib = 0; fib < FIBS; fib++)
      build_fib(fib, fib == 1 || fib == 4 || fib == 7, fib == 1 ? 16'hBAD1 : fib == 4 ? 16'h4ABC : 16'h7777,
                fib == 4, fib == 1 || fib == 9);
    encode_frame(4, 2, 30, 15);
    start_frame(6);
    fork
      feed(60, 0);
      check_frame("noisy frame", 10, 1'b1, 16'h4ABC, 6);
    join
    // 60 % of the pair rate is below the three bits per half cycle of 64 units
    if (ACS_UNITS == 64)
      check(viterbi_starve > 32'd100 && viterbi_starve < viterbi_busy,
            $sformatf("noisy frame: viterbi_starve %0d of %0d busy cycles", viterbi_starve, viterbi_busy));

    // aborted frame, then a frame without FIG 0/0
    for (int fib = 0; fib < FIBS; fib++)
      build_fib(fib, 1'b0, 16'h0000, 1'b0, 1'b0);
    encode_frame(5, 2, 10, 5);
    start_frame(32);
    feed(80, 5000);
    repeat (37) @(negedge clk_root);
    pulse_abort();
    repeat (3) @(negedge clk_root);
    check(!fic_busy, "abort: fic_busy low");
    seen = 1'b0;
    repeat (20000) begin
      @(negedge clk_root);
      seen |= fic_done;
    end
    check(!seen, "abort: no fic_done");
    start_frame(32);
    fork
      feed(100, 0);
      check_frame("frame after abort", 12, 1'b0, 16'h0000, 32);
    join

    // restart while busy
    for (int fib = 0; fib < FIBS; fib++)
      build_fib(fib, fib == 11, 16'h0E11, 1'b1, 1'b0);
    encode_frame(5, 2, 10, 5);
    start_frame(32);
    feed(100, 3000);
    start_frame(32);
    fork
      feed(90, 0);
      check_frame("restarted frame", 12, 1'b1, 16'h0E11, 32);
    join

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
