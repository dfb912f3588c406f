# Small layout picture of a database: outline, macros, blockages, pins and cells.
# Run as: openroad -python -exit flow/layout_image.py DATABASE IMAGE.svg
import os
import sys

import odb
from openroad import Design, Tech

database, image = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_um = die.xMax() / dbu
height_um = die.yMax() / dbu
scale = 900.0 / max(width_um, height_um)


def x(value):
    return value / dbu * scale


def y(value):
    return (die.yMax() - value) / dbu * scale


def rect(box, fill, stroke="none", opacity=1.0):
    return (f'<rect x="{x(box.xMin()):.1f}" y="{y(box.yMax()):.1f}" '
            f'width="{(box.xMax() - box.xMin()) / dbu * scale:.2f}" '
            f'height="{(box.yMax() - box.yMin()) / dbu * scale:.2f}" '
            f'fill="{fill}" stroke="{stroke}" fill-opacity="{opacity}"/>')


shapes = []
outline = " ".join(f"{x(p.getX()):.1f},{y(p.getY()):.1f}" for p in block.getDieAreaPolygon().getPoints())
shapes.append(f'<polygon points="{outline}" fill="#f4f4f4" stroke="black"/>')

for row in block.getRows():
    shapes.append(rect(row.getBBox(), "#e2ecf6"))

for blockage in block.getBlockages():
    colour = "#ffe7a0" if blockage.isSoft() else "#f0b0b0"
    shapes.append(rect(blockage.getBBox(), colour))

for region in block.getRegions():
    for box in region.getBoundaries():
        shapes.append(rect(box, "none", "#c000c0"))

# Cells as a density map in bins of a few pixels, registers in red, the clock gate row in green
bin_px = 4
cell_area = {}
register_area = {}
labels = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        shapes.append(rect(box, "#9db7e0", "#20407a"))
        centre_x = x((box.xMin() + box.xMax()) // 2)
        centre_y = y((box.yMin() + box.yMax()) // 2)
        labels.append(f'<text x="{centre_x:.0f}" y="{centre_y:.0f}" font-family="DejaVu Sans" '
                      f'font-size="13" text-anchor="middle">{inst.getName().split(".")[0]} '
                      f'{inst.getOrient()}</text>')
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or not inst.isPlaced():
        continue
    if inst.getName().startswith("u_clk.u_"):
        labels.append(rect(box, "#00a000", "#00a000"))
    key = (int(x(box.xMin()) // bin_px), int(y(box.yMax()) // bin_px))
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    target = register_area if master.isSequential() else cell_area
    target[key] = target.get(key, 0) + area
bin_area = (bin_px / scale * dbu) ** 2
for (column, row), area in cell_area.items():
    level = min(1.0, area / bin_area / 0.8)
    shapes.append(f'<rect x="{column * bin_px}" y="{row * bin_px}" width="{bin_px}" height="{bin_px}" '
                  f'fill="#404040" fill-opacity="{0.15 + 0.75 * level:.2f}"/>')
for (column, row), area in register_area.items():
    level = min(1.0, area / bin_area / 0.5)
    shapes.append(f'<rect x="{column * bin_px}" y="{row * bin_px}" width="{bin_px}" height="{bin_px}" '
                  f'fill="#d02020" fill-opacity="{0.2 + 0.7 * level:.2f}"/>')

# Clock nets below the gates, from each driver to its loads
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        point = (x((box.xMin() + box.xMax()) // 2), y((box.yMin() + box.yMax()) // 2))
        if iterm.isOutputSignal():
            driver = point
        elif not iterm.getInst().getMaster().isSequential() and "__diode_" not in iterm.getInst().getMaster().getName():
            loads.append(point)
    if driver is None:
        continue
    for load in loads:
        labels.append(f'<line x1="{driver[0]:.1f}" y1="{driver[1]:.1f}" x2="{load[0]:.1f}" y2="{load[1]:.1f}" '
                      f'stroke="#00a000" stroke-width="0.8"/>')

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for box in bpin.getBoxes():
                shapes.append(rect(box, "#8000ff", opacity=0.6))
        else:
            box = bpin.getBBox()
            shapes.append(f'<circle cx="{x(box.xCenter()):.1f}" cy="{y(box.yCenter()):.1f}" r="1.5" fill="#0060ff"/>')

size = f'width="{width_um * scale:.0f}" height="{height_um * scale:.0f}"'
with open(image, "w") as svg:
    svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" {size}>\n')
    svg.write(f'<rect width="100%" height="100%" fill="white"/>\n')
    svg.write("\n".join(shapes + labels))
    svg.write("\n</svg>\n")
print(f"wrote {image} from {os.path.basename(database)}")
