003 Placed timing
=================

First complete placement of the full netlist (ACS_UNITS = 32, 100,471 cells after
synthesis) on the 2890 um outline, with scan flops, clock gates, 5% derates and the
setup margins of the constraints. Clocks are ideal, since no tree is built yet.
Global placement took 32 minutes on 8 threads and legalization one.

Timing at ss_100C_1v60 with both corners loaded (``build/flow/reports/3_place_summary.txt``)::

    group           setup_wns  setup_tns  endpoints
    clk_half            5.048      0.000       1189
    clk_qtr             9.225      0.000        724
    clk_root            0.526      0.000       6388
    pclk                7.604      0.000        117
    scan_clk           18.114      0.000      12347
    asynchronous        5.562      0.000       1592
    path_delay          8.031      0.000         85
    hold_wns_ss_100C_1v60 0.224
    hold_wns_ff_n40C_1v95 0.074
    cells 108117
    utilization_l_core 0.460

Every group meets setup, so the goal of staying within 5% of each period (-0.61 ns on
``clk_root``) is met with 0.53 ns to spare. The worst ``clk_root`` paths run from the
bank arbiter into the demodulator's sweep, 33 to 39 cells deep::

    0.526   39  u_arb.dem_rd_bank[9]$_DFF_P_/Q -> u_dem.u_sweep.magnitude_lane[13]$_DFF_P_/D
    0.619   34  u_arb.dem_rd_bank[10]$_DFF_P_/Q -> u_dem.u_sweep.magnitude_lane[29]$_DFF_P_/D
    0.695   35  u_dem.u_sweep.select_index[0]$_DFFE_PN0P_/Q -> u_dem.u_sweep.best_magnitude[7]$_DFFE_PN0P_/D

The clock tree will take some of that margin, since the arbiter sits in the body and
the sweep near the east leg.

The timing-driven placer added 135,000 um2 (13.7%) of repair during its two
iterations, and the cells fill 46.0% of the L core after legalization, against
44.3% at the floorplan. The picture shows the logic packed in the body at the
placer's 0.5 target density, with the east leg's strip and the northwest corner
nearly empty.

Sign-off's early run on the global placement
(``signoff run signoff/updraft_bgs.toml --early build/flow/results/3_1_global_place.odb``)
passed lock, constrained, exceptions, sdc and placement (taps), which is
``SIGNOFF PARTIAL``, the best an early run gives. It noted the 7,832 scan inputs
without a driver and that ``rst_n`` and ``presetn`` are timed by their
``set_max_delay`` alone. ``make check_floorplan`` passed on the placed database.

A rerun on the RTL of commit ed88cd3 (100,610 cells) gave ``clk_root`` +0.448 ns,
``clk_half`` +4.529 ns, ``clk_qtr`` +8.899 ns, ``pclk`` +7.688 ns, hold +0.194 and
+0.063 ns, and 46.1% of the L core. Its worst paths are the same arbiter-to-sweep
cones, 33 to 39 cells deep. The picture is from this rerun.

Not met or not checked:

* 269 pins (335 in the rerun) are over the 0.75 ns slew limit after ``repair_design``, up to 5.71 ns.
  They all lie on nets whose value is constant, such as ``u_arb._0896_`` (a nand4_1
  with 43 loads), which the repair skips. Run 004 has the cause.
* Hold was read with ideal clocks. It only becomes meaningful after the tree.
* No routing, so overflow and DRC were not measured.

.. image:: 003_placed_timing.png

Registers are red, other cells grey, the clock gate row green between the survivor banks.
