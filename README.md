# Updraft-BGS

**The block is not signed off.** The RTL from commit 1831f3d mends three
faults that release 1.0 (tag `v1.0`, run 016's layout) shows at its ports: a
null taken from quiet samples of before `gap_ack`, so that a visit ended
NO_DAB where NO_SIGNAL or OK was due; a missed symbol counted in
`PERF_EVENTS` for a write that an abandon dropped; and a scanner that stopped
for good when an entry was enabled while it searched the table. Release 1.0
keeps those faults. Run 018 is the layout of the mended RTL, built by
`make gds` at commit 1831f3d with run 016's flow (run record *018 Three port
faults mended, and a new layout* in `runs/`). It is routed with no violation,
and its timing ECO was still running when this README was written, so it has
no final database, GDS or views yet, and sign-off has not been run on it. The
ECO stage's balance step has changed since (commit 4b30aed), so `make gds` at
this commit repeats run 018 up to the routed database and reruns the ECO
stage from there. What remains open:

- Sign-off of run 018: the ECO stage, fill and GDS, the views, a whole
  sign-off run with the gate-level bench, and a release run.
- Clock skew and insertion of `clk_root` at ss on run 018: 0.690 ns against
  0.6 and 3.574 ns against 3.5 on the ECO stage's own extraction, with the
  SRAM clock pins counted in their domains (they lie inside the registers'
  span, so the registers set both figures). At ff the domain spans 0.312 ns
  and passes. The latest clones sit in the relayed tile s1_t2 and kept one of
  their two balance buffers, because the ECO's balance step removed only one
  buffer a clone. The step now removes each buffer of a late clone while it
  helps; run on a copy of run 018's database, it gave 0.535 ns and 3.420 ns at
  ss and 0.254 ns at ff on the same extraction, but the ECO stage has not yet
  been rerun with it.
- RTL-to-netlist equivalence is unproven. The project's own check
  (`make check_rtl_equiv`) proves 78 of the 79 modules of the synthesized
  netlist against the RTL (74 from any power-up value of registers without
  reset, four only from power-up at 0) and the netlist stage's flat netlist
  against them. `dem_sweep` is undecided. Compared output by output, all its
  outputs but `best_shift` (the 4-bit result of its correlation search) are
  proved from any power-up, its SRAM addresses compared only while their
  enables are high; `best_shift` neither passes nor gives a counterexample.
  Sign-off's `rtl` comparison fails with a register count that moves between
  runs on one netlist (a `tool:` row).
- The cell count, 95,072 logic cells against the specification's estimate of
  about 38,000, at the planned `ACS_UNITS` of 32.

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![layout of run 018](runs/layout_018.png)

Run 018 routed, after the ECO's clock steps: SRAMs in blue with their
orientation, registers in red, other cells in grey, and the clock network drawn
as straight lines from each driver to its loads. The feeds fan out from the
gate row at the `clk_root` pin (bottom centre) to five spines, whose ribs carry
the cloned clock gates, and three feeds pass a relay halfway.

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

Run 018 took `make gds` from an empty build folder through routing on this
machine: synthesis to power grid 3 minutes, global placement 17, placement to
clock network 6, global routing 1 hour 58 minutes, detailed routing 43
minutes (no violation, no antenna fault). Before the ECO, on the stage's own
extraction, setup missed by -0.028 ns on two paths at ss and hold by -0.049 ns
on 27 `prdata` paths in shift mode at ff, which the ECO's repair addresses.
The ECO relayed three feeds and removed 98 balance buffers; the clock report
on its databases is the figure above. The figures of the table below for run
018 come from those databases; no sign-off group has run on run 018.

Release 1.0 (tag `v1.0`) is run 016's layout of the RTL before the mends,
rebuilt from a clean checkout of commit 32dddfc. Its release run (commit
eb90f0c, 2 hours 50 minutes at `-j 14`) ended SIGNOFF FAIL with 29 groups
passing, every layout and timing group among them, and `rtl` and `mutants`
failing (run record *017 Runs for release 1.0*). Its figures are in the last
column of the table below. The skew that the clock report gave for run 016
left the SRAM clock pins out of their domains and held them to the insertion
limit only, so the skew of a domain with its SRAM pins was not measured on
that layout.

| Target | Limit | Run 018 (mended RTL) | Run 016 (release 1.0) |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest), bench `workload`, 7f528fa | 15,395, 137b9a0 |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32, 7f528fa | 2.016 |
| Setup, routed, every mode and corner | 0 ns | -0.028 ns (functional, ss, two paths) before the ECO, on its own extraction; not signed off | +0.200 ns (functional, ss); +2.509 at tt, +3.253 at ff |
| Hold, routed, every mode and corner | 0 ns | -0.049 ns (shift, ff, 27 `prdata` paths) before the ECO, on its own extraction; not signed off | +0.033 ns (ff, both modes) |
| Insertion delay from clk_root | 3.5 ns | 3.574 ns at ss (over), 1.393 ns at ff, ECO extraction | 3.310 ns at ss, 1.285 ns at ff |
| Skew within a domain, SRAM clock pins included | 0.6 ns | at ss: clk_root 0.690 (over), clk_half 0.385, clk_qtr 0.270; at ff 0.312 at most; ECO extraction | registers only: clk_root 0.582, clk_half 0.449, clk_qtr 0.276 at ss, 0.274 at ff; SRAM pins apart 0.486; the domains with their SRAM pins were not measured |
| Root-half and root-quarter arrival difference | 0.5 ns | 0.331 ns at ss, 0.128 ns at ff, ECO extraction | 0.347 ns at ss, 0.144 ns at ff |
| Clock pin slew | 150 ps | not measured | within the limit at tt on every clock pin |
| Data slew | 0.75 ns | not measured | no pin over at any corner |
| Static IR drop per rail | 3% | not measured | 0.62% on the worst rail (workload, 98.3 mW at tt) |
| Utilization of the L core | 45% at the start | 47.6% after the clock network, 49.0% after global routing (cell area 848,067 um2) | 45.1% at floorplan, 49.0% after global routing |
| Cell count | about 38,000 (estimate) | 95,072 logic cells after synthesis, 7f528fa | 95,404, 676ae43 |
| Outline | L, notch 40% x 35%; die at most 8,203,233 um2 | 2,860 x 2,860 um (8,179,600 um2), notch 1,144 x 1,001 um, as run 016 | the same |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches, 7f528fa | 99.0%, 98.2% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20, 7f528fa | 25 of 30 (open), 18 of 20 |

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

Closed on release 1.0's layout (run 016) and not yet shown on run 018:
- Outline under the die-area goal (run 009 onwards).
- Setup and hold, output hold in shift mode included, at every mode and corner
  (runs 011, 012 and 013 with no ECO change, and run 016 after its ECO).
- Clock pin slew at tt on every pin, data slew at every corner, capacitance,
  fanout and port buffers.
- Clock insertion within 3.5 ns at ss and ff, the root-half arrival
  difference, and the skew of each domain's registers (the SRAM clock pins
  were not counted in their domains then).
- Scan: eight chains of 938 and 939 flops stitched by location, seven lockup
  latches, port buffers on `scan_clk` and `scan_out`.
- Hand-off views (`make views`) of run 016: LEF, Liberty at three corners,
  netlists, SPEF, resolved SDC and the crossing list. The abstract is within
  0.142 ns of the routed block (margin 0.200) once the block's clock
  reconvergence credit, which a Liberty abstract cannot carry, is left out of
  the comparison. Four bad cases were rejected on run 016's views. The LEF
  and Liberty in `views/` are run 016's, and a whole sign-off run on run
  018's layout compares them with its own build, so they must be published
  again from run 018 first.
- A timing ECO stage on the routed database, with an acceptance stage that
  keeps the routed database when the ECO opens or deepens a miss. Its route
  holds every unchanged net as special wires, so the clock network stays as
  routed.
- The gate-level bench on the synthesized and the final netlist, every run
  from all four starts (runs 015 and 016).
- Sign-off groups that pass on run 016 (whole runs on 014ea07 and, for
  release 1.0, 137b9a0 and the release run on eb90f0c): lock, rebuilt, design,
  size, structure, bench, crossings, equiv, antenna, coverage, placement,
  parasitics, electrical, slack, corners, grid, lvs, exceptions, constrained,
  clocks, sdc, drc, routing, macros, power, ir, gatesim and goals.

Open, each in `signoff/pending` or below:
- Sign-off of run 018 (ECO, fill, GDS, views, whole run with the gate-level
  bench, release run), and the clock skew and insertion of `clk_root` at ss on
  it (0.690 and 3.574 ns on the ECO's own extraction with the balance step
  that ran, 0.535 and 3.420 ns with the changed step on a copy).
- Sign-off's `rtl` check fails with a register count that moves between runs
  on one netlist (a `tool:` row). The register classes that differ between the
  RTL and the netlist are counted in the row, and it is narrowed once the
  check's list is seen on run 018.
- RTL-to-netlist equivalence: `dem_sweep` is undecided by the own check (its
  output `best_shift`; every other output is proved when compared apart), and
  four modules are proved only from power-up at 0 (own pending row
  `rtl_equiv_dem_sweep`), so the step from the RTL to the synthesized netlist
  is not proved in full.
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (run record *Sizing: ACS_UNITS at the first full synthesis*).
- The Liberty abstract's `pclk` insertion is 0.11 ns short of the routed
  block's at ss, so APB port hold reads up to 0.142 ns optimistic through it
  (run 016).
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
| `make gds` | the back end after placement: scan, clock network and hold, global routing with repair and hold, detailed routing, the timing ECO on the routed database, fill, and the GDS |
| `make eco` | the flow up to the timing ECO on the routed database (`flow/eco.mk`), which `make gds` also runs |
| `make views` | sign-off's extraction of the routed layout (`signoff run --only parasitics`), then the hand-off views into `build/handoff` (`flow/views.mk`) |
| `make publish_views` | the views, with the LEF and Liberty abstracts copied into `views/` for a commit |
| `make signoff` | everything from a clean checkout to the GDS and the views, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`). The whole sign-off run of run 016 took 1 hour 58 minutes at `-j 14`, and that of the record run of release 1.0 3 hours 15 minutes (run 012: 3 hours 31 minutes at `-j 10`), most of it the gate-level bench on the final netlist |
| `make check` | the project's own checks and their bad cases; `make check_rtl_equiv` alone proves the synthesized netlist against the RTL (about 10 minutes with three jobs) |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
