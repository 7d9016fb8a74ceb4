#!/usr/bin/env python3
"""The spare list of a final layout: each spare of the spare step's list where the layout has it."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    text = open(arguments.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"FAIL {arguments.layout}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    placed = {}
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+)\s.*?\+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
        name, cell, status, x, y, orient = match.groups()
        placed[name] = (cell, status, int(x) / scale, int(y) / scale, orient)

    rows = [line.rstrip("\n").split("\t") for line in open(arguments.list)]
    header, rows = rows[0], rows[1:]
    if header != ["instance", "cell", "cluster", "clock", "x_um", "y_um"] or not rows:
        sys.exit(f"FAIL {arguments.list}: not a spare list")
    faults = [name for name in placed if name not in {row[0] for row in rows}]
    faults = [f"{name} is in the layout and not in the spare step's list" for name in faults]
    print("# Spare cells of the final layout, written by scripts/spare_view.py from its DEF and the spare step's list")
    print("instance\tcell\tcluster\tclock\tx_um\ty_um\torient")
    for name, cell, cluster, clock, x, y in rows:
        if name not in placed:
            faults.append(f"{name} is missing from the layout")
            continue
        at_cell, status, at_x, at_y, orient = placed[name]
        if at_cell != cell or abs(at_x - float(x)) > 0.0005 or abs(at_y - float(y)) > 0.0005:
            faults.append(f"{name} is {at_cell} at {at_x:.3f} {at_y:.3f}, the list gives {cell} at {x} {y}")
        print(f"{name}\t{at_cell}\t{cluster}\t{clock}\t{at_x:.3f}\t{at_y:.3f}\t{orient}")
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
