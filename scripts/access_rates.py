#!/usr/bin/env python3
# ==============================================================================
# access_rates.py : macro access rates of a monitored bench run
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^ACCESS WINDOW (\d+) cycles of clk, first edge ([\d.]+) ns, last edge ([\d.]+) ns$")
ROW = re.compile(r"^ACCESS (\S+)\s+(fake\w+)\s+(rw|read|write)\s+(\d+)\s+(\d+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\((\w+)\)\s*\{")
LIBERTY_VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]+)"')

# Enable pin of each port and the macro clock pin that it would gate
PORTS = {
    "rw": ("ce_in", "clk"),
    "read": ("ren_in", "rclk"),
    "write": ("wen_in", "wclk"),
}


def fail(message):
    print(f"access rates: {message}")
    print("ACCESS RATES FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_log(path):
    window = None
    rows = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip()
            if not line.startswith("ACCESS "):
                continue
            match = WINDOW.match(line)
            if match:
                window = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
                continue
            match = ROW.match(line)
            if match:
                monitor, master, port, reads, writes = match.groups()
                wrapper = re.sub(r"^pdcp_tb\.dut\.", "", monitor)
                wrapper = re.sub(r"\.u_access_\w+$", "", wrapper)
                rows.append((wrapper, master, port, int(reads), int(writes)))
            elif line.split()[1] != "monitor":
                fail(f"{path}: cannot parse '{line}'")
    if window is None or window[0] == 0:
        fail(f"{path} holds no access window")
    if not rows:
        fail(f"{path} holds no macro port")
    return window, sorted(rows, key=order)


def order(row):
    wrapper, master, port, *_ = row
    numbers = [int(number) for number in re.findall(r"\[(\d+)\]", wrapper)]
    kinds = ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32"]
    kind = kinds.index(master) if master in kinds else len(kinds)
    return (kind, master, numbers, wrapper, list(PORTS).index(port))


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def clock_energies(paths):
    energy = {}
    for path in paths:
        cell = Path(path).stem
        pin = None
        for line in open(path):
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIBERTY_VALUES.match(line)
            if match and pin in ("clk", "rclk", "wclk"):
                values = {float(value) for value in match.group(1).split(",")}
                if len(values) != 1:
                    fail(f"{path}: the {pin} energy depends on the slew")
                energy.setdefault((cell, pin), []).append(values.pop())
    for key, values in energy.items():
        if len(values) != 2:
            fail(f"{key[0]} {key[1]}: {len(values)} energy tables, a rise and a fall expected")
    return {key: sum(values) for key, values in energy.items()}


# ------------------------------------------------------------------------------
# Rates
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Macro access rates of a monitored bench run.")
parser.add_argument("log", help="log of the bench run with the access monitor")
parser.add_argument("--activity", required=True, help="activity file of a sign-off power run")
parser.add_argument("--report", required=True, help="report.json of that run, for its workload length")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the macros")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--rst", help="file for the generated table")
args = parser.parse_args()

try:
    (cycles, first_ns, last_ns), rows = read_log(args.log)
    activity = read_activity(args.activity)
    energy = clock_energies(args.liberty)
    with open(args.report) as stream:
        signoff_ns = json.load(stream).get("figures", {}).get("workload_ns")
except (OSError, ValueError) as error:
    fail(str(error))
if not signoff_ns:
    fail(f"{args.report} has no workload_ns figure")

# The sign-off probabilities cover its whole run, reset included
signoff_cycles = signoff_ns / args.period_ns
if "rst_n" not in activity:
    fail("no activity of rst_n")
reset_cycles = (1 - activity["rst_n"][1]) * signoff_cycles

table = []
gated_mw = 0.0
free_mw = 0.0
by_kind = {}
for wrapper, cell, port, reads, writes in rows:
    enable_pin, clock_pin = PORTS[port]
    key = f"{wrapper}.u_macro.{enable_pin}"
    if key not in activity:
        fail(f"no activity of {key}")
    probability = activity[key][1]
    enabled = reads + writes
    rate = enabled / cycles
    signoff_enabled = probability * signoff_cycles

    if (cell, clock_pin) not in energy:
        fail(f"no clock energy of {cell} {clock_pin}")
    clock_mw = energy[(cell, clock_pin)] / args.period_ns
    free_mw += clock_mw
    gated_mw += clock_mw * rate
    kind = by_kind.setdefault((cell, port), [0, 0.0, 0.0, 0.0, []])
    kind[0] += 1
    kind[1] += 1000 * rate
    kind[2] += 1000 * probability
    kind[3] += clock_mw * (1 - rate)
    kind[4].append(signoff_enabled - enabled)

    table.append((wrapper, port, f"{reads:,}", f"{writes:,}", f"{1000 * reads / cycles:.1f}",
                  f"{1000 * writes / cycles:.1f}", f"{signoff_enabled:,.0f}", f"{round(signoff_enabled - enabled):+d}"))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"window: {cycles:,} cycles of clk, edges at {first_ns:.3f} to {last_ns:.3f} ns")
print(f"sign-off run: {signoff_cycles:,.1f} cycles, {reset_cycles:.1f} of them with rst_n low")
print(f"{'macro port':<28} {'ports':>5} {'enabled/kcycle':>14} {'sign-off/kcycle':>15} "
      f"{'sign-off less ours':>18} {'gating saves mW':>15}")
for (cell, port), (number, measured, signoff, saved, excess) in by_kind.items():
    spread = f"{min(excess):+.1f} to {max(excess):+.1f}"
    print(f"{cell + ' ' + port:<28} {number:>5} {measured / number:>14.1f} {signoff / number:>15.1f} "
          f"{spread:>18} {saved:>15.2f}")
print(f"macro clock pins: {free_mw:.2f} mW free-running, {gated_mw:.2f} mW gated by their enables")
for (cell, pin), joules in sorted(energy.items()):
    print(f"clock energy {cell} {pin}: {joules:.3f} pJ a cycle")

heading = ("Macro", "Port", "Reads", "Writes", "Reads/kcycle", "Writes/kcycle", "Sign-off enabled", "Difference")
widths = [max(len(row[column]) for row in table + [heading]) for column in range(len(heading))]
if args.rst:
    rule = " ".join("=" * width for width in widths)
    with open(args.rst, "w") as output:
        output.write(f".. Generated by make access-rates (scripts/access_rates.py) from the workload\n"
                     f"   run, {cycles:,} cycles of clk from reset release to the end. Do not edit.\n\n")
        output.write(rule + "\n")
        output.write(" ".join(f"{text:<{width}}" for text, width in zip(heading, widths)).rstrip() + "\n")
        output.write(rule + "\n")
        for row in table:
            cells = [f"{row[0]:<{widths[0]}}", f"{row[1]:<{widths[1]}}"]
            cells += [f"{text:>{width}}" for text, width in zip(row[2:], widths[2:])]
            output.write(" ".join(cells) + "\n")
        output.write(rule + "\n")

print(f"{len(rows)} macro ports counted")
print("ACCESS RATES PASS")
