#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_current_density.py  Supply grid current against the kit's limits
# ------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

# ------------------------------------------------------------------ limits
# SG13G2 Process Specification, section 2.15 Maximum Current Densities
# (11 years at 105 C). A line narrower than "narrow" um carries at most
# "wire_ma"; a wider line carries "ma_per_um" times its width. A cut
# carries "cut_ma", and an array of n cuts is taken as n times one cut.
LIMITS = {
    "Metal1":    {"ma_per_um": 1.0,  "narrow": 0.36, "wire_ma": 0.36},
    "Metal2":    {"ma_per_um": 2.0,  "narrow": 0.30, "wire_ma": 0.60},
    "Metal3":    {"ma_per_um": 2.0,  "narrow": 0.30, "wire_ma": 0.60},
    "Metal4":    {"ma_per_um": 2.0,  "narrow": 0.30, "wire_ma": 0.60},
    "Metal5":    {"ma_per_um": 2.0,  "narrow": 0.30, "wire_ma": 0.60},
    "TopMetal1": {"ma_per_um": 15.0, "narrow": 0.0,  "wire_ma": 0.0},
    "TopMetal2": {"ma_per_um": 16.0, "narrow": 0.0,  "wire_ma": 0.0},
    "Via1":      {"cut_ma": 0.4},
    "Via2":      {"cut_ma": 0.4},
    "Via3":      {"cut_ma": 0.4},
    "Via4":      {"cut_ma": 0.4},
    "TopVia1":   {"cut_ma": 1.4},
    "TopVia2":   {"cut_ma": 10.0},
}

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUT_BETWEEN = {(METALS[i], METALS[i + 1]): CUTS[i] for i in range(len(CUTS))}

SUPPLY_PINS = {"VDD": {"VDD", "vdd", "VDD!", "VDDARRAY!"}, "VSS": {"VSS", "vss", "VSS!"}}
BIN_NM = 20000
TOLERANCE_NM = 1.0


class CheckError(Exception):
    pass


def wire_limit_ma(layer, width_um):
    rule = LIMITS[layer]
    if width_um < rule["narrow"]:
        return rule["wire_ma"]
    return rule["ma_per_um"] * width_um


# ------------------------------------------------------------------ LEF
def read_lef(path, macros, vias, layers):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    text = open(path).read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        layers[name] = {"type": kind.group(1) if kind else "",
                        "dc": float(density.group(1)) if density else None}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        rects = parse_layer_rects(body)
        vias[name] = rects
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        origin = re.search(r"\bORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            pins[pin.group(1)] = parse_layer_rects(pin.group(2))
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                        "pins": pins}


def parse_layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [float(v) for v in words[1:5] if v != "MASK"]
            x0, y0, x1, y1 = values[:4]
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rects


# ------------------------------------------------------------------ DEF
def place_rect(rect, orient, at, size, origin):
    # Cell coordinates to die coordinates in nm, for the DEF orientation.
    _, x0, y0, x1, y1 = rect
    width, height = size
    x0, x1 = x0 + origin[0], x1 + origin[0]
    y0, y1 = y0 + origin[1], y1 + origin[1]
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            q = (px, py)
        elif orient == "S":
            q = (width - px, height - py)
        elif orient == "W":
            q = (height - py, px)
        elif orient == "E":
            q = (py, width - px)
        elif orient == "FN":
            q = (width - px, py)
        elif orient == "FS":
            q = (px, height - py)
        elif orient == "FW":
            q = (py, px)
        elif orient == "FE":
            q = (height - py, width - px)
        else:
            raise CheckError(f"orientation {orient}")
        corners.append(q)
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return (round(at[0] + xs[0] * 1000), round(at[1] + ys[0] * 1000),
            round(at[0] + xs[1] * 1000), round(at[1] + ys[1] * 1000))


def read_def(path):
    global DIE_NM
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    components = {}
    def_vias = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    if int(stripped.split()[3]) != 1000:
                        raise CheckError("DEF units are not 1000 per um")
                die = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", stripped)
                if die:
                    if die.group(1) != die.group(2):
                        raise CheckError("the die is not square")
                    DIE_NM = int(die.group(1))
                for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                parse_def_via(text, def_vias)
            elif section == "COMPONENTS":
                words = text.split()
                if "PLACED" in words or "FIXED" in words or "COVER" in words:
                    key = next(w for w in ("PLACED", "FIXED", "COVER") if w in words)
                    spot = words.index(key)
                    components[words[1]] = (words[2], (int(words[spot + 2]), int(words[spot + 3])), words[spot + 5])
            elif section == "SPECIALNETS":
                name = text.split()[1]
                if name in SUPPLY_PINS:
                    nets[name] = text
    for name in SUPPLY_PINS:
        if name not in nets:
            raise CheckError(f"DEF has no special net {name}")
    if DIE_NM is None:
        raise CheckError("DEF has no die area from the origin")
    return components, def_vias, nets


def parse_def_via(text, def_vias):
    words = text.replace(";", " ").split()
    name = words[1]
    info = {"rects": [], "rule": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "VIARULE":
                info["rule"] = words[index + 2]
            elif key == "CUTSIZE":
                info["cutsize"] = (int(words[index + 2]), int(words[index + 3]))
            elif key == "LAYERS":
                info["layers"] = words[index + 2:index + 5]
            elif key == "CUTSPACING":
                info["spacing"] = (int(words[index + 2]), int(words[index + 3]))
            elif key == "ENCLOSURE":
                info["enclosure"] = [int(v) for v in words[index + 2:index + 6]]
            elif key == "ROWCOL":
                info["rowcol"] = (int(words[index + 2]), int(words[index + 3]))
            elif key == "RECT":
                layer = words[index + 2]
                values = [int(v) for v in re.findall(r"-?\d+", " ".join(words[index + 3:index + 11]))[:4]]
                info["rects"].append((layer, *values))
            index += 2
        else:
            index += 1
    def_vias[name] = info


def via_geometry(name, def_vias, lef_vias):
    # Cut count and the metal and cut boxes of a via, relative to its origin, in nm.
    if name in def_vias and def_vias[name].get("rule"):
        info = def_vias[name]
        bottom, cut, top = info["layers"]
        rows, cols = info.get("rowcol", (1, 1))
        cut_x, cut_y = info["cutsize"]
        space_x, space_y = info["spacing"]
        enclose = info["enclosure"]
        span_x = cols * cut_x + (cols - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        cut_box = (-span_x / 2, -span_y / 2, span_x / 2, span_y / 2)
        bottom_box = (cut_box[0] - enclose[0], cut_box[1] - enclose[1], cut_box[2] + enclose[0], cut_box[3] + enclose[1])
        top_box = (cut_box[0] - enclose[2], cut_box[1] - enclose[3], cut_box[2] + enclose[2], cut_box[3] + enclose[3])
        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols, "rowcol": (rows, cols),
                "cut_box": cut_box, "bottom_box": bottom_box, "top_box": top_box}
    if name in def_vias:
        rects = [(r[0], r[1], r[2], r[3], r[4]) for r in def_vias[name]["rects"]]
    elif name in lef_vias:
        rects = [(r[0], r[1] * 1000, r[2] * 1000, r[3] * 1000, r[4] * 1000) for r in lef_vias[name]]
    else:
        raise CheckError(f"via {name} is defined neither in the DEF nor in the LEF")
    cut_rects = [r for r in rects if r[0] in LIMITS and "cut_ma" in LIMITS[r[0]]]
    metal_rects = [r for r in rects if r[0] in METALS]
    if not cut_rects or len({r[0] for r in metal_rects}) != 2:
        raise CheckError(f"via {name} has no cut or not two metals")
    cut = cut_rects[0][0]
    bottom, top = next((low, high) for (low, high), layer in CUT_BETWEEN.items() if layer == cut)

    def union(layer_rects):
        return (min(r[1] for r in layer_rects), min(r[2] for r in layer_rects),
                max(r[3] for r in layer_rects), max(r[4] for r in layer_rects))
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": len(cut_rects), "rowcol": None,
            "cut_box": union(cut_rects), "bottom_box": union([r for r in metal_rects if r[0] == bottom]),
            "top_box": union([r for r in metal_rects if r[0] == top])}


def parse_net_routing(text, def_vias, lef_vias):
    # Wires as (layer, x0, y0, x1, y1, width, shape) boxes and vias as placed via records.
    wires = []
    vias = []
    start = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    routing = text[start.start():] if start else ""
    for chunk in re.split(r"\+ (?:ROUTED|FIXED|COVER) |\bNEW ", routing):
        chunk = chunk.strip()
        if not chunk:
            continue
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], int(words[1])
        shape = "STRIPE"
        if "SHAPE" in words:
            shape = words[words.index("SHAPE") + 1]
        points = []
        via_name = None
        index = 2
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif points and (words[index] in def_vias or words[index] in lef_vias):
                via_name = words[index]
                index += 1
            else:
                index += 1
        if via_name:
            geometry = via_geometry(via_name, def_vias, lef_vias)
            x, y = points[-1]
            vias.append({"name": via_name, "x": x, "y": y, "shape": shape, **geometry})
        elif len(points) >= 2 and width > 0:
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                half = width / 2
                if ya == yb:
                    box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                elif xa == xb:
                    box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                else:
                    raise CheckError(f"diagonal special wire on {layer} at {xa} {ya}")
                wires.append((layer, *box, width, shape))
    return wires, vias


def net_connections(text):
    head = text.split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# ------------------------------------------------------------------ shape index
class ShapeIndex:
    def __init__(self):
        self.shapes = []
        self.bins = defaultdict(list)

    def add(self, layer, box, kind, label, width_nm):
        number = len(self.shapes)
        self.shapes.append((layer, box, kind, label, width_nm))
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BIN_NM), int(x1 // BIN_NM) + 1):
            for by in range(int(y0 // BIN_NM), int(y1 // BIN_NM) + 1):
                self.bins[(layer, bx, by)].append(number)

    def at(self, layer, x, y):
        found = []
        for number in self.bins.get((layer, int(x // BIN_NM), int(y // BIN_NM)), ()):
            box = self.shapes[number][1]
            if box[0] - TOLERANCE_NM <= x <= box[2] + TOLERANCE_NM and box[1] - TOLERANCE_NM <= y <= box[3] + TOLERANCE_NM:
                found.append(number)
        return found


KIND_RANK = {"wire": 0, "via": 1, "pin": 2}

# The pad rows end 320 um inside the die edge on every side. The die's
# side comes from the DEF.
DIE_NM = None
PAD_ROW_NM = 320000


def pad_side(box):
    middle_x = (box[0] + box[2]) / 2
    middle_y = (box[1] + box[3]) / 2
    distances = {"west": middle_x, "east": DIE_NM - middle_x, "south": middle_y, "north": DIE_NM - middle_y}
    return min(distances, key=distances.get)


def strap_side(box):
    # The side whose pad row the shape reaches deepest into, if any.
    depths = {"west": PAD_ROW_NM - box[0], "east": box[2] - (DIE_NM - PAD_ROW_NM),
              "south": PAD_ROW_NM - box[1], "north": box[3] - (DIE_NM - PAD_ROW_NM)}
    side = max(depths, key=depths.get)
    return side if depths[side] > 0 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rail_shapes(shapes, side, pad_box):
    # The pad cell's core rails on the top metals: the shapes of its supply
    # pin in the 45 um of the cell next to the core, not its bond pad port.
    rails = []
    for layer, box in shapes:
        if layer not in ("TopMetal1", "TopMetal2"):
            continue
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        depth = {"north": middle_y - pad_box[1], "south": pad_box[3] - middle_y,
                 "west": pad_box[2] - middle_x, "east": middle_x - pad_box[0]}[side]
        if depth < 45000:
            rails.append((layer, box))
    return rails


def landed_straps(index, straps, top_vias, side, pad_box, rails):
    # Straps over the pad cell along its row that reach one of its rails,
    # on the rail's own layer (no cut) or through TopVia2 arrays.
    along = (0, 2) if side in ("north", "south") else (1, 3)
    found = []
    for number in sorted(straps):
        layer, box, kind, label, width_nm = index.shapes[number]
        if not (box[along[0]] < pad_box[along[1]] and pad_box[along[0]] < box[along[1]]):
            continue
        if any(rail_layer == layer and overlaps(box, rail_box) for rail_layer, rail_box in rails):
            found.append((layer, width_nm / 1000.0, 0))
            continue
        cuts = 0
        for via in top_vias:
            if layer not in (via["bottom"], via["top"]):
                continue
            strap_end, rail_end = ("top", "bottom") if layer == via["top"] else ("bottom", "top")
            strap_box = via[strap_end + "_box"]
            rail_box = via[rail_end + "_box"]
            strap_box = (via["x"] + strap_box[0], via["y"] + strap_box[1], via["x"] + strap_box[2], via["y"] + strap_box[3])
            rail_box = (via["x"] + rail_box[0], via["y"] + rail_box[1], via["x"] + rail_box[2], via["y"] + rail_box[3])
            if overlaps(strap_box, box) and any(rail_layer == via[rail_end] and overlaps(rail_box, shape)
                                                for rail_layer, shape in rails):
                cuts += via["cuts"]
        if cuts:
            found.append((layer, width_nm / 1000.0, cuts))
    return found


def drawn_width(shape, a=None, b=None):
    # A grid wire is as wide as drawn. A pin or via block is as wide as it
    # reaches across the resistor, which for a bond pad's 3 um deep port is
    # its whole length.
    layer, box, kind, label, width_nm = shape
    if width_nm:
        return width_nm
    if a is not None and a[1] == b[1] and a[0] != b[0]:
        return box[3] - box[1]
    if a is not None and a[0] == b[0] and a[1] != b[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# ------------------------------------------------------------------ current data
def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"no current data {path}")
    currents = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0 Layer"):
            raise CheckError(f"{path} does not start with the current table's header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CheckError(f"{path} line {number} is not a resistor")
            try:
                key = (row[0], round(float(row[1]) * 1000, 1), round(float(row[2]) * 1000, 1),
                       row[3], round(float(row[4]) * 1000, 1), round(float(row[5]) * 1000, 1))
                amps = float(row[6])
            except ValueError:
                raise CheckError(f"{path} line {number} does not parse")
            if key[0] not in METALS or key[3] not in METALS:
                raise CheckError(f"{path} line {number} names an unknown layer")
            currents[key] = currents.get(key, 0.0) + amps
    if not currents:
        raise CheckError(f"{path} holds no resistor")
    return currents


NOMINAL_V = 1.2


def read_voltages(path, net):
    # The worst node of a drop analysis' node voltages: the lowest on VDD,
    # the highest on VSS.
    if not os.path.isfile(path):
        raise CheckError(f"no voltage data {path}")
    worst = None
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path} does not start with the voltage table's header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise CheckError(f"{path} line {number} is not a node")
            try:
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise CheckError(f"{path} line {number} does not parse")
            drop = NOMINAL_V - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0].replace("\\", ""), x, y)
    if worst is None:
        raise CheckError(f"{path} holds no node")
    return worst


def signoff_drop(folder, net):
    # The sign-off's own drop in percent, from the first figure of the text
    # of item drop/NET under checks.ir.items in report.json beside the ir folder.
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    if not os.path.isfile(path):
        return None, "no report.json"
    try:
        report = json.load(open(path))
    except ValueError:
        raise CheckError(f"{path} does not parse")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
            if not match:
                raise CheckError(f"{path} drop/{net} has no percentage: {item.get('text')!r}")
            return float(match.group(1)), ""
    return None, "not in report.json"


# ------------------------------------------------------------------ mapping
def map_wire(index, layer, a, b):
    # The layout shape that carries a resistor on one layer, and its drawn width in nm.
    at_a = index.at(layer, *a)
    at_b = index.at(layer, *b)
    common = set(at_a) & set(at_b)
    if common:
        best = min(common, key=lambda n: (KIND_RANK[index.shapes[n][2]], -drawn_width(index.shapes[n], a, b)))
        return best, drawn_width(index.shapes[best], a, b)
    if not at_a or not at_b:
        return None, None

    # The resistor crosses several shapes, so the narrowest of the widest
    # shapes along it is taken.
    length = math.hypot(b[0] - a[0], b[1] - a[1])
    steps = max(2, int(length / 100.0) + 1)
    narrowest = None
    carrier = None
    for step in range(steps + 1):
        x = a[0] + (b[0] - a[0]) * step / steps
        y = a[1] + (b[1] - a[1]) * step / steps
        here = index.at(layer, x, y)
        if not here:
            return None, None
        widest = max(here, key=lambda n: drawn_width(index.shapes[n], a, b))
        width = drawn_width(index.shapes[widest], a, b)
        if narrowest is None or width < narrowest:
            narrowest, carrier = width, widest
    return carrier, narrowest


def map_via(via_bins, vias, bottom, top, a, b):
    middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
    candidates = set()
    for point in (a, b, middle):
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                candidates.update(via_bins.get((bottom, int(point[0] // BIN_NM) + dx, int(point[1] // BIN_NM) + dy), ()))
    best = None
    best_score = None
    for number in candidates:
        via = vias[number]
        if via["bottom"] != bottom or via["top"] != top:
            continue
        inside_a = box_holds(via, "bottom_box", a)
        inside_b = box_holds(via, "top_box", b)
        distance = math.hypot(via["x"] - middle[0], via["y"] - middle[1])
        score = (-(inside_a + inside_b), distance)
        if best_score is None or score < best_score:
            best, best_score = number, score
    # The solver merges nodes that lie closer than its node pitch, which
    # can move both ends of a via resistor off the via's metal, so a via
    # is accepted within 10 um when neither end is on it.
    if best is None or (best_score[0] == 0 and best_score[1] > 10000):
        return None
    return best


def box_holds(via, which, point):
    box = via[which]
    return (via["x"] + box[0] - TOLERANCE_NM <= point[0] <= via["x"] + box[2] + TOLERANCE_NM and
            via["y"] + box[1] - TOLERANCE_NM <= point[1] <= via["y"] + box[3] + TOLERANCE_NM)


# ------------------------------------------------------------------ liberty
def output_transition_ns(path, cell, load_pf, input_ns):
    text = open(path).read()
    start = text.find(f"cell (\"{cell}\")")
    if start < 0:
        start = text.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"{path} has no cell {cell}")
    pad = text.find("pin (pad)", start)
    result = {}
    for edge in ("rise_transition", "fall_transition"):
        spot = text.find(edge, pad)
        block = text[spot:text.find(");", text.find("values", spot)) + 2]
        index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"\)', block).group(1).split(",")]
        index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"\)', block).group(1).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', block.split("values", 1)[1])]
        table = np.array(rows)
        across = np.array([np.interp(load_pf, index_2, row) for row in table])
        result[edge] = float(np.interp(input_ns, index_1, across))
    return result


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", action="append", required=True, help="NAME=IR_FOLDER")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--activity", help="activity.tcl of the workload window")
    parser.add_argument("--io-lib", action="append", default=[], help="CORNER=LIBERTY of the pads")
    parser.add_argument("--report")
    parser.add_argument("--vias", help="table of every grid via with its current")
    parser.add_argument("--strapped-pads", type=int, help="core supply pads with a strap of their own net, at least")
    parser.add_argument("--pad-share", type=float, help="each pad's current over its net's mean, at least")
    parser.add_argument("--largest-pad", action="append", default=[], help="WINDOW=MA, no pad above")
    parser.add_argument("--drop-limit", action="append", default=[], help="WINDOW:NET=PERCENT, worst drop at most")
    parser.add_argument("--open-share", action="append", default=[],
                        help="PAD:WINDOW, a pad share listed open; it must still be missed")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failures = []
    try:
        run(args, say, failures)
    except CheckError as error:
        say(f"ERROR {error}")
        failures.append(str(error))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"check_current_density: {len(failures)} failure(s)", file=sys.stderr)
        sys.exit(1)


def run(args, say, failures):
    macros, lef_vias, lef_layers = {}, {}, {}
    for path in args.lef:
        read_lef(path, macros, lef_vias, lef_layers)

    # limits against the technology LEF
    say("Limits (SG13G2 Process Specification, 2.15, 11 years at 105 C) against the technology LEF")
    for layer in METALS + CUTS:
        rule = LIMITS[layer]
        ours = rule.get("cut_ma", rule.get("ma_per_um"))
        lef = lef_layers.get(layer, {}).get("dc")
        unit = "mA/cut" if "cut_ma" in rule else "mA/um"
        narrow = f", {rule['wire_ma']:.2f} mA per wire below {rule['narrow']:.2f} um" if rule.get("narrow") else ""
        note = "equal" if lef is not None and abs(lef - ours) < 1e-9 else f"DIFFERS (LEF {lef})"
        if narrow:
            note += ", the LEF has no narrow-wire limit"
        say(f"  {layer:<10} {ours:6.2f} {unit}{narrow:<36}  LEF {note}")
    say()

    windows = []
    for item in args.window:
        if "=" not in item:
            raise CheckError(f"window {item} is not NAME=FOLDER")
        name, folder = item.split("=", 1)
        windows.append((name, folder))
    window_names = [name for name, _ in windows]

    # design targets
    largest_pad = {}
    for item in args.largest_pad:
        match = re.fullmatch(r"([^=]+)=([\d.]+)", item)
        if not match or match.group(1) not in window_names:
            raise CheckError(f"--largest-pad {item} is not WINDOW=MA of a window")
        largest_pad[match.group(1)] = float(match.group(2))
    drop_limit = {}
    for item in args.drop_limit:
        match = re.fullmatch(r"([^:=]+):(VDD|VSS)=([\d.]+)", item)
        if not match or match.group(1) not in window_names:
            raise CheckError(f"--drop-limit {item} is not WINDOW:NET=PERCENT of a window")
        drop_limit[(match.group(1), match.group(2))] = float(match.group(3))

    # worst static drop of each window
    drops = []
    for name, folder in windows:
        for net in ("VDD", "VSS"):
            drop, instance, x, y = read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net)
            figure, note = signoff_drop(folder, net)
            drops.append((name, net, drop / NOMINAL_V * 100, drop * 1000, instance, x, y, figure, note))

    components, def_vias, net_texts = read_def(args.def_file)
    corners = {instance: place_rect(("", 0, 0, *macros[master]["size"]), orient, at, macros[master]["size"], (0, 0))
               for instance, (master, at, orient) in components.items() if instance.startswith("IO_CORNER_")}
    if len(corners) != 4:
        raise CheckError(f"{len(corners)} corner cells IO_CORNER_* in the DEF, 4 expected")

    grand = {"wire": {}, "via": {}}
    grid_layers = set()
    pad_rows = []
    side_rows = []
    corner_rows = []
    sram_rows = []
    for net in ("VDD", "VSS"):
        say(f"Net {net}")
        wires, vias = parse_net_routing(net_texts[net], def_vias, lef_vias)
        for wire in wires:
            grid_layers.add(wire[0])
        for via in vias:
            grid_layers.update((via["bottom"], via["cut"], via["top"]))

        index = ShapeIndex()
        for number, (layer, x0, y0, x1, y1, width, shape) in enumerate(wires):
            index.add(layer, (x0, y0, x1, y1), "wire", f"{shape.lower()} wire", width)
        via_bins = defaultdict(list)
        for number, via in enumerate(vias):
            for side in ("bottom", "top"):
                box = via[side + "_box"]
                index.add(via[side], (via["x"] + box[0], via["y"] + box[1], via["x"] + box[2], via["y"] + box[3]),
                          "via", via["name"], 0)
            via_bins[(via["bottom"], int(via["x"] // BIN_NM), int(via["y"] // BIN_NM))].append(number)

        # supply pins of the instances on the net
        explicit = defaultdict(set)
        wildcard = set()
        for instance, pin in net_connections(net_texts[net]):
            if instance == "*":
                wildcard.add(pin)
            elif instance != "PIN":
                explicit[instance].add(pin)
        pin_shapes = defaultdict(list)
        for instance, (master, at, orient) in components.items():
            cell = macros.get(master)
            if cell is None:
                continue
            names = (wildcard | explicit.get(instance, set())) & set(cell["pins"])
            for pin in names:
                for rect in cell["pins"][pin]:
                    if rect[0] not in METALS:
                        continue
                    box = place_rect(rect, orient, at, cell["size"], cell["origin"])
                    index.add(rect[0], box, "pin", f"{instance} {pin}", 0)
                    pin_shapes[(instance, pin)].append((rect[0], box))
        missing = [name for name in explicit if name not in components]
        if missing:
            raise CheckError(f"{net} names instances not in the DEF: {missing[:3]}")

        # currents of every window, scaled
        per_window = []
        for name, folder in windows:
            per_window.append(read_currents(os.path.join(folder, f"{net}.current.csv")))
        keys = set()
        for table in per_window:
            keys.update(table)

        wire_elements = {}
        via_totals = defaultdict(lambda: [0.0] * len(windows))
        via_resistors = defaultdict(int)
        unmapped = []
        for key in keys:
            layer_a, xa, ya, layer_b, xb, yb = key
            amps = [table.get(key, 0.0) * args.scale for table in per_window]
            if layer_a == layer_b:
                shape, width = map_wire(index, layer_a, (xa, ya), (xb, yb))
                if shape is None:
                    unmapped.append(key)
                    continue
                limit = wire_limit_ma(layer_a, width / 1000.0) / 1000.0
                worst = max(range(len(windows)), key=lambda w: amps[w])
                wire_elements[key] = (layer_a, shape, width, amps, worst, amps[worst] / limit)
            else:
                low, high = (layer_a, layer_b) if METALS.index(layer_a) < METALS.index(layer_b) else (layer_b, layer_a)
                a, b = ((xa, ya), (xb, yb)) if low == layer_a else ((xb, yb), (xa, ya))
                if (low, high) not in CUT_BETWEEN:
                    unmapped.append(key)
                    continue
                number = map_via(via_bins, vias, low, high, a, b)
                if number is None:
                    unmapped.append(key)
                    continue
                totals = via_totals[number]
                for w in range(len(windows)):
                    totals[w] += amps[w]
                via_resistors[number] += 1
        # The solver gives a via at most one resistor per cut, so more
        # resistors than cuts means the data was made from another layout.
        crowded = [number for number, count in via_resistors.items() if count > vias[number]["cuts"]]
        for number in crowded[:10]:
            via = vias[number]
            say(f"  CUTS {via['name']} at ({via['x'] / 1000:.3f}, {via['y'] / 1000:.3f}) has {via['cuts']} cut(s) "
                f"in the layout and {via_resistors[number]} resistors in the current data")
        if crowded:
            failures.append(f"{net}: {len(crowded)} vias have fewer cuts than the current data models")
            say(f"FAIL {net} mapping {len(crowded)} vias have fewer cuts in the layout than resistors in the current data")
        if unmapped:
            for key in sorted(unmapped)[:10]:
                say(f"  UNMAPPED {key[0]} ({key[1] / 1000:.3f}, {key[2] / 1000:.3f}) to {key[3]} "
                    f"({key[4] / 1000:.3f}, {key[5] / 1000:.3f}): no shape or via of the layout carries it")
            failures.append(f"{net}: {len(unmapped)} resistors of the current data map to no layout element")
            say(f"FAIL {net} mapping {len(unmapped)} of {len(keys)} resistors map to no layout element")
        else:
            say(f"  {len(keys)} resistors mapped: {len(wire_elements)} wire segments, {len(via_totals)} vias "
                f"of {len(vias)} in the layout")

        for key, (layer, shape, width, amps, worst, ratio) in wire_elements.items():
            record = grand["wire"].setdefault(layer, {"count": 0, "worst": None})
            record["count"] += 1
            if record["worst"] is None or ratio > record["worst"][0]:
                middle = ((key[1] + key[4]) / 2000, (key[2] + key[5]) / 2000)
                record["worst"] = (ratio, net, middle, width / 1000, amps[worst], windows[worst][0],
                                   index.shapes[shape][3])
        for number, totals in via_totals.items():
            via = vias[number]
            per_cut = [t / via["cuts"] for t in totals]
            worst = max(range(len(windows)), key=lambda w: per_cut[w])
            ratio = per_cut[worst] / (LIMITS[via["cut"]]["cut_ma"] / 1000.0)
            via["ratio"] = ratio
            record = grand["via"].setdefault(via["cut"], {"count": 0, "worst": None})
            record["count"] += 1
            if record["worst"] is None or ratio > record["worst"][0]:
                record["worst"] = (ratio, net, (via["x"] / 1000, via["y"] / 1000), via["cuts"], totals[worst],
                                   windows[worst][0], via["name"])
        if args.vias:
            mode = "w" if net == "VDD" else "a"
            with open(args.vias, mode) as handle:
                if net == "VDD":
                    handle.write("net\tcut\tx_um\ty_um\tname\tcuts\tresistors\tcurrent_ma\tratio\n")
                for number, totals in sorted(via_totals.items()):
                    via = vias[number]
                    handle.write(f"{net}\t{via['cut']}\t{via['x'] / 1000:.3f}\t{via['y'] / 1000:.3f}\t{via['name']}\t"
                                 f"{via['cuts']}\t{via_resistors[number]}\t{max(totals) * 1000:.6f}\t{via['ratio']:.6f}\n")
        unused = [via for number, via in enumerate(vias) if number not in via_totals]
        if unused:
            say(f"  {len(unused)} vias of the layout carry no resistor of the current data (no current through them)")

        # straps: stripes that reach into the pad row
        straps = {}
        for number, (layer, box, kind, label, width_nm) in enumerate(index.shapes):
            if kind == "wire" and label.startswith("stripe"):
                side = strap_side(box)
                if side is not None:
                    straps[number] = side
        top_vias = [via for via in vias if via["cut"] == "TopVia2"]

        # supply pads
        for instance, (master, at, orient) in sorted(components.items()):
            if master != {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}[net]:
                continue
            if f"IO_BOND_{instance}" not in components:
                raise CheckError(f"supply pad {instance} has no bond pad")
            bond_master, bond_at, bond_orient = components[f"IO_BOND_{instance}"]
            bond = macros[bond_master]
            bond_box = place_rect(("", 0, 0, *bond["size"]), bond_orient, bond_at, bond["size"], (0, 0))
            pad_box = place_rect(("", 0, 0, *macros[master]["size"]), orient, at, macros[master]["size"], (0, 0))

            def inside(box, x, y):
                return box[0] - TOLERANCE_NM <= x <= box[2] + TOLERANCE_NM and box[1] - TOLERANCE_NM <= y <= box[3] + TOLERANCE_NM

            pad_amps = [0.0] * len(windows)
            link = []
            for key in keys:
                one = inside(bond_box, key[1], key[2])
                two = inside(bond_box, key[4], key[5])
                if one != two:
                    for w, table in enumerate(per_window):
                        pad_amps[w] += table.get(key, 0.0) * args.scale
                    if key in wire_elements:
                        link.append(wire_elements[key])
            modeled = ""
            if not any(pad_amps):
                modeled = " (no resistor leaves the bond pad, so its current is the CSV's current at the pad's nodes)"
                for key in keys:
                    if inside(bond_box, key[1], key[2]) or inside(bond_box, key[4], key[5]):
                        for w, table in enumerate(per_window):
                            pad_amps[w] += table.get(key, 0.0) * args.scale

            side = pad_side(pad_box)
            rails = rail_shapes(pin_shapes[(instance, net.lower())], side, pad_box)
            if not rails:
                raise CheckError(f"supply pad {instance} has no {net.lower()} rail on the top metals")
            landed = landed_straps(index, straps, top_vias, side, pad_box, rails)
            pad_rows.append((net, instance, side, [a * 1000 for a in pad_amps],
                             max((element[5] for element in link), default=0.0), modeled, landed))

        # straps from the pad ring's rails to the core ring, by side
        strap_best = {number: [side, index.shapes[number][0], index.shapes[number][4], [0.0] * len(windows), 0.0, False]
                      for number, side in straps.items()}
        for key, (layer, shape, width, amps, worst, ratio) in wire_elements.items():
            record = strap_best.get(shape)
            if record is None:
                continue
            for w in range(len(windows)):
                record[3][w] = max(record[3][w], amps[w])
            record[4] = max(record[4], ratio)
            record[5] = True
        rail_worst = defaultdict(float)
        for key, (layer, shape, width, amps, worst, ratio) in wire_elements.items():
            layer_, box, kind, label, _ = index.shapes[shape]
            if kind == "pin" and label.startswith(("u_pad_", "IO_FILL", "IO_CORNER")):
                side = pad_side(box)
                rail_worst[side] = max(rail_worst[side], ratio)
        for side in ("west", "north", "east", "south"):
            members = [record for record in strap_best.values() if record[0] == side]
            capacity = sum(wire_limit_ma(record[1], record[2] / 1000.0) for record in members)
            widths = defaultdict(list)
            for record in members:
                widths[record[1]].append(record[2] / 1000.0)
            text = ", ".join(f"{layer} {len(values)} x {'/'.join(sorted({f'{v:g}' for v in values}))} um"
                             for layer, values in sorted(widths.items()))
            idle = sum(1 for record in members if not record[5])
            if idle:
                text += f" ({idle} carry no resistor of the current data)"
            side_rows.append((net, side, len(members), capacity, [sum(r[3][w] for r in members) * 1000
                              for w in range(len(windows))], max((r[4] for r in members), default=0.0), text,
                              rail_worst[side]))

        # corner cells
        corner_best = {instance: [0, [0.0] * len(windows), None] for instance in corners}
        for key, (layer, shape, width, amps, worst, ratio) in wire_elements.items():
            for instance, box in corners.items():
                if any(box[0] - TOLERANCE_NM <= x <= box[2] + TOLERANCE_NM and box[1] - TOLERANCE_NM <= y <= box[3] + TOLERANCE_NM
                       for x, y in ((key[1], key[2]), (key[4], key[5]))):
                    record = corner_best[instance]
                    record[0] += 1
                    if record[2] is None or max(amps) > max(record[1]):
                        record[2] = layer
                    record[1] = [max(a, b) for a, b in zip(record[1], amps)]
        for instance in sorted(corner_best):
            count, amps, layer = corner_best[instance]
            corner_rows.append((net, instance, count, [a * 1000 for a in amps], layer))

        # SRAM supply pins
        for (instance, pin), shapes in sorted(pin_shapes.items()):
            master = components[instance][0]
            if not master.startswith("RM_IHPSG13"):
                continue
            connected = []
            for number, via in enumerate(vias):
                if via["bottom"] != "Metal4":
                    continue
                box = via["bottom_box"]
                vx0, vy0, vx1, vy1 = via["x"] + box[0], via["y"] + box[1], via["x"] + box[2], via["y"] + box[3]
                for layer, (x0, y0, x1, y1) in shapes:
                    if layer == "Metal4" and vx0 < x1 and vx1 > x0 and vy0 < y1 and vy1 > y0:
                        connected.append(number)
                        break
            amps = [0.0] * len(windows)
            cuts = 0
            worst_via = 0.0
            for number in connected:
                cuts += vias[number]["cuts"]
                worst_via = max(worst_via, vias[number].get("ratio", 0.0))
                for w in range(len(windows)):
                    amps[w] += via_totals.get(number, [0.0] * len(windows))[w]
            capacity = cuts * LIMITS["Via4"]["cut_ma"] / 1000.0
            sram_rows.append((net, instance.replace("\\/", "/"), pin, len(connected), cuts,
                              [a * 1000 for a in amps], capacity * 1000,
                              max(amps) / capacity if capacity else float("inf"), worst_via))
        say()

    # ------------------------------------------------------------------ per layer
    say(f"Currents are the drop analysis' currents times {args.scale:g}: the grid is linear, so {args.scale:g} "
        f"times the power gives {args.scale:g} times every current. Each element takes the larger of the windows "
        f"({', '.join(name for name, _ in windows)}).")
    say("A via array's current is shared evenly by its cuts.")
    say()
    say(f"{'layer':<10} {'elements':>8} {'worst':>7}  {'net':<3} {'x um':>9} {'y um':>9} {'width/cuts':>10} "
        f"{'current mA':>10} {'window':<9} element")
    results = []
    for layer in METALS + CUTS:
        kind = "wire" if layer in METALS else "via"
        record = grand[kind].get(layer)
        if record is None:
            if layer in grid_layers:
                say(f"{layer:<10} {0:>8}   (no element of the current data, though the grid has shapes here)")
                results.append((layer, None))
            continue
        ratio, net, (x, y), size, amps, window, label = record["worst"]
        size_text = f"{size:.2f}" if kind == "wire" else f"{size:d}"
        say(f"{layer:<10} {record['count']:>8} {ratio:7.4f}  {net:<3} {x:9.3f} {y:9.3f} {size_text:>10} "
            f"{amps * 1000:10.4f} {window:<9} {label}")
        results.append((layer, ratio))
    say()
    say("Margin at 125 C: the specification gives its limits at 105 C and no temperature dependence for "
        "SG13G2, so only the margin (1 / worst ratio) at the limits is stated.")
    for layer, ratio in results:
        if ratio:
            say(f"  {layer:<10} margin {1.0 / ratio:9.1f} x")
    say()

    # ------------------------------------------------------------------ pads
    say("Core supply pads: the current leaving each bond pad, and the worst ratio of the resistors that "
        "join the bond pad to the pad cell. The pad cell's own path from its bond pad port to its rails is a "
        "short in the drop analysis and carries the pad's whole current.")
    say("Beside each window's current, x mean is the pad's share of the mean of its net's pads in that window. "
        "The straps are those of the pad's net over the pad cell that reach its rail: layer, width and the "
        "TopVia2 cuts where the strap lands (0 on the rail's own layer).")
    means = {}
    for net in ("VDD", "VSS"):
        members = [row for row in pad_rows if row[0] == net]
        means[net] = [sum(row[3][w] for row in members) / len(members) if members else 0.0 for w in range(len(windows))]
    say(f"{'pad':<20} {'side':<6} " + " ".join(f"{name + ' mA':>12} {'x mean':>6}" for name, _ in windows)
        + f" {'bond link':>9}  straps")
    for net, instance, side, amps, link_worst, modeled, landed in pad_rows:
        shares = [a / mean if mean else 0.0 for a, mean in zip(amps, means[net])]
        strap_text = ", ".join(f"{layer} {width:g} um {cuts} cuts" for layer, width, cuts in landed) or "none"
        say(f"{instance:<20} {side:<6} " + " ".join(f"{a:12.3f} {s:6.3f}" for a, s in zip(amps, shares))
            + f" {link_worst:9.4f}  {strap_text}{modeled}")
        if link_worst > 1.0:
            failures.append(f"pad {instance} bond link {link_worst:.4f}")
    for net in ("VDD", "VSS"):
        totals = [sum(row[3][w] for row in pad_rows if row[0] == net) for w in range(len(windows))]
        say(f"  {net} total of the pads: " + ", ".join(f"{name} {total:.3f} mA" for (name, _), total in zip(windows, totals)))
        say(f"  {net} mean of the pads:  " + ", ".join(f"{name} {mean:.3f} mA" for (name, _), mean in zip(windows, means[net])))
    say()
    say("Pad ring to core ring: the pad cells' rails carry each pad's current along the pad ring to the straps "
        "that cross to the core ring. A side's pads are set against its straps' summed limit, and the worst "
        "element of the pad cells' and corner cells' rails on the side is given beside it.")
    say(f"{'net':<4} {'side':<6} {'straps':>6} {'limit mA':>9} " + " ".join(f"{name + ' pads mA':>17}" for name, _ in windows)
        + f" {'ratio':>7} {'worst strap':>11} {'worst rail':>10}  straps")
    for net, side, count, capacity, strap_amps, strap_worst, text, rail in side_rows:
        pads = [sum(row[3][w] for row in pad_rows if row[0] == net and row[2] == side) for w in range(len(windows))]
        ratio = max(pads) / capacity if capacity else 0.0
        if not count:
            text = "none: the pads reach the core ring round the corners through the pad ring's rails"
        say(f"{net:<4} {side:<6} {count:>6} {capacity:9.1f} " + " ".join(f"{a:17.3f}" for a in pads)
            + f" {ratio:7.4f} {strap_worst:11.4f} {rail:10.4f}  {text}")
        if max(ratio, strap_worst, rail) > 1.0:
            failures.append(f"{net} {side} pad connection ratio {max(ratio, strap_worst, rail):.4f}")
            say(f"FAIL pad connection {net} {side} {max(ratio, strap_worst, rail):.4f}")
    say()

    say("Corner cells: the largest current of the resistors with an end in each corner cell, which carry "
        "the pad ring's rails round the corner.")
    say(f"{'corner':<26} {'net':<4} {'elements':>8} " + " ".join(f"{name + ' mA':>12}" for name, _ in windows)
        + "  largest on")
    for net, instance, count, amps, layer in corner_rows:
        say(f"{instance:<26} {net:<4} {count:>8} " + " ".join(f"{a:12.3f}" for a in amps) + f"  {layer or '-'}")
    say()

    say(f"Static drop: the worst node of each window's NET.voltage.csv, below {NOMINAL_V:g} V on VDD and above "
        f"0 V on VSS, in percent of {NOMINAL_V:g} V and not scaled. The sign-off's figure is the first figure of "
        "the text of item drop/NET under checks.ir.items in the window's report.json.")
    say(f"{'window':<10} {'net':<4} {'drop %':>7} {'drop mV':>8} {'sign-off %':>10}  worst node")
    for name, net, percent, millivolts, instance, x, y, figure, note in drops:
        figure_text = f"{figure:10.3f}" if figure is not None else f"{'none':>10}"
        say(f"{name:<10} {net:<4} {percent:7.3f} {millivolts:8.3f} {figure_text}  {instance} ({x:.3f}, {y:.3f})"
            + (f"  ({note})" if note else ""))
    say()

    say("SRAM supply pins: the Via4 arrays on each pin's Metal4 strips, their current and their limit.")
    say(f"{'instance':<24} {'pin':<10} {'vias':>4} {'cuts':>5} " + " ".join(f"{name + ' mA':>12}" for name, _ in windows)
        + f" {'limit mA':>9} {'ratio':>7} {'worst via':>9}")
    for net, instance, pin, count, cuts, amps, capacity, ratio, worst_via in sram_rows:
        say(f"{instance:<24} {pin:<10} {count:>4} {cuts:>5} " + " ".join(f"{a:12.3f}" for a in amps)
            + f" {capacity:9.1f} {ratio:7.4f} {worst_via:9.4f}")
        if count == 0:
            failures.append(f"{instance} {pin} has no via to the grid")
    say()

    # ------------------------------------------------------------------ I/O supplies
    if args.activity:
        io_supplies(args, components, macros, say)

    # ------------------------------------------------------------------ verdicts
    for layer, ratio in results:
        if ratio is None:
            say(f"FAIL {layer} no element in the current data")
            failures.append(f"{layer} has no element")
        elif ratio > 1.0:
            say(f"FAIL {layer} {ratio:.4f}")
            failures.append(f"{layer} ratio {ratio:.4f}")
        else:
            say(f"PASS {layer} {ratio:.4f}")
    if len([row for row in pad_rows]) != 12:
        say(f"FAIL pads {len(pad_rows)} core supply pads found, 12 expected")
        failures.append("pad count")

    # design targets
    if args.strapped_pads is not None:
        bare = [row[1] for row in pad_rows if not row[6]]
        strapped = len(pad_rows) - len(bare)
        wanted = "" if args.strapped_pads == len(pad_rows) else f", at least {args.strapped_pads} required"
        if strapped < args.strapped_pads:
            say(f"FAIL pads strapped {strapped} of {len(pad_rows)}: {', '.join(bare)}{wanted}")
            failures.append(f"pads strapped {strapped}")
        else:
            say(f"PASS pads strapped {strapped} of {len(pad_rows)}{wanted}")
    if args.pad_share is not None:
        # A share listed open is reported as such, and fails once it is met,
        # so that the list cannot outlive the miss.
        listed = set(args.open_share)
        low = 0
        for net, instance, side, amps, *_ in pad_rows:
            for w, (name, _) in enumerate(windows):
                share = amps[w] / means[net][w] if means[net][w] else 0.0
                missed = round(share, 3) < args.pad_share
                text = (f"pad share {instance} {name} {amps[w]:.3f} mA is {share:.3f} of the {net} mean "
                        f"{means[net][w]:.3f} mA, at least {args.pad_share:g}")
                if f"{instance}:{name}" in listed:
                    listed.discard(f"{instance}:{name}")
                    if missed:
                        say(f"OPEN {text}, listed open")
                    else:
                        say(f"FAIL {text}: met, but listed open")
                        failures.append(f"pad share {instance} {name} listed open")
                    continue
                if missed:
                    say(f"FAIL {text}")
                    failures.append(f"pad share {instance} {name}")
                    low += 1
        for item in sorted(listed):
            say(f"FAIL pad share {item} listed open, but no such pad and window")
            failures.append(f"open share {item}")
        if not low:
            say(f"PASS pad share: every pad at least {args.pad_share:g} of its net's mean in every window"
                + (", but those listed open" if args.open_share else ""))
    for w, (name, _) in enumerate(windows):
        if name not in largest_pad:
            continue
        over = sorted((row for row in pad_rows if round(row[3][w], 3) > largest_pad[name]), key=lambda row: -row[3][w])
        for net, instance, side, amps, *_ in over:
            say(f"FAIL largest pad {name} {instance} {amps[w]:.3f} mA, at most {largest_pad[name]:g}")
            failures.append(f"largest pad {name} {instance}")
        if pad_rows and not over:
            net, instance, side, amps, *_ = max(pad_rows, key=lambda row: row[3][w])
            say(f"PASS largest pad {name} {instance} {amps[w]:.3f} mA, at most {largest_pad[name]:g}")
    for name, net, percent, *_ in drops:
        if (name, net) not in drop_limit:
            continue
        verdict = "FAIL" if round(percent, 3) > drop_limit[(name, net)] else "PASS"
        say(f"{verdict} drop {name} {net} {percent:.3f} %, at most {drop_limit[(name, net)]:g}")
        if verdict == "FAIL":
            failures.append(f"drop {name} {net}")
    if failures:
        say(f"FAIL current density: {len(failures)} failure(s)")
    else:
        say("PASS current density")


def io_supplies(args, components, macros, say):
    volts = 3.3
    load_pf = 10.0
    if not os.path.isfile(args.activity):
        raise CheckError(f"no activity file {args.activity}")
    rates = {}
    for match in re.finditer(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}', open(args.activity).read()):
        rates[match.group(1).replace("\\", "")] = float(match.group(2))

    # pads along the ring, by their distance round it
    side = DIE_NM

    def ring_position(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distances = {"south": y, "north": side - y, "west": x, "east": side - x}
        edge = min(distances, key=distances.get)
        if edge == "south":
            return x
        if edge == "east":
            return side + y
        if edge == "north":
            return 2 * side + (side - x)
        return 3 * side + (side - y)

    outputs = []
    supplies = []
    for instance, (master, at, orient) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = place_rect(("", 0, 0, *macros[master]["size"]), orient, at, macros[master]["size"], (0, 0))
        position = ring_position(box)
        if master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            supplies.append((position, instance))
        elif "Out" in master:
            outputs.append((position, instance, master))
    if not outputs or not supplies:
        raise CheckError("no output or I/O supply pads in the DEF")
    perimeter = 4 * side

    def ring_distance(a, b):
        d = abs(a - b) % perimeter
        return min(d, perimeter - d)

    # Each IOVDD pad pairs with the nearest IOVSS pad.
    vdd_pads = sorted((p, i) for p, i in supplies if "iovdd" in i)
    vss_pads = sorted((p, i) for p, i in supplies if "iovss" in i)
    partner = {}
    for position, instance in vdd_pads:
        partner[instance] = min(vss_pads, key=lambda pad: ring_distance(pad[0], position))[1]
    pairs = defaultdict(list)
    for position, instance, master in outputs:
        nearest = min(vdd_pads, key=lambda pad: ring_distance(pad[0], position))[1]
        pairs[nearest].append((instance, master))

    port_of = {}
    for instance, _ in [(i, m) for _, i, m in outputs]:
        name = instance[len("u_pad_"):]
        match = re.match(r"(.*)_(\d+)$", name)
        port_of[instance] = f"{match.group(1)}[{match.group(2)}]" if match and match.group(1) == "sym_data" else name

    transitions = {}
    for item in args.io_lib:
        corner, path = item.split("=", 1)
        if not os.path.isfile(path):
            raise CheckError(f"no pad Liberty {path}")
        transitions[corner] = output_transition_ns(path, "sg13g2_IOPadOut16mA", load_pf, 0.1)

    # Outputs registered on the symbol clock change on its edge together
    # with the forwarded clock itself.
    together = re.compile(r"^(sym_data\[\d\]|sym_valid|sym_seg|sym_field|sym_clk)$")
    say(f"I/O supplies: each output's average current is C * V * f, with {load_pf:g} pF, {volts:g} V and f half "
        "the output's transition rate in the workload window. Outputs are served by the nearest IOVDD pad "
        "along the pad ring.")
    say("IOVSS returns the same average current as its IOVDD pad. The I/O supply rails run unbroken round "
        "the pad ring, so neighbouring pairs share the load.")
    say(f"{'pad pair':<40} {'outputs':>7} {'together':>8} {'average mA':>10}  outputs")
    for pad, members in sorted(pairs.items()):
        amps = 0.0
        names = []
        for instance, master in members:
            port = port_of[instance]
            if port not in rates:
                raise CheckError(f"no activity for output {port}")
            amps += load_pf * 1e-12 * volts * rates[port] / 2
            names.append(port)
        same_edge = sum(1 for name in names if together.match(name))
        say(f"{pad + ' / ' + partner[pad]:<40} {len(members):>7} {same_edge:>8} {amps * 1000:10.3f}  "
            f"{' '.join(sorted(names))}")
    every = [port_of[instance] for _, instance, _ in outputs]
    say(f"  outputs switching on one edge of the symbol clock: {sum(1 for name in every if together.match(name))} "
        f"of {len(every)}, all on the east side")
    clock_ma = load_pf * 1e-12 * volts * rates.get("sym_clk", 0.0) / 2 * 1000
    clock_mw = 0.5 * load_pf * 1e-12 * volts ** 2 * rates.get("sym_clk", 0.0) * 1000
    say(f"  sym_clk alone: {clock_ma:.3f} mA from IOVDD, {clock_mw:.2f} mW into its load")
    for corner, edges in sorted(transitions.items()):
        rise, fall = edges["rise_transition"], edges["fall_transition"]
        # A ramp of 10 to 90 % over the transition time gives C * 0.8 V / t.
        peak_rise = load_pf * 1e-12 * 0.8 * volts / (rise * 1e-9) * 1000
        peak_fall = load_pf * 1e-12 * 0.8 * volts / (fall * 1e-9) * 1000
        say(f"  pad output at {load_pf:g} pF, {corner}: rise {rise:.3f} ns, fall {fall:.3f} ns, "
            f"peak load current {peak_rise:.1f} mA rising, {peak_fall:.1f} mA falling per output")
    say()


if __name__ == "__main__":
    main()
