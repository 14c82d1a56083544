# GDS of fde from the final DEF
import os
import re
import sys

import klayout.db as db

definition, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = "fde"

# Load the platform's layer map with absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, which would
# drop every via of a DEF read from elsewhere.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram7_256x32.lef",
        "fakeram7_64x256.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

# Read the DEF
print(f"gds: reading {definition}", flush=True)
layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# Empty every cell but the top and the vias, then read the cells' layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells_gds = os.path.join(platform, "gds", name)
    print(f"gds: reading {cells_gds}", flush=True)
    layout.read(cells_gds)

# Copy the top and what it uses
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# Check that only the memories stay empty
# The memories have no layout and stand as black boxes.
black_box = re.compile(r"^fake(ram|regfile)")
errors = 0
boxes = 0
for cell in final.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if black_box.match(cell.name):
            boxes += 1
        else:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
print(f"gds: {final.cells()} cells, {boxes} memory black boxes, {errors} errors")
if errors:
    sys.exit(1)

# Write without a time stamp, so that equal layouts give equal files
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(target, save)
print(f"gds: wrote {target}")
