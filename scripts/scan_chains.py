#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain lengths and polarity from a flat netlist
# ============================================================================

import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]\.$]+)?\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]\.$]+)\s*=\s*(\\\S+|[\w\[\]\.$]+)\s*;", re.M)
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    print(f"FAIL {message}")
    print("scan_chains n/a FAIL")
    sys.exit(1)


def trace(netlist):
    text    = Path(netlist).read_text()
    loads   = defaultdict(list)
    masters = {}
    outputs = {}
    spans   = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        masters[name] = master
        spans[name]   = match.span(3)
        pins          = dict(PIN.findall(body))
        outputs[name] = pins.get("QN") or pins.get("Y")
        for pin, net in pins.items():
            if net and pin in ("SI", "A"):
                loads[net].append((name, pin))
    aliases = defaultdict(list)
    for target, source in ASSIGN.findall(text):
        aliases[source].append(target)
    if not masters:
        fail(f"no instances parsed from {netlist}")

    chains = []
    for index in range(CHAINS):
        net       = f"scan_in[{index}]"
        end       = f"scan_out[{index}]"
        flops     = []
        inverters = 0
        seen      = set()
        while True:
            sinks = []
            stack = [(net, 0)]
            while stack:
                current, inverted = stack.pop()
                if current == end:
                    sinks.append(("port", None, inverted))
                stack.extend((alias, inverted) for alias in aliases.get(current, []))
                for name, pin in loads.get(current, []):
                    master = masters[name]
                    if pin == "SI" and master.startswith("SDF"):
                        sinks.append(("flop", name, inverted))
                    elif pin == "A" and REPEATER.match(master) and outputs.get(name):
                        stack.append((outputs[name], inverted ^ bool(INVERTER.match(master))))
            if len(sinks) != 1:
                fail(f"chain {index}: {len(sinks)} scan loads after {len(flops)} flops")
            kind, name, inverted = sinks[0]
            inverters += inverted
            if kind == "port":
                break
            if name in seen:
                fail(f"chain {index}: loop at {name}")
            seen.add(name)
            flops.append(name)
            net = outputs[name]
            if not net:
                fail(f"chain {index}: {name} drives no scan output")
        # Each scan flop stores SI and drives QN, so it inverts once
        chains.append((len(flops), (len(flops) + inverters) % 2, flops))
    return text, spans, chains


def cut(text, spans, chains, index, output):
    # The middle flop of the chain loses its scan input, which is tied low
    flops = chains[index][2]
    name  = flops[len(flops) // 2]
    start, end = spans[name]
    body, count = re.subn(r"\.SI\(\s*(\\\S+|[\w\[\]\.$]+)\s*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"cannot cut the scan input of {name}")
    Path(output).write_text(text[:start] + body + text[end:])
    print(f"scan_chains: chain {index} cut at {name}, flop {len(flops) // 2} of {len(flops)}, in {output}")


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (2, 5) or (len(arguments) == 5 and arguments[2] != "--cut"):
        fail("usage: scan_chains.py NETLIST PLUSARGS [--cut CHAIN NETLIST_COPY]")
    text, spans, chains = trace(arguments[0])
    if len(arguments) == 5:
        cut(text, spans, chains, int(arguments[3]), arguments[4])
    lines = []
    for index, (length, inverts, _) in enumerate(chains):
        print(f"chain {index}: {length} flops, {'inverting' if inverts else 'non-inverting'}")
        lines.append(f"+length_{index}={length}")
        lines.append(f"+invert_{index}={inverts}")
    Path(arguments[1]).write_text("\n".join(lines) + "\n")
    print(f"scan_chains {sum(chain[0] for chain in chains)} flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
