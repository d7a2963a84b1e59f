#!/usr/bin/env python3
"""Congestion map of a global route."""

import argparse
import re
import struct
import sys
import zlib

GRID_UM = 20.0


def read_congestion(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    count = 0
    for match in pattern.finditer(text):
        overflow = int(match.group(2))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
        key = (int((x0 + x1) / 2 // GRID_UM), int((y0 + y1) / 2 // GRID_UM))
        cells[key] = cells.get(key, 0) + overflow
        count += 1
    if count == 0 and "violation type" in text:
        sys.exit("congestion_map: ERROR no violation parsed from " + path)
    return cells, count


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF, for the die and memories")
    parser.add_argument("--lef", nargs="*", default=[], help="memory LEFs, for the memory outlines")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="", help="printed with the totals")
    parser.add_argument("--scale", type=int, default=5, help="pixels for each grid square")
    args = parser.parse_args()

    cells, count = read_congestion(args.report)
    units, die = read_def(args.def_file)

    # Memory outlines from the DEF and the LEF sizes
    sizes = {}
    for lef in args.lef:
        text = open(lef).read()
        for macro, x, y in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(x), float(y))
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                           open(args.def_file).read()):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((float(x) / units, float(y) / units, float(x) / units + w, float(y) / units + h))

    # Paint one pixel for each grid square
    columns = int((die[2] - die[0]) // GRID_UM) + 1
    rows = int((die[3] - die[1]) // GRID_UM) + 1
    peak = max(cells.values(), default=1)
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            x = (column + 0.5) * GRID_UM
            y = (row + 0.5) * GRID_UM
            value = cells.get((column, row), 0)
            if value:
                level = min(1.0, 0.3 + 0.7 * value / peak)
                colour = (255, int(220 * (1 - level)), 0)
            elif any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                colour = (90, 110, 140)
            else:
                colour = (235, 235, 235)
            line.extend(colour * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.out, columns * args.scale, rows * args.scale, pixels)
    total = sum(cells.values())
    print(f"congestion_map: {args.title} {count} congested edges, {total} tracks over, "
          f"peak {peak} in a {GRID_UM:.0f} um square, wrote {args.out}")


if __name__ == "__main__":
    main()
