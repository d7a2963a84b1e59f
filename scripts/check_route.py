#!/usr/bin/env python3
"""Check the routed warminster_acq for router DRC violations, negative slack and memory clock leads."""

import argparse
import os
import re
import sys
from collections import Counter

# Summary lines of a timing report
FIGURES = {
    "setup_wns": (r"^worst slack max (\S+)$", float),
    "setup_tns": (r"^tns max (\S+)$", float),
    "setup_count": (r"^violating endpoints max (\d+)$", int),
    "hold_wns": (r"^worst slack min (\S+)$", float),
    "hold_tns": (r"^tns min (\S+)$", float),
    "hold_count": (r"^violating endpoints min (\d+)$", int),
    "slew_count": (r"^max slew violations (\d+)$", int),
    "capacitance_count": (r"^max capacitance violations (\d+)$", int),
    "fanout_count": (r"^max fanout violations (\d+)$", int),
}

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)$")


class Result:
    def __init__(self):
        self.pending = {}
        self.failures = 0
        self.errors = 0
        self.waived = set()

    def item(self, key, ok, detail):
        if ok:
            state = "pass"
        elif key in self.pending:
            state = "pending"
            self.waived.add(key)
            detail += f" (pending: {self.pending[key]})"
        else:
            state = "FAIL"
            self.failures += 1
        print(f"check_route: {state} {key}: {detail}", flush=True)

    def error(self, message):
        print(f"check_route: ERROR {message}", flush=True)
        self.errors += 1


def read_pending(path, result):
    """Keys of this check that signoff/pending lists, with their reasons."""
    pending = {}
    if not path or not os.path.isfile(path):
        return pending
    print(f"check_route: reading {path}", flush=True)
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        if len(words) < 2 or not words[1].strip():
            result.error(f"{path}:{number}: {words[0]} has no reason")
            continue
        pending[words[0]] = words[1].strip()
    return pending


def read_drc(path):
    """Violations of the router's DRC report by type and layer, or None if it can't be read."""
    text = open(path).read()
    if not text.strip():
        return Counter()
    violations = []
    for line in text.splitlines():
        found = re.match(r"^violation type: (.+)$", line.strip())
        if found:
            violations.append([found.group(1), "unknown layer"])
            continue
        found = re.search(r"\bon Layer (\S+)", line)
        if found and violations:
            violations[-1][1] = found.group(1)
    if not violations:
        return None
    return Counter(tuple(violation) for violation in violations)


def read_timing(path, mode, corner):
    """Summary figures and violating endpoints of a timing report, or a reason why it can't be read."""
    lines = [line.rstrip() for line in open(path)]
    if not lines or lines[0].split() != ["mode", mode, "corner", corner]:
        return None, f"{path} is not the report of {mode} at {corner}"
    figures = {}
    for name, (pattern, kind) in FIGURES.items():
        values = [re.match(pattern, line) for line in lines]
        values = [value.group(1) for value in values if value]
        if len(values) != 1:
            return None, f"{path} has {len(values)} lines for {name}"
        try:
            figures[name] = kind(values[0])
        except ValueError:
            return None, f"{path} has '{values[0]}' for {name}"

    # Collect the violating endpoints by side
    endpoints = {"setup": [], "hold": []}
    side = None
    for line in lines:
        if line.startswith("max_delay/setup group"):
            side = "setup"
        elif line.startswith("min_delay/hold group"):
            side = "hold"
        elif line.startswith("Startpoint:"):
            side = None
        found = ENDPOINT.match(line)
        if found and side:
            endpoints[side].append((float(found.group(2)), found.group(1)))
    figures["endpoints"] = {side: sorted(found) for side, found in endpoints.items()}
    return figures, None


def read_memory_clocks(path):
    """Clock lead of each memory from the flow's report, or a reason why it can't be read."""
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0] != ["memory", "clock_ns", "registers", "lead_ns"]:
        return None, f"{path} does not begin with the memory clock header"
    leads = {}
    for words in lines[1:]:
        try:
            if len(words) != 4 or int(words[2]) < 1:
                raise ValueError
            leads[words[0]] = float(words[3])
        except ValueError:
            return None, f"{path} has an unreadable line: {' '.join(words)}"
    if not leads:
        return None, f"{path} lists no memory"
    return leads, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of 5_route_drc.rpt, 5_eco_drc.rpt and 5_timing_MODE_CORNER.txt")
    parser.add_argument("--drc", nargs="+", help="DRC reports in place of the two in --reports, such as a metal-only ECO's own")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", help="pending list, one key and its reason a line")
    parser.add_argument("--memories", type=int, required=True,
                        help="number of memories whose clock lead the functional mode's report must give")
    parser.add_argument("--lead", nargs=2, type=float, default=(0.6, 0.85), metavar=("LEAST", "MOST"),
                        help="range of each single-cycle memory's clock lead on its read registers at the slow corner, in ns")
    parser.add_argument("--capture-lead", nargs=2, type=float, default=(0.5, 1.0), metavar=("LEAST", "MOST"),
                        help="range of the capture memory's lead (u_cap_mem), whose reads take two cycles, in ns")
    parser.add_argument("--run", default="",
                        help="name of a timing run whose reports carry it before the mode, such as grade")
    args = parser.parse_args()
    run = f"{args.run}_" if args.run else ""

    result = Result()
    result.pending = read_pending(args.pending, result)

    # Router DRC
    # The main route and the hold ECO's incremental route each leave a report,
    # and a metal-only ECO adds its own. Each is checked under its name.
    drc_count = None
    drc_paths = args.drc or [os.path.join(args.reports, name) for name in ("5_route_drc.rpt", "5_eco_drc.rpt")]
    for drc_path in drc_paths:
        key = re.sub(r"^\d+_", "", os.path.basename(drc_path)).removesuffix(".rpt")
        if not os.path.isfile(drc_path):
            result.error(f"missing DRC report {drc_path}")
            continue
        print(f"check_route: reading {drc_path}", flush=True)
        violations = read_drc(drc_path)
        if violations is None:
            result.error(f"{drc_path} holds no violation that can be read")
            continue
        count = sum(violations.values())
        drc_count = count if drc_count is None else drc_count + count
        detail = ", ".join(f"{kind} on {layer} {number}" for (kind, layer), number in sorted(violations.items()))
        result.item(key, count == 0, f"{count} violations" + (f" ({detail})" if detail else ""))

    # Setup and hold by mode and corner
    timing = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.reports, f"5_timing_{run}{mode}_{corner}.txt")
            if not os.path.isfile(path):
                result.error(f"missing timing report {path}")
                continue
            print(f"check_route: reading {path}", flush=True)
            figures, problem = read_timing(path, mode, corner)
            if problem:
                result.error(problem)
                continue
            timing[(mode, corner)] = figures
            for side in ("setup", "hold"):
                wns = figures[f"{side}_wns"]
                tns = figures[f"{side}_tns"]
                count = figures[f"{side}_count"]
                worst = figures["endpoints"][side][:3]
                detail = f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, {count} violating endpoints"
                if worst:
                    detail += ", worst " + ", ".join(f"{name} {slack:.3f}" for slack, name in worst)
                result.item(f"route_{side}_{run}{mode}_{corner}", wns >= 0 and tns >= 0 and count == 0, detail)
            counts = [figures[f"{kind}_count"] for kind in ("slew", "capacitance", "fanout")]
            result.item(f"route_electrical_{run}{mode}_{corner}", sum(counts) == 0,
                        "pins over the limit of slew {}, capacitance {}, fanout {}".format(*counts))

    # Memory clock lead at the slow corner
    # The plan balances every memory's clock pin ahead of its own registers,
    # which the read path needs at the slow corner. The capture memory's
    # read register takes its data at the second edge, and its lead is set
    # for the hold of its inputs instead.
    path = os.path.join(args.reports, f"5_memory_clock_{run}func_slow.txt")
    if not os.path.isfile(path):
        result.error(f"missing memory clock report {path}")
    else:
        print(f"check_route: reading {path}", flush=True)
        leads, problem = read_memory_clocks(path)
        if problem:
            result.error(problem)
        elif len(leads) != args.memories:
            result.error(f"{path} lists {len(leads)} memories, not {args.memories}")
        else:
            def window(name):
                return args.capture_lead if name.startswith("u_cap_mem") else args.lead
            outside = sorted((lead, name) for name, lead in leads.items()
                             if not window(name)[0] <= lead <= window(name)[1])
            detail = f"leads from {min(leads.values()):.3f} to {max(leads.values()):.3f} ns over {len(leads)} memories"
            if outside:
                detail += ", outside " + ", ".join(f"{name} {lead:.3f}" for lead, name in outside)
            result.item(f"route_memory_clock_{run}func_slow", not outside, detail)

    # Report pending entries that no longer apply
    for key in sorted(result.pending):
        if key.startswith("route_") and key not in result.waived:
            print(f"check_route: note {key} is pending but does not fail", flush=True)

    # Summarize for the results table
    if drc_count is not None and len(timing) == len(args.modes) * len(args.corners):
        setup = min(timing.items(), key=lambda item: item[1]["setup_wns"])
        hold = min(timing.items(), key=lambda item: item[1]["hold_wns"])
        setup_tns = min(figures["setup_tns"] for figures in timing.values())
        hold_tns = min(figures["hold_tns"] for figures in timing.values())
        print(f"check_route: summary: setup WNS {setup[1]['setup_wns']:.3f} ns ({' '.join(setup[0])}), "
              f"TNS {setup_tns:.2f} ns, hold WNS {hold[1]['hold_wns']:.3f} ns ({' '.join(hold[0])}), "
              f"hold TNS {hold_tns:.2f} ns, DRC {drc_count}", flush=True)

    if result.errors:
        print(f"check_route: {result.errors} reports could not be read", flush=True)
        sys.exit(2)
    if result.failures:
        print(f"check_route: {result.failures} checks failed", flush=True)
        sys.exit(1)
    print("check_route: routed design passes", flush=True)


if __name__ == "__main__":
    main()
