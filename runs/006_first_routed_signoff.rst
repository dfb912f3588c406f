006 First routed layout and sign-off
====================================

The first full pass: the placed netlist of run 003 (RTL of commit ed88cd3) went
through the scan and clock-tree stages of run 005, global and detailed routing,
fill and KLayout streaming, and then sign-off in both modes at every corner.
The flow was that of commit 02e4486 with three changes made while it ran, which
are in commits 2141f74 and 8409808: the resizer's utilization limit dropped,
``set_macro_extension 0`` in global routing, and ``set_routing_layers`` for the
detailed router. Hold repair still ran with both corners loaded (see below).

.. image:: layout_routed.png

Routing
-------

The first global route, with ``set_macro_extension 2``, was still iterating
after 32 rounds. A three-round trial gave the cause: the extension takes the
gcells of every SRAM pin out of the grid, so 751 nets had nowhere to go, against
93 without it (nets from the data channels across a macro, which the extra
rounds detour)::

    [INFO GRT-0102] Start extra iteration 21/100
    Total          2672501        643951           24.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6066141 um

Repair after global routing inserted 266 buffers and 151 hold buffers, and
antenna repair 8,177 diodes in five rounds, which left 40 violations, all on
shared tie nets into SRAM inputs. Detailed routing reached no violation in nine
iterations (41,906 after the first), and three rounds of antenna repair with
1,074, 411 and 331 diodes left 23 nets::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4541378 um.
    Total number of vias = 752232.
    [INFO ANT-0002] Found 23 net violations.

The whole back end took 53 minutes from the scan stage to the GDS on 8 threads,
48 of them in detailed routing.

Sign-off
--------

Two runs read the same layout: ``--only timing,layout`` (complete) and the
whole run (see the run table for how far it got). The timing and layout
groups::

    FAIL  antenna      23 nets break an antenna rule (SRAM inputs on met4)
    PASS  placement, grid, routing, macros, parasitics, corners, exceptions, constrained, sdc
    ERROR power, ir    the workload fails on the final netlist: scan_out 02 in functional mode
    FAIL  electrical   slew 1,628 pins over at ss (worst 6.62 ns), capacitance 4 pins over
    FAIL  slack        setup func ss -0.477 ns (4 endpoints), hold func ff -0.083 ns (20),
                       output hold shift ss -1.167 ns (34 prdata ports)
    FAIL  clocks       clk_root port registers 0.515 ns from the mean (0.5), scan_clk 2.38 ns
                       (1.5), clock-pin slew 184 ps at tt (150) on 1,119 of 7,839 pins
    figures: die_area_um2=8.3521e+06 cell_area_um2=7.7611e+05 wire_length_um=4.5414e+06
             setup_slack_ns=-0.47724 hold_slack_ns=-1.1666

Each miss has a cause that this pass showed, and each but the SRAM read path
has its fix in the flow for the next layout:

==========================  ===============================================  ===============================
Miss                        Cause                                            Fix (commit)
==========================  ===============================================  ===============================
power and ir not measured   scan_out follows the last flop of its chain,      AND with scan_en at each
                            while the interface keeps it low in functional    scan_out (this record's commit)
                            mode, so the workload fails its check
four-state on the netlist   same: scan_out shows an unreset register as X     same, and chains end on a reset
                                                                              flop (584a6e4)
hold, 20 endpoints at ff    hold repaired with both corners loaded, which     hold in a fast-corner session
                            misplaces the divided clocks' latency             (2141f74)
shift port skew and         the ``pclk`` tree (2.25 ns) is not balanced       ``pclk`` tree in the balance
output hold on ``prdata``   with the others (4.63 ns), and in shift mode      (this record's commit)
                            both are ``scan_clk``
clock-pin slew at tt        leaf buffers of 20 registers                      at most 14, clkbuf_16 above 10
                                                                              (this record's commit)
capacitance at the SRAM     the gate drives the tree builder's long root      a clkbuf_16 beside the gate
gate                        wire                                              (this record's commit)
slew on 1,628 pins          shared tie nets with many loads                   one tie cell per input (8409808)
antenna, 23 nets            SRAM inputs reached on long met4 wires            open: diodes beside the SRAM
                                                                              pins before routing
setup -0.477 ns             SRAM read port to ``p1_rdata`` (typical view,     open
                            an estimate)
``clk_root`` port skew      ``u_clk.half_phase`` 0.515 ns from the mean       open
==========================  ===============================================  ===============================

Own checks on the routed layout
-------------------------------

``check_floorplan`` (``SCAN_STITCHED=1``) passes: L-core utilization 47.0%,
eight chains of 979 and 980 flops, each reaching its ``scan_out``.
``scan_shift.sh`` on ``final.v`` passes all eight chains (7,833 flops).
``four_state.sh`` on ``final.v`` fails: 6,514 samples of ``scan_out`` unknown,
as explained above. The clock report is in the run table.
