#!/usr/bin/env python3
"""Scan shift simulation of the routed warminster_acq."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

CHAINS = 16
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")

HEADER = re.compile(r"^chain\s+(\d+):\s+(\S+)\s+(\d+) flops, ")
RESULT = re.compile(r"^scan_shift_tb: chain (\d+) length (\d+) measured (-?\d+) compared (\d+) "
                    r"mismatches (\d+) unknown (\d+) (pass|FAIL)$")
INSTANCE = re.compile(r"^ (sg13g2_sdf\w+) (\\\S+ |\S+) \(")
SCAN_DATA = re.compile(r"\.SCD\((\\\S+ |[^\s()]+)\s*\)")


class CannotRun(Exception):
    pass


def read_chains(path):
    """Return each chain's clock and its flops in shift order."""
    if not os.path.isfile(path):
        raise CannotRun(f"chain file {path} is missing")
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise CannotRun(f"{path}:{number}: chain {current} is listed twice")
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"].append(line.strip())
            elif line.strip():
                raise CannotRun(f"{path}:{number}: unexpected line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CannotRun(f"chain {index} lists {len(chain['flops'])} flops under a header of {chain['length']}")
    return chains


def verilog_name(name):
    """Turn a name of the chain file into the netlist's spelling."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_faults(path):
    faults = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, numbers = words[0], [int(word) for word in words[1:]]
            expected = {"bypass": 2, "cut": 2, "cross": 4}.get(kind)
            if expected is None or len(numbers) != expected:
                raise CannotRun(f"{path}: cannot read fault '{line.strip()}'")
            faults.append((kind, numbers))
    return faults


def write_faulty_netlist(netlist, chains, faults, output):
    """Copy the netlist with the scan data pins of some flops reconnected."""
    with open(netlist) as stream:
        lines = stream.readlines()

    # Index the scan data pin of every scan flop
    scan_data = {}
    instance = None
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            instance = match.group(2)
        if instance is not None and ".SCD(" in line:
            scan_data[instance] = index
        if line.rstrip().endswith(");"):
            instance = None

    def pin_line(chain, position):
        flops = chains[chain]["flops"]
        if not 0 <= position < len(flops):
            raise CannotRun(f"chain {chain} has no flop {position}")
        name = verilog_name(flops[position])
        if name not in scan_data:
            raise CannotRun(f"flop {flops[position]} of chain {chain} is not in the netlist")
        return scan_data[name]

    def net_of(index):
        return SCAN_DATA.search(lines[index]).group(1)

    def connect(index, net):
        lines[index] = SCAN_DATA.sub(lambda _: f".SCD({net})", lines[index])

    for kind, numbers in faults:
        if kind == "bypass":
            chain, position = numbers
            target, source = pin_line(chain, position), pin_line(chain, position - 1)
            connect(target, net_of(source))
            print(f"scan_shift: fault: chain {chain} bypasses flop {position - 1}", flush=True)
        elif kind == "cut":
            chain, position = numbers
            connect(pin_line(chain, position), "1'b0")
            print(f"scan_shift: fault: chain {chain} cut before flop {position}", flush=True)
        else:
            chain, position, other, other_position = numbers
            first, second = pin_line(chain, position), pin_line(other, other_position)
            first_net, second_net = net_of(first), net_of(second)
            connect(first, second_net)
            connect(second, first_net)
            print(f"scan_shift: fault: chains {chain} and {other} cross at flops {position} and {other_position}",
                  flush=True)

    with open(output, "w") as stream:
        stream.writelines(lines)


def write_file_list(path, netlist, sources=(TESTBENCH,)):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotRun("PDK_ROOT is not set")
    library = os.path.join(kit, "ihp-sg13g2", "libs.ref")
    models = [
        "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    with open(path, "w") as stream:
        stream.write("+define+FUNCTIONAL\n")
        for model in models:
            model_path = os.path.join(library, model)
            if not os.path.isfile(model_path):
                raise CannotRun(f"cell model {model_path} is missing")
            stream.write(f"-v {model_path}\n")
        stream.write(f"{os.path.abspath(netlist)}\n")
        stream.writelines(f"{os.path.abspath(source)}\n" for source in sources)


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
            if line.startswith("scan_shift_tb:"):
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
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the layout")
    parser.add_argument("--work", required=True, help="folder for the file list, copies and log")
    parser.add_argument("--faults", help="reconnect scan data pins of a netlist copy as this file lists")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    try:
        # Read the chains and the netlist
        chains = read_chains(args.chains)
        for index in range(CHAINS):
            chain = chains[index]
            print(f"scan_shift: chain {index:2d} on {chain['clock']}, {chain['length']} flops", flush=True)
        if not os.path.isfile(args.netlist):
            raise CannotRun(f"netlist {args.netlist} is missing")
        os.makedirs(args.work, exist_ok=True)
        netlist = args.netlist
        if args.faults:
            netlist = os.path.join(args.work, "faulty_netlist.v")
            write_faulty_netlist(args.netlist, chains, read_faults(args.faults), netlist)

        # Simulate
        file_list = os.path.join(args.work, "files.f")
        write_file_list(file_list, netlist)
        command = shlex.split(args.simulator) + ["-f", file_list, f"+seed={args.seed}"]
        command += [f"+length{index}={chains[index]['length']}" for index in range(CHAINS)]
        print(f"scan_shift: simulating {netlist}", flush=True)
        output, seconds = simulate(command, os.path.join(args.work, "scan_shift.log"), args.timeout)

        # Collect one result a chain
        results = {}
        for line in output:
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))] = match
        if sorted(results) != list(range(CHAINS)):
            raise CannotRun(f"the testbench reported chains {sorted(results)}, expected 0 to {CHAINS - 1}")
    except (CannotRun, OSError) as error:
        print(f"scan_shift: ERROR {error}")
        print("scan_shift: FAIL, the check could not run")
        return 2

    # Summarize
    print("scan_shift:  chain  clock  length  measured  compared  mismatches  unknown  result")
    failed = []
    for index in range(CHAINS):
        match = results[index]
        measured = int(match.group(3))
        length = int(match.group(2))
        ok = match.group(7) == "pass" and measured == length == chains[index]["length"]
        if not ok:
            failed.append(index)
        print(f"scan_shift:  {index:5d}  {chains[index]['clock']:5s}  {length:6d}  "
              f"{measured if measured > 0 else 'none':>8}  {match.group(4):>8}  {match.group(5):>10}  "
              f"{match.group(6):>7}  {'pass' if ok else 'FAIL'}")
    flops = sum(chain["length"] for chain in chains.values())
    if failed:
        print(f"scan_shift: FAIL, chains {' '.join(map(str, failed))} failed, {CHAINS - len(failed)} of {CHAINS} "
              f"passed ({flops} scan flops, {seconds:.0f} s)")
        return 1
    print(f"scan_shift: PASS, all {CHAINS} chains shift at their listed lengths ({flops} scan flops, "
          f"{seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
