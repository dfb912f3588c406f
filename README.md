# Updraft-BGS

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![layout of run 011](runs/layout_011.png)

The final layout of run 011: SRAMs in blue with their orientation, registers
in red, other cells in grey, and the clock network drawn as straight lines from
each driver to its loads. The feeds fan out from the gate row at the `clk_root`
pin (bottom centre) to five spines, whose ribs carry the cloned clock gates.

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs
in [doc/integration.rst](doc/integration.rst).

## Status

**The design is not signed off.** The RTL is complete at full size and frozen
(commit 791cb2b; commit 676ae43 rewrites one line for Icarus with the same
logic). Run 011 (`runs/011_equal_feeds.rst`) is the current layout: the
netlist of runs 009 and 010 on the 2,860 um outline, with the fishbone clock
network and every clock feed a clkinv_16, routed and streamed by the flow of
commit fcdc4f1. Its ECO was rejected by the acceptance stage, so the final
layout is the detailed route as it came. Every routed and sign-off figure below
is from run 011's sign-off run unless the table says otherwise. Later commits change
the flow after that run: antenna repair lifts dont_touch and the clock
network's double rule while it runs (af4db86 and the commit that records run
012), gate clones take at most 8 registers within 60 um, and every tie load
gets its own tie cell at global routing (2386885). Run 012
(`runs/012_small_leaves.rst`) is that flow. At this commit it has reached
detailed routing, with clk_half skew on global routes down from 0.463 to
0.385 ns, and none of its figures stand in the table below. Bench and coverage figures come from the sign-off run on commit
ff335fa, mutants from the draw on commit 0c7f257.

Sign-off of run 011, all groups but lock, design, bench, coverage and
mutants: slack, port skew, DRC, LVS, antenna, routing, power, IR, equivalence
and 10 more pass. Open are clock pin slew at tt, data slew at ss, the
gate-level bench's `offsets` run on the final netlist (time-out), the `rtl`
check (a fault of the check) and, from the function groups, mutants at 25 of
30. `runs/signoff.csv` still holds run 008's figures, since this run was not
recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest) | bench `workload`, ff335fa |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32 | bench `workload`, ff335fa |
| Setup, routed, every mode and corner | 0 ns | +0.398 ns (functional, ss); +2.661 at tt, +3.621 at ff | run 011 |
| Hold, routed, every mode and corner | 0 ns | +0.009 ns (shift mode at ff, `prdata[7]`); functional +0.062 ns at ff | run 011 |
| Insertion delay from clk_root | 3.5 ns | 3.238 ns at ss (clk_root), 3.153 ns at the SRAM pins; 1.224 ns at ff | run 011 |
| Skew within a domain | 0.6 ns | at ss: clk_root 0.597, clk_half 0.359, clk_qtr 0.261, SRAM pins 0.533 ns; at ff 0.226 at most | run 011 |
| Root-half and root-quarter arrival difference | 0.5 ns | 0.306 ns at most at ss, 0.111 at ff | run 011 |
| Clock pin slew | 150 ps | 184.65 ps at tt on 246 of 7,514 pins (open) | run 011 |
| Data slew | 0.75 ns | 831 pins over at ss (open) | run 011 |
| Static IR drop per rail | 3% | 0.60% VPWR, 0.58% VGND (workload, 93.7 mW at tt) | run 011 |
| Utilization of the L core | 45% at the start | 45.1% at floorplan, 47.8% routed | run 011 |
| Cell count | about 38,000 (estimate) | 95,404 logic cells after synthesis, 115,386 placed after global routing | 676ae43, run 011 |
| Outline | L, notch 40% x 35%; die at most 8,203,233 um2 | 2,860 x 2,860 um (8,179,600 um2), notch 1,144 x 1,001 um | run 011 |
| Coverage | 90% lines and branches | 99.0% lines, 98.2% branches | ff335fa |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | 0c7f257 |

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

Closed:
- Outline under the die-area goal (run 009 onwards).
- The bench passes all nine runs on the RTL in 63 s, coverage is 99.0% of
  lines and 98.2% of branches with nothing excluded, and 18 of 20 control
  mutants are caught.
- Clock network on the routed layout (run 011, own clock report on sign-off's
  SPEF at ss and ff): insertion at most 3.238 ns, skew at most 0.597 ns, no
  root-half or root-quarter pair over 0.5 ns. Sign-off's port skew passes.
- Setup and hold, output hold in shift mode included, at every mode and corner
  (run 011), with no ECO change.
- Capacitance and port buffers (run 011).
- Scan: eight chains of 938 and 939 flops stitched by location, seven lockup
  latches, port buffers on `scan_clk` and `scan_out`.
- Hand-off views (`make views`) of run 011: LEF, Liberty at three corners,
  netlists, SPEF, resolved SDC and the crossing list, with the abstract within
  0.195 ns of the flat block (margin 0.200) and four bad cases rejected. LEF and
  Liberty are committed in `views/` and compared by every whole sign-off run.
- A timing ECO stage on the routed database, with an acceptance stage that
  keeps the routed database when the ECO opens or deepens a miss.
- Sign-off groups that passed on run 011: size, structure, equiv, antenna,
  placement, crossings, grid, parasitics, corners, lvs, constrained,
  exceptions, sdc, drc, routing, power, macros, ir and rebuilt.

Open, each in `signoff/pending` or below:
- Clock pin slew at tt: 184.65 ps on 246 of 7,514 pins against 150, on gate
  clones with 9 or 10 registers. A smaller `leaf_size` is planned and not run.
- Data slew at ss: 831 pins. 408 are on two tie nets shared by every clone of
  a gate with a constant enable, about 240 on constant cones in `u_arb` from
  hierarchical synthesis, and about 100 on nets that the rejected ECO had
  resized. Splitting the ties and `opt_hier` were tried and not adopted
  (`runs/011_equal_feeds.rst`).
- The ECO's detailed route reroutes most of the clock network's double-rule
  nets, which moves clock arrivals by up to 0.5 ns, so the ECO cannot be used
  yet. Neither a FIXED wire type nor lifting the rule around the route cured it.
- Gate-level bench on the final netlist: `offsets` gave no verdict within
  20 minutes from all four starts, since the final netlist simulates 38 times
  slower than the synthesized one (run 011). Every other run passes on both.
- Sign-off's `rtl` check fails on registers that synthesis merged and memory
  words that it widened; this is a fault of the check (a `tool:` row), and
  `equiv` and the gate-level bench stand in.
- Mutants: 25 of 30 against 26; the five survivors are equivalent or
  unreachable at the ports (`runs/mutants.rst`).
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (`runs/synth_sizing.rst`).
- Release 1.0 is not made, since sign-off is not passed.
- Known weakness: the null detector loses nulls below about 12 dB SNR while the
  decoder works from about 6 dB.
- The bench takes 63 s for its nine runs, over the 40 s aim.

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
| `make ci` | the test command of CI (`bash .ci/run` calls it): the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own checks with their bad cases. It took 40 minutes with mutants and without coverage at an earlier landing; coverage adds about 3 minutes and the ECO route guard's bad case (`make check_eco_bad`, on the ORFS design gcd) about 7 |
| `make flow` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make gds` | the back end after placement: scan, clock network and hold, global routing with repair and hold, detailed routing, the timing ECO on the routed database, fill, and the GDS |
| `make eco` | the flow up to the timing ECO on the routed database (`flow/eco.mk`), which `make gds` also runs |
| `make views` | sign-off's extraction of the routed layout (`signoff run --only parasitics`), then the hand-off views into `build/handoff` (`flow/views.mk`) |
| `make publish_views` | the views, with the LEF and Liberty abstracts copied into `views/` for a commit |
| `make signoff` | everything from a clean checkout to the GDS and the views, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`) |
| `make check` | the project's own checks and their bad cases |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
