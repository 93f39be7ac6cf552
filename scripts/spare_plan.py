#!/usr/bin/env python3
# ======================================================================
# spare_plan.py : spare-cell clusters of a level and their netlist
# ======================================================================
"""Plan the spare cells of one level from its settings file.

The settings (a TOML file beside the level's layout scripts) give the
cluster's mix, the tie cell, the logic regions, the reach and the cluster
targets. This script has two modes.

  clusters   work out cluster targets and print them as TOML [[cluster]]
             tables, to be pasted into the settings with the command line
             that made them:
               --grid NAME NX NY   an NX by NY grid of targets at the
                                   centres of equal cells of region NAME
               --row NAME N        N targets along the middle of region
                                   NAME, at the centres of equal lengths
               --cover K --def D   K targets that reach the centres of the
                                   standard cells of the regions in the
                                   DEF D (sizes from --lef), by a
                                   minimax (k-centre) search in the
                                   Manhattan metric from farthest-first
                                   starts, each target kept on a free site
                                   away from the level's placement
                                   blockages (--seed, --restarts, --step)
  netlist    expand the settings' clusters into the spare and tie cells
             and their tie nets, one line each, for the layout stage:
               cluster NAME X Y
               tie     INSTANCE MASTER OUTPUT_PIN NET
               spare   INSTANCE MASTER PIN=NET ...
             Input pins come from the standard-cell LEF (every pin whose
             DIRECTION is INPUT). Each tie drives at most max_loads pins.

Names: spare cells are PREFIX<cluster>_<nn>, ties PREFIX<cluster>_tie<k>,
tie nets PREFIX<cluster>_lo<k>, so that 'PREFIX*' finds every cell that
the spare stage adds.

Exit status 0 on success, 2 on bad input.
"""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(2)


def read_settings(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    for key in ("prefix", "reach_um", "tie", "mix", "region"):
        if key not in settings:
            fail(f"{path}: no '{key}'")
    return settings


def lef_inputs(path):
    """Input pins of every macro in a LEF, in the order of the file."""
    pins = {}
    macro = pin = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = []
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            if words[1] == "INPUT":
                pins[macro].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return pins


def region_box(settings, name):
    for region in settings["region"]:
        if region["name"] == name:
            return region["box"]
    fail(f"no region {name}")


# ----------------------------------------------------------------------
# Cluster targets
# ----------------------------------------------------------------------
def grid_targets(box, nx, ny):
    x0, y0, x1, y1 = box
    px, py = (x1 - x0) / nx, (y1 - y0) / ny
    return [(x0 + (i + 0.5) * px, y0 + (j + 0.5) * py) for j in range(ny) for i in range(nx)]


def row_targets(box, count):
    x0, y0, x1, y1 = box
    pitch = (x1 - x0) / count
    return [(x0 + (i + 0.5) * pitch, (y0 + y1) / 2) for i in range(count)]


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_cells(path, boxes, exclude, sizes=None):
    """Centres of the standard cells of a DEF inside the boxes."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    blockages = []
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for match in re.finditer(r"- PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(1)):
            if not match.group(1):
                blockages.append(tuple(int(v) / units for v in match.groups()[1:]))
    cells = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
        master = match.group(2)
        if any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in exclude):
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if sizes is not None:
            # Macros are not in the standard-cell LEF and need no spare
            if master not in sizes:
                continue
            orient = match.group(5)
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = x + width / 2, y + height / 2
        if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
            cells.append((x, y))
    return cells, blockages


def cover_targets(settings, def_path, lef_path, count, seed, restarts, margin, step):
    import numpy as np

    boxes = [region["box"] for region in settings["region"]]
    cells, blockages = def_cells(def_path, boxes, settings.get("exclude", []), lef_sizes(lef_path))
    if not cells:
        fail(f"{def_path}: no standard cell in the regions")
    points = np.array(cells)
    candidates = []
    for box in boxes:
        x0, y0, x1, y1 = box
        for x in np.arange(x0 + step, x1 - step / 2, step):
            for y in np.arange(y0 + step, y1 - step / 2, step):
                if not any(b[0] - margin <= x <= b[2] + margin and b[1] - margin <= y <= b[3] + margin for b in blockages):
                    candidates.append((x, y))
    candidates = np.array(candidates)
    rng = np.random.default_rng(seed)

    def snap(point):
        distance = np.abs(candidates[:, 0] - point[0]) + np.abs(candidates[:, 1] - point[1])
        return candidates[np.argmin(distance)]

    def distances(centres):
        return np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])

    best = None
    for _ in range(restarts):
        centres = [points[rng.integers(len(points))]]
        for _ in range(count - 1):
            near = distances(np.array(centres)).min(axis=1)
            centres.append(points[np.argmax(near)])
        centres = np.array([snap(c) for c in centres], float)
        for _ in range(60):
            owner = np.argmin(distances(centres), axis=1)
            for index in range(count):
                mine = points[owner == index]
                if not len(mine):
                    continue
                u, v = mine[:, 0] + mine[:, 1], mine[:, 0] - mine[:, 1]
                uc, vc = (u.min() + u.max()) / 2, (v.min() + v.max()) / 2
                centres[index] = snap(((uc + vc) / 2, (uc - vc) / 2))
        worst = distances(centres).min(axis=1).max()
        if best is None or worst < best[0]:
            best = (worst, centres.copy())
    worst, centres = best
    order = sorted(range(count), key=lambda i: (round(centres[i][1], 2), round(centres[i][0], 2)))
    return [tuple(centres[i]) for i in order], worst, len(cells)


def print_clusters(targets, first, note):
    print(f"# {note}")
    for index, (x, y) in enumerate(targets):
        print(f'[[cluster]]\nname = "c{first + index:02d}"\nat   = [{x:.2f}, {y:.2f}]\n')


# ----------------------------------------------------------------------
# Netlist of the spares
# ----------------------------------------------------------------------
def netlist(settings, lef_path, out):
    inputs = lef_inputs(lef_path)
    prefix = settings["prefix"]
    tie = settings["tie"]
    if tie["master"] not in inputs:
        fail(f"tie master {tie['master']} is not in {lef_path}")
    clusters = settings.get("cluster", [])
    if not clusters:
        fail("the settings give no [[cluster]]")
    names = set()
    lines = []
    for cluster in clusters:
        name = cluster["name"]
        if name in names:
            fail(f"cluster {name} given twice")
        names.add(name)
        x, y = cluster["at"]
        lines.append(f"cluster {name} {x:.3f} {y:.3f}")
        pins = []
        index = 0
        for entry in settings["mix"]:
            master = entry["master"]
            if master not in inputs:
                fail(f"mix master {master} is not in {lef_path}")
            if not inputs[master]:
                fail(f"mix master {master} has no input pin")
            for _ in range(int(entry["count"])):
                pins.append((f"{prefix}{name}_{index:02d}", master, inputs[master]))
                index += 1
        loads = sum(len(p[2]) for p in pins)
        ties = -(-loads // int(tie["max_loads"]))
        for k in range(ties):
            lines.append(f"tie {prefix}{name}_tie{k} {tie['master']} {tie['pin']} {prefix}{name}_lo{k}")
        slot = 0
        for instance, master, pin_names in pins:
            fields = []
            for pin in pin_names:
                fields.append(f"{pin}={prefix}{name}_lo{slot // int(tie['max_loads'])}")
                slot += 1
            lines.append(f"spare {instance} {master} " + " ".join(fields))
    with open(out, "w") as handle:
        handle.write("# spare cells, generated by scripts/spare_plan.py netlist from the level's settings\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["clusters", "netlist"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", help="standard-cell LEF (netlist)")
    parser.add_argument("--out", help="output file (netlist)")
    parser.add_argument("--grid", nargs=3, action="append", default=[], metavar=("REGION", "NX", "NY"))
    parser.add_argument("--row", nargs=2, action="append", default=[], metavar=("REGION", "N"))
    parser.add_argument("--cover", type=int)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=40)
    parser.add_argument("--margin", type=float, default=8.0, help="distance of a target from a blockage")
    parser.add_argument("--step", type=float, default=10.0, help="pitch of the candidate targets")
    args = parser.parse_args()
    settings = read_settings(args.settings)

    if args.mode == "netlist":
        if not args.lef or not args.out:
            fail("netlist needs --lef and --out")
        netlist(settings, args.lef, args.out)
        return 0

    first = 0
    for region, nx, ny in args.grid:
        targets = grid_targets(region_box(settings, region), int(nx), int(ny))
        print_clusters(targets, first, f"region {region}: grid of {nx} by {ny}")
        first += len(targets)
    for region, count in args.row:
        targets = row_targets(region_box(settings, region), int(count))
        print_clusters(targets, first, f"region {region}: row of {count}")
        first += len(targets)
    if args.cover:
        if not args.def_path:
            fail("--cover needs --def")
        if not args.lef:
            fail("--cover needs --lef")
        targets, worst, cells = cover_targets(settings, args.def_path, args.lef, args.cover, args.seed, args.restarts,
                                              args.margin, args.step)
        print_clusters(targets, first, f"cover of {cells} cells by {args.cover} targets, "
                                       f"farthest cell centre {worst:.1f} um from its target")
        first += len(targets)
    if not first:
        fail("clusters needs --grid, --row or --cover")
    return 0


if __name__ == "__main__":
    sys.exit(main())
