#!/usr/bin/env python3
# Chain order after a stitch ECO

import argparse
import re
import sys

from eco_def import read_table

HEADER = re.compile(r"^chain\s+(\d+):\s+(\S+)\s+(\d+) flops, ")


def say(message):
    print(f"eco_chain_order: {message}", flush=True)


def fail(message):
    say(f"ERROR {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Write the chain order file of a layout after a gate table "
                                                 "that stitches spare flops into its chains.")
    parser.add_argument("--chains", required=True, help="chain order file of the layout before the ECO")
    parser.add_argument("--table", required=True, help="gate table of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the chains
    chains = []
    with open(args.chains) as stream:
        for number, line in enumerate(stream, 1):
            header = HEADER.match(line)
            if header:
                chains.append({"number": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                fail(f"{args.chains}:{number}: unexpected line '{line.rstrip()}'")
    position_of = {}
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['number']} lists {len(chain['flops'])} flops under a header of {chain['length']}")
        for position, flop in enumerate(chain["flops"]):
            position_of[flop] = (index, position)

    # Find each stitch
    # A chain flop whose scan input moves must take the output of a flop
    # whose scan input joins the net that the chain flop leaves.
    rows = read_table(args.table)
    moved = [row for row in rows if row["pin"] == "SCD" and row["instance"] in position_of]
    if not moved:
        fail(f"{args.table} moves the scan input of no chain flop")
    stitches = []
    for row in moved:
        outputs = [other["instance"] for other in rows if other["pin"] == "Q" and other["joins"] == row["joins"]]
        inputs = [other["instance"] for other in rows if other["pin"] == "SCD" and other["joins"] == row["leaves"]]
        if len(outputs) != 1 or outputs != inputs:
            fail(f"{row['instance']} takes its scan input from {outputs}, whose scan input joins {inputs}, "
                 f"not from one flop that joins '{row['leaves']}'")
        flop = outputs[0]
        if flop in position_of:
            fail(f"{flop} is in a chain already")
        index, position = position_of[row["instance"]]
        stitches.append((index, position, flop))
        say(f"{flop} goes into chain {chains[index]['number']} ahead of flop {position} ({row['instance']})")

    # Insert the flops, the later ones first
    for index, position, flop in sorted(stitches, reverse=True):
        chains[index]["flops"].insert(position, flop)

    # Write the chain order file
    with open(args.out, "w") as stream:
        for chain in chains:
            flops = chain["flops"]
            stream.write(f"chain {chain['number']:2d}: {chain['clock']:<5s} {len(flops):4d} flops, "
                         f"{flops[0]} to {flops[-1]}\n")
            for flop in flops:
                stream.write(f"  {flop}\n")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            say(f"chain {chain['number']}: {chain['length']} to {len(chain['flops'])} flops")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
