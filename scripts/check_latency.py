#!/usr/bin/env python3
# Detector latency check

import argparse
import re
import sys
from collections import Counter

ENTRIES = 8
INDEX_BITS = 24
SIGNALS = {
    "clock": "dut.clk",
    "reads": "u_detector.grid_men",
    "address": "u_detector.address_index",
    "valid": "u_peaklist.valid",
    "index": "u_peaklist.index",
}


def say(message):
    print(f"check_latency: {message}", flush=True)


def read_header(vcd):
    """Codes of the wanted signals and the time unit in ns."""
    scope = []
    codes = {}
    unit_ns = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(vcd).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise ValueError(f"unreadable timescale '{text}'")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            unit_ns = int(match.group(1)) * scale
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            path = ".".join(scope + [words[4]])
            for key, name in SIGNALS.items():
                if path == name or path.endswith("." + name):
                    codes[key] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            break
    if unit_ns is None:
        raise ValueError("no timescale")
    missing = [SIGNALS[key] for key in SIGNALS if key not in codes]
    if missing:
        raise ValueError(f"not in the trace: {', '.join(missing)}")
    if codes["index"][1] != ENTRIES * INDEX_BITS or codes["valid"][1] != ENTRIES:
        raise ValueError("the peak list in the trace is not 8 entries of a 24-bit index")
    return codes, unit_ns


def number(bits):
    """Integer of a trace value, or None while any bit is unknown."""
    if any(bit not in "01" for bit in bits):
        return None
    return int(bits, 2)


class Sweep:
    def __init__(self, start_ns):
        self.start_ns = start_ns
        self.loaded = {}
        self.entered = {}


def read_sweeps(path):
    """Load edge of every hypothesis and the edge at which it first stands in the peak list, by sweep."""
    say(f"reading {path}")
    vcd = open(path, errors="replace")
    codes, unit_ns = read_header(vcd)
    by_code = {code: key for key, (code, _) in codes.items()}
    value = {key: "x" for key in codes}
    sweeps = []
    reading = False
    edges = 0
    time = 0
    changes = []

    def close_step():
        nonlocal edges, reading
        rising = value["clock"] == "0" and any(key == "clock" and bits == "1" for key, bits in changes)
        for key, bits in changes:
            value[key] = bits
        changes.clear()
        if not rising:
            return
        edges += 1

        # Hypothesis in the address register after this edge
        reads = number(value["reads"])
        if reads:
            if not reading:
                sweeps.append(Sweep(time * unit_ns))
                say(f"sweep {len(sweeps)} reads the grids from {time * unit_ns:.1f} ns")
            reading = True
            address = number(value["address"])
            if address is None:
                raise ValueError(f"unknown address register at {time * unit_ns:.1f} ns")
            sweeps[-1].loaded.setdefault(address, edges)
        else:
            reading = False

        # Hypotheses standing in the peak list after this edge
        if sweeps:
            valid = value["valid"].rjust(ENTRIES, "0")
            index = value["index"].rjust(ENTRIES * INDEX_BITS, "0")
            sweep = sweeps[-1]
            for entry in range(ENTRIES):
                if valid[ENTRIES - 1 - entry] != "1":
                    continue
                low = (ENTRIES - 1 - entry) * INDEX_BITS
                hypothesis = number(index[low:low + INDEX_BITS])
                if hypothesis in sweep.loaded and hypothesis not in sweep.entered:
                    sweep.entered[hypothesis] = edges

    for line in vcd:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            close_step()
            time = int(line[1:])
        elif line[0] in "01xzXZ":
            if line[1:] in by_code:
                changes.append((by_code[line[1:]], line[0].lower()))
        elif line[0] in "bB":
            bits, code = line[1:].split()
            if code in by_code:
                changes.append((by_code[code], bits.lower()))
        elif line[0] in "rR":
            continue
        else:
            raise ValueError(f"unreadable trace line '{line[:40]}'")
    close_step()
    say(f"{edges} rising edges to {time * unit_ns:.0f} ns, {len(sweeps)} sweeps")
    return sweeps


def main():
    parser = argparse.ArgumentParser(description="Measure the detector latency in traces of sweeps")
    parser.add_argument("--vcd", required=True, action="append",
                        help="trace with the detector address register and peak list (repeatable)")
    parser.add_argument("--limit", type=int, default=6, help="cycles from address register to peak list")
    args = parser.parse_args()

    # Count the cycles of every hypothesis that entered the list
    latencies = Counter()
    worst = None
    sweep_count = 0
    for path in args.vcd:
        sweeps = read_sweeps(path)
        if not sweeps:
            say(f"ERROR {path} holds no sweep")
            return 2
        for number_, sweep in enumerate(sweeps, 1):
            sweep_count += 1
            sweep_latencies = Counter(sweep.entered[h] - sweep.loaded[h] for h in sweep.entered)
            latencies.update(sweep_latencies)
            spread = ", ".join(f"{count} after {cycles}" for cycles, count in sorted(sweep_latencies.items()))
            say(f"sweep {number_}: {len(sweep.loaded)} hypotheses loaded, {len(sweep.entered)} entered the "
                f"peak list ({spread or 'none'})")
            for hypothesis, edge in sweep.entered.items():
                cycles = edge - sweep.loaded[hypothesis]
                if worst is None or cycles > worst[0]:
                    worst = (cycles, hypothesis, number_, path)
    if not latencies:
        say("ERROR no hypothesis of any sweep entered the peak list")
        return 2

    late = sum(count for cycles, count in latencies.items() if cycles > args.limit)
    summary = (f"{sum(latencies.values())} hypotheses of {sweep_count} sweeps measured, latency "
               f"{min(latencies)} to {max(latencies)} cycles, limit {args.limit}")
    if late:
        say(f"FAIL latency: {late} hypotheses late, worst 0x{worst[1]:06x} of sweep {worst[2]} in {worst[3]} "
            f"after {worst[0]} cycles")
        say(f"FAIL {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        say(f"ERROR {error}")
        sys.exit(2)
