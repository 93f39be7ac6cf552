#!/usr/bin/env python3
# ======================================================================
# check_withdrawn.py : refuse netlists that hold the withdrawn SRAM
# ======================================================================
"""Fail if a netlist instantiates the withdrawn SRAM shape.

Usage: check_withdrawn.py NETLIST...

A NETLIST is structural Verilog or DEF.  Exit status: 0 when no netlist
holds the shape, 1 when one does (each instance is named), 2 when a file
is missing or holds no design, so that a check that could not run never
passes.
"""

import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)
VERILOG_INSTANCE = re.compile(
    rf"(?:^|;)\s*{WITHDRAWN}\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|\w+)\s*(?:\[[^\]]*\]\s*)?\(",
    re.MULTILINE)
DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", re.MULTILINE | re.DOTALL)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.MULTILINE)


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_instances(text):
    text = strip_verilog_comments(text)
    if not VERILOG_MODULE.search(text):
        return None
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text)]


def def_instances(text):
    section = DEF_COMPONENTS.search(text)
    if not section:
        return None
    return [name for name, master in DEF_COMPONENT.findall(section.group(1)) if master == WITHDRAWN]


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2

    status = 0
    for name in paths:
        path = Path(name)
        if not path.is_file():
            print(f"check_withdrawn: {path}: missing", file=sys.stderr)
            return 2
        text = path.read_text(errors="replace")
        found = def_instances(text) if path.suffix.lower() == ".def" else verilog_instances(text)
        if found is None:
            print(f"check_withdrawn: {path}: no design in the file", file=sys.stderr)
            return 2
        for instance in found:
            print(f"check_withdrawn: {path}: {instance} is a {WITHDRAWN}")
        if found:
            status = 1
        else:
            print(f"check_withdrawn: {path}: clean")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
