#!/usr/bin/env python3
import argparse
import re
import sys

LIST_HEADER = ["instance", "cell", "cluster", "clock", "x_um", "y_um"]
USED_HEADER = ["instance", "cell", "cluster", "use"]


def read_table(path, header, faults):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if not line.startswith("#")]
    if not rows or rows[0] != header:
        sys.exit(f"FAIL {path}: no header {', '.join(header)}")
    for fields in rows[1:]:
        if len(fields) != len(header):
            faults.append(f"{path}: unreadable row {' '.join(fields)}")
    return [fields for fields in rows[1:] if len(fields) == len(header)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--list", required=True, help="the spare step's list of the layout that the fix started from")
    parser.add_argument("--used", required=True, help="the spares that the fix wired in")
    parser.add_argument("--view", help="the spare view of the layout that the fix started from, whose orientations must stay")
    arguments = parser.parse_args()

    # Spares as placed in the layout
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
        placed[name] = (cell, int(x) / scale, int(y) / scale, orient)

    faults = []
    rows = read_table(arguments.list, LIST_HEADER, faults)
    listed = {fields[0]: fields for fields in rows}
    if not rows:
        faults.append(f"{arguments.list} lists no spares")

    # Uses of the fix, each on a listed spare of the same cell and cluster
    uses = {}
    for name, cell, cluster, use in read_table(arguments.used, USED_HEADER, faults):
        if name in uses:
            faults.append(f"{name} is listed twice in {arguments.used}")
        elif name not in listed:
            faults.append(f"{name} of {arguments.used} is not in the spare list")
        elif listed[name][1] != cell or listed[name][2] != cluster:
            faults.append(f"{name} is used as {cell} of cluster {cluster}, the spare list gives "
                          f"{listed[name][1]} of cluster {listed[name][2]}")
        elif use in ("", "spare"):
            faults.append(f"{name} has no use")
        uses[name] = use
    if not uses:
        faults.append(f"{arguments.used} lists no used spares")

    faults += [f"{name} is in the layout and not in the spare list" for name in placed if name not in listed]
    orients = {}
    if arguments.view:
        orients = {fields[0]: fields[6] for fields in read_table(arguments.view, LIST_HEADER + ["orient"], faults)}
        if sorted(orients) != sorted(listed):
            faults.append(f"{arguments.view} does not hold the spares of {arguments.list}")
    print("# Spare cells of the fix's final layout with their uses, written by scripts/eco_spare_view.py from its DEF, "
          "the spare list and the used spares")
    print("\t".join(LIST_HEADER + ["orient", "use"]))
    for name, cell, cluster, clock, x, y in rows:
        if name not in placed:
            faults.append(f"{name} is missing from the layout")
            continue
        at_cell, at_x, at_y, orient = placed[name]
        if at_cell != cell or abs(at_x - float(x)) > 0.0005 or abs(at_y - float(y)) > 0.0005:
            faults.append(f"{name} is {at_cell} at {at_x:.3f} {at_y:.3f}, the list gives {cell} at {x} {y}")
        if orients and orients.get(name, orient) != orient:
            faults.append(f"{name} is {orient}, {arguments.view} gives {orients[name]}")
        print(f"{name}\t{at_cell}\t{cluster}\t{clock}\t{at_x:.3f}\t{at_y:.3f}\t{orient}\t{uses.get(name, 'spare')}")
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
