004 Constants across module boundaries
======================================

The slew misses of run 003 sit on logic whose output never changes. The static
timer lists 2,997 arcs of 1,139 cells as disabled by a constant, for example::

    u_xfm.g_twiddle[1].u_twiddle._1699_/LO u_xfm.g_butterfly[1].u_butterfly.u_k3._2491_/B constant B=0 LO=0

A twiddle bit that is always 0 leaves the ROM's module as a tie cell and enters the
butterfly's multiplier as an input. Hierarchical synthesis maps every module on its
own, so the multiplier keeps the gates that this constant makes useless, and the
repair ignores their nets. Sign-off's structure check looks for constant outputs in
the final netlist, so these cells would also be read as a fault there.

We synthesized the same RTL (commit ecb0b2f and later, ACS_UNITS = 32) four ways in
``build/flow/experiments``, each with one setting changed on ORFS's command line:

=========================================  ========  ================  ===============  ============
Synthesis                                  Cells     Cell area (um2)   Constant cells   Flop names
=========================================  ========  ================  ===============  ============
Flow (hierarchical, kept modules)          100,471   591,637           1,139            kept
``SYNTH_OPT_HIER = 1``                     98,139    575,285           927              kept
``SYNTH_MINIMUM_KEEP_SIZE`` above the top  73,073    469,274           not read         lost
Flat (``SYNTH_HIERARCHICAL = 0``)          72,688    468,598           33               lost
Stock ABC script with the adder map        51,737    500,328           not read         not read
=========================================  ========  ================  ===============  ============

Flattening before mapping removes almost all the constant logic and 28% of the cells,
but the registers then come out as ``_130002_`` and so on, with private output nets,
so every register name is lost. The stock ABC script halves the count, at the cost in
speed that made us leave it. None of these is in the flow: it stays hierarchical, and
the constant cones stay until the synthesis can keep register names while propagating
constants (or the RTL drives the ROM's fixed bits as parameters).

Cell areas are Yosys's top-level figures less the SRAMs (2,482,642 um2). Constant cells were counted with ``report_disabled_edges`` in the flow
mode, where only tie cells make constants.
