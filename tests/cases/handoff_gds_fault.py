# ============================================================================
# handoff_gds_fault.py  Copy of the hand-off GDS with one fault
# ============================================================================

import glob
import os
import re
import sys

import pya

fault       = os.environ["CASE_FAULT"]
input_file  = os.environ["CASE_INPUT"]
output_file = os.environ["CASE_OUTPUT"]
ram         = os.environ["RAM_MASTER"]

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()


def kit_layer(name):
    technology = glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "*.lyt"))[0]
    match = re.search(r"'%s : (\d+)/(\d+)'" % name, open(technology).read())
    return layout.find_layer(int(match.group(1)), int(match.group(2)))


# A case that finds nothing to break fails, since it would prove nothing
if fault == "strap_removed":
    shapes = top.shapes(kit_layer("M9"))
    strap = max(shapes.each(), key=lambda shape: shape.polygon.area(), default=None)
    if strap is None:
        print("case: no M9 shape in the top cell")
        sys.exit(1)
    print("case: removed M9 shape", strap)
    shapes.erase(strap)
elif fault == "ram_removed":
    instances = [instance for instance in top.each_inst() if instance.cell.name == ram]
    if not instances:
        print("case: no instance of", ram)
        sys.exit(1)
    victim = min(instances, key=lambda instance: str(instance.property(1)))
    print("case: removed instance", victim.property(1), victim.trans)
    victim.delete()
elif fault == "ram_emptied":
    cell = layout.cell(ram)
    removed = 0
    for index in layout.layer_indexes():
        removed += cell.shapes(index).size()
        cell.shapes(index).clear()
    removed += cell.child_instances()
    cell.clear_insts()
    if not removed:
        print("case: cell", ram, "holds nothing to remove")
        sys.exit(1)
    print("case: removed", removed, "shapes and instances from", ram)
elif fault == "unknown_layer":
    # A layer number that the kit's layer tables do not use
    box = pya.Box(0, 0, 400, 400)
    top.shapes(layout.layer(201, 17)).insert(box)
    print("case: added a box on 201/17 at", box)
else:
    print("case: unknown fault", fault)
    sys.exit(1)

layout.write(output_file)
print("case: wrote", output_file)
sys.exit(0)
