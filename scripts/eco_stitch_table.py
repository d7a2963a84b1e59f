#!/usr/bin/env python3
# Stitch trial gate table

import argparse
import os
import re
import sys

from eco_def import read_def, read_pins

MAX_LOADS = 7
REACH_UM = 150.0
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_")
HEADER = re.compile(r"^chain\s+(\d+):\s+(\S+)\s+(\d+) flops, ")


def say(message):
    print(f"eco_stitch_table: {message}", flush=True)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            header = HEADER.match(line)
            if header:
                chains.append({"number": int(header.group(1)), "clock": header.group(2), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write a gate table that stitches one spare scan flop into a "
                                                 "scan chain between two adjacent chain flops.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--chains", required=True, help="chain order file of the layout")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--reset-source", default="u_clk_reset.",
                        help="instance prefix of the synchronizer that the core reset tree starts from")
    parser.add_argument("--cluster", help="spare cluster to take, such as spare_043; default the cheapest")
    parser.add_argument("--run", required=True, help="name of the layout, written into the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    for path in (args.def_file, args.chains, args.lef):
        if not os.path.isfile(path):
            say(f"ERROR missing input {path}")
            return 2
    say(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    pins = read_pins(args.lef)
    chains = read_chains(args.chains)
    if not chains:
        say(f"ERROR no chain in {args.chains}")
        return 2

    def direction(cell, pin):
        return pins.get(layout.cells[cell][0], {}).get(pin)

    def loads(net):
        return sum(1 for cell, pin in layout.nets[net] if direction(cell, pin) == "INPUT")

    def driver(net):
        for cell, pin in layout.nets.get(net, []):
            if direction(cell, pin) == "OUTPUT":
                return cell, pin
        return None

    def root(net):
        """First cell ahead of a net that is no buffer or inverter."""
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            master = layout.cells[source[0]][0]
            if not BUFFER.match(master):
                return source[0]
            net = layout.net_of.get((source[0], "A"))
        return None

    # Find the spare scan flops
    spares = sorted(cell for cell, (master, _, _) in layout.cells.items()
                    if re.fullmatch(r"spare_\d+_flop", cell) and master.startswith("sg13g2_sdf"))
    if args.cluster:
        spares = [cell for cell in spares if cell.startswith(args.cluster + "_")]
    if not spares:
        masters = sorted({layout.cells[cell][0] for cell in layout.cells if re.fullmatch(r"spare_\d+_flop", cell)})
        say(f"ERROR no spare scan flop{' in ' + args.cluster if args.cluster else ''}; the spare flops are {masters}")
        return 2
    say(f"{len(spares)} spare scan flops")

    # Find the core reset nets
    # The core reset tree starts at the cell whose input comes from the
    # synchronizer, such as the test mode's bypass multiplexer.
    reset_nets = {}
    roots = {}
    for (cell, pin), net in layout.net_of.items():
        if pin != "RESET_B" or cell.startswith("spare_") or net in reset_nets:
            continue
        if net not in roots:
            roots[net] = root(net)
        reset_nets[net] = roots[net]
    core_roots = set()
    for start in set(roots.values()):
        if start is None:
            continue
        master = layout.cells[start][0]
        for pin, pin_direction in pins.get(master, {}).items():
            source = root(layout.net_of.get((start, pin), "")) if pin_direction == "INPUT" else None
            if source and source.startswith(args.reset_source):
                core_roots.add(start)
    reset_candidates = [net for net, start in reset_nets.items() if start in core_roots and loads(net) <= MAX_LOADS]
    say(f"{len(reset_candidates)} core reset nets with {MAX_LOADS} loads or fewer, from {sorted(core_roots)}")

    # Find the scan enable nets
    chained = {flop for chain in chains for flop in chain["flops"]}
    enable_candidates = sorted({layout.net_of[(flop, "SCE")] for flop in chained if (flop, "SCE") in layout.net_of})
    enable_candidates = [net for net in enable_candidates if loads(net) <= MAX_LOADS]
    say(f"{len(enable_candidates)} scan enable nets with {MAX_LOADS} loads or fewer")
    if not reset_candidates or not enable_candidates:
        say("ERROR no reset or scan enable net to join")
        return 2

    # Choose the chain flops, the clock leaf, the reset and the scan enable
    # The pair must be adjacent in a clk chain with the earlier flop's output
    # straight on the later one's scan input. The flop takes the leaf of
    # the earlier chain flop, which must have room for it.
    best = None
    for spare in spares:
        reset = min(reset_candidates, key=lambda net: layout.distance(spare, net))
        enable = min(enable_candidates, key=lambda net: layout.distance(spare, net))
        nearby = []
        for chain in chains:
            if chain["clock"] != "clk":
                continue
            for position in range(1, len(chain["flops"])):
                earlier, later = chain["flops"][position - 1], chain["flops"][position]
                if earlier not in layout.cells or later not in layout.cells:
                    continue
                spare_x, spare_y = layout.place(spare)
                later_x, later_y = layout.place(later)
                if abs(spare_x - later_x) + abs(spare_y - later_y) <= REACH_UM:
                    nearby.append((chain, position, earlier, later))
        for chain, position, earlier, later in nearby:
            scan_net = layout.net_of.get((later, "SCD"))
            if scan_net is None or driver(scan_net) != (earlier, "Q") or loads(scan_net) > MAX_LOADS:
                continue
            leaf, leaf_flop = layout.net_of.get((earlier, "CLK")), earlier
            if not leaf or not leaf.startswith("clknet_") or loads(leaf) > MAX_LOADS:
                continue
            cost = sum(layout.distance(spare, net) for net in (scan_net, leaf, reset, enable))
            cost += layout.distance(spare, layout.net_of.get((later, "Q"), scan_net))
            if best is None or cost < best[0]:
                best = (cost, spare, chain, position, earlier, later, scan_net, leaf, leaf_flop, reset, enable)
    if best is None:
        say(f"ERROR no chain pair within {REACH_UM:.0f} um of a spare scan flop has a free scan net and leaf")
        return 2
    cost, spare, chain, position, earlier, later, scan_net, leaf, leaf_flop, reset, enable = best
    for net in (scan_net, leaf, reset, enable):
        say(f"  {net}: {loads(net)} loads, {layout.distance(spare, net):.1f} um from {spare}")

    # Write the table
    tie = {pin: layout.net_of.get((spare, pin), "") for pin in ("SCD", "SCE", "CLK", "RESET_B")}
    untied = [pin for pin, net in tie.items() if not re.fullmatch(r"spare_\d+_low_\d+", net)]
    if untied:
        say(f"ERROR {spare} has pins {untied} on no tie net")
        return 2
    stitched = f"eco_stitch_{spare}"
    number = chain["number"]
    diode = f"{spare}_diode"
    output_net = layout.net_of.get((spare, "Q"), "")
    if output_net != f"{spare}_out" or layout.net_of.get((diode, "A")) != output_net:
        say(f"ERROR {spare}/Q is on '{output_net}', not on {spare}_out with {diode}")
        return 2
    rows = [
        (spare, "SCD", tie["SCD"], scan_net, f"scan input from {earlier} (chain {number} flop {position - 1})"),
        (spare, "Q", output_net, stitched, f"scan output into {later}"),
        (diode, "A", output_net, stitched, "the output's diode follows it"),
        (later, "SCD", scan_net, stitched, f"chain {number} flop {position} now follows the stitched flop"),
        (spare, "SCE", tie["SCE"], enable, "scan enable"),
        (spare, "CLK", tie["CLK"], leaf, f"clock from the leaf of {leaf_flop}"),
        (spare, "RESET_B", tie["RESET_B"], reset, "core reset"),
    ]
    with open(args.out, "w") as stream:
        stream.write(f"# Generated by scripts/eco_stitch_table.py from the final DEF of layout {args.run}.\n")
        stream.write("instance,pin,leaves,joins,reason\n")
        for row in rows:
            stream.write(",".join(row) + "\n")
    say(f"{spare} goes into chain {number} between flops {position - 1} and {position}, "
        f"{cost:.1f} um to its nets in all")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
