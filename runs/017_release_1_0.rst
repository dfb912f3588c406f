017 Runs for release 1.0
========================

Release 1.0 is made from run 016's layout as the flow rebuilt it from a clean
checkout (commit 32dddfc, run record *016 Feed relays and an ECO route that
holds the rest*). The block is not signed off: the release run ended SIGNOFF
FAIL on ``rtl`` and ``mutants``, the two open groups, and passed every other
group under the release bars. Three whole sign-off runs were made on this
build. The first, ``make signoff SIGNOFF_ARGS="-j 14 --record"``, found every
stage of the flow up to date (inputs unchanged), wrote the views again and ran
sign-off and the own checks on the final layout. The second was
``signoff run signoff/updraft_bgs.toml --release`` at ``-j 10``, which was
stopped before it ended. The third is the same release run at ``-j 14`` on
commit eb90f0c, which ended. Sign-off's command cannot record and apply the
release bars in one run (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so the record came first.

.. image:: layout_016.png

Record run
----------

The run was started on commit e7d0839 and ended on commit 137b9a0, which
changed the integration notes only. It took 3 hours 15 minutes at ``-j 14``,
against 1 hour 58 minutes for the whole run of run 016. The gate-level bench
took 11,302 s against 7,064 s, and ``rtl`` 7,771 s, because its solver runs
took the cores that the bench would have used. Its figures are those of
run 016 to the last digit, so ``runs/signoff.csv`` did not change::

    PASS  gatesim      18 of 18 items passed, 11302 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN updraft_bgs (not signed off): 28 passed; open: mutants, rtl; not applicable: frozen, levels, faults, record

``make final_checks`` passed on the run's extraction: the floorplan check,
the clock report at ss and ff, the scan shift of all eight chains and the
four-state bench (6,514 output samples, none unknown).

``rtl`` was run again on this build, since its row is a fault of the check,
and gave the same result as in runs 011 to 016 (929 of 7,353 registers, 70
SRAM inputs and ``res_phase``, with 282 RTL and 211 netlist registers
unpaired). The mutant draw gave the same five survivors (4, 11, 13, 22, 24)
and 25 of 30.

Release runs
------------

The first release run, ``signoff run signoff/updraft_bgs.toml --release -j 10
--out build/signoff/release``, was started on commit 137b9a0 while the record
run's gate-level bench was still running, and it was stopped after 2 hours 47
minutes, before its gate-level bench on the final netlist and its mutant draw
had ended. Up to the stop, 26 groups passed under the release bars, every
layout and timing group among them, and ``rtl`` failed, since an open item
fails there. Its ``rtl`` count was 1,947 of 6,541 registers and 138 SRAM
inputs, their clock pins among them, with 1,043 RTL and 929 netlist registers
unpaired.

The second release run, the same command at ``-j 14`` on commit eb90f0c
(which changed only this record and the README against 137b9a0), ran alone on
the machine and ended after 2 hours 50 minutes. The gate-level bench took
10,174 s. Its verdict, with the groups that took longest::

    PASS  lvs          12 of 12 items passed, 2030 s
    PASS  routing      6 of 6 items passed, 2807 s
    PASS  clocks       19 of 19 items passed, 3032 s
    PASS  drc          3 of 3 items passed, 3881 s
    PASS  power        4 of 4 items passed, 4845 s
    PASS  ir           2 of 2 items passed, 5496 s
    FAIL  rtl          3 of 6 items passed, 6634 s
    FAIL  mutants      1 of 2 items passed, 6927 s
    PASS  gatesim      18 of 18 items passed, 10174 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL updraft_bgs (not signed off): 29 passed; failed: mutants, rtl; not applicable: frozen, levels, faults

``record`` passed 17 of 17: every main figure lies within 2% of the record
run's in ``runs/signoff.csv``, and the headline figures are equal (setup +0.20011 ns, hold
+0.033306 ns, power 98.29 mW, die 8.1796e+06 um2). ``rtl`` gave 929 of 7,353
registers and 70 SRAM inputs, with 282 RTL and 211 netlist registers
unpaired, as in the record run. On the same final netlist the check has thus
given 929, 1,947 and 929 registers in three runs, so its count moves between
runs of the check itself. Why was not examined. The mutant draw gave the same
five survivors (4, 11, 13, 22, 24) and 25 of 30 against 26.

The release is tagged ``v1.0`` on the commit that records this run, with the
verdict in the tag's message. It is not signed off: the tag marks the views
and the layout that chip integration receives, with ``rtl`` and ``mutants``
open as the README lists them.

Figures against the targets
---------------------------

All figures are sign-off's from the record run, or the project's clock
report on its extraction.

=========================================  ====================  ==================================
Target                                     Limit                 Release 1.0
=========================================  ====================  ==================================
Setup, every mode and corner               0 ns                  +0.200 ns (func, ss)
Hold, every mode and corner                0 ns                  +0.033 ns (ff, both modes)
Insertion from ``clk_root``, ss and ff     3.5 ns                3.310 and 1.285 ns
Skew within a domain, ss                   0.6 ns                0.582 ns (``clk_root``)
Root-half and root-quarter difference      0.5 ns                0.347 ns (ss), 0.144 ns (ff)
Clock pin slew at tt                       150 ps                145 ps
Data slew, every corner                    0.75 ns               0 pins over
Static IR drop per rail                    3%                    0.62% (VPWR), 0.60% (VGND)
Workload power at tt                       none                  98.3 mW, 63.3 mW of it SRAMs
Die area                                   8,203,233 um2         8,179,600 um2
Transform and demodulation per symbol      20,160 cycles         15,395 cycles
Viterbi rate                               4.0 cycles a bit      2.016
Coverage, lines and branches               90%                   99.0% and 98.2%
Mutants                                    26 of 30              25 of 30 (open)
Cell count                                 about 38,000          95,400 logic cells (open)
=========================================  ====================  ==================================

Views
-----

Every view comes from ``make views`` on this build, into ``build/handoff``.
The LEF and the three Liberty abstracts are byte for byte the committed ones
in ``views/``, and all three whole runs compared them (``rebuilt``, 4 of 4).
``make handoff_check_bad`` was run again on these views and every bad case
was rejected (the ff abstract relabelled as ss with 319 failures, the LEF
with ``gap_ack`` on met3 and without ``res_valid``, the LEF whose OVERLAP
covers the notch, and the SDC with the ``gap_ack`` budget raised to 12 ns).

==================================  =======================================================
View                                Origin
==================================  =======================================================
``updraft_bgs.gds``                 the flow's final GDS, the file that sign-off's DRC and
                                    LVS read
``updraft_bgs.lef``                 ``flow/views_lef.py`` from the routed database
``updraft_bgs_CORNER.lib``          ``write_timing_model`` at one corner a session, on
                                    sign-off's extraction, then ``flow/views_liberty.py``
``updraft_bgs.v``, ``_pg.v``        the final netlist, and one with supply pins
``updraft_bgs_CORNER.spef``         sign-off's extraction at ss, tt and ff
``updraft_bgs_MODE_CORNER.sdc``     sign-off's constraints for func and shift with the
                                    mean-arrival budgets resolved to numbers
``crossings.csv``                   the project's clock report at ss and ff and the
                                    ``pclk`` paths
==================================  =======================================================

What is open
------------

The release bars failed ``rtl`` and ``mutants``, the two open groups, and the cell count stays above the specification's estimate. These and the known
weaknesses are listed in the README and the integration notes with their
best figures and causes. The GDS, netlists and SPEF are not committed, so an
integrator rebuilds them with ``make gds`` and ``make views`` (about 5.5
hours from an empty build folder on this machine).
