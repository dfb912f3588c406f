# Run by `yosys -y`: the hierarchical netlist against the flat one, registers paired by instance name
import json
import os

from pyosys import libyosys as ys

design = ys.Design()
FLOPS = {"$_DFF_%s%s%s_" % (c, r, v) for c in "NP" for r in "NP" for v in "01"} | {"$_DFF_N_", "$_DFF_P_"}


def run(command):
    ys.run_pass(command, design)


def ident(name):
    return ys.IdString(name)


def read_kit(functional):
    cell_lib = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    sram_dir = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lib"
    if functional:
        run("read_liberty -overwrite -ignore_miss_func %s" % cell_lib)
    run("read_liberty -lib -nooverwrite %s" % cell_lib)
    for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
                  "sky130_sram_1kbyte_1rw1r_8x1024_8"):
        run("read_liberty -lib -nooverwrite %s/%s_TT_1p8V_25C.lib" % (sram_dir, macro))


def cut_flops(module):
    """Every flop becomes an input for its output and one output for each of its inputs"""
    keys = []
    for name, cell in list(module.cells_.items()):
        if cell.type.str() not in FLOPS:
            continue
        key = name.str().lstrip("\\")
        keys.append(key)
        for port, sig in cell.connections_.items():
            if cell.output(port):
                state = module.addWire(ident("\\register.%s" % key), 1)
                state.port_input = True
                module.connect(sig, ys.SigSpec(state))
            else:
                pin = module.addWire(ident("\\register.%s.%s" % (key, port.str().lstrip("\\"))), 1)
                pin.port_output = True
                module.connect(ys.SigSpec(pin), sig)
        module.remove(cell)
    module.fixup_ports()
    return set(keys)


def main():
    notes = {"errors": []}

    # Instance names as the netlist stage makes them, kit cells still boxes
    read_kit(functional=False)
    run("read_verilog -defer %s" % os.environ["EQUIV_HIER"])
    run("hierarchy -check -top updraft_bgs")
    run("setattr -mod -unset keep_hierarchy")
    run("flatten -noscopeinfo")
    run("rename -top hier")
    run("design -stash hier")
    read_kit(functional=False)
    run("read_verilog %s" % os.environ["EQUIV_FLAT"])
    run("hierarchy -check -top updraft_bgs")
    run("rename -top flat")
    run("design -stash flat")

    # Cell functions, then both sides flattened into gates
    read_kit(functional=True)
    run("design -copy-from hier -as hier hier")
    run("design -copy-from flat -as flat flat")
    # no opt_clean before the cut, which would drop the registers that the netlist stage removed
    run("flatten hier flat")

    flops = {}
    for side in ("hier", "flat"):
        module = design.module(ident("\\" + side))
        flops[side] = cut_flops(module)
        run("expose -evert %s c:* %%i" % side)
        run("setundef -undriven -zero %s" % side)

    # Registers that the netlist stage removed: their inputs are not compared, and their outputs
    # stay inputs of the hierarchical side that the flat side must not need
    removed = flops["hier"] - flops["flat"]
    added = flops["flat"] - flops["hier"]
    if added:
        notes["errors"].append("%d flops only in the flat netlist, for example %s" % (len(added), sorted(added)[:5]))
    hier = design.module(ident("\\hier"))
    flat = design.module(ident("\\flat"))
    pins = {}
    for name, wire in hier.wires_.items():
        if wire.port_output and name.str().startswith("\\register."):
            pins.setdefault(name.str()[len("\\register."):].rsplit(".", 1)[0], []).append(wire)
    for key in removed:
        for wire in pins.get(key, []):
            wire.port_output = False
        spare = flat.addWire(ident("\\register.%s" % key), 1)
        spare.port_input = True
    hier.fixup_ports()
    flat.fixup_ports()

    hier_ports = {w.name.str() for w in hier.wires_.values() if w.port_input or w.port_output}
    flat_ports = {w.name.str() for w in flat.wires_.values() if w.port_input or w.port_output}
    if hier_ports != flat_ports:
        notes["errors"].append("ports differ: %s" % sorted(hier_ports ^ flat_ports)[:10])
    # a kit flop holds two state elements (Q and its inverse), so flops are counted by instance
    def instances(keys):
        return {key.rsplit(".$auto$", 1)[0] for key in keys}

    notes["matched_flops"] = len(instances(flops["flat"] & flops["hier"]))
    notes["removed_flops"] = len(instances(removed))
    notes["removed"] = sorted(instances(removed))
    notes["compared_outputs"] = sum(w.width for w in flat.wires_.values() if w.port_output)

    if not notes["errors"]:
        run("miter -equiv -flatten hier flat miter")
        run("hierarchy -top miter")
        run("techmap")
        run("aigmap")
        run("opt_clean")
        run("write_aiger -zinit %s" % os.path.join(os.environ["EQUIV_WORK"], "flat.aig"))
    with open(os.path.join(os.environ["EQUIV_WORK"], "flat.json"), "w") as handle:
        json.dump(notes, handle, indent=1)


main()
