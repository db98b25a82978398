#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal2_wire.py  A GDS with one Metal2 wire more or less
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

TOP = "korcula_chip"
METAL2 = (10, 0)
WIDTH_UM = 0.2

parser = argparse.ArgumentParser(description="One Metal2 wire added to or taken from a GDS")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("action", choices=("add", "remove"))
parser.add_argument("x", type=float, help="um")
parser.add_argument("y", type=float, help="um")
parser.add_argument("--length", type=float, default=3.0, help="um")
parser.add_argument("--horizontal", action="store_true")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.cell(TOP)
shapes = top.shapes(layout.layer(*METAL2))
at = db.DPoint(arguments.x, arguments.y)

# A wire from the point upwards, or to the right if horizontal
if arguments.action == "add":
    wire = db.DBox(at.x - WIDTH_UM / 2, at.y, at.x + WIDTH_UM / 2, at.y + arguments.length)
    if arguments.horizontal:
        wire = db.DBox(at.x, at.y - WIDTH_UM / 2, at.x + arguments.length, at.y + WIDTH_UM / 2)
    shapes.insert(wire)
    print(f"metal2_wire: added {wire}")

# The shortest wire of the top cell within 5 um of the point.
else:
    search = db.DBox(at, at).enlarged(5.0, 5.0)
    found = [shape for shape in shapes.each_overlapping(search)
             if (shape.is_box() or shape.is_path()) and shape.dbbox().height() > 1.0]
    if not found:
        sys.exit(f"metal2_wire: no Metal2 wire of the top cell within 5 um of {at}")
    wire = min(found, key=lambda shape: (shape.dbbox().area(), shape.dbbox().left, shape.dbbox().bottom))
    print(f"metal2_wire: removed {wire.dbbox()}")
    shapes.erase(wire)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
