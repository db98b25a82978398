#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py  Sign-off power by class and register group
# ------------------------------------------------------------------

import argparse
import csv
import glob
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

STDCELL_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
LEF_DIRS = ["/opt/orfs/flow/platforms/ihp-sg13g2/lef", "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lef",
            "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef"]

CLASSES = [
    ("flops", "Flip-flops and latches"),
    ("clock_gated", "Clock buffers and inverters behind a gate"),
    ("clock_free", "Clock buffers and inverters, free-running"),
    ("clock_gates", "Clock gates"),
    ("clock_muxes", "Clock multiplexers"),
    ("clock_logic", "Other logic on a clock net"),
    ("srams", "SRAM macros"),
    ("pads", "Pads and bond pads"),
    ("combinational", "Combinational logic"),
    ("other", "Fillers, decaps, antenna diodes, ties"),
]
TOLERANCE = 0.001


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------ liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]+?)\s*;')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", need(path, "Liberty file").read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, {"pins": {}, "ff": None, "latch": None, "gate": False})
            elif group in ("pin", "bus") and cell is not None:
                pin = cell["pins"].setdefault(argument, {})
            elif group in ("ff", "latch") and cell is not None:
                cell[group] = {}
            continue
        if close:
            if stack:
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus"):
                    pin = None
                    # a pin inside a bus falls back to the bus
                    for outer, name in reversed(stack):
                        if outer in ("pin", "bus") and cell is not None:
                            pin = cell["pins"].get(name)
                            break
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        inner = stack[-1][0] if stack else ""
        if inner in ("ff", "latch") and cell[inner] is not None and key in ("clocked_on", "enable"):
            cell[inner]["clock"] = value
        elif inner == "cell" and key == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif inner in ("pin", "bus") and pin is not None and key in ("direction", "function", "clock",
                                                                     "clock_gate_clock_pin", "clock_gate_out_pin"):
            pin[key] = value


def pin_info(cell, pin):
    if cell is None:
        return {}
    found = cell["pins"].get(pin)
    if found is None and "[" in pin:
        found = cell["pins"].get(pin.split("[")[0])
    return found or {}


def inputs_of(cell):
    return [name for name, info in cell["pins"].items() if info.get("direction") == "input"]


def outputs_of(cell):
    return [name for name, info in cell["pins"].items() if info.get("direction") in ("output", "inout")]


def clock_pin(cell):
    for kind in ("ff", "latch"):
        if cell[kind] and "clock" in cell[kind]:
            return re.sub(r"[!'()\s]", "", cell[kind]["clock"])
    for name, info in cell["pins"].items():
        if info.get("direction") == "input" and info.get("clock") == "true":
            return name
    return None


# outputs repeating or inverting one input
def passes(cell, pin):
    found = []
    for name in outputs_of(cell):
        function = re.sub(r"[\s()]", "", cell["pins"][name].get("function", ""))
        if function in (pin, "!" + pin, pin + "'"):
            found.append(name)
    return found


# multiplexer outputs, for a data input only
def mux_select(cell, pin):
    found = []
    for name in outputs_of(cell):
        function = cell["pins"][name].get("function", "")
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        selects = {n for n in names if re.search(r"!\s*" + n + r"\b", function) and
                   re.search(r"(?<![!\w])" + n + r"\b", function)}
        if selects and pin in names and pin not in selects and len(names) > 2:
            found.append(name)
    return found


# ------------------------------------------------------------------ lef

def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return classes


# ------------------------------------------------------------------ def

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    nets = defaultdict(list)
    design = None
    section = None
    net = None
    text = ""
    with open(need(path, "DEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                section = "components"
                continue
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    net = plain(words[1])
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is not None:
                    text += line
                else:
                    continue
                cut = min([i for i in (text.find("+"), text.find(";")) if i >= 0], default=-1)
                if cut >= 0:
                    for instance, pin in CONNECTION.findall(text[:cut]):
                        if instance != "*":
                            nets[net].append((plain(instance), plain(pin)))
                    net = None
    if not components:
        raise Failure(f"{path} holds no components")
    return design, components, nets


# ------------------------------------------------------------------ signoff reports

def read_instances(path, components):
    rows = {}
    with open(need(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} columns")
                values = [float(v) for v in fields[2:]]
            except ValueError as error:
                raise Failure(f"{path}:{number}: unparsed row ({error})")
            instance = plain(fields[0])
            if instance not in components:
                raise Failure(f"{path}:{number}: {instance} is not in the layout")
            if components[instance] != fields[1]:
                raise Failure(f"{path}:{number}: {instance} is {fields[1]} here and {components[instance]} in the layout")
            rows[instance] = (fields[1], values)
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


# The sign-off names pins with dots for the hierarchy, so a pin of
# u_core/u_engine/x is u_core.u_engine.x.PIN there.
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(need(path, "activity file")):
        match = pattern.match(line)
        if match:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_clock_roots(path):
    roots = []
    for line in open(need(path, "mode constraints")):
        if not line.startswith(("create_clock", "create_generated_clock")):
            continue
        name = re.search(r"-name\s+(\S+)", line).group(1)
        target = re.findall(r"\[get_(ports|pins)\s+\{?([^}\]]+)\}?\]", line)[-1]
        roots.append((name, target[0], target[1].strip()))
    return roots


def activity_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


# ------------------------------------------------------------------ rtl

SV_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def read_rtl(folder, revision):
    sources = {}
    if revision:
        listing = subprocess.run(["git", "ls-tree", "--name-only", revision, folder + "/"],
                                 capture_output=True, text=True, check=True).stdout.split()
        for name in listing:
            if name.endswith(".sv"):
                sources[name] = subprocess.run(["git", "show", f"{revision}:{name}"],
                                               capture_output=True, check=True).stdout
    else:
        for name in sorted(glob.glob(f"{folder}/*.sv")):
            sources[name] = Path(name).read_bytes()
    modules = {}
    for data in sources.values():
        text = SV_COMMENT.sub("", data.decode())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    names = "|".join(sorted(modules, key=len, reverse=True))
    token = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b|\b(" + names + r")\b\s*")
    hierarchy = {}
    for module, body in modules.items():
        labels = []
        children = {}
        position = 0
        while True:
            match = token.search(body, position)
            if not match:
                break
            position = match.end()
            word = match.group(0).strip()
            if word.startswith("begin"):
                labels.append(match.group(1))
            elif word == "end":
                if labels:
                    labels.pop()
            else:
                rest = position
                if body.startswith("#", rest):
                    rest = balanced(body, body.index("(", rest))
                named = re.match(r"\s*(\w+)\s*\(", body[rest:])
                if not named:
                    continue
                ports_start = rest + named.end() - 1
                ports_end = balanced(body, ports_start)
                key = (tuple(label for label in labels if label), named.group(1))
                children[key] = (match.group(2), body[ports_start:ports_end])
                position = ports_end
        hierarchy[module] = children
    return sources, hierarchy


def gate_enable(hierarchy, top, instance):
    module = top
    parts = instance.split("/")
    ports = None
    for part in parts[:-1]:
        pieces = part.split(".")
        labels = tuple(re.sub(r"\[\d+\]", "", p) for p in pieces[:-1])
        children = hierarchy.get(module, {})
        found = children.get((labels, pieces[-1]))
        if found is None:
            matches = [v for (l, n), v in children.items() if n == pieces[-1]]
            found = matches[0] if len(matches) == 1 else None
        if found is None:
            return "?"
        module, ports = found
    match = re.search(r"\.enable\s*\(", ports or "")
    if not match:
        return "?"
    start = match.end() - 1
    return " ".join(ports[start + 1:balanced(ports, start) - 1].split())


# ------------------------------------------------------------------ names

def group_name(instance):
    parts = instance.split("/")
    if len(parts) == 1:
        return re.sub(r"\d+", "*", instance.split("$")[0])
    leaf = re.sub(r"(\[\d+\])+$", "", parts[-1].split("$")[0])
    leaf = re.sub(r"\[\d+\]", "[*]", leaf)
    return ".".join([re.sub(r"\[\d+\]", "[*]", p) for p in parts[:-1]] + [leaf])


def unit_name(group):
    parts = group.split(".")
    return ".".join(parts[:2]) if group.startswith("u_core.") else parts[0]


# ------------------------------------------------------------------ clock network

def trace_clocks(roots, components, nets, cells):
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net
    role = {}
    upstream_gate = {}
    root_of = {}
    parent = {}
    sinks = {}
    stray = []
    queue = deque()
    seen = set()
    for name, kind, target in roots:
        if kind == "ports":
            net = pin_net.get(("PIN", target))
            source = None
        else:
            instance, pin = target.rsplit("/", 1)
            net = pin_net.get((instance, pin))
            source = instance
        if net is None:
            raise Failure(f"clock {name}: {target} is on no net of the layout")
        queue.append((net, name, None, source))
    while queue:
        net, root, gate, source = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance in ("PIN", source):
                continue
            cell = cells.get(components.get(instance))
            info = pin_info(cell, pin)
            if cell is None or info.get("direction") != "input":
                continue
            onward = []
            if cell["ff"] or cell["latch"]:
                if pin == clock_pin(cell):
                    sinks[instance] = (root, gate)
                    parent[instance] = source
                else:
                    stray.append((instance, pin, root))
                continue
            if cell["gate"]:
                if info.get("clock_gate_clock_pin") == "true" or pin == clock_pin(cell):
                    role[instance] = "gate"
                    onward = outputs_of(cell)
                else:
                    stray.append((instance, pin, root))
                    continue
            elif info.get("clock") == "true" and not passes(cell, pin):
                sinks[instance] = (root, gate)
                parent[instance] = source
                continue
            elif passes(cell, pin):
                role[instance] = "buffer"
                onward = passes(cell, pin)
            elif mux_select(cell, pin):
                role[instance] = "mux"
                onward = mux_select(cell, pin)
            else:
                stray.append((instance, pin, root))
                role.setdefault(instance, "logic")
                continue
            upstream_gate[instance] = gate
            root_of[instance] = root
            parent[instance] = source
            next_gate = instance if role[instance] == "gate" else gate
            for out in onward:
                out_net = pin_net.get((instance, out))
                if out_net is not None:
                    queue.append((out_net, root, next_gate, instance))
    return role, upstream_gate, root_of, parent, sinks, stray


# leaf clock pins below each tree cell
def driven_sinks(parent, sinks):
    below = defaultdict(list)
    for sink in sinks:
        node = parent.get(sink)
        visited = set()
        while node is not None and node not in visited:
            visited.add(node)
            below[node].append(sink)
            node = parent.get(node)
    return below


# ------------------------------------------------------------------ classes

def classify(instance, cell_name, cells, lef_classes, role, upstream_gate):
    if cell_name not in lef_classes:
        raise Failure(f"{instance}: no LEF describes {cell_name}")
    lef = lef_classes[cell_name]
    cell = cells.get(cell_name)
    if lef.startswith("BLOCK"):
        return "srams"
    if lef.startswith("PAD") and "SPACER" not in lef or lef.startswith("COVER"):
        return "pads"
    if cell is not None and (cell["ff"] or cell["latch"]):
        return "flops"
    if cell is not None and cell["gate"]:
        return "clock_gates"
    if instance in role:
        kind = role[instance]
        if kind == "buffer":
            return "clock_gated" if upstream_gate.get(instance) else "clock_free"
        return "clock_muxes" if kind == "mux" else "clock_logic"
    if cell is None or not outputs_of(cell) or "SPACER" in lef or "ANTENNA" in lef or lef.startswith("ENDCAP"):
        return "other"
    functions = [cell["pins"][p].get("function", "") for p in outputs_of(cell)]
    if all(f.strip() in ("0", "1") for f in functions):
        return "other"
    return "combinational"


# ------------------------------------------------------------------ tables

def text_table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    lines = [title, "  ".join(h.ljust(w) for h, w in zip(header, widths))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(str(v).rjust(w) if re.fullmatch(r"-?[\d.]+|-", str(v)) else str(v).ljust(w)
                               for v, w in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by class and register group")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="sign-off power folder with instances.tsv")
    parser.add_argument("--label", required=True)
    parser.add_argument("--activity", help="default: POWER/../activity/activity.tcl")
    parser.add_argument("--report", help="default: POWER/../report.json")
    parser.add_argument("--sdc", help="default: POWER/mode.sdc")
    parser.add_argument("--liberty", action="append", help="default: kit libraries and POWER/*.lib")
    parser.add_argument("--lef", action="append", help="default: kit LEFs")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--rtl-rev", help="read the RTL from this git revision")
    parser.add_argument("--top-groups", type=int, default=30)
    parser.add_argument("--hold-limit", type=float, default=0.01, help="data changes per clock edge")
    parser.add_argument("--out", help="folder for CSV and RST tables")
    args = parser.parse_args()

    power = Path(args.power)
    need(power / "instances.tsv", "power table")
    activity_path = Path(args.activity or power.parent / "activity" / "activity.tcl")
    report_path = need(args.report or power.parent / "report.json", "sign-off report")
    sdc_path = Path(args.sdc or power / "mode.sdc")
    liberty = args.liberty or [STDCELL_LIB, IO_LIB] + sorted(glob.glob(str(power / "*.lib")))
    lefs = args.lef or sorted(p for d in LEF_DIRS for p in glob.glob(d + "/*.lef"))
    for path in liberty + lefs:
        need(path, "library file")

    # inputs
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{report_path} has no figures.power_mw")
    signed = report.get("inputs", {})
    for name, digest in signed.items():
        if name.endswith(".def") and Path(name).resolve() == Path(args.def_path).resolve():
            if hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest() != digest:
                raise Failure(f"{args.def_path} is not the layout that {report_path} measured")
    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    lef_classes = read_lef_classes(lefs)
    design, components, nets = read_def(args.def_path)
    rows = read_instances(power / "instances.tsv", components)
    activity = read_activity(activity_path)
    roots = read_clock_roots(sdc_path)
    sources, hierarchy = read_rtl(args.rtl, args.rtl_rev)
    changed = [n for n, d in sources.items() if n in signed and hashlib.sha256(d).hexdigest() != signed[n]]
    if changed:
        print(f"warning: {len(changed)} RTL files differ from the signed-off ones ({', '.join(changed[:4])}); "
              "give --rtl-rev for the released RTL", file=sys.stderr)

    # clock network
    role, upstream_gate, root_of, parent, sinks, stray = trace_clocks(roots, components, nets, cells)
    below = driven_sinks(parent, sinks)

    # classes
    totals = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    class_of = {}
    for instance, (cell_name, values) in rows.items():
        key = classify(instance, cell_name, cells, lef_classes, role, upstream_gate)
        class_of[instance] = key
        entry = totals[key]
        entry[0] += 1
        for i, value in enumerate(values):
            entry[i + 1] += value
    grand = sum(entry[4] for entry in totals.values())
    parts = [sum(v[1][i] for v in rows.values()) for i in range(4)]
    reported = figures["power_mw"] * 1e-3
    if abs(grand - reported) > TOLERANCE * reported:
        raise Failure(f"classes sum to {grand * 1e3:.3f} mW, the report says {reported * 1e3:.3f} mW")
    if abs(parts[3] - sum(parts[:3])) > TOLERANCE * parts[3]:
        raise Failure("internal, switching and leakage do not add up to the total")
    for key, index in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2)):
        if key in figures and abs(parts[index] * 1e3 - figures[key]) > TOLERANCE * figures["power_mw"]:
            raise Failure(f"{key} is {figures[key]:.3f} in the report and {parts[index] * 1e3:.3f} in the table")

    class_rows = []
    for key, title in CLASSES:
        count, internal, switching, leakage, total = totals[key]
        class_rows.append([key, title, count, mw(internal), mw(switching), mw(leakage), mw(total),
                           f"{100 * total / grand:.1f}"])
    class_rows.append(["total", "All instances", sum(t[0] for t in totals.values()),
                       mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(grand), "100.0"])

    # clock rates
    root_rate = {}
    for name, kind, target in roots:
        key = target if kind == "ports" else activity_key(*target.rsplit("/", 1))
        if key in activity:
            root_rate[name] = activity[key][0] / 2

    def edges(instance, pin):
        found = activity.get(activity_key(instance, pin))
        return None if found is None else found[0] / 2

    # register groups
    groups = {}
    gate_rows = {}
    macro_clock = defaultdict(float)
    for instance, key in class_of.items():
        if key != "flops":
            continue
        cell = cells[components[instance]]
        group = groups.setdefault(group_name(instance), {
            "flops": 0, "flop_w": 0.0, "gate_w": 0.0, "gated_w": 0.0, "free_w": 0.0,
            "clock_edges": 0.0, "annotated": 0, "data": 0.0, "root_edges": 0.0, "gates": set()})
        group["flops"] += 1
        group["flop_w"] += rows[instance][1][3]
        root, gate = sinks.get(instance, (None, None))
        rate = edges(instance, clock_pin(cell))
        if rate is not None:
            group["annotated"] += 1
            group["clock_edges"] += rate
        group["root_edges"] += root_rate.get(root, 0.0)
        group["data"] += sum(activity.get(activity_key(instance, p), (0.0, 0.0))[0] for p in outputs_of(cell))
        group["gates"].add(gate)
    # A tree cell's power is split evenly over the clock pins below it,
    # which charges the shared trunk to every group alike.
    for instance, leaves in below.items():
        if not class_of.get(instance, "").startswith("clock_") or not leaves:
            continue
        share = rows[instance][1][3] / len(leaves)
        column = {"gate": "gate_w", "mux": "free_w"}.get(role[instance],
                                                          "gated_w" if upstream_gate.get(instance) else "free_w")
        for leaf in leaves:
            if class_of.get(leaf) == "flops":
                groups[group_name(leaf)][column] += share
            else:
                macro_clock[column] += share
    for instance, kind in role.items():
        if kind != "gate":
            continue
        cell = cells[components[instance]]
        enable_pin = next((p for p, i in cell["pins"].items() if i.get("direction") == "input"
                           and p != clock_pin(cell) and "test" not in p.lower() and p != "SCE"), None)
        out = outputs_of(cell)[0]
        gate_rows[instance] = {
            "enable": gate_enable(hierarchy, design, instance),
            "duty": activity.get(activity_key(instance, enable_pin), (None, None))[1] if enable_pin else None,
            "edges": edges(instance, out),
            "root": root_of.get(instance),
        }

    group_rows = []
    for name, group in groups.items():
        clock_w = group["gate_w"] + group["gated_w"] + group["free_w"]
        total = group["flop_w"] + clock_w
        count = group["flops"]
        rate = group["clock_edges"] / group["annotated"] if group["annotated"] else None
        base = group["root_edges"] / count if count else 0.0
        gates = sorted({group_name(g) if g else "none" for g in group["gates"]})
        enables = sorted({gate_rows[g]["enable"] if g in gate_rows else "free-running" for g in group["gates"]})
        group_rows.append({
            "group": name, "unit": unit_name(name), "flops": count,
            "flop_mw": group["flop_w"] * 1e3, "clock_mw": clock_w * 1e3, "total_mw": total * 1e3,
            "uw_per_flop": total * 1e6 / count,
            "clock_mhz": None if rate is None else rate / 1e6,
            "clock_pct": None if rate is None or not base else 100 * rate / base,
            "data_per_edge": None if not group["clock_edges"] else group["data"] / group["clock_edges"],
            "source": "activity" if group["annotated"] == count else ("inferred" if not group["annotated"] else "partly"),
            "gate": " ".join(g.replace("/u_cell", "").replace(".u_cell", "") for g in gates),
            "enable": " / ".join(enables),
        })
    group_rows.sort(key=lambda r: -r["total_mw"])

    units = defaultdict(lambda: [0, 0.0, 0.0])
    for row in group_rows:
        entry = units[row["unit"]]
        entry[0] += row["flops"]
        entry[1] += row["flop_mw"]
        entry[2] += row["clock_mw"]
    unit_rows = sorted(([u, n, f"{f:.3f}", f"{c:.3f}", f"{f + c:.3f}"] for u, (n, f, c) in units.items()),
                       key=lambda r: -float(r[4]))

    def show(value, form):
        return "-" if value is None else format(value, form)

    group_header = ["group", "flops", "flop_mw", "clock_mw", "total_mw", "uw_per_flop",
                    "clock_mhz", "clock_pct", "data_per_edge", "source", "gate", "enable"]
    group_table = [[r["group"], r["flops"], f"{r['flop_mw']:.3f}", f"{r['clock_mw']:.3f}", f"{r['total_mw']:.3f}",
                    f"{r['uw_per_flop']:.2f}", show(r["clock_mhz"], ".2f"), show(r["clock_pct"], ".1f"),
                    show(r["data_per_edge"], ".3f"), r["source"], r["gate"], r["enable"]] for r in group_rows]
    gate_header = ["gate", "count", "root", "enable_duty", "gclk_mhz", "enable"]
    gate_groups = defaultdict(list)
    for instance, row in gate_rows.items():
        gate_groups[group_name(instance).replace(".u_cell", "")].append(row)
    gate_table = []
    for name, members in sorted(gate_groups.items()):
        duties = [m["duty"] for m in members if m["duty"] is not None]
        rates = [m["edges"] for m in members if m["edges"] is not None]
        gate_table.append([name, len(members), members[0]["root"],
                           show(sum(duties) / len(duties) if duties else None, ".3f"),
                           show(sum(rates) / len(rates) / 1e6 if rates else None, ".2f"), members[0]["enable"]])
    class_header = ["class", "description", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "percent"]
    unit_header = ["unit", "flops", "flop_mw", "clock_mw", "total_mw"]

    # report
    unclocked = [i for i, k in class_of.items() if k == "flops" and i not in sinks]
    print(f"{args.label}: {len(rows)} instances, {grand * 1e3:.3f} mW, report {figures['power_mw']:.3f} mW")
    print(f"clock roots: " + ", ".join(f"{n} {root_rate.get(n, 0) / 1e6:.2f} MHz" for n, _, _ in roots))
    print(f"clock network: {sum(1 for r in role.values() if r == 'gate')} gates, "
          f"{sum(1 for r in role.values() if r == 'buffer')} buffers and inverters, "
          f"{sum(1 for r in role.values() if r == 'mux')} muxes, {len(sinks)} clock pins reached, "
          f"{len(unclocked)} flops not reached, {len(stray)} clock pins into logic")
    print()
    print(text_table("By class", class_header, class_rows))
    print(text_table(f"Largest {args.top_groups} register groups", group_header, group_table[:args.top_groups]))
    print(text_table("By unit", unit_header, unit_rows))
    print(text_table("Clock gates", gate_header, gate_table))
    # data_per_edge counts output changes per rising clock edge
    holding = [r for r in group_rows if r["clock_pct"] is not None and r["clock_pct"] >= 50
               and r["data_per_edge"] is not None and r["data_per_edge"] < args.hold_limit]
    hold_table = [[r["group"], r["flops"], f"{r['total_mw']:.3f}", show(r["clock_pct"], ".1f"),
                   show(r["data_per_edge"], ".4f"), r["enable"]] for r in holding]
    hold_header = ["group", "flops", "total_mw", "clock_pct", "data_per_edge", "enable"]
    print(text_table(f"Clocked on half the edges or more while the data hold, "
                     f"{sum(r['flops'] for r in holding)} flops, {sum(r['total_mw'] for r in holding):.3f} mW",
                     hold_header, hold_table))
    if macro_clock:
        print("clock tree share of the SRAM clock pins: " +
              ", ".join(f"{k} {v * 1e3:.3f} mW" for k, v in sorted(macro_clock.items())))
    if unclocked:
        print("flops the clock trace did not reach: " + ", ".join(sorted({group_name(i) for i in unclocked})))
    for instance, pin, root in stray[:20]:
        print(f"clock {root} reaches {instance}/{pin} ({components[instance]})")

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for name, header, table in (("classes", class_header, class_rows), ("groups", group_header, group_table),
                                    ("holding", hold_header, hold_table),
                                    ("units", unit_header, unit_rows), ("gates", gate_header, gate_table)):
            with open(out / f"{name}.csv", "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(table)
        with open(out / "tables.rst", "w") as handle:
            handle.write(f"{args.label}\n{'=' * len(args.label)}\n\n")
            handle.write(rst_table(class_header, class_rows) + "\n")
            handle.write(rst_table(group_header, group_table[:args.top_groups]) + "\n")
            handle.write(rst_table(unit_header, unit_rows) + "\n")
            handle.write(rst_table(hold_header, hold_table) + "\n")
            handle.write(rst_table(gate_header, gate_table))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
