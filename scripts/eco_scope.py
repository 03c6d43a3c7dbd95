#!/usr/bin/env python3
# ============================================================================
# eco_scope.py  Registers whose next state an ECO changes
# ============================================================================

import argparse
import gzip
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from spare_flops import Spares

LIB_GROUPS  = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
LIB_FLAVOURS = ("RVT", "LVT", "SLVT")
MACRO       = "fakeregfile_128x64"

# Scan ports carry no function once scan_en is held low
HELD_LOW    = {"scan_en"}
SCAN_PORT   = re.compile(r"^scan_(in|out)")

# Synthesis appends the kind of flop to a register's name, and the kind
# follows the load enable, which an ECO may add or remove. Registers are
# therefore paired on the name without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco_scope FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name     = name
        self.inputs   = []
        self.outputs  = {}
        self.kind     = "logic"
        self.state    = None
        self.inverse  = None
        self.next     = None
        self.clock    = None
        self.clear    = None
        self.preset   = None
        self.gate     = {}


CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
ATTRIBUTE = re.compile(r"^\s*(pin|ff|latch|statetable|direction|function|next_state|clocked_on|clear|preset"
                       r"|clock_gating_integrated_cell|clock_gate_\w+_pin)\s*(?:\(([^)]*)\)|:\s*(\"[^\"]*\"|[\w.]+))", re.M)


def read_liberty(lib_dir, wanted):
    cells = {}
    files = []
    for flavour in LIB_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {flavour} library in {lib_dir}")
            files.append(found[0])

    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        heads = [(match.start(), match.group(1)) for match in CELL_HEAD.finditer(text)]
        for index, (start, name) in enumerate(heads):
            if name not in wanted or name in cells:
                continue
            end = heads[index + 1][0] if index + 1 < len(heads) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, body):
    cell  = Cell(name)
    group = None
    pin   = None
    pins  = {}
    for match in ATTRIBUTE.finditer(body):
        key, argument, value = match.group(1), match.group(2), match.group(3)
        value = value.strip('"') if value else None
        if key in ("pin", "ff", "latch", "statetable"):
            group = key
            pin   = argument.strip().strip('"') if key == "pin" else None
            if key == "pin":
                pins.setdefault(pin, {})
            if key == "ff":
                cell.kind = "flop"
                cell.state, cell.inverse = [part.strip() for part in argument.split(",")]
            if key == "latch":
                cell.kind = "latch"
        elif key == "clock_gating_integrated_cell":
            cell.kind = "gate"
        elif key.startswith("clock_gate_") and group == "pin":
            cell.gate[key] = pin
        elif group == "pin" and key in ("direction", "function"):
            pins[pin].setdefault(key, value)
        elif group == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
            setattr(cell, "next" if key == "next_state" else "clock" if key == "clocked_on" else key, value)
    for pin, fields in pins.items():
        if fields.get("direction") == "input":
            cell.inputs.append(pin)
        elif fields.get("direction") == "output":
            cell.outputs[pin] = fields.get("function")
    return cell


# Liberty function to Verilog, fully bracketed. Liberty binds ' and ! first,
# then ^, then AND (*, & or a space), then OR (+, |), which is not Verilog's
# order for ^, so every operation gets its own brackets.
TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_]\w*|[01])")


def translate(expression, names):
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or re.match(r"[A-Za-z_0-9]", token))

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{expression}'")
            return value
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read function '{expression}'")
        if token not in names:
            raise ValueError(f"function '{expression}' names {token}, which is no input")
        return names[token]

    value = either()
    if peek() is not None:
        raise ValueError(f"cannot read function '{expression}'")
    return value


# ----------------------------------------------------------------------------
# Netlist reading and flattening
# ----------------------------------------------------------------------------

WORD = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=])")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    for match in WORD.finditer(text):
        if match.start() != position and text[position:match.start()].strip():
            raise ValueError(f"cannot read netlist near '{text[position:position + 40]}'")
        token = match.group(1)
        found.append(token[1:] if token.startswith("\\") else token)
        position = match.end()
    return found


def read_netlist(path):
    words = tokens_of(Path(path).read_text())
    modules = {}
    index = 0

    def expect(token):
        nonlocal index
        if words[index] != token:
            raise ValueError(f"{path}: expected '{token}' at '{' '.join(words[index:index + 8])}'")
        index += 1

    def range_at():
        nonlocal index
        if words[index] != "[":
            return None
        msb, lsb = int(words[index + 1]), int(words[index + 3])
        index += 5
        return msb, lsb

    def expression():
        nonlocal index
        if words[index] == "{":
            index += 1
            parts = []
            while words[index] != "}":
                parts.append(expression())
                if words[index] == ",":
                    index += 1
            index += 1
            return ("concat", parts)
        if words[index] == ")":
            return None
        name = words[index]
        index += 1
        if words[index] == "[":
            if words[index + 2] == ":":
                msb, lsb = int(words[index + 1]), int(words[index + 3])
                index += 5
                return ("slice", name, msb, lsb)
            bit = int(words[index + 1])
            index += 3
            return ("bit", name, bit)
        return ("name", name)

    while index < len(words):
        expect("module")
        module = Module(words[index])
        index += 1
        expect("(")
        while words[index] != ")":
            index += 1
        index += 1
        expect(";")
        while words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = range_at()
                while True:
                    name = words[index]
                    index += 1
                    module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if words[index] == ",":
                        index += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                raise ValueError(f"{path}: assign statements are not expected in a mapped netlist")
            else:
                master = word
                index += 1
                if words[index] == "#":
                    raise ValueError(f"{path}: parameters on {master} are not expected")
                name = words[index]
                index += 1
                expect("(")
                pins = {}
                while words[index] != ")":
                    expect(".")
                    pin = words[index]
                    index += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if words[index] == ",":
                        index += 1
                index += 1
                expect(";")
                module.instances.append((master, name, pins))
        index += 1
        modules[module.name] = module
    return modules


def bits_of(expression, widths):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(part, widths)]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    name = expression[1]
    if re.match(r"^\d+'", name):
        return [constant_bits(name)]
    width = widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(literal):
    size, value = literal.split("'")
    if int(size) != 1 or value[1:] not in ("0", "1"):
        raise ValueError(f"constant {literal} is not a single bit")
    return "1'b" + value[1:]


def port_bits(module, port):
    return bits_of(("name", port), module.widths)


def flatten(modules, top, macros):
    instances = []
    root = modules[top]

    def walk(module, prefix, binding):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for master, name, pins in module.instances:
            full = prefix + name
            if master in modules and master not in macros:
                child = modules[master]
                inner = {}
                for pin, expression in pins.items():
                    outer = [net(bit) for bit in bits_of(expression, module.widths)]
                    formal = port_bits(child, pin)
                    if len(formal) != len(outer):
                        raise ValueError(f"{full}.{pin}: {len(formal)} bits against {len(outer)}")
                    inner.update(zip(formal, outer))
                walk(child, full + "/", inner)
            else:
                instances.append((master, full, {pin: [net(bit) for bit in bits_of(expression, module.widths)]
                                                 for pin, expression in pins.items()}))

    walk(root, "", {})
    ports = {name: (direction, port_bits(root, name)) for name, direction in root.ports.items()}
    return ports, instances


# ----------------------------------------------------------------------------
# Compare points
# ----------------------------------------------------------------------------

def read_macro(model):
    text = Path(model).read_text()
    directions = {}
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        bits = [name] if not msb else [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)]
        directions[name] = (direction, bits)
    return directions


class Design:
    def __init__(self, prefix, path, cells, macro_pins):
        self.prefix      = prefix
        self.path        = path
        self.ids         = {}
        self.free        = {}
        self.points      = {}
        self.clocks      = {}
        self.registers   = set()
        self.assigns     = []
        self.counts      = defaultdict(int)
        self.clock_ports = set()
        self.spares      = []
        self.read(cells, macro_pins)

    def net(self, name):
        if name.startswith("1'b"):
            return name
        if name not in self.ids:
            self.ids[name] = f"{self.prefix}{len(self.ids)}"
        return self.ids[name]

    def pin_net(self, pins, pin):
        bits = pins.get(pin)
        return self.net(bits[0]) if bits else "1'b0"

    # ------------------------------------------------------------------------
    # Netlist to functions
    # ------------------------------------------------------------------------

    def read(self, cells, macro_pins):
        modules = read_netlist(self.path)
        if "dpc_unit" not in modules:
            raise ValueError(f"{self.path}: no module dpc_unit")
        ports, instances = flatten(modules, "dpc_unit", {MACRO})

        self.driver = {}
        self.cell_of = {}

        # Spare flip-flops with D tied and read only by scan inputs are left
        # out, and their outputs read as constants; any other spare stops the
        # comparison by name
        spares = Spares(instances, cells, ports)
        if spares.faults:
            raise ValueError(f"{self.path}: " + "; ".join(spares.faults))
        self.spares = sorted(spares.left_out)

        def drive(net, source):
            if net.startswith("1'b"):
                return
            if net in self.driver:
                raise ValueError(f"{self.path}: net {net} has two drivers")
            self.driver[net] = source

        for name, (direction, bits) in ports.items():
            if direction not in ("input", "output"):
                raise ValueError(f"{self.path}: port {name} is {direction}")
            if direction == "input":
                for bit in bits:
                    drive(bit, ("port", bit))

        flops  = []
        macros = []
        for master, name, pins in instances:
            if name in spares.left_out:
                for bit in spares.left_out[name]:
                    drive(bit, ("spare", name))
                    self.assigns.append((self.net(bit), "1'b0"))
                continue
            if master == MACRO:
                macros.append((name, pins))
                for pin, bits in pins.items():
                    if pin not in macro_pins or len(bits) not in (0, len(macro_pins[pin][1])):
                        raise ValueError(f"{self.path}: {name}.{pin} does not match the macro's pins")
                    direction, formal = macro_pins[pin]
                    if direction == "output":
                        for offset, bit in enumerate(bits):
                            drive(bit, ("macro", f"{name}.{formal[offset]}"))
                continue
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{self.path}: no Liberty cell {master} for {name}")
            if not pins:
                self.counts["physical"] += 1
                continue
            if cell.kind == "latch":
                raise ValueError(f"{self.path}: latch {name} ({master}) is not handled")
            for pin, bits in pins.items():
                if len(bits) > 1 or (pin not in cell.inputs and pin not in cell.outputs):
                    raise ValueError(f"{self.path}: {name}.{pin} does not match {master}")
                if pin in cell.outputs and bits:
                    drive(bits[0], (cell.kind, name))
            self.cell_of[name] = (cell, pins)
            if cell.kind == "flop":
                flops.append((cell, name, pins))
            self.counts[cell.kind] += 1
        self.counts["macro"] = len(macros)

        # Free variables: inputs, macro outputs and register states
        for name, (direction, bits) in ports.items():
            if direction != "input":
                continue
            for bit in bits:
                if name in HELD_LOW:
                    self.assigns.append((self.net(bit), "1'b0"))
                else:
                    self.free[f"port {bit}"] = self.net(bit)
        for name, pins in macros:
            for pin, bits in pins.items():
                direction, formal = macro_pins[pin]
                if direction == "output":
                    for offset, bit in enumerate(bits):
                        self.free[f"{name}.{formal[offset]}"] = self.net(bit)
        stems = {}
        for cell, name, pins in flops:
            stem = REGISTER_SUFFIX.sub("", name)
            if stem in stems:
                raise ValueError(f"{self.path}: registers {stems[stem]} and {name} share one name")
            stems[stem] = name
            self.free[f"state {stem}"] = self.net(f"state {stem}")

        # Cell outputs, with a clock gate output read as data as the gated clock
        for name, (cell, pins) in self.cell_of.items():
            names = self.pin_names(cell, pins, name)
            if cell.kind == "gate":
                output = pins.get(cell.gate["clock_gate_out_pin"])
                if output:
                    clock = self.pin_net(pins, cell.gate["clock_gate_clock_pin"])
                    self.assigns.append((self.net(output[0]), f"{clock} & ({self.enable_of(cell, pins)})"))
                continue
            for pin, function in cell.outputs.items():
                if not pins.get(pin):
                    continue
                if function is None:
                    raise ValueError(f"{self.path}: cell {cell.name} pin {pin} has no function")
                self.assigns.append((self.net(pins[pin][0]), translate(function, names)))

        # Register points: next state under the clock gates' enables
        for cell, name, pins in flops:
            stem = REGISTER_SUFFIX.sub("", name)
            clock_pin = cell.clock.replace("!", "").strip()
            root, enables = self.trace_clock(pins.get(clock_pin, [None])[0], cell.clock.strip().startswith("!"), name)
            self.clocks[stem] = root
            self.registers.add(stem)
            names = self.pin_names(cell, pins, name)
            next_state = translate(cell.next, names)
            if enables:
                self.points[stem] = f"({' & '.join(enables)}) ? ({next_state}) : {names[cell.state]}"
            else:
                self.points[stem] = next_state
            for kind in ("clear", "preset"):
                expression = getattr(cell, kind)
                if expression:
                    self.points[f"{stem}:{kind}"] = translate(expression, names)

        # Output ports and macro inputs
        for name, (direction, bits) in ports.items():
            if direction == "output" and not SCAN_PORT.match(name):
                for bit in bits:
                    self.points[f"port {bit}"] = self.net(bit)
        for name, pins in macros:
            for pin, bits in pins.items():
                direction, formal = macro_pins[pin]
                if direction != "input":
                    continue
                for offset, bit in enumerate(bits):
                    point = f"{name}.{formal[offset]}"
                    if self.on_clock(bit):
                        root, enables = self.trace_clock(bit, False, point)
                        self.clocks[point] = root
                        self.points[point] = " & ".join(enables) if enables else "1'b1"
                    else:
                        self.points[point] = self.net(bit)

        assigned = {target for target, _ in self.assigns} | set(self.free.values())
        self.undriven = sorted(net for net, identifier in self.ids.items() if identifier not in assigned)

    def pin_names(self, cell, pins, name):
        names = {pin: self.pin_net(pins, pin) for pin in cell.inputs}
        if cell.kind == "flop":
            state = self.net(f"state {REGISTER_SUFFIX.sub('', name)}")
            names[cell.state] = state
            names[cell.inverse] = f"(~{state})"
        return names

    def enable_of(self, cell, pins):
        enable = self.pin_net(pins, cell.gate["clock_gate_enable_pin"])
        test = cell.gate.get("clock_gate_test_pin")
        return f"{enable} | {self.pin_net(pins, test)}" if test else enable

    # ------------------------------------------------------------------------
    # Clock paths
    # ------------------------------------------------------------------------

    def repeater(self, cell):
        if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = next(iter(cell.outputs.values())) or ""
        function = function.replace(" ", "")
        pin = cell.inputs[0]
        if function in (pin, f"({pin})"):
            return pin, False
        if function in (f"!{pin}", f"(!{pin})", f"!({pin})"):
            return pin, True
        return None

    def on_clock(self, net):
        for _ in range(256):
            source = self.driver.get(net)
            if source is None or source[0] in ("macro", "flop", "spare"):
                return False
            if source[0] == "gate":
                return True
            if source[0] == "port":
                return net in self.clock_ports
            single = self.repeater(self.cell_of[source[1]][0])
            if single is None:
                return False
            net = self.cell_of[source[1]][1][single[0]][0]
        return False

    def trace_clock(self, net, inverted, start):
        # A clock path may pass buffers, inverters and clock gates. Any other
        # cell on it would need a proof of its own, and stops the check.
        enables = []
        for _ in range(256):
            if net is None:
                raise ValueError(f"{self.path}: clock pin of {start} is not connected")
            source = self.driver.get(net)
            if source is None:
                raise ValueError(f"{self.path}: clock net {net} of {start} has no driver")
            if source[0] == "port":
                self.clock_ports.add(net)
                return f"{net} {'fall' if inverted else 'rise'}", enables
            if source[0] != "gate" and source[0] != "logic":
                return f"{source[0]} {source[1]} {'fall' if inverted else 'rise'}", enables
            cell, pins = self.cell_of[source[1]]
            if source[0] == "gate":
                enables.append(f"({self.enable_of(cell, pins)})")
                net = pins[cell.gate["clock_gate_clock_pin"]][0]
                continue
            single = self.repeater(cell)
            if single is None:
                raise ValueError(f"{self.path}: clock of {start} passes through {source[1]} ({cell.name})")
            inverted ^= single[1]
            net = pins[single[0]][0]
        raise ValueError(f"{self.path}: clock path of {start} does not end")


# ----------------------------------------------------------------------------
# Miter halves
# ----------------------------------------------------------------------------

def write_half(design, module, path, free_names, point_names):
    inputs  = {name: f"v{index}" for index, name in enumerate(free_names)}
    outputs = {name: f"p{index}" for index, name in enumerate(point_names)}
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {port}" for port in list(inputs.values()) + list(outputs.values())))
    lines.append(");")
    lines += [f"  input {port};" for port in inputs.values()]
    lines += [f"  output {port};" for port in outputs.values()]
    lines += [f"  wire {identifier};" for identifier in design.ids.values()]
    for name, identifier in design.free.items():
        lines.append(f"  assign {identifier} = {inputs[name]};")
    for target, expression in design.assigns:
        lines.append(f"  assign {target} = {expression};")
    for name in point_names:
        lines.append(f"  assign {outputs[name]} = {design.points[name]};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Expected set, comparison and verdict
# ----------------------------------------------------------------------------

def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{path}:{number}: a register needs a reason on its line")
        if fields[0] in expected:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        expected[fields[0]] = fields[1]
    return expected


def compare(old, new, work, command, threads, budget):
    free_names  = sorted(set(old.free) | set(new.free))
    point_names = sorted(set(old.points) & set(new.points))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    write_half(old, "old", inputs / "old.v", free_names, point_names)
    write_half(new, "new", inputs / "new.v", free_names, point_names)
    names = [f"v{index} {name}" for index, name in enumerate(free_names)]
    names += [f"p{index} {name}" for index, name in enumerate(point_names)]
    (work / "names.txt").write_text("\n".join(names) + "\n")
    (work / "points.txt").unlink(missing_ok=True)

    started = time.time()
    with open(work / "compare.log", "w") as log:
        try:
            status = subprocess.run([command, str(work), str(threads), str(budget)], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=budget + 120).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"comparison did not run: {error}")
    seconds = time.time() - started
    if status != 0 or not (work / "points.txt").exists():
        fail(f"comparison gave exit {status}, see {work / 'compare.log'}")

    results = {}
    compared = None
    for line in (work / "points.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "compared":
            compared = int(fields[1])
        else:
            results[point_names[int(fields[1][1:])]] = fields[0]
    if compared != len(point_names):
        fail(f"comparison covered {compared} of {len(point_names)} points")
    return point_names, results, seconds


def main():
    parser = argparse.ArgumentParser(description="Next-state differences between two netlists")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--expect")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--macro-model", default="model/fakeregfile_128x64.sv")
    parser.add_argument("--compare", default="tools/compare_points.sh")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    options = parser.parse_args()

    started = time.time()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    expected = read_expected(options.expect) if options.expect else {}

    # Netlists to functions
    masters = set()
    for path in (options.old, options.new):
        if not Path(path).is_file():
            fail(f"no netlist at {path}")
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
    cells = read_liberty(options.lib_dir, masters)
    missing = sorted(masters - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    macro_pins = read_macro(options.macro_model)
    try:
        old = Design("a", options.old, cells, macro_pins)
        new = Design("b", options.new, cells, macro_pins)
    except ValueError as error:
        fail(str(error))
    for design in (old, new):
        if design.undriven:
            fail(f"{design.path}: {len(design.undriven)} nets without a driver, e.g. {design.undriven[0]}")
    read_seconds = time.time() - started

    # Points in one netlist only, or on another clock
    differences = {}
    for name in sorted(set(old.points) - set(new.points)):
        differences[name] = "only in old"
    for name in sorted(set(new.points) - set(old.points)):
        differences[name] = "only in new"
    for name in sorted(set(old.free) ^ set(new.free)):
        scan = name.startswith("port ") and SCAN_PORT.match(name[5:])
        if not name.startswith("state ") and not scan:
            differences[name] = "input only in " + ("old" if name in old.free else "new")
    for name in sorted(set(old.clocks) & set(new.clocks)):
        if old.clocks[name] != new.clocks[name]:
            differences[f"{name}:clock"] = f"clock {old.clocks[name]} against {new.clocks[name]}"

    point_names, results, compare_seconds = compare(old, new, work, options.compare, options.threads, options.budget)
    for name, result in results.items():
        differences[name] = result

    # Verdict
    undecided  = sorted(name for name, result in differences.items() if result == "undecided")
    unexpected = sorted(name for name in differences if name not in expected and name not in undecided)
    missing    = sorted(name for name in expected if differences.get(name) != "differs")
    seconds    = time.time() - started
    passed     = not undecided and not unexpected and not missing

    lines = [
        "ECO scope check",
        "",
        f"old netlist      {options.old}",
        f"new netlist      {options.new}",
        f"expected set     {options.expect or 'none'}",
        f"compare points   {len(point_names)} in both ({len(old.points)} old, {len(new.points)} new)",
        f"  registers      {sum(name in old.registers for name in point_names)} next states",
        f"  async pins     {sum(name.endswith((':clear', ':preset')) for name in point_names)} clear and preset",
        f"  outputs        {sum(name.startswith('port ') for name in point_names)} bits",
        f"  macro pins     {sum(name not in old.registers and ':' not in name and not name.startswith('port ') for name in point_names)}"
        f" inputs of {old.counts['macro']} macros",
        f"registers        {old.counts['flop']} old, {new.counts['flop']} new",
        f"clock gates      {old.counts['gate']} old, {new.counts['gate']} new, folded into the next state",
        f"spare flops      {len(old.spares)} old, {len(new.spares)} new, left out (D tied, read by scan inputs only)",
        f"reading          {read_seconds:.0f} s",
        f"comparison       {compare_seconds:.0f} s",
        f"total            {seconds:.0f} s",
        "",
        f"{'point':<56} {'result':<24} expected",
        f"{'-' * 56} {'-' * 24} --------",
    ]
    for name in sorted(set(differences) | set(expected)):
        lines.append(f"{name:<56} {differences.get(name, 'equal'):<24} {'yes' if name in expected else 'no'}")
    lines.append("")
    lines.append(f"undecided {len(undecided)}, unexpected {len(unexpected)}, missing {len(missing)}")
    (work / "report.txt").write_text("\n".join(lines) + "\n")

    for name in undecided:
        print(f"undecided  {name}")
    for name in unexpected:
        print(f"unexpected {name}  ({differences[name]})")
    for name in missing:
        print(f"missing    {name}  ({expected[name]})")
    verdict = "PASS" if passed else "FAIL"
    print(f"eco_scope {verdict} {len(differences) - len(undecided)} of {len(point_names)} points differ, {len(expected)} expected, "
          f"{len(unexpected)} unexpected, {len(missing)} missing, {len(undecided)} undecided, {seconds:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
