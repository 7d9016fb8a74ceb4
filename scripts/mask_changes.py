#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CLASS_ORDER = {"base": 0, "metal": 1, "other": 2}
METAL = re.compile(r"^(M[1-9]|V[1-9]|PAD)$")
MARKERS = {"BOUNDARY", "TEXT", "DIEAREA", "DIE"}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(2)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the layout that the masks were made from")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", default="saluzzo_icp")
    parser.add_argument("--source", help="where the two files come from, for the header")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# LAYER MAP
def read_layer_map(platform):
    """Names by (layer, datatype), from the platform's layer properties and, for numbers that
    those leave out, the LEF/DEF layer map of its technology file."""
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    try:
        for element in ElementTree.parse(properties).getroot().iter("properties"):
            match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S.*?)\s*$", element.findtext("name") or "")
            if match:
                names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
        for element in ElementTree.parse(technology).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                names.setdefault((int(layer), int(datatype)), name.replace(".", " ").replace("PIN", "pin").replace("LABEL", "label"))
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer map: {error}")
    if not names:
        fail(f"layer map: no layers in {properties}")
    return names, [properties, technology]


def layer_class(name):
    words = name.split()
    layer = words[0].upper()
    purpose = words[-1].lower() if len(words) > 1 else "drawing"
    if layer in MARKERS:
        return "other"
    if METAL.match(layer):
        return "metal" if purpose == "drawing" else "other"
    # Every other layer, its pins, labels and blockages included, only changes with a cell of
    # the kit, so it counts as base
    return "base"


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layers_of(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def region(layout, top, layers, key, store):
    if key not in layers:
        return db.Region()
    return db.Region(layout.begin_shapes(top, layers[key]), store)


def texts(layout, top, layers, key):
    found = collections.Counter()
    if key not in layers:
        return found
    iterator = layout.begin_shapes(top, layers[key])
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def empty_cells(layout, top):
    """Cells under the top without any shape, which the layer comparison cannot see."""
    names = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            names.add(cell.name)
    return names


def placements(layout, top, name):
    found = collections.Counter()
    cell = layout.cell(name)
    if cell is None:
        return found
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        found[str(iterator.trans() * iterator.inst_trans())] += 1
        iterator.next()
    return found


def main():
    arguments = parse_arguments()
    names, map_files = read_layer_map(arguments.platform)
    base, base_top = read_layout(arguments.base, arguments.top)
    new, new_top = read_layout(arguments.new, arguments.top)
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in {arguments.base}, {new.dbu} um in {arguments.new}")

    base_layers = layers_of(base)
    new_layers = layers_of(new)
    keys = sorted(set(base_layers) | set(new_layers))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        fail(f"layers not in the layer map {map_files[0]}: {', '.join(unknown)}")

    # Deep mode keeps the cell hierarchy, so the cells that both layouts share are compared once
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in keys:
        difference = region(base, base_top, base_layers, key, store) ^ region(new, new_top, new_layers, key, store)
        area = difference.area() * base.dbu * base.dbu
        base_texts = texts(base, base_top, base_layers, key)
        new_texts = texts(new, new_top, new_layers, key)
        changed_texts = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
        if area > 0 or changed_texts:
            kind = layer_class(names[key])
            rows.append((CLASS_ORDER[kind], key, names[key], f"{key[0]}/{key[1]}", kind, f"{area:.6g}", str(changed_texts)))

    # Macros that the GDS holds as empty cells: a moved one changes masks that no layer shows
    notes = []
    for name in sorted(empty_cells(base, base_top) | empty_cells(new, new_top)):
        base_places = placements(base, base_top, name)
        new_places = placements(new, new_top, name)
        moved = sum(((base_places - new_places) + (new_places - base_places)).values())
        notes.append(f"# {name} has no layout: {sum(base_places.values())} placements in the base file, "
                     f"{sum(new_places.values())} in the new one, {moved} in one file only\n")
        if moved:
            rows.append((CLASS_ORDER["base"], (-1, -1), f"{name} placement", "-", "base", "-", "-"))

    rows.sort()
    out = sys.stdout
    out.write(f"# Mask changes of {arguments.new} against {arguments.base}, top {arguments.top}, "
              f"written by scripts/mask_changes.py\n")
    if arguments.source:
        out.write(f"# Source: {arguments.source}\n")
    out.write(f"# Layer names from {' and '.join(map_files)}\n")
    out.writelines(notes)
    out.write("layer\tgds\tclass\txor_um2\ttexts_changed\n")
    for row in rows:
        out.write("\t".join(row[2:]) + "\n")
    differ = sum(1 for row in rows if row[3] != "-")
    classes = collections.Counter(row[4] for row in rows)
    summary = ", ".join(f"{classes[kind]} {kind}" for kind in CLASS_ORDER if classes[kind]) or "none"
    out.write(f"# {len(keys)} layers compared, {differ} differ, {len(keys) - differ} equal; rows by class: {summary}\n")


if __name__ == "__main__":
    main()
