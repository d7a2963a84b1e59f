#!/usr/bin/env python3
# Derivative abstract cases

import os
from decimal import Decimal
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
REFERENCE = os.path.normpath(os.path.join(HERE, "..", "..", "..", "views", "reference", "warminster_acq-1.0.lef"))
SIZE = (Fraction("3232.68"), Fraction("2158.38"))
SCALED = (Fraction("3056.04"), Fraction("2037.42"))
GRID = Fraction(5, 1000)

# Faults of the bad case
# The wrong height is not 3:2, and the pins are scaled to it so that each
# keeps its edge and clk stays at mid-west.
BAD_HEIGHT = Fraction("2100")
SWAPPED = ("apb_pwdata[3]", "apb_pwdata[4]")
TURNED = ("mbist_fail", "fe_agc_gain[5]")
RELAYERED = ("fe_valid", "Metal3", "Metal4")
RESIZED = ("scan_en", Fraction("0.3"))
MOVED_TAP = ("VDD", "RECT  1606.72 2148.38 1614.72 2158.38 ;", Fraction("0.45"))
REMOVED = "apb_pslverr"
WEST_PITCH = Fraction("5.04")


def number(value):
    text = format(Decimal(value.numerator) / Decimal(value.denominator), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def snap(value):
    return round(value / GRID) * GRID


# Move a rectangle's centre with the die
# The size stays, and a shape on an edge stays on it.
def scale(rect, size):
    x1, y1, x2, y2 = rect
    width, height = x2 - x1, y2 - y1
    left = snap((x1 + x2) / 2 * size[0] / SIZE[0] - width / 2)
    bottom = snap((y1 + y2) / 2 * size[1] / SIZE[1] - height / 2)
    if x1 == 0:
        left = Fraction(0)
    elif x2 == SIZE[0]:
        left = size[0] - width
    if y1 == 0:
        bottom = Fraction(0)
    elif y2 == SIZE[1]:
        bottom = size[1] - height
    return [left, bottom, left + width, bottom + height]


# Read the reference's header and pins
# Antenna figures and obstructions are left out, since the check skips them.
def read():
    lines = []
    pin = None
    obstruction = False
    for line in open(REFERENCE).read().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if words == ["OBS"]:
            obstruction = True
        if obstruction:
            obstruction = words != ["END"]
            continue
        if words and words[0].startswith("ANTENNA"):
            continue
        lines.append((pin, line))
        if words == ["END", str(pin)]:
            pin = None
    return lines


def write(path, size, faulty):
    lines = read()

    # Scale every rectangle
    rects = {}
    for index, (pin, line) in enumerate(lines):
        words = line.split()
        if words[:1] == ["RECT"]:
            rect = scale([Fraction(word) for word in words[1:5]], size)
            rects.setdefault(pin, []).append((index, rect))

    # Apply the faults
    applied = set()
    layers = {}
    if faulty:
        first, second = (rects[name][0][1] for name in SWAPPED)
        rects[SWAPPED[0]][0] = (rects[SWAPPED[0]][0][0], second)
        rects[SWAPPED[1]][0] = (rects[SWAPPED[1]][0][0], first)
        applied.add("swap")

        # Turn the south pin onto the west edge, one pitch above the last west pin
        name, above = TURNED
        x1, y1, x2, y2 = rects[name][0][1]
        base = rects[above][0][1][1] + WEST_PITCH
        rects[name][0] = (rects[name][0][0], [Fraction(0), base, y2 - y1, base + x2 - x1])
        applied.add("turn")

        name, wide = RESIZED
        x1, y1, x2, y2 = rects[name][0][1]
        left = snap((x1 + x2 - wide) / 2)
        rects[name][0] = (rects[name][0][0], [left, y1, left + wide, y2])
        applied.add("resize")

        name, original, fraction = MOVED_TAP
        for position, (index, rect) in enumerate(rects[name]):
            if lines[index][1].strip() == original:
                left = snap(size[0] * fraction - (rect[2] - rect[0]) / 2)
                rects[name][position] = (index, [left, rect[1], left + rect[2] - rect[0], rect[3]])
                applied.add("tap")
        layers[RELAYERED[0]] = RELAYERED[1:]

    # Write the LEF
    text = ["# written by make_lef.py from views/reference/warminster_acq-1.0.lef"]
    by_line = {index: rect for pin_rects in rects.values() for index, rect in pin_rects}
    for index, (pin, line) in enumerate(lines):
        words = line.split()
        if faulty and pin == REMOVED:
            applied.add("remove")
            continue
        if words[:1] == ["SIZE"]:
            line = f"  SIZE {number(size[0])} BY {number(size[1])} ;"
        elif index in by_line:
            line = line[:line.index("RECT")] + "RECT  " + " ".join(number(value) for value in by_line[index]) + " ;"
        elif pin in layers and line.strip() == f"LAYER {layers[pin][0]} ;":
            line = line.replace(*layers[pin])
            applied.add("layer")
        text.append(line)

    # Every fault must have found its pin
    if faulty and len(applied) != 6:
        raise SystemExit(f"make_lef.py: only {', '.join(sorted(applied))} applied to {REFERENCE}")
    open(os.path.join(HERE, path), "w").write("\n".join(text) + "\n")
    print(f"make_lef.py: wrote {path}, {number(size[0])} by {number(size[1])} um")


write("scaled.lef", SCALED, faulty=False)
write("warminster_acq.lef", (SCALED[0], BAD_HEIGHT), faulty=True)
