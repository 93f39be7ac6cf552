#!/usr/bin/env python3
# ======================================================================
# check_spares.py : spare cells of a final DEF against their plan
# ======================================================================
"""Check the spare clusters of a final DEF against the level's settings.

Usage: check_spares.py --settings SETTINGS.toml --lef LEF [--lef LEF ...]
                       [--used LIST] [--report OUT.txt] DEF

With --used, the spares named in LIST (one a line) have been taken by a
fix. Each must be placed and joined to logic, its output driving a net
and no input left on a tie net. The other rules then judge the spares
that remain, and the clusters left complete and their reach are given as
figures, not as rules.

Exit status: 0 when every rule holds, 1 when one misses (each miss on a
line of its own that starts with MISS), 2 when an input is missing or
unreadable or a line of it cannot be parsed, so that a check that could
not run never passes.
"""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
import traceback
from collections import Counter
from pathlib import Path

ORIENTS     = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED      = {"E", "W", "FE", "FW"}
PLACED      = {"PLACED", "FIXED"}
FLOP_PINS   = {"D", "SCD", "SCE", "Q"}
CLOCK_PIN   = "CLK"
REACH_LIST  = 20
PORT        = "PIN"


class InputError(Exception):
    pass


def counted(number, noun, plural=None):
    return f"{number} {noun}" if number == 1 else f"{number} {plural or noun + 's'}"


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
def read_settings(path):
    try:
        settings = tomllib.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")

    def need(table, key, kind, where):
        if key not in table:
            raise InputError(f"{path}: {where} has no '{key}'")
        value = table[key]
        if not isinstance(value, kind) or isinstance(value, bool):
            raise InputError(f"{path}: {where} '{key}' has the wrong type")
        return value

    need(settings, "prefix", str, "the file")
    if not settings["prefix"]:
        raise InputError(f"{path}: the prefix is empty")
    if need(settings, "reach_um", (int, float), "the file") <= 0:
        raise InputError(f"{path}: reach_um must be above 0")
    settings.setdefault("exclude", [])
    if not all(isinstance(p, str) for p in settings["exclude"]):
        raise InputError(f"{path}: exclude must be a list of patterns")
    tie = need(settings, "tie", dict, "the file")
    need(tie, "master", str, "[tie]")
    need(tie, "pin", str, "[tie]")
    if need(tie, "max_loads", int, "[tie]") < 1:
        raise InputError(f"{path}: [tie] max_loads must be at least 1")
    for key in ("mix", "region", "cluster"):
        if not need(settings, key, list, "the file"):
            raise InputError(f"{path}: no [[{key}]]")
    for entry in settings["mix"]:
        need(entry, "master", str, "a [[mix]]")
        if need(entry, "count", int, "a [[mix]]") < 1:
            raise InputError(f"{path}: [[mix]] {entry['master']} has a count below 1")
    for region in settings["region"]:
        name = need(region, "name", str, "a [[region]]")
        box = need(region, "box", list, f"region {name}")
        if len(box) != 4 or not all(isinstance(v, (int, float)) for v in box) \
                or box[0] >= box[2] or box[1] >= box[3]:
            raise InputError(f"{path}: region {name} needs a box [x0, y0, x1, y1] with x0 < x1 and y0 < y1")
    names = set()
    for cluster in settings["cluster"]:
        name = need(cluster, "name", str, "a [[cluster]]")
        if name in names:
            raise InputError(f"{path}: cluster {name} is given twice")
        names.add(name)
    return settings


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.direction = {}
        self.use = {}

    @property
    def is_core(self):
        return self.kind == "CORE"

    def signal_pins(self):
        return [p for p in self.direction if self.use.get(p, "SIGNAL") not in ("POWER", "GROUND")]

    def inputs(self):
        return [p for p in self.signal_pins() if self.direction[p] == "INPUT"]

    def outputs(self):
        return [p for p in self.signal_pins() if self.direction[p] != "INPUT"]


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        macro = pin = None
        found = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = macros[words[1]] = Macro(words[1])
                pin = None
                found += 1
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and len(words) > 1:
                macro.kind = words[1].rstrip(";")
            elif key == "SIZE":
                try:
                    if words[2] != "BY":
                        raise ValueError
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                macro.direction[pin] = None
            elif key == "DIRECTION" and pin and len(words) > 1:
                macro.direction[pin] = words[1].rstrip(";")
            elif key == "USE" and pin and len(words) > 1:
                macro.use[pin] = words[1].rstrip(";")
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = pin = None
        if not found:
            raise InputError(f"{path}: no MACRO in the file")
    return macros


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.net_of = {}


def statements(text, start, end):
    """Statements of a DEF section with their offsets, comments removed."""
    offset = start
    for piece in text[start:end].split(";"):
        here = offset + len(piece) - len(piece.lstrip())
        offset += len(piece) + 1
        if "#" in piece:
            piece = re.sub(r"(?m)^\s*#.*$", "", piece)
        if piece.strip():
            yield here, piece


def section(text, name, path):
    head = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not head:
        return None
    tail = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end())
    if not tail:
        raise InputError(f"{path}: {name} has no END {name}")
    return int(head.group(1)), head.end(), tail.start()


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def read_def(path, nets=True):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    design = Design(path)

    def broken(offset, what, piece):
        shown = " ".join(piece.split())
        if len(shown) > 120:
            shown = shown[:117] + "..."
        raise InputError(f"{path}:{line_of(text, offset)}: cannot parse {what}: '{shown}'")

    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))
    die = re.search(r"^[ \t]*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if die:
        design.die = tuple(int(v) / design.units for v in die.groups())

    # Components
    found = section(text, "COMPONENTS", path)
    if not found:
        raise InputError(f"{path}: no COMPONENTS section")
    count, start, end = found
    scale = design.units
    for offset, piece in statements(text, start, end):
        words = piece.split()
        if words[0] != "-" or len(words) < 3:
            broken(offset, "component", piece)
        status = orient = None
        x = y = 0.0
        index = 3
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    try:
                        if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                            raise ValueError
                        x, y = int(words[index + 3]) / scale, int(words[index + 4]) / scale
                    except (IndexError, ValueError):
                        broken(offset, "component", piece)
                    status, orient = key, words[index + 6]
                    index += 7
                    continue
                if key == "UNPLACED":
                    status = key
            index += 1
        name = words[1]
        if name in design.components:
            broken(offset, "component (the name is given twice)", piece)
        design.components[name] = Component(name, words[2], status, x, y, orient)
    if len(design.components) != count:
        raise InputError(f"{path}: COMPONENTS {count} declared, {len(design.components)} found")
    if not nets:
        return design

    # Nets, up to the first option of each
    found = section(text, "NETS", path)
    if not found:
        raise InputError(f"{path}: no NETS section")
    count, start, end = found
    option = re.compile(r"\s\+\s")
    for offset, piece in statements(text, start, end):
        cut = option.search(piece)
        words = (piece[:cut.start()] if cut else piece).split()
        if words.count("(") != words.count(")"):
            words = piece.split()
        if words[0] != "-" or len(words) < 2:
            broken(offset, "net", piece)
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            try:
                close = words.index(")", index + 1)
            except ValueError:
                broken(offset, "net", piece)
            group = words[index + 1:close]
            if words[index] != "(" or len(group) < 2 or (len(group) > 2 and group[2] != "+"):
                broken(offset, "net", piece)
            instance, pin = group[0], group[1]
            if instance == "*":
                raise InputError(f"{path}:{line_of(text, offset)}: net {name} joins '( * {pin} )', "
                                 "which this check does not expand")
            pins.append((instance, pin))
            index = close + 1
        if name in design.nets:
            broken(offset, "net (the name is given twice)", piece)
        design.nets[name] = pins
        for connection in pins:
            design.net_of[connection] = name
    if len(design.nets) != count:
        raise InputError(f"{path}: NETS {count} declared, {len(design.nets)} found")
    components = design.components
    for name, pins in design.nets.items():
        for instance, pin in pins:
            if instance != PORT and instance not in components:
                raise InputError(f"{path}: net {name} joins {instance}, which is no component")
    return design


def footprint(component, macro):
    """Width and height of a placed cell, turned for E, W, FE and FW."""
    if macro.size is None:
        raise InputError(f"master {macro.name} of {component.name} has no SIZE")
    width, height = macro.size
    return (height, width) if component.orient in TURNED else (width, height)


def centre(component, macro):
    width, height = footprint(component, macro)
    return component.x + width / 2, component.y + height / 2


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
class Check:
    def __init__(self, settings, macros, design, used=()):
        self.used_names = set(used)
        self.settings = settings
        self.macros = macros
        self.design = design
        self.prefix = settings["prefix"]
        self.tie = settings["tie"]
        self.lines = []
        self.misses = 0
        self.summary = {}
        self.name_pattern = re.compile(re.escape(self.prefix) + r"(.+)_(?:(\d{2,})|tie(\d+))$")

    def note(self, text):
        self.lines.append(text)

    def miss(self, rule, text):
        self.lines.append(f"MISS {rule}: {text}")
        self.misses += 1

    def macro(self, component):
        return self.macros[component.master]

    def masters_known(self):
        for name in [self.tie["master"]] + [entry["master"] for entry in self.settings["mix"]]:
            if name not in self.macros:
                raise InputError(f"master {name} of the settings is in no LEF")
        tie = self.macros[self.tie["master"]]
        if self.tie["pin"] not in tie.outputs():
            raise InputError(f"tie master {tie.name} has no output pin {self.tie['pin']}")
        unknown = sorted({c.master for c in self.design.components.values() if c.master not in self.macros})
        if unknown:
            shown = ", ".join(unknown[:5]) + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else "")
            raise InputError(f"{self.design.path}: masters in no LEF: {shown}")

    # Clusters
    def clusters(self):
        planned = [c["name"] for c in self.settings["cluster"]]
        self.spares = {name: [] for name in planned}
        self.ties = {name: [] for name in planned}
        self.cluster_of = {}
        self.used = {}
        stray = []
        for component in self.design.components.values():
            if not component.name.startswith(self.prefix):
                continue
            match = self.name_pattern.match(component.name)
            if not match or match.group(1) not in self.spares:
                stray.append(component.name)
                continue
            cluster = match.group(1)
            self.cluster_of[component.name] = cluster
            if component.name in self.used_names and match.group(2):
                self.used.setdefault(cluster, []).append(component)
                continue
            (self.spares if match.group(2) else self.ties)[cluster].append(component)

        mix = Counter()
        for entry in self.settings["mix"]:
            mix[entry["master"]] += entry["count"]
        loads = sum(count * len(self.macros[master].inputs()) for master, count in mix.items())
        ties_needed = -(-loads // self.tie["max_loads"])

        self.complete = []
        for name in planned:
            spares, ties = self.spares[name], self.ties[name]
            before = self.misses
            if not spares and not ties:
                self.miss("cluster", f"{name} is missing, the DEF holds no spare or tie cell of it")
                continue
            held = Counter(c.master for c in spares)
            taken = Counter(c.master for c in self.used.get(name, []))
            short = False
            for master, count in mix.items():
                if held[master] + taken[master] < count:
                    self.miss("cluster", f"{name} is incomplete, {held[master]} of {count} {master}")
                elif held[master] < count:
                    short = True
            right = [c for c in ties if c.master == self.tie["master"]]
            for component in ties:
                if component.master != self.tie["master"]:
                    self.miss("cluster", f"{name} tie cell {component.name} is {component.master}, "
                                         f"not {self.tie['master']}")
            if len(right) < ties_needed:
                self.miss("cluster", f"{name} is incomplete, {len(right)} of {ties_needed} tie cells")
            for component in sorted(spares + ties, key=lambda c: c.name):
                if component.status not in PLACED:
                    self.miss("cluster", f"{name} cell {component.name} is not placed "
                                         f"({component.status or 'no placement'})")
            if self.misses == before and not short:
                self.complete.append(name)
            elif self.misses == before:
                self.note(f"cluster {name}: {', '.join(c.name for c in self.used[name])} taken by the fix, "
                          f"so the cluster is no longer complete")
        for name in sorted(stray):
            self.miss("cluster", f"{name} is named as a spare but belongs to no planned cluster")
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                if instance in self.cluster_of and pin not in self.macro(self.design.components[instance]).direction:
                    self.miss("cluster", f"net {net} joins {instance} {pin}, a pin that "
                                         f"{self.design.components[instance].master} lacks")

        spare_count = sum(len(v) for v in self.spares.values())
        tie_count = sum(len(v) for v in self.ties.values())
        used_count = sum(len(v) for v in self.used.values())
        self.summary.update({"clusters planned": len(planned), "clusters complete": len(self.complete),
                             "spare cells": spare_count, "tie cells": tie_count})
        if self.used_names:
            self.summary["spares used"] = used_count
            missing = sorted(self.used_names - {c.name for v in self.used.values() for c in v})
            for name in missing:
                self.miss("used", f"{name} is listed as used but is no spare cell of the DEF")
        self.note(f"clusters: {len(planned)} planned, {len(self.complete)} complete, {spare_count} spare cells, "
                  f"{tie_count} tie cells ({ties_needed} needed in each), {len(stray)} other cells named {self.prefix}*")

    # Reach
    def reach(self):
        limit = self.settings["reach_um"]
        boxes = [(r["name"], r["box"]) for r in self.settings["region"]]
        excluded = self.settings["exclude"]
        centres = []
        for name in self.complete:
            points = [centre(c, self.macro(c)) for c in self.spares[name] + self.ties[name]]
            centres.append((name, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))

        cells = []
        unplaced = 0
        skip = {}
        for component in self.design.components.values():
            macro = self.macro(component)
            if not macro.is_core or component.name.startswith(self.prefix):
                continue
            master = component.master
            if master not in skip:
                skip[master] = any(fnmatch.fnmatchcase(master, pattern) for pattern in excluded)
            if skip[master]:
                continue
            if component.status not in PLACED and component.status != "COVER":
                unplaced += 1
                continue
            x, y = centre(component, macro)
            for _, box in boxes:
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    cells.append((component, x, y))
                    break

        far = []
        worst = (-1.0, None, None)
        for component, x, y in cells:
            best, owner = math.inf, None
            for name, cx, cy in centres:
                distance = abs(x - cx) + abs(y - cy)
                if distance < best:
                    best, owner = distance, name
            if best > worst[0]:
                worst = (best, component, owner)
            if best > limit:
                far.append((best, component, owner, x, y))

        regions = ", ".join(name for name, _ in boxes)
        self.summary["cells for reach"] = len(cells)
        if not cells:
            self.summary["worst distance"] = "no cell counted"
            self.note(f"reach: no standard cell in the regions ({regions}), limit {limit} um")
        elif not centres:
            self.summary["worst distance"] = "no complete cluster"
            self.note(f"reach: {len(cells)} cells counted in the regions ({regions}), limit {limit} um")
            self.miss("reach", f"no complete cluster, so none of the {len(cells)} counted cells is in reach")
        else:
            distance, component, owner = worst
            self.summary["worst distance"] = f"{distance:.2f} um, {component.name} to {owner}"
            self.note(f"reach: {len(cells)} cells counted in the regions ({regions}), limit {limit} um, "
                      f"worst {distance:.2f} um from {component.name} ({component.master}) to {owner}")
            far.sort(key=lambda entry: (-entry[0], entry[1].name))
            if self.used_names:
                # After a fix the reach is a figure of what remains, not a rule.
                self.summary["cells beyond reach"] = len(far)
                self.note(f"reach: {counted(len(far), 'cell')} beyond {limit} um of a complete cluster "
                          f"once the used spares are taken, a figure and not a rule")
                far = []
            for distance, component, owner, x, y in far[:REACH_LIST]:
                self.miss("reach", f"{component.name} ({component.master}) at ({x:.2f}, {y:.2f}) is "
                                   f"{distance:.2f} um from {owner}, over {limit} um")
            if far:
                self.miss("reach", f"{counted(len(far), 'cell')} out of reach of a complete cluster"
                                   + (f", the {REACH_LIST} farthest listed" if len(far) > REACH_LIST else ""))
        if unplaced:
            self.note(f"reach: {unplaced} unplaced standard cells not counted")

    # Tie nets
    def tie_nets(self):
        nets, net_of = self.design.nets, self.design.net_of
        pin = self.tie["pin"]
        limit = self.tie["max_loads"]
        self.tied = {}
        tie_cluster = {c.name: name for name, ties in self.ties.items() for c in ties
                       if c.master == self.tie["master"]}
        for name, ties in self.ties.items():
            self.tied[name] = {}
            for component in ties:
                if component.master != self.tie["master"]:
                    continue
                net = net_of.get((component.name, pin))
                if net:
                    self.tied[name][net] = component.name

        for name, spares in self.spares.items():
            for component in spares:
                for input_pin in self.macro(component).inputs():
                    net = net_of.get((component.name, input_pin))
                    if net is None:
                        self.miss("tie", f"{component.name} {input_pin} is an open input")
                        continue
                    if net in self.tied[name]:
                        continue
                    others = [i for i, p in nets[net] if p == pin and i in tie_cluster]
                    if others:
                        self.miss("tie", f"{component.name} {input_pin} is on net {net}, tied from {others[0]} "
                                         f"of cluster {tie_cluster[others[0]]}, not {name}")
                    else:
                        self.miss("tie", f"{component.name} {input_pin} is on net {net}, which no tie cell "
                                         f"of {name} drives")

        count = 0
        worst = 0
        for name, tied in self.tied.items():
            spares = {c.name for c in self.spares[name]}
            for net, driver in sorted(tied.items()):
                count += 1
                loads = [(i, p) for i, p in nets[net] if (i, p) != (driver, pin)]
                worst = max(worst, len(loads))
                if len(loads) > limit:
                    self.miss("tie", f"tie net {net} of {name} has {len(loads)} loads, over {limit}")
                for instance, load_pin in loads:
                    component = self.design.components.get(instance)
                    if instance in spares and load_pin in self.macro(component).inputs():
                        continue
                    what = f"port {load_pin}" if instance == PORT else f"{instance} {load_pin}"
                    self.miss("tie", f"tie net {net} of {name} also joins {what}, "
                                     f"which is no spare input of {name}")
        self.summary["tie nets"] = count
        self.note(f"ties: {count} tie nets from {self.tie['master']} {pin}, at most {worst} loads "
                  f"(limit {limit})")

    # Outputs
    def outputs(self):
        nets, net_of = self.design.nets, self.design.net_of
        checked = 0
        for spares in self.spares.values():
            for component in spares:
                for pin in self.macro(component).outputs():
                    checked += 1
                    net = net_of.get((component.name, pin))
                    if net is None or len(nets[net]) < 2:
                        continue
                    others = [f"port {p}" if i == PORT else f"{i} {p}" for i, p in nets[net]
                              if (i, p) != (component.name, pin)]
                    self.miss("output", f"{component.name} {pin} is connected, net {net} joins "
                                        f"{counted(len(others), 'other pin')} ({', '.join(others[:3])})")
        self.note(f"outputs: {checked} spare outputs checked")

    # Scan chains and other logic
    def isolation(self):
        nets = self.design.nets
        prefix = self.prefix
        joined = 0
        for spares in self.spares.values():
            for component in spares:
                macro = self.macro(component)
                flop = CLOCK_PIN in macro.inputs()
                for pin in macro.signal_pins():
                    net = self.design.net_of.get((component.name, pin))
                    if net is None:
                        continue
                    joined += 1
                    foreign = [f"port {p}" if i == PORT else f"{i} {p}" for i, p in nets[net]
                               if i == PORT or not i.startswith(prefix)]
                    if not foreign:
                        continue
                    if flop and pin in FLOP_PINS:
                        self.miss("scan", f"spare flop {component.name} is on a scan chain, its {pin} is on net "
                                          f"{net} with {foreign[0]}")
                    else:
                        self.miss("scan", f"{component.name} {pin} shares net {net} with non-spare {foreign[0]}"
                                          + (f" and {len(foreign) - 1} more" if len(foreign) > 1 else ""))
        self.note(f"scan: {counted(joined, 'spare pin')} on nets, each checked for other cells and ports")

    # Clocks
    def clocks(self):
        flops = 0
        for name, spares in self.spares.items():
            for component in spares:
                if CLOCK_PIN not in self.macro(component).inputs():
                    continue
                flops += 1
                net = self.design.net_of.get((component.name, CLOCK_PIN))
                if net is not None and net not in self.tied[name]:
                    self.miss("clock", f"spare flop {component.name} is on a clock net, its {CLOCK_PIN} is on "
                                       f"net {net}, which is no tie net of {name}")
        self.note(f"clock: {flops} spare flops checked")

    # Spares taken by a fix
    def taken(self):
        if not self.used_names:
            return
        nets, net_of = self.design.nets, self.design.net_of
        ties = {net for tied in self.tied.values() for net in tied}
        count = 0
        for name, used in sorted(self.used.items()):
            for component in sorted(used, key=lambda c: c.name):
                count += 1
                macro = self.macro(component)
                if component.status not in PLACED:
                    self.miss("used", f"{component.name} is not placed")
                for pin in macro.outputs():
                    net = net_of.get((component.name, pin))
                    if net is None or len(nets[net]) < 2:
                        self.miss("used", f"{component.name} {pin} drives no load, so the spare is not joined")
                for pin in macro.inputs():
                    net = net_of.get((component.name, pin))
                    if net is None:
                        self.miss("used", f"{component.name} {pin} is an open input")
                    elif net in ties:
                        self.miss("used", f"{component.name} {pin} is still on tie net {net}")
        self.note(f"used: {counted(count, 'spare')} taken by the fix, each checked as joined")

    def run(self):
        self.masters_known()
        for rule in (self.clusters, self.reach, self.tie_nets, self.outputs, self.isolation, self.clocks,
                     self.taken):
            start = len(self.lines)
            rule()
            # Each rule's own line goes ahead of its misses.
            notes = [line for line in self.lines[start:] if not line.startswith("MISS ")]
            misses = [line for line in self.lines[start:] if line.startswith("MISS ")]
            self.lines[start:] = notes + misses
        return self.misses


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def write_report(path, lines):
    if not path:
        return
    try:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"check_spares: cannot write {path}: {error.strerror}", file=sys.stderr)
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--used", help="file of the spares that a fix has taken, one a line")
    parser.add_argument("def_path", metavar="DEF")
    args = parser.parse_args()

    head = [f"spare check of {args.def_path}", f"settings {args.settings}"]
    try:
        settings = read_settings(args.settings)
        macros = read_lefs(args.lef)
        design = read_def(args.def_path)
        used = []
        if args.used:
            try:
                used = [line.split("#", 1)[0].strip() for line in Path(args.used).read_text().splitlines()]
            except OSError as error:
                raise InputError(f"{args.used}: {error.strerror}")
            used = [name for name in used if name]
            if not used:
                raise InputError(f"{args.used}: no spare is listed")
        check = Check(settings, macros, design, used)
        misses = check.run()
    except InputError as error:
        print(f"check_spares: {error}", file=sys.stderr)
        write_report(args.report, head + [f"ERROR {error}", "SPARE CHECK FAIL: the check could not run"])
        return 2
    # A crash must not pass for a miss, so it gives the exit status of a check that could not run.
    except Exception as error:
        traceback.print_exc()
        write_report(args.report, head + [f"ERROR {type(error).__name__}: {error}",
                                          "SPARE CHECK FAIL: the check could not run"])
        return 2

    head.append(f"level {settings.get('level', '-')}, prefix {settings['prefix']}, reach {settings['reach_um']} um, "
                f"tie {settings['tie']['master']} {settings['tie']['pin']} with at most "
                f"{settings['tie']['max_loads']} loads")
    rule = "# " + "-" * 70
    summary = [rule, "# Summary", rule]
    width = max(len(key) for key in check.summary)
    summary += [f"{key:<{width}}  {value}" for key, value in check.summary.items()]
    summary.append(f"{'misses':<{width}}  {misses}")
    verdict = "SPARE CHECK PASS" if not misses else f"SPARE CHECK FAIL: {counted(misses, 'miss', 'misses')}"
    lines = head + [""] + check.lines + [""] + summary + [verdict]
    print("\n".join(lines))
    write_report(args.report, lines)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
