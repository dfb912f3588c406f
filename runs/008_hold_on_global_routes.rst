008 Hold repaired on global routes
==================================

Run 007's placement and clock trees (same stages, same results) with the
``grt_hold`` stage of commit 3e3d64f between global and detailed routing: a new
global route, and hold repair on global-route parasitics in three single-corner
sessions, each reading its SDC again on those parasitics.

.. image:: layout_008.png

Flow figures
------------

==============================  ===========================================================
Session                         Hold on global-route parasitics (margin 0.08 ns)
==============================  ===========================================================
ss, flow SDC                    -0.299 ns on 29 endpoints before, 28 buffers, +0.080 after
ss, shift SDC                   -0.138 ns on 48 endpoints before, 48 buffers, +0.083 after
ff, flow SDC                    -0.085 ns on 141 endpoints before, 85 buffers, +0.080 after
==============================  ===========================================================

Detailed routing then reached no violation, and three antenna rounds left no
antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4380511 um.
    Total number of vias = 735629.
    [INFO ANT-0002] Found 0 net violations.
    Antenna repair rounds after detailed routing: 3

``check_floorplan`` (``SCAN_STITCHED=1``) passes with 46.7% of the L core, and
``scan_shift.sh`` and ``four_state.sh`` pass on ``final.v``.

Sign-off
--------

The whole run (``signoff run signoff/updraft_bgs.toml -j 8 --record``) on this
layout at commit 3e3d64f took about 75 minutes and wrote ``runs/signoff.csv``. It ended
SIGNOFF OPEN: 24 groups pass, and every failure is on the pending list::

    PASS  lock, design, size, structure, bench, coverage, equiv, crossings, antenna,
          placement, grid, lvs, power, parasitics, corners, constrained, exceptions,
          sdc, routing, macros, gatesim, ir
    OPEN  slack        output hold in shift mode on 6 prdata ports: ss -0.221 ns, tt -0.253, ff -0.233;
                       hold in shift mode at ff -0.00009 ns on 1 endpoint (dfe_q[11] to u_cap.u_front.in_q[11]);
                       functional hold and every setup check pass
    OPEN  clocks       pclk tree: leaf slew 349.41 ps at tt (87 of 7,514 pins); scan_clk port skew 1.754 ns at ss
    OPEN  electrical   slew 962 pins at ss (worst 6.47 ns, constant nets in u_arb), capacitance 3 pins
                       (tree_root_u_gate_root_sram 2,027 fF), scan_clk and scan_out[7:0] unbuffered
    OPEN  rtl          as in run 007: res_phase, 928 of 7,334 registers and 22 SRAM inputs differ
    OPEN  mutants      17 of 30 caught (bar 26); control 18 of 20
    PASS  drc, goals
    figures: setup_slack_ns=0.36081 hold_slack_ns=-0.25282 cell_area_um2=7.5647e+05
             wire_length_um=4.3805e+06 power_mw=85.03 die_area_um2=8.3521e+06
    SIGNOFF OPEN updraft_bgs (not signed off): 24 passed; open: mutants, rtl, slack, clocks,
          electrical; not applicable: frozen, rebuilt, levels, faults, record

Power is 85.0 mW at tt on the workload (63.3 mW in the SRAMs), and the static
drop 0.54% on VPWR and 0.50% on VGND. The placement group counts 116,180 cells
and 756,474 um2.

Against run 007, functional hold now passes at every corner (from -0.075 ns),
hold in shift mode falls from -0.20 ns on 45 endpoints to -0.00009 ns on one,
and output hold on ``prdata`` from 34 ports at -0.417 ns to 6 at -0.253 ns. The
shift-mode session on global routes saw -0.138 ns where sign-off sees -0.22 to
-0.25 ns: the pclk tree's routed arrival is further from the estimate than the
margin of 0.08 ns allows for.

The electrical misses have a cause now. The worst net, u_arb._0896_, is driven by
a nand4_1 whose fourth input is held at 0 through an inverter by a tie cell. The
constant came in at a module boundary, which hierarchical synthesis keeps, so the
logic behind it was never simplified. The static timer disables the arcs of a
constant net's loads, the resizer's repair_design skips the net, and the
electrical check still counts its slew. Propagating the constants through the
flat netlist would remove such logic.

Own checks on the routed layout
-------------------------------

The clock report on sign-off's parasitics passes at ff and fails at ss::

    ss_100C_1v60  clk_root 5,575 pins 4.499 to 5.464 ns (skew 0.966), clk_half 4.922 to 5.313 (0.390),
                  clk_qtr 5.284 to 5.855 (0.570), SRAM pins 5.508 to 6.422;
                  490 of the root-half and root-quarter pairs over 0.5 ns (worst 1.273)
    ff_n40C_1v95  clk_root 1.641 to 1.994 (0.353), clk_half 1.831 to 1.976, clk_qtr 1.955 to 2.169,
                  SRAM pins 1.967 to 2.156

The trees are run 007's, cell for cell, and only their wires were routed again:
the clk_root skew at ss went from 0.662 to 0.966 ns and the pairs over 0.5 ns
from 56 to 490. The clock nets' routes, and with them the skew at ss, move with
each global route. Functional hold passes at sign-off all the same, after the
hold repair on the last of those global routes. The clock nets need
routes that stay put (routed first, or held by a non-default rule) before the
skew targets can be met.
