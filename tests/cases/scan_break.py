#!/usr/bin/env python3
# ==============================================================================
# scan_break.py : netlist copy with one scan chain broken
# ==============================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault.")
parser.add_argument("--fault", choices=["swap", "enable"], required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = Path(args.netlist).read_text()

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

flop = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                  re.M | re.S)
pins = {}
for match in flop.finditer(text):
    spans = {}
    for pin in re.finditer(r"\.(SI|SE)\s*\(\s*([^()]*?)\s*\)", match.group(2)):
        spans[pin.group(1)] = (match.start(2) + pin.start(2), match.start(2) + pin.end(2))
    if len(spans) == 2:
        pins[match.group(1).strip()] = spans
names = sorted(pins)
if len(names) < 3:
    raise SystemExit(f"scan_break: {len(names)} scan flops in {args.netlist}")

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# Swapped scan inputs leave a loop of flops outside the chains, or join two
# chains. A scan enable tied low keeps the chain whole for a trace, so only
# the shift shows it.
edits = []
if args.fault == "swap":
    first, second = names[len(names) // 4], names[3 * len(names) // 4]
    first_span, second_span = pins[first]["SI"], pins[second]["SI"]
    edits.append((first_span, text[slice(*second_span)]))
    edits.append((second_span, text[slice(*first_span)]))
    fault = f"fault: scan inputs of {first} and {second} swapped"
else:
    victim = names[len(names) // 3]
    edits.append((pins[victim]["SE"], "1'b0"))
    fault = f"fault: scan enable of {victim} tied low"

for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
output.with_suffix(".fault").write_text(fault + "\n")
print(fault)
