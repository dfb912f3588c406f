018 Three port faults mended, and a new layout
==============================================

Three faults of the RTL showed at the ports of ``updraft_bgs`` with legal
input. Two of them lost results: a visit that ended NO_DAB where no null
followed ``gap_ack``, and a scanner that stayed idle for good with an entry
enabled. The third counted a missed symbol that nothing had overrun. Each fault
now has a bench run that fails on the RTL of release 1.0 (commit 034331c) and
passes on the mended RTL. ``make gds`` laid out the mended RTL as far as the
timing ECO on the routed database, which was still running when this record
was written, and on the ECO's own extraction the ``clk_root`` domain misses its insertion
and skew limits at ss.

Faults and mends
----------------

**Null from before the visit.** The null detector ran on every sample once the
phase was locked, whether or not a visit listened, and nothing restarted its
quiet run when capture was armed. When the window opened 2,150 to 2,500
samples into the null of the ensemble that was playing, the first sample of
the visited frequency ended a quiet run of more than 2,048 samples, capture
took it as the null, and a noise-only frequency ended NO_DAB. The same
happened to the next visit after a DAB visit that was abandoned inside its
ensemble's null. ``cap_window`` now drives ``listen`` to the null detector. It
is low for four ``clk_root`` cycles from every ``cap_arm`` and ``cap_disarm``,
so at least one ``clk_qtr`` edge sees it low, and then high while capture
searches. Every ``clk_qtr`` edge that sees it low clears the quiet run, a null
flag needs ``listen`` at its compare, and ``cap_window`` takes a flag only
while ``listen`` is high, so a flag counted before the arming is dropped.
``listen`` is a new timed crossing from ``clk_root`` to ``clk_qtr``.

**Overrun of an aborted capture.** ``chain_abort`` moves ``dem_ctrl`` to IDLE,
whose buffer owner is nobody, at the edge that raises ``cap_disarm``. The write
that capture had queued from the sample of the cycle before then found the
buffer not owned and raised ``cap_overrun``, which ``PERF_EVENTS`` counted as a
missed symbol. A write dropped at ``cap_disarm`` is no longer an overrun.

**Scanner stopped by a write during a sweep.** A sweep of the table that finds
no entry enabled sets ``exhausted``, which keeps the scanner idle until a
configuration write clears it. A write that landed while a sweep ran cleared it
before the sweep ended, the sweep had already passed the entry, and its end set
it again. ``scn_sequencer`` now records in ``sweep_dirty`` any configuration
write from the sweep's first read on, and such a sweep does not set
``exhausted``. The first version of this mend (commit 893e3af) took the write's
``config_changed`` pulse, which comes a cycle or more before the table performs
the write. A FREQ write of the sweep's first entry whose pulse came just before
the sweep's first read landed after that read, and the scanner stopped again.
The table now pulses ``freq_written`` when it performs a host FREQ write, and
the sequencer takes that as well (commit 1831f3d).

Bench runs
----------

The three runs were written from the interface and the failing cases, as
checks at the ports and registers. Each one starts from a core reset.

===================  ==============================================================  =========
Run                  What it drives and checks                                       Cycles
===================  ==============================================================  =========
``null_listen``      the window opens 2,300 (noise visit) and 2,200 (clean visit)     972,565
                     samples into the playing ensemble's null, and a DAB visit is
                     abandoned 2,400 samples into its null before a noise visit;
                     noise visits must end NO_SIGNAL at the time-out of 150, and a
                     clean ensemble must reach its decode step with no record
``abort_overrun``    four visits abandoned 200 samples into the PRS, with the         986,931
                     window seen low 15, 16, 35 or 36 cycles after the edge that
                     takes a sample; ``PERF_EVENTS`` must read 0x0000_0100, and the
                     next visit must reach its decode step
``late_enable``      an entry enabled 0 to 200 cycles after another is disabled,       99,549
                     0 to 60 cycles after the entry under visit is disabled, 0 to
                     200 cycles after ``SCAN_ENABLE`` is set, and entry 0 enabled
                     40 cycles before to 40 after the window rise that starts the
                     first sweep; every enable must give a request within 5,000
                     cycles
===================  ==============================================================  =========

The bench's own lines on each RTL:

=================  ============================================  ==============  =======
Run                034331c (release 1.0)                         893e3af         1831f3d
=================  ============================================  ==============  =======
``null_listen``    FAIL 8 of 40, both noise visits NO_DAB        PASS            PASS
                   117,742 and 117,782 cycles after ``gap_ack``
``abort_overrun``  FAIL 1 of 26, ``PERF_EVENTS 01000100`` at 16  PASS            PASS
                   cycles
``late_enable``    FAIL 3 of 22 (first three forms), 13 of 14,   FAIL 1 of 24,   PASS
                   13 of 14 and 4 of 16 enables missed           entry 0 missed
                                                                 at offset -5
=================  ============================================  ==============  =======

The ``late_enable`` form around the window rise was added after the mend of
commit 1831f3d. Its writes start on a ``pclk`` edge at a fixed phase of the
``clk_root`` cycle, because with a free phase the sweep stepped over the
failing cycle and passed on 893e3af. The twelve runs took 82 s in the bench
group at commit e02cab7 (before that form), against 65 s for the nine runs
before.

Not covered by a run: the abandons of an aborted capture by a ``SCAN_ENABLE``
clear and by a ``FREQ`` write (an APB write cannot be placed on a chosen
``clk_root`` edge, and one random try in 24 hits it); the OK record of the
clean visit in ``null_listen``, which would need about 1.7 million more cycles;
``gap_ack`` in the same cycle as ``gap_retune``; and a case at 30 to 40 dB SNR,
where ``workload`` (20 dB) stands in.

Layout
------

``make gds`` at commit 1831f3d, from an empty build folder on a new machine,
with the flow of run 016 unchanged. The mended RTL synthesized to 98,576 cells
(95,072 logic, 7,512 registers) against 98,901 (95,404 logic) before. The
stages took:

======================================  ==========  ==========
Stages                                  run 016     run 018
======================================  ==========  ==========
``synth`` to ``pdn``                    6 min       3 min
``global_place``                        34 min      17 min
``place``, ``scan`` and ``cts``         7 min       6 min
``grt``                                 2 h 31 min  1 h 58 min
``route``                               69 min      43 min    
``eco`` to ``gds``                      46 min      not ended 
======================================  ==========  ==========

The clock network came out better balanced than run 015's on the global
routes. The balance session padded 1,855 clones (755 in run 015) against a
latest clone at 3.540 ns, and on the second global route the spread of each
domain, SRAM pins included, was::

    clock        pins      min     mean      max     skew      (5_1_insertion.txt, ss)
    clk_root     5598    2.960    3.075    3.243    0.283
    clk_half     1128    2.963    3.113    3.286    0.323
    clk_qtr       726    2.949    3.090    3.162    0.213

against 0.450, 0.429 and 0.253 ns in run 015. The global route ended with no
overflow, and detailed routing with no violation after its optimization
iterations.

After global routing the flow's own SDC showed setup misses of -0.807 ns
(``clk_root``, TNS -9.43 ns) and -2.208 ns (``clk_qtr``, one endpoint). A
check of the functional SDC on placement parasitics put the ``gap_freq``
outputs first (up to -1.47 ns): their registers sit with the sequencer near the
APB corner, about 2 mm from their pins on the north edge. On sign-off's
extraction of the routed layout the functional mode at ss missed by only
-0.028 ns on two endpoints (``u_dem.u_sweep.magnitude_lane[31]``), so the
placement estimate of those long output nets was far too pessimistic, and we
made no change for them. The ``clk_qtr`` miss is a scan path that only the
flow's SDC times, as in runs 009 to 012.

The ECO stage relayed three feeds (s1_t1 0.729 ns, s1_t2 0.791 ns and s2_t2
0.800 ns of trunk slew at ss, where run 016 relayed three others), removed 98
balance buffers against a target of 3.290 ns, and repaired timing at each
corner::

    ECO ss_100C_1v60 func: 0 cells added, 1 resized, 0 removed, 2 nets to route again
    ECO ff_n40C_1v95 func: 16 cells added, 0 resized, 0 removed, 32 nets to route again
    ECO ff_n40C_1v95 shift: 32 cells added, 0 resized, 0 removed, 64 nets to route again

Slack of the routed database on the stage's own extraction, before the
repair (``build/flow/eco/slack_before_*.txt``):

==================  =====================  ===================================
Corner, mode        Setup, worst           Hold, worst
==================  =====================  ===================================
ss, func            -0.028 ns (2 paths)    +0.274 ns
ss, shift           +9.279 ns              +0.083 ns
tt, func            +2.411 ns              +0.107 ns
tt, shift           +9.617 ns              -0.016 ns (4 paths, ``prdata``)
ff, func            +3.150 ns              +0.042 ns
ff, shift           +9.743 ns              -0.049 ns (27 paths, ``prdata``)
==================  =====================  ===================================

The repair's route then needed more than its first round. It freed 22 held
nets whose li1 wires lay over the 56 changed cells, and the router still held
12 to 28 violations after 50 iterations. The stage was still in that route
when this record was written, so ``final.odb``, the GDS and the views of run
018 do not exist yet, and sign-off has not been run on run 018.

Clock report
------------

The clock network does not change after the ECO's balance step (the repair
adds data buffers only, and the route holds the clock nets), so we ran the
clock report, SRAM pins counted in their domains, on the stage's databases
and its own extraction: ``eco/balance_routed.odb`` with the ss SPEF and
``eco/pass3.odb`` with the ff SPEF. The report has not been run on sign-off's
extraction of run 018::

    Clock arrival at ss_100C_1v60 (ns)
    domain              pins      min      max     skew
    clk_root            5598    2.884    3.574    0.690
    FAIL insertion 3.574 ns in clk_root, limit 3.500 ns
    FAIL skew 0.690 ns in clk_root, limit 0.600 ns
      SRAM pins           18    2.980    3.494    0.514
    clk_half            1128    2.876    3.261    0.385
      SRAM pins            2    3.015    3.086    0.071
    clk_qtr              726    2.918    3.187    0.270

    Clock arrival at ff_n40C_1v95 (ns)
    clk_root            5598    1.081    1.393    0.312
      SRAM pins           18    1.111    1.360    0.250
    clk_half            1128    1.081    1.214    0.133
    clk_qtr              726    1.091    1.198    0.108
    clock_report: passed at ff_n40C_1v95

The ``clk_root`` domain misses both its limits at ss, and the registers alone
set the figures: every SRAM pin lies inside the registers' span. The latest
pins are registers of ``u_dem.u_cmul`` at 3.574 ns, 127 pins are above 3.45 ns
and 578 below 2.974 ns. On the second global route the same domain spanned
2.960 to 3.243 ns, so the routed clock wires and the three relays (which the
balance step answered by removing 98 buffers against a target of 3.290 ns)
moved it by 0.4 ns. The root-half pairs differ by 0.331 ns at most at ss.

The latest pins hang off tile s1_t2, behind its relay (0.427 ns), feed
(0.528 ns) and trunk (0.634 ns). Their clone ``u_gate_dem.u_cell_leaf468``
rose at 3.740 ns against the balance target of 3.290 ns, and the ECO's balance
step took one balance buffer off it (``_delay0``) but left the second
(``_delay0_1``, 0.180 ns). In this run the clones were padded twice, once by
the clock stage on the placement estimate and again by the balance session on
the global routes (1,855 buffers against 755 in run 015), and the balance step
removes only the buffer nearest the rib, whatever the clone's lateness. It
removed 98 buffers from clones at 3.450 to 3.740 ns (73 in s1_t1, 25 in s1_t2,
none in s2_t2). The earliest pins (2.884 ns) are registers of ``u_fic.u_fib``
under tile s0_t0, behind two balance buffers.

The balance step now removes a clone's balance buffers one after another, rib
side first, while the clone is still later than the target by more than half
the next buffer's own delay (its arrival at X less its arrival at A, at ss).
We ran the changed step on a copy of the stage's ``clock_routed.odb``, routed
its changes with the stage's held route (three rounds, 7 nets freed), and
extracted the result at ss and ff with the stage's own extraction. It removed
168 buffers (118 in s1_t1, 49 in s1_t2, 1 in s2_t2), both of ``leaf468``'s
among them, and the clock report passes at both corners::

    Clock arrival at ss_100C_1v60 (ns)        one buffer a clone   each buffer
    clk_root  skew                            0.690                0.535
    clk_root  insertion                       3.574                3.420
    clk_half  skew                            0.385                0.386
    clk_qtr   skew                            0.270                0.270
    clk_root  SRAM pins                       2.980 to 3.494       2.980 to 3.310
    root-half pair, largest                   0.331                0.332
    ff: clk_root skew, insertion              0.312, 1.393         0.254, 1.335

The stage that was running used the old step, so ``make gds`` at the commit
with the change reruns the ECO stage from the routed database. The repair
passes, the route and the acceptance have not run on the changed clock.

.. image:: layout_018.png

The routed database after the ECO's clock steps: SRAMs in blue, registers in
red, other cells in grey, and the clock network as straight lines from each
driver to its loads. The three relays stand halfway up the feeds of s1_t1,
s1_t2 and s2_t2.

Not run or not done
-------------------

The ECO stage, fill, the GDS, the views, the whole sign-off run and the gate-level
bench on run 018, and ``make final_checks`` (scan shift and four-state on the
final netlist, the floorplan check and the clock report on sign-off's
extraction). The figures of the README's target table for run 018 are those
above; the rest of the table is run 016's.
