#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_summary.py  Worst paths and clock figures for a run record
# ------------------------------------------------------------------
"""Prints, as reStructuredText, the worst setup and hold paths of each
mode from the sign-off's timing reports (setup at the slow corner and
hold at the fast one, or both at both corners), and each clock's
insertion delay and skew from the layout's own clock reports. Exits 1
when a report is missing or holds no path."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
BOTH_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
DELAY_LINES = 4

PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths(report):
    """Yields (startpoint, endpoint, group, slack, data lines) of each path."""
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if slack is None:
            raise ValueError(f"{report}: a path from {start} has no slack line")
        arrival = block.split("data arrival time")[0]
        # the data path starts at the startpoint's clock pin
        lines = []
        started = False
        for line in arrival.splitlines():
            match = PIN_LINE.match(line)
            if not match:
                continue
            pin = match.group(5)
            if pin.startswith(start) or pin == start:
                started = True
            if started:
                lines.append((float(match.group(2)), pin, match.group(6)))
        yield start, end, group, float(slack.group(1)), lines


def worst(report):
    if not report.is_file():
        raise FileNotFoundError(f"{report} is missing")
    found = list(paths(report))
    if not found:
        raise ValueError(f"{report} holds no path")
    return min(found, key=lambda path: path[3])


def clock_figures(report):
    """Insertion delay range and skew of each clock's rising edges."""
    if not report.is_file():
        raise FileNotFoundError(f"{report} is missing")
    figures = []
    for block in report.read_text().split("Clock ")[1:]:
        name = block.split()[0]
        rise = block.split("rise -> rise")
        if len(rise) < 2:
            continue
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency", rise[1], re.M)
        skew = re.search(r"^\s*(-?[\d.]+) skew", rise[1], re.M)
        if not latency or not skew:
            raise ValueError(f"{report}: no latency or skew line for {name}")
        figures.append((name, float(latency.group(1)), float(latency.group(2)), float(skew.group(1))))
    if not figures:
        raise ValueError(f"{report} holds no clock")
    return figures


def path_table(kind, signoff, corner):
    print(f".. list-table:: Worst {kind} path of each mode at the {corner} corner")
    print("   :header-rows: 1\n")
    print("   * - Mode\n     - Startpoint\n     - Endpoint\n     - Largest delays (ns)\n     - Slack (ns)")
    for mode in MODES:
        start, end, group, slack, lines = worst(signoff / "timing" / mode / corner / f"{kind}.rpt")
        largest = sorted(lines, key=lambda line: -line[0])[:DELAY_LINES]
        delays = ", ".join(f"{cell} {delay:.3f}" for delay, pin, cell in largest)
        print(f"   * - ``{mode}``\n     - ``{start}``\n     - ``{end}`` ({group})\n     - {delays}\n     - {slack:+.3f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="the sign-off run's output folder")
    parser.add_argument("layout", type=Path, nargs="?", help="the layout's folder, which holds its clock latency reports")
    parser.add_argument("--both-corners", action="store_true", help="setup and hold at the slow and the fast corner")
    args = parser.parse_args()
    try:
        for kind in ("setup", "hold"):
            for corner in (BOTH_CORNERS if args.both_corners else [CORNERS[kind]]):
                path_table(kind, args.signoff, corner)
        if args.layout is None:
            return
        print(".. list-table:: Insertion delay and skew of each clock's rising edge, routed layout")
        print("   :header-rows: 1\n")
        print("   * - Clock\n     - Corner\n     - Insertion min (ns)\n     - Insertion max (ns)\n     - Skew (ns)")
        for corner in ["slow", "fast"]:
            for name, low, high, skew in clock_figures(args.layout / f"final_clock_latency_{corner}.rpt"):
                print(f"   * - ``{name}``\n     - {corner}\n     - {low:.3f}\n     - {high:.3f}\n     - {skew:.3f}")
        print()
    except (OSError, ValueError) as error:
        print(f"run_summary: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
