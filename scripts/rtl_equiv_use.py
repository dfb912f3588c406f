# Run by `yosys -y`: a qualified output of one module must not matter to the design while its enable is low
import json
import os

from pyosys import libyosys as ys

design = ys.Design()

STATE = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$ff", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2")


def run(command):
    ys.run_pass(command, design)


def ident(name):
    return ys.IdString(name)


def is_state(kind):
    if kind in STATE:
        return True
    return kind.startswith("$_") and ("DFF" in kind or "LATCH" in kind or kind.startswith("$_SR") or kind == "$_FF_")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def cut_cells(module, target):
    """Registers, latches and boxes become pins: inputs for what they drive and outputs for what they read"""
    counts = {"state": 0, "boxes": 0}
    for name, cell in list(module.cells_.items()):
        kind = cell.type.str()
        if name.str() == target:
            continue
        if kind.startswith("$") and not is_state(kind):
            continue
        counts["state" if kind.startswith("$") else "boxes"] += 1
        for port, sig in list(cell.connections_.items()):
            wire = module.addWire(ident("\\cut.%s.%s" % (plain(name.str()), plain(port.str()))), sig.size())
            if cell.output(port):
                wire.port_input = True
                module.connect(sig, ys.SigSpec(wire))
            else:
                wire.port_output = True
                module.connect(ys.SigSpec(wire), sig)
        module.remove(cell)
    module.fixup_ports()
    return counts


def open_target(module, target, output, enable, lane, flipped):
    """The target's outputs become inputs, with the lane of the output free and its enable bit at 0.
    The flipped copy reads that lane through an exclusive or with a second input."""
    cell = module.cell(ident(target))
    pins = dict(cell.connections_.items())
    out_sig = pins[ident("\\" + output)]
    en_sig = pins[ident("\\" + enable)]
    width = out_sig.size() // en_sig.size()
    value = module.addWire(ident("\\qualified.value"), width)
    flip = module.addWire(ident("\\qualified.flip"), width)
    value.port_input = True
    flip.port_input = True
    for port, sig in pins.items():
        if not cell.output(port):
            wire = module.addWire(ident("\\target.in.%s" % plain(port.str())), sig.size())
            wire.port_output = True
            module.connect(ys.SigSpec(wire), sig)
            continue
        wire = module.addWire(ident("\\target.out.%s" % plain(port.str())), sig.size())
        wire.port_input = True
        for index in range(sig.size()):
            bit = sig.extract(index, 1)
            if port.str() == "\\" + output and index // width == lane:
                offset = index % width
                if flipped:
                    module.addXor(ident("$qualified$xor$%d" % offset), ys.SigSpec(value, offset, 1),
                                  ys.SigSpec(flip, offset, 1), bit)
                else:
                    module.connect(bit, ys.SigSpec(value, offset, 1))
            elif port.str() == "\\" + enable and index == lane:
                module.connect(bit, ys.SigSpec(ys.Const(0, 1)))
            else:
                module.connect(bit, ys.SigSpec(wire, index, 1))
    module.remove(cell)
    module.fixup_ports()
    return width


def main():
    notes = {"errors": [], "lanes": []}
    top = os.environ["EQUIV_TOP"]
    module_name = os.environ["EQUIV_MODULE"]
    work = os.environ["EQUIV_WORK"]
    qualified = [tuple(item.split("=", 1)) for item in os.environ["EQUIV_QUALIFY"].split()]

    # The whole RTL design flat, with the module under test as a box
    run("read_rtlil %s" % os.environ["EQUIV_GOLD"])
    run("hierarchy -top %s" % top)
    run("setattr -mod -unset keep_hierarchy *")
    run("blackbox %s" % module_name)
    run("flatten")
    run("opt_clean")
    base = design.module(ident("\\" + top))
    targets = [name.str() for name, cell in base.cells_.items() if cell.type.str() == "\\" + module_name]
    if len(targets) != 1:
        notes["errors"].append("%d instances of %s in %s" % (len(targets), module_name, top))
    else:
        target = targets[0]
        notes["instance"] = target
        run("async2sync")
        notes.update(cut_cells(base, target))
        run("rename %s use_base" % top)
        base = design.module(ident("\\use_base"))
        for output, enable in qualified:
            cell = base.cell(ident(target))
            out_sig = cell.getPort(ident("\\" + output))
            en_sig = cell.getPort(ident("\\" + enable))
            if out_sig.size() == 0 or en_sig.size() == 0 or out_sig.size() % en_sig.size():
                notes["errors"].append("%s qualified by %s: no such pair of ports on %s" % (output, enable, target))
                continue
            for lane in range(en_sig.size()):
                tag = "%s_%d" % (output, lane)
                for copy, flipped in (("use_plain", False), ("use_flipped", True)):
                    run("copy use_base %s" % copy)
                    open_target(design.module(ident("\\" + copy)), target, output, enable, lane, flipped)
                run("miter -equiv -flatten use_plain use_flipped use_miter")
                # The two copies are one design but for the free lane, so merging shrinks them to its cone
                run("opt -fast use_miter")
                run("opt_expr -mux_undef use_miter")
                run("setundef -zero use_miter")
                run("techmap use_miter")
                run("opt -fast use_miter")
                run("aigmap use_miter")
                run("opt_clean use_miter")
                miter = design.module(ident("\\use_miter"))
                aiger = os.path.join(work, "use.%s.aig" % tag)
                run("setattr -mod -unset top *")
                run("setattr -mod -set top 1 use_miter")
                run("write_aiger -zinit -map %s.map %s" % (aiger, aiger))
                notes["lanes"].append({"output": output, "enable": enable, "lane": lane, "aiger": aiger,
                                       "cells": len(miter.cells_)})
                for name in ("use_plain", "use_flipped", "use_miter"):
                    run("delete %s" % name)
    with open(os.environ["EQUIV_NOTES"], "w") as handle:
        json.dump(notes, handle, indent=1)


main()
