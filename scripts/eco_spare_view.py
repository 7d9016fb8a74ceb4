#!/usr/bin/env python3
import argparse
import os
import subprocess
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

    # Spares as placed in the layout, each checked against the spare list by release 1.5's view
    base = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_view.py"),
                           "--def", arguments.layout, "--list", arguments.list], capture_output=True, text=True)
    placed = {}
    for line in base.stdout.splitlines()[2:]:
        name, cell, cluster, clock, x, y, orient = line.split("\t")
        placed[name] = (cell, float(x), float(y), orient)

    faults = [line[len("FAIL "):] for line in base.stderr.splitlines() if line.startswith("FAIL ")]
    if base.returncode != 0 and not faults:
        faults.append(f"scripts/spare_view.py exited with {base.returncode}: {base.stderr.strip()}")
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
            continue
        at_cell, at_x, at_y, orient = placed[name]
        if orients and orients.get(name, orient) != orient:
            faults.append(f"{name} is {orient}, {arguments.view} gives {orients[name]}")
        print(f"{name}\t{at_cell}\t{cluster}\t{clock}\t{at_x:.3f}\t{at_y:.3f}\t{orient}\t{uses.get(name, 'spare')}")
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
