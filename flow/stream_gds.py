import os
import sys
import klayout.db as db

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
build = os.environ["BUILD"]
top_name = "jpegdec"

# TECHNOLOGY
# The platform's .lyt looks for LEF files in the DEF's own folder, where there are none, and the GDS
# would then lose its vias with only a warning. The LEF files that the database was built from are
# named here instead, with the layer map by its full path.
technology = db.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.map_file = platform + "/sg13g2.map"
sram_lefs = sorted(kit + "/sg13g2_sram/lef/" + name for name in os.listdir(kit + "/sg13g2_sram/lef"))
lefdef.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
] + sram_lefs

# DEF
layout = db.Layout()
layout.read(build + "/6_final.def", options)
top = layout.cell(top_name)

# Cells from LEF are emptied and replaced by their layouts. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
used = {cell.name for cell in layout.each_cell()}
layout.read(kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for name in sorted(used):
    path = kit + "/sg13g2_sram/gds/" + name + ".gds"
    if os.path.exists(path):
        layout.read(path)

# TOP CELL ONLY
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(layout.cell(top_name))

# Every cell placed in the top needs its layout. Some memory leaf cells are empty in the kit's GDS.
errors = 0
top = streamed.cell(top_name)
for index in top.each_child_cell():
    cell = streamed.cell(index)
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
for cell in streamed.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(build + "/6_final.gds")
print(f"[INFO] wrote {build}/6_final.gds, {streamed.cells()} cells")
