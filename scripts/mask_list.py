#!/usr/bin/env python3
# ======================================================================
# mask_list.py : masks that differ between two merged GDS files
# ======================================================================

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# ----------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------
# A layer name that is not in the table is a base layer (Activ, GatPoly,
# NWell, nSD, pSD, ThickGateOx, the marker layers and so on).
LAYER_CLASS = {
    "Cont":      "contact",
    "Metal1":    "metal",
    "Via1":      "cut",
    "Metal2":    "metal",
    "Via2":      "cut",
    "Metal3":    "metal",
    "Via3":      "cut",
    "Metal4":    "metal",
    "Via4":      "cut",
    "Metal5":    "metal",
    "TopVia1":   "cut",
    "TopMetal1": "metal",
    "TopVia2":   "cut",
    "TopMetal2": "metal",
}
BELOW_METAL1 = {"base", "contact"}

KIT_MAP = Path("ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
TILE    = 250.0                       # um
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


class CannotRun(Exception):
    pass


def layer_class(name):
    return LAYER_CLASS.get(name, "base")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_map(path):
    """GDS layer and datatype to layer name and purpose, from the kit's
    layer properties (entries named like Metal2.filler)."""
    if not path.is_file():
        raise CannotRun(f"no layer map {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path} does not parse: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").strip()
        numbers = source.split("/")
        if len(numbers) != 2 or not all(number.isdigit() for number in numbers) or not name:
            continue
        mask, _, purpose = name.partition(".")
        names[(int(numbers[0]), int(numbers[1]))] = (mask, purpose or "drawing")
    if not names:
        raise CannotRun(f"{path} holds no layer with a GDS number")
    return names


class Side:
    """One of the two files: its layout, the cells under the top by name
    and its layers by GDS number."""

    def __init__(self, path, top_name):
        if not path.is_file() or path.stat().st_size == 0:
            raise CannotRun(f"{path} is missing or empty")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise CannotRun(f"{path} does not read: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
        under = [self.top.cell_index()] + list(self.top.called_cells())
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in under}
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def own(self, cell):
        shapes = {}
        for key, index in self.layers.items():
            if cell.shapes(index).is_empty():
                continue
            # Edges and points are left out, as the XOR leaves them out too
            counts = Counter()
            for shape in cell.shapes(index).each():
                if shape.is_box():
                    counts[shape.box] += 1
                elif shape.is_path():
                    counts[shape.path] += 1
                elif shape.is_text():
                    counts[shape.text] += 1
                elif shape.is_polygon() or shape.is_simple_polygon():
                    counts[shape.polygon] += 1
            shapes[key] = counts
        instances = Counter()
        arrays = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            key = (self.names[array.cell_index],) + placement(array)
            instances[key] += 1
            arrays[key] = array
        return shapes, instances, arrays


def placement(array):
    if array.is_complex():
        trans = array.cplx_trans
        where = ("c", trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y)
    else:
        trans = array.trans
        where = ("t", trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        where += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return where


# ----------------------------------------------------------------------
# Cell comparison
# ----------------------------------------------------------------------
class CellDiff:
    """Shapes and instances that one file's cell holds and its namesake
    does not, and the instances both hold of a child that differs. The
    children must have been compared before."""

    def __init__(self, old, new, name, equal):
        shapes_old, instances_old, arrays_old = old.own(old.cells[name])
        shapes_new, instances_new, arrays_new = new.own(new.cells[name])
        self.shapes_old = {}
        self.shapes_new = {}
        for key in set(shapes_old) | set(shapes_new):
            if shapes_old.get(key) == shapes_new.get(key):
                continue
            only_old = shapes_old.get(key, Counter()) - shapes_new.get(key, Counter())
            only_new = shapes_new.get(key, Counter()) - shapes_old.get(key, Counter())
            if only_old:
                self.shapes_old[key] = list(only_old)
            if only_new:
                self.shapes_new[key] = list(only_new)
        if instances_old == instances_new:
            self.instances_old = self.instances_new = []
            common = instances_old
        else:
            self.instances_old = [arrays_old[key] for key in instances_old - instances_new]
            self.instances_new = [arrays_new[key] for key in instances_new - instances_old]
            common = instances_old & instances_new
        self.descend = [arrays_old[key] for key in common if key[0] not in equal]
        self.equal = not (self.shapes_old or self.shapes_new or self.instances_old or self.instances_new
                          or self.descend)


def compare_cells(old, new):
    """Cell differences by name for the cells under the top. A cell is
    equal when its own content and every cell under it are equal."""
    diffs = {}
    equal = set()
    for index in old.layout.each_cell_bottom_up():
        name = old.layout.cell(index).name
        if name not in old.cells or name not in new.cells:
            continue
        diff = CellDiff(old, new, name, equal)
        if diff.equal:
            equal.add(name)
        else:
            diffs[name] = diff
    return diffs, equal


class SearchArea:
    """Per layer, an area of the top that holds every difference between
    the two files: the shapes and the instance boxes found in one file
    only, and the same of each differing child, placed where both files
    place it. The area grows from the cells up, so equal cells are never
    flattened."""

    def __init__(self, old, new, diffs):
        self.old = old
        self.new = new
        self.diffs = diffs
        self.memo = {}

    def of(self, name, key):
        if (name, key) in self.memo:
            return self.memo[(name, key)]
        area = db.Region()
        diff = self.diffs[name]
        for shape in diff.shapes_old.get(key, []) + diff.shapes_new.get(key, []):
            if isinstance(shape, db.Text):
                area.insert(db.Box(shape.x - 1, shape.y - 1, shape.x + 1, shape.y + 1))
            elif isinstance(shape, db.Path):
                area.insert(shape.polygon())
            else:
                area.insert(shape)
        for side, instances in ((self.old, diff.instances_old), (self.new, diff.instances_new)):
            if key not in side.layers:
                continue
            for array in instances:
                box = array.bbox(side.layout, side.layers[key])
                if not box.empty():
                    area.insert(box.enlarged(1, 1))
        for array in diff.descend:
            child = self.of(self.old.names[array.cell_index], key)
            if child.is_empty():
                continue
            for trans in array.each_cplx_trans():
                area.insert(child.transformed(trans))
        area.merge()
        self.memo[(name, key)] = area
        return area


# ----------------------------------------------------------------------
# Flat comparison inside the search area
# ----------------------------------------------------------------------
def confined(side, key, area, flags):
    if key not in side.layers:
        return None
    iterator = db.RecursiveShapeIterator(side.layout, side.top, side.layers[key], area, False)
    iterator.shape_flags = flags
    return iterator


def flat_xor(old, new, key, area, threads):
    processor = db.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    for name, side in (("a", old), ("b", new)):
        iterator = confined(side, key, area, GEOMETRY)
        processor.input(name, iterator if iterator is not None else db.Region())
    processor.input("s", area)
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, (a & s) ^ (b & s))")
    processor.execute("mask list XOR")
    result.merge()
    return result


def labels(side, key, area):
    counts = Counter()
    iterator = confined(side, key, area, db.Shapes.STexts)
    while iterator is not None and not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        counts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return counts


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def um_box(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def write_report(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def compare(arguments):
    names = read_map(arguments.layers_map)
    known = {mask for mask, _ in names.values()}
    unknown = [mask for mask in arguments.allow if mask not in known]
    if unknown:
        raise CannotRun(f"no layer {' '.join(unknown)} in {arguments.layers_map}")
    old = Side(arguments.old, arguments.top)
    new = Side(arguments.new, arguments.top)
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise CannotRun(f"database units differ ({old.layout.dbu} and {new.layout.dbu} um)")
    dbu = old.layout.dbu

    diffs, equal = compare_cells(old, new)
    search = SearchArea(old, new, diffs)
    keys = sorted(set(old.layers) | set(new.layers))

    # Layers by mask
    masks = {}
    unmapped = []
    label_lines = []
    for key in keys:
        area = search.of(arguments.top, key) if arguments.top in diffs else db.Region()
        result = flat_xor(old, new, key, area, arguments.threads) if not area.is_empty() else db.Region()
        number = f"{key[0]}/{key[1]}"
        mask, purpose = names.get(key, (f"unmapped {number}", ""))
        if key not in names:
            unmapped.append(f"{number} {'differs' if not result.is_empty() else 'equal'}")
        if not area.is_empty():
            text_old = labels(old, key, area)
            text_new = labels(new, key, area)
            if text_old != text_new:
                label_lines.append(f"labels {number} {mask}.{purpose}: {sum((text_old - text_new).values())} "
                                   f"in old only, {sum((text_new - text_old).values())} in new only")
        if result.is_empty():
            continue
        entry = masks.setdefault(mask, {"layers": [], "area": 0.0, "polygons": 0, "box": db.Box()})
        entry["layers"].append(f"{number} {purpose}".strip())
        entry["area"] += result.area() * dbu * dbu
        entry["polygons"] += result.count()
        entry["box"] += result.bbox()

    # Verdict
    differing = sorted(mask for mask in masks if not mask.startswith("unmapped"))
    below = [mask for mask in differing if layer_class(mask) in BELOW_METAL1]
    refused = [mask for mask in differing if mask not in below and mask not in arguments.allow]
    unmapped_differing = [mask for mask in masks if mask.startswith("unmapped")]
    failures = []
    if below:
        failures.append(f"below Metal1: {' '.join(below)}")
    if refused:
        failures.append(f"not allowed: {' '.join(refused)}")
    if unmapped_differing:
        failures.append(f"unmapped layers differ: {' '.join(mask.split()[1] for mask in unmapped_differing)}")
    if not masks and not arguments.allow_empty:
        failures.append("nothing differs between the two files")
    if failures:
        verdict = "MASK LIST FAIL: " + ", ".join(failures)
    elif masks:
        verdict = f"MASK LIST PASS: every differing mask is allowed ({' '.join(differing)})"
    else:
        verdict = "MASK LIST PASS: nothing differs (--allow-empty)"

    lines = [
        f"# mask list of {arguments.new} against {arguments.old}, top {arguments.top}",
        f"# layer map   {arguments.layers_map}",
        f"# allowed     {' '.join(arguments.allow) or 'none'}",
        f"# cells       {len(old.cells)} in old, {len(new.cells)} in new, {len(equal)} equal with all "
        f"cells under them, {len(diffs)} differ",
        "# method      Cells are matched by name. A cell whose own shapes and instances equal those of",
        "#             its namesake, and whose children are all equal, is equal and is not flattened.",
        "#             Per layer, the shapes and the instance boxes found in one file only, in any cell,",
        "#             are placed in the top to form an area that holds every difference. Both files",
        f"#             are flattened inside that area alone and compared by Region XOR ({TILE:g} um tiles,",
        f"#             {arguments.threads} threads). A layer without such an area is equal.",
        "# labels      Texts print on no mask. They are compared inside the same area by string and",
        "#             position and reported below, but do not put a mask on the list.",
        "# area        Sum over the mask's layers of the merged XOR area.",
        f"# unmapped    {', '.join(unmapped) or 'none'}",
        "",
        f"{'mask':<18} {'class':<8} {'xor_um2':>12} {'polygons':>9}  {'bbox_um':<40} layers",
    ]
    for mask in sorted(masks):
        entry = masks[mask]
        group = "?" if mask.startswith("unmapped") else layer_class(mask)
        lines.append(f"{mask:<18} {group:<8} {entry['area']:>12.4f} {entry['polygons']:>9}  "
                     f"{um_box(entry['box'], dbu):<40} {', '.join(entry['layers'])}")
    if not masks:
        lines.append("no mask differs")
    lines.append("")
    lines += label_lines
    unchanged = [mask for mask in arguments.allow if mask not in masks]
    if unchanged:
        lines.append(f"allowed, unchanged: {' '.join(unchanged)}")
    lines.append(f"masks that differ: {' '.join(differing) or 'none'}")
    lines.append(verdict)
    return lines, differing, not failures


def main():
    parser = argparse.ArgumentParser(description="List the masks on which two merged GDS files differ.")
    parser.add_argument("--old", required=True, type=Path, help="merged GDS of the release on the masks")
    parser.add_argument("--new", required=True, type=Path, help="merged GDS of the fix")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--allow", nargs="*", default=[], metavar="MASK", help="masks the fix may change")
    parser.add_argument("--allow-empty", action="store_true", help="pass when nothing differs")
    parser.add_argument("--out", required=True, type=Path, help="report")
    parser.add_argument("--list", type=Path, help="masks that differ, one a line, written on a pass only")
    parser.add_argument("--layers-map", type=Path,
                        default=Path(os.environ.get("PDK_ROOT") or "/opt/pdk") / KIT_MAP,
                        help="KLayout layer properties of the kit")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args()

    # Remove a stale list first, so that a failed run never leaves one behind.
    if arguments.list and arguments.list.exists():
        arguments.list.unlink()

    start = time.monotonic()
    try:
        lines, differing, passed = compare(arguments)
    except CannotRun as error:
        write_report(arguments.out, [f"MASK LIST FAIL: cannot run: {error}"])
        print(f"mask_list: cannot run: {error}")
        return 2

    write_report(arguments.out, lines)
    if passed and arguments.list:
        arguments.list.parent.mkdir(parents=True, exist_ok=True)
        arguments.list.write_text("".join(f"{mask}\n" for mask in differing))
    print(f"mask_list: {lines[-1]} ({time.monotonic() - start:.1f} s, {arguments.out})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
