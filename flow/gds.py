import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]

# layer map and reader options of the platform's KLayout technology
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths given whole, since the technology counts them from the DEF's folder, and cells taken
# from the kit's GDS; the SRAMs have no GDS and stay as their LEF abstracts
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.macro_layout_files = os.environ["CELL_GDS"].split()
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells in {definition}")
top = top[0]

# every standard cell must have come from the kit's GDS, not from its LEF abstract
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name.startswith("fakeram"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing[:10])}")

# no timestamps, so that a rebuild of the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"gds: {output}, top cell {top.name}, {len(used)} cell kinds, {top.child_instances()} instances")
