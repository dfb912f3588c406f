# Updraft-BGS

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![clock network of run 009](runs/layout_009_cts.png)

Run 009 after the clock stage: SRAMs in blue with their orientation, registers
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
logic). Run 009 (`runs/009_clock_network.rst`) is the current layout: the same
netlist on an outline under the die-area goal, with a new clock network of
inverter trunks and gates cloned onto the ribs, through the flow of commit
23dde3a. At this commit run 009 is routed and streamed (no routing or antenna
violation); its sign-off is not finished, so every routed and sign-off figure below is still that of run 008
(`runs/008_hold_on_global_routes.rst`, old clock trees, 2,890 um outline) unless
the table names run 009. Run 010 (`runs/010_eco_in_flow.rst`) is the same
design through the flow of commit d7f502a, which makes the timing ECO a stage of
`make gds`. From an empty build folder on a new machine it repeated run 009's
figures up to detailed routing (0 violations); its ECO, GDS and sign-off were
not finished at this commit. Bench, coverage and mutant figures come from the
sign-off run on commit ff335fa.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest) | bench `workload`, ff335fa |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32 | bench `workload`, ff335fa |
| Setup, routed, every mode and corner | 0 ns | +0.361 ns (run 008); run 009 on global routes at ss: -0.724 ns on `gap_freq` outputs, -1.98 ns on one scan path that only the flow's SDC times | runs 008, 009 |
| Hold, routed | 0 ns | run 008: functional met; shift -0.00009 ns and output hold -0.253 ns (6 `prdata` ports) | run 008 |
| Insertion delay from clk_root | 3.5 ns | run 010 on global routes at ss (late arrival): 3.493 ns at most (clk_half), every domain and the SRAM pins; run 008 routed: 5.46 ns | runs 008, 010 |
| Skew within a domain | 0.6 ns | run 010 on global routes at ss (late arrival): clk_root 0.851, clk_half 0.835, clk_qtr 0.825, pclk 0.061 ns; run 008 routed: 0.966 ns | runs 008, 010 |
| Root-half and root-quarter arrival difference | 0.5 ns | run 009 placement estimate: none over at ss or ff; run 008 routed: 490 pairs over at ss | runs 008, 009 |
| Static IR drop per rail | 3% | 0.54% VPWR, 0.50% VGND (workload, 85.0 mW at tt) | run 008 |
| Utilization of the L core | 45% at the start | 45.1% at floorplan, 47.8% after global routing | run 009 |
| Cell count | about 38,000 (estimate) | 95,404 logic cells after synthesis, 114,992 placed after global routing | 676ae43, run 009 |
| Outline | L, notch 40% x 35%; die at most 8,203,233 um2 | 2,860 x 2,860 um (8,179,600 um2), notch 1,144 x 1,001 um | run 009 |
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
- Outline under the die-area goal (run 009).
- The bench passes all nine runs on the RTL in 63 s, coverage is 99.0% of
  lines and 98.2% of branches with nothing excluded, and 18 of 20 control
  mutants are caught (ff335fa).
- Clock network on its global routes (runs 009 and 010): insertion within
  3.5 ns in every domain and at the SRAM pins (3.493 ns at most, late arrival,
  run 010), pclk leaves within 61 ps of each other.
- Scan: eight chains of 938 and 939 flops stitched by location, seven lockup
  latches, port buffers on `scan_clk` and `scan_out` (run 009).
- Hand-off views (`make views`): LEF, Liberty at three corners, netlists, SPEF,
  resolved SDC and the crossing list, with the abstract held within 0.20 ns of
  the flat block and four bad cases rejected; built on run 008's database.
- A timing ECO stage on the routed database (`make eco`): the cause of DRT-1010
  is found and worked round; on a copy of run 008 it cleared every hold miss.
- Sign-off groups that passed on run 008: size, structure, equiv, crossings,
  antenna, placement, grid, lvs, power, parasitics, corners, constrained,
  exceptions, sdc, routing, macros, gatesim, ir, drc and goals.

Open, each in `signoff/pending` or below:
- Run 009 is not routed to the end nor signed off at this commit.
- Clock network: skew 0.83 to 0.85 ns in each functional domain at ss on
  global routes (late arrival, run 010), and the routed figures are not
  measured. The latest pins hang on the two tiles nearest the `clk_root` pin,
  whose short feeds had the smaller clkinv_8. With every feed a clkinv_16 the
  same placement gave skew 0.48, 0.46 and 0.26 ns and at most 3.07 ns of
  insertion on global routes (`runs/010_eco_in_flow.rst`); the flow now builds
  it so, and no run has routed it yet. A second balance on global routes
  stopped the stage and is not in the flow.
- Setup at ss on global routes: `gap_freq` outputs -0.72 ns, whose registers
  sit under late ribs against the mean arrival.
- Hold in run 008: output hold on six `prdata` ports in shift mode; the new
  pclk network reaches its registers at 3.04 to 3.10 ns on global routes,
  after the core's mean of 2.84 ns.
- Electrical: slew on nets that are constant in every mode, left by
  hierarchical synthesis. Flat synthesis removes them but missed setup by
  4.05 ns on the read-data path from `u_arb` into `u_dem.u_sweep` (run 009).
  Yosys's `opt_hier` in the hierarchical flow (`SYNTH_OPT_HIER`) cut the loads
  of tie cells from 80 to 20 and the cells from 98,901 to 97,753, but left 28
  registers without their RTL name against 18 (`u_clk.qtr_phase` and
  `u_fic.fic_busy` among them), so it is not in the flow yet.
- Sign-off's `rtl` check fails on registers that synthesis merged and memory
  words that it widened; this is a fault of the check (a `tool:` row), and
  `equiv` and the gate-level bench stand in.
- Mutants: 25 of 30 against 26; the five survivors are equivalent or
  unreachable at the ports (`runs/mutants.rst`).
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (`runs/synth_sizing.rst`).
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
| `make views` | the hand-off views into `build/handoff` (`flow/views.mk`) |
| `make signoff` | everything from a clean checkout to the GDS, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`) |
| `make check` | the project's own checks and their bad cases |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
