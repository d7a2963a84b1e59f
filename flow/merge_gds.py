#!/usr/bin/env python3
"""Merge macro GDS libraries into one."""

import argparse
import hashlib
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", nargs="+", help="libraries, each with one top cell")
parser.add_argument("--out", required=True, help="merged library")
args = parser.parse_args()


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        key = f"text {text.string!r} {text.trans}"
    else:
        key = str(shape)
    if shape.prop_id:
        key += f" {shape.properties()}"
    return key


def instance_key(instance, child_hash):
    array = instance.cell_inst
    key = f"{child_hash} {array.cplx_trans}"
    if array.is_regular_array():
        key += f" {array.a} {array.b} {array.na} {array.nb}"
    if instance.prop_id:
        key += f" {instance.properties()}"
    return key


# Hash each cell with its subtree
# Text alignment and size are left out, since they only set how a label is
# drawn and the kit's libraries differ in them for the same cells.
def content_hashes(layout):
    hashes = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        digest = hashlib.sha256()
        for layer in sorted(layout.layer_indexes(), key=lambda layer: str(layout.get_info(layer))):
            keys = sorted(shape_key(shape) for shape in cell.shapes(layer).each())
            if keys:
                digest.update(f"layer {layout.get_info(layer)}\n".encode())
                digest.update("\n".join(keys).encode())
        for key in sorted(instance_key(instance, hashes[instance.cell_index]) for instance in cell.each_inst()):
            digest.update(f"\ninstance {key}".encode())
        hashes[index] = digest.hexdigest()
    return hashes


def layer_counts(layout, top):
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = Counter()
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                total[str(layout.get_info(layer))] += cell.shapes(layer).size()
        for instance in cell.each_inst():
            for layer, count in counts[instance.cell_index].items():
                total[layer] += count * instance.size()
        counts[index] = total
    return counts[layout.cell(top).cell_index()]


merged = db.Layout()
merged_hashes = {}
sources = []

for path in args.gds:
    source = db.Layout()
    source.read(path)
    tops = source.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {path} has {len(tops)} top cells, expected 1")
    top = tops[0].name
    if not sources:
        merged.dbu = source.dbu
    elif abs(source.dbu - merged.dbu) > 1e-12:
        sys.exit(f"merge_gds: {path} has a database unit of {source.dbu}, not {merged.dbu}")
    hashes = content_hashes(source)

    # Take each cell once
    # A cell whose name and content are already in the merged library is
    # reused. One whose name is taken by other content is kept under a new
    # name, so that every library's own shapes stay exactly as they were.
    mapping = {}
    reused = renamed = added = 0
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        existing = merged.cell(cell.name)
        if existing is not None and merged_hashes[existing.cell_index()] == hashes[index]:
            mapping[index] = existing.cell_index()
            reused += 1
            continue
        name = cell.name
        if existing is not None:
            name = f"{cell.name}_{top}"
            suffix = 1
            while merged.cell(name) is not None:
                suffix += 1
                name = f"{cell.name}_{top}_{suffix}"
            print(f"merge_gds: {cell.name} differs from the one already merged, kept as {name}")
            renamed += 1
        else:
            added += 1
        target = merged.create_cell(name)
        for layer in source.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(merged.layer(source.get_info(layer))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            if instance.prop_id:
                target.insert(array, merged.properties_id(instance.properties()))
            else:
                target.insert(array)
        mapping[index] = target.cell_index()
        merged_hashes[target.cell_index()] = hashes[index]
    print(f"merge_gds: {path}: {source.cells()} cells, {reused} already merged, {added} added, {renamed} renamed")
    sources.append((path, top, source))

# Compare every top cell with its source
# The shapes of each layer are counted through the tree, and the top cell's
# content hash covers the whole tree.
final_hashes = content_hashes(merged)
failed = False
for path, top, source in sources:
    source_counts = layer_counts(source, top)
    merged_counts = layer_counts(merged, top)
    same_hash = final_hashes[merged.cell(top).cell_index()] == content_hashes(source)[source.cell(top).cell_index()]
    if source_counts != merged_counts or not same_hash:
        print(f"merge_gds: FAIL {top}: the merged tree differs from {path}")
        failed = True
    else:
        print(f"merge_gds: {top}: {sum(merged_counts.values())} flattened shapes on {len(merged_counts)} layers, "
              "as in its source")
if failed:
    sys.exit(1)

merged.write(args.out)
print(f"merge_gds: wrote {args.out} with {merged.cells()} cells from {len(sources)} libraries")
