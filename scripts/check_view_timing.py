#!/usr/bin/env python3
# ======================================================================
# check_view_timing.py : Liberty view against its layout's own timing
# ======================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_marks import expected_marks, present_marks  # noqa: E402

# Timing type of the view, kind of the layout's table, and how the rise and
# fall entries are joined. Groups with an sdf_cond hold the early times.
KINDS = {
    ("setup_rising", False):  ("setup", max),
    ("setup_rising", True):   ("setup", max),
    ("hold_rising", False):   ("hold", max),
    ("hold_rising", True):    ("hold", max),
    ("rising_edge", False):   ("clock_out_max", max),
    ("rising_edge", True):    ("clock_out_min", min),
    ("combinational", False): ("through_max", max),
    ("combinational", True):  ("through_min", min),
    ("minimum_period", False): ("min_period", max),
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def cannot_run(message):
    print(f"check_view_timing: cannot run: {message}")
    sys.exit(2)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        cannot_run(f"{path} is missing or empty")
    return path.read_text(errors="replace")


# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
def view_arcs(text):
    """First table entry of every arc: zero input slew, the pin's own load."""
    arcs = defaultdict(list)
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if opened:
            pin, pin_depth = opened.group(1), depth
        elif pin and re.match(r"^timing\s*\(\s*\)\s*\{", stripped):
            timing, timing_depth = {"related": None, "type": None, "early": False, "values": {}}, depth
        elif timing is not None:
            related = re.match(r'^related_pin\s*:\s*"?([^";]+)"?', stripped)
            kind = re.match(r"^timing_type\s*:\s*(\w+)", stripped)
            if related:
                timing["related"] = related.group(1).strip()
            elif kind:
                timing["type"] = kind.group(1)
            elif stripped.startswith("sdf_cond"):
                timing["early"] = True
            group = re.match(r"^(\w+)\s*\(", stripped)
            if group and group.group(1) in TABLES:
                table = group.group(1)
            first = re.match(r'^values\s*\(\s*"\s*([-\d.eE+]+)', stripped)
            if first and table:
                timing["values"][table] = float(first.group(1))
                table = None

        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            key = (timing["type"], timing["early"])
            if key in KINDS and timing["values"]:
                kind, join = KINDS[key]
                related = timing["related"] or pin
                arcs[(kind, pin, related)].append(join(timing["values"].values()))
            timing = None
        if pin and depth <= pin_depth:
            pin = None
    joined = {}
    for (kind, pin, related), values in arcs.items():
        join = min if kind in ("clock_out_min", "through_min") else max
        joined[(kind, pin, related)] = join(values)
    return joined


def view_point(text):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
def layout_arcs(path):
    arcs = {}
    rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or set(rows[0]) != {"kind", "pin", "related", "value_ns"}:
        cannot_run(f"{path} has no arc table")
    for row in rows:
        key = (row["kind"], row["pin"], row["related"])
        value = float(row["value_ns"])
        if key in arcs:
            join = min if row["kind"] in ("clock_out_min", "through_min") else max
            value = join(value, arcs[key])
        arcs[key] = value
    return arcs


def signoff_figures(path, level):
    figures = {}
    for row in csv.DictReader(read_text(path).splitlines()):
        if row.get("name") == level:
            figures[row["figure"]] = float(row["value"])
    return figures


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare a Liberty view's arcs with its layout's timing at the same corner.")
    parser.add_argument("--view", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path, help="arc table of view_timing.tcl")
    parser.add_argument("--point", required=True, nargs=2, type=float, metavar=("VOLTAGE", "TEMPERATURE"))
    parser.add_argument("--tolerance", required=True, type=float, help="largest difference in ns")
    parser.add_argument("--libraries", nargs="+", required=True, type=Path, help="libraries the view was written with")
    parser.add_argument("--abstract", action="append", default=[], type=Path)
    parser.add_argument("--signoff", type=Path, help="run table with the level's sign-off figures")
    parser.add_argument("--level")
    parser.add_argument("--signoff-tolerance", type=float, default=0.005)
    arguments = parser.parse_args()

    text = read_text(arguments.view)
    view = view_arcs(text)
    layout = layout_arcs(arguments.layout)
    if not view:
        cannot_run(f"{arguments.view} has no timing arcs")
    name = arguments.view.name
    misses = []

    point = view_point(text)
    if point is None or abs(point[0] - arguments.point[0]) > 1e-6 or abs(point[1] - arguments.point[1]) > 1e-6:
        misses.append(f"{name}: operating point {point}, the corner has {tuple(arguments.point)}")

    # Arcs of the view against the layout
    worst = {}
    compared = 0
    bounded = []
    for key, value in sorted(view.items()):
        kind, pin, related = key
        if key not in layout and (kind + "_bounded", pin, related) in layout:
            bounded.append(f"{related} -> {pin}")
            continue
        if key not in layout:
            misses.append(f"{name}: {kind} {related} -> {pin} has no path in the layout")
            continue
        compared += 1
        difference = value - layout[key]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, pin, related)
        if abs(difference) > arguments.tolerance:
            misses.append(f"{name}: {kind} {related} -> {pin} is {value:.5f} ns, "
                          f"the layout has {layout[key]:.5f} ns ({difference:+.5f})")
    for key in sorted(set(layout) - set(view)):
        kind, pin, related = key
        if kind.endswith("_bounded"):
            continue
        misses.append(f"{name}: {kind} {related} -> {pin} of the layout has no arc in the view")

    print(f"{name}: {compared} arcs compared with the layout, tolerance {arguments.tolerance:.3f} ns")
    for kind in sorted(worst):
        difference, pin, related = worst[kind]
        count = sum(1 for key in view if key[0] == kind)
        print(f"  {kind:<14} {count:4d} arcs, largest difference {difference:+.5f} ns ({related} -> {pin})")
    if bounded:
        print(f"  not compared   {len(bounded):4d} arcs whose layout paths a max-delay exception bounds: {', '.join(bounded)}")

    # Marks of the models it rests on
    expected = expected_marks(tuple(arguments.point), arguments.libraries,
                              {path.resolve() for path in arguments.abstract})
    present = present_marks(text)
    for mark in expected:
        if mark not in present:
            misses.append(f"{name}: no mark '{mark}'")
    for mark in present:
        if mark not in expected:
            misses.append(f"{name}: mark '{mark}' names no library it was written with")
    print(f"  marks          {len(present):4d} present, {len(expected)} expected")

    # Sign-off figures of the level
    if arguments.signoff:
        figures = signoff_figures(arguments.signoff, arguments.level)
        periods = [value for (kind, _, _), value in view.items() if kind == "min_period"]
        if "setup_slack_ns" not in figures or "period_ns" not in figures:
            cannot_run(f"{arguments.signoff} has no setup_slack_ns or period_ns of {arguments.level}")
        if not periods:
            misses.append(f"{name}: no minimum period to compare with the sign-off figures")
        else:
            implied = figures["period_ns"] - max(periods)
            difference = implied - figures["setup_slack_ns"]
            print(f"  sign-off       setup slack {figures['setup_slack_ns']:.5f} ns, "
                  f"view {implied:.5f} ns ({difference:+.5f}, tolerance {arguments.signoff_tolerance:.3f})")
            if abs(difference) > arguments.signoff_tolerance:
                misses.append(f"{name}: minimum period leaves {implied:.5f} ns of setup slack, "
                              f"the sign-off run of {arguments.level} has {figures['setup_slack_ns']:.5f} ns")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
