#!/usr/bin/env python3
"""Keep the ECO's database only where it leaves no mode and corner worse off than the routed one."""

import shutil
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")


def read_slack(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    for key in ("setup_wns", "hold_wns", "setup_worst", "hold_worst"):
        if key not in figures:
            sys.exit(f"eco_accept: {path} has no {key}")
    return figures


def main():
    eco_dir, routed, eco, kept, report = (Path(arg) for arg in sys.argv[1:6])
    lines = []
    worse = []
    for corner in CORNERS:
        for mode in MODES:
            before = read_slack(eco_dir / f"slack_before_{corner}_{mode}.txt")
            after = read_slack(eco_dir / f"slack_after_{corner}_{mode}.txt")
            for check in ("setup", "hold"):
                old = float(before[f"{check}_wns"])
                new = float(after[f"{check}_wns"])
                lines.append(f"{corner:14s} {mode:6s} {check:6s} {old:9.4f} {new:9.4f}")
                # A miss that the ECO opens or deepens rejects it
                if new < 0 and new < old:
                    worse.append(f"{corner} {mode} {check} {old:.4f} -> {new:.4f} at {after[f'{check}_worst']}")

    kept.parent.mkdir(parents=True, exist_ok=True)
    source = routed if worse else eco
    shutil.copyfile(source, kept)

    with report.open("w") as out:
        out.write(f"{'corner':14s} {'mode':6s} {'check':6s} {'routed':>9s} {'eco':>9s}\n")
        out.write("\n".join(lines) + "\n\n")
        if worse:
            out.write("ECO rejected, the routed database goes on unchanged:\n")
            out.write("\n".join(worse) + "\n")
        else:
            out.write("ECO kept\n")
        out.write(f"kept {source}\n")
    print(report.read_text(), end="")


if __name__ == "__main__":
    main()
