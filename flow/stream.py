import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
source = os.environ["STAGE_DEF"]
target = os.environ["GDS"]

# LEF AND LAYER MAP
# The kit's technology file gives the layer map of the DEF reader. Every LEF is named by its full
# path, since the technology's own paths count from the DEF's folder and vias would go missing.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
)]

# CELL LAYOUTS
# Cells come from the kit's GDS, never from LEF geometry. The two SRAMs have no layout in the
# kit and stay as empty cells, which sign-off treats as black boxes.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
empty_allowed = ("fakeram_", "fakeregfile_")

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(empty_allowed):
        cell.ghost_cell = False
    elif cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.write(target)
print(f"stream: {target}, {top.name}, {sum(1 for _ in top.each_inst())} instances")
