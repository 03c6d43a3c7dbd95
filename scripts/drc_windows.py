#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  DRC windows of a layout read by sign-off draws
# ============================================================================
"""List the 10 um windows of a layout that sign-off's DRC runs have read.

Usage: drc_windows.py FINAL_DEF RUN_FOLDER [RUN_FOLDER ...]

The die is cut into columns and rows of at most 10 um, as the DRC check cuts
it. Each run folder is the output folder of one sign-off run with its drc
check; drc/ holds the window layouts. A window layout holds whole rails and
straps that cross it, but its vias are cut to the window and a small halo,
and the supply grid puts vias over the RAMs too, so a window is placed by the
centre of the box around its vias on V1 to V7. A window whose via box is under
half a window wide or high can't be placed, and fails. The run's own verdict
on drc is read from its report. Exit 1 while a window is unread, on a run
whose drc check did not pass, or when a run holds no window.
"""
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# V1 to V7 in the kit's GDS layer map
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]


def fail(message):
    print(f"drc_windows FAIL {message}")
    sys.exit(1)


def die_of(path):
    text = open(path).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    left, bottom, right, top = die_of(sys.argv[1])
    folders = sys.argv[2:]
    columns = math.ceil((right - left) / WINDOW_UM)
    rows = math.ceil((top - bottom) / WINDOW_UM)
    step_x = (right - left) / columns
    step_y = (top - bottom) / rows

    read = {}
    for run in folders:
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            fail(f"no report in {run}")
        status = json.load(open(report)).get("checks", {}).get("drc", {}).get("status")
        folder = os.path.join(run, "drc")
        files = sorted(name for name in os.listdir(folder) if re.match(r"window\d+\.gds$", name)) \
            if os.path.isdir(folder) else []
        if not files:
            fail(f"no window layouts in {folder}")
        new = 0
        for name in files:
            layout = db.Layout()
            layout.read(os.path.join(folder, name))
            cell = layout.top_cell()
            vias = db.Region()
            for layer, datatype in VIA_LAYERS:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    vias += db.Region(cell.begin_shapes_rec(index))
            if vias.is_empty():
                fail(f"{folder}/{name} has no via shapes to place it by")
            box = vias.bbox().to_dtype(layout.dbu)
            if box.width() < step_x / 2 or box.height() < step_y / 2:
                fail(f"{folder}/{name}: its vias span {box.width():.2f} x {box.height():.2f} um, "
                     f"under half a window, so it can't be placed")
            square = (min(columns - 1, int((box.center().x - left) // step_x)),
                      min(rows - 1, int((box.center().y - bottom) // step_y)))
            if square not in read:
                new += 1
            read.setdefault(square, []).append(folder)
        print(f"run {run}: drc {status}, {len(files)} windows, {new} not read before, {len(read)} read in all")
        if status != "pass":
            fail(f"the drc check of {run} did not pass ({status})")

    unread = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in read]
    print(f"grid {columns} x {rows} windows of {step_x:.3f} x {step_y:.3f} um")
    for column, row in unread:
        print(f"unread window {column:2d} {row:2d}  x {left + column * step_x:7.2f}  y {bottom + row * step_y:7.2f}")
    verdict = "PASS" if not unread else "FAIL"
    print(f"drc_windows_unread {len(unread)} of {columns * rows} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
