#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed fan-in cones of a functional ECO
# ============================================================================
"""Find the logic that a functional ECO must take into the layout.

Usage: eco_cones.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST --lef LEF... --lib LIB...
                    [--sinks FILE] [--gates FILE] [--prefix NAME] [--tcl EDITS] [--json CONES]
                    --report REPORT

OLD_SYNTH is the synthesized netlist that the layout was built from, NEW_SYNTH
the synthesized netlist of the patched RTL and LAYOUT_NETLIST the netlist
written from the layout database. Registers and macros keep their instance
names through synthesis and layout, so they pair by name; clock gates pair by
the registers that they clock in the two synthesized netlists.

Both the new netlist and the layout netlist are simulated on the same random
values of register outputs, input ports and macro outputs. A register, clock
gate or macro input whose value differs is changed, and so is every sink
named in the sinks file (the registers that the patch is written to change).
A register input behind a clock gate is compared only where the new gate's
enable is high, since the two syntheses may fill its don't-cares apart.
The cone of a changed sink in the new netlist is copied gate by gate until a
net is reached whose values a layout net has too. Values that are nearly
constant are never matched, since they say little about the function. The
edits are checked by the formal equivalence of the final netlist with the
patched RTL, not here.

Sinks of the gates file (--gates) take gates written by hand in place of the
copied cones. Their values must equal the new netlist's at those sinks in
every pattern in which the register loads, or the script fails.

The cones are written as database edits that add new cells (--tcl), or as a
description of the new cells, their nets and the moved register inputs
(--json) for a stage that maps them onto spare cells. New cells and nets are
named PREFIX_cell_N and PREFIX_net_N.
"""
import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
RARE = 64

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
FLAVOUR = re.compile(r"x\d+(p\d+)?f?(_ASAP7_75t_(R|L|SL|SRAM))$")
# Clocks, and the scan pins that the layout adds
SKIPPED_PINS = {"CLK", "rclk", "wclk", "clk", "SE", "SI"}


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def read_directions(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


FORMULAS = collections.defaultdict(dict)


def read_functions(lib_paths):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = collections.defaultdict(dict)
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    FORMULAS[cell][pin] = match.group(1)
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    text = re.sub(r"(?<![A-Za-z0-9_'])1(?![A-Za-z0-9_'])", "MASK", text)
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def normal(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def connection_list(text):
    found = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return found
        open_paren = text.index("(", start)
        pin = normal(text[start + 1:open_paren])
        depth = 0
        for index in range(open_paren, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        found.append((pin, text[open_paren + 1:index]))
        position = index + 1


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def declared(body, kind):
    names = []
    for match in re.finditer(r"^\s*" + kind + r"\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in match.group(4).split(","):
            name = normal(name)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names.append(name)
    return names


class Netlist:
    """Flat view of a gate-level netlist: kept sub-modules are expanded."""

    def __init__(self, path, outputs, top="dpc_unit"):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.out_pins = collections.defaultdict(set)
        text = open(path).read()
        self.modules = {}
        for chunk in text.split("endmodule"):
            if "module" in chunk:
                chunk = chunk[chunk.index("module"):]
                name = chunk.split()[1].split("(")[0]
                self.modules[name] = chunk[chunk.index(";") + 1:]
        body = self.modules[top]
        self.inputs = set(declared(body, "input"))
        self.output_ports = set(declared(body, "output"))
        self.outputs = outputs
        self.expand(body, "", {})

    def expand(self, body, prefix, port_nets):
        def net_name(net):
            net = normal(net)
            if net in port_nets:
                return port_nets[net]
            if net.startswith(("1'", "1'h")) or not prefix:
                return net
            return f"{prefix}/{net}"

        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, nets in connection_list(connections):
                bits = split_bits(nets)
                for index, net in enumerate(bits):
                    if net:
                        key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        pins[key] = net_name(net)
            name = normal(name) if not prefix else f"{prefix}/{normal(name)}"
            if master in self.modules:
                inner = {}
                for pin, net in pins.items():
                    inner[pin] = net
                self.expand(self.modules[master], name, inner)
                continue
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in self.outputs.get(master, ()) or base in self.outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                    self.out_pins[name].add(pin)
                else:
                    self.loads[net].append((name, pin))


def function_name(master):
    return FLAVOUR.sub("", master)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))


def is_state(master):
    return is_register(master) or is_macro(master) or is_clock_gate(master)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def random_value(key):
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    block = seed
    words = []
    while len(words) * 32 < WIDTH // 8:
        block = hashlib.sha256(block).digest()
        words.append(block)
    value = int.from_bytes(b"".join(words)[:WIDTH // 8], "little")
    return value & MASK


def simulate(netlist, functions, gate_names):
    values = {}
    for port in netlist.inputs:
        values[port] = random_value("port " + port)
    # Functional mode: scan shift is off
    values["scan_en"] = 0
    values["1'b0"] = values["1'h0"] = 0
    values["1'b1"] = values["1'h1"] = MASK
    for name, master in netlist.cells.items():
        if is_state(master):
            label = gate_names.get(name, name)
            for pin in netlist.out_pins[name]:
                values[netlist.pins[name][pin]] = random_value(f"state {label} {pin}")

    # Combinational cells in dependence order
    waiting = {}
    ready = collections.deque()
    users = collections.defaultdict(list)
    for name, master in netlist.cells.items():
        if is_state(master):
            continue
        if master not in functions:
            if netlist.out_pins[name]:
                sys.exit(f"eco_cones: no function for {master}")
            continue
        inputs = [net for pin, net in netlist.pins[name].items() if pin not in netlist.out_pins[name]]
        missing = [net for net in inputs if net not in values and net in netlist.drivers]
        waiting[name] = len(set(missing))
        for net in set(missing):
            users[net].append(name)
        if not missing:
            ready.append(name)
    while ready:
        name = ready.popleft()
        master = netlist.cells[name]
        inputs = {pin: values.get(net, 0) for pin, net in netlist.pins[name].items()
                  if pin not in netlist.out_pins[name]}
        for pin in netlist.out_pins[name]:
            net = netlist.pins[name][pin]
            values[net] = eval(functions[master][pin], {"MASK": MASK}, {"v": inputs}) & MASK
            for user in users.get(net, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    left = [name for name, count in waiting.items() if count > 0]
    if left:
        sys.exit(f"eco_cones: {len(left)} cells in a combinational loop, for example {left[:3]}")
    return values


# ----------------------------------------------------------------------------
# Proof of a match
# ----------------------------------------------------------------------------

def smt_formula(text, pins):
    """Liberty function text as an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        terms = [term()]
        while peek() == "+":
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def term():
        factors = [factor()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

    def factor():
        token = take()
        if token == "!":
            return "(not " + factor() + ")"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return pins[token]

    return expression()


class Prover:
    """Proves a net of the new netlist equal to a net of the layout with z3."""

    def __init__(self, new, layout, gate_names, mapping, prefix):
        self.new = new
        self.prefix = prefix
        self.layout = layout
        self.gate_names = gate_names
        self.mapping = mapping
        self.calls = 0

    def cone(self, netlist, root, side, cut, lines, names, free):
        stack = [root]
        order = []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in cut:
                names[net] = cut[net]
                free.add(cut[net])
                continue
            if net in ("1'b0", "1'h0"):
                names[net] = "false"
                continue
            if net in ("1'b1", "1'h1"):
                names[net] = "true"
                continue
            driver = netlist.drivers.get(net)
            if net in netlist.inputs or driver is None:
                names[net] = "p_" + re.sub(r"[^A-Za-z0-9_]", "_", net) if driver is None and net in netlist.inputs \
                    else "u_" + side + "_" + str(len(names))
                free.add(names[net])
                continue
            instance, pin = driver
            master = netlist.cells[instance]
            if is_state(master):
                label = self.gate_names.get(instance, instance) if side == "n" else instance
                names[net] = "s_" + hashlib.sha1(f"{label} {pin}".encode()).hexdigest()[:16]
                free.add(names[net])
                continue
            order.append(net)
            stack.extend(n for p, n in netlist.pins[instance].items() if p not in netlist.out_pins[instance])
        for index, net in enumerate(order):
            names[net] = f"{side}{index}"
        # Definitions in dependence order
        done = set()
        for net in order:
            self.define(netlist, net, names, lines, done)

    def define(self, netlist, root, names, lines, done):
        stack = [(root, False)]
        while stack:
            net, ready = stack.pop()
            if net in done or names[net] in ("true", "false") or not names[net][0] in "nl":
                continue
            instance, pin = netlist.drivers[net]
            inputs = {p: n for p, n in netlist.pins[instance].items() if p not in netlist.out_pins[instance]}
            if not ready:
                stack.append((net, True))
                stack.extend((n, False) for n in inputs.values() if n not in done)
                continue
            master = netlist.cells[instance]
            terms = {p: names[n] for p, n in inputs.items()}
            lines.append(f"(define-fun {names[net]} () Bool {smt_formula(FORMULAS[master][pin], terms)})")
            done.add(net)

    def equal(self, new_net, layout_net):
        import subprocess
        self.calls += 1
        cut_new = {}
        cut_layout = {}
        for index, (mapped_new, mapped_layout) in enumerate(self.mapping.items()):
            if mapped_new != new_net and not mapped_layout.startswith(self.prefix + "_net_"):
                cut_new[mapped_new] = f"c{index}"
                cut_layout[mapped_layout] = f"c{index}"
        lines = []
        names_new = {}
        names_layout = {}
        free = set()
        body = []
        self.cone(self.new, new_net, "n", cut_new, body, names_new, free)
        self.cone(self.layout, layout_net, "l", cut_layout, body, names_layout, free)
        lines += [f"(declare-const {name} Bool)" for name in sorted(free)]
        lines += body
        lines.append(f"(assert (not (= {names_new[new_net]} {names_layout[layout_net]})))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            sys.exit(f"eco_cones: proof of {new_net} = {layout_net} gave no answer: {verdict} {result.stderr[:200]}")
        return verdict == "unsat"


# ----------------------------------------------------------------------------
# Clock gates and sinks
# ----------------------------------------------------------------------------

def clocked_groups(netlist):
    groups = {}
    for name, master in netlist.cells.items():
        if is_clock_gate(master):
            clock = netlist.pins[name].get("GCLK")
            groups[name] = tuple(sorted(load for load, pin in netlist.loads.get(clock, [])
                                        if not is_clock_gate(netlist.cells[load])))
    return groups


def gate_enables(netlist, values):
    """Values of the enable of the clock gate that clocks each register.

    A register behind a clock gate loads its D input only while the gate's
    enable is high, so a D value under a low enable is a don't-care that two
    syntheses may fill differently.
    """
    enables = {}
    for name, master in netlist.cells.items():
        if not is_state(master) or is_clock_gate(master):
            continue
        driver = netlist.drivers.get(netlist.pins[name].get("CLK"))
        if driver and is_clock_gate(netlist.cells[driver[0]]) and driver[1] == "GCLK":
            gate = netlist.pins[driver[0]]
            enables[name] = values.get(gate.get("ENA"), 0) | values.get(gate.get("SE"), 0)
    return enables


def sinks(netlist):
    found = {}
    for name, master in netlist.cells.items():
        if is_state(master):
            for pin, net in netlist.pins[name].items():
                if pin not in SKIPPED_PINS and pin not in netlist.out_pins[name]:
                    found[(name, pin)] = net
    return found


# ----------------------------------------------------------------------------
# Hand-written cones
# ----------------------------------------------------------------------------

SLICES = 4


def read_gates(path, layout, prefix):
    """Gates written by hand for some sinks, in place of the copied cones.

    A line 'NAME = MASTER PIN=REF ...' adds a regular-threshold cell whose
    output Y drives net NAME; 'sink INSTANCE/PIN NAME' moves a register or
    clock-gate input onto it. A REF is a NAME of the file or INSTANCE/PIN of
    the layout, which stands for the net on that pin. A line holding {P} is
    written once for each slice.
    """
    lines = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if line:
            copies = [line.replace("{P}", str(slice_number)) for slice_number in range(SLICES)] \
                if "{P}" in line else [line]
            lines += [(number, copy) for copy in copies]

    defined = {}
    for number, line in lines:
        words = line.split()
        if len(words) > 2 and words[1] == "=":
            if words[0] in defined:
                sys.exit(f"eco_cones: {path}:{number}: {words[0]} is defined twice")
            defined[words[0]] = f"{prefix}_net_{words[0]}"

    def resolve(number, reference):
        if reference in defined:
            return defined[reference]
        instance, _, pin = reference.rpartition("/")
        net = layout.pins.get(instance, {}).get(pin)
        if net is None:
            sys.exit(f"eco_cones: {path}:{number}: {reference} is neither a gate nor a layout pin")
        return net

    cells, edits = [], {}
    for number, line in lines:
        words = line.split()
        if words[0] == "sink":
            instance, _, pin = words[1].rpartition("/")
            if pin not in layout.pins.get(instance, {}):
                sys.exit(f"eco_cones: {path}:{number}: {words[1]} is not a layout pin")
            edits[(instance, pin)] = resolve(number, words[2])
            continue
        if len(words) < 4 or words[1] != "=":
            sys.exit(f"eco_cones: {path}:{number}: cannot read '{line}'")
        connections = {"Y": defined[words[0]]}
        for assignment in words[3:]:
            pin, _, reference = assignment.partition("=")
            connections[pin] = resolve(number, reference)
        cells.append((f"{prefix}_cell_{words[0]}", f"{words[2]}_ASAP7_75t_R", "hand", connections))
    return cells, edits, sorted(defined.values())


def simulate_gates(cells, values, functions):
    """Values of the hand-written nets over the layout's simulated values."""
    values = dict(values)
    pending = list(cells)
    while pending:
        waiting = []
        for cell in pending:
            _, master, _, connections = cell
            if master not in functions:
                sys.exit(f"eco_cones: no function for {master}")
            inputs = {pin: net for pin, net in connections.items() if pin != "Y"}
            if all(net in values for net in inputs.values()):
                values[connections["Y"]] = eval(functions[master]["Y"], {"MASK": MASK},
                                                {"v": {pin: values[net] for pin, net in inputs.items()}}) & MASK
            else:
                waiting.append(cell)
        if len(waiting) == len(pending):
            sys.exit(f"eco_cones: hand-written gates in a loop or on undriven nets, for example {waiting[0][0]}")
        pending = waiting
    return values


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_edits(path, new_nets, new_cells, edits):
    with open(path, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py; database edits of the functional ECO\n")
        tcl.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        tcl.write("set eco_new_cells {}\nset eco_moved_pins {}\nset eco_old_nets {}\n")
        tcl.write("proc eco_net {name} {\n    set net [$::eco_block findNet $name]\n"
                  "    if {$net eq \"NULL\"} { error \"eco: net $name is not in the layout\" }\n"
                  "    return $net\n}\n")
        for net in new_nets:
            tcl.write(f"odb::dbNet_create $eco_block {{{net}}}\n")
        for cell_name, master, source, connections in new_cells:
            tcl.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {cell_name}]\n")
            tcl.write("lappend eco_new_cells $inst\n")
            for pin, net in sorted(connections.items()):
                tcl.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
        for instance, pin, target in edits:
            tcl.write(f"set iterm [[$eco_block findInst {{{instance}}}] findITerm {pin}]\n")
            tcl.write("lappend eco_old_nets [$iterm getNet]\n")
            tcl.write("$iterm disconnect\n")
            tcl.write(f"$iterm connect [eco_net {{{target}}}]\n")
            tcl.write("lappend eco_moved_pins $iterm\n")


def write_description(path, prefix, new_nets, new_cells, edits, netlist):
    """The cones as data: new cells with their pins' nets, and the moved sinks."""
    cone = {
        "prefix": prefix,
        "nets": new_nets,
        "cells": [{"name": cell_name, "master": master, "source": source, "pins": connections,
                   "outputs": ["Y"] if source == "hand" else sorted(netlist.out_pins[source])}
                  for cell_name, master, source, connections in new_cells],
        "sinks": [{"instance": instance, "pin": pin, "net": target} for instance, pin, target in edits],
    }
    with open(path, "w") as description:
        json.dump(cone, description, indent=1)
        description.write("\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sinks")
    parser.add_argument("--gates")
    parser.add_argument("--tcl")
    parser.add_argument("--json")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()
    if not args.tcl and not args.json:
        parser.error("give --tcl, --json or both")

    outputs = read_directions(args.lef)
    functions = read_functions(args.lib)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)

    # Clock gates of the new netlist take the names of the old ones, which the
    # layout keeps
    old_groups = {group: name for name, group in clocked_groups(old).items()}
    gate_names = {}
    for name, group in clocked_groups(new).items():
        if name in old.cells and not name.startswith("clockgate$"):
            gate_names[name] = name
        elif group in old_groups:
            gate_names[name] = old_groups[group]
        else:
            sys.exit(f"eco_cones: clock gate {name} clocks a group that no gate of the layout clocks")

    new_values = simulate(new, functions, gate_names)
    layout_values = simulate(layout, functions, {})

    # Changed sinks
    new_sinks = {(gate_names.get(name, name), pin): net for (name, pin), net in sinks(new).items()}
    enables = gate_enables(new, new_values)
    layout_sinks = sinks(layout)
    named = set()
    if args.sinks:
        for line in open(args.sinks):
            words = line.split("#")[0].split()
            if words:
                named.add(tuple(words[:2]))
    changed = []
    hidden = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in layout_sinks:
            sys.exit(f"eco_cones: {sink[0]}/{sink[1]} is not in the layout")
        difference = new_values.get(net, 0) ^ layout_values.get(layout_sinks[sink], 0)
        if difference & enables.get(sink[0], MASK) or sink in named:
            changed.append(sink)
        elif difference:
            hidden.append(sink)
    unknown = named - set(new_sinks)
    if unknown:
        sys.exit(f"eco_cones: named sinks not in the netlists: {sorted(unknown)[:5]}")
    # Scan outputs are tied in the RTL and stitched in the layout
    for port in sorted(new.output_ports):
        if port.startswith("scan_out"):
            continue
        if new_values.get(port, 0) != layout_values.get(port, 0):
            sys.exit(f"eco_cones: output {port} changed; this script moves only cell pins")

    # Layout nets by value, nearly constant values left out
    by_value = {}
    for net, value in layout_values.items():
        if net in layout.drivers or net in layout.inputs:
            ones = bin(value).count("1")
            if RARE <= ones <= WIDTH - RARE:
                by_value.setdefault(value, []).append(net)

    mapping = {}
    rejected = []
    prover = Prover(new, layout, gate_names, mapping, args.prefix)
    new_cells = []
    new_nets = []
    counter = collections.Counter()

    def take(net):
        if net in mapping:
            return mapping[net]
        value = new_values.get(net, 0)
        if net in new.inputs:
            mapping[net] = net
            return net
        for candidate in by_value.get(value, [])[:4]:
            if prover.equal(net, candidate):
                mapping[net] = candidate
                return candidate
            rejected.append((net, candidate))
        if net not in new.drivers:
            sys.exit(f"eco_cones: {net} has no driver and no layout net with its values")
        instance, _ = new.drivers[net]
        master = new.cells[instance]
        if is_state(master):
            found = layout.pins.get(gate_names.get(instance, instance), {}).get(new.drivers[net][1])
            if found is None:
                sys.exit(f"eco_cones: {instance} is not in the layout")
            mapping[net] = found
            return found
        counter["cell"] += 1
        cell_name = f"{args.prefix}_cell_{counter['cell']}"
        connections = {}
        for pin in sorted(new.out_pins[instance]):
            counter["net"] += 1
            net_name = f"{args.prefix}_net_{counter['net']}"
            mapping[new.pins[instance][pin]] = net_name
            new_nets.append(net_name)
            connections[pin] = net_name
        for pin, input_net in new.pins[instance].items():
            if pin not in new.out_pins[instance]:
                connections[pin] = take(input_net)
        new_cells.append((cell_name, master, instance, connections))
        return mapping[net]

    # Hand-written gates take their sinks; their values must be the new
    # netlist's wherever the register loads
    hand_edits = {}
    hand_misses = []
    if args.gates:
        hand_cells, hand_edits, hand_nets = read_gates(args.gates, layout, args.prefix)
        hand_values = simulate_gates(hand_cells, layout_values, functions)
        # A clock gate opens on ENA or on its test enable SE, which is held
        # low in functional mode, so a new enable term may join through SE
        # and leave the timed ENA path as it is
        taken_by = {}
        for (instance, pin) in hand_edits:
            if pin == "SE" and is_clock_gate(layout.cells.get(instance, "")):
                taken_by[(instance, "ENA")] = (instance, "SE")
            else:
                taken_by[(instance, pin)] = (instance, pin)
        unchanged = sorted(set(taken_by) - set(changed))
        if unchanged:
            sys.exit(f"eco_cones: hand-written sinks that neither differ nor are named: {unchanged[:5]}")
        for sink, edit in sorted(taken_by.items()):
            value = hand_values[hand_edits[edit]]
            if edit[1] == "SE":
                value |= layout_values.get(layout.pins[sink[0]]["ENA"], 0)
            care = MASK if sink[1] == "ENA" else enables.get(sink[0], MASK)
            difference = (value ^ new_values.get(new_sinks[sink], 0)) & care
            if difference:
                hand_misses.append((sink, bin(difference).count("1")))
        new_cells += hand_cells
        new_nets += hand_nets

    edits = []
    for sink in changed:
        if args.gates and sink in taken_by:
            edit = taken_by[sink]
            edits.append((edit[0], edit[1], hand_edits[edit]))
        else:
            edits.append((sink[0], sink[1], take(new_sinks[sink])))

    if args.tcl:
        write_edits(args.tcl, new_nets, new_cells, edits)
    if args.json:
        write_description(args.json, args.prefix, new_nets, new_cells, edits, new)

    with open(args.report, "w") as report:
        report.write(f"changed sinks {len(changed)}\n")
        for instance, pin, target in edits:
            report.write(f"  sink {instance} {pin} -> {target}\n")
        report.write(f"unchanged under a low clock-gate enable {len(hidden)}\n")
        for instance, pin in hidden:
            report.write(f"  masked {instance} {pin}\n")
        report.write(f"new cells {len(new_cells)}\n")
        kinds = collections.Counter(function_name(master) for _, master, _, _ in new_cells)
        for kind, count in sorted(kinds.items()):
            report.write(f"  kind {kind} {count}\n")
        for cell_name, master, source, connections in new_cells:
            report.write(f"  cell {cell_name} {master} from {source}\n")
        report.write(f"hand-written sinks {len(hand_edits)}, differing from the new netlist {len(hand_misses)}\n")
        for sink, count in hand_misses:
            report.write(f"  differs {sink[0]} {sink[1]} in {count} of {WIDTH} patterns\n")
        report.write(f"proofs {prover.calls}, disproved {len(rejected)}\n")
        for net, candidate in rejected:
            report.write(f"  disproved {net} = {candidate}\n")
    print(f"eco_cones: {len(changed)} changed sinks, {len(new_cells)} new cells, "
          f"{prover.calls} proofs, {len(rejected)} matches disproved")
    if hand_misses:
        sys.exit(f"eco_cones: {len(hand_misses)} hand-written sinks differ from the new netlist, "
                 f"for example {hand_misses[0][0]}")


if __name__ == "__main__":
    # Cones are followed as deep as the logic goes, beyond the default stack
    import threading
    sys.setrecursionlimit(100000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else "eco_cones: stopped without a result")
