#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_markers.py  Kit DRC markers by rule and kit cell
# ------------------------------------------------------------------
"""drc_markers.py DEF RUN_DIR

Counts the markers of every report database in RUN_DIR by rule and by the
kit cell (SRAM, pad cell, corner, filler or bond pad) whose outline holds
them, or in whose own cell the deck reports them. Exits 1 when a marker lies outside every kit cell, when a marker has
no geometry, or when RUN_DIR holds no report database."""

import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ET

KIT_CELLS = re.compile(r"RM_IHPSG13|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad")
# cells of the kit's own layouts, which may stand under the ones above
KIT_LAYOUTS = re.compile(r"RM_IHPSG13|sg13g2_|bondpad")
VIEWS = ["/opt/orfs/flow/platforms/ihp-sg13g2/lef/*.lef",
         "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"]


def view_sizes():
    sizes = {}
    for pattern in VIEWS:
        for lef in glob.glob(os.path.expandvars(pattern)):
            text = open(lef).read()
            for macro in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
                if size:
                    sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def kit_outlines(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = view_sizes()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    outlines = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if not KIT_CELLS.search(master):
            continue
        if master not in sizes:
            sys.exit(f"drc_markers: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        outlines.append((master, left, bottom, left + width, bottom + height))
    if not outlines:
        sys.exit(f"drc_markers: no kit cell in {def_file}")
    return outlines


def holder(box, outlines):
    for master, left, bottom, right, top in outlines:
        if box[0] >= left - 1e-3 and box[1] >= bottom - 1e-3 and box[2] <= right + 1e-3 and box[3] <= top + 1e-3:
            return re.sub(r"_\d+mA$", "", master) if master.startswith("sg13g2_IOPad") else master
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    outlines = kit_outlines(sys.argv[1])
    databases = sorted(glob.glob(os.path.join(sys.argv[2], "*.lyrdb")))
    if not databases:
        sys.exit(f"drc_markers: no report database in {sys.argv[2]}")

    inside = collections.Counter()
    outside = collections.Counter()
    examples = {}
    for database in databases:
        items = ET.parse(database).getroot().find("items")
        for item in items if items is not None else []:
            rule = item.find("category").text.strip("'")
            # A marker that the deck reports inside a sub-cell stands in
            # that cell's own coordinates.
            cell = item.find("cell").text.split(":")[0]
            if cell != "korcula_chip":
                if KIT_LAYOUTS.search(cell):
                    inside[(rule, cell)] += 1
                else:
                    outside[(rule, f"in cell {cell}")] += 1
                continue
            values = " ".join(value.text or "" for value in item.find("values"))
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", values.split(":", 1)[-1])]
            if len(numbers) < 2:
                outside[(rule, "no geometry")] += 1
                continue
            box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            cell = holder(box, outlines)
            if cell:
                inside[(rule, cell)] += 1
            else:
                outside[(rule, "outside the kit cells")] += 1
                examples.setdefault(rule, box)

    print(f"{'rule':28s} {'cell':36s} {'markers':>8s}")
    for (rule, cell), count in sorted(inside.items()):
        print(f"{rule:28s} {cell:36s} {count:8d}")
    for (rule, where), count in sorted(outside.items()):
        box = examples.get(rule)
        at = f" first at ({box[0]:.2f}, {box[1]:.2f})" if box else ""
        print(f"FAIL {rule:23s} {where:36s} {count:8d}{at}")
    print(f"drc_markers: {len(databases)} report databases, {sum(inside.values())} markers inside kit cells, "
          f"{sum(outside.values())} outside")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
