#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare cells by kind and slice, site distances
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SLICES = 4
REACH_UM = 20.0
NAME = re.compile(r"^spare_(\d\d_\d\d|aux)_([a-z0-9]+?)(?:_\d+)?$")


def fail(message):
    print(f"spare_report FAIL {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count, step / scale))
    if not rows:
        fail(f"{path}: no rows")

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    spares = []
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            fail(f"{name} has no place")
        spares.append((name, master, int(place.group(1)) / scale, int(place.group(2)) / scale))
    core_x = min(row[0] for row in rows)
    core_right = max(row[0] + row[2] * row[3] for row in rows)
    return rows, spares, core_x, core_right


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect-groups", type=int, default=0)
    arguments = parser.parse_args()

    rows, spares, core_x, core_right = read_def(arguments.def_file)
    if not spares:
        fail("no spare cells in the layout")
    slice_width = (core_right - core_x) / SLICES

    by_kind = Counter()
    by_slice = defaultdict(Counter)
    groups = defaultdict(list)
    for name, master, x, y in spares:
        match = NAME.match(name)
        if not match:
            fail(f"{name} does not follow spare_<column>_<row>_<kind>")
        group, kind = match.groups()
        column = min(SLICES - 1, max(0, int((x - core_x) // slice_width)))
        by_kind[(kind, master)] += 1
        by_slice[column][kind] += 1
        groups[group].append((x, y))

    grid_groups = [group for group in groups if group != "aux"]
    if arguments.expect_groups and len(grid_groups) != arguments.expect_groups:
        fail(f"{len(grid_groups)} groups, expected {arguments.expect_groups}")

    # Each group taken at its centre; distance is Manhattan from the site's
    # lower-left corner
    centres = np.array([[np.mean([p[0] for p in groups[g]]), np.mean([p[1] for p in groups[g]])]
                        for g in grid_groups])
    sites = 0
    beyond = 0
    worst = 0.0
    worst_site = None
    for row_x, row_y, count, step in rows:
        xs = row_x + step * np.arange(count)
        distance = np.full(count, np.inf)
        for centre_x, centre_y in centres:
            distance = np.minimum(distance, np.abs(xs - centre_x) + abs(row_y - centre_y))
        sites += count
        beyond += int(np.count_nonzero(distance > REACH_UM))
        index = int(np.argmax(distance))
        if distance[index] > worst:
            worst = float(distance[index])
            worst_site = (float(xs[index]), row_y)

    print(f"spare cells: {len(spares)} in {len(grid_groups)} groups and {len(groups.get('aux', []))} aux cells")
    print()
    print(f"{'kind':8s} {'master':24s} {'count':>6s}")
    for (kind, master), count in sorted(by_kind.items()):
        print(f"{kind:8s} {master:24s} {count:6d}")
    print()
    kinds = sorted({kind for counter in by_slice.values() for kind in counter})
    print(f"{'slice':6s} " + " ".join(f"{kind:>6s}" for kind in kinds) + f" {'all':>6s}")
    for column in range(SLICES):
        counter = by_slice[column]
        print(f"{column:<6d} " + " ".join(f"{counter[kind]:6d}" for kind in kinds) + f" {sum(counter.values()):6d}")
    print()
    print(f"standard-cell sites: {sites}")
    print(f"greatest Manhattan distance to a group centre: {worst:.1f} um at ({worst_site[0]:.2f}, {worst_site[1]:.2f})")
    print(f"sites beyond {REACH_UM:.0f} um: {beyond} ({100.0 * beyond / sites:.2f}%)")


if __name__ == "__main__":
    main()
