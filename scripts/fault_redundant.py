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

from fault_copy import Cells, read_faults
from pattern_sim import say
from scan_shift import CannotRun

EQUAL, DIFFERENT = 0, 1


def check(command, golden, cells, fault, work, timeout):
    """Compare a copy with one fault against the netlist and return the checker's verdict."""
    folder = os.path.join(work, re.sub(r"[^A-Za-z0-9_.-]", "_", fault.id))
    os.makedirs(folder, exist_ok=True)
    candidate = os.path.join(folder, "candidate.v")
    start = time.monotonic()
    try:
        cells.write_copy(fault, candidate)
        process = subprocess.run(shlex.split(command) + [golden, candidate, os.path.join(folder, "check")],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        status, output = process.returncode, process.stdout
    except subprocess.TimeoutExpired:
        status, output = None, f"stopped after {timeout} s"
    except CannotRun as error:
        status, output = None, str(error)
    finally:
        if os.path.exists(candidate):
            os.remove(candidate)
    with open(os.path.join(folder, "check.log"), "w") as stream:
        stream.write(output)
    lines = [line for line in output.splitlines() if line.startswith("equivalence:")]
    return {"fault": fault, "status": status, "line": lines[-1] if lines else output.strip().splitlines()[-1:],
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
        if len(redundant) < 10 or not detected:
            raise CannotRun(f"the fault list has {len(redundant)} redundant and {len(detected)} detected faults, "
                            f"at least 10 and 1 are needed")
        chosen = generator.sample(redundant, min(args.count, len(redundant))) + [generator.choice(detected)]
        say(f"redundant: {len(redundant)} redundant faults in {args.faults}, drew {len(chosen) - 1} and one "
            f"detected fault with seed {args.seed}")

        # Prove each copy
        os.makedirs(args.work, exist_ok=True)
        golden = os.path.abspath(args.netlist)
        outcomes = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(check, args.checker, golden, cells, fault, args.work, args.timeout)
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
    say(f"PASS, {len(outcomes) - 1} redundant faults proven equal to the netlist and the detected fault found "
        f"different ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
