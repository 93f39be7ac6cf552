#!/usr/bin/env python3
# ======================================================================
# compare_gds_layers.py : layer-by-layer comparison of two GDS files
# ======================================================================
"""Compare two GDS files cell by cell and layer by layer.

Run it with the Python that has the klayout module. Every cell of either
file is compared by name: its instances, and on each layer and datatype
its shapes (boxes, paths and polygons as polygons, texts with their
strings). The table gives, for each layer and datatype, the shapes of
each file and those found in one file alone. With --allow, any
difference on another layer and datatype, any cell found in one file
alone and any changed instance is a fault, and the exit status is 1.
"""

import argparse
import collections
import sys

import klayout.db as kdb


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def layer_shapes(layout, cell, index):
    found = collections.Counter()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            text = shape.text
            found[("text", text.string, text.trans.to_s())] += 1
        elif shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
            found[("polygon", shape.polygon.to_s())] += 1
        else:
            found[("other", shape.to_s())] += 1
    return found


def instances(cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        found[(inst.cell.name, inst.cplx_trans.to_s(), inst.size(), inst.a.to_s(), inst.b.to_s(),
               inst.na, inst.nb)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", action="append", default=[],
                        help="layer/datatype on which a difference is expected, e.g. 8/22")
    parser.add_argument("--report", help="table written here as well as to the output")
    args = parser.parse_args()

    layouts = [read(args.before), read(args.after)]
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        sys.exit(f"compare_gds_layers: database units differ ({layouts[0].dbu}, {layouts[1].dbu})")
    names = [set(cell.name for cell in layout.each_cell()) for layout in layouts]
    faults = []
    for name in sorted(names[0] ^ names[1]):
        faults.append(f"cell {name} in {'the first' if name in names[0] else 'the second'} file alone")

    # counts by layer/datatype: shapes before, after, in the first alone, in the second alone, cells
    table = collections.defaultdict(lambda: [0, 0, 0, 0, set()])
    changed_instances = 0
    for name in sorted(names[0] & names[1]):
        cells = [layout.cell(name) for layout in layouts]
        if instances(cells[0]) != instances(cells[1]):
            changed_instances += 1
            faults.append(f"cell {name}: instances differ")
        keys = set()
        for layout in layouts:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        for layer, datatype in sorted(keys):
            found = []
            for layout, cell in zip(layouts, cells):
                index = layout.find_layer(layer, datatype)
                found.append(layer_shapes(layout, cell, index) if index is not None else collections.Counter())
            row = table[(layer, datatype)]
            row[0] += sum(found[0].values())
            row[1] += sum(found[1].values())
            first_alone = sum((found[0] - found[1]).values())
            second_alone = sum((found[1] - found[0]).values())
            row[2] += first_alone
            row[3] += second_alone
            if first_alone or second_alone:
                row[4].add(name)

    lines = [f"before: {args.before}", f"after:  {args.after}",
             f"cells: {len(names[0])} and {len(names[1])}, {len(names[0] & names[1])} in both, "
             f"{changed_instances} with changed instances",
             "", f"{'layer':>9}  {'shapes before':>13}  {'shapes after':>12}  {'before alone':>12}  "
             f"{'after alone':>11}  cells changed"]
    allowed = set(args.allow)
    for (layer, datatype), (before, after, first_alone, second_alone, cells) in sorted(table.items()):
        if not (first_alone or second_alone):
            continue
        key = f"{layer}/{datatype}"
        lines.append(f"{key:>9}  {before:>13}  {after:>12}  {first_alone:>12}  {second_alone:>11}  "
                     f"{', '.join(sorted(cells))}")
        if key not in allowed:
            faults.append(f"{key}: {first_alone} shapes in the first file alone, {second_alone} in the second alone")
    unchanged = sum(1 for row in table.values() if not (row[2] or row[3]))
    lines.append(f"{unchanged} layers and datatypes unchanged")
    lines.append("")
    if faults:
        lines += [f"FAULT {fault}" for fault in faults]
        lines.append("COMPARE FAIL")
    else:
        lines.append("COMPARE PASS" + (f": differences on {', '.join(sorted(allowed))} alone" if allowed else ""))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
