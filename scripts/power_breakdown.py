#!/usr/bin/env python3
# Power breakdown of one workload window

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_windows import (KIT_LIBERTY, SCOPE, Failure, mode_sdc, read_netlist,  # noqa: E402
                           read_saif_nets)

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ["clk", "pclk"]
GATE_CELL = re.compile(r"^sg13g2_(s?lgcp)_")
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER_CELL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|s?dfrbpq|dllrq|dlhq|dlhr|sdfbbp|sdfrbp)")
TIE_CELL = re.compile(r"^sg13g2_tie")
TRUNK, GATE_1, BRANCH_1, GATE_2, BRANCH_2 = ("clock trunk", "first-level gates", "first-level branches",
                                            "second-level gates", "second-level branches")
CLOCK_GROUPS = [TRUNK, GATE_1, BRANCH_1, GATE_2, BRANCH_2, "deeper gates and branches"]
UNITS = [
    (r"^gen_lane\[(\d+)\]\.u_lane\.gen_group\[\d+\]\.gen_corr\[", "lane {0} correlators"),
    (r"^gen_lane\[(\d+)\]\.u_lane\.gen_group\[", "lane {0} sample copies and readout"),
    (r"^gen_lane\[(\d+)\]\.", "lane {0} carrier NCO and wipe-off"),
    (r"^u_(capture|replay|cap_mem)\.u_collar\.", "BIST"),
    (r"^u_(capture|replay|cap_mem|cg_capture|cg_replay)\b", "capture and replay"),
    (r"^u_(codegen|cg_codegen)\b", "code generator and tap line"),
    (r"^u_(energy|cg_energy)\b", "energy unit"),
    (r"^u_scratch_mem\.u_collar\.", "BIST"),
    (r"^u_scratch_mem\b", "scratch accumulation"),
    (r"^u_(gridupd|cg_gridupd)\b", "grid update"),
    (r"^u_grid_mem_\d+\.u_collar\.", "BIST"),
    (r"^u_(detector|cg_detector|grid_mem_\d+)\b", "detector and grid reads"),
    (r"^u_(mbist|cg_mbist)\b", "BIST"),
    (r"^u_(regs|apb|seq|clk_reset|pclk_reset)\b", "APB and control"),
]


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def connectivity(instances):
    """Driver and loads of every net."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell, pins in instances:
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if cell.startswith("sg13g2_") and base in OUTPUT_PINS or base.startswith("A_DOUT"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def trace_clocks(instances, loads):
    """Clock-network role of each repeater and gate, by its distance in gates from the clock port."""
    cells = {name: (cell, pins) for name, cell, pins in instances}
    role = {}
    depth = {}
    front = [(port, 0, 0) for port in CLOCK_PORTS]
    seen = set()
    while front:
        net, level, stage = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if GATE_CELL.match(cell) and pin == "CLK":
                role[name] = [GATE_1, GATE_2][level] if level < 2 else CLOCK_GROUPS[-1]
                depth[name] = (stage + 1, len(loads.get(pins["GCLK"], [])))
                front.append((pins["GCLK"], level + 1, stage + 1))
            elif REPEATER_CELL.match(cell) and pin == "A":
                role[name] = [TRUNK, BRANCH_1, BRANCH_2][level] if level < 3 else CLOCK_GROUPS[-1]
                output = pins.get("Y", pins.get("X"))
                if output:
                    depth[name] = (stage + 1, len(loads.get(output, [])))
                    front.append((output, level, stage + 1))
    return role, depth


def attribute(instances, driver, loads, role):
    """Unit of each instance: by its name, else by the units of the cells that it drives."""
    cells = {name: (cell, pins) for name, cell, pins in instances}
    units = {}
    for name, cell, _ in instances:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    scan_nets = set()
    front = ["scan_en"]
    while front:
        net = front.pop()
        if net in scan_nets:
            continue
        scan_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if REPEATER_CELL.match(cell) and name not in units:
                units[name] = "scan"
                front.append(pins.get("Y", pins.get("X")))

    sys.setrecursionlimit(100000)
    memo = {}

    def through(name):
        if name in units:
            return collections.Counter({units[name]: 1})
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        cell, pins = cells[name]
        total = collections.Counter()
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                total.update(through(load))
            if not loads.get(net) and net in PORT_UNITS:
                total[PORT_UNITS[net]] += 1
        memo[name] = total
        return total

    for name, cell, _ in instances:
        if name in units:
            continue
        if TIE_CELL.match(cell):
            units[name] = "tie cells"
            continue
        votes = through(name)
        units[name] = votes.most_common(1)[0][0] if votes else "unattributed"
    return units


PORT_UNITS = {}


def read_table(path):
    rows = {}
    for line in open(path):
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        rows[name.replace("\\", "")] = (cell, float(internal), float(switching), float(leakage), float(total))
    return rows


def group_of(name, cell, role):
    if name in role:
        return role[name]
    if GATE_CELL.match(cell):
        return "clock gates off the tree"
    if REGISTER_CELL.match(cell):
        return "registers"
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--activity", required=True, help="folder of power_windows with WINDOW.pins.saif")
    parser.add_argument("--window", default="full")
    parser.add_argument("--period-ns", type=float, default=6.9823)
    parser.add_argument("--config", default="signoff/warminster_acq.common.toml", help="for the mode's constraints")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", default="warminster_acq")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    saif_pins = os.path.join(args.activity, f"{args.window}.pins.saif")
    saif_nets = os.path.join(args.activity, f"{args.window}.nets.saif")
    for path in [args.netlist, args.spef, saif_pins, saif_nets]:
        if path and not os.path.isfile(path):
            raise Failure(f"missing {path}")

    # Power of each instance
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    table = os.path.join(args.out, f"{args.window}.instances.tsv")
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(os.path.join(kit, path) for path in KIT_LIBERTY),
                       POWER_NETLIST=os.path.abspath(args.netlist), POWER_TOP=args.top,
                       POWER_SDC=" ".join(mode_sdc(args.config, args.mode)),
                       POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       POWER_ACTIVITY=os.path.abspath(saif_pins), POWER_SCOPE=SCOPE.replace(".", "/"),
                       POWER_TABLE=os.path.abspath(table))
    say(f"reporting the power of every instance in the {args.window} window")
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    report = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", tcl], env=environment,
                            capture_output=True, text=True, timeout=3600)
    with open(os.path.join(args.out, f"{args.window}.power.log"), "w") as log:
        log.write(report.stdout + report.stderr)
    design = None
    for line in report.stdout.splitlines():
        words = line.split()
        if words[:2] == ["power_breakdown:", "design"]:
            design = dict(zip(words[2::2], (float(word) for word in words[3::2])))
    if report.returncode != 0 or design is None or not os.path.isfile(table):
        raise Failure(f"timing run failed (exit {report.returncode}), see {args.out}/{args.window}.power.log")
    rows = read_table(table)

    # Structure
    say(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    for port in ports:
        if port.startswith("fe_"):
            PORT_UNITS[port] = "capture and replay"
        elif port.startswith(("apb_", "irq")):
            PORT_UNITS[port] = "APB and control"
        elif port.startswith(("scan_", "mbist_")):
            PORT_UNITS[port] = "scan" if port.startswith("scan_") else "BIST"
    missing = set(name for name, _, _ in instances) - set(rows)
    if missing:
        raise Failure(f"{len(missing)} instances have no power, such as {sorted(missing)[0]}")
    driver, loads = connectivity(instances)
    role, depth = trace_clocks(instances, loads)
    units = attribute(instances, driver, loads, role)

    # Sum by group and by unit
    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group = group_of(name, cell, role)
        entry = by_group[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        entry[4] += 1
        unit = units.get(name, "unattributed")
        kind = "clock" if group in CLOCK_GROUPS or group.startswith("clock") else group
        by_unit[unit][kind] += total
        by_unit[unit]["total"] += total
        counts[(unit, kind)] += 1
    by_stage = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter()])
    for name, (stage, fanout) in depth.items():
        entry = by_stage[stage]
        entry[0] += 1
        entry[1] += fanout == 1
        entry[2] += rows[name][4]
        entry[3][rows[name][0]] += 1
    summed = sum(entry[3] for entry in by_group.values())
    if abs(summed - design["total"]) > 1e-3 * design["total"]:
        raise Failure(f"the instances sum to {summed * 1e3:.3f} mW, the design to {design['total'] * 1e3:.3f} mW")
    cells_total = design["total"] - design["macro"] - design["pad"]

    # Toggle rate of the registers
    duration, unit_text, nets = read_saif_nets(saif_nets)
    scale = {"1 ps": 1e-3, "1 ns": 1.0, "10 ps": 1e-2, "100 ps": 0.1}[unit_text]
    cycles = duration * scale / args.period_ns
    toggles = collections.defaultdict(lambda: [0, 0, 0.0])
    banks = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    cell_of = {name: (cell, pins) for name, cell, pins in instances}
    for name, (cell, pins) in cell_of.items():
        if not REGISTER_CELL.match(cell):
            continue
        net = pins.get("Q")
        unit = units.get(name, "unattributed")
        bank = (unit, re.sub(r"\[\d+\]", "[]", name.split("$")[0]))
        for entry in (toggles[unit], banks[bank]):
            entry[0] += 1
            if net in nets:
                entry[1] += 1
                entry[2] += nets[net][2] / cycles
        banks[bank][3] += rows[name][4]

    # Report
    result = {"run": args.run, "window": args.window, "cycles": cycles,
              "design_mw": {key: value * 1e3 for key, value in design.items()},
              "standard_cells_mw": cells_total * 1e3,
              "groups": {group: {"internal_mw": entry[0] * 1e3, "switching_mw": entry[1] * 1e3,
                                 "leakage_mw": entry[2] * 1e3, "total_mw": entry[3] * 1e3, "cells": entry[4]}
                         for group, entry in by_group.items()},
              "units": {unit: {kind: value * 1e3 for kind, value in kinds.items()}
                        for unit, kinds in by_unit.items()},
              "registers": {unit: {"count": entry[0], "traced": entry[1],
                                   "toggles_per_cycle": entry[2] / max(entry[1], 1)}
                            for unit, entry in toggles.items()},
              "clock_stages": {stage: {"cells": entry[0], "single_fanout": entry[1], "total_mw": entry[2] * 1e3,
                                       "masters": dict(entry[3])} for stage, entry in sorted(by_stage.items())},
              "register_banks": {f"{unit}/{bank}": {"count": entry[0], "total_mw": entry[3] * 1e3,
                                                     "toggles_per_cycle": entry[2] / max(entry[1], 1)}
                                 for (unit, bank), entry in banks.items()},
              "cell_counts": {f"{unit}/{kind}": count for (unit, kind), count in counts.items()}}
    with open(os.path.join(args.out, f"{args.window}.json"), "w") as out:
        json.dump(result, out, indent=2)

    say(f"{args.window}: {cells_total * 1e3:.3f} mW of standard cells over {cycles:.0f} cycles")
    say(f"{'group':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for group, entry in sorted(by_group.items(), key=lambda item: -item[1][3]):
        say(f"{group:<28} {entry[4]:>7} {entry[0] * 1e3:>9.3f} {entry[1] * 1e3:>9.3f} {entry[2] * 1e3:>8.4f} "
            f"{entry[3] * 1e3:>9.3f} {entry[3] / cells_total:>6.1%}")
    say(f"{'clock stage':<12} {'cells':>6} {'fanout 1':>8} {'total mW':>9}  masters")
    for stage, entry in sorted(by_stage.items()):
        masters = ", ".join(f"{cell.replace('sg13g2_', '')} {count}" for cell, count in entry[3].most_common(4))
        say(f"{stage:<12} {entry[0]:>6} {entry[1]:>8} {entry[2] * 1e3:>9.3f}  {masters}")
    say(f"{'unit':<36} {'clock':>7} {'registers':>9} {'comb':>7} {'total mW':>9} {'flops':>6} {'toggles/cycle':>13}")
    for unit, kinds in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        if unit == "memories" or set(kinds) <= {"memories", "total"}:
            continue
        registers = toggles.get(unit, [0, 0, 0.0])
        rate = registers[2] / max(registers[1], 1)
        say(f"{unit:<36} {kinds['clock'] * 1e3:>7.3f} {kinds['registers'] * 1e3:>9.3f} "
            f"{kinds['combinational'] * 1e3:>7.3f} {(kinds['total'] - kinds['memories']) * 1e3:>9.3f} "
            f"{registers[0]:>6} {rate:>13.4f}")
    largest = [unit for unit, _ in sorted(by_unit.items(), key=lambda item: -item[1]["registers"])[:3]]
    say(f"{'register bank of the largest units':<52} {'flops':>6} {'total mW':>9} {'toggles/cycle':>13}")
    for (unit, bank), entry in sorted(banks.items(), key=lambda item: -item[1][3]):
        if unit in largest and entry[3] > 0.02 * by_unit[unit]["registers"]:
            label = f"{unit}: {'.'.join(bank.split('.')[-2:])}"
            say(f"{label:<52} {entry[0]:>6} {entry[3] * 1e3:>9.3f} {entry[2] / max(entry[1], 1):>13.4f}")
    say(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
