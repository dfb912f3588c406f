007 Second layout: frozen RTL, SRAM pin buffers
==============================================

The second full pass, from the frozen RTL to a routed and streamed layout and the
whole sign-off in both modes at every corner. The netlist is that of commit
676ae43 (the RTL of 791cb2b with one line rewritten for Icarus, same logic), and
the flow that of commit 191ba0a. Back end on 8 threads: scan 2 minutes, clock
trees and hold 8, global routing 12, detailed routing 70, fill and GDS 1; 93
minutes from the placed database to the GDS.

.. image:: layout_007.png

What changed since run 006
--------------------------

* The netlist stage flattens with ``opt_clean``: a register's output net takes
  the outermost name, as the flattened RTL does, and 322 port-0 read registers of
  SRAM wrappers whose port 0 is only written go, with the logic before them.
  98,901 cells (95,404 logic, 7,511 registers), 578,828 um2 of cells.
* A buffer beside every SRAM pin: buf_4 on the 514 inputs, buf_8 on the 296
  outputs that are read, clkbuf_4 on the 20 clock pins (``flow/sram_buffers.tcl``).
  25 inputs held by a tie cell keep it.
* From the fixes listed in run 006: ``scan_out`` gated by ``scan_en``, chains
  ending on a reset flop, one tie cell per constant input, leaves of at most 14
  registers, a clkbuf_16 beside each SRAM gate and the ``pclk`` mux, the
  ``pclk`` tree in the balance, hold repaired at ff alone.

Flow figures
------------

==============================  ===========================================================
Stage                           Result
==============================  ===========================================================
floorplan                       2,890 x 2,890 um (the macro plan; 45% would give 2,859 um),
                                44.1% of the L core
scan                            8 chains of 938 and 939 flops, 7 lockup latches
clock trees                     885 fishbone cells, 20 SRAM clock pin buffers; tree means
                                4.36 to 4.54 ns at ss on the placement estimate; 584 hold
                                buffers at ff
global route                    0 overflow, 5.88 m; 5,976 antenna diodes and 577 jumpers,
                                2 nets left
detailed route                  0 violations after 6 iterations, 4.38 m of wire, 733,074
                                vias; two antenna rounds to 0 nets
==============================  ===========================================================

Before the balance, the SRAM tree was the slowest (4.47 ns mean at ss, the
fishbones 2.3 to 3.7 ns): the tree builder's tree spans the die from the gate row
to the north leg. The balance brought every tree to it.

Detailed routing took 70 minutes, 58 of them to reach no violation and two
antenna rounds of about 6 minutes each (51 nets after the first pass, 1 after
the first round)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4378923 um.
    Total number of vias = 733074.
    [INFO ANT-0002] Found 0 net violations.
    Antenna repair rounds after detailed routing: 2

Sign-off
--------

The whole run (``signoff run signoff/updraft_bgs.toml -j 6 --record``) took 105
minutes on a copy of the repository at commit 191ba0a with this layout, and wrote
``runs/signoff.csv``. It passed 19 groups, among them drc (the kit's deck, no
marker), lvs, routing, equiv, grid, placement, macros, crossings, bench,
coverage, structure, sdc, constrained and exceptions::

    PASS  antenna, power, ir, gatesim, crossings, record   (each FAIL only for its pending row
          from run 006, which this run left with nothing to hold; the rows are gone)
    FAIL  slack        hold func: ss -0.075 ns (1 endpoint, sym_bank0 addr1), tt -0.013 (2), ff -0.046 (8)
                       hold shift: ss -0.097 (2), tt -0.200 (34), ff -0.184 (45), u_apb.busy to u_apb.u_sync_core
                       output hold shift: ss -0.417 ns, tt -0.335, ff -0.282 on 34 prdata ports
    OPEN  clocks       slew at tt 354.66 ps on 87 of 7,514 clock pins (pclk tree leaves);
                       scan_clk port skew 1.75 ns at ss (prdata registers at 3.15 ns, mean 4.90)
    OPEN  electrical   slew 741 pins at ss (worst 6.53 ns, u_arb nets), capacitance 3 pins
                       (tree_root_u_gate_root_sram 1,893 fF), scan_clk and scan_out[7:0] unbuffered
    OPEN  rtl          res_phase, 928 of 7,334 registers and 22 SRAM inputs differ; 282 RTL registers
                       without a partner
    OPEN  mutants      17 of 30 caught (bar 26)
    figures: setup_slack_ns=0.39921 hold_slack_ns=-0.41704 cell_area_um2=7.5254e+05
             wire_length_um=4.3789e+06 power_mw=85.011 die_area_um2=8.3521e+06
    SIGNOFF FAIL updraft_bgs (not signed off): 19 passed; failed: gatesim, crossings, antenna,
          power, ir, slack, record; open: mutants, rtl, clocks, electrical

Setup is met at every mode and corner (+0.399 ns worst). The SRAM read path that
missed by 0.477 ns in run 006 passes. The SRAM clocks still arrive 0.3 to 1.2 ns
after the registers at ss (below), so the gain is on the data side: in run 006
the SRAM output itself drove a long wire through ten repeaters, and now a buf_8
beside the pin does. Power is 85.0 mW at tt on the workload (63.3 mW of
it in the SRAMs), and the static drop 0.54% on VPWR and 0.50% on VGND, at
ens_table, against 3%. The placement group counts 115,090 cells and 752,538 um2.

Own checks on the routed layout
-------------------------------

``check_floorplan`` (``SCAN_STITCHED=1``) passes: L-core utilization 46.6%,
eight chains of 938 and 939 flops, each reaching its ``scan_out``.
``scan_shift.sh`` and ``four_state.sh`` pass on ``final.v`` (6,514 samples, no
unknown). The clock report on sign-off's parasitics passes at ff and fails at
ss on insertion and skew::

    ss_100C_1v60  clk_root 5,575 pins 4.700 to 5.362 ns (skew 0.662), clk_half 4.799 to 5.561 (0.763),
                  clk_qtr 4.876 to 5.459 (0.582), SRAM pins 5.599 to 6.561;
                  56 of 2,739 root-half pairs over 0.5 ns, all into surv_bank0 and surv_bank1 (worst 0.892)
    ff_n40C_1v95  clk_root 1.722 to 1.980 (0.258), clk_half 1.766 to 2.068, clk_qtr 1.801 to 2.029,
                  SRAM pins 1.940 to 2.227

The register trees' skew fell from 1.61 to 0.66 ns at ss. The SRAM trees are still
about 1 ns later routed than on the placement estimate that balanced them.

What this run showed
--------------------

* Hold: the hold repair sees the placement estimate. Routed, a few half-tree and
  pclk-tree registers are reached later than the root registers that feed them.
  An own extraction with OpenRCX and the platform's rules gave -0.58 ns at ss and
  -0.35 ns at ff, sign-off's extraction -0.075 and -0.046 ns. The flow now
  repairs hold once more on global-route parasitics, at ss, at ss in the shift
  mode (for the prdata ports) and at ff, each in a session of its own
  (``flow/grt_hold.tcl``, the ``grt_hold`` stage).
* A timing ECO on the routed database was tried and is not in the flow. The
  detailed router, run again on its own routed database, stops with DRT-1010
  ('unsupported non-orthogonal wire') on 1,305 nets whose wires start or end on
  an extended point, among them every SRAM pin net; with those wires destroyed
  it restarted from 663,057 violations and was stopped.
* pclk tree: it was balanced to 4.44 ns on the placement estimate and arrives at
  3.15 ns routed at ss, with leaf slew of up to 355 ps at tt. It is built by the
  tree builder under one clkbuf_16; its leaves need the same care as the
  fishbones'.
* ``rtl``: unchanged by net names that follow the flattened RTL. Registers with
  the same name in both designs (``u_apb.u_sync_core.stage[2]``) stay unpaired.
