013 Constants propagated, slew repaired after hold
==================================================

Run 012's flow with two changes (commits ec3bc9d and 4f97b14). The netlist
stage propagates the tie cells' values through the flat netlist and removes
what they leave without loads, and global routing repairs slew once more after
the setup and hold changes, with a 30% margin. The flow reran from the
floorplan on the new netlist, so placement and the clock network differ from
run 012's. The layout was routed and streamed, and sign-off ran on every
layout and timing group but ``rtl`` and ``gatesim`` (``--only``, ``-j 4``).

.. image:: layout_013.png

Constants
---------

In run 012, 298 of the 375 slew pins at ss were in ``u_arb``, on outputs of
gates such as ``u_arb._3054_`` (inv_2, 65 loads) whose inputs are held by a
tie cell. ``u_arb`` is mapped on its own, so the tie on its input port at the
top kept the whole cone, and ``repair_design`` leaves constant nets alone.
The new step reads each cell's function from the Liberty and ties off every
combinational output that is constant (``reports/constants.txt``)::

    constant nets 499
    nets replaced by a constant 468, loads moved 1015
    cells removed 538

Sign-off's ``equiv`` compares the final netlist with ``1_synth.v``, the
netlist before this step, and passed with every register proved.

Routing
-------

Global routing then split 885 and 81 ties, and the second slew repair
resized 1,119 cells and added 72 buffers::

    [INFO RSZ-0034] Found 1190 slew violations.
    [INFO RSZ-0039] Resized 1119 instances.
    [INFO RSZ-0038] Inserted 72 buffers in 75 nets.
    hold_wns_ss_100C_1v60 0.195
    cells 115773

Detailed routing ended clean with 4.47 m of wire. The ECO was rejected for a
hold miss of -0.037 ns at ff after its route, as in runs 011 and 012.

Sign-off
--------

Setup, hold, DRC-free routing, antenna, equivalence and the other groups
that finished pass. Open::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 231 pins over; worst u_arb.bank_p0_wdata[85]$_SDFF_PN0_/D 1.1 ns (at most 0.75)
    OPEN  clocks       17 of 19 items passed
            fail slew/func/tt_025C_1v80: 162.13 ps (at most 150), u_scn.u_sequencer.prescale[8]$_DFFE_PN0P_/CLK; 64 of 7514 pins over

Slew now passes at tt and ff. Of the 231 pins at ss, 198 are antenna diodes.
They sit on 16 long nets with a single load each, which antenna repair had
given 3 to 36 diodes (``net18219``, a clkbuf_16 with 36), so the repair for
slew had seen none of their capacitance. The other 33 pins are those nets'
loads and drivers and two clock feed nets (``clock_core_s2_t2_feed``,
``clock_core_s1_t3_feed``). Buffering long nets before antenna repair, so
that a net gets repeaters rather than a string of diodes, is the next step.

Own clock report on sign-off's SPEF:

==========  =============================  =============================
Clock       ss_100C_1v60                   ff_n40C_1v95
==========  =============================  =============================
clk_root    2.600 to 3.249 ns (skew 0.650)  0.966 to 1.236 ns (0.270)
clk_half    2.555 to 3.116 ns (0.561)       0.947 to 1.160 ns (0.213)
clk_qtr     2.685 to 3.026 ns (0.341)       1.014 to 1.155 ns (0.141)
SRAM pins   2.615 to 3.174 ns (0.558)       0.968 to 1.206 ns (0.238)
==========  =============================  =============================

The clk_root skew misses by 0.050 ns. The global routes gave 0.504 ns, so
again about 0.15 ns came with the extracted wires, and no crossing exceeds
0.5 ns. The new placement moved the late end from clk_half to clk_root
(``u_dem.u_cmul`` registers at 3.249 ns). The same structure gave 0.597 to
0.650 ns in runs 011 to 013, so the balance needs more margin than the 0.3 ns
that the clones are balanced to (run 014).

Before and after
----------------

==========================================  ===================  ===================
Figure                                      run 012              run 013
==========================================  ===================  ===================
Setup, worst mode and corner                +0.511 ns            +0.384 ns
Hold, worst mode and corner                 +0.002 ns            +0.030 ns
Slew at ss / tt / ff, pins over             375 / 209 / 150      231 / 0 / 0
Clock pin slew at tt, worst                 169 ps (48 pins)     162 ps (64 pins)
Skew at ss, clk_root / clk_half             0.598 / 0.604 ns     0.650 / 0.561 ns
Insertion at ss, largest                    3.241 ns             3.249 ns
Wire length                                 4.48 m               4.47 m
==========================================  ===================  ===================

The hand-off views of this layout are the committed ones. Their abstract is
within 0.148 ns of the routed block at ss (``pwrite`` hold), 0.064 at tt and
0.049 at ff, and the four bad cases are rejected. The scan shift check
(8 chains, 7,507 flops) and the four-state check passed on the final netlist.
Not run on this layout: ``gatesim`` and ``rtl``.
