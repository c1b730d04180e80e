#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation of the routed netlist
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
VT_TAGS = ["L", "SL"]
CHAINS = 8
PATTERN_CYCLES = 256
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def shown(path):
    return os.path.relpath(path, ROOT) if str(path).startswith(f"{ROOT}/") else str(path)


# The simulator's command line lives in the tool rules.
def simulator_command():
    rule = "scan-shift-command: ; @echo $(SCAN_SHIFT_SIM)"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT),
                             "-f", "tools/scan_shift.mk", "--eval", rule, "scan-shift-command"],
                            capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/pdcp_rx_reorder/final/final.v"))
parser.add_argument("--work", default=str(ROOT / "build/scan"))
parser.add_argument("--top", default="pdcp_rx_reorder")
parser.add_argument("--simulator", default=os.environ.get("SCAN_SHIFT_SIM"),
                    help="simulator command, to which the file list is appended")
args = parser.parse_args()

started = time.monotonic()
netlist = Path(os.path.abspath(args.netlist))
work = Path(os.path.abspath(args.work))
os.chdir(ROOT)
work.mkdir(parents=True, exist_ok=True)
if not netlist.is_file():
    fail(f"no netlist {shown(netlist)}")
simulator = args.simulator or simulator_command()
if not simulator:
    fail("no simulator command in tools/scan_shift.mk or SCAN_SHIFT_SIM")
print(f"scan shift: {shown(netlist)}")

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has RVT models only. Every module is written once for each tag of
# the netlist, and the shared UDPs once.
primitives = {}
modules = []
for name in KIT_FILES:
    path = KIT_MODELS / name
    if not path.is_file():
        fail(f"no cell models {path}")
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\s*$", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+_ASAP7_75t)_R\b.*?^endmodule\s*$", text, re.M | re.S):
        modules.append((match.group(1), match.group(0)))

# Every cell switches in zero time, so a flop whose clock passes more cells
# than its neighbour's could take the neighbour's new value. The scan flops'
# outputs get 10 ps, which puts every capture of an edge ahead of any change.
def with_clock_to_q(base, body):
    if SCAN_FLOP.match(base + "_"):
        body, count = re.subn(r"\bbuf \(QN,", "buf #0.01 (QN,", body)
        if count != 1:
            fail(f"unexpected output stage in the kit's {base}")
    return body

cells = {}
models = work / "cells" / "asap7_cells.v"
models.parent.mkdir(parents=True, exist_ok=True)
with models.open("w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.write("".join(text + "\n" for text in primitives.values()))
    for base, body in modules:
        ports = {"input": [], "output": []}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            ports[kind] += [name.strip() for name in names.split(",")]
        function = re.findall(r"^\s*(not|buf)\s*\(", body, re.M)
        sequential = "altos_" in body
        for tag in VT_TAGS:
            name = f"{base}_{tag}"
            cells[name] = {"inputs": ports["input"], "outputs": ports["output"],
                           "sequential": sequential, "function": function}
            out.write(re.sub(rf"\b{base}_R\b", name, with_clock_to_q(base, body)) + "\n")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

text = netlist.read_text()
module = re.search(rf"^module\s+{re.escape(args.top)}\b(.*?)^endmodule", text, re.M | re.S)
if not module:
    fail(f"no module {args.top} in {shown(netlist)}")
body = module.group(1)
if re.search(r"^\s*assign\b", body, re.M):
    fail("the netlist has assign statements, which the trace does not follow")

identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
instance = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

instances = {}
driver = {}
driven_twice = set()
unknown = set()
macros = set()
for match in instance.finditer(body):
    cell, name, pins = match.group(1).strip(), match.group(2).strip(), match.group(3)
    if cell in ("input", "output", "inout", "wire", "module"):
        continue
    nets = dict(connection.findall(pins))
    instances[name] = (cell, nets)
    if cell not in cells:
        if cell.startswith("fake"):
            macros.add(cell)
        else:
            unknown.add(cell)
        continue
    for pin in cells[cell]["outputs"]:
        if nets.get(pin):
            if nets[pin] in driver:
                driven_twice.add(nets[pin])
            driver[nets[pin]] = (name, pin)
if unknown:
    fail(f"cells without a model: {' '.join(sorted(unknown))}")

# Every statement after the port list must be a declaration or a parsed cell.
statements = [part for part in body.split(";")[1:] if part.strip()]
declarations = sum(1 for part in statements if re.match(r"\s*(input|output|inout|wire)\b", part))
if declarations + len(instances) != len(statements):
    fail(f"{len(statements) - declarations - len(instances)} statements of the netlist not parsed")

scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
print(f"scan shift: {len(instances):,} instances, {len(scan_flops):,} scan flops, "
      f"macros {' '.join(sorted(macros)) or 'none'}")

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Back from scan_out[k] to scan_in[k], through scan inputs and one-input
# stateless cells only.
def trace(chain):
    net = f"scan_out[{chain}]"
    flops, buffers, inverters = [], 0, 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return None, f"reaches {net}"
        if net not in driver:
            return None, f"net {net} has no cell driver"
        if net in driven_twice:
            return None, f"net {net} has two drivers"
        name, pin = driver[net]
        if name in seen:
            return None, f"loops at {name}"
        seen.add(name)
        cell, nets = instances[name]
        model = cells[cell]
        if name in scan_flops and pin == "QN":
            flops.append(name)
            net = nets.get("SI", "")
        elif len(model["inputs"]) == 1 and len(model["outputs"]) == 1 and not model["sequential"]:
            if model["function"] == ["not"]:
                inverters += 1
            elif model["function"] == ["buf"]:
                buffers += 1
            else:
                return None, f"passes {name} ({cell}), whose function is unknown"
            net = nets.get(model["inputs"][0], "")
        else:
            return None, f"passes {name} ({cell}), which is no scan flop or repeater"
    flops.reverse()
    return {"flops": flops, "buffers": buffers, "inverters": inverters,
            "invert": (len(flops) + inverters) % 2}, ""


chains = []
errors = []
for chain in range(CHAINS):
    traced, error = trace(chain)
    if traced is None:
        errors.append(f"chain {chain} {error}")
    chains.append(traced)

on_chains = [name for traced in chains if traced for name in traced["flops"]]
if len(on_chains) != len(set(on_chains)):
    errors.append("a scan flop is on two chains")
left_off = scan_flops - set(on_chains)
if not errors and left_off:
    errors.append(f"{len(left_off)} scan flops on no chain, {sorted(left_off)[0]} among them")
lengths = [len(traced["flops"]) for traced in chains if traced]
if not errors and max(lengths) - min(lengths) > 1:
    errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
if errors:
    for chain, traced in enumerate(chains):
        if traced:
            print(f"scan shift: chain {chain} traced, {len(traced['flops'])} flops")
    for error in errors:
        print(f"scan shift: {error}")
    fail("the chains do not trace")

with (work / "chains.txt").open("w") as out:
    for chain, traced in enumerate(chains):
        out.write("".join(f"{chain} {index} {name}\n" for index, name in enumerate(traced["flops"])))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

cycles = max(lengths) + PATTERN_CYCLES
file_list = work / "shift.f"
with file_list.open("w") as out:
    out.write(f"{models}\n")
    for path in sorted((ROOT / "macros").glob("*.sv")):
        out.write(f"{path}\n")
    out.write(f"{netlist}\n")
    out.write(f"{ROOT / 'tb/scan_shift_tb.sv'}\n")
    out.write(f"+cycles={cycles}\n")
    for chain, traced in enumerate(chains):
        out.write(f"+length{chain}={len(traced['flops'])} +invert{chain}={traced['invert']}\n")

log = work / "shift.log"
command = f"{simulator} {shlex.quote(str(file_list))}"
print(f"scan shift: {cycles} cycles of scan_clk, log {shown(log)}")
simulated = time.monotonic()
with log.open("w") as out:
    try:
        status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                timeout=1200).returncode
    except subprocess.TimeoutExpired:
        fail("the simulation timed out after 1200 s")
print(f"scan shift: simulation {time.monotonic() - simulated:.1f} s, exit {status}")

results = {}
verdict = None
for line in log.read_text().splitlines():
    match = re.match(r"chain (\d+): checked (\d+), wrong (\d+)(.*)", line)
    if match:
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if re.fullmatch(r"SHIFT (PASS|FAIL)", line.strip()):
        verdict = line.strip().split()[1]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"{'chain':<6} {'flops':>6} {'buffers':>8} {'inverters':>10}  {'polarity':<14} {'checked':>8}  result")
passed = status == 0 and verdict == "PASS" and len(results) == CHAINS
for chain, traced in enumerate(chains):
    polarity = "inverting" if traced["invert"] else "non-inverting"
    if chain in results:
        checked, wrong, first = results[chain]
        ok = wrong == 0 and checked >= PATTERN_CYCLES
        result = "pass" if ok else f"FAIL, {wrong} wrong{first}"
        passed = passed and ok
    else:
        checked, result = 0, "FAIL, no result"
    print(f"{chain:<6} {len(traced['flops']):>6} {traced['buffers']:>8} "
          f"{traced['inverters']:>10}  {polarity:<14} {checked:>8}  {result}")

elapsed = time.monotonic() - started
if status != 0 or verdict is None:
    print(f"scan shift: the simulation ended with exit {status} and verdict {verdict or 'none'}, "
          f"last lines of {shown(log)}:")
    print("\n".join(log.read_text().splitlines()[-10:]))
print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {CHAINS} chains, {len(on_chains):,} flops, {elapsed:.0f} s")
sys.exit(0 if passed else 1)
