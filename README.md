# Updraft-BGS

**The block is not signed off.** Release 1.0 (tag `v1.0`) is run 016's
layout, rebuilt from a clean checkout. Its release run
(`signoff run --release`, commit eb90f0c) ended SIGNOFF FAIL with 29 groups
passing, every layout and timing group among them, and failed only on the two
open groups, `rtl` and `mutants`. Three items remain:

- Sign-off's `rtl` comparison, which fails on 929 of 7,353 registers (1,947 of
  6,541 in one of three runs on the same netlist) because
  it leaves registers that synthesis merged, and memory words that it
  widened, without a partner. This is a fault of the check, and `equiv` and
  the gate-level bench on the final netlist stand in and pass.
- The mutant score, 25 of 30 against 26. Of the five survivors, two are proved
  equivalent by the project's own miters and three are argued out of reach of
  the ports.
- The cell count, 95,404 logic cells against the specification's estimate of
  about 38,000, at the planned `ACS_UNITS` of 32.

Updraft-BGS is the background DAB ensemble scanner of a car radio SoC. While
the main path plays, a second tuner visits other Band III frequencies in the
gaps that the main demodulator grants. For each enabled entry of its table the
block acquires the DAB transmission mode I signal in one frame, decodes the FIC
in the next, reads the ensemble ID and grades the link, and streams a record to
service following. It is one flat block, `updraft_bgs`, in sky130hd with ten
OpenRAM SRAMs, running at 81.92 MHz with on-block 40.96 and 20.48 MHz clocks.

![layout of run 016](runs/layout_016.png)

The final layout of run 016: SRAMs in blue with their orientation, registers
in red, other cells in grey, and the clock network drawn as straight lines from
each driver to its loads. The feeds fan out from the gate row at the `clk_root`
pin (bottom centre) to five spines, whose ribs carry the cloned clock gates.

The [plan](doc/plan.rst) gives the design, the [interface](doc/interface.rst)
its ports and registers, the [design review](doc/design_review.rst) the cases
that the plan failed and how each is now covered, and the
[integration notes](doc/integration.rst) what chip integration needs.

## Status

**The design is not signed off.** The RTL is complete at full size and frozen
(commit 791cb2b; commit 676ae43 rewrites one line for Icarus with the same
logic). The flow at this commit builds run 016's layout
(run record *016 Feed relays and an ECO route that holds the rest* in `runs/`): run 015's routed database
through an ECO stage that relays the three longest clock feeds, rebalances the
clones that the relays made late, repairs hold, and routes only the nets that
changed while holding every other net in place. On run 016's final layout every
layout and timing group of sign-off passes: setup, hold, slew, clocks, drc,
lvs, antenna, power and ir among them. The committed
views in `views/` are run 016's.

The build for release 1.0 (run record *017 Runs for release 1.0* in `runs/`) was made from a clean
checkout of commit 32dddfc on this machine, and `make gds` and `make views`
repeat run 016 exactly: the ECO's own timing to the picosecond, and the LEF
and Liberty abstracts byte for byte (sign-off's `rebuilt` passes). The record
run, `make signoff SIGNOFF_ARGS="-j 14 --record"` on commits e7d0839 to
137b9a0, ended SIGNOFF OPEN with 28 groups passing (gatesim 18 of 18 items
among them) and only `rtl` (a fault of the check, a `tool:` row) and `mutants`
(25 of 30 against 26) open, and `make final_checks` passed. Its figures in
`runs/signoff.csv` are those of the whole run of run 016 on commit 014ea07 to
the last digit. A first release run (`signoff run --release`) was stopped
before its gate-level bench on the final netlist ended; up to then every
layout and timing group passed under the release bars and `rtl` failed (an
open item fails there), with a count of its own (1,947 of 6,541 registers)
on the same netlist, so the check's count moves between runs. The release
run on commit eb90f0c ended after 2 hours 50 minutes at `-j 14`:
SIGNOFF FAIL, 29 groups passing (gatesim 18 of 18 and record 17 of 17, the
figures equal to the record's), `rtl` (929 of 7,353 registers again) and
`mutants` (25 of 30) failing. Release 1.0 is tagged `v1.0` on the commit that
records it, and it is not signed off.
`make gds` took 5 hours 12 minutes from an empty build folder and the whole
sign-off run 2 to 3.3 hours at `-j 14`, so a release from a clean checkout
takes about 8.5 hours. The figures below are run 016's, as the record run
gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transform and demodulation per symbol | 20,160 clk_root cycles | 15,395 (acquisition PRS, largest) | bench `workload`, 137b9a0 |
| Viterbi rate | 4.0 clk_half cycles a bit | 2.016 at `ACS_UNITS` = 32 | bench `workload`, 137b9a0 |
| Setup, routed, every mode and corner | 0 ns | +0.200 ns (functional, ss, `u_dem.u_sweep.magnitude_lane[22]`); +2.509 at tt, +3.253 at ff | run 016 |
| Hold, routed, every mode and corner | 0 ns | +0.033 ns (ff, both modes); shift mode +0.116 at tt, +0.321 at ss | run 016 |
| Insertion delay from clk_root | 3.5 ns | 3.310 ns at ss, 1.285 ns at ff | run 016 |
| Skew within a domain | 0.6 ns | at ss: clk_root 0.582, clk_half 0.449, clk_qtr 0.276, SRAM pins 0.486 ns; at ff 0.274 at most | run 016 |
| Root-half and root-quarter arrival difference | 0.5 ns | 0.347 ns at ss, 0.144 ns at ff | run 016 |
| Clock pin slew | 150 ps | within the limit at tt on every clock pin (sign-off's `clocks` group passes) | run 016 |
| Data slew | 0.75 ns | no pin over at any corner (sign-off's `electrical` passes); 0.644 ns at the relayed s1_t3 feed inverter at ss | run 016 |
| Static IR drop per rail | 3% | 0.62% on the worst rail (workload, 98.3 mW at tt; run 012 0.61%, 95.4 mW) | run 016 |
| Utilization of the L core | 45% at the start | 45.1% at floorplan, 49.0% after global routing (cell area 842,300 um2 final) | run 016 |
| Cell count | about 38,000 (estimate) | 95,404 logic cells after synthesis, 115,660 placed after global routing | 676ae43, run 015 (the database of run 016) |
| Outline | L, notch 40% x 35%; die at most 8,203,233 um2 | 2,860 x 2,860 um (8,179,600 um2), notch 1,144 x 1,001 um | run 012 |
| Coverage | 90% lines and branches | 99.0% lines, 98.2% branches | 137b9a0 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 18 of 20 | 137b9a0 |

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
- The bench passes all nine runs on the RTL, coverage is 99.0% of lines and 98.2% of branches with
  nothing excluded, and 18 of 20 control mutants are caught.
- Setup and hold, output hold in shift mode included, at every mode and corner
  (runs 011, 012 and 013 with no ECO change, and run 016 after its ECO).
- The project's clock report at ss and ff: skew, insertion and root-half
  arrival differences within their limits (runs 015 and 016).
- Clock pin slew at tt on every pin (runs 015 and 016).
- Data slew at every corner (run 016): the two long feeds that missed in run
  015 carry relays.
- Clock insertion within 3.5 ns at ss and ff in runs 011 to 013, and sign-off's
  port skew.
- Capacitance, fanout and port buffers (runs 011 to 016).
- Scan: eight chains of 938 and 939 flops stitched by location, seven lockup
  latches, port buffers on `scan_clk` and `scan_out`.
- Hand-off views (`make views`) of run 016: LEF, Liberty at three corners,
  netlists, SPEF, resolved SDC and the crossing list. The abstract is within
  0.142 ns of the routed block (margin 0.200) once the block's clock
  reconvergence credit, which a Liberty abstract cannot carry, is left out of
  the comparison. Four bad cases were rejected on run 016's views as the release rebuilt them. LEF and Liberty are committed
  in `views/` and compared by every whole sign-off run.
- A timing ECO stage on the routed database, with an acceptance stage that
  keeps the routed database when the ECO opens or deepens a miss. Its route
  holds every unchanged net as special wires, so the clock network stays as
  routed (run 016). Until run 015 the router rerouted the clock network and
  the ECO was rejected.
- Constants propagated across the former module boundaries in the netlist
  stage, proved by sign-off's `equiv` (run 013).
- The gate-level bench on the synthesized and the final netlist, every run
  from all four starts (runs 015 and 016, and run 012 with patience 32 since the final netlist
  simulates about 40 times slower than the synthesized one).
- Sign-off groups that pass on run 016 (whole runs on 014ea07 and, for release 1.0, 137b9a0 and the release run on eb90f0c): lock, rebuilt, design, size, structure, bench,
  crossings, equiv, antenna, coverage, placement, parasitics, electrical,
  slack, corners, grid, lvs, exceptions, constrained, clocks, sdc, drc,
  routing, macros, power, ir, gatesim and goals.

Open, each in `signoff/pending` or below:
- Sign-off's `rtl` check fails on registers that synthesis merged and memory
  words that it widened; this is a fault of the check (a `tool:` row), and
  `equiv` and the gate-level bench stand in.
- Mutants: 25 of 30 against 26; the five survivors are equivalent or
  unreachable at the ports (run record *Mutants on the bench*).
- The design is 2.5 times its planned cell count at every `ACS_UNITS` setting
  (run record *Sizing: ACS_UNITS at the first full synthesis*).
- The Liberty abstract's `pclk` insertion is 0.11 ns short of the routed
  block's at ss, so APB port hold reads up to 0.142 ns optimistic through it
  (run 016).
- Release 1.0 is tagged with its release run ending SIGNOFF FAIL on `rtl`
  and `mutants`, the two items above (run record *017 Runs for release 1.0*).
- The clk_root skew at ss is 0.582 ns against 0.6, the least margin of any
  clock figure. The relays are chosen at ss only.
- The APB side misses a one-cycle `rst_n` pulse when `pclk` runs much slower
  than the interface's 50 MHz (own pending row `apb_slow_pclk_reset`).
- Known weakness: the null detector loses nulls below about 12 dB SNR while the
  decoder works from about 6 dB.
- The bench took 63 s for its nine runs in the fifth mutant round, over the
  40 s aim (148 s when run beside the flow's 8 threads).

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
| `make ci` | the test command of CI (`bash .ci/run` calls it): the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own checks with their bad cases. CI took 55 minutes (3,315 s) at the last landing |
| `make flow` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make gds` | the back end after placement: scan, clock network and hold, global routing with repair and hold, detailed routing, the timing ECO on the routed database, fill, and the GDS |
| `make eco` | the flow up to the timing ECO on the routed database (`flow/eco.mk`), which `make gds` also runs |
| `make views` | sign-off's extraction of the routed layout (`signoff run --only parasitics`), then the hand-off views into `build/handoff` (`flow/views.mk`) |
| `make publish_views` | the views, with the LEF and Liberty abstracts copied into `views/` for a commit |
| `make signoff` | everything from a clean checkout to the GDS and the views, then `signoff run signoff/updraft_bgs.toml` and the own checks on the routed layout (`make final_checks`). The whole sign-off run of run 016 took 1 hour 58 minutes at `-j 14`, and that of the record run of release 1.0 3 hours 15 minutes (run 012: 3 hours 31 minutes at `-j 10`), most of it the gate-level bench on the final netlist |
| `make check` | the project's own checks and their bad cases |
| `python3 model/test_model.py` | the reference model's self-check |
| `tests/unit/run_xfm.sh` (and the others) | one unit bench |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.
