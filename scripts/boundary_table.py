#!/usr/bin/env python3
# ============================================================================
# boundary_table.py  Pins, outline and macro places of a final DEF
# ============================================================================

import argparse
import re
import shlex
import sys
from pathlib import Path

RAM_MASTER = "fakeregfile_128x64"
EDGES      = ("north", "east", "south", "west")
NUMBER     = r"(-?\d+)"
POINT      = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"


class Unreadable(Exception):
    pass


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise Unreadable(f"no {name} section")
    return found.group(1)


def statements(body):
    return [part.strip() for part in re.split(r"^\s*-\s+", body, flags=re.M) if part.strip()]


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_outline(text):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(rf"^DIEAREA\s+{POINT}\s+{POINT}\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or no rectangular DIEAREA")

    # The core is the rows' bounding box, each row one site high
    rows = re.findall(rf"^ROW\s+\S+\s+(\S+)\s+{NUMBER}\s+{NUMBER}\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+{NUMBER}\s+{NUMBER}\s*;",
                      text, re.M)
    if not rows:
        raise Unreadable("no ROW statements")
    heights = sorted({int(y) for _, _, y, _, _, _, _ in rows})
    gaps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not gaps:
        raise Unreadable("a single row gives no row height")
    height = min(gaps)
    left = min(int(x) for _, x, _, _, _, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for _, x, _, count, _, step, _ in rows)
    bottom = heights[0]
    top = heights[-1] + height
    return int(units.group(1)), tuple(int(value) for value in die.groups()), (left, bottom, right, top)


def read_macros(text, master):
    macros = []
    for item in statements(section(text, "COMPONENTS")):
        fields = item.split(None, 2)
        if len(fields) < 2 or fields[1] != master:
            continue
        place = re.search(rf"\+\s+(?:PLACED|FIXED)\s+{POINT}\s+(\w+)", item)
        if not place:
            raise Unreadable(f"macro {plain(fields[0])} is not placed")
        macros.append((plain(fields[0]), master, int(place.group(1)), int(place.group(2)), place.group(3)))
    return sorted(macros)


def read_pins(text):
    pins = []
    for item in statements(section(text, "PINS")):
        name = plain(item.split()[0])
        special = bool(re.search(r"\+\s+SPECIAL\b", item))
        shapes = []
        ports = []
        for clause in re.split(r"\s*\+\s+", item.rstrip(";").strip())[1:]:
            words = clause.split()
            key = words[0]
            if key in ("NET", "DIRECTION", "USE", "SPECIAL", "PORT"):
                continue
            if key == "LAYER":
                shape = re.fullmatch(rf"LAYER\s+(\S+)\s+{POINT}\s+{POINT}", clause)
                if not shape:
                    raise Unreadable(f"pin {name}: cannot read '{clause}'")
                shapes.append((shape.group(1),) + tuple(int(value) for value in shape.groups()[1:]))
                continue
            if key in ("PLACED", "FIXED", "COVER"):
                place = re.fullmatch(rf"{key}\s+{POINT}\s+(\w+)", clause)
                if not place or not shapes:
                    raise Unreadable(f"pin {name}: cannot read '{clause}'")
                ports.append((shapes, (int(place.group(1)), int(place.group(2)), place.group(3))))
                shapes = []
                continue
            raise Unreadable(f"pin {name}: cannot read '{clause}'")
        if shapes or not ports:
            raise Unreadable(f"pin {name} has a shape without a place")
        pins.append((name, special, ports))
    return pins


def edge_of(place, die):
    x, y = place[0], place[1]
    distances = {"north": die[3] - y, "east": die[2] - x, "south": y - die[1], "west": x - die[0]}
    return min(EDGES, key=lambda edge: distances[edge])


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def rows_of(path, master):
    text = Path(path).read_text()
    units, die, core = read_outline(text)
    macros = read_macros(text, master)
    pins = read_pins(text)

    rows = [("units", "microns", str(units)),
            ("outline", "die") + tuple(map(str, die)),
            ("outline", "core") + tuple(map(str, core))]
    rows += [("macro", name, kind, str(x), str(y), orient) for name, kind, x, y, orient in macros]

    edges = {edge: [] for edge in EDGES}
    for name, special, ports in sorted(pins):
        index = 0
        for shapes, place in ports:
            for layer, x1, y1, x2, y2 in shapes:
                index += 1
                rows.append(("pin", name, str(index), layer, str(x1), str(y1), str(x2), str(y2),
                             str(place[0]), str(place[1]), place[2]))
            if not special:
                edges[edge_of(place, die)].append((place, name))

    # North and south run west to east, east and west run south to north
    for edge in EDGES:
        along = 0 if edge in ("north", "south") else 1
        for index, (_, name) in enumerate(sorted(edges[edge], key=lambda item: (item[0][along], item[1])), 1):
            rows.append(("order", edge, str(index), name))
    return rows


def lay_out(rows):
    widths = {}
    for row in rows:
        for column, field in enumerate(row):
            widths[(row[0], column)] = max(widths.get((row[0], column), 0), len(field))
    lines = []
    for row in rows:
        lines.append("  ".join(field.ljust(widths[(row[0], column)]) for column, field in enumerate(row)).rstrip())
    return lines


KINDS = ("units", "outline", "macro", "pin", "order")


def key_of(fields):
    return tuple(fields[:3]) if fields[0] in ("pin", "order") else tuple(fields[:2])


def sort_key(key):
    index = int(key[2]) if len(key) > 2 and key[2].isdigit() else 0
    return KINDS.index(key[0]) if key[0] in KINDS else len(KINDS), key[1], index


def main():
    parser = argparse.ArgumentParser(description="Boundary table of a final DEF, or its check against a table")
    parser.add_argument("def_file")
    parser.add_argument("--write", help="table to write")
    parser.add_argument("--check", help="table to hold the DEF to")
    parser.add_argument("--macro", default=RAM_MASTER)
    parser.add_argument("--source", default="a final DEF", help="what the DEF is, for a written table's header")
    options = parser.parse_args()
    if bool(options.write) == bool(options.check):
        parser.error("give exactly one of --write and --check")

    try:
        lines = lay_out(rows_of(options.def_file, options.macro))
    except (OSError, Unreadable) as error:
        print(f"boundary FAIL {options.def_file}: {error}")
        sys.exit(1)

    if options.write:
        command = shlex.join(["python3", "scripts/boundary_table.py"] + sys.argv[1:])
        header = [
            "# " + "=" * 76,
            f"# {Path(options.write).name}  Pins, outline and RAM places of a layout",
            "# " + "=" * 76,
            "",
            f"# Generated from {options.source}; do not edit. Written by:",
            f"#   {command}",
            "# Coordinates are in DEF units. A pin row holds its shape relative to",
            "# the place that ends it; order rows run west to east on north and south",
            "# and south to north on east and west. The core is the rows' bounding box.",
            "",
        ]
        Path(options.write).write_text("\n".join(header + lines) + "\n")
        print(f"boundary table {options.write}: {len(lines)} rows from {options.def_file}")
        return

    # Check: every row by its key, so that a change names its pin or macro
    try:
        table = [line for line in Path(options.check).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"boundary FAIL {error}")
        sys.exit(1)
    expected = {key_of(line.split()): line.split() for line in table}
    found = {key_of(line.split()): line.split() for line in lines}
    if len(expected) != len(table) or len(found) != len(lines):
        print("boundary FAIL a key repeats in the table or the layout")
        sys.exit(1)
    differences = []
    changed = {kind: 0 for kind in KINDS}
    for key in sorted(set(expected) | set(found), key=sort_key):
        if expected.get(key) != found.get(key):
            changed[key[0] if key[0] in changed else "units"] += 1
        if key not in found:
            differences.append(f"only in the table   {' '.join(expected[key])}")
        elif key not in expected:
            differences.append(f"only in the layout  {' '.join(found[key])}")
        elif expected[key] != found[key]:
            differences.append(f"table   {' '.join(expected[key])}")
            differences.append(f"layout  {' '.join(found[key])}")
    for line in differences[:60]:
        print(line)
    if len(differences) > 60:
        print(f"... {len(differences) - 60} more lines")
    for kind in KINDS[1:]:
        total = sum(key[0] == kind for key in expected)
        print(f"{kind:<8} {changed[kind]:>5} of {total:>5} rows differ")
    verdict = "FAIL" if differences else "PASS"
    print(f"boundary {verdict} {sum(changed.values())} rows differ of {len(expected)}, {options.def_file} against {options.check}")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
