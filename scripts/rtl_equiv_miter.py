# Run by `yosys -y`: the miter of one module, RTL against netlist, written as AIGER for ABC
import json
import os
import re
import sys

from pyosys import libyosys as ys

design = ys.Design()

# Fine registers of the kit's flops after read_liberty, and the coarse ones of the RTL
FINE_RESET = {"$_DFF_%s%s%s_" % (c, r, v) for c in "NP" for r in "NP" for v in "01"}
FINE_PLAIN = {"$_DFF_N_", "$_DFF_P_"}
COARSE = {"$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe"}
OTHER_STATE = {"$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$sdff", "$sdffe", "$sdffce",
               "$ff", "$mem", "$mem_v2"}


def run(command):
    ys.run_pass(command, design)


def ident(name):
    return ys.IdString(name)


def bit_key(bit):
    if bit.wire is None:
        return ("const", int(bit.data == ys.State.S1))
    return (bit.wire.name.str(), bit.offset)


def set_attribute(obj, name, value):
    # the attribute dictionary comes back as a copy, so it is written back whole
    attributes = obj.attributes
    attributes[ident(name)] = value
    obj.attributes = attributes


class BitMap:
    """Union-find over a module's connections, standing in for SigMap"""

    def __init__(self, module):
        self.parent = {}
        self.ports = set()
        for name, wire in module.wires_.items():
            if wire.port_input:
                for offset in range(wire.width):
                    self.ports.add((name.str(), offset))
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.union(bit_key(a), bit_key(b))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra == rb:
            return
        # constants and input ports stay the representative
        if ra[0] == "const" or ra in self.ports:
            self.parent[rb] = ra
        else:
            self.parent[ra] = rb


def registers(module):
    return [(name.str(), cell) for name, cell in module.cells_.items()
            if cell.type.str() in COARSE or cell.type.str() in FINE_RESET or cell.type.str() in FINE_PLAIN]


def register_bits(module):
    return sum(cell.getPort(ident("\\Q")).size() for _, cell in registers(module))


def unsupported_state(module):
    found = []
    for name, cell in module.cells_.items():
        kind = cell.type.str()
        fine_state = kind.startswith("$_") and ("DFF" in kind or "LATCH" in kind or kind.startswith("$_SR"))
        if kind in OTHER_STATE or (fine_state and kind not in FINE_RESET and kind not in FINE_PLAIN):
            found.append("%s (%s)" % (name.str(), kind))
    return found


def register_names(module, side):
    """Name of each register bit as the RTL spells it, by cell and bit"""
    names = {}
    for name, cell in registers(module):
        q = cell.getPort(ident("\\Q")).to_sigbit_vector()
        if side == "gold":
            for index, bit in enumerate(q):
                if bit.wire is None or not bit.wire.name.str().startswith("\\"):
                    continue
                wire = bit.wire
                base = wire.name.str()[1:]
                names[(name, index)] = base if wire.width == 1 else "%s[%d]" % (base, bit.offset + wire.start_offset)
        else:
            # netlist flops are named after the RTL register, with a suffix that starts at the first $
            plain = name[len("$flatten\\"):] if name.startswith("$flatten\\") else name
            names[(name, 0)] = plain.lstrip("\\").split("$", 1)[0]
    return names


def reset_values(module):
    """Reset value of every register with an asynchronous reset, by cell name"""
    values = {}
    errors = []
    for name, cell in registers(module):
        kind = cell.type.str()
        if kind in {"$adff", "$adffe"}:
            values[name] = cell.getParam(ident("\\ARST_VALUE")).as_string()[::-1]
        elif kind in {"$aldff", "$aldffe"}:
            # the front end writes an asynchronous reset as a load of a constant
            load = cell.getPort(ident("\\AD"))
            if load.is_fully_const():
                values[name] = load.as_const().as_string()[::-1]
            else:
                errors.append("%s (%s with a variable load)" % (name, kind))
        elif kind in FINE_RESET:
            values[name] = kind[-2]
    return values, errors


def constant_inputs(module, values):
    """Registers without reset whose input is a constant start with it.

    Their power-up value is unknown in the RTL, and synthesis replaces them by that constant.
    """
    count = 0
    for name, cell in registers(module):
        if name in values or cell.type.str() in FINE_RESET:
            continue
        d = cell.getPort(ident("\\D")).to_sigbit_vector()
        if not any(bit.wire is None and bit.data in (ys.State.S0, ys.State.S1) for bit in d):
            continue
        values[name] = "".join("1" if bit.wire is None and bit.data == ys.State.S1 else
                               "0" if bit.wire is None and bit.data == ys.State.S0 else "x" for bit in d)
        count += sum(1 for state in values[name] if state != "x")
    return count


def apply_reset_values(module, values):
    """Start those registers in their reset state. async2sync keeps cell names but drops init values."""
    by_wire = {}
    for cell_name, value in values.items():
        q = module.cell(ident(cell_name)).getPort(ident("\\Q")).to_sigbit_vector()
        for bit, state in zip(q, value):
            if state == "x":
                continue
            wire_name, offset = bit_key(bit)
            by_wire.setdefault(wire_name, {})[offset] = state
    count = 0
    for wire_name, states in by_wire.items():
        wire = module.wire(ident(wire_name))
        text = "".join(states.get(offset, "x") for offset in reversed(range(wire.width)))
        set_attribute(wire, "\\init", ys.Const.from_string(text))
        count += len(states)
    return count


def clock_of(cell):
    kind = cell.type.str()
    if kind in FINE_RESET or kind in FINE_PLAIN:
        return cell.getPort(ident("\\C")).to_sigbit_vector()[0], kind[6] == "P"
    return cell.getPort(ident("\\CLK")).to_sigbit_vector()[0], cell.getParam(ident("\\CLK_POLARITY")).as_bool()


def clock_domains(module, steps):
    """Give each clock its own step input, so that clocks tick in any order. Returns stray clocks."""
    bits = BitMap(module)
    domains = {}
    stray = []
    for name, cell in registers(module):
        clock, polarity = clock_of(cell)
        root = bits.find(bit_key(clock))
        if root not in bits.ports:
            stray.append("%s clocked by %s" % (name, root))
            continue
        domains.setdefault((root, polarity), []).append(cell)
    if steps:
        for (root, polarity), cells in domains.items():
            step_name = "\\clock_step.%s%s" % (root[0].lstrip("\\"), "" if polarity else ".negedge")
            step = module.wire(ident(step_name)) or module.addWire(ident(step_name), 1)
            step.port_input = True
            for cell in cells:
                d = cell.getPort(ident("\\D"))
                q = cell.getPort(ident("\\Q"))
                held = module.addWire(ident("$clock_step$%s" % cell.name.str()), d.size())
                module.addMux(ident("$clock_step_mux$%s" % cell.name.str()), q, d, ys.SigSpec(step), ys.SigSpec(held))
                cell.setPort(ident("\\D"), ys.SigSpec(held))
        module.fixup_ports()
    names = sorted("%s%s" % (root[0].lstrip("\\"), "" if polarity else " (falling)") for root, polarity in domains)
    return names, stray


def cut_registers(module, pairs):
    """Turn the named register bits into an input (state) and an output (next state)"""
    by_cell = {}
    for (cell_name, index), name in pairs.items():
        by_cell.setdefault(cell_name, {})[index] = name
    for cell_name, bits in by_cell.items():
        cell = module.cell(ident(cell_name))
        q = cell.getPort(ident("\\Q"))
        d = cell.getPort(ident("\\D"))
        kept = module.addWire(ident("$cut_q$%s" % cell_name), q.size())
        cell.setPort(ident("\\Q"), ys.SigSpec(kept))
        for index in range(q.size()):
            if index in bits:
                state = module.addWire(ident("\\register.%s" % bits[index]), 1)
                state.port_input = True
                following = module.addWire(ident("\\register_next.%s" % bits[index]), 1)
                following.port_output = True
                module.connect(q.extract(index, 1), ys.SigSpec(state))
                module.connect(ys.SigSpec(following), d.extract(index, 1))
            else:
                module.connect(q.extract(index, 1), ys.SigSpec(kept, index, 1))
    module.fixup_ports()


def free_bits(module, values, cut_bits):
    """Register bits with no reset and no constant start, by cell and bit"""
    found = []
    for name, cell in registers(module):
        value = values.get(name)
        for index in range(cell.getPort(ident("\\Q")).size()):
            if (name, index) in cut_bits:
                continue
            if value is None or value[index] == "x":
                found.append((name, index))
    return found


def power_up_names(free, names):
    """Input name of each free bit. A name found once on each side is one input for both. The other
    RTL bits keep 0, which is one of their legal power-up values."""
    counts = {}
    for side in free:
        for key in free[side]:
            name = names[side].get(key)
            if name:
                counts.setdefault(name, {"gold": 0, "gate": 0})[side] += 1
    shared = {name for name, count in counts.items() if count["gold"] == 1 and count["gate"] == 1}
    inputs = {}
    for side in free:
        inputs[side] = {}
        for key in free[side]:
            name = names[side].get(key)
            if name in shared:
                inputs[side][key] = "\\power_up.%s" % name
            elif side == "gold":
                continue
            else:
                inputs[side][key] = "\\power_up.%s.%s[%d]" % (side, key[0].lstrip("\\"), key[1])
    return inputs, len(shared)


def add_power_up(module, inputs, all_inputs):
    """Each free bit reads its power-up input in the first cycle and its register after that"""
    first = module.addWire(ident("$power_up$first"), 1)
    set_attribute(first, "\\init", ys.Const(1, 1))
    module.addFf(ident("$power_up$first_ff"), ys.SigSpec(ys.Const(0, 1)), ys.SigSpec(first))
    wires = {}
    for name in sorted(all_inputs):
        wire = module.addWire(ident(name), 1)
        wire.port_input = True
        wires[name] = wire
    by_cell = {}
    for (cell_name, index), name in inputs.items():
        by_cell.setdefault(cell_name, {})[index] = name
    for cell_name, bits in by_cell.items():
        cell = module.cell(ident(cell_name))
        q = cell.getPort(ident("\\Q"))
        held = module.addWire(ident("$power_up$q$%s" % cell_name), q.size())
        cell.setPort(ident("\\Q"), ys.SigSpec(held))
        for index in range(q.size()):
            if index in bits:
                module.addMux(ident("$power_up$mux$%s$%d" % (cell_name, index)), ys.SigSpec(held, index, 1),
                              ys.SigSpec(wires[bits[index]]), ys.SigSpec(first), q.extract(index, 1))
            else:
                module.connect(q.extract(index, 1), ys.SigSpec(held, index, 1))
    module.fixup_ports()


def qualify_outputs(module, qualified):
    """Hold each lane of a qualified output at 0 while its enable bit is low"""
    for output, enable in qualified:
        port = module.wire(ident("\\" + output))
        select = module.wire(ident("\\" + enable))
        if port is None or select is None or not port.port_output or not select.port_output \
                or port.width % select.width:
            return "%s qualified by %s: no such pair of outputs" % (output, enable)
        lane = port.width // select.width
        module.rename(port, ident("$qualified$" + output))
        port.port_output = False
        masked = module.addWire(ident("\\" + output), port.width)
        masked.port_output = True
        for index in range(select.width):
            module.addMux(ident("$qualified$mux$%s$%d" % (output, index)), ys.SigSpec(ys.Const(0, lane)),
                          ys.SigSpec(port, index * lane, lane), ys.SigSpec(select, index, 1),
                          ys.SigSpec(masked, index * lane, lane))
    module.fixup_ports()
    return None


def unknown_constants(module):
    found = []
    for name, cell in module.cells_.items():
        for port, sig in cell.connections_.items():
            if cell.input(port) and any(b.wire is None and b.data not in (ys.State.S0, ys.State.S1)
                                        for b in sig.to_sigbit_vector()):
                found.append("%s %s.%s" % (cell.type.str(), name.str(), port.str()))
    for left, right in module.connections():
        if any(b.wire is None and b.data not in (ys.State.S0, ys.State.S1) for b in right.to_sigbit_vector()):
            found.append("connection to %s" % left.to_sigbit_vector()[0].wire.name.str())
    return found


def main():
    gold_file = os.environ["EQUIV_GOLD"]
    gate_file = os.environ["EQUIV_GATE"]
    module_name = os.environ["EQUIV_MODULE"]
    aiger_file = os.environ["EQUIV_AIGER"]
    notes_file = os.environ["EQUIV_NOTES"]
    cut = os.environ.get("EQUIV_CUT") == "1"
    notes = {"module": module_name, "method": "cut" if cut else "sequential", "errors": []}

    # Netlist side
    run("read_rtlil %s" % gate_file)
    run("hierarchy -top %s" % module_name)
    run("expose -evert A:top c:* %i")
    run("rename -top gate")
    run("design -stash gate")

    # RTL side
    run("read_rtlil %s" % gold_file)
    run("hierarchy -top %s" % module_name)
    run("expose -evert A:top c:* %i")
    run("rename -top gold")
    run("design -copy-from gate -as gate gate")
    run("setattr -mod -unset keep_hierarchy *")

    # A register without reset powers up unknown. Where its input is constant, or made constant by
    # other such registers, synthesis drops it for that constant, which is one legal power-up value,
    # so the RTL side takes the same value here. opt_dff needs the enables to see such registers in
    # memories, and dffunmap takes the enables and synchronous resets out again.
    before = set(register_names(design.module(ident("\\gold")), "gold").values())
    notes["gold_rtl_registers"] = register_bits(design.module(ident("\\gold")))
    remaining = None
    while remaining != register_bits(design.module(ident("\\gold"))):
        remaining = register_bits(design.module(ident("\\gold")))
        run("opt_expr -keepdc gold")
        run("opt_dff gold")
        run("opt_clean gold")
    run("dffunmap gold")

    # Multipliers of different structure are slow to compare, so the RTL side takes the structure
    # that synthesis starts from (alumacc, then techmap below).
    run("alumacc gold")

    # Registers of each side on their own
    names = {}
    for side in ("gold", "gate"):
        module = design.module(ident("\\" + side))
        notes[side + "_inputs"] = sum(w.width for w in module.wires_.values() if w.port_input)
        notes[side + "_outputs"] = sum(w.width for w in module.wires_.values() if w.port_output)
        notes[side + "_boxed_pins"] = sum(w.width for w in module.wires_.values()
                                          if "." in w.name.str() and (w.port_input or w.port_output))
        bad = unsupported_state(module)
        if bad:
            notes["errors"].append("%s has unsupported state elements: %s" % (side, ", ".join(bad[:10])))
        names[side] = register_names(module, side)
        if side == "gold":
            notes["gold_constant_names"] = sorted(before - set(names[side].values()))
            notes["gold_memory_bits"] = sum(cell.getPort(ident("\\Q")).size() for name, cell in registers(module)
                                            if name.startswith("$memory"))
            notes["gold_names"] = sorted(set(names[side].values()))
        notes[side + "_registers"] = register_bits(module)

    # Pair by name where every netlist bit of a register has an RTL bit of the same name, with the
    # same start value. RTL bits that synthesis removed stay as state. A recoded state machine keeps
    # its name but gains bits, so it is left to the proof without pairs.
    pairs = {"gold": {}, "gate": {}}
    if cut:
        # A memory of the RTL maps to one wide register named after word 0, which the netlist may
        # hold as one register per word instead (odd_i[0][13] against odd_i[1][1])
        word_bits = {}
        for name in names["gate"].values():
            match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
            if match:
                word_bits.setdefault(match.group(1), set()).add((int(match.group(2)), int(match.group(3))))
        for key, name in list(names["gold"].items()):
            match = re.match(r"^(.*)\[0\]\[(\d+)\]$", name)
            if match and key[0].startswith("$memory\\") and match.group(1) in word_bits:
                words = word_bits[match.group(1)]
                if any(word > 0 for word, _ in words):
                    width = 1 + max(bit for _, bit in words)
                    index = int(match.group(2))
                    names["gold"][key] = "%s[%d][%d]" % (match.group(1), index // width, index % width)
        by_name = {side: {name: key for key, name in names[side].items()} for side in names}
        widths = {}
        for side in by_name:
            for name in by_name[side]:
                base = re.sub(r"\[\d+\]$", "", name)
                widths.setdefault(base, {"gold": set(), "gate": set()})[side].add(name)
        for base, members in widths.items():
            if members["gate"] and members["gate"] <= members["gold"]:
                for name in members["gate"]:
                    pairs["gold"][by_name["gold"][name]] = name
                    pairs["gate"][by_name["gate"][name]] = name

    for side in ("gold", "gate"):
        module = design.module(ident("\\" + side))
        values, errors = reset_values(module)
        notes["errors"] += ["%s: %s" % (side, error) for error in errors]
        if side == "gold":
            notes["constant_start_bits"] = constant_inputs(module, values)
        run("dffunmap %s" % side)
        module = design.module(ident("\\" + side))
        domains, stray = clock_domains(module, steps=False)
        notes[side + "_clocks"] = domains
        if stray:
            notes["errors"].append("%s: clock not from an input: %s" % (side, "; ".join(stray[:10])))
        notes[side + "_reset_values"] = values

    # A pair whose two bits start differently is no pair
    if cut:
        start = {}
        for side in ("gold", "gate"):
            for key, name in pairs[side].items():
                value = notes[side + "_reset_values"].get(key[0])
                state = value[key[1]] if value else "0"
                start.setdefault(name, {})[side] = "0" if state == "x" else state
        dropped = {name for name, value in start.items() if value.get("gold") != value.get("gate")}
        for side in ("gold", "gate"):
            pairs[side] = {key: name for key, name in pairs[side].items() if name not in dropped}
        notes["pairs_dropped_for_start_value"] = sorted(dropped)

    # Netlist registers without reset power up at any value. The RTL bit of the same name takes the
    # same value, and the other RTL bits without reset stay at 0.
    free_start = os.environ.get("EQUIV_FREE_START") == "1"
    power_up = {"gold": {}, "gate": {}}
    if free_start:
        free = {side: free_bits(design.module(ident("\\" + side)), notes[side + "_reset_values"], pairs[side])
                for side in ("gold", "gate")}
        power_up, notes["power_up_shared_bits"] = power_up_names(free, names)
        notes["power_up_gold_bits"] = len(power_up["gold"])
        notes["power_up_gate_bits"] = len(free["gate"])
    power_up_inputs = set(power_up["gold"].values()) | set(power_up["gate"].values())

    qualified = [tuple(item.split("=", 1)) for item in os.environ.get("EQUIV_QUALIFY", "").split()]
    notes["qualified_outputs"] = ["%s=%s" % item for item in qualified]

    multiple = len(set(notes["gold_clocks"]) | set(notes["gate_clocks"])) > 1
    for side in ("gold", "gate"):
        module = design.module(ident("\\" + side))
        clock_domains(module, steps=multiple)
        run("async2sync %s" % side)
        run("dffunmap %s" % side)
        module = design.module(ident("\\" + side))
        if free_start:
            add_power_up(module, power_up[side], power_up_inputs)
        if qualified:
            error = qualify_outputs(module, qualified)
            if error:
                notes["errors"].append("%s: %s" % (side, error))
        values = notes.pop(side + "_reset_values")
        notes[side + "_reset_bits"] = apply_reset_values(module, values)
        if cut:
            cut_registers(module, pairs[side])
        compared = os.environ.get("EQUIV_OUTPUTS", "").split()
        if compared:
            # Only the named outputs reach the miter (a narrowing aid of rtl_equiv.py --outputs). The
            # next state of every cut register stays compared, or a cut proof would assume what it skips.
            ports = {wire.name.str()[1:] for wire in module.wires_.values() if wire.port_output}
            for name in sorted(set(compared) - ports):
                notes["errors"].append("%s: no output %s" % (side, name))
            for wire in list(module.wires_.values()):
                if wire.port_output and wire.name.str()[1:] not in compared \
                        and not wire.name.str().startswith("\\register_next."):
                    wire.port_output = False
            module.fixup_ports()
    for side in ("gold", "gate"):
        keys = [(name, index) for name, cell in registers(design.module(ident("\\" + side)))
                for index in range(cell.getPort(ident("\\Q")).size())]
        notes[side + "_unpaired"] = sorted(names[side].get(key, "%s[%d]" % key) for key in keys
                                           if key not in pairs[side])
    notes["paired_bits"] = len(pairs["gold"])
    notes["sequential_gold_bits"] = notes["gold_registers"] - len(pairs["gold"])
    notes["sequential_gate_bits"] = notes["gate_registers"] - len(pairs["gate"])

    if notes["errors"]:
        with open(notes_file, "w") as handle:
            json.dump(notes, handle, indent=1)
        sys.exit(1)

    # Compared ports must match exactly, or miter stops with an error. EQUIV_RTLIL also writes the
    # miter with both sides' outputs, for reading a counterexample with sat -show-ports.
    make_outputs = "-make_outputs " if os.environ.get("EQUIV_RTLIL") else ""
    run("miter -equiv -flatten %sgold gate miter" % make_outputs)
    run("hierarchy -top miter")
    run("flatten")
    run("opt_clean")
    run("techmap")
    run("opt_clean")

    # Unknown constants of the RTL, some only made by techmap (out-of-range reads), are don't-cares.
    # A multiplexer input that is unknown takes the other input and every other unknown becomes 0.
    # Each is one legal value, so a netlist that matches implements the RTL.
    notes["unknown_constants"] = len(unknown_constants(design.module(ident("\\miter"))))
    run("opt_expr -mux_undef")
    notes["zeroed_unknowns"] = len(unknown_constants(design.module(ident("\\miter"))))
    run("setundef -zero")
    run("setundef -init -zero")
    run("aigmap")
    run("opt_clean")
    miter = design.module(ident("\\miter"))
    notes["miter_inputs"] = sum(w.width for w in miter.wires_.values() if w.port_input)
    run("write_aiger -zinit %s" % aiger_file)
    if os.environ.get("EQUIV_RTLIL"):
        run("write_rtlil %s" % os.environ["EQUIV_RTLIL"])

    with open(notes_file, "w") as handle:
        json.dump(notes, handle, indent=1)


main()
