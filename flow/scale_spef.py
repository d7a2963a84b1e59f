#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file by one factor."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--factor", type=float, required=True)
args = parser.parse_args()

# Scale the capacitances of the net sections
# A *D_NET line ends with the net's total capacitance and a *CAP line with a
# ground or coupling capacitance. Resistances are left as extracted.
section = None
nets = 0
values = 0
with open(args.spef) as source, open(args.output, "w") as output:
    for line in source:
        words = line.split()
        if not words:
            output.write(line)
            continue
        if words[0] == "*D_NET":
            if len(words) != 3:
                sys.exit(f"scale_spef: unreadable net line: {line.strip()}")
            words[2] = f"{float(words[2]) * args.factor:.6g}"
            line = " ".join(words) + "\n"
            nets += 1
            section = None
        elif words[0] in ("*CAP", "*RES"):
            section = words[0]
        elif words[0] in ("*CONN", "*END"):
            section = None
        elif section == "*CAP":
            if len(words) not in (3, 4):
                sys.exit(f"scale_spef: unreadable {section} line: {line.strip()}")
            words[-1] = f"{float(words[-1]) * args.factor:.6g}"
            line = " ".join(words) + "\n"
            values += 1
        output.write(line)

if nets == 0:
    sys.exit(f"scale_spef: no net in {args.spef}")
print(f"scale_spef: capacitances of {nets} nets ({values} values) scaled by {args.factor}")
