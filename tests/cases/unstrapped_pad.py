#!/usr/bin/env python3
# ------------------------------------------------------------------
# unstrapped_pad.py  Pad-ring straps with one supply pad left out
# ------------------------------------------------------------------
#
# unstrapped_pad.py GOOD_DEF BAD_DEF [PAD]
# Cuts the VDD TopMetal2 strap over a north VDD pad back to the gap
# between the core ring and the pad row, so that it no longer reaches
# the pad's port.

import re
import sys

good_def, bad_def = sys.argv[1:3]
pad = sys.argv[3] if len(sys.argv) > 3 else "u_pad_vdd_north_1"
text = open(good_def).read()

place = re.search(rf"^\s*- {re.escape(pad)} sg13g2_IOPadVdd \+ \w+ \( (\d+) (\d+) \) (\w+) ;", text, re.M)
if place is None:
    sys.exit(f"no VDD pad {pad} in the DEF")
x0, y0 = int(place.group(1)), int(place.group(2))

strap = None
for match in re.finditer(r"\+ ROUTED TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)", text):
    x, ya, yb = int(match.group(2)), int(match.group(3)), int(match.group(5))
    if x0 < x < x0 + 80000 and max(ya, yb) > y0:
        strap = match
        break
if strap is None:
    sys.exit(f"no TopMetal2 strap reaches {pad}")

ya, yb = int(strap.group(3)), int(strap.group(5))
end = y0 - 10000
cut = strap.group(0).replace(f"( {strap.group(4)} {yb} )", f"( {strap.group(4)} {end} )")
open(bad_def, "w").write(text[:strap.start()] + cut + text[strap.end():])
print(f"cut the VDD strap over {pad} at x {int(strap.group(2)) / 1000:.3f} um back to y {end / 1000:.3f} um")
