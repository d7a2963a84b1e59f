#!/usr/bin/env python3
"""Broken copies of a stuck-at pattern file."""

import argparse
import os
import re
import sys

from pattern_sim import Program, say
from stil_reader import Stil, StilError


def characters(text, start, end):
    """Return the offsets of the non-blank characters of a data string."""
    return [i for i in range(start, end) if not text[i].isspace()]


def flip(stil, label, group, position):
    """Flip the first strobed bit at or after position in one unload string."""
    call = next((call for call in stil.calls if call.label == label), None)
    if call is None or group not in call.data:
        raise StilError(f"{stil.path}: no call labelled '{label}' with data for {group}")
    assignment = call.data[group]
    offsets = characters(stil.text, assignment.start, assignment.end)
    for k in range(position, len(offsets)):
        old = stil.text[offsets[k]]
        if old in "LH":
            new = "H" if old == "L" else "L"
            return [(offsets[k], offsets[k] + 1, new)], k, old, new
    raise StilError(f"{stil.path}: {group} of '{label}' has no strobed bit from {position} on")


def shorten(stil, chain_name, cell):
    """Drop one cell from a chain, with its character from every load and unload."""
    chain = next((chain for chain in stil.chains if chain.name == chain_name), None)
    if chain is None or not 0 <= cell < chain.length:
        raise StilError(f"{stil.path}: no cell {cell} in chain {chain_name}")
    text = stil.text
    edits = []
    length = chain.length

    # Shorten the chain's declaration and its cell list
    block = re.search(r'ScanChain\s+"' + re.escape(chain_name) + r'"\s*\{', text)
    scan_length = re.compile(r"ScanLength\s+" + str(length) + r"\b").search(text, block.end())
    edits.append((scan_length.start(), scan_length.end(), f"ScanLength {length - 1}"))
    cells = re.compile(r"ScanCells").search(text, block.end())
    names = list(re.compile(r'"[^"]*"').finditer(text, cells.end()))[:length]
    if names[cell].group()[1:-1] != chain.cells[cell]:
        raise StilError(f"{stil.path}: cannot find cell {cell} of {chain_name}")
    edits.append((names[cell].start(), names[cell].end(), ""))

    # Shorten the scan groups and every data string of the chain
    # Character k of a string stands for cell length - 1 - k.
    groups = {stil.scan_group[chain.scan_in], stil.scan_group[chain.scan_out]}
    for group in groups:
        declaration = re.search(r'"' + re.escape(group) + r'"\s*=\s*\'[^\']*\'\s*\{\s*Scan(In|Out)\s+'
                                + str(length) + r"\s*;", text)
        if declaration is None:
            raise StilError(f"{stil.path}: cannot find the declaration of group {group}")
        number = declaration.group().rindex(str(length))
        edits.append((declaration.start() + number, declaration.start() + number + len(str(length)),
                      str(length - 1)))
    for call in stil.calls:
        for group in groups:
            if group in call.data:
                assignment = call.data[group]
                offset = characters(text, assignment.start, assignment.end)[length - 1 - cell]
                edits.append((offset, offset + 1, ""))
    return edits


def apply(text, edits):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True, help="good pattern file")
    parser.add_argument("--case", required=True, help="file of the changes, one a line")
    parser.add_argument("--output", required=True, help="folder for the broken copies")
    args = parser.parse_args()

    try:
        # Read the good file and the case
        if not os.path.isfile(args.patterns):
            raise StilError(f"pattern file {args.patterns} is missing")
        stil = Stil(args.patterns)
        program = Program(stil)
        os.makedirs(args.output, exist_ok=True)
        with open(args.case) as stream:
            changes = [line.split("#")[0].split() for line in stream]
        changes = [words for words in changes if words]
        if not changes:
            raise StilError(f"{args.case} lists no change")

        # Write one copy a change
        for words in changes:
            if words[0] == "flip" and len(words) == 5:
                _, name, label_number, group, position = words
                label = f"pattern {label_number}"
                edits, k, old, new = flip(stil, label, group, int(position))
                chain = program.chain_of_pin[stil.groups[group][0]]
                cell = chain.length - 1 - k
                owner = int(label_number) - 1
                where = f"pattern {owner}" if owner >= 0 else "chain test"
                expected = f"{where:12s}  {chain.name} cell {cell} {chain.cells[cell]}  expected " \
                           f"{'1' if new == 'H' else '0'} got {'1' if old == 'H' else '0'}"
                say(f"{name}: {group} of the load labelled {label}, character {k}, {old} to {new}: "
                    f"the unload of {where} at {chain.name} cell {cell}")
            elif words[0] == "short" and len(words) == 4:
                _, name, chain_name, cell = words
                edits = shorten(stil, chain_name, int(cell))
                length = next(chain.length for chain in stil.chains if chain.name == chain_name)
                index = chain_name.replace("chain", "")
                expected = f"chain {chain_name} has {length - 1} cells, the layout's chain {index} has {length}"
                say(f"{name}: {chain_name} without cell {cell}, {length - 1} cells")
            else:
                raise StilError(f"{args.case}: cannot read '{' '.join(words)}'")
            with open(os.path.join(args.output, f"{name}.stil"), "w") as stream:
                stream.write(apply(stil.text, edits))
            with open(os.path.join(args.output, f"{name}.expected"), "w") as stream:
                stream.write(expected + "\n")
    except (StilError, OSError) as error:
        say(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
