#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

SITE = 0.054
ROW = 0.27

# GDS numbers of the kit's layer map
WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LIG = (16, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
M4 = (40, 0)
M4_PIN = (40, 251)
M4_LABEL = (40, 2)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
UNMAPPED = (123, 0)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    return parser.parse_args()


def box(layout, cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def standard_cell(layout, name, sites):
    """A cell of the given width in sites, drawn on the front-end and M1 layers."""
    cell = layout.create_cell(name)
    width = sites * SITE
    box(layout, cell, BOUNDARY, 0, 0, width, ROW)
    box(layout, cell, WELL, 0, ROW / 2, width, ROW)
    box(layout, cell, NSELECT, 0, 0, width, ROW / 2)
    box(layout, cell, PSELECT, 0, ROW / 2, width, ROW)
    for index in range(7):
        y = 0.0135 + index * 0.036
        box(layout, cell, FIN, 0, y, width, y + 0.007)
    box(layout, cell, ACTIVE, 0.027, 0.045, width - 0.027, 0.099)
    box(layout, cell, ACTIVE, 0.027, 0.171, width - 0.027, 0.225)
    for index in range(1, sites):
        x = index * SITE - 0.008
        box(layout, cell, GATE, x, 0.018, x + 0.016, 0.252)
        box(layout, cell, LIG, x - 0.002, 0.126, x + 0.018, 0.144)
    for index in range(sites):
        x = index * SITE + 0.021
        box(layout, cell, LISD, x, 0.036, x + 0.012, 0.108)
        box(layout, cell, V0, x, 0.09, x + 0.012, 0.102)
    box(layout, cell, M1, 0, -0.009, width, 0.009)
    box(layout, cell, M1, 0, ROW - 0.009, width, ROW + 0.009)
    box(layout, cell, M1, 0.018, 0.045, 0.036, 0.225)
    box(layout, cell, M1_PIN, 0.018, 0.045, 0.036, 0.225)
    cell.shapes(layout.layer(*M1_PIN)).insert(db.DText("A", db.DTrans(0.027, 0.135)))
    return cell


def write_base(path):
    """Two rows of cells, a black-box macro and a few top-level wires."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("saluzzo_icp")
    inverter = standard_cell(layout, "case_inverter", 3)
    nand = standard_cell(layout, "case_nand", 5)
    ram = layout.create_cell("case_ram")

    box(layout, top, DIEAREA, 0, 0, 4.32, 2.16)
    x = 0.54
    for master in [inverter, nand, inverter, nand, inverter]:
        for row in range(2):
            trans = db.DCplxTrans(1, 0, row == 1, x, 0.54 + 2 * ROW if row else 0.54)
            top.insert(db.DCellInstArray(master.cell_index(), trans))
        x += 0.054 * (3 if master is inverter else 5)
    top.insert(db.DCellInstArray(ram.cell_index(), db.DTrans(2.7, 1.35)))

    box(layout, top, M2, 0.54, 0.702, 2.16, 0.72)
    box(layout, top, V1, 0.558, 0.702, 0.576, 0.72)
    box(layout, top, M3, 1.08, 0.36, 1.098, 1.62)
    box(layout, top, V2, 1.08, 0.702, 1.098, 0.72)
    box(layout, top, M4, 0.9, 1.584, 4.32, 1.608)
    box(layout, top, M4_PIN, 4.296, 1.584, 4.32, 1.608)
    top.shapes(layout.layer(*M4_LABEL)).insert(db.DText("surfel_valid", db.DTrans(4.308, 1.596)))
    layout.write(path)


def edit(base, path, change):
    layout = db.Layout()
    layout.read(base)
    change(layout, layout.cell("saluzzo_icp"))
    layout.write(path)


def lengthen_wire(layout, top):
    shapes = top.shapes(layout.layer(*M3))
    shape = next(iter(shapes.each()))
    wire = shape.dbox
    shape.dbox = db.DBox(wire.left, wire.bottom, wire.right, wire.top + 0.144)


def move_cell(layout, top):
    instance = next(instance for instance in top.each_inst() if instance.cell.name == "case_nand")
    instance.transform(db.Trans(int(round(SITE / layout.dbu)), 0))


def move_macro(layout, top):
    instance = next(instance for instance in top.each_inst() if instance.cell.name == "case_ram")
    instance.transform(db.Trans(0, int(round(ROW / layout.dbu))))


def add_unmapped(layout, top):
    box(layout, top, UNMAPPED, 0.0, 0.0, 0.1, 0.1)


def main():
    folder = parse_arguments().folder
    os.makedirs(folder, exist_ok=True)
    base = os.path.join(folder, "base.gds")
    write_base(base)
    edit(base, os.path.join(folder, "wire.gds"), lengthen_wire)
    edit(base, os.path.join(folder, "moved.gds"), move_cell)
    edit(base, os.path.join(folder, "macro.gds"), move_macro)
    edit(base, os.path.join(folder, "unmapped.gds"), add_unmapped)
    print(f"wrote base.gds, wire.gds (M3 wire 0.144 um longer), moved.gds (one case_nand one site east), "
          f"macro.gds (case_ram one row north), unmapped.gds (a shape on {UNMAPPED[0]}/{UNMAPPED[1]}) to {folder}")


if __name__ == "__main__":
    main()
