#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_buffers.py  Hold buffer tables per stage, cause and mode
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

CAUSES = ["ports", "inside", "between", "padding"]
MODES = ["func", "capture"]
COLUMNS = ["buffer", "master", "pass", "mode", "cause", "launch", "capture",
           "startpoint", "endpoint", "slack_before", "endpoints"]

# Budgets of the next release; inside and between share one.
BUDGETS = {"ports": 100, "skew": 300, "padding": 200, "total": 600}

HEADER = re.compile(r"^# stage (\S+) new (\d+) logged (\S+) removed (\d+) port_delays (\d+)$")


def read_stage(path, stage, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"{stage}: no table ({error.strerror})")
        return None
    match = HEADER.match(lines[0]) if lines else None
    if not match or match.group(1) != stage or len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        failures.append(f"{stage}: {path} has no stage header")
        return None
    passes = [int(count) for count in match.group(3).split("+")]
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            failures.append(f"{stage}: line {number} of {path} has {len(fields)} fields")
            continue
        rows.append(dict(zip(COLUMNS, fields)))
    return {"new": int(match.group(2)), "passes": passes, "removed": int(match.group(4)),
            "port_delays": int(match.group(5)), "rows": rows}


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("stages", nargs="+")
    arguments = parser.parse_args()

    failures = []
    stages = {}
    for stage in arguments.stages:
        stages[stage] = read_stage(f"{arguments.folder}/{stage}.tsv", stage, failures)

    # ------------------------------------------------------------------ stage counts
    rows = []
    for stage, data in stages.items():
        if data is None:
            continue
        logged = sum(data["passes"])
        counted = len(data["rows"])
        rows.append([stage, data["new"], "+".join(map(str, data["passes"])), data["removed"], counted])
        if data["new"] != logged:
            failures.append(f"{stage}: {data['new']} new hold buffers in the DEF, {logged} in the stage log")
        if counted != data["new"]:
            failures.append(f"{stage}: {counted} buffers classified of {data['new']} new")
        for row in data["rows"]:
            if row["cause"] not in CAUSES or row["mode"] not in MODES:
                failures.append(f"{stage}: {row['buffer']} unclassified (cause {row['cause']}, mode {row['mode']})")
            if row["pass"] == "none":
                failures.append(f"{stage}: {row['buffer']} belongs to no pass of the stage log")
    table("New hold buffers per stage (DEF against the previous stage, and the stage log)",
          ["stage", "new", "logged", "removed", "classified"], rows)

    # ------------------------------------------------------------------ causes and modes
    total_causes = collections.Counter()
    total_modes = collections.Counter()
    cause_rows = []
    mode_rows = []
    pass_rows = []
    pair_rows = []
    port_delays = 0
    for stage, data in stages.items():
        if data is None:
            continue
        causes = collections.Counter(row["cause"] for row in data["rows"])
        modes = collections.Counter(row["mode"] for row in data["rows"])
        total_causes.update(causes)
        total_modes.update(modes)
        # Delay cells that the tree stage puts at input ports count as ports.
        port_delays += data["port_delays"]
        cause_rows.append([stage] + [causes[cause] + (data["port_delays"] if cause == "ports" else 0) for cause in CAUSES]
                          + [causes["inside"] + causes["between"], sum(causes.values()) + data["port_delays"]])
        mode_rows.append([stage] + [modes[mode] for mode in MODES] + [sum(modes.values())])
        for cause_sum, name in ((sum(causes[cause] for cause in CAUSES), "cause"),
                                (sum(modes[mode] for mode in MODES), "mode")):
            if cause_sum != data["new"]:
                failures.append(f"{stage}: counts by {name} add up to {cause_sum}, not {data['new']}")

        for index, logged in enumerate(data["passes"], start=1):
            in_pass = [row for row in data["rows"] if row["pass"] == str(index)]
            counts = collections.Counter(row["cause"] for row in in_pass)
            pass_rows.append([f"{stage} pass {index}", logged] + [counts[cause] for cause in CAUSES] + [len(in_pass)])

        pairs = collections.defaultdict(collections.Counter)
        for row in data["rows"]:
            pairs[(row["mode"], f"{row['launch']} -> {row['capture']}")][row["cause"]] += 1
        pair_total = 0
        for (mode, pair), counts in sorted(pairs.items()):
            pair_rows.append([stage, mode, pair] + [counts[cause] for cause in CAUSES] + [sum(counts.values())])
            pair_total += sum(counts.values())
        if pair_total != data["new"]:
            failures.append(f"{stage}: counts by clock pair add up to {pair_total}, not {data['new']}")

    total = sum(total_causes[cause] for cause in CAUSES) + port_delays
    cause_rows.append(["total"] + [total_causes[cause] + (port_delays if cause == "ports" else 0) for cause in CAUSES]
                      + [total_causes["inside"] + total_causes["between"], total])
    cause_rows.append(["budget", BUDGETS["ports"], "", "", BUDGETS["padding"], BUDGETS["skew"], BUDGETS["total"]])
    table("Hold buffers by cause (skew is inside and between together)", ["stage"] + CAUSES + ["skew", "total"],
          cause_rows)
    mode_rows.append(["total"] + [total_modes[mode] for mode in MODES] + [sum(total_modes.values())])
    table("Hold buffers by mode", ["stage"] + MODES + ["total"], mode_rows)
    table("Hold buffers by repair pass (stage log order)", ["pass", "logged"] + CAUSES + ["counted"], pass_rows)

    widths = [max(len(str(row[column])) for row in pair_rows + [["stage", "mode", "launch -> capture"]])
              for column in range(3)]
    print("Hold buffers by clock pair (launch -> capture)")
    header = ["stage", "mode", "launch -> capture"] + CAUSES + ["total"]
    print("  ".join(cell.ljust(widths[index]) if index < 3 else cell.rjust(8) for index, cell in enumerate(header)))
    for row in pair_rows:
        print("  ".join(str(cell).ljust(widths[index]) if index < 3 else str(cell).rjust(8)
                        for index, cell in enumerate(row)))
    print()

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS {total} hold buffers, every one classified, counts equal to the stage logs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
