#!/usr/bin/env python3
# ======================================================================
# check_abstract.py : LEF abstract and pin files against the final DEF
# ======================================================================

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_shapes import SUPPLY_USES, LayoutError, block_straps, def_layout, lef_macro  # noqa: E402

GRID = 0.001
STRAP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


def same(a, b):
    return all(abs(x - y) <= GRID / 2 for x, y in zip(a, b))


def key(rect):
    return tuple(round(value, 3) for value in rect)


# ----------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------
def signal_misses(lef, layout):
    misses = []
    lef_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    def_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"LEF: no pin {name} of the DEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"LEF: pin {name} is not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            misses.append(f"LEF: {name} is {ours['direction']}, the DEF has {theirs['direction']}")
        wanted = sorted((layer, key(rect)) for layer, rect in theirs["shapes"])
        found = sorted((layer, key(rect)) for layer, rect in ours["shapes"])
        if wanted != found:
            shown = ", ".join(f"{layer} {rect}" for layer, rect in found) or "no shape"
            expected = ", ".join(f"{layer} {rect}" for layer, rect in wanted) or "no shape"
            misses.append(f"LEF: {name} has {shown}, the DEF has {expected}")
    return misses, len(def_pins)


# ----------------------------------------------------------------------
# Supply pins and straps
# ----------------------------------------------------------------------
def regions(layout, blocks):
    """The outline split into the top's own area and one region a block."""
    named = []
    for placement in layout["placements"]:
        width, height = blocks[placement["master"]]["size"]
        x, y = placement["origin"]
        named.append((placement["instance"], (x, y, x + width, y + height)))
    return named


def region_of(rect, named):
    middle_x = (rect[0] + rect[2]) / 2
    middle_y = (rect[1] + rect[3]) / 2
    for name, box in named:
        if box[0] <= middle_x <= box[2] and box[1] <= middle_y <= box[3]:
            return name
    return "top"


def supply_misses(lef, layout, blocks, report):
    misses = []
    expected = defaultdict(set)
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLY_USES:
            for layer, rect in pin["shapes"]:
                expected[name].add((layer, key(rect)))
    for net, rects in block_straps(layout["placements"], blocks, STRAP_LAYER).items():
        for rect in rects:
            expected[net].add((STRAP_LAYER, key(rect)))

    found = defaultdict(set)
    for name, pin in lef["pins"].items():
        if pin["use"] in SUPPLY_USES:
            for layer, rect in pin["shapes"]:
                found[name].add((layer, key(rect)))

    for net in sorted(set(expected) | set(found)):
        for layer, rect in sorted(expected[net] - found[net]):
            misses.append(f"LEF: supply {net} lacks {layer} {rect} of the layout")
        for layer, rect in sorted(found[net] - expected[net]):
            misses.append(f"LEF: supply {net} has {layer} {rect}, which the layout lacks")
        layers = {layer for layer, _ in found[net]}
        if layers - {STRAP_LAYER}:
            misses.append(f"LEF: supply {net} has shapes on {', '.join(sorted(layers - {STRAP_LAYER}))}")

    # Straps of one net, full height of their region, stand on one pitch
    named = regions(layout, blocks)
    heights = {name: box[3] - box[1] for name, box in named}
    heights["top"] = layout["die"][3] - layout["die"][1]
    for net in sorted(found):
        columns = defaultdict(list)
        for layer, rect in found[net]:
            region = region_of(rect, named)
            if layer == STRAP_LAYER and rect[3] - rect[1] >= 0.9 * heights[region]:
                columns[region].append((rect[0] + rect[2]) / 2)
        if not columns:
            misses.append(f"LEF: supply {net} has no full-height {STRAP_LAYER} strap")
        for region in ["top"] + [name for name, _ in named]:
            xs = sorted(set(round(x, 3) for x in columns.get(region, [])))
            if region != "top" and not xs:
                misses.append(f"LEF: supply {net} has no strap over {region}")
                continue
            steps = sorted(set(round(b - a, 3) for a, b in zip(xs, xs[1:])))
            report.append(f"  {net:<4} {region:<9} {len(xs):3d} straps, pitch {', '.join(f'{step:g}' for step in steps) or '-'} um")
            if len(steps) > 1 and region != "top":
                misses.append(f"LEF: {net} straps over {region} are not on one pitch ({', '.join(f'{step:g}' for step in steps)} um)")
    return misses


# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------
def obstruction_misses(lef, layout):
    misses = []
    die = layout["die"]
    covered = defaultdict(list)
    for layer, rect in lef["obstructions"]:
        covered[layer].append(rect)
    for layer in sorted(layout["layers"] - {CHIP_LAYER}):
        if not any(same(rect, die) for rect in covered.get(layer, [])):
            misses.append(f"LEF: {layer}, which the layout uses, is not obstructed over the outline")
    for layer in sorted(covered):
        if layer not in layout["layers"]:
            misses.append(f"LEF: obstruction on {layer}, which the layout does not use")
    shapes = [layer for layer, _ in lef["obstructions"]] + \
             [layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]]
    if CHIP_LAYER in shapes:
        misses.append(f"LEF: shapes on {CHIP_LAYER}, which the chip keeps")
    if not same((0, 0) + lef["size"], die):
        misses.append(f"LEF: size {lef['size'][0]:g} x {lef['size'][1]:g}, the DEF outline is {die}")
    return misses, sorted(covered)


# ----------------------------------------------------------------------
# Pin-order files
# ----------------------------------------------------------------------
def pin_file_misses(paths, layout):
    misses = []
    listed = defaultdict(list)
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            misses.append(f"{path.name}: missing or empty")
            continue
        rows = list(csv.DictReader(path.read_text().splitlines()))
        columns = {"order", "name", "direction", "layer", "x_um", "y_um", "width_um"}
        if not rows or not columns <= set(rows[0]):
            misses.append(f"{path.name}: no columns {', '.join(sorted(columns))}")
            continue
        orders = [int(row["order"]) for row in rows]
        if orders != list(range(1, len(rows) + 1)):
            misses.append(f"{path.name}: order is not 1 to {len(rows)} down the file")
        along = [float(row["x_um"]) for row in rows]
        if len({round(float(row["y_um"]), 3) for row in rows}) > len({round(x, 3) for x in along}):
            along = [float(row["y_um"]) for row in rows]
        if along != sorted(along):
            misses.append(f"{path.name}: pins are not listed in order along the edge")
        for row in rows:
            name = row["name"]
            listed[name].append(path.name)
            pin = layout["pins"].get(name)
            if pin is None or not pin["shapes"]:
                misses.append(f"{path.name}: {name} is not a placed pin of the DEF")
                continue
            layer, rect = pin["shapes"][0]
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            if row["direction"] != pin["direction"]:
                misses.append(f"{path.name}: {name} is {row['direction']}, the DEF has {pin['direction']}")
            if row["layer"] != layer:
                misses.append(f"{path.name}: {name} is on {row['layer']}, the DEF has {layer}")
            if not same((float(row["x_um"]), float(row["y_um"])), centre):
                misses.append(f"{path.name}: {name} at ({row['x_um']}, {row['y_um']}), "
                              f"the DEF has ({centre[0]:.3f}, {centre[1]:.3f})")
    signals = {name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
    for name in sorted(signals - set(listed)):
        misses.append(f"pin files: {name} of the DEF is in none")
    for name, files in sorted(listed.items()):
        if len(files) > 1:
            misses.append(f"pin files: {name} is listed {len(files)} times")
    return misses, sum(len(files) for files in listed.values())


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract and pin-order files against the final DEF.")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--block", action="append", default=[], type=Path, help="abstract of a block that the DEF places")
    parser.add_argument("--pins", nargs="*", default=[], type=Path, help="pin-order files written from the DEF")
    arguments = parser.parse_args()

    try:
        blocks = {macro["name"]: macro for macro in (lef_macro(path) for path in arguments.block)}
        lef = lef_macro(arguments.lef)
        layout = def_layout(arguments.def_file, masters=tuple(blocks))
    except LayoutError as error:
        print(f"check_abstract: cannot run: {error}")
        return 2
    if arguments.block and not layout["placements"]:
        print(f"check_abstract: cannot run: {arguments.def_file} places none of {', '.join(blocks)}")
        return 2

    name = arguments.lef.name
    report = []
    misses, signals = signal_misses(lef, layout)
    misses += supply_misses(lef, layout, blocks, report)
    obstruction, layers = obstruction_misses(lef, layout)
    misses += obstruction
    print(f"{name}: {signals} signal pins against {arguments.def_file.name}, obstructions on {', '.join(layers)}")
    print("\n".join(report))
    if arguments.pins:
        pin_misses, rows = pin_file_misses(arguments.pins, layout)
        misses += pin_misses
        print(f"pin files: {rows} rows in {len(arguments.pins)} files against {arguments.def_file.name}")

    for miss in misses:
        print(f"MISS {name}: {miss}" if not miss.startswith(("pin files", "pins_")) else f"MISS {miss}")
    print(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
