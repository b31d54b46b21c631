import os
import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
build = os.environ["BUILD"]
stage = os.environ.get("STAGE", "3_place")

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
view.load_layout(build + "/" + stage + ".def", options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()

# PICTURE
view.save_image(build + "/reports/" + stage + ".png", 1500, 1010)
