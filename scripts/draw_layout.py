import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Units by instance name, first match wins. Clock buffers come before the
# units, since their names carry the unit that they drive.
UNITS = [
    ("clock buffers", re.compile(r"clkbuf_"), 0xd62728),
    ("render", re.compile(r"u_render_"), 0xf28e2b),
    ("index lanes", re.compile(r"g_lane\[\d+\]\.u_index_lane"), 0x4e79a7),
    ("association", re.compile(r"u_assoc_|u_surfel_store|u_pair_out"), 0x59a14f),
    ("accumulate", re.compile(r"u_accumulate"), 0xb07aa1),
    ("register port", re.compile(r"u_reg_"), 0xedc948),
]
OTHER = ("other cells", 0xbab0ac)
MACRO = ("SRAM macros", 0xdddddd)
CLOCK_NETS = ("clock nets", 0x7f0000)
HIGHLIGHT = ("ECO cells", 0x000000)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the routed block: macros, cells by unit and the clock tree")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--highlight", help="file whose lines start with the names of cells to mark, as an ECO's")
    parser.add_argument("--highlight-label", default=HIGHLIGHT[0], help="legend of the marked cells")
    return parser.parse_args()


def clock_nets(def_file):
    names = set()
    in_nets = False
    name = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    name = start.group(1)
                if name and "+ USE CLOCK" in line:
                    names.add(name)
    return names


def read_design(arguments):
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
        sys.exit(f"draw_layout: the DEF has no cell {arguments.top}")
    return layout, top


def draw(arguments):
    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            sys.exit(f"draw_layout: missing input {path}")

    layout, top = read_design(arguments)
    clocks = clock_nets(arguments.def_file)
    if not clocks:
        sys.exit("draw_layout: the DEF marks no net USE CLOCK")

    # PICTURE LAYOUT
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(arguments.top)
    layers = {}
    marked = set()
    highlight = (arguments.highlight_label, HIGHLIGHT[1])
    if arguments.highlight:
        with open(arguments.highlight) as handle:
            marked = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
        if not marked:
            sys.exit(f"draw_layout: {arguments.highlight} names no cell")
    for number, (name, color) in enumerate([MACRO, OTHER] + [(name, color) for name, _, color in UNITS[1:]]
                                           + [CLOCK_NETS, (UNITS[0][0], UNITS[0][2]),
                                              highlight]):
        layers[name] = (picture.layer(number + 1, 0), color)
    outline_layer = picture.layer(100, 0)
    text_layer = picture.layer(101, 0)

    die = top.bbox()
    canvas.shapes(outline_layer).insert(die)

    # CELLS AND MACROS
    counts = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        master = instance.cell.name
        if PHYSICAL.match(master):
            continue
        box = instance.bbox()
        if master.startswith("fakeram"):
            group = MACRO[0]
        elif name.replace("\\", "") in marked:
            group = highlight[0]
            box = box.enlarged(200, 200)
        else:
            group = next((unit for unit, pattern, _ in UNITS if pattern.match(name)), OTHER[0])
        if group == UNITS[0][0]:
            box = box.enlarged(100, 100)
        canvas.shapes(layers[group][0]).insert(box)
        counts[group] = counts.get(group, 0) + 1
    if counts.get(MACRO[0], 0) != 8:
        sys.exit(f"draw_layout: expected 8 SRAM macros, found {counts.get(MACRO[0], 0)}")

    # CLOCK WIRES
    # Only the tree's own layers are drawn, since the pin stubs below would cover the cells
    wires = 0
    for layer_name in CLOCK_LAYERS:
        index = layout.find_layer(db.LayerInfo(layer_name))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) in clocks and shape.polygon is not None:
                canvas.shapes(layers[CLOCK_NETS[0]][0]).insert(shape.polygon)
                wires += 1
    if wires == 0:
        sys.exit("draw_layout: no wire of a clock net found")
    if marked and counts.get(highlight[0], 0) != len(marked):
        sys.exit(f"draw_layout: {counts.get(highlight[0], 0)} of the {len(marked)} marked cells found")

    # LEGEND
    # Swatches and names in two rows below the die, in layout units
    entries = [(name, color) for name, _, color in UNITS[1:]] + [OTHER, MACRO, (UNITS[0][0], UNITS[0][2]), CLOCK_NETS]
    if marked:
        entries.append(highlight)
    swatch = die.width() // 80
    step = die.width() // 5
    for position, (name, color) in enumerate(entries):
        left = die.left + (position % 5) * step
        bottom = die.bottom - (2 + 3 * (position // 5)) * swatch
        canvas.shapes(layers[name][0]).insert(db.Box(left, bottom, left + 2 * swatch, bottom + swatch))
        canvas.shapes(text_layer).insert(db.Text(name, db.Trans(left + 3 * swatch, bottom)))

    source = arguments.out + ".oas"
    picture.write(source)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(swatch * picture.dbu * 0.9))
    view.set_config("text-point-mode", "false")
    view.load_layout(source, False)
    view.clear_layers()
    for name, (index, color) in layers.items():
        info = picture.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = color
        node.frame_color = 0x404040 if name == MACRO[0] else color
        node.dither_pattern = 1 if name == CLOCK_NETS[0] else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    for index, color in ((outline_layer, 0x000000), (text_layer, 0x000000)):
        info = picture.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = canvas.dbbox()
    height = int(arguments.width * frame.height() / frame.width())
    view.resize(arguments.width, height)
    view.zoom_box(frame.enlarged(frame.width() * 0.01, frame.width() * 0.01))
    view.save_image(arguments.out, arguments.width, height)
    os.remove(source)
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"draw_layout: wrote {arguments.out}, {arguments.width} x {height} pixels; {summary}; "
          f"{len(clocks)} clock nets, {wires} clock wire shapes")


if __name__ == "__main__":
    draw(parse_arguments())
