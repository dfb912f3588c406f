"""ECO patch: a copy of a DEF whose RECT patches on regular nets are drawn as wire segments, so that
flow/eco_held.py holds them like the rest of each net.

usage: eco_patch_rects.py in.def out.def LAYER=WIDTH ...

A segment of the layer's width with its default extension covers exactly a patch as high (or as
wide) as that width. A larger patch gets parallel segments, and a smaller one a square of the
width, so the held shapes never cover less than the patch.
"""
import re
import sys

source, target = sys.argv[1:3]
width = {item.split("=")[0]: int(item.split("=")[1]) for item in sys.argv[3:]}
rect_entry = re.compile(r"(\+ ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def segments(layer, x0, y0, x1, y1):
    half = width[layer] // 2
    found = []
    if x1 - x0 >= y1 - y0:
        # Horizontal rows of the layer's width, the last one flush with the top edge
        left, right = x0 + half, max(x0 + half, x1 - half)
        y = y0 + half
        while True:
            row = min(y, max(y0 + half, y1 - half))
            found.append(f"NEW {layer} ( {left} {row} ) ( {right} {row} )")
            if row >= y1 - half:
                break
            y += 2 * half
    else:
        bottom, top = y0 + half, max(y0 + half, y1 - half)
        x = x0 + half
        while True:
            column = min(x, max(x0 + half, x1 - half))
            found.append(f"NEW {layer} ( {column} {bottom} ) ( {column} {top} )")
            if column >= x1 - half:
                break
            x += 2 * half
    return found


converted = 0
section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS ") and stripped.endswith(";"):
            section = "NETS"
        elif stripped.startswith("END NETS"):
            section = None
        match = rect_entry.search(line) if section == "NETS" else None
        if match is None:
            out.write(line)
            continue
        keyword, layer = match.group(1), match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        box = (x + int(match.group(5)), y + int(match.group(6)), x + int(match.group(7)), y + int(match.group(8)))
        indent = line[:len(line) - len(line.lstrip())]
        tail = " ;" if stripped.endswith(";") else ""
        pieces = segments(layer, *box)
        pieces[0] = keyword + pieces[0][len("NEW"):]
        out.write("".join(f"{indent}{piece}\n" for piece in pieces[:-1]))
        out.write(f"{indent}{pieces[-1]}{tail}\n")
        converted += 1
print(f"ECO patch: {converted} RECT patches drawn as segments")
