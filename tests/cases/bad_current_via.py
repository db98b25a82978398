#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_current_via.py  Grid via cut down to a single cut
# ------------------------------------------------------------------
#
# bad_current_via.py GOOD_DEF VIA_TABLE BAD_DEF
# Takes the via of the check's via table with the highest ratio of
# current per cut to its limit, among Via1 to TopVia2 and the vias that
# the current data models with two or more resistors, and gives that one
# via a single cut in a copy of the DEF. The currents stay those of the
# good grid.

import csv
import re
import sys

good_def, via_table, bad_def = sys.argv[1:4]

# worst via per cut
worst = None
with open(via_table) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if int(row["cuts"]) < 2 or int(row["resistors"]) < 2:
            continue
        ratio = float(row["ratio"])
        if worst is None or ratio > worst[0]:
            worst = (ratio, row)
if worst is None:
    sys.exit(f"no via of two or more cuts and resistors in {via_table}")
ratio, row = worst
via_name = row["name"]
x, y = round(float(row["x_um"]) * 1000), round(float(row["y_um"]) * 1000)
print(f"{row['net']} {row['cut']} {via_name} at ({x / 1000:.3f}, {y / 1000:.3f}): {row['cuts']} cuts, "
      f"{float(row['current_ma']):.4f} mA, ratio {ratio:.4f}; cut down to one cut")

single = via_name + "_single"
text = open(good_def).read()

# a one-cut twin of the via's definition
match = re.search(r"^\s*- " + re.escape(via_name) + r" .*?;[ \t]*$", text, re.M)
if not match or "ROWCOL" not in match.group(0):
    sys.exit(f"{via_name} is not a generated via of the DEF's VIAS")
definition = match.group(0)
twin = re.sub(r"\+ ROWCOL \d+ \d+", "+ ROWCOL 1 1", definition).replace(f"- {via_name} ", f"- {single} ", 1)
count = re.search(r"^VIAS (\d+) ;", text, re.M)
text = text[:count.start()] + f"VIAS {int(count.group(1)) + 1} ;" + text[count.end():]
text = text.replace(definition, definition + "\n" + twin, 1)

# the one placed via at that spot
pattern = re.compile(r"(\( " + str(x) + " " + str(y) + r" \) )" + re.escape(via_name) + r"\b")
text, changed = pattern.subn(r"\g<1>" + single, text, count=1)
if changed != 1:
    sys.exit(f"no {via_name} placed at {x} {y}")
open(bad_def, "w").write(text)
