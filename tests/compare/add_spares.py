#!/usr/bin/env python3
# ============================================================================
# add_spares.py  Spare groups stitched into a copy of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GROUPS   = 4


def reference(net):
    return f"{net} " if net.startswith("\\") else net


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(1), match.group(2), dict(PIN.findall(match.group(3)))


def set_pin(text, match, pin, net):
    body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda _: f".{pin}({reference(net)})", match.group(0), count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {match.group(2)}")
    return text[:match.start()] + body + text[match.end():]


def group_cells(name, clock, scan_enable, scan_in, data, scan_out, sample):
    low, high = f"{name}_low", f"{name}_high"
    first = sample if sample else high
    return [
        f" TIELOx1_ASAP7_75t_R {name}_tielo (.L({low}));",
        f" TIEHIx1_ASAP7_75t_R {name}_tiehi (.H({high}));",
        f" SDFHx1_ASAP7_75t_R {name}_flop (.CLK({reference(clock)}), .D({reference(data or low)}), "
        f".SE({reference(scan_enable)}), .SI({reference(scan_in)}), .QN({scan_out}));",
        f" NAND2x1_ASAP7_75t_R {name}_nand2 (.A({first}), .B({high}), .Y());",
        f" INVx1_ASAP7_75t_R {name}_inv (.A({low}), .Y());",
        f" BUFx2_ASAP7_75t_R {name}_buf (.A({low}), .Y());",
    ]


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with spare groups in its scan chains")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--wrong", choices=("d_logic", "q_logic"),
                        help="the first spare flop takes its D from logic, or its output feeds a gate")
    options = parser.parse_args()
    text = Path(options.netlist).read_text()

    # Chain places, spread over the scan flops
    flops = [(name, pins) for _, master, name, pins in instances(text) if master.startswith("SDFH")]
    if len(flops) < 10 * GROUPS:
        sys.exit(f"{options.netlist}: too few scan flops")
    chosen = [flops[(index + 1) * len(flops) // (GROUPS + 1)] for index in range(GROUPS - 1)]

    cells = []
    wires = []
    for index, (flop, pins) in enumerate(chosen):
        name = f"spare_case_{index}"
        wrong = options.wrong if index == 0 else None
        scan_out = f"{name}_qn"
        wires += [f"{name}_low", f"{name}_high", scan_out]
        cells += group_cells(name, pins["CLK"], pins["SE"], pins["SI"], pins["D"] if wrong == "d_logic" else None,
                             scan_out, scan_out if wrong == "q_logic" else None)

        # The chain reads the spare directly, through a hold buffer, or through
        # an inverter pair
        reader = scan_out
        if index == 1:
            reader = f"{name}_held"
            wires.append(reader)
            cells.append(f" HB1xp67_ASAP7_75t_R case_hold_{index} (.A({scan_out}), .Y({reader}));")
        if index == 2:
            wires += [f"{name}_inverted", f"{name}_restored"]
            cells.append(f" INVx1_ASAP7_75t_R case_invert_{index} (.A({scan_out}), .Y({name}_inverted));")
            cells.append(f" INVx1_ASAP7_75t_R case_restore_{index} (.A({name}_inverted), .Y({name}_restored));")
            reader = f"{name}_restored"
        for match, _, instance, _ in instances(text):
            if instance == flop:
                text = set_pin(text, match, "SI", reader)
                break

    # The last group ends a chain, in front of its output buffer
    name = f"spare_case_{GROUPS - 1}"
    for match, _, instance, pins in instances(text):
        if pins.get("Y") == "scan_out[0]":
            wires += [f"{name}_low", f"{name}_high", f"{name}_qn"]
            clock, scan_enable = chosen[0][1]["CLK"], chosen[0][1]["SE"]
            cells += group_cells(name, clock, scan_enable, pins["A"], None, f"{name}_qn", None)
            text = set_pin(text, match, "A", f"{name}_qn")
            break
    else:
        sys.exit("no output buffer of scan_out[0]")

    # Declarations after the last wire, cells before endmodule
    last_wire = list(re.finditer(r"^[ \t]*wire\b[^;]*;[ \t]*\n", text, re.M))[-1]
    text = text[:last_wire.end()] + "".join(f" wire {wire};\n" for wire in wires) + text[last_wire.end():]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    Path(options.copy).write_text(text)
    print(f"{options.copy}: {GROUPS} spare groups, {GROUPS} spare flops, wrong: {options.wrong or 'none'}")


if __name__ == "__main__":
    main()
