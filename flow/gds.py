import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
]

# TECHNOLOGY
# The platform's .lyt names its LEF and map files relative to the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a
# warning. The paths are given here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in gds_files:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))

# The SRAM's bit-cell library holds a few cells that are empty by design.
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed under {design}")
        errors += 1

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
print(f"{output.cells()} cells, {vias} via cells")
if vias == 0:
    print("ERROR the layout has no via cells")
    errors += 1

output.write(out_gds)
sys.exit(1 if errors else 0)
