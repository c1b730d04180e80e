#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py : cells and area of a layout by class
# ==============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_masters import read_masters

BUFFER = r"(BUF|HB)\w*"
REPEATER = r"(BUF|HB|INV|CKINV)\w*"

# Class, the stage that makes it, instance name and master. A synthesized
# instance is one whose name the synthesized netlist holds, and a new one is
# not.
CLASSES = [
    ("functional", "synthesis", "synthesized", r"(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_\w+"),
    ("macros", "synthesis", "synthesized", r"fake\w+"),
    ("scan buffers", "placement (stitch)", r"scan_buffer_\d+", BUFFER),
    ("scan port buffers", "placement (stitch)", r"scan_out_buffer_\d+", BUFFER),
    ("port buffers", "placement", r"(input|output)\d+", BUFFER),
    ("tie cells", "placement", "new", r"TIE(HI|LO)\w*"),
    ("clock tree", "clock tree", r"clkbuf_\w+", BUFFER),
    ("planned clock tree", "clock tree (plan)", r"clock_(root|trunk_\w+|tap_\w+|cluster_\d+|free_\d+|leaf_\d+|delay_\d+)", BUFFER),
    ("clock gate copies", "clock tree (plan)", r".+_split\d+", r"ICG\w+"),
    ("clock select buffers", "clock tree", r"clkgate_enable\d+", BUFFER),
    ("scan clock delay buffers", "clock tree", r"scan_delay\d+", BUFFER),
    ("hold buffers", "placement to ECO", r"hold\d+", BUFFER),
    ("repair buffers", "placement to ECO", r"(rebuffer|fanout|load_slew|wire)\d+", REPEATER),
    ("remapped logic", "placement, clock tree", r"(remap\d+|clone_\d+_\w+)", r"\w+_ASAP7_75t_\w+"),
    ("taps", "floorplan", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL\w*"),
    ("fill and decap", "route, ECO", r"(ECO_)?FILLER_\w+", r"(FILLER|DECAP)\w*"),
]
UNPLACED = ("taps", "fill and decap")


def fail(message):
    print(f"cell classes: {message}")
    print("CELL CLASSES FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def synthesized_names(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    names = set()
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"no instance in {path}")
    return names


def components(path):
    header = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    declared = None
    found = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if declared is None:
                match = header.match(line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                return declared, found
            match = entry.match(line)
            if match:
                found.append((match.group(1).replace("\\", ""), match.group(2)))
            elif line.strip().startswith("-"):
                fail(f"{path}:{number}: cannot parse the component line")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    fail(f"{path}: the COMPONENTS section is not closed")


# ------------------------------------------------------------------------------
# Classify
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells and area of a layout by class.")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rst", help="file for the generated table")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        synthesized = synthesized_names(args.synth)
        declared, instances = components(args.def_file)
    except (OSError, ValueError) as error:
        fail(str(error))

    rules = [(name, stage, names, re.compile(master + "$")) for name, stage, names, master in CLASSES]
    count = {name: 0 for name, *_ in CLASSES}
    area = {name: 0.0 for name, *_ in CLASSES}
    unknown = []
    for instance, master_name in instances:
        master = masters.get(master_name)
        if master is None:
            fail(f"no LEF view of {master_name} ({instance})")
        known = instance in synthesized
        matches = []
        for name, _, names, master_rule in rules:
            if names == "synthesized":
                named = known
            elif names == "new":
                named = not known
            else:
                named = not known and re.fullmatch(names, instance) is not None
            if named and master_rule.match(master_name):
                matches.append(name)
        if len(matches) != 1:
            unknown.append((instance, master_name, matches))
            continue
        count[matches[0]] += 1
        area[matches[0]] += master.area

    if unknown:
        for instance, master_name, matches in unknown[:10]:
            where = " and ".join(matches) if matches else "no class"
            print(f"  {instance} ({master_name}): {where}")
        fail(f"{len(unknown)} of {len(instances)} instances fall in no class or in two")

    total = sum(count.values())
    if total != declared or total != len(instances):
        fail(f"the classes hold {total} cells, the DEF declares {declared} and lists {len(instances)}")

    # Table

    standard = {name for name, *_ in CLASSES if name not in UNPLACED and name != "macros"}
    standard_count = sum(count[name] for name in standard)
    standard_area = sum(area[name] for name in standard)

    rows = [(name, stage, f"{count[name]:,}", f"{area[name]:,.1f}") for name, stage, *_ in CLASSES]
    rows.append(("total", "", f"{total:,}", f"{sum(area.values()):,.1f}"))
    widths = [max(len(row[column]) for row in rows + [("Class", "Made by", "Cells", "Area (um2)")])
              for column in range(4)]

    for name, stage, cells, cell_area in rows:
        print(f"{name:<{widths[0]}}  {stage:<{widths[1]}}  {cells:>{widths[2]}}  {cell_area:>{widths[3]}}")
    print(f"standard cells without taps, fill and decap {standard_count:,}, {standard_area:,.1f} um2")

    if args.rst:
        rule = " ".join("=" * width for width in widths)
        heading = ("Class", "Made by", "Cells", "Area (um2)")
        with open(args.rst, "w") as table:
            digest = hashlib.sha256()
            with open(args.def_file, "rb") as layout:
                for block in iter(lambda: layout.read(1 << 20), b""):
                    digest.update(block)
            table.write(f".. Generated by make cell-classes (scripts/cell_classes.py) from the final DEF,\n"
                        f"   sha256 {digest.hexdigest()[:12]}. Do not edit.\n\n")
            table.write(rule + "\n")
            table.write(" ".join(f"{text:<{width}}" for text, width in zip(heading, widths)).rstrip() + "\n")
            table.write(rule + "\n")
            for name, stage, cells, cell_area in rows:
                table.write(f"{name:<{widths[0]}} {stage:<{widths[1]}} {cells:>{widths[2]}} "
                            f"{cell_area:>{widths[3]}}".rstrip() + "\n")
            table.write(rule + "\n")

    print(f"{total:,} cells in {len(CLASSES)} classes, as many as the DEF declares")
    print("CELL CLASSES PASS")


if __name__ == "__main__":
    main()
