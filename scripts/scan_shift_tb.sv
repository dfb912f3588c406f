`timescale 1ns/1ps

// Scan shift bench of an updraft_bgs netlist: length of every chain, then a pattern through it
module scan_shift_tb;

  localparam real SCAN_PERIOD = 50.0;
  localparam int  CHAINS = 8;
  localparam int  MARGIN = 16;

  // Ports, functional inputs held low
  logic        clk_root = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] dfe_i = '0;
  logic [11:0] dfe_q = '0;
  logic        dfe_valid = 1'b0;
  logic        dfe_sync = 1'b0;
  logic        gap_window = 1'b0;
  logic        gap_ack = 1'b0;
  logic        gap_retune;
  logic [15:0] gap_freq;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        res_phase;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  updraft_bgs dut (.*);

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // One shift: new scan inputs after the falling edge, outputs read once they settle
  task automatic shift(input logic [7:0] value, output logic [7:0] seen);
    @(negedge scan_clk);
    scan_in = value;
    #1 seen = scan_out;
  endtask

  int          max_length;
  int          length [CHAINS];
  bit          found [CHAINS];
  int          found_count = 0;
  int          longest = 0;
  int          errors [CHAINS];
  int          passed = 0;
  int          failed = 0;
  logic [7:0]  pattern;
  logic [7:0]  seen;
  logic        expected;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 20000;

    // A single one after the unknown initial contents: its delay is the chain length
    for (int chain = 0; chain < CHAINS; chain++) found[chain] = 0;
    for (int cycle = 0; cycle <= max_length + MARGIN && found_count < CHAINS; cycle++) begin
      shift(cycle == 0 ? 8'hff : 8'h00, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (!found[chain] && seen[chain] === 1'b1) begin
          found[chain] = 1;
          found_count++;
          length[chain] = cycle;
          if (cycle > longest) longest = cycle;
        end
    end

    // Alternating bits, of opposite phase on neighbouring chains, through every chain found
    for (int chain = 0; chain < CHAINS; chain++) errors[chain] = 0;
    for (int cycle = 0; cycle <= longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) pattern[chain] = (cycle + chain) % 2;
      shift(pattern, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (found[chain]) begin
          expected = cycle < length[chain] ? 1'b0 : (cycle - length[chain] + chain) % 2;
          if (seen[chain] !== expected) errors[chain]++;
        end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (!found[chain]) begin
        $display("FAIL chain %0d: no bit came through in %0d shifts", chain, max_length + MARGIN);
        failed++;
      end else if (length[chain] == 0) begin
        $display("FAIL chain %0d: empty, scan_out[%0d] follows scan_in[%0d] directly", chain, chain, chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("FAIL chain %0d: length %0d, %0d pattern bits wrong", chain, length[chain], errors[chain]);
        failed++;
      end else begin
        $display("chain %0d: length %0d", chain, length[chain]);
        passed++;
      end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
