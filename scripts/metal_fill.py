#!/usr/bin/env python3
# ======================================================================
# metal_fill.py : floating metal fill of a routed GDS
# ======================================================================
"""Add floating metal fill to the top cell of a routed GDS.

Run it with the Python that has the klayout module.
"""

import argparse
import fnmatch
import multiprocessing
import re
import sys
import time

import klayout.db as kdb

# ----------------------------------------------------------------------
# Fill settings
# ----------------------------------------------------------------------
# Sizes in um.  Metal1 to Metal5 take the free area itself, cut into
# pieces on a fixed grid and opened to the kit's minimum filler width.
# TopMetal1 takes square boxes, large ones first and small ones in what
# is left.
FILL_DATATYPE = 22
GRID = 0.005
TILE_SIZE = 100.0

#   name         layer  to metal  to macro  to edge  min width  cut pitch  cut width
THIN_LAYERS = [
    ("Metal1",     8,    0.45,     1.00,     2.00,    1.00,      5.00,      0.50),
    ("Metal2",    10,    0.45,     1.00,     2.00,    1.00,      5.00,      0.50),
    ("Metal3",    30,    0.45,     1.00,     2.00,    1.00,      5.00,      0.50),
    ("Metal4",    50,    0.45,     1.00,     2.00,    1.00,      5.00,      0.50),
    ("Metal5",    67,    0.45,     1.00,     2.00,    1.00,      5.00,      0.50),
]

# TopMetal2 is never filled. The chip routes and feeds the supply on it
# anywhere over the block, so its density is the chip's to meet.
#   name         layer  to metal  to macro  to edge  large box  small box  spacing
THICK_LAYERS = [
    ("TopMetal1", 126,   3.10,     3.50,     5.00,    9.50,      5.00,      3.10),
]

# Spacing between fill pieces of Metal1 to Metal5
FILL_SPACING = 0.45

# Kit's minimum filler width and spacing, checked on the whole fill
KIT_FILL_RULES = {
    "Metal1":    (1.0, 0.42),
    "Metal2":    (1.0, 0.42),
    "Metal3":    (1.0, 0.42),
    "Metal4":    (1.0, 0.42),
    "Metal5":    (1.0, 0.42),
    "TopMetal1": (5.0, 3.0),
}

# Shapes that fill must clear: drawing, pin, mask and nofill datatypes
OBSTACLE_DATATYPES = (0, 2, 20, 23)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def die_area(def_path):
    """Die box in um from the DEF's DIEAREA (two corners)."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return kdb.DBox(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"metal_fill: no UNITS and two-corner DIEAREA in {def_path}")


def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"metal_fill: expected one top cell, found {len(tops)}")
    return tops[0]


def macro_outlines(top, patterns):
    """Outlines of the top cell's instances whose cell matches a pattern."""
    region = kdb.Region()
    for inst in top.each_inst():
        if any(fnmatch.fnmatchcase(inst.cell.name, pattern) for pattern in patterns):
            region.insert(inst.bbox())
    return region.merged()


# ----------------------------------------------------------------------
# Workers
# ----------------------------------------------------------------------
# Each worker reads the GDS once and fills whole tiles on every layer.
WORKER = {}


def worker_start(gds_path, patterns, die, block):
    layout = kdb.Layout()
    layout.read(gds_path)
    top = top_cell(layout)
    dbu = layout.dbu
    macros = macro_outlines(top, patterns)
    layers = []
    for kind, table in (("thin", THIN_LAYERS), ("thick", THICK_LAYERS)):
        for name, number, clearance, macro_gap, edge_gap, *shape in table:
            obstacles = [layout.find_layer(number, datatype) for datatype in OBSTACLE_DATATYPES]
            inner = die.enlarged(-edge_gap, -edge_gap) if block else die
            layer = dict(name=name, kind=kind, clearance=clearance,
                         obstacles=[index for index in obstacles if index is not None],
                         fill_index=layout.layer(number, FILL_DATATYPE),
                         inner=kdb.Region(inner.to_itype(dbu)) - macros.sized(round(macro_gap / dbu)))
            if kind == "thin":
                layer.update(min_width=shape[0], cut_pitch=shape[1], cut_width=shape[2])
            else:
                large, small, spacing = shape
                cells = []
                for size in (large, small):
                    cell = layout.create_cell(f"METAL_FILL_{name}_{size:g}")
                    cell.shapes(layer["fill_index"]).insert(kdb.DBox(0, 0, size, size))
                    cells.append(cell)
                layer.update(cells=cells, sizes=(large, small), spacing=spacing)
            layers.append(layer)
    scratch = layout.create_cell("METAL_FILL_SCRATCH")
    WORKER.update(layout=layout, top=top, dbu=dbu, layers=layers, scratch=scratch, patterns=patterns)


def free_area(layer, tile, inset):
    """Area of the tile that fill may take, clear of every obstacle."""
    top, dbu = WORKER["top"], WORKER["dbu"]
    area = layer["inner"] & kdb.Region(tile.enlarged(-inset, -inset).to_itype(dbu))
    if area.is_empty():
        return area
    search = tile.enlarged(layer["clearance"] + 1.0, layer["clearance"] + 1.0).to_itype(dbu)
    obstacles = kdb.Region()
    for index in layer["obstacles"]:
        shapes = top.begin_shapes_rec_touching(index, search)
        for pattern in WORKER["patterns"]:
            shapes.unselect_cells(pattern)
        obstacles.insert(shapes)
    return area - obstacles.sized(round(layer["clearance"] / dbu))


def thin_fill(layer, tile):
    """Free area cut on a fixed grid; tile edges lie on cut lines."""
    dbu = WORKER["dbu"]
    free = free_area(layer, tile, 0.0)
    if free.is_empty():
        return free
    pitch, half = layer["cut_pitch"], layer["cut_width"] / 2
    cuts = kdb.Region()
    x = tile.left
    while x <= tile.right + 1e-6:
        cuts.insert(kdb.DBox(x - half, tile.bottom - 1, x + half, tile.top + 1).to_itype(dbu))
        x += pitch
    y = tile.bottom
    while y <= tile.top + 1e-6:
        cuts.insert(kdb.DBox(tile.left - 1, y - half, tile.right + 1, y + half).to_itype(dbu))
        y += pitch
    pieces = open_pieces(free - cuts, layer["min_width"])

    # Width and notch faults
    # The opening leaves necks between two inner corners that sit
    # diagonally closer than the minimum width, and notches below the
    # minimum spacing. Each is cut out and the pieces opened again; a piece
    # that still has a fault after that is dropped.
    width = round(layer["min_width"] / dbu)
    space = round(FILL_SPACING / dbu)
    margin = round(0.05 / dbu)
    for _attempt in range(3):
        faults = pieces.width_check(width) + pieces.space_check(space)
        if faults.is_empty():
            return pieces
        pieces = open_pieces(pieces - faults.polygons(margin), layer["min_width"])
    faults = pieces.width_check(width) + pieces.space_check(space)
    return pieces.not_interacting(faults.edges())


def open_pieces(pieces, min_width):
    """Pieces opened to the minimum width, on the grid."""
    dbu = WORKER["dbu"]
    opening = round(min_width / 2 / dbu)
    pieces = pieces.sized(-opening).sized(opening) & pieces
    return pieces.snapped(round(GRID / dbu), round(GRID / dbu))


def thick_fill(layer, tile):
    """Square boxes, placed per free polygon and snapped to the grid."""
    dbu, scratch = WORKER["dbu"], WORKER["scratch"]
    spacing = layer["spacing"]
    free = free_area(layer, tile, spacing / 2)
    if free.is_empty():
        return free
    rest = kdb.Region()
    for pass_number, (cell, size) in enumerate(zip(layer["cells"], layer["sizes"])):
        box = round(size / dbu)
        step = round((size + spacing) / dbu)
        scratch.fill_region(free if pass_number == 0 else rest, cell.cell_index(), kdb.Box(0, 0, box, box),
                            kdb.Vector(step, 0), kdb.Vector(0, step), None,
                            rest if pass_number == 0 else None, kdb.Vector(round(spacing / dbu), round(spacing / dbu)),
                            None)
    grid = round(GRID / dbu)
    boxes = kdb.Region()
    for polygon in kdb.Region(scratch.begin_shapes_rec(layer["fill_index"])).each():
        box = polygon.bbox()
        # Boxes move down and left onto the grid; the clearances hold a
        # margin for it over the kit's spacings.
        boxes.insert(box.moved(-(box.left % grid), -(box.bottom % grid)))
    scratch.clear_insts()
    return boxes


def fill_tile(tile):
    results = []
    for layer in WORKER["layers"]:
        region = thin_fill(layer, tile) if layer["kind"] == "thin" else thick_fill(layer, tile)
        pieces = []
        for polygon in region.each():
            hull = [(point.x, point.y) for point in polygon.each_point_hull()]
            # A piece round a wire keeps its hole, so that no fill lies
            # over the wire.
            holes = [[(point.x, point.y) for point in polygon.each_point_hole(number)]
                     for number in range(polygon.holes())]
            pieces.append((hull, holes))
        results.append(pieces)
    return results


def obstacle_region(layout, top, number, patterns):
    """Every obstacle shape of one layer, macros' contents aside."""
    region = kdb.Region()
    for datatype in OBSTACLE_DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        for pattern in patterns:
            shapes.unselect_cells(pattern)
        region.insert(shapes)
    return region


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Add floating metal fill to a routed GDS.")
    parser.add_argument("--gds", required=True, help="routed GDS without fill")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA is the die")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell name pattern of macros whose outlines stay empty")
    parser.add_argument("--block", action="store_true",
                        help="keep fill off the die edge, where the level above reaches the pins")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", help="table of fill by layer")
    args = parser.parse_args()

    start = time.time()
    die = die_area(args.def_path)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = top_cell(layout)
    dbu = layout.dbu
    if abs(GRID / dbu - round(GRID / dbu)) > 1e-9:
        sys.exit(f"metal_fill: database unit {dbu} does not divide the {GRID} um grid")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and not top.shapes(index).is_empty():
            sys.exit(f"metal_fill: {args.gds} already holds fill on {info.layer}/{info.datatype}")
    macros = 0
    for pattern in args.macro:
        found = sum(1 for inst in top.each_inst() if fnmatch.fnmatchcase(inst.cell.name, pattern))
        if not found:
            sys.exit(f"metal_fill: no instance matches --macro {pattern}")
        macros += found

    # Tiles of the die
    tiles = []
    y = die.bottom
    while y < die.top - 1e-6:
        x = die.left
        while x < die.right - 1e-6:
            tiles.append(kdb.DBox(x, y, min(x + TILE_SIZE, die.right), min(y + TILE_SIZE, die.top)))
            x += TILE_SIZE
        y += TILE_SIZE

    # Fill in parallel
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads, worker_start, (args.gds, args.macro, die, args.block)) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)

    # Flat shapes into the top cell
    die_um2 = die.area()
    rows = []
    for position, (name, number, *_settings) in enumerate(THIN_LAYERS + THICK_LAYERS):
        region = kdb.Region()
        for result in results:
            for hull, holes in result[position]:
                polygon = kdb.Polygon([kdb.Point(x, y) for x, y in hull])
                for hole in holes:
                    polygon.insert_hole([kdb.Point(x, y) for x, y in hole])
                region.insert(polygon)
        width, space = KIT_FILL_RULES[name]
        faults = region.width_check(round(width / dbu)) + region.space_check(round(space / dbu))
        # Pieces of two tiles can meet across the tile edge closer than the
        # kit allows. The pieces on such a fault are dropped, and the rest
        # must then be clean.
        dropped = 0
        if not faults.is_empty():
            kept = region.not_interacting(faults.edges())
            dropped = region.count() - kept.count()
            region = kept
            faults = region.width_check(round(width / dbu)) + region.space_check(round(space / dbu))
        if dropped:
            print(f"metal_fill: {name}: {dropped} pieces dropped where tiles met closer than the kit's width or spacing")
        # Fill over an obstacle joins it: a wire of a net, or two nets.
        # Pieces keep their holes, so any such piece is a fault.
        over = region.interacting(obstacle_region(layout, top, number, args.macro)).count()
        if over:
            sys.exit(f"metal_fill: {over} fill pieces on {name} lie over wiring or cells")
        if not faults.is_empty():
            box = faults.bbox()
            sys.exit(f"metal_fill: {faults.count()} fill width or spacing faults on {name}, "
                     f"within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(region)
        area_um2 = region.area() * dbu * dbu
        rows.append((name, f"{number}/{FILL_DATATYPE}", region.count(), area_um2, 100.0 * area_um2 / die_um2))
    # Without dates, the same fill gives the same file.
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    # Summary
    lines = [f"{'layer':<10} {'gds':>7} {'shapes':>9} {'fill_um2':>12} {'fill_pct':>9}"]
    lines += [f"{name:<10} {gds:>7} {count:>9} {area:>12.0f} {pct:>9.2f}" for name, gds, count, area, pct in rows]
    lines.append(f"die {die.width():.2f} x {die.height():.2f} um, macros kept out: {macros}, "
                 f"tiles: {len(tiles)}, threads: {args.threads}, {time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
