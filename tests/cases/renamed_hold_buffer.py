#!/usr/bin/env python3
# ------------------------------------------------------------------
# renamed_hold_buffer.py  ECO stage with a renamed and a cut hold buffer
# ------------------------------------------------------------------
#
# renamed_hold_buffer.py FLOW_DIR BAD_FLOW_DIR
# Writes the ECO stage's DEF with the oldest hold buffer renamed, so that
# it looks new against the routed stage, and with the first new buffer's
# loads cut off, so that no path runs through it. The other files of the
# two stages are linked.

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in ("9_route.def", "10_eco.log", "10_eco_before.spef"):
    link = os.path.join(target, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, name)), link)


def hold_names(path):
    names = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(hold\S*)\s", line)
                if match:
                    names.add(match.group(1))
    return names


def number(name):
    return int(re.search(r"[0-9]+$", name).group())


routed = hold_names(os.path.join(source, "9_route.def"))
eco = hold_names(os.path.join(source, "10_eco.def"))
renamed = min(routed & eco, key=number)
cut = min(eco - routed, key=number)
new_name = f"{renamed}0"
if new_name in eco:
    sys.exit(f"{new_name} is taken")

pin = re.compile(r"\( (\S+) (\S+) \)")
renames = 0
cuts = 0
with open(os.path.join(source, "10_eco.def")) as lines, open(os.path.join(target, "10_eco.def"), "w") as out:
    for line in lines:
        if f" {renamed} " in line:
            line = line.replace(f"- {renamed} ", f"- {new_name} ").replace(f"( {renamed} ", f"( {new_name} ")
            renames += 1
        if f"( {cut} X )" in line:
            line = pin.sub(lambda match: match.group(0) if match.group(1) == cut else "", line)
            cuts += 1
        out.write(line)
if renames < 3 or cuts != 1:
    sys.exit(f"{renamed} changed on {renames} lines, {cut} cut on {cuts}")
print(f"renamed_hold_buffer: {renamed} renamed {new_name}, loads of {cut} cut off")
