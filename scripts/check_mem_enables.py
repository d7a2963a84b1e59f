#!/usr/bin/env python3
# Memory enable check

import argparse
import re
import sys
from collections import Counter

GRID_MEMORIES = 12
MACROS = ["u_cap_mem", "u_scratch_mem"] + [f"u_grid_mem_{index}" for index in range(GRID_MEMORIES)]
# The 2048x64 capture macro takes at most one access, on either port, in any
# two consecutive cycles, because its read outlasts the clock period.
SPACED = {"u_cap_mem"}
PINS = ["A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
PORTS = {"functional": ("A_MEN", "A_WEN", "A_REN"), "BIST": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")


def say(message):
    print(f"check_mem_enables: {message}", flush=True)


def read_figures(path):
    figures = {}
    with open(path, errors="replace") as log:
        for line in log:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def read_header(vcd):
    """Codes of the clock and of the macro pins, and the time unit in ns."""
    scope = []
    names = {}
    unit_ns = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(vcd).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise ValueError(f"unreadable timescale '{text}'")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            unit_ns = int(match.group(1)) * scale
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0] == "$enddefinitions":
            break
    if unit_ns is None:
        raise ValueError("no timescale")
    return names, unit_ns


def check_trace(vcd_path, clock, idle, enabled, failures, examples, gaps):
    """Sample every macro pin just before each rising clock edge of one trace."""
    say(f"reading {vcd_path}")
    vcd = open(vcd_path, errors="replace")
    names, unit_ns = read_header(vcd)
    clock_code = None
    pin_code = {}
    for code, paths in names.items():
        for path in paths:
            if path.endswith("." + clock) or path == clock:
                clock_code = code
            parts = path.split(".")
            if len(parts) >= 3 and parts[-2] == "u_macro" and parts[-3] in MACROS and parts[-1] in PINS:
                pin_code[(parts[-3], parts[-1])] = code
    missing = [f"{macro}.{pin}" for macro in MACROS for pin in PINS if (macro, pin) not in pin_code]
    if clock_code is None:
        raise ValueError(f"no clock '{clock}' in {vcd_path}")
    if missing:
        raise ValueError(f"{len(missing)} macro pins are not in {vcd_path}, such as {', '.join(missing[:4])}")

    value = {code: "x" for code in names}
    known = False
    last_access = {}
    edges = 0
    idle_edges = 0
    time = 0
    changes = []

    def fail(key, detail):
        failures[key] += 1
        examples.setdefault(key, detail)

    def close_step():
        nonlocal known, edges, idle_edges
        rising = any(code == clock_code and bit == "1" for code, bit in changes) and value[clock_code] == "0"
        if rising:
            edges += 1
            now = time * unit_ns
            pins = {key: value[code] for key, code in pin_code.items()}
            enables = [pins[(macro, port[0])] for macro in MACROS for port in PORTS.values()]
            if not known and all(bit in "01" for bit in enables):
                known = True
                say(f"every enable known from {now:.1f} ns")
            in_idle = idle is not None and idle[0] < now <= idle[1]
            idle_edges += in_idle
            for macro in MACROS:
                if any(pins[(macro, port[0])] == "1" for port in PORTS.values()):
                    if macro in last_access:
                        gap = edges - last_access[macro]
                        gaps[macro] = min(gaps.get(macro, gap), gap)
                        if macro in SPACED and gap < 2:
                            fail(f"spacing:{macro}", f"accesses at two consecutive edges, the second at "
                                                     f"{now:.1f} ns in {vcd_path}")
                    last_access[macro] = edges
                for port, (enable, write, read) in PORTS.items():
                    bit = pins[(macro, enable)]
                    if known and bit not in "01":
                        fail(f"unknown:{macro}", f"{enable} is {bit} at {now:.1f} ns in {vcd_path}")
                    if bit != "1":
                        continue
                    enabled[(macro, port)] += 1
                    if pins[(macro, write)] != "1" and pins[(macro, read)] != "1":
                        fail(f"access:{macro}",
                             f"{port} port enabled without a read or write at {now:.1f} ns in {vcd_path}")
                    if in_idle:
                        fail(f"idle:{macro}", f"{port} port enabled in the idle window at {now:.1f} ns")
        for code, bit in changes:
            value[code] = bit
        changes.clear()

    for line in vcd:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            close_step()
            time = int(line[1:])
        elif line[0] in "01xzXZ":
            changes.append((line[1:], line[0].lower()))
        elif line[0] in "bB":
            bits, code = line[1:].split()
            changes.append((code, bits.lower()))
        elif line[0] in "rR":
            continue
        else:
            raise ValueError(f"unreadable line '{line[:40]}' in {vcd_path}")
    close_step()
    end_ns = time * unit_ns
    say(f"{edges} rising edges to {end_ns:.0f} ns" + (f", {idle_edges} in the idle window" if idle else ""))
    if idle is not None and (end_ns < idle[1] or idle_edges < 10):
        raise ValueError(f"{vcd_path} does not cover the idle window")
    return edges, idle_edges


def main():
    parser = argparse.ArgumentParser(description="Check the SRAM enables in traces of the bench's runs")
    parser.add_argument("--trace", nargs=2, action="append", required=True, metavar=("VCD", "LOG"),
                        help="trace of a run and the log of the same run; a log with an idle window "
                             "(FIGURE idle_start_ns, idle_end_ns) is also checked for idle enables")
    parser.add_argument("--clock", default="dut.clk", help="clock of the macros, as the end of its trace name")
    args = parser.parse_args()

    enabled = Counter()
    gaps = {}
    failures = Counter()
    examples = {}
    edges = 0
    idle_edges = 0
    for vcd_path, log_path in args.trace:
        # Read the idle window, where the run has one
        say(f"reading {log_path}")
        figures = read_figures(log_path)
        idle = None
        if "idle_start_ns" in figures and "idle_end_ns" in figures:
            idle = (figures["idle_start_ns"], figures["idle_end_ns"])
            say(f"idle window {idle[0]:.0f} to {idle[1]:.0f} ns")
        trace_edges, trace_idle = check_trace(vcd_path, args.clock, idle, enabled, failures, examples, gaps)
        edges += trace_edges
        idle_edges += trace_idle
    if not idle_edges:
        say("ERROR no trace has an idle window")
        return 2

    # Judge the traces
    say(f"{'macro':<16} {'functional':>11} {'BIST':>8} {'gap':>5}   enabled cycles, least cycles between accesses")
    for macro in MACROS:
        gap = f"{gaps[macro]:>5}" if macro in gaps else f"{'-':>5}"
        rule = ", at least 2" if macro in SPACED else ""
        say(f"{macro:<16} {enabled[(macro, 'functional')]:>11} {enabled[(macro, 'BIST')]:>8} {gap}{rule}")
    for port in PORTS:
        unused = [macro for macro in MACROS if not enabled[(macro, port)]]
        if unused:
            say(f"ERROR the {port} port of {', '.join(unused)} is never enabled, so the traces can't be judged")
            return 2
    for key in sorted(failures):
        say(f"FAIL {key}: {failures[key]} cycles, first {examples[key]}")

    kinds = Counter(key.split(":")[0] for key in failures)
    summary = (f"{len(MACROS)} macros, {edges} cycles in {len(args.trace)} traces, idle window {idle_edges} "
               f"cycles; macros failing: idle {kinds['idle']}, access {kinds['access']}, unknown {kinds['unknown']}, "
               f"spacing {kinds['spacing']}")
    if failures:
        say(f"FAIL {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        say(f"ERROR {error}")
        sys.exit(2)
