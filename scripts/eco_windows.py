#!/usr/bin/env python3
# ============================================================================
# eco_windows.py  Layout changes of an ECO and the DRC windows that read them
# ============================================================================
"""Compare an ECO's final layout with its start, and list the 10 um windows
that hold a changed cell or wire, with the sign-off DRC runs that read each.

Usage: eco_windows.py START_DEF ECO_DEF START_GDS ECO_GDS OUT_DIR [DRC_FOLDER ...]

From the DEFs, a cell is changed when its master or place differs or it is
new or gone (fill included), and a net is rerouted when a wire segment is in
one DEF only; OUT_DIR gets both lists. A window is changed when the drawn
shapes of any layer differ between the two GDS files inside it, so that a
wire cut in two at a new branch counts only where the branch is. The
windows form the grid that the
die is cut into for DRC (columns and rows of at most 10 um). Each DRC folder
holds the window layouts of one run whose drc check passed, and a window
layout is placed by the centre of the box around its vias on V1 to V7. Exit 1
while a changed window is unread, or when no DRC folder is given.
"""
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0
# V1 to V7 in the kit's GDS layer map
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]


def read_def(path):
    """Die box, components (master, x, y) and net segments, in um."""
    units = 1000
    die = None
    components = {}
    segments = {}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                where = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
                components[words[1].replace("\\", "")] = (words[2], where)
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    segments[current] = set()
                elif current:
                    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", stripped)[1:]:
                        layer = piece.split()[0] if piece.split() else ""
                        last = None
                        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", piece):
                            x = last[0] if x == "*" else int(x) / units
                            y = last[1] if y == "*" else int(y) / units
                            segments[current].add((layer, last or (x, y), (x, y), piece.count("VIA") > 0))
                            last = (x, y)
                    if stripped.endswith(";"):
                        current = None
    if die is None:
        sys.exit(f"eco_windows: no DIEAREA in {path}")
    return die, components, segments


def compare_layers(db, start_gds, eco_gds, squares):
    """Windows whose drawn shapes differ between the two layouts, with the layers."""
    layouts = []
    for path in (start_gds, eco_gds):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    store = db.DeepShapeStore()
    changed = {}
    layers = set()
    for layout in layouts:
        layers |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None
                           else db.Region())
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        difference.flatten()
        scale = layouts[0].dbu
        count = 0
        for polygon in difference.each():
            box = polygon.bbox()
            for square in squares(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale):
                changed.setdefault(square, set()).add(f"{layer}/{datatype}")
            count += 1
        print(f"layer {layer}/{datatype}: {count} shapes differ")
    return changed


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    start_path, eco_path, start_gds, eco_gds, out_dir = sys.argv[1:6]
    folders = sys.argv[6:]
    die, start_cells, start_nets = read_def(start_path)
    eco_die, eco_cells, eco_nets = read_def(eco_path)
    if die != eco_die:
        sys.exit("eco_windows: the die differs between the DEFs")
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    rows = math.ceil((top - bottom) / WINDOW_UM)
    step_x = (right - left) / columns
    step_y = (top - bottom) / rows

    def squares(x0, y0, x1, y1):
        first_column = max(0, min(columns - 1, int((min(x0, x1) - left) // step_x)))
        last_column = max(0, min(columns - 1, int((max(x0, x1) - left) // step_x)))
        first_row = max(0, min(rows - 1, int((min(y0, y1) - bottom) // step_y)))
        last_row = max(0, min(rows - 1, int((max(y0, y1) - bottom) // step_y)))
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}

    def square_of(x, y):
        return (max(0, min(columns - 1, int((x - left) // step_x))),
                max(0, min(rows - 1, int((y - bottom) // step_y))))

    # Windows whose drawn shapes differ, layer by layer. The comparison takes
    # minutes, so its result is kept and used again while it is newer than
    # both GDS files.
    import klayout.db as db
    saved = os.path.join(out_dir, "changed_windows.txt")
    if os.path.isfile(saved) and os.path.getmtime(saved) > max(os.path.getmtime(start_gds), os.path.getmtime(eco_gds)):
        changed = {}
        for line in open(saved):
            column, row, layer_list = line.split()
            changed[(int(column), int(row))] = set(layer_list.split(","))
        print(f"changed windows read from {saved}")
    else:
        changed = compare_layers(db, start_gds, eco_gds, squares)
        os.makedirs(out_dir, exist_ok=True)
        with open(saved, "w") as file:
            for square in sorted(changed):
                file.write(f"{square[0]} {square[1]} {','.join(sorted(changed[square]))}\n")

    # Cells
    cell_changes = []
    for name in sorted(set(start_cells) | set(eco_cells)):
        before, after = start_cells.get(name), eco_cells.get(name)
        if before == after:
            continue
        kind = "added" if before is None else "removed" if after is None else "changed"
        cell_changes.append((name, kind, before, after))

    # Wires
    rerouted = []
    for name in sorted(set(start_nets) | set(eco_nets)):
        before, after = start_nets.get(name, set()), eco_nets.get(name, set())
        difference = before ^ after
        if not difference:
            continue
        rerouted.append((name, len(before - after), len(after - before)))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "changed_cells.txt"), "w") as report:
        for name, kind, before, after in cell_changes:
            report.write(f"{kind:8s} {name} {before[0] if before else '-'} {after[0] if after else '-'}\n")
    with open(os.path.join(out_dir, "rerouted_nets.txt"), "w") as report:
        for name, gone, new in rerouted:
            report.write(f"{name} {gone} segments gone, {new} new\n")
    kinds = {}
    for name, kind, before, after in cell_changes:
        filler = (before or after)[0].startswith(("FILLER", "DECAP", "TAPCELL"))
        key = f"{kind}{' fill' if filler else ''}"
        kinds[key] = kinds.get(key, 0) + 1
    print(f"grid {columns} x {rows} windows of {step_x:.3f} x {step_y:.3f} um")
    print("cells " + ", ".join(f"{key} {count}" for key, count in sorted(kinds.items())))
    print(f"nets rerouted {len(rerouted)}")
    print(f"eco_windows {len(changed)} windows hold changed shapes")

    read = {}
    if folders:
        for folder in folders:
            report = os.path.join(os.path.dirname(folder.rstrip("/")), "report.json")
            if not os.path.isfile(report):
                sys.exit(f"eco_windows: no report beside {folder}")
            status = json.load(open(report)).get("checks", {}).get("drc", {}).get("status")
            if status != "pass":
                sys.exit(f"eco_windows: the drc check beside {folder} did not pass ({status})")
            files = sorted(name for name in os.listdir(folder) if re.match(r"window\d+\.gds$", name))
            if not files:
                sys.exit(f"eco_windows: no window layouts in {folder}")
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
                    sys.exit(f"eco_windows: {folder}/{name} has no via shapes to place it by")
                # A window over a RAM may hold vias only near its edge, so it is
                # placed by the box around all its vias
                box = vias.bbox().to_dtype(layout.dbu)
                if box.width() < step_x / 2 or box.height() < step_y / 2:
                    sys.exit(f"eco_windows: {folder}/{name}: its vias span {box.width():.2f} x {box.height():.2f} um, "
                             f"under half a window, so it can't be placed")
                square = (min(columns - 1, int((box.center().x - left) // step_x)),
                          min(rows - 1, int((box.center().y - bottom) // step_y)))
                read.setdefault(square, set()).add(folder)
            print(f"run {folder}: {len(files)} windows")

    unread = []
    for square in sorted(changed):
        runs = sorted(read.get(square, ()))
        print(f"window {square[0]:2d} {square[1]:2d}  x {left + square[0] * step_x:7.2f}  "
              f"y {bottom + square[1] * step_y:7.2f}  {len(changed[square]):2d} layers  "
              f"read by {', '.join(runs) if runs else '-'}")
        if not runs:
            unread.append(square)
    verdict = "PASS" if folders and not unread else "FAIL"
    print(f"eco_windows_unread {len(unread)} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
