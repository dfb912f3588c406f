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

The whole run (``signoff run signoff/updraft_bgs.toml -j 8``) read the layout
with the RTL, bench and configuration that it was built from, and took 86
minutes. A second run, ``--only timing,layout --record``, wrote
``runs/signoff.csv``. The whole run's verdicts::

    PASS  lock, design, size, equiv, placement, parasitics, corners, grid, lvs,
          exceptions, constrained, sdc, routing, macros, drc, goals
    FAIL  structure    paddr[1:0] unread (now listed)
    FAIL  bench, coverage, mutants   the timeout run, added after this RTL, fails on it
    FAIL  crossings    82 APB handshake crossings unlisted (now listed), and prdata[31] to scan_out
    FAIL  rtl          res_phase, 915 of 7,351 registers and 18 SRAM inputs differ or go unmatched
    FAIL  gatesim      the timeout run on the synthesized netlist, and scan_out on the final one
    FAIL  record       bench and synthesis figures missing from runs/signoff.csv
    SIGNOFF FAIL updraft_bgs (not signed off): 16 passed; failed: bench, coverage, mutants,
          gatesim, rtl, structure, crossings, antenna, power, ir, slack, clocks, electrical, record

DRC found no marker with the kit's deck (density was not checked, and the SRAMs
are black boxes), and LVS matched every device, pin and net. The ``rtl`` result
is not explained yet. The same netlist passes ``equiv`` against the synthesized
netlist, and the gate-level bench passes every run on it but ``timeout``, so the
cause may lie in how the check pairs registers (273 registers of the RTL have
no partner) rather than in the logic. It is the first item to look at.

The timing and layout groups in detail::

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
as explained above. The clock report (``scripts/clock_report.tcl`` with
sign-off's parasitics) fails at ss and passes skew at ff::

    ss_100C_1v60  clk_root 5892 pins 3.814 to 5.425 ns, clk_half 4.681 to 5.235, clk_qtr 4.672 to 5.160,
                  SRAM pins 5.344 to 6.484; 281 of 2,725 root-half and root-quarter pairs over 0.5 ns
    ff_n40C_1v95  clk_root 1.378 to 1.967 ns, clk_half 1.724 to 1.944, clk_qtr 1.724 to 1.916,
                  SRAM pins 1.907 to 2.402; 9 pairs over 0.5 ns (worst 0.550)

The placement estimate of run 005 had put every clocked pin within 3.71 to
4.36 ns at ss. Routed, the spread grew to 1.6 ns in ``clk_root`` at ss but
stayed at 0.59 ns at ff, which points at wire resistance on long clock routes
(detours around the SRAMs, and the tree builder's SRAM trees) rather than at
the buffer levels. The crossing list for the hand-off is
``build/checks/clock_report/final_ss_100C_1v60/crossings.txt``.
