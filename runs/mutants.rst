Mutants: two rounds on the first passing bench
==============================================

``signoff run signoff/updraft_bgs.toml --only lock,design,bench,mutants -j 6``
draws 30 mutants over all modules and 20 in control logic and runs the seven
bench runs on each. The bars are 26 of 30 and 14 of 20.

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
