Runs
====

Each flow run that decided something has a record here, with lines from the tool
reports and a picture of the layout. Up to run 005, timing is the flow's own at
ss_100C_1v60 with both corners loaded, WNS and TNS over all setup groups, hold at
ff_n40C_1v95, and clocks are ideal before the tree is built. Runs 006 to 008,
011 to 013 and 015 to 017 give sign-off's figures on the routed layout, worst over
both modes and all corners. DRC is the detailed router's count.

==============================  ===========  ================  ========  ========  ========  ========  =======  ==========
Run                             Cells        Stage reached     WNS ns    TNS ns    Hold ns   Overflow  DRC      L area mm2
==============================  ===========  ================  ========  ========  ========  ========  =======  ==========
001_l_outline                   94,569       power grid        not run   not run   not run   not run   not run  7.133
002_data_edge_channels          100,111      legalization      not run   not run   not run   not run   not run  7.182
003_placed_timing               100,471      placement         +0.526    0.000     +0.074    not run   not run  7.182
003, rerun at ed88cd3           100,610      placement         +0.448    0.000     +0.063    not run   not run  7.182
004_synthesis_constants         51,737 to    synthesis         not run   not run   not run   not run   not run  none
                                100,471
005_scan_and_clock_trees        100,610      clock trees       -1.748    -3.719    +0.050    not run   not run  7.182
006_first_routed_signoff        100,610      GDS, sign-off     -0.477    -0.883    -0.083    0         0        7.182
007_second_layout               98,901       GDS, sign-off     +0.399    0.000     -0.417    0         0        7.182
008_hold_on_global_routes       98,901       GDS, sign-off     +0.361    0.000     -0.253    0         0        7.182
009_clock_network               98,901       GDS               -0.724    -1.388    +0.251    0         0        7.035
010_eco_in_flow                 98,901       detailed route    -0.723    -1.367    +0.206    0         0        7.035
011_equal_feeds                 98,901       GDS, sign-off     +0.398    0.000     +0.009    0         0        7.035
012_small_leaves                98,901       GDS, sign-off     +0.511    0.000     +0.002    0         0        7.035
013_constants                   98,901       GDS, sign-off     +0.384    0.000     +0.030    0         0        7.035
014_six_register_leaves         98,901       detailed route    +0.543    0.000     -0.061    0         0        7.035
015_balance_on_global_routes    98,901       GDS, sign-off     +0.073    0.000     -0.041    0         0        7.035
016_feed_relays_held_eco        98,901       GDS, sign-off     +0.200    0.000     +0.033    0         0        7.035
017_release_1_0                 98,901       GDS, sign-off     +0.200    0.000     +0.033    0         0        7.035
018_port_faults                 98,576       timing ECO        -0.028    -0.047    -0.049    0         0        7.035
019_each_balance_buffer         98,576       GDS, sign-off     +0.114    0.000     +0.030    0         0        7.035
==============================  ===========  ================  ========  ========  ========  ========  =======  ==========

Cells are those of the synthesized netlist. Run 018's timing is the ECO
stage's own extraction of the routed database before its repair, since the
stage had not ended and sign-off had not run when its record was written.
Run 019's timing is sign-off's on the final layout, which equals the ECO
stage's own extraction after its repair. The last column is the area of the
L, the square less the notch. Sign-off's die and core areas in ``signoff.csv``
are those of the bounding box. Run 003 placed 108,117 cells (taps aside) on 46.0% of the L core, and
its rerun 108,205 cells on 46.1%. Run 005's setup misses are three scan inputs
behind lockup latches, which the flow's constraints time as functional paths and
the sign-off modes do not. Run 006 routed 119,139 cells (taps and fill aside) on
47.0% of the L core, with 4.54 m of wire. Its hold figure is at ff in functional
mode; output hold in shift mode missed by 1.167 ns. Its DRC column is also
sign-off's: the kit's KLayout deck found no marker, and LVS passed.

Run 007 routed 115,090 cells on 46.6% of the L core with 4.38 m of wire. Its
hold figure is sign-off's worst, output hold of ``prdata`` in shift mode; in
functional mode hold missed by 0.075 ns at most. DRC and LVS were clean.

Run 008 is run 007 with hold repaired again on global routes before detailed
routing: 116,180 cells on 46.7% of the L core, 4.38 m of wire. Its hold figure is
output hold of six ``prdata`` ports in shift mode; functional hold is met.

Run 009 has the new clock network and the 2,860 um outline. Its WNS, TNS and
hold are the flow's own on global routes at ss (the setup miss is on the
``gap_freq`` outputs), since sign-off had not finished on it when it was
recorded. It routed 114,992 cells on 47.8% of the L core with 4.50 m of wire.

Run 010 is run 009 through the flow with the ECO stage, on a new machine. Its
figures are also the flow's own on global routes at ss (115,315 cells), and it
had reached detailed routing without violations when the record was written.

Run 011 is run 010 with every clock feed a clkinv_16, routed and streamed, and
its figures are sign-off's again. Its ECO was rejected by the acceptance stage,
so the final layout is the detailed route. It routed 115,386 cells on 47.8% of
the L core with 4.49 m of wire.

Run 012 has clock leaves of at most 8 registers and a tie cell for every tie
load, and its figures come from a whole sign-off run (commit 7455ecd). It
routed 115,765 cells on 47.9% of the L core with 4.48 m of wire; its hold
figure is output hold of ``prdata[7]`` in shift mode at ff.

Run 013 adds constant propagation in the netlist stage and a second slew
repair at global routing. Its figures are sign-off's from the layout and
timing groups (``rtl`` and ``gatesim`` were not run). It routed 115,773 cells
on 47.9% of the L core with 4.47 m of wire; its synthesized netlist is run
012's, 538 cells of which the new step removes before the floorplan.

Run 014 is run 013 with leaves of 6 registers and clones balanced to within
0.2 ns. Its figures are the ECO's own on extracted parasitics of the routed
database, since the ECO stage stopped on a placement check and the run has no
final layout. Its settings were not adopted.

Two more records cover work outside the flow's stages. ``synth_sizing.rst``
gives the cell counts at each ``ACS_UNITS`` setting and the choice of 32, and
``mutants.rst`` gives the five rounds of mutants on the bench and the
survivors that no port test sees.

Run 015 balances the gate clones again on global routes, cuts clock leaves into
75 um bands and buffers long nets ahead of antenna repair. It routed 115,660
cells after global routing on 49.0% of the L core, with 4.49 m of wire, and its
figures are sign-off's in the layout and timing groups. Its hold figure is the
one shift-mode endpoint at ff that the rejected ECO had repaired.

Run 016 is run 015's routed database through the new ECO stage: relays on the
three longest clock feeds, 73 balance buffers taken off, 34 hold buffers, all
routed around the rest of the layout held in place. Its figures are sign-off's, from
the whole run with ``--record`` on commit 014ea07 (SIGNOFF OPEN, 28 groups
pass, ``rtl`` and ``mutants`` open). A first whole run on commit 74cab30 found
one LVS short from the route step (``016_feed_relays_held_eco.rst``).

Run 016 was built again from a clean checkout (commit 32dddfc) on a new
machine, with ``make gds`` and ``make -j 6 views`` into an empty build folder.
The synthesized netlist has the same counts (98,901 cells, 7,511 registers),
the global route the same clock figures (clk_root skew 0.450 ns on global
routes) and the same 1,215 long wires for the slew repair, and detailed routing
ended with no violation and 4.487 m of wire. The ECO stage put the same three
relays on (trunk input slews 0.801, 0.920 and 0.747 ns at ss), took the same
73 balance buffers off and added the same 34 hold buffers. Its own timing after
the ECO is run 016's to the picosecond (setup +0.2001 ns at ss, hold +0.0333 ns
at ff). The LEF and the three Liberty abstracts that ``make views`` wrote are byte for
byte the committed ones of run 016 (sign-off's ``rebuilt`` passes), the
abstract check gives the same differences (+0.142, -0.064 and -0.049 ns), and
the crossing list has 2,739 root-divided pairs with none over 0.5 ns.
``make gds`` took 5 hours 12 minutes, and its stage times are in the flow
README. ``make final_checks`` on the sign-off extraction passes: the floorplan
check, the clock report (insertion 3.310 ns at ss and 1.285 ns at ff, as in run
016), the scan shift of all eight chains and the four-state simulation. Only
``lock`` and ``rebuilt`` of sign-off were run on this build.

Run 017 is release 1.0: the rebuilt run 016 through ``make signoff`` with
``--record`` (commits e7d0839 to 137b9a0, SIGNOFF OPEN, 28 groups pass, the
figures of run 016 to the last digit) and a release run with ``--release``
on eb90f0c (SIGNOFF FAIL on the open ``rtl`` and ``mutants``, 29 groups
passing, ``017_release_1_0.rst``), tagged ``v1.0``.
