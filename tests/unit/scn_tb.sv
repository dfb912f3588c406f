// Unit bench for scn_top: registers, table clear and access, visits with
// their results and records, abandons, time-outs, ring back-pressure
module scn_tb;

  // clk_half rises on every second clk edge, announced by half_phase
  logic clk = 1'b0;
  logic clk_half = 1'b0;
  logic half_phase = 1'b0;
  logic rst_n = 1'b0;
  logic rst_half_n = 1'b0;

  always begin
    #6 clk = 1'b1;
    if (half_phase) clk_half = 1'b1;
    #6 clk = 1'b0;
    clk_half = 1'b0;
  end

  always @(posedge clk) half_phase <= !half_phase;

  // DUT
  logic        gap_window = 1'b0;
  logic        gap_ack = 1'b0;
  logic        gap_retune;
  logic [15:0] gap_freq;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic [11:0] reg_addr = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        chain_acquire;
  logic        chain_decode;
  logic        chain_abort;
  logic [7:0]  peak_ratio;
  logic        chain_null_seen = 1'b0;
  logic        chain_acq_done = 1'b0;
  logic        chain_acq_ok = 1'b0;
  logic [15:0] chain_offset = '0;
  logic        chain_dec_done = 1'b0;
  logic [15:0] chain_lq = '0;
  logic        chain_overrun = 1'b0;
  logic [15:0] sym_cycles = '0;
  logic        sym_cycles_valid = 1'b0;
  logic        fic_start;
  logic        fic_abort;
  logic        fic_done = 1'b0;
  logic [3:0]  fib_ok_count = '0;
  logic        eid_valid = 1'b0;
  logic [15:0] eid = '0;
  logic [4:0]  ring_slot;
  logic        ring_room;
  logic        fib_commit = 1'b0;
  logic        fib_dropped = 1'b0;
  logic        perf_clear;
  logic [31:0] viterbi_busy = 32'h1111_0001;
  logic [31:0] viterbi_bits = 32'h2222_0002;
  logic [31:0] viterbi_starve = 32'h3333_0003;
  logic        table_p0_en;
  logic        table_p0_we;
  logic [3:0]  table_p0_mask;
  logic [7:0]  table_p0_addr;
  logic [31:0] table_p0_wdata;
  logic [31:0] table_p0_rdata;
  logic        ring_p0_en = 1'b0;
  logic [9:0]  ring_p0_addr = '0;
  logic        ring_p1_en;
  logic [9:0]  ring_p1_addr;
  logic [7:0]  ring_p1_rdata;

  scn_top dut (.*);

  // Table RAM, read latency 2
  logic [31:0] table_mem [256];
  logic [31:0] table_stage;
  logic        table_stage_valid = 1'b0;

  always @(posedge clk) begin
    if (table_p0_en && table_p0_we)
      for (int b = 0; b < 4; b++)
        if (table_p0_mask[b]) table_mem[table_p0_addr][8*b +: 8] <= table_p0_wdata[8*b +: 8];
    table_stage_valid <= table_p0_en && !table_p0_we;
    if (table_p0_en && !table_p0_we) table_stage <= table_mem[table_p0_addr];
    if (table_stage_valid) table_p0_rdata <= table_stage;
  end

  // FIB ring RAM, port 1 read latency 2 on clk_half, written directly by the bench
  logic [7:0] ring_mem [1024];
  logic [7:0] ring_stage;
  logic       ring_stage_valid = 1'b0;

  int same_row = 0;

  always @(posedge clk_half) begin
    if (ring_p0_en && ring_p1_en && ring_p0_addr == ring_p1_addr) same_row++;
    ring_stage_valid <= ring_p1_en;
    if (ring_p1_en) ring_stage <= ring_mem[ring_p1_addr];
    if (ring_stage_valid) ring_p1_rdata <= ring_stage;
  end

  // Scoreboard
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Stream capture
  logic [31:0] stream [$];
  int          ready_mode = 0;

  always @(posedge clk_half)
    if (rst_half_n && res_valid && res_ready) stream.push_back(res_data);

  // A word once valid stays valid and unchanged until taken
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  int          stability_errors = 0;

  always @(posedge clk_half) begin
    if (held_valid && (!res_valid || res_data != held_data)) stability_errors++;
    held_valid <= rst_half_n && res_valid && !res_ready;
    held_data  <= res_data;
  end

  always @(negedge clk)
    if (clk_half === 1'b0 && half_phase)
      case (ready_mode)
        0: res_ready <= 1'b1;
        1: res_ready <= ($urandom_range(0, 2) != 0);
        default: res_ready <= 1'b0;
      endcase

  // Pulse counters
  int acquire_count = 0;
  int decode_count = 0;
  int chain_abort_count = 0;
  int fic_abort_count = 0;
  int fic_start_count = 0;
  int perf_clear_count = 0;
  int decode_start_mismatch = 0;

  always @(posedge clk) if (rst_n) begin
    if (chain_acquire) acquire_count++;
    if (chain_decode) decode_count++;
    if (chain_abort) chain_abort_count++;
    if (fic_abort) fic_abort_count++;
    if (fic_start) fic_start_count++;
    if (perf_clear) perf_clear_count++;
    if (chain_decode != fic_start) decode_start_mismatch++;
  end

  // gap_freq stable while gap_retune is high
  logic [15:0] retune_freq;
  logic        retune_q = 1'b0;
  int          freq_changes = 0;

  always @(posedge clk) begin
    if (retune_q && gap_retune && gap_freq != retune_freq) freq_changes++;
    retune_q    <= gap_retune;
    retune_freq <= gap_freq;
  end

  // Register access through the core-side port of the bridge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    int waited = 0;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    while (!reg_ack && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    rdata = reg_rdata;
    err   = reg_err;
    if (!reg_ack) begin
      failed++;
      $display("FAIL %0t: no reg_ack for address %h", $time, address);
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, address, data, rdata, err);
    check(!err, $sformatf("write %h without error", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic err;
    access(1'b0, address, 32'd0, data, err);
    check(!err, $sformatf("read %h without error", address));
  endtask

  function automatic logic [11:0] table_address(input int entry, input int word);
    return 12'(12'h400 + 16 * entry + 4 * word);
  endfunction

  function automatic logic [7:0] fib_byte(input int visit, input int fib, input int index);
    return 8'((visit * 37 + fib * 11 + index * 3) ^ 8'h5a);
  endfunction

  // Chain and decoder models
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_for_retune(output bit seen);
    int waited = 0;
    while (!gap_retune && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    seen = gap_retune;
  endtask

  // Write one FIB into the slot the scanner offers and commit it on clk_half
  task automatic commit_fib(input int visit, input int fib);
    @(negedge clk);
    while (!(clk_half === 1'b0 && half_phase)) @(negedge clk);
    for (int b = 0; b < 32; b++) ring_mem[{ring_slot, 5'(b)}] = fib_byte(visit, fib, b);
    fib_commit = 1'b1;
    @(negedge clk);
    @(negedge clk);
    fib_commit = 1'b0;
    wait_clk(8);
  endtask

  // One complete visit seen from the tuner, the chain and the decoder
  task automatic serve_visit(input int visit, input logic [15:0] freq, input bit acq_ok,
                             input int fibs, input logic [15:0] ensemble, input logic [15:0] offset,
                             input logic [15:0] quality);
    bit seen;
    int previous;
    wait_for_retune(seen);
    check(seen, $sformatf("visit %0d: gap_retune raised", visit));
    check(gap_freq == freq, $sformatf("visit %0d: gap_freq %h, expected %h", visit, gap_freq, freq));
    wait_clk(5);
    gap_ack = 1'b1;
    previous = acquire_count;
    wait_clk(4);
    check(acquire_count == previous + 1, $sformatf("visit %0d: chain_acquire once", visit));
    wait_clk(20);
    pulse(chain_null_seen);
    wait_clk(30);
    chain_acq_ok = acq_ok;
    chain_offset = offset;
    previous = decode_count;
    pulse(chain_acq_done);
    wait_clk(4);
    if (acq_ok) begin
      check(decode_count == previous + 1, $sformatf("visit %0d: chain_decode once", visit));
      wait_clk(20);
      pulse(chain_null_seen);
      for (int f = 0; f < fibs; f++) commit_fib(visit, f);
      chain_lq = quality;
      pulse(chain_dec_done);
      wait_clk(10);
      fib_ok_count = 4'(fibs);
      eid_valid    = fibs != 0;
      eid          = ensemble;
      pulse(fic_done);
    end else begin
      check(decode_count == previous, $sformatf("visit %0d: no decode after NO_DAB", visit));
    end
    wait_clk(3);
    check(!gap_retune, $sformatf("visit %0d: gap_retune low after the visit", visit));
    wait_clk(3);
    gap_ack = 1'b0;
  endtask

  // Expected record
  task automatic check_record(input int visit, input int entry, input int fibs, input logic [2:0] status,
                              input logic [15:0] ensemble, input logic [15:0] freq, input logic [31:0] quality);
    int waited = 0;
    int words = 3 + 8 * fibs;
    while (stream.size() < words && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(stream.size() >= words, $sformatf("visit %0d: %0d record words, expected %0d", visit, stream.size(), words));
    if (stream.size() >= words) begin
      logic [31:0] word0 = stream.pop_front();
      logic [31:0] word1 = stream.pop_front();
      logic [31:0] word2 = stream.pop_front();
      bit          fibs_match = 1'b1;
      check(word0 == {8'hb5, 2'd0, 6'(entry), 4'd0, 4'(fibs), 5'd0, status},
            $sformatf("visit %0d: record word 0 %h", visit, word0));
      check(word1 == {(status == 3'd1 ? ensemble : 16'd0), freq}, $sformatf("visit %0d: record word 1 %h", visit, word1));
      check(word2 == quality, $sformatf("visit %0d: record word 2 %h", visit, word2));
      for (int f = 0; f < fibs; f++)
        for (int w = 0; w < 8; w++) begin
          logic [31:0] word = stream.pop_front();
          logic [31:0] expected = {fib_byte(visit, f, 4*w+3), fib_byte(visit, f, 4*w+2),
                                   fib_byte(visit, f, 4*w+1), fib_byte(visit, f, 4*w)};
          if (word != expected) fibs_match = 1'b0;
        end
      check(fibs_match, $sformatf("visit %0d: FIB words match the ring", visit));
    end
  endtask

  task automatic check_entry(input int entry, input logic [31:0] result, input logic [31:0] quality,
                             input logic [15:0] visits, input string what);
    logic [31:0] value;
    read_reg(table_address(entry, 1), value);
    check(value == result, $sformatf("%s: RESULT %h, expected %h", what, value, result));
    read_reg(table_address(entry, 2), value);
    check(value == quality, $sformatf("%s: QUALITY %h, expected %h", what, value, quality));
    read_reg(table_address(entry, 3), value);
    check(value[15:0] == visits, $sformatf("%s: VISITS %0d, expected %0d", what, value[15:0], visits));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_reg(12'h008, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], $sformatf("%s: STATUS.BUSY clears", what));
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL %0t: watchdog", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic        err;
    bit          seen;
    int          previous;

    for (int i = 0; i < 256; i++) table_mem[i] = 32'hdead_0000 | i;
    for (int i = 0; i < 1024; i++) ring_mem[i] = 8'hee;

    // Reset release, root first and half two half cycles later
    wait_clk(5);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_half);
    @(negedge clk);
    rst_half_n = 1'b1;

    // Table clear
    read_reg(12'h008, value);
    check(value[1], "STATUS.TABLE_CLEAR high after reset");
    read_reg(table_address(5, 1), value);
    check(value == 32'd0, "table word reads 0 once the clear is done");
    read_reg(12'h008, value);
    check(!value[1], "STATUS.TABLE_CLEAR low after the clear");
    previous = 0;
    for (int i = 0; i < 256; i++) if (table_mem[i] != 32'd0) previous++;
    check(previous == 0, "all 256 table words cleared");

    // Registers
    read_reg(12'h000, value);
    check(value == 32'h4247_5301, "ID");
    read_reg(12'h004, value);
    check(value == 32'd0, "CTRL reset value");
    read_reg(12'h00c, value);
    check(value == 32'd8480, "TIMEOUT reset value");
    read_reg(12'h010, value);
    check(value == 32'd32 && peak_ratio == 8'd32, "PEAK_RATIO reset value");
    write_reg(12'h010, 32'hffff_ff45);
    read_reg(12'h010, value);
    check(value == 32'h45 && peak_ratio == 8'h45, "PEAK_RATIO write");
    write_reg(12'h00c, 32'hfff1_2345);
    read_reg(12'h00c, value);
    check(value == 32'h1_2345, "TIMEOUT keeps bits 19:0");
    read_reg(12'h3fc, value);
    check(value == 32'd0, "unlisted register reads 0");
    read_reg(12'hc40, value);
    check(value == 32'd0, "address above the FIB window reads 0");
    write_reg(12'h0f0, 32'h1234_5678);
    access(1'b1, 12'h804, 32'h1, value, err);
    check(err, "write to the FIB window returns an error");
    read_reg(12'h01c, value);
    check(value == viterbi_busy, "PERF_BUSY");
    read_reg(12'h020, value);
    check(value == viterbi_bits, "PERF_BITS");
    read_reg(12'h024, value);
    check(value == viterbi_starve, "PERF_STARVE");
    previous = perf_clear_count;
    write_reg(12'h01c, 32'd0);
    wait_clk(2);
    check(perf_clear_count == previous + 1, "PERF_BUSY write pulses perf_clear");

    // PERF_SYMBOL keeps the largest value
    sym_cycles = 16'd900;
    pulse(sym_cycles_valid);
    sym_cycles = 16'd4000;
    pulse(sym_cycles_valid);
    sym_cycles = 16'd1200;
    pulse(sym_cycles_valid);
    read_reg(12'h018, value);
    check(value == 32'd4000, "PERF_SYMBOL holds the maximum");
    write_reg(12'h018, 32'd0);
    read_reg(12'h018, value);
    check(value == 32'd0, "PERF_SYMBOL write clears it");

    pulse(chain_overrun);
    pulse(chain_overrun);
    @(negedge clk);
    while (!(clk_half === 1'b0 && half_phase)) @(negedge clk);
    fib_dropped = 1'b1;
    @(negedge clk);
    @(negedge clk);
    fib_dropped = 1'b0;
    read_reg(12'h028, value);
    check(value == 32'h0201_0000, $sformatf("PERF_EVENTS overrun and dropped counts %h", value));

    // Table access and the FREQ rule
    write_reg(table_address(3, 1), 32'h1234_0101);
    write_reg(table_address(3, 2), 32'h5555_aaaa);
    read_reg(table_address(3, 1), value);
    check(value == 32'h1234_0101, "RESULT write and read back");
    write_reg(table_address(3, 0), 32'h0000_0a0b);
    read_reg(table_address(3, 1), value);
    check(value == 32'd0, "FREQ write clears RESULT");
    read_reg(table_address(3, 2), value);
    check(value == 32'h5555_aaaa, "FREQ write leaves QUALITY");
    read_reg(table_address(3, 0), value);
    check(value == 32'h0000_0a0b, "FREQ read back");

    // Nothing happens while the scanner is disabled
    write_reg(table_address(2, 0), 32'h8000_00c2);
    write_reg(table_address(5, 0), 32'h8000_00c5);
    write_reg(12'h00c, 32'd8480);
    gap_window = 1'b1;
    wait_clk(200);
    check(!gap_retune, "no request while SCAN_ENABLE is 0");

    // Visit 1 on entry 2, OK with three FIBs
    write_reg(12'h004, 32'd1);
    fork
      serve_visit(1, 16'h00c2, 1'b1, 3, 16'hc0de, 16'hfff0, 16'h0123);
      begin
        wait_clk(60);
        read_reg(12'h008, value);
        check(value[0] && value[13:8] == 6'd2 && value[19:16] >= 4'd1,
              $sformatf("STATUS during visit 1 %h", value));
      end
    join
    check_record(1, 2, 3, 3'd1, 16'hc0de, 16'h00c2, 32'hfff0_0123);
    check_entry(2, {16'hc0de, 4'd0, 4'd3, 5'd0, 3'd1}, 32'hfff0_0123, 16'd1, "visit 1");
    read_reg(12'h014, value);
    check(value == {10'd0, 6'd0, 3'd0, 5'd3, 3'd0, 5'd3}, $sformatf("RING after visit 1 %h", value));
    check(fic_start_count == 1, "fic_start once in visit 1");

    // Host reads of the FIB window see the ring bytes
    read_reg(12'h800 + 12'd8, value);
    check(value == {fib_byte(1, 0, 11), fib_byte(1, 0, 10), fib_byte(1, 0, 9), fib_byte(1, 0, 8)},
          $sformatf("FIB window word 2 %h", value));
    read_reg(12'h800 + 12'd32 + 12'd28, value);
    check(value == {fib_byte(1, 1, 31), fib_byte(1, 1, 30), fib_byte(1, 1, 29), fib_byte(1, 1, 28)},
          $sformatf("FIB window word 15 %h", value));

    // Visit 2 on entry 5, NO_DAB with a stalling receiver
    ready_mode = 1;
    serve_visit(2, 16'h00c5, 1'b0, 0, 16'h0, 16'h0042, 16'h0);
    check_record(2, 5, 0, 3'd3, 16'h0, 16'h00c5, 32'h0042_0000);
    check_entry(5, {16'h0, 4'd0, 4'd0, 5'd0, 3'd3}, 32'h0042_0000, 16'd1, "visit 2");

    // Visit 3 wraps to entry 2, OK with twelve FIBs under back-pressure,
    // while the host reads the same FIBs through the FIB window
    serve_visit(3, 16'h00c2, 1'b1, 12, 16'hbeef, 16'h0010, 16'h0456);
    fork
      check_record(3, 2, 12, 3'd1, 16'hbeef, 16'h00c2, 32'h0010_0456);
      // Decoder writes (of unchanged data) aimed at the bytes being read
      begin
        for (int i = 0; i < 400; i++) begin
          @(negedge clk);
          if (clk_half === 1'b0 && half_phase) begin
            ring_p0_en   = 1'b1;
            ring_p0_addr = ring_p1_addr;
          end else if (clk_half === 1'b0) begin
            ring_p0_en = 1'b0;
          end
        end
        ring_p0_en = 1'b0;
      end
      begin
        automatic int mismatches = 0;
        for (int w = 0; w < 16; w++) begin
          read_reg(12'(12'h800 + 4 * (8 * 3 + w)), value);
          if (value != {fib_byte(3, w / 8, 4 * (w % 8) + 3), fib_byte(3, w / 8, 4 * (w % 8) + 2),
                        fib_byte(3, w / 8, 4 * (w % 8) + 1), fib_byte(3, w / 8, 4 * (w % 8))})
            mismatches++;
        end
        check(mismatches == 0, "FIB window reads while the stream reads the ring");
      end
    join
    check_entry(2, {16'hbeef, 4'd0, 4'd12, 5'd0, 3'd1}, 32'h0010_0456, 16'd2, "visit 3");
    ready_mode = 0;

    // Visit 4 on entry 5 times out without a null
    write_reg(12'h00c, 32'd2);
    wait_for_retune(seen);
    check(seen && gap_freq == 16'h00c5, "visit 4 requested on entry 5");
    wait_clk(5);
    gap_ack = 1'b1;
    previous = chain_abort_count;
    wait_clk(2100);
    check(!gap_retune, "visit 4 ends after the time-out");
    check(chain_abort_count == previous + 1, "time-out aborts the chain");
    gap_ack = 1'b0;
    check_record(4, 5, 0, 3'd2, 16'h0, 16'h00c5, 32'h0);
    check_entry(5, {16'h0, 4'd0, 4'd0, 5'd0, 3'd2}, 32'h0, 16'd2, "visit 4");
    write_reg(12'h00c, 32'd8480);

    // Visit 5 on entry 2 is abandoned when the gap window closes
    wait_for_retune(seen);
    check(seen && gap_freq == 16'h00c2, "visit 5 requested on entry 2");
    wait_clk(5);
    gap_ack = 1'b1;
    wait_clk(20);
    previous = chain_abort_count;
    gap_window = 1'b0;
    wait_clk(6);
    check(!gap_retune, "gap_retune falls with gap_window");
    check(chain_abort_count == previous + 1 && fic_abort_count >= 1, "abandon aborts chain and decoder");
    wait_idle("visit 5");
    check_entry(2, {16'hbeef, 4'd0, 4'd12, 5'd0, 3'd1} | 32'h0000_1000, 32'h0010_0456, 16'd2,
                "visit 5 abandoned");
    wait_clk(100);
    check(stream.size() == 0, "abandoned visit streams no record");
    read_reg(12'h028, value);
    check(value[7:0] == 8'd4 && value[15:8] == 8'd1, $sformatf("PERF_EVENTS visits %h", value));

    // gap_ack still high from the abandoned visit delays the next request
    gap_window = 1'b1;
    wait_clk(50);
    check(!gap_retune, "no request while gap_ack is still high");
    gap_ack = 1'b0;
    wait_clk(4);
    check(!gap_retune, "no request within four cycles of gap_ack low");

    // Visit 6 on entry 5 is abandoned by a host FREQ write after two FIBs
    wait_for_retune(seen);
    check(seen && gap_freq == 16'h00c5, "visit 6 requested on entry 5");
    wait_clk(5);
    gap_ack = 1'b1;
    wait_clk(10);
    chain_acq_ok = 1'b1;
    pulse(chain_acq_done);
    wait_clk(10);
    commit_fib(6, 0);
    commit_fib(6, 1);
    read_reg(12'h014, value);
    check(value[21:16] == 6'd2, $sformatf("two FIBs held during visit 6 (RING %h)", value));
    write_reg(table_address(5, 0), 32'h8000_00d5);
    wait_clk(4);
    check(!gap_retune, "FREQ write of the visited entry abandons it");
    gap_ack = 1'b0;
    wait_clk(30);
    check_entry(5, 32'h0000_1000, 32'h0, 16'd2, "visit 6 abandoned by FREQ write");
    read_reg(12'h014, value);
    check(value[21:16] == 6'd0 && value[4:0] == value[12:8], $sformatf("ring rolled back (RING %h)", value));
    check(stream.size() == 0, "no record for visit 6");

    // With the stream stalled, two visits of twelve FIBs fill the ring
    ready_mode = 2;
    serve_visit(7, 16'h00c2, 1'b1, 12, 16'h0777, 16'h0, 16'h0);
    serve_visit(8, 16'h00d5, 1'b1, 12, 16'h0888, 16'h0, 16'h0);
    wait_clk(100);
    read_reg(12'h008, value);
    check(value[2] && !value[0], $sformatf("STATUS.RING_WAIT with a full ring (STATUS %h)", value));
    check(!gap_retune, "no request while the ring is full");
    ready_mode = 0;
    check_record(7, 2, 12, 3'd1, 16'h0777, 16'h00c2, 32'h0);
    check_record(8, 5, 12, 3'd1, 16'h0888, 16'h00d5, 32'h0);
    serve_visit(9, 16'h00c2, 1'b1, 1, 16'h0999, 16'h0, 16'h0);
    check_record(9, 2, 1, 3'd1, 16'h0999, 16'h00c2, 32'h0);

    // Disabling every entry leaves the scanner idle
    write_reg(table_address(2, 0), 32'h0000_00c2);
    write_reg(table_address(5, 0), 32'h0000_00d5);
    wait_clk(2000);
    check(!gap_retune, "no request without an enabled entry");
    write_reg(table_address(40, 0), 32'h8000_0140);
    serve_visit(10, 16'h0140, 1'b1, 0, 16'h0, 16'h0, 16'h0);
    check_record(10, 40, 0, 3'd4, 16'h0, 16'h0140, 32'h0);

    // Visit 11 times out in the decode frame after a null and one FIB
    write_reg(12'h00c, 32'd3);
    wait_for_retune(seen);
    wait_clk(5);
    gap_ack = 1'b1;
    wait_clk(10);
    chain_acq_ok = 1'b1;
    chain_offset = 16'h0007;
    pulse(chain_acq_done);
    wait_clk(10);
    pulse(chain_null_seen);
    commit_fib(11, 0);
    previous = fic_abort_count;
    wait_clk(3200);
    check(!gap_retune, "visit 11 ends after the decode time-out");
    check(fic_abort_count == previous + 1, "decode time-out aborts the decoder");
    gap_ack = 1'b0;
    check_record(11, 40, 1, 3'd4, 16'h0, 16'h0140, 32'h0007_0000);
    check_entry(40, {16'h0, 4'd0, 4'd1, 5'd0, 3'd4}, 32'h0007_0000, 16'd2, "visit 11");
    write_reg(12'h00c, 32'd8480);

    // Visit 12 is abandoned when SCAN_ENABLE is cleared during the request
    wait_for_retune(seen);
    wait_clk(10);
    write_reg(12'h004, 32'd0);
    wait_clk(4);
    check(!gap_retune, "clearing SCAN_ENABLE cancels the request");
    wait_idle("visit 12");
    check_entry(40, {16'h0, 4'd0, 4'd1, 5'd0, 3'd4} | 32'h0000_1000, 32'h0007_0000, 16'd2,
                "visit 12 abandoned");
    write_reg(12'h004, 32'd1);

    check(stability_errors == 0, "res_data and res_valid hold until taken");
    check(same_row == 0, "port 1 never reads the byte port 0 writes");
    check(freq_changes == 0, "gap_freq stable while gap_retune is high");
    check(decode_start_mismatch == 0, "chain_decode and fic_start together");

    // A core reset drops the stream and clears the table again
    ready_mode = 2;
    write_reg(table_address(40, 0), 32'h8000_0140);
    serve_visit(13, 16'h0140, 1'b1, 2, 16'h0aaa, 16'h0, 16'h0);
    wait_clk(40);
    check(res_valid, "record waiting previous the reset");
    rst_n = 1'b0;
    rst_half_n = 1'b0;
    #1;
    check(!res_valid && !gap_retune, "reset clears res_valid and gap_retune at once");
    wait_clk(5);
    rst_n = 1'b1;
    repeat (2) @(posedge clk_half);
    @(negedge clk);
    rst_half_n = 1'b1;
    read_reg(table_address(40, 0), value);
    check(value == 32'd0, "table cleared after the second reset");
    read_reg(12'h004, value);
    check(value == 32'd0, "CTRL back to 0");
    read_reg(12'h014, value);
    check(value == 32'd0, "ring empty after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
