# Updraft-BGS

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![routed layout](runs/layout_routed.png)

The routed block of run 006: SRAMs in blue with their orientation, registers in
red, other cells in grey, and the clock nets below the gates in green, where
the fishbone trunks and ribs show.

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is complete at full size, passes its bench of eight runs, and is ready
to freeze (commit 791cb2b). The first full pass reached a routed and streamed
layout, and the whole sign-off was run on it in both modes at every corner.
**The design is not signed off**: the run ended SIGNOFF FAIL, and every miss is
below and in `signoff/pending`. That layout was built from the netlist of commit ed88cd3,
before the last RTL change (a decode cut by the time-out now reports the FIBs
it decoded). Layout figures come from run 006 (`runs/006_first_routed_signoff.rst`),
the RTL's from commit 791cb2b.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest) | bench `workload`, 791cb2b |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32 | bench `workload`, 791cb2b |
| Setup, routed, every mode and corner | 0 ns | -0.477 ns at ss (4 endpoints, SRAM read port to `p1_rdata`, typical SRAM view) | run 006 |
| Hold, routed | 0 ns | -0.083 ns (ff, 20 endpoints), output hold in shift -1.167 ns (34 `prdata` ports) | run 006 |
| Insertion delay from clk_root, routed | 3.5 ns | 5.43 ns at ss, 1.97 ns at ff (own clock report) | run 006 |
| Skew within a domain, routed | 0.6 ns | clk_root 1.61 ns at ss, 0.59 ns at ff | run 006 |
| Root-half and root-quarter arrival difference | 0.5 ns | 281 pairs over at ss (worst 1.55 ns), 9 at ff (0.55 ns) | run 006 |
| Static IR drop per rail | 3% | not measured: the workload failed on the routed netlist (scan_out) | run 006 |
| Utilization of the L core | 45% at the start | 44.3% at floorplan, 47.0% routed | run 006 |
| Cell count | about 38,000 (estimate) | 96,622 logic cells after synthesis, 119,139 routed (fill, taps aside) | 791cb2b, run 006 |
| Outline | L, notch 40% x 35% | 2,890 x 2,890 um, notch 1,156 x 1,012 um | run 006 |
| Coverage | 90% lines and branches | 98.8% lines, 98.0% branches | 791cb2b |
| Mutants | 26 of 30, 14 of 20 in control | 17 of 30, 18 of 20 | 791cb2b |

### Freeze figures (commit 791cb2b)

| Figure | Value |
|---|---|
| Synthesized cell area | 589,620 um2 (100,192 cells, 96,622 logic, 7,833 registers) |
| Macro area | 2,482,642 um2 (ten SRAMs) |
| Outline at 45% of the L core | W = H = 2,864 um, bounding box 8,203,233 um2 |
| Outline used | 2,890 x 2,890 um (8,352,100 um2), set by the north leg's two rows of 2 KB banks |

Closed:
- The bench passes all eight runs on the RTL, coverage is 98.8% of lines and
  98.0% of branches with nothing excluded, and 18 of 20 control mutants are
  caught (`signoff run --only lock,design,bench,coverage,mutants` at 791cb2b).
- Scan: eight chains of 979 and 980 flops stitched by location, six lockup
  latches, every chain shifts through the routed netlist (`scripts/scan_shift.sh`).
- Routing: no overflow, no detailed-routing violation, signals on met1 to met4.
- The whole sign-off ran on the routed layout in both modes at every corner
  (86 minutes): it passes lock, design, size, equiv, placement, grid, routing,
  macros, parasitics, corners, sdc, constrained, exceptions, goals, drc (the
  kit's KLayout deck, no marker) and lvs (Magic and Netgen).
- The floorplan check passes on the routed database (utilization of the L
  core, keep-outs, pin sides, orientation, chains, layers).

Open, each in `signoff/pending` or below:
- Sign-off's `rtl` check failed on the layout against the RTL it was built
  from (res_phase, 915 registers and 18 SRAM inputs differ or go unmatched),
  while `equiv` and the gate-level bench pass on the same netlist. Not yet
  explained (run 006).
- Setup at ss misses by 0.477 ns on four SRAM read paths (a typical-only
  SRAM view, so an estimate), and hold by up to 0.083 ns on 20 endpoints.
- Clock tree: insertion (5.4 ns at ss) and skew (1.6 ns in clk_root at ss) are
  over the plan's 3.5 and 0.6 ns. The placement estimate had given 4.4 and
  0.65 ns. Clock-pin slew reaches 184 ps at tt against 150 ps.
- 23 nets into SRAM inputs still break the antenna rule after three rounds of
  repair, and 1,628 pins break the slew limit on shared tie nets.
- Power and IR drop were not measured: `scan_out` followed each chain's last
  flop in functional mode, which the interface forbids and the workload checks.
- The four-state check fails on the routed netlist for the same reason.
- The fixes for most of these are in the flow (run 006 lists them) and need a
  second layout, from the RTL of 791cb2b.
- Mutants: 17 of 30 over all modules against a bar of 26 (`runs/mutants.rst`).
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (`runs/synth_sizing.rst`).
- Known weakness of the design: the null detector loses nulls below about
  12 dB SNR while the decoder works from about 6 dB.
- The bench takes about 123 s for its eight runs, over the 40 s aim, because a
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
| `scripts/` | the project's own checks (floorplan and L-core utilization, four-state reset, clock report, scan shift) |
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
| `make gds` | the back end after placement: scan, clock trees and hold, global and detailed routing, fill, and the GDS |
| `make signoff` | everything from a clean checkout to the GDS, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`) |
| `make check` | the project's own checks and their bad cases |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
