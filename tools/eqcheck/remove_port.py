#!/usr/bin/env python3
"""Port removal from a netlist copy"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("output")
parser.add_argument("--top", default="warminster_acq")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the top module
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"remove_port: no module {args.top} in {args.netlist}")
end = text.find("endmodule", header.end())
body = text[header.end():end]

# Drop the port from the list
ports = [port.strip() for port in header.group(1).split(",")]
if args.port not in ports:
    sys.exit(f"remove_port: {args.top} has no port {args.port}")
ports.remove(args.port)
new_header = f"module {args.top}(" + ",\n    ".join(ports) + ");"

# Turn the declaration into a wire
# A netlist that also declares the port as a wire loses the output line instead.
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(args.port) + r"\s*;)", re.M)
wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(args.port) + r"\s*;", re.M)
if len(declaration.findall(body)) != 1:
    sys.exit(f"remove_port: expected one output declaration of {args.port}")
if wire.search(body):
    body = declaration.sub("", body)
else:
    body = declaration.sub(r"\1wire\2", body)

with open(args.output, "w") as target:
    target.write(text[:header.start()] + new_header + body + text[end:])
print(f"remove_port: {args.port} taken off {args.top} in {args.output}")
