import os
import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
build = os.environ["BUILD"]

# LAYOUT
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
] + [kit + "/sg13g2_sram/lef/" + name for name in sorted(os.listdir(kit + "/sg13g2_sram/lef"))]
lefdef.produce_cell_outlines = True

view = lay.LayoutView()
index = view.load_layout(build + "/6_final.def", options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# The layout is drawn in grey, so that the changed cells stand out.
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.fill_color = 0xd0d0d0
    properties.frame_color = 0xa0a0a0
    properties.dither_pattern = 1
    view.set_layer_properties(node, properties)
    node.next()

# CHANGED CELLS
# Each cell is marked by a 12 um square, since most are a few microns wide on a 2.5 mm die.
colours = {"hold": 0xd00000, "added": 0x0050ff, "resized": 0x00a000, "moved": 0xff9000}
marks = {kind: [] for kind in colours}
with open(build + "/reports/7_eco_changes.tsv") as changes:
    for line in changes:
        kind, name, master, x0, y0, x1, y1 = line.split("\t")
        if kind == "added" and "eco_hold_" in name:
            kind = "hold"
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        marks[kind].append(db.DBox(x - 6, y - 6, x + 6, y + 6))

for number, kind in enumerate(colours):
    layer = layout.layer(db.LayerInfo(1000 + number, 0, kind))
    for box in marks[kind]:
        top.shapes(layer).insert(box)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{1000 + number}/0@{index + 1}"
    properties.name = f"{kind} ({len(marks[kind])})"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"[INFO] {len(marks[kind])} {kind} cells")

# PICTURE
view.zoom_fit()
view.save_image(build + "/reports/7_eco_cells.png", 1500, 1010)
print(f"[INFO] wrote {build}/reports/7_eco_cells.png")
