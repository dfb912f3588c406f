002 Channels in front of data edges
===================================

The first placement of the full netlist (S = 2880 um) could not be legalized::

    [INFO DPL-0034] Detailed placement failed on the following 21 instances:
    [INFO DPL-0035]  prev_bank1.p1_rdata\[15\]$_DFFE_PP_
    [INFO DPL-0035]  sym_bank0.p0_rdata\[31\]$_DFFE_PP_
    [INFO DPL-0035]  prev_bank1.p0_rdata\[9\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

All 21 are read data registers of the SRAM wrappers. sym_bank0 and prev_bank1 are
mirrored for the clock reach, which turns their port 0 data bus toward the notch and
the north edge. The channel there was 30 um and covered by a soft blockage, so the
placer piled the registers at the channel mouth and the legalizer found no free site
within its 500-site, 100-row window.

We now leave 80 um, with no soft blockage, wherever a data edge faces the core edge:
above sym_bank0 and prev_bank1 and below both survivor banks. The north leg then
needs 1011 um, which raised the SRAMs' floor on the outline from 2791 to 2888 um, and
the outline grew from 2880 to 2890 um. Utilization before scan went from 44.8% to
44.3% of the L core.

The next run legalized every cell::

    Total cells:                  107857
    Diamond Move Success:         107857 (100.00%)
    max displacement          217.9 u

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
Outline (um)                      2880        2890
Channel at a facing data edge     30 um       80 um
Cells not legalized               21          0
================================  ==========  ==========

That run still wrote no database, because the timing report at the end of the
placement script called a command that OpenROAD does not have. Reports now run as
their own stage on the written database.

.. image:: 002_data_edge_channels.png
