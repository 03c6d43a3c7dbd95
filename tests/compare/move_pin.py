#!/usr/bin/env python3
# ============================================================================
# move_pin.py  Copy of a DEF with one pin moved past its neighbour
# ============================================================================

import re
import sys
from pathlib import Path

source, copy, pin = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(source).read_text()
pins = re.search(r"^PINS\s+\d+\s*;.*?^END\s+PINS", text, re.M | re.S)
if not pins:
    sys.exit(f"{source}: no PINS section")

# Places of the signal pins
place = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M | re.S)
places = {}
for found in place.finditer(text, pins.start(), pins.end()):
    if "SPECIAL" not in found.group(0):
        places[found.group(1)] = (int(found.group(2)), int(found.group(3)), found.start(2), found.end(3))
if pin not in places:
    sys.exit(f"{source}: no placed pin {pin}")

# The pin goes halfway between the next two pins along its edge, so that its
# place and the edge's order both change
x, y, start, end = places[pin]
along = 0 if any(other[1] == y for name, other in places.items() if name != pin) else 1
across = 1 - along
line = sorted(other[along] for name, other in places.items() if other[across] == (x, y)[across] and other[along] > (x, y)[along])
if not line:
    sys.exit(f"{source}: {pin} is the last pin on its edge")
target = (line[0] + line[1]) // 2 if len(line) > 1 else line[0] + 100
moved = (target, y) if along == 0 else (x, target)
Path(copy).write_text(text[:start] + f"{moved[0]} {moved[1]}" + text[end:])
print(f"{copy}: pin {pin} moved from ( {x} {y} ) to ( {moved[0]} {moved[1]} )")
