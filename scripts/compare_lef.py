#!/usr/bin/env python3
# ======================================================================
# compare_lef.py : two abstracts of one block, pins and outline
# ======================================================================
"""Compares the macro name, size, pins (direction, use, shapes) and
obstruction layers of two LEF abstracts. Exit 0 when name, size and every
pin are equal, 1 when one differs, 2 when a file cannot be read.
Obstructions and antenna figures are reported and not judged."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_shapes import LayoutError, lef_macro, read  # noqa: E402


def antenna(path):
    """Antenna statements of each pin, as text."""
    figures = {}
    body = read(path)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        figures[pin.group(1)] = sorted(re.findall(r"^\s*(ANTENNA\w+\s+[^;]+);", pin.group(2), re.M))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        old, new = lef_macro(args.old), lef_macro(args.new)
        old_antenna, new_antenna = antenna(args.old), antenna(args.new)
    except LayoutError as error:
        print(f"compare_lef: cannot run: {error}")
        return 2

    misses = []
    if old["name"] != new["name"]:
        misses.append(f"macro {old['name']} against {new['name']}")
    if old["size"] != new["size"]:
        misses.append(f"size {old['size'][0]} x {old['size'][1]} against {new['size'][0]} x {new['size'][1]}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            misses.append(f"pin {name} only in {args.old}")
        elif name not in old["pins"]:
            misses.append(f"pin {name} only in {args.new}")
        elif old["pins"][name] != new["pins"][name]:
            misses.append(f"pin {name} differs in direction, use or shapes")
    antenna_changed = [name for name in sorted(set(old_antenna) & set(new_antenna))
                       if old_antenna[name] != new_antenna[name]]
    old_layers = sorted({layer for layer, *_ in old["obstructions"]})
    new_layers = sorted({layer for layer, *_ in new["obstructions"]})

    print(f"macro {new['name']}, size {new['size'][0]} x {new['size'][1]} um, {len(new['pins'])} pins")
    print(f"obstruction layers: {' '.join(old_layers)} against {' '.join(new_layers)}"
          f"{' (equal)' if old_layers == new_layers else ''}, not judged")
    print(f"pins with other antenna figures: {len(antenna_changed)}"
          f"{', such as ' + ' '.join(antenna_changed[:5]) if antenna_changed else ''}, not judged")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"compare_lef: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
