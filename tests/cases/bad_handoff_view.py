#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_handoff_view.py  Liberty view with early, missing or cut arcs
# ------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["early", "missing", "cut"])
parser.add_argument("good_lib")
parser.add_argument("bad_lib")
parser.add_argument("--pin", default="sym_data[5]")
parser.add_argument("--shift", type=float, default=2.0)
args = parser.parse_args()

lines = open(args.good_lib).read().splitlines(keepends=True)
number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def earlier(line):
    quoted = re.split(r'("[^"]*")', line)
    return "".join(
        number.sub(lambda match: f"{float(match.group()) - args.shift:.5f}", part) if part.startswith('"') else part
        for part in quoted
    )


# ------------------------------------------------------------------ early
# Every cell_rise and cell_fall table of the sym_data outputs loses the
# shift, the same error as a view written with ideal clocks.
if args.fault == "early":
    output = []
    pin = None
    table = False
    in_values = False
    tables = 0
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if pin and pin.startswith("sym_data[") and re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
            tables += 1
        if table and re.match(r"\s*values\(", line):
            in_values = True
        if in_values:
            output.append(earlier(line))
            in_values = not line.rstrip().endswith(");")
        else:
            output.append(line)
        if table and not in_values and line.strip() == "}":
            table = False
    if not tables:
        raise SystemExit(f"{args.good_lib} has no sym_data table")
    print(f"{tables} sym_data tables moved {args.shift} ns earlier")

# ------------------------------------------------------------------ missing
# The pin stays, without any of its timing groups.
elif args.fault == "missing":
    output = []
    pin = None
    depth = 0
    removed = 0
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if not depth and pin == args.pin and re.match(r"\s*timing\(\)\s*\{", line):
            depth = 1
            removed += 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        output.append(line)
    if not removed:
        raise SystemExit(f"{args.good_lib} has no timing group on {args.pin}")
    print(f"{removed} timing groups of {args.pin} removed")

# ------------------------------------------------------------------ cut
# The file ends halfway through the outputs' groups.
else:
    starts = [index for index, line in enumerate(lines) if re.match(r'\s*pin\("sym_data\[', line)]
    if len(starts) < 2:
        raise SystemExit(f"{args.good_lib} has too few sym_data pins to cut")
    output = lines[: starts[len(starts) // 2] + 12]
    print(f"cut after line {len(output)} of {len(lines)}")

open(args.bad_lib, "w").write("".join(output))
