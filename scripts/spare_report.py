#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare cells by kind and slice, site distances
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

import numpy as np

SLICES = 4
REACH_UM = 20.0
NAME = re.compile(r"^spare_(\d\d_\d\d|aux)_([a-z0-9]+?)(?:_\d+)?$")
SUFFIX = "_ASAP7_75t_R"

# DEF statements
ROW = re.compile(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
COMPONENT = re.compile(r"^\s*- (spare_\S+) (\S+)(.*?);", re.S)
PLACE = re.compile(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
HEAD_END = re.compile(r"\s\+\s")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")
WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s")

# Pin roles of the spare masters
OUTPUT_PINS = {"Y", "Q", "QN", "L", "H"}
FLOP_SCAN_PINS = {"CLK", "SE", "SI"}
FLOP_MASTERS = ("SDF", "DFF")


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = 1.0
        self.rows = []
        self.spares = []
        self.core_x = self.core_right = 0.0
        self.connections = {}
        self.routing = {}
        self.digests = {}


def fail(message):
    print(f"spare_report FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def read_def(path, nets=False):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    units = die = None
    declared = {}
    counted = Counter()
    ended = set()
    section = None
    statement = []
    with handle:
        before = os.fstat(handle.fileno())
        for line in handle:
            if section is None:
                if line.startswith("ROW "):
                    match = ROW.match(line)
                    if match:
                        layout.rows.append(tuple(int(value) for value in match.groups()))
                elif line.startswith("UNITS "):
                    units = UNITS.match(line)
                elif line.startswith("DIEAREA "):
                    die = DIE.match(line)
                elif line.startswith("COMPONENTS ") or (nets and line.startswith("NETS ")):
                    words = line.split()
                    section = words[0]
                    declared[section] = int(words[1]) if words[1].isdigit() else -1
                elif line.startswith("END DESIGN"):
                    ended.add("DESIGN")
                continue

            if line.startswith("END "):
                if line.split()[1] == section:
                    ended.add(section)
                    section = None
                    statement = []
                    if not nets and "COMPONENTS" in ended:
                        break
                continue
            if line.lstrip().startswith("- "):
                statement = [line]
            elif statement:
                statement.append(line)
            else:
                continue
            if not line.rstrip().endswith(";"):
                continue

            counted[section] += 1
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    name, master, rest = match.groups()
                    place = PLACE.search(rest)
                    if not place:
                        raise DefError(f"{name} has no place")
                    layout.spares.append((name, master, int(place.group(1)), int(place.group(2))))
            else:
                try:
                    read_net(layout, text)
                except (IndexError, ValueError):
                    raise DefError(f"{path}: unreadable net {' '.join(text.split()[:2])}")
        after = os.fstat(handle.fileno())

    # Whole-file checks
    if not units or not die:
        raise DefError(f"{path}: no units or die area")
    if not layout.rows:
        raise DefError(f"{path}: no rows")
    if "COMPONENTS" not in ended:
        raise DefError(f"{path}: no COMPONENTS section")
    if nets:
        # A DEF that is rewritten in place while it is read, or cut short,
        # must not pass as a layout with fewer connections
        if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
            raise DefError(f"{path}: changed while it was read")
        for name in ("COMPONENTS", "NETS"):
            if name not in ended:
                raise DefError(f"{path}: no complete {name} section")
            if counted[name] != declared[name]:
                raise DefError(f"{path}: {counted[name]} {name} statements, the section header gives {declared[name]}")
        if "DESIGN" not in ended:
            raise DefError(f"{path}: no END DESIGN")

    # Places in um
    scale = float(units.group(1))
    layout.scale = scale
    layout.rows = [(x / scale, y / scale, count, step / scale) for x, y, count, step in layout.rows]
    layout.spares = [(name, master, x / scale, y / scale) for name, master, x, y in layout.spares]
    layout.core_x = min(row[0] for row in layout.rows)
    layout.core_right = max(row[0] + row[2] * row[3] for row in layout.rows)
    return layout


def read_net(layout, text):
    head = HEAD_END.split(text, 1)[0]
    name = head.split()[1]
    body = text.rstrip().rstrip(";")
    match = ROUTING.search(body)
    routing = body[match.start():] if match else ""

    # Wires are compared as a sorted set because the writer may reorder them
    wires = sorted(" ".join(wire.split()) for wire in WIRE.split(routing)[1:])
    layout.digests[name] = hashlib.blake2b("\n".join(wires).encode(), digest_size=16).digest()
    if "spare_" in head:
        layout.connections[name] = CONNECTION.findall(head)
        layout.routing[name] = routing


def wire_length(routing):
    """Length of a net's wires in DEF units. Vias and patches add nothing."""
    total = 0
    for wire in WIRE.split(routing)[1:]:
        tokens = wire.replace("(", " ( ").replace(")", " ) ").split()
        previous = None
        skip = virtual = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                skip = True
            elif token == "VIRTUAL":
                virtual = True
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close
                if skip:
                    skip = False
                else:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and not virtual:
                        total += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                    virtual = False
            index += 1
    return total


# ----------------------------------------------------------------------------
# Site distances
# ----------------------------------------------------------------------------

def site_distances(rows, centres):
    """Site count, sites beyond the reach, greatest distance and its site."""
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
    return sites, beyond, worst, worst_site


# ----------------------------------------------------------------------------
# Spares in use after a metal-only ECO
# ----------------------------------------------------------------------------

def spare_pins(layout, names):
    pins = defaultdict(dict)
    for net, connections in layout.connections.items():
        for component, pin in connections:
            if component in names:
                pins[component][pin] = net
    return pins


def used_spares(layout, pins, masters, inputs, designed):
    """Spares in use, each with the connection that shows it."""
    ties = defaultdict(set)
    for name, master in masters.items():
        if master.startswith("TIE"):
            ties[NAME.match(name).group(1)].update(net for pin, net in pins[name].items() if pin in OUTPUT_PINS)

    used = {}
    for name, master in masters.items():
        group = NAME.match(name).group(1)
        for pin in inputs[name]:
            net = pins[name].get(pin)
            if net not in ties[group]:
                used[name] = f"{pin} on {net or 'no net'}"
                break
        if name in used:
            continue
        for pin, net in sorted(pins[name].items()):
            if pin not in OUTPUT_PINS:
                continue
            loads = set(layout.connections[net]) - {(name, pin)} - designed[name]
            if loads:
                load = min(loads)
                used[name] = f"{pin} drives {load[0]}/{load[1]}"
                break
    return used


def kind_table(title, spares, slice_of, kinds):
    print(title)
    print(f"{'kind':10s} " + " ".join(f"{'slice ' + str(column):>8s}" for column in range(SLICES)) + f" {'total':>8s}")
    counts = defaultdict(Counter)
    for name, master, x, y in spares:
        counts[master.replace(SUFFIX, "")][slice_of(x)] += 1
    for kind in kinds + ["all"]:
        counter = counts[kind] if kind != "all" else sum(counts.values(), Counter())
        print(f"{kind:10s} " + " ".join(f"{counter[column]:8d}" for column in range(SLICES))
              + f" {sum(counter.values()):8d}")
    print()


def eco_report(layout, start, slice_of, grid_groups, centres):
    masters = {name: master for name, master, x, y in layout.spares}
    start_masters = {name: master for name, master, x, y in start.spares}
    if not start_masters:
        fail(f"{start.path}: no spare cells in the start layout")
    if masters != start_masters:
        differ = sorted(set(masters.items()) ^ set(start_masters.items()))
        fail(f"{len(differ)} spares differ between the layouts, first {differ[0][0]}")

    # Logic inputs are the pins that either layout connects, less outputs and
    # the flops' clock and scan pins
    pins = spare_pins(layout, masters)
    start_pins = spare_pins(start, masters)
    inputs = {}
    for name, master in masters.items():
        skipped = OUTPUT_PINS | (FLOP_SCAN_PINS if master.startswith(FLOP_MASTERS) else set())
        inputs[name] = sorted((set(pins[name]) | set(start_pins[name])) - skipped)

    # Loads that a spare drives while free: a tie cell its group's spare
    # inputs, and a flop the scan chain that its output fed in the start
    # layout. Any other load puts the spare in use.
    designed = defaultdict(set)
    for name, master in masters.items():
        group = NAME.match(name).group(1)
        for pin, net in start_pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for component, load_pin in start.connections[net]:
                if master.startswith(FLOP_MASTERS) or (
                        component in masters and NAME.match(component).group(1) == group
                        and load_pin in inputs[component]):
                    designed[name].add((component, load_pin))

    used = used_spares(layout, pins, masters, inputs, designed)
    taken_at_start = used_spares(start, start_pins, masters, inputs, designed)
    not_free = sorted(name for name in used if name in taken_at_start)

    kinds = sorted({master.replace(SUFFIX, "") for master in masters.values()})
    print(f"ECO layout {layout.path} against the start {start.path}")
    print()
    kind_table("spares used by kind and slice", [spare for spare in layout.spares if spare[0] in used], slice_of, kinds)
    kind_table("spares free by kind and slice", [spare for spare in layout.spares if spare[0] not in used],
               slice_of, kinds)

    print("used spares")
    for name, master, x, y in layout.spares:
        if name in used:
            print(f"{name:28s} {master.replace(SUFFIX, ''):10s} slice {slice_of(x)}  {used[name]}")
    print()

    # Nets of used spares that are new or carry other wires than at the start
    changed = []
    for net, connections in layout.connections.items():
        if not any(component in used for component, _ in connections):
            continue
        if net not in start.digests:
            state = "new"
        elif start.digests[net] != layout.digests[net]:
            state = "rerouted"
        else:
            continue
        try:
            length = wire_length(layout.routing[net])
        except (IndexError, TypeError, ValueError):
            fail(f"{layout.path}: unreadable routing of {net}")
        changed.append((length / layout.scale, net, state))
    new = sum(1 for *_, state in changed if state == "new")
    print(f"nets of used spares, new or rerouted: {len(changed)} ({new} new)")
    if changed:
        length, net, state = max(changed)
        print(f"longest: {net} {length:.2f} um ({state})")
    print()

    # Nearest group holding a free spare of each kind
    free_groups = defaultdict(set)
    for name, master, x, y in layout.spares:
        group = NAME.match(name).group(1)
        if name not in used and group != "aux":
            free_groups[master.replace(SUFFIX, "")].add(group)
    print("greatest Manhattan distance from a site to a group with a free spare of the kind")
    print(f"{'kind':10s} {'groups':>6s} {'distance':>11s}  worst site")
    distances = {}
    for kind in kinds:
        if not free_groups[kind]:
            print(f"{kind:10s} {0:6d} {'none free':>11s}")
            continue
        chosen = tuple(sorted(free_groups[kind]))
        if chosen not in distances:
            distances[chosen] = site_distances(layout.rows, [centres[grid_groups.index(g)] for g in chosen])
        _, _, worst, site = distances[chosen]
        print(f"{kind:10s} {len(chosen):6d} {worst:8.1f} um  ({site[0]:.2f}, {site[1]:.2f})")
    print()

    if not_free:
        fail(f"{len(not_free)} used spares are not free in the start layout: {', '.join(not_free[:5])}")
    print(f"spare_report PASS {len(used)} used, {len(masters) - len(used)} free")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect-groups", type=int, default=0)
    parser.add_argument("--start", help="start DEF of a metal-only ECO whose layout is def_file")
    arguments = parser.parse_args()

    try:
        if arguments.start:
            with ProcessPoolExecutor(max_workers=2) as pool:
                jobs = [pool.submit(read_def, path, True) for path in (arguments.def_file, arguments.start)]
                layout, start = (job.result() for job in jobs)
        else:
            layout = read_def(arguments.def_file)
    except DefError as error:
        fail(str(error))

    rows, spares, core_x, core_right = layout.rows, layout.spares, layout.core_x, layout.core_right
    if not spares:
        fail("no spare cells in the layout")
    slice_width = (core_right - core_x) / SLICES

    def slice_of(x):
        return min(SLICES - 1, max(0, int((x - core_x) // slice_width)))

    by_kind = Counter()
    by_slice = defaultdict(Counter)
    groups = defaultdict(list)
    for name, master, x, y in spares:
        match = NAME.match(name)
        if not match:
            fail(f"{name} does not follow spare_<column>_<row>_<kind>")
        group, kind = match.groups()
        by_kind[(kind, master)] += 1
        by_slice[slice_of(x)][kind] += 1
        groups[group].append((x, y))

    grid_groups = [group for group in groups if group != "aux"]
    if arguments.expect_groups and len(grid_groups) != arguments.expect_groups:
        fail(f"{len(grid_groups)} groups, expected {arguments.expect_groups}")

    # Each group taken at its centre; distance is Manhattan from the site's
    # lower-left corner
    centres = np.array([[np.mean([p[0] for p in groups[g]]), np.mean([p[1] for p in groups[g]])]
                        for g in grid_groups])
    sites, beyond, worst, worst_site = site_distances(rows, centres)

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

    if arguments.start:
        print()
        eco_report(layout, start, slice_of, grid_groups, centres)


if __name__ == "__main__":
    main()
