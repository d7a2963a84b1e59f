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
# Every bit of the read data register is searched, since which gates
# synthesis puts before one bit changes with the RTL.
parser.add_argument("--register", default="u_apb.apb_prdata[",
                    help="part of the name of the registers whose input cones are searched")
# Each cell is changed to one of the same pins and another function. The
# first listed that stands in a searched cone is changed.
parser.add_argument("--swap", action="append", default=None, metavar="CELL:REPLACEMENT",
                    help="cell to replace and its replacement, drive strength left off")
args = parser.parse_args()
swaps = args.swap or ["sg13g2_and2_:sg13g2_or2_", "sg13g2_or2_:sg13g2_and2_",
                      "sg13g2_nand2_:sg13g2_nor2_", "sg13g2_nor2_:sg13g2_nand2_"]
swaps = [tuple(swap.split(":", 1)) for swap in swaps]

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

# Search back from the matching registers
# The search stops at flops, so the changed gate lies in a register's own
# cone. A replacement must exist in the netlist's library with the same
# drive strength, which the masters already used show.
masters = {master for master, _, _, _ in cells}
flops = [index for index, (master, name, pins, _) in enumerate(cells)
         if args.register in name and "D" in pins]
if not flops:
    sys.exit(f"break_gate: no register matches {args.register}")


def swap_for(master):
    for cell, replacement in swaps:
        if master.startswith(cell):
            new_master = replacement + master[len(cell):]
            if new_master in masters:
                return cell, new_master
    return None


# The gate nearest to a register is taken, since a deep one needs a longer
# trace to be found.
target = None
for cell, _ in swaps:
    for flop in flops:
        queue = collections.deque([(cells[flop][2]["D"], 1)])
        seen = set()
        while queue:
            net, depth = queue.popleft()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            index = driver[net]
            master, name, pins, _ = cells[index]
            swap = swap_for(master)
            if swap and swap[0] == cell:
                if target is None or depth < target[2]:
                    target = (index, flop, depth, swap[1])
                break
            if "D" in pins or "CLK" in pins:
                continue
            for pin, source_net in pins.items():
                if pin not in outputs:
                    queue.append((source_net, depth + 1))
    if target:
        break
if target is None:
    listed = ", ".join(cell + "*" for cell, _ in swaps)
    sys.exit(f"break_gate: none of {listed} before any register matching {args.register}")

# Write the copy
index, flop, depth, new_master = target
master, name, _, offset = cells[index]
with open(args.output, "w") as output:
    output.write(text[:offset] + new_master + text[offset + len(master):])
print(f"break_gate: {name} changed from {master} to {new_master}, "
      f"{depth} cells before {cells[flop][1]}")
