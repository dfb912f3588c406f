001 L outline and power grid
============================

First floorplan of the full netlist (94,569 cells, 0.603 mm2 of cells). We wanted to
know whether this OpenROAD takes a real L, or whether the notch has to be a blocked
corner of a rectangle.

It takes the L. ``initialize_floorplan`` accepts a six-point die and core area, makes
rows only inside the L core, and covers the notch with a placement blockage and
routing obstructions on all layers by itself::

    [INFO IFP-0005] Added 6 die polygon vertices to the list.
    [INFO IFP-0106] Initializing floorplan in polygon mode.
    Outline 2880.00 x 2880.00 um, notch 1152.00 x 1008.00 um
    Cells 602598 um2, macros 2482642 um2, L core 6887536 um2, utilization 44.8%

The DEF carries ``DIEAREA ( 0 0 ) ( 0 2880000 ) ( 1728000 2880000 ) ...`` with six
points, so we kept the polygon and added nothing of our own over the notch.

``pdngen`` does not follow the L. On the bring-up netlist its ring kept only the
south and west bands, since the north and east bands ran through the notch's
obstructions and were removed whole. The ring is now drawn by ``pdn.tcl`` band by
band, stripe ends are carried across it with stubs, and ``pdngen`` adds the vias
from an existing-shapes grid. ``check_power_grid`` then found every shape of VPWR and
VGND connected.

The grid failed once on this netlist::

    [WARNING PDN-0178] Remaining channel (2834.5200, 1550.1600) - (2838.2000, 1561.5200) on met1 for nets: VPWR, VGND
    [ERROR PDN-0179] Unable to repair all channels.

The rows had been trimmed to the 3.3 mm clock reach before the taps went in, which left
3.7 um row pieces between sym_bank0's keep-out and the reach limit. No stripe reaches
them. ``tapcell -row_min_width 20`` drops such pieces, and the grid then built cleanly.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Ring bands per net              2 of 6      6 of 6
Rows below 20 um                kept        dropped
PDN-0179                        yes         no
==============================  ==========  ==========

.. image:: 001_l_outline.png

The notch is red, soft blockages in the channels are yellow, and the rows (light blue)
stop at the diagonal of the clock reach in the northwest corner. Placement and timing
were not run on this floorplan.
