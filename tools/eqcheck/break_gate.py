#!/usr/bin/env python3
"""Netlist copy with one gate changed"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
# The APB read data is the default cone, because a gate in the correlators
# needs a trace too long for the check to find within its budget (exit 2).
parser.add_argument("--register", default="u_apb.apb_prdata[7]",
                    help="part of the name of the register whose input cone is searched")
parser.add_argument("--cell", default="sg13g2_and2_", help="cell to replace, drive strength left off")
parser.add_argument("--replacement", default="sg13g2_or2_")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Read the instances
# Names are either plain or escaped, and an escaped name ends at a blank.
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
outputs = {"X", "Y", "Q", "Q_N", "GCLK"}
cells = []
driver = {}
for match in instance.finditer(text):
    master, name = match.group(1), match.group(2).strip()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(connection.findall(match.group(3)))
    cells.append((master, name, pins, match.start(1)))
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = len(cells) - 1
print(f"break_gate: {len(cells)} instances read from {args.netlist}")

# Search back from the first matching register
# The search stops at flops, so the changed gate lies in the register's own cone.
flops = [index for index, (master, name, pins, _) in enumerate(cells)
         if args.register in name and "D" in pins]
if not flops:
    sys.exit(f"break_gate: no register matches {args.register}")
target = None
for flop in flops:
    queue = collections.deque([(cells[flop][2]["D"], 1)])
    seen = set()
    while queue and target is None:
        net, depth = queue.popleft()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        index = driver[net]
        master, name, pins, _ = cells[index]
        if master.startswith(args.cell):
            target = (index, flop, depth)
            break
        if "D" in pins or "CLK" in pins:
            continue
        for pin, source_net in pins.items():
            if pin not in outputs:
                queue.append((source_net, depth + 1))
    if target:
        break
if target is None:
    sys.exit(f"break_gate: no {args.cell}* before any register matching {args.register}")

# Write the copy
index, flop, depth = target
master, name, _, offset = cells[index]
new_master = args.replacement + master[len(args.cell):]
with open(args.output, "w") as output:
    output.write(text[:offset] + new_master + text[offset + len(master):])
print(f"break_gate: {name} changed from {master} to {new_master}, "
      f"{depth} cells before {cells[flop][1]}")
