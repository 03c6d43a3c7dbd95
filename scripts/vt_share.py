#!/usr/bin/env python3
# ============================================================================
# vt_share.py  SLVT share of the netlist's standard cells
# ============================================================================

import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
MACROS    = {"fakeregfile_128x64"}

# Physical cells carry no logic and take no part in the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

CELL     = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL {message}")
    print("slvt_share_pct n/a FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: vt_share.py NETLIST")
    netlist = Path(sys.argv[1])
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")

    counts   = {"R": 0, "L": 0, "SL": 0}
    modules  = 0
    physical = 0
    macros   = 0
    for number, line in enumerate(netlist.read_text().splitlines(), 1):
        if line.lstrip().startswith("module "):
            modules += 1
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master in MACROS:
            macros += 1
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"{netlist}:{number}: instance of {master}, which is neither a kit cell nor a macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[cell.group(2)] += 1

    # A hierarchical netlist would hide cells behind module instances
    if modules != 1:
        fail(f"{netlist} holds {modules} modules, expected one flat module")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {netlist}")

    share = 100.0 * counts["SL"] / total
    print(f"cells: LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  "
          f"total {total}  (macros {macros}, physical cells {physical} not counted)")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_share_pct {share:.1f} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
