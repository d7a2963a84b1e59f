#!/usr/bin/env python3
# Clock gating check

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

MIN_GATED = 0.90
TOP_GATE = re.compile(r"^((gen|g)_\w+\[\d+\]\.)*u_cg_\w+\.u_cell$")
KIT_LIBERTY = ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]


def say(message):
    print(f"check_gating: {message}", flush=True)


class Cell:
    def __init__(self):
        self.kind = "logic"
        self.outputs = set()
        self.inputs = set()
        self.functions = {}
        self.clock_pins = set()
        self.gate_clock = None


def read_liberty(path, cells):
    """Kind of each cell (flop, latch, gate, buffer, inverter, logic) and its pins."""
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in open(path, errors="replace"):
        text = line.split("/*")[0].strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
        if group:
            name, argument = group.groups()
            if name == "cell":
                cell = cells.setdefault(argument, Cell())
                cell_depth = depth + 1
            elif cell and depth == cell_depth and name in ("pin", "bus"):
                pin = argument
                pin_depth = depth + 1
            elif cell and depth == cell_depth and name in ("ff", "ff_bank"):
                cell.kind = "flop"
            elif cell and depth == cell_depth and name in ("latch", "latch_bank") and cell.kind == "logic":
                cell.kind = "latch"
        elif cell and "clock_gating_integrated_cell" in text:
            cell.kind = "gate"
        elif pin and depth == pin_depth:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute:
                key, value = attribute.groups()
                if key == "direction":
                    (cell.outputs if value == "output" else cell.inputs).add(pin)
                elif key == "function":
                    cell.functions[pin] = value.replace(" ", "")
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
        depth += text.count("{") - text.count("}")
        if cell and depth < cell_depth:
            cell = None
        if pin and depth < pin_depth:
            pin = None

    # Single-input cells that pass or invert their input
    for cell in cells.values():
        if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            (source,), (output,) = cell.inputs, cell.outputs
            function = cell.functions.get(output)
            if function == source:
                cell.kind = "buffer"
            elif function in (f"!{source}", f"{source}'", f"!({source})"):
                cell.kind = "inverter"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.match(r"^\d+'[bhdo]", text) or not text:
        return None
    return text


def read_netlist(path):
    """Ports and, for each instance, its cell and the net of each pin."""
    text = open(path).read()
    ports = set()
    instances = {}
    for statement in re.split(r";\s*\n", text):
        statement = re.sub(r"^\s*//.*$", "", statement, flags=re.M).strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "assign", "endmodule", "module"):
            continue
        if words[0] in ("input", "output", "inout"):
            ports.add(statement.split()[-1])
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body, re.S):
            expression = connection.group(2).strip()
            if not expression.startswith("{"):
                pins[connection.group(1)] = net_name(expression)
        instances[net_name(name)] = (cell, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="Share and depth of clock gating in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", help="cell libraries (default: the kit's typical)")
    parser.add_argument("--design", default="design.json", help="for the clock ports")
    parser.add_argument("--clock", action="append", help="clock root ports instead of the design's")
    parser.add_argument("--report", help="write each flop's gating depth to this file")
    args = parser.parse_args()

    # Read the cells and the netlist
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = {}
    for path in args.liberty or [os.path.join(kit, path) for path in KIT_LIBERTY]:
        say(f"reading {path}")
        read_liberty(path, cells)
    roots = args.clock or [clock["port"] for clock in json.load(open(args.design))["clocks"]]
    say(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        say(f"ERROR cells without a library: {', '.join(unknown[:5])}")
        return 2
    missing_roots = [root for root in roots if root not in ports]
    if missing_roots:
        say(f"ERROR clock ports not in the netlist: {', '.join(missing_roots)}")
        return 2
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[cell].outputs and net is not None:
                driver[net] = name
    say(f"{len(instances)} instances, clock roots {', '.join(roots)}")

    # Trace each clock net back to its root
    traced = {}

    def trace(start):
        """(root, gates from the root down, buffers above each gate and below the last) or a problem."""
        path = []
        net = start
        while net not in traced:
            path.append(net)
            if net in roots:
                traced[net] = (net, (), (0,))
                break
            name = driver.get(net)
            if name is None:
                traced[net] = (None, "undriven", f"clock net {net} has no driver")
                break
            cell, pins = instances[name]
            kind = cells[cell].kind
            if kind in ("buffer", "inverter"):
                net = pins.get(next(iter(cells[cell].inputs)))
            elif kind == "gate":
                net = pins.get(cells[cell].gate_clock)
            else:
                traced[net] = (None, "logic", f"clock net {net} driven by {kind} {name} ({cell})")
                break
            if len(path) > 1000:
                traced[net] = (None, "loop", f"clock loop at {net}")
                break

        # Fill in the nets on the way down
        result = traced[net]
        for below in reversed(path):
            if below in traced:
                result = traced[below]
                continue
            root, gates, levels = result
            if root is not None:
                name = driver[below]
                if cells[instances[name][0]].kind == "gate":
                    result = (root, gates + (name,), levels + (0,))
                else:
                    result = (root, gates, levels[:-1] + (levels[-1] + 1,))
            traced[below] = result
        return traced[start]

    # Spare flops
    # A spare flop waits for a metal-only fix with its clock tied and its
    # output on an antenna diode alone, so no clock reaches it and it is left
    # out of the share. Only a flop named spare_* with a tie cell on its clock
    # and no other load on its outputs counts as one.
    loaded = Counter(net for cell, pins in instances.values() for pin, net in pins.items()
                     if net is not None and pin not in cells[cell].outputs and not cell.startswith("sg13g2_antenna"))

    def is_spare(name, cell, pins):
        clocks = [driver.get(pins.get(pin)) for pin in cells[cell].clock_pins]
        tied = clocks and all(source and instances[source][0].startswith("sg13g2_tie") for source in clocks)
        open_outputs = not any(loaded[pins.get(pin)] for pin in cells[cell].outputs if pins.get(pin))
        return name.startswith("spare_") and tied and open_outputs

    flops = []
    problems = Counter()
    examples = {}
    spares = 0
    for name, (cell, pins) in sorted(instances.items()):
        if cells[cell].kind != "flop":
            continue
        if is_spare(name, cell, pins):
            spares += 1
            continue
        for pin in sorted(cells[cell].clock_pins):
            root, gates, levels = trace(pins.get(pin))
            if root is None:
                problems[gates] += 1
                examples.setdefault(gates, f"{name}: {levels}")
                continue
            flops.append((name, root, gates, levels))

    # Gates and their place in the tree
    gate_rows = {}
    for name, (cell, pins) in instances.items():
        if cells[cell].kind == "gate":
            root, gates, levels = trace(pins.get(cells[cell].gate_clock))
            gate_rows[name] = (root, gates, levels)

    total = len(flops) + sum(problems.values())
    if not total:
        say("ERROR no flops in the netlist")
        return 2
    gated = sum(1 for _, _, gates, _ in flops if gates)
    share = gated / total
    depths = Counter(len(gates) for _, _, gates, _ in flops)
    say(f"{total} flops, {gated} behind a clock gate ({share:.2%}), {len(gate_rows)} clock gates, "
        f"{spares} spare flops left out")
    say(f"{'gates above the flop':<22} {'flops':>7}")
    for depth in sorted(depths):
        say(f"{depth:<22} {depths[depth]:>7}")
    for root in roots:
        ungated = Counter(name.split(".")[0] for name, flop_root, gates, _ in flops if flop_root == root
                          and not gates)
        if ungated:
            say(f"flops on {root} with no gate, by instance: "
                + ", ".join(f"{unit} {count}" for unit, count in ungated.most_common()))

    # First-level gates against the root trunk
    failures = []
    top_gates = sorted(name for name in gate_rows if TOP_GATE.match(name))
    if not top_gates:
        say("ERROR no first-level gate of the top (u_cg_*) in the netlist")
        return 2
    say(f"{'first-level gate':<34} {'root':<5} {'buffers from the root':>21}")
    for name in top_gates:
        root, gates, levels = gate_rows[name]
        if root is None:
            failures.append((f"trunk:{name}", levels))
            continue
        say(f"{name:<34} {root:<5} {levels[0]:>21}")
        if gates:
            failures.append((f"trunk:{name}", f"behind {len(gates)} other gates, first {gates[0]}"))
    for root in roots:
        leaves = [levels[0] for _, flop_root, gates, levels in flops if flop_root == root and not gates]
        trunk = min(leaves) if leaves else None
        on_root = [name for name in top_gates if gate_rows[name][0] == root and not gate_rows[name][1]]
        if not on_root:
            continue
        deepest = max(gate_rows[name][2][0] for name in on_root)
        if trunk is None:
            say(f"{root}: no flop hangs on the root tree itself, so its trunk depth is not known")
            continue
        say(f"{root}: first-level gates at most {deepest} buffers from the root, root-clocked flops at least "
            f"{trunk}")
        for name in on_root:
            if gate_rows[name][2][0] > trunk:
                failures.append((f"trunk:{name}", f"{gate_rows[name][2][0]} buffers from {root}, below the "
                                                  f"shallowest flop of the root tree ({trunk})"))

    # Flops whose clock does not come from a root
    for key, count in problems.items():
        failures.append((f"clock:{key}", f"{count} flops, first {examples[key]}"))
    if share < MIN_GATED:
        failures.append(("share", f"{share:.2%} of flops behind a gate, limit {MIN_GATED:.0%}"))

    if args.report:
        with open(args.report, "w") as out:
            out.write("flop\troot\tgates\tbuffers\tgate path\n")
            for name, root, gates, levels in flops:
                out.write(f"{name}\t{root}\t{len(gates)}\t{sum(levels)}\t{' '.join(gates)}\n")
        say(f"wrote {args.report}")

    for key, detail in failures:
        say(f"FAIL {key}: {detail}")
    summary = (f"{share:.2%} of {total} flops gated (limit {MIN_GATED:.0%}), depth "
               + ", ".join(f"{depth}: {depths[depth]}" for depth in sorted(depths))
               + f"; {len(top_gates)} first-level gates")
    say(f"{'FAIL' if failures else 'PASS'} {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
