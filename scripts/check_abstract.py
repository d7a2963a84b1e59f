#!/usr/bin/env python3
"""Hold a LEF abstract to the outline, pins and supply taps of a reference."""

import argparse
import os
import sys
from collections import Counter, namedtuple
from decimal import Decimal, InvalidOperation
from fractions import Fraction

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", default="build/views/warminster_acq.lef", help="abstract to check")
parser.add_argument("--reference", default="views/reference/warminster_acq-1.0.lef",
                    help="abstract whose outline, pins and taps must be kept")
parser.add_argument("--mode", required=True, choices=("exact", "derivative"),
                    help="exact: every shape as in the reference; derivative: a new outline with the same pins")
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"], help="supply pins of the block")
parser.add_argument("--clock", default="clk", help="pin that must stay at the middle of the west edge")
parser.add_argument("--ratio", default="3:2", help="width to height of the outline in derivative mode")
parser.add_argument("--ratio-tolerance", type=float, default=0.005,
                    help="relative error of the outline's ratio allowed in derivative mode")
parser.add_argument("--tap-tolerance", type=float, default=30.0,
                    help="distance in um by which a supply tap may leave its fraction of the edge")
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
supplies = args.supplies
for name in supplies:
    if name not in reference.pins:
        error(f"{reference.path} has no supply pin {name}")
signals = sorted(name for name in reference.pins if name not in supplies)
print(f"check_abstract: {args.mode} mode", flush=True)


def fail(key, detail):
    failures.append(key)
    print(f"check_abstract: FAIL {key}: {detail}", flush=True)


def passed(key, detail):
    print(f"check_abstract: pass {key}: {detail}", flush=True)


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


# Compare the units, name and header lines
def compare_header(skipped=()):
    header = {"units": (built.scale, reference.scale), "macro": (built.macro, reference.macro)}
    for key in sorted(set(reference.header) | set(built.header)):
        if key not in skipped:
            header[key] = (built.header.get(key), reference.header.get(key))
    for key, (ours, theirs) in header.items():
        if ours != theirs:
            fail(key, f"{header_text(key, ours)}, reference {header_text(key, theirs)}")
        else:
            passed(key, header_text(key, ours))


def report_added():
    for name in sorted(set(built.pins) - set(reference.pins)):
        pin = built.pins[name]
        fail(f"{name} added", f"{pin.direction} {pin.use}, "
             + ", ".join(describe(shape) for port in pin.ports for shape in port))


def report_missing(name):
    theirs = reference.pins[name]
    if name in supplies:
        fail(f"{name} missing", f"{theirs.use}, reference {sum(len(port) for port in theirs.ports)} taps")
    else:
        fail(f"{name} missing", f"{theirs.direction} {theirs.use}, reference "
             + ", ".join(describe(shape) for port in theirs.ports for shape in port))


# Compare the pins shape by shape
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


def compare_exact():
    compare_header()

    # Signal pins
    print(f"check_abstract: comparing {len(signals)} signal pins", flush=True)
    before = len(failures)
    report_added()
    equal_shapes = 0
    for name in signals:
        if name not in built.pins:
            report_missing(name)
            continue
        found, equal = compare_pin(name, built.pins[name], reference.pins[name])
        equal_shapes += equal
        for key, detail in found:
            fail(key, detail)
    if len(failures) == before:
        print(f"check_abstract: pass pins: {len(signals)} signal pins with {equal_shapes} shapes as in the reference",
              flush=True)

    # Supply taps
    for name in supplies:
        theirs = reference.pins[name]
        if name not in built.pins:
            report_missing(name)
            continue
        found, _ = compare_pin(name, built.pins[name], theirs)
        for key, detail in found:
            fail(key, detail)
        if not found:
            taps = sum(len(port) for port in theirs.ports)
            layers = ", ".join(sorted({shape[0] for port in theirs.ports for shape in port}))
            print(f"check_abstract: pass {name}: {taps} taps on {layers} as in the reference", flush=True)
    return f"keeps the outline, {len(reference.pins)} pins and their shapes of {reference.path}"


# Place shapes on the die edges
# A shape sits on an edge when it touches it. Its width runs along that edge
# and its depth into the die, so a pin turned onto another edge keeps its size.
EDGES = ("west", "east", "south", "north")
Placement = namedtuple("Placement", "rank fraction layer edge size shape")


def outline(abstract):
    if "size" not in abstract.header:
        error(f"{abstract.path} gives no SIZE for macro {abstract.macro}")
    return abstract.header["size"]


def placements(abstract, pin):
    width, height = outline(abstract)
    found = []
    for port in pin.ports:
        for shape in port:
            layer, x1, y1, x2, y2 = shape
            touched = [edge for edge, hit in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if hit]
            edge = touched[0] if len(touched) == 1 else "corner" if touched else "inside"
            x, y = centre(shape)
            if edge in ("west", "east"):
                fraction, size = y / height, (y2 - y1, x2 - x1)
            else:
                fraction, size = x / width, (x2 - x1, y2 - y1)
            rank = EDGES.index(edge) if edge in EDGES else len(EDGES)
            found.append(Placement(rank, fraction, layer, edge, size, shape))
    return sorted(found)


def on_edge(edge):
    if edge == "corner":
        return "at a corner"
    if edge == "inside":
        return "off every edge"
    return f"on the {edge} edge"


def across(edge):
    return "height" if edge in ("west", "east") else "width"


# Compare a pin's shapes in edge order
# The shapes of each pin are paired in the order of their edges and their
# position along them. Each key fails once a pin, listing every shape.
def compare_placed_pin(name, ours, theirs):
    found = {}
    for attribute in ("direction", "use"):
        if getattr(ours, attribute) != getattr(theirs, attribute):
            found[attribute] = [f"{getattr(ours, attribute)}, reference {getattr(theirs, attribute)}"]
    if len(ours.ports) != len(theirs.ports):
        found["ports"] = [f"{len(ours.ports)} ports, reference {len(theirs.ports)}"]
    our_shapes = placements(built, ours)
    their_shapes = placements(reference, theirs)
    pairs = []
    if len(our_shapes) != len(their_shapes):
        found["shapes"] = [f"{len(our_shapes)} shapes, reference {len(their_shapes)}"]
    else:
        pairs = list(zip(our_shapes, their_shapes))
    for our, their in pairs:
        detail = f"{describe(our.shape)}, reference {describe(their.shape)}"
        if our.layer != their.layer:
            found.setdefault("layer", []).append(detail)
        if our.size != their.size:
            found.setdefault("resized", []).append(
                f"{um(our.size[0])} wide and {um(our.size[1])} deep, reference {um(their.size[0])} and "
                f"{um(their.size[1])}, {detail}")
        if our.edge != their.edge:
            found.setdefault("edge", []).append(f"{describe(our.shape)} {on_edge(our.edge)}, "
                                                f"reference {on_edge(their.edge)}")
    return [(f"{name} {key}", "; ".join(details)) for key, details in found.items()], pairs


# Hold each supply tap to its fraction of the edge
def compare_taps(name, pairs):
    width, height = outline(built)
    tolerance = Fraction(args.tap_tolerance).limit_denominator(1000)
    before = len(failures)
    ours = {}
    theirs = {}
    for our, their in pairs:
        ours.setdefault(our.edge, []).append(f"{float(our.fraction):.4f}")
        theirs.setdefault(their.edge, []).append(f"{float(their.fraction):.4f}")
        if our.edge != their.edge:
            continue
        index = len(theirs[their.edge])
        length = height if across(our.edge) == "height" else width
        distance = abs(our.fraction - their.fraction) * length
        if distance > tolerance:
            fail(f"{name} {our.edge} tap {index}",
                 f"centre at {float(our.fraction):.4f} of the {across(our.edge)} ({um(our.fraction * length)} um), "
                 f"reference {float(their.fraction):.4f}, {float(distance):.2f} um off, tolerance {um(tolerance)} um")

    def text(fractions):
        return ", ".join(f"{edge} {' '.join(values)}" for edge, values in fractions.items())
    print(f"check_abstract: {name} taps at {text(ours)}; reference {text(theirs)}", flush=True)
    return len(failures) == before


# Sequence the signal pins along each edge
def edge_sequences(abstract):
    sequences = {edge: [] for edge in EDGES}
    for name in signals:
        if name in abstract.pins:
            shapes = placements(abstract, abstract.pins[name])
            if shapes and shapes[0].edge in sequences:
                sequences[shapes[0].edge].append((shapes[0].fraction, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in sequences.items()}


def compare_order():
    ours = edge_sequences(built)
    theirs = edge_sequences(reference)
    for edge in EDGES:
        if not theirs[edge]:
            continue

        # Leave out pins that are missing or on another edge
        # Those fail under their own keys, so each fault is counted once.
        common = set(ours[edge]) & set(theirs[edge])
        our_order = [name for name in ours[edge] if name in common]
        their_order = [name for name in theirs[edge] if name in common]
        if our_order == their_order:
            left_out = len(theirs[edge]) - len(common)
            passed(f"{edge} order", f"{len(common)} pins in the order of the reference"
                   + (f", {left_out} left out" if left_out else ""))
            continue
        place = next(index for index, (our, their) in enumerate(zip(our_order, their_order)) if our != their)
        fail(f"{edge} order", f"from place {place + 1} of {len(common)} the edge runs "
             f"{' '.join(our_order[place:place + 3])}, reference {' '.join(their_order[place:place + 3])}")


# Hold the clock pin to the middle of the west edge
# The tolerance is half the reference's pitch beside the clock.
def compare_clock():
    name = args.clock
    if name not in reference.pins:
        error(f"{reference.path} has no clock pin {name}")
    west = [(placement.fraction, pin)
            for pin in signals for placement in placements(reference, reference.pins[pin])
            if placement.edge == "west"]
    clock = [fraction for fraction, pin in west if pin == name]
    others = [fraction for fraction, pin in west if pin != name]
    if len(clock) != 1 or not others:
        error(f"{reference.path} does not hold {name} as one shape among other pins on the west edge")
    _, reference_height = outline(reference)
    tolerance = min(abs(fraction - clock[0]) for fraction in others) * reference_height / 2

    width, height = outline(built)
    if name not in built.pins:
        fail(f"{name} centre", "pin missing")
        return
    west = [placement for placement in placements(built, built.pins[name]) if placement.edge == "west"]
    if len(west) != 1:
        fail(f"{name} centre", f"{len(west)} shapes on the west edge, reference 1")
        return
    offset = west[0].fraction * height - height / 2
    detail = (f"{um(west[0].fraction * height)} um, {um(offset)} um from the middle at {um(height / 2)} um, "
              f"tolerance {um(tolerance)} um")
    if abs(offset) > tolerance:
        fail(f"{name} centre", detail)
    else:
        passed(f"{name} centre", detail)


def compare_derivative():
    compare_header(skipped=("size",))

    # Outline ratio
    width, height = outline(built)
    reference_width, reference_height = outline(reference)
    numerator, denominator = (int(part) for part in args.ratio.split(":"))
    off = abs(width / height / Fraction(numerator, denominator) - 1)
    detail = (f"{um(width)} by {um(height)} um, {float(width / height):.5f} to 1, {float(off):.3%} off {args.ratio} "
              f"(tolerance {args.ratio_tolerance:.1%}), reference {um(reference_width)} by {um(reference_height)} um")
    if off > Fraction(args.ratio_tolerance).limit_denominator(100000):
        fail("size", detail)
    else:
        passed("size", detail)

    # Pins and supply taps
    print(f"check_abstract: comparing {len(signals)} signal pins and {len(supplies)} supplies by edge", flush=True)
    before = len(failures)
    report_added()
    for name in signals + supplies:
        if name not in built.pins:
            report_missing(name)
            continue
        found, pairs = compare_placed_pin(name, built.pins[name], reference.pins[name])
        for key, detail in found:
            fail(key, detail)
        if name in supplies and compare_taps(name, pairs) and not found:
            layers = ", ".join(sorted({placement.layer for placement, _ in pairs}))
            passed(name, f"{len(pairs)} taps on {layers} within {args.tap_tolerance:g} um of the reference's fractions")
    if len(failures) == before:
        passed("pins", f"{len(signals)} signal pins and {len(supplies)} supplies with the direction, use, ports, "
               "layers, sizes and edges of the reference")
    compare_order()
    compare_clock()
    return (f"keeps the pins, edges, pin order and supply taps of {reference.path} "
            f"in an outline of {um(width)} by {um(height)} um")


summary = compare_exact() if args.mode == "exact" else compare_derivative()

# Verdict
if failures:
    count = f"{len(failures)} difference" + ("s" if len(failures) > 1 else "")
    print(f"check_abstract: FAIL, {count} from {reference.path}", flush=True)
    sys.exit(1)
print(f"check_abstract: PASS, {built.path} {summary}", flush=True)
