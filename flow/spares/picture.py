# ======================================================================
# picture.py : final layout with every spare cluster ringed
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

# Cluster extents from the spare list, the level's own clusters only
clusters = {}
with open(os.environ["PICTURE_SPARES"]) as handle:
    for line in handle:
        if line.startswith("#"):
            continue
        name, cell, cluster, x, y, orient = line.split("\t")
        if "/" in name:
            continue
        x, y = float(x), float(y)
        box = clusters.get(cluster)
        clusters[cluster] = db.DBox(x, y, x + 4, y + 3.78) + box if box else db.DBox(x, y, x + 4, y + 3.78)
if not clusters:
    raise SystemExit("picture.py: no spare cluster in the list")

# Rings on a layer of their own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
gap = float(os.environ.get("PICTURE_GAP", "6"))
width_um = float(os.environ.get("PICTURE_LINE", "3"))
for box in clusters.values():
    outer = box.enlarged(gap + width_um, gap + width_um)
    inner = box.enlarged(gap, gap)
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
print(f"picture.py: {len(clusters)} clusters ringed in {os.environ['PICTURE_PNG']}")
