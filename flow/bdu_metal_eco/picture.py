# ======================================================================
# picture.py : hub after the metal fix, used spares and wiring marked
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
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Used spares, from the level's spare list
used = {}
with open(os.environ["PICTURE_SPARES"]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 7 and fields[6] == "used":
            used[fields[0]] = (float(fields[3]), float(fields[4]))
if not used:
    raise SystemExit("picture.py: the spare list marks no spare as used")

# Wiring of the nets that the fix routed, from the final DEF
touched = set()
with open(os.environ["PICTURE_CHANGES"]) as handle:
    for line in handle:
        match = re.match(r"rerouted (\S+)", line)
        if match:
            touched.add(match.group(1))
if not touched:
    raise SystemExit("picture.py: the change list names no routed net")

text = open(os.environ["PICTURE_DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
segments = []
for match in re.finditer(r"\n\s+- (\S+) (.*?);", nets, re.S):
    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
    if name not in touched:
        continue
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            if last is not None:
                segments.append((last, (x, y)))
            last = (x, y)
touched_found = len(segments)
if not touched_found:
    raise SystemExit("picture.py: no wire of the routed nets in the DEF")

# Marks on layers of their own
wiring = layout.layer(db.LayerInfo(1001, 0, "fix wiring"))
for (x1, y1), (x2, y2) in segments:
    path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 1.2, 0.6, 0.6)
    top.shapes(wiring).insert(path.to_itype(layout.dbu))

marker = layout.layer(db.LayerInfo(1000, 0, "used spares"))
ring = float(os.environ.get("PICTURE_RING", "8"))
for x, y in used.values():
    outer = db.DBox(x - ring, y - ring, x + ring, y + ring)
    inner = db.DBox(x - ring + 1.5, y - ring + 1.5, x + ring - 1.5, y + ring - 1.5)
    top.shapes(marker).insert(db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))

for source, color in (("1001/0@1", 0x0060ff), ("1000/0@1", 0xff0000)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

width = int(os.environ.get("PICTURE_WIDTH", "800"))
box = db.DBox(*[float(value) for value in os.environ["PICTURE_WINDOW"].split()])
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture.py: {len(used)} used spares ringed, {len(segments)} wire segments of {len(touched)} nets marked")
