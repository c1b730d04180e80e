#!/usr/bin/env python3
# ==============================================================================
# clock_gating.py : share of flops behind a clock gate
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_masters import read_masters

# Lowest share of functional flops behind a gate
LIMIT_PCT = 85.0

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_")
CLOCK_MUX = re.compile(r"^AO22\w*_ASAP7_75t_")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"clock gating: {message}")
    print("CLOCK GATING FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}


def tokens_of(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("//", 1)[0]
            for token in TOKEN.findall(line):
                yield number, token


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    netlist = Netlist()
    stream = tokens_of(path)
    modules = 0

    def take(expected=None):
        try:
            number, token = next(stream)
        except StopIteration:
            fail(f"{path}: ends inside a statement")
        if expected is not None and token != expected:
            fail(f"{path}:{number}: expected '{expected}', found '{token}'")
        return number, token

    def net_name(token):
        name = plain(token)
        number, after = take()
        if after == "[":
            _, index = take()
            take("]")
            name = f"{name}[{index}]"
            number, after = take()
        return name, after

    # A bus pin is tied to a concatenation, most significant bit first, and
    # constants in it reach no clock pin.
    def net_reference():
        number, token = take()
        if token == ")":
            return None, token
        if token == "{":
            bits = []
            while True:
                number, token = take()
                if re.match(r"\d+'", token):
                    bits.append(None)
                    _, after = take()
                elif re.match(r"[A-Za-z_\\]", token):
                    name, after = net_name(token)
                    bits.append(name)
                else:
                    fail(f"{path}:{number}: cannot parse '{token}' in a concatenation")
                if after == "}":
                    break
                if after != ",":
                    fail(f"{path}:{number}: unexpected '{after}' in a concatenation")
            _, after = take()
            return bits, after
        if re.match(r"\d+'", token):
            _, after = take()
            return None, after
        if not re.match(r"[A-Za-z_\\]", token):
            fail(f"{path}:{number}: cannot trace a connection to '{token}'")
        return net_name(token)

    def declare(name, direction, width):
        if width is None:
            netlist.ports[name] = direction
            return
        high, low = width
        for bit in range(min(high, low), max(high, low) + 1):
            netlist.ports[f"{name}[{bit}]"] = direction

    for number, token in stream:
        if token == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}:{number}: more than one module; the netlist must be flat")
            direction = None
            width = None
            while True:
                number, token = take()
                if token == ";":
                    break
                if token in ("input", "output", "inout"):
                    direction, width = token, None
                elif token == "[" and direction:
                    _, high = take()
                    take(":")
                    _, low = take()
                    take("]")
                    width = (int(high), int(low))
                elif direction and re.match(r"[A-Za-z_\\]", token) and token != "wire":
                    declare(plain(token), direction, width)
        elif token in ("input", "output", "inout"):
            direction = token
            width = None
            number, token = take()
            if token == "[":
                _, high = take()
                take(":")
                _, low = take()
                take("]")
                width = (int(high), int(low))
                number, token = take()
            while True:
                declare(plain(token), direction, width)
                number, token = take()
                if token == ";":
                    break
                if token != ",":
                    fail(f"{path}:{number}: unexpected '{token}' in a port list")
                number, token = take()
        elif token == "wire":
            while take()[1] != ";":
                pass
        elif token == "endmodule":
            pass
        elif token in ("assign", "always", "initial", "reg", "generate"):
            fail(f"{path}:{number}: '{token}' has no place in a gate netlist")
        elif re.match(r"[A-Za-z_]", token):
            master = token
            number, instance = take()
            instance = plain(instance)
            if instance in netlist.cells:
                fail(f"{path}:{number}: instance {instance} appears twice")
            take("(")
            connections = {}
            number, token = take()
            while token != ")":
                if token != ".":
                    fail(f"{path}:{number}: connections of {instance} must be by name")
                _, pin = take()
                take("(")
                net, after = net_reference()
                if after != ")":
                    fail(f"{path}:{number}: unexpected '{after}' on pin {pin} of {instance}")
                if isinstance(net, list):
                    for bit, name in enumerate(reversed(net)):
                        connections[f"{pin}[{bit}]"] = name
                else:
                    connections[pin] = net
                number, token = take()
                if token == ",":
                    number, token = take()
            take(";")
            netlist.cells[instance] = master
            netlist.pins[instance] = connections
        else:
            fail(f"{path}:{number}: cannot parse '{token}'")

    if modules != 1 or not netlist.cells:
        fail(f"{path}: no module with cells")
    return netlist


# ------------------------------------------------------------------------------
# Clock trace
# ------------------------------------------------------------------------------

def drivers_of(netlist, masters):
    drivers = {}
    for instance, master_name in netlist.cells.items():
        master = masters.get(master_name)
        if master is None:
            fail(f"no LEF view of {master_name} ({instance})")
        for pin, net in netlist.pins[instance].items():
            if pin not in master.pins:
                fail(f"{instance} ({master_name}) has no pin {pin}")
            if net is not None and master.pins[pin] == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {instance}")
                drivers[net] = (instance, pin)
    return drivers


# First gate or clock port above a net
def trace(netlist, drivers, net, memo):
    path = []
    while True:
        if net in memo:
            root = memo[net]
            break
        if net is None:
            fail("a clock pin is unconnected")
        if netlist.ports.get(net) == "input":
            root = ("port", net)
            break
        if net not in drivers:
            fail(f"clock net {net} has no driver")
        instance, _ = drivers[net]
        master = netlist.cells[instance]
        if GATE.match(master):
            root = ("gate", instance)
            break
        path.append(net)
        if REPEATER.match(master):
            net = netlist.pins[instance].get("A")
        elif CLOCK_MUX.match(master):
            # The clock mux passes its functional clock on A1, so the trace
            # follows func mode.
            net = netlist.pins[instance].get("A1")
        else:
            fail(f"clock net {net} is driven by {instance} ({master}), which is no "
                 f"repeater, gate or clock mux")
        if len(path) > 200:
            fail(f"clock path through {net} does not end")
    for passed in path:
        memo[passed] = root
    return root


def register_group(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_kind(instance):
    return "RTL" if instance.endswith(".u_cell") else "inferred"


# ------------------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Share of a netlist's flops behind a clock gate.")
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--report", help="file for the ungated flops and the gates")
parser.add_argument("--functional-clocks", default="clk,ring_clk")
parser.add_argument("--test-clocks", default="scan_clk")
args = parser.parse_args()

try:
    masters = read_masters(args.lef)
except (OSError, ValueError) as error:
    fail(f"cannot read the LEF views: {error}")
try:
    netlist = read_netlist(args.netlist)
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")

functional_clocks = set(args.functional_clocks.split(","))
test_clocks = set(args.test_clocks.split(","))
drivers = drivers_of(netlist, masters)
memo = {}

flops = [name for name, master in netlist.cells.items() if FLOP.match(master)]
gates = [name for name, master in netlist.cells.items() if GATE.match(master)]
macros = [name for name, master in netlist.cells.items() if masters[master].kind == "BLOCK"]
latches = [name for name, master in netlist.cells.items() if LATCH.match(master)]
if latches:
    fail(f"{len(latches)} latches, which the check does not count, first {sorted(latches)[0]}")
if not flops:
    fail(f"no flop in {args.netlist}")

# Flops
gated = Counter()
ungated = Counter()
test_only = []
loads = Counter()
for flop in flops:
    kind, root = trace(netlist, drivers, netlist.pins[flop].get("CLK"), memo)
    if kind == "gate":
        gated[gate_kind(root)] += 1
        loads[root] += 1
        continue
    if root in test_clocks:
        test_only.append(flop)
    elif root in functional_clocks:
        ungated[register_group(flop)] += 1
    else:
        fail(f"flop {flop} is clocked from {root}, which is no clock port")

# Gates: each sits right below the tree of a functional clock
cascaded = []
for gate in gates:
    kind, root = trace(netlist, drivers, netlist.pins[gate].get("CLK"), memo)
    if kind == "gate" or root not in functional_clocks:
        cascaded.append(gate)
idle = [gate for gate in gates if loads[gate] == 0]

# Macro clock pins
macro_pins = Counter()
for macro in macros:
    for pin, net in netlist.pins[macro].items():
        if pin in CLOCK_PINS:
            kind, _ = trace(netlist, drivers, net, memo)
            macro_pins[kind] += 1

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

functional = len(flops) - len(test_only)
behind = sum(gated.values())
share = 100.0 * behind / functional if functional else 0.0
kinds = Counter(gate_kind(gate) for gate in gates)

print(f"flops {len(flops)}: functional {functional}, test only {len(test_only)}")
print(f"gates {len(gates)}: inferred {kinds['inferred']}, RTL {kinds['RTL']}; "
      f"driving no flop {len(idle)}, below another gate or a test clock {len(cascaded)}")
print(f"gated flops {behind}: behind inferred gates {gated['inferred']}, behind RTL gates {gated['RTL']}")
print(f"ungated flops {sum(ungated.values())} in {len(ungated)} register groups")
print(f"macro clock pins {sum(macro_pins.values())}: gated {macro_pins['gate']}, "
      f"ungated {macro_pins['port']}")
for group, count in ungated.most_common(12):
    print(f"  ungated {count:6d}  {group}")

if args.report:
    with open(args.report, "w") as record:
        for group, count in sorted(ungated.items()):
            record.write(f"ungated {count} {group}\n")
        for gate in sorted(gates):
            record.write(f"gate {loads[gate]} {gate_kind(gate)} {gate}\n")
        for flop in sorted(test_only):
            record.write(f"test {flop}\n")

print(f"gated share {share:.1f}% of {functional} functional flops (at least {LIMIT_PCT:.0f}%)")
if cascaded:
    fail(f"{len(cascaded)} gates are not fed by a functional clock tree, first {sorted(cascaded)[0]}")
if share < LIMIT_PCT:
    print("CLOCK GATING FAIL")
    sys.exit(1)
print("CLOCK GATING PASS")
