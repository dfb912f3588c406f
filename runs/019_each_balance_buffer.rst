019 Each balance buffer of a late clone, and sign-off of the mended RTL
========================================================================

Run 019 is run 018's layout of the mended RTL (commit 1831f3d) with the timing
ECO stage run again. In run 018 the ECO's balance step took only the buffer
nearest the rib off each late clone, and the ``clk_root`` domain missed its
skew and insertion limits at ss (0.690 and 3.574 ns). The step now removes a
late clone's balance buffers one after another while the clone is later than
the target by more than half the next buffer's delay (commit 4b30aed).
``make gds`` at commit 383af1b found every stage up to the routed database
unchanged and ran the ECO stage, fill and the GDS again.

.. image:: layout_019.png

The final database: SRAMs in blue, registers in red, other cells in grey, and
the clock network as straight lines from each driver to its loads.

ECO stage
---------

The stage relayed the same three feeds as in run 018 (s1_t1, s1_t2 and s2_t2,
0.729 to 0.800 ns of trunk slew at ss) and its balance step removed 168
buffers against the target of 3.290 ns, 118 in s1_t1, 49 in s1_t2 and one in
s2_t2, as on the copy of run 018's database. The repair then changed the same
kind of cells as before::

    corner         mode    added  resized  removed  moved   nets    (5_3_eco.txt)
    ss_100C_1v60   func        0        1        0      0      2
    ss_100C_1v60   shift       0        0        0      0      0
    ff_n40C_1v95   func       15        0        0      0     30
    ff_n40C_1v95   shift      32        0        0      0     64

Slack on the stage's own extraction, routed database against the ECO's result
(``5_4_eco_kept.txt``):

==================  ====================  ====================
Corner, mode        Setup, before, after  Hold, before, after
==================  ====================  ====================
ss, func            -0.028, +0.114 ns     +0.274, +0.304 ns
ss, shift           +9.279, +9.279        +0.083, +0.258
tt, func            +2.411, +2.426        +0.107, +0.114
tt, shift           +9.617, +9.617        -0.016, +0.103
ff, func            +3.150, +3.161        +0.042, +0.031
ff, shift           +9.743, +9.743        -0.049, +0.030
==================  ====================  ====================

The repair's route is what took the time. Its first round freed the 21 held
nets whose li1 wires lay over the 56 changed cells and ran all 64 iterations
of the detailed router from 15:08 to 16:47, with 12 to 14 violations (metal
spacing and shorts on met1) for most of them and 8 at the end. Each iteration
took 2.5 to 7 minutes on one thread, though it routed only about 4.9 mm of
wire, because the router works on the whole held design. The second round
freed the 27 held nets in and around the violations and routed clean in three
iterations. The ECO stage, fill and the GDS took 2 hours 26 minutes in all.
Stopping the first round once its count no longer falls, and going on to the
second, would save most of that; the flow does not do so yet.

A short that the held route could not see
------------------------------------------

A first whole sign-off run on this layout (``make signoff
SIGNOFF_ARGS="-j 14 --record"`` on commit ac63cee) failed ``lvs`` and
``routing`` on one met1 short, and we stopped it once both had reported::

    FAIL  lvs          11 of 12 items passed, 1338 s
            fail shorts: 1 shorts: u_dem.u_sweep.product_index[0][25] [hold2/A (1223.14, 1238.96)]
                 with u_dem.u_sweep.product_index[0][2] [u_dem.u_sweep.product_index[0][23]$_DFF_P_/D (1216.93, 1211.76)]
    FAIL  routing      4 of 6 items passed, 1840 s
            fail shorts: 1 shorts: ... on met1 at 1214.957 1211.590 um

Up to then 22 groups had passed, among them ``slack`` (42 of 42), ``electrical``,
``clocks``, ``antenna``, ``grid`` and ``placement``. The repair pass at ff had
put hold buffer ``hold2`` on the scan net ``product_index[0][25]``, and the
held route had brought that net to the SCD pin of ``product_index[0][23]``
through a met1 to met2 via at (1215.09, 1211.59) um. The via's met1 pad
reached 55 nm into a RECT patch of the neighbouring D net, which the original
detailed route had added at the D pin's access. The held session builds the
held nets' special wires from their wire paths, and those leave RECT patches
out, so the router had nothing there to avoid.

The new ``eco_patch`` stage (commit 7b8871b) checks every net that the ECO
routed against every RECT patch of another net at the layer's spacing, and
routes each net it finds again with the patches held::

    ECO patch: 155 nets routed by the ECO
    ECO patch: 6165 RECT patches read, 2 conflicts
    conflict u_dem.u_sweep.product_index\[0\]\[25\] with the patch of u_dem.u_sweep.product_index\[0\]\[2\] on met1:
        patch (1214645, 1211520, 1214985, 1211660), shape (1214930, 1211460, 1215250, 1211720)
    ECO route: 114645 nets held as special wires (1491393 shapes), 1 nets to route
    nets_routed 1, router_violations 0, antenna_nets 0
    ECO patch: 6165 RECT patches read, 0 conflicts            (on the result)

The net now reaches the SCD pin from the east, on met2 at x = 1,216.47 um.
The stage took 6 minutes, and fill and the GDS under a minute. The views built
from the patched layout equal the committed ones (run 019's first views, commit
ac63cee), since no port path changed. The search is the stage's own check,
and it was seen to fail on the database before the patch.

Clock report
------------

``make views`` ran sign-off's extraction of the final layout, and the clock
report ran on it at ss and ff, SRAM clock pins counted in their domains. Both
corners pass. Against run 018, whose figures came from the ECO stage's own
extraction with the old balance step:

=====================================  ======================  ======================
Figure                                 Run 018                 Run 019
=====================================  ======================  ======================
ss, ``clk_root`` skew                  0.690 ns (fail)         0.535 ns
ss, ``clk_root`` insertion             3.574 ns (fail)         3.420 ns
ss, ``clk_root`` SRAM pins             2.980 to 3.494 ns       2.980 to 3.310 ns
ss, ``clk_half`` skew                  0.385 ns                0.385 ns
ss, ``clk_qtr`` skew                   0.270 ns                0.270 ns
ss, root-half pair, largest            0.331 ns                0.331 ns
ff, ``clk_root`` skew, insertion       0.312, 1.393 ns         0.254, 1.335 ns
ff, ``clk_half``, ``clk_qtr`` skew     0.133, 0.108 ns         0.133, 0.108 ns
=====================================  ======================  ======================

::

    Clock arrival at ss_100C_1v60 (ns)
    domain              pins      min      max     skew
    clk_root            5598    2.884    3.420    0.535
      SRAM pins           18    2.980    3.310    0.330
    clk_half            1128    2.876    3.261    0.385
      SRAM pins            2    3.015    3.086    0.071
    clk_qtr              726    2.918    3.187    0.270
    Largest insertion 3.420 ns at u_arb.bank_p0_wdata[127]$_SDFF_PN0_/CLK
    clock_report: passed at ss_100C_1v60

The latest pin is now a register of the arbiter (``u_arb``), and 0.080 ns is
left to the insertion limit at ss. The figures equal those of the trial on run 018's copy to the
last digit.

Views
-----

``make -j 6 views`` took 7 minutes, extraction included. The LEF is byte for
byte that of run 016, since the outline and pins did not change, and the
three Liberty abstracts were published again (commit ac63cee). The
consistency check passed at every corner, at ss with 336 port checks and a
largest difference of +0.1431 ns against the margin of 0.200 ns. The scan
shift of all eight chains (939 flops each) and the floorplan check passed on
the final netlist and database.

Sign-off
--------

The whole run on the patched layout, ``make signoff SIGNOFF_ARGS="-j 14
--record"`` started on commit 7b8871b, took 1 hour 51 minutes and ended
SIGNOFF OPEN. Its longest groups and the verdict::

    PASS  lvs          12 of 12 items passed, 2352 s
    PASS  drc          3 of 3 items passed, 2402 s
    PASS  routing      6 of 6 items passed, 3249 s
    PASS  power        4 of 4 items passed, 3573 s
    PASS  ir           2 of 2 items passed, 4949 s
    OPEN  rtl          3 of 6 items passed, 6089 s
    PASS  mutants      2 of 2 items passed, 6195 s
    PASS  gatesim      24 of 24 items passed, 6649 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN updraft_bgs (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

``rtl`` failed ``res_phase``, 918 of 7,370 registers (841 unmatched, 77
differing) and 22 SRAM inputs, each now a row of its own in
``signoff/pending``. The main figures against run 016:

====================================  ==================  ==================
Figure                                Run 016             Run 019
====================================  ==================  ==================
Setup, worst (functional, ss)         +0.200 ns           +0.114 ns
Hold, worst                           +0.033 ns           +0.030 ns (shift, ff)
Workload power at tt                  98.3 mW             101.8 mW
Static drop, worst rail               0.62%               0.64% (11.5 mV)
Clock pin slew at tt, largest         145 ps              136 ps
Placed cells, taps and fill aside     about 115,000       116,302
Wire                                  4.48 m              4.50 m
====================================  ==================  ==================

``make final_checks`` then passed on the run's extraction: the clock report
at ss and ff with the figures of the table above, the scan shift of all eight
chains, the four-state bench (6,514 output samples, none unknown) and the
floorplan check. No release run was made on run 019.
