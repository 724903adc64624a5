"""Streams the routed Kandy-SSE DEF to GDS with the platform's layer map.

python3 flow/gds.py DEF GDS
The platform's KLayout technology gives the layer map and reader options. Its LEF
paths are relative, so the LEFs are named here with full paths.
"""

import os
import re
import sys

import klayout.db as kdb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]
CELL_GDS = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]
# The kit ships no layout for the register file, so it stays an empty cell, which
# sign-off treats as a black box.
EMPTY_ALLOWED = re.compile(r"^fakeregfile_")

definition, output = sys.argv[1:3]
design = "kandy_sse"

technology = kdb.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(PLATFORM, lef) for lef in LEFS]

layout = kdb.Layout()
layout.read(definition, options)
top = layout.cell(design)

# Cells take their layout from the kit's GDS, not from the LEF abstracts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in CELL_GDS:
    layout.read(os.path.join(PLATFORM, gds))

result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if EMPTY_ALLOWED.match(cell.name):
            print(f"{cell.name}: no layout, kept as an empty cell")
        else:
            print(f"ERROR {cell.name}: no layout in the kit's GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR {cell.name}: orphan cell")
        errors += 1

result.write(output)
print(f"{output}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
