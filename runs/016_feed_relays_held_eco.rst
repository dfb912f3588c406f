016 Feed relays and an ECO route that holds the rest
====================================================

Run 015's routed database (``5_2_route.odb``) through a new ECO stage. The
stage's detailed route now routes only the nets that changed and holds every
other net as special wires, so the clock network no longer moves when the ECO
is routed. Its first steps put relays on the three longest clock feeds and
take balance buffers off the clones that the relays made late, and its repair
passes then fix hold. The ECO was accepted, and sign-off passes every layout
and timing group on the result. The figures come from a whole sign-off run
(``--record``, ``-j 14``) on commit 014ea07 with the final layout. An earlier
whole run on the first version of this layout (commit 74cab30) found one short
that the route step caused, and commit 17ecdd3 fixed the route step.

.. image:: layout_016.png

Held route
----------

Until run 015 the route step ran the detailed router on the routed database,
which read its own double-width clock wires back as spacing violations and
rerouted every rule net. The route step now writes the database as DEF, reads
it in a session of its own, turns every unchanged routed net into a special net
with its shapes as special wires, and routes. ``flow/eco_splice.py`` puts the
held nets' own wiring back into the routed DEF, and a third session reads the
result and checks antennas. Made from the ``.odb`` directly, the same
conversion had stopped the router (DRT-0053). On run 015's four hold buffers::

    nets_routed 8    router_violations 0    nets_held 113913    (1 min 23 s, 4 threads)
    ss func setup  0.0731 -> 0.0731 ns      ff shift hold  -0.0406 -> +0.0315 ns

Three things had to be added before the route served the whole stage. The
repair passes' incremental global routes left some nets without a global route
(two tie nets and a hold buffer's input), which the router skips silently; the
step now gives such a net a guide over its terminals. One hold net ended in a
met1 spacing violation against a held neighbour; a second round frees the held
signal nets named in violations or near an open pin. And the router counts no
violation between two fixed shapes, so a moved cell could land under a held
wire: sign-off LVS on the first layout found exactly that::

    FAIL  lvs  11 of 12 items passed
      fail shorts: clock_core_s1_t3_relay_clk [clock_core_s1_t3_feed/A (1029.48, 1353.20)]
                   with u_dem.u_sweep._09310_ [u_dem.u_sweep._17422_/Y (1026.95, 1350.48)]

The held session now compares the placement with ``5_2_route.odb`` and frees
the held nets whose li1 wires or mcons lie over an added or moved cell other
than their own. In the relay route that freed two nets, ``_09310_`` among them,
and LVS passes on the new layout. ``make check_eco_bad`` has a new bad copy (a
pin covered by a VGND shape), since the old one, a net without a global route,
is now guided by the step.

Feed relays
-----------

The four slew pins of run 015 were the trunk inputs of tiles s1_t3 and s1_t2.
Their feeds detour round the south SRAMs (3.7 and 2.9 mm routed) and carry 0.60
and 0.48 pF on one clkinv_16, and the s1_t3 feed has 982 ohm, 459 of them in
one met4 run. A feed whose trunk inputs read over 0.70 ns at ss gets a
clkbuf_16 on the root inverter's net and its feed inverter moves to the
midpoint. Relay inverters on the mux's own net were tried first, on a copy:

=============================  ============  ============  ==============
At ss, extracted               run 015       mux relays    buffer relays
=============================  ============  ============  ==============
mux output slew                0.394 ns      1.127 ns      0.394 ns
insertion, clk_root            3.240 ns      4.002 ns      3.429 ns
skew, clk_root                 0.479 ns      0.587 ns      0.727 ns
slew pins over 0.75 ns         4             7             0
=============================  ============  ============  ==============

The buffer relays made their tiles 0.02 to 0.36 ns later (four relays in that
trial, s3_t1 at 0.654 ns among them). With the threshold at 0.70 ns three feeds
are relayed, and the balance step then takes the balance buffer off each clone
of a relayed tile that rises more than 0.15 ns after the latest clone of the
other tiles (target 3.140 ns): 73 buffers, 72 of them in s2_t2 and one in
s1_t3.

========================  =============  =============  ==========
Clock report              run 015        run 016        limit
========================  =============  =============  ==========
insertion, ss             3.240 ns       3.310 ns       3.5 ns
skew clk_root, ss         0.479 ns       0.582 ns       0.6 ns
skew clk_half, ss         0.451 ns       0.449 ns       0.6 ns
skew clk_qtr, ss          0.249 ns       0.276 ns       0.6 ns
skew SRAM pins, ss        0.404 ns       0.486 ns       0.6 ns
root-half pair, ss        0.343 ns       0.347 ns       0.5 ns
insertion, ff             1.221 ns       1.285 ns       3.5 ns
skew, ff (largest)        0.197 ns       0.274 ns       0.6 ns
========================  =============  =============  ==========

The clk_root skew at ss is 18 ps inside its limit, the least margin of any
clock figure. At the moved s1_t3 feed inverter the slew is 0.644 ns at ss and
at its trunk input 0.538 ns.

Timing ECO and sign-off
-----------------------

The repair passes added 34 hold buffers at ff (29 in functional mode, 5 in
shift mode); the last route freed 9 held nets over three rounds and ended with
no violation. ``eco_accept`` kept the ECO. Setup and hold in sign-off's
figures below are those that the ECO's report gave on its own extraction:

==========================  ==============  ==============
Item (sign-off)             run 015         run 016
==========================  ==============  ==============
Setup, worst, ss func       +0.073 ns       +0.200 ns
Setup at tt, ff             +2.535, +3.254  +2.509, +3.253
Hold, worst                 -0.041 ns       +0.033 ns (ff)
Hold, shift, tt             +0.037 ns       +0.116 ns
Slew pins at ss             4               0
Power (workload, tt)        98.55 mW        98.29 mW
IR drop, worst rail         0.62%           0.62%
==========================  ==============  ==============

On the final layout (``--only``, ``-j 8``, 38 minutes) these pass: equiv,
crossings, antenna, grid, placement, parasitics, electrical, slack, corners,
macros, exceptions, clocks, constrained, sdc, routing, lvs, drc, power and ir;
``rebuilt`` passed in a run of its own on its views::

    SIGNOFF PARTIAL updraft_bgs (not signed off): 19 passed; not run: lock, design, bench, ...
    PASS  rebuilt      4 of 4 items passed, 0 s

The whole run on commit 74cab30 took 2 hours 7 minutes at ``-j 14``. It passed
26 groups, gatesim among them (18 of 18 items, 7,592 s), and failed on the one
short in ``routing`` and ``lvs``::

    FAIL  routing  fail shorts: 1 shorts: clock_core_s1_t3_relay_clk to u_dem.u_sweep._09310_ on met1 at 1025.570 1353.370 um
    OPEN  rtl      929 of 7353 registers' next states differ from the RTL (tool: row, unchanged)
    OPEN  mutants  25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL updraft_bgs (not signed off): 26 passed; failed: routing, lvs; open: mutants, rtl

What failed or was not checked
------------------------------

A second whole run (``--record``, ``-j 14``, 1 hour 58 minutes) on commit
014ea07, with the final layout, replaced the first in ``runs/signoff.csv``::

    PASS  gatesim      18 of 18 items passed, 7064 s
    SIGNOFF OPEN updraft_bgs (not signed off): 28 passed; open: mutants, rtl

The check for held wires over changed cells looks
at li1 and mcons only; the short it cured showed on met1, at the held net's
mcon landing, and a held met1 wire next to a new cell's pin would still be
left to sign-off's ``routing`` and ``lvs`` to find. Open after this run:
``rtl`` (a fault of the check, unchanged) and the mutant bar (25 of 30). The
relays and the balance removal are decided at ss only; ff is checked by the
clock report and sign-off but not used in the choice.
