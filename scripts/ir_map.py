#!/usr/bin/env python3
# Static IR drop by rail

import argparse
import csv
import glob
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

SCALE = 1.25
LIMIT_PCT = 2.0
SUPPLY_V = 1.2
PIXEL_UM = 4.0


def say(message):
    print(f"ir_map: {message}", flush=True)


class Failure(Exception):
    pass


def read_voltages(path):
    """Instance, terminal, x and y in um and voltage of every row."""
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = [column.strip().lower() for column in next(reader)]
        try:
            columns = [header.index(name) for name in ("instance", "terminal", "x location", "y location", "voltage")]
        except ValueError:
            raise Failure(f"{path} has an unexpected header: {', '.join(header)}")
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, x, y, volts = (row[column] for column in columns)
                rows.append((instance, terminal, float(x), float(y), float(volts)))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unreadable row")
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def supply_of(log_path, rows):
    """Supply voltage of the net from the solver's log, else from its voltages."""
    if os.path.isfile(log_path):
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", open(log_path, errors="replace").read())
        if match:
            return float(match.group(1))
    return SUPPLY_V if max(row[4] for row in rows) > SUPPLY_V / 2 else 0.0


def color(fraction):
    """Blue through green and yellow to red."""
    stops = numpy.array([[40, 40, 160], [30, 150, 200], [60, 190, 90], [240, 220, 50], [220, 40, 30]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, rows, drops, worst, sources, full_scale):
    """Drop map with north up, a colour bar on the right, sources as white squares and the worst point circled."""
    x = numpy.array([row[2] for row in rows])
    y = numpy.array([row[3] for row in rows])
    width = int(numpy.ceil(max([x.max()] + [point[0] for point in sources]) / PIXEL_UM)) + 8
    height = int(numpy.ceil(max([y.max()] + [point[1] for point in sources]) / PIXEL_UM)) + 8
    column = (x / PIXEL_UM).astype(int)
    line = (height - 1 - y / PIXEL_UM).astype(int)

    # Take the largest drop in each pixel, then fill the gaps from the neighbours
    grid = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(drops)
    grid[line[order], column[order]] = drops[order]
    for _ in range(6):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        neighbour = numpy.where(numpy.isnan(around), -numpy.inf, around).max(axis=0)
        grid = numpy.where(empty & numpy.isfinite(neighbour), neighbour, grid)
    pixels = numpy.full((height, width, 3), 24, numpy.uint8)
    known = ~numpy.isnan(grid)
    pixels[known] = color(grid[known] / full_scale)

    # Mark the sources and the worst point
    for source_x, source_y in sources:
        c, r = int(source_x / PIXEL_UM), int(height - 1 - source_y / PIXEL_UM)
        pixels[max(r - 5, 0):r + 6, max(c - 5, 0):c + 6] = 255
    c, r = int(worst[2] / PIXEL_UM), int(height - 1 - worst[3] / PIXEL_UM)
    angles = numpy.linspace(0, 2 * numpy.pi, 96)
    for radius in (9, 10):
        ring_r = (r + radius * numpy.sin(angles)).astype(int).clip(0, height - 1)
        ring_c = (c + radius * numpy.cos(angles)).astype(int).clip(0, width - 1)
        pixels[ring_r, ring_c] = 255

    # Add the colour bar, from 0 at the bottom to the full scale at the top
    bar = numpy.full((height, 40, 3), 255, numpy.uint8)
    ramp = color(numpy.linspace(1, 0, height))
    bar[:, 10:30] = ramp[:, None, :]
    write_png(path, numpy.concatenate([pixels, bar], axis=1))


def main():
    parser = argparse.ArgumentParser(description="Worst static IR drop per rail at 1.25 times the workload power")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each supply net")
    parser.add_argument("--config", default="signoff/warminster_acq.toml", help="for the supply sources")
    parser.add_argument("--out", required=True, help="folder for the maps")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.ir, "*.voltage.csv")))
    if not files:
        raise Failure(f"no NET.voltage.csv in {args.ir}")
    os.makedirs(args.out, exist_ok=True)
    sources = {}
    if os.path.isfile(args.config):
        power = tomllib.load(open(args.config, "rb")).get("power", {})
        sources = {net: [(point[1], point[2]) for point in points] for net, points in power.get("sources", {}).items()}

    failed = []
    results = []
    say(f"{'rail':<6} {'points':>8} {'supply V':>9} {'worst mV':>9} {'worst %':>8} {'x1.25 %':>8}   worst point")
    for path in files:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        rows = read_voltages(path)
        supply = supply_of(os.path.join(args.ir, f"{net}.log"), rows)
        nominal = supply if supply > 0 else SUPPLY_V
        drops = numpy.array([(supply - row[4]) if supply > 0 else row[4] for row in rows])
        worst_index = int(drops.argmax())
        worst = rows[worst_index]
        drop_mv = drops[worst_index] * 1e3
        percent = drops[worst_index] / nominal * 100
        scaled = percent * SCALE
        say(f"{net:<6} {len(rows):>8} {supply:>9.3f} {drop_mv:>9.2f} {percent:>8.3f} {scaled:>8.3f}   "
            f"{worst[0]}/{worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}) um")

        # Draw the map against the drop that the limit allows at the workload's own power
        full_scale = max(drops.max(), LIMIT_PCT / SCALE / 100 * nominal)
        picture = os.path.join(args.out, f"{net}.png")
        draw_map(picture, rows, drops, worst, sources.get(net, []), full_scale)
        say(f"{net}: wrote {picture}, colour scale 0 to {full_scale * 1e3:.1f} mV at the workload's power, "
            f"{len(sources.get(net, []))} sources marked")
        results.append(f"{net} {scaled:.2f}%")
        if scaled > LIMIT_PCT:
            failed.append(net)
            say(f"FAIL {net}: {scaled:.2f}% at {SCALE} times the workload power ({drop_mv:.1f} mV, "
                f"{percent:.2f}% at its own), limit {LIMIT_PCT}%")

    summary = f"worst static drop at {SCALE} times the workload power: {', '.join(results)}, limit {LIMIT_PCT}%"
    say(f"{'FAIL' if failed else 'PASS'} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
