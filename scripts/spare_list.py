#!/usr/bin/env python3
# ======================================================================
# spare_list.py : list of the placed spare and tie cells
# ======================================================================
"""Write the spare and tie cells of a level, with those of its blocks.

Usage: spare_list.py --settings SETTINGS.toml --lef LEF [--lef LEF ...]
                     --def DEF --out LIST [--block INSTANCE_PATTERN=BLOCK_DEF ...] [--used LIST]

Each line holds name, cell, cluster, x and y of the placed origin (um, in
the level's coordinates) and orientation, separated by tabs. With --used,
a last column marks each spare as used by a fix or free. A block's
spares are added for every instance of the level that matches its
pattern, named INSTANCE/NAME.

Exit status: 0 when the list is written, 1 when a DEF holds no spare,
2 when an input is missing, unreadable or cannot be parsed.
"""

import argparse
import fnmatch
import re
import sys
import traceback
from pathlib import Path

from check_spares import InputError, footprint, read_def, read_lefs, read_settings

# Orientation as the matrix (a, b, c, d) that takes (x, y) to (ax + by, cx + dy)
MATRIX = {
    "N":  (1, 0, 0, 1),
    "S":  (-1, 0, 0, -1),
    "W":  (0, -1, 1, 0),
    "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ORIENT_OF = {matrix: name for name, matrix in MATRIX.items()}
BLOCK_ORIENTS = ("N", "S", "FN", "FS")


class NoSpare(Exception):
    pass


def apply(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def compose(outer, inner):
    a, b, c, d = MATRIX[outer]
    e, f, g, h = MATRIX[inner]
    return ORIENT_OF[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


def spares(design, macros, prefix):
    """Spare and tie cells of a DEF as (name, master, cluster, x0, y0, x1, y1, orient)."""
    pattern = re.compile(re.escape(prefix) + r"(.+)_(?:\d{2,}|tie\d+)$")
    cells = []
    for component in design.components.values():
        if not component.name.startswith(prefix):
            continue
        match = pattern.match(component.name)
        if not match:
            raise InputError(f"{design.path}: {component.name} does not follow the spare naming")
        if component.master not in macros:
            raise InputError(f"{design.path}: master {component.master} of {component.name} is in no LEF")
        if component.status not in ("PLACED", "FIXED"):
            raise InputError(f"{design.path}: {component.name} is not placed")
        width, height = footprint(component, macros[component.master])
        cells.append((component.name, component.master, match.group(1), component.x, component.y,
                      component.x + width, component.y + height, component.orient))
    if not cells:
        raise NoSpare(f"{design.path} holds no spare cell")
    return cells


def block_spares(instance, macros, block_design, cells):
    """Cells of a block moved into the level through one of its instances."""
    if instance.orient not in BLOCK_ORIENTS:
        raise InputError(f"block instance {instance.name} is placed {instance.orient}, "
                         f"only {', '.join(BLOCK_ORIENTS)} are handled")
    if instance.status not in ("PLACED", "FIXED"):
        raise InputError(f"block instance {instance.name} is not placed")
    width, height = macros[instance.master].size or (None, None)
    if width is None:
        raise InputError(f"block master {instance.master} has no SIZE")
    die = block_design.die
    if die is None or abs(die[0]) > 5e-4 or abs(die[1]) > 5e-4 \
            or abs(die[2] - width) > 5e-4 or abs(die[3] - height) > 5e-4:
        raise InputError(f"{block_design.path}: die area {die} is not the {width} by {height} "
                         f"of {instance.master} in its LEF")

    # The offset puts the turned block box back on the instance origin.
    matrix = MATRIX[instance.orient]
    corners = [apply(matrix, 0, 0), apply(matrix, width, height)]
    shift_x = instance.x - min(p[0] for p in corners)
    shift_y = instance.y - min(p[1] for p in corners)
    moved = []
    for name, master, cluster, x0, y0, x1, y1, orient in cells:
        (ax, ay), (bx, by) = apply(matrix, x0, y0), apply(matrix, x1, y1)
        moved.append((f"{instance.name}/{name}", master, f"{instance.name}/{cluster}",
                      min(ax, bx) + shift_x, min(ay, by) + shift_y, compose(instance.orient, orient)))
    return moved


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE_PATTERN=BLOCK_DEF")
    parser.add_argument("--used", help="file of the level's spares that a fix has taken, one a line")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        out.unlink(missing_ok=True)
        settings = read_settings(args.settings)
        prefix = settings["prefix"]
        macros = read_lefs(args.lef)
        design = read_def(args.def_path, nets=False)
        own = spares(design, macros, prefix)
        rows = sorted(((name, master, cluster, x0, y0, orient) for name, master, cluster, x0, y0, _, _, orient in own),
                      key=lambda row: natural(row[0]))

        sources, counts = [], []
        for entry in args.block:
            glob, sep, block_path = entry.partition("=")
            if not sep or not glob or not block_path:
                raise InputError(f"--block {entry}: give INSTANCE_PATTERN=BLOCK_DEF")
            block_design = read_def(block_path, nets=False)
            cells = spares(block_design, macros, prefix)
            # Standard cells can match the pattern too (the top holds tie
            # cells named u_slice3_*), so only instances of blocks are taken.
            instances = []
            for component in design.components.values():
                if not fnmatch.fnmatchcase(component.name, glob):
                    continue
                if component.master not in macros:
                    raise InputError(f"master {component.master} of {component.name} is in no LEF")
                if macros[component.master].kind == "BLOCK":
                    instances.append(component)
            if not instances:
                raise InputError(f"--block {entry}: no block instance of {args.def_path} matches {glob}")
            masters = sorted({c.master for c in instances})
            if len(masters) > 1:
                raise InputError(f"--block {entry}: {glob} matches instances of {', '.join(masters)}")
            for instance in sorted(instances, key=lambda c: natural(c.name)):
                rows += sorted(block_spares(instance, macros, block_design, cells), key=lambda row: natural(row[0]))
            sources.append(f"{glob}={block_path}")
            counts.append(f"{len(instances)} {'instance' if len(instances) == 1 else 'instances'} of {masters[0]}")
    except (InputError, OSError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 2
    except NoSpare as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    except Exception:
        traceback.print_exc()
        return 2

    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        print("spare_list: a spare name is listed twice", file=sys.stderr)
        return 2
    used = set()
    if args.used:
        try:
            used = {line.split("#", 1)[0].strip() for line in Path(args.used).read_text().splitlines()} - {""}
        except OSError as error:
            print(f"spare_list: {args.used}: {error.strerror}", file=sys.stderr)
            return 2
        unknown = sorted(used - set(names))
        if not used or unknown:
            print(f"spare_list: {args.used}: " + (f"{unknown[0]} is no spare of the list" if unknown
                                                   else "no spare is listed"), file=sys.stderr)
            return 2
    header = f"# generated by scripts/spare_list.py from {args.def_path}"
    if sources:
        header += " with blocks " + ", ".join(sources)
    if args.used:
        header += f", {len(used)} taken by a fix"
    lines = [header, "# name\tcell\tcluster\tx_um\ty_um\torient" + ("\tstate" if args.used else "")]
    lines += [f"{name}\t{master}\t{cluster}\t{round(x, 3) + 0.0:.3f}\t{round(y, 3) + 0.0:.3f}\t{orient}"
              + (("\tused" if name in used else "\tfree") if args.used else "")
              for name, master, cluster, x, y, orient in rows]
    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"spare_list: cannot write {out}: {error.strerror}", file=sys.stderr)
        return 2
    print(f"spare_list: {len(rows)} cells written to {out}" + (f" ({', '.join(counts)})" if counts else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
