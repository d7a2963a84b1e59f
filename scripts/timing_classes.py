#!/usr/bin/env python3
"""Failing paths by class"""

import argparse
import csv
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"^(u_\w+mem(?:_\d+)?)\.u_macro/")


def unit_of(name):
    head = name.split("/")[0].split(".")[0]
    return re.sub(r"\\", "", head)


def classify(row):
    start = row["startpoint"]
    end = row["endpoint"]
    start_macro = MACRO.match(start)
    if start_macro:
        if start_macro.group(1) == "u_cap_mem":
            return "capture memory multicycle"
        return "single-cycle memory read"
    if MACRO.match(end):
        return "memory input"
    if start.startswith("fe_") or end.startswith("fe_"):
        return "west port"
    if "/" not in start or "/" not in end:
        return "other port"
    if re.search(r"u_cg\w*\.u_cell/GATE$", end) or end.endswith("/GATE"):
        return "clock-gate enable"
    if "u_collar" in end or "u_mbist" in end:
        return "BIST"
    return "register to register, " + unit_of(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoint table from scripts/timing_paths.tcl")
    parser.add_argument("--slack", type=float, default=0.0, help="count endpoints under this slack")
    args = parser.parse_args()

    print(f"timing_classes: reading {args.paths}")
    with open(args.paths, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "slack" not in rows[0]:
        print("timing_classes: ERROR no endpoint lines")
        return 2

    classes = defaultdict(list)
    for row in rows:
        if float(row["slack"]) < args.slack:
            classes[classify(row)].append(row)

    print(f"{'class':44s} {'count':>6s} {'worst':>8s} {'depth':>9s} {'launch':>13s} {'capture':>13s}  worst path")
    for name, members in sorted(classes.items(), key=lambda item: float(min(r["slack"] for r in item[1]))):
        members.sort(key=lambda r: float(r["slack"]))
        depths = [int(r["depth"]) for r in members]
        launches = [float(r["launch_clock"]) for r in members if r["launch_clock"]]
        captures = [float(r["capture_clock"]) for r in members if r["capture_clock"]]
        span = lambda values: f"{min(values):.2f}-{max(values):.2f}" if values else "-"
        worst = members[0]
        print(f"{name:44s} {len(members):6d} {float(worst['slack']):8.3f} {min(depths):4d}-{max(depths):<4d} "
              f"{span(launches):>13s} {span(captures):>13s}  {worst['startpoint']} -> {worst['endpoint']}")
    total = sum(len(members) for members in classes.values())
    print(f"timing_classes: {total} endpoints under {args.slack} ns in {len(classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
