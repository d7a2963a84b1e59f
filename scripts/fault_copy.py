#!/usr/bin/env python3
"""Stuck-at fault copies of the routed netlist and their pattern simulation."""

import argparse
import concurrent.futures
import os
import random
import re
import sys
import time

import pattern_sim
from pattern_sim import Netlist, Program, Stimulus, say
from scan_shift import CannotRun, read_chains, write_file_list
from stil_reader import Stil, StilError

FAULT_COLUMNS = ["id", "instance", "pin", "stuck", "class", "cause", "unit", "pattern", "frame"]
CLASSES = {"DT", "DI", "UU", "TI", "BL", "RE", "AU", "ND"}
FRAMES = {"clk", "pclk", "rst_n", "presetn"}
OUTPUT_PINS = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \(")
NET = re.compile(r"\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'b[01]")
FRAME_QUOTA = 3
PIN_QUOTA = 3


def spell(net):
    """End an escaped name with the space that closes it."""
    return f"{net} " if net.startswith("\\") else net


class Fault:
    def __init__(self, fields, line):
        values = dict(zip(FAULT_COLUMNS, fields))
        self.id = values["id"]
        self.instance = values["instance"]
        self.pin = values["pin"]
        self.stuck = values["stuck"]
        self.kind = values["class"]
        self.cause = values["cause"]
        self.unit = values["unit"]
        self.pattern = None if values["pattern"] == "-" else int(values["pattern"])
        self.frame = values["frame"]
        self.line = line

    @property
    def name(self):
        return f"{self.id} {self.instance}/{self.pin} stuck-at-{self.stuck}"


def read_faults(path):
    """Read the fault list, failing on any line it cannot take."""
    if not os.path.isfile(path):
        raise CannotRun(f"fault list {path} is missing")
    faults = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != FAULT_COLUMNS:
            raise CannotRun(f"{path}: header is {header}, expected {FAULT_COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FAULT_COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(fields)} columns")
            try:
                fault = Fault(fields, number)
            except ValueError:
                raise CannotRun(f"{path}:{number}: pattern '{fields[7]}' is not a number")
            if fault.stuck not in ("0", "1") or fault.kind not in CLASSES:
                raise CannotRun(f"{path}:{number}: stuck '{fault.stuck}' or class '{fault.kind}' unknown")
            if fault.kind == "DT" and (fault.pattern is None or fault.frame not in FRAMES):
                raise CannotRun(f"{path}:{number}: a detected fault needs a pattern and a frame")
            faults.append(fault)
    if not faults:
        raise CannotRun(f"{path} lists no fault")
    return faults


# Netlist blocks
class Cells:
    """Every instance of the netlist with its line span and pin connections."""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.readlines()
        self.path = path
        self.spans = {}
        self.types = {}
        self.loads = {}
        self.drivers = {}
        start = None
        for index, line in enumerate(self.lines):
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "assign"):
                start = index
                name = match.group(2).strip().lstrip("\\")
                self.types[name] = match.group(1)
            if start is not None and line.rstrip().endswith(");"):
                self.spans[name] = (start, index + 1)
                start = None
        for name in self.spans:
            for pin, nets in self.pins(name).items():
                for net in nets:
                    table = self.drivers if self.is_output(name, pin) else self.loads
                    table.setdefault(net, []).append((name, pin))
        self.header_end = next(i for i, line in enumerate(self.lines) if line.startswith(" wire "))

    def block(self, name):
        start, end = self.spans[name]
        return "".join(self.lines[start:end])

    def pins(self, name):
        """Map each pin to its nets, bit 0 last as in a concatenation."""
        text = self.block(name)
        text = text[INSTANCE.match(text).end():]
        pins = {}
        for match in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text):
            pin, expression = match.groups()
            if expression.startswith("{"):
                pins[pin] = [item.group().strip() for item in NET.finditer(expression[1:-1])]
            else:
                pins[pin] = [expression.strip()] if expression.strip() else []
        return pins

    def is_output(self, name, pin):
        return pin.split("[")[0] in OUTPUT_PINS

    def is_flop(self, name):
        return re.match(r"^sg13g2_s?dfrbpq_\d+$", self.types.get(name, "")) is not None

    def is_gate(self, name):
        return self.types.get(name, "").startswith("sg13g2_slgcp")

    def scan_enable_tree(self, port="scan_en"):
        """Return the buffers and inverters fed from the scan enable, each with its polarity."""
        tree = {}
        nets = [(port, 0)]
        while nets:
            net, inverted = nets.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.types[name]
                if name in tree or not (BUFFERS.match(kind) or INVERTERS.match(kind)):
                    continue
                flip = inverted ^ (INVERTERS.match(kind) is not None)
                tree[name] = inverted
                for output_pin, output_nets in self.pins(name).items():
                    if self.is_output(name, output_pin):
                        nets.extend((output_net, flip) for output_net in output_nets)
        return tree

    def write_copy(self, fault, path):
        """Write the netlist with one stuck-at fault."""
        if fault.instance not in self.spans:
            raise CannotRun(f"fault {fault.name}: no instance {fault.instance} in the netlist")
        start, end = self.spans[fault.instance]
        text = "".join(self.lines[start:end])
        base, _, index = fault.pin.partition("[")
        pins = self.pins(fault.instance)
        if base not in pins:
            raise CannotRun(f"fault {fault.name}: {self.types[fault.instance]} {fault.instance} has no pin {base}")
        nets = pins[base]
        if index:
            bit = int(index.rstrip("]"))
            if bit >= len(nets):
                raise CannotRun(f"fault {fault.name}: pin {base} has {len(nets)} bits")
            position = len(nets) - 1 - bit
        elif len(nets) != 1:
            raise CannotRun(f"fault {fault.name}: pin {base} carries {len(nets)} nets")
        else:
            position = 0
        net = nets[position]
        constant = f"1'b{fault.stuck}"
        extra_wire = []
        extra_assign = []
        if self.is_output(fault.instance, base):
            if re.fullmatch(r"\d+'b[01]", net):
                raise CannotRun(f"fault {fault.name}: output pin {fault.pin} drives a constant")
            replacement = "fault_open"
            extra_wire = [" wire fault_open;\n"]
            extra_assign = [f" assign {spell(net)} = {constant};\n"]
        else:
            replacement = constant
        nets[position] = replacement
        spelled = [spell(item) for item in nets]
        connection = spelled[0] if len(nets) == 1 and not index else "{" + ",\n    ".join(spelled) + "}"
        pattern = re.compile(r"\." + re.escape(base) + r"\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        matches = list(pattern.finditer(text, INSTANCE.match(text).end()))
        if len(matches) != 1:
            raise CannotRun(f"fault {fault.name}: pin {base} appears {len(matches)} times")
        match = matches[0]
        text = text[:match.start()] + f".{base}({connection})" + text[match.end():]
        end_module = max(i for i, line in enumerate(self.lines) if line.startswith("endmodule"))
        with open(path, "w") as stream:
            stream.writelines(self.lines[:self.header_end])
            stream.writelines(extra_wire)
            stream.writelines(self.lines[self.header_end:start])
            stream.write(text)
            stream.writelines(self.lines[end:end_module])
            stream.writelines(extra_assign)
            stream.writelines(self.lines[end_module:])
        return net


# Draw
def scan_path_only(cells, fault):
    """Tell whether a fault sits where only the shift path sees it."""
    if fault.pin == "SCD":
        return True
    if not cells.is_output(fault.instance, fault.pin.split("[")[0]):
        return False
    nets = cells.pins(fault.instance).get(fault.pin.split("[")[0], [])
    sinks = [sink for net in nets for sink in cells.loads.get(net, [])]
    return bool(sinks) and all(pin == "SCD" for _, pin in sinks)


def draw(faults, cells, count, seed):
    """Draw detected faults across units and frames, with each required kind.

    The three scan enables stuck at 1 are one on a flop, one on a clock
    gate and one in the scan_en tree.
    """
    generator = random.Random(seed)
    tree = cells.scan_enable_tree()
    detected = [fault for fault in faults if fault.kind == "DT" and fault.instance in cells.spans
                and not scan_path_only(cells, fault)]
    if not detected:
        raise CannotRun("the fault list holds no detected fault on a cell of the netlist")

    def scan_enable_tree_high(fault):
        if fault.stuck != "1" or fault.instance not in tree:
            return False
        inverted = tree[fault.instance]
        if cells.is_output(fault.instance, fault.pin):
            inverted ^= INVERTERS.match(cells.types[fault.instance]) is not None
        return not inverted

    kinds = [
        ("flop SCE stuck at 1", lambda f: f.stuck == "1" and f.pin == "SCE" and cells.is_flop(f.instance), 1),
        ("gate SCE stuck at 1", lambda f: f.stuck == "1" and f.pin == "SCE" and cells.is_gate(f.instance), 1),
        ("scan_en tree at 1", scan_enable_tree_high, 1),
        ("reset frame", lambda f: f.frame in ("rst_n", "presetn"), FRAME_QUOTA),
        ("pclk frame", lambda f: f.frame == "pclk", FRAME_QUOTA),
        ("flop D", lambda f: f.pin == "D" and cells.is_flop(f.instance), PIN_QUOTA),
        ("flop RESET_B", lambda f: f.pin == "RESET_B" and cells.is_flop(f.instance), PIN_QUOTA),
        ("clock gate GATE", lambda f: f.pin == "GATE" and cells.is_gate(f.instance), PIN_QUOTA),
    ]
    chosen = []
    reasons = {}
    for label, test, quota in kinds:
        pool = [fault for fault in detected if test(fault)]
        have = [fault for fault in chosen if test(fault)]
        pool = [fault for fault in pool if fault not in chosen]
        take = generator.sample(pool, min(max(quota - len(have), 0), len(pool)))
        if len(have) + len(take) < quota:
            raise CannotRun(f"the fault list has {len(have) + len(pool)} detected faults of kind '{label}', "
                            f"{quota} are needed")
        for fault in take:
            chosen.append(fault)
            reasons[fault.id] = label

    # Spread the rest over units and frames
    strata = {}
    for fault in detected:
        if fault not in chosen:
            strata.setdefault((fault.unit, fault.frame), []).append(fault)
    for faults_in in strata.values():
        generator.shuffle(faults_in)
    keys = sorted(strata)
    generator.shuffle(keys)
    while len(chosen) < count and any(strata.values()):
        for key in keys:
            if strata[key] and len(chosen) < count:
                fault = strata[key].pop()
                chosen.append(fault)
                reasons[fault.id] = "spread"
    return chosen, reasons


# Simulation of the copies
class Bench:
    """The parallel stimulus and wiring, written once for every copy."""

    def __init__(self, args):
        self.simulator = args.simulator
        self.timeout = args.timeout
        say(f"reading {args.patterns}")
        self.stil = Stil(args.patterns)
        chains = read_chains(args.chains)
        netlist = Netlist(args.netlist)
        self.program = Program(self.stil)
        problems = pattern_sim.check_structure(self.stil, chains, netlist)
        if problems:
            raise CannotRun(f"the patterns do not fit the netlist: {problems[0]}")
        os.makedirs(args.work, exist_ok=True)
        self.stimulus = Stimulus(os.path.join(args.work, "parallel.stimulus"))
        pattern_sim.write_parallel(self.program, self.stimulus)
        self.stimulus.close()
        self.design = os.path.join(args.work, "pattern_sim_design.sv")
        pattern_sim.write_design(self.design, self.stil, self.program, netlist, "pins")
        say(f"faults: {len(self.stimulus.records)} records of {len(self.program.units) - 1} patterns written")

    def run(self, netlist, work):
        loaded = os.path.join(work, "netlist_load.v")
        pattern_sim.write_load_netlist(netlist, loaded, self.program)
        file_list = os.path.join(work, "files.f")
        write_file_list(file_list, loaded, (self.design, pattern_sim.TESTBENCH))
        results = os.path.join(work, "parallel.results")
        command = pattern_sim.simulator_command(self.simulator, self.stil, file_list, self.stimulus, results,
                                                stop_at_first=True)
        output, seconds = pattern_sim.simulate(command, os.path.join(work, "parallel.log"), self.timeout,
                                               echo=False)
        return pattern_sim.collect(output, results, self.stimulus, self.program, self.stil), seconds


def run_fault(bench, cells, fault, work, keep):
    """Simulate one copy and return its outcome."""
    folder = os.path.join(work, re.sub(r"[^A-Za-z0-9_.-]", "_", fault.id))
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    start = time.monotonic()
    try:
        cells.write_copy(fault, netlist)
        result, seconds = bench.run(netlist, folder)
    except CannotRun as error:
        return {"fault": fault, "outcome": "error", "detail": str(error), "seconds": time.monotonic() - start}
    finally:
        for path in (netlist, os.path.join(folder, "netlist_load.v")):
            if not keep and os.path.exists(path):
                os.remove(path)
    if result["mismatches"] == 0:
        return {"fault": fault, "outcome": "PASSED", "detail": f"{result['compared']} bits matched",
                "seconds": seconds}
    first = result["listed"][0] if result["listed"] else ("?", "?", "?", "?", "")
    return {"fault": fault, "outcome": "detected", "first": first[0], "place": first[1], "seconds": seconds,
            "detail": f"{result['mismatches']} bits differ in the first failing record"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command and its options")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True, help="fault list of the pattern generator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=56, help="faults to draw")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--jobs", type=int, default=2, help="copies simulated at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one copy")
    parser.add_argument("--keep", action="store_true", help="keep the netlist copies")
    parser.add_argument("--listed", action="store_true", help="simulate every detected fault of the list, undrawn")
    args = parser.parse_args()

    try:
        # Draw the faults
        start = time.monotonic()
        faults = read_faults(args.faults)
        say(f"faults: {len(faults)} in {args.faults}, {sum(f.kind == 'DT' for f in faults)} detected")
        cells = Cells(args.netlist)
        if args.listed:
            chosen = [fault for fault in faults if fault.kind == "DT"]
            reasons = {fault.id: "listed" for fault in chosen}
        else:
            chosen, reasons = draw(faults, cells, args.count, args.seed)
            if len(chosen) < 50:
                raise CannotRun(f"only {len(chosen)} detected faults could be drawn, 50 are needed")
        say(f"faults: took {len(chosen)}{'' if args.listed else f' with seed {args.seed}'}, "
            f"{len({f.unit for f in chosen})} units, frames "
            + " ".join(f"{frame} {sum(f.frame == frame for f in chosen)}" for frame in sorted(FRAMES)))

        # Simulate every copy
        bench = Bench(args)
        say(f"faults: simulating {len(chosen)} copies, {args.jobs} at a time, each stopping at its first "
            f"failing record")
        outcomes = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_fault, bench, cells, fault, args.work, args.keep) for fault in chosen]
            for future in concurrent.futures.as_completed(futures):
                outcome = future.result()
                outcomes.append(outcome)
                fault = outcome["fault"]
                say(f"faults: {len(outcomes):3d}/{len(chosen)} {fault.name}: {outcome['outcome']} "
                    f"{('at ' + outcome['first']) if outcome['outcome'] == 'detected' else outcome['detail']} "
                    f"({outcome['seconds']:.0f} s)")
        elapsed = time.monotonic() - start
    except (CannotRun, StilError, OSError) as error:
        say(f"ERROR {error}")
        say("FAIL, the fault check could not run")
        return 2

    # Report
    order = {fault.id: i for i, fault in enumerate(chosen)}
    outcomes.sort(key=lambda outcome: order[outcome["fault"].id])
    say("faults:  id        stuck  frame    listed       first fail   result    drawn as              "
        "verdict  instance/pin")
    failures = 0
    earlier = 0
    later = 0
    for outcome in outcomes:
        fault = outcome["fault"]
        first = outcome.get("first", "-")
        listed = f"pattern {fault.pattern}"
        verdict = "pass" if outcome["outcome"] == "detected" else "FAIL"
        if outcome["outcome"] == "detected" and first != listed:
            if first.startswith("pattern ") and int(first.split()[1]) > fault.pattern:
                later += 1
                verdict = "FAIL"
            else:
                earlier += 1
        failures += verdict == "FAIL"
        say(f"faults:  {fault.id:8s}  {fault.stuck:5s}  {fault.frame:7s}  {listed:11s}  {first:11s}  "
            f"{outcome['outcome']:8s}  {reasons[fault.id]:20s}  {verdict:7s}  {fault.instance}/{fault.pin}")
    # Hold the first failing pattern against the fault list
    # A copy may fail before its listed pattern, at the chain test or where
    # the generator's fault model is coarser than the cells, but the listed
    # pattern itself must fail it.
    if earlier:
        say(f"faults: {earlier} copies fail before the pattern that the fault list gives")
    if later:
        say(f"faults: {later} copies pass the pattern that the fault list says detects them")
    if failures:
        say(f"FAIL, {failures} of {len(outcomes)} fault copies were not detected as the fault list says "
            f"({elapsed:.0f} s)")
        return 1
    say(f"PASS, all {len(outcomes)} fault copies fail the pattern simulation ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
