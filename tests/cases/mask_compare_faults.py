#!/usr/bin/env python3
# ============================================================================
# mask_compare_faults.py  Copies of a final GDS with one fault each
# ============================================================================
"""Write copies of a final GDS that the mask comparison must fail.

Usage: mask_compare_faults.py SOURCE_GDS OUT_DIR --platform DIR

Each copy CASE.gds in OUT_DIR comes with CASE.expect, whose lines are
extended regular expressions that the comparison's report must match.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP", "VIA_")


def fail(message):
    print(f"case: {message}")
    sys.exit(1)


def kit_layer(platform, name):
    technology = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    if len(technology) != 1:
        fail(f"no single technology file under {platform}/KLayout")
    found = re.search(r"'%s\s*:\s*(\d+)/(\d+)'" % name, open(technology[0]).read())
    if not found:
        fail(f"no layer {name} in {technology[0]}")
    return int(found.group(1)), int(found.group(2))


def site_width(platform):
    for lef in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        for site in re.findall(r"^SITE\s+\S+(.*?)^END", open(lef).read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY", site)
            if re.search(r"CLASS\s+CORE", site) and size:
                return float(size.group(1))
    fail(f"no core site in the LEF files of {platform}")


def read(source):
    layout = db.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def write(layout, folder, case, expected):
    layout.write(os.path.join(folder, case + ".gds"))
    with open(os.path.join(folder, case + ".expect"), "w") as expect:
        expect.write("\n".join(expected) + "\n")
    print(f"case: wrote {case}.gds")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The logic cell of lowest name moves one site to the right
def moved_cell(source, folder, platform):
    layout, top = read(source)
    step = round(site_width(platform) / layout.dbu)
    candidates = [instance for instance in top.each_inst()
                  if not instance.cell.name.startswith(SKIPPED_MASTERS) and not instance.cell.is_empty()
                  and instance.property(1) is not None]
    if not candidates:
        fail("no named standard-cell instance in the top cell")
    victim = min(candidates, key=lambda instance: str(instance.property(1)))
    name, master = str(victim.property(1)), victim.cell.name
    before = victim.trans
    victim.transform(db.Trans(step, 0))
    print(f"case: moved_cell {name} ({master}) from {before} to {victim.trans}")
    write(layout, folder, "moved_cell", [
        r"^  instance moved %s %s " % (re.escape(name), re.escape(master)),
        r"^instances that differ: +1$",
        r"^FAIL$"])


# One V0 shape inside the least used master moves by 1 nm, which changes V0
# in each copy of that master and nowhere else
def v0_master(source, folder, platform):
    layout, top = read(source)
    v0 = layout.find_layer(*kit_layer(platform, "V0"))
    if v0 is None:
        fail("no V0 layer in the source")
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + 1
    masters = sorted((count, layout.cell(index).name, index) for index, count in counts.items()
                     if not layout.cell(index).shapes(v0).is_empty())
    for count, name, index in masters:
        shapes = layout.cell(index).shapes(v0)
        before = db.Region(shapes)
        shape = min(shapes.each(), key=lambda item: (item.bbox().left, item.bbox().bottom))
        box = shape.bbox()
        shape.transform(db.Trans(round(0.001 / layout.dbu), 0))
        if not (db.Region(shapes) ^ before).is_empty():
            print(f"case: v0_master V0 shape {box} of {name} ({count} instances) moved 1 nm right")
            write(layout, folder, "v0_master", [
                r"^front-end layers that differ: +V0$",
                r"^instances that differ: +0$",
                r"^FAIL$"])
            return
        shape.transform(db.Trans(-round(0.001 / layout.dbu), 0))
    fail("no V0 shape whose move changes its master's V0")


# One V0 square is added in the top cell where V0 is empty
def v0_top(source, folder, platform):
    layout, top = read(source)
    v0 = layout.find_layer(*kit_layer(platform, "V0"))
    if v0 is None:
        fail("no V0 layer in the source")
    side = round(0.018 / layout.dbu)
    die = top.bbox()
    for step in range(1, 200):
        x = die.left + die.width() * step // 200
        y = die.bottom + die.height() // 2
        box = db.Box(x, y, x + side, y + side)
        if db.Region(top.begin_shapes_rec_touching(v0, box.enlarged(side, side))).is_empty():
            top.shapes(v0).insert(box)
            print(f"case: v0_top V0 box {box} added in {top.name}")
            write(layout, folder, "v0_top", [
                r"^front-end layers that differ: +V0$",
                r"^instances that differ: +0$",
                r"^FAIL$"])
            return
    fail("no free place for a V0 box on the die's middle line")


def main():
    parser = argparse.ArgumentParser(description="Copies of a final GDS with one fault each")
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    arguments = parser.parse_args()
    if not arguments.platform:
        fail("no platform folder, set PLATFORM_DIR or --platform")
    if not os.path.isfile(arguments.source):
        fail(f"no file {arguments.source}")
    os.makedirs(arguments.folder, exist_ok=True)

    moved_cell(arguments.source, arguments.folder, arguments.platform)
    v0_master(arguments.source, arguments.folder, arguments.platform)
    v0_top(arguments.source, arguments.folder, arguments.platform)


if __name__ == "__main__":
    main()
