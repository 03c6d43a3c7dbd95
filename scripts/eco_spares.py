#!/usr/bin/env python3
# ============================================================================
# eco_spares.py  Changed cones mapped onto spare cells
# ============================================================================
"""Take the changed cones of a functional ECO onto the layout's spare cells.

Usage: eco_spares.py cone CONES NETLIST --lef LEF... --lib LIB... --out DIR
       eco_spares.py assign CONES DIR DEF NETLIST --lef LEF... --prefix NAME
                     [--reach UM] [--slices N] --tcl EDITS --report REPORT

CONES is the description that eco_cones.py writes with --json, NETLIST and
DEF are the start layout's netlist and DEF.

The cone step writes DIR/cone.v, the new cells as one combinational module
whose inputs are layout nets and whose outputs feed the changed register
inputs, DIR/ports.json with the layout net or sinks of each port, and
DIR/kinds.txt with the logic masters that have a free spare. Synthesis maps
cone.v onto those masters alone (DIR/mapped.v).

The assign step gives each mapped cell the free spare of its master whose
pins lie nearest, by Manhattan distance, to the pins that the cell connects
to: existing pins of the layout nets, the register inputs it feeds and the
spares already given to its neighbours. Cells next to the registers go first.
A cone input joins its layout net or a copy of it behind buffers, wherever a
pin lies nearest.
A spare is free while every input is on a tie cell's net and no output has a
load. Where no free spare of the master lies within the reach of the cell's
place, the shortage is reported with its slice. The edits are written as
calls of spare_connect and sink_move, which the layout script defines.
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import FORMULAS, Netlist, read_directions, read_functions  # noqa: E402

TIE = re.compile(r"^TIE(LO|HI)")
BUFFER = re.compile(r"^(BUFx|HB\d)")
GROUP = re.compile(r"^(spare_(?:\d+_\d+|[a-z]+))_")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
# Kept for hold and slew repair in the layout script, never for logic
REPAIR_ONLY = re.compile(r"^HB\d")


def fail(message):
    sys.exit(f"eco_spares: {message}")


# ----------------------------------------------------------------------------
# Liberty functions as Verilog
# ----------------------------------------------------------------------------

def verilog_formula(text, pins):
    """Liberty function text as a Verilog expression over the given signals."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        terms = [term()]
        while peek() in ("+", "^"):
            operator = "|" if take() == "+" else "^"
            terms.append(operator)
            terms.append(term())
        return "(" + " ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def term():
        factors = [factor()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            factors.append(factor())
        return "(" + " & ".join(factors) + ")" if len(factors) > 1 else factors[0]

    def factor():
        token = take()
        if token == "!":
            return "~" + factor()
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        return pins[token]

    return expression()


# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

def read_cell_views(lef_paths):
    """Size and pin centres of each macro, in um."""
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        boxes = []
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                elif macro and pin and words[0] == "RECT":
                    numbers = [float(value) for value in words[-4:]]
                    boxes.append(((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2))
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if boxes:
                        pins[macro][pin] = (sum(x for x, _ in boxes) / len(boxes),
                                            sum(y for _, y in boxes) / len(boxes))
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, pins


def read_def_places(path):
    """Places of components and top-level pins, and the core rows, in um."""
    units = 1000.0
    components = {}
    ports = {}
    rows = []
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y = float(words[3]) / units, float(words[4]) / units
                count, step = int(words[7]), float(words[11]) / units
                rows.append((x, y, x + count * step))
            elif stripped.startswith(("COMPONENTS ", "PINS ")):
                section = stripped.split()[0]
            elif stripped.startswith(("SPECIALNETS ", "NETS ")):
                break
            elif stripped.startswith("END "):
                section = None
            elif section:
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                record, pending = pending, ""
                words = record.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if not place or words[0] != "-":
                    continue
                where = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    components[name] = (words[2],) + where
                else:
                    net = re.search(r"\+ NET (\S+)", record)
                    ports[net.group(1).replace("\\", "") if net else name] = where
    if not rows:
        fail(f"no rows in {path}")
    return components, ports, rows


class Layout:
    """Start layout: connections, places and pin positions."""

    def __init__(self, netlist_path, def_path, lef_paths, slices):
        self.netlist = Netlist(netlist_path, read_directions(lef_paths))
        self.sizes, self.cell_pins = read_cell_views(lef_paths)
        self.components, self.ports, rows = read_def_places(def_path)
        self.core_low = min(x for x, _, _ in rows)
        self.core_high = max(x for _, _, x in rows)
        self.slices = slices

    def pin(self, instance, pin):
        master, x, y, orient = self.components[instance]
        width, height = self.sizes.get(master, (0.0, 0.0))
        offset = self.cell_pins.get(master, {}).get(pin.split("[")[0])
        if offset is None:
            return (x + width / 2, y + height / 2)
        px, py = offset
        if orient in ("S", "R180"):
            return (x + width - px, y + height - py)
        if orient in ("FN", "MY"):
            return (x + width - px, y + py)
        if orient in ("FS", "MX"):
            return (x + px, y + height - py)
        return (x + px, y + py)

    def net_points(self, net):
        """Positions of the pins that a layout net joins."""
        points = []
        driver = self.netlist.drivers.get(net)
        if driver:
            points.append(self.pin(*driver))
        points += [self.pin(instance, pin) for instance, pin in self.netlist.loads.get(net, [])
                   if instance in self.components]
        if net in self.ports:
            points.append(self.ports[net][:2])
        return points

    def copies(self, net):
        """The net and the nets that buffers repeat it on, which carry the same value."""
        found = [net]
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, _ in self.netlist.loads.get(current, []):
                if GROUP.match(instance) or not BUFFER.match(self.netlist.cells.get(instance, "")):
                    continue
                for pin in self.netlist.out_pins[instance]:
                    copy = self.netlist.pins[instance][pin]
                    if copy not in found:
                        found.append(copy)
                        queue.append(copy)
        return found

    def taps(self, net):
        """Pins where a new load can join the value of a net, with their nets."""
        return [(point, copy) for copy in self.copies(net) for point in self.net_points(copy)]

    def slice_of(self, point):
        width = (self.core_high - self.core_low) / self.slices
        return min(self.slices - 1, max(0, int((point[0] - self.core_low) / width)))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


CRITICAL_WEIGHT = 4

# Spare kinds that can stand in for a mapped cell where the mapped kind has
# no free spare near: the mapped pin each spare pin takes, the spare pins left
# over, each tied low or joined to the net of a mapped pin (=PIN), and the
# distance in um that the stand-in must gain over a spare of the mapped kind.
# An OR joins two inputs of an AND term rather than tie one high, so that no
# tie-high spare is taken, and its first input, where the hand-written cones
# put the register's old net, takes the single input of an AO21.
STAND_INS = {
    "OR2x2_ASAP7_75t_R": [("AO21x1_ASAP7_75t_R", {"A": "B", "B": "A1"}, {"A2": "=B"}, 3.0),
                          ("AO22x1_ASAP7_75t_R", {"A": "A1", "B": "B1"}, {"A2": "=A", "B2": "=B"}, 6.0)],
    "AO21x1_ASAP7_75t_R": [("AO22x1_ASAP7_75t_R", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": "=B"}, 6.0)],
    "AND2x2_ASAP7_75t_R": [("AO21x1_ASAP7_75t_R", {"A": "A1", "B": "A2"}, {"B": "1'b0"}, 3.0),
                           ("OA21x2_ASAP7_75t_R", {"A": "A1", "B": "B"}, {"A2": "1'b0"}, 3.0)],
}
BYPASS_REACH_UM = 10.0


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ----------------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------------

def free_spares(netlist, placed=None):
    """Free spares by master, and the tie cells and nets of each group."""
    free = collections.defaultdict(list)
    ties = {}
    for name, master in netlist.cells.items():
        match = GROUP.match(name)
        if match and TIE.match(master):
            pin = "L" if "LO" in master[:5] else "H"
            ties.setdefault(match.group(1), {})[pin] = (name, netlist.pins[name].get(pin))
    for name, master in sorted(netlist.cells.items()):
        match = GROUP.match(name)
        if not match or TIE.match(master) or master.startswith(("SDF", "DFF")):
            continue
        inputs = [net for pin, net in netlist.pins[name].items() if pin not in netlist.out_pins[name]]
        tied = all(net in netlist.drivers and TIE.match(netlist.cells[netlist.drivers[net][0]])
                   for net in inputs)
        loaded = any(netlist.loads.get(netlist.pins[name][pin]) for pin in netlist.out_pins[name])
        if tied and not loaded and (placed is None or name in placed):
            free[master].append(name)
    return free, ties


# ----------------------------------------------------------------------------
# Cone step
# ----------------------------------------------------------------------------

def cone_step(args):
    cones = json.load(open(args.cones))
    read_functions(args.lib)
    layout_netlist = Netlist(args.netlist, read_directions(args.lef))
    new_nets = set(cones["nets"])

    inputs = {}
    outputs = {}
    body = []
    wires = {net: f"w{index}" for index, net in enumerate(cones["nets"])}

    def signal(net):
        if net in CONSTANTS:
            return f"1'b{CONSTANTS[net]}"
        if net in wires:
            return wires[net]
        if net not in inputs:
            if net not in layout_netlist.drivers and net not in layout_netlist.inputs:
                fail(f"cone input {net} has no driver in the layout")
            inputs[net] = f"p{len(inputs)}"
        return inputs[net]

    for cell in cones["cells"]:
        formulas = FORMULAS.get(cell["master"])
        if not formulas:
            fail(f"no function for {cell['master']} ({cell['name']})")
        pins = {pin: signal(net) for pin, net in cell["pins"].items() if pin not in cell["outputs"]}
        for pin in cell["outputs"]:
            if pin not in formulas:
                fail(f"no function for {cell['master']}/{pin}")
            body.append(f"  assign {wires[cell['pins'][pin]]} = {verilog_formula(formulas[pin], pins)};")

    # Sinks that take a new net become outputs; those moved onto an existing
    # layout net need no cell
    for sink in cones["sinks"]:
        if sink["net"] in new_nets:
            outputs.setdefault(sink["net"], []).append([sink["instance"], sink["pin"]])

    port_names = {f"q{index}": net for index, net in enumerate(sorted(outputs))}
    declarations = [f"  input {name};" for name in inputs.values()]
    declarations += [f"  output {name};" for name in port_names]
    declarations += [f"  wire {name};" for name in wires.values()]
    body += [f"  assign {name} = {wires[net]};" for name, net in port_names.items()]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cone.v"), "w") as verilog:
        verilog.write("// Generated by scripts/eco_spares.py; the changed cones of the ECO\n")
        verilog.write("module eco_cone (" + ", ".join(list(inputs.values()) + list(port_names)) + ");\n")
        verilog.write("\n".join(declarations + body) + "\nendmodule\n")
    ports = {"inputs": {name: net for net, name in inputs.items()},
             "outputs": {name: outputs[net] for name, net in port_names.items()}}
    with open(os.path.join(args.out, "ports.json"), "w") as description:
        json.dump(ports, description, indent=1)
        description.write("\n")

    free, _ = free_spares(layout_netlist)
    kinds = sorted(master for master in free if not REPAIR_ONLY.match(master))
    if not kinds:
        fail(f"no spare logic cells in {args.netlist}")
    with open(os.path.join(args.out, "kinds.txt"), "w") as listing:
        listing.write("".join(f"{master}\n" for master in kinds))

    # Cones written wholly in spare kinds, as hand-written gates are, are
    # taken as they stand, since mapping would change the structure that
    # keeps each old register path to one gate
    direct = os.path.join(args.out, "direct.v")
    if os.path.exists(direct):
        os.remove(direct)
    if cones["cells"] and all(cell["master"] in kinds for cell in cones["cells"]):
        instances = []
        for cell in cones["cells"]:
            pins = [f".{pin}({signal(net) if pin not in cell['outputs'] else wires[net]})"
                    for pin, net in sorted(cell["pins"].items())]
            instances.append(f"  {cell['master']} {cell['name']} ({', '.join(pins)});")
        outputs_assigned = [f"  assign {name} = {wires[net]};" for name, net in port_names.items()]
        with open(direct, "w") as verilog:
            verilog.write("// Generated by scripts/eco_spares.py; the cones in spare kinds as written\n")
            verilog.write("module eco_cone (" + ", ".join(list(inputs.values()) + list(port_names)) + ");\n")
            verilog.write("\n".join(declarations + instances + outputs_assigned) + "\nendmodule\n")
    print(f"eco_spares: cone of {len(cones['cells'])} cells, {len(inputs)} inputs, {len(port_names)} outputs, "
          f"{len(kinds)} spare kinds")


# ----------------------------------------------------------------------------
# Assign step
# ----------------------------------------------------------------------------

def read_mapped(path, lef_paths):
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        fail(f"no module in {path}")
    mapped = Netlist(path, read_directions(lef_paths), top=module.group(1))
    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+?)\s*;", text, re.M):
        assigns[target] = source
    return mapped, assigns


def assign_step(args):
    cones = json.load(open(args.cones))
    ports = json.load(open(os.path.join(args.dir, "ports.json")))
    mapped, assigns = read_mapped(os.path.join(args.dir, "mapped.v"), args.lef)
    layout = Layout(args.netlist, args.def_file, args.lef, args.slices)
    free, ties = free_spares(layout.netlist, layout.components)
    inputs = ports["inputs"]
    outputs = {name: [tuple(sink) for sink in sinks] for name, sinks in ports["outputs"].items()}

    # Module nets resolved: a layout net, the sinks of an output port, or a
    # new net between spares
    def source_of(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    for name, master in mapped.cells.items():
        if master not in free:
            fail(f"mapped cell {name} is a {master}, which no free spare has")
    cells = sorted(mapped.cells)
    counter = collections.Counter()
    new_net = {}

    def layout_net(net):
        """Layout net name for a module net that a mapped cell drives or reads."""
        net = source_of(net)
        if net in inputs:
            return inputs[net]
        if net in CONSTANTS:
            return net
        if net not in new_net:
            counter["net"] += 1
            new_net[net] = f"{args.prefix}_net_{counter['net']}"
        return new_net[net]

    # Output ports give the register inputs that each module net feeds
    feeds = collections.defaultdict(list)
    for port, sinks in outputs.items():
        feeds[source_of(port)] += sinks

    sink_points = {net: [layout.pin(*sink) for sink in sinks] for net, sinks in feeds.items()}

    # The old net of a moved register input lies on the register's own path,
    # often a critical one, so its wire and the wire to the register count
    # four times in the places and the choice of spares. A clock gate's test
    # enable carries scan_en, which has no critical path.
    old_nets = {layout.netlist.pins[sink["instance"]][sink["pin"]] for sink in cones["sinks"] if sink["pin"] != "SE"}
    weight = {net: CRITICAL_WEIGHT if layout_net_name in old_nets else 1 for net, layout_net_name in inputs.items()}

    # A repair buffer that drives only moved register inputs would be left
    # with no load, so the cone takes the net ahead of it and saves its
    # delay, where that net's driver lies near the registers; a buffer that
    # carries a long wire stays in the path
    moved = {(sink["instance"], sink["pin"]) for sink in cones["sinks"]}
    bypassed = []
    for net, layout_net_name in sorted(inputs.items()):
        upstream = layout_net_name
        while upstream in old_nets or bypassed and upstream == bypassed[-1][2]:
            driver = layout.netlist.drivers.get(upstream)
            loads = layout.netlist.loads.get(upstream, [])
            if not driver or GROUP.match(driver[0]) or not BUFFER.match(layout.netlist.cells[driver[0]]) \
                    or not loads or any(load not in moved for load in loads):
                break
            source = layout.netlist.pins[driver[0]]["A"]
            source_driver = layout.netlist.drivers.get(source)
            ends = [layout.pin(*load) for load in loads if load[0] in layout.components]
            if not source_driver or source_driver[0] not in layout.components or not ends \
                    or distance(layout.pin(*source_driver), centroid(ends)) > BYPASS_REACH_UM:
                break
            bypassed.append((net, driver[0], source))
            moved |= {(driver[0], "A")}
            upstream = source
        inputs[net] = upstream

    # A cone input may join its layout net or any buffered copy of it, at the
    # pin nearest to the spare
    dead = {layout.netlist.pins[buffer]["Y"] for _, buffer, _ in bypassed}
    input_taps = {net: [tap for tap in layout.taps(layout_net_name) if tap[1] not in dead]
                  for net, layout_net_name in inputs.items()}
    for net, taps in input_taps.items():
        if not taps:
            fail(f"layout net {inputs[net]} has no placed pin")

    def nearest_tap(net, point):
        return min(input_taps[net], key=lambda tap: (distance(tap[0], point), tap[1]))

    def pins_of(cell):
        return {pin: source_of(net) for pin, net in mapped.pins[cell].items()}

    readers = collections.defaultdict(list)
    for cell in cells:
        for pin, net in pins_of(cell).items():
            if pin not in mapped.out_pins[cell]:
                readers[net].append(cell)
    # Places grow from the registers back through the cone; an input counts
    # by its tap nearest to the place found so far, since a buffered net can
    # span the die
    place = {}
    for _ in range(6):
        for cell in cells:
            anchor = place.get(cell)
            points = []
            for pin, net in pins_of(cell).items():
                if pin in mapped.out_pins[cell]:
                    points += sink_points.get(net, []) * CRITICAL_WEIGHT
                    points += [place[reader] for reader in readers[net] if reader in place]
                elif net in input_taps:
                    if anchor:
                        points += [nearest_tap(net, anchor)[0]] * weight[net]
                elif net in mapped.drivers and mapped.drivers[net][0] in place:
                    points.append(place[mapped.drivers[net][0]])
            if points:
                place[cell] = centroid(points)
    for cell in cells:
        if cell not in place:
            taps = [point for pin, net in pins_of(cell).items() if net in input_taps for point, _ in input_taps[net]]
            if not taps:
                fail(f"mapped cell {cell} connects to nothing placed")
            place[cell] = centroid(taps)

    # Depth from the registers: cells that feed them first
    depth = {}
    pending = [(cell, 0) for cell in cells if any(source_of(mapped.pins[cell][pin]) in feeds
                                                  for pin in mapped.out_pins[cell])]
    while pending:
        cell, level = pending.pop()
        if depth.get(cell, -1) >= level:
            continue
        depth[cell] = level
        for pin, net in pins_of(cell).items():
            if pin not in mapped.out_pins[cell] and net in mapped.drivers:
                pending.append((mapped.drivers[net][0], level + 1))
    # Cells on an old register path choose their spares first
    def on_old_path(cell):
        return any(weight.get(net, 1) > 1 for pin, net in pins_of(cell).items() if pin not in mapped.out_pins[cell])
    order = sorted(cells, key=lambda cell: (not on_old_path(cell), depth.get(cell, 1 << 20), cell))

    taken = {}
    shortages = []
    used = set()
    spare_pin = {}
    for cell in order:
        master = mapped.cells[cell]
        target = place[cell]
        output = sorted(mapped.out_pins[cell])[0]
        own = {pin: pin for pin in pins_of(cell)}
        pin_maps = {spare: (own, {}) for spare in free[master] if spare not in used}
        if not pin_maps:
            fail(f"no free {master} left for {cell}")
        candidates = list(pin_maps)
        within = [spare for spare in candidates if distance(layout.pin(spare, output), target) <= args.reach]
        penalty = {}
        for stand_in, renamed, tied, extra in STAND_INS.get(master, []):
            for spare in free.get(stand_in, []):
                if spare not in used:
                    pin_maps[spare] = ({pin: renamed.get(pin, pin) for pin in own}, tied)
                    penalty[spare] = extra

        def cost(spare):
            total = penalty.get(spare, 0.0)
            for pin, net in pins_of(cell).items():
                point = layout.pin(spare, pin_maps[spare][0][pin])
                if pin in mapped.out_pins[cell]:
                    ends = sink_points.get(net, []) * CRITICAL_WEIGHT
                    ends += [taken[reader][1] for reader in readers[net] if reader in taken]
                    ends += [place[reader] for reader in readers[net] if reader not in taken]
                    total += sum(distance(point, end) for end in ends)
                elif net in input_taps:
                    total += weight[net] * distance(point, nearest_tap(net, point)[0])
                elif net in mapped.drivers:
                    driver = mapped.drivers[net][0]
                    total += distance(point, taken[driver][1] if driver in taken else place[driver])
            return total

        short_list = sorted(pin_maps, key=lambda spare: distance(layout.pin(spare, output), target))[:40]
        spare = min(short_list, key=lambda spare: (cost(spare), spare))
        used.add(spare)
        spare_pin[cell] = pin_maps[spare]
        _, x, y, _ = layout.components[spare]
        taken[cell] = (spare, (x, y), target)
        if not within:
            gap = min(distance(layout.components[other][1:3], target) for other in candidates)
            shortages.append((layout.slice_of(target), master, cell, target, gap))

    # Spares take the mapped cells' nets, and each register input moves onto
    # the net of its cone
    lines = ["# Generated by scripts/eco_spares.py; spare cells take the changed cones"]
    for cell in order:
        spare = taken[cell][0]
        group = GROUP.match(spare).group(1)
        renamed, tied = spare_pin[cell]
        connections = [(renamed[pin], net) for pin, net in pins_of(cell).items()]
        connections += [(pin, pins_of(cell)[value[1:]] if value.startswith("=") else value)
                        for pin, value in tied.items()]
        for pin, net in sorted(connections):
            if net in input_taps:
                target = nearest_tap(net, layout.pin(spare, pin))[1]
            else:
                target = layout_net(net)
            if target in CONSTANTS:
                level = "L" if CONSTANTS[target] == 0 else "H"
                tie, tie_net = ties.get(group, {}).get(level, (None, None))
                if tie is None:
                    fail(f"group {group} has no tie cell for {target}")
                if tie_net is None:
                    tie_net = f"{group}_tiehi_net"
                    lines.append(f"spare_connect {{{tie}}} {level} {{{tie_net}}}")
                    ties[group][level] = (tie, tie_net)
                target = tie_net
            lines.append(f"spare_connect {{{spare}}} {pin} {{{target}}}")
    for sink in cones["sinks"]:
        if sink["net"] in cones["nets"]:
            port = next(name for name, sinks in outputs.items()
                        if (sink["instance"], sink["pin"]) in sinks)
            target = layout_net(port)
        else:
            target = sink["net"]
        if target in CONSTANTS:
            fail(f"register input {sink['instance']}/{sink['pin']} becomes constant")
        lines.append(f"sink_move {{{sink['instance']}}} {sink['pin']} {{{target}}}")
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        kinds = collections.Counter(layout.components[taken[cell][0]][0] for cell in cells)
        stand_ins = sum(1 for cell in cells if layout.components[taken[cell][0]][0] != mapped.cells[cell])
        report.write(f"mapped cells {len(cells)}, {stand_ins} on a stand-in kind\n")
        for master, count in sorted(kinds.items()):
            report.write(f"  kind {master:24s} {count:4d} used, {len(free[master]) - count:5d} free after\n")
        report.write(f"register inputs {len(cones['sinks'])}\n")
        report.write(f"repair buffers passed by, left without load {len(bypassed)}\n")
        for _, buffer, source in bypassed:
            report.write(f"  {buffer} (its input net {source} taken)\n")
        report.write(f"spares (reach {args.reach:g} um)\n")
        for cell in order:
            spare, (x, y), target = taken[cell]
            report.write(f"  {spare:28s} {mapped.cells[cell]:24s} slice {layout.slice_of((x, y))} "
                         f"at {x:8.2f} {y:8.2f}  {distance((x, y), target):6.2f} um from its place\n")
        report.write(f"shortages {len(shortages)}\n")
        for slice_index, master, cell, target, gap in shortages:
            report.write(f"  slice {slice_index}: no free {master} within {args.reach:g} um of "
                         f"({target[0]:.2f}, {target[1]:.2f}), nearest free {gap:.2f} um away\n")
    print(f"eco_spares: {len(cells)} cells on spares, {len(cones['sinks'])} register inputs moved, "
          f"{len(shortages)} shortages within {args.reach:g} um")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    cone = steps.add_parser("cone")
    cone.add_argument("cones")
    cone.add_argument("netlist")
    cone.add_argument("--lef", nargs="+", required=True)
    cone.add_argument("--lib", nargs="+", required=True)
    cone.add_argument("--out", required=True)
    assign = steps.add_parser("assign")
    assign.add_argument("cones")
    assign.add_argument("dir")
    assign.add_argument("def_file")
    assign.add_argument("netlist")
    assign.add_argument("--lef", nargs="+", required=True)
    assign.add_argument("--prefix", required=True)
    assign.add_argument("--reach", type=float, default=20.0)
    assign.add_argument("--slices", type=int, default=4)
    assign.add_argument("--tcl", required=True)
    assign.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.step == "cone":
        cone_step(args)
    else:
        assign_step(args)


if __name__ == "__main__":
    main()
