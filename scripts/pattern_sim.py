#!/usr/bin/env python3
"""Stuck-at pattern simulation of the routed warminster_acq."""

import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

from scan_shift import CannotRun, read_chains, verilog_name, write_file_list
from stil_reader import OUTPUT_STATES, Stil, StilError, pattern_number

HERE = os.path.dirname(os.path.abspath(__file__))
PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]
TESTBENCH = os.path.join(HERE, "pattern_sim_tb.sv")
DESIGN = "warminster_acq"
LISTED = 20
SERIAL_PATTERNS = 16

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \(")
SCAN_DATA = re.compile(r"\.SCD\((\\\S+ |[^\s()]+)\s*\)")
MISMATCH = re.compile(r"^pattern_sim_tb: mismatch record (\d+) (output|cell) (\d+) expected (\S) got (\S)$")
DONE = re.compile(r"^pattern_sim_tb: done, (\d+) records, (\d+) bits compared, (\d+) mismatches(, stopped .*)?$")


class Mismatch(Exception):
    """The patterns do not fit the netlist or its chains."""


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def file_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Netlist
class Netlist:
    """Ports and cells of the flat routed netlist."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CannotRun(f"netlist {path} is missing")
        self.path = path
        self.ports = {}
        self.cells = {}
        in_module = False
        with open(path) as stream:
            for line in stream:
                if line.startswith("module "):
                    if in_module:
                        raise CannotRun(f"{path} holds more than one module")
                    in_module = True
                    if line.split()[1].split("(")[0] != DESIGN:
                        raise CannotRun(f"{path} holds module {line.split()[1]}, expected {DESIGN}")
                    continue
                port = PORT.match(line)
                if port:
                    direction, high, low, name = port.groups()
                    self.ports[name] = (direction, int(high) if high else None, int(low) if low else None)
                    continue
                instance = INSTANCE.match(line)
                if instance:
                    self.cells[instance.group(2).strip().lstrip("\\")] = instance.group(1)
        if not self.ports or not self.cells:
            raise CannotRun(f"{path} has no ports or no cells")

    def port_bits(self, direction):
        bits = []
        for name, (kind, high, low) in self.ports.items():
            if kind != direction:
                continue
            if high is None:
                bits.append(name)
            else:
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        return bits


# Structure checks
def check_structure(stil, chains, netlist):
    """Hold the pattern file's signals and chains against the netlist and the chain order file."""
    problems = []
    for direction, signals in (("input", stil.inputs), ("output", stil.outputs)):
        expected = set(netlist.port_bits(direction))
        missing = sorted(expected - set(signals))
        extra = sorted(set(signals) - expected)
        if missing:
            problems.append(f"the pattern file lacks the {direction}s {' '.join(missing[:8])}")
        if extra:
            problems.append(f"the pattern file has {direction}s that the netlist lacks: {' '.join(extra[:8])}")
    if len(stil.chains) != len(chains):
        problems.append(f"the pattern file has {len(stil.chains)} chains, the layout {len(chains)}")
    for chain in stil.chains:
        match = re.fullmatch(r"chain(\d+)", chain.name)
        index = int(match.group(1)) if match else None
        if index not in chains:
            problems.append(f"chain {chain.name} has no counterpart in the chain order file")
            continue
        layout = chains[index]
        layout_cells = [name.replace("\\", "") for name in layout["flops"]]
        if chain.scan_in != f"scan_in[{index}]" or chain.scan_out != f"scan_out[{index}]":
            problems.append(f"chain {chain.name} runs from {chain.scan_in} to {chain.scan_out}")
        if chain.clock != layout["clock"]:
            problems.append(f"chain {chain.name} is clocked by {chain.clock}, in the layout by {layout['clock']}")
        if chain.length != len(layout_cells):
            problems.append(f"chain {chain.name} has {chain.length} cells, the layout's chain {index} has "
                            f"{len(layout_cells)}")
        for position, (cell, expected) in enumerate(zip(chain.cells, layout_cells)):
            if cell != expected:
                problems.append(f"chain {chain.name} cell {position} is {cell}, the layout has {expected}")
                break
        for cell in chain.cells:
            kind = netlist.cells.get(cell)
            if kind is None or not kind.startswith("sg13g2_sdf"):
                problems.append(f"chain {chain.name} cell {cell} is {'a ' + kind if kind else 'not in the netlist'}, "
                                f"not a scan flop")
                break
    return problems


# Expansion of the pattern file
class Unit:
    """A pattern or the chain test: its load, procedures and unload."""

    def __init__(self, label, load_call):
        self.label = label
        self.number = pattern_number(label)
        self.load_call = load_call
        self.procedure_calls = []
        self.unload_call = None

    @property
    def name(self):
        return f"pattern {self.number}" if self.number is not None else self.label.replace("_", " ")


class Program:
    """Turns the calls of the pattern file into tester cycles."""

    def __init__(self, stil):
        self.stil = stil
        self.input_index = {name: i for i, name in enumerate(stil.inputs)}
        self.output_index = {name: i for i, name in enumerate(stil.outputs)}
        self.chain_of_pin = {chain.scan_in: chain for chain in stil.chains}
        self.chain_of_pin.update({chain.scan_out: chain for chain in stil.chains})
        self.load_procedures = {name for name, steps in stil.procedures.items()
                                if any(step.kind == "Shift" for step in steps)}
        self.cell_offset = {}
        self.cell_names = []
        for chain in stil.chains:
            self.cell_offset[chain.name] = len(self.cell_names)
            self.cell_names.extend(chain.cells)
        self.cells = len(self.cell_names)
        self.units = self.split_units()

    def split_units(self):
        """Group each load with the procedures after it, and give it the next load's unload."""
        units = []
        for call in self.stil.calls:
            if call.procedure in self.load_procedures:
                if units:
                    units[-1].unload_call = call
                units.append(Unit(call.label or "", call))
            elif not units:
                raise StilError(f"{self.stil.path}: procedure {call.procedure} is called before the first load")
            else:
                units[-1].procedure_calls.append(call)
        if len(units) < 2:
            raise StilError(f"{self.stil.path}: fewer than two loads")
        if units[0].label != "chain_test" or units[0].procedure_calls:
            raise StilError(f"{self.stil.path}: the first load is not a chain test without capture")
        if units[-1].label != "end" or units[-1].procedure_calls:
            raise StilError(f"{self.stil.path}: the last load is not an unload labelled end")
        for expected, unit in enumerate(units[1:-1]):
            if unit.number != expected:
                raise StilError(f"{self.stil.path}: load '{unit.label}' where pattern {expected} is expected")
            if not unit.procedure_calls:
                raise StilError(f"{self.stil.path}: pattern {expected} calls no capture or reset procedure")
        units.pop()
        return units

    # Signal states
    def assign(self, state, assignment, call, shift):
        """Set the waveform characters of one assignment, taking data from the call."""
        stil = self.stil
        members = stil.members(assignment.name)
        value = assignment.value
        if value == "#":
            data = call.data.get(assignment.name)
            role = stil.group_lengths.get(assignment.name, (None, None))[0]
            if role:
                length = stil.group_lengths[assignment.name][1]
                if shift is None:
                    raise StilError(f"{stil.path}: scan data of {assignment.name} used outside a Shift")
                if role == "ScanIn":
                    padding = stil.shift_cycles - length
                    value = "0" if data is None or shift < padding else data.value[shift - padding]
                else:
                    value = "X" if data is None or shift >= length else data.value[shift]
            else:
                if data is None:
                    raise StilError(f"{stil.path}: call of {call.procedure} ({call.label or 'unlabelled'}) "
                                    f"gives no data for {assignment.name}")
                value = data.value
        for member, character in zip(members, value):
            if member in self.input_index:
                if character == "P" and member not in stil.pulsed:
                    raise StilError(f"{stil.path}: {member} is pulsed but has no pulse waveform")
                state[0][self.input_index[member]] = character
            else:
                state[1][self.output_index[member]] = character

    def snapshot(self, state, call):
        if None in state[0]:
            missing = self.stil.inputs[state[0].index(None)]
            raise StilError(f"{self.stil.path}: input {missing} has no value in the call of {call.procedure}")
        return "".join(state[0]), "".join(state[1])

    def cycles(self, call, inputs, shift_cycles=None):
        """Yield (step, shift cycle, inputs, outputs) for each cycle of a call.

        Inputs carry over from the call before. Outputs start unstrobed in
        every call, so a strobe never leaks from one procedure into the next.
        """
        state = [list(inputs), ["X"] * len(self.stil.outputs)]
        for number, step in enumerate(self.stil.procedures[call.procedure]):
            if step.kind == "C":
                for assignment in step.assignments:
                    self.assign(state, assignment, call, None)
            elif step.kind == "V":
                for assignment in step.assignments:
                    self.assign(state, assignment, call, None)
                yield number, None, *self.snapshot(state, call)
            else:
                for shift in shift_cycles if shift_cycles is not None else range(self.stil.shift_cycles):
                    for assignment in step.assignments:
                        self.assign(state, assignment, call, shift)
                    yield number, shift, *self.snapshot(state, call)

    # Chain data
    def chain_bits(self, call, role):
        """Return a unit's load or unload as one character per cell, in cell order."""
        bits = ["x"] * self.cells if role == "ScanOut" else ["0"] * self.cells
        for chain in self.stil.chains:
            pin = chain.scan_in if role == "ScanIn" else chain.scan_out
            group = self.stil.scan_group[pin]
            data = call.data.get(group) if call is not None else None
            if data is None:
                continue
            offset = self.cell_offset[chain.name]
            for position in range(chain.length):
                character = data.value[chain.length - 1 - position]
                bits[offset + position] = OUTPUT_STATES[character] if role == "ScanOut" else character
        return bits

    def unload_points(self):
        """Name where each cell's bit leaves it: the next cell's index, or the chain's scan_out."""
        points = []
        for chain in self.stil.chains:
            offset = self.cell_offset[chain.name]
            points += [offset + position + 1 for position in range(chain.length - 1)] + [chain.scan_out]
        return points

    def cell_name(self, index):
        for chain in self.stil.chains:
            offset = self.cell_offset[chain.name]
            if offset <= index < offset + chain.length:
                return f"{chain.name} cell {index - offset} {chain.cells[index - offset]}"
        return f"cell {index}"


# Stimulus
def vector(characters):
    """Write a bit list so that bit 0 is the first element."""
    return "".join(reversed(characters))


def input_vectors(inputs):
    return vector(["1" if c == "1" else "0" for c in inputs]), vector(["1" if c == "P" else "0" for c in inputs])


def output_vectors(outputs):
    return vector(["1" if c in "LH" else "0" for c in outputs]), vector(["1" if c == "H" else "0" for c in outputs])


def cell_vectors(bits):
    return vector(["0" if b == "x" else "1" for b in bits]), vector(["1" if b == "1" else "0" for b in bits])


class Stimulus:
    """Records for the testbench and what each compared bit stands for."""

    def __init__(self, path):
        self.path = path
        self.stream = open(path, "w")
        self.records = []

    def add(self, kind, fields, unit, context):
        self.stream.write(f"{kind} {' '.join(fields)}\n")
        self.records.append((unit, context))

    def close(self):
        self.stream.close()


def serial_units(program, patterns):
    """Pick the chain test and the first patterns, then the first pattern of each procedure they lack."""
    first = program.units[:patterns + 1]
    seen = {call.procedure for unit in first for call in unit.procedure_calls}
    added = []
    for unit in program.units[patterns + 1:]:
        procedures = {call.procedure for call in unit.procedure_calls}
        if procedures - seen:
            added.append(unit)
            seen |= procedures
    return first, added


def write_serial(program, stimulus, patterns):
    """Shift every load and unload through the chains, as the tester does.

    A pattern added for its procedure starts from the unload of the pattern
    before it, which this run never loaded, so that unload is not compared.
    """
    stil = program.stil
    inputs = [None] * len(stil.inputs)
    first, added = serial_units(program, patterns)
    for run in [first] + [[unit] for unit in added]:
        for index, unit in enumerate(run):
            calls = [(unit.load_call, run[index - 1] if index else None)]
            calls += [(call, unit) for call in unit.procedure_calls]
            if index == len(run) - 1:
                calls.append((unit.unload_call, unit))
            for call, owner in calls:
                for step, shift, inputs_now, outputs in program.cycles(call, inputs):
                    level, pulse = input_vectors(inputs_now)
                    care, value = output_vectors(outputs if owner is not None else "X" * len(outputs))
                    stimulus.add(2, (level, pulse, care, value), owner, ("shift", shift) if shift is not None
                                 else ("cycle", f"{call.procedure} V{step}"))
                    inputs = list(inputs_now)
    for unit in added:
        say(f"serial: pattern {unit.number} added, the first to call "
            f"{' and '.join(call.procedure for call in unit.procedure_calls)}")
    return first + added


def write_parallel(program, stimulus):
    """Load each pattern through the scan data pins, then play its procedures."""
    stil = program.stil
    inputs = [None] * len(stil.inputs)
    last = stil.shift_cycles - 1
    previous = None
    for index, unit in enumerate(program.units):
        call = unit.load_call
        first = list(program.cycles(call, inputs, [0]))
        if len(first) != 1:
            raise StilError(f"{stil.path}: procedure {call.procedure} has cycles outside its Shift")
        shift_inputs = list(first[0][2])
        for name in stil.inputs:
            if stil.signals[name][1] == "ScanIn":
                shift_inputs[program.input_index[name]] = "0"
        level, pulse = input_vectors(shift_inputs)
        load = vector(program.chain_bits(call, "ScanIn"))
        care, value = cell_vectors(program.chain_bits(call, "ScanOut") if previous else ["x"] * program.cells)
        stimulus.add(1, (level, pulse, load, care, value), previous, ("unload", None))
        inputs = list(list(program.cycles(call, inputs, [last]))[0][2])
        for procedure_call in unit.procedure_calls:
            for step, shift, inputs_now, outputs in program.cycles(procedure_call, inputs):
                level, pulse = input_vectors(inputs_now)
                care, value = output_vectors(outputs)
                stimulus.add(2, (level, pulse, care, value), unit, ("cycle", f"{procedure_call.procedure} V{step}"))
                inputs = list(inputs_now)
        previous = unit
        if (index + 1) % 500 == 0:
            say(f"parallel: {index + 1} of {len(program.units)} loads written")
    first = list(program.cycles(previous.unload_call, inputs, [0]))[0]
    level, _ = input_vectors(first[2])
    care, value = cell_vectors(program.chain_bits(previous.unload_call, "ScanOut"))
    stimulus.add(3, (level, care, value), previous, ("unload", None))
    return program.units


# Design wrapper
def write_load_netlist(source, path, program):
    """Copy the netlist with a load multiplexer in front of each chain cell's scan data pin.

    The copy gains three ports. While pattern_loading is 1 every chain cell
    sees its bit of pattern_load at its scan data pin, and at 0 the net it
    has in the layout. pattern_unload carries each cell's bit where the
    shift would take it, at the next cell's scan data pin or at scan_out,
    so a fault on the cell's output or on its shift path shows in that bit.
    """
    index = {verilog_name(cell): i for i, cell in enumerate(program.cell_names)}
    scan_data = [None] * program.cells
    instance = None
    with open(source) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            instance = index.get(match.group(2))
        if instance is None:
            continue
        found = SCAN_DATA.search(line)
        if found:
            scan_data[instance] = found.group(1)
            lines[number] = SCAN_DATA.sub(f".SCD(pattern_scan_data[{instance}])", line)
        if line.rstrip().endswith(");"):
            instance = None
    for i in range(program.cells):
        if scan_data[i] is None:
            raise CannotRun(f"chain cell {program.cell_names[i]} has no connected SCD pin in {source}")
    observed = [scan_data[point] if isinstance(point, int) else point for point in program.unload_points()]

    # Add the ports and the multiplexers
    last = program.cells - 1
    header = next(i for i, line in enumerate(lines) if line.startswith(f"module {DESIGN} ("))
    lines[header] = lines[header].replace("(", "(pattern_loading,\n    pattern_load,\n    pattern_unload,\n    ", 1)
    first_port = next(i for i, line in enumerate(lines) if PORT.match(line))
    lines[first_port:first_port] = [" input pattern_loading;\n", f" input [{last}:0] pattern_load;\n",
                                    f" output [{last}:0] pattern_unload;\n",
                                    f" wire [{last}:0] pattern_scan_data;\n"]
    end = max(i for i, line in enumerate(lines) if line.startswith("endmodule"))
    lines[end:end] = ([f" assign pattern_scan_data[{i}] = pattern_loading ? pattern_load[{i}] : {net};\n"
                       for i, net in enumerate(scan_data)]
                      + [f" assign pattern_unload[{i}] = {net};\n" for i, net in enumerate(observed)])
    with open(path, "w") as stream:
        stream.writelines(lines)


def write_design(path, stil, program, netlist, load):
    """Write the sizes, the instance and the load and unload of every chain cell."""
    lines = ["// Pattern simulation wiring of the routed netlist", "",
             "package pattern_sim_sizes;",
             f"  localparam int INPUTS = {len(stil.inputs)};",
             f"  localparam int OUTPUTS = {len(stil.outputs)};",
             f"  localparam int CELLS = {program.cells};",
             "endpackage", "",
             "module pattern_sim_design (",
             f"  input  logic [{len(stil.inputs) - 1}:0] drive,",
             f"  output wire  [{len(stil.outputs) - 1}:0] sense,",
             f"  input  logic [{program.cells - 1}:0] load,",
             f"  output wire  [{program.cells - 1}:0] unload",
             ");", "",
             "  logic loading = 1'b0;", ""]

    # Connect the ports bit by bit
    connections = []
    if load == "pins":
        connections += ["    .pattern_loading(loading)", "    .pattern_load(load)", "    .pattern_unload(unload)"]
    for name, (direction, high, low) in netlist.ports.items():
        source = "drive" if direction == "input" else "sense"
        index = program.input_index if direction == "input" else program.output_index
        if high is None:
            connections.append(f"    .{name}({source}[{index[name]}])")
        else:
            step = -1 if high >= low else 1
            bits = ", ".join(f"{source}[{index[f'{name}[{i}]']}]" for i in range(high, low + step, step))
            connections.append(f"    .{name}({{{bits}}})")
    lines += [f"  {DESIGN} dut (", ",\n".join(connections), "  );", ""]
    names = [verilog_name(cell) for cell in program.cell_names]

    # Read every chain cell
    # The serial mode reads the cells through scan_out alone and leaves the
    # references out, since each one slows every cycle of the simulation.
    if load == "force":
        for i, point in enumerate(program.unload_points()):
            source = f"dut.{names[point]}.SCD" if isinstance(point, int) else f"dut.{point}"
            lines.append(f"  assign unload[{i}] = {source};")
    elif load == "serial":
        lines.append("  assign unload = '0;")
    lines.append("")

    # Load and release the scan data pins
    # The cell models keep their state in a primitive, so a load goes in
    # through the scan data pin and a clock edge, never by forcing Q. Every
    # net that a force names slows each cycle of the simulator, and the
    # simulator joins a port to the net outside it, so a force on a scan
    # data pin also holds the Q net of the cell before. The load multiplexers
    # of the netlist copy do the same at the pin alone and ten times faster.
    lines += ["  task force_load();", "    loading = 1'b1;"]
    lines += [f"    force dut.{name}.SCD = load[{i}];" for i, name in enumerate(names) if load == "force"]
    lines += ["  endtask", "", "  task release_load();", "    loading = 1'b0;"]
    lines += [f"    release dut.{name}.SCD;" for name in names if load == "force"]
    lines += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Simulation
def simulate(command, log_path, timeout, echo=True):
    """Run the simulator and return its output and the seconds it took."""
    output = []
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            raise CannotRun(f"the simulator did not start: {error}")

        # Stop the whole process group at the time limit
        expired = []

        def expire():
            expired.append(True)
            os.killpg(process.pid, signal.SIGKILL)
        timer = threading.Timer(timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip("\n"))
            if echo and line.startswith("pattern_sim_tb:") and not MISMATCH.match(line.rstrip("\n")):
                print(line.rstrip("\n"), flush=True)
        status = process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    if expired:
        raise CannotRun(f"the simulator was stopped after {seconds:.0f} s (limit {timeout} s)")
    if status != 0:
        tail = "\n".join(output[-15:])
        raise CannotRun(f"the simulator exited with {status}, see {log_path}:\n{tail}")
    return output, seconds


def simulator_command(simulator, stil, file_list, stimulus, results, record=None, stop_at_first=False):
    command = shlex.split(simulator) + ["-f", file_list, "--top", "pattern_sim_tb"]
    command += [f"+stimulus={stimulus.path}", f"+results={results}", f"+records={len(stimulus.records)}"]
    picoseconds = {"apply": stil.apply, "strobe": stil.strobe, "rise": stil.pulse[0], "fall": stil.pulse[1],
                   "period": stil.period}
    command += [f"+{name}_ps={round(value * 1000)}" for name, value in picoseconds.items()]
    if record:
        command.append(f"+record={record}")
    if stop_at_first:
        command.append("+stop_at_first")
    return command


def collect(output, results_path, stimulus, program, stil):
    """Tally the testbench's counts by pattern and name its mismatches."""
    done = [DONE.match(line) for line in output if DONE.match(line)]
    if len(done) != 1:
        raise CannotRun("the testbench did not report its end")
    records, compared, mismatches = (int(done[0].group(i)) for i in (1, 2, 3))
    stopped = bool(done[0].group(4))
    if not stopped and records != len(stimulus.records):
        raise CannotRun(f"the testbench played {records} records of {len(stimulus.records)}")

    # Tally by unit
    by_unit = {}
    total_compared = 0
    total_mismatches = 0
    with open(results_path) as stream:
        for line in stream:
            record, count, found = (int(word) for word in line.split())
            unit = stimulus.records[record][0]
            name = unit.name if unit else "none"
            entry = by_unit.setdefault(name, [0, 0])
            entry[0] += count
            entry[1] += found
            total_compared += count
            total_mismatches += found
    if (total_compared, total_mismatches) != (compared, mismatches):
        raise CannotRun(f"the results file counts {total_compared} bits and {total_mismatches} mismatches, "
                        f"the testbench {compared} and {mismatches}")

    # Name the mismatches
    listed = []
    for line in output:
        match = MISMATCH.match(line)
        if not match:
            continue
        record, where, bit, expected, got = match.groups()
        unit, context = stimulus.records[int(record)]
        bit = int(bit)
        note = ""
        if where == "cell":
            place = program.cell_name(bit)
        else:
            signal_name = stil.outputs[bit]
            chain = program.chain_of_pin.get(signal_name)
            if chain is not None and context[0] == "shift":
                position = chain.length - 1 - context[1]
                place = f"{chain.name} cell {position} {chain.cells[position]}"
                note = f"at {signal_name} in shift {context[1]}"
            else:
                place = f"pin {signal_name}"
                note = f"in {context[1]}"
        listed.append((unit.name if unit else "none", place, expected, got, note))
    return {"records": records, "compared": compared, "mismatches": mismatches, "stopped": stopped,
            "by_unit": by_unit, "listed": listed}


def expected_counts(stimulus):
    """Count the compared bits that the stimulus holds, by unit."""
    counts = {}
    with open(stimulus.path) as stream:
        for record, line in enumerate(stream):
            fields = line.split()
            care = fields[3] if fields[0] == "2" else fields[4] if fields[0] == "1" else fields[2]
            unit = stimulus.records[record][0]
            if unit is not None:
                counts[unit.name] = counts.get(unit.name, 0) + care.count("1")
    return counts


# Reports
def report(mode, result, units_run, seconds):
    say(f"{mode}: {units_run} patterns run, {result['records']} records, {result['compared']} bits compared, "
        f"{result['mismatches']} mismatches ({seconds:.0f} s)")
    if result["listed"]:
        say(f"{mode}: first mismatches (pattern, place, expected, got)")
        for unit, place, expected, got, note in result["listed"][:LISTED]:
            say(f"  {unit:12s}  {place}  expected {expected} got {got}{'  ' + note if note else ''}")


def compare_modes(serial_path, parallel, stil_digest):
    """Show the serial and parallel counts side by side over the serial run's patterns."""
    if not os.path.isfile(serial_path):
        raise CannotRun(f"serial result {serial_path} is missing, run the serial mode first")
    with open(serial_path) as stream:
        serial = json.load(stream)
    if serial.get("stil_md5") != stil_digest:
        raise CannotRun(f"serial result {serial_path} is of another pattern file")
    say("agreement:  pattern        serial bits  parallel bits  serial mism.  parallel mism.  expected bits")
    agree = True
    for name in serial["units"]:
        serial_counts = serial["by_unit"].get(name, [0, 0])
        parallel_counts = parallel["by_unit"].get(name, [0, 0])
        expected = serial["expected"].get(name, 0)
        same = serial_counts == parallel_counts and serial_counts[0] == expected
        agree &= same
        say(f"agreement:  {name:12s}  {serial_counts[0]:11d}  {parallel_counts[0]:13d}  {serial_counts[1]:12d}  "
            f"{parallel_counts[1]:14d}  {expected:13d}  {'same' if same else 'DIFFERENT'}")
    return agree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command and its options")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the layout")
    parser.add_argument("--patterns", required=True, help="STIL pattern file")
    parser.add_argument("--work", required=True, help="folder for the stimulus, wrapper, results and log")
    parser.add_argument("--mode", choices=("serial", "parallel"), required=True)
    parser.add_argument("--serial-patterns", type=int, default=SERIAL_PATTERNS,
                        help="patterns shifted in serial mode, 0 for all")
    parser.add_argument("--load", choices=("pins", "force"), default="pins",
                        help="parallel load by multiplexers at the scan data pins of a netlist copy, or by forces")
    parser.add_argument("--agree", help="serial result to compare a parallel run with")
    parser.add_argument("--record", help="write the values seen at every compare to this file")
    parser.add_argument("--stop-at-first", action="store_true", help="stop after the first failing record")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    try:
        # Read the inputs
        start = time.monotonic()
        for path, what in ((args.patterns, "pattern file"), (args.netlist, "netlist"), (args.chains, "chain file")):
            if not os.path.isfile(path):
                raise CannotRun(f"{what} {path} is missing")
        say(f"reading {args.patterns}")
        stil = Stil(args.patterns)
        chains = read_chains(args.chains)
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        program = Program(stil)
        say(f"{len(program.units) - 1} patterns and a chain test, {len(stil.chains)} chains, {program.cells} cells, "
            f"{len(stil.inputs)} inputs, {len(stil.outputs)} outputs, {stil.shift_cycles} shift cycles a load")

        # Check the structure
        problems = check_structure(stil, chains, netlist)
        netlist_digest = file_digest(args.netlist)
        source = re.search(r"md5 ([0-9a-f]{32})", stil.source or "")
        if source is None:
            problems.append(f"the header names no netlist checksum ('{stil.source}')")
        elif source.group(1) != netlist_digest:
            problems.append(f"the patterns were made for a netlist with md5 {source.group(1)}, "
                            f"this one has {netlist_digest}")
        if problems:
            for problem in problems:
                say(f"ERROR {problem}")
            raise Mismatch(f"{len(problems)} structure problems")
        say("structure: every chain matches the layout's order and every cell is a scan flop")

        # Write the stimulus
        os.makedirs(args.work, exist_ok=True)
        stimulus = Stimulus(os.path.join(args.work, f"{args.mode}.stimulus"))
        if args.mode == "serial":
            patterns = args.serial_patterns or len(program.units) - 1
            units = write_serial(program, stimulus, min(patterns, len(program.units) - 1))
        else:
            units = write_parallel(program, stimulus)
        stimulus.close()
        units_run = len([unit for unit in units if unit.number is not None])
        load = "serial" if args.mode == "serial" else args.load
        design = os.path.join(args.work, "pattern_sim_design.sv")
        write_design(design, stil, program, netlist, load)
        simulated = args.netlist
        if load == "pins":
            simulated = os.path.join(args.work, "netlist_load.v")
            write_load_netlist(args.netlist, simulated, program)
        file_list = os.path.join(args.work, "files.f")
        write_file_list(file_list, simulated, (design, TESTBENCH))
        say(f"{args.mode}: {len(stimulus.records)} records written ({time.monotonic() - start:.0f} s)")

        # Simulate
        results = os.path.join(args.work, f"{args.mode}.results")
        command = simulator_command(args.simulator, stil, file_list, stimulus, results, args.record,
                                    args.stop_at_first)
        say(f"{args.mode}: simulating {simulated}")
        output, seconds = simulate(command, os.path.join(args.work, f"{args.mode}.log"), args.timeout)
        result = collect(output, results, stimulus, program, stil)

        # Check the counts against the stimulus
        expected = expected_counts(stimulus)
        if not result["stopped"]:
            for name, count in expected.items():
                if result["by_unit"].get(name, [0, 0])[0] != count:
                    raise CannotRun(f"{name}: the testbench compared {result['by_unit'].get(name, [0])[0]} bits, "
                                    f"the stimulus holds {count}")
        stil_digest = file_digest(args.patterns)
        with open(os.path.join(args.work, f"{args.mode}.json"), "w") as stream:
            json.dump({"mode": args.mode, "stil": os.path.abspath(args.patterns), "stil_md5": stil_digest,
                       "netlist_md5": netlist_digest, "units": [unit.name for unit in units],
                       "expected": expected, **result}, stream, indent=1)
        report(args.mode, result, units_run, seconds)
        agree = True
        if args.agree:
            agree = compare_modes(args.agree, result, stil_digest)
    except (CannotRun, StilError, OSError) as error:
        say(f"ERROR {error}")
        say("FAIL, the check could not run")
        return 2
    except Mismatch as error:
        say(f"FAIL, the patterns do not fit the routed netlist ({error})")
        return 1

    if result["compared"] == 0:
        if args.record:
            say(f"{args.mode}: nothing to compare, the values seen are in {args.record}")
            return 0
        say(f"FAIL, {args.mode}: no bit was compared")
        return 1
    if result["mismatches"] or not agree:
        reasons = []
        if result["mismatches"]:
            reasons.append(f"{result['mismatches']} of {result['compared']} bits differ"
                           f"{', stopped at the first failing record' if result['stopped'] else ''}")
        if not agree:
            reasons.append("the serial and parallel runs disagree")
        say(f"FAIL, {args.mode}: {' and '.join(reasons)}")
        return 1
    if args.agree:
        say("agreement: the serial and parallel runs compare the same bits with the same results")
    say(f"PASS, {args.mode}: {units_run} patterns, all {result['compared']} compared bits match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
