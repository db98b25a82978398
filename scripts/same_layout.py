#!/usr/bin/env python3
# ------------------------------------------------------------------
# same_layout.py  Whether two GDS files hold the same layout
# ------------------------------------------------------------------
"""same_layout.py A.gds B.gds

Compares every cell, layer and shape of the two files, which can differ
byte for byte in their dates and the order of their shapes when they
hold the same layout.
Exits 0 when the layouts are the same and 1 when they differ."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit(__doc__)
layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)
print(f"same_layout: {'the same layout' if same else 'the layouts differ'}")
sys.exit(0 if same else 1)
