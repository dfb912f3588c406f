# ECO route, held step: in a session read from the DEF that the prepare step wrote, every routed
# net other than the ones to route becomes a special net whose shapes are special wires, so that
# the detailed router routes the changed nets around them and cannot move them. On a routed
# database the router otherwise reads its own double-width clock wires back as spacing
# violations and rips up every clock net that carries the rule (eco_route in signoff/pending).
# Read from the .odb in place of the DEF, the same conversion stopped the router (DRT-0053).
# Run by flow/eco.tcl's route step: openroad -python, with ECO_DIR and NUM_CORES set.
import os

import odb
from openroad import Design, Tech

work = os.environ["ECO_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString(f"read_def {work}/held.def")
design.evalTclString(f"read_guides {work}/held.guide")
block = design.getBlock()

with open(f"{work}/route_nets.txt") as names:
    to_route = set(names.read().split())

# Held wires on li1 or in an mcon over a cell that the ECO added or moved would short to its
# pins, and the router counts no violation between two fixed shapes (run 016: a held net over a
# moved feed inverter, found by LVS). Such nets go back to the prepare step to be routed as well.
# The changed cells are those that differ from the routed database before the ECO (ECO_REF), and
# a net's own cells are left out, since it reaches their pins on li1.
BIN = 10000
SPACE = 200
cells = {}
if os.environ.get("ECO_REF"):
    reference = odb.dbDatabase.create()
    odb.read_db(reference, os.environ["ECO_REF"])
    before = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
              for inst in reference.getChip().getBlock().getInsts()}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().isFiller():
            continue
        now = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
        if before.get(inst.getName()) != now:
            cells[inst.getName()] = inst.getBBox()
    odb.dbDatabase.destroy(reference)
bins = {}
for name, box in cells.items():
    for x in range((box.xMin() - SPACE) // BIN, (box.xMax() + SPACE) // BIN + 1):
        for y in range((box.yMin() - SPACE) // BIN, (box.yMax() + SPACE) // BIN + 1):
            bins.setdefault((x, y), []).append((name, box))


def over_cell(shape, own):
    for x in range(shape.xMin() // BIN, shape.xMax() // BIN + 1):
        for y in range(shape.yMin() // BIN, shape.yMax() // BIN + 1):
            for name, box in bins.get((x, y), ()):
                if name not in own and (shape.xMin() < box.xMax() + SPACE and shape.xMax() > box.xMin() - SPACE
                        and shape.yMin() < box.yMax() + SPACE and shape.yMax() > box.yMin() - SPACE):
                    return True
    return False


def on_li1(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via.getBottomLayer().getName() == "li1"
    return shape.getTechLayer().getName() == "li1"


blockers = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in to_route or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    own = {iterm.getInst().getName() for iterm in net.getITerms()}
    found = False
    while not found and paths.getNextPath(path):
        while paths.getNextShape(piece):
            if on_li1(piece.shape) and over_cell(piece.shape, own):
                found = True
                break
    if found:
        blockers.append(net.getName())
with open(f"{work}/route_blockers.txt", "w") as out:
    out.write("".join(f"{name}\n" for name in blockers))
if blockers:
    print(f"ECO route: {len(blockers)} held nets have li1 wires over the {len(cells)} changed cells", flush=True)
    raise SystemExit(3)

held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in to_route:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, piece.point.getX(), piece.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1

missing = [name for name in to_route if block.findNet(name) is None]
if missing:
    raise SystemExit(f"ECO route: {len(missing)} nets to route are not in the DEF, {sorted(missing)[:5]}")
print(f"ECO route: {held} nets held as special wires ({shapes} shapes), {len(to_route)} nets to route", flush=True)

design.evalTclString(f"""
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set route_args [list -output_drc {work}/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {{*}}$route_args
set rounds 0
while {{[check_antennas -report_file {work}/antennas_held.txt] && $rounds < 3}} {{
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route {{*}}$route_args
    incr rounds
}}
set notes [open {work}/route_held.txt w]
puts $notes "nets_held {held}"
puts $notes "antenna_rounds $rounds"
close $notes
write_def {work}/held_routed.def
""")
