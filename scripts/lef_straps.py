#!/usr/bin/env python3
# ======================================================================
# lef_straps.py : block supply straps into a top's LEF pins
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_shapes import LayoutError, block_straps, def_layout, lef_macro  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Add the placed blocks' supply straps to the supply pins of a top's abstract.")
    parser.add_argument("--lef", required=True, type=Path, help="the top's abstract, rewritten in place")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the top's final DEF")
    parser.add_argument("--block", action="append", required=True, metavar="LEF", type=Path, help="a block's abstract")
    parser.add_argument("--layer", default="TopMetal1")
    arguments = parser.parse_args()

    try:
        blocks = {macro["name"]: macro for macro in (lef_macro(path) for path in arguments.block)}
        layout = def_layout(arguments.def_file, masters=tuple(blocks))
    except LayoutError as error:
        print(f"lef_straps: {error}")
        return 2
    if not layout["placements"]:
        print(f"lef_straps: {arguments.def_file} places none of {', '.join(blocks)}")
        return 2

    # The block straps run under the abstract's obstruction, so the chip
    # sees them only as pins. Each goes into the PORT of its net's pin.
    text = arguments.lef.read_text()
    straps = block_straps(layout["placements"], blocks, arguments.layer)
    for net, rects in sorted(straps.items()):
        pin = re.search(rf"^(\s*)PIN {re.escape(net)}\s*$(.*?)^\s*END {re.escape(net)}\s*$", text, re.S | re.M)
        if not pin:
            print(f"lef_straps: {arguments.lef} has no pin {net}")
            return 1
        port = re.search(r"^\s*PORT\s*$", pin.group(2), re.M)
        if not port:
            print(f"lef_straps: pin {net} of {arguments.lef} has no PORT")
            return 1
        lines = [f"      LAYER {arguments.layer} ;"] + [f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in rects]
        at = pin.start(2) + port.end()
        text = text[:at] + "\n" + "\n".join(lines) + text[at:]
        print(f"lef_straps: {net}: {len(rects)} {arguments.layer} straps of {len(layout['placements'])} blocks")
    arguments.lef.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
