#!/usr/bin/env python3
# ======================================================================
# view_marks.py : marks a Liberty view with the models it rests on
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

TYPICAL = (1.20, 25.0)
MARK = "rests on:"


def library_point(path):
    text = path.read_text(errors="replace")[:200000]
    name = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not (name and voltage and temperature):
        sys.exit(f"view_marks: {path} has no library name or operating point")
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


# ----------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------
def expected_marks(corner, libraries, abstracts):
    """One line for each library that is an abstract or not of the corner."""
    voltage, temperature = corner
    marks = []
    for path in libraries:
        name, lib_voltage, lib_temperature = library_point(path)
        if path.resolve() in abstracts:
            marks.append(f"{MARK} abstract {name} of a hardened block, whose internal paths it leaves out")
            continue
        if abs(lib_voltage - voltage) < 1e-6 and abs(lib_temperature - temperature) < 1e-6:
            continue
        if abs(lib_voltage - TYPICAL[0]) < 1e-6 and abs(lib_temperature - TYPICAL[1]) < 1e-6:
            marks.append(f"{MARK} typical-only model {name} at {lib_voltage:.2f} V, {lib_temperature:g} C")
        else:
            marks.append(f"{MARK} stand-in {name} at {lib_voltage:.2f} V, {lib_temperature:g} C "
                         f"for {voltage:.2f} V, {temperature:g} C")
    return marks


def present_marks(text):
    return [line.strip()[2:-2].strip() for line in text.splitlines()
            if line.strip().startswith("/* " + MARK)]


def main():
    parser = argparse.ArgumentParser(description="Mark a Liberty view with the abstracts and stand-in models it rests on.")
    parser.add_argument("--view", required=True, type=Path)
    parser.add_argument("--strip", action="store_true", help="print the view as written, without its marks")
    parser.add_argument("--point", nargs=2, type=float, metavar=("VOLTAGE", "TEMPERATURE"))
    parser.add_argument("--abstract", action="append", default=[], type=Path, help="a library that is a block's abstract")
    parser.add_argument("libraries", nargs="*", type=Path, help="every library read for the view")
    arguments = parser.parse_args()

    if arguments.strip:
        text = arguments.view.read_text()
        text = "".join(line for line in text.splitlines(keepends=True) if not line.strip().startswith("/* " + MARK))
        sys.stdout.write(re.sub(r'^(\s*)comment : "rests on [^"]*";', r'\1comment : "";', text, count=1, flags=re.M))
        return 0
    if not arguments.point or not arguments.libraries:
        parser.error("--point and the libraries are needed to mark a view")

    abstracts = {path.resolve() for path in arguments.abstract}
    marks = expected_marks(tuple(arguments.point), arguments.libraries, abstracts)

    text = arguments.view.read_text()
    if present_marks(text):
        sys.exit(f"view_marks: {arguments.view} is marked already")
    opening = re.search(r"^library\s*\([^)]*\)\s*\{\n", text, re.M)
    if not opening:
        sys.exit(f"view_marks: {arguments.view} has no library group")

    summary = "; ".join(mark[len(MARK):].strip() for mark in marks) or "its own corner's models only"
    block = "".join(f"  /* {mark} */\n" for mark in marks)
    text = text[:opening.end()] + block + text[opening.end():]
    text, count = re.subn(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', rf'\1comment : "rests on {summary}";', text, count=1, flags=re.M)
    if not count:
        text = text[:opening.end()] + f'  comment : "rests on {summary}";\n' + text[opening.end():]
    arguments.view.write_text(text)
    print(f"view_marks: {arguments.view.name}: {len(marks)} marks")
    for mark in marks:
        print(f"  {mark}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
