# Floorplan check of a placed database against the flow settings.
# Run as: openroad -python -exit scripts/check_floorplan.py DATABASE SETTINGS
# DATABASE is an .odb, or a .def read with the LEFs listed in the LEFS environment variable.
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech


def read_settings(path):
    settings = {}
    pending = ""
    for line in open(path):
        line = pending + line.split("#", 1)[0] if not pending else pending + line
        if line.count("{") > line.count("}"):
            pending = line
            continue
        pending = ""
        match = re.match(r"\s*set\s+(\w+)\s+(.*\S)\s*$", line, re.S)
        if match:
            value = match.group(2).strip()
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


database, settings_path = sys.argv[1], sys.argv[2]
settings = read_settings(settings_path)
tech = Tech()
design = Design(tech)
if database.endswith(".def"):
    for lef in os.environ["LEFS"].split():
        tech.readLef(lef)
    design.readDef(database)
else:
    design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


# Outline
die = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
die_box = block.getDieArea()
die_x1, die_y1 = die_box.xMax(), die_box.yMax()
inner = [p for p in die if 0 < p[0] < die_x1 and 0 < p[1] < die_y1]
report("outline", len(set(die)) == 6 and len(inner) == 1,
       f"{len(set(die))} vertices, notch corner {[(um(x), um(y)) for x, y in inner]}")
if len(inner) != 1:
    sys.exit(1)
die_notch_x, die_notch_y = inner[0]

properties = {}
for name in ("core_x0", "core_y0", "core_x1", "core_y1", "core_notch_x", "core_notch_y"):
    found = odb.dbIntProperty.find(block, name)
    properties[name] = found.getValue() if found else None
margin = float(settings["core_margin"])
if None in properties.values():
    # A DEF carries no properties, so the die outline inset by core_margin stands in
    inset = int(margin * dbu)
    properties = {"core_x0": inset, "core_y0": inset, "core_x1": die_x1 - inset, "core_y1": die_y1 - inset,
                  "core_notch_x": die_notch_x - inset, "core_notch_y": die_notch_y - inset}
    print(f"NOTE core outline taken from the die outline less core_margin ({margin} um)")
x0, y0 = properties["core_x0"], properties["core_y0"]
x1, y1 = properties["core_x1"], properties["core_y1"]
notch_x, notch_y = properties["core_notch_x"], properties["core_notch_y"]
report("core inset", all(0 < um(gap) <= margin + 4 for gap in
                         (x0, y0, die_x1 - x1, die_y1 - y1, die_notch_x - notch_x, die_notch_y - notch_y)),
       f"core L inset from the die by {margin} to {margin + 4} um (row and site snapping)")
l_area = (x1 - x0) * (notch_y - y0) + (notch_x - x0) * (y1 - notch_y)


def in_core(box):
    if box.xMin() < x0 or box.yMin() < y0 or box.xMax() > x1 or box.yMax() > y1:
        return False
    return not (box.xMax() > notch_x and box.yMax() > notch_y)


# Utilization
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
# Filler and decap cells are left out, taps too
cells = [inst for inst in insts if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
         and "__decap_" not in inst.getMaster().getName() and "__fill_" not in inst.getMaster().getName()]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros + cells)
utilization = area / l_area
target = float(settings["utilization"])
ceiling = float(settings["utilization_limit"])
report("utilization", target - 0.05 <= utilization <= ceiling,
       f"{100 * utilization:.1f}% of the L core ({um(um(l_area)) / 1e6:.3f} mm2), "
       f"plan {100 * target:.0f}% at floorplan, at most {100 * ceiling:.0f}% placed")

# Macros
orientations = settings["macro_orientations"]
outside = [m.getName() for m in macros if not in_core(m.getBBox())]
report("macros inside", not outside and len(macros) > 0, f"{len(macros)} macros, outside the L core: {outside}")
turned = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in orientations]
report("macro orientation", not turned, f"allowed {orientations}, other: {turned}")
overlapping = []
for index, first in enumerate(macros):
    a = first.getBBox()
    for second in macros[index + 1:]:
        b = second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            overlapping.append(f"{first.getName()}/{second.getName()}")
report("macro overlap", not overlapping, f"overlapping: {overlapping}")


def data_edges(macro):
    # An edge that carries eight or more data bus pins (din, dout)
    count = {}
    box = macro.getBBox()
    for iterm in macro.getITerms():
        if not re.match(r"d(in|out)\d", iterm.getMTerm().getName()):
            continue
        pin = iterm.getBBox()
        centre_x, centre_y = (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2
        distances = {"W": centre_x - box.xMin(), "E": box.xMax() - centre_x,
                     "S": centre_y - box.yMin(), "N": box.yMax() - centre_y}
        edge = min(distances, key=distances.get)
        count[edge] = count.get(edge, 0) + 1
    return {edge for edge, number in count.items() if number >= 8}


channel = float(settings["macro_channel"])
data_channel = float(settings["data_channel"])
narrow = []
for index, first in enumerate(macros):
    a = first.getBBox()
    for second in macros[index + 1:]:
        b = second.getBBox()
        if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
            gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            facing = ("N", "S") if b.yMin() >= a.yMax() else ("S", "N")
        elif min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
            gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            facing = ("E", "W") if b.xMin() >= a.xMax() else ("W", "E")
        else:
            continue
        both_data = facing[0] in data_edges(first) and facing[1] in data_edges(second)
        need = data_channel if both_data else channel
        if um(gap) < need:
            narrow.append(f"{first.getName()}/{second.getName()} {um(gap):.1f} < {need:.0f} um")
    right = notch_x if a.yMax() > notch_y else x1
    top = notch_y if a.xMax() > notch_x else y1
    for side, gap in (("W", a.xMin() - x0), ("S", a.yMin() - y0), ("E", right - a.xMax()), ("N", top - a.yMax())):
        if um(gap) < channel:
            narrow.append(f"{first.getName()} to core edge {side} {um(gap):.1f} < {channel:.0f} um")
report("macro channels", not narrow, f"at least {channel:.0f} um, {data_channel:.0f} um between data edges: {narrow}")

taps = [inst.getBBox() for inst in insts if inst.getMaster().getType() == "CORE_WELLTAP"]
bare = []
for macro in macros:
    a = macro.getBBox()
    depth = int(channel * dbu)
    strips = {"W": (a.xMin() - depth, a.yMin(), a.xMin(), a.yMax()), "E": (a.xMax(), a.yMin(), a.xMax() + depth, a.yMax()),
              "S": (a.xMin(), a.yMin() - depth, a.xMax(), a.yMin()), "N": (a.xMin(), a.yMax(), a.xMax(), a.yMax() + depth)}
    for side, (sx0, sy0, sx1, sy1) in strips.items():
        if not any(sx0 <= t.xMin() and t.xMax() <= sx1 and sy0 <= t.yMin() and t.yMax() <= sy1 for t in taps):
            bare.append(f"{macro.getName()} {side}")
report("channel taps", not bare, f"rows with taps beside every macro edge, missing: {bare}")

halo = float(settings["macro_halo"])
no_halo = []
for macro in macros:
    box = macro.getHalo()
    if box is None or min(um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())) < halo:
        no_halo.append(macro.getName())
report("keep-outs", not no_halo, f"halo of {halo} um on every macro, missing: {no_halo}")
intruders = 0
for cell in cells:
    c = cell.getBBox()
    for macro in macros:
        m = macro.getBBox()
        h = int(halo * dbu)
        if c.xMin() < m.xMax() + h and m.xMin() - h < c.xMax() and c.yMin() < m.yMax() + h and m.yMin() - h < c.yMax():
            intruders += 1
            break
report("keep-out use", intruders == 0, f"{intruders} cells inside a macro keep-out")

# Pins
sides = settings["pin_sides"]
pin_layers = settings["pin_layers"]


def pin_side(box):
    centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    tolerance = 2 * dbu
    if centre_y < tolerance:
        return "south"
    if centre_x < tolerance:
        return "west"
    if centre_y > die_y1 - tolerance:
        return "north"
    if centre_x > die_x1 - tolerance:
        return "east"
    if abs(centre_y - die_notch_y) < tolerance and centre_x > die_notch_x:
        return "notch_south"
    if abs(centre_x - die_notch_x) < tolerance and centre_y > die_notch_y:
        return "notch_west"
    return "inside"


misplaced = []
wrong_layer = []
signal_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    expected = next((sides[i + 1] for i in range(0, len(sides), 2) if fnmatch.fnmatchcase(bterm.getName(), sides[i])), None)
    for bpin in bterm.getBPins():
        side = pin_side(bpin.getBBox())
        if side != expected:
            misplaced.append(f"{bterm.getName()} on {side}, planned {expected}")
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() not in pin_layers:
                wrong_layer.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    if not bterm.getBPins():
        misplaced.append(f"{bterm.getName()} unplaced")
report("pin sides", not misplaced and signal_pins > 0, f"{signal_pins} signal pins, off plan: {misplaced[:10]}")
report("pin layers", not wrong_layer, f"allowed {pin_layers}, other: {wrong_layer[:10]}")

clock_pin = block.findBTerm("clk_root").getBPins()[0].getBBox()
clock_x = (clock_pin.xMin() + clock_pin.xMax()) / 2
banks = [block.findInst(f"surv_bank{i}.u_macro").getBBox() for i in (0, 1)]
between = min(b.xMax() for b in banks) <= clock_x <= max(b.xMin() for b in banks)
report("clk_root pin", between and abs(um(clock_x) / um(die_x1) - 0.38) < 0.02,
       f"x = {um(clock_x):.1f} um ({um(clock_x) / um(die_x1):.3f} W), between the survivor banks: {between}")

# Clock reach
reach = float(settings["clock_reach"])
clock_y = (clock_pin.yMin() + clock_pin.yMax()) / 2
far = []
for inst in insts:
    master = inst.getMaster()
    if not (master.isSequential() or master.isBlock()):
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() != "CLOCK" and not (master.isSequential() and iterm.getMTerm().getName() == "CLK"):
            continue
        pin = iterm.getBBox()
        distance = abs((pin.xMin() + pin.xMax()) / 2 - clock_x) + abs((pin.yMin() + pin.yMax()) / 2 - clock_y)
        if um(distance) > reach:
            far.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {um(distance):.0f} um")
report("clock reach", not far, f"clocked pins within {reach:.0f} um of clk_root: {len(far)} beyond {far[:5]}")

# Routing layers
layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getDB().getTech().getLayers()
               if layer.getType() == "ROUTING"}
top_signal = settings["max_routing_layer"]
top_supply = settings["max_supply_layer"]
report("routing layer settings", settings["min_routing_layer"] == "met1" and top_signal == "met4" and top_supply == "met5",
       f"signals {settings['min_routing_layer']} to {top_signal}, supplies up to {top_supply}")
high_signal = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
        layer = shape.getTechLayer()
        if layer is not None and layer_order.get(layer.getName(), 0) > layer_order[top_signal]:
            high_signal.add(net.getName())
high_special = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layers = [box.getTechLayer()] if not box.isVia() else []
            for layer in layers:
                level = layer_order.get(layer.getName(), 0)
                if level > layer_order[top_supply] or (level > layer_order[top_signal]
                                                       and net.getSigType() not in ("POWER", "GROUND")):
                    high_special.add(net.getName())
report("routing layers", not high_signal and not high_special,
       f"signal nets above {top_signal}: {sorted(high_signal)[:5]}, special wires off their layers: {sorted(high_special)[:5]}")

# Scan chains
# SCAN_STITCHED=1 asks for complete chains, as after the flow's scan stage
stitched = settings["scan_stitched"] == "1" or os.environ.get("SCAN_STITCHED") == "1"
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
fed = [inst for inst in scan_flops if inst.findITerm("SCD").getNet() is not None]
if not stitched:
    report("scan chains", not fed,
           f"not stitched at this stage (scan_stitched 0): {len(scan_flops)} scan flops, {len(fed)} with a scan input")
else:
    # Each chain is followed from scan_in to the next scan input, lockup latch or scan_out,
    # searching through buffer trees, since a flop's output also feeds functional logic.
    # Long scan_in nets carry up to 9 repeaters from run 015 on, so the search goes 32 deep.
    def next_hop(net, index):
        frontier = [net]
        visited = set()
        for _ in range(32):
            following = []
            for current in frontier:
                if current.getName() in visited:
                    continue
                visited.add(current.getName())
                if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
                    return "end", None
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    name = iterm.getMTerm().getName()
                    master = inst.getMaster().getName()
                    if name == "SCD":
                        return "flop", inst.findITerm("Q").getNet()
                    if name == "D" and "__dlxtn_" in master:
                        return "latch", inst.findITerm("Q").getNet()
                    if name == "A" and re.search(r"__(buf|clkbuf|and2|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_", master):
                        out = inst.findITerm("X").getNet()
                        if out is not None:
                            following.append(out)
            frontier = following
        return None, None

    lengths = []
    ends = []
    for index in range(int(settings["scan_chains"])):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        end = None
        for _ in range(len(scan_flops) + 100):
            if net is None:
                break
            kind, net = next_hop(net, index)
            if kind == "flop":
                length += 1
            elif kind == "end":
                end = "scan_out"
                break
            elif kind is None:
                break
        lengths.append(length)
        ends.append(end)
    balanced = max(lengths) - min(lengths) <= max(1, max(lengths) // 50)
    report("scan chains", all(lengths) and sum(lengths) == len(scan_flops) and all(ends) and balanced,
           f"{len(lengths)} chains of {lengths}, {len(scan_flops)} scan flops, "
           f"{sum(1 for end in ends if end)} reach their scan_out")

print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
