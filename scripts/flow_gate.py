#!/usr/bin/env python3
# ============================================================================
# flow_gate.py  Landing gate on the routed layout's figures
# ============================================================================
"""Fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal or stray macro, an unconnected supply, an unrouted net, a router DRC
violation or negative slack, unless signoff/pending lists the miss."""

import re
import sys
from pathlib import Path

log, check_setup, drc, pending = (Path(name) for name in sys.argv[1:5])
faults = []


def listed(key):
    """A sign-off row (dpc_unit:CHECK) or the project's own row (flow_gate_KEY)."""
    if not pending.exists():
        return False
    for line in pending.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name = line.split()[0]
        if re.match(rf"dpc_unit:{key}\b", name) or name == f"flow_gate_{key}":
            return True
    return False


def need(path):
    if not path.exists():
        sys.exit(f"FAIL: {path} is missing")
    return path.read_text(errors="replace")


text     = need(log)
figures  = dict(re.findall(r"^GATE (\S+) (-?[\d.]+)$", text, re.M))
expected = ["placement_faults", "unplaced_instances", "macros_outside_die", "unconnected_supply_pins", "power_grid_fault_VDD",
            "power_grid_fault_VSS", "unrouted_nets", "setup_slack_ps", "hold_slack_ps"]
missing = [key for key in expected if key not in figures]
if missing:
    sys.exit(f"FAIL: the gate run printed no figure for {', '.join(missing)}")

# Constraints that match nothing are warnings of the SDC reader
for line in text.splitlines():
    if re.search(r"\b(not found|matches nothing|no objects)\b", line, re.I):
        faults.append(f"constraint: {line.strip()}")

# Unconstrained endpoints and other gaps of the constraints; input bits that
# nothing reads are listed by the gate run and are no endpoints
unread = set(re.findall(r"^GATE_UNREAD (\S+)$", text, re.M))
warning, names = None, []
for line in need(check_setup).splitlines() + ["Warning: end"]:
    if line.startswith("Warning:"):
        if warning and (not names or any(name not in unread for name in names)):
            faults.append(f"check_setup: {warning} ({', '.join(n for n in names if n not in unread)[:200]})")
        warning, names = line.strip(), []
    elif line.strip():
        names.append(line.strip())
for line in re.findall(r"^GATE_FAULT (.*)$", text, re.M):
    faults.append(f"placement: {line}")

for key in expected[:7]:
    if float(figures[key]) != 0:
        faults.append(f"{key} = {figures[key]}")

drc_text = need(drc)
markers  = len(re.findall(r"^\s*violation type", drc_text, re.M | re.I))
if markers and not listed("routing"):
    faults.append(f"router DRC markers: {markers}")

for key in ("setup_slack_ps", "hold_slack_ps"):
    if float(figures[key]) < 0 and not listed("slack") and not listed(key):
        faults.append(f"{key} = {figures[key]}")

for key in expected:
    print(f"{key} {figures[key]}")
print(f"router_drc_markers {markers}")
if faults:
    print("\n".join(f"FAIL: {fault}" for fault in faults))
    sys.exit(1)
print("flow gate PASS")
