import os
import re
import sys

import klayout.db as db

layout_def, layout_gds, top = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]

# SRAMs have only an abstract, so their cells stay empty.
allowed_empty = re.compile(r"fake.*")

# READ
# The LEF files are named with full paths, since the technology file's own paths count from the DEF's folder and a
# DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
)
# The keep-outs around the macros steer placement only and are no layout.
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(layout_def, options)
if not layout.has_cell(top):
    sys.exit(f"gds: {layout_def} has no cell {top}")

# MERGE
# Every cell but the top and the vias is emptied and then filled from the kit's own layouts.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for vt in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top]
missing = [name for name in empty if not allowed_empty.fullmatch(name)]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {' '.join(sorted(missing)[:5])}")

merged.write(layout_gds)
print(f"gds: {layout_gds} with {merged.cells()} cells, {len(empty)} of them abstracts ({' '.join(sorted(set(empty)))})")
