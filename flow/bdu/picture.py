# ======================================================================
# picture.py : layout picture of a DEF in KLayout
# ======================================================================
import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.produce_blockages = True
lefdef.produce_regions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# Picture of the whole strip, or of one window given in microns
width = int(os.environ.get("PICTURE_WIDTH", "3000"))
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
if os.environ.get("PICTURE_WINDOW"):
    box = db.DBox(*[float(value) for value in os.environ["PICTURE_WINDOW"].split()])
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
