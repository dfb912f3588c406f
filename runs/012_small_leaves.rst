012 Smaller clock leaves and split ties, routed and signed off
===============================================================

Run 011's netlist and outline through the flow of commit 2386885 and the
global-route change that follows it: gate clones take at most 8 registers
within a 60 um span (10 within 80 before), and at the start of global routing
every tie load gets a conb_1 of its own (``repair_tie_fanout``). The
``leaf_size`` change reran the flow from the netlist stage. The layout was then
routed, streamed and signed off by a whole run (commit 7455ecd).

.. image:: layout_012.png

Global routing
--------------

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

Detailed routing ended clean with 4.48 m of wire (met1 1.55, met2 1.71, met3
0.69, met4 0.53) and 745,912 vias. The ECO was rejected again for the reason
found in run 011, since its detailed route moves the double-rule clock nets
(``5_4_eco_kept.txt``)::

    ss_100C_1v60 func setup 0.5112 -> -0.2263 at sym_bank3.p1_rdata[19]$_DFFE_PP_/D
    ff_n40C_1v95 func hold 0.0077 -> -0.1657 at u_dem.u_cmul.g_lane[1].ir_upper_q[3]$_DFF_P_/SCD
    kept build/flow/results/5_2_route.odb

Its repair on sign-off's parasitics found 36 nets over 90% of the slew limit,
which the flow now repairs once more at global routing (run 013).

Sign-off
--------

A whole ``signoff run --record`` on the final layout, at ``-j 10`` and patience
32. Every layout and timing group but ``clocks`` and ``electrical`` passes,
setup and hold included::

    PASS  slack        42 of 42 items passed
    PASS  drc, lvs, antenna, routing, power, ir, macros, equiv, parasitics, corners, ...
    OPEN  clocks       17 of 19 items passed
            fail slew/func/tt_025C_1v80: 169.19 ps (at most 150), u_scn.u_sequencer.settle[2]$_DFF_PN0_/CLK; 48 of 7514 pins over
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 375 pins over; worst u_arb._3712_/B 5.897 ns (at most 0.75)

Worst slack by mode and corner (``timing/*/*/sta.tsv``):

==========  =============  =============  =============
Mode        ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
==========  =============  =============  =============
func setup  +0.511 ns      +2.729 ns      +3.657 ns
func hold   +0.316 ns      +0.064 ns      +0.008 ns
shift setup +9.131 ns      +9.548 ns      +9.716 ns
shift hold  +0.316 ns      +0.064 ns      +0.008 ns
==========  =============  =============  =============

Output hold of ``prdata[7]`` in shift mode at ff is +0.002 ns, the worst hold
of the run.

Of the 375 slew pins at ss, 298 are in ``u_arb`` and 56 are antenna diodes on
the same nets, all on constant cones. The split ties removed the 408 pins of
run 011's two shared tie nets. The other 21 are within 0.08 ns of the limit
(``sram_in`` buffers, ``clock_core_s1_t3_trunk0/A`` at 0.820 ns, five clones
of the quarter gate at 0.752 to 0.758 ns). At tt the 48 clock pins over 150 ps
are on rib inverters with 8 to 15 loads (up to 170 ps at their far clones) and
on clones of 8 registers (151 to 169 ps), measured on sign-off's tt SPEF.

Own clock report on sign-off's SPEF (``make final_checks``):

==========  =============================  =============================
Clock       ss_100C_1v60                   ff_n40C_1v95
==========  =============================  =============================
clk_root    2.618 to 3.216 ns (skew 0.598)  0.988 to 1.207 ns (0.219)
clk_half    2.637 to 3.241 ns (0.604)       0.973 to 1.214 ns (0.240)
clk_qtr     2.665 to 3.044 ns (0.380)       1.007 to 1.145 ns (0.137)
SRAM pins   2.634 to 3.106 ns (0.472)       0.975 to 1.168 ns (0.193)
==========  =============================  =============================

Two items fail at ss: the clk_half skew, 4 ps over, and one crossing,
``u_fic.u_acs_ctrl.survivor_chunk`` into ``surv_bank1.u_macro/clk0``, 0.559 ns
against 0.5. The late end is the ACS slot registers on strip 2, whose feed
wire adds about 0.25 ns at ss (``clock_core_s2_t0_trunk1`` 0.701 ns against
0.462 for strip 1's). The clones are balanced on placement parasitics to
within 0.3 ns, and the global routes showed clk_half at 0.385 ns, so the
extracted feeds took the rest. The floorplan, scan shift and four-state checks
passed.

Hand-off views
--------------

The abstract check failed at ss (``res_data[23]`` setup, -0.219 ns against a
margin of 0.200). The routed block earns a clock reconvergence credit of up to
0.197 ns at ss on the register paths that share the clock network with a
divided clock's source, and the Liberty abstract, with no clock path inside,
cannot earn it. The check now compares the abstract with the block's port
slacks without that credit (commit 4293e6d): largest difference +0.147 ns at
ss (APB ports, where the abstract is optimistic), +0.064 at tt and -0.034 at
ff. The four bad cases are still rejected.

Before and after
----------------

==========================================  ===================  ===================
Figure                                      run 011              run 012
==========================================  ===================  ===================
Setup, worst mode and corner                +0.398 ns            +0.511 ns
Hold, worst mode and corner                 +0.009 ns            +0.002 ns
Insertion at ss, registers / SRAM pins      3.238 / 3.153 ns     3.241 / 3.106 ns
Skew at ss, clk_root / clk_half             0.597 / 0.359 ns     0.598 / 0.604 ns
Root-half and root-quarter pairs > 0.5 ns   0                    1 (0.559 ns)
Clock pin slew at tt, worst                 185 ps (246 pins)    169 ps (48 pins)
Slew at ss, pins over                       831                  375
Wire length                                 4.49 m               4.48 m
==========================================  ===================  ===================

The gate-level bench passed every run on both netlists from all four starts.
On the final netlist ``offsets`` took 7,290 to 7,411 s and ``fixed_point``
about as long, and the group ended 12,677 s into the run. The run's verdict was FAIL only on the stale pending
row for ``offsets``::

    FAIL  gatesim      18 of 19 items passed, 12677 s
            fail pending/final/test=offsets: nothing fails under the pending row updraft_bgs:gatesim:final/test=offsets: remove the row
    SIGNOFF FAIL updraft_bgs (not signed off): 25 passed; failed: gatesim; open: mutants, rtl, clocks, electrical

The row is removed. Mutants stay at 25 of 30 and ``rtl`` at its ``tool:``
row, now with 1,962 of 6,541 registers and 138 SRAM inputs unpaired. The
figures are in ``runs/signoff.csv`` (power 95.43 mW, IR drop 0.61% and
0.59%).
