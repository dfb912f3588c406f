// Unit bench for clk_gen and rst_gen with the kit cell models: reset order,
// divided edges against a reference of the dfe_sync rule, res_phase,
// phase_locked, unit clock enables and test mode
module clk_tb;

  localparam int PERIOD = 12;

  logic clk_root = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_running = 1'b0;

  // Rising clk_root edge k is at time 6 + 12k
  initial begin
    #(PERIOD / 2);
    forever begin
      clk_root = 1'b1;
      #(PERIOD / 2);
      clk_root = 1'b0;
      #(PERIOD / 2);
    end
  end

  always #10 pclk = !pclk;
  always #25 if (scan_running) scan_clk = !scan_clk;

  logic test_mode = 1'b0;
  logic dfe_sync = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b0;
  logic xfm_clk_en = 1'b0;
  logic dem_clk_en = 1'b0;
  logic acs_clk_en = 1'b0;
  logic clk_root_g, clk_root_sram, clk_xfm, clk_dem, clk_half_g, clk_half_sram, clk_acs, clk_qtr_g;
  logic pclk_g, clk_mux_out, half_phase, qtr_phase, res_phase, phase_locked;
  logic rst_root_n, rst_half_n, rst_qtr_n, presetn_sync_n, core_in_reset;

  clk_gen u_clk (.*);

  rst_gen u_rst (
    .clk_root_g     (clk_root_g),
    .clk_half_g     (clk_half_g),
    .clk_qtr_g      (clk_qtr_g),
    .pclk_g         (pclk_g),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .rst_root_n     (rst_root_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .presetn_sync_n (presetn_sync_n),
    .core_in_reset  (core_in_reset)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Edge records by clk_root edge number
  localparam int EDGES = 6000;

  bit half_at [EDGES];
  bit qtr_at [EDGES];
  bit xfm_at [EDGES];
  bit dem_at [EDGES];
  bit acs_at [EDGES];
  bit root_g_at [EDGES];
  bit sram_at [EDGES];
  bit half_sram_at [EDGES];
  bit res_phase_before [EDGES];
  bit locked_after [EDGES];
  bit xfm_en_before [EDGES];
  bit dem_en_before [EDGES];
  bit acs_en_before [EDGES];

  function automatic int edge_number();
    return int'(($time - PERIOD / 2) / PERIOD);
  endfunction

  always @(posedge clk_half_g)    if (!test_mode) half_at[edge_number()] = 1'b1;
  always @(posedge clk_qtr_g)     if (!test_mode) qtr_at[edge_number()] = 1'b1;
  always @(posedge clk_xfm)       if (!test_mode) xfm_at[edge_number()] = 1'b1;
  always @(posedge clk_dem)       if (!test_mode) dem_at[edge_number()] = 1'b1;
  always @(posedge clk_acs)       if (!test_mode) acs_at[edge_number()] = 1'b1;
  always @(posedge clk_root_g)    if (!test_mode) root_g_at[edge_number()] = 1'b1;
  always @(posedge clk_root_sram) if (!test_mode) sram_at[edge_number()] = 1'b1;
  always @(posedge clk_half_sram) if (!test_mode) half_sram_at[edge_number()] = 1'b1;

  // Mid-cycle samples, where the cycle after falling edge k ends with rising edge k + 1
  always @(negedge clk_root)
    if (!test_mode) begin
      res_phase_before[edge_number() + 1] = res_phase;
      locked_after[edge_number()] = phase_locked;
      xfm_en_before[edge_number() + 1] = xfm_clk_en;
      dem_en_before[edge_number() + 1] = dem_clk_en;
      acs_en_before[edge_number() + 1] = acs_clk_en;
    end

  // Reference of the dfe_sync rule
  int anchor = -1;
  int switch_at [$];
  int anchor_from [$];
  bit suppressed [EDGES];
  int lock_expected_at = -1;
  int unlock_from = -1;

  function automatic int anchor_for(input int e);
    int a = anchor;
    for (int i = 0; i < switch_at.size(); i++)
      if (e >= switch_at[i]) a = anchor_from[i];
    return a;
  endfunction

  function automatic bit expect_half(input int e);
    int a = anchor_for(e);
    return !suppressed[e] && ((e - a) % 2 + 2) % 2 == 0;
  endfunction

  function automatic bit expect_qtr(input int e);
    int a = anchor_for(e);
    return !suppressed[e] && ((e - a) % 4 + 4) % 4 == 0;
  endfunction

  // Send dfe_sync in the cycle that ends with edge number e0
  task automatic send_sync(input int e0);
    bit in_phase;
    while (edge_number() < e0 - 1) @(negedge clk_root);
    in_phase = ((e0 + 1 - anchor_for(e0 + 1)) % 4 + 4) % 4 == 0 && !suppressed[e0 + 1];
    if (!in_phase) begin
      for (int e = e0 + 2; e <= e0 + 4; e++) suppressed[e] = 1'b1;
      switch_at.push_back(e0 + 2);
      anchor_from.push_back(e0 + 5);
      unlock_from = e0 + 1;
      lock_expected_at = e0 + 9;
    end else if (lock_expected_at < 0) begin
      lock_expected_at = e0 + 5;
    end
    dfe_sync = 1'b1;
    @(negedge clk_root);
    dfe_sync = 1'b0;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk_root);
  endtask

  initial begin
    #200us;
    $display("FAIL %0t: watchdog", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int release_edge;
    int root_release;
    int half_release;
    int first_qtr;
    int mismatches;
    int last;
    int edges;
    int shortest_half;
    int shortest_qtr;
    int in_reset_phase;
    int first_lock;

    // Reset opens every gate and keeps res_phase low
    #1 rst_n = 1'b0;
    wait_edges(10);
    in_reset_phase = 0;
    for (int e = 3; e < 10; e++)
      in_reset_phase += int'(!half_at[e]) + int'(!qtr_at[e]) + int'(!xfm_at[e]) + int'(!acs_at[e])
                        + int'(res_phase_before[e]);
    check(in_reset_phase == 0, "every clock runs and res_phase stays low while in reset");
    check(core_in_reset && !rst_root_n && !rst_half_n && !rst_qtr_n, "all domains in reset");

    // Release of the root first, then half and quarter two of their own edges later
    @(negedge clk_root);
    rst_n = 1'b1;
    release_edge = edge_number();
    @(posedge rst_root_n);
    check(edge_number() == release_edge + 2, $sformatf("rst_root_n released on the second edge (%0d)", edge_number() - release_edge));
    check(core_in_reset, "core still in reset while half and quarter are");
    root_release = edge_number();
    @(posedge rst_half_n);
    half_release = edge_number();
    edges = 0;
    for (int e = root_release + 1; e < half_release; e++) edges += int'(half_at[e]);
    check(edges == 1 && half_at[half_release], $sformatf("rst_half_n released on the second clk_half edge (%0d before)", edges));
    if (!rst_qtr_n) @(posedge rst_qtr_n);
    edges = 0;
    for (int e = root_release + 1; e < edge_number(); e++) edges += int'(qtr_at[e]);
    check(edges == 1 && qtr_at[edge_number()], $sformatf("rst_qtr_n released on the second clk_qtr edge (%0d before)", edges));
    wait_edges(2);
    check(!core_in_reset, "core out of reset once every domain is");
    check(!phase_locked, "phase not locked before the first dfe_sync");

    // The phase after reset is free running, so take it from the first quarter edge
    wait_edges(8);
    first_qtr = -1;
    for (int e = root_release + 1; e < edge_number(); e++) if (qtr_at[e] && first_qtr < 0) first_qtr = e;
    anchor = first_qtr;

    // Random dfe_sync pulses, some in phase, some not, a few close together
    for (int i = 0; i < 60; i++) begin
      automatic int gap = (i % 10 == 9) ? $urandom_range(2, 4) : $urandom_range(12, 40);
      send_sync(edge_number() + gap);
      if (i == 0) begin
        first_lock = lock_expected_at;
        wait_edges(12);
        check(phase_locked, "phase locked after the first dfe_sync and one quarter period");
      end
    end
    // Keep the phase until the end so locked is high
    send_sync(edge_number() + 3);
    wait_edges(20);

    // Unit clock enables
    for (int i = 0; i < 300; i++) begin
      @(posedge clk_root);
      #1;
      xfm_clk_en = $urandom_range(0, 1);
      dem_clk_en = $urandom_range(0, 1);
      if (half_phase) acs_clk_en = $urandom_range(0, 1);
    end
    @(posedge clk_root);
    #1;
    xfm_clk_en = 1'b0;
    dem_clk_en = 1'b0;
    acs_clk_en = 1'b0;
    wait_edges(4);
    last = edge_number();

    // Divided edges against the reference
    mismatches = 0;
    for (int e = anchor + 1; e < last; e++)
      if (half_at[e] != expect_half(e) || qtr_at[e] != expect_qtr(e)) begin
        if (mismatches < 5) $display("edge %0d: half %0d qtr %0d, expected %0d %0d",
                                     e, half_at[e], qtr_at[e], expect_half(e), expect_qtr(e));
        mismatches++;
      end
    check(mismatches == 0, $sformatf("divided edges follow the dfe_sync rule (%0d mismatches)", mismatches));

    // Periods never shorter than nominal
    shortest_half = 1000;
    shortest_qtr = 1000;
    begin
      automatic int previous_half = -1;
      automatic int previous_qtr = -1;
      for (int e = root_release; e < last; e++) begin
        if (half_at[e]) begin
          if (previous_half >= 0 && e - previous_half < shortest_half) shortest_half = e - previous_half;
          previous_half = e;
        end
        if (qtr_at[e]) begin
          if (previous_qtr >= 0 && e - previous_qtr < shortest_qtr) shortest_qtr = e - previous_qtr;
          previous_qtr = e;
        end
      end
    end
    check(shortest_half == 2, $sformatf("shortest clk_half period %0d clk_root cycles", shortest_half));
    check(shortest_qtr == 4, $sformatf("shortest clk_qtr period %0d clk_root cycles", shortest_qtr));

    // res_phase high exactly in the cycles that end with a clk_half edge
    mismatches = 0;
    for (int e = root_release + 1; e < last; e++) if (res_phase_before[e] != half_at[e]) mismatches++;
    check(mismatches == 0, $sformatf("res_phase announces every clk_half edge and no other (%0d mismatches)", mismatches));

    // phase_locked low during each phase change and high one quarter period after it
    mismatches = 0;
    begin
      automatic int changes = 0;
      for (int e = first_lock; e < last; e++) begin
        automatic bit changing = 1'b0;
        for (int i = 0; i < switch_at.size(); i++)
          if (e >= switch_at[i] - 1 && e < anchor_from[i] + 4) changing = 1'b1;
        if (locked_after[e] == changing) begin
          if (mismatches < 8) $display("edge %0d: locked %0d changing %0d", e, locked_after[e], changing);
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("phase_locked low exactly during phase changes (%0d mismatches)", mismatches));
      changes = switch_at.size();
      check(changes > 5, $sformatf("bench exercised %0d phase changes", changes));
    end

    // Unit gates follow their enables, clk_acs only on clk_half edges
    mismatches = 0;
    for (int e = root_release + 1; e < last; e++) begin
      if (xfm_at[e] != xfm_en_before[e]) mismatches++;
      if (dem_at[e] != dem_en_before[e]) mismatches++;
      if (acs_at[e] != (acs_en_before[e] && half_at[e])) mismatches++;
      if (!root_g_at[e] || !sram_at[e] || half_sram_at[e] != half_at[e]) mismatches++;
    end
    check(mismatches == 0, $sformatf("gated clocks follow their enables (%0d mismatches)", mismatches));
    edges = 0;
    for (int e = root_release + 1; e < last; e++) edges += int'(xfm_at[e]) + int'(acs_at[e]);
    check(edges > 100, "unit gates exercised");

    // APB reset synchronizer
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #1 check(presetn_sync_n, "presetn_sync_n released after two pclk edges");
    presetn = 1'b0;
    #1 check(!presetn_sync_n, "presetn_sync_n asserted at once");
    presetn = 1'b1;

    // Core reset asserts at once
    @(negedge clk_root);
    #1 rst_n = 1'b0;
    #1 check(!rst_root_n && !rst_half_n && !rst_qtr_n && core_in_reset && !res_phase,
             "rst_n asserts every domain, core_in_reset and res_phase at once");

    // Test mode, with scan_clk on every tree and the resets released
    test_mode = 1'b1;
    scan_running = 1'b1;
    #1 check(rst_root_n && rst_half_n && rst_qtr_n && presetn_sync_n, "resets released in test mode");
    begin
      int root_edges;
      int all_edges;
      root_edges = 0;
      all_edges = 0;
      fork
        begin
          repeat (10) @(posedge scan_clk);
        end
        forever @(posedge clk_mux_out) root_edges++;
        forever @(posedge clk_qtr_g) all_edges++;
        forever @(posedge clk_acs) all_edges++;
        forever @(posedge pclk_g) all_edges++;
      join_any
      disable fork;
      check(root_edges >= 9 && all_edges >= 27, $sformatf("clocks follow scan_clk in test mode (%0d, %0d)", root_edges, all_edges));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
