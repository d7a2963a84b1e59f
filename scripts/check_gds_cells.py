#!/usr/bin/env python3
"""Check the cells of a GDS layout."""

import argparse
import hashlib
import fnmatch
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="layout to check")
parser.add_argument("--library", nargs="*", default=[], help="libraries whose cells the layout must hold unchanged")
parser.add_argument("--known", help="sets of cells that may share one content, a set a line")
args = parser.parse_args()


def error(message):
    print(f"check_gds_cells: ERROR {message}")
    sys.exit(2)


try:
    import klayout.db as db
except ImportError:
    error("no klayout module in this Python")


def read(path):
    if not os.path.isfile(path):
        error(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as exception:
        error(f"cannot read {path}: {exception}")
    return layout


def shape_keys(layout, cell):
    keys = []
    for layer in layout.layer_indexes():
        name = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                key = f"{name} text {shape.text.string!r} {shape.text.trans}"
            else:
                key = f"{name} {shape}"
            if shape.prop_id:
                key += f" {shape.properties()}"
            keys.append(key)
    return keys


def instance_key(instance, child):
    array = instance.cell_inst
    key = f"instance {child} {array.cplx_trans}"
    if array.is_regular_array():
        key += f" {array.a} {array.b} {array.na} {array.nb}"
    if instance.prop_id:
        key += f" {instance.properties()}"
    return key


def digest(keys):
    return hashlib.sha256("\n".join(sorted(keys)).encode()).hexdigest()


# Hash each cell with its subtree
# Child cells enter by their own hash, not by name, so that a copy of a
# whole branch under new names still hashes the same. Text alignment and
# size are left out, since they only set how a label is drawn.
def tree_hashes(layout):
    hashes = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        keys = shape_keys(layout, cell)
        keys += [instance_key(instance, hashes[instance.cell_index]) for instance in cell.each_inst()]
        hashes[index] = digest(keys)
    return hashes


# Count each cell's shapes through its tree
def flat_counts(layout):
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        count = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        count += sum(counts[instance.cell_index] * instance.size() for instance in cell.each_inst())
        counts[index] = count
    return counts


def by_name(layout, hashes):
    counts = flat_counts(layout)
    return {layout.cell(index).name: (hashes[index], counts[index]) for index in hashes}


# Read the known sets
# A line gives a set by cell names or name patterns. A set of cells with
# one content is known when a line's patterns match every cell of it.
known = []
if args.known:
    if not os.path.isfile(args.known):
        error(f"no file {args.known}")
    for line in open(args.known):
        patterns = line.split("#")[0].split()
        if patterns:
            known.append(tuple(patterns))
    print(f"check_gds_cells: {len(known)} known sets in {args.known}")


def known_line(names):
    for patterns in known:
        if all(any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) for name in names):
            return patterns
    return None


# Hash the layout
print(f"check_gds_cells: reading {args.gds}")
layout = read(args.gds)
hashes = tree_hashes(layout)
empty = sorted(layout.cell(index).name for index in hashes if layout.cell(index).is_empty())
print(f"check_gds_cells: {layout.cells()} cells, {len(set(hashes.values()))} distinct contents, "
      f"{len(empty)} empty cells not compared")
failures = 0

# Compare the cells with each other
groups = {}
for index, value in hashes.items():
    if not layout.cell(index).is_empty():
        groups.setdefault(value, []).append(layout.cell(index).name)
sets = [sorted(names) for names in groups.values() if len(names) > 1]
known_seen = 0
used = set()
for names in sorted(sets):
    patterns = known_line(names)
    if patterns:
        known_seen += 1
        used.add(patterns)
        continue
    print(f"FAIL duplicate: {', '.join(names)} have the same content")
    failures += 1
print(f"check_gds_cells: {len(sets)} sets of cells with the same content, {known_seen} of them known")
for patterns in known:
    if patterns not in used:
        print(f"check_gds_cells: note, the known set {' '.join(patterns)} is not in the layout")

# Compare the cells with the libraries
# Each cell that a library holds must have the same tree as there, though
# the cells below it may have other names. A cell that several libraries
# hold passes when it matches any of them.
cells = by_name(layout, hashes)
library_cells = {}
for path in args.library:
    print(f"check_gds_cells: reading library {path}")
    library = read(path)
    for name, value in by_name(library, tree_hashes(library)).items():
        library_cells.setdefault(name, []).append((path, value))
compared = 0
for name in sorted(cells):
    if name not in library_cells:
        continue
    compared += 1
    if any(value[0] == cells[name][0] for _, value in library_cells[name]):
        continue
    path, value = library_cells[name][0]
    print(f"FAIL library: {name} differs from {os.path.basename(path)} "
          f"({cells[name][1]} shapes through its tree here, {value[1]} there)")
    failures += 1
if args.library:
    print(f"check_gds_cells: {compared} cells compared with {len(args.library)} libraries")

print(f"check_gds_cells: {'FAIL' if failures else 'PASS'}, {failures} failures")
sys.exit(1 if failures else 0)
