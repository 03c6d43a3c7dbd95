# ============================================================================
# gds.py  GDS merge of the block DEF and kit cells
# ============================================================================

import glob
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["FINAL_DEF"]
gds_file = os.environ["FINAL_GDS"]
top      = os.environ["DESIGN_TOP"]

# Layer map and reader options of the platform's technology, with the LEF
# views given by absolute path so that vias come out wherever the DEF lies
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options.dup()
lefdef  = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
# Cells come in empty from the DEF and take their layout from the GDS files
lefdef.macro_resolution_mode = 2

# Soft blockages and the CAM regions guide placement only, and the kit has no
# layer for them
lefdef.produce_placement_blockages = False
lefdef.produce_regions             = False
options.lefdef_config              = lefdef

layout = pya.Layout()
layout.read(def_file, options)

# Cells of the kit replace their LEF outlines. The kit ships no layout for the
# RAM, which stays an empty cell of its own name for the chip's merge to fill.
for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(cell_gds)

missing = []
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("fake") and cell.is_empty():
        missing.append(cell.name)
if missing:
    print("FAIL gds: cells without layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)

top_cell = layout.cell(top)
if top_cell is None:
    print("FAIL gds: no top cell " + top)
    sys.exit(1)
# Kit cells that the block does not use go
for cell in layout.top_cells():
    if cell.name != top:
        cell.prune_cell()

layout.write(gds_file)
print("gds: wrote", gds_file, "with", layout.cells(), "cells")
