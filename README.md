# Updraft-BGS

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![placed layout](runs/layout.png)

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is complete at full size and passes its bench. The design is
synthesized and placed on the L floorplan with all ten SRAMs, and placed timing
at the slow corner is met on every clock. Scan stitching, the clock tree,
routing, GDS and the whole sign-off have not been run yet, so **the design is
not signed off**. Every figure comes from the RTL and flow of commit ed88cd3
(the rerun of run 003 in `runs/`), with ideal clocks and estimated wires where
the stage is placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest) | bench `workload` |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32 | bench `workload` |
| Setup at ss_100C_1v60, placed | 0 ns | clk_root +0.448, clk_half +4.529, clk_qtr +8.899, pclk +7.688, scan_clk +18.47 | `make place_report` |
| Hold at ss and ff, placed | 0 ns | +0.194 (ss), +0.063 (ff) | `make place_report` |
| Insertion delay from clk_root | 3.5 ns | not measured (no clock tree yet) | |
| Skew within a domain | 0.6 ns | not measured | |
| Root-half and root-quarter arrival difference | 0.5 ns | not measured | |
| Static IR drop per rail | 3% | not measured | |
| Utilization of the L core | 45% at the start | 44.3% at floorplan, 46.1% placed | `make floorplan`, `make place_report` |
| Cell count | about 38,000 (estimate) | 96,999 logic cells after synthesis, 108,205 placed | `runs/synth_sizing.rst` |
| Outline | L, notch 40% x 35% | 2,890 x 2,890 um, notch 1,156 x 1,012 um | `make floorplan` |
| Clock reach from the clk_root pin | 3.3 mm planned | 3,278 um to the farthest clocked instance, test mux and gate row 33 um inside the pin | placed database, run 003 |

Closed:
- The bench passes all seven runs on the RTL (`signoff run --only lock,design,bench`).
- The early sign-off run on the placed database passes lock, constrained,
  exceptions, sdc and taps in both modes.
- Every review finding DR-1 to DR-21 has its fix in the plan and RTL, and the
  bench runs named in `doc/design_review.rst` pass.

Open, each in `signoff/pending` or below:
- Mutants: 16 of 30 caught over all modules against a bar of 26 (17 of 20 in
  control logic passes). The survivors are explained in `runs/mutants.rst`.
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (`runs/synth_sizing.rst`).
- Scan chains are not stitched, and no clock tree, routing, GDS, parasitic
  timing, power or IR figure exists yet.
- Known weakness of the design: the null detector loses nulls below about
  12 dB SNR while the decoder works from about 6 dB.
- The bench takes about 56 s for its seven runs, over the 40 s aim, because a
  full visit takes 1.4 million clk_root cycles and Verilator runs the design at
  about 100,000 cycles a second.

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
| `scripts/` | the project's own checks (floorplan, four-state reset, clock report, scan shift) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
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
| `make ci` | the test command of CI (`bash .ci/run` calls it): the model's self-check, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own checks with their bad cases |
| `make flow` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make check` | the project's own checks and their bad cases |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
