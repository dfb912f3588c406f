// Unit bench for apb_bridge: transfers against a core model with random
// latency, wait states, resets of either side at random points, and the drain
module apb_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #6.1035 clk = !clk;
  always #10 pclk = !pclk;

  logic        presetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_in_reset = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic        reg_err = 1'b0;

  apb_bridge dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Core model with 64 registers, failing FIB window writes and random latency
  logic [31:0] registers [64];
  int          writes_done [64];
  int          latency_max = 12;
  int          pending = 0;
  int          countdown = 0;
  logic [11:0] taken_addr;
  logic        taken_write;
  logic [31:0] taken_wdata;
  int          payload_changes = 0;
  int          overlapping_requests = 0;
  int          requests_in_reset = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending   <= 0;
      reg_ack   <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req) begin
        if (pending != 0) overlapping_requests++;
        if (core_in_reset) requests_in_reset++;
        pending     <= 1;
        countdown   <= $urandom_range(0, latency_max);
        taken_addr  <= reg_addr;
        taken_write <= reg_write;
        taken_wdata <= reg_wdata;
      end else if (pending != 0) begin
        if (reg_addr != taken_addr || reg_write != taken_write || reg_wdata != taken_wdata)
          payload_changes++;
        if (countdown == 0) begin
          pending <= 0;
          reg_ack <= 1'b1;
          reg_err <= taken_write && taken_addr[11];
          if (taken_write && !taken_addr[11]) begin
            registers[taken_addr[7:2]] <= taken_wdata;
            writes_done[taken_addr[7:2]]++;
          end
          reg_rdata <= taken_write ? 32'd0 : registers[taken_addr[7:2]];
        end else begin
          countdown <= countdown - 1;
        end
      end
    end

  // APB master, which also counts transfers without a wait state
  int no_wait_state = 0;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic err, output int cycles);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    cycles  = 1;
    @(posedge pclk);
    if (pready) no_wait_state++;
    while (!pready && cycles < 2000) begin
      @(posedge pclk);
      cycles++;
    end
    rdata = prdata;
    err   = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = $urandom;
    pwdata  = $urandom;
    pwrite  = $urandom;
  endtask

  logic [31:0] model [64];

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic        err;
    int          cycles;
    transfer(1'b1, address, data, rdata, err, cycles);
    check(!err && cycles < 2000, $sformatf("%s: write %h", what, address));
    model[address[7:2]] = data;
  endtask

  task automatic read_check(input logic [11:0] address, input string what);
    logic [31:0] rdata;
    logic        err;
    int          cycles;
    transfer(1'b0, address, 32'd0, rdata, err, cycles);
    check(!err && rdata == model[address[7:2]],
          $sformatf("%s: read %h gave %h, expected %h", what, address, rdata, model[address[7:2]]));
  endtask

  task automatic release_presetn();
    @(posedge pclk);
    @(posedge pclk);
    #1 presetn = 1'b1;
  endtask

  initial begin
    #2ms;
    $display("FAIL %0t: watchdog", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    logic [31:0] rdata;
    logic        err;
    int          cycles;
    int          normal_cycles;
    int          old_writes;

    for (int i = 0; i < 64; i++) begin
      registers[i] = 32'h0;
      model[i] = 32'h0;
      writes_done[i] = 0;
    end

    // Both sides come out of reset
    #100;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    core_in_reset = 1'b0;
    release_presetn();

    // Random traffic against the register model
    for (int i = 0; i < 300; i++) begin
      automatic logic [11:0] address = {4'd0, 6'($urandom_range(0, 63)), 2'd0};
      if ($urandom_range(0, 1) == 1) write_check(address, $urandom, "traffic");
      else read_check(address, "traffic");
    end
    transfer(1'b1, 12'h804, 32'h1, rdata, err, cycles);
    check(err, "core error passed to pslverr");
    check(no_wait_state == 0, "every transfer has a wait state");

    // Reference latency with an immediate core
    latency_max = 0;
    transfer(1'b0, 12'h010, 32'd0, rdata, err, normal_cycles);
    $display("transfer with an immediate core: %0d pclk cycles in the access phase", normal_cycles);

    // presetn while a write waits for the core. The write happens once or
    // not at all, and the next transfer returns its own data.
    for (int i = 0; i < 60; i++) begin
      automatic logic [11:0] address = {4'd0, 6'($urandom_range(0, 63)), 2'd0};
      automatic logic [31:0] value = $urandom;
      latency_max = $urandom_range(0, 20);
      old_writes = writes_done[address[7:2]];
      fork
        transfer(1'b1, address, value, rdata, err, cycles);
        begin
          repeat ($urandom_range(1, 8)) @(posedge pclk);
          #3 presetn = 1'b0;
        end
      join_any
      disable fork;
      psel = 1'b0;
      penable = 1'b0;
      release_presetn();
      transfer(1'b0, address, 32'd0, rdata, err, cycles);
      check(writes_done[address[7:2]] - old_writes <= 1, "interrupted write done at most once");
      if (writes_done[address[7:2]] != old_writes) model[address[7:2]] = value;
      check(!err && rdata == model[address[7:2]],
            $sformatf("first read after presetn: %h gave %h, expected %h", address, rdata, model[address[7:2]]));
    end

    // Drain time, with presetn while the core is idle and a transfer in the first cycle after release
    latency_max = 0;
    @(posedge pclk);
    #1 presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1 presetn = 1'b1;
    transfer(1'b0, 12'h010, 32'd0, rdata, err, cycles);
    $display("first transfer after presetn: %0d pclk cycles in the access phase", cycles);
    check(!err && rdata == model[4], "first transfer after presetn returns its own data");
    check(real'(cycles - normal_cycles) * 20.0 <= 4 * 12.207 + 3 * 20.0 + 20.0,
          $sformatf("drain adds at most 4 clk_root and 3 pclk cycles (%0d against %0d)", cycles, normal_cycles));

    // A core reset fails transfers at once, and the front end drains when the core returns
    latency_max = 10;
    fork
      transfer(1'b0, 12'h020, 32'd0, rdata, err, cycles);
      begin
        repeat (2) @(posedge pclk);
        #2 rst_n = 1'b0;
        core_in_reset = 1'b1;
      end
    join
    check(err, "pending transfer fails when the core enters reset");
    for (int i = 0; i < 5; i++) begin
      transfer(1'b1, 12'h030, 32'hbad0_0000 | i, rdata, err, cycles);
      check(err && cycles <= 2, $sformatf("write during core reset fails at once (%0d cycles)", cycles));
      transfer(1'b0, 12'h030, 32'd0, rdata, err, cycles);
      check(err && cycles <= 2 && rdata == 32'd0, "read during core reset fails at once");
    end
    check(registers[12] == model[12], "no write reached the core in reset");
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    transfer(1'b0, 12'h030, 32'd0, rdata, err, cycles);
    check(err, "transfer fails while the core is released but not synchronized");
    #1 core_in_reset = 1'b0;
    read_check(12'h030, "first read after the core reset");
    write_check(12'h034, 32'h1234_5678, "write after the core reset");
    read_check(12'h034, "read after the core reset");

    // Core reset at random points during writes
    for (int i = 0; i < 30; i++) begin
      automatic logic [11:0] address = {4'd0, 6'($urandom_range(0, 63)), 2'd0};
      automatic logic [31:0] value = $urandom;
      latency_max = $urandom_range(0, 20);
      old_writes = writes_done[address[7:2]];
      fork
        transfer(1'b1, address, value, rdata, err, cycles);
        begin
          repeat ($urandom_range(1, 12)) @(posedge clk);
          #1 rst_n = 1'b0;
          core_in_reset = 1'b1;
        end
      join
      repeat ($urandom_range(2, 10)) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #1 core_in_reset = 1'b0;
      if (writes_done[address[7:2]] != old_writes) model[address[7:2]] = value;
      check(writes_done[address[7:2]] - old_writes <= 1, "write cut by a core reset done at most once");
      read_check(address, "read after a core reset");
    end

    check(payload_changes == 0, "payload stable while the core works on it");
    check(overlapping_requests == 0, "one request at a time");
    check(requests_in_reset == 0, "no request reaches a core in reset");
    check(no_wait_state == 0, "every transfer has a wait state");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
