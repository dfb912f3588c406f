# Updraft-BGS

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![routed layout](runs/layout_008.png)

The routed block of run 008: SRAMs in blue with their orientation, registers in
red, other cells in grey, and each clock net below the gates drawn as straight
lines from its driver to its loads, where the fishbone trunks and ribs show.

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is complete at full size and frozen (commit 791cb2b; commit 676ae43
rewrites one line for Icarus with the same logic). Run 008
(`runs/008_hold_on_global_routes.rst`) is the current layout: the netlist of
676ae43 through the flow of commit 3e3d64f, routed and streamed, with the whole
sign-off run on it in both modes at every corner. **The design is not signed
off**: the run ended SIGNOFF OPEN, with 24 groups passing and every failure on the pending list. Every remaining miss is below and in `signoff/pending`.
Setup and functional hold pass at every corner, as do DRC, LVS, antenna, power,
IR drop, crossings and the gate-level bench; open are output hold on six `prdata`
ports in shift mode, the pclk tree's slew and port skew, electrical limits,
`rtl` and mutants. Run 007 (`runs/007_second_layout.rst`) is the same layout up
to global routing without the `grt_hold` stage. Layout and sign-off figures come
from run 008 unless the table says otherwise, the bench's from commit 676ae43.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest) | bench `workload`, 676ae43 |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32 | bench `workload`, 676ae43 |
| Setup, routed, every mode and corner | 0 ns | +0.361 ns | run 008 |
| Hold, routed | 0 ns | functional mode met at every corner; shift mode -0.00009 ns (ff, 1 endpoint) and output hold -0.253 ns (tt, 6 `prdata` ports) | run 008 |
| Insertion delay from clk_root, routed | 3.5 ns | 5.46 ns at ss in clk_root, 6.42 ns at the SRAM clock pins; 2.17 ns at ff (own clock report) | run 008 |
| Skew within a domain, routed | 0.6 ns | clk_root 0.966 ns, clk_half 0.390 ns at ss; 0.353 and 0.145 ns at ff | run 008 |
| Root-half and root-quarter arrival difference | 0.5 ns | 490 pairs over at ss (worst 1.273 ns), none at ff | run 008 |
| Static IR drop per rail | 3% | 0.54% VPWR, 0.50% VGND (workload, 85.0 mW at tt) | run 008 |
| Utilization of the L core | 45% at the start | 44.1% at floorplan, 46.7% routed | run 008 |
| Cell count | about 38,000 (estimate) | 95,404 logic cells after synthesis, 116,180 placed after routing | 676ae43, run 008 |
| Outline | L, notch 40% x 35% | 2,890 x 2,890 um, notch 1,156 x 1,012 um | run 008 |
| Coverage | 90% lines and branches | 98.8% lines, 98.0% branches | 791cb2b |
| Mutants | 26 of 30, 14 of 20 in control | 17 of 30, 18 of 20 | run 008 |

### Freeze figures (commit 791cb2b)

| Figure | Value |
|---|---|
| Synthesized cell area | 589,620 um2 (100,192 cells, 96,622 logic, 7,833 registers) |
| Macro area | 2,482,642 um2 (ten SRAMs) |
| Outline at 45% of the L core | W = H = 2,864 um, bounding box 8,203,233 um2 |
| Outline used | 2,890 x 2,890 um (8,352,100 um2), set by the north leg's two rows of 2 KB banks |

From commit bf89e50 the netlist stage drops logic that fed only unread module
outputs (322 port-0 read registers of SRAM wrappers whose port 0 is only
written). The netlist of run 007 has 578,828 um2 of cells (98,901 cells, 95,404
logic, 7,511 registers), for which 45% of the L core gives W = H = 2,859 um; the
macro plan's 2,890 um still decides.

Closed (run 008 unless stated):
- The bench passes all eight runs on the RTL, coverage is 98.8% of lines and
  98.0% of branches with nothing excluded, and 18 of 20 control mutants are
  caught (791cb2b).
- Scan: eight chains of 938 and 939 flops stitched by location, seven lockup
  latches; every chain shifts through the routed netlist (`scripts/scan_shift.sh`),
  and no control output is unknown after reset on it (`scripts/four_state.sh`).
- Routing: no overflow, no detailed-routing violation, no antenna violation,
  signals on met1 to met4.
- Sign-off passes 24 groups: lock, design, size, structure, bench, coverage, equiv, crossings, antenna, placement, grid, lvs, power, parasitics, corners, constrained, exceptions, sdc, routing, macros, gatesim, ir, drc and goals.
- Setup and functional hold at every corner; power 85.0 mW at tt on the
  workload.
- The floorplan check passes on the routed database (46.7% of the L core).

Open, each in `signoff/pending` or below:
- Output hold in shift mode on six `prdata` ports (-0.253 ns at tt), and one
  shift-mode input hold endpoint at -0.00009 ns. The pclk tree reaches the
  `prdata` registers about 1.3 ns earlier routed than on the placement estimate
  that balanced it.
- Clocks: the pclk tree's leaf slew is 349 ps at tt (limit 150) and its
  registers sit 1.75 ns before the mean scan_clk arrival (limit 1.5). Own
  targets: insertion 5.3 to 6.4 ns at ss against 3.5, clk_root skew 0.97 ns against 0.6, 490 root-half pairs over 0.5 ns; the clock routes, and with them this skew, changed between runs 007 and 008 on the same trees.
- Electrical: 962 pins over the slew limit at ss. The worst lie on nets that
  are constant in every mode (a tie cell behind a module boundary that
  hierarchical synthesis kept), which repair skips; the clkbuf_16 at the SRAM
  gate drives 2,027 fF; `scan_clk` and `scan_out` have no port buffer.
- Sign-off's `rtl` check: res_phase, 928 registers and 22 SRAM inputs differ or go unpaired, while `equiv` and the gate-level bench pass. Not explained.
- A timing ECO on the routed database does not work yet: the detailed router
  cannot read back its own wires at off-grid pins (DRT-1010).
- Mutants: 17 of 30 over all modules against a bar of 26 (`runs/mutants.rst`).
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (`runs/synth_sizing.rst`).
- Known weakness of the design: the null detector loses nulls below about
  12 dB SNR while the decoder works from about 6 dB.
- The bench takes about 90 s for its eight runs, over the 40 s aim, because a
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
| `make gds` | the back end after placement: scan, clock trees and hold, global routing, hold again on global routes, detailed routing, fill, and the GDS |
| `make signoff` | everything from a clean checkout to the GDS, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`) |
| `make check` | the project's own checks and their bad cases |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
