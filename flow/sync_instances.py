#!/usr/bin/env python3
"""List the instance paths of the synchronizer modules in the RTL."""

import argparse
import json
import subprocess
import sys
import tempfile

SYNCHRONIZERS = ("acq_sync", "acq_reset_sync")


def walk(modules, name, path, found):
    for cell_name, cell in modules[name]["cells"].items():
        child = cell["type"]
        if child not in modules or modules[child].get("attributes", {}).get("blackbox"):
            continue
        child_path = f"{path}.{cell_name}" if path else cell_name
        module = child.split("$")[0]
        if module in SYNCHRONIZERS:
            found.append((child_path, module))
        else:
            walk(modules, child, child_path, found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of a cell the RTL instantiates")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with tempfile.NamedTemporaryFile(suffix=".json") as hierarchy:
        script = (
            f"read_liberty -lib {' '.join(args.lib)}; "
            f"read_slang {' '.join(args.sources)} --top {args.top} --keep-hierarchy; "
            f"hierarchy -top {args.top}; write_json {hierarchy.name}"
        )
        print(f"sync_instances: elaborating {len(args.sources)} sources", flush=True)
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit("sync_instances: elaboration failed")
        modules = json.load(open(hierarchy.name))["modules"]

    found = []
    walk(modules, args.top, "", found)
    if not found:
        sys.exit("sync_instances: no synchronizer found")
    with open(args.output, "w") as output:
        for path, module in sorted(found):
            output.write(f"{path} {module}\n")
    print(f"sync_instances: {len(found)} synchronizers written to {args.output}")


if __name__ == "__main__":
    main()
