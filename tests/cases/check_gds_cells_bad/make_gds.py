#!/usr/bin/env python3
# GDS cell check bad case

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
METAL1 = db.LayerInfo(8, 0)
METAL2 = db.LayerInfo(10, 0)
VIA1 = db.LayerInfo(19, 0)


def add_leaf(layout, name, layer, box, label=None):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer)).insert(box)
    if label:
        cell.shapes(layout.layer(layer)).insert(db.Text(label, db.Trans(box.center())))
    return cell


def add_pair(layout, name, leaf):
    cell = layout.create_cell(name)
    cell.insert(db.CellInstArray(leaf.cell_index(), db.Trans(0, 0)))
    cell.insert(db.CellInstArray(leaf.cell_index(), db.Trans(1000, 0)))
    return cell


def write(layout, name):
    options = db.SaveLayoutOptions()
    options.gds2_libname = "make_gds.py"
    options.gds2_write_timestamps = False
    layout.write(os.path.join(HERE, name), options)
    print(f"make_gds: wrote {name} with {layout.cells()} cells")


# Build the library
library = db.Layout()
library.dbu = 0.001
leaf = add_leaf(library, "LEAF", METAL1, db.Box(0, 0, 480, 480), "A")
pair = add_pair(library, "PAIR", leaf)
strap = add_leaf(library, "STRAP", METAL2, db.Box(0, 0, 2000, 200))
macro = library.create_cell("MACRO_A")
macro.insert(db.CellInstArray(pair.cell_index(), db.Trans(0, 0)))
macro.insert(db.CellInstArray(strap.cell_index(), db.Trans(0, 1000)))
write(library, "library.gds")

# Build the layout
# LEAF$1 is a renamed copy of LEAF, STRAP holds its bar twice, VIA_A and
# VIA_B are alike and listed in known.txt, and the two spacers are empty.
layout = db.Layout()
layout.dbu = 0.001
leaf = add_leaf(layout, "LEAF", METAL1, db.Box(0, 0, 480, 480), "A")
pair = add_pair(layout, "PAIR", leaf)
strap = add_leaf(layout, "STRAP", METAL2, db.Box(0, 0, 2000, 200))
strap.shapes(layout.layer(METAL2)).insert(db.Box(0, 0, 2000, 200))
macro_a = layout.create_cell("MACRO_A")
macro_a.insert(db.CellInstArray(pair.cell_index(), db.Trans(0, 0)))
macro_a.insert(db.CellInstArray(strap.cell_index(), db.Trans(0, 1000)))
copy = add_leaf(layout, "LEAF$1", METAL1, db.Box(0, 0, 480, 480), "A")
macro_b = layout.create_cell("MACRO_B")
macro_b.insert(db.CellInstArray(copy.cell_index(), db.Trans(0, 0), db.Vector(600, 0), db.Vector(0, 600), 4, 2))
top = layout.create_cell("TOP")
top.insert(db.CellInstArray(macro_a.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(macro_b.cell_index(), db.Trans(5000, 0)))
for name, x in (("VIA_A", 0), ("VIA_B", 1000)):
    via = layout.create_cell(name)
    via.shapes(layout.layer(METAL1)).insert(db.Box(-100, -100, 100, 100))
    via.shapes(layout.layer(VIA1)).insert(db.Box(-50, -50, 50, 50))
    via.shapes(layout.layer(METAL2)).insert(db.Box(-100, -100, 100, 100))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 3000)))
for name, x in (("SPACER_A", 0), ("SPACER_B", 2000)):
    top.insert(db.CellInstArray(layout.create_cell(name).cell_index(), db.Trans(x, 4000)))
write(layout, "cells.gds")
