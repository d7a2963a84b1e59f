#!/usr/bin/env python3
"""Equivalence proof of redundant stuck-at faults."""

import argparse
import concurrent.futures
import os
import random
import re
import shlex
import subprocess
import sys
import time

from fault_copy import Cells, read_faults, spell
from pattern_sim import say
from scan_shift import CannotRun

EQUAL, DIFFERENT = 0, 1
CLOCK_PORTS = ("clk", "pclk")
PASSING = re.compile(r"^sg13g2_(buf|dlygate\w+)_\d+$")
INVERTING = re.compile(r"^sg13g2_inv_\d+$")
CONSTANT = re.compile(r"^ assign (\\\S+ |\S+) = (1'b[01]);$")


def constant_nets(cells):
    """Map each net that an assign ties to a constant, as a fault copy does."""
    constants = {}
    for line in cells.lines:
        match = CONSTANT.match(line.rstrip("\n"))
        if match:
            constants[match.group(1).strip()] = match.group(2)
    return constants


def clock_gates_on(cells, net, constants):
    """Follow a clock pin back to its port and return the clock gates on the way.

    None means that no pulse arrives, because a constant drives the path.
    """
    gates = []
    inversions = 0
    while True:
        if net in CLOCK_PORTS:
            if inversions % 2:
                raise CannotRun(f"a clock path from {net} has an odd number of inverters")
            return gates
        if net in constants or re.fullmatch(r"1'b[01]", net):
            return None
        drivers = cells.drivers.get(net, [])
        if len(drivers) != 1:
            raise CannotRun(f"clock net {net} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        kind = cells.types[instance]
        if cells.is_gate(instance):
            gates.append(instance)
            net = cells.pins(instance)["CLK"][0]
        elif PASSING.match(kind) or INVERTING.match(kind):
            inversions += INVERTING.match(kind) is not None
            net = cells.pins(instance)["A"][0]
        elif kind.startswith("sg13g2_tie"):
            return None
        else:
            raise CannotRun(f"clock net {net} is driven by {kind} {instance}")


def write_next_state(cells, path):
    """Write the netlist with every flip-flop cut into a free input and its next state.

    Each flip-flop's output becomes a bit of the input cut_q, and the state
    it would take at a clock pulse a bit of the output next_state. A clock
    gate is an enable of that pulse, GATE or SCE, so a flip-flop keeps its
    state where any gate on its clock path is closed, and a clock path held
    at a constant gives no pulse. The macros stay boxes.
    """
    constants = constant_nets(cells)
    flops = sorted(name for name in cells.spans if cells.is_flop(name))
    gates = sorted(name for name in cells.spans if cells.is_gate(name))
    gate_index = {name: i for i, name in enumerate(gates)}
    removed = set(flops) | set(gates)
    last = len(flops) - 1

    # Open each gate where GATE or SCE is high
    extra = []
    for i, gate in enumerate(gates):
        pins = cells.pins(gate)
        extra.append(f" assign cut_gate_open[{i}] = {spell(pins['GATE'][0])} | {spell(pins['SCE'][0])};\n")

    # Give every flip-flop its next state
    for i, flop in enumerate(flops):
        pins = cells.pins(flop)
        data = spell(pins["D"][0])
        if "SCE" in pins:
            data = f"({spell(pins['SCE'][0])} ? {spell(pins['SCD'][0])} : {data})"
        path_gates = clock_gates_on(cells, pins["CLK"][0], constants)
        if path_gates is None:
            enable = "1'b0"
        else:
            enable = " & ".join([f"cut_gate_open[{gate_index[gate]}]" for gate in path_gates] or ["1'b1"])
        extra.append(f" assign {spell(pins['Q'][0])} = cut_q[{i}];\n")
        extra.append(f" assign next_state[{i}] = ~{spell(pins['RESET_B'][0])} ? 1'b0 : "
                     f"({enable}) ? {data} : cut_q[{i}];\n")

    # Drop the cut cells and add the ports
    keep = [True] * len(cells.lines)
    for name in removed:
        start, end = cells.spans[name]
        keep[start:end] = [False] * (end - start)
    lines = [line for line, kept in zip(cells.lines, keep) if kept]
    header = next(i for i, line in enumerate(lines) if line.startswith("module "))
    lines[header] = lines[header].replace("(", "(cut_q,\n    next_state,\n    ", 1)
    first_port = next(i for i, line in enumerate(lines) if re.match(r"^\s*(input|output)\b", line))
    lines[first_port:first_port] = [f" input [{last}:0] cut_q;\n", f" output [{last}:0] next_state;\n",
                                    f" wire [{max(len(gates) - 1, 0)}:0] cut_gate_open;\n"]
    end = max(i for i, line in enumerate(lines) if line.startswith("endmodule"))
    lines[end:end] = extra
    with open(path, "w") as stream:
        stream.writelines(lines)
    return len(flops), len(gates)


def check(command, golden, cells, fault, work, timeout, cut):
    """Compare a copy with one fault against the netlist and return the checker's verdict."""
    folder = os.path.join(work, re.sub(r"[^A-Za-z0-9_.-]", "_", fault.id))
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "copy.v")
    candidate = os.path.join(folder, "candidate.v")
    start = time.monotonic()
    try:
        cells.write_copy(fault, copy)
        if cut == "next-state":
            write_next_state(Cells(copy), candidate)
        else:
            os.replace(copy, candidate)
        process = subprocess.run(shlex.split(command) + [golden, candidate, os.path.join(folder, "check")],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        status, output = process.returncode, process.stdout
    except subprocess.TimeoutExpired:
        status, output = None, f"stopped after {timeout} s"
    except CannotRun as error:
        status, output = None, str(error)
    finally:
        for path in (copy, candidate):
            if os.path.exists(path):
                os.remove(path)
    with open(os.path.join(folder, "check.log"), "w") as stream:
        stream.write(output)
    lines = [line for line in output.splitlines() if line.startswith("equivalence:")]
    return {"fault": fault, "status": status, "line": lines[-1] if lines else output.strip()[-200:],
            "seconds": time.monotonic() - start}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", required=True, help="equivalence command: GOLDEN CANDIDATE OUTDIR")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--faults", required=True, help="fault list of the pattern generator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=12, help="redundant faults to draw")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one proof")
    parser.add_argument("--listed", action="store_true", help="prove every redundant and detected fault listed")
    parser.add_argument("--cut", choices=("next-state", "pins"), default="next-state",
                        help="compare each flip-flop's next state with clock gates as enables, "
                             "or every register pin with the gate latches as registers")
    args = parser.parse_args()

    try:
        # Draw the faults
        start = time.monotonic()
        faults = read_faults(args.faults)
        if not os.path.isfile(args.netlist):
            raise CannotRun(f"netlist {args.netlist} is missing")
        cells = Cells(args.netlist)
        generator = random.Random(args.seed)
        redundant = [fault for fault in faults if fault.kind == "RE"]
        detected = [fault for fault in faults if fault.kind == "DT"]
        if args.listed:
            chosen = redundant + detected
            say(f"redundant: taking all {len(redundant)} redundant and {len(detected)} detected faults listed")
        else:
            if len(redundant) < 10 or not detected:
                raise CannotRun(f"the fault list has {len(redundant)} redundant and {len(detected)} detected "
                                f"faults, at least 10 and 1 are needed")
            chosen = generator.sample(redundant, min(args.count, len(redundant))) + [generator.choice(detected)]
            say(f"redundant: {len(redundant)} redundant faults in {args.faults}, drew {len(chosen) - 1} and one "
                f"detected fault with seed {args.seed}")
        if not redundant or not detected:
            raise CannotRun("a proof needs at least one redundant and one detected fault")

        # Cut the netlist
        os.makedirs(args.work, exist_ok=True)
        golden = os.path.abspath(args.netlist)
        if args.cut == "next-state":
            golden = os.path.abspath(os.path.join(args.work, "golden.v"))
            flops, gates = write_next_state(cells, golden)
            say(f"redundant: {flops} flip-flops cut, their next states compared, {gates} clock gates as enables")
        else:
            say("redundant: registers paired by name, every register pin compared")

        # Prove each copy
        # Each worker process writes and cuts its copies from the netlist read
        # once before it starts.
        outcomes = []
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(check, args.checker, golden, cells, fault, args.work, args.timeout, args.cut)
                       for fault in chosen]
            for future in concurrent.futures.as_completed(futures):
                outcome = future.result()
                outcomes.append(outcome)
                say(f"redundant: {len(outcomes):2d}/{len(chosen)} {outcome['fault'].name} "
                    f"({outcome['fault'].kind}): {outcome['line']}")
        elapsed = time.monotonic() - start
    except (CannotRun, OSError) as error:
        say(f"ERROR {error}")
        say("FAIL, the redundancy proof could not run")
        return 2

    # Report
    order = {fault.id: i for i, fault in enumerate(chosen)}
    outcomes.sort(key=lambda outcome: order[outcome["fault"].id])
    say("redundant:  id        class  stuck  expected    found       seconds  verdict  instance/pin")
    failures = 0
    for outcome in outcomes:
        fault = outcome["fault"]
        expected = EQUAL if fault.kind == "RE" else DIFFERENT
        found = {EQUAL: "equal", DIFFERENT: "different"}.get(outcome["status"], "no answer")
        verdict = "pass" if outcome["status"] == expected else "FAIL"
        failures += verdict == "FAIL"
        say(f"redundant:  {fault.id:8s}  {fault.kind:5s}  {fault.stuck:5s}  "
            f"{'equal' if expected == EQUAL else 'different':10s}  {found:10s}  {outcome['seconds']:7.0f}  "
            f"{verdict:7s}  {fault.instance}/{fault.pin}")
    if failures:
        say(f"FAIL, {failures} of {len(outcomes)} proofs did not end as the fault class says ({elapsed:.0f} s)")
        return 1
    proven = sum(outcome["fault"].kind == "RE" for outcome in outcomes)
    say(f"PASS, {proven} redundant faults proven equal to the netlist and {len(outcomes) - proven} detected "
        f"found different ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
