import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Picture of a metal fix in a window of the layout: cells, spares used and unused, and the wires of the
# nets that the fix routed or tapped on its own layers
GROUPS = [
    ("cells", 0xe0e0e0, 0x909090),
    ("unused spares", 0xb8d4f0, 0x4e79a7),
    ("used spares", 0x202020, 0x000000),
    ("other wires", 0xf4f4f4, 0xdcdcdc),
    ("tapped nets", 0xf28e2b, 0xf28e2b),
    ("new and rerouted nets M2", 0x1f5fbf, 0x1f5fbf),
    ("new and rerouted nets M3", 0xd62728, 0xd62728),
]
WIRE_LAYERS = ["M2", "M3"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", required=True, help="the fix's routing plan")
    parser.add_argument("--used", required=True, help="table of the used spares, instance first")
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    return parser.parse_args()


def draw(arguments):
    for path in [arguments.def_file, arguments.plan, arguments.used] + arguments.lef:
        if not os.path.isfile(path):
            sys.exit(f"draw_eco: missing input {path}")
    plan = json.load(open(arguments.plan))
    routed = set(plan["new"]) | set(plan["rerouted"])
    tapped = set(plan["stubs"])
    used = {line.split("\t")[0] for line in open(arguments.used) if line.strip() and not line.startswith(("#", "instance"))}

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.instance_property_name = 1
    config.net_property_name = 1
    config.produce_special_routing = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"draw_eco: the DEF has no cell {arguments.top}")
    x1, y1, x2, y2 = (float(value) for value in arguments.window.split(","))
    window = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(arguments.top)
    layers = {name: picture.layer(number + 1, 0) for number, (name, _, _) in enumerate(GROUPS)}
    text_layer = picture.layer(100, 0)
    counts = {name: 0 for name, _, _ in GROUPS}

    # CELLS
    for instance in top.each_overlapping_inst(window):
        name = (instance.property(1) or "").replace("\\", "")
        box = instance.bbox() & window
        if box.empty():
            continue
        if name in used:
            group = "used spares"
        elif name.startswith("spare_"):
            group = "unused spares"
        else:
            group = "cells"
        canvas.shapes(layers[group]).insert(box)
        counts[group] += 1
    found = {(instance.property(1) or "").replace("\\", "") for instance in top.each_inst()}
    missing = used - found
    if missing:
        sys.exit(f"draw_eco: used spares not in the layout: {' '.join(sorted(missing))}")

    # WIRES
    for layer_name in WIRE_LAYERS:
        index = layout.find_layer(db.LayerInfo(layer_name))
        if index is None:
            sys.exit(f"draw_eco: the layout has no layer {layer_name}")
        for shape in top.shapes(index).each_overlapping(window):
            net = (shape.property(1) or "").replace("\\", "")
            if shape.polygon is None:
                continue
            if net in routed:
                group = f"new and rerouted nets {layer_name}"
            elif net in tapped:
                group = "tapped nets"
            else:
                group = "other wires"
            clipped = db.Region(shape.polygon) & db.Region(window)
            if clipped.is_empty():
                continue
            canvas.shapes(layers[group]).insert(clipped)
            counts[group] += 1
    if counts["new and rerouted nets M2"] + counts["new and rerouted nets M3"] == 0:
        sys.exit("draw_eco: no wire of a new or rerouted net in the window")

    # LEGEND
    swatch = window.width() // 60
    for position, (name, _, _) in enumerate(GROUPS):
        left = window.left + (position % 3) * (window.width() // 3)
        bottom = window.bottom - (2 + 3 * (position // 3)) * swatch
        canvas.shapes(layers[name]).insert(db.Box(left, bottom, left + 2 * swatch, bottom + swatch))
        canvas.shapes(text_layer).insert(db.Text(name, db.Trans(left + 3 * swatch, bottom)))
    if arguments.title:
        canvas.shapes(text_layer).insert(db.Text(arguments.title, db.Trans(window.left, window.top + swatch)))

    source = arguments.out + ".oas"
    picture.write(source)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(swatch * picture.dbu * 0.9))
    view.load_layout(source, False)
    view.clear_layers()
    for name, fill, frame in GROUPS:
        info = picture.get_info(layers[name])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    info = picture.get_info(text_layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = canvas.dbbox().enlarged(window.width() * picture.dbu * 0.02, window.width() * picture.dbu * 0.04)
    height = int(arguments.width * frame.height() / frame.width())
    view.resize(arguments.width, height)
    view.zoom_box(frame)
    view.save_image(arguments.out, arguments.width, height)
    os.remove(source)
    print("draw_eco: wrote %s; %s" % (arguments.out, ", ".join(f"{name} {count}" for name, count in counts.items())))


if __name__ == "__main__":
    draw(parse_arguments())
