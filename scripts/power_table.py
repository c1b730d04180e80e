#!/usr/bin/env python3
# ==============================================================================
# power_table.py : power of a sign-off run by group
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import CLASSES

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.05

MACRO_GROUPS = {
    "fakeram_256x64": "fakeram_256x64 (node banks)",
    "fakeregfile_128x64": "fakeregfile_128x64 (bearer state)",
    "fakeram7_256x32": "fakeram7_256x32 (timers, configuration)",
}

# Groups of the instances that a layout stage names, by cell class
STAGE_GROUPS = {
    "scan buffers": "scan buffers",
    "scan port buffers": "logic",
    "port buffers": "repair and port buffers",
    "clock tree": "clock tree buffers",
    "planned clock tree": "clock tree buffers",
    "clock gate copies": "clock gates",
    "clock select buffers": "logic",
    "scan clock delay buffers": "clock tree buffers",
    "hold buffers": "hold buffers",
    "repair buffers": "repair and port buffers",
    "remapped logic": "logic",
    "taps": "taps, fill and decap",
    "fill and decap": "taps, fill and decap",
}

GROUPS = list(MACRO_GROUPS.values()) + [
    "scan flops",
    "clock tree buffers",
    "logic",
    "repair and port buffers",
    "hold buffers",
    "scan buffers",
    "clock gates",
    "taps, fill and decap",
]

SCAN_FLOP = re.compile(r"SDF\w+")
CLOCK_GATE = re.compile(r"ICG\w+")


def fail(message):
    print(f"power table: {message}")
    print("POWER TABLE FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

stage_rules = []
macro_rule = None
standard_rule = None
for name, _, names, master in CLASSES:
    if name == "macros":
        macro_rule = re.compile(master + "$")
    elif name == "functional":
        standard_rule = re.compile(master + "$")
    elif names not in ("synthesized", "new"):
        stage_rules.append((name, re.compile(names), re.compile(master + "$")))

if sorted(STAGE_GROUPS) != sorted(name for name, *_ in stage_rules):
    fail("the cell classes and the stage groups of this script differ")


def group_of(instance, cell):
    named = [(name, masters) for name, names, masters in stage_rules if names.fullmatch(instance)]
    if named:
        classes = [name for name, masters in named if masters.match(cell)]
        return STAGE_GROUPS[classes[0]] if len(classes) == 1 else None

    # Synthesized cells and the tie cells that placement names after their load
    if macro_rule.match(cell):
        return MACRO_GROUPS.get(cell)
    if not standard_rule.match(cell):
        return None
    if SCAN_FLOP.match(cell):
        return "scan flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    return "logic"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: the header is {header}, not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is no number")
            if not all(math.isfinite(value) and value >= 0.0 for value in watts):
                fail(f"{path}:{number}: a power that is negative or not finite")
            internal, switching, leakage, total = watts
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                fail(f"{path}:{number}: the total is not the sum of its parts")
            rows.append((fields[0], fields[1], total))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_macro_figures(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        fail(f"{path} has no [power] macro_mw entries")
    return figures


def read_run_power(path):
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("figures", {}).get("power_mw")
    if figure is None:
        fail(f"{path} has no power_mw figure")
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.def")]
    layout = f"the final DEF sha256 {layouts[0][:12]}" if layouts else "a layout of unknown digest"
    return layout, float(figure)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Power of a sign-off run by group.")
parser.add_argument("instances", help="power/instances.tsv of the run")
parser.add_argument("--limits", required=True, help="limits file with the macro figures")
parser.add_argument("--report", required=True, help="report.json of the run")
parser.add_argument("--rst", help="file for the generated table")
args = parser.parse_args()

try:
    rows = read_instances(args.instances)
    macro_mw = read_macro_figures(args.limits)
    run_layout, run_mw = read_run_power(args.report)
except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
    fail(str(error))

count = {group: 0 for group in GROUPS}
power_mw = {group: 0.0 for group in GROUPS}
macros = {}
stray = []
for instance, cell, total in rows:
    group = group_of(instance, cell)
    if group is None:
        stray.append((instance, cell))
        continue
    count[group] += 1
    power_mw[group] += total * 1e3
    if cell in MACRO_GROUPS:
        macros[cell] = macros.get(cell, 0) + 1

if stray:
    for instance, cell in stray[:10]:
        print(f"  {instance} ({cell}): no group")
    fail(f"{len(stray)} of {len(rows)} instances fall in no group")

missing = sorted(cell for cell in macros if cell not in macro_mw)
if missing:
    fail(f"no macro figure for {', '.join(missing)}")

figure_terms = [(macros[cell], macro_mw[cell]) for cell in MACRO_GROUPS if cell in macros]
figures_mw = sum(number * value for number, value in figure_terms)
total_mw = sum(power_mw.values()) + figures_mw

table = [(group, f"{count[group]:,}", f"{power_mw[group]:.2f}") for group in GROUPS]
terms = " + ".join(f"{number} x {value:.1f}" for number, value in figure_terms)
table.append((f"macro figures ({terms})", f"{sum(macros.values()):,}", f"{figures_mw:.2f}"))
table.append(("total", f"{len(rows):,}", f"{total_mw:.2f}"))
heading = ("Group", "Instances", "Power (mW)")
widths = [max(len(row[column]) for row in table + [heading]) for column in range(3)]

for group, instances, mw in table:
    print(f"{group:<{widths[0]}}  {instances:>{widths[1]}}  {mw:>{widths[2]}}")
print(f"run on {run_layout}: power_mw {run_mw:.3f}, table {total_mw:.3f}")

if abs(total_mw - run_mw) > TOLERANCE_MW:
    fail(f"the groups add up to {total_mw:.3f} mW and the run reports {run_mw:.3f} mW")

if args.rst:
    digest = hashlib.sha256()
    with open(args.instances, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    rule = " ".join("=" * width for width in widths)
    with open(args.rst, "w") as output:
        output.write(f".. Generated by make power-table (scripts/power_table.py) from the power of the\n"
                     f"   sign-off run on {run_layout}, instances sha256 {digest.hexdigest()[:12]}.\n"
                     f"   Do not edit.\n\n")
        output.write(rule + "\n")
        output.write(" ".join(f"{text:<{width}}" for text, width in zip(heading, widths)).rstrip() + "\n")
        output.write(rule + "\n")
        for group, instances, mw in table:
            output.write(f"{group:<{widths[0]}} {instances:>{widths[1]}} {mw:>{widths[2]}}\n")
        output.write(rule + "\n")

print(f"{len(rows):,} instances in {len(GROUPS)} groups, within {TOLERANCE_MW} mW of the run")
print("POWER TABLE PASS")
