#!/usr/bin/env python3
# ==============================================================================
# handoff_budget_raised.py : hand-off views with one output budget raised
# ==============================================================================

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of one corner's hand-off views with "
                                             "the -max output delay of one port's group raised.")
parser.add_argument("--corner", default="SS")
parser.add_argument("--mode", default="func")
parser.add_argument("--port", default="rel_valid")
parser.add_argument("--by", type=float, default=50.0, help="ps added to the delay")
parser.add_argument("views")
parser.add_argument("output")
args = parser.parse_args()

design = "pdcp_rx_reorder"
views = Path(args.views).resolve()
source = views / f"{args.mode}_{args.corner}.sdc"
text = source.read_text()

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# A delay names its ports directly or through a variable set from get_ports.
get_ports = r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]"
groups = dict(re.findall(rf"^set\s+(\w+)\s+{get_ports}\s*$", text, re.M))


def names_port(target):
    direct = re.fullmatch(get_ports, target)
    variable = re.fullmatch(r"\$(\w+)", target)
    ports = direct.group(1) if direct else groups.get(variable.group(1), "") if variable else ""
    # Brackets in a port pattern are bus indices, and only * and ? are wild.
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), args.port)
               for pattern in ports.strip("{}").split())


line = re.compile(r"^set_output_delay\s+-clock\s+\S+\s+-max\s+(-?[0-9]+\.[0-9]+)\s+(\S.*?)\s*$", re.M)
matches = [match for match in line.finditer(text) if names_port(match.group(2))]
if len(matches) != 1:
    raise SystemExit(f"handoff_budget_raised: {len(matches)} output -max lines for {args.port} in {source}")
match = matches[0]
before = float(match.group(1))
after = before + args.by
text = text[:match.start(1)] + f"{after:.3f}" + text[match.end(1):]

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------

# The netlist and the SPEF are linked, not copied, because the check only
# reads them. Every constraints file of the corner is a copy.
output = Path(args.output)
output.mkdir(parents=True, exist_ok=True)
for name in (f"{design}.v", f"{design}_{args.corner}.spef"):
    link = output / name
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(views / name)
for mode in ("func", "shift", "capture"):
    name = f"{mode}_{args.corner}.sdc"
    if (views / name).exists():
        shutil.copyfile(views / name, output / name)
(output / source.name).write_text(text)

fault = (f"fault: {source.name} output delay -max of {args.port} and its group "
         f"{before:.3f} ps raised to {after:.3f} ps")
(output / "fault.txt").write_text(fault + "\n")
print(fault)
