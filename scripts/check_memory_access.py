#!/usr/bin/env python3
"""Check each memory's derated access against the clk period."""

import argparse
import sys
import tomllib

COLUMNS = ["memory", "cycles", "clock_ns", "slew_ns", "load_ff", "access_ns", "reads_ns", "lead_ns"]


def read_period(limits, mode):
    """The clk period of a mode from the specification's limits."""
    with open(limits, "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    periods = [clock["period_ns"] for clock in clocks if clock.get("name") == "clk" and mode in clock.get("modes", [])]
    if len(periods) != 1:
        raise ValueError(f"{limits} gives {len(periods)} clk periods for mode {mode}")
    return float(periods[0])


def read_report(path):
    """Rows of a memory access report, keyed by memory."""
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0] != COLUMNS:
        raise ValueError(f"{path} has no memory access header")
    rows = {}
    for words in lines[1:]:
        if len(words) != len(COLUMNS):
            raise ValueError(f"{path}: unparsed line '{' '.join(words)}'")
        row = dict(zip(COLUMNS, words))
        try:
            for key in COLUMNS[1:]:
                row[key] = float(row[key])
        except ValueError:
            raise ValueError(f"{path}: unparsed line '{' '.join(words)}'") from None
        rows[row["memory"]] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the routed timing reports")
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--memories", type=int, required=True, help="number of memories each report must list")
    parser.add_argument("--slew", type=float, default=0.192, help="largest A_CLK slew of a single-cycle memory, ns")
    parser.add_argument("--load", type=float, default=10.0, help="largest A_DOUT load of a single-cycle memory, fF")
    args = parser.parse_args()

    failures = 0
    errors = 0
    for mode in args.modes:
        path = f"{args.reports}/5_memory_access_{mode}_slow.txt"
        print(f"check_memory_access: reading {path}")
        try:
            period = read_period(args.limits, mode)
            rows = read_report(path)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as problem:
            print(f"ERROR {mode}: {problem}")
            errors += 1
            continue
        if len(rows) != args.memories:
            print(f"ERROR {mode}: {path} lists {len(rows)} memories, not {args.memories}")
            errors += 1
            continue

        for name, row in sorted(rows.items()):
            bound = row["cycles"] * period
            problems = []
            if row["access_ns"] > bound:
                problems.append(f"access {row['access_ns']:.3f} ns over {bound:.4f} ns")
            if row["cycles"] == 1 and row["slew_ns"] > args.slew:
                problems.append(f"clock slew {row['slew_ns']:.3f} ns over {args.slew:.3f} ns")
            if row["cycles"] == 1 and row["load_ff"] > args.load:
                problems.append(f"A_DOUT load {row['load_ff']:.2f} fF over {args.load:.1f} fF")
            verdict = "FAIL" if problems else "ok  "
            print(f"{verdict} {mode} {name}: access {row['access_ns']:.3f} ns of {bound:.4f} ns "
                  f"({int(row['cycles'])} cycle), clock slew {row['slew_ns']:.3f} ns, load {row['load_ff']:.2f} fF"
                  + ("; " + "; ".join(problems) if problems else ""))
            failures += bool(problems)

    if errors:
        print(f"check_memory_access: could not check {errors} report(s), counted as a failure")
        return 2
    if failures:
        print(f"check_memory_access: {failures} memory access(es) fail")
        return 1
    print("check_memory_access: every memory's access ends inside its cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
