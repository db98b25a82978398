#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_gds_activ.py  A GDS with one Activ shape added
# ------------------------------------------------------------------

import sys

import klayout.db as db

TOP = "korcula_chip"
ACTIV = (1, 0)

if len(sys.argv) != 3:
    sys.exit("usage: bad_gds_activ.py GOOD.gds BAD.gds")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(TOP)
if top is None:
    sys.exit(f"bad_gds_activ: {sys.argv[1]} has no cell {TOP}")

# A 1 um square at the middle of the die
middle = top.dbbox().center()
top.shapes(layout.layer(*ACTIV)).insert(db.DBox(middle.x, middle.y, middle.x + 1.0, middle.y + 1.0))
print(f"Activ {middle.x:g} {middle.y:g}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(sys.argv[2], options)
