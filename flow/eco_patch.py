# ECO patch, find step: nets that the ECO routed whose shapes reach another net's RECT patch
# The held route turns held nets into special wires through their wire paths, which carry no RECT
# patches, so the router does not see them (run 019: a via of a rerouted scan net over the patch
# of the D input beside it, a short that only LVS found).
# Run by flow/eco_patch.tcl: openroad -python -exit flow/eco_patch.py DB REFERENCE DEF OUT
import math
import re
import sys

import odb

database_file, reference_file, def_file, out_file = sys.argv[1:5]

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
reference = odb.dbDatabase.create()
odb.read_db(reference, reference_file)


def wire_shapes(net):
    """Every shape of a net's wire paths by layer name, vias taken layer by layer"""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = piece.point.getX(), piece.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        found.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def signature(net):
    return sorted(wire_shapes(net))


# Nets whose wires differ from the routed database before the ECO
before = {}
for net in reference.getChip().getBlock().getNets():
    if not net.isSpecial() and net.getWire() is not None:
        before[net.getName()] = signature(net)
touched = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    shapes = signature(net)
    if before.get(net.getName()) != shapes:
        touched[net.getName()] = shapes
odb.dbDatabase.destroy(reference)
print(f"ECO patch: {len(touched)} nets routed by the ECO", flush=True)

spacing = {layer.getName(): layer.getSpacing() for layer in database.getTech().getLayers()
           if layer.getType() == "ROUTING"}

# Touched shapes in bins
BIN = 5000
bins = {}
for name, shapes in touched.items():
    for layer, x0, y0, x1, y1 in shapes:
        reach = spacing[layer]
        for bx in range((x0 - reach) // BIN, (x1 + reach) // BIN + 1):
            for by in range((y0 - reach) // BIN, (y1 + reach) // BIN + 1):
                bins.setdefault((layer, bx, by), []).append((name, x0, y0, x1, y1))

# RECT patches of every regular net, from the DEF of the same database
net_entry = re.compile(r"^\s*- (\S+)")
rect_entry = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
conflicts = []
patches = 0
section = None
current = None
with open(def_file) as lines:
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS ") and stripped.endswith(";"):
            section = "NETS"
            continue
        if stripped.startswith("END NETS"):
            section = None
            continue
        if section != "NETS":
            continue
        match = net_entry.match(line)
        if match:
            current = match.group(1)
        for layer, x, y, dx0, dy0, dx1, dy1 in rect_entry.findall(line):
            patches += 1
            x, y = int(x), int(y)
            rect = (x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))
            reach = spacing.get(layer, 0)
            seen = set()
            for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
                for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                    for name, x0, y0, x1, y1 in bins.get((layer, bx, by), ()):
                        if name == current or (name, x0, y0, x1, y1) in seen:
                            continue
                        seen.add((name, x0, y0, x1, y1))
                        gap_x = max(0, rect[0] - x1, x0 - rect[2])
                        gap_y = max(0, rect[1] - y1, y0 - rect[3])
                        if math.hypot(gap_x, gap_y) < reach:
                            conflicts.append((name, current, layer, rect, (x0, y0, x1, y1)))

print(f"ECO patch: {patches} RECT patches read, {len(conflicts)} conflicts", flush=True)
nets = sorted({conflict[0] for conflict in conflicts})
with open(out_file, "w") as out:
    for name, other, layer, rect, shape in conflicts:
        print(f"conflict {name} with the patch of {other} on {layer}: patch {rect}, shape {shape}", flush=True)
    out.write("".join(f"{name}\n" for name in nets))
