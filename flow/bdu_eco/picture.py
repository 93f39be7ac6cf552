# ======================================================================
# picture.py : ECO'd hub with the patch cells marked
# ======================================================================
import os
import re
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

# Patch cells from the ECO's change list
places = []
with open(os.environ["PICTURE_CHANGES"]) as handle:
    for line in handle:
        match = re.match(r"placed (\S+) at (\S+) (\S+)", line)
        if match:
            places.append((float(match.group(2)), float(match.group(3))))
if not places:
    raise SystemExit("picture.py: no placed cell in the change list")

# Rings around them on a layer of their own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
ring = float(os.environ.get("PICTURE_RING", "8"))
for x, y in places:
    outer = db.DBox(x - ring, y - ring, x + ring, y + ring)
    inner = db.DBox(x - ring + 1.5, y - ring + 1.5, x + ring - 1.5, y + ring - 1.5)
    shape = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(marker).insert(shape)

properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

width = int(os.environ.get("PICTURE_WIDTH", "1400"))
box = db.DBox(*[float(value) for value in os.environ["PICTURE_WINDOW"].split()])
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
