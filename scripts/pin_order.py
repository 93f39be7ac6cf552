#!/usr/bin/env python3
# ======================================================================
# pin_order.py : top pin order by edge, from the DEF
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

# ----------------------------------------------------------------------
# Planned edges
# ----------------------------------------------------------------------
INTERFACES = [
    ("beamformer", "south", ["bf_*"]),
    ("formatter",  "north", ["det_*"]),
    ("west",       "west",  ["clk", "pclk", "scan_clk", "rst_n", "presetn",
                             "scan_en", "test_mode", "scan_in*", "apb_*"]),
    ("east",       "east",  ["scan_out*"]),
]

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

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def cannot_run(message):
    print(f"pin_order: cannot run: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------
def read_def(path):
    if not path.is_file() or path.stat().st_size == 0:
        cannot_run(f"{path} is missing or empty")
    text = "\n".join(line for line in path.read_text().splitlines() if not line.lstrip().startswith("#"))

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not units or not die or not section:
        cannot_run(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not layer or not place:
            pins.append({"name": name.group(1), "placed": False})
            continue

        turn = ORIENTATIONS.get(place.group(3))
        if turn is None:
            cannot_run(f"pin {name.group(1)} has orientation {place.group(3)}")
        corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        xs = sorted(origin_x + corner[0] for corner in corners)
        ys = sorted(origin_y + corner[1] for corner in corners)
        pins.append({
            "name":      name.group(1),
            "placed":    True,
            "direction": direction.group(1).lower() if direction else "",
            "layer":     layer.group(1),
            "box":       [xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale],
        })
    if not pins:
        cannot_run(f"{path} has no signal pins")
    return die, pins


# ----------------------------------------------------------------------
# Edges and order
# ----------------------------------------------------------------------
def edge_of(box, die):
    touching = []
    if abs(box[1] - die[1]) < 1e-6:
        touching.append("south")
    if abs(box[3] - die[3]) < 1e-6:
        touching.append("north")
    if abs(box[0] - die[0]) < 1e-6:
        touching.append("west")
    if abs(box[2] - die[2]) < 1e-6:
        touching.append("east")
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def interface_of(name):
    base = BIT.sub(r"\1", name)
    for interface, edge, patterns in INTERFACES:
        if any(fnmatch(base, pattern) for pattern in patterns):
            return interface, edge
    return None, None


def along(pin, edge):
    box = pin["box"]
    return (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2


def order_misses(pins, edge):
    misses = []
    buses = defaultdict(list)
    for pin in sorted(pins, key=lambda pin: along(pin, edge)):
        match = BIT.match(pin["name"])
        if match:
            buses[match.group(1)].append((int(match.group(2)), pin))
    for bus, bits in sorted(buses.items()):
        indices = [index for index, _ in bits]
        rising = all(low < high for low, high in zip(indices, indices[1:]))
        falling = all(low > high for low, high in zip(indices, indices[1:]))
        if rising or falling:
            continue
        sense = 1 if indices[-1] >= indices[0] else -1
        breaks = [bits[number + 1] for number in range(len(bits) - 1)
                  if (bits[number + 1][0] - bits[number][0]) * sense < 0]
        index, pin = breaks[0]
        axis = "x" if edge in ("south", "north") else "y"
        misses.append(f"order: {bus} is not monotonic in bit index along the {edge} edge, "
                      f"{len(breaks)} of {len(bits)} bits out of order, first {pin['name']} "
                      f"at {axis} = {along(pin, edge):.2f} um")
    return misses


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
def write_csv(path, pins, edge):
    with path.open("w") as handle:
        handle.write("order,name,direction,layer,x_um,y_um,width_um\n")
        for order, pin in enumerate(sorted(pins, key=lambda pin: along(pin, edge)), start=1):
            box = pin["box"]
            width = box[2] - box[0] if edge in ("south", "north") else box[3] - box[1]
            handle.write(f"{order},{pin['name']},{pin['direction']},{pin['layer']},"
                         f"{(box[0] + box[2]) / 2:.3f},{(box[1] + box[3]) / 2:.3f},{width:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="Top pin order by edge from a DEF, with edge and order checks.")
    parser.add_argument("--out", type=Path, help="folder for pins_<interface>.csv; none are written without it")
    parser.add_argument("def_file", type=Path)
    arguments = parser.parse_args()

    die, pins = read_def(arguments.def_file)
    misses = []
    grouped = defaultdict(list)
    for pin in pins:
        interface, planned = interface_of(pin["name"])
        if interface is None:
            misses.append(f"edge: {pin['name']} belongs to no planned interface")
            continue
        if not pin["placed"]:
            misses.append(f"edge: {pin['name']} has no placed shape")
            continue
        edge = edge_of(pin["box"], die)
        if edge != planned:
            where = edge if edge in ("inside", "corner") else f"on the {edge} edge"
            misses.append(f"edge: {pin['name']} lies {where}, planned {planned}")
        grouped[interface].append(pin)

    for interface, planned, _ in INTERFACES:
        if not grouped[interface]:
            misses.append(f"edge: no pin of the {interface} interface")
            continue
        misses.extend(order_misses(grouped[interface], planned))
        print(f"{interface:<11} {planned:<6} {len(grouped[interface]):4d} pins")
        if arguments.out:
            arguments.out.mkdir(parents=True, exist_ok=True)
            write_csv(arguments.out / f"pins_{interface}.csv", grouped[interface], planned)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
