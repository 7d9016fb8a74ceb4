#!/usr/bin/env python3
"""List the block's pins by edge, bus, layer and position from a DEF."""
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"FAIL {path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    pins = []
    current = None
    for line in section.group(2).splitlines():
        match = PIN.match(line)
        if match:
            current = {"name": match.group(1), "layers": set(), "special": "SPECIAL" in match.group(3),
                       "use": "SIGNAL", "at": None}
            use = re.search(r"USE\s+(\w+)", match.group(3))
            if use:
                current["use"] = use.group(1)
            pins.append(current)
            continue
        if current is None:
            continue
        for layer in LAYER.finditer(line):
            current["layers"].add(layer.group(1))
        placed = PLACED.search(line)
        if placed and current["at"] is None:
            current["at"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    if len(pins) != int(section.group(1)):
        sys.exit(f"FAIL {path}: PINS says {section.group(1)}, read {len(pins)}")
    return pins, width, height


def edge_of(at, width, height):
    x, y = at
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    pins, width, height = read_pins(arguments.def_file)
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if pin["at"] is None:
            sys.exit(f"FAIL pin {pin['name']} has no position")
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        edge = edge_of(pin["at"], width, height)
        groups[(edge, bus)].append(pin)
    print(f"die {width:.3f} x {height:.3f} um; positions in um from the lower left corner")
    print(f"{'edge':6} {'pins':28} {'count':>5} {'layers':8} {'from':>9} {'to':>9}")
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for (edge, bus), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        coordinate = 1 if edge in ("west", "east") else 0
        values = [pin["at"][coordinate] for pin in members]
        layers = ",".join(sorted(set().union(*(pin["layers"] for pin in members))))
        axis = "y" if coordinate else "x"
        print(f"{edge:6} {bus:28} {len(members):5d} {layers:8} {axis}={min(values):7.3f} {axis}={max(values):7.3f}")
    for pin in supplies:
        print(f"supply {pin['name']:28} {'':5} {','.join(sorted(pin['layers'])):8} straps")


if __name__ == "__main__":
    main()
