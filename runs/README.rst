Runs
====

Each flow run that decided something has a record here, with lines from the tool
reports and a picture of the layout. Timing is at ss_100C_1v60 with both corners
loaded, WNS and TNS over all setup groups, hold at ff_n40C_1v95. Before the clock
tree is built, clocks are ideal. Overflow and DRC need routing, which no run has
reached yet.

==============================  ===========  ================  ========  ========  ========  ========  =======  ==========
Run                             Cells        Stage reached     WNS ns    TNS ns    Hold ns   Overflow  DRC      Die mm2
==============================  ===========  ================  ========  ========  ========  ========  =======  ==========
001_l_outline                   94,569       power grid        not run   not run   not run   not run   not run  7.133
002_data_edge_channels          100,111      legalization      not run   not run   not run   not run   not run  7.182
003_placed_timing               100,471      placement         +0.526    0.000     +0.074    not run   not run  7.182
003, rerun at ed88cd3           100,610      placement         +0.448    0.000     +0.063    not run   not run  7.182
004_synthesis_constants         51,737 to    synthesis         not run   not run   not run   not run   not run  none
                                100,471
==============================  ===========  ================  ========  ========  ========  ========  =======  ==========

Cells are those of the synthesized netlist. The die area is the L: the square less
the notch. Run 003 placed 108,117 cells (taps aside) on 46.0% of the L core, and
its rerun 108,205 cells on 46.1%.

Two more records cover work outside the flow's stages. ``synth_sizing.rst``
gives the cell counts at each ``ACS_UNITS`` setting and the choice of 32, and
``mutants.rst`` gives the two rounds of mutants on the bench and the
survivors that no port test sees.
