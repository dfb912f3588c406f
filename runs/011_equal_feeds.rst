011 Equal clock feeds, routed and signed off
============================================

Run 010's design with every clock feed a clkinv_16 (commit 19c90a6), through
the whole flow from an empty build folder at 8 threads, then the ECO acceptance
stage of commit fcdc4f1 and a whole sign-off run on the final layout. The
netlist (98,901 cells), the 2,860 um outline and the placement are run 010's.

.. image:: layout_011.png

The final layout: SRAMs in blue, registers in red, other cells in grey, and
the clock network as straight lines from each driver to its loads. The feeds
fan out from the gate row at the ``clk_root`` pin (bottom centre) to the
tiles of five spines.

Global and detailed routing
---------------------------

Global routing at ss alone, then repair and hold (``build/flow/logs/grt.log``)::

    [INFO GRT-0303] Global routing runtime = 00:09:42
    clk_qtr            -1.984     -1.984       1450
    clk_root           -0.723     -1.379      12382
    hold_wns_ss_100C_1v60 0.268
    cells 115386
    utilization_l_core 0.478

Both setup misses are scan paths from a lockup latch into a scan input, which
only the flow's SDC times (``scan_lockup_1`` into
``u_xfm.g_butterfly[1].u_butterfly.u_k1.product_carry[8]``, -0.723 ns). The
``gap_freq`` outputs that missed in runs 009 and 010 now meet with 2.35 ns to
spare, since their registers are no longer on the late near tiles. The worst
functional path is ``u_arb.dem_rd_bank[8]`` into
``u_dem.u_sweep.magnitude_lane[13]`` at +0.032 ns.

Detailed routing took 37 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 743802.
    Antenna repair rounds after detailed routing: 2

The wire is 4.49 m (met1 1.56, met2 1.72, met3 0.68, met4 0.53).

The ECO, and why it was rejected
--------------------------------

On the routed database the ECO's own timing (sign-off's extraction and modes)
was met everywhere. Its passes then resized 34 cells and added 19 for slew and
for the hold margin, and its detailed route made things worse
(``build/flow/reports/5_4_eco_kept.txt``)::

    corner         mode   check     routed       eco
    ss_100C_1v60   func   setup     0.3980   -0.2398
    tt_025C_1v80   func   hold      0.1451   -0.0412
    ff_n40C_1v95   func   hold      0.0616   -0.0695
    ff_n40C_1v95   shift  hold      0.0094   -0.0695
    ECO rejected, the routed database goes on unchanged

The setup miss at ``sym_bank3.p1_rdata[21]`` has the same data path on both
databases, but its capture clock came 0.534 ns earlier after the ECO. The feed
of tile s3_t1 had 0.534 pF routed and 0.163 pF after the ECO. Comparing the
wires of both databases, 324 nets changed, of which 123 were the ECO's own and
190 were clock nets, 185 of them the 235 double-rule trunk, feed and rib nets.
The rerouted feeds carry met1 pieces where the routed database had met3 and
met4 alone. Setting those nets' wire type to FIXED before the router changed
nothing (the same 190 clock nets). With the double rule lifted before the
router, only 13 clock nets were rerouted and the router started from 402
violations instead of 2,542, but a rerouted feed then read 0.080 pF and hold
missed by 0.153 ns at ff, so that is not in the flow either.

The new ``eco_accept`` stage keeps the ECO's database only if it opens or
deepens no setup or hold miss in any mode and corner. Here it kept the routed
database, so the final layout has no ECO change.

Sign-off
--------

``signoff run --only`` with every layout and timing group, on the final layout
(2 hours 3 minutes at ``-j 12``, most of it in ``gatesim``)::

    PASS  size, structure, equiv, antenna, placement, crossings, grid, parasitics
    PASS  corners, lvs, constrained, exceptions, sdc, drc, routing, power, macros, ir
    FAIL  slack        42 of 44 items passed
            fail pending/hold/*: nothing fails under the pending row ...: remove the row
            fail pending/output_hold/shift/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks       17 of 20 items passed
            fail pending/port_skew/*: nothing fails under the pending row ...: remove the row
            fail slew/func/tt_025C_1v80: 184.65 ps (at most 150), u_fic.u_acs.slot[0][511]$_DFF_P_/CLK; 246 of 7514 pins over
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 831 pins over; worst ANTENNA_904/DIODE 14.95 ns (at most 0.75)
    OPEN  rtl          3 of 6 items passed
    FAIL  gatesim      17 of 18 items passed
            fail final/test=offsets: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    figures: ... power_mw=93.651 ... setup_slack_ns=0.39803 hold_slack_ns=0.009404

Setup, hold, output hold in shift mode and port skew now pass at every corner,
so three pending rows came out. Capacitance and port buffers pass as well.
Sign-off's worst slack by mode and corner (``timing/*/*/sta.tsv``), which the
ECO's own timing of the routed database had given to the picosecond:

==========  =============  =============  =============
Mode        ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
==========  =============  =============  =============
func setup  +0.398 ns      +2.661 ns      +3.621 ns
func hold   +0.287 ns      +0.145 ns      +0.062 ns
shift setup +9.131 ns      +9.549 ns      +9.716 ns
shift hold  +0.279 ns      +0.078 ns      +0.009 ns
==========  =============  =============  =============

The shift-mode hold at ff is ``prdata[7]``, 9 ps from a miss. The pclk network
now reaches the ``prdata`` registers at 3.03 to 3.09 ns on global routes, close
to the mean scan_clk arrival, where run 008's tree reached them 1.75 ns early.

Own clock report on sign-off's SPEF (``make final_checks``), late arrival from
the ``clk_root`` port:

==========  =============================  =============================
Clock       ss_100C_1v60                   ff_n40C_1v95
==========  =============================  =============================
clk_root    2.641 to 3.238 ns (skew 0.597)  0.998 to 1.224 ns (0.226)
clk_half    2.658 to 3.017 ns (0.359)       1.000 to 1.135 ns (0.135)
clk_qtr     2.627 to 2.888 ns (0.261)       0.995 to 1.098 ns (0.104)
SRAM pins   2.621 to 3.153 ns (0.533)       0.993 to 1.188 ns (0.196)
==========  =============================  =============================

The largest root-half or root-quarter difference is 0.306 ns at ss
(``u_fic.u_fifo.read_pointer[1]`` into ``u_dem.u_diff.queue_count[4]``), and
the floorplan, scan shift and four-state checks passed on the final netlist.
The clk_root skew is 3 ps inside its limit.

Before and after
----------------

==========================================  ===================  ===================
Figure                                      run 008              run 011
==========================================  ===================  ===================
Setup, worst mode and corner                +0.361 ns            +0.398 ns
Hold, worst mode and corner                 -0.253 ns            +0.009 ns
Insertion at ss, clk_root / SRAM pins       5.46 / 6.42 ns       3.238 / 3.153 ns
Skew at ss, clk_root                        0.966 ns             0.597 ns
Root-half and root-quarter pairs > 0.5 ns   490                  0
Clock pin slew at tt, worst                 349 ps (87 pins)     185 ps (246 pins)
Slew at ss, pins over                       962                  831
Capacitance at ss, pins over                3                    0
Wire length                                 4.38 m               4.49 m
==========================================  ===================  ===================

What is left
------------

Clock pin slew at tt comes from the gate clones with 9 or 10 registers. Over
all sdlclkp_4 leaves on sign-off's tt SPEF, no leaf of 6 or fewer registers
exceeds 142 ps, leaves of 8 reach 147 ps, and 21 of 302 leaves of 9 exceed
150 ps (worst 185 ps). One leaf of 7 with a wide cluster reached 170 ps.
``leaf_size`` of 8 with a shorter ``leaf_span`` is the next step.

Of the 831 slew pins at ss, 408 sit on two conb_1 nets (352 and 108 pins) that
tie the GATE and SCE pins of every clone of a gate whose enable is constant.
About 240 sit on constant cones in u_arb that hierarchical synthesis left at a
module boundary, and about 100 on ordinary nets that a buf_2 drives to 0.83 ns,
which the rejected ECO had resized. Splitting the ties in the clock stage
(``repair_tie_fanout``) was tried on this placement up to global routing. It
added 548 tie cells and 292 more balance buffers, and skew on global routes
rose to 0.534 (clk_root), 0.625 (clk_half) and 0.454 ns (clk_qtr) against
0.484, 0.463 and 0.258, so it is not in the flow. The same trial stopped in
antenna repair with ODB-0373 on the dont_touch SRAM net ``fib_ring.dout1[3]``.
Antenna repair now lifts dont_touch while it runs (commit af4db86), which
changes no result of this run.

Yosys's ``opt_hier`` with a wrapper that keeps every register's name
(``SYNTH_OPT_HIER``, tried on a branch up to global routing) cut the cells to
97,584 and the tie loads from 81 to 22. But the pins over the slew limit after
repair fell only from 977 to 864, since the u_arb cone and the clone ties
stay, so it is not adopted.

The gate-level bench on the final netlist ran out of time on ``offsets``. The
final netlist simulates at 12 us of design time a second against 456 us for the
synthesized one (``core_reset`` took 508 s against 13.5 s), so ``offsets``,
148 s on the synthesized netlist, would need well over an hour. Every other run
passed on both netlists. Run 008's final netlist passed the same bench, so the
slowdown came with the fishbone network, but we have not measured its cause.
The ``goals`` errors are those of a run without the bench, which measures the
cycle figures. The power figure and the drop (0.60% VPWR, 0.58% VGND) are
for the workload at tt.

The ``rtl`` check gave the same result as in run 008 with signoff 1.6d (929 of
7,353 registers and 70 SRAM inputs differ, ``res_phase`` among the outputs).
