#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py : floorplan rules of the top and the slice
# ======================================================================
"""Check a placed or floorplan DEF of bdu or bdu_slice against the plan.

Usage: check_floorplan.py --level top|slice --config CONFIG.mk --limits LIMITS.toml
                          --lef LEF... [--stage floorplan|placed] [--target 0.62]
                          [--spares PREFIX] DEF

Exit status: 0 when every rule holds, 1 when one misses (each miss is
named on a line of its own), 2 when an input is missing or unreadable,
so that a check that could not run never passes.
"""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SCAN_FLOP   = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP  = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dfbbp|dfbbpq|sdfbbp)_")
LOCKUP      = re.compile(r"^sg13g2_dllrq_")
PASS_CELL   = re.compile(r"^sg13g2_(buf|dlygate\w*|clkbuf|inv|clkinv)_")
CHANNEL_OK  = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|tiehi|tielo|antennanp|fill|decap)")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLACEMENT_MARGIN = 0.08   # cells added by placement repair above the starting utilization
OUTLINE_WINDOW   = 0.01   # a slice's starting utilization lies within a point of the target
PLAN_HUB_WIDTH   = 417.12 # two turned SRAMs with their keep-outs and a 130 um logic column
ROW_HEIGHT       = 3.78
MAX_SLICE_GAP    = 20.0
MAX_CHANNEL      = 20.0
SAMPLE_STEP      = 2.0


def fail_to_run(message):
    print(f"check_floorplan: cannot run: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_config(path):
    if not path.is_file():
        fail_to_run(f"flow settings {path} are missing")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_goal(path, figure):
    if not path.is_file():
        fail_to_run(f"limits {path} are missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail_to_run(f"{path} cannot be read: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return float(goal["max"])
    fail_to_run(f"{path} sets no maximum for {figure}")


def union_area(boxes):
    """Area covered by axis-parallel boxes, overlaps counted once."""
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def clip(box, region):
    return (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail_to_run(f"LEF {path} is missing")
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
                if rects:
                    pins[pin] = rects
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    if not path.is_file():
        fail_to_run(f"DEF {path} is missing")
    text = path.read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail_to_run(f"{path} holds no design")
    scale = float(units.group(1))
    design = {"scale": scale, "text": text,
              "die": tuple(int(v) / scale for v in die.groups()),
              "components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if match:
            design["components"][match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
                "orient": place.group(4) if place else None}

    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if name and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            design["pins"][name.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None}

    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+ ROUTED")[0]
        design["nets"][name.group(1).replace("\\", "")] = [
            (comp.replace("\\", ""), pin.replace("\\", "")) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        soft = "+ SOFT" in entry or "+ PARTIAL" in entry
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            design["blockages"].append((tuple(int(v) / scale for v in rect), soft))

    for row in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row)
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    return design


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def footprint(component, macros, default=(0.0, 0.0)):
    width, height = macros.get(component["master"], {}).get("size", default)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def transform(point, size, orient):
    """A point of a master in the instance's frame, relative to its placed corner."""
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(point, box):
    return box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6


def core_box(design):
    if not design["rows"]:
        return design["die"]
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 3.78)


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

class Checker:
    def __init__(self, args):
        self.args = args
        self.misses = []
        self.notes = []
        self.config = read_config(Path(args.config))
        self.macros = read_lefs(args.lef)
        self.design = read_def(Path(args.def_file))
        self.components = self.design["components"]
        self.core = core_box(self.design)
        self.die_goal = read_goal(Path(args.limits), "die_area_um2")

    def miss(self, rule, text):
        self.misses.append(f"MISS {rule}: {text}")

    def note(self, text):
        self.notes.append(text)

    def setting(self, name, default=None):
        value = self.config.get(name, default)
        if value is None:
            fail_to_run(f"{self.args.config} does not set {name}")
        return value

    def blocks(self):
        found = {}
        for name, component in self.components.items():
            macro = self.macros.get(component["master"])
            if macro and macro["class"] == "BLOCK" and component["at"]:
                found[name] = component
        if not found:
            fail_to_run("the DEF holds no placed macro, or no LEF describes them")
        return found

    def cell_boxes(self):
        for name, component in self.components.items():
            macro = self.macros.get(component["master"])
            if component["at"] and macro and macro["class"] != "BLOCK":
                yield name, component, footprint(component, self.macros)

    # Utilization of each partition
    def cell_area(self, region=None, spares=True):
        """Standard-cell area, fill aside; with a region, of the placed cells centred in it."""
        area = 0.0
        unknown = set()
        for name, component in self.components.items():
            if not spares and self.args.spares and name.startswith(self.args.spares):
                continue
            macro = self.macros.get(component["master"])
            if macro is None:
                unknown.add(component["master"])
                continue
            if macro["class"] == "BLOCK" or component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            if region is not None and component["at"] is not None:
                box = footprint(component, self.macros)
                if not inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), region):
                    continue
            area += macro["size"][0] * macro["size"][1]
        if unknown:
            fail_to_run(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        return area

    def free_area(self, region):
        """Region less the macros and their keep-outs that fall in it."""
        halo = self.halos()
        taken = []
        for name, component in self.blocks().items():
            box = footprint(component, self.macros)
            grown = (box[0] - halo[name][0], box[1] - halo[name][1], box[2] + halo[name][2], box[3] + halo[name][3])
            taken.append(clip(grown, region))
        return (region[2] - region[0]) * (region[3] - region[1]) - union_area(taken)

    def hub_region(self):
        slices = [c for c in self.blocks().values() if c["master"] == "bdu_slice"]
        if not slices:
            return None
        west = min(c["at"][0] for c in slices)
        return (self.core[0], self.core[1], west, self.core[3])

    def utilization(self):
        if self.args.level == "top":
            region = self.hub_region()
            if region is None:
                self.miss("utilization", "no slice found to bound the hub")
                return
            name, rule = "hub", "ceiling"
            # Before placement every cell of this level belongs to the hub.
            cells = self.cell_area(region if self.args.stage == "placed" else None)
        else:
            region = self.core
            name, rule = "slice", "window"
            cells = self.cell_area()
        free = self.free_area(region)
        value = cells / free if free > 0 else math.inf
        target = self.args.target
        if self.args.stage == "placed":
            low, high = 0.0, target + PLACEMENT_MARGIN
        elif rule == "window" and self.args.fixed_outline:
            # A speed grade in another grade's outline: the window belongs
            # to the floorplan that set the outline, so the starting
            # utilization is a figure here.
            self.note(f"{name} utilization {value:.3f} at {self.args.stage} ({cells:.0f} um2 of cells in {free:.0f} um2 "
                      f"of free core), a figure in the fixed outline: {self.args.fixed_outline}")
            low, high = None, None
        elif rule == "window":
            low, high = target - OUTLINE_WINDOW, target + OUTLINE_WINDOW
        else:
            low, high = 0.0, target
        if low is not None:
            self.note(f"{name} utilization {value:.3f} at {self.args.stage} ({cells:.0f} um2 of cells in {free:.0f} um2 "
                      f"of free core), allowed {low:.2f} to {high:.2f}")
        if low is not None and not low <= value <= high:
            self.miss("utilization", f"{name} at {value:.3f}, outside {low:.2f} to {high:.2f} (target {target:.2f})")
        # Spares are added after placement, so the placer's density need
        # only hold the other cells.
        placed = value
        if self.args.spares:
            placed = self.cell_area(region if self.args.level == "top" else None, spares=False) / free
            self.note(f"{name} utilization {placed:.3f} without the spares ({self.args.spares}*)")
        density = float(self.setting("PLACE_DENSITY"))
        if density < placed and rule == "window" and self.args.final:
            # Repair after placement adds cells above the placer's density,
            # which is held at the placed stage
            self.note(f"PLACE_DENSITY {density} is below the final utilization {placed:.3f}, a figure at the final "
                      f"stage; the placer's density is judged on the placed layout")
        elif density < placed:
            self.miss("utilization", f"PLACE_DENSITY {density} is below the utilization {placed:.3f}")

    # Outline
    def outline(self):
        die = self.design["die"]
        area = (die[2] - die[0]) * (die[3] - die[1])
        self.note(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {area:.0f} um2, goal at most {self.die_goal:.0f}")
        if area > self.die_goal + 1e-6:
            self.miss("die area", f"{area:.0f} um2 over the goal of {self.die_goal:.0f} um2")
        if self.args.level != "top":
            return
        region = self.hub_region()
        if region is None:
            return
        width = region[2] - region[0]
        setting = float(self.setting("HUB_WIDTH"))
        self.note(f"hub {width:.2f} um wide, plan {PLAN_HUB_WIDTH:.2f} um")
        if width > PLAN_HUB_WIDTH + 1e-6:
            self.miss("hub width", f"{width:.2f} um, the plan's hub is {PLAN_HUB_WIDTH:.2f} um")
        if abs(width - setting) > 1e-3:
            self.miss("hub width", f"{width:.2f} um as placed, HUB_WIDTH sets {setting:.2f} um")

    # Keep-outs
    def halos(self):
        """Halo of each macro: left, bottom, right, top, in microns."""
        result = {}
        for name, component in self.blocks().items():
            if self.args.level == "top" and component["master"] == "bdu_slice":
                side = float(self.setting("SLICE_HALO"))
                result[name] = (side, 0.0, side, side)
            elif self.args.level == "top":
                side = float(self.setting("SRAM_HALO"))
                result[name] = (side, side, side, side)
            else:
                side = float(self.setting("SLICE_EDGE_HALO"))
                result[name] = (side, side, side, side)
        return result

    def keep_outs(self):
        hard = [box for box, soft in self.design["blockages"] if not soft]
        every = [box for box, soft in self.design["blockages"]]
        core = self.core
        for name, halo in self.halos().items():
            box = footprint(self.components[name], self.macros)
            ring = (max(core[0], box[0] - halo[0]), max(core[1], box[1] - halo[1]),
                    min(core[2], box[2] + halo[2]), min(core[3], box[3] + halo[3]))
            for cell, component, cell_box in self.cell_boxes():
                if not overlaps(cell_box, ring):
                    continue
                centre = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
                # Under a soft keep-out only buffers and ties may stand
                if CHANNEL_OK.match(component["master"]) and not any(inside(centre, b) for b in hard):
                    continue
                self.miss("keep-out", f"{cell} ({component['master']}) lies within the halo of {name}")
                break
            uncovered = self.ring_gaps(box, ring, every)
            if uncovered:
                self.miss("keep-out", f"the halo of {name} has no placement blockage at {uncovered}")

    @staticmethod
    def ring_gaps(box, ring, blockages):
        points = []
        for edge in ("west", "east", "south", "north"):
            if edge == "west" and ring[0] < box[0]:
                x = (ring[0] + box[0]) / 2
                points += [(x, ring[1] + t) for t in frange(0, ring[3] - ring[1])]
            if edge == "east" and ring[2] > box[2]:
                x = (ring[2] + box[2]) / 2
                points += [(x, ring[1] + t) for t in frange(0, ring[3] - ring[1])]
            if edge == "south" and ring[1] < box[1]:
                y = (ring[1] + box[1]) / 2
                points += [(ring[0] + t, y) for t in frange(0, ring[2] - ring[0])]
            if edge == "north" and ring[3] > box[3]:
                y = (ring[3] + box[3]) / 2
                points += [(ring[0] + t, y) for t in frange(0, ring[2] - ring[0])]
        for point in points:
            if not any(inside(point, blockage) for blockage in blockages):
                return f"({point[0]:.1f}, {point[1]:.1f})"
        return None

    # Pin sides
    def pin_side(self, name, pin):
        if pin["at"] is None:
            return None
        x, y = pin["at"]
        die = self.design["die"]
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        return min(distances, key=distances.get)

    def pin_sides(self):
        if self.args.level == "top":
            rules = [("S", r"^bf_"), ("N", r"^det_"),
                     ("W", r"^(clk|pclk|scan_clk|rst_n|presetn|scan_en|test_mode|scan_in\[)"), ("W", r"^apb_"),
                     ("E", r"^scan_out\[")]
        else:
            rules = [("W", r"^(bc_in_|cfg_in_|res_out_|scan_in\[)"), ("E", r"^(bc_out_|cfg_out_|res_in_|scan_out\[)"),
                     ("S", r"^(clk|rst_n|scan_en|test_mode)$")]
        for name, pin in sorted(self.design["pins"].items()):
            wanted = [side for side, pattern in rules if re.match(pattern, name)]
            if not wanted:
                self.miss("pin side", f"{name} belongs to no interface of the plan")
                continue
            side = self.pin_side(name, pin)
            if side is None and self.args.stage == "floorplan":
                unplaced = getattr(self, "unplaced", 0) + 1
                self.unplaced = unplaced
                continue
            if side is None:
                self.miss("pin side", f"{name} is not placed")
            elif side != wanted[0]:
                self.miss("pin side", f"{name} is on the {side} edge, the plan puts it {wanted[0]}")
        if getattr(self, "unplaced", 0):
            self.note(f"{self.unplaced} pins are not placed yet; the flow places them with the cells")
        if self.args.level == "top":
            self.hub_pins()
        else:
            self.twin_pins()

    def hub_pins(self):
        slices = [c for c in self.blocks().values() if c["master"] == "bdu_slice"]
        if not slices:
            self.miss("pin side", "no slice found to bound the hub")
            return
        hub_east = min(c["at"][0] for c in slices)
        srams = {}
        for name, component in self.blocks().items():
            if "u_calib" in name or "u_detbuf" in name:
                srams["calib" if "u_calib" in name else "detbuf"] = footprint(component, self.macros)
        halo = float(self.setting("SRAM_HALO"))
        for name, pin in sorted(self.design["pins"].items()):
            if pin["at"] is None:
                continue
            x, y = pin["at"]
            if re.match(r"^(bf_|det_)", name) and x > hub_east:
                self.miss("pin side", f"{name} lies east of the hub, at x = {x:.1f} um")
            if "calib" in srams and re.match(r"^(bf_|det_)", name) and x < srams["calib"][2] + halo - 1e-6:
                self.miss("pin side", f"{name} at x = {x:.1f} um lies west of the calibration table's pin edge")
            if "detbuf" in srams and name.startswith("det_") and x > srams["detbuf"][0] - halo + 1e-6:
                self.miss("pin side", f"{name} at x = {x:.1f} um lies over the detection buffer")
            if "calib" in srams and self.pin_side(name, pin) == "W" and y > srams["calib"][1] - halo + 1e-6:
                self.miss("pin side", f"{name} at y = {y:.1f} um lies beside the calibration table, not below it")

    def twin_pins(self):
        pairs = [("bc_in_", "bc_out_"), ("cfg_in_", "cfg_out_"), ("res_out_", "res_in_"), ("scan_in", "scan_out")]
        pins = self.design["pins"]
        for west, east in pairs:
            for name, pin in pins.items():
                if not name.startswith(west):
                    continue
                twin = east + name[len(west):]
                other = pins.get(twin)
                if other is None:
                    self.miss("pin twins", f"{name} has no twin {twin}")
                elif pin["at"] and other["at"] and (abs(pin["at"][1] - other["at"][1]) > 1e-3
                                                    or pin["layer"] != other["layer"]):
                    self.miss("pin twins", f"{name} at {pin['at'][1]:.2f} on {pin['layer']}, "
                                           f"{twin} at {other['at'][1]:.2f} on {other['layer']}")

    # Orientation
    def orientation(self):
        blocks = self.blocks()
        if self.args.level == "slice":
            by_master = defaultdict(list)
            for name, component in blocks.items():
                by_master[component["master"]].append((name, component["orient"]))
            for master, members in sorted(by_master.items()):
                orients = sorted(orient for _, orient in members)
                if orients != ["FS", "N"]:
                    self.miss("orientation", f"{master} pair is {orients}, the plan's stack is one MX (FS) and one R0 (N)")
            return
        halo = float(self.setting("SRAM_HALO"))
        hub = self.hub_region()
        for name, component in blocks.items():
            master = component["master"]
            if master == "bdu_slice":
                if component["orient"] != "N":
                    self.miss("orientation", f"{name} is {component['orient']}, slices stand R0 (N)")
                continue
            if "_256x32_" in master and "u_calib" in name:
                role, face = "calibration table", "east"
            elif "_256x64_" in master and "u_detbuf" in name:
                role, face = "detection buffer", "west"
            else:
                self.miss("orientation", f"{name} ({master}) is no SRAM of the hub's plan")
                continue
            if component["orient"] not in ("W", "E", "FW", "FE"):
                self.miss("orientation", f"{role} {name} is {component['orient']}, the plan turns it "
                                         f"with its pins facing {face}")
                continue
            box = footprint(component, self.macros)
            size = self.macros[master]["size"]
            for pin, rects in sorted(self.macros[master]["pins"].items()):
                x0, y0, x1, y1 = rects[0]
                px, _ = transform(((x0 + x1) / 2, (y0 + y1) / 2), size, component["orient"])
                if (face == "west" and px > 1.0) or (face == "east" and px < (box[2] - box[0]) - 1.0):
                    self.miss("orientation", f"{role} pin {pin} at x = {box[0] + px:.1f} um does not face {face}")
                    break
            if self.core[3] - box[3] > ROW_HEIGHT + 1e-6:
                self.miss("orientation", f"{role} {name} ends {self.core[3] - box[3]:.2f} um below the core's north edge")
            if face == "east" and box[0] - self.core[0] > halo + 1e-6:
                self.miss("orientation", f"{role} {name} stands {box[0] - self.core[0]:.2f} um from the west edge")
            if face == "west" and hub is not None and hub[2] - box[2] > halo + 1e-6:
                self.miss("orientation", f"{role} {name} stands {hub[2] - box[2]:.2f} um from slice 0")

    # Gaps and channel
    def gaps(self):
        slices = sorted((c for c in self.blocks().values() if c["master"] == "bdu_slice"), key=lambda c: c["at"][0])
        if len(slices) != 4:
            self.miss("slice gaps", f"{len(slices)} slices placed, the plan has four")
            return
        boxes = [footprint(c, self.macros) for c in slices]
        for left, right in zip(boxes, boxes[1:]):
            gap = right[0] - left[2]
            if gap < -1e-6 or gap > MAX_SLICE_GAP + 1e-6:
                self.miss("slice gaps", f"gap of {gap:.2f} um at x = {left[2]:.1f} um, limit 0 to {MAX_SLICE_GAP} um")
            if abs(right[1] - left[1]) > 1e-6:
                self.miss("slice gaps", f"slices at x = {left[0]:.1f} and {right[0]:.1f} um are not in one row")
        channel = boxes[0][1] - self.core[1]
        self.note(f"south channel {channel:.2f} um, slice gaps "
                  f"{', '.join(f'{b[0] - a[2]:.2f}' for a, b in zip(boxes, boxes[1:]))} um")
        if channel > MAX_CHANNEL + 1e-6:
            self.miss("south channel", f"{channel:.2f} um high, limit {MAX_CHANNEL} um")
        area = (boxes[0][0], self.core[1], self.core[2], boxes[0][1])
        for cell, component, cell_box in self.cell_boxes():
            if overlaps(cell_box, area) and not CHANNEL_OK.match(component["master"]):
                self.miss("south channel", f"{cell} ({component['master']}) in the channel is no buffer or tie")
                break

    # Routing layers
    def layers(self):
        top = self.setting("MAX_ROUTING_LAYER")
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index("TopMetal1"):
            self.miss("routing layers", f"MAX_ROUTING_LAYER is {top}, nothing may go above TopMetal1")
        text = self.design["text"]
        banned = set()
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.S | re.M):
            if "TopMetal2" in body or "TopVia2" in body:
                banned.add(name)
        for part in ("SPECIALNETS", "NETS", "PINS"):
            body = section(text, part)
            if re.search(r"\bTopMetal2\b|\bTopVia2\b", body):
                self.miss("routing layers", f"a TopMetal2 shape in {part}")
            for via in banned:
                if re.search(rf"\s{re.escape(via)}\s", body):
                    self.miss("routing layers", f"via {via} to TopMetal2 used in {part}")
                    break

    # Scan
    def scan(self):
        plain = sorted(n for n, c in self.components.items() if PLAIN_FLOP.match(c["master"]))
        flops = {n for n, c in self.components.items() if SCAN_FLOP.match(c["master"])}
        if plain:
            self.miss("scan", f"{len(plain)} registers are no scan flops, such as {plain[0]}")
        if self.args.stage != "placed":
            self.note(f"{len(flops)} scan flops; chains are stitched after placement and not traced here")
            return
        chains = int(self.setting("SCAN_CHAINS"))
        loads = defaultdict(list)
        driver = {}
        net_of = {}
        for net, terms in self.design["nets"].items():
            for comp, pin in terms:
                net_of[(comp, pin)] = net
                loads[net].append((comp, pin))
        slices = sorted((n for n, c in self.components.items() if c["master"] == "bdu_slice"),
                        key=lambda n: self.components[n]["at"][0])
        self._net_of = net_of
        seen = set()
        for k in range(chains):
            visited, end = self.trace(k, net_of, loads, slices)
            if end is not None:
                self.miss("scan", f"chain {k} {end}")
            seen.update(visited)
            self.note(f"chain {k}: {len(visited)} flops of this level")
        spares = {n for n in flops if self.args.spares and n.startswith(self.args.spares)}
        on_chain = sorted(spares & seen)
        if on_chain:
            self.miss("scan", f"{len(on_chain)} spare flops are on a chain, such as {on_chain[0]}")
        if spares:
            self.note(f"{len(spares)} spare flops ({self.args.spares}*) are kept out of the chains")
        left = flops - seen - spares
        if left:
            self.miss("scan", f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")

    def trace(self, k, net_of, loads, slices):
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        visited = []
        order = []
        if net is None:
            return visited, f"starts at no net on scan_in[{k}]"
        for _ in range(100000):
            steps = self.scan_sinks(net, k, loads)
            if len(steps) != 1:
                return visited, f"forks or stops after {len(visited)} flops, at net {net}"
            path, (comp, pin, master) = steps[0]
            if sum("inv" in self.components[cell]["master"] for cell in path) % 2:
                return visited, f"inverts between {visited[-1] if visited else 'scan_in'} and {comp}"
            if comp == "PIN":
                if self.args.level == "top" and order != slices:
                    return visited, f"passes the slices as {order}, not west to east"
                return visited, None
            if master == "bdu_slice":
                order.append(comp)
                net = net_of.get((comp, f"scan_out[{k}]"))
            elif SCAN_FLOP.match(master):
                if comp in visited:
                    return visited, f"loops at {comp}"
                visited.append(comp)
                self.synchronizer(comp, net_of, loads, k)
                net = net_of.get((comp, "Q"))
            else:
                net = net_of.get((comp, "Q"))
            if net is None:
                return visited, f"ends at {comp}, whose output drives nothing"
        return visited, "does not end"

    def scan_sinks(self, net, k, loads, depth=0):
        """Scan elements that a net feeds, directly or through buffers, with the buffers passed."""
        found = []
        for comp, pin in loads[net]:
            if comp == "PIN":
                if pin == f"scan_out[{k}]":
                    found.append(([], (comp, pin, "PIN")))
                continue
            if comp not in self.components:
                continue
            master = self.components[comp]["master"]
            if (pin == "SCD" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)) \
                    or (master == "bdu_slice" and pin == f"scan_in[{k}]"):
                found.append(([], (comp, pin, master)))
            elif pin == "A" and PASS_CELL.match(master) and depth < 12:
                out = self._net_of.get((comp, "Y" if "inv" in master else "X"))
                for path, step in self.scan_sinks(out, k, loads, depth + 1) if out else []:
                    found.append(([comp] + path, step))
        return found

    def synchronizer(self, flop, net_of, loads, k):
        """A synchronizer's first stage must hand its chain to its own second stage."""
        patterns = self.setting("SCAN_SYNC_FIRST_STAGES").split()
        if not any(fnmatch.fnmatchcase(flop, pattern.replace("[", "[[]")) for pattern in patterns):
            return
        net = net_of.get((flop, "Q"))
        if net is None:
            return
        functional = [(c, p) for c, p in loads[net] if c != flop and p == "D"
                      and c in self.components and SCAN_FLOP.match(self.components[c]["master"])]
        scan = [c for c, p in loads[net] if p == "SCD"]
        if len(functional) != 1 or scan != [functional[0][0]]:
            self.miss("scan", f"chain {k} leaves the synchronizer stage {flop} for "
                              f"{scan[0] if scan else 'no flop'}, not for its next stage")

    def run(self):
        self.outline()
        self.utilization()
        self.keep_outs()
        self.pin_sides()
        self.orientation()
        if self.args.level == "top":
            self.gaps()
        self.layers()
        self.scan()
        for line in self.notes:
            print(f"note: {line}")
        for line in self.misses:
            print(line)
        verdict = "FAIL" if self.misses else "PASS"
        print(f"check_floorplan {self.args.level} {self.args.stage} {self.args.def_file}: {verdict}, "
              f"{len(self.misses)} misses")
        return 1 if self.misses else 0


def frange(start, stop):
    steps = max(1, int((stop - start) / SAMPLE_STEP))
    return [start + (stop - start) * (i + 0.5) / steps for i in range(steps)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["top", "slice"], required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--target", type=float, default=0.62)
    parser.add_argument("--spares", help="name prefix of spare cells, whose flops belong to no chain")
    parser.add_argument("--fixed-outline", metavar="REASON",
                        help="the outline is another floorplan's: report the slice's starting utilization, with REASON; "
                             "--target then gives that utilization, above which the placed ceiling is set")
    parser.add_argument("--final", action="store_true",
                        help="the DEF is a final layout, whose repairs may exceed the placer's density")
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not args.lef:
        fail_to_run("no LEF given")
    sys.exit(Checker(args).run())


if __name__ == "__main__":
    main()
