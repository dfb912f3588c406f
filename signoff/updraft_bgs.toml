include = "signoff/updraft_bgs.limits.toml"
design = "design.json"
# The final netlist simulates about 40 times slower than the synthesized one. Verilator makes every
# clock leaf and gate clone a trigger of its own and samples the registers behind it in its active
# region, so the gate-level offsets run took 92 minutes alone on the run 011 netlist.
patience = 32

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# Supply feed where the SoC connects: points about 280 um apart along the ring's three met5
# bands of each net (south edge, notch and north edge), at the bands' centre lines. Written by
# flow/feed_points.tcl from the power grid database (FEED_DB=build/flow/results/2_pdn.odb).
[power]
sources.VPWR = [
    ["met5", 26.2, 2848.46],
    ["met5", 303.5, 2848.46],
    ["met5", 580.7, 2848.46],
    ["met5", 857.9, 2848.46],
    ["met5", 1135.1, 2848.46],
    ["met5", 1412.3, 2848.46],
    ["met5", 1689.6, 2848.46],
    ["met5", 1724.6, 1847.50],
    ["met5", 2001.8, 1847.50],
    ["met5", 2279.1, 1847.50],
    ["met5", 2556.3, 1847.50],
    ["met5", 2833.6, 1847.50],
    ["met5", 26.2, 10.26],
    ["met5", 307.0, 10.26],
    ["met5", 587.7, 10.26],
    ["met5", 868.4, 10.26],
    ["met5", 1149.2, 10.26],
    ["met5", 1429.9, 10.26],
    ["met5", 1710.6, 10.26],
    ["met5", 1991.4, 10.26],
    ["met5", 2272.1, 10.26],
    ["met5", 2552.8, 10.26],
    ["met5", 2833.6, 10.26],
]
sources.VGND = [
    ["met5", 33.2, 2841.46],
    ["met5", 308.1, 2841.46],
    ["met5", 583.0, 2841.46],
    ["met5", 857.9, 2841.46],
    ["met5", 1132.8, 2841.46],
    ["met5", 1407.7, 2841.46],
    ["met5", 1682.6, 2841.46],
    ["met5", 1717.6, 1840.50],
    ["met5", 1994.8, 1840.50],
    ["met5", 2272.1, 1840.50],
    ["met5", 2549.3, 1840.50],
    ["met5", 2826.6, 1840.50],
    ["met5", 33.2, 17.26],
    ["met5", 312.6, 17.26],
    ["met5", 591.9, 17.26],
    ["met5", 871.2, 17.26],
    ["met5", 1150.6, 17.26],
    ["met5", 1429.9, 17.26],
    ["met5", 1709.2, 17.26],
    ["met5", 1988.6, 17.26],
    ["met5", 2267.9, 17.26],
    ["met5", 2547.2, 17.26],
    ["met5", 2826.6, 17.26],
]

# SRAM address and mask pins: the kit's 0.04 ns transition limit is met by no sky130hd driver,
# so they are held to the SDC's 0.75 ns design limit
[[timing.macro_pin]]
name = [
    "sym_bank*.u_macro/addr0[*]", "sym_bank*.u_macro/addr1[*]", "sym_bank*.u_macro/wmask0[*]",
    "prev_bank*.u_macro/addr0[*]", "prev_bank*.u_macro/addr1[*]", "prev_bank*.u_macro/wmask0[*]",
    "surv_bank*.u_macro/addr0[*]", "surv_bank*.u_macro/addr1[*]", "surv_bank*.u_macro/wmask0[*]",
    "ens_table.u_macro/addr0[*]", "ens_table.u_macro/addr1[*]", "ens_table.u_macro/wmask0[*]",
    "fib_ring.u_macro/addr0[*]", "fib_ring.u_macro/addr1[*]", "fib_ring.u_macro/wmask0[*]",
]
reason = "the SRAM Liberty's 0.04 ns input transition limit on addr0, addr1 and wmask0 is below what any sky130hd cell drives; the SDC's 0.75 ns applies"

# functional mode: test_mode and scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/updraft_bgs_func.sdc"]

# scan shift: every register on scan_clk, dividers bypassed
[[mode]]
name = "shift"
sdc = ["constraints/updraft_bgs_shift.sdc"]

# kit macros with the project's silent behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in each domain"

# scan lockup latches, open while the launching clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-tree branch to the next"

# APB byte address bits
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte address bits are not decoded"

# APB bridge: four-phase request and acknowledge between pclk and clk_root, and the core's
# reset state, each through a two-flop synchronizer (u_sync_core, u_sync_pclk)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.busy", "u_apb.drain_acknowledge", "u_apb.drain_request", "u_rst.core_in_reset"]
modes = ["func"]
reason = "handshake levels and a status level, each held until the other side has seen it"

# the request's payload and the response, loaded only while their handshake holds them still
[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.write_q", "u_apb.wdata_q", "u_apb.response_data", "u_apb.response_error"]
modes = ["func"]
reason = "captured on the synchronized request or acknowledge, while the sending side holds them"

# hand-off abstracts, built by make views from the routed block
[[rebuilt]]
committed = "views/updraft_bgs.lef"
built = "build/handoff/updraft_bgs.lef"

[[rebuilt]]
committed = "views/updraft_bgs_*.lib"
built = "build/handoff/updraft_bgs_*.lib"
