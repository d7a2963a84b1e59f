#!/usr/bin/env python3
"""Four-state reset check of warminster_acq."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "xcheck_tb.sv")
RTL_DIR = os.path.join(os.path.dirname(HERE), "rtl")
SETTLE = 4
CYCLES = 400
RELEASE_NS = 125.0

OUTPUT = re.compile(r"^xcheck_tb: output (\w+) unknown (\d+) of (\d+) samples(?:, first at (\S+) ns)?"
                    r"(?:, bits (\S+))?$")
READ = re.compile(r"^xcheck_tb: read 0x(\w+) gave 0x(\w+)")
WINDOW = re.compile(r"^xcheck_tb: window (\S+) to (\S+) ns, (\d+) samples, last unknown output at (\S+) ns")
DONE = re.compile(r"^xcheck_tb: done, (\d+) failures$")
HEADER = re.compile(r"^chain\s+(\d+):\s+\S+\s+\d+ flops, \S+ to (\S+)$")


class CannotRun(Exception):
    pass


def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotRun("PDK_ROOT is not set")
    library = os.path.join(kit, "ihp-sg13g2", "libs.ref")
    models = []
    for model in ("sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                  "sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
                  "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                  "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
                  "sg13g2_stdcell/verilog/sg13g2_udp.v",
                  "sg13g2_stdcell/verilog/sg13g2_stdcell.v"):
        path = os.path.join(library, model)
        if not os.path.isfile(path):
            raise CannotRun(f"cell model {path} is missing")
        models.append(path)
    return models


def rtl_sources(rtl_dir):
    if not os.path.isdir(rtl_dir):
        raise CannotRun(f"RTL folder {rtl_dir} is missing")
    names = sorted(name for name in os.listdir(rtl_dir) if name.endswith(".sv"))
    if "acq_pkg.sv" not in names:
        raise CannotRun(f"{rtl_dir} has no acq_pkg.sv")
    names.remove("acq_pkg.sv")
    return [os.path.join(rtl_dir, name) for name in ["acq_pkg.sv"] + names]


def remove_reset(rtl_dir, case, work):
    """Copy the RTL with one line of a reset branch deleted, as the case file says."""
    settings = {}
    with open(case) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                key, _, value = line.strip().partition(" ")
                settings[key] = value.strip()
    if "file" not in settings or "delete" not in settings:
        raise CannotRun(f"{case} needs a 'file' and a 'delete' line")

    copy = os.path.join(work, "rtl")
    os.makedirs(copy, exist_ok=True)
    for source in rtl_sources(rtl_dir):
        with open(source) as stream:
            text = stream.readlines()
        if os.path.basename(source) == os.path.basename(settings["file"]):
            hits = [index for index, line in enumerate(text) if line.strip() == settings["delete"]]
            if len(hits) != 1:
                raise CannotRun(f"'{settings['delete']}' occurs {len(hits)} times in {source}, expected once")
            print(f"xcheck: deleting line {hits[0] + 1} of {os.path.basename(source)}: {settings['delete']}",
                  flush=True)
            del text[hits[0]]
        with open(os.path.join(copy, os.path.basename(source)), "w") as stream:
            stream.writelines(text)
    return copy


def unreset_chain_ends(netlist, chains):
    """Return the scan_out bits whose chain ends on a flop that has no reset.

    Such a flop has its RESET_B tied high, and in functional mode scan_out
    follows it, so the pin carries whatever the flop starts with.
    """
    if not os.path.isfile(chains):
        raise CannotRun(f"chain file {chains} is missing")
    ends = {}
    with open(chains) as stream:
        for line in stream:
            header = HEADER.match(line.rstrip("\n"))
            if header:
                name = header.group(2).replace("\\", "")
                ends[name] = int(header.group(1))

    tied_high = set()
    reset_of = {}
    instance = None
    with open(netlist) as stream:
        for line in stream:
            start = re.match(r"^ (sg13g2_\w+) (\\\S+ |\S+) \(", line)
            if start:
                instance = (start.group(1), start.group(2).lstrip("\\").rstrip())
            if instance is None:
                continue
            if instance[0].startswith("sg13g2_tiehi"):
                pin = re.search(r"\.L_HI\((\\\S+ |[^\s()]+)\s*\)", line)
                if pin:
                    tied_high.add(pin.group(1).strip())
            elif instance[1] in ends:
                pin = re.search(r"\.RESET_B\((\\\S+ |[^\s()]+)\s*\)", line)
                if pin:
                    reset_of[instance[1]] = pin.group(1).strip()
            if line.rstrip().endswith(");"):
                instance = None

    missing = sorted(set(ends) - set(reset_of))
    if missing:
        raise CannotRun(f"no reset pin found for chain end {missing[0]}")
    return sorted(ends[name] for name, net in reset_of.items() if net in tied_high or net == "1'b1")


def simulate(command, log_path, timeout):
    """Run the simulator, echo the testbench's lines and return its output."""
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

        def expire(*_):
            expired.append(True)
            os.killpg(process.pid, signal.SIGKILL)
        signal.signal(signal.SIGALRM, expire)
        signal.alarm(timeout)
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip("\n"))
            if line.startswith("xcheck_tb:"):
                print(line.rstrip("\n"), flush=True)
        status = process.wait()
        signal.alarm(0)
    seconds = time.monotonic() - start
    if expired:
        raise CannotRun(f"the simulator was stopped after {seconds:.0f} s (limit {timeout} s)")
    if status != 0:
        tail = "\n".join(output[-15:])
        raise CannotRun(f"the simulator exited with {status}, see {log_path}:\n{tail}")
    return output, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command and its options")
    parser.add_argument("--work", required=True, help="folder for the file list, copies and log")
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--chains", help="chain order file of the netlist")
    parser.add_argument("--rtl", default=RTL_DIR, help="RTL folder")
    parser.add_argument("--remove-reset", metavar="CASE", help="delete a reset assignment from a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    design = "netlist" if args.netlist else "RTL"
    try:
        os.makedirs(args.work, exist_ok=True)

        # Collect the sources
        sources = kit_models()
        plusargs = [f"+release_ns={RELEASE_NS}", f"+settle={SETTLE}", f"+cycles={CYCLES}"]
        free_bits = []
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CannotRun(f"netlist {args.netlist} is missing")
            if not args.chains:
                raise CannotRun("a netlist needs its chain order file (--chains)")
            free_bits = unreset_chain_ends(args.netlist, args.chains)
            if free_bits:
                print(f"xcheck: scan_out bits {' '.join(map(str, free_bits))} follow chain ends without reset "
                      f"and are not judged", flush=True)
                mask = sum(1 << bit for bit in free_bits)
                plusargs.append(f"+scan_out_free={mask}")
            designs = [os.path.abspath(args.netlist)]
        else:
            rtl_dir = args.rtl
            if args.remove_reset:
                rtl_dir = remove_reset(args.rtl, args.remove_reset, args.work)
            designs = rtl_sources(rtl_dir)

        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as stream:
            stream.write("+define+FUNCTIONAL\n")
            stream.writelines(f"-v {model}\n" for model in sources)
            stream.writelines(f"{path}\n" for path in designs + [TESTBENCH])

        # Simulate
        print(f"xcheck: simulating the {design} from an X start, resets low for {RELEASE_NS:g} ns, "
              f"checked from {SETTLE} cycles of each clock after the release for {CYCLES} clk cycles", flush=True)
        output, seconds = simulate(shlex.split(args.simulator) + ["-f", file_list] + plusargs,
                                   os.path.join(args.work, "xcheck.log"), args.timeout)

        # Read the results
        outputs = {}
        read = window = done = None
        for line in output:
            if OUTPUT.match(line):
                match = OUTPUT.match(line)
                outputs[match.group(1)] = match
            read = READ.match(line) or read
            window = WINDOW.match(line) or window
            done = DONE.match(line) or done
        if done is None or window is None or len(outputs) != 9:
            raise CannotRun("the testbench ended without its report")
    except (CannotRun, OSError) as error:
        print(f"xcheck: ERROR {error}")
        print(f"xcheck: FAIL, the check of the {design} could not run")
        return 2

    # Summarize
    print("xcheck:  output         unknown samples  first unknown (ns)  result")
    failed = []
    for name, match in outputs.items():
        count = int(match.group(2))
        if count:
            failed.append(name)
        first = match.group(4) or "-"
        print(f"xcheck:  {name:13s}  {count:15d}  {first:>18s}  {'FAIL' if count else 'pass'}")
    samples = int(window.group(3))
    read_text = f"read 0x{read.group(1)} = 0x{read.group(2)}" if read else "no read"
    figures = (f"{samples} samples from {window.group(1)} to {window.group(2)} ns, release at {RELEASE_NS:g} ns, "
               f"last X on an output at {window.group(4)} ns, {read_text}, {seconds:.0f} s")
    if int(done.group(1)):
        what = ", ".join(failed) if failed else "the APB read"
        if failed and int(done.group(1)) > len(failed):
            what += " and the APB read"
        print(f"xcheck: FAIL, {design}: X or Z on {what} ({figures})")
        return 1
    print(f"xcheck: PASS, {design}: every control output known ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
