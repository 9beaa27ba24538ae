import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name, def_file, gds_file = sys.argv[1:4]

# The layer map and reader options come from the platform's technology file. Its LEF paths count from the DEF's
# folder, so the LEF files are named here by their full paths.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
)]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells with a drawn layout lose their abstract and take the kit's GDS. The platform has no layout of the SRAM,
# which stays an empty black box.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in cell_gds:
    layout.read(path)

black_boxes = {"fakeram_256x128"}
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in drawn | black_boxes]
if missing:
    sys.exit(f"cells with no layout: {', '.join(sorted(missing))}")

# only the design's own tree is written, without the kit's unused cells
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")
