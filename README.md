# Updraft-BGS

**The block is not signed off.** Run 019 is the layout of the RTL from
commit 1831f3d, which mends three faults that release 1.0 (tag `v1.0`, run
016's layout) shows at its ports: a null taken from quiet samples of before
`gap_ack`, so that a visit ended NO_DAB where NO_SIGNAL or OK was due; a
missed symbol counted in `PERF_EVENTS` for a write that an abandon dropped;
and a scanner that stopped for good when an entry was enabled while it
searched the table. Release 1.0 keeps those faults. The mends went into a
new layout, not into a functional ECO on release 1.0's database, so no ECO
script or metal change for them exists. `make gds` at commit 7b8871b builds
run 019 from the committed files (run record *019 Each balance buffer of a
late clone, and sign-off of the mended RTL* in `runs/`). The whole sign-off run on the final layout
(`make signoff SIGNOFF_ARGS="-j 14 --record"`, started on commit 7b8871b,
1 hour 51 minutes) ended SIGNOFF OPEN: 29 groups passed, every layout,
timing and function group among them (the gate-level bench 24 of 24 and the
mutant draw too), and only `rtl` failed, on items listed in
`signoff/pending`. The own checks after it (`make final_checks`: clock report
at ss and ff, scan shift, four-state, floorplan) passed. No release run was
made on run 019.

What remains open:

- A release run on run 019 (`signoff run --release`), which fails while any
  row stays in `signoff/pending`.
- Sign-off's `rtl` comparison: on run 019 it fails `res_phase`, 918 of 7,370
  registers and 22 SRAM inputs, with causes not yet matched register by
  register (three rows in `signoff/pending`; on release 1.0's netlist its
  count moved between runs).
- RTL-to-netlist equivalence is unproven. The project's own check
  (`make check_rtl_equiv`) proves 78 of the 79 modules of the synthesized
  netlist against the RTL (74 from any power-up value of registers without
  reset, four only from power-up at 0) and the netlist stage's flat netlist
  against them. `dem_sweep` is undecided. Compared output by output, all its
  outputs but `best_shift` (the 4-bit result of its correlation search) are
  proved from any power-up, its SRAM addresses compared only while their
  enables are high; `best_shift` neither passes nor gives a counterexample.
- The cell count, 95,072 logic cells against the specification's estimate of
  about 38,000, at the planned `ACS_UNITS` of 32.

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![layout of run 019](runs/layout_019.png)

Run 019, the final database: SRAMs in blue with their orientation, registers
in red, other cells in grey, and the clock network drawn as straight lines
from each driver to its loads. The feeds fan out from the gate row at the
`clk_root` pin (bottom centre) to five spines, whose ribs carry the cloned
clock gates, and three feeds pass a relay halfway.

The [plan](doc/plan.rst) gives the design, the [interface](doc/interface.rst)
its ports and registers, the [design review](doc/design_review.rst) the cases
that the plan failed and how each is now covered, and the
[integration notes](doc/integration.rst) what chip integration needs.

## Status

**The design is not signed off.** The RTL was frozen at commit 791cb2b
(commit 676ae43 rewrites one line for Icarus with the same logic). Commits
893e3af and 1831f3d change it to mend the three port faults above, each with
a bench run that fails on the RTL of release 1.0 and passes on the mended one
(`null_listen`, `abort_overrun`, `late_enable`). On the mended RTL the bench
passes all twelve runs, coverage is 99.2% of lines and 98.4% of branches, and
26 of 30 mutants are caught (18 of 20 in control), which meets the bar
(`signoff run --only lock,design,bench,coverage,mutants,size` on commit
7f528fa, run record *Mutants on the bench*).

Run 019 is run 018's routed database (`make gds` at commit 1831f3d from an
empty build folder: synthesis to power grid 3 minutes, global placement 17,
placement to clock network 6, global routing 1 hour 58 minutes, detailed
routing 43 minutes, no violation) with the ECO stage run again. Its balance
step now takes each balance buffer off a late clone while it helps (commit
4b30aed) and removed 168. The repair passes left setup at +0.114 ns (ss) and
hold at +0.030 ns (ff, shift) on the stage's own extraction. The stage took
2 hours 26 minutes, most of it in the held route's first round (64
iterations on one thread). A first whole sign-off run found one met1 short
that the held route had made against a RECT patch of a held net, which the
held session does not hold. The new `eco_patch` stage (commit 7b8871b)
finds such nets and routes them again; it rerouted that one net, and the
views built from the patched layout equal those of commit ac63cee. On
sign-off's extraction the clock report passes at ss and ff with every SRAM
clock pin counted in its domain (table below).

The whole sign-off run and `make final_checks` on the final layout are
summarized above, with the figures in the table below and the groups in the
run record. `runs/signoff.csv` holds the record run's figures.

Release 1.0 (tag `v1.0`) is run 016's layout of the RTL before the mends,
rebuilt from a clean checkout of commit 32dddfc. Its release run (commit
eb90f0c, 2 hours 50 minutes at `-j 14`) ended SIGNOFF FAIL with 29 groups
passing, every layout and timing group among them, and `rtl` and `mutants`
failing (run record *017 Runs for release 1.0*). Its figures are in the last
column of the table below. The skew that the clock report gave for run 016
left the SRAM clock pins out of their domains, so the skew of a domain with
its SRAM pins was not measured on that layout.

| Target | Limit | Run 019 (mended RTL) | Run 016 (release 1.0) |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest), bench `workload`, 7f528fa | 15,395, 137b9a0 |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32, 7f528fa | 2.016 |
| Setup, routed, every mode and corner | 0 ns | +0.114 ns (functional, ss); +2.426 at tt, +3.161 at ff; shift +9.279 at ss | +0.200 ns (functional, ss); +2.509 at tt, +3.253 at ff |
| Hold, routed, every mode and corner | 0 ns | +0.030 ns (shift, ff), +0.031 ns (functional, ff) | +0.033 ns (ff, both modes) |
| Insertion delay from clk_root | 3.5 ns | 3.420 ns at ss, 1.335 ns at ff | 3.310 ns at ss, 1.285 ns at ff |
| Skew within a domain, SRAM clock pins included | 0.6 ns | at ss: clk_root 0.535, clk_half 0.385, clk_qtr 0.270; at ff: 0.254, 0.133, 0.108 | registers only: clk_root 0.582, clk_half 0.449, clk_qtr 0.276 at ss, 0.274 at ff; the domains with their SRAM pins were not measured |
| Root-half and root-quarter arrival difference | 0.5 ns | 0.331 ns at ss, 0.128 ns at ff | 0.347 ns at ss, 0.144 ns at ff |
| Clock pin slew | 150 ps | 136 ps at tt, the largest (sign-off `clocks`) | within the limit at tt on every clock pin |
| Data slew | 0.75 ns | no pin over at any corner (sign-off `electrical`) | no pin over at any corner |
| Static IR drop per rail | 3% | 0.64% (11.5 mV) on the worst rail (workload, 101.8 mW at tt, 63.3 mW of it SRAMs) | 0.62% on the worst rail (workload, 98.3 mW at tt) |
| Utilization of the L core | 45% at the start | 47.6% after the clock network, 49.0% after global routing (cell area 848,067 um2), as run 018 | 45.1% at floorplan, 49.0% after global routing |
| Cell count | about 38,000 (estimate) | 95,072 logic cells after synthesis, 7f528fa | 95,404, 676ae43 |
| Outline | L, notch 40% x 35%; die at most 8,203,233 um2 | 2,860 x 2,860 um (8,179,600 um2), notch 1,144 x 1,001 um, as run 016 | the same |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches, 7f528fa | 99.0%, 98.2% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20, 7f528fa | 25 of 30 (open), 18 of 20 |

The figures of run 019 are sign-off's from the record run on commit 7b8871b,
and its clock figures the project's clock report on the same run's extraction
(`make final_checks`), unless they name another source.

### Freeze figures (commit 791cb2b)

| Figure | Value |
|---|---|
| Synthesized cell area | 589,620 um2 (100,192 cells, 96,622 logic, 7,833 registers) |
| Macro area | 2,482,642 um2 (ten SRAMs) |
| Outline at 45% of the L core | W = H = 2,864 um, bounding box 8,203,233 um2 |
| Outline used from run 009 | 2,860 x 2,860 um (8,179,600 um2), set by utilization |

From commit bf89e50 the netlist stage drops logic that fed only unread module
outputs (322 port-0 read registers of SRAM wrappers whose port 0 is only
written). The netlist has 578,828 um2 of cells (98,901 cells, 95,404 logic,
7,511 registers). With the north edge channel above prev_bank1 at 66 um (it held
those registers), the macros no longer decide the outline.

Closed on the mended RTL:
- The bench passes all twelve runs, coverage is 99.2% of lines and 98.4% of
  branches with nothing excluded, and the mutant draw meets its bars (26 of
  30, 18 of 20 in control), commit 7f528fa.
- The three port faults, each with its bench run (run record 018).
- The netlist stage against the synthesized hierarchy, and 78 of 79 modules
  against the RTL (`make check_rtl_equiv`, own check with bad cases).

Closed on run 019 (the final layout of the mended RTL):
- Outline under the die-area goal, as from run 009.
- Setup and hold, output hold in shift mode included, at every mode and
  corner, clock pin slew, data slew, capacitance and fanout (sign-off `slack`,
  `electrical` and `clocks`), and the static drop (`ir`).
- DRC, LVS, routing and antenna (sign-off `drc`, `lvs`, `routing`, `antenna`)
  after the `eco_patch` stage rerouted the one net that had made a short.
- Clock insertion within 3.5 ns at ss and ff, the root-half arrival
  difference, and the skew of each domain with its SRAM clock pins, on
  sign-off's extraction (table above).
- Scan: eight chains of 939 flops stitched by location, seven lockup latches,
  all eight shifted through the final netlist.
- Hand-off views (`make views`): LEF, Liberty at three corners, netlists, SPEF,
  resolved SDC and the crossing list. The abstract is within 0.143 ns of the
  routed block at ss (margin 0.200), and the four bad cases were rejected.
  The LEF and Liberty in `views/` are run 019's (commit ac63cee), and the
  views built after the patch equal them.
- A timing ECO stage on the routed database with an acceptance stage, and a
  patch stage that reroutes any net that the ECO's held route drove into a
  held net's RECT patch.

Open, each in `signoff/pending` or below:
- See the list at the top: a release run on run 019, sign-off's `rtl` rows, RTL-to-netlist equivalence (`best_shift` of
  `dem_sweep`) and the cell count.
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (run record *Sizing: ACS_UNITS at the first full synthesis*).
- The ECO's held route spends most of its time in a first round of 64
  router iterations that no longer reduce the violations (run 019: 1 hour 39
  minutes), and the held session does not hold RECT patches (the patch stage
  finds and mends what that causes).
- The Liberty abstract's `pclk` insertion is 0.11 ns short of the routed
  block's at ss, so APB port hold reads up to 0.143 ns optimistic through it.
- The APB side misses a one-cycle `rst_n` pulse when `pclk` runs much slower
  than the interface's 50 MHz (own pending row `apb_slow_pclk_reset`).
- The feed relays are chosen at ss only.
- Known weakness: the null detector loses nulls below about 12 dB SNR while the
  decoder works from about 6 dB.
- Not covered by a bench run: the abandon of a capture by a `SCAN_ENABLE`
  clear or a `FREQ` write at the cycle that drops a queued write, and the OK
  record of a clean visit after a window that opens late in the playing
  ensemble's null (run record 018).
- The bench takes 84 s for its twelve runs, over the 40 s aim, which slows the
  gate-level bench and the mutants.
- The capture unit bench (`tests/unit/run_cap.sh`) stops at `$readmem` on
  every case file (`expect.hex` has more words than its array), with or
  without the mends; its synthetic run passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, and behavioural models of the SRAMs and two kit cells |
| `model/` | Python reference model and the generator of the test inputs |
| `tests/cases/` | generated test inputs and the bad inputs of the project's own checks |
| `tests/unit/` | unit benches of each unit (`tests/unit/run_*.sh`) |
| `constraints/` | SDCs for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | the project's own checks (floorplan and L-core utilization, four-state reset, clock report, scan shift) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `views/` | the LEF and Liberty abstracts of the routed block, written by `make views`; every whole sign-off run compares them with the build |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine image: Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
Icarus Verilog 13, KLayout, Python 3 with numpy, the sky130A PDK in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, and `signoff`,
the sign-off command, which judges the design and is configured in
`signoff/updraft_bgs.toml`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`bash .ci/run` calls it): the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own checks with their bad cases, the RTL equivalence check among them as a listed miss. CI took 68 minutes (4,065 s) at the last landing |
| `make flow` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make gds` | the back end after placement: scan, clock network and hold, global routing with repair and hold, detailed routing, the timing ECO on the routed database, its patch stage, fill, and the GDS |
| `make eco` | the flow up to the timing ECO on the routed database (`flow/eco.mk`), which `make gds` also runs |
| `make views` | sign-off's extraction of the routed layout (`signoff run --only parasitics`), then the hand-off views into `build/handoff` (`flow/views.mk`) |
| `make publish_views` | the views, with the LEF and Liberty abstracts copied into `views/` for a commit |
| `make signoff` | everything from a clean checkout to the GDS and the views, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`). The whole sign-off run of run 016 took 1 hour 58 minutes at `-j 14`, and that of the record run of release 1.0 3 hours 15 minutes (run 012: 3 hours 31 minutes at `-j 10`), most of it the gate-level bench on the final netlist |
| `make check` | the project's own checks and their bad cases; `make check_rtl_equiv` alone proves the synthesized netlist against the RTL (about 10 minutes with three jobs) |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
