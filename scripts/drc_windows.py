#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : die windows read by sign-off DRC runs
# ==============================================================================

# Usage: drc_windows.py DEF RUN_FOLDER [RUN_FOLDER ...]
# Each RUN_FOLDER is the --out folder of one sign-off run that held the drc
# check. The check clips one GDS for each window it reads, so the windows are
# found from the clipped files, placed on the die's grid of windows of about
# 10 um.

import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0

# Die from the DEF
def_text = open(sys.argv[1]).read(200000)
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text)
if not match or not die:
    sys.exit("drc_windows: no UNITS or DIEAREA in " + sys.argv[1])
dbu = float(match.group(1))
die_width = (int(die.group(3)) - int(die.group(1))) / dbu
die_height = (int(die.group(4)) - int(die.group(2))) / dbu
columns = math.ceil(die_width / WINDOW_UM)
rows = math.ceil(die_height / WINDOW_UM)
pitch_x = die_width / columns
pitch_y = die_height / rows

# Window of one clipped GDS. Cells are kept whole, but via layers are cut at
# the window, so the window is the grid cell that their shapes centre on,
# each layer weighted by its area.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)

def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if layout.get_info(layer).layer not in VIA_LAYERS or box.empty():
            continue
        if box.width() > 1.4 * WINDOW_UM or box.height() > 1.4 * WINDOW_UM:
            continue
        column = min(columns - 1, int(box.center().x / pitch_x))
        row = min(rows - 1, int(box.center().y / pitch_y))
        window = row * columns + column
        votes[window] = votes.get(window, 0.0) + box.area()
    if not votes:
        sys.exit("drc_windows: no via layer within one window in " + path)
    return max(votes, key=votes.get)

# Runs
read = set()
print("%-40s %8s %8s %10s" % ("run", "windows", "new", "read"))
for folder in sys.argv[2:]:
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    reports = glob.glob(os.path.join(folder, "drc", "window*.lyrdb"))
    if not files or len(reports) != len(files):
        sys.exit("drc_windows: %s holds %d windows and %d reports" % (folder, len(files), len(reports)))
    windows = {window_of(path) for path in files}
    if len(windows) != len(files):
        sys.exit("drc_windows: %s maps %d files to %d windows" % (folder, len(files), len(windows)))
    new = windows - read
    read |= windows
    print("%-40s %8d %8d %10d" % (os.path.basename(folder.rstrip("/")), len(windows), len(new), len(read)))

total = columns * rows
print("windows read: %d of %d (%.1f%%), grid %d x %d" % (len(read), total, 100.0 * len(read) / total, columns, rows))
# Windows that hold standard cells other than taps, fill and decap
components = open(sys.argv[1]).read()
components = components[components.index("\nCOMPONENTS"):components.index("\nEND COMPONENTS")]
with_cells = set()
for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
    master, x, y = match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu
    if master.startswith(("fake", "FILLER", "DECAP", "TAPCELL")):
        continue
    with_cells.add(min(rows - 1, int(y / pitch_y)) * columns + min(columns - 1, int(x / pitch_x)))
if not with_cells:
    sys.exit("drc_windows: no standard cell in " + sys.argv[1])
print("windows with standard cells: %d, read %d; unread windows with none: %d"
      % (len(with_cells), len(with_cells & read), total - len(read) - len(with_cells - read)))

unread = sorted(set(range(total)) - read)
if unread:
    print("unread: " + " ".join(str(window) for window in unread))
