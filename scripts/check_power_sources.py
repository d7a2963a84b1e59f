#!/usr/bin/env python3
"""Hold the sign-off power sources to the supply pins of the final DEF."""

import argparse
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--pins", type=int, default=5, help="supply pins that each net must have")
parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference of a point, in um")
args = parser.parse_args()


def error(message):
    print(f"check_power_sources: ERROR {message}", flush=True)
    sys.exit(2)



# Read the supply pins
# Each port of a supply pin gives a layer, a box about its origin and the
# origin. A source point is the box's centre.
for path in (args.def_path, args.config):
    if not os.path.isfile(path):
        error(f"missing {path}")
print(f"check_power_sources: reading {args.def_path}", flush=True)
text = open(args.def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not units or not pins:
    error("the DEF has no units or no PINS section")
scale = int(units.group(1))
found = {net: [] for net in args.nets}
for pin in re.split(r"\n\s*- ", pins.group(1)):
    net = re.search(r"\+ NET (\S+)", pin)
    if not net or net.group(1) not in found:
        continue
    for port in re.split(r"\+ PORT", pin)[1:]:
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not shape or not origin:
            error(f"unreadable port of {net.group(1)}: {' '.join(port.split())}")
        if origin.group(3) != "N":
            error(f"port of {net.group(1)} turned {origin.group(3)}")
        x = (int(origin.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / scale
        y = (int(origin.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2) / scale
        found[net.group(1)].append((shape.group(1), round(x, 3), round(y, 3)))

# Read the configured sources
print(f"check_power_sources: reading {args.config}", flush=True)
with open(args.config, "rb") as stream:
    config = tomllib.load(stream)
sources = config.get("power", {}).get("sources")
if not isinstance(sources, dict):
    error(f"{args.config} has no [power] sources")

# Compare them net by net
failures = 0
for net in args.nets:
    pins_found = sorted(found[net], key=lambda point: (point[2], point[1]))
    listed = sorted((tuple(point) for point in sources.get(net, [])), key=lambda point: (point[2], point[1]))
    problems = []
    if len(pins_found) != args.pins:
        problems.append(f"{len(pins_found)} pins in the DEF, not {args.pins}")
    if len(listed) != len(pins_found):
        problems.append(f"{len(listed)} sources listed for {len(pins_found)} pins")
    else:
        for pin, source in zip(pins_found, listed):
            if (pin[0] != source[0] or abs(pin[1] - source[1]) > args.tolerance
                    or abs(pin[2] - source[2]) > args.tolerance):
                problems.append(f"source {list(source)} where the pin is {list(pin)}")
    if problems:
        failures += 1
        print(f"check_power_sources: FAIL {net}: " + "; ".join(problems), flush=True)
        print(f"check_power_sources: the pins of {net} as sources:", flush=True)
        print(f"sources.{net} = [", flush=True)
        for layer, x, y in sorted(pins_found, key=lambda point: (-point[2], point[1])):
            print(f"  [\"{layer}\", {float(x)!r}, {float(y)!r}],", flush=True)
        print("]", flush=True)
    else:
        print(f"check_power_sources: pass {net}: {len(listed)} sources on its pins", flush=True)

if failures:
    sys.exit(1)
print("check_power_sources: every source lies on a supply pin", flush=True)
