#!/usr/bin/env python3
# Splice of the ECO's routed nets into the base layout

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Put the wiring of the ECO's changed nets into the connected base DEF.")
parser.add_argument("--base", required=True, help="DEF of the routed base layout")
parser.add_argument("--connected", required=True, help="base DEF with the ECO's connections and the base wiring")
parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
parser.add_argument("--nets", required=True, help="file with the names of the changed nets, one a line")
parser.add_argument("--out", required=True, help="DEF to write")
parser.add_argument("--lengths", required=True, help="CSV of the changed nets' routed lengths to write")
args = parser.parse_args()


def fail(message):
    print(f"eco_splice: FAIL {message}", flush=True)
    sys.exit(1)


def split_def(path):
    """Returns the text before the NETS section, its entries by name in order, and the text after it."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    if sum(len(entry) for entry in entries.values()) != len(body):
        fail(f"{path}: the NETS section holds text outside its entries")
    return text[:start.start()], entries, text[end.start():]


def routed_length(entry):
    """Sums the routed segments of a DEF net entry by layer, in DEF units."""
    lengths = {}
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths
    for path in re.split(r"\bNEW\b", routing[1]):
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return lengths


# Read the three layouts
print(f"eco_splice: reading {args.base}, {args.connected} and {args.routed}", flush=True)
base_head, base_nets, base_tail = split_def(args.base)
head, connected_nets, tail = split_def(args.connected)
_, routed_nets, _ = split_def(args.routed)
changed = [line.strip() for line in open(args.nets) if line.strip()]
if not changed:
    fail(f"{args.nets} names no net")

# Check that only the changed nets differ from the base
# Outside the NETS section the connected DEF must equal the base DEF, and
# inside it every net that the ECO does not touch keeps its entry exactly.
if head.split("\n", 1)[1] != base_head.split("\n", 1)[1]:
    fail("the connected DEF differs from the base ahead of its nets")
if tail != base_tail:
    fail("the connected DEF differs from the base after its nets")
for name, entry in base_nets.items():
    if name not in changed and connected_nets.get(name) != entry:
        fail(f"net {name} differs from the base, but the ECO does not change it")
added = [name for name in connected_nets if name not in base_nets]
if sorted(added) != sorted(name for name in changed if name not in base_nets):
    fail(f"the new nets {sorted(added)} are not the table's")

# Take the changed nets' wiring from the routing session
lengths = {}
for name in changed:
    entry = routed_nets.get(name)
    if entry is None:
        fail(f"the routing session has no net {name}")
    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+", 1)[0])
    if len(pins) > 1 and "+ ROUTED" not in entry:
        fail(f"net {name} is not routed")
    if len(pins) < 2:
        print(f"eco_splice: net {name} is left with {len(pins)} pin and no wire", flush=True)
    if entry.split("+", 1)[0] != connected_nets[name].split("+", 1)[0]:
        fail(f"net {name} has other pins in the routing session than in the connected DEF")
    connected_nets[name] = entry
    lengths[name] = routed_length(entry)

# Write the spliced layout
with open(args.out, "w") as stream:
    stream.write(head)
    stream.write(f"NETS {len(connected_nets)} ;\n")
    for entry in connected_nets.values():
        stream.write(entry)
    stream.write(tail)
print(f"eco_splice: wrote {args.out} with {len(changed)} rerouted nets of {len(connected_nets)}", flush=True)

# Write the routed lengths
layers = sorted({layer for by_layer in lengths.values() for layer in by_layer})
with open(args.lengths, "w") as stream:
    stream.write("net,new," + ",".join(f"{layer}_um" for layer in layers) + ",total_um\n")
    for name in sorted(changed):
        by_layer = lengths[name]
        cells = [f"{by_layer.get(layer, 0) / 1000:.2f}" for layer in layers]
        total = sum(by_layer.values()) / 1000
        stream.write(f"{name},{'yes' if name in added else 'no'},{','.join(cells)},{total:.2f}\n")
total = sum(sum(by_layer.values()) for by_layer in lengths.values()) / 1000
print(f"eco_splice: {total:.0f} um of wire on the rerouted nets, listed in {args.lengths}", flush=True)
