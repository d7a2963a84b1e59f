#!/usr/bin/env python3
# ECO source copy

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the frozen sources and apply the ECO's patches to the copy.")
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--patches", nargs="*", default=[], help="patches for patch -p1, applied in order")
args = parser.parse_args()


def fail(message):
    print(f"eco_source: FAIL {message}", flush=True)
    sys.exit(1)


out = Path(args.out)
if out.is_absolute():
    fail(f"{out} must be relative to the project's root, since design.json names files from there")

# Copy the frozen sources
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")
print(f"eco_source: copied rtl, tb, model and design.json to {out}", flush=True)

# Apply the patches
# A patch must apply exactly, with no fuzz and no offset left unreported.
if not args.patches:
    fail("no patch given")
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "-d", str(out),
                             "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout.rstrip(), flush=True)
    if result.returncode != 0:
        print(result.stderr.rstrip(), flush=True)
        fail(f"{patch} does not apply")
    print(f"eco_source: applied {patch}", flush=True)

# Point the copy's design at its own files
# Sign-off reads the paths of design.json from the project's root.
design_path = out / "design.json"
design = json.loads(design_path.read_text())


def rebase(paths):
    rebased = []
    for path in paths:
        if not (out / path).exists():
            fail(f"design.json names {path}, which the copy does not hold")
        rebased.append(str(out / path))
    return rebased


design["files"] = rebase(design["files"])
design["bench"]["files"] = rebase(design["bench"]["files"])
design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_source: {design_path} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files "
      f"and {len(design['bench']['plusargs'])} runs", flush=True)
