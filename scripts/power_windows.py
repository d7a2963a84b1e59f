#!/usr/bin/env python3
# Power of the workload windows

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

WINDOWS = ["idle", "partial", "full", "sweep"]
WINDOW_NAMES = {"idle": "idle (burst loaded, waiting for a start, APB polling)",
                "partial": "partial pass (one lane of three)",
                "full": "full-lane pass",
                "sweep": "detector sweep"}
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.45
# Standard-cell energy per cycle of the full-lane pass and the sweep: 5%
# over release 3.0's 476.4 and 266.2 pJ (62.38 and 34.86 mW at 7.6368 ns)
ENERGY_LIMITS_PJ = {"full": 476.4 * 1.05, "sweep": 266.2 * 1.05}
MIN_ANNOTATED = 0.95
# Enable states (A_MEN, A_WEN, A_REN) of a read and a write
READ, WRITE = (1, 0, 1), (1, 1, 0)
SCOPE = "acq_tb.dut"
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)")
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$.\[\]]*$")
KIT_LIBERTY = ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]


def say(message):
    print(f"power_windows: {message}", flush=True)


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.match(r"^\d+'[bhdo]", text) or not text:
        return None
    return text


def read_netlist(path):
    """Ports and, for each instance, its pins and their nets."""
    text = open(path).read()
    ports = []
    instances = []
    for statement in re.split(r";\s*\n", text):
        statement = re.sub(r"^\s*//.*$", "", statement, flags=re.M).strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "assign", "endmodule", "module"):
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if match.group(1) is None:
                ports.append(match.group(3))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = 1 if high >= low else -1
                ports += [f"{match.group(3)}[{bit}]" for bit in range(low, high + step, step)]
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body, re.S):
            pin, expression = connection.group(1), connection.group(2).strip()
            if expression.startswith("{"):
                items = [item for item in re.split(r",\s*", expression.strip("{} \n")) if item.strip()]
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin}[{bit}]"] = net_name(item)
            else:
                pins[pin] = net_name(expression)
        instances.append((net_name(name), cell, pins))
    return ports, instances


def read_saif_nets(path):
    """Duration, time unit and net activities of the simulator's activity file."""
    duration = None
    unit = None
    nets = {}
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                unit = line[len("(TIMESCALE"):].strip(" )")
            else:
                match = SAIF_NET.match(line)
                if match:
                    nets[unescape(match.group(1))] = (int(match.group(2)), int(match.group(3)),
                                                      int(match.group(5)))
    if duration is None or unit is None:
        raise Failure(f"{path} has no DURATION or TIMESCALE")
    return duration, unit, nets


def saif_token(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_pin_saif(path, duration, unit, nets, ports, instances, scope):
    """Annotate every instance pin with its net's activity, for a reader that matches pins only."""
    pins = 0
    missed = 0
    constants = 0
    with open(path, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  f"(TIMESCALE {unit})\n(DURATION {duration})\n")
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for port in ports:
            if port in nets:
                low, high, toggles = nets[port]
                out.write(f"({saif_token(port)} (T0 {low}) (T1 {high}) (TC {toggles}))\n")
        out.write(")\n")
        for name, _, connections in instances:
            lines = []
            for pin, net in connections.items():
                if net in nets and SAIF_NAME.match(name):
                    low, high, toggles = nets[net]
                    lines.append(f"({saif_token(pin)} (T0 {low}) (T1 {high}) (TC {toggles}))\n")
                    pins += 1
                elif net is None:
                    constants += 1
                else:
                    missed += 1
            if lines:
                out.write(f"(INSTANCE {saif_token(name)}\n(NET\n{''.join(lines)}))\n")
        out.write(")" * (len(scope) + 1) + "\n")
    return pins, missed, constants


def read_figures(path):
    figures = {}
    result = None
    for line in open(path, errors="replace"):
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            result = result or line.strip()
    return figures, result


def window_bounds(figures):
    bounds = {}
    for window in WINDOWS:
        start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
        if start is None or end is None or end <= start:
            raise Failure(f"the workload printed no {window} window")
        bounds[window] = (int(start), int(end))
    return bounds


def workload_plusargs(design_path):
    design = json.load(open(design_path))
    runs = design["bench"]["plusargs"]
    chosen = [run for run in runs if "+test=workload" in run.split()]
    if not chosen:
        raise Failure(f"{design_path} has no workload run")
    period = design["clocks"][0]["period_ns"]
    return chosen[0].split() + [f"+period_ns={period}"]


def write_file_list(path, netlist, root):
    """The bench's own file list, with the netlist in place of the RTL units."""
    listing = subprocess.run(["tb/files.sh"], cwd=root, capture_output=True, text=True, check=True).stdout
    lines = []
    for line in listing.splitlines():
        if line.startswith("rtl/") and not line.endswith("_pkg.sv"):
            if netlist not in lines:
                lines.append(netlist)
            continue
        if not line.startswith("+") and not os.path.isabs(line):
            line = os.path.join(root, line)
        lines.append(line)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run_simulations(args, out_dir, plusargs):
    """Run the workload on the netlist once for its windows, then once for the activity of each window."""
    file_list = os.path.join(out_dir, "files.f")
    write_file_list(file_list, os.path.abspath(args.netlist), os.path.abspath(args.source))
    cache = os.path.join(out_dir, "cache")
    simulator = shlex.split(args.simulator)

    def command(options):
        return simulator + options + [file_list, "acq_tb", "--"] + plusargs

    say(f"simulating the workload on {args.netlist}")
    start = time.time()
    log_path = os.path.join(out_dir, "workload.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command(["-g", "-j", str(args.threads), "-c", cache]), stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    figures, result = read_figures(log_path)
    say(f"workload: {result or 'no result line'}, simulator exit {status}, {time.time() - start:.0f} s")
    bounds = window_bounds(figures)

    # Start with the earliest window, whose run builds the model that the
    # others share, then run the rest side by side on one thread each.
    order = sorted(WINDOWS, key=lambda window: bounds[window][1])
    running = []
    try:
        for number, window in enumerate(order):
            start_ns, end_ns = bounds[window]
            threads = args.threads if number == 0 else 1
            options = ["-g", "-j", str(threads), "-c", cache, "-a", os.path.join(out_dir, f"{window}.nets.saif"),
                       "-s", SCOPE, "-f", str(start_ns), "-t", str(end_ns)]
            say(f"simulating the {window} window, {start_ns} to {end_ns} ns")
            with open(os.path.join(out_dir, f"{window}.log"), "w") as log:
                running.append(subprocess.Popen(command(options), stdout=log, stderr=subprocess.STDOUT))
            if number == 0:
                running[0].wait(timeout=args.timeout)
        for process in running:
            process.wait(timeout=max(1, args.timeout - (time.time() - start)))
    finally:
        for process in running:
            if process.poll() is None:
                process.kill()
    for window in WINDOWS:
        if not os.path.isfile(os.path.join(out_dir, f"{window}.nets.saif")):
            raise Failure(f"the {window} run wrote no activity (see {out_dir}/{window}.log)")
    say(f"activity of the four windows after {time.time() - start:.0f} s")
    return bounds


def access_energy(path):
    """Energy in J of one clock edge of the macro for each (A_MEN, A_WEN, A_REN), from its A_CLK power."""
    text = open(path, errors="replace").read()
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not start:
        raise Failure(f"{path} has no A_CLK pin")
    body = text[start.end():]
    body = body[:re.search(r"\n\s*(bus|pin)\s*\(", body).start()]
    unit = re.search(r'internal_power\s+unit\s*:\s*"1e-12', text)
    if not unit:
        raise Failure(f"{path} gives internal power in a unit other than pJ per toggle")
    table = {}
    for group in re.finditer(r'when\s*:\s*"([^"]*)"\s*;(.*?)fall_power[^{]*\{\s*values\s*\(\s*([\d.eE+-]+)', body, re.S):
        when, rest, fall = group.groups()
        rise = re.search(r"rise_power[^{]*\{\s*values\s*\(\s*([\d.eE+-]+)", rest)
        if not rise or not re.fullmatch(r"[A-Z_!&|() ]+", when):
            raise Failure(f"unreadable A_CLK power in {path}")
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in range(8):
            pins = {"A_MEN": bool(state & 4), "A_WEN": bool(state & 2), "A_REN": bool(state & 1)}
            if eval(expression, {}, pins):
                key = (state >> 2 & 1, state >> 1 & 1, state & 1)
                table[key] = table.get(key, 0.0) + (float(rise.group(1)) + float(fall)) * 1e-12
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scale = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}[leakage_unit.group(1)]
    return table, float(leakage.group(1)) * scale if leakage else 0.0


def count_accesses(vcd_path, bounds, macros):
    """Rising clock edges of each window by macro and by (A_MEN, A_WEN, A_REN) just before the edge."""
    names = {}
    scope = []
    unit_ns = None
    vcd = open(vcd_path, errors="replace")
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(vcd).strip()
            match = re.match(r"(\d+)\s*(ns|ps|fs)", text)
            unit_ns = int(match.group(1)) * {"ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(scope[-2:] + [words[4]])
        elif words[0] == "$enddefinitions":
            break
    clock = None
    pins = {}
    for code, paths in names.items():
        for path in paths:
            if path[-2:] == ["dut", "clk"]:
                clock = code
            if len(path) == 3 and path[1] == "u_macro" and path[0] in macros and path[2] in ("A_MEN", "A_WEN", "A_REN"):
                pins[(path[0], path[2])] = code
    if unit_ns is None or clock is None or len(pins) != 3 * len(macros):
        raise Failure(f"{vcd_path} lacks the clock or the enables of some macros")
    value = {code: "x" for code in names}
    counts = {window: {} for window in bounds}
    now = 0
    changes = []

    def close_step():
        if value[clock] == "0" and any(code == clock and bit == "1" for code, bit in changes):
            time_ns = now * unit_ns
            for window, (start, end) in bounds.items():
                if start < time_ns <= end:
                    for macro in macros:
                        state = tuple(int(value[pins[(macro, pin)]] == "1") for pin in ("A_MEN", "A_WEN", "A_REN"))
                        counts[window][(macro, state)] = counts[window].get((macro, state), 0) + 1
        for code, bit in changes:
            value[code] = bit
        changes.clear()

    for line in vcd:
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            close_step()
            now = int(line[1:])
        elif line[0] in "01xzXZ":
            changes.append((line[1:], line[0].lower()))
        elif line[0] in "bB":
            bits, code = line[1:].split()
            changes.append((code, bits.lower()))
    close_step()
    return counts


def mode_sdc(config_path, mode):
    config = tomllib.load(open(config_path, "rb"))
    for entry in config.get("mode", []):
        if entry["name"] == mode:
            return entry["sdc"]
    raise Failure(f"{config_path} has no mode {mode}")


def corner_of(libraries):
    """Name of the corner and whether every library is at its voltage and temperature."""
    if not libraries or any(point == ["unknown"] for point in libraries.values()):
        raise Failure("a library has no operating conditions, so the corner is unknown")
    cells = next((name for name in libraries if "stdcell" in name), next(iter(libraries)))
    match = re.search(r"((?:typ|slow|fast)_\w+)$", cells)
    volts, degrees = (float(value) for value in libraries[cells])
    name = f"{match.group(1) if match else cells}, {volts:.2f} V, {degrees:g} C"
    apart = [library for library, (other_volts, other_degrees) in libraries.items()
             if abs(float(other_volts) - volts) > 1e-3 or abs(float(other_degrees) - degrees) > 1e-3]
    return name, apart


def percent(value):
    return f"{value * 100:,.0f}%" if value >= 10 else f"{value * 100:.1f}%"


def write_table(path, run, corner, apart, table, verdicts, sram_source, parasitics, energies):
    """List table of the windows for the integration notes, with each estimate marked."""
    full = table["full"]
    rows = []
    for window in WINDOWS:
        values = table[window]
        cells_mark = " (e)" if values["default_pins"] else ""
        rows.append([WINDOW_NAMES[window],
                     f"{(values['window_ns'][1] - values['window_ns'][0]) / 1000:,.1f}",
                     f"{values['cells_mw']:.2f}{cells_mark}",
                     f"{percent(values['cells_mw'] / full['cells_mw'])}{cells_mark}",
                     verdicts.get(window, ""),
                     f"{values['sram_mw']:.3f} (e)",
                     f"{percent(values['sram_mw'] / full['sram_mw'])} (e)" if full["sram_mw"] else "none"])
    header = ["Window", "Length (us)", "Standard cells (mW)", "Of the full pass", "Limit",
              "SRAM (mW)", "Of the full pass"]
    source = f"run {run}" if run else "this build"
    lines = [f"Power of the workload windows of {source}, at the corner {corner}.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    lines.append("")
    if sram_source == "trace":
        reads = ", ".join(f"{read * 1e12:.1f} pJ a read and {write * 1e12:.1f} pJ a write in {cell} ({library})"
                          for cell, (read, write, library) in sorted(energies.items(), key=lambda item: -item[1][0]))
        sram_note = ("The SRAM figures count each macro's accesses in the trace of the memory enables from "
                     "the workload's run on the RTL, with the energy of one clock edge for each enable state "
                     "and the leakage from the macros' "
                     "Liberty at this corner. That model has no dependence on data or address, so every "
                     "SRAM figure is an estimate (e). The energy of a read or a write is the rise and fall "
                     f"power of A_CLK with the macro enabled for it: {reads}.")
    else:
        sram_note = ("The SRAM figures are the timer's, which takes the macro enables at their mean "
                     "activity as independent and uses the macros' Liberty at this corner, so every SRAM "
                     "figure is an estimate (e).")
    defaulted = [window for window in WINDOWS if table[window]["default_pins"]]
    if defaulted:
        cells_note = (f"The timer gave its default activity to some pins in the {', '.join(defaulted)} "
                      f"window, so those standard-cell figures are estimates (e).")
    else:
        cells_note = ("The timer took the simulated activity of every pin in every window, so no "
                      "standard-cell figure rests on its default activity.")
    wires = "the extracted parasitics" if parasitics else "no parasitics"
    lines += [f"The standard-cell figures come from the timer with {wires} and the activity of a "
              f"zero-delay simulation of the netlist, so glitches are not counted. {cells_note}",
              "", sram_note, ""]
    if apart:
        lines += [f"The libraries {', '.join(apart)} are at another corner than the standard cells, so the "
                  f"figures mix corners and the check fails.", ""]
    memories = table["full"]["sram_by_memory"]
    if memories:
        lines += ["SRAM power of each window by memory, in mW (e), with the macro accesses in parentheses.", "",
                  ".. list-table::", "   :header-rows: 1", "", "   * - Window"]
        lines += [f"     - {memory}" + (f" ({entry['macros']} macros)" if entry["macros"] > 1 else "")
                  for memory, entry in memories.items()]
        for window in WINDOWS:
            lines.append(f"   * - {WINDOW_NAMES[window]}")
            for memory in memories:
                entry = table[window]["sram_by_memory"].get(memory, {"mw": 0.0, "accesses": 0})
                lines.append(f"     - {entry['mw']:.3f} ({entry['accesses']:,})")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell and SRAM power of the workload's windows")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", help="extracted parasitics of the netlist")
    parser.add_argument("--top", default="warminster_acq")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", default=".", help="folder of the bench's tb/files.sh, such as the ECO's copy")
    parser.add_argument("--config", default="signoff/warminster_acq.common.toml", help="for the mode's constraints")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--sdc", action="append", help="constraints instead of the mode's")
    parser.add_argument("--liberty", action="append", help="timing libraries (default: the kit's typical)")
    parser.add_argument("--simulator", default="tools/sim_run.sh")
    parser.add_argument("--trace", nargs=2, metavar=("VCD", "LOG"),
                        help="trace of the memory enables in the workload run on the RTL, and its log")
    parser.add_argument("--activity", help="folder with WINDOW.nets.saif and workload.log from an earlier run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation and for timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--run", help="name of the run for the table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, help="clk period of the windows (default: the design's)")
    parser.add_argument("--energy-limits", nargs=2, type=float, metavar=("FULL", "SWEEP"),
                        default=(ENERGY_LIMITS_PJ["full"], ENERGY_LIMITS_PJ["sweep"]),
                        help="standard-cell energy a cycle of the full pass and the sweep, pJ")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    started = time.time()
    period_ns = args.period_ns
    if period_ns is None:
        with open(args.design) as stream:
            period_ns = float(json.load(stream)["clocks"][0]["period_ns"])
    say(f"clk period {period_ns} ns")
    energy_limits = dict(zip(("full", "sweep"), args.energy_limits))
    for path in [args.netlist, args.spef]:
        if path and not os.path.isfile(path):
            raise Failure(f"missing {path}")

    # Activity of each window
    if args.activity:
        activity_dir = os.path.abspath(args.activity)
        figures, result = read_figures(os.path.join(activity_dir, "workload.log"))
        say(f"taking the activity of an earlier run from {activity_dir} ({result or 'no result line'})")
        bounds = window_bounds(figures)
    else:
        activity_dir = out_dir
        bounds = run_simulations(args, out_dir, workload_plusargs(args.design))

    # Annotate pins
    say(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    say(f"{len(instances)} instances, {len(ports)} port bits")
    windows = []
    for window in WINDOWS:
        duration, unit, nets = read_saif_nets(os.path.join(activity_dir, f"{window}.nets.saif"))
        scale = {"1 ps": 1e-3, "1 ns": 1.0, "10 ps": 1e-2, "100 ps": 0.1}.get(unit)
        if scale is None:
            raise Failure(f"unexpected time unit {unit} in the {window} activity")
        length_ns = bounds[window][1] - bounds[window][0]
        if abs(duration * scale - length_ns) > 0.01 * length_ns + 10:
            raise Failure(f"the {window} activity lasts {duration * scale:.0f} ns, the window {length_ns} ns")
        pin_saif = os.path.join(out_dir, f"{window}.pins.saif")
        pins, missed, constants = write_pin_saif(pin_saif, duration, unit, nets, ports, instances, SCOPE.split("."))
        say(f"{window}: {length_ns} ns, {len(nets)} nets, {pins} pins annotated, {missed} pins on nets "
            f"without activity")
        if pins < MIN_ANNOTATED * (pins + missed):
            raise Failure(f"only {pins} of {pins + missed} pins of the {window} window have activity")
        windows += [window, pin_saif]

    # Time and report power
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    libraries = args.liberty or [os.path.join(kit, path) for path in KIT_LIBERTY]
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(libraries),
                       POWER_NETLIST=os.path.abspath(args.netlist), POWER_TOP=args.top,
                       POWER_SDC=" ".join(args.sdc or mode_sdc(args.config, args.mode)),
                       POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       POWER_WINDOWS=" ".join(windows), POWER_SCOPE=SCOPE.replace(".", "/"))
    say(f"reporting power in {args.sta}" + (" with parasitics" if args.spef else " without parasitics"))
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_windows.tcl")
    report = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", tcl], env=environment,
                            capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(out_dir, "power.log"), "w") as log:
        log.write(report.stdout + report.stderr)
    power = {}
    operating = {}
    annotated = 0
    unannotated = 0
    for line in report.stdout.splitlines():
        words = line.split()
        if words[:2] == ["power_windows:", "library"]:
            operating[words[2]] = words[3:]
        if words[:1] == ["saif"]:
            annotated = int(words[1])
        if words[:1] == ["unannotated"]:
            unannotated = int(words[1])
        if words[:2] == ["power_windows:", "window"]:
            values = dict(zip(words[3::2], (float(word) for word in words[4::2])))
            values["annotated"] = annotated
            values["default_pins"] = max(0, unannotated - constants)
            power[words[2]] = values
            if annotated < MIN_ANNOTATED * (annotated + unannotated - constants):
                raise Failure(f"the timer took the activity of only {annotated} of "
                              f"{annotated + unannotated - constants} pins in the {words[2]} window")
    if report.returncode != 0 or set(power) != set(WINDOWS):
        raise Failure(f"timing run failed (exit {report.returncode}), see {out_dir}/power.log")
    say(f"the timer took the activity of {annotated} of {annotated + unannotated - constants} pins in each "
        f"window, besides {constants} tied pins")
    corner, apart = corner_of(operating)
    say(f"corner {corner}")

    # Count the SRAM accesses
    # The timer takes the enables of a macro as independent, which undercounts
    # sparse accesses many times over, so the SRAM power is taken from the
    # accesses that the trace counts instead.
    sram = None
    sram_by_memory = {}
    energy_source = {}
    if args.trace:
        trace_figures, _ = read_figures(args.trace[1])
        if window_bounds(trace_figures) != bounds:
            raise Failure(f"the windows of {args.trace[1]} differ from those of the netlist run")
        macro_cells = {name.rsplit(".", 1)[0]: cell for name, cell, _ in instances if name.endswith(".u_macro")}
        energy = {}
        for library in libraries:
            for cell in set(macro_cells.values()):
                if os.path.basename(library).startswith(cell + "_"):
                    energy[cell] = access_energy(library)
                    energy_source[cell] = os.path.basename(library)
        if set(energy) != set(macro_cells.values()):
            raise Failure(f"no library for the macros {', '.join(set(macro_cells.values()) - set(energy))}")
        for cell in sorted(energy):
            states, leakage = energy[cell]
            say(f"{cell}: {states[READ] * 1e12:.1f} pJ a read, {states[WRITE] * 1e12:.1f} pJ a write, "
                f"{leakage * 1e6:.2f} uW leakage, from the A_CLK power of {energy_source[cell]}")
        say(f"counting the accesses of {len(macro_cells)} macros in {args.trace[0]}")
        counts = count_accesses(args.trace[0], bounds, set(macro_cells))
        sram = {}
        for window in WINDOWS:
            seconds = (bounds[window][1] - bounds[window][0]) * 1e-9
            watts = {}
            accesses = {}
            macros = {}
            for macro, cell in macro_cells.items():
                memory = re.sub(r"_\d+$", "", macro)
                macros[memory] = macros.get(memory, 0) + 1
                joules = sum(count * energy[cell][0][state] for (name, state), count in counts[window].items()
                             if name == macro)
                watts[memory] = watts.get(memory, 0.0) + joules / seconds + energy[cell][1]
                accesses[memory] = accesses.get(memory, 0) + sum(
                    count for (name, state), count in counts[window].items() if name == macro and state[0])
            sram[window] = sum(watts.values())
            sram_by_memory[window] = {memory: {"mw": watts[memory] * 1e3, "accesses": accesses[memory],
                                               "macros": macros[memory]} for memory in sorted(watts)}
            shares = ", ".join(f"{memory} {watts[memory] * 1e3:.3f} mW ({accesses[memory]})" for memory in sorted(watts))
            say(f"{window}: {sum(accesses.values())} macro accesses; {shares}")
    else:
        say("note: no trace of the memory enables, so the SRAM power is the timer's estimate")

    # Compare the windows
    table = {}
    say(f"{'window':<8} {'cells mW':>9} {'SRAM mW':>8} {'total mW':>9} {'clock mW':>9} {'timer SRAM mW':>14}")
    for window in WINDOWS:
        values = power[window]
        cells = values["total"] - values["macro"] - values["pad"]
        memories = sram[window] if sram else values["macro"]
        table[window] = {"cells_mw": cells * 1e3, "sram_mw": memories * 1e3,
                         "total_mw": (cells + memories) * 1e3, "clock_mw": values["clock"] * 1e3,
                         "timer_sram_mw": values["macro"] * 1e3, "window_ns": list(bounds[window]),
                         "annotated_pins": values["annotated"], "default_pins": values["default_pins"],
                         "sram_by_memory": sram_by_memory.get(window, {})}
        say(f"{window:<8} {cells * 1e3:>9.3f} {memories * 1e3:>8.3f} {(cells + memories) * 1e3:>9.3f} "
            f"{values['clock'] * 1e3:>9.3f} {values['macro'] * 1e3:>14.3f}")
    full = table["full"]["cells_mw"]
    idle_ratio = table["idle"]["cells_mw"] / full
    partial_ratio = table["partial"]["cells_mw"] / full
    heavier = max(["full", "sweep"], key=lambda window: table[window]["total_mw"])
    say(f"total power of the partial pass {table['partial']['total_mw'] / table['full']['total_mw']:.1%} "
        f"of the full pass")
    say(f"heavier of the full pass and the sweep: {heavier} ({table[heavier]['total_mw']:.3f} mW)")
    energies = {window: table[window]["cells_mw"] * period_ns for window in ENERGY_LIMITS_PJ}
    for window, energy_pj in energies.items():
        table[window]["cells_pj_per_cycle"] = energy_pj
    with open(os.path.join(out_dir, "power_windows.json"), "w") as out:
        json.dump({"run": args.run, "corner": corner, "period_ns": period_ns, "windows": table, "idle_ratio": idle_ratio,
                   "partial_ratio": partial_ratio, "heavier": heavier}, out, indent=2)

    failed = []
    if apart:
        failed.append("corner")
        say(f"FAIL corner: {', '.join(apart)} not at the corner {corner} of the standard cells")
    if idle_ratio > IDLE_LIMIT:
        failed.append("idle")
        say(f"FAIL idle: standard-cell power {idle_ratio:.1%} of the full pass, limit {IDLE_LIMIT:.0%}")
    if partial_ratio > PARTIAL_LIMIT:
        failed.append("partial")
        say(f"FAIL partial: standard-cell power {partial_ratio:.1%} of the full pass, limit {PARTIAL_LIMIT:.0%}")
    for window, limit in energy_limits.items():
        if energies[window] > limit:
            failed.append(window)
            say(f"FAIL {window}: standard-cell energy {energies[window]:.1f} pJ a cycle "
                f"({table[window]['cells_mw']:.3f} mW at {period_ns} ns), limit {limit:.1f} pJ "
                f"({limit / period_ns:.3f} mW)")

    # Write the table
    verdicts = {window: f"at most {limit:.0%}, {'fail' if window in failed else 'pass'}"
                for window, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT))}
    verdicts.update({window: f"at most {limit / period_ns:.2f} mW ({limit:.1f} pJ a cycle), "
                             f"{'fail' if window in failed else 'pass'}"
                     for window, limit in energy_limits.items()})
    table_path = os.path.join(out_dir, "table.rst")
    reads = {cell: (states[READ], states[WRITE], energy_source[cell]) for cell, (states, _) in energy.items()} \
        if sram else {}
    write_table(table_path, args.run, corner, apart, table, verdicts, "trace" if sram else "timer", bool(args.spef),
                reads)
    say(f"wrote the table to {table_path}")
    summary = (f"{'corner mixed, ' if apart else ''}idle {idle_ratio:.1%} (limit {IDLE_LIMIT:.0%}), partial {partial_ratio:.1%} "
               f"(limit {PARTIAL_LIMIT:.0%}) of {full:.3f} mW full-pass standard-cell power, "
               f"{energies['full']:.1f} and {energies['sweep']:.1f} pJ a cycle in the full pass and the sweep "
               f"(limits {energy_limits['full']:.1f} and {energy_limits['sweep']:.1f}), "
               f"{time.time() - started:.0f} s")
    say(f"{'FAIL' if failed else 'PASS'} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, subprocess.SubprocessError, tomllib.TOMLDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
