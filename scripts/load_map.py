#!/usr/bin/env python3
# ------------------------------------------------------------------
# load_map.py  Power of a placed layout by core side
# ------------------------------------------------------------------
#
# Each instance's power goes to the core side nearest to it, the core's
# diagonals splitting it into four regions, and along that side to bins.

import argparse
import csv
import re
import sys
from collections import defaultdict

ROW_HEIGHT = 3.78


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = [tuple(int(value) for value in match.groups())
            for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit(f"{path} has no rows")
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, max(row[1] for row in rows) / units + ROW_HEIGHT)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return core, places


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def centre(place, sizes):
    master, x, y, orient = place
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--bin", type=float, default=100.0)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' and macros' sizes")
    args = parser.parse_args()

    core, places = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    x0, y0, x1, y1 = core
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    sides = defaultdict(lambda: defaultdict(float))
    total = 0.0
    missing = 0
    with open(args.power) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            place = places.get(row["instance"].replace("\\", ""))
            if place is None:
                missing += 1
                continue
            master = place[0]
            x, y = centre(place, sizes)
            if master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
                continue
            watts = float(row["total_w"])
            if not x0 <= x <= x1 or not y0 <= y <= y1:
                continue
            dx, dy = (x - middle_x) / (x1 - x0), (y - middle_y) / (y1 - y0)
            if abs(dx) > abs(dy):
                side, along = ("east" if dx > 0 else "west"), y
            else:
                side, along = ("north" if dy > 0 else "south"), x
            sides[side][int(along // args.bin)] += watts
            total += watts
    if missing:
        sys.exit(f"{missing} instances of the power table are not in the DEF")

    pads = defaultdict(list)
    for name, (master, x, y, orient) in places.items():
        if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            if x < x0:
                pads["west"].append((y + 40, name))
            elif x > x1:
                pads["east"].append((y + 40, name))
            elif y < y0:
                pads["south"].append((x + 40, name))
            else:
                pads["north"].append((x + 40, name))

    print(f"Power {total * 1e3:.3f} mW in the core ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um, by nearest core side, "
          f"in {args.bin:g} um bins.")
    print()
    print(f"{'side':<6} {'mW':>8} {'share':>6} {'25% at':>8} {'50% at':>8} {'75% at':>8}  supply pads (centre um)")
    for side in ("west", "east", "north", "south"):
        bins = sides[side]
        power = sum(bins.values())
        quantiles = []
        for share in (0.25, 0.5, 0.75):
            running = 0.0
            for index in sorted(bins):
                if running + bins[index] >= share * power:
                    part = (share * power - running) / bins[index] if bins[index] else 0.0
                    quantiles.append((index + part) * args.bin)
                    break
                running += bins[index]
        pad_text = ", ".join(f"{name} {centre:.0f}" for centre, name in sorted(pads[side]))
        print(f"{side:<6} {power * 1e3:8.3f} {power / total:6.3f} " + " ".join(f"{q:8.0f}" for q in quantiles) + f"  {pad_text}")
    print()
    print("Power along each side, mW per bin (bin start um):")
    for side in ("west", "east", "north", "south"):
        bins = sides[side]
        print(f"{side:<6} " + " ".join(f"{int(index * args.bin)}:{bins[index] * 1e3:.2f}" for index in sorted(bins)))


if __name__ == "__main__":
    main()
