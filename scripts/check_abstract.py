#!/usr/bin/env python3
"""Hold a LEF abstract to the outline, pins and supply taps of a reference."""

import argparse
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from fractions import Fraction

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", default="build/views/warminster_acq.lef", help="abstract to check")
parser.add_argument("--reference", default="views/reference/warminster_acq-1.0.lef",
                    help="abstract whose outline, pins and taps must be kept")
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"], help="supply pins of the block")
args = parser.parse_args()

PIN_IGNORED = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
MACRO_TEXT = ("CLASS", "FOREIGN", "SYMMETRY", "SITE")


def error(message):
    print(f"check_abstract: ERROR {message}", flush=True)
    sys.exit(2)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


class Abstract:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.macro = None
        self.header = {}
        self.pins = {}


def length(text, abstract, where):
    """A coordinate in um, which must lie on the database grid."""
    try:
        value = Fraction(Decimal(text))
    except InvalidOperation:
        error(f"{where}: '{text}' is not a number")
    if (value * abstract.scale).denominator != 1:
        error(f"{where}: {text} is off the grid of {abstract.scale} units per um")
    return value


def read_lef(path):
    """Units, macro header and pins of a one-macro LEF. OBS is skipped."""
    if not os.path.isfile(path):
        error(f"missing {path}")
    print(f"check_abstract: reading {path}", flush=True)
    abstract = Abstract(path)
    block = None
    pin = None
    port = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        statement = len(words) > 1 and words[-1] == ";"

        # Units, and obstructions up to their END
        if block == "UNITS":
            if words == ["END", "UNITS"]:
                block = None
            elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and statement and words[2].isdigit():
                abstract.scale = int(words[2])
            elif not statement:
                error(f"{where}: unreadable line in UNITS: {' '.join(words)}")
            continue
        if block == "OBS":
            if words == ["END"]:
                block = "MACRO"
            continue

        # Shapes of a port
        if port is not None:
            if words == ["END"]:
                if not port:
                    error(f"{where}: a port of {pin.name} has no shape")
                pin.ports.append(port)
                port = None
                layer = None
            elif words[0] == "LAYER" and len(words) == 3 and statement:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and statement and layer:
                x1, y1, x2, y2 = (length(word, abstract, where) for word in words[1:5])
                port.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                error(f"{where}: unreadable line in a port of {pin.name}: {' '.join(words)}")
            continue

        # Statements of a pin
        if pin is not None:
            if words == ["END", pin.name]:
                abstract.pins[pin.name] = pin
                pin = None
            elif words == ["PORT"]:
                port = []
            elif words[0] in ("DIRECTION", "USE") and len(words) == 3 and statement:
                setattr(pin, words[0].lower(), words[1])
            elif words[0] in PIN_IGNORED and statement:
                pass
            else:
                error(f"{where}: unreadable line in pin {pin.name}: {' '.join(words)}")
            continue

        # Statements of the macro
        if abstract.macro is not None and block == "MACRO":
            if words == ["END", abstract.macro]:
                block = "DONE"
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in abstract.pins:
                    error(f"{where}: pin {words[1]} given twice")
                pin = Pin(words[1])
            elif words == ["OBS"]:
                block = "OBS"
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and statement:
                abstract.header["size"] = (length(words[1], abstract, where), length(words[3], abstract, where))
            elif words[0] == "ORIGIN" and len(words) == 4 and statement:
                abstract.header["origin"] = (length(words[1], abstract, where), length(words[2], abstract, where))
            elif words[0] in MACRO_TEXT and statement:
                abstract.header[words[0].lower()] = " ".join(words[1:-1])
            else:
                error(f"{where}: unreadable line in macro {abstract.macro}: {' '.join(words)}")
            continue

        # Library statements
        if words == ["UNITS"]:
            block = "UNITS"
        elif words[0] == "MACRO" and len(words) == 2:
            if abstract.macro is not None:
                error(f"{where}: a second macro {words[1]}, where only one is expected")
            if abstract.scale is None:
                error(f"{where}: macro {words[1]} before the database units")
            abstract.macro = words[1]
            block = "MACRO"
        elif words in (["END", "LIBRARY"],) or (words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement):
            pass
        else:
            error(f"{where}: unreadable line: {' '.join(words)}")

    if block != "DONE" or pin is not None or port is not None:
        error(f"{path} ends inside a statement, or holds no macro")

    # A LEF without ORIGIN has its origin at 0 0
    abstract.header.setdefault("origin", (Fraction(0), Fraction(0)))
    if not abstract.pins:
        error(f"{path} holds no pin")
    shapes = sum(len(port) for pin in abstract.pins.values() for port in pin.ports)
    print(f"check_abstract: macro {abstract.macro}, {len(abstract.pins)} pins, {shapes} port shapes", flush=True)
    return abstract


def um(value):
    value = Fraction(value)
    text = format(Decimal(value.numerator) / Decimal(value.denominator), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def describe(shape):
    return f"{shape[0]} ({' '.join(um(value) for value in shape[1:])})"


def centre(shape):
    return ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)


# Read both abstracts
reference = read_lef(args.reference)
built = read_lef(args.lef)
failures = []


def fail(key, detail):
    failures.append(key)
    print(f"check_abstract: FAIL {key}: {detail}", flush=True)


def header_text(key, value):
    if value is None:
        return "none"
    if key == "units":
        return f"{value} per um"
    if key == "size":
        return f"{um(value[0])} by {um(value[1])} um"
    if key == "origin":
        return f"{um(value[0])} {um(value[1])}"
    return str(value)


# Compare the units, name and outline
header = {"units": (built.scale, reference.scale), "macro": (built.macro, reference.macro)}
for key in sorted(set(reference.header) | set(built.header)):
    header[key] = (built.header.get(key), reference.header.get(key))
for key, (ours, theirs) in header.items():
    if ours != theirs:
        fail(key, f"{header_text(key, ours)}, reference {header_text(key, theirs)}")
    else:
        print(f"check_abstract: pass {key}: {header_text(key, ours)}", flush=True)


# Compare the pins
# Equal shapes are taken out first. Each shape of the reference that is left
# is then paired with the nearest shape left in the built pin, preferring
# one on the same layer, so a moved tap is reported as moved, not as one
# missing and one added.
def compare_pin(name, ours, theirs):
    found = []
    for attribute in ("direction", "use"):
        if getattr(ours, attribute) != getattr(theirs, attribute):
            found.append((f"{name} {attribute}", f"{getattr(ours, attribute)}, reference {getattr(theirs, attribute)}"))
    if len(ours.ports) != len(theirs.ports):
        found.append((f"{name} ports", f"{len(ours.ports)} ports, reference {len(theirs.ports)}"))
    our_shapes = Counter(shape for port in ours.ports for shape in port)
    their_shapes = Counter(shape for port in theirs.ports for shape in port)
    common = our_shapes & their_shapes
    left = list((their_shapes - common).elements())
    added = list((our_shapes - common).elements())
    pairs = []
    for their in left:
        for our in added:
            (x1, y1), (x2, y2) = centre(their), centre(our)
            pairs.append((their[0] != our[0], abs(x1 - x2) + abs(y1 - y2), their, our))
    for _, _, their, our in sorted(pairs):
        if their not in left or our not in added:
            continue
        left.remove(their)
        added.remove(our)
        (x1, y1), (x2, y2) = centre(their), centre(our)
        detail = f"{describe(our)}, reference {describe(their)}"
        if their[0] != our[0]:
            found.append((f"{name} layer", detail))
        elif (their[3] - their[1], their[4] - their[2]) != (our[3] - our[1], our[4] - our[2]):
            found.append((f"{name} resized", detail))
        else:
            found.append((f"{name} moved", f"{detail}, by {um(x2 - x1)} {um(y2 - y1)} um"))
    for their in left:
        found.append((f"{name} shape missing", f"reference {describe(their)}"))
    for our in added:
        found.append((f"{name} shape added", describe(our)))
    return found, sum(common.values())


supplies = args.supplies
for name in supplies:
    if name not in reference.pins:
        error(f"{reference.path} has no supply pin {name}")
signals = sorted(name for name in reference.pins if name not in supplies)

# Signal pins
print(f"check_abstract: comparing {len(signals)} signal pins", flush=True)
before = len(failures)
for name in sorted(set(built.pins) - set(reference.pins)):
    pin = built.pins[name]
    fail(f"{name} added", f"{pin.direction} {pin.use}, " + ", ".join(describe(shape) for port in pin.ports for shape in port))
equal_shapes = 0
for name in signals:
    theirs = reference.pins[name]
    if name not in built.pins:
        fail(f"{name} missing", f"{theirs.direction} {theirs.use}, reference "
             + ", ".join(describe(shape) for port in theirs.ports for shape in port))
        continue
    found, equal = compare_pin(name, built.pins[name], theirs)
    equal_shapes += equal
    for key, detail in found:
        fail(key, detail)
if len(failures) == before:
    print(f"check_abstract: pass pins: {len(signals)} signal pins with {equal_shapes} shapes as in the reference",
          flush=True)

# Supply taps
for name in supplies:
    theirs = reference.pins[name]
    taps = sum(len(port) for port in theirs.ports)
    if name not in built.pins:
        fail(f"{name} missing", f"{theirs.use}, reference {taps} taps")
        continue
    found, _ = compare_pin(name, built.pins[name], theirs)
    for key, detail in found:
        fail(key, detail)
    if not found:
        layers = ", ".join(sorted({shape[0] for port in theirs.ports for shape in port}))
        print(f"check_abstract: pass {name}: {taps} taps on {layers} as in the reference", flush=True)

# Verdict
if failures:
    count = f"{len(failures)} difference" + ("s" if len(failures) > 1 else "")
    print(f"check_abstract: FAIL, {count} from {reference.path}", flush=True)
    sys.exit(1)
print(f"check_abstract: PASS, {built.path} keeps the outline, {len(reference.pins)} pins and their shapes "
      f"of {reference.path}", flush=True)
