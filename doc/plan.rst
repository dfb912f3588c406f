Updraft-BGS plan
================

Updraft-BGS is the background scanner of the car radio SoC. While the main
path plays, the second tuner visits other Band III frequencies whenever the
main demodulator opens a gap window. For each enabled frequency in its table,
the block acquires a DAB transmission mode I signal in one frame, decodes the
FIC in the next, reads the ensemble ID from FIG 0/0, grades the link and
streams a record to service following. It is one flat block, ``updraft_bgs``,
in sky130hd with ten OpenRAM macros, running at 81.92 MHz with on-block
divided clocks of 40.96 and 20.48 MHz.

What is seen at the ports and in the registers is in the interface document.
DAB figures come from ETSI EN 300 401, "Radio
Broadcasting Systems; Digital Audio Broadcasting (DAB) to mobile, portable and
fixed receivers", sections 5 (FIC), 10 (energy dispersal), 11 (convolutional
coding), 14.3 (phase reference symbol), 14.5 (QPSK mapping) and 14.6 (frequency
interleaving).

Data flow
---------

Samples arrive from the tuner DFE at 4.096 Msps on ``clk_qtr``. Capture
decimates them 2:1, derotates them with the NCO and watches their power for the
null symbol. From the null onwards it writes the useful samples of the symbols
that the chain controller asks for, in natural order, into the symbol buffer.
It never writes while the transform engine or the demodulator owns the buffer.
Guard samples are dropped, except that the PRS guard of an acquisition frame is
kept for the fractional frequency estimate. When the last useful sample of a
symbol is written, the transform engine runs a 2,048-point radix-2 FFT in
place, two butterflies a cycle. Sync and demodulation then read the bins in
bit-reversed order together with the previous symbol's carriers, two carriers
a cycle, and hand 4-bit soft bits through a small FIFO to the FIC decoder.

A visit to one frequency takes two frames.

Acquisition frame
  Capture finds the null and writes only the phase reference symbol (PRS). Its
  504 guard samples go to ``prev_bank0``, which is idle in this frame, and are
  correlated with useful samples 1,544 to 2,047 as they arrive. The angle of
  that sum gives the fractional carrier offset, within half a carrier. The
  stored PRS is first derotated by that fractional offset, in one pass of 1,024
  cycles, and then transformed. Without the derotation a tuner offset near half
  a carrier (say 2.49 carriers) spreads the PRS over shifts 2 and 3 almost
  equally, and noise can pick the wrong one. One pass over the spectrum then
  correlates its differential products with those of the stored PRS at every
  shift within 4 carriers, in nine parallel accumulators, and picks the integer
  offset. The spectrum is multiplied by the conjugate of the shifted PRS, which
  is a rotation by a multiple of 90 degrees, and transformed back. The peak of
  the impulse response gives the timing offset, and its ratio to the mean says
  whether the signal is DAB at all. The NCO is loaded with the integer and
  fractional offsets and capture's symbol window is moved by the timing offset
  before the next null.

Decode frame
  The PRS is transformed and its 1,536 carriers are stored at 8 bits in the
  previous-carrier banks. Symbols 2 to 4 (the FIC) are transformed and
  demodulated differentially. The FIC decoder produces 12 FIBs, and the visit
  ends with a table update and a result record.

A visit ends as "no signal" when no null is seen within the ``TIMEOUT``
register's time (one frame and 10 ms after reset), and as "no DAB" when the
PRS peak stays below the ``PEAK_RATIO`` threshold. A visit that starts just
before a null takes about 8.4 million ``clk_root`` cycles, and one that just
misses it about 16.3 million. If ``gap_window`` falls during a visit, the visit
is abandoned as the interface document describes.

The block finds each null by power and never counts the 76 symbols of a frame.
The test signals of the bench use this. Their frames hold only the null, the
PRS, the FIC symbols and three MSC symbols (41,040 samples at 4.096 Msps), so
a visit takes about 1 to 2.5 million cycles in simulation instead of 8.4 to
16.3 million.

Demodulation order
~~~~~~~~~~~~~~~~~~

DAB maps bit n of a symbol to the real part, and bit n + 1,536 to the
imaginary part, of the carrier that the frequency interleaver assigns to n.
The interleaver is computed on the fly with the mode I recursion
PI(i) = (13 PI(i-1) + 511) mod 2048, keeping values from 256 to 1,792 other
than 1,024, so no table is stored. Demodulation makes two passes over the
carriers in that order, two carriers a cycle. The first pass emits the real
soft bits. The second emits the imaginary ones and overwrites the
previous-carrier entry with a byte mask. Both carriers of a word are rewritten
by the second pass, but a read of a row that port 0 is writing in the same
cycle is held for one cycle, because OpenRAM leaves that read undefined.

Soft bits are 4 bits wide, from -7 to +7, positive for a 0 bit. At
``ACS_UNITS`` = 64 the decoder takes three soft bits every ``clk_half`` cycle,
that is three every two ``clk_root`` cycles, and demodulation at two carriers a
cycle keeps it fed.

Signal processing
~~~~~~~~~~~~~~~~~

The fixed-point choices of the chain are these. The reference model in
``model/`` has two parts. ``model/dab.py`` follows the algorithm in floating
point with its own filter and detector thresholds; against it the bench judges
the decoded results, and the offsets within rounding. ``model/fixed.py``
follows the block's arithmetic word by word, by the rules of the table below,
from the decimator to the link-quality division. The bench's ``fixed_point``
run holds the QUALITY words of three generated cases to its exact values, and the
``workload`` and ``timeout`` runs hold the first visit after reset to its exact
offset. One of the three, ``search_tie``, has two integer shifts scoring within
two of each other, so it also holds the search to the narrow operand's
saturation value.

==========================  ===========================================================================
Step                        Rule
==========================  ===========================================================================
decimator                   23-tap half-band, taps (scale 4,096) -16, 0, 41, 0, -90, 0, 183, 0, -384, 0,
                            1,286, 2,048, 1,286, 0, -384, 0, 183, 0, -90, 0, 41, 0, -16, passband to
                            768 kHz, at least 52 dB down from 1.28 to 2.048 MHz; gain 8, so an input at
                            one eighth of full scale leaves at 2,048 rms
NCO                         24-bit phase accumulator at 2.048 Msps, multiplies by exp(-j 2 pi f n / 2^24);
                            one carrier is 2^24 / 2,048 = 8,192
null detector               short average (time constant 32 samples) against a long one (2,048 samples);
                            quiet while the short is below 1/8 of the long, which is then frozen; a quiet
                            stretch of 2,048 to 3,071 samples, all taken while capture listens, is a null,
                            dated 4 samples before the sample that ends it
guard correlation           sum of guard sample times conj(useful sample n + 1,544) over the stored rows;
                            an offset of e carriers turns it by -2 pi e
FFT scaling                 the first S passes halve, S = msb(sum of \|x\| over the 2,048 samples) - 16,
                            clamped to 0 to 11, which puts the spectrum near 2^11 rms; the IFFT halves in
                            every pass
integer search              differential products decided to the nearest quarter turn, nine accumulators
                            for shifts -4 to +4, largest magnitude wins
product and IFFT            Y[k] conj(PRS[k - s]) written at natural index k, so the IFFT sees natural
                            order; the impulse-response peak index, wrapped to -1,024 to 1,023, is the
                            timing offset, and later windows start 16 samples earlier than it says, so a
                            null dated a few samples late keeps the FFT clear of the next symbol
"no DAB"                    the PRS is found when 8,192 x peak >= ``PEAK_RATIO`` x sum of \|h\| over the
                            2,048 IFFT samples, that is a peak of at least ``PEAK_RATIO`` / 4 times the
                            mean; noise alone gives 3 to 4, and the reset value 32 asks for 8
stored carriers             8-bit I and Q, saturate(round(Y / 2^sh)), sh = msb(sum of \|Y\| over the PRS
                            carriers) - 15, clamped to 0 to 8
soft bits                   saturate to +-7 of round(Re or Im of y8(l) conj(y8(l-1)) / 2^ss), ss 7 or 8
                            from the same magnitude sum; positive means a 0 bit
link quality                65,536 x sum of | abs(Re) - abs(Im) | / sum of (abs(Re) + abs(Im)) over the
                            4,608 FIC carriers of the frame; 0 is perfect, random phase gives about
                            27,000, and the 20 dB test cases read about 5,200
magnitude                   abs(z) is approximated by max(abs(re), abs(im)) + min(abs(re), abs(im)) / 2
==========================  ===========================================================================

Units
-----

=================  ========  =============  ========================================================  =========
Unit               Prefix    Clock          Function                                                  Cells
=================  ========  =============  ========================================================  =========
Capture            ``cap_``  clk_qtr,       input registers, half-band 2:1 decimator (time-shared     4,500
                             clk_root       MAC), NCO derotator, null detector, PRS guard store
                                            and correlation, writer to the symbol buffer
Transform engine   ``xfm_``  clk_root       2,048-point FFT and IFFT in place, two radix-2            13,000
                                            butterflies a cycle, twiddle ROM with two reads a
                                            cycle, four-bank buffer arbiter
Sync and           ``dem_``  clk_root       chain controller, fractional offset (CORDIC), PRS         7,000
demodulation                                derotation, integer offset search, product and peak
                                            search, DQPSK two carriers a cycle, de-interleaver,
                                            link quality
FIC decoder        ``fic_``  clk_half,      soft-bit FIFO, depuncturing (PI 16, PI 15, tail),         12,000
                             clk_root       branch metrics (133, 171, 145, 133 octal),
                                            ``ACS_UNITS`` add-compare-select units, traceback on
                                            clk_root, descrambler, FIB CRC-16, FIG 0/0 parser
Scan control       ``scn_``  clk_root,      visit sequencer and gap handshake, ensemble table,        5,000
                             clk_half       register file, counters, FIB ring pointers, result
                                            formatter
APB bridge         ``apb_``  pclk,          APB3 slave with wait states, four-phase handshake         600
                             clk_root       into clk_root, drain after ``presetn``
Clocks, resets     ``clk_``  all            test muxes, phase counter, clock gates, reset             300
                   ``rst_``                 synchronizers
=================  ========  =============  ========================================================  =========

The cell figures are the estimates the plan started from, 42,000 before scan
at ``ACS_UNITS`` = 64 and about 38,000 at 32. ``ACS_UNITS`` takes 16, 32 or 64,
with 64/N ``clk_half`` cycles per trellis step, and it is set after the first
synthesis to bring the count nearest 38,000. The measured counts are in the
run records.

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``sram_512x32``, ``sram_256x32``, ``sram_1024x8``, ``clock_gate``,
``clock_mux``, ``sync_bits``, ``reset_sync``).

Memories
--------

==================  =====================================  ==========  ============================================
Instance            Macro                                  Clock       Use
==================  =====================================  ==========  ============================================
``sym_bank0..3``    sky130_sram_2kbyte_1rw1r_32x512_8      clk_root    symbol buffer, 2,048 complex samples
``prev_bank0..1``   sky130_sram_2kbyte_1rw1r_32x512_8      clk_root    previous symbol's carriers, PRS guard
``surv_bank0..1``   sky130_sram_1kbyte_1rw1r_32x256_8      clk_root    Viterbi survivors, states 0-31 and 32-63
``ens_table``       sky130_sram_1kbyte_1rw1r_32x256_8      clk_root    64 entries of four words, port 0 only
``fib_ring``        sky130_sram_1kbyte_1rw1r_8x1024_8      clk_half    32 FIBs of 32 bytes that passed CRC
==================  =====================================  ==========  ============================================

A symbol-buffer word holds one complex sample, 16-bit real part in bits 31:16
and imaginary part in bits 15:0. Sample index a (0 to 2,047) lives in bank
{parity(a), a[0]} at row a[9:1]. In a pass that spans address bit p, the two
butterflies of a cycle span bits p and q (q = 0, or q = 1 when p = 0), so their
four operands differ in bit p, bit q or both. Flipping any one bit changes the
parity, and flipping bit 0 changes a[0], so the four operands always sit in four
different banks. For example, in the pass over bit 5 the operands 0, 32, 1 and
33 have parities 0, 1, 1, 0 and low bits 0, 0, 1, 1, which gives banks 0, 2, 3
and 1. Port 1 reads the four operands, and port 0 writes the four results and,
while the engine is idle, the capture samples. Bins read two at a time in
bit-reversed order (k and k + 1 for even k) differ in address bit 10 only, so
they also fall in different banks.

The previous-carrier banks hold carriers at 8-bit I and Q, two carriers a word,
in de-interleaved order rather than by carrier index. The carrier that carries
bit d of a symbol (d = 0 to 1,535) sits in word d/2, which is in bank
(d/2) mod 2 at row d/4, odd d in bits 31:16 and I in the upper byte of each
half. The two carriers that demodulation handles in a cycle therefore share a
word or sit in different banks, and each pass takes about 1,024 cycles. In the
acquisition frame ``prev_bank0`` holds the PRS guard instead.

The survivor banks take 64 decision bits a trellis step. Port 0 writes once a
``clk_half`` cycle at ``ACS_UNITS`` = 64. Port 1 reads at ``clk_root`` rate, so
the traceback makes two steps per decoded bit (depth 64, decode block 64, four
blocks of 64 rows).

The macros have typical Liberty only, so every figure that rests on them is an
estimate, and the SDC derates the ten instances by 10% early and late. Read
data appears after the falling clock edge, which leaves half a cycle for the
read path. Each wrapper registers the read data beside its macro, so a request
in cycle n returns its data in cycle n + 2. The address, data and mask inputs
carry a 40 ps slew limit that no sky130hd driver meets at the slow corner. Each
such pin is driven from a register through a strong buffer within 10 um of the
pin. The flow works on a run-time copy of the Liberty without that limit, the
SDC sets the transition we can meet, and the pins are listed under
``[[timing.macro_pin]]`` in the sign-off configuration with that reason.

Clocks
------

==============  =========================  ===========  ====================
Clock           Source                     Period (ns)  Setup uncertainty
==============  =========================  ===========  ====================
``clk_root``    port                       12.207       0.366
``clk_half``    gate, 1 in 2 root edges    24.414       0.732
``clk_qtr``     gate, 1 in 4 root edges    48.828       1.465
``pclk``        port, asynchronous         20.000       0.600
``scan_clk``    port, shift mode only      50.000       1.500
==============  =========================  ===========  ====================

Setup uncertainty is 3% of the capturing clock's period. Hold uncertainty is
50 ps everywhere, and derates are 5% early and late on cells and nets (10% on
the SRAMs).

``clk_root`` and ``scan_clk`` meet in one ``clock_mux`` selected by
``test_mode``, and its output is the root of every synchronous tree. The
dividers are clock gates, not toggle flops. A two-bit phase counter p on
``clk_root`` enables the half gates when p is 1 or 3 and the quarter gate when p
is 3, so the divided clocks rise on ``clk_root`` edges with 25% and 12.5% duty
cycles, and a common edge of all three follows p = 3. The root domain passes
through the same gate cell held open. Every register therefore sits behind
exactly one ``sdlclkp`` of the same size, so the three domains match at both
corners. The functional gating of each unit is folded into the same gate
(enable = phase and unit active), so gates stay at one level.

======================  ======================  ==========================================
Gate                    Enable                  Loads
======================  ======================  ==========================================
``u_gate_root``         open                    root registers
``u_gate_root_sram``    open                    clock pins of the nine clk_root SRAMs
``u_gate_xfm``          engine active           transform engine
``u_gate_dem``          demodulator active      demodulator datapath
``u_gate_half``         p is 1 or 3             clk_half registers
``u_gate_half_sram``    p is 1 or 3             ``fib_ring`` clock pins
``u_gate_acs``          p is 1 or 3, decoding   ACS array
``u_gate_qtr``          p is 3                  capture
======================  ======================  ==========================================

In ``test_mode`` every gate's test enable holds it open, which is the divider
bypass. ``pclk`` has its own ``clock_mux`` with ``scan_clk``.

``clk_half`` and ``clk_qtr`` are generated clocks at the outputs of their gates,
with ``-edges {1 2 5}`` and ``{1 2 9}`` against ``clk_root``. A path between the
synchronous clocks carries no false path or group, and is timed at one
``clk_root`` period, which the RTL never relies on exceeding. A multicycle path
would be allowed only where the capturing register is enabled on a known
phase of the counter, with its enable named and a bench assertion, and the
design uses none.

Phase changes
~~~~~~~~~~~~~

``dfe_sync`` is a one-cycle pulse on ``clk_root``. When it is sampled at edge
E0, the common rising edges of all three clocks fall on E1 + 4m. If the counter
is already in that phase, nothing changes. Otherwise the edge at E1 fires as it
was already scheduled, because its gate enable was latched before E0 was seen.
The counter is then loaded so that E5 is a common edge, and the half and
quarter gates skip every edge from E2 to E4. A divided period can therefore
grow but never shrink, and ``res_phase``, which comes from the same counter,
never announces an edge that is then skipped.

An example: the counter reads 1 after E0. The half gate fires at E1 as
scheduled. The counter is loaded with 0 at E1 and counts 1, 2 and 3 at E2 to
E4. The half edge that p = 1 would give at E3 is suppressed, so the next half
and quarter edges are at E5. The half period around the change is 4 root
cycles instead of 2.

After ``rst_n`` is released, and after every phase change, capture ignores
samples until a ``dfe_sync`` has set the counter and one full ``clk_qtr``
period has passed.

Clock tree
~~~~~~~~~~

The clock network is one fishbone of inverters below each test mux, and the
clock gates are its leaves. Every gate of the table above is cloned once for
each cluster of up to 8 of its registers, and once for each SRAM clock pin,
so a register is reached from the ``clk_root`` pin through the same six
cells whatever its domain (seven in a tile whose feed has a relay, below).
The stage delays below are those of the far path of the network as built on the placement estimate at ss_100C_1v60 (late, with
the 5% derate) and ff_n40C_1v95:

==============================  ===========================================  ==========  ==========
Stage                           Cell and load                                ss (ns)     ff (ns)
==============================  ===========================================  ==========  ==========
port and input net              ``clk_root``, driven by buf_4                0.07        0.03
test mux                        mux2_4 into two root inverters, 85 fF        0.61        0.23
root inverter                   clkinv_16, 7 or 8 feed inverters, 0.28 pF    0.42        0.18
feed                            clkinv_16 over 2.5 mm, 0.50 pF               0.46        0.20
trunk                           clkinv_16, 6 rib inverters, 0.27 pF          0.57        0.22
rib                             clkinv_16, 8 gate clones, 0.26 pF            0.35        0.15
gate clone                      sdlclkp_4, 10 flops, 40 fF                   0.50        0.21
total                                                                        2.98        1.22
==============================  ===========================================  ==========  ==========

The loads are those of the network that the flow built on the placed design
while a clone took up to 10 flops (runs 009 to 011). Clones of at most 8 flops
from run 012 on lighten the last stage. The table uses the met3 and met4
capacitance of the placement estimate and the input transitions carried from
stage to stage (0.49 ns into the far trunk at ss). The limit is 3.5 ns, so about 0.5 ns is left for the difference between the
estimate and the routed wires. The previous tree of clkbuf_16 stages reached
4.4 ns on the estimate and 5.5 ns routed, because it paid the gate and a feed
of two or three repeaters on every branch and took 0.35 to 0.45 ns for each
clkbuf_16. At ss a clkinv_16 drives 0.25 pF in about 0.35 ns, against 0.57 ns
for a clkbuf_16, and the four inversions between the mux and the gates keep
the edge's sense.

We build it in these steps (``flow/fishbone.tcl``):

* The sinks of all eight gates are split into vertical strips of equal sink
  count, at most 1,000 um wide, with 1,500 sinks in each. Each strip has its
  spine at its median x and is cut into tiles of equal height, at most
  900 um tall, so no trunk serves more than one tile.
* Every tile has its own clkinv_16 feed inverter in the gate row, whose wire
  runs up to the tile. Runs 009 and 010 gave feeds shorter than 1 mm a
  clkinv_8, to slow the near tiles toward the far ones. On the placement
  estimate that worked, but on global routes the two near tiles came out
  0.4 to 0.5 ns after the far ones, and the balance can only delay early
  clones. With equal feed inverters the near tiles are early and the balance
  pads them. (The relays below are the one place where balance delay is
  taken away again.)
* Ribs run east and west of the spine every 150 um. The registers of one
  gate on one rib are first split into bands of 75 um in y, and each band
  into runs no wider than 60 um, and each run into
  clusters of equal size, each with a gate clone at its centroid. A clone
  takes at most 8 flops, so its output transition stays under 150 ps at tt,
  and fewer (down to 6) as its tile's feed grows from 1 to 2.5 mm, which
  speeds up the far tiles. An SRAM clock pin gets a clone of its own just
  outside the macro halo in front of the pin.
* Each rib inverter, beside the spine, drives up to 8 clones, and each trunk
  inverter on the spine drives up to 6 rib inverters in a row.
* Trunk, feed and rib wires get a rule of double width and double spacing on
  met3 and met4, and the router is held to those layers for clock nets. The
  placement estimate uses the same layers.
* The network is then balanced by delay on the placement estimate. A gate
  clone whose output rises more than 0.3 ns before the latest clone gets a
  clkbuf_2 in front of its clock pin, and a second one if it is 0.6 ns
  ahead. The structure leaves about 0.8 ns between near and far tiles, and
  this brings it to about 0.5 ns on the estimate.
* The same balance runs again on global-route parasitics, since the feeds'
  routed delay differs from the placement estimate by 0.15 to 0.25 ns. In
  run 015 it brought clk_root from 0.504 to 0.450 ns on global routes and
  0.479 ns extracted.
* The longest feeds get a relay on the routed database, in the ECO stage
  (``flow/eco.tcl``, steps ``clock`` and ``balance``, ahead of its timing
  repair). Routed round the south SRAMs, the feeds of tiles s1_t3 and s1_t2
  ran 3.7 and 2.9 mm (2.9 and 2.0 mm apart in a straight line) with 0.60 and
  0.48 pF on one clkinv_16, and their trunk inverter inputs read 0.920 and
  0.801 ns of slew at ss in run 015, against the 0.75 ns limit. A feed whose
  trunk inputs read more than 0.70 ns there gets a clkbuf_16 in its feed
  inverter's place, on the root inverter's net, and the feed inverter moves to
  the midpoint between the gate row and its farthest trunk inverter (moved out
  of a macro's keep-out), so each of the two drivers sees about half the wire
  and the tile keeps its polarity. Relay inverters on the mux's own net, which
  would have kept the stage count, took the mux2_4's output slew from 0.39 to
  1.13 ns and every clock 0.7 ns later, so the mux keeps its two root
  inverters as its only loads.
* A relay costs its tile a stage. The balance step then takes the balance
  buffer nearest the rib off every clone of a relayed tile that rises more
  than 0.15 ns (half a clkbuf_2 at ss) after the latest clone of the other
  tiles. Both steps measure at ss only. The ECO's hold repair at ff in both
  modes follows them, and the clock report checks the result at ss and ff.

In run 016 the relays went on s1_t2, s1_t3 and s2_t2 (0.801, 0.920 and
0.747 ns) and 73 balance buffers came off, 72 of them in s2_t2. On the
sign-off extraction of the final layout:

==============================  ==============================  ==========  ==========
Relayed path of s1_t3           Figure                          ss (ns)     ff (ns)
==============================  ==============================  ==========  ==========
relay (clkbuf_16), first half   slew at the feed inverter       0.644       0.315
moved feed inverter             arrival at its output           2.190       0.860
second half of the wire         slew at the trunk input         0.538       0.263
trunk input                     arrival                         2.410       0.980
trunk input of s0_t0            arrival, no relay               1.560       0.610
==============================  ==============================  ==========  ==========

The relayed tiles' trunks are thus 0.57 to 0.85 ns later than the nearest
tile's at ss and 0.23 to 0.37 ns at ff, and their clones have that much less
balance delay in front of them. A buffer stage and a wire do not scale alike
between corners, so the spread of run 016 is larger than before at both
corners (clk_root 0.582 against 0.479 ns at ss, and 0.274 against 0.197 ns at
ff). Insertion is 3.310 ns at ss and 1.285 ns at ff.

The clones take the original gate's GATE and SCE nets, so every clone of
``u_gate_half`` opens on the same phase of the counter, and in ``test_mode``
every clone is open. The SDC defines ``clk_half`` and ``clk_qtr`` on the
outputs of all clones (``u_clk.u_gate_half.u_cell*/GCLK`` and so on). The
enable nets now reach up to 250 clones each and are buffered by the repair
that follows the network, and the gating check of every clone is timed.

Because clk_root, clk_half and clk_qtr share the mux, root, feed, trunk and
rib cells of a tile, a root register and a half register on one rib differ
only in their gate clone's load. The arrival difference on crossing paths is
therefore set by the spread between tiles and by cluster size, not by a
separate tree for each divided clock.

The ``pclk`` network is built the same way below the pclk mux, with clkbuf_4
or clkbuf_8 leaves in place of gate clones. In shift mode its registers then
see about the same insertion from ``scan_clk`` as the rest, which matters for
the output hold of ``prdata`` against the mean ``scan_clk`` arrival.

Skew within a domain must stay within 0.6 ns and the root-half and
root-quarter arrival difference within 0.5 ns, at both corners. The clock
report (``scripts/clock_report.tcl``) measures insertion, skew per domain and
every crossing pair on the routed database with sign-off's parasitics.

Resets
------

``rst_n`` resets the core, that is the ``clk_root``, ``clk_half`` and
``clk_qtr`` domains. It is asserted asynchronously and released by a
``reset_sync`` in each domain. The root domain leaves reset first and starts the
phase counter, then the half and quarter domains leave reset two of their own
cycles later. ``presetn`` resets the APB front end alone. In ``test_mode`` every
synchronized reset is held released.

The APB bridge crosses into ``clk_root`` with a four-phase request and
acknowledge, each through a two-flop synchronizer. The address, write flag and
write data sit in registers without reset that load only when a new request
starts, so the core side always captures a stable payload even when ``presetn``
falls after the request was raised. A write that had reached the core
therefore happens completely, and one that had not never happens. After
``presetn`` is released the front end raises a drain request on its own
handshake, and the core acknowledges it only once it sees the old request low
and has no access pending. The front end raises no APB request before that, so
a new transfer can never complete on the acknowledge of an old one, whether
that acknowledge was already high or still to come.

Scan
----

The RTL declares ``scan_in[7:0]`` and ``scan_out[7:0]``, with ``scan_out`` tied
low. The floorplan stage replaces every flop with its scan twin and ties its
scan enable to ``scan_en``. After placement the scan stage stitches eight
chains by location:

* each flop is assigned to the tree branch of its clock gate or clock mux,
* the flops of a branch are ordered on a serpentine through 100 um bands,
* the branches follow one another, largest first, in one list that is cut
  into eight chains of equal length,
* where a chain passes from one branch to the next, a lockup latch (dlxtn,
  open while the launching clock is low) holds the bit for half a cycle,
* a synchronizer's first stage is always followed by its own second stage, so
  no chain ends on it and its output feeds nothing new.

``scan_in`` and ``scan_out`` get buffers beside their pins. The 7,511 flops of
the netlist since commit bf89e50 give chains of 938 and 939 flops with seven
lockup latches (run 015). In shift mode
(``test_mode`` 1, ``scan_en`` 1) every register runs on ``scan_clk`` through
the muxes and the open gates.

Floorplan
---------

The outline is a rectangle W by H with the tuner DFE notched out of the
northeast corner, 0.40 W wide and 0.35 H tall. The L keeps 1 - 0.40 x 0.35 =
0.86 of the bounding box. The macros take 2.48 mm2 (six 683 x 417 um, three 480
x 398 um and one 455 x 446 um). With about 0.5 mm2 of cells at 45% utilization
the cells need 1.1 mm2, and the L core comes to about 6.6 mm2 with the channels,
so the bounding box is near 2.8 by 2.8 mm. The outline is fixed at RTL freeze
from the synthesized area.

.. code-block:: text

    y=H +--------------------------+
        | gap I/O     | prev_bank1 |   north leg
        |-------------+------------|   (gap pins on north edge)
        | sym_bank3   | sym_bank2  | dfe_sync
   0.65H|             +------------+------------------+ notch edge: dfe samples
        | ens_table      xfm + dem | sym_bank0        |
        | fib_ring     (at corner) | sym_bank1        |  east leg
        | scan ctrl    FIC decoder | prev_bank0       |
        |   surv_bank0 | surv_bank1                   |
    y=0 +---------------------------------------------+
        x=0  res_*   clk_root, test ports      0.6W          x=W

The six transform banks are placed around the inner corner of the L, in the
first slots of each leg, and the transform engine and demodulation are placed
in the body at that corner, so the engine reaches every bank within about 1 mm.
The survivor banks line the south edge with the FIC decoder above them. Scan
control is placed on the west side with the FIB ring, the ensemble table and
the APB pins. The ``clk_root`` pin is on the south edge near x = 0.38 W,
between the survivor banks, with the test mux and gate row just inside it.

Every macro has signal pins on all four edges (port 0 mostly south and west,
port 1 mostly north and east, and some of each on the south edge), and an
unused port still needs its tie-offs. So every macro keeps a channel of at
least 25 um with rows and taps on every edge, and banks that use both ports
keep at least 60 um where their data buses face. The south row then holds
the two survivor banks alone: two 480 um macros with their channels need about
1.1 mm, well inside 0.6 W. Macros are placed R0 or MX only, with their top
edges about 0.8 um above a multiple of 6.9 um. Channel mouths get soft
blockages.

Signals route on met1 to met4. met5 carries power only. The grid is met1
rails, met4 and met5 stripes, and a met4 and met5 ring around the L. Each
macro's met3 and met4 supply pins join met5. The block's supply pins are the
ring's met5 segments, and IR drop is computed from those feed points.

Budgets
-------

============================================  ==========================================  ==============
Budget                                        Figure                                      Limit
============================================  ==========================================  ==============
FIC symbol, last useful sample to last soft   11 passes of 512 cycles (5,632), about 150  20,160 cycles
bit taken by the decoder, ``ACS_UNITS`` = 64  of drain, about 2,070 of demodulation
                                              paced by the decoder: about 7,900
the same at ``ACS_UNITS`` = 32 and 16         about 9,900 and 14,100                      20,160 cycles
acquisition PRS                               derotation 1,024, FFT 5,800, search 1,024,  20,160 cycles
                                              product 1,024, IFFT 5,800, peak 1,024:
                                              about 15,700
Viterbi rate                                  64/N ``clk_half`` cycles per trellis step   4 at most
SRAM read path                                falling edge plus 0.58 ns (0.53 ns and the  half of
                                              10% derate) to a register within 100 um     12.2 ns
butterfly multipliers                         16 by 16, three pipeline stages             one cycle each
ACS update with trellis wiring                one ``clk_half`` cycle, compact group       24.4 ns
IR drop, static, per rail                     see below                                   3% of 1.8 V
============================================  ==========================================  ==============

The guard interval is 504 samples at 2.048 Msps, that is 504 x 40 = 20,160
``clk_root`` cycles. It is the time between the last useful sample of one symbol
and the first useful sample of the next, which capture must be able to write.
A FIC symbol of 3,072 bits, punctured at rate 1/3 in most blocks, needs about
1,036 trellis steps, and at ``ACS_UNITS`` = 64 that is 1,036 ``clk_half``
cycles, or 2,072 ``clk_root`` cycles. At N = 32 it doubles to about 4,100 and
at N = 16 to about 8,300, which gives the other two rows.

The IR limit is 54 mV on each rail. The ten SRAMs count 2.5 mW each, 25 mW in
all. Because the block sits in a hierarchy, the SoC's own grid takes a share of
the same 3% on its way to our ring, so the block is designed to stay near half
of it.

Figures the bench prints
------------------------

The workload run prints ``FIGURE symbol_cycles N``, the largest transform and
demodulation time of any symbol of the visit in ``clk_root`` cycles, and
``FIGURE viterbi_cycles_per_bit X``, busy ``clk_half`` cycles over decoded bits.
Both come from the performance registers, which the bench reads over APB and
checks against what it sees at the ports (every FIB decoded, nothing dropped
or overrun). ``symbol_cycles`` covers every symbol that the transform engine
handles, acquisition PRS included.
