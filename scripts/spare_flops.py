#!/usr/bin/env python3
# ============================================================================
# spare_flops.py  Spare flip-flops that a comparison may leave out
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE      = re.compile(r"(^|/)spare_")
SCAN_PINS  = {"SI", "SE"}
SCAN_PORT  = re.compile(r"^scan_out$")


def is_spare(name):
    return bool(SPARE.search(name))


def tie_value(cell):
    if cell.kind != "logic" or cell.inputs or len(cell.outputs) != 1:
        return None
    function = (next(iter(cell.outputs.values())) or "").strip()
    return function if function in ("0", "1") else None


def repeater_input(cell):
    if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    pin = cell.inputs[0]
    function = (next(iter(cell.outputs.values())) or "").replace(" ", "")
    if function in (pin, f"({pin})", f"!{pin}", f"(!{pin})", f"!({pin})"):
        return pin
    return None


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

# A spare_* flip-flop is left out only while every data pin is tied (a tie
# cell or a constant) and each output reaches nothing but scan inputs, through
# buffers and inverters at most. A scan_out port counts as a scan input, since
# a spare may end a chain. Every other spare flip-flop is a fault by name.
class Spares:
    def __init__(self, instances, cells, ports):
        self.left_out = {}
        self.faults   = []
        self.logic    = 0
        self.driver   = {}
        self.loads    = defaultdict(list)
        self.instance = {}
        self.port_of  = {}

        for name, (direction, bits) in ports.items():
            if direction == "output":
                self.port_of.update((bit, name) for bit in bits)

        # A macro's pins count both as drivers and as loads, neither a tie
        # nor a scan input
        for master, name, pins in instances:
            cell = cells.get(master)
            self.instance[name] = (master, cell, pins)
            for pin, bits in pins.items():
                for bit in bits:
                    if cell is None or pin in cell.outputs:
                        self.driver.setdefault(bit, (name, pin))
                    if cell is None or pin in cell.inputs:
                        self.loads[bit].append((name, pin))

        for name, (master, cell, pins) in sorted(self.instance.items()):
            if not is_spare(name):
                continue
            if cell is None or cell.kind != "flop":
                self.logic += 1
                continue
            reasons = self.judge(name, cell, pins)
            if reasons:
                self.faults += [f"spare flip-flop {name} ({master}): {reason}" for reason in reasons]
            else:
                self.left_out[name] = [bits[0] for pin, bits in pins.items() if pin in cell.outputs and bits]

    def judge(self, name, cell, pins):
        reasons = []
        clock = (cell.clock or "").replace("!", "").strip()

        # Data pins tied
        for pin in cell.inputs:
            if pin == clock or pin in SCAN_PINS:
                continue
            bits = pins.get(pin)
            if not bits:
                reasons.append(f"{pin} is not connected")
                continue
            net = bits[0]
            if net.startswith("1'b"):
                continue
            source = self.driver.get(net)
            if source is None:
                reasons.append(f"{pin} net {net} has no driver")
                continue
            master, driver_cell, _ = self.instance[source[0]]
            if driver_cell is None or tie_value(driver_cell) is None:
                reasons.append(f"{pin} is driven by {source[0]}/{source[1]} ({master}), not by a tie cell")

        # Outputs read by scan inputs alone
        for pin in cell.outputs:
            for net in pins.get(pin) or []:
                for sink in self.sinks(net, set()):
                    reasons.append(f"{pin} reaches {sink}, which is no scan input")
        return reasons

    def sinks(self, net, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net in self.port_of and not SCAN_PORT.match(self.port_of[net]):
            found.append(f"output port {net}")
        for name, pin in self.loads.get(net, []):
            master, cell, pins = self.instance[name]
            if cell is None:
                found.append(f"{name}/{pin} ({master})")
                continue
            if cell.kind == "flop" and pin == "SI":
                continue
            if repeater_input(cell) == pin:
                output = next(iter(cell.outputs))
                for bit in pins.get(output) or []:
                    found += self.sinks(bit, seen)
                continue
            found.append(f"{name}/{pin} ({master})")
        return found


# ----------------------------------------------------------------------------
# Netlist copy without the left-out spares
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)


def without_spares(text, spares, tie_master):
    # Each left-out flop becomes a tie-low cell on each of its outputs, so the
    # scan inputs that it fed keep a driver and read a constant.
    replaced = defaultdict(int)

    def replace(match):
        name = match.group(2).lstrip("\\")
        if name not in spares.left_out:
            return match.group(0)
        replaced[name] += 1
        ties = []
        for index, net in enumerate(spares.left_out[name]):
            label = name if index == 0 else f"{name}_tie{index}"
            reference = net if re.match(r"^\w+(\[\d+\])?$", net) else f"\\{net} "
            ties.append(f" {tie_master} {label} (.L({reference}));\n")
        return "".join(ties)

    text = STATEMENT.sub(replace, text)
    wrong = sorted(name for name in spares.left_out if replaced[name] != 1)
    if wrong:
        raise ValueError(f"{wrong[0]} is found {replaced[wrong[0]]} times in the netlist text")
    return text


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import eco_scope

    parser = argparse.ArgumentParser(description="Spare flip-flops of a netlist that a comparison may leave out")
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--top", default="dpc_unit")
    parser.add_argument("--write", help="copy of the netlist with each left-out flop replaced by a tie-low cell")
    parser.add_argument("--tie", default="TIELOx1_ASAP7_75t_R")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    try:
        modules = eco_scope.read_netlist(options.netlist)
        if options.top not in modules:
            raise ValueError(f"no module {options.top}")
        ports, instances = eco_scope.flatten(modules, options.top, {eco_scope.MACRO})
    except (ValueError, IndexError) as error:
        print(f"FAIL {options.netlist}: {error}")
        sys.exit(1)
    masters = {master for master, _, _ in instances} - {eco_scope.MACRO}
    cells = eco_scope.read_liberty(options.lib_dir, masters)
    missing = sorted(masters - set(cells))
    if missing:
        print(f"FAIL no Liberty cell for {', '.join(missing[:5])}")
        sys.exit(1)

    spares = Spares(instances, cells, ports)
    for fault in spares.faults:
        print(f"FAIL {fault}")
    for name in sorted(spares.left_out):
        print(f"left out {name}")
    print(f"spare_flops {len(spares.left_out)} left out, {len(spares.faults)} faults, "
          f"{spares.logic} other spare cells {'FAIL' if spares.faults else 'PASS'}")
    if spares.faults:
        sys.exit(1)
    if options.write:
        try:
            Path(options.write).write_text(without_spares(text, spares, options.tie))
        except ValueError as error:
            print(f"FAIL {error}")
            sys.exit(1)


if __name__ == "__main__":
    main()
