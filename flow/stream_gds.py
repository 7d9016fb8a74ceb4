import argparse
import fnmatch
import os
import sys

import klayout.db as db


# Signal routing from M4 to M7, in the kit's GDS numbers, and
# a layer of the picture's own for the macros. M2 and M3 are left out,
# since at this size they cover the whole core.
MACRO_LAYER = 1000
PICTURE_LAYERS = [
    (MACRO_LAYER, 0, 0xc8c8c8),
    (40, 0, 0xf2b366),
    (50, 0, 0xe06666),
    (60, 0, 0xb48ede),
    (70, 0, 0x3d6fb8),
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--empty", action="append", default=[],
                        help="cells that may stay without layout (glob)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--width", type=int, default=900)
    return parser.parse_args()


def load_options(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The LEF paths of the technology file count from the DEF's folder, and
    # a wrong one only loses the vias with a warning. Give them absolute.
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return technology, options


def stream(arguments):
    for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing input {path}")

    technology, options = load_options(arguments)
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {arguments.top}")

    # Only the design's own hierarchy goes into the GDS
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    unexpected = [name for name in empty
                  if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)]
    allowed = sorted(set(empty) - set(unexpected))
    if allowed:
        print(f"stream_gds: cells left as black boxes: {', '.join(allowed)}")
    if unexpected:
        sys.exit(f"stream_gds: cells without layout: {', '.join(sorted(unexpected))}")

    layout.write(arguments.out)
    print(f"stream_gds: wrote {arguments.out}, {len(list(top.each_child_cell()))} cells, "
          f"{top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
    return technology, options


def draw(arguments, technology, options):
    import klayout.lay as lay

    # The picture reads the DEF once more without the supply straps, which
    # would hide the signal wires, and shows each macro as a grey block.
    config = options.lefdef_config
    config.produce_special_routing = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    macro_layer = layout.layer(MACRO_LAYER, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty):
            top.shapes(macro_layer).insert(instance.bbox())
    picture_source = arguments.picture + ".oas"
    layout.write(picture_source)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(picture_source, False)
    view.clear_layers()
    for layer, datatype, color in PICTURE_LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color if layer != MACRO_LAYER else 0x404040
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    outline = view.cellview(0).cell.dbbox()
    height = int(arguments.width * outline.height() / outline.width())
    view.resize(arguments.width, height)
    view.zoom_box(outline)
    view.save_image(arguments.picture, arguments.width, height)
    os.remove(picture_source)
    print(f"stream_gds: wrote {arguments.picture}, {arguments.width} x {height} pixels")


def main():
    arguments = parse_arguments()
    technology, options = stream(arguments)
    if arguments.picture:
        draw(arguments, technology, options)


if __name__ == "__main__":
    main()
