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
PIXEL_UM = 8.0
BAND_PCT = 0.1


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


def read_macro_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(path, sizes):
    """Die, macro outlines and supply pins of the final DEF."""
    text = open(path, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not components or not pins:
        raise Failure(f"{path} has no units, die area, components or pins")
    scale = int(units.group(1))
    die_um = (int(die.group(3)) / scale, int(die.group(4)) / scale)

    macros = {}
    placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, cell, x, y, orient in placement.findall(components.group(1)):
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        macros[name.replace("\\", "")] = (left, bottom, left + width, bottom + height)

    taps = {}
    for pin in re.split(r"\n\s*- ", pins.group(1)):
        use = re.search(r"\+ USE (POWER|GROUND)", pin)
        net = re.search(r"\+ NET (\S+)", pin)
        if not use or not net:
            continue
        for port in re.split(r"\+ PORT", pin)[1:]:
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
            if not shape or not origin:
                raise Failure(f"unreadable port of {net.group(1)} in {path}")
            x = (int(origin.group(1)) + (int(shape.group(1)) + int(shape.group(3))) / 2) / scale
            y = (int(origin.group(2)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / scale
            taps.setdefault(net.group(1), []).append((x, y))
    return die_um, macros, taps


def tap_name(point, die):
    """Edge and position of a supply tap."""
    x, y = point
    distances = {"south": y, "north": die[1] - y, "west": x, "east": die[0] - x}
    edge = min(distances, key=distances.get)
    along = f"x = {x:,.2f}" if edge in ("north", "south") else f"y = {y:,.2f}"
    return f"{edge} tap at {along} um"


def nearest(worst, macros, taps, die):
    """Nearest macro and nearest supply tap of a point, with their distances in um."""
    x, y = worst[2], worst[3]
    macro = None
    if macros:
        def gap(box):
            return numpy.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
        name = min(macros, key=lambda key: gap(macros[key]))
        macro = (name, gap(macros[name]))
    tap = None
    if taps:
        point = min(taps, key=lambda key: numpy.hypot(key[0] - x, key[1] - y))
        tap = (tap_name(point, die), numpy.hypot(point[0] - x, point[1] - y))
    return macro, tap


def describe(worst, macro, tap):
    words = []
    if macro and macro[0] == worst[0]:
        words.append(f"on a pin of {macro[0]}")
    elif macro:
        words.append(f"inside {macro[0]}" if macro[1] < 0.01 else f"{macro[1]:,.0f} um from {macro[0]}")
    if tap:
        words.append(f"{tap[1]:,.0f} um from the {tap[0]}")
    return ", ".join(words) or "no macro or tap known"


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


def draw_map(path, rows, drops, worst, sources, macros, die, full_scale):
    """Drop map with north up, banded colours, macro outlines, sources as white squares and the worst point circled."""
    x = numpy.array([row[2] for row in rows])
    y = numpy.array([row[3] for row in rows])
    width = int(numpy.ceil(max([x.max(), die[0]] + [point[0] for point in sources]) / PIXEL_UM)) + 1
    height = int(numpy.ceil(max([y.max(), die[1]] + [point[1] for point in sources]) / PIXEL_UM)) + 1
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

    # Colour in bands, so the picture stays small and each band can be read off
    bands = full_scale / BAND_PCT
    pixels = numpy.full((height, width, 3), 24, numpy.uint8)
    known = ~numpy.isnan(grid)
    banded = numpy.floor(grid[known] / full_scale * bands) / bands
    pixels[known] = color(banded)

    # Outline the macros, mark the sources and circle the worst point
    def pixel(point_x, point_y):
        return (int(numpy.clip(height - 1 - point_y / PIXEL_UM, 0, height - 1)),
                int(numpy.clip(point_x / PIXEL_UM, 0, width - 1)))
    for left, bottom, right, top in macros.values():
        (r_top, c_left), (r_bottom, c_right) = pixel(left, top), pixel(right, bottom)
        pixels[r_top:r_bottom + 1, [c_left, c_right]] = 200
        pixels[[r_top, r_bottom], c_left:c_right + 1] = 200
    for source_x, source_y in sources:
        r, c = pixel(source_x, source_y)
        pixels[max(r - 2, 0):r + 3, max(c - 2, 0):c + 3] = 255
    r, c = pixel(worst[2], worst[3])
    angles = numpy.linspace(0, 2 * numpy.pi, 64)
    for radius in (5, 6):
        ring_r = (r + radius * numpy.sin(angles)).astype(int).clip(0, height - 1)
        ring_c = (c + radius * numpy.cos(angles)).astype(int).clip(0, width - 1)
        pixels[ring_r, ring_c] = 255

    # Add the colour bar, from 0 at the bottom to the full scale at the top, with a tick every 0.5%
    bar = numpy.full((height, 24, 3), 255, numpy.uint8)
    steps = numpy.floor(numpy.linspace(1, 0, height) * bands) / bands
    bar[:, 6:18] = color(steps)[:, None, :]
    for tick in numpy.arange(0, full_scale + 1e-9, 0.5):
        bar[int(round((1 - tick / full_scale) * (height - 1))), 2:6] = 0
    write_png(path, numpy.concatenate([pixels, bar], axis=1))


def main():
    parser = argparse.ArgumentParser(description="Worst static IR drop per rail at 1.25 times the workload power")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each supply net")
    parser.add_argument("--config", default="signoff/warminster_acq.common.toml", help="for the supply sources")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the die, the macros and the supply pins")
    parser.add_argument("--lef", action="append", help="macro LEF files (default: the kit's SRAMs)")
    parser.add_argument("--run", help="name of the run for the table")
    parser.add_argument("--out", required=True, help="folder for the maps")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.ir, "*.voltage.csv")))
    if not files:
        raise Failure(f"no NET.voltage.csv in {args.ir}")
    os.makedirs(args.out, exist_ok=True)

    # Supply taps and macros
    sources = {}
    if os.path.isfile(args.config):
        power = tomllib.load(open(args.config, "rb")).get("power", {})
        sources = {net: [(point[1], point[2]) for point in points] for net, points in power.get("sources", {}).items()}
    die = None
    macros = {}
    if args.def_path:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        lefs = args.lef or sorted(glob.glob(os.path.join(kit, "*.lef")))
        sizes = read_macro_sizes(lefs)
        if not sizes:
            raise Failure("no macro sizes in the LEF files")
        die, macros, pins = read_layout(args.def_path, sizes)
        say(f"{args.def_path}: die {die[0]:.2f} x {die[1]:.2f} um, {len(macros)} macros, "
            + ", ".join(f"{len(points)} {net} pins" for net, points in sorted(pins.items())))
        sources = {**sources, **pins}

    failed = []
    results = []
    rows_out = []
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

        # Name the place of the worst point
        taps = sources.get(net, [])
        extent = die or (max(row[2] for row in rows), max(row[3] for row in rows))
        macro, tap = nearest(worst, macros, taps, extent)
        place = describe(worst, macro, tap)
        say(f"{net}: worst point at ({worst[2]:,.2f}, {worst[3]:,.2f}) um, {place}")
        rows_out.append((net, drop_mv, percent, scaled, worst, place))

        # Draw the drop at 1.25 times the power against the limit
        full_scale = max(LIMIT_PCT, scaled * 1.0001)
        picture = os.path.join(args.out, f"{net}.png")
        draw_map(picture, rows, drops / nominal * 100 * SCALE, worst, taps, macros, extent, full_scale)
        say(f"{net}: wrote {picture}, {os.path.getsize(picture):,} bytes, colour scale 0 to {full_scale:.2f}% "
            f"at {SCALE} times the power, {len(taps)} taps marked")
        results.append(f"{net} {scaled:.2f}%")
        if scaled > LIMIT_PCT:
            failed.append(net)
            say(f"FAIL {net}: {scaled:.2f}% at {SCALE} times the workload power ({drop_mv:.1f} mV, "
                f"{percent:.2f}% at its own), limit {LIMIT_PCT}%")

    # Write the table of the worst points
    source = f"run {args.run}" if args.run else "this build"
    lines = [f"Worst static drop of each rail in {source}, at the workload's power and at {SCALE} times it.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Rail", "     - Drop (mV)", "     - Drop", f"     - At {SCALE} times",
             "     - Worst point (um)", "     - Terminal", "     - Place"]
    for net, drop_mv, percent, scaled, worst, place in rows_out:
        lines += [f"   * - {net}", f"     - {drop_mv:.1f}", f"     - {percent:.2f}%", f"     - {scaled:.2f}%",
                  f"     - ({worst[2]:,.2f}, {worst[3]:,.2f})", f"     - ``{worst[0]}/{worst[1]}``",
                  f"     - {place}"]
    with open(os.path.join(args.out, "worst.rst"), "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = f"worst static drop at {SCALE} times the workload power: {', '.join(results)}, limit {LIMIT_PCT}%"
    say(f"{'FAIL' if failed else 'PASS'} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
