#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py : hold buffers of a layout by stage and mode
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD = re.compile(r"hold\d+$")
STAGES = ("place", "cts", "route", "eco")
SCENES = ("func_fast", "shift_fast", "capture_fast", "func_slow", "shift_slow", "capture_slow")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
MACRO_OUTPUTS = re.compile(r"(rd_out|rdata_out)")
ENDPOINT = re.compile(r"^(fake|SDF|DFF|DHL|DLL|ICG)")
INSERTED = re.compile(r"Inserted (\d+) hold buffers")
SLACK = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"hold buffers: {message}")
    print("HOLD BUFFERS FAIL")
    sys.exit(1)


def opened(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def(path):
    masters = {}
    pins = defaultdict(dict)
    drivers = {}
    loads = defaultdict(list)
    section = None
    text = ""
    with opened(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                text += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    net = match.group(1).replace("\\", "")
                    connections = text.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        inst = inst.replace("\\", "")
                        if inst == "PIN":
                            continue
                        if inst not in masters:
                            fail(f"net {net} names {inst}, which is no component")
                        pins[inst][pin] = net
                        master = masters[inst]
                        if pin in OUTPUTS or (master.startswith("fake") and MACRO_OUTPUTS.match(pin)):
                            drivers[net] = inst
                        else:
                            loads[net].append((inst, pin))
                text = ""
    if not masters:
        fail(f"no component in {path}")
    return masters, pins, drivers, loads


# ------------------------------------------------------------------------------
# Endpoint slack by scene
# ------------------------------------------------------------------------------

def read_slacks(folder, stage):
    slacks = {}
    for scene in SCENES:
        path = Path(folder) / f"{stage}.{scene}.min.rpt"
        if not path.exists():
            continue
        table = {}
        with opened(path) as stream:
            for line in stream:
                match = SLACK.match(line.strip())
                if match:
                    table[match.group(1).replace("\\", "")] = float(match.group(2))
        if not table:
            fail(f"no endpoint in {path}")
        slacks[scene] = table
    for scene in SCENES:
        if scene not in slacks:
            fail(f"no {stage}.{scene}.min.rpt in {folder}")
    return slacks


def group_of(inst):
    """Register group of an endpoint instance: indices as [*], the register
    form that synthesis appends dropped."""
    name = re.sub(r"\$.*$", "", inst)
    return re.sub(r"\[\d+\]", "[*]", name)


def kind_of(master, pin):
    if master.startswith("fake"):
        return master + " " + re.sub(r"\[.*", "", pin)
    if master.startswith("SDF") and pin == "SI":
        return "scan input"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "data input"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--stages", required=True, help="layout folder with cts, route and eco")
    parser.add_argument("--rst", help="table for the documents")
    parser.add_argument("--call-end", required=True, help="text of the log line that ends a repair call")
    parser.add_argument("--taken-back", required=True, help="text of the log line that takes a repair back")
    args = parser.parse_args()

    masters, pins, drivers, loads = read_def(args.layout)
    holds = [name for name in masters if HOLD.match(name)]

    # A repair call that ends worse than it began is taken back whole, with
    # its hold buffers. Buffers that a later stage removes are found by their
    # names in the saved layouts of placement and the clock tree stage.
    by_stage = {}
    taken_back = 0
    for stage in STAGES:
        path = Path(args.stages) / stage / f"{stage}.out"
        kept = 0
        with opened(path) as stream:
            call, undone = 0, False
            for line in stream:
                match = INSERTED.search(line)
                if match:
                    call += int(match.group(1))
                if args.taken_back in line:
                    undone = True
                if args.call_end in line:
                    kept += 0 if undone else call
                    taken_back += call if undone else 0
                    call, undone = 0, False
            if undone:
                fail(f"{path} takes a repair back but never ends the call")
            kept += call
        by_stage[stage] = kept
    removed = 0
    earlier = set()
    for stage, name in (("place", "placed.def"), ("cts", "cts.def")):
        saved, _, _, _ = read_def(Path(args.stages) / stage / name)
        added = {inst for inst in saved if HOLD.match(inst)} - earlier
        gone = len(added - set(holds))
        by_stage[stage] -= gone
        removed += gone
        earlier |= added
    inserted = sum(by_stage.values()) + removed
    if inserted - removed != len(holds):
        fail(f"the stage logs keep {inserted} hold buffers ({taken_back} more taken back), "
             f"{removed} of those in the saved layouts are gone, and the layout holds {len(holds)}")

    slacks = read_slacks(Path(args.stages) / "eco", "eco")

    def output(inst):
        net = pins[inst].get("Y")
        if net is None:
            fail(f"hold buffer {inst} has no output")
        return net

    def sinks(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if HOLD.match(inst):
                found += sinks(output(inst))
            elif ENDPOINT.match(masters[inst]):
                found.append((inst, pin))
            elif depth < 6:
                for out in OUTPUTS & set(pins[inst]):
                    found += sinks(pins[inst][out], depth + 1)
        return found

    def chain(inst):
        count = 1
        for load, _ in loads.get(output(inst), []):
            if HOLD.match(load):
                count += chain(load)
        return count

    heads = [name for name in holds if not HOLD.match(drivers.get(pins[name].get("A"), ""))]
    by_mode = Counter()
    by_group = Counter()
    unplaced = []
    for head in heads:
        worst = None
        for inst, pin in sinks(output(head)):
            key = f"{inst}/{pin}"
            for scene, table in slacks.items():
                if key in table and (worst is None or table[key] < worst[0]):
                    worst = (table[key], scene, kind_of(masters[inst], pin), inst)
        if worst is None:
            unplaced.append(head)
            continue
        mode, corner = worst[1].rsplit("_", 1)
        by_mode[(mode, "SS" if corner == "slow" else "FF", worst[2])] += chain(head)
        by_group[group_of(worst[3])] += chain(head)
    if unplaced:
        by_mode[("none", "-", "no timed endpoint")] += sum(chain(head) for head in unplaced)

    print(f"hold buffers: {len(holds)} in the layout, {len(heads)} chains, "
          f"{taken_back} taken back with their repair, {removed} removed by a later stage")
    for stage in STAGES:
        print(f"stage {stage:6s} {by_stage[stage]:7d}")
    for (mode, corner, kind), count in sorted(by_mode.items(), key=lambda item: -item[1]):
        print(f"mode {mode:8s} {corner:3s} {kind:34s} {count:7d}")
    for group, count in by_group.most_common(12):
        print(f"group {group:56s} {count:7d}")

    if args.rst:
        lines = [
            ".. Generated by scripts/hold_buffers.py from the final layout, the stage logs,",
            "   the saved layouts of placement and the clock tree stage and the endpoint",
            "   slacks of the ECO stage; do not edit.",
            "",
            "=========== =======",
            "Stage       Buffers",
            "=========== =======",
        ]
        names = {"place": "placement", "cts": "clock tree", "route": "route", "eco": "ECO"}
        for stage in STAGES:
            lines.append(f"{names[stage]:11s} {by_stage[stage]:7,d}")
        lines += [f"{'total':11s} {len(holds):7,d}", "=========== =======", "",
                  "========= ====== ================================== =======",
                  "Mode      Corner Endpoint                           Buffers",
                  "========= ====== ================================== ======="]
        for (mode, corner, kind), count in sorted(by_mode.items(), key=lambda item: -item[1]):
            lines.append(f"{mode:9s} {corner:6s} {kind:34s} {count:7,d}")
        lines.append("========= ====== ================================== =======")
        lines += ["", "========================================================== =======",
                  "Endpoint group (the twelve largest)                        Buffers",
                  "========================================================== ======="]
        for group, count in by_group.most_common(12):
            lines.append(f"{'``' + group + '``':58s} {count:7,d}")
        lines.append("========================================================== =======")
        Path(args.rst).write_text("\n".join(lines) + "\n")
    print("HOLD BUFFERS PASS")


if __name__ == "__main__":
    main()
