#!/usr/bin/env python3
"""Bad inputs of the stuck-at pattern generator."""

import argparse
import os
import re
import shlex
import subprocess
import sys

HEADER = re.compile(r"^chain\s+(\d+):")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            header = HEADER.match(line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip().replace("\\", ""))
    return chains


def read_cases(path):
    cases = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            kind, chain, position, message = line.split(None, 3)
            cases.append((kind, int(chain), int(position), message.strip()))
    if not cases:
        raise SystemExit(f"patterns_bad: no cases in {path}")
    return cases


def break_scan_data(netlist, flop, output):
    """Tie the scan data pin of one flop low in a copy of the netlist."""
    with open(netlist) as stream:
        text = stream.read()
    escaped = "\\" + flop + " "
    start = text.find(escaped + " (")
    if start < 0:
        start = text.find(escaped + "(")
    if start < 0:
        raise SystemExit(f"patterns_bad: {flop} is not in {netlist}")
    end = text.find(";", start)
    cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"patterns_bad: {flop} has no scan data pin")
    with open(output, "w") as stream:
        stream.write(text[:start] + cell + text[end:])


def swap_cells(chains_file, chain, position, output):
    """Swap two neighbouring cells of one chain in a copy of the chain file."""
    with open(chains_file) as stream:
        lines = stream.readlines()
    current = None
    index = 0
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            current = int(header.group(1))
            index = 0
            continue
        if current == chain and line.startswith("  "):
            if index == position:
                lines[number], lines[number + 1] = lines[number + 1], lines[number]
                break
            index += 1
    else:
        raise SystemExit(f"patterns_bad: chain {chain} has no position {position}")
    with open(output, "w") as stream:
        stream.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--generator", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    failures = 0
    for number, (kind, chain, position, message) in enumerate(read_cases(os.path.join(args.case, "cases.txt"))):
        netlist, chain_file = args.netlist, args.chains
        if kind == "scan-data":
            netlist = os.path.join(args.work, f"case{number}.v")
            break_scan_data(args.netlist, chains[chain][position], netlist)
        elif kind == "chain-order":
            chain_file = os.path.join(args.work, f"case{number}_chains.txt")
            swap_cells(args.chains, chain, position, chain_file)
        else:
            raise SystemExit(f"patterns_bad: unknown case kind {kind}")
        print(f"patterns_bad: case {number}, {kind} in chain {chain} at {position}", flush=True)
        command = shlex.split(args.generator) + ["--netlist", netlist, "--chains", chain_file, "--ci-patterns", "1",
                                                 "--stil", os.path.join(args.work, f"case{number}.stil")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 2 or message not in output:
            print(f"patterns_bad: FAIL case {number} ended with exit {result.returncode} without '{message}'")
            print(output[-2000:])
            failures += 1
        else:
            print(f"patterns_bad: case {number} stopped the generator: {output.strip().splitlines()[-1]}")
    if failures:
        print(f"patterns_bad: FAIL, {failures} cases did not stop the generator")
        return 1
    print("patterns_bad: every bad input stopped the generator as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
