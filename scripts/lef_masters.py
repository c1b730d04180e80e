# ==============================================================================
# lef_masters.py : sizes and pin directions of LEF masters
# ==============================================================================

import re

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
CLASS = re.compile(r"^\s*CLASS\s+(\w+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\b")
END = re.compile(r"^\s*END\s+(\S+)")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_masters(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                match = MACRO.match(line)
                if match:
                    master = Master(match.group(1))
                    masters[master.name] = master
                    continue
                if master is None:
                    continue
                match = END.match(line)
                if match and match.group(1) == master.name:
                    if master.width is None:
                        raise ValueError(f"{path}:{number}: {master.name} has no SIZE")
                    master = None
                    pin = None
                    continue
                if match and match.group(1) == pin:
                    pin = None
                    continue
                match = CLASS.match(line)
                if match and pin is None:
                    master.kind = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and pin is None:
                    master.width = float(match.group(1))
                    master.height = float(match.group(2))
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    master.pins[pin] = None
                    continue
                match = DIRECTION.match(line)
                if match and pin is not None:
                    master.pins[pin] = match.group(1)
        if master is not None:
            raise ValueError(f"{path}: MACRO {master.name} is not closed")
    if not masters:
        raise ValueError("no MACRO in " + ", ".join(paths))
    return masters
