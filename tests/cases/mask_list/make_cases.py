#!/usr/bin/env python3
# ======================================================================
# make_cases.py : small GDS pairs for the mask list cases
# ======================================================================
"""Write base.gds and its variants into the folder given.

Usage: make_cases.py FOLDER
"""

import shutil
import sys
from pathlib import Path

import klayout.db as db

SITE = 480                            # dbu, one placement site

# GDS numbers of the kit's layer properties, except 250/7, which it leaves unnamed
ACTIV    = (1, 0)
GATPOLY  = (5, 0)
CONT     = (6, 0)
METAL1   = (8, 0)
M1_TEXT  = (8, 25)
METAL2   = (10, 0)
METAL3   = (30, 0)
UNMAPPED = (250, 7)

CELL_SHAPES = [
    (ACTIV,   db.Box(0, 300, 1440, 1100)),
    (ACTIV,   db.Box(0, 2300, 1440, 3300)),
    (GATPOLY, db.Box(620, 100, 820, 3600)),
    (CONT,    db.Box(200, 600, 360, 760)),
    (CONT,    db.Box(1080, 2700, 1240, 2860)),
    (METAL1,  db.Box(0, -150, 1440, 150)),
    (METAL1,  db.Box(0, 3630, 1440, 3930)),
    (METAL1,  db.Box(150, 500, 410, 3000)),
]
TOP_SHAPES = [
    (METAL2,   db.Box(10000, 10500, 30000, 10700)),
    (METAL2,   db.Box(10000, 12500, 30000, 12700)),
    (METAL3,   db.Box(20000, 8000, 20200, 16000)),
    (METAL3,   db.Box(25000, 8000, 25200, 16000)),
    (UNMAPPED, db.Box(5000, 5000, 6000, 6000)),
]
CHILD_AT = db.Trans(12000, 11000)


def build(child_at=CHILD_AT, top_edit=None, cell_edit=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bdu")
    child = layout.create_cell("inv_cell")

    cell_shapes = list(CELL_SHAPES) if cell_edit is None else cell_edit(list(CELL_SHAPES))
    for layer, box in cell_shapes:
        child.shapes(layout.layer(*layer)).insert(box)
    child.shapes(layout.layer(*M1_TEXT)).insert(db.Text("Y", db.Trans(280, 1800)))
    top.insert(db.CellInstArray(child.cell_index(), child_at))

    top_shapes = list(TOP_SHAPES) if top_edit is None else top_edit(list(TOP_SHAPES))
    for layer, box in top_shapes:
        top.shapes(layout.layer(*layer)).insert(box)
    return layout


def replace(index, box):
    def edit(shapes):
        shapes[index] = (shapes[index][0], box)
        return shapes
    return edit


def split_metal3(shapes):
    # Two abutting halves cover exactly the box they replace.
    layer, box = shapes[2]
    shapes[2] = (layer, db.Box(box.left, box.bottom, box.right, 12000))
    shapes.append((layer, db.Box(box.left, 12000, box.right, box.top)))
    return shapes


CASES = {
    "base":         {},
    "metal3_moved": {"top_edit": replace(3, db.Box(25000 + SITE, 8000, 25200 + SITE, 16000))},
    "child_moved":  {"child_at": db.Trans(12000 + SITE, 11000)},
    "metal2_wider": {"top_edit": replace(1, db.Box(10000, 12500, 30000, 12900))},
    "unmapped":     {"top_edit": replace(4, db.Box(5000, 5000, 6000, 6500))},
    "cell_metal1":  {"cell_edit": replace(7, db.Box(150, 500, 410, 3300))},
    "metal3_split": {"top_edit": split_metal3},
}


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, edits in CASES.items():
        build(**edits).write(str(folder / f"{name}.gds"))
    shutil.copyfile(folder / "base.gds", folder / "same.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
