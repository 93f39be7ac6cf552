#!/usr/bin/env python3
# ======================================================================
# move_one_cell.py : copy of a GDS with one cell moved
# ======================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one instance of the top moved.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="bdu")
    parser.add_argument("--master", default="sg13g2_inv_1", help="cell of the instance to move")
    parser.add_argument("--dx", type=float, default=0.48, help="um, one site of the kit's core rows")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = layout.cell(arguments.top)
    master = layout.cell(arguments.master)
    if top is None or master is None:
        print(f"move_one_cell: no cell {arguments.top if top is None else arguments.master} in {arguments.gds}")
        return 2

    # The lowest, then leftmost, instance, so that every run moves the same one
    placed = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not placed:
        print(f"move_one_cell: {arguments.top} holds no {arguments.master}")
        return 2
    instance = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(arguments.dx, 0.0))
    after = instance.dcplx_trans.disp

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"move_one_cell: {arguments.master} moved from ({before.x:.3f},{before.y:.3f}) "
          f"to ({after.x:.3f},{after.y:.3f}) in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
