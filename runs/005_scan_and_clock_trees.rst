005 Scan chains and clock trees
===============================

The placed design of run 003 (RTL and flow of commit ed88cd3) was stitched into
eight scan chains and given its clock trees, which is the first use of the
``scan`` and ``cts`` stages (``flow/scan.tcl``, ``flow/cts.tcl``,
``flow/fishbone.tcl``). Figures are at ss_100C_1v60 with placement parasitics.

Scan
----

The 7,833 flops fall on seven branches: ``u_gate_root`` 2,361, ``u_gate_dem``
1,966, ``u_gate_xfm`` 1,562, ``u_gate_qtr`` 725, ``u_gate_acs`` 624,
``u_gate_half`` 508 and the ``pclk`` mux 87. Nine synchronizer first stages are
kept just ahead of their second stage::

    Scan chains: 8, lengths 979 979 979 979 979 979 979 980, lockup latches 6
    [INFO RSZ-0038] Inserted 157 buffers in 95 nets.

``check_floorplan`` (``SCAN_STITCHED=1``) follows all eight chains from
``scan_in`` to ``scan_out`` through buffers and latches and counts 7,833 flops.

Clock trees
-----------

The tree builder alone, run on the whole design, treated the eight gates as
sinks of one tree on the test mux output and balanced latency ahead of them::

     1    0.009    0.054    0.209    7.207 ^ delaybuf_61_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     1    0.169    0.768    0.866    8.504 ^ u_clk.u_gate_acs.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)

That is 7.6 ns of delay buffers in front of the ACS gate, and every gate then
drove a long wire to a tree root at its group's centre (1.3 ns through the
gate). The trees below were seven and eight buffers deep.

The trunk-and-rib trees of the plan replaced it. A first version with one
fishbone for each gate gave ``u_gate_root`` 4.30 to 5.25 ns: its group spans
the whole die, and ribs of up to 1.85 mm with up to 17 leaves each drove their
leaves 1.0 ns late. Cutting each group into 1 mm strips, each with its own
fishbone, brought ``u_gate_root`` to 3.71 to 4.35 ns before balance.

The fifteen trees were then balanced by delay cells in front of each. The first
attempt put the delay cells of the two SRAM trees between the gate and the
tree builder's long root wire, so that one clkdlybuf4s50_1 drove that wire and
added 3.7 ns instead of 0.8. The delay now goes in front of the first buffer
of every tree, next to it. Three rounds gave the fifteen means 4.14 to
4.26 ns:

==================  =====  ========  ========  ========
Gate                Sinks  Min ns    Mean ns   Max ns
==================  =====  ========  ========  ========
u_gate_root         2,362  3.893     4.183     4.328
u_gate_root_sram       18  3.948     4.240     4.356
u_gate_xfm          1,563  3.708     4.159     4.307
u_gate_dem          1,967  3.901     4.200     4.343
u_gate_half           509  4.096     4.226     4.343
u_gate_half_sram        2  4.164     4.195     4.226
u_gate_acs            625  4.089     4.212     4.294
u_gate_qtr            726  4.048     4.238     4.356
==================  =====  ========  ========  ========

The spread over every clocked pin of ``clk_root`` (root, transform,
demodulator and SRAM trees) is 0.65 ns, over the 0.6 ns aim, and the insertion
of 4.36 ns is over the 3.5 ns limit. Each clkbuf_16 stage takes 0.35 to
0.45 ns at the slow corner, and the farthest registers are nine stages from the
pin. Both stand as misses of the clock report until a routed figure says
otherwise.

Repair after the trees
----------------------

With propagated clocks, repair inserted 1,237 hold buffers (970 endpoints) and
left three setup misses, all on scan inputs behind lockup latches, which the
flow's constraints time as functional paths between clk_root and clk_qtr. In
the sign-off modes they are either held off by ``scan_en`` (func) or on one
``scan_clk`` (shift)::

    group           setup_wns  setup_tns  endpoints
    clk_half            0.258      0.000       2322
    clk_qtr            -1.748     -1.748       1450
    clk_root           -1.105     -1.971      12274
    pclk                7.356      0.000        203
    hold_wns_ss_100C_1v60 0.168
    hold_wns_ff_n40C_1v95 0.050
    cells 110512
    cell_area_um2 743374
    utilization_l_core 0.465

The resizer's own utilization limit (``-max_utilization 0.6``) stopped the
first repair with RSZ-0025, because it counts the macros against the rows
around them. The project's floorplan check measures the L core instead, so the
option was dropped.
