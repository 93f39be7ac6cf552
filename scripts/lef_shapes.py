# ======================================================================
# lef_shapes.py : LEF and DEF pins, straps and placements
# ======================================================================

import re
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


class LayoutError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise LayoutError(f"{path} is missing or empty")
    return path.read_text(errors="replace")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def lef_macro(path):
    """Size, pins (direction, use, shapes by layer) and obstruction layers of a LEF's one macro."""
    text = read(path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise LayoutError(f"{path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        raise LayoutError(f"{path} has no SIZE")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        block = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(block),
        }

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "obstructions": obstructions}


def layer_rects(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named.group(1)
        rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if rect and layer:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return shapes


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def def_layout(path, masters=()):
    """Die, pins with every port shape, and the placements of the named masters."""
    text = read(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise LayoutError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shapes = []
        # Each port is its layer shapes followed by its placement
        for port in re.split(r"\+\s*PORT\b", entry):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            turn = ORIENTATIONS.get(place.group(3))
            if turn is None:
                raise LayoutError(f"pin {name.group(1)} has orientation {place.group(3)}")
            origin = int(place.group(1)), int(place.group(2))
            for layer in re.finditer(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
                xs = sorted(origin[0] + corner[0] for corner in corners)
                ys = sorted(origin[1] + corner[1] for corner in corners)
                shapes.append((layer.group(1), (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
        pins[name.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    placements = []
    if masters:
        pattern = "|".join(re.escape(master) for master in masters)
        for match in re.finditer(rf"^\s*-\s+(\S+)\s+({pattern})\s+\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 text, re.M):
            placements.append({"instance": match.group(1), "master": match.group(2),
                               "origin": (int(match.group(3)) / scale, int(match.group(4)) / scale),
                               "orientation": match.group(5)})
    layers = set(re.findall(r"\b((?:Top)?Metal\d)\b", text))
    return {"die": die, "pins": pins, "placements": placements, "layers": layers}


def place_rect(rect, placement, size):
    """A macro's rectangle in the coordinates of the design that places it."""
    width, height = size
    x0, y0, x1, y1 = rect
    orientation = placement["orientation"]
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise LayoutError(f"{placement['instance']} has orientation {orientation}")
    origin_x, origin_y = placement["origin"]
    return tuple(round(value, 4) for value in (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y))


def block_straps(placements, blocks, layer):
    """Supply shapes on one layer of every placed block, by net."""
    straps = {}
    for placement in placements:
        macro = blocks[placement["master"]]
        for net, pin in macro["pins"].items():
            if pin["use"] not in SUPPLY_USES:
                continue
            for shape_layer, rect in pin["shapes"]:
                if shape_layer == layer:
                    straps.setdefault(net, []).append(place_rect(rect, placement, macro["size"]))
    return straps
