#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT share of a netlist's standard cells
# ==============================================================================

import re
import sys

LIMIT_PCT = 28.0

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pdcp_rx_reorder/final/final.v"

# Cell instances
instance = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(")
counts = {}
try:
    with open(netlist) as stream:
        for line in stream:
            match = instance.match(line)
            # Fill, tap and decap cells carry no logic
            if match and not match.group(1).startswith(("FILLER", "TAPCELL", "DECAP")):
                flavour = match.group(2)
                counts[flavour] = counts.get(flavour, 0) + 1
except OSError as error:
    print(f"SLVT SHARE FAIL: cannot read {netlist}: {error}")
    sys.exit(1)

total = sum(counts.values())
if total == 0:
    print(f"SLVT SHARE FAIL: no standard cell found in {netlist}")
    sys.exit(1)

slvt = counts.get("SL", 0)
share = 100.0 * slvt / total
print(f"cells {total}, " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
print(f"SLVT {slvt} of {total} standard cells, {share:.1f}% (at most {LIMIT_PCT:.0f}%)")
if share > LIMIT_PCT:
    print("SLVT SHARE FAIL")
    sys.exit(1)
print("SLVT SHARE PASS")
