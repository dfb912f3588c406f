Updraft-BGS interface
=====================

The SoC sees ``updraft_bgs`` through the ports and registers below, which are
given closely enough to build a testbench from. Timing budgets and the clock
structure are in the plan. Every multi-bit value is two's complement where it
is called signed, and unsigned otherwise.

Clocks and phases
-----------------

================  ==========  ============================================================
Clock             Frequency   Source
================  ==========  ============================================================
``clk_root``      81.92 MHz   port, from the SoC clock generator
``clk_half``      40.96 MHz   on block, rises on every second ``clk_root`` rising edge
``clk_qtr``       20.48 MHz   on block, rises on every fourth ``clk_root`` rising edge
``pclk``          50 MHz      port, asynchronous to the others
``scan_clk``      20 MHz      port, scan shift only
================  ==========  ============================================================

The divided clocks are not available at the ports. An interface on a divided
clock is timed at the ``clk_root`` edges on which that clock rises, and the
outside world learns those edges as follows.

* ``clk_qtr`` edges are set by ``dfe_sync``. When ``dfe_sync`` is high at
  ``clk_root`` edge E0, the common rising edges of ``clk_half`` and ``clk_qtr``
  fall on E1 + 4m from then on. If the block is already in that phase nothing
  changes. Otherwise the edge at E1 still happens as it was scheduled, the
  divided clocks skip every edge from E2 to E4, and E5 is the first common
  edge. A divided period can grow, never shrink.
* ``clk_half`` edges are announced by ``res_phase``, which is high in each
  ``clk_root`` cycle that ends with a ``clk_half`` rising edge. It is never high
  before an edge that is then skipped.

After ``rst_n`` is released, the phase counter runs from an arbitrary phase.
The tuner DFE must send a ``dfe_sync`` after every release of ``rst_n``, at
the fourth ``clk_root`` edge after ``rst_n`` rises or later. A sync at an
earlier edge can fall while the root domain is still in reset, and is ignored.
Capture ignores samples until a ``dfe_sync`` has set the phase and one full
``clk_qtr`` period has passed, and again from any ``dfe_sync`` that changes the
phase until one full ``clk_qtr`` period after the new phase starts.

Ports
-----

=================  =====  =====  ========  ==================================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ==================================================
``clk_root``       in     1                main clock
``rst_n``          in     1      async     core reset, active low
``dfe_i``          in     12     clk_qtr   in-phase sample, signed
``dfe_q``          in     12     clk_qtr   quadrature sample, signed
``dfe_valid``      in     1      clk_qtr   sample strobe, at most once in five ``clk_qtr`` cycles
``dfe_sync``       in     1      clk_root  phase pulse from the tuner DFE, one cycle
``gap_window``     in     1      clk_root  the second tuner may be used
``gap_ack``        in     1      clk_root  the tuner is on ``gap_freq``
``gap_retune``     out    1      clk_root  request to tune to ``gap_freq``
``gap_freq``       out    16     clk_root  frequency code of the table entry
``res_data``       out    32     clk_half  result stream word
``res_valid``      out    1      clk_half  ``res_data`` holds a word
``res_ready``      in     1      clk_half  the receiver takes the word
``res_phase``      out    1      clk_root  high in the cycle that ends with a ``clk_half`` edge
``pclk``           in     1                APB clock
``presetn``        in     1      async     APB front-end reset, active low
``paddr``          in     12     pclk      APB3 address (byte address, bits 1:0 ignored)
``psel``           in     1      pclk      APB3
``penable``        in     1      pclk      APB3
``pwrite``         in     1      pclk      APB3
``pwdata``         in     32     pclk      APB3
``prdata``         out    32     pclk      APB3
``pready``         out    1      pclk      APB3, low for wait states
``pslverr``        out    1      pclk      APB3 error response
``scan_clk``       in     1                scan shift clock
``test_mode``      in     1      static    0 in functional mode
``scan_en``        in     1      static    0 in functional mode
``scan_in``        in     8      scan_clk  scan chain inputs
``scan_out``       out    8      scan_clk  scan chain outputs, low in functional mode
=================  =====  =====  ========  ==================================================

Outputs change only after the rising edge of their clock. For ``res_data`` and
``res_valid`` this means a ``clk_root`` edge that ends a cycle
in which ``res_phase`` was high. The bench and the SoC sample them at such edges
only.

Tuner samples
-------------

A sample is taken at each ``clk_qtr`` edge where ``dfe_valid`` is high. The
DFE delivers 4.096 Msps, one sample every five ``clk_qtr`` cycles. The block
expects a DAB transmission mode I signal with its carriers centred on 0 Hz,
within about 4.5 kHz, at an rms level near one eighth of full scale. Samples
are ignored while no visit is listening and while the phase is not locked (see
above).

The block finds every frame by the power of its null symbol and does not count
the symbols between nulls. A signal whose frames are shorter than 96 ms is
therefore handled like a real one, as long as each frame holds the null, the
phase reference symbol and the three FIC symbols.

Gap handshake
-------------

The main demodulator owns the second tuner and lends it while ``gap_window``
is high. The handshake is four-phase, and a falling ``gap_retune`` cancels its
request.

1. While ``gap_window`` is high, the scanner is enabled and a table entry is
   due, the block drives the entry's frequency code on ``gap_freq`` and then
   raises ``gap_retune``. ``gap_freq`` is stable while ``gap_retune`` is high.
2. The demodulator tunes, and raises ``gap_ack`` once the samples come from
   ``gap_freq``. It may raise ``gap_ack`` only while ``gap_retune`` is high, and
   only for the request that it saw rise.
3. The block keeps ``gap_retune`` high until the visit reaches its finish step
   or is abandoned.
4. The demodulator lowers ``gap_ack`` after ``gap_retune`` falls. If
   ``gap_retune`` falls before ``gap_ack`` rose, the request is cancelled and
   ``gap_ack`` must stay low until a new request rises.

The block raises no new request until ``gap_ack`` has been low for at least
four ``clk_root`` cycles with ``gap_retune`` low.

A visit begins when its entry is chosen (``STATUS`` step 1), a cycle before
``gap_retune`` rises. From then on it is abandoned when ``gap_window`` falls,
when the scanner is disabled, or when the host writes the ``FREQ`` word of its
entry. The finish step (``STATUS`` step 4) begins as ``gap_retune`` falls. In
it, only a ``FREQ`` write of the entry that lands before the ``RESULT`` write
abandons the visit. A ``gap_window`` fall or a ``SCAN_ENABLE`` clear does not.
Each abandon counts in ``PERF_EVENTS`` and sets the interrupted flag of the
entry. An abandoned visit writes no other result and streams no record, so the
entry keeps its previous result, except after a ``FREQ`` write, which leaves
``RESULT`` at 0x0000_1000 (status NONE, interrupted).

A visit
-------

A visit to one entry takes two frames. From ``gap_ack`` the block listens for a
null. In the first frame it measures the carrier and timing offsets from the
phase reference symbol, and in the next frame it demodulates and decodes the
FIC. A completed visit then writes its table words, ``RESULT`` with the
interrupted flag 0, before its record is offered to the stream.

The acquire and decode steps (``STATUS`` steps 2 and 3) each get the whole
``TIMEOUT``, counted from the start of the step, that is from ``gap_ack`` and
from the end of the acquisition. The request step has no time-out and waits
for ``gap_ack`` until the visit is abandoned. A step that runs out of time
ends the visit with a result and a record like any other visit. If the decode
was already under way, the result covers the FIBs that had passed their CRC by
then. These are the FIBs that the record streams and ``RESULT`` counts, so a
decode cut after its first FIB with FIG 0/0 still reports OK.

==========  ===========  ================================================================
Status      Name         Meaning
==========  ===========  ================================================================
0           NONE         never visited, or the frequency word was written since
1           OK           ensemble found, ``EID`` valid, also when the time-out cut the decode
                         after a FIB with FIG 0/0 had passed its CRC
2           NO_SIGNAL    no null found in the step before its time-out (``TIMEOUT``)
3           NO_DAB       a null was found but the phase reference peak stayed below ``PEAK_RATIO``,
                         or the step timed out before the peak was judged
4           NO_FIB       decoded, or cut by the time-out while decoding, but no FIB passed its
                         CRC or none held FIG 0/0
==========  ===========  ================================================================

Entries are visited in ascending order from the entry after the last one
visited or abandoned, skipping entries whose enable bit is 0, and wrapping from
63 to 0. After a reset the search starts at entry 0. The search reads each
entry's enable bit when it reaches the entry, once a visit may start, so an
entry enabled after the search passed it waits for the next round. With no
enabled entry the block stays idle.

A visit starts only when the FIB ring has room for the twelve FIBs of a frame
and fewer than two finished records are waiting for the stream. While the
result stream is stalled and either is not the case, the scanner waits, and
``STATUS.RING_WAIT`` shows it. A record stops counting as waiting once its
first two words have been taken.

Result stream
-------------

The stream is a valid/ready interface on ``clk_half``. A word is transferred at a
``clk_half`` edge where ``res_valid`` and ``res_ready`` are both high. Once
``res_valid`` is high it stays high, with ``res_data`` unchanged, until the word
is taken. ``res_ready`` may change at any ``clk_half`` edge. Each completed
visit gives one record:

=====  ==============================================================================
Word   Contents
=====  ==============================================================================
0      [31:24] 0xB5 (record tag), [21:16] entry index, [11:8] number of FIBs n,
       [2:0] status
1      [31:16] ensemble ID (0 unless status is OK), [15:0] frequency code
2      the entry's ``QUALITY`` word
3 ...  n FIBs of 8 words each, 32 bytes in the order received, byte 0 of a FIB in
       bits [7:0] of its first word
=====  ==============================================================================

Only FIBs that passed their CRC are kept and streamed, in the order decoded.
Records leave in the order the visits ended. While ``rst_n`` is asserted
``res_valid`` is low, and a record in progress is lost.

APB registers
-------------

``paddr`` is a byte address. Accesses are 32-bit. Every transfer has at least
one wait state. A transfer completes with ``pslverr`` high while the core is in
reset (``rst_n`` asserted, or released but not yet synchronized), and for a
write to the FIB window. Reads of unlisted addresses return 0, and writes there
are ignored, without error.

========  ================  ======  ===========================================================
Address   Name              Access  Fields
========  ================  ======  ===========================================================
0x000     ``ID``            RO      0x4247_5301
0x004     ``CTRL``          RW      [0] ``SCAN_ENABLE``, reset 0
0x008     ``STATUS``        RO      [0] ``BUSY`` (visit in progress), [1] ``TABLE_CLEAR``
                                    (the table is being cleared), [2] ``RING_WAIT`` (set
                                    while the scanner is enabled and idle and the ring
                                    rule keeps a visit from starting, whatever
                                    ``gap_window`` is), [13:8] entry of the current or
                                    last visit, [19:16] visit step (0 idle, 1 request,
                                    2 acquire, 3 decode, 4 finish)
0x00C     ``TIMEOUT``       RW      [19:0] time-out of each acquire and decode step, in units
                                    of 1,024 ``clk_root`` cycles, reset 8,480 (106.0 ms: one
                                    frame and 10 ms); a write applies from the next step
                                    that starts
0x010     ``PEAK_RATIO``    RW      [7:0] "no DAB" threshold, reset 32 (see the plan)
0x014     ``RING``          RO      [4:0] write slot, [12:8] read slot, [21:16] FIBs held
0x018     ``PERF_SYMBOL``   RW      [15:0] largest transform and demodulation time of any
                                    symbol, in ``clk_root`` cycles; a write clears it
0x01C     ``PERF_BUSY``     RW      decoder busy ``clk_half`` cycles; a write clears it and
                                    the next two counters
0x020     ``PERF_BITS``     RO      decoded bits
0x024     ``PERF_STARVE``   RO      ``clk_half`` cycles in which the decoder waited for soft
                                    bits in the middle of a symbol
0x028     ``PERF_EVENTS``   RO      [7:0] visits ended, [15:8] visits abandoned, [23:16] FIBs
                                    dropped for lack of room, [31:24] symbols missed
                                    (overrun), each field wraps
0x400     ``TABLE``         RW      ensemble table, 256 words (0x400 to 0x7FC)
0x800     ``FIB``           RO      FIB ring, 256 words (0x800 to 0xBFC), byte 4w + b in bits
                                    [8b+7:8b] of word w
========  ================  ======  ===========================================================

Ensemble table
~~~~~~~~~~~~~~

Entry e (0 to 63) holds four words at 0x400 + 16e:

=====  ============  ==========================================================================
Word   Name          Fields
=====  ============  ==========================================================================
0      ``FREQ``      [31] ``ENABLE``, [15:0] frequency code for ``gap_freq``
1      ``RESULT``    [31:16] ensemble ID, [12] interrupted, [11:8] FIBs with good CRC in the
                     last visit (n of its record), [2:0] status
2      ``QUALITY``   [31:16] measured carrier offset, signed, in 1/256 carrier (3.906 Hz),
                     positive when the carriers lie above their nominal frequency and 0
                     when the acquire step ended by its time-out. [15:0] link quality
                     (phase error measure, see the plan), 0xFFFF when the sum of
                     abs(Re) + abs(Im) is 0, and 0 when the visit decoded no FIC
                     (NO_SIGNAL, NO_DAB) or the time-out came before the third FIC
                     symbol was demodulated
3      ``VISITS``    [15:0] visits ended with a result, wrapping
=====  ============  ==========================================================================

Every bit of a table word is stored. The host writes ``FREQ`` words and may
write the others. A write of a ``FREQ`` word clears the entry's ``RESULT`` word
to 0 in the same access, and can abandon a visit to that entry (see Gap
handshake). When a visit ends, the sequencer writes ``RESULT`` and ``QUALITY``
whole and only bits [15:0] of ``VISITS``.

The table is a RAM that ``rst_n`` cannot clear. After every release of
``rst_n`` the block clears all 256 words, which takes 256 ``clk_root``
cycles, and ``STATUS.TABLE_CLEAR`` is high meanwhile. A table access during
the clear waits (``pready`` low) until the clear is done. The host must load
the table again after every core reset.

Access order
~~~~~~~~~~~~

* Host and sequencer on ``TABLE``: the RAM has one port for both. Each access
  is atomic, and their order is free. A host access is never lost or torn, and
  the only coupling is the ``FREQ`` rule above.
* Result stream and host on ``FIB``: both read the ring's second port, one byte
  a ``clk_half`` cycle. The host is served first. A word that the decoder is
  writing can be read while it changes, so the host should read only slots
  between the read and write slots of ``RING``.
* Decoder and result stream on the ring: the decoder writes only the slot at
  the write pointer, which the stream never reads, and a slot is freed only once
  its last byte has been sent.

Resets
------

``rst_n`` resets the whole core: the ``clk_root``, ``clk_half`` and ``clk_qtr``
domains. It is asserted asynchronously and released by a synchronizer in each
domain, the root domain first. While the core is in reset, ``gap_retune`` and
``res_valid`` are low, ``res_phase`` is low, samples are ignored and every APB
transfer completes after one wait state with ``pslverr``. After release the
visit sequencer is idle with ``CTRL`` at 0, the table is cleared as above, the
FIB ring and its records are empty, and a ``dfe_sync`` is needed before samples
are taken. An APB transfer in the first cycle after release either completes with
``pslverr`` (synchronizer still running) or waits for the table clear. It never
returns stale data.

``presetn`` resets the APB front end only. A transfer in progress when it is
asserted is dropped. A write that had reached the core either happens completely
or not at all. The core then finishes its side of the transfer without
effect on the next one. After ``presetn`` is released the front end first drains
the old handshake, holding ``pready`` low for at most 4 ``clk_root`` and 3
``pclk`` cycles after the core side is idle, so a transfer in the first cycle
after release completes correctly and never on the acknowledge of an old one.

A reset of the APB side alone leaves the scanner running. A reset of the core
alone leaves the APB front end idle, answering with ``pslverr`` until the core
is back.

In ``test_mode`` every synchronized reset is held released and the clocks come
from ``scan_clk``.
