Updraft-BGS integration notes
=============================

``updraft_bgs`` goes into the car radio SoC as one hard block in sky130hd. Its
outline is an L, a square with the northeast corner left free so that the SoC
can place the tuner DFE there, right next to the pins that take its samples.
The block contains ten OpenRAM SRAMs and 116,302 placed standard cells besides
taps and fill (run 019), and it runs on ``clk_root`` at 81.92 MHz with two
divided clocks of its own.

The views and figures in these notes are those of run 019, and figures from
other runs name their run. Run 019 lays out the RTL of commit 1831f3d, which
mends three faults that release 1.0 shows at its ports (run record *018 Three
port faults mended, and a new layout*). It is run 018's routed database with
the timing ECO stage run again at commit 4b30aed, whose balance step took 168
balance buffers off the late clones. Release 1.0 (tag ``v1.0``) is run 016,
checked by a whole sign-off run (commit 137b9a0) and a release run (commit
eb90f0c). Runs 011 to 019 share the outline and pins, but runs 012 on have
smaller clock leaves and placements of their own, so the figures of run 011
that depend on placement are a guide only. The SRAMs have a typical Liberty
only, so every timing figure that passes through an SRAM is an estimate.

``make views`` first runs sign-off's own extraction of the final layout
(``signoff run --only parasitics --out build/signoff/extract``). It then writes
the views into ``build/handoff`` from the routed database, the parasitics in
``build/signoff/extract/parasitics`` and the committed constraints. Nothing in
the scripts holds a coordinate or a size, so the same command served the
smaller outline of run 009 onwards. The LEF and the three Liberty abstracts
are committed in ``views/`` (``make publish_views`` copies them there), and
every whole sign-off run compares them with ``build/handoff`` through the
``[[rebuilt]]`` entries of its configuration. The committed files are those
of run 019.

Outline and pins
----------------

In run 019 the bounding box is 2,860 by 2,860 um and the notch is 1,144 um wide
and 1,001 um tall, so the L spans x = 0 to 2,860 um up to y = 1,859 um and x = 0
to 1,716 um above it. Signal pins sit on the edges, on met2 along horizontal
edges (0.28 by 2 um) and on met3 along vertical ones (2 by 0.3 um). Their
exact shapes are in the LEF, and ``pins.csv`` lists every pin with its layer,
edge and rectangle.

====================  ==========  =======  ====================================================
Edge                  Layer       Pins     Ports, in order along the edge
====================  ==========  =======  ====================================================
south                 met2        56       ``res_data[31:0]``, ``res_valid``, ``res_ready``,
                                           ``res_phase`` (x = 40 to 499 um), then ``rst_n``,
                                           ``test_mode``, ``scan_en``, ``scan_clk``,
                                           ``clk_root`` (x = 1,087 um), ``scan_in[7:0]``,
                                           ``scan_out[7:0]`` (x = 1,071 to 1,151 um)
north                 met2        19       ``gap_window``, ``gap_ack``, ``gap_retune``,
                                           ``gap_freq[15:0]`` (x = 667 to 947 um)
west                  met3        83       ``pclk``, ``presetn``, ``psel``, ``penable``,
                                           ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
                                           ``prdata[31:0]``, ``pready``, ``pslverr``
                                           (y = 52 to 846 um)
notch, south side     met2        25       ``dfe_i[11:0]``, ``dfe_q[11:0]``, ``dfe_valid``
                                           (x = 1,736 to 2,092 um, y = 1,859 um)
notch, west side      met3        1        ``dfe_sync`` (y = 1,879 um, x = 1,716 um)
====================  ==========  =======  ====================================================

Signals are routed on met1 to met4 inside the block, and met5 carries only the
power grid. The LEF obstructs li1 to met4 over the whole L, cut back around
each pin so that a route can reach it from outside, and obstructs met5 where
the grid's own shapes are. Nothing of the block lies in the notch.

Clocks
------

The SoC supplies three clocks. The block makes two more from ``clk_root``
with clock gates, and neither reaches a port.

==============  ============  ==========  ===============================================
Clock           Frequency     Source      Use
==============  ============  ==========  ===============================================
``clk_root``    81.92 MHz     SoC         core, SRAMs, tuner and gap interfaces
``pclk``        50 MHz        SoC         APB front end, asynchronous to ``clk_root``
``scan_clk``    20 MHz        SoC         every register in scan shift, nothing else
``clk_half``    40.96 MHz     block       FIC decoder, result stream
``clk_qtr``     20.48 MHz     block       capture of the tuner samples
==============  ============  ==========  ===============================================

The divided clocks rise on ``clk_root`` edges, and the SoC sees them only through
two signals. ``dfe_sync`` sets their phase. When it is high at the ``clk_root``
edge E0, the common rising edges of ``clk_half`` and ``clk_qtr`` fall on E1 + 4m
from then on. If the block is already in that phase nothing changes. Otherwise
the divided clocks skip every edge from E2 to E4, so a divided period can
grow but never shrink. ``res_phase`` is high in each ``clk_root`` cycle that
ends with a ``clk_half`` rising edge and is never high before an edge that is
then skipped. The tuner DFE must send a ``dfe_sync`` after every release of
``rst_n``, at the fourth ``clk_root`` edge after ``rst_n`` rises or later. A
sync at an earlier edge can fall while the root domain is still in reset, and
is ignored. The SoC samples ``res_data`` and ``res_valid`` and drives
``res_ready`` on the ``clk_root`` edges that ``res_phase`` announces.

Insertion delay
~~~~~~~~~~~~~~~

The clock trees are deep, so the SoC has to balance its own registers that
talk to the block against the block's insertion. The Liberty abstracts carry
it as the clock tree path of each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), measured from the pin to every register and SRAM
clock pin that the clock reaches, the divided domains included. The figures
are without on-chip derates, as the rest of the abstract's arcs, and the SoC's
own drive to the pin comes on top.

The table gives the rising edge in run 019, earliest to latest. "Through the
abstract" adds the drive of a ``sky130_fd_sc_hd__buf_4`` at the pin, as the
hand-off SDC sets it, and "routed" is the block's own arrival at the same
clock pins under sign-off's constraints.

==============================  =================  =================  =================
Clock pin (ns)                  ss_100C_1v60       tt_025C_1v80       ff_n40C_1v95
==============================  =================  =================  =================
``clk_root``, in the abstract   2.669 to 3.188     1.477 to 1.833     1.005 to 1.247
``clk_root``, through it        2.728 to 3.248     1.510 to 1.867     1.027 to 1.270
``clk_root``, routed            2.738 to 3.256     1.514 to 1.871     1.029 to 1.272
``pclk``, in the abstract       1.971 to 2.064     1.078 to 1.133     0.718 to 0.756
``pclk``, through it            2.488 to 2.581     1.398 to 1.453     0.936 to 0.974
``pclk``, routed                2.599 to 2.691     1.441 to 1.496     0.951 to 0.989
==============================  =================  =================  =================

Read through the abstract, the SoC's timer reports these as internal clock
latency (``report_clock_latency -include_internal_latency``), and the
consistency check holds the figures through the abstract to the routed ones
within its margin. The sign-off budgets at the ports count from a register
near the mean arrival, picked again at each corner. In run 019, for
``clk_root`` that register is reached 2.84 to 3.14 ns after the edge at the
port at ss, 1.58 to 1.75 ns at tt and 1.07 to 1.19 ns at ff (early to late),
and for ``pclk`` 2.51 to 2.78, 1.40 to 1.54 and 0.92 to 1.02 ns. The spread of
the ``clk_root`` arrivals is within the clock trees' own targets at ss and ff,
as the open items below describe.

Crossings
~~~~~~~~~

Paths between ``clk_root`` and the divided clocks are timed as synchronous, at
one ``clk_root`` period, with no exception. They hold only while the launch and
capture arrivals stay within 0.5 ns of each other, because the gates pass the
same ``clk_root`` edge. Every ``pclk`` crossing goes through the APB bridge's
four-phase handshake, bounded by ``set_max_delay 10.0 -ignore_clock_latency``
in both directions with the hold check taken off. The full list, one row a
register pair with the arrivals at ss and ff, is ``crossings.csv``.

In run 019 the register pairs and their figures are these. A difference is
the launch arrival less the capture arrival, and a slack is against the
10 ns bound.

=====================================  =====  ===================================  =========================
Crossing                               Pairs  ss                                   ff
=====================================  =====  ===================================  =========================
``clk_root`` to ``clk_half``           1,690  none over, worst +0.257 ns           none over, worst +0.098
``clk_half`` to ``clk_root``           953    none over, worst -0.331 ns           none over, worst -0.128
``clk_root`` to ``clk_qtr``            40     none over, worst +0.151 ns           none over, worst +0.054
``clk_qtr`` to ``clk_root``            69     none over, worst -0.162 ns           none over, worst -0.056
``pclk`` to core, synchronizer         2      slack 7.16 ns                        slack 9.14 ns
``pclk`` to core, qualified payload    43     slack 6.89 ns                        slack 9.02 ns
core to ``pclk``, synchronizer         3      slack 8.37 ns                        slack 9.53 ns
core to ``pclk``, qualified response   33     slack 8.05 ns                        slack 9.40 ns
core to ``pclk``, scan lockup          1      slack 8.85 ns                        slack 9.68 ns
=====================================  =====  ===================================  =========================

The worst pairs, at ss and at ff, run from bits 0 to 3 of
``u_fic.u_acs_ctrl.survivor_step`` (``clk_half``) into
``u_fic.u_survivor.steps_written[8]`` (``clk_root``). The 56 pairs with an
SRAM port run from the decision registers of the ACS array and from the ACS
control registers into ``surv_bank0`` and ``surv_bank1``, and none of them
differs by more than 0.255 ns at ss or 0.098 ns at ff. The synchronizers are
``u_apb.busy`` and ``u_apb.drain_request`` into the core, and
``u_apb.acknowledge``, ``u_apb.drain_acknowledge`` and
``u_rst.core_in_reset`` back to ``pclk``. The scan lockup path
(``scan_lockup_6`` into ``u_apb.wdata_q[17]``) is a chain passing into the APB
registers and carries data in shift mode only.

Resets
------

================  ==========  ============================================================
Reset             Active      Effect
================  ==========  ============================================================
``rst_n``         low, async  the core: ``clk_root``, ``clk_half`` and ``clk_qtr`` domains
``presetn``       low, async  the APB front end alone
================  ==========  ============================================================

Both assert asynchronously and release through a synchronizer in each
domain, and the SoC needs no order between them. After ``rst_n`` is released
the root domain leaves reset first and starts the phase counter, then the half
and quarter domains follow two of their own cycles later. The block then
clears its ensemble table, which takes 256 ``clk_root`` cycles, and waits for a
``dfe_sync`` before it takes samples. While the core is in reset every APB
transfer completes after one wait state with ``pslverr``. After ``presetn`` is
released the front end drains the old handshake, holding ``pready`` low for at
most 4 ``clk_root`` and 3 ``pclk`` cycles after the core side is idle. In
``test_mode`` every synchronized reset is held released. The reset inputs are bounded by
``set_max_delay 10.0`` from the port and have no hold check.

Power
-----

The block has one supply, VPWR and VGND at 1.8 V, with no power domain. A ring
of two 5 um bands follows the L just inside the outline, VPWR outside and VGND
inside, with the horizontal bands on met5 and the vertical ones on met4. The
SoC feeds the block at the points that sign-off's drop analysis feeds, 23 on
each net spread along the three met5 bands of the south edge, the notch and
the north edge. In run 019 they lie 275 to 281 um apart, on the band centre
lines at y = 10.26, 1,847.50 and 2,848.46 um for VPWR and y = 17.26, 1,840.50
and 2,841.46 um for VGND. The LEF gives each as a 5 by 5 um met5 port of the
supply pin, and the power grid must reach every one of them.

=============================================  ======================  ======
Figure                                         Value                   Run
=============================================  ======================  ======
workload power at tt, whole block              101.8 mW                019
of which the ten SRAMs                         63.3 mW (estimate)      019
static drop, worst rail, from the feed points  0.64% (11.5 mV)         019
static drop, VPWR, from the 23 feed points     11.2 mV, 0.62%          016
static drop, VGND, from the 23 feed points     10.8 mV, 0.60%          016
limit on each rail                             3% of 1.8 V (54 mV)
=============================================  ======================  ======

The SRAM figure rests on their typical Liberty, and the drop analysis counts
each SRAM at 2.5 mW. The block was designed to stay near half of the 3%,
because the SoC's grid takes its share of the same budget on the way to the
ring.

Note that met5 is the top metal of the stack, and the VGND band lies inside
the VPWR one. A met5 strap from outside can reach a VPWR feed point directly,
but it reaches VGND only along the band from its ends, where the outer band
turns onto met4. The SoC's grid therefore needs straps that land on the
bands themselves. Elsewhere over the block its met5 must keep clear of the
block's own grid, which the LEF obstructs.

Test
----

In run 019 the block has eight scan chains of 939 flops each, stitched by
location, with seven lockup latches where a chain passes from one clock
branch to the next. Each chain runs from ``scan_in[k]`` to ``scan_out[k]``.

===================  =============================================================
Port                 Use
===================  =============================================================
``test_mode``        1 in every test mode, where ``scan_clk`` drives every register
                     through the clock muxes, the divided clocks' gates are held
                     open and the synchronized resets are held released
``scan_en``          1 in scan shift, 0 in capture and in functional mode
``scan_clk``         20 MHz shift clock, 40% of its period for each scan port
``scan_in[7:0]``     chain inputs
``scan_out[7:0]``    chain outputs, low in functional mode
===================  =============================================================

In functional mode ``test_mode`` and ``scan_en`` must be held at 0, and the SDCs
assume so. ``scripts/scan_shift.sh`` shifts every chain through the routed
netlist.

Hand-off views
--------------

``make views`` (``flow/views.mk``) writes these into ``build/handoff``. The
inputs are the flow's ``final.odb``, ``final.gds`` and ``final.v`` and the
parasitics of sign-off's extraction in ``build/signoff/extract/parasitics``,
which the same command runs first. Each can be pointed elsewhere with
``HANDOFF_DB``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST`` and ``HANDOFF_SPEF``. The
LEF and the Liberty files are also committed in ``views/``, and sign-off
compares those with the ones built here.

=====================================  ==========================================  ===========================================
File                                   Made                                        Checked
=====================================  ==========================================  ===========================================
``updraft_bgs.gds``                    a copy of the flow's GDS, the file that     sign-off's DRC and LVS on run 019's file
                                       sign-off reads, with its SHA-256            (run started on 7b8871b), and nothing
                                                                                   more here
``updraft_bgs.lef``, ``pins.csv``      ``flow/views_lef.py`` from the database     read back with the kit's technology LEF
                                                                                   (``scripts/check_abstract_lef.py``), and
                                                                                   placed around
                                                                                   (``scripts/check_abstract_notch.tcl``)
``updraft_bgs_CORNER.lib``             ``write_timing_model`` in                   a one-instance top against the routed block
                                       ``flow/views.tcl``, then                    (``scripts/check_abstract.tcl``), and read
                                       ``flow/views_liberty.py``                   by Yosys (``read_liberty -lib``) by hand
``updraft_bgs.v``                      a copy of the flow's netlist                not here (run 019 shifted the scan chains
                                                                                   and ran the four-state bench on it)
``updraft_bgs_pg.v``                   ``write_verilog -include_pwr_gnd`` from     not checked
                                       the database (``flow/views_netlist.tcl``)
``updraft_bgs_CORNER.spef``            a copy of sign-off's extraction             read by every timing session here
``updraft_bgs_MODE_CORNER.sdc``        sign-off's SDC resolved to numbers          read back against sign-off's port timing
``updraft_bgs_abstract_CORNER.sdc``    the same numbers around the abstract        used by the consistency check
``crossings.csv``                      ``scripts/clock_report.tcl`` at ss and ff   every ``pclk`` pair has a scheme from the
                                       and the ``pclk`` paths, joined by           sign-off configuration
                                       ``flow/views_crossings.py``
=====================================  ==========================================  ===========================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes func
and shift. Every timing session runs on one thread and loads one corner, and
``make -j 6 views`` took 15 minutes on release 1.0's build from an empty
output folder, extraction included, and ``make handoff_check_bad`` 2 minutes.

The LEF read-back compares every signal pin's layer, rectangle and direction
with the database's block terminals. It checks that every feed point of the
sign-off configuration lies on a supply port and that every port lies on the
routed ring. On a grid of 9,409 points it checks that met1 to met4 are
obstructed over the whole L and nowhere in the notch, and that the OVERLAP
shapes cover exactly the L. The placement check adds an OVERLAP layer to the
kit's technology, places the block with one buffer in the notch and one over
the L, and runs the detailed placer. In run 019 the buffer in the notch moved
0.96 um and the one over the L was moved 934 um, off the L. In run 008, without
the OVERLAP shapes, the placer pushed both out of the bounding box.

Constraints
~~~~~~~~~~~

The block's SDC places every port budget after the mean clock arrival at the
block's registers, through a reference pin that sign-off's ``at_mean_arrival``
picks. That procedure is not available to the SoC, so each hand-off SDC gives the budget
as a plain number measured from the clock edge at the port, at one corner.
For example, ``dfe_sync`` has 5.5 ns of input delay after the mean ``clk_root``
arrival, which at ss in run 019 becomes ``set_input_delay 8.6387 -max``. The
file is otherwise sign-off's own constraint set as the timer read it, with
the divided clocks generated at their gates. Each file is read back into a
session of its own and must time every port as sign-off did, less the
reconvergence credit that a reference pin's shared clock path earned it.

In run 019 every port's setup and hold slack under the hand-off SDC came
within 0.0001 ns of sign-off's in both modes and at every corner. To get
there, the delays of the 33 outputs on ``clk_half`` (``res_data`` and
``res_valid``) are moved in functional mode. With a plain number the timer
times those outputs 0.29 ns better at ss (0.16 at tt, 0.11 at ff) than with
the reference pin, partly from a reconvergence credit on the gate's latency.
The read-back step moves each such delay by the difference and times it
again, and it fails if any port then times better than sign-off or worse by
over 0.15 ns.

The abstract SDC (``updraft_bgs_abstract_CORNER.sdc``) is the one to use
around the Liberty abstract. Its budgets are the same numbers, but the
divided clocks are generated at the ``clk_root`` port, since their gates are
inside the abstract, and false paths keep each port with the clock of its own
registers.

Liberty abstract
~~~~~~~~~~~~~~~~

The abstracts are written by ``write_timing_model``, one corner a session,
because with several corners loaded the fast view gets the slow corner's
clock-to-output. Three things in the way they are made matter at the top.

* No port has a driving cell. The timer counts a driver into every arc, and
  the SoC's own drive is added at the top. Each input gets the slew that
  sign-off's ``sky130_fd_sc_hd__buf_4`` gave it instead.
* ``write_timing_model`` leaves the SDC's derates out. The clock-to-output arcs
  are therefore nominal and take the SoC's own derates at the top. The setup
  and hold arcs are moved to the block's derated values (5% early and late,
  10% on the SRAMs), so the SoC must not derate the abstract's checks again.
* Every arc is referred to the rising edge at ``clk_root`` or ``pclk``, so the
  abstract SDC's false paths are what ties ``res_*`` to ``clk_half`` and
  ``dfe_*`` to ``clk_qtr``.

The consistency check builds a top with one instance of the abstract, reads
the abstract SDC and compares the worst setup and hold slack through every
port with the routed block's own under the hand-off SDC at the same corner.
The block's slacks are taken without clock reconvergence pessimism removal.
With it, a port whose register shares the clock network with a divided
clock's source earns a credit. In run 019 at ss it is up to 0.22 ns on
``dfe_i``, 0.14 ns on ``dfe_q`` and 0.06 ns on ``dfe_valid``, ``res_data``,
``res_valid`` and ``res_ready``. A Liberty abstract has no clock path inside
from which to earn it. Through the abstract the SoC therefore sees those ports
up to 0.23 ns worse than the block is, which is on the safe side.

In run 019 the figures are these.

==============  ==========  ===================================  ===================================
Corner          Port slack  Largest difference, all ports        Largest, APB ports aside
                checks
==============  ==========  ===================================  ===================================
ss_100C_1v60    336         +0.1431 ns (``paddr[4]`` hold)       -0.1003 ns (``gap_retune`` setup)
tt_025C_1v80    336         -0.0641 ns (``res_phase`` setup)     -0.0641 ns (``res_phase`` setup)
ff_n40C_1v95    336         -0.0455 ns (``gap_retune`` setup)    -0.0455 ns (``gap_retune`` setup)
==============  ==========  ===================================  ===================================

Over all ports, run 012 gave +0.147, +0.064 and -0.034 ns, run 013 gave
+0.148, -0.064 and -0.049 ns, and runs 015 and 016 gave +0.142, -0.064 and
-0.049 ns.

The stated margin is 0.20 ns on every port check and on the insertion, at
every corner, and all three corners pass. A positive difference means the
abstract is optimistic. The APB ports take the ``pclk`` error described in the
last open item, which makes their hold up to 0.143 ns optimistic at ss in run 019. Before
the credit was left out of the comparison, run 012 failed at ss on eight
``res_data`` and ``res_valid`` setup checks (-0.208 to -0.243 ns), and run 011
passed by 5 ps.

The check was seen to fail on the ff abstract relabelled as ss
(``tests/cases/abstract_bad/ff_as_ss.sed``). In run 019 it reported 322
failures, off by up to 4.68 ns. The LEF read-back was seen to fail on the abstract with
``gap_ack`` moved to met3 and ``res_valid`` left out
(``tests/cases/abstract_lef_bad/pins.sed``), and the placement check on
OVERLAP shapes that cover the notch (``no_notch.sed``). The SDC read-back was
seen to fail on the ss SDC with the ``gap_ack`` budget raised to 12 ns
(``tests/cases/handoff_sdc_bad/gap_ack.sed``), 3.36 ns worse than sign-off in
run 019. ``make handoff_check_bad`` runs all four.

Open items and known weaknesses
-------------------------------

* The design is not signed off. Release 1.0 (tag ``v1.0``) ended its release
  run SIGNOFF FAIL on ``rtl`` and ``mutants`` and passed the other 29 groups,
  every layout and timing group among them, and it keeps the three port faults
  above. On run 019 the whole sign-off run (commit 7b8871b) ended SIGNOFF
  OPEN with 29 groups passing, every layout and timing group among them, and
  only ``rtl`` failing, whose comparison fails ``res_phase``, 918 registers and 22 SRAM inputs with
  causes not yet shown (on release 1.0's netlist its count moved between
  runs). The step from the RTL to the synthesized netlist is proved by the
  project's own check for 78 of 79 modules only, so RTL-to-netlist
  equivalence is unproven. The
  synthesized design has 95,072 logic cells against the specification's
  estimate of about 38,000.
* The clock trees meet their limits with little to spare. In run 019, on
  sign-off's parasitics at ss and with each SRAM clock pin counted in its
  domain, insertion from ``clk_root`` reaches 3.420 ns against 3.5, which
  leaves 0.080 ns. The ``clk_root`` domain spans 2.884 to 3.420 ns, a skew of
  0.535 ns against 0.6, with its 18 SRAM pins at 2.980 to 3.310 ns. The
  ``clk_half`` domain spans 0.385 ns (its two SRAM pins at 3.015 to 3.086 ns)
  and ``clk_qtr`` 0.270 ns. Of the 2,752 register pairs between ``clk_root``
  and the divided clocks, the largest difference is 0.331 ns against 0.5. At
  ff the insertion is at most 1.335 ns, the three domains span 0.254, 0.133
  and 0.108 ns, and the largest pair differs by 0.128 ns. The clock report
  passes at both corners. Three far tiles are reached through a relay on their
  feed, one stage more than the rest. The SoC should take the insertion from
  the abstracts of the layout that it integrates, not from this note.
* The SRAMs have a typical Liberty only. Their timing is derated by 10% in
  every mode, and their power and drop figures are estimates.
* The null detector loses nulls below about 12 dB SNR, while the decoder works
  from about 6 dB. A visit to an ensemble in between ends as NO_SIGNAL when
  no null is found, although the decoder could have read it.
* The abstract's clock-to-output arcs hold the latest path of each output,
  which the SoC's timer also uses for hold with its early derate. Each output
  comes from one register through buffers, so the difference is small, and
  the consistency check covers it.
* The OVERLAP layer is not in the kit's technology LEF. A reader without it
  warns (ODB-0176) and keeps the rest of the abstract, and its placer then
  treats the whole bounding box as the block's.
* ``pclk`` enters on the west edge and runs about 1 mm to its clock mux. The
  abstract sees that wire as pin capacitance, so its ``pclk`` insertion is
  0.11 ns short of the routed block's at ss in run 019.
