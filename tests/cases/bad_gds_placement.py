#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_gds_placement.py  A GDS with one standard cell moved a site
# ------------------------------------------------------------------

import re
import sys

import klayout.db as db

TOP = "korcula_chip"
NAME_PROPERTY = 1
STANDARD_CELL = re.compile(r"sg13g2_[a-z]")
SITE_UM = 0.48

if len(sys.argv) != 3:
    sys.exit("usage: bad_gds_placement.py GOOD.gds BAD.gds")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(TOP)
if top is None:
    sys.exit(f"bad_gds_placement: {sys.argv[1]} has no cell {TOP}")

# The inverter of the lowest name, so that the case is the same on every run.
inverters = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sg13g2_inv_") and instance.property(NAME_PROPERTY)]
if not inverters:
    sys.exit(f"bad_gds_placement: {sys.argv[1]} has no named inverter")
moved = min(inverters, key=lambda instance: str(instance.property(NAME_PROPERTY)))
moved.transform(db.DTrans(SITE_UM, 0.0))
print(moved.property(NAME_PROPERTY))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(sys.argv[2], options)
