Updraft-BGS design review
=========================

Each finding below is a concrete case that the plan failed when it was read
against the requirements, with what the plan now does about it and the test or
run that covers it. A second reading of the plan added the cases DR-16 to
DR-21, a reading of the revised clock network (inverter fishbone with cloned
gates) the cases DR-22 to DR-27, and a reading of the feed relays DR-28 to
DR-34.
The bench runs named here are the plusargs of ``design.json``. Every one of
them passes on the current RTL, and the rows that name a layout check give
the run in which it passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The integer search leaves up to half a carrier. A tuner 1.3 kHz off keeps
       300 Hz, which turns every carrier by 135 degrees between symbols, past the
       45 degree DQPSK limit, so all 12 FIBs fail their CRC.
     - high
     - The PRS guard is stored in ``prev_bank0`` and correlated with useful
       samples 1,544 to 2,047. The NCO gets the integer plus the fractional
       offset.
     - Bench runs ``workload`` (+2,274 Hz) and ``offsets`` (-455 Hz) decode all
       12 FIBs.
   * - DR-2
     - Capture wrote every symbol from the null on, so symbol 2 overwrote the
       PRS impulse response during the IFFT. The in-place IFFT also destroyed
       the spectrum that further shift trials needed.
     - high
     - Capture writes only the symbols asked for, and never while another unit
       owns the buffer. The integer offset is chosen in one pass before the
       single IFFT.
     - Arbiter assertion that only the owner writes the buffer, and bench run
       ``offsets`` (+2 carriers).
   * - DR-3
     - At one butterfly a cycle the acquisition PRS needs 22,828 cycles against
       20,160.
     - high
     - Two butterflies a cycle over four banks, giving about 15,700 cycles for
       the acquisition PRS and 7,900 for a FIC symbol at ``ACS_UNITS`` = 64.
     - ``symbol_cycles`` covers every symbol, held to 20,160 by the sign-off
       goal.
   * - DR-4
     - At one carrier a cycle the decoder gets 2 soft bits a ``clk_half`` cycle
       and needs 3, so it runs at 1.5 cycles a bit.
     - medium
     - Two carriers a cycle and a soft-bit FIFO before the depuncturer.
     - Workload reports ``viterbi_cycles_per_bit`` and zero starvation cycles
       within a symbol.
   * - DR-5
     - Pass 2 reads a carrier on port 1 while port 0 writes its partner's word a
       few cycles later, so each FIC symbol has a few same-row collisions, which
       OpenRAM leaves undefined.
     - medium
     - Compare rows and hold the read one cycle.
     - SRAM wrapper assertion that port 0 never writes the row port 1 reads in
       the same cycle, active in every bench run.
   * - DR-6
     - A fixed common edge two cycles after ``dfe_sync`` could give a 24.4 ns
       ``clk_qtr`` period or a 12.2 ns half period, or skip an edge that
       ``res_phase`` had announced, which repeats a result word.
     - high
     - Common edges at E1 + 4m. E1 fires as scheduled, E2 to E4 are skipped, and
       nothing changes when already in phase.
     - Bench run ``offsets``, which pulses ``dfe_sync`` at all four phases during
       a stalled record, and assertions that no divided period is shorter than
       nominal.
   * - DR-7
     - After ``rst_n`` alone the phase counter restarts anywhere, so the block
       samples the DFE up to 3 cycles off its phase and never recovers.
     - medium
     - Capture ignores samples until a ``dfe_sync`` has set the counter, and the
       interface requires one after every release.
     - Bench run ``core_reset``: samples before the next ``dfe_sync`` are
       ignored and capture resumes after it.
   * - DR-8
     - A short ``presetn`` pulse missed by the core lets the next transfer
       complete on the old acknowledge with old data, and a write is lost.
     - medium
     - After ``presetn`` the front end drains the old handshake before raising
       a request, with ``pready`` low meanwhile.
     - Bench run ``apb_reset``: pulses shorter than one ``clk_root`` period and
       several cycles long, then a write and a read in the first cycle after
       release.
   * - DR-9
     - On an empty channel the sequencer waits for a null for ever, and a visit
       cut by the end of the gap is graded under the wrong entry.
     - medium
     - "No signal" after the time-out, "no DAB" on a weak PRS peak, and an
       abandoned visit keeps the old result with an interrupted flag and
       streams nothing.
     - Bench runs ``noise`` and ``gap_abort``.
   * - DR-10
     - With 1 mm clkbuf_16 stages the plan's insertion came to 3.34 to 3.56 ns
       against the 3.5 ns limit, and the longest route to a northwest macro was
       3.6 mm.
     - medium
     - Test mux at the pin, gates just inside it, trunks of 1.5 to 2 mm stages,
       no clocked pin beyond 3.3 mm, the northwest slot left empty.
     - The project's clock report after the tree and after routing, at ss and
       ff. Passes on the final layout of runs 015 and 016.
   * - DR-11
     - All ten macros have only typical Liberty, and the plan derated them by 5%
       like the cells.
     - high
     - 10% early and late on the ten instances, with the reason written.
     - Sign-off ``sdc`` check, in every early run.
   * - DR-12
     - The macros' address, data and mask pins carry a 40 ps slew limit that no
       sky130hd driver meets at ss.
     - high
     - A strong buffer within 10 um of each pin, a run-time Liberty copy without
       the limit, an SDC transition we can hold, the pins listed under
       ``[[timing.macro_pin]]``.
     - Sign-off ``electrical`` check at ss. Passes on the final layout of run
       016.
   * - DR-13
     - Two survivor banks and the FIB ring with 60 um channels need 1,655 um
       against 0.6 W = 1,680 um.
     - medium
     - The FIB ring moves to the west column and the south row holds the
       survivor banks alone.
     - Floorplan check in CI (macros inside the core, channel widths,
       orientation).
   * - DR-14
     - Every macro has pins on all four edges, and an unused port still needs
       its tie-offs, so a macro flush against a core edge strands pins.
     - medium
     - A channel of at least 25 um with rows and taps on every macro edge, and
       unused ports tied off.
     - Floorplan check in CI, and sign-off ``routing`` (no opens), which passes
       on the final layout of run 016.
   * - DR-15
     - ``scan_en`` was read as held in every mode.
     - not taken
     - It is 0 in ``func`` and 1 in ``shift``, so it is not held in every mode.
       The flow's SDC leaves ``scan_en`` and ``test_mode`` free so the enable
       tree is buffered and shift paths get hold repair.
     - None needed.
   * - DR-16
     - A tuner offset of 2.49 carriers puts the transformed PRS at 0.65 of its
       amplitude at shift 2 and 0.62 at shift 3, so noise can pick 3 and the
       NCO gets 3.49 carriers.
     - high
     - The stored PRS is derotated by the fractional offset before its FFT, in
       one pass of 1,024 cycles. Acquisition takes about 15,700 cycles.
     - Bench run ``offsets`` with the ``offset_near_half`` case (+2,490 Hz,
       12 dB).
   * - DR-17
     - After ``presetn`` the synchronized acknowledge reads 0 while the core is
       still finishing the old read, so the next write completes on the old
       acknowledge and is lost.
     - medium
     - A drain request on its own handshake, acknowledged by the core only with
       the old request seen low and no access pending.
     - Bench run ``apb_reset`` with ``presetn`` during a FIB ring read.
   * - DR-18
     - ``presetn`` falls just before the core captures a write's address and
       data. The synchronized request stays high for two more cycles, so the
       core may capture a cleared payload and write zero to entry 0.
     - medium
     - Payload registers without reset, loaded only when a new request starts.
       An interrupted write happens completely or not at all.
     - Bench run ``apb_reset`` (mid-write pulses), and the ``crossings``
       sign-off check (qualified payload).
   * - DR-19
     - The host rewrites an entry's frequency during its visit, and the result
       of the old frequency is filed under the new one.
     - medium
     - A ``FREQ`` write clears the entry's result and abandons its visit, with
       no result and no record.
     - Bench run ``apb``: ``FREQ`` write to the entry under visit.
   * - DR-20
     - A late ``gap_ack`` for a cancelled request is taken as the answer to the
       next one, and a frequency's result is stored under another.
     - medium
     - Four-phase handshake in which a falling ``gap_retune`` cancels the
       request, ``gap_ack`` rises only while its request is high, and the
       block waits for ``gap_ack`` low before a new request.
     - Bench run ``gap_abort``.
   * - DR-21
     - The ensemble table comes up with random enable bits, and nothing clears
       it, so the block visits frequencies nobody configured.
     - medium
     - The table is cleared after every ``rst_n`` release, with table accesses
       held meanwhile, and the host reloads it.
     - Bench run ``core_reset``: table reads 0 after release.
   * - DR-22
     - Within a domain the near tiles, with short clkinv_8 feeds and clones of
       one or two flops, reach 2.40 ns at ss while a 14-flop clone at the end of
       a 2.5 mm feed reaches 2.85 ns, so the skew is 0.65 ns against 0.6.
     - high
     - Clusters shrink with feed length (10 flops at most, 6 on the longest
       feeds), and every clone more than 0.3 ns ahead of the latest gets one or
       two clkbuf_2 in front of its clock pin, on the placement estimate.
     - Clock report at ss and ff on the routed layout. On run 010's global
       routes the clkinv_8 feeds left the near tiles latest (skew 0.85 ns);
       with every feed a clkinv_16 the skew was 0.48 ns in clk_root on the
       same placement (``runs/010_eco_in_flow.rst``). Routed, on sign-off's
       SPEF, run 011 has 0.597 ns in clk_root at ss and 0.226 ns at ff, which
       passes with 3 ps to spare.
   * - DR-23
     - The stage table understated its loads (six rib inverters and their spine
       come to 0.34 to 0.38 pF, eight feeds to 0.31 pF of pins), so the far path
       is about 2.9 ns at ss, and 3.0 to 3.1 ns late, not 2.5 ns.
     - medium
     - The table is recomputed from the loads the network builds and the
       insertion measured on the estimate and on the routed layout.
     - Clock report at ss (run 009). Run 011 routed: at most 3.238 ns at ss
       on sign-off's SPEF.
   * - DR-24
     - A clone driving 14 flops and a 120 um leaf (57 fF) gives a 0.18 ns
       transition at tt, over the 150 ps clock-pin limit, and no larger gate
       exists in the library.
     - medium
     - At most 8 flops on a clone, within 60 um and a band of 75 um (10
       within 80 um until run 011).
     - Sign-off ``clocks`` group, clock-pin slew at tt. Open in run 011 with
       184.65 ps on 246 pins, on clones of 9 or 10 flops and one wide clone of
       7, so 10 flops within 80 um was not enough. Clones of at most 8 flops in
       bands of 75 um pass from run 015 on.
   * - DR-25
     - On a ``dfe_sync`` phase change the half edge at E3 is skipped by logic
       outside the counter, so a root-side strobe derived from the counter
       would still announce it and write a survivor word twice.
     - not accepted
     - ``res_phase`` and ``half_phase`` are the half gate's own enable, which
       carries the skip, and the survivor writer follows a toggle flipped by
       each ACS edge, not the counter.
     - Bench run ``offsets`` pulses ``dfe_sync`` at all four phases and checks
       ``res_phase`` spacing and every decoded FIB.
   * - DR-26
     - A short pclk network reaches 1.6 ns at ss against a core mean of 2.5 ns
       in shift mode, which fails the output hold of ``prdata`` against the
       mean ``scan_clk`` arrival by about 0.2 ns.
     - medium
     - The pclk mux stands in the gate row by the ``clk_root`` pin, about 1 mm
       from the APB registers on the west edge, so the pclk feed is as long as
       a core feed and its network has the same four inverters.
     - Sign-off ``slack`` output hold in shift mode and ``clocks`` port skew,
       both passed in run 011 (``prdata[7]`` +0.009 ns at ff).
   * - DR-27
     - Scan chains that cross from one tile to the next see about 0.2 ns of
       skew at ff, close to a flop's clock-to-output.
     - low
     - Hold is repaired at ff after the network and again on the global routes
       in shift mode.
     - Sign-off ``slack`` hold in shift mode at ff, passed in run 011
       (+0.009 ns).
   * - DR-28
     - The relays take balance delay away from whole tiles, so nothing bounds
       the root-half and root-quarter arrival difference or the skew of a
       domain unless it is measured again. A clone 0.14 ns late keeps its
       buffer, and a late clone without one cannot be helped.
     - high
     - The clock report runs on the final layout with sign-off's extraction at
       ss and ff and holds each domain, its SRAM clock pins included, to the
       skew limit (bad case ``clock_sram_late``). Sign-off's ``clocks`` group
       checks clock pin slew and the arrival of port registers, not the skew
       within a domain, the insertion or the root-half difference.
     - Run 016 (registers only, the SRAM pins a group of their own): clk_root
       skew 0.582 ns at ss and 0.274 ns at ff, largest root-half pair 0.347 ns
       at ss, insertion 3.310 and 1.285 ns; the domains with their SRAM pins
       were not measured. Run 018, SRAM pins in their domains, on the ECO
       stage's own extraction: clk_root skew 0.690 ns and insertion 3.574 ns
       at ss, both over, with every SRAM pin inside the registers' span.
       Run 019, with the balance step that removes each late clone's buffers
       while they help, SRAM pins in their domains, on sign-off's extraction
       of the final layout: clk_root skew 0.535 ns and insertion 3.420 ns at
       ss (SRAM pins 2.980 to 3.310 ns), clk_half 0.385 ns, clk_qtr
       0.270 ns, largest root-half pair 0.331 ns; at ff 0.254, 0.133 and
       0.108 ns, insertion 1.335 ns. Passes at both corners.
   * - DR-29
     - Hold on paths between a relayed and a plain tile, on gating checks and on
       scan hops across tiles moves with the relays and the buffers taken off.
     - high
     - The relay and balance steps run ahead of the ECO's repair passes, which
       repair hold at ss and ff in both modes on the relayed database.
     - Run 016 ECO report: 34 hold buffers, then hold +0.033 ns at ff in both
       modes, +0.116 at tt, +0.291 and +0.321 at ss. Sign-off ``slack`` on the
       final layout.
   * - DR-30
     - A clkbuf_16 and a halved wire do not scale alike between ss and ff, and
       relays and removals are decided at ss only.
     - medium
     - The spread of the relayed tiles is recorded at both corners, and the
       ff hold repair follows the relays.
     - Run 016, plan table of the relayed path: relayed trunks 0.57 to 0.85 ns
       after the nearest tile's at ss, 0.23 to 0.37 ns at ff. ff skew 0.274 ns.
   * - DR-31
     - The half-way point of a feed that detours round the SRAMs is not half
       its routed length, and the longer half could again read over the limit.
     - medium
     - The moved feed inverter stands at the midpoint of the straight line,
       moved out of a macro's keep-out, and both halves are judged by slew.
     - Run 016, s1_t3: 0.644 ns at the feed inverter's input, 0.538 ns at the
       trunk input at ss. Sign-off ``electrical`` on the final layout.
   * - DR-32
     - The figures of the relayed network must come from routed and extracted
       wires, since 18 ps of skew margin decides the limit.
     - medium
     - The figures of the relayed path in the plan are from the final layout
       with sign-off's own extraction.
     - Run 016 record.
   * - DR-33
     - The stage table of the clock tree covers only the six-cell far path.
     - low
     - A table of the relayed path at ss and ff follows the build steps.
     - Plan, clock tree.
   * - DR-34
     - Sentences on the same six cells in every domain and on the balance that
       only delays no longer hold for relayed tiles.
     - low
     - Reworded, with the relayed tiles named as the exception.
     - Plan, clock tree.
