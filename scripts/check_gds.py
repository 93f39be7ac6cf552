#!/usr/bin/env python3
# ======================================================================
# check_gds.py : merged GDS of a level against its final DEF
# ======================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_shapes import LayoutError, read  # noqa: E402

SRAM = re.compile(r"^RM_IHPSG13_\w+$")
LARGE = 20000


def cannot_run(message):
    print(f"check_gds: cannot run: {message}")
    sys.exit(2)


def load(path):
    if not path.is_file() or path.stat().st_size == 0:
        cannot_run(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        cannot_run(f"{path} does not read: {error}")
    return layout


def components(def_file, pattern):
    """Placed instances by master, and the origins of those that match the pattern."""
    try:
        text = read(def_file)
    except LayoutError as error:
        cannot_run(str(error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        cannot_run(f"{def_file} has no UNITS or COMPONENTS")
    scale = float(units.group(1))
    counts = Counter()
    origins = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        master = match.group(2)
        counts[master] += 1
        if pattern.match(master):
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            if place:
                origins.append((master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return counts, origins


def own_content(layout, cell):
    """Distinct shapes by layer and distinct child placements of the cell
    itself. The stream-out fills a cell that two merged files share once
    for each, so a repeated shape or placement is counted once. Only the
    routed cells are large, and those are compared by count."""
    shapes = []
    large = sum(cell.shapes(index).size() for index in layout.layer_indexes()) > LARGE
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            if large:
                shapes.append((info.layer, info.datatype, cell.shapes(index).size()))
            else:
                shapes.append((info.layer, info.datatype, frozenset(str(shape.polygon) for shape in cell.shapes(index).each())))
    children = frozenset((layout.cell(instance.cell_index).name, str(instance.trans), instance.size())
                         for instance in cell.each_inst())
    return tuple(sorted(shapes, key=lambda entry: entry[:2])), children


def tree_content(layout, cell):
    """Own content of the cell and of every cell under it, by name."""
    content = {cell.name: own_content(layout, cell)}
    for index in cell.called_cells():
        child = layout.cell(index)
        content[child.name] = own_content(layout, child)
    return content


def flat_instances(layout, top):
    """Every placement of every cell under the top, as a count by cell name."""
    multiplicity = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not multiplicity[index]:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] += multiplicity[index] * instance.size()
    return Counter({layout.cell(index).name: count for index, count in multiplicity.items()
                    if index != top.cell_index() and count})


def main():
    parser = argparse.ArgumentParser(description="Check a merged GDS against the DEF it was streamed from.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True, help="name of the level's cell")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "GDS", "DEF"),
                        help="a hardened block, with its own GDS and DEF")
    parser.add_argument("--kit-gds", nargs="*", default=[], type=Path, help="the kit's GDS of each SRAM shape")
    arguments = parser.parse_args()

    misses = []
    layout = load(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        misses.append(f"top cells {', '.join(tops) or 'none'}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        # A readable GDS without the level's cell is a miss, not a failure to run
        for miss in misses + [f"no cell {arguments.top}"]:
            print(f"MISS {arguments.gds.name}: {miss}")
        print(f"FAIL: {len(misses) + 1} misses")
        return 1
    dbu = layout.dbu

    # SRAMs expected from the DEF of the level and of each block
    counts, origins = components(arguments.def_file, SRAM)
    expected = Counter({master: count for master, count in counts.items() if SRAM.match(master)})
    block_masters = {name for name, _, _ in arguments.block}
    for name, block_gds, block_def in arguments.block:
        placed = counts.get(name, 0)
        if not placed:
            misses.append(f"the DEF places no {name}")
        block_counts, _ = components(Path(block_def), SRAM)
        for master, count in block_counts.items():
            if SRAM.match(master):
                expected[master] += placed * count

        cell = layout.cell(name)
        if cell is None:
            misses.append(f"no cell {name}")
            continue
        own = load(Path(block_gds))
        own_cell = own.cell(name)
        if own_cell is None:
            cannot_run(f"{block_gds} has no cell {name}")
        merged, alone = tree_content(layout, cell), tree_content(own, own_cell)
        if not merged[name][0] and not merged[name][1]:
            misses.append(f"cell {name} is empty")
        differing = sorted(cell_name for cell_name in set(merged) | set(alone)
                           if merged.get(cell_name) != alone.get(cell_name))
        if differing:
            misses.append(f"cell {name} differs from {Path(block_gds).name} in {len(differing)} cells, "
                          f"first {', '.join(differing[:4])}")
        if cell.bbox() != own_cell.bbox():
            misses.append(f"cell {name} spans {cell.bbox()}, {Path(block_gds).name} spans {own_cell.bbox()}")
        print(f"{name}: {len(alone)} cells in {Path(block_gds).name}, {len(merged)} under the merged cell, "
              f"{len(differing)} differ")

    # Block placements against the DEF
    if block_masters:
        _, placed = components(arguments.def_file, re.compile("^(" + "|".join(map(re.escape, block_masters)) + ")$"))
        wanted = sorted((master, round(x, 3), round(y, 3)) for master, x, y, orientation in placed)
        found = []
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name in block_masters:
                trans = instance.dcplx_trans
                found.append((name, round(trans.disp.x, 3), round(trans.disp.y, 3)))
        if sorted(found) != wanted:
            misses.append(f"blocks placed at {sorted(found)}, the DEF has {wanted}")

    # SRAMs of the whole hierarchy, and every kit cell as shipped
    kit_cells = {}
    kit_layouts = {}
    kit_empty = set()
    for path in arguments.kit_gds:
        kit = load(path)
        for cell in kit.top_cells():
            kit_cells[cell.name] = tree_content(kit, cell)
            kit_layouts[cell.name] = kit
        kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
    flat = flat_instances(layout, top)
    found = Counter({name: count for name, count in flat.items() if name in kit_cells})
    for master in sorted(set(expected) | set(found)):
        if expected[master] != found[master]:
            misses.append(f"{master}: {found[master]} placed in the GDS, the DEFs have {expected[master]}")
    for master in sorted(set(expected) - set(kit_cells)):
        misses.append(f"{master}: no kit GDS to compare with")
    print(f"{arguments.top}: {sum(found.values())} SRAMs in the GDS "
          f"({', '.join(f'{count} {name}' for name, count in sorted(found.items()))}), "
          f"{sum(expected.values())} in the DEFs")

    # Sub-cells that several SRAM files share keep one file's names, so
    # each SRAM is compared with the kit flat, layer by layer.
    differing = set()
    for name in sorted(found):
        kit = kit_layouts[name]
        for index in kit.layer_indexes():
            info = kit.get_info(index)
            ours = db.Region(layout.cell(name).begin_shapes_rec(layout.layer(info)))
            theirs = db.Region(kit.cell(name).begin_shapes_rec(index))
            if not (ours ^ theirs).is_empty():
                differing.add(f"{name} {info.layer}/{info.datatype}")
    if differing:
        misses.append(f"{len(differing)} SRAM layers differ from the kit's GDS, first {', '.join(sorted(differing)[:4])}")
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name not in kit_empty:
            misses.append(f"cell {cell.name} is empty")
    print(f"{arguments.top}: {sum(1 for _ in layout.each_cell())} cells, "
          f"{len(found)} SRAM shapes compared flat with the kit, {len(differing)} layers differ, die {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")

    for miss in misses:
        print(f"MISS {arguments.gds.name}: {miss}")
    print(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
