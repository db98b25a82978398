#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_current_strap.py  VDD grid with one TopMetal1 strap removed
# ------------------------------------------------------------------
#
# bad_current_strap.py GOOD_DEF BAD_DEF
# Deletes the first full-height 3.2 um TopMetal1 strap of VDD from a copy
# of the DEF. The drop analysis is not run again, so the good grid's
# currents then hold resistors on a strap that the layout lacks.

import re
import sys

good_def, bad_def = sys.argv[1:3]
lines = open(good_def).readlines()

in_vdd = False
removed = None
for number, line in enumerate(lines):
    if line.startswith("SPECIALNETS"):
        in_vdd = False
    if re.match(r"^\s*- VDD ", line):
        in_vdd = True
    elif re.match(r"^\s*- \S+ ", line):
        in_vdd = False
    if not in_vdd:
        continue
    match = re.match(r"^(\s*)(NEW|\+ ROUTED) TopMetal1 3200 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)\s*$", line)
    if match and int(match.group(6)) - int(match.group(4)) > 300000:
        removed = (number, match.group(3), match.group(4), match.group(6))
        break
if removed is None:
    sys.exit("no full-height TopMetal1 strap of VDD in the DEF")
number, x, y0, y1 = removed
if "+ ROUTED" in lines[number]:
    sys.exit("the strap opens the net's routing; pick another")
del lines[number]
print(f"removed the VDD TopMetal1 strap at x {int(x) / 1000:.3f} um, y {int(y0) / 1000:.3f} to {int(y1) / 1000:.3f} um")
open(bad_def, "w").writelines(lines)
