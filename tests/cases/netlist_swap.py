#!/usr/bin/env python3
# ==============================================================================
# netlist_swap.py : netlist copy with two output drivers swapped
# ==============================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of a netlist with the inputs of two output buffers swapped.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("ports", nargs=2, help="two output bits, such as dlv_data[0]")
args = parser.parse_args()

text = Path(args.netlist).read_text()

# ------------------------------------------------------------------------------
# Output buffers
# ------------------------------------------------------------------------------

instance = re.compile(r"^\s*(BUF\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
drivers = {}
for match in instance.finditer(text):
    pins = {pin.group(1): pin for pin in re.finditer(r"\.(A|Y)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
    if set(pins) == {"A", "Y"} and pins["Y"].group(2) in args.ports:
        source = pins["A"]
        drivers[pins["Y"].group(2)] = (match.group(2).strip(), source.group(2),
                                       match.start(3) + source.start(2), match.start(3) + source.end(2))

missing = [port for port in args.ports if port not in drivers]
if missing:
    raise SystemExit(f"netlist_swap: no buffer drives {' '.join(missing)} in {args.netlist}")

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

first, second = (drivers[port] for port in args.ports)
if first[1] == second[1]:
    raise SystemExit(f"netlist_swap: {args.ports[0]} and {args.ports[1]} come from one net {first[1]}")

edits = [((first[2], first[3]), second[1]), ((second[2], second[3]), first[1])]
for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
fault = (f"fault: inputs of {first[0]} ({args.ports[0]}) and {second[0]} ({args.ports[1]}) swapped, "
         f"{first[1]} and {second[1]}")
output.with_suffix(".fault").write_text(fault + "\n")
print(fault)
