#!/usr/bin/env python3
# ============================================================================
# reset_flops.py  Flip-flops of dpc_aux whose inputs see aux_rst
# ============================================================================

import json
import sys

RESET_NET = "aux_rst"
TOP = "dpc_aux"
BENCH_PATH = "dpc_aux_reset_tb.dut"


def fail(text):
    sys.exit(f"reset_flops.py: {text}")


def is_flop(cell_type):
    name = cell_type.lstrip("$")
    return any(part in name for part in ("dff", "dlatch", "sr", "aldff")) and not name.startswith("mem")


def main():
    if len(sys.argv) != 3:
        fail("usage: reset_flops.py NETLIST.json OUTPUT.sv")
    netlist_file, output_file = sys.argv[1], sys.argv[2]
    module = json.load(open(netlist_file))["modules"].get(TOP) or fail(f"no module {TOP} in {netlist_file}")

    ports = module["ports"]
    if RESET_NET not in ports:
        fail(f"{TOP} has no input {RESET_NET}")
    reset_bits = set(ports[RESET_NET]["bits"])

    # Driver of every bit, and each cell's inputs
    driver = {}
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    def inputs(name):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell["connections"].items()
                if directions.get(port) == "input" and port != "CLK" for bit in bits]

    # Backward cone through logic, stopping at flip-flops and module inputs
    def sees_reset(start_bits):
        seen = set()
        pending = list(start_bits)
        while pending:
            bit = pending.pop()
            if bit in reset_bits:
                return True
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            source = driver.get(bit)
            if source is not None and not is_flop(cells[source]["type"]):
                pending.extend(inputs(source))
        return False

    # A readable name for each flip-flop's output, the deepest when aliased
    names = {}
    for net, info in module["netnames"].items():
        if net.startswith("$"):
            continue
        key = tuple(info["bits"])
        if key not in names or net.count(".") > names[key].count("."):
            names[key] = net

    flops = []
    for name, cell in sorted(cells.items()):
        if not is_flop(cell["type"]):
            continue
        if not sees_reset(inputs(name)):
            continue
        q_bits = tuple(cell["connections"].get("Q", []))
        net = names.get(q_bits)
        if net is None:
            fail(f"flip-flop {name} has no named output net")
        flops.append((net, len(q_bits)))

    if not flops:
        fail(f"no flip-flop of {TOP} samples {RESET_NET}")

    # Hold module for the bench
    lines = [
        "// " + "=" * 76,
        "// aux_reset_flops.sv  Generated holds on the aux reset samplers",
        "// " + "=" * 76,
        "",
        "module aux_reset_flops;",
        "",
        f"  localparam int COUNT = {len(flops)};",
        "",
        "  function automatic string name(input int index);",
        "    case (index)",
    ]
    for index, (net, _) in enumerate(flops):
        lines.append(f'      {index}: return "{net}";')
    lines += [
        '      default: return "none";',
        "    endcase",
        "  endfunction",
        "",
    ]
    for index, (net, width) in enumerate(flops):
        lines.append(f"  logic [{width - 1}:0] saved_{index};")
    lines += [
        "",
        "  task automatic hold(input int index);",
        "    case (index)",
    ]
    for index, (net, _) in enumerate(flops):
        lines.append(f"      {index}: begin saved_{index} = {BENCH_PATH}.{net}; "
                     f"force {BENCH_PATH}.{net} = saved_{index}; end")
    lines += [
        "      default: ;",
        "    endcase",
        "  endtask",
        "",
        "  task automatic free(input int index);",
        "    case (index)",
    ]
    for index, (net, _) in enumerate(flops):
        lines.append(f"      {index}: release {BENCH_PATH}.{net};")
    lines += [
        "      default: ;",
        "    endcase",
        "  endtask",
        "",
        "  function automatic bit held_value_kept(input int index);",
        "    case (index)",
    ]
    for index, (net, _) in enumerate(flops):
        lines.append(f"      {index}: return {BENCH_PATH}.{net} === saved_{index};")
    lines += [
        "      default: return 1'b1;",
        "    endcase",
        "  endfunction",
        "",
        "endmodule",
    ]
    with open(output_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for net, width in flops:
        print(f"samples {RESET_NET}: {net} ({width} bit{'s' if width > 1 else ''})")


if __name__ == "__main__":
    main()
