#!/usr/bin/env python3
# ======================================================================
# strip_picture.py : PNG of the merged strip, west end enlarged
# ======================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

GAP_UM = 60.0


def main():
    parser = argparse.ArgumentParser(description="Draw the whole strip from its merged GDS, with the hub and first slice enlarged below.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="bdu")
    parser.add_argument("--block", default="bdu_slice")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"strip_picture: {arguments.gds} has no cell {arguments.top}")
        return 2
    strip = top.dbbox()

    # West end window: from the outline's west edge to the east edge of
    # the westmost slice, wherever the layout puts it
    slices = sorted((instance.dbbox() for instance in top.each_inst()
                     if layout.cell(instance.cell_index).name == arguments.block), key=lambda box: box.left)
    if not slices:
        print(f"strip_picture: {arguments.top} places no {arguments.block}")
        return 2
    window = db.DBox(strip.left, strip.bottom, slices[0].right, strip.top)
    scale = strip.width() / window.width()

    # One picture cell: the strip on top, the clipped west end below it
    west = layout.cell(layout.clip(top.cell_index(), window.to_itype(layout.dbu)))
    picture = layout.create_cell("PICTURE")
    picture.insert(db.DCellInstArray(top.cell_index(), db.DTrans(0, window.height() * scale + GAP_UM)))
    picture.insert(db.DCellInstArray(west.cell_index(), db.DCplxTrans(scale, 0, False, -window.left * scale, -window.bottom * scale)))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.cellview(index).cell = picture
    view.load_layer_props(arguments.layers)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    extent = picture.dbbox()
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, extent, False)
    print(f"strip_picture: {arguments.out}: {arguments.width} x {height} px, strip {strip.width():.2f} x {strip.height():.2f} um, "
          f"west end {window.width():.2f} um enlarged {scale:.2f} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
