#!/usr/bin/env python3
# ======================================================================
# check_drc_markers.py : top DRC markers inside the slices' SRAMs
# ======================================================================
"""Sorts the markers of a KLayout report of the top by where they lie.

A marker passes only if its category is one of --allow and it lies in
the outline of an SRAM placed inside a slice. Any other marker, a marker
whose place cannot be read, or a report without an items section fails.

Exit status: 0 every marker passes, 1 some do not, 2 the inputs could not
be read.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError("%s: no UNITS line" % path)
    scale = float(units.group(1))
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(text):
        if master in masters:
            found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def boxes(top_def, slice_def, lef_paths):
    sizes = read_lef_sizes(lef_paths)
    srams = [name for name in sizes if name.startswith("RM_IHPSG13")]
    slices = read_components(top_def, {"bdu_slice"})
    memories = read_components(slice_def, set(srams))
    if not slices or not memories:
        raise ValueError("no slice in %s or no SRAM in %s" % (top_def, slice_def))
    result = []
    for slice_name, _, slice_x, slice_y, slice_orient in slices:
        if slice_orient != "N":
            raise ValueError("slice %s is placed %s; only N is read" % (slice_name, slice_orient))
        for name, master, x, y, orient in memories:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            result.append(("%s/%s" % (slice_name, name), slice_x + x, slice_y + y,
                           slice_x + x + width, slice_y + y + height))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="KLayout marker database (.lyrdb)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAMs")
    parser.add_argument("--allow", nargs="+", required=True, help="categories that may lie in an SRAM")
    options = parser.parse_args()

    try:
        outlines = boxes(options.top_def, options.slice_def, options.lef)
        items = ElementTree.parse(options.report).getroot().find("items")
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print("NOT RUN: %s" % error)
        return 2
    if items is None:
        print("NOT RUN: %s has no items section" % options.report)
        return 2

    inside = Counter()
    by_sram = Counter()
    misses = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        value = item.findtext("values/value") or ""
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value)
        if len(numbers) < 2:
            misses.append("%s: place not read from '%s'" % (category, value))
            continue
        xs = [float(number) for number in numbers[0::2]]
        ys = [float(number) for number in numbers[1::2]]
        home = None
        for name, x1, y1, x2, y2 in outlines:
            if all(x1 <= x <= x2 for x in xs) and all(y1 <= y <= y2 for y in ys):
                home = name
                break
        if category not in options.allow or home is None:
            misses.append("%s at (%s, %s)%s" % (category, xs[0], ys[0],
                                                  "" if home else ", outside every SRAM"))
            continue
        inside[category] += 1
        by_sram[home.split("/")[0]] += 1

    total = sum(inside.values()) + len(misses)
    print("markers: %d" % total)
    for category, count in sorted(inside.items()):
        print("inside SRAMs: %-24s %d" % (category, count))
    for slice_name, count in sorted(by_sram.items()):
        print("  %-10s %d" % (slice_name, count))
    for miss in misses[:20]:
        print("MISS %s" % miss)
    if misses:
        print("FAIL: %d markers outside the allowed categories or the SRAMs" % len(misses))
        return 1
    print("PASS: every marker is an allowed category inside a slice's SRAM")
    return 0


if __name__ == "__main__":
    sys.exit(main())
