"""ECO route, splice step: the DEF that the held step routed, with the held nets given back their
own regular wiring from the DEF that the prepare step wrote.

usage: eco_splice.py held.def held_routed.def route_nets.txt out.def

Components, pins and the routed nets come from held_routed.def (antenna diodes that the held
step added among them). Every net that was regular in held.def is written from held.def again,
except the nets to route, which are written from held_routed.def. SPECIALNETS keeps only the nets
that were special in held.def.
"""
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def sections(path):
    """Lines of a DEF, with the entries of NETS and SPECIALNETS by name in file order."""
    head = []
    found = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None and word in found and line.rstrip().endswith(";"):
                section = word
                head.append(("section", word))
                continue
            if section is not None:
                if line.startswith(f"END {section}"):
                    head.append(("end", section))
                    section = None
                    continue
                match = ENTRY.match(line)
                if current is None and match:
                    current = match.group(1)
                    found[section][current] = [line]
                elif current is not None:
                    found[section][current].append(line)
                else:
                    raise SystemExit(f"{path}: unparsed line in {section}: {line.rstrip()}")
                if current is not None and line.rstrip().endswith(";"):
                    current = None
                continue
            head.append(("line", line))
    if section is not None:
        raise SystemExit(f"{path}: {section} not ended")
    return head, found


def main(held_path, routed_path, names_path, out_path):
    with open(names_path) as names:
        to_route = set(names.read().split())
    _, held = sections(held_path)
    routed_head, routed = sections(routed_path)

    nets = {}
    for name, lines in held["NETS"].items():
        nets[name] = routed["NETS"].get(name, lines) if name in to_route else lines
    for name, lines in routed["NETS"].items():
        nets.setdefault(name, lines)
    special = {name: routed["SPECIALNETS"].get(name, lines) for name, lines in held["SPECIALNETS"].items()}
    lost = [name for name in routed["SPECIALNETS"] if name not in held["SPECIALNETS"] and name not in held["NETS"]]
    if lost:
        raise SystemExit(f"special nets in {routed_path} that {held_path} does not have: {lost[:5]}")
    from_routed = sum(1 for name in to_route if name in routed["NETS"])

    with open(out_path, "w") as out:
        for kind, value in routed_head:
            if kind == "line":
                out.write(value)
            elif kind == "section":
                entries = nets if value == "NETS" else special
                out.write(f"{value} {len(entries)} ;\n")
                for lines in entries.values():
                    out.writelines(lines)
            else:
                out.write(f"END {value}\n")
    print(f"spliced: {len(nets)} nets ({from_routed} of {len(to_route)} routed in the held session), "
          f"{len(special)} special nets")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
