#!/usr/bin/env python3
"""Read the hand-off constraints back onto the final netlist."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import tomllib

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_readback.tcl")
UNMATCHED = re.compile(r"not found|no valid objects")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--top", required=True, help="top module of the netlist")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one corner")
parser.add_argument("--config", required=True, help="sign-off configuration with the modes' constraint lists")
parser.add_argument("--sdc-dir", required=True, help="folder of the written constraints, TOP_MODE.sdc")
parser.add_argument("--work", required=True, help="folder for the session logs")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="seconds a session may take")
args = parser.parse_args()


class CannotRun(Exception):
    pass


PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        print(f"check_sdc_views: {text}", flush=True)


def session(label, sdc_files):
    """Run one timer session and return its messages, errors and unconstrained endpoints."""
    log = os.path.join(args.work, f"{label}.log")
    say(f"{label}: reading {len(sdc_files)} constraint files")
    environment = dict(os.environ, READBACK_LIBERTY=" ".join(args.liberty), READBACK_NETLIST=args.netlist,
                       READBACK_TOP=args.top, READBACK_SDC=" ".join(sdc_files))
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", SESSION], env=environment, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{label}: the timer took more than {args.timeout} s")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    messages, errors, endpoints, count = [], [], [], None
    for line in result.stdout.splitlines():
        if line.startswith("readback: message "):
            messages.append(line[len("readback: message "):])
        elif line.startswith("readback: error "):
            errors.append(line[len("readback: error "):])
        elif line.startswith("readback: endpoint "):
            endpoints.append(line[len("readback: endpoint "):])
        elif line.startswith("readback: unconstrained "):
            count = int(line.split()[-1])
    if result.returncode != 0 or count is None:
        raise CannotRun(f"{label}: the timer ended with exit {result.returncode} before counting, see {log}")
    if count != len(endpoints):
        raise CannotRun(f"{label}: {count} unconstrained endpoints counted and {len(endpoints)} listed, see {log}")
    return messages, errors, endpoints


def check_mode(mode, original):
    """Compare the written constraints of a mode with its original list."""
    written = os.path.join(args.sdc_dir, f"{args.top}_{mode}.sdc")
    if not os.path.isfile(written):
        raise CannotRun(f"{mode}: {written} is missing")
    failures = []

    # Look for files and corners that the constraints depend on
    with open(written) as stream:
        for number, line in enumerate(stream, 1):
            if re.match(r"\s*source\b", line):
                failures.append(("sourced", f"{os.path.basename(written)} line {number} sources another file"))
            if re.search(r"-library\b", line):
                failures.append(("library", f"{os.path.basename(written)} line {number} names the library of one corner"))

    # Read both sets in fresh sessions
    _, original_errors, before = session(f"{mode}_original", original)
    if original_errors:
        raise CannotRun(f"{mode}: the original constraints stop with {original_errors[0]}")
    messages, errors, after = session(f"{mode}_written", [written])
    for message in messages:
        key = "unmatched" if UNMATCHED.search(message) else "warning"
        failures.append((key, message))
    for error in errors:
        failures.append(("error", error))

    # Compare the unconstrained endpoints
    if after != before:
        changes = [f"+{name}" for name in sorted(set(after) - set(before))]
        changes += [f"-{name}" for name in sorted(set(before) - set(after))]
        failures.append(("unconstrained", f"{len(after)} unconstrained endpoints, the original has {len(before)}"
                         f" ({', '.join(changes[:6])})"))
    return mode, len(before), len(after), failures


# Read the modes
for path in [args.netlist, args.config, *args.liberty]:
    if not os.path.isfile(path):
        say(f"ERROR missing {path}")
        sys.exit(2)
if shutil.which("sta") is None:
    say("ERROR the timer sta is not installed")
    sys.exit(2)
with open(args.config, "rb") as stream:
    modes = tomllib.load(stream).get("mode", [])
if not modes:
    say(f"ERROR {args.config} lists no mode")
    sys.exit(2)
os.makedirs(args.work, exist_ok=True)

# Check every mode
status = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    futures = [pool.submit(check_mode, mode["name"], mode["sdc"]) for mode in modes]
    for future in futures:
        try:
            mode, before, after, failures = future.result()
        except CannotRun as problem:
            say(f"ERROR {problem}")
            status = 2
            continue
        say(f"{mode}: {after} unconstrained endpoints, {before} with the original constraints")
        for key, text in failures:
            say(f"FAIL {mode} {key}: {text}")
        if failures and status == 0:
            status = 1
        elif not failures:
            say(f"pass {mode}: read back with no message")

if status == 0:
    say(f"every mode's constraints read back cleanly onto {args.netlist}")
sys.exit(status)
