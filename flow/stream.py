import glob
import os
import sys

import pya

# Set by klayout -rd: platform_dir, def_file, gds_file.
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
CELL_GDS = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]
SRAM_LEF = "lef/fakeram7_64x256.lef"
SRAM_MASTER = "fakeram7_64x256"


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The LEF paths of the .lyt count from the DEF's folder, so they are given in full here.
config.lef_files = [os.path.join(platform_dir, name) for name in [TECH_LEF, *CELL_LEFS, SRAM_LEF]]
config.read_lef_with_def = False

# CELL LAYOUTS
# The DEF's cells are taken from the kit's GDS by their FOREIGN names, as instances.
cell_layouts = []
for name in CELL_GDS:
    layout = pya.Layout()
    layout.read(os.path.join(platform_dir, name))
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
if glob.glob(os.path.join(platform_dir, "gds", f"{SRAM_MASTER}*")):
    fail(f"a GDS of {SRAM_MASTER} is in the platform but is not merged")

# READ
top = pya.Layout()
top.read(def_file, options)
top_cells = list(top.each_top_cell())
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells")
top_cell = top.cell(top_cells[0])

# CHECKS
# The SRAM has no layout in the kit and stays a black box: an empty cell under its name.
empty = []
for cell in top.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.bbox().empty() and cell.name != SRAM_MASTER:
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:5])}")
instances = sum(1 for _ in top_cell.each_inst())
print(f"stream: top {top_cell.name}, {instances} instances, {top.cells()} cells")

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
top.write(gds_file, save)
print(f"stream: wrote {gds_file}")
