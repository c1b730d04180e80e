#!/usr/bin/env python3
# ==============================================================================
# lef_faults.py : abstract copy with one pin moved, relayered, renamed
# ==============================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of a block abstract with three pin faults.")
parser.add_argument("lef")
parser.add_argument("output")
args = parser.parse_args()

text = Path(args.lef).read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    raise SystemExit(f"lef_faults: no SIZE in {args.lef}")
height = float(size.group(2))

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

block = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
pins = [match for match in block.finditer(text) if "USE SIGNAL" in match.group(2)]
rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def layer_of(match):
    return re.search(r"LAYER (\S+) ;", match.group(2)).group(1)


def top_of(match):
    return float(rect.search(match.group(2)).group(4))


north = next((pin for pin in pins if layer_of(pin) == "M5" and top_of(pin) == height), None)
side = next((pin for pin in pins if layer_of(pin) == "M4"), None)
renamed = next((pin for pin in pins if pin not in (north, side)), None)
if not (north and side and renamed):
    raise SystemExit(f"lef_faults: {args.lef} lacks a north M5 pin, an M4 pin or a third pin")

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def moved_south(body):
    def flip(shape):
        x1, y1, x2, y2 = (float(value) for value in shape.groups())
        return f"RECT  {x1:g} 0 {x2:g} {y2 - y1:g} ;"
    return rect.sub(flip, body)


edits = [
    (north, north.group(0).replace(north.group(2), moved_south(north.group(2)))),
    (side, side.group(0).replace("LAYER M4 ;", "LAYER M6 ;")),
    (renamed, renamed.group(0).replace(f"PIN {renamed.group(1)}\n", f"PIN {renamed.group(1)}_x\n")
                              .replace(f"END {renamed.group(1)}\n", f"END {renamed.group(1)}_x\n")),
]
for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    text = text[:match.start()] + replacement + text[match.end():]

output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"fault: {north.group(1)} moved to the south edge, {side.group(1)} on M6, "
      f"{renamed.group(1)} renamed {renamed.group(1)}_x")
