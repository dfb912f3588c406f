012 Smaller clock leaves and split ties, to global routing
==========================================================

Run 011's netlist and outline through the flow of commit 2386885 and the
global-route change that follows it: gate clones take at most 8 registers
within a 60 um span (10 within 80 before), and at the start of global routing
every tie load gets a conb_1 of its own (``repair_tie_fanout``). The
``leaf_size`` change reran the flow from the netlist stage. This record stops at
global routing; detailed routing had started when it was written.

The first attempt stopped in antenna repair::

    [INFO GRT-0015] Inserted 910 diodes.
    [ERROR GRT-0183] Net clock_core_s2_t0_rib3_west0_clk: heap underflow during 3D maze routing.

Antenna repair now lifts the clock network's double rule while it runs, as it
already lifts dont_touch from the SRAM pin nets, and puts both back afterwards.
The second attempt passed::

    [INFO RSZ-0042] Inserted 362 tie sky130_fd_sc_hd__conb_1 instances.
    [INFO RSZ-0042] Inserted 227 tie sky130_fd_sc_hd__conb_1 instances.
    [INFO GRT-0303] Global routing runtime = 00:10:04
    clk_qtr            -1.984     -1.984       1450
    clk_root           -0.823     -1.629      12478
    hold_wns_ss_100C_1v60 0.397
    cells 115765
    utilization_l_core 0.479

Both setup misses are again scan paths from lockup latches, which only the
flow's SDC times. The worst functional path is ``u_arb.dem_rd_bank[10]`` into
``u_dem.u_sweep.magnitude_lane[25]`` at +0.049 ns.

Clock arrival on the global routes, late, at ss (``5_1_insertion.txt``):

==========  ==============================  ==============================
Clock       run 011                         run 012
==========  ==============================  ==============================
clk_root    2.587 to 3.072 ns (skew 0.484)  2.612 to 3.084 ns (skew 0.472)
clk_half    2.597 to 3.059 ns (0.463)       2.679 to 3.064 ns (0.385)
clk_qtr     2.635 to 2.893 ns (0.258)       2.667 to 2.942 ns (0.275)
pclk        3.034 to 3.094 ns (0.061)       3.033 to 3.122 ns (0.089)
==========  ==============================  ==============================

Splitting the ties after the clock stage left the network as it was, where
splitting them inside the clock stage (tried on run 011's placement) had raised
the skew to 0.625 ns in clk_half. Clock pin slew and data slew are not yet
measured on this run.
