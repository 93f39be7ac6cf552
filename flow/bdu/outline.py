#!/usr/bin/env python3
# ======================================================================
# outline.py : strip outline from the slice abstract and hub width
# ======================================================================
"""Print the die and core area of the strip, as 'DIE x0 y0 x1 y1 CORE x0 y0 x1 y1'.

Usage: outline.py SLICE_LEF HUB_WIDTH CHANNEL EAST_STRIP SLICE_HALO
"""

import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X   = 3.84
MARGIN_Y   = 3.78
MAX_GAP    = 20.0


def slice_views(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"outline: no SIZE in {path}")
    pin = re.search(r"PIN VDD\n(.*?)END VDD\n", text, re.S)
    if not pin:
        sys.exit(f"outline: no VDD pin in {path}")
    straps, layer = set(), None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "TopMetal1":
            straps.add(float(words[1]))
    straps = sorted(straps)
    if len(straps) < 2:
        sys.exit(f"outline: fewer than two TopMetal1 VDD straps in {path}")
    pitch = min(b - a for a, b in zip(straps, straps[1:]))
    return float(size.group(1)), float(size.group(2)), pitch


def up_to(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    width, height, pitch = slice_views(sys.argv[1])
    hub_width, channel, east_strip, halo = (float(value) for value in sys.argv[2:])

    slice_pitch = up_to(width, pitch)
    if slice_pitch - width > MAX_GAP:
        sys.exit(f"outline: a slice of {width} um on a strap pitch of {pitch} um leaves a gap over {MAX_GAP} um")

    core_x0 = MARGIN_X
    core_y0 = MARGIN_Y
    east = core_x0 + hub_width + 3 * slice_pitch + width + halo + east_strip
    core_x1 = core_x0 + up_to(east - core_x0, SITE_WIDTH)
    core_y1 = core_y0 + up_to(channel + height, ROW_HEIGHT)
    die = (0.0, 0.0, core_x1 + MARGIN_X, core_y1 + MARGIN_Y)
    core = (core_x0, core_y0, core_x1, core_y1)
    print("DIE", *(f"{value:.2f}" for value in die), "CORE", *(f"{value:.2f}" for value in core))


if __name__ == "__main__":
    main()
