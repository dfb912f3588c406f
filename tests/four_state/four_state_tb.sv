`timescale 1ns/1ps

// Four-state reset bench of updraft_bgs, for the RTL and for gate-level netlists
module four_state_tb;

  localparam real ROOT_PERIOD = 12.20703125;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  RUN_CYCLES = 4000;
  localparam int  APB_MAX_WAITS = 200;
  localparam int  MAX_REPORTS = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4247_5301;

  // Ports
  logic        clk_root = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        res_ready = 1'b1;
  logic        res_phase;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  updraft_bgs dut (.*);

  always #(ROOT_PERIOD / 2) clk_root = !clk_root;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // Output checks
  bit checking = 0;
  int samples = 0;
  int unknown = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= MAX_REPORTS) $display("FAIL %t: %s is %s", $realtime, name, value);
  endtask

  task automatic check_outputs();
    samples++;
    if ($isunknown(gap_retune)) report_unknown("gap_retune", $sformatf("%b", gap_retune));
    if ($isunknown(gap_freq)) report_unknown("gap_freq", $sformatf("%b", gap_freq));
    if ($isunknown(res_valid)) report_unknown("res_valid", $sformatf("%b", res_valid));
    if ($isunknown(res_phase)) report_unknown("res_phase", $sformatf("%b", res_phase));
    if ($isunknown(pready)) report_unknown("pready", $sformatf("%b", pready));
    if ($isunknown(pslverr)) report_unknown("pslverr", $sformatf("%b", pslverr));
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    if (res_valid === 1'b1 && $isunknown(res_data)) report_unknown("res_data with res_valid", $sformatf("%h", res_data));
    if (pready === 1'b1 && $isunknown(prdata)) report_unknown("prdata with pready", $sformatf("%h", prdata));
  endtask

  always @(negedge clk_root) if (checking) check_outputs();
  always @(negedge pclk) if (checking) check_outputs();

  // APB read, with a bounded number of wait states
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;

    @(posedge pclk);
    #1;
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(posedge pclk);
    #1 penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < APB_MAX_WAITS);
    data = prdata;
    check(pready === 1'b1, $sformatf("APB read of %h: no pready after %0d cycles", address, waits));
    check(pslverr === 1'b0, $sformatf("APB read of %h: pslverr %b", address, pslverr));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Reset, one dfe_sync, then reads while every output is watched
  logic [31:0] data;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (20) @(posedge clk_root);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk_root);

    #1 dfe_sync = 1'b1;
    @(posedge clk_root);
    #1 dfe_sync = 1'b0;
    repeat (16) @(posedge clk_root);
    checking = 1;

    apb_read(ADDR_ID, data);
    check(data === ID_VALUE, $sformatf("ID read %h, expected %h", data, ID_VALUE));
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_ID, data);
    check(data === ID_VALUE, $sformatf("second ID read %h, expected %h", data, ID_VALUE));

    repeat (RUN_CYCLES) @(posedge clk_root);
    check(samples > 0 && unknown == 0, $sformatf("%0d unknown output samples in %0d", unknown, samples));
    $display("%0d output samples, %0d unknown", samples, unknown);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
