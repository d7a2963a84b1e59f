#!/usr/bin/env python3
"""Sample stuck-at pattern file from a simulation of the routed netlist."""

import argparse
import os
import random
import subprocess
import sys

from pattern_sim import Netlist, Program, file_digest, say
from scan_shift import CannotRun, read_chains
from stil_reader import Stil, StilError

HERE = os.path.dirname(os.path.abspath(__file__))
CONTROL_INPUTS = ("clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en")
PROCEDURES = ("capture_clk", "capture_pclk", "reset_rst_n", "reset_presetn")
WRAP = 128


def quote_list(names):
    return " + ".join(f'"{name}"' for name in names)


def wrapped(value, indent):
    if len(value) <= WRAP:
        return value
    pieces = [value[i:i + WRAP] for i in range(0, len(value), WRAP)]
    return ("\n" + " " * indent).join(pieces)


class Sample:
    """The signals, chains and data of a sample pattern file."""

    def __init__(self, netlist, chains, patterns, seed):
        self.inputs = netlist.port_bits("input")
        self.outputs = netlist.port_bits("output")
        self.functional = [name for name in self.inputs
                           if name.split("[")[0] not in CONTROL_INPUTS + ("scan_in",)]
        self.observed = [name for name in self.outputs if not name.startswith("scan_out")]
        self.chains = [chains[index] for index in sorted(chains)]
        self.longest = max(chain["length"] for chain in self.chains)
        generator = random.Random(seed)

        # Draw loads, inputs and procedures
        self.loads = [["".join("0011"[(k + c) % 4] for k in range(chain["length"])) for c, chain in
                       enumerate(self.chains)]]
        self.procedures = []
        self.pattern_inputs = []
        for number in range(patterns):
            self.loads.append(["".join(generator.choice("01") for _ in range(chain["length"]))
                               for chain in self.chains])
            self.procedures.append(PROCEDURES[number % len(PROCEDURES)])
            self.pattern_inputs.append("".join(generator.choice("01") for _ in self.functional))
        self.unloads = [["X" * chain["length"] for chain in self.chains] for _ in self.loads]
        self.strobes = ["X" * len(self.observed) for _ in range(patterns)]

    def write(self, path, digest):
        lines = ["STIL 1.0;",
                 "Header {",
                 '  Title "warminster_acq stuck-at patterns";',
                 f'  Source "6_final.v md5 {digest}";',
                 "  Ann {* sample whose expected values come from a simulation of the netlist *}",
                 "}",
                 "Signals {"]
        for name in self.inputs:
            role = " { ScanIn; }" if name.startswith("scan_in") else ";"
            lines.append(f'  "{name}" In{role}')
        for name in self.outputs:
            role = " { ScanOut; }" if name.startswith("scan_out") else ";"
            lines.append(f'  "{name}" Out{role}')
        lines += ["}", "SignalGroups {",
                  f"  \"_pi\" = '{quote_list(self.functional)}';",
                  f"  \"_po\" = '{quote_list(self.observed)}';",
                  "  \"_clocks\" = '\"clk\" + \"pclk\"';"]
        for index, chain in enumerate(self.chains):
            lines.append(f"  \"si{index}\" = '\"scan_in[{index}]\"' {{ ScanIn {chain['length']}; }}")
        for index, chain in enumerate(self.chains):
            lines.append(f"  \"so{index}\" = '\"scan_out[{index}]\"' {{ ScanOut {chain['length']}; }}")
        lines += ["}",
                  "Timing {",
                  '  WaveformTable "_default_WFT_" {',
                  "    Period '40ns';",
                  "    Waveforms {",
                  "      \"all_inputs_but_clocks\" { 01 { '0ns' D/U; } }",
                  "      \"_clocks\" { 0P { '0ns' D; '20ns' D/U; '30ns' D; } }",
                  "      \"all_outputs\" { LHX { '15ns' L/H/X; } }",
                  "    }",
                  "  }",
                  "}",
                  "ScanStructures {"]
        for index, chain in enumerate(self.chains):
            cells = " ".join(f'"{name.replace(chr(92), "")}"' for name in chain["flops"])
            lines.append(f'  ScanChain "chain{index}" {{ ScanLength {chain["length"]}; ScanIn "scan_in[{index}]"; '
                         f'ScanOut "scan_out[{index}]"; ScanMasterClock "{chain["clock"]}";')
            lines.append(f"    ScanCells {cells}; }}")
        lines += ["}",
                  'PatternBurst "_burst_" { PatList { "_pattern_"; } }',
                  'PatternExec { Timing; PatternBurst "_burst_"; }',
                  "Procedures {"]
        test = '"test_mode"=1; "rst_n"=1; "presetn"=1;'
        zeros = "0" * len(self.functional)
        unstrobed = "X" * len(self.observed)
        scan_in = " ".join(f'"scan_in[{i}]"=0;' for i in range(len(self.chains)))
        shift = " ".join(f'"si{i}"=#;' for i in range(len(self.chains)))
        shift += " " + " ".join(f'"so{i}"=#;' for i in range(len(self.chains)))
        lines += ['  "load_unload" {',
                  '    W "_default_WFT_";',
                  f'    C {{ {test} "scan_en"=1; "clk"=0; "pclk"=0; "_pi"={zeros}; "_po"={unstrobed}; }}',
                  f'    Shift {{ V {{ {shift} "clk"=P; "pclk"=P; }} }}',
                  "  }"]
        for clock in ("clk", "pclk"):
            lines += [f'  "capture_{clock}" {{',
                      '    W "_default_WFT_";',
                      f'    C {{ {test} "scan_en"=0; {scan_in} }}',
                      '    V { "_pi"=#; "_po"=#; "clk"=0; "pclk"=0; }',
                      f'    V {{ "{clock}"=P; "_po"={unstrobed}; }}',
                      "  }"]
        for reset in ("rst_n", "presetn"):
            lines += [f'  "reset_{reset}" {{',
                      '    W "_default_WFT_";',
                      f'    C {{ {test} "scan_en"=0; "clk"=0; "pclk"=0; {scan_in} }}',
                      '    V { "_pi"=#; "_po"=#; }',
                      f'    V {{ "{reset}"=0; "_po"={unstrobed}; }}',
                      f'    V {{ "{reset}"=1; }}',
                      "  }"]
        lines += ["}", 'Pattern "_pattern_" {', '  W "_default_WFT_";']
        for number in range(len(self.loads)):
            label = "chain_test" if number == 0 else f"pattern {number - 1}"
            data = []
            if number > 0:
                data += [f'"so{i}"={wrapped(value, 6)};' for i, value in enumerate(self.unloads[number - 1])]
            data += [f'"si{i}"={wrapped(value, 6)};' for i, value in enumerate(self.loads[number])]
            lines.append(f'  "{label}": Call "load_unload" {{')
            lines += [f"    {item}" for item in data]
            lines.append("  }")
            if number > 0:
                lines.append(f'  Call "{self.procedures[number - 1]}" {{ "_pi"={self.pattern_inputs[number - 1]}; '
                             f'"_po"={self.strobes[number - 1]}; }}')
        lines.append('  "end": Call "load_unload" {')
        lines += [f'    "so{i}"={wrapped(value, 6)};' for i, value in enumerate(self.unloads[-1])]
        lines += ["  }", "}", ""]
        with open(path, "w") as stream:
            stream.write("\n".join(lines))

    def fill(self, stil, serial_path, parallel_paths):
        """Take as expected the values that the serial and both parallel runs saw alike.

        The non-scan synchronizers settle differently after a full shift and
        after a load through the scan data pins, so a bit that they reach is
        left unstrobed, as the pattern generator must leave it.
        """
        program = Program(stil)
        serial = self.seen_serial(program, read_record(serial_path))
        parallel = [self.seen_parallel(program, read_record(path)) for path in parallel_paths]
        agreed = 0
        for key in serial:
            first = serial[key]
            alike = all(seen.get(key) == first for seen in parallel)
            value = {"0": "L", "1": "H"}.get(first, "X") if alike else "X"
            agreed += value != "X"
            if key[0] == "unload":
                _, unit, chain, position = key
                row = self.unloads[unit]
                shift = self.chains[chain]["length"] - 1 - position
                row[chain] = row[chain][:shift] + value + row[chain][shift + 1:]
            else:
                _, unit, index = key
                row = self.strobes[unit]
                self.strobes[unit] = row[:index] + value + row[index + 1:]
        say(f"sample: {agreed} of {len(serial)} expected bits seen alike in every run")

    def seen_serial(self, program, seen):
        stil = program.stil
        output_index = {name: i for i, name in enumerate(stil.outputs)}
        values = {}
        inputs = [None] * len(stil.inputs)
        record = 0
        loads = 0
        for call in stil.calls:
            is_load = call.procedure in program.load_procedures
            for step, shift, inputs_now, outputs in program.cycles(call, inputs):
                bits = seen[record]
                if is_load and loads > 0:
                    for c, chain in enumerate(self.chains):
                        if shift < chain["length"]:
                            position = chain["length"] - 1 - shift
                            values[("unload", loads - 1, c, position)] = bits[output_index[f"scan_out[{c}]"]]
                elif not is_load and step == 1:
                    for index, name in enumerate(self.observed):
                        values[("strobe", loads - 2, index)] = bits[output_index[name]]
                inputs = list(inputs_now)
                record += 1
            loads += is_load
        if record != len(seen):
            raise CannotRun(f"the serial record holds {len(seen)} cycles, the pattern file {record}")
        return values

    def seen_parallel(self, program, seen):
        stil = program.stil
        output_index = {name: i for i, name in enumerate(stil.outputs)}
        values = {}
        inputs = [None] * len(stil.inputs)
        record = 0

        def take_unload(unit, bits):
            for c, chain in enumerate(self.chains):
                offset = program.cell_offset[f"chain{c}"]
                for position in range(chain["length"]):
                    values[("unload", unit, c, position)] = bits[offset + position]

        for number, unit in enumerate(program.units):
            if number > 0:
                take_unload(number - 1, seen[record])
            record += 1
            inputs = list(list(program.cycles(unit.load_call, inputs, [stil.shift_cycles - 1]))[0][2])
            for call in unit.procedure_calls:
                for step, shift, inputs_now, outputs in program.cycles(call, inputs):
                    if step == 1:
                        for index, name in enumerate(self.observed):
                            values[("strobe", number - 1, index)] = seen[record][output_index[name]]
                    inputs = list(inputs_now)
                    record += 1
        take_unload(len(program.units) - 1, seen[record])
        if record + 1 != len(seen):
            raise CannotRun(f"the parallel record holds {len(seen)} records, the pattern file {record + 1}")
        return values


def read_record(path):
    seen = {}
    with open(path) as stream:
        for line in stream:
            record, bits = line.split()
            seen[int(record)] = bits[::-1]
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command and its options")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True, help="pattern file to write")
    parser.add_argument("--patterns", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        # Draw the sample
        netlist = Netlist(args.netlist)
        sample = Sample(netlist, read_chains(args.chains), args.patterns, args.seed)
        digest = file_digest(args.netlist)
        os.makedirs(args.work, exist_ok=True)
        blank = os.path.join(args.work, "unstrobed.stil")
        sample.write(blank, digest)
        say(f"sample: {args.patterns} patterns drawn with seed {args.seed}")

        # Simulate the shifts and captures in every mode
        records = {}
        for mode, load in (("serial", "pins"), ("parallel", "pins"), ("parallel", "force")):
            name = mode if mode == "serial" else f"{mode}_{load}"
            records[name] = os.path.abspath(os.path.join(args.work, f"seen_{name}.txt"))
            command = [sys.executable, os.path.join(HERE, "pattern_sim.py"), "--simulator", args.simulator,
                       "--netlist", args.netlist, "--chains", args.chains, "--patterns", blank,
                       "--work", os.path.join(args.work, name), "--mode", mode, "--load", load,
                       "--serial-patterns", "0", "--record", records[name]]
            say(f"sample: recording the {name.replace('_', ' load by ')} run")
            if subprocess.run(command).returncode != 0:
                raise CannotRun(f"the {name} recording run failed")

        # Fill in the expected values
        sample.fill(Stil(blank), records["serial"], [records["parallel_pins"], records["parallel_force"]])
        sample.write(args.output, digest)
        say(f"sample: wrote {args.output}")
    except (CannotRun, StilError, OSError) as error:
        say(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
