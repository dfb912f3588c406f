Sizing: ACS_UNITS at the first full synthesis
=============================================

The plan sets ``ACS_UNITS`` after the first synthesis, to bring the cell count
nearest the estimate of about 38,000 cells. We synthesized the full RTL at all
three sizes with the flow's settings (ORFS, hierarchical, ``ABC_AREA = 1``, no
adder map, ``-noabc``), each with ``make netlist FLOW_BUILD=build/synthNN
ACS_UNITS=NN``. Counts are from ``build/*/reports/synth_report.txt``, RTL of
commit ecb0b2f.

==========  ===========  ===========  =========  ================  ===============
ACS_UNITS   cells, all   logic cells  registers  cell area (um2)   busy cycles/bit
==========  ===========  ===========  =========  ================  ===============
16          97,697       94,058       7,818      579,333           4.031 (unit bench)
32          100,471      96,860       7,836      591,637           2.016 (workload)
64          106,597      102,898      7,866      620,210           1.009 (unit bench)
==========  ===========  ===========  =========  ================  ===============

Every size lands about 2.5 times above the estimate. The ACS array is not the
cause: it moves the count by only 2,800 cells per step. The arithmetic is. With
no adder map and ABC's area script, every adder and multiplier bit becomes
several small gates, so the butterflies (4,100 cells each), the demodulator's
complex multipliers (11,100) and capture's front end (8,400) dominate. The cell
area, 0.58 to 0.62 mm2, is 16 to 24% above the plan's 0.5 mm2, so the
floorplan is affected far less than the count.

We chose ``ACS_UNITS = 32``. ``ACS_UNITS = 16`` is nearer the estimate by 2,800
cells (3% of the count), but its decoder needs 4 ``clk_half`` cycles for each of
the 3,096 trellis steps of a frame, which is 4.031 cycles per decoded data bit
with the six tail steps of each block, and the specification's goal is at most
4.0. At 32 the workload measures 2.016. The design is therefore off its planned
size at every setting of the sizing parameter. We neither pad it nor cut its
function.
