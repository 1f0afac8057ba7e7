import glob
import os
import sys

import pya

# The caller gives def_file, gds_file and platform_dir with -rd.
top_name = "fpe_top"

# READ THE DEF
# The technology's layer map streams the DEF. Its LEF list is given with absolute paths, because
# the .lyt counts relative ones from the DEF's folder and KLayout then drops the vias with only
# a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
    os.path.join(lef_dir, "fakeram7_128x64.lef"),
    os.path.join(lef_dir, "fakeram7_256x32.lef"),
]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# CELL LAYOUTS
# The cells stay instances: the abstracts from the LEF are cleared and the library's GDS fills
# them. Vias that the DEF reader made as cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in path:
        layout.read(path)

# CHECKS
# The fakeram macros ship no layout, so their cells stay empty. Any other empty cell is an error.
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("fakeram"):
        empty.append(child.name)
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)))

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
for cell in output.top_cells():
    if cell.name != top_name:
        sys.exit(f"gds: stray top cell {cell.name}")

output.write(gds_file)
print(f"gds: wrote {gds_file} with {output.cells()} cells")
