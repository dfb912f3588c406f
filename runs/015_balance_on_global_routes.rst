015 Clones balanced on global routes, leaves in bands, long nets buffered
========================================================================

Run 013's netlist and placement with three changes. The gate clones are
balanced a second time, on global-route parasitics, in a session of its own
ahead of the global-route stage (``flow/grt_balance.tcl``). Leaf clusters are
cut into bands of 75 um in y before they are cut along the rib
(``flow/fishbone.tcl``), so that a leaf net no longer spans the whole 150 um rib
pitch. The last slew repair at global routing buffers nets over 400 um and
works to a 50% margin, ahead of antenna repair. The layout was routed and
streamed, and sign-off ran on every layout and timing group (``--only``,
``-j 12``), and then ``gatesim`` alone. ``bench``, ``coverage``, ``mutants``
and ``record`` were not run on it, and ``rebuilt`` stopped because the hand-off views had not
yet been built for this layout.

.. image:: layout_015.png

Clock network
-------------

The leaf bands gave 1,243 clones against 1,151. The balance on global routes
then padded 755 of them, against the latest clone at 3.240 ns::

    Clock balance: latest gate clone at 3.280 ns, 838 buffers in front of 1243 clones   (placement)
    Clock balance: latest gate clone at 3.240 ns, 755 buffers in front of 1243 clones   (global routes)

Late arrival at ss on the global routes (``reports/5_0_insertion.txt`` before
the balance, ``5_1_insertion.txt`` on the new global route after it) and in the
project's clock report on sign-off's extracted parasitics:

==========  ===============  ===============  ===============  ===============
Clock       run 013 routed   015, global      015, global      015 routed
                             route, before    route, after
==========  ===============  ===============  ===============  ===============
clk_root    0.650 ns         0.504            0.450            0.479
clk_half    0.561            0.459            0.429            0.451
clk_qtr     0.380            0.302            0.253            0.249
SRAM pins   0.472            not reported     not reported     0.404
==========  ===============  ===============  ===============  ===============

Insertion is 3.240 ns at ss and 1.221 ns at ff, the largest root-half pair
0.343 ns at ss, and the clock report passes at both corners for the first
time. The second global route does not repeat the balance session's routes
(its clock wires come out up to 0.1 ns later), so part of the gain is lost
between the two. The next step routes both sessions on the same tie split.

Sign-off's clock pin slew at tt now passes on every pin, so the leaf bands
closed that item. The pending row for it was left in, which made ``clocks``
fail with "nothing fails under the pending row"; it is removed with this
record.

Slew and area
-------------

The repair with a 50% margin and a 400 um wire limit was much larger than the
repairs before it::

    [INFO RSZ-0034] Found 12968 slew violations.
    [INFO RSZ-0037] Found 1215 long wires.
    [INFO RSZ-0039] Resized 12526 instances.
    [INFO RSZ-0038] Inserted 2291 buffers in 1743 nets.

Cell area after global routing rose from 772,497 to 842,131 um2 (47.9% to 49.0%
of the L core). Slew at ss fell from 231 pins to 4. All four are trunk inverter
inputs at the end of the two longest feeds, tiles s1_t3 and s1_t2
(``clock_core_s1_t3_trunk0/A`` at 0.920 ns against 0.75), which no repair of
data nets reaches. A clkbuf_16 halfway along feeds over 1,600 um was tried
first, and dropped: at placement it made the latest clone 0.39 ns later and
needed 1,677 balance buffers.

Timing and the ECO
------------------

==========================  ==============  ==============
Item (sign-off)             run 013         run 015
==========================  ==============  ==============
Setup, worst mode, ss       +0.384 ns       +0.073 ns
Hold, worst                 +0.030 ns       -0.041 ns (shift, ff)
Slew pins at ss             231             4
Clock pin slew at tt        162.13 ps       within 150 ps
Own clock report            fails at ss     passes
Power (workload, tt)        95.25 mW        98.55 mW
IR drop, worst rail         0.61%           0.62%
==========================  ==============  ==============

drc, lvs, antenna, routing, equiv, crossings, sdc, corners, placement, grid,
macros, power and ir pass. ``goals`` stopped for want of the bench's figures,
since the bench was not run here.

Setup at ss fell from +0.384 to +0.073 ns, at ``u_dem.u_sweep.magnitude_lane[13]``.
That path was not examined. A likely cause, not checked, is a launching clone
padded by the second balance.

The one hold miss is ``u_apb.wdata_q[30]`` to ``u_apb.reg_wdata[30]`` in shift
mode at ff. The ECO mended it with four delay cells, and was rejected once its
detailed route had rerouted the clock network::

    ff_n40C_1v95 func hold 0.0750 -> -0.0995 at u_dem.u_diff.amplitude_term[12]$_DFF_P_/SCD
    ss_100C_1v60 func setup 0.0731 -> -0.2501 at sym_bank3.p1_rdata[1]$_DFFE_PP_/D

The cause was found on run 013's routed database. A detailed route that only
had to reconnect 27 nets read back 2,343 spacing violations, every one on a
double-rule clock net, at the 0.68 um jogs that the router leaves at gcell edges
in double-width wire. Its first iteration then rips up all 256 rule nets. Two
remedies were tried. Making those nets special, with their shapes copied as
special wires in the database, stopped the router in its first iteration with
no message. A rule at double spacing and the default width was built in a
further run from the clock stage, whose clones reached a clk_root skew of
0.311 ns on global routes, but its global-route stage stopped on a repair
buffer that the legalizer could not place (DPL-0036), and its rerun was stopped
after 45 minutes without progress in the slew repair. That rule is not yet
routed.

What failed or was not checked
------------------------------

Open after this run: the four feed slew pins, the shift-mode hold miss, the
ECO route, ``rtl`` (unchanged, see its pending row) and the mutant bar. A
``gatesim``-only run on this layout afterwards (``-j 12``) passed, 18 of 18
items in 6,592 s: every run on the synthesized and the final netlist from all
four starts, ``offsets`` and ``fixed_point`` included::

    PASS  gatesim      18 of 18 items passed, 6592 s

The hand-off views were built
from this layout afterwards (``make publish_views``), and the abstract check
passed at every corner, largest difference +0.142 ns at ss against the margin
of 0.200 ns. The project's scan chain check first lost chains behind the new
repeaters on ``scan_in`` nets (up to 9 deep, against a search of 8) and now
searches 32 deep. On this netlist the scan shift simulation passed on all
eight chains (938 and 939 flops), and the four-state simulation passed with
6,514 output samples and none unknown.
