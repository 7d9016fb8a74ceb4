#!/usr/bin/env python3
"""Signal track usage by tile, from a routed DEF or from the global route's guides.

Each net on a layer uses one track of a tile for the length that its wire (or guide) runs along the
layer's preferred direction inside the tile; a tile's usage is the tracks used over the tracks that
its size gives on M2 to M7. The most used tiles are written as boxes (--crowded), and the usage
around listed cells is set against the block's mean (--around).
"""
import argparse
import collections
import re
import sys

# Preferred direction and track pitch in um, from the platform's track script
LAYERS = {"M2": ("H", 0.27 / 7), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}


def fail(message):
    sys.exit(f"FAIL {message}")


def add_run(usage, tile, layer, x0, y0, x1, y1):
    """Adds a run along the layer's direction, split over the tiles that it crosses."""
    direction = LAYERS[layer][0]
    if direction == "H":
        lo, hi, across = min(x0, x1), max(x0, x1), (y0 + y1) / 2
    else:
        lo, hi, across = min(y0, y1), max(y0, y1), (x0 + x1) / 2
    row = int(across // tile)
    start = int(lo // tile)
    end = int(hi // tile)
    for index in range(start, end + 1):
        length = min(hi, (index + 1) * tile) - max(lo, index * tile)
        if length <= 0:
            continue
        key = (index, row) if direction == "H" else (row, index)
        usage[key] += length / tile


def from_def(path, tile):
    usage = collections.Counter()
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or not die or start < 0 or end < 0:
        fail(f"{path}: no UNITS, DIEAREA or NETS section")
    scale = float(units.group(1))
    segments = 0
    for statement in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+([^;+]*?)(?=\s+NEW\s|\s*;|\s*\+)", text[start:end]):
        layer = statement.group(1)
        if layer not in LAYERS:
            continue
        previous = None
        for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.group(2)):
            x = previous[0] if point.group(1) == "*" else int(point.group(1)) / scale
            y = previous[1] if point.group(2) == "*" else int(point.group(2)) / scale
            if previous is not None and (x, y) != previous:
                add_run(usage, tile, layer, previous[0], previous[1], x, y)
                segments += 1
            previous = (x, y)
    if segments == 0:
        fail(f"{path}: no routed wire on M2 to M7")
    box = [int(value) / scale for value in die.groups()]
    return usage, box


def from_guides(path, tile, box):
    usage = collections.Counter()
    guides = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) / 1000 for value in fields[:4])
            direction = LAYERS[fields[4]][0]
            # A guide is one gcell wide across the layer's direction
            if direction == "H":
                add_run(usage, tile, fields[4], x0, (y0 + y1) / 2, x1, (y0 + y1) / 2)
            else:
                add_run(usage, tile, fields[4], (x0 + x1) / 2, y0, (x0 + x1) / 2, y1)
            guides += 1
    if guides == 0:
        fail(f"{path}: no guide on M2 to M7")
    return usage, box


def capacity(tile):
    return sum(tile / pitch for _, pitch in LAYERS.values())


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout")
    source.add_argument("--guides")
    parser.add_argument("--die", help="x0,y0,x1,y1 in um, with --guides")
    parser.add_argument("--tile", type=float, default=5.13)
    parser.add_argument("--crowded", type=float, help="write the most used share of tiles as boxes")
    parser.add_argument("--around", help="TSV with x_um and y_um columns: usage of their tiles")
    parser.add_argument("--source", default="")
    arguments = parser.parse_args()

    if arguments.layout:
        usage, box = from_def(arguments.layout, arguments.tile)
    else:
        if not arguments.die:
            fail("--guides needs --die")
        usage, box = from_guides(arguments.guides, arguments.tile, [float(v) for v in arguments.die.split(",")])
    columns = int(box[2] // arguments.tile) + 1
    rows = int(box[3] // arguments.tile) + 1
    tracks = capacity(arguments.tile)
    ratios = {(i, j): usage[(i, j)] / tracks for i in range(columns) for j in range(rows)}
    mean = sum(ratios.values()) / len(ratios)

    if arguments.crowded is not None:
        ranked = sorted(ratios.items(), key=lambda item: (-item[1], item[0]))
        keep = ranked[:int(round(arguments.crowded * len(ranked)))]
        print(f"# Tiles of {arguments.tile} um with the highest M2 to M7 track usage, the top "
              f"{arguments.crowded:.0%} of {len(ranked)}; block mean {mean:.3f}.")
        print(f"# Written by scripts/track_usage.py from {arguments.source or arguments.layout or arguments.guides}.")
        for (i, j), ratio in sorted(keep):
            t = arguments.tile
            print(f"{i * t:.3f}\t{j * t:.3f}\t{(i + 1) * t:.3f}\t{(j + 1) * t:.3f}\t{ratio:.3f}")
        return

    if arguments.around:
        lines = [line.rstrip("\n").split("\t") for line in open(arguments.around) if not line.startswith("#")]
        header = lines[0]
        if "x_um" not in header or "y_um" not in header:
            fail(f"{arguments.around}: no x_um and y_um columns")
        tiles = set()
        for fields in lines[1:]:
            x, y = float(fields[header.index("x_um")]), float(fields[header.index("y_um")])
            tiles.add((int(x // arguments.tile), int(y // arguments.tile)))
        if not tiles:
            fail(f"{arguments.around}: no rows")
        used = [ratios[tile] for tile in tiles]
        occupied = [ratio for ratio in ratios.values() if ratio > 0]
        print(f"tiles of {arguments.tile} um: {len(ratios)}, with wires {len(occupied)}")
        print(f"block mean usage {mean:.3f}, over tiles with wires {sum(occupied) / len(occupied):.3f}")
        print(f"listed cells' tiles: {len(tiles)}, mean usage {sum(used) / len(used):.3f}, "
              f"highest {max(used):.3f}")
        return

    print(f"tiles {len(ratios)}, mean usage {mean:.3f}, highest {max(ratios.values()):.3f}")


if __name__ == "__main__":
    main()
