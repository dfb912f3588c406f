014 Leaves of six registers, tighter balance
============================================

Run 013's flow with three clock settings: gate clones take at most 6
registers (5 on far tiles, 8 and 6 before), a rib inverter drives at most 6
leaves (8 before), and a clone more than 0.2 ns ahead of the latest gets a
delay buffer (0.3 before). The aims were run 012's clock pin slew at tt, on
clones of 8 and ribs with up to 15 loads, and its clk_half skew of 0.604 ns.
The settings are not adopted, and the flow at this commit keeps run 013's.

Clock stage and global routing
------------------------------

The smaller leaves gave 1,446 clones against run 013's 1,151, and the tighter
margin padded most of them, on placement parasitics (``logs/cts.log``)::

    run 013: Clock balance: latest gate clone at 3.290 ns, 861 buffers in front of 1151 clones
    run 014: Clock balance: latest gate clone at 3.360 ns, 1725 buffers in front of 1446 clones

On the global routes the spread grew instead of shrinking
(``5_1_insertion.txt``, late arrival at ss):

==========  ==============================  ==============================
Clock       run 013                         run 014
==========  ==============================  ==============================
clk_root    2.566 to 3.070 ns (skew 0.504)  2.615 to 3.250 ns (skew 0.635)
clk_half    2.540 to 3.070 ns (0.530)       2.473 to 3.126 ns (0.653)
clk_qtr     2.664 to 2.969 ns (0.305)       2.770 to 3.110 ns (0.340)
==========  ==============================  ==============================

The delay buffers are sized from the placement estimate, which misses the
feeds' routed delay by 0.15 to 0.25 ns at ss (runs 012 and 013). A margin
below that error buys nothing. The clones and delay buffers added 1,466 cells
(117,239 after global routing).

Routed timing and the ECO
-------------------------

Detailed routing ended clean. On the ECO's extraction of the routed database,
before any change (``build/flow/eco/slack_before_*``):

==========  =============  =============  =============
Mode        ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
==========  =============  =============  =============
func setup  +0.543 ns      +2.805 ns      +3.542 ns
func hold   +0.151 ns      -0.035 ns      -0.028 ns
shift hold  +0.058 ns      -0.035 ns      -0.061 ns
slew pins   200            2              0
==========  =============  =============  =============

Hold now misses at tt and ff (``prdata[13]`` in shift mode, and
``u_dem.u_sweep.correlation_re[8][11]``), which runs 012 and 013 met. The ECO
then stopped on the placement check after its legalization::

    [WARNING DPL-0011] Padding check failed (1).
     u_xfm.g_butterfly\[1\].u_butterfly._4154__28919
    [ERROR DPL-0033] detailed placement checks failed.

That tie cell came from the split at global routing. The ECO stage fails on
it rather than writing a database, so ``make gds`` stopped and this run has no
final layout, GDS or sign-off.

What it decided
---------------

Balancing on the placement estimate cannot reach the clock targets, whatever
the margin. The next clock change balances the clones on global-route
parasitics, after global routing and ahead of the repairs. The smaller leaves
are still the fix for the clock pin slew at tt, and go in with that change.
The ECO's padding failure is open.
