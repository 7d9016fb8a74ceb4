#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("%s: no PINS section" % path)
    pins = []
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        if not name:
            sys.exit("%s: unparsed pin entry %r" % (path, entry[:80]))
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N" or not direction:
            sys.exit("%s: pin %s needs one shape, a placement with orientation N and a direction" % (path, name.group(1)))
        layer, xl, yl, xh, yh = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + int(xl), y + int(yl), x + int(xh), y + int(yh))
        pins.append((name.group(1), direction.group(1), layer, box))
    return units, die, pins


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    edge = min(distances, key=distances.get)
    if distances[edge] != 0:
        sys.exit("pin box %s does not touch the die edge" % (box,))
    return edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    args = parser.parse_args()
    units, die, pins = read_pins(args.layout)
    print("# Pin assignment of %s, written by scripts/pin_assignment.py from its final DEF." % args.source)
    print("# Boxes in database units (%d per um) on a die of %d x %d; one row a port, in the DEF's order." % (units, die[2], die[3]))
    print("\t".join(["port", "direction", "edge", "layer", "x0", "y0", "x1", "y1"]))
    for name, direction, layer, box in pins:
        print("\t".join([name, direction, edge_of(box, die), layer] + [str(value) for value in box]))


if __name__ == "__main__":
    main()
