#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : die windows read by sign-off DRC runs
# ==============================================================================

# Usage: drc_windows.py DEF GDS [--earlier EARLIER_GDS EARLIER_DEF ...] RUN_FOLDER [RUN_FOLDER ...]
# Each RUN_FOLDER is the --out folder of one sign-off run that held the drc
# check. The check clips one GDS for each window it reads, so the windows are
# found from the clipped files, placed on the die's grid of windows of about
# 10 um. Each run names its layout twice: its copy of the DEF taken when it
# starts, and the GDS that its report names, hashed when it ends. A run
# counts fully only if both are the final layout's, DEF and GDS. If either is
# the earlier layout's, EARLIER_DEF and EARLIER_GDS, the layout may have been
# replaced during the run, so the run counts only for the windows in which
# the two layouts are equal: every layer of the two GDS files is compared,
# and a window is changed where a difference lies within HALO_UM of it, more
# than the clipped files reach beyond their window. --earlier may be given
# more than once, for instance for a rebuild of the same layout whose GDS
# differs in bytes; a run is then counted only where every earlier layout that
# it names equals the final one. Any other layout stops the script.

import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 2.0

arguments = sys.argv[1:]
if len(arguments) < 3:
    sys.exit("usage: drc_windows.py DEF GDS [--earlier EARLIER_GDS EARLIER_DEF ...] RUN_FOLDER [RUN_FOLDER ...]")
def_path, gds_path = arguments[0], arguments[1]
earlier = []
folders = arguments[2:]
while folders and folders[0] == "--earlier":
    if len(folders) < 4:
        sys.exit("drc_windows: --earlier needs a GDS, a DEF and at least one run folder")
    earlier.append((folders[1], folders[2]))
    folders = folders[3:]

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

# Die from the DEF
def_text = open(def_path).read(200000)
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text)
if not match or not die:
    sys.exit("drc_windows: no UNITS or DIEAREA in " + def_path)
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

# Windows in which the earlier layout differs from the final one
def changed_windows(earlier, final):
    layouts = []
    for path in (earlier, final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    changed = set()
    halo = int(round(HALO_UM / layouts[1].dbu))
    for number, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        for polygon in difference.each():
            box = polygon.bbox().enlarged(halo, halo)
            first_column = max(0, int(box.left * layouts[1].dbu / pitch_x))
            last_column = min(columns - 1, int(box.right * layouts[1].dbu / pitch_x))
            first_row = max(0, int(box.bottom * layouts[1].dbu / pitch_y))
            last_row = min(rows - 1, int(box.top * layouts[1].dbu / pitch_y))
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    changed.add(row * columns + column)
    return changed

def checked_layout(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        sys.exit("drc_windows: no report.json in " + folder)
    inputs = json.load(open(report)).get("inputs", {})
    hashes = [value for key, value in inputs.items() if key.endswith("final.gds")]
    if len(hashes) != 1:
        sys.exit("drc_windows: %s names %d GDS files among its inputs" % (folder, len(hashes)))
    copy = os.path.join(folder, "layout", "final.def")
    if not os.path.exists(copy):
        sys.exit("drc_windows: no copy of the DEF in " + folder)
    return hashes[0], sha256(copy)

final_hashes = (sha256(gds_path), sha256(def_path))
earlier_hashes = [(sha256(gds), sha256(def_file)) for gds, def_file in earlier]
named = {}
for folder in folders:
    gds_hash, def_hash = checked_layout(folder)
    if gds_hash != final_hashes[0] and gds_hash not in [pair[0] for pair in earlier_hashes]:
        sys.exit("drc_windows: %s checked a GDS that is neither the final nor an earlier one" % folder)
    if def_hash != final_hashes[1] and def_hash not in [pair[1] for pair in earlier_hashes]:
        sys.exit("drc_windows: %s took a DEF that is neither the final nor an earlier one" % folder)
    if gds_hash == final_hashes[0] and def_hash == final_hashes[1]:
        named[folder] = []
    else:
        named[folder] = [index for index, pair in enumerate(earlier_hashes)
                         if pair[0] == gds_hash or (pair[1] == def_hash and def_hash != final_hashes[1])]
        if not named[folder]:
            sys.exit("drc_windows: %s names no earlier layout" % folder)
changes = {}
for index in sorted({index for indices in named.values() for index in indices}):
    changes[index] = changed_windows(earlier[index][0], gds_path)
    print("windows changed since %s: %d" % (earlier[index][0], len(changes[index])))
    print("changed: " + " ".join(str(window) for window in sorted(changes[index])))

# Runs
read = set()
print("%-40s %8s %8s %10s" % ("run", "windows", "new", "read"))
for folder in folders:
    kept = set().union(*[changes[index] for index in named[folder]]) if named[folder] else None
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    reports = glob.glob(os.path.join(folder, "drc", "window*.lyrdb"))
    if not files or len(reports) != len(files):
        sys.exit("drc_windows: %s holds %d windows and %d reports" % (folder, len(files), len(reports)))
    windows = {window_of(path) for path in files}
    if len(windows) != len(files):
        sys.exit("drc_windows: %s maps %d files to %d windows" % (folder, len(files), len(windows)))
    name = os.path.basename(folder.rstrip("/"))
    if kept is not None:
        windows -= kept
        name += " (earlier)"
    new = windows - read
    read |= windows
    print("%-40s %8d %8d %10d" % (name, len(windows), len(new), len(read)))

total = columns * rows
print("windows read: %d of %d (%.1f%%), grid %d x %d" % (len(read), total, 100.0 * len(read) / total, columns, rows))
# Windows that hold standard cells other than taps, fill and decap
components = open(def_path).read()
components = components[components.index("\nCOMPONENTS"):components.index("\nEND COMPONENTS")]
with_cells = set()
for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
    master, x, y = match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu
    if master.startswith(("fake", "FILLER", "DECAP", "TAPCELL")):
        continue
    with_cells.add(min(rows - 1, int(y / pitch_y)) * columns + min(columns - 1, int(x / pitch_x)))
if not with_cells:
    sys.exit("drc_windows: no standard cell in " + def_path)
print("windows with standard cells: %d, read %d; unread windows with none: %d"
      % (len(with_cells), len(with_cells & read), total - len(read) - len(with_cells - read)))

unread = sorted(set(range(total)) - read)
if unread:
    print("unread: " + " ".join(str(window) for window in unread))
