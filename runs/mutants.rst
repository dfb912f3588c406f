Mutants on the bench
====================

``signoff run signoff/updraft_bgs.toml --only lock,design,bench,mutants -j 6``
draws 30 mutants over all modules and 20 in control logic and runs every
bench run on each (seven in the first two rounds, nine from the fourth). The bars are 26 of 30 and 14 of 20.

=========================  ===============  ===============  ================
Round                      all modules      control logic    bench time
=========================  ===============  ===============  ================
1, first passing bench     13 of 30         below the bar    48 s
2, tighter checks          16 of 30         17 of 20         56 s
=========================  ===============  ===============  ================

Round 1 showed that the bench read the link quality, the measured offset and
most performance counters only loosely. Round 2 holds the carrier offset to
1/256 carrier, the link quality to a band taken from the model, PERF_SYMBOL and
PERF_BITS to their expected values, follows the STATUS step field through a
visit, reads the FIB window while the decoder writes and while a record
streams, and adds a case with two paths 64 samples apart. That caught three
more of the general draw and three of the control draw.

The fourteen survivors left, and why no port test sees them:

======  ===========================================  ==========================================================
Mutant  Change                                       Why it survives
======  ===========================================  ==========================================================
0       CORDIC step not reset                        later acquisitions gain two rotations of 1/65,536 turn
2       link-quality preset bit 9                    changes QUALITY only for visits that decoded nothing; the
                                                     interface now defines it as 0 there and the noise run checks
                                                     it, so the next round should catch this mutant
4       ``hold_count`` not reset                     moves the first divided edges after reset, which the
                                                     interface allows
6       guard-correlation row bit                    swaps 5 of 499 guard rows, offset moves by 0.5 unit
8       multiplier row bit                           error of 1/32 of an output LSB
11      survivor writer toggle not reset             the stray write hits a row that is rewritten before use
13      short flush without ``run``                  equivalent, the proof timed out
16      ``saturate_8`` constant                      only -126 becomes -127 in the integer search
17      butterfly positive saturation                no input at the stated level comes near full scale
20      quality magnitude bit                        link quality moves by 0.2 to 0.4%
21      low twiddle digit                            link quality moves by 10 in 5,000
22      ``first_byte`` at byte 8                     a visit starts only with room for 12 FIBs, so unreachable
24      APB ``reg_write`` load inverted              the payload is stable from request to acknowledge
25      branch metric one step off                   no case the block acquires reaches the decoder's threshold
======  ===========================================  ==========================================================

Two control survivors (94 and 100, the starvation counter stuck at 0) cannot be
reached at ``ACS_UNITS`` = 32, where the decoder never waits inside a symbol.
Mutant 108 (the decoder not aborted on a decode time-out) is reachable with a
time-out in the middle of the FIC symbols, which the bench run ``timeout`` now
sets up (about 2.7 million cycles).

Mutant 25 shows a real limit of the bench, which follows from a finding about
the design: the null detector loses nulls at about 12 dB SNR, while the model
finds them down to 2 dB and the decoder works from about 6 dB. No case the
block can acquire is therefore near the decoder's threshold. This is listed as
a weakness of the null detector.

Third round
-----------

The same draw on the RTL of commit 791cb2b, with the ``timeout`` run added,
catches 17 of 30 over all modules (bar 26, still open) and 18 of 20 in control
logic. Mutant 2 (the link-quality preset) is now caught by the noise run's
check that ``QUALITY`` is 0 for a visit that decoded nothing, and mutant 108 by
the ``timeout`` run, which found that a decode cut by the time-out left
``RESULT`` at NO_FIB with no FIBs while the record streamed them. The RTL was
fixed for that. The other thirteen survivors of the first table remain, for
the reasons given there::

    OPEN  mutants      1 of 2 items passed, 2839 s
            fail all: 56.667 % (at least 85), 17 of 30 caught (1 others proved equivalent)

The bench took 123 s for its eight runs in that sign-off run.

Fourth round
------------

Six of the thirteen survivors moved the link quality or the measured offset by
less than the bench's tolerance. That tolerance came from a floating-point
model, so we wrote a bit-true one, ``model/fixed.py``, which follows the block's
arithmetic from the decimator to the link-quality division. It cannot know the
NCO phase in general, because the NCO word is loaded at a sample that depends on
the acquisition's cycle count. The phase is 0 after a core reset and stays 0
while the word is 0, so a visit that starts that way and measures no offset is
exact. On such visits the model and the block agree to the last bit of
``QUALITY``.

The bench now holds these visits to exact values, which the model writes into
words 101 to 105 of each ``expect.hex``:

* the carrier offset of the first visit after reset in the ``workload`` and
  ``timeout`` runs (the link quality there is not exact, at an NCO word of 18,632),
* both ``QUALITY`` fields of the two visits of a new run, ``fixed_point``.

The ``fixed_point`` run visits two new cases. ``strong_carrier`` has no noise
and no offset, and carrier -550 is 24 dB above the others, so its bin saturates
the last butterfly pass in every forward transform of the visit. ``fic_noise``
follows it with the NCO still at phase 0 and has noise on the three FIC symbols
only, at 3.8 dB, with a clean null and PRS. The null detector's history for that
visit is the strong carrier's signal, which the model reproduces. The file's
first sample may fall on either sample of a decimator pair, so the model gives
both results and the bench accepts either pair of fields. The block took the
second in both cases where they differ.

The threshold case took some search. With noise at 4 dB and 3.7 dB, and with
the FIC symbols faded to 0.4 and 0.5 of the PRS, the branch-metric mutant still
decoded all 12 FIBs. In the mutated netlist the inverted bit is the low bit of
pattern 1's metric, and because that register reloads its own inverted output
while it holds, only butterflies 0 to 15 see it. A decoder with the block's cost
metric and that flip (``fixed.cost_viterbi``) then found seed 171 at 3.8 dB,
where all 12 FIBs decode and the flipped decoder loses one. The offset of
-0.03 Hz leaves the fractional offset at -3/65,536 carrier, two units above the
step where the NCO word rounds to -1. A CORDIC that starts at step 14, as it does
in the second acquisition when its step is not reset, measures -9 there.

Before the draw, each targeted mutant was run alone on ``fixed_point`` with the
mutated netlist of run 008 and this bench. The draw itself::

    signoff run signoff/updraft_bgs.toml --only lock,design,bench,mutants -j 3 --out build/h_mutants/run1

    PASS  bench        14 of 14 items passed, 152 s
            note: the runs took 138 s in all; over 40 s makes gatesim and mutants slow
    OPEN  mutants      1 of 2 items passed, 3027 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw is unchanged at 18 of 20, with 94 and 100 left as before.

=======  ====================================  ===========================================================
Mutant   Change                                Caught by
=======  ====================================  ===========================================================
0        CORDIC step not reset                 ``fic_noise`` link quality 24,282 against 24,295 or 24,306
6        guard-correlation row bit             ``fic_noise`` link quality 24,280. The mutant counts guard
                                               rows 0 to 4, not written in this frame, which hold
                                               carriers of the strong carrier's decode
8        multiplier row bit                    ``strong_carrier`` link quality 1,198 against 1,495 or 1,201
17       butterfly positive saturation         ``strong_carrier`` link quality 1,202
20       quality magnitude bit                 ``strong_carrier`` link quality 1,229
21       low twiddle digit                     ``strong_carrier`` link quality 1,205
25       branch metric bit                     ``fic_noise`` record with 11 FIBs, RESULT count 11
=======  ====================================  ===========================================================

=========================  ===============  ===============  ==================
Round                      all modules      control logic    bench time
=========================  ===============  ===============  ==================
3, ``timeout`` run         17 of 30         18 of 20         123 s, eight runs
4, exact ``QUALITY``       24 of 30         18 of 20         138 s, nine runs
=========================  ===============  ===============  ==================

The bar of 26 is still not met. The six survivors left are either equivalent at
the ports or out of reach of any input, as follows.

======  =========================================  ==========================================================
Mutant  Change                                     Why it survives
======  =========================================  ==========================================================
4       ``hold_count`` not reset                   delays the first divided edges after a release by up to
                                                   three cycles. The interface lets the counter start from
                                                   any phase after ``rst_n``, and periods only grow.
11      survivor writer toggle not reset           the one stray write after a release goes to survivor row 0
                                                   before any decode. Every frame writes row 0 at its first
                                                   trellis step, and the traceback only reads rows below
                                                   ``steps_written``, which the frame's restart clears.
13      short flush without ``run``                equivalent. ``flush_stage`` reaches 1 only while ``run``
                                                   is high, and ``run`` falls only on a restart, which clears
                                                   ``flush_stage``, or once the frame is decoded, which needs
                                                   the short flush done (stage 2).
16      ``saturate_8`` constant in the search      turns a narrow search operand of -126 into -127. That moves
                                                   a product by one part in 127 and can turn one quarter-turn
                                                   decision, which changes one of nine scores by 1. In the
                                                   model the true shift scores about 1,530 and the next about
                                                   90 in every DAB case, so the chosen shift never changes.
22      ``first_byte`` at byte 8                   ring room is sampled again at byte 8. It can only differ
                                                   if the ring filled inside a FIB, and a visit starts only
                                                   with room for all 12 FIBs of its frame.
24      APB ``reg_write`` load inverted            equivalent. ``write_q`` loads with the pclk edge that
                                                   raises ``request``, at least two root cycles before
                                                   ``req_seen``, and holds until the acknowledge, so
                                                   ``reg_write`` has the same value in every cycle it is read.
======  =========================================  ==========================================================

The exact check was seen to fail on a bad input. ``tests/cases/fixed_point_bad``
holds both cases with their link-quality words one unit off, and
``+test=fixed_point +cases=tests/cases/fixed_point_bad/`` ends with four failed
checks (1,201 against 1,496 or 1,202, and 24,306 against 24,296 or 24,307).

Every run passes on the unmutated RTL, and the nine runs took 122 s in all in a
bench-only sign-off run at ``-j 2`` (``fixed_point`` 24 s of it). Coverage with the
nine runs is 99.0 % of lines and 98.2 % of branches. Two things rest on the model rather than on a
check: that the bench's timing keeps giving the same decimator pair phase (both
phases are accepted, but ``fic_noise`` was tuned so that mutants 0 and 25 show in
both), and that the strong carrier's steady signal is what the null detector saw
before ``fic_noise``, which the model tried at six switch points with the same
result.

Fifth round
-----------

This round answers mutants 16 and 4. Mutant 16 is now caught by a new case,
and mutant 4 is shown to be out of reach of any check that the interface
supports.

Mutant 16 is not quite what the fourth round described. In the draw's netlist
the inverted bit belongs to the 127 that ``saturate_8`` returns for a positive
overflow, in the narrow imaginary operand of the search lane whose earlier
neighbour is an odd carrier (``mul_b_im[0]``, loaded from ``previous_upper``).
The tool's note points at the negative test on line 144, but the mutated mux is
the one selected by ``value > 127``. An odd carrier whose bin has an imaginary
part of 16,384 or more therefore enters the search as 125 instead of 127. DAB
bins sit near 3,300 in magnitude, and the winning shift leads by about 1,440, so
no earlier case could show it.

The new case ``search_tie`` is built so that the search's choice turns on that
value. From carrier 8 up its PRS phase pattern sits one carrier higher, so
shift 0 matches the lower half of the band and shift 1 the upper half. Carriers
-51, -35, -27 and -11 are raised about nine times, to 45 or 135 degrees, so that
both parts of their bins overflow the narrow operand. The carrier after each is
turned until its product with the raised one lies just on shift 0's side of a
quadrant boundary, within the 0.45 degree that 125 instead of 127 turns it.
``fixed.integer_search`` gained an ``odd_ceiling`` argument for this, and
``model/test_model.py`` checks both outcomes. The scores are:

================  ======================  ======================
Decimator phase   shift 0 and 1, block    shift 0 and 1, with 125
================  ======================  ======================
first sample      791, 789 (picks 0)      789, 791 (picks 1)
second sample     790, 789 (picks 0)      788, 791 (picks 1)
================  ======================  ======================

These products turn by several degrees for every sample that the acquisition
null moves, and the null moves with the detector's history. Played after
``fic_noise`` the model put it one to four samples later, where 125 changes
nothing. The ``fixed_point`` run therefore silences the tuner and resets the
core after its two visits, and then visits ``search_tie`` from zero history,
as the model assumes. The block matched the model exactly, offset 0 and link
quality 2,785 (first decimator phase). With mutant 16 alone on the draw's
netlist the run ends::

    BENCH FAIL search_tie: status 4 (expected 1)
    BENCH FAIL search_tie: 0 FIBs (expected 12)
    BENCH FAIL search_tie: carrier offset 256/256 carrier, model 0 or 0
    BENCH FAIL search_tie: link quality 2467, model 2785 or 2701 (offset 0 or 0)
    run fixed_point: 54 checks, 8 failed, 4168759 clk_root cycles, 50892.2 us

The bad copy in ``tests/cases/fixed_point_bad/search_tie`` has its offset words
one carrier (256) off. ``+test=fixed_point +cases=tests/cases/fixed_point_bad/``
fails 8 of 55 checks, the four link-quality failures of the two older cases and
four on ``search_tie``, such as
``carrier offset 0/256 carrier, model 256 or 256``.

Mutant 4 cannot be reached by a mid-run reset. The mutated ``hold_count`` has no
reset at all and keeps counting while ``rst_root_n`` is low. The assertion
clears ``sync_seen`` at once, so nothing reloads the counter in reset, and the
root synchronizer holds the reset for at least two ``clk_root`` edges after
``rst_n`` rises. The counter, at most 2 after a reload, is therefore 0 at every
release. Only a power-up value of 3 with a first reset that spans no
``clk_root`` edge leaves it at 1. We confirmed this with a throwaway bench on
the draw's mutated netlist. Resets 0 to 3 cycles after a phase-changing
``dfe_sync``, up to 2 cycles wide, gave the same ``res_phase`` sequence with and
without the mutant, from all-zero and all-one starts. Only an all-one start with
a 2 ns power-up pulse differed, with the first ``res_phase`` pulse two cycles
later (``....1.1.1`` against ``..1.1.1.``). The interface says the phase counter
runs from an arbitrary phase after a release and that the tuner must send a
``dfe_sync``, so that difference is allowed, and the two agree from the
``dfe_sync`` on. A check that a mid-run reset repeats the same cycle-exact
outputs would pass with the mutant, so none was added.

The final draw::

    signoff run signoff/updraft_bgs.toml --only lock,design,bench,coverage,mutants -j 3 --out build/mut/final

    PASS  coverage     3 of 3 items passed, 126 s
    PASS  bench        14 of 14 items passed, 131 s
            note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
    OPEN  mutants      1 of 2 items passed, 1569 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

=========================  ===============  ===============  ======================
Round                      all modules      control logic    bench time
=========================  ===============  ===============  ======================
4, exact ``QUALITY``       24 of 30         18 of 20         64 s, nine runs
5, ``search_tie``          25 of 30         18 of 20         63 s, nine runs
=========================  ===============  ===============  ======================

Both bench times are the tool's own figure on this machine (the fourth round's
138 s came from another). ``fixed_point`` went from 12.5 s to 16.5 s, and from
2.78 to 4.17 million cycles. Coverage is unchanged at 99.0 % of lines and
98.2 % of branches. The control draw keeps 94 and 100, as before.

The bar of 26 is still not met. The five survivors:

======  =========================================  ==========================================================
Mutant  Change                                     Why it survives
======  =========================================  ==========================================================
4       ``hold_count`` not reset                   it counts down to 0 during the two or more edges of every
                                                   reset, so only a power-up value of 3 and a first reset
                                                   that spans no ``clk_root`` edge reach it. It then delays
                                                   the first ``clk_half`` edge after the release, and the
                                                   interface lets the counter start from any phase.
11      survivor writer toggle not reset           the one stray write after a release goes to survivor row 0
                                                   before any decode, and every frame rewrites row 0 before
                                                   the traceback reads it.
13      short flush without ``run``                equivalent. ``flush_stage`` reaches 1 only while ``run``
                                                   is high, and ``run`` falls only on a restart or once the
                                                   short flush is done.
22      ``first_byte`` at byte 8                   a visit starts only with room for all 12 FIBs of its
                                                   frame, so the ring never fills inside a FIB.
24      APB ``reg_write`` load inverted            equivalent. ``write_q`` is stable from two root cycles
                                                   before ``req_seen`` until the acknowledge.
======  =========================================  ==========================================================

Not checked: the gate-level bench was not run with the longer ``fixed_point``
run. On the draw's mutated netlist it took 35 s, under the 79 s limit of a
mutant run. ``search_tie`` holds the search only from zero detector history,
which the run's core reset gives it.

Equivalence proofs
------------------

Mutants 13 and 24 are now proved equivalent by SymbiYosys miters in
``tests/formal``, where the README gives the miters and their assumptions in
full. Each miter runs the original module and the mutated copy from reset on
the same inputs. Both proofs were run with Yosys 0.69 and SBY 0.68, and each
bad mutant gives a counterexample from reset::

    make formal_mutants FORMAL_BUILD=/var/cache/updraft_bgs/formal_build/run

    PASS traceback mutant_13: PASS as required
        summary: engine_0 (smtbmc yices) returned pass for basecase
        summary: engine_0 (smtbmc yices) returned pass for induction
    PASS traceback bad: FAIL as required
        summary:   failed assertion fic_top._witness_.check_384 at traceback_pair.sv:74.5-74.52 step 3
    PASS apb_bridge mutant_24: PASS as required
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:07 (67)
        summary: engine_0 (abc pdr) returned PASS
    PASS apb_bridge bad: FAIL as required
        summary:   failed assertion apb_bridge_miter._witness_.check_453 at apb_bridge_miter.sv:214.7-214.51 step 43

The whole target took 79 s. Mutant 13 took under a second, and its bad
mutant fails at step 3, where the mutated copy starts the short flush right
after ``fic_start`` and reads a survivor row while the original waits. The
bad mutant of 24 fails at step 43 on the first transfer after reset, a
write, with ``reg_write`` still at its power-up value in the ``reg_req``
cycle. Over three runs of the target, proof 24 took 67 s, 74 s and
87 s, and this bad mutant failed at steps 48, 43 and 37, since PDR does not
look for the shortest trace.

=======  ==================================  =========================================================
Mutant   Method                              What holds it
=======  ==================================  =========================================================
13       k-induction, depth 4, yices         the real frame control of ``fic_top``, with its other
                                             blocks cut free, and the proved invariant that
                                             ``flush_stage`` is 1 only while ``run`` is high
24       PDR (ABC), prove mode               the block's ``rst_gen``, and the clock relations of the
                                             plan for ``pclk`` and of ``clk_gen`` for the divided
                                             clocks
=======  ==================================  =========================================================

Mutant 13 is equivalent only in its place. A bare ``fic_traceback`` with a
free ``run`` can see ``run`` low at stage 1, and without the invariant the
induction step fails.

Mutant 24 is not equivalent at the module's ports, since its ``reg_write``
follows ``write_q`` from the first clock edge. The proof compares
``reg_write`` only from ``reg_req`` to ``reg_ack``, where ``scn_regs`` and
``scn_table`` read it, and every other output in every step. It holds only
within the plan's clock rates. We ran the same miter twice with one
assumption dropped:

* With a ``pclk`` period allowed to hold more than two ``clk_root`` edges,
  PDR found a trace of 61 steps in 64 s. A one-step ``rst_n`` pulse at step 30 held
  ``core_in_reset`` high to step 45, and the ``pclk`` edges at steps 30 and
  44 had seven ``clk_root`` edges between them. The APB side took a drain
  acknowledge from before the reset as current and started a write at step
  48, and only then saw the reset, which dropped the write's request at step
  51. The core had already
  taken the request and ran the write from step 55. With a drain acknowledge
  again left over, a read started at step 60 while the core still waited for
  ``reg_ack``, and the mutant's ``reg_write`` followed it at step 61. The
  original RTL behaves the same up to that read. At such a ``pclk`` rate a
  core reset can therefore end a write on the APB side that the core still
  performs, and let a new transfer start during an old access.
* With ``clk_half`` and ``clk_qtr`` free to rise on any step, PDR found a trace
  of 35 steps in 20 s.

Not proved are mutants 4, 11 and 22, mutant 24 with ``test_mode`` high, and
mutant 24 at a ``pclk`` rate outside the plan's. The two runs with an
assumption dropped were made by hand on copies of the miter and are not part
of the target. The cut blocks of ``fic_top`` enter proof 13 only as free
inputs. The sign-off tool was not run again, so the draw still counts 25 of
30.

Sixth round, after the port faults
----------------------------------

The RTL of commit 1831f3d mends three faults seen at the ports (run record
*018 Three port faults mended, and a new layout*), and the bench has three
more runs (``null_listen``, ``abort_overrun`` and ``late_enable``, twelve in
all). ``signoff run signoff/updraft_bgs.toml --only
lock,design,bench,coverage,mutants,size -j 5`` on commit 7f528fa drew again
from the changed RTL and took 1,405 s for the mutants:

==========================  ===============  ===============
Draw                        all modules      control logic
==========================  ===============  ===============
caught                      26               18
survived                    4 (4, 11, 22,    2 (94, 101)
                            24)
proved equivalent by the    2 (1, 13)        3
check, and redrawn
set aside by rule           0                1 (91)
==========================  ===============  ===============

The general draw reaches the bar of 26 of 30 for the first time. Mutant 13,
the short flush without ``run``, is now proved equivalent by the check itself,
and mutant 1 inverts a read bit of a port that nothing reads. The two new
runs catch mutants of their own (2 and 10 by ``null_listen``, 26 by
``late_enable``). The four survivors are those of the earlier rounds, for the
reasons given above. Control survivors 94 (``symbol_active`` stuck at 0) and
101 (``half_starve`` stuck at 0) act only through the term of a decoder that
waits for soft bits inside a symbol, which is never true at ``ACS_UNITS`` = 32,
as with survivors 94 and 100 of the earlier draws. The pending row of the
mutant check is removed, since nothing fails under it.
