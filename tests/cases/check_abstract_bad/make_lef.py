#!/usr/bin/env python3
# Abstract check bad case

import os

HERE = os.path.dirname(os.path.abspath(__file__))
REFERENCE = os.path.normpath(os.path.join(HERE, "..", "..", "..", "views", "reference", "warminster_acq-1.0.lef"))

# Faults by pin, each an exact line of the reference and its replacement
FAULTS = {
    "irq": ("RECT  3231.96 1253.6 3232.68 1253.8 ;", "RECT  3231.96 1257.8 3232.68 1258 ;"),
    "test_mode": ("RECT  709.34 0 709.54 0.72 ;", "RECT  709.34 0 709.74 0.72 ;"),
    "clk": ("LAYER Metal3 ;", "LAYER Metal4 ;"),
    "VDD": ("RECT  1606.72 2148.38 1614.72 2158.38 ;", "RECT  1586.72 2148.38 1594.72 2158.38 ;"),
}
REMOVED = "mbist_done"
SIZE = ("SIZE 3232.68 BY 2158.38 ;", "SIZE 3240.24 BY 2158.38 ;")

# Keep the header and the pins, without antenna figures and obstructions
lines = ["# written by make_lef.py from views/reference/warminster_acq-1.0.lef"]
pin = None
obstruction = False
applied = set()
for line in open(REFERENCE).read().splitlines():
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    if words == ["OBS"]:
        obstruction = True
    if obstruction:
        obstruction = words != ["END"]
        continue
    if pin == REMOVED or (words and words[0].startswith("ANTENNA")):
        pass
    elif pin in FAULTS and line.strip() == FAULTS[pin][0]:
        lines.append(line.replace(*FAULTS[pin]))
        applied.add(pin)
    elif line.strip() == SIZE[0]:
        lines.append(line.replace(*SIZE))
        applied.add("SIZE")
    else:
        lines.append(line)
    if words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None

# Every fault must have found its line
missing = (set(FAULTS) | {"SIZE"}) - applied
if missing:
    raise SystemExit(f"make_lef.py: no line for {', '.join(sorted(missing))} in {REFERENCE}")
open(os.path.join(HERE, "warminster_acq.lef"), "w").write("\n".join(lines) + "\n")
